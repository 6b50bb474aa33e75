#!/usr/bin/env python3
# =============================================================================
# make_cases.py
# Synthetic snapshots and testbench case files
# =============================================================================

import argparse
import math
import random
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import psyllid_model as model

SAMPLE_RATE   = 1.024e6
CHIP_RATE     = 1.023e6
CARRIER       = 1575.42e6
DEFAULT_OUT   = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Scale schedules. The fold output is noise dominated at about 125 rms per
# part, so FWD_SCALE scales two of the ten stages and the spectrum grows to
# about 1,000 rms per part. CODE_SCALE scales every stage, which leaves code
# bins near 22 rms per part and under 90 at most, inside sat8 with CODE_SHIFT
# 0. The code multiply divides by 128, so INV_SCALE scales four stages and the
# correlation peak ends between 7,000 and 11,000 against a noise floor near
# 1,200. No word of the first four cases saturates in any stage. The quick
# case scales one stage less in the code transform and makes it up with
# CODE_SHIFT 1, so that a nonzero code shift is covered. The saturate case
# scales no stage of the code and inverse transforms, so the code transform,
# the code store (CODE_SHIFT 3), the inverse transform and the metric all
# clip, and 129 code phases end at the largest metric. Its list is then
# decided by the tie rules and by which search reached the limit first.
# The last case puts a near-noiseless peak at code phase 1023, close to the
# top of the metric range and 14 times above its next entry, and the first
# case puts its peak at code phase 0. Run in that order, the second scan
# starts from a list whose only large entry is the last one scanned.
FWD_SCALE     = 0x104
INV_SCALE     = 0x0AA
CODE_SCALE    = 0x3FF
CODE_SHIFT    = 0


@dataclass
class Signal:
    prn:          int
    code_phase:   float
    doppler:      float
    rate:         float
    cn0:          float
    seed:         int


@dataclass
class Case:
    name:    str
    signal:  Signal
    config:  model.Config
    clear:   bool = True


def hertz(value):
    """Frequency in units of 2^-48 cycle per sample."""
    return round(value / SAMPLE_RATE * 2**48)


def hertz_per_second(value):
    """Doppler rate in units of 2^-48 cycle per sample squared."""
    return round(value / SAMPLE_RATE**2 * 2**48)


# -----------------------------------------------------------------------------
# Signal synthesis
# -----------------------------------------------------------------------------


def synthesize(signal):
    """Sign bits (I, Q) of a 16 ms snapshot, 0 for +1 and 1 for -1."""
    generator = random.Random(signal.seed)
    sample = np.arange(model.SAMPLES, dtype=np.float64)
    time = sample / SAMPLE_RATE

    # Code with its own Doppler
    chips = model.ca_code(signal.prn)
    chip_rate = CHIP_RATE * (1 + signal.doppler / CARRIER)
    chip_position = time * chip_rate - signal.code_phase
    code = 1 - 2 * chips[np.floor(chip_position).astype(np.int64) % model.CODE_CHIPS]

    # Carrier with Doppler rate
    cycles = signal.doppler * time + 0.5 * signal.rate * time**2
    amplitude = math.sqrt(2 * 10 ** (signal.cn0 / 10) / SAMPLE_RATE)
    noise_i = np.array([generator.gauss(0.0, 1.0) for _ in range(model.SAMPLES)])
    noise_q = np.array([generator.gauss(0.0, 1.0) for _ in range(model.SAMPLES)])
    value_i = amplitude * code * np.cos(2 * np.pi * cycles) + noise_i
    value_q = amplitude * code * np.sin(2 * np.pi * cycles) + noise_q

    return (value_i < 0).astype(np.int64), (value_q < 0).astype(np.int64)


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------


def schedule(**fields):
    values = dict(fwd_scale=FWD_SCALE, inv_scale=INV_SCALE, code_scale=CODE_SCALE, code_shift=CODE_SHIFT)
    values.update(fields)
    return model.Config(**values)


