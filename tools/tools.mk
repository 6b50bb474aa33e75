# =============================================================================
# tools.mk
# Tool names, thread counts, synthesis and equivalence
# =============================================================================

# Names shared with the top Makefile:
#   SYNTH_NETLIST   netlist from synthesis, input of the layout
#   SRAM_LIB        run-time copy of the SRAM Liberty view
#   RTL_FILES       RTL sources, package first
#   FUNC_SDC        functional constraints, SHIFT_SDC scan shift constraints
#   make synth      builds SYNTH_NETLIST
#   make eqcheck    proves NETLIST (default SYNTH_NETLIST) equal to the RTL
#   make sram-lib   builds SRAM_LIB
#   LAYOUT_TOOL     command that runs the layout scripts
#   simulate        runs a bench in four states with the kit cell models

# =============================================================================
# Tools and threads
# =============================================================================

GATESYN := gatesyn
LAYPNR  := laypnr
POPPY   := poppy
EQCHECK := eqcheck

# Tool-neutral name used by the layout rules of the top Makefile
LAYOUT_TOOL := $(LAYPNR)

# Pinned, so that runs repeat exactly
SYNTH_THREADS   := 4
LAYOUT_THREADS  := 8
SIM_THREADS     := 2
EQCHECK_THREADS := 4

# =============================================================================
# Files
# =============================================================================

ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES := rtl/psyllid_pkg.sv $(filter-out rtl/psyllid_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

FUNC_SDC  := constraints/psyllid_acq.func.sdc
SHIFT_SDC := constraints/psyllid_acq.shift.sdc

KIT_SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB     := build/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

SYNTH_DIR     := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/psyllid_acq.v
SYNTH_STAGES  := $(SYNTH_DIR)/stages
SYNTH_LOG     := $(SYNTH_DIR)/synth.log

NETLIST      ?= $(SYNTH_NETLIST)
EQCHECK_DIR  := build/eqcheck
EQCHECK_RTL   = $(RTL_FILES)
EQCHECK_STAGES = $(SYNTH_STAGES)
EQCHECK_WALL := 3600

# =============================================================================
# SRAM view
# =============================================================================

.PHONY: sram-lib
sram-lib: $(SRAM_LIB)

$(SRAM_LIB): scripts/sram_lib_copy.sh
	scripts/sram_lib_copy.sh $(@D)

# =============================================================================
# Synthesis
# =============================================================================

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(SRAM_LIB)
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_STAGES)
	$(GATESYN) tools/synth.tcl $(SYNTH_THREADS) $@ $(SYNTH_STAGES) $(RTL_FILES) > $(SYNTH_LOG) 2>&1 \
	  || { tail -n 40 $(SYNTH_LOG); exit 1; }
	grep -E '^(Note: \[FLOW-04[0-2]\]|psyllid_acq:)' $(SYNTH_LOG)

# =============================================================================
# Equivalence
# =============================================================================

# equivalence is the tool-neutral name that the top level uses
.PHONY: eqcheck equivalence
equivalence: eqcheck

eqcheck: $(NETLIST) $(SRAM_LIB)
	python3 tools/eqcheck.py --netlist $(NETLIST) --work $(EQCHECK_DIR) \
	  --lib $(KIT_SLOW_LIB) --lib $(SRAM_LIB) --stages $(EQCHECK_STAGES) \
	  --threads $(EQCHECK_THREADS) --wall $(EQCHECK_WALL) \
	  --gatesyn $(GATESYN) --eqcheck $(EQCHECK) $(EQCHECK_RTL)

# =============================================================================
# Gate-level and four-state simulation
# =============================================================================

KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_MODELS  := -v $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
               sim/sky130_sram_2kbyte_1rw1r_32x512_8.v
SIM_TIMEOUT := 900

# $(call simulate,TOP,LOG,SOURCES AND PLUSARGS)
# Four states from an unknown start, with the kit cells as zero-delay
# functional models and a fixed seed
simulate = timeout $(SIM_TIMEOUT) $(POPPY) sim --threads $(SIM_THREADS) --seed 1 \
  --top $(1) --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -nospecify -Itb \
  $(SIM_MODELS) $(3) > $(2) 2>&1
