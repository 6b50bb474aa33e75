#!/usr/bin/env python3
# =============================================================================
# eqcheck.py
# Equivalence job of a netlist against the RTL
# =============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

TOP = "psyllid_acq"
CLOCKS = ["clk_core", "scan_clk"]
SCAN_FLOPS = re.compile(r"\bsky130_fd_sc_hd__s(e)?dfx[tb]p_\d\b")
UNSURE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--eqcheck", default="eqcheck")
    parser.add_argument("rtl_files", nargs="+")
    return parser.parse_args()


def remove_output_port(text, port):
    # Turn the port into an inner wire, so that its drivers stay and nothing
    # else in the netlist moves.
    header = re.search(r"module\s+%s\s*\((.*?)\);" % TOP, text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    ports = [name for name in ports if name != port]
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    return re.sub(r"\boutput(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port),
                  lambda match: "wire%s %s;" % (match.group(1) or "", port),
                  text, count=1)


def main():
    arguments = parse_arguments()
    root = Path.cwd()

    # The checker refuses inputs in its own folder and paths through links,
    # so it runs in the real folder with its inputs one level below.
    work = Path(os.path.realpath(arguments.work))
    inputs = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)

    netlist_text = Path(arguments.netlist).read_text()
    has_scan = SCAN_FLOPS.search(netlist_text) is not None

    # Reference
    # Synthesis keeps every macro and kit cell of the RTL, so the reference
    # keeps them too, also where nothing reads them yet.
    reference_command = [arguments.gatesyn, "ref", "--top", TOP, "--all-boxes",
                         "--threads", str(arguments.threads)]
    for library in arguments.lib:
        reference_command += ["--lib", library]
    reference_command += ["-o", str(inputs / "reference.v"),
                          "--findings", str(inputs / "reference.findings")]
    if has_scan:
        reference_command += ["--remove-port", "scan_out"]
    reference_command += [str(root / name) for name in arguments.rtl_files]
    subprocess.run(reference_command, check=True)

    # Netlist copy
    if has_scan:
        netlist_text = remove_output_port(netlist_text, "scan_out")
    (inputs / "netlist.v").write_text(netlist_text)

    hints = []
    if arguments.stages and Path(arguments.stages).is_dir():
        shutil.copytree(arguments.stages, inputs / "stages")
        hints.append("in/stages")

    # An x or an undriven net in the reference may take any value.
    findings = (inputs / "reference.findings").read_text().split("\n")
    kinds = {line.split()[0] for line in findings if line.strip()}
    golden_x = "dont_care" if kinds & UNSURE_FINDINGS else "free"

    # Job
    libraries = ", ".join("'%s'" % os.path.realpath(name) for name in arguments.lib)
    job = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        "verilog_design1_top: '%s'" % TOP,
        "verilog_design2_top: '%s'" % TOP,
        "liberty_files: [%s]" % libraries,
        "mode: replace",
        "golden_x: %s" % golden_x,
        "coarse_cells: true",
        "clock: [%s]" % ", ".join(CLOCKS),
        "control_rule: off",
        "threads: %d" % arguments.threads,
        "budget_wall_s: %d" % arguments.wall,
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if has_scan:
        job.append("constants: {scan_en: 0}")
    if hints:
        job.append("hints: [%s]" % ", ".join("'%s'" % name for name in hints))
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    # Only exit 0 is a pass, and 2 is no answer.
    result = subprocess.run([arguments.eqcheck, "--config", "job.yaml"], cwd=work)
    print("eqcheck: exit %d, job in %s" % (result.returncode, work))
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