CASES = [
    Case("workload",
         Signal(prn=7, code_phase=412.3, doppler=4003.0, rate=-1800.0, cn0=45.0, seed=7001),
         schedule(prn=7, accel_count=1, freq_count=2, shift_start=-2,
                  freq_start=hertz(2937.5), freq_step=hertz(62.5),
                  accel_start=hertz_per_second(-1800.0), accel_step=hertz_per_second(600.0))),
    Case("second",
         Signal(prn=21, code_phase=95.6, doppler=-2440.0, rate=700.0, cn0=44.0, seed=2101),
         schedule(prn=21, accel_count=1, freq_count=1, shift_start=-2,
                  freq_start=hertz(-437.5), freq_step=hertz(62.5),
                  accel_start=hertz_per_second(700.0))),
    Case("quick",
         Signal(prn=3, code_phase=1001.8, doppler=1255.0, rate=0.0, cn0=46.0, seed=301),
         schedule(prn=3, accel_count=1, freq_count=1, shift_start=-1,
                  code_scale=0x1FF, code_shift=1, freq_start=hertz(250.0))),
    Case("grid",
         Signal(prn=12, code_phase=700.4, doppler=-1240.0, rate=3000.0, cn0=46.0, seed=1201),
         schedule(prn=12, accel_count=2, freq_count=2, shift_start=-2,
                  freq_start=hertz(-2750.0), freq_step=hertz(500.0),
                  accel_start=hertz_per_second(0.0), accel_step=hertz_per_second(3000.0))),
    Case("saturate",
         Signal(prn=30, code_phase=3.3, doppler=-3400.0, rate=0.0, cn0=50.0, seed=3001),
         schedule(prn=30, accel_count=1, freq_count=1, shift_start=-5,
                  code_scale=0x000, code_shift=3, inv_scale=0x000, freq_start=hertz(-375.0)),
         clear=False),
    Case("last",
         Signal(prn=9, code_phase=1022.0, doppler=1255.0, rate=0.0, cn0=62.0, seed=902),
         schedule(prn=9, accel_count=1, freq_count=1, shift_start=-1,
                  inv_scale=0x007, freq_start=hertz(250.0))),
    Case("first",
         Signal(prn=17, code_phase=0.0, doppler=1250.0, rate=0.0, cn0=46.0, seed=1001),
         schedule(prn=17, accel_count=1, freq_count=1, shift_start=-1,
                  freq_start=hertz(250.0))),
]


def expected_phase(signal):
    return signal.code_phase * SAMPLE_RATE / CHIP_RATE % model.BLOCK


def expected_hypothesis(case):
    """(ai, fi, m) of the grid point nearest the signal's rate and Doppler."""
    config = case.config
    bin_width = SAMPLE_RATE / model.BLOCK
    rates = [(config.accel_start + ai * config.accel_step) * SAMPLE_RATE**2 / 2**48
             for ai in range(config.accel_count)]
    tried = {}
    for fi in range(config.freq_count):
        freq = (config.freq_start + fi * config.freq_step) * SAMPLE_RATE / 2**48
        for m in range(model.SHIFTS):
            tried[(fi, m)] = abs(freq + (config.shift_start + m) * bin_width - case.signal.doppler)
    ai = min(range(config.accel_count), key=lambda index: abs(rates[index] - case.signal.rate))
    return (ai, *min(tried, key=tried.get))


def check_result(case, result):
    """Problems with a case's candidate list, empty when the signal is found clearly."""
    best = result.candidates[0]
    problems = []
    if abs(best.code_phase - expected_phase(case.signal)) > 1.5:
        problems.append(f"best code phase {best.code_phase} is not the signal's")
    if (best.accel_index, best.freq_index, best.shift_index) != expected_hypothesis(case):
        problems.append(f"best hypothesis is not {expected_hypothesis(case)}")
    others = [entry.metric for entry in result.candidates if abs(entry.code_phase - best.code_phase) > 2]
    if others and 4 * max(others) > best.metric:
        problems.append("margin over the noise is under 4")
    return problems


def write_case(case, folder, dump_root=None):
    bits_i, bits_q = synthesize(case.signal)
    sample_words = model.pack_samples(bits_i, bits_q)
    dump = Path(dump_root) / case.name if dump_root else None
    result = model.run(case.config, sample_words, dump)

    model.write_hex(folder / f"{case.name}.samples.hex", sample_words, 4)
    model.write_hex(folder / f"{case.name}.config.hex", case.config.config_lines(), 6)
    model.write_hex(folder / f"{case.name}.report.hex", result.report, 4)
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench case files from the reference model.")
    parser.add_argument("--out", default=str(DEFAULT_OUT), help="case folder (default tests/cases)")
    parser.add_argument("--dump", metavar="FOLDER", help="also write every pass's arrays, one subfolder a case")
    args = parser.parse_args(argv)

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    status = 0
    for case in CASES:
        result = write_case(case, folder, args.dump)
        best, runner_up = result.candidates[0], result.candidates[1]
        print(f"{case.name:9s} PRN {case.config.prn:2d}  phase {best.code_phase:4d}"
              f" (signal {expected_phase(case.signal):7.2f})  metric {best.metric:7d}"
              f"  next {runner_up.metric:7d} at {runner_up.code_phase:4d}"
              f"  ai {best.accel_index} fi {best.freq_index} m {best.shift_index}"
              f"  hypotheses {result.run_hypotheses}")
        problems = check_result(case, result) if case.clear else []
        for problem in problems:
            print(f"{case.name}: {problem}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
