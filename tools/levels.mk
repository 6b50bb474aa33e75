# =============================================================================
# levels.mk
# ECO level synthesis and the testbench folder
# =============================================================================

# These recipes stay out of tools.mk, because the clock tree stage of the
# layout hashes tools.mk into its stamp, and any change there would rebuild
# release 1.1 from that stage on.

# =============================================================================
# Revision B files
# =============================================================================

ECO_SRC       := build/eco1
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

ECO_SYNTH_DIR     := build/synth_eco1
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/psyllid_acq.v
ECO_SYNTH_STAGES  := $(ECO_SYNTH_DIR)/stages
ECO_SYNTH_LOG     := $(ECO_SYNTH_DIR)/synth.log

# =============================================================================
# Revision B synthesis
# =============================================================================

# make eco-sources rewrites the stamp of the patched copy only when the copy
# changes, so its date tells whether synthesis must run again
.PHONY: synth-eco1
synth-eco1: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_SRC).sha256 $(FUNC_SDC) tools/synth.tcl $(SRAM_LIB)
	mkdir -p $(ECO_SYNTH_DIR)
	rm -rf $(ECO_SYNTH_STAGES)
	$(GATESYN) tools/synth.tcl $(SYNTH_THREADS) $@ $(ECO_SYNTH_STAGES) $(ECO_RTL_FILES) > $(ECO_SYNTH_LOG) 2>&1 \
	  || { tail -n 40 $(ECO_SYNTH_LOG); exit 1; }
	grep -E '^(Note: \[FLOW-04[0-2]\]|psyllid_acq:)' $(ECO_SYNTH_LOG)

# =============================================================================
# Revision C files and synthesis
# =============================================================================

ECO2_SRC       := build/eco2
ECO2_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/rev_c/design.json"))["files"]))')

ECO2_SYNTH_DIR     := build/synth_eco2
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/psyllid_acq.v
ECO2_SYNTH_STAGES  := $(ECO2_SYNTH_DIR)/stages
ECO2_SYNTH_LOG     := $(ECO2_SYNTH_DIR)/synth.log

.PHONY: synth-eco2
synth-eco2: $(ECO2_SYNTH_NETLIST)

$(ECO2_SYNTH_NETLIST): $(ECO2_SRC).sha256 $(FUNC_SDC) tools/synth.tcl $(SRAM_LIB)
	mkdir -p $(ECO2_SYNTH_DIR)
	rm -rf $(ECO2_SYNTH_STAGES)
	$(GATESYN) tools/synth.tcl $(SYNTH_THREADS) $@ $(ECO2_SYNTH_STAGES) $(ECO2_RTL_FILES) > $(ECO2_SYNTH_LOG) 2>&1 \
	  || { tail -n 40 $(ECO2_SYNTH_LOG); exit 1; }
	grep -E '^(Note: \[FLOW-04[0-2]\]|psyllid_acq:)' $(ECO2_SYNTH_LOG)

# =============================================================================
# Testbench folder
# =============================================================================

# Testbench sources and their include files, tb or its patched copy
BENCH_DIR ?= tb

# The same command as in tools.mk, with the include folder from BENCH_DIR.
# poppy takes an include from the first -I folder that holds it, never from
# the folder of the including file.
simulate = timeout $(SIM_TIMEOUT) $(POPPY) sim --threads $(SIM_THREADS) --seed 1 \
  --top $(1) --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -nospecify -I$(BENCH_DIR) \
  $(SIM_MODELS) $(3) > $(2) 2>&1

# =============================================================================
# 100 MHz grade files and synthesis
# =============================================================================

# A copy of revision C's sources with the grade's own patches, if any,
# synthesized against the grade's constraints. The target keeps the base's
# margin of 1.6 ns below the period for scan, derates and placed wires. The
# default effort reaches 9.88 ns by the estimate, and high effort 8.94 ns
# with 1,460 fewer cells in 30 s.
GRADE_SRC          := build/100mhz
GRADE_RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("grade/design.json"))["files"]))')
GRADE_FUNC_SDC     := constraints/psyllid_acq_100mhz.func.sdc
GRADE_SYNTH_SDC    := constraints/psyllid_acq_100mhz.synth.sdc
GRADE_SYNTH_PERIOD := 8.4
GRADE_SYNTH_EFFORT := high

GRADE_SYNTH_DIR     := build/synth_100mhz
GRADE_SYNTH_NETLIST := $(GRADE_SYNTH_DIR)/psyllid_acq.v
GRADE_SYNTH_STAGES  := $(GRADE_SYNTH_DIR)/stages
GRADE_SYNTH_LOG     := $(GRADE_SYNTH_DIR)/synth.log

.PHONY: synth-100mhz
synth-100mhz: $(GRADE_SYNTH_NETLIST)

$(GRADE_SYNTH_NETLIST): $(GRADE_SRC).sha256 $(GRADE_FUNC_SDC) $(GRADE_SYNTH_SDC) tools/synth.tcl tools/levels.mk $(SRAM_LIB)
	mkdir -p $(GRADE_SYNTH_DIR)
	rm -rf $(GRADE_SYNTH_STAGES)
	SYNTH_SDC=$(GRADE_SYNTH_SDC) SYNTH_LEAST_PERIOD=$(GRADE_SYNTH_PERIOD) SYNTH_EFFORT=$(GRADE_SYNTH_EFFORT) \
	  $(GATESYN) tools/synth.tcl $(SYNTH_THREADS) $@ $(GRADE_SYNTH_STAGES) $(GRADE_RTL_FILES) > $(GRADE_SYNTH_LOG) 2>&1 \
	  || { tail -n 40 $(GRADE_SYNTH_LOG); exit 1; }
	grep -E '^(Note: \[FLOW-04[0-2]\]|psyllid_acq:)' $(GRADE_SYNTH_LOG)

# Equivalence of the grade's netlists with its patched copy
ifeq ($(LEVEL),psyllid_acq_100mhz)
EQCHECK_DIR    := build/eqcheck_100mhz
EQCHECK_RTL    := $(GRADE_RTL_FILES)
EQCHECK_STAGES := $(GRADE_SYNTH_STAGES)
endif
