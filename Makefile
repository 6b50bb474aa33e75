# =============================================================================
# Makefile
# Psyllid-ACQ from synthesis to GDS and sign-off
# =============================================================================

include tools/tools.mk
include tools/levels.mk
include tools/gls_tb.mk

DESIGN        := psyllid_acq
LEVEL         ?= $(DESIGN)
ECO_LEVEL     := $(DESIGN)_eco1
ECO2_LEVEL    := $(DESIGN)_eco2
GRADE_LEVEL   := $(DESIGN)_100mhz
RESULTS_DIR   := build/$(LEVEL)
LOG_DIR       := $(RESULTS_DIR)/logs
REPORTS_DIR   := $(RESULTS_DIR)/reports
PLACED_DEF    := $(RESULTS_DIR)/placed.def
SRAM_LEF      := build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef
OPENROAD      := openroad
STAGE_TIMEOUT := 7200

# =============================================================================
# Levels
# =============================================================================

# Release 1.1 is the base level. Revision B is built on its routed database
# from the patched copy of the sources, and revision C on revision B's, each
# keeping the design name. An ECO level's start is the level it is built on.
# The 100 MHz grade is a full layout of revision C's sources with its own
# constraints. BENCH_LEVEL names the function that the testbench expects.
BASE_RESULTS_DIR   := build/$(DESIGN)
BASE_SYNTH_NETLIST := $(SYNTH_NETLIST)
FLOW_SDC_FILE      := constraints/psyllid_acq.flow.sdc
CLOCK_PERIOD       := 11.111
MEM_PERIOD         := 22.222
DESIGN_FILE        := design.json

ifeq ($(LEVEL),$(DESIGN))
LEVEL_TAG       := base
BENCH_LEVEL     := base
LEVEL_STAMP     :=
LEVEL_RTL_FILES := $(RTL_FILES)
BENCH_DIR       := tb
SIM_DIR         := build/sim
HANDOFF_DIR     ?= build/handoff
PICTURE         := doc/layout.png
else ifeq ($(LEVEL),$(ECO_LEVEL))
LEVEL_TAG       := eco1
BENCH_LEVEL     := eco1
LEVEL_STAMP     := $(ECO_SRC).sha256
SYNTH_NETLIST   := $(ECO_SYNTH_NETLIST)
LEVEL_RTL_FILES := $(ECO_RTL_FILES)
BENCH_DIR       := $(ECO_SRC)/tb
SIM_DIR         := build/sim_eco1
HANDOFF_DIR     ?= build/handoff_eco1
DESIGN_FILE     := eco/design.json
START_LEVEL     := $(DESIGN)
START_SYNTH     := $(BASE_SYNTH_NETLIST)
else ifeq ($(LEVEL),$(ECO2_LEVEL))
LEVEL_TAG       := eco2
BENCH_LEVEL     := eco2
LEVEL_STAMP     := $(ECO2_SRC).sha256
SYNTH_NETLIST   := $(ECO2_SYNTH_NETLIST)
LEVEL_RTL_FILES := $(ECO2_RTL_FILES)
BENCH_DIR       := $(ECO2_SRC)/tb
SIM_DIR         := build/sim_eco2
HANDOFF_DIR     ?= build/handoff_eco2
DESIGN_FILE     := eco/rev_c/design.json
START_LEVEL     := $(ECO_LEVEL)
START_SYNTH     := $(ECO_SYNTH_NETLIST)
else ifeq ($(LEVEL),$(GRADE_LEVEL))
LEVEL_TAG       := 100mhz
BENCH_LEVEL     := eco2
LEVEL_STAMP     := $(GRADE_SRC).sha256
SYNTH_NETLIST   := $(GRADE_SYNTH_NETLIST)
LEVEL_RTL_FILES := $(GRADE_RTL_FILES)
BENCH_DIR       := $(GRADE_SRC)/tb
SIM_DIR         := build/sim_100mhz
HANDOFF_DIR     ?= build/handoff_100mhz
PICTURE         := doc/layout_100mhz.png
FUNC_SDC        := $(GRADE_FUNC_SDC)
SHIFT_SDC       := constraints/psyllid_acq_100mhz.shift.sdc
FLOW_SDC_FILE   := constraints/psyllid_acq_100mhz.flow.sdc
CLOCK_PERIOD    := 10.000
LEVEL_SETTINGS  := flow/settings_100mhz.tcl
LEVEL_FLOW      := $(LEVEL_SETTINGS) flow/div_sync.tcl flow/div_sync_procs.tcl flow/div_sync_report.tcl flow/div_sync_cone.tcl flow/div_sync_taps.tcl flow/port_cone.tcl flow/pins_100mhz.tcl tools/layout_100mhz.tcl
MEM_PERIOD      := 20.000
DESIGN_FILE     := grade/design.json
else
$(error LEVEL is $(LEVEL), not $(DESIGN), $(ECO_LEVEL), $(ECO2_LEVEL) or $(GRADE_LEVEL))
endif

# Levels laid out from synthesis, and levels with revision C's function
FULL_LAYOUT := $(filter $(LEVEL),$(DESIGN) $(GRADE_LEVEL))
REVISION_C  := $(filter $(LEVEL),$(ECO2_LEVEL) $(GRADE_LEVEL))

# Patched copy of the sources, and the suffix of the grade's own folders
LEVEL_SRC   := $(patsubst %.sha256,%,$(LEVEL_STAMP))
LEVEL_DIRS  := $(if $(filter $(LEVEL),$(GRADE_LEVEL)),_$(LEVEL_TAG))

# Patched testbench of the shift simulation, and the level's own netlist
ifneq ($(LEVEL_STAMP),)
scan-chains: $(LEVEL_STAMP)
synth: $(SYNTH_NETLIST)
endif

ifneq ($(START_LEVEL),)
START_RESULTS_DIR := build/$(START_LEVEL)
PICTURE           := doc/layout_$(LEVEL_TAG).png -rd compare=$(START_RESULTS_DIR)/final.gds

# The cone stage reads the start's routed database and netlist under these
# names
export BASE_RESULTS_DIR := $(START_RESULTS_DIR)
export BASE_SYNTH_NETLIST := $(START_SYNTH)

endif

# Targets of the levels laid out from synthesis, or of the ECO levels only
BASE_ONLY := floorplan pdn scan-swap global-place scan-stitch detail-place place cts global-route detail-route \
             ci ci-flow test-floorplan-check signoff-early equivalence
ECO_ONLY  := start-route eco-cones eco-place eco-clock eco-scan eco-route eco-frozen

ifneq ($(FULL_LAYOUT),)
ifneq ($(filter $(ECO_ONLY),$(MAKECMDGOALS)),)
$(error $(filter $(ECO_ONLY),$(MAKECMDGOALS)): ECO levels only, to be run with LEVEL=$(ECO_LEVEL) or $(ECO2_LEVEL))
endif
else
ifneq ($(filter $(BASE_ONLY),$(MAKECMDGOALS)),)
$(error $(filter $(BASE_ONLY),$(MAKECMDGOALS)): the base and the grade only, to be run without LEVEL or with LEVEL=$(GRADE_LEVEL))
endif
endif

export SYNTH_NETLIST SRAM_LIB SRAM_LEF KIT_SLOW_LIB FUNC_SDC FLOW_SDC_FILE LEVEL_SETTINGS RESULTS_DIR LAYOUT_THREADS OPENROAD

.PHONY: ci-flow floorplan pdn place scan-swap global-place scan-stitch detail-place \
        check-floorplan test-floorplan-check signoff-early clean-layout

ci-flow: check-floorplan
	@test -s $(PLACED_DEF)
	@echo "ci-flow: $(PLACED_DEF) is ready for signoff run --early"

# =============================================================================
# Content stamps
# =============================================================================

# A stage runs again only when the sha256 of its inputs differs from the one
# stored beside its database. The inputs are the stage script, the settings,
# the files it reads and the stamp of the stage before it, so a change
# reaches that stage and every later one, and dates play no part.
STAMP_VARS = $(SYNTH_NETLIST) $(SRAM_LIB) $(SRAM_LEF) $(KIT_SLOW_LIB) $(FUNC_SDC) $(LAYOUT_THREADS)

# $(call run_stage,NAME,SCRIPT,INPUT FILES[,DATABASE])
# DATABASE is the file that shows the stage has run, NAME.odb by default.
define run_stage
	@mkdir -p $(LOG_DIR)
	@stamp=$$({ cat $(2) flow/settings.tcl $(LEVEL_FLOW) $(3); echo "$(STAMP_VARS)"; } | sha256sum | cut -d' ' -f1); \
	if [ -f $(RESULTS_DIR)/$(or $(4),$(1).odb) ] && [ "$$stamp" = "$$(cat $(RESULTS_DIR)/$(1).sha256 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(RESULTS_DIR)/$(1).sha256; \
	  echo "$(1): running $(2)"; \
	  start=$$(date +%s); \
	  timeout $(STAGE_TIMEOUT) $(LAYOUT_TOOL) -exit $(2) > $(LOG_DIR)/$(1).log 2>&1 \
	    || { tail -n 30 $(LOG_DIR)/$(1).log; exit 1; }; \
	  echo "$$stamp" > $(RESULTS_DIR)/$(1).sha256; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# =============================================================================
# Floorplan and power grid
# =============================================================================

floorplan: $(SYNTH_NETLIST) $(SRAM_LIB) $(SRAM_LEF)
	$(call run_stage,1_floorplan,flow/floorplan.tcl,$(SYNTH_NETLIST) $(SRAM_LIB) $(SRAM_LEF))

pdn: floorplan
	$(call run_stage,2_pdn,flow/pdn.tcl,$(RESULTS_DIR)/1_floorplan.sha256)

# =============================================================================
# Placement and scan
# =============================================================================

scan-swap: pdn
	$(call run_stage,3_scan_swap,flow/scan_swap.tcl,$(RESULTS_DIR)/2_pdn.sha256)

global-place: scan-swap
	$(call run_stage,4_global_place,flow/global_place.tcl,$(RESULTS_DIR)/3_scan_swap.sha256)

scan-stitch: global-place
	$(call run_stage,5_scan_stitch,flow/scan_stitch.tcl,$(RESULTS_DIR)/4_global_place.sha256)

detail-place: scan-stitch
	$(call run_stage,6_detail_place,flow/detail_place.tcl,$(RESULTS_DIR)/5_scan_stitch.sha256)

place: detail-place

# =============================================================================
# Floorplan check
# =============================================================================

# Chains of the base differ by at most one flop. Revision B adds at most 24
# new flops to a chain (specification, section 11.3), so its chains may
# differ by 25.
ifneq ($(FULL_LAYOUT),)
CHAIN_SPREAD := 1
else
CHAIN_SPREAD := 25
endif

# $(call floorplan_check,DEF,STAGE,REPORT)
define floorplan_check
	@mkdir -p $(REPORTS_DIR)
	@CHECK_DEF=$(1) CHECK_STAGE=$(2) CHECK_CHAIN_SPREAD=$(CHAIN_SPREAD) timeout $(STAGE_TIMEOUT) $(OPENROAD) -exit -no_init \
	  scripts/check_floorplan.tcl > $(3) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|NOTE|Floorplan check)' $(3); \
	exit $$status
endef

ifneq ($(FULL_LAYOUT),)
check-floorplan: place
	$(call floorplan_check,$(RESULTS_DIR)/1_floorplan.def,floorplan,$(REPORTS_DIR)/check_floorplan.rpt)
	$(call floorplan_check,$(PLACED_DEF),place,$(REPORTS_DIR)/check_place.rpt)
else
# An ECO level keeps the base floorplan and has no placed DEF of its own.
# The floorplan rules run on the base floorplan, and the rules after
# placement on the routed DEF, which also holds the wires for the keep-out
# and layer rules.
check-floorplan: route
	$(call floorplan_check,build/$(DESIGN)/1_floorplan.def,floorplan,$(REPORTS_DIR)/check_floorplan.rpt)
	$(call floorplan_check,$(FINAL_DEF),place,$(REPORTS_DIR)/check_place.rpt)
endif

# The check must fail on each broken copy of the placed DEF, and on the rule
# that was broken
BROKEN_DIR := $(RESULTS_DIR)/broken

# $(call expect_failure,CASE,RULE)
define expect_failure
	@CHECK_DEF=$(BROKEN_DIR)/$(1).def CHECK_STAGE=place timeout $(STAGE_TIMEOUT) $(OPENROAD) -exit -no_init \
	  scripts/check_floorplan.tcl > $(BROKEN_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  $(2) ' $(BROKEN_DIR)/$(1).log; then \
	  echo "$(1): the check fails on $(2), as it must"; \
	else \
	  echo "$(1): the check does not fail on $(2)"; \
	  exit 1; \
	fi
endef

test-floorplan-check: place
	@mkdir -p $(BROKEN_DIR)
	@set -- $$(awk '/^DIEAREA/ { print $$7, $$8 }' $(PLACED_DEF)); \
	awk -v x=$$(( $$1 - 240000 )) -v y=$$(( $$2 - 240000 )) \
	  '/^    - u_mem_c0[.]u_sram[.]u_macro / { sub(/\( [0-9]+ [0-9]+ \)/, "( " x " " y " )") } { print }' \
	  $(PLACED_DEF) > $(BROKEN_DIR)/macro_in_keepout.def; \
	awk -v x=$$(( $$1 - 400 )) \
	  '/^    - in_valid / { pin = 1 } pin && /PLACED/ { sub(/\( [0-9]+ /, "( " x " "); pin = 0 } { print }' \
	  $(PLACED_DEF) > $(BROKEN_DIR)/pin_on_east_edge.def
	$(call expect_failure,macro_in_keepout,keepout_cells)
	$(call expect_failure,pin_on_east_edge,pin_sides)

# =============================================================================
# Sign-off before routing
# =============================================================================

signoff-early: place
	signoff run signoff/$(LEVEL).toml --early $(PLACED_DEF)

clean-layout:
	rm -rf $(RESULTS_DIR)

# =============================================================================
# ECO level sources
# =============================================================================

# The frozen sources stay as they are. Revision B is a copy of them in
# ECO_SRC with its patches in eco/ applied, and revision C a copy in
# ECO2_SRC with revision B's patches and then its own in eco/rev_c/. A copy
# is rebuilt whenever a source or a patch changes. The stamp is written only
# then, so that its date is that of the copy.
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
ECO2_PATCHES  := $(ECO_PATCHES) $(sort $(wildcard eco/rev_c/*.patch))
GRADE_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard grade/*.patch))
ECO_COPIED   := rtl tb model tests sim

# $(call patched_copy,FOLDER,PATCHES)
define patched_copy
	@stamp=$$({ find $(ECO_COPIED) -type f | sort | xargs cat; cat $(2); } | sha256sum | cut -d' ' -f1); \
	if [ -d $(1) ] && [ "$$stamp" = "$$(cat $(1).sha256 2>/dev/null)" ]; then \
	  echo "eco-sources: inputs unchanged"; \
	else \
	  rm -rf $(1) $(1).sha256; \
	  mkdir -p $(1); \
	  cp -r $(ECO_COPIED) $(1)/; \
	  for patch in $(2); do \
	    patch -d $(1) -p1 --no-backup-if-mismatch --quiet < $$patch \
	      || { echo "eco-sources: $$patch does not apply"; rm -rf $(1); exit 1; }; \
	  done; \
	  echo "$$stamp" > $(1).sha256; \
	  echo "eco-sources: $(1) patched with $(2)"; \
	fi
endef

.PHONY: eco-sources FORCE
eco-sources: $(or $(LEVEL_STAMP),$(ECO_SRC).sha256)

$(ECO_SRC).sha256: FORCE
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES))

$(ECO2_SRC).sha256: FORCE
	$(call patched_copy,$(ECO2_SRC),$(ECO2_PATCHES))

# Revision C's testbench reads its case files from build/eco2/tests/cases
# by a fixed path, so the grade's bench needs revision C's copy beside its
# own
$(GRADE_SRC).sha256: FORCE $(ECO2_SRC).sha256
	$(call patched_copy,$(GRADE_SRC),$(GRADE_PATCHES))

# =============================================================================
# Landing checks
# =============================================================================

# CI_CORES (15 by default) caps the cores that the steps take together
.PHONY: ci
ci:
	scripts/ci.sh

# =============================================================================
# Scan shift and four-state simulation
# =============================================================================

SCAN_CUT_CHAIN := 3

# The routed netlist when there is one, else the placed one
SCAN_NETLIST  = $(firstword $(wildcard $(RESULTS_DIR)/final.v $(RESULTS_DIR)/placed.v))
SCAN_KIND     = $(if $(filter %/final.v,$(SCAN_NETLIST)),routed,$(if $(filter %/placed.v,$(SCAN_NETLIST)),placed,given))

# $(call bench_passed,LOG)
bench_passed = grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)

.PHONY: scan-sim test-scan-sim xcheck test-xcheck scan-chains

scan-chains:
	@mkdir -p $(SIM_DIR)
	@test -n "$(SCAN_NETLIST)" || { echo "scan-sim: no final.v or placed.v in $(RESULTS_DIR), run make ci-flow first"; exit 1; }
	@echo "scan-sim: $(SCAN_KIND) netlist $(SCAN_NETLIST)"
	@python3 scripts/scan_chains.py $(SCAN_NETLIST) --plusargs $(SIM_DIR)/scan_chains.f

scan-sim: scan-chains
	@$(call simulate,scan_shift_tb,$(SIM_DIR)/scan_shift.log,$(SCAN_NETLIST) $(BENCH_DIR)/scan_shift_tb.sv \
	  -f $(SIM_DIR)/scan_chains.f +netlist=$(SCAN_NETLIST)); \
	grep -E 'ERROR|chain [0-9]+:|READ reply|unknown outputs|BENCH' $(SIM_DIR)/scan_shift.log | head -n 40; \
	$(call bench_passed,$(SIM_DIR)/scan_shift.log)

# One chain is cut in a copy of the netlist. The trace must reject the copy,
# and the shift simulation, given the lengths of the intact netlist, must fail
# on that chain.
test-scan-sim: scan-chains
	@python3 scripts/scan_chains.py $(SCAN_NETLIST) --cut $(SCAN_CUT_CHAIN) \
	  --cut-output $(SIM_DIR)/scan_cut.v | tail -n 1
	@if python3 scripts/scan_chains.py $(SIM_DIR)/scan_cut.v > $(SIM_DIR)/scan_cut_trace.log; then \
	  echo "test-scan-sim: the trace accepts the cut netlist"; \
	  exit 1; \
	fi; \
	grep -m 1 'ERROR: chain $(SCAN_CUT_CHAIN):' $(SIM_DIR)/scan_cut_trace.log
	@$(call simulate,scan_shift_tb,$(SIM_DIR)/scan_cut.log,$(SIM_DIR)/scan_cut.v $(BENCH_DIR)/scan_shift_tb.sv \
	  -f $(SIM_DIR)/scan_chains.f +netlist=$(SIM_DIR)/scan_cut.v); \
	grep -E 'ERROR: chain|BENCH' $(SIM_DIR)/scan_cut.log | head -n 10; \
	if $(call bench_passed,$(SIM_DIR)/scan_cut.log) \
	  || ! grep -q 'ERROR: chain $(SCAN_CUT_CHAIN): [0-9]* of [0-9]* bits wrong' $(SIM_DIR)/scan_cut.log; then \
	  echo "test-scan-sim: the shift simulation does not fail on chain $(SCAN_CUT_CHAIN)"; \
	  exit 1; \
	fi
	@echo "test-scan-sim: the trace and the shift simulation fail on the cut chain, as they must"

# RTL and the synthesized netlist, each from an unknown start
xcheck: $(SYNTH_NETLIST)
	@mkdir -p $(SIM_DIR)
	@$(call simulate,xcheck_tb,$(SIM_DIR)/xcheck_rtl.log,$(LEVEL_RTL_FILES) $(BENCH_DIR)/xcheck_tb.sv); \
	$(call simulate,xcheck_tb,$(SIM_DIR)/xcheck_synth.log,$(SYNTH_NETLIST) $(BENCH_DIR)/xcheck_tb.sv); \
	status=0; \
	for log in $(SIM_DIR)/xcheck_rtl.log $(SIM_DIR)/xcheck_synth.log; do \
	  echo "xcheck: $$log"; \
	  grep -E 'ERROR|READ reply|unknown outputs|BENCH' $$log | sed 's/^/  /'; \
	  $(call bench_passed,$$log) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then \
	  echo "xcheck: no output is unknown after reset"; \
	else \
	  echo "xcheck: unknown outputs or failed checks, see the logs above"; \
	fi; \
	exit $$status

# Without the div_sync pulse the dividers stay unknown, and so must the ports
test-xcheck: $(SYNTH_NETLIST)
	@mkdir -p $(SIM_DIR)
	@$(call simulate,xcheck_tb,$(SIM_DIR)/xcheck_rtl_no_sync.log,$(LEVEL_RTL_FILES) $(BENCH_DIR)/xcheck_tb.sv +no_div_sync); \
	$(call simulate,xcheck_tb,$(SIM_DIR)/xcheck_synth_no_sync.log,$(SYNTH_NETLIST) $(BENCH_DIR)/xcheck_tb.sv +no_div_sync); \
	for log in $(SIM_DIR)/xcheck_rtl_no_sync.log $(SIM_DIR)/xcheck_synth_no_sync.log; do \
	  echo "test-xcheck: $$log"; \
	  grep -E 'is unknown|BENCH' $$log | sed 's/^/  /'; \
	  if $(call bench_passed,$$log) \
	    || ! grep -q 'ERROR: in_ready is unknown' $$log \
	    || ! grep -q 'ERROR: out_valid is unknown' $$log; then \
	    echo "test-xcheck: $$log does not report unknown in_ready and out_valid"; \
	    exit 1; \
	  fi; \
	done
	@echo "test-xcheck: without div_sync the RTL and the netlist show unknown outputs, as they must"

# =============================================================================
# Clock tree, routing and GDS
# =============================================================================

FINAL_DEF   := $(RESULTS_DIR)/final.def
FINAL_GDS   := $(RESULTS_DIR)/final.gds
KIT_DIR     := $(PDK_ROOT)/sky130A
CELL_GDS    := $(KIT_DIR)/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS    := $(KIT_DIR)/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
LAYER_MAP   := $(KIT_DIR)/libs.tech/klayout/tech/sky130A.map
CHECK_WALL  := 1800
SIGNOFF_JOBS := 8


# Repair after the tree times func and shift together
FLOW_SDC := $(FLOW_SDC_FILE) $(FUNC_SDC)

.PHONY: cts global-route detail-route eco final gds route check-clocks test-clock-check signoff

# SRAM LEF with antenna gate areas on its inputs, read by every stage
$(SRAM_LEF): scripts/sram_lef_copy.sh
	scripts/sram_lef_copy.sh $(@D)

cts: place
	$(call run_stage,7_cts,flow/cts.tcl,$(RESULTS_DIR)/6_detail_place.sha256 flow/corners.tcl tools/tools.mk $(FLOW_SDC))

global-route: cts
	$(call run_stage,8_grt,flow/global_route.tcl,$(RESULTS_DIR)/7_cts.sha256 flow/corners.tcl $(FLOW_SDC))

detail-route: global-route
	$(call run_stage,9_drt,flow/detail_route.tcl,$(RESULTS_DIR)/8_grt.sha256 flow/corners.tcl)

# =============================================================================
# ECO layouts
# =============================================================================

# Revision B changes the cones of output ports only, so no start cell is
# removed. Revision C replaces the cone of the late word's bit 0 (its ID
# bit), taking start nets of equal function from revision B's routed
# netlist, and gates the port-side requests where they enter the engine,
# with scripts of its own for the cone patch, the clock pin and the scan
# splice.
ifeq ($(LEVEL),$(ECO2_LEVEL))
ECO_CHANGED  := u_ports.u_formatter.late_word_q[[]0[]]$$_DFFE_PP_
ECO_PORTS    :=
ECO_CONES    := eco/rev_c/cones.py --start $(BASE_RESULTS_DIR)/final.v
ECO_INPUTS   := eco/cones.py eco/rev_c/cones.py eco/rev_c/slot_gates.tcl
ECO_CLOCK    := eco/rev_c/clock.tcl
ECO_SCAN     := eco/rev_c/scan.tcl
ECO_REVISION := C
ECO_ROUTE    := eco/route.tcl
else
ECO_CHANGED  :=
ECO_PORTS    := out_data*
ECO_CONES    := eco/cones.py
ECO_INPUTS   := eco/cones.py
ECO_CLOCK    := eco/clock.tcl
ECO_SCAN     := eco/scan.tcl
ECO_ROUTE    := eco/route.tcl
ECO_REVISION := B
endif
ECO_PATCH    := $(RESULTS_DIR)/cones_patch.tcl

# Sign-off's frozen exceptions, generated from the cells that the cones stage
# removes; make eco-frozen writes it again
ECO_FROZEN  := signoff/$(LEVEL).frozen.toml

.PHONY: start-route eco-cones eco-place eco-clock eco-scan eco-route

start-route:
	$(MAKE) --no-print-directory LEVEL=$(START_LEVEL) route

# The cone patch is written first, since the stamp of the stage holds it
eco-cones: start-route $(SYNTH_NETLIST) $(SRAM_LIB) $(SRAM_LEF)
	@mkdir -p $(RESULTS_DIR)
	python3 $(ECO_CONES) --base $(BASE_SYNTH_NETLIST) --patched $(SYNTH_NETLIST) \
	  --lib $(KIT_SLOW_LIB) --lib $(SRAM_LIB) $(foreach pattern,$(ECO_CHANGED),--changed '$(pattern)') \
	  $(foreach pattern,$(ECO_PORTS),--port '$(pattern)') \
	  --out $(ECO_PATCH) --summary $(RESULTS_DIR)/cones_summary.txt
	$(call run_stage,e1_cones,eco/cones.tcl,$(BASE_RESULTS_DIR)/11_final.sha256 $(SYNTH_NETLIST) $(ECO_INPUTS) $(ECO_PATCH) eco/procs.tcl flow/corners.tcl)
	python3 eco/frozen_except.py --check --removed $(RESULTS_DIR)/cones_removed.txt \
	  --start $(BASE_RESULTS_DIR)/final.def --revision $(ECO_REVISION) --out $(ECO_FROZEN)

eco-place: eco-cones
	$(call run_stage,e2_place,eco/place.tcl,$(RESULTS_DIR)/e1_cones.sha256 eco/procs.tcl flow/corners.tcl $(FLOW_SDC))

eco-clock: eco-place
	$(call run_stage,e3_clock,$(ECO_CLOCK),$(RESULTS_DIR)/e2_place.sha256 eco/procs.tcl flow/corners.tcl $(FLOW_SDC))

eco-scan: eco-clock
	$(call run_stage,e4_scan,$(ECO_SCAN),$(RESULTS_DIR)/e3_clock.sha256 eco/procs.tcl eco/chains.tcl flow/corners.tcl)

.PHONY: eco-frozen
eco-frozen:
	python3 eco/frozen_except.py --removed $(RESULTS_DIR)/cones_removed.txt \
	  --start $(BASE_RESULTS_DIR)/final.def --revision $(ECO_REVISION) --out $(ECO_FROZEN)

# Named as the routed stage of the base, whose database the ECO stage reads
eco-route: eco-scan
	$(call run_stage,9_drt,$(ECO_ROUTE),$(RESULTS_DIR)/e4_scan.sha256 eco/procs.tcl eco/route_procs.tcl flow/corners.tcl $(FLOW_SDC))

# =============================================================================
# Repair, final database and GDS
# =============================================================================

ifneq ($(FULL_LAYOUT),)
eco: detail-route
else
eco: eco-route
endif

# Last-violation repair on the routed database, in every build
eco:
	$(call run_stage,10_eco,flow/eco.tcl,$(RESULTS_DIR)/9_drt.sha256 flow/corners.tcl flow/extract.tcl flow/metal_holes.py flow/cell_delays.py $(FLOW_SDC))
	@grep -E '^ECO: ' $(LOG_DIR)/10_eco.log

final: eco
	$(call run_stage,11_final,flow/final.tcl,$(RESULTS_DIR)/10_eco.sha256 flow/corners.tcl,final.odb)

# The GDS is streamed again when the final stage or the stream script changes
gds: final
	@stamp=$$(cat $(RESULTS_DIR)/11_final.sha256 scripts/def_to_gds.py | sha256sum | cut -d' ' -f1); \
	if [ -f $(FINAL_GDS) ] && [ "$$stamp" = "$$(cat $(FINAL_GDS).sha256 2>/dev/null)" ]; then \
	  echo "gds: inputs unchanged"; \
	else \
	  rm -f $(FINAL_GDS).sha256; \
	  timeout $(STAGE_TIMEOUT) klayout -zz -r scripts/def_to_gds.py \
	    -rd design=$(FINAL_DEF) -rd out=$(FINAL_GDS) -rd map=$(LAYER_MAP) \
	    -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)" \
	    -rd gds="$(CELL_GDS) $(SRAM_GDS)" > $(LOG_DIR)/11_gds.log 2>&1 \
	    || { tail -n 30 $(LOG_DIR)/11_gds.log; exit 1; }; \
	  echo "$$stamp" > $(FINAL_GDS).sha256; \
	  tail -n 2 $(LOG_DIR)/11_gds.log; \
	fi

route: gds

# Picture of the routed layout for the README
.PHONY: picture
# Revision B's picture marks the cells that the start lacks
picture: gds
	klayout -zz -r scripts/layout_picture.py -rd gds=$(FINAL_GDS) -rd png=$(PICTURE)

# =============================================================================
# Cell pairs for npc.2
# =============================================================================

# Masters whose npc shapes break npc.2 beside another cell, from the kit's
# cell layouts, the padding rule that settings.tcl holds against them, and
# the abutting pairs of the routed layout. Sign-off DRC judges the layout;
# this sets the placement rule.
.PHONY: npc-pairs test-npc-pairs
npc-pairs: route
	@mkdir -p $(REPORTS_DIR)
	klayout -zz -r scripts/npc_pairs.py -rd args="--def $(FINAL_DEF)" > $(REPORTS_DIR)/npc_pairs.rpt \
	  || { tail -n 20 $(REPORTS_DIR)/npc_pairs.rpt; exit 1; }
	@tail -n 3 $(REPORTS_DIR)/npc_pairs.rpt

# At 0.15 um the pairs known from earlier DRC runs drop out, and the script
# must fail on that
test-npc-pairs: route
	@mkdir -p $(REPORTS_DIR)
	@klayout -zz -r scripts/npc_pairs.py -rd args="--def $(FINAL_DEF) --space 0.15" \
	  > $(REPORTS_DIR)/test_npc_pairs.rpt 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^npc_pairs: FAIL known pairs not reported' $(REPORTS_DIR)/test_npc_pairs.rpt; then \
	  echo "test-npc-pairs: without the known pairs the script fails, as it must"; \
	else \
	  echo "test-npc-pairs: the script passes without the known pairs"; exit 1; \
	fi

# =============================================================================
# Clock check
# =============================================================================

# The check reads sign-off's SPEF of each corner, so that its figures come
# from the parasitics that were signed off, and only for the DEF that
# sign-off read
SIGNOFF_DIR     := build/signoff/$(LEVEL)
SIGNOFF_CURRENT := python3 scripts/signoff_current.py --report $(SIGNOFF_DIR)/report.json
CLOCK_SPEF_slow := $(SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef
CLOCK_SPEF_fast := $(SIGNOFF_DIR)/parasitics/ff_n40C_1v95.spef
CLOCK_BROKEN    := $(REPORTS_DIR)/clock_broken

# A DEF of the same design that sign-off did not read
ifneq ($(FULL_LAYOUT),)
STALE_DEF := $(RESULTS_DIR)/6_detail_place.def
else
STALE_DEF := $(BASE_RESULTS_DIR)/final.def
endif

# $(call clock_check,DEF,CORNER,REPORT,LIMIT SCALE,SPEF)
define clock_check
	@mkdir -p $(REPORTS_DIR)
	@CHECK_DEF=$(1) CHECK_CORNER=$(2) CHECK_LIMIT_SCALE=$(4) CHECK_SPEF=$(5) timeout $(CHECK_WALL) $(OPENROAD) -exit -no_init \
	  scripts/check_clocks.tcl > $(3) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|NOTE|Clock check|Parasitics|Error|      clock)' $(3); \
	exit $$status
endef

# Both corners run, and the target fails after them if either failed
check-clocks: route
	@$(SIGNOFF_CURRENT) $(FINAL_DEF)
	@status=0; \
	$(MAKE) --no-print-directory clock-check-slow || status=1; \
	$(MAKE) --no-print-directory clock-check-fast || status=1; \
	exit $$status

.PHONY: clock-check-slow clock-check-fast
clock-check-slow:
	$(call clock_check,$(FINAL_DEF),slow,$(REPORTS_DIR)/check_clocks_slow.rpt,1.0,$(CLOCK_SPEF_slow))

clock-check-fast:
	$(call clock_check,$(FINAL_DEF),fast,$(REPORTS_DIR)/check_clocks_fast.rpt,1.0,$(CLOCK_SPEF_fast))

# Worst setup path of each path class at ss_100C_1v60: on the placed DEF
# with the placement estimate and ideal clocks, and on the routed DEF with
# sign-off's parasitics, for the run records
GROUPS_TIMER = timeout $(CHECK_WALL) $(OPENROAD) -exit -no_init -threads 4 scripts/path_groups.tcl

.PHONY: path-groups-place path-groups-route test-path-groups
path-groups-place:
	@mkdir -p $(REPORTS_DIR)
	@test -s $(PLACED_DEF) || { echo "path-groups-place: no $(PLACED_DEF), run make place first"; exit 1; }
	@GROUPS_DEF=$(PLACED_DEF) GROUPS_REPORT=$(REPORTS_DIR)/path_groups_place.rpt \
	  $(GROUPS_TIMER) > $(REPORTS_DIR)/path_groups_place.log 2>&1 || { tail -n 20 $(REPORTS_DIR)/path_groups_place.log; exit 1; }
	@grep '^Path groups:' $(REPORTS_DIR)/path_groups_place.log

path-groups-route: route
	@$(SIGNOFF_CURRENT) $(FINAL_DEF)
	@mkdir -p $(REPORTS_DIR)
	@GROUPS_DEF=$(FINAL_DEF) GROUPS_SPEF=$(CLOCK_SPEF_slow) GROUPS_REPORT=$(REPORTS_DIR)/path_groups_route.rpt \
	  $(GROUPS_TIMER) > $(REPORTS_DIR)/path_groups_route.log 2>&1 || { tail -n 20 $(REPORTS_DIR)/path_groups_route.log; exit 1; }
	@grep '^Path groups:' $(REPORTS_DIR)/path_groups_route.log

# With every path into clk_io's registers cut, the classes that end on them
# have no path, and the report must fail
test-path-groups:
	@mkdir -p $(REPORTS_DIR)
	@test -s $(PLACED_DEF) || { echo "test-path-groups: no $(PLACED_DEF), run make place first"; exit 1; }
	@{ cat $(FUNC_SDC); echo 'set_false_path -to [all_registers -clock clk_io]'; } > $(REPORTS_DIR)/groups_no_io.sdc
	@FUNC_SDC=$(REPORTS_DIR)/groups_no_io.sdc GROUPS_DEF=$(PLACED_DEF) GROUPS_REPORT=$(REPORTS_DIR)/groups_no_io.rpt \
	  $(GROUPS_TIMER) > $(REPORTS_DIR)/groups_no_io.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'path_groups: no latch_to_io path in the report' $(REPORTS_DIR)/groups_no_io.log; then \
	  echo "test-path-groups: the report fails with the paths into clk_io cut, as it must"; \
	else \
	  echo "test-path-groups: the report does not fail with the paths into clk_io cut"; exit 1; \
	fi

# Worst port-side setup paths at ss_100C_1v60 on sign-off's parasitics, for
# the run records
.PHONY: port-paths
port-paths: route
	@$(SIGNOFF_CURRENT) $(FINAL_DEF)
	@mkdir -p $(REPORTS_DIR)
	@PATHS_DEF=$(FINAL_DEF) PATHS_SPEF=$(CLOCK_SPEF_slow) PATHS_REPORT=$(REPORTS_DIR)/port_paths.rpt \
	  timeout $(CHECK_WALL) $(OPENROAD) -exit -no_init scripts/port_paths.tcl > $(REPORTS_DIR)/port_paths.log 2>&1 \
	  || { tail -n 20 $(REPORTS_DIR)/port_paths.log; exit 1; }
	@grep '^Port paths:' $(REPORTS_DIR)/port_paths.log

# $(call clock_check_fails,CASE,REPORT LINE PATTERN,WHAT)
define clock_check_fails
	@if [ "$$(cat $(CLOCK_BROKEN)/$(1).status)" != 0 ] && grep -Eq '$(2)' $(CLOCK_BROKEN)/$(1).rpt; then \
	  echo "test-clock-check: the check fails on $(3), as it must"; \
	else \
	  echo "test-clock-check: the check does not fail on $(3)"; \
	  exit 1; \
	fi
endef

# Limits cut to a tenth must fail at both corners, a clock net taken out of
# the SPEF must fail, and so must a DEF that sign-off did not read
test-clock-check: route
	@mkdir -p $(CLOCK_BROKEN)
	@for corner in slow fast; do \
	  spef=$(CLOCK_SPEF_slow); [ $$corner = fast ] && spef=$(CLOCK_SPEF_fast); \
	  CHECK_DEF=$(FINAL_DEF) CHECK_CORNER=$$corner CHECK_LIMIT_SCALE=0.1 CHECK_SPEF=$$spef timeout $(CHECK_WALL) \
	    $(OPENROAD) -exit -no_init scripts/check_clocks.tcl > $(CLOCK_BROKEN)/limits_$$corner.rpt 2>&1; \
	  echo $$? > $(CLOCK_BROKEN)/limits_$$corner.status; \
	done
	$(call clock_check_fails,limits_slow,^FAIL  clk_core ,tightened limits at the slow corner)
	$(call clock_check_fails,limits_fast,^FAIL  clk_core ,tightened limits at the fast corner)
	@net=$$(awk '/^\*NAME_MAP/ { map = 1; next } /^\*PORTS/ { exit } map && $$2 ~ /^ct_.*_net$$/ { print $$1; exit }' \
	  $(CLOCK_SPEF_slow)); \
	test -n "$$net" || { echo "test-clock-check: no clock tree net in $(CLOCK_SPEF_slow)"; exit 1; }; \
	awk -v net="$$net" '/^\*D_NET / { skip = ($$2 == net) } !skip { print } /^\*END/ { skip = 0 }' \
	  $(CLOCK_SPEF_slow) > $(CLOCK_BROKEN)/missing_net.spef; \
	CHECK_DEF=$(FINAL_DEF) CHECK_CORNER=slow CHECK_LIMIT_SCALE=1.0 CHECK_SPEF=$(CLOCK_BROKEN)/missing_net.spef \
	  timeout $(CHECK_WALL) $(OPENROAD) -exit -no_init scripts/check_clocks.tcl > $(CLOCK_BROKEN)/missing_net.rpt 2>&1; \
	echo $$? > $(CLOCK_BROKEN)/missing_net.status
	$(call clock_check_fails,missing_net,^FAIL  .* drives a load without parasitics$$,a clock net without parasitics)
	@$(SIGNOFF_CURRENT) --as $(FINAL_DEF) $(STALE_DEF) > $(CLOCK_BROKEN)/stale.rpt 2>&1; \
	echo $$? > $(CLOCK_BROKEN)/stale.status
	$(call clock_check_fails,stale,^FAIL  .* differs from the ,a DEF that sign-off did not read)

# =============================================================================
# Crossing report
# =============================================================================

CROSSING_DIR    := $(REPORTS_DIR)/crossing
CROSSING_BROKEN := $(CROSSING_DIR)/broken
CROSSING_REPORT := python3 scripts/crossing_report.py --signoff $(SIGNOFF_DIR) --layout $(RESULTS_DIR)

.PHONY: crossing-report test-crossing-report

# Worst setup and hold between clk_core, clk_mem and clk_io at ss and ff, on
# the database and parasitics of the last sign-off run, and the exceptions
# among the three clocks in every constraint file
crossing-report:
	@$(CROSSING_REPORT) --func-sdc $(FUNC_SDC) --out $(CROSSING_DIR)

# $(call crossing_fails,CASE,LOG LINE PATTERN,WHAT)
define crossing_fails
	@if [ "$$(cat $(CROSSING_BROKEN)/$(1).status)" != 0 ] && grep -q '$(2)' $(CROSSING_BROKEN)/$(1).log; then \
	  echo "$(1): the crossing report fails on $(3), as it must"; \
	else \
	  echo "$(1): the crossing report does not fail on $(3)"; \
	  exit 1; \
	fi
endef

# A false path from clk_core to clk_mem must fail in the constraint text and
# in the session, which times ss alone here, and so must a mangled line of a
# sign-off timing report
test-crossing-report:
	@mkdir -p $(CROSSING_BROKEN)
	@{ cat $(FUNC_SDC); echo 'set_false_path -from [get_clocks clk_core] -to [get_clocks clk_mem]'; } \
	  > $(CROSSING_BROKEN)/false_path.sdc
	@$(CROSSING_REPORT) --out $(CROSSING_BROKEN)/false_path --corners ss_100C_1v60 \
	  --func-sdc $(CROSSING_BROKEN)/false_path.sdc \
	  --constraints $(CROSSING_BROKEN)/false_path.sdc $(SHIFT_SDC) $(FLOW_SDC_FILE) \
	  > $(CROSSING_BROKEN)/false_path.log 2>&1; echo $$? > $(CROSSING_BROKEN)/false_path.status
	$(call crossing_fails,false_path,^FAIL  exception .*set_false_path: relates clk_core to clk_mem$$,the false path in the text)
	$(call crossing_fails,false_path,^FAIL  exception   clk_core -> clk_mem setup at ss_100C_1v60: 0 endpoints,the false path in the session)
	@rm -rf $(CROSSING_BROKEN)/signoff
	@cp -rs $(abspath $(SIGNOFF_DIR)) $(CROSSING_BROKEN)/signoff
	@report=timing/func/ss_100C_1v60/setup.rpt; rm $(CROSSING_BROKEN)/signoff/$$report; \
	awk '!done && /slack \(MET\)$$/ { sub(/\./, ","); done = 1 } { print }' \
	  $(SIGNOFF_DIR)/$$report > $(CROSSING_BROKEN)/signoff/$$report
	@python3 scripts/crossing_report.py --signoff $(CROSSING_BROKEN)/signoff --layout $(RESULTS_DIR) \
	  --func-sdc $(FUNC_SDC) --out $(CROSSING_BROKEN)/mangled \
	  > $(CROSSING_BROKEN)/mangled.log 2>&1; echo $$? > $(CROSSING_BROKEN)/mangled.status
	$(call crossing_fails,mangled,^FAIL  parse .*setup.rpt:[0-9]*: cannot read,the mangled sign-off report line)

# =============================================================================
# Sign-off
# =============================================================================

# Rebuilds the four levels from synthesis to GDS, each followed by its
# sign-off and the project's own checks. Every one of them runs, and any
# failure fails the target. A failed route stops it. Revision B is built on
# the base and revision C on revision B, which the routes alone hold in
# order. The grade is built from its own synthesis, so make -j2 signoff runs
# its chain beside that of the base. The sign-off lines hold no recursive
# make, so that make -n only prints them.
SIGNOFF_LEVELS := $(DESIGN) $(ECO_LEVEL) $(ECO2_LEVEL) $(GRADE_LEVEL)
SIGNOFF_CHECKS := check-clocks check-floorplan scan-sim xcheck bench-4state bench-sweeps crossing-report handoff gls-corners
SIGNOFF_FAILED := build/signoff/$(DESIGN).failed
SIGNOFF_ROUTES := $(addprefix signoff-route-,$(SIGNOFF_LEVELS))
SIGNOFF_RUNS   := $(addprefix signoff-level-,$(SIGNOFF_LEVELS))

# --record renews runs/signoff.csv
SIGNOFF_FLAGS  ?=

.PHONY: signoff-clean $(SIGNOFF_ROUTES) $(SIGNOFF_RUNS)

signoff: $(SIGNOFF_RUNS)
	@$(SIGNOFF_VERDICTS) --failed $(SIGNOFF_FAILED) \
	  $(foreach level,$(SIGNOFF_LEVELS),$(level)=build/signoff/$(level)/report.json)

signoff-clean:
	rm -rf $(BASE_RESULTS_DIR) $(SYNTH_DIR) build/$(ECO_LEVEL) $(ECO_SYNTH_DIR) $(ECO_SRC) $(ECO_SRC).sha256 \
	  build/$(ECO2_LEVEL) $(ECO2_SYNTH_DIR) $(ECO2_SRC) $(ECO2_SRC).sha256 \
	  build/$(GRADE_LEVEL) $(GRADE_SYNTH_DIR) $(GRADE_SRC) $(GRADE_SRC).sha256 build/gls
	@mkdir -p $(dir $(SIGNOFF_FAILED))
	@rm -f $(SIGNOFF_FAILED)

# Route order of the ECO levels
signoff-route-$(ECO_LEVEL): signoff-route-$(DESIGN)
signoff-route-$(ECO2_LEVEL): signoff-route-$(ECO_LEVEL)

# The SRAM views are made once ahead of the routes, so that two routes side
# by side never write them together
$(SIGNOFF_ROUTES): signoff-route-%: signoff-clean $(SRAM_LIB) $(SRAM_LEF)
	$(MAKE) LEVEL=$* route

# One sign-off run at a time, since each takes SIGNOFF_JOBS cores and a
# recorded run rewrites runs/signoff.csv; the project's checks of another
# level go on meanwhile
SIGNOFF_LOCK := build/signoff/run.lock

$(SIGNOFF_RUNS): signoff-level-%: signoff-route-%
	flock $(SIGNOFF_LOCK) signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || echo "$*: sign-off run" >> $(SIGNOFF_FAILED)
	@for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) LEVEL=$* $$check || echo "$*: $$check" >> $(SIGNOFF_FAILED); \
	done

# Last lines of make signoff: each level's verdict, then the project's
# checks. A level at SIGNOFF OPEN is not signed off and stands in
# signoff/pending, so it does not fail the target; a failed check or a
# level without a verdict does.
SIGNOFF_VERDICTS := python3 scripts/signoff_verdicts.py

.PHONY: test-signoff-verdicts
test-signoff-verdicts:
	@dir=build/test_signoff_verdicts; rm -rf $$dir; mkdir -p $$dir; \
	echo '{"verdict": "PASS", "checks": {"slack": {"status": "pass"}}}' > $$dir/pass.json; \
	echo '{"verdict": "OPEN", "checks": {"goals": {"status": "open"}}}' > $$dir/open.json; \
	echo '{"verdict": ' > $$dir/broken.json; \
	$(SIGNOFF_VERDICTS) a=$$dir/pass.json b=$$dir/pass.json c=$$dir/open.json > $$dir/open.log; status=$$?; \
	if [ $$status -eq 0 ] && grep -qx 'signoff: c: SIGNOFF OPEN, not signed off (open: goals)' $$dir/open.log \
	   && grep -qx 'signoff: 2 of 3 levels signed off; not signed off: c' $$dir/open.log \
	   && ! grep -q 'all 3 levels signed off' $$dir/open.log; then \
	  echo "test-signoff-verdicts: an OPEN level is reported as not signed off"; \
	else \
	  echo "test-signoff-verdicts: an OPEN level is not reported as not signed off"; cat $$dir/open.log; exit 1; \
	fi; \
	$(SIGNOFF_VERDICTS) a=$$dir/pass.json b=$$dir/broken.json > $$dir/broken.log; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^signoff: b: not signed off, no verdict' $$dir/broken.log; then \
	  echo "test-signoff-verdicts: a level without a verdict fails the target"; \
	else \
	  echo "test-signoff-verdicts: a level without a verdict passes"; cat $$dir/broken.log; exit 1; \
	fi; \
	echo "a: $(DESIGN): check-clocks" > $$dir/failed; \
	$(SIGNOFF_VERDICTS) --failed $$dir/failed a=$$dir/pass.json > $$dir/failed.log; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^signoff: the project's checks failed:" $$dir/failed.log \
	   && ! grep -q "checks passed" $$dir/failed.log; then \
	  echo "test-signoff-verdicts: a failed check fails the target"; \
	else \
	  echo "test-signoff-verdicts: a failed check passes"; cat $$dir/failed.log; exit 1; \
	fi

# =============================================================================
# Testbench in four states
# =============================================================================

# Every run of the testbench, as the level's design file lists them, in the
# four-state simulator with the kit cell models, from an unknown start. An
# ECO level and the grade run their patched RTL and bench.
BENCH_RUNS := $(shell python3 -c 'import json, sys; print(" ".join(arg.split("=")[1] for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_FILE))

ifneq ($(LEVEL_STAMP),)
bench-4state: $(LEVEL_STAMP)
endif

.PHONY: bench-4state
bench-4state:
	@mkdir -p $(SIM_DIR)
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(call simulate,psyllid_acq_tb,$(SIM_DIR)/bench_$$run.log,$(LEVEL_RTL_FILES) $(BENCH_DIR)/psyllid_acq_tb.sv +test=$$run +period_ns=$(CLOCK_PERIOD)); \
	  if grep -qx 'BENCH PASS' $(SIM_DIR)/bench_$$run.log && ! grep -q 'BENCH FAIL' $(SIM_DIR)/bench_$$run.log; then \
	    echo "bench-4state: $$run passed"; \
	  else \
	    echo "bench-4state: $$run FAILED, see $(SIM_DIR)/bench_$$run.log"; failed=1; \
	  fi; \
	done; exit $$failed

# =============================================================================
# Gate-level testbench cases
# =============================================================================

# Every case runs first on the RTL, whose port trace is the reference, and
# then on the routed netlist with the kit's zero-delay models, which must
# give the same trace line for line. An ECO level runs its patched RTL, bench
# and case files.
GLS_DIR     := build/gls/$(LEVEL)
GLS_TEST    := $(GLS_DIR)/test
GLS_REF_CASES := start realign scan scan_bad quick
GLS_BENCH   := $(BENCH_DIR)/gls_tb.sv
GLS_NETLIST := $(RESULTS_DIR)/final.v
GLS_CHAINS  := $(GLS_DIR)/scan_chains.f

ifeq ($(LEVEL),$(DESIGN))
GLS_CASE_DIR := tests/cases
else
GLS_CASE_DIR := $(dir $(BENCH_DIR))tests/cases
gls-ref gls-zero test-gls-bench: $(LEVEL_STAMP)
endif
GLS_ARGS      = +level=$(BENCH_LEVEL)
GLS_ARGS += +cases=$(GLS_CASE_DIR) +period_ns=$(CLOCK_PERIOD)

# $(call gls_passed,LOG) after the simulator's status is in $status
gls_passed = [ $$status -eq 0 ] && grep -qx 'GLS PASS' $(1) && ! grep -q 'GLS FAIL' $(1)

# $(call gls_case,DESIGN,CASE,FOLDER,PLUSARGS)
# One case into FOLDER/CASE.log and .trace, with its verdict, simulated
# cycles and wall time. A failure sets failed=1.
define gls_case
start=$$(date +%s.%N); \
$(call simulate,psyllid_acq_gls_tb,$(3)/$(2).log,$(1) $(GLS_BENCH) $(GLS_ARGS) +case=$(2) +trace=$(3)/$(2).trace $(4)); \
status=$$?; \
wall=$$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }'); \
cycles=$$(sed -n 's/.* GLS cycles \([0-9]*\) clk_core.*/\1/p' $(3)/$(2).log); \
if $(call gls_passed,$(3)/$(2).log); then \
  echo "  $(2): passed, $${cycles:-no} clk_core cycles, $$wall s"; \
else \
  echo "  $(2): FAILED with status $$status, $${cycles:-no} clk_core cycles, $$wall s, see $(3)/$(2).log"; \
  grep -m 5 -e 'GLS FAIL' -e '$(GLS_ASSERTION_FAILED)' $(3)/$(2).log | sed 's/^/    /'; \
  failed=1; \
fi
endef

.PHONY: gls-ref gls-zero test-gls-bench

gls-ref:
	@mkdir -p $(GLS_DIR)/ref
	@echo "gls-ref: RTL of $(LEVEL)"
	@failed=0; for name in $(GLS_REF_CASES); do \
	  case $$name in scan*) extra=+no_chains;; *) extra=;; esac; \
	  $(call gls_case,$(LEVEL_RTL_FILES),$$name,$(GLS_DIR)/ref,$$extra); \
	done; exit $$failed

gls-zero: $(GLS_CHAINS)
	@mkdir -p $(GLS_DIR)/zero
	@echo "gls-zero: $(GLS_NETLIST) against the traces of $(GLS_DIR)/ref"
	@failed=0; for name in $(GLS_REF_CASES); do \
	  extra=+trace_ref=$(GLS_DIR)/ref/$$name.trace; \
	  case $$name in scan*) extra="$$extra +chains=$(GLS_CHAINS)";; esac; \
	  $(call gls_case,$(GLS_NETLIST),$$name,$(GLS_DIR)/zero,$$extra); \
	done; exit $$failed

$(GLS_CHAINS): $(GLS_NETLIST) scripts/scan_chains.py
	@mkdir -p $(@D)
	@python3 scripts/scan_chains.py $(GLS_NETLIST) --plusargs $@ | tail -n 1

# $(call gls_fails,NAME,DESIGN AND PLUSARGS,PATTERN,WHAT)
define gls_fails
	@$(call simulate,psyllid_acq_gls_tb,$(GLS_TEST)/$(1).log,$(2) $(GLS_BENCH) $(GLS_ARGS)); status=$$?; \
	if $(call gls_passed,$(GLS_TEST)/$(1).log); then \
	  echo "$(1): the case passes, but must fail on $(4)"; exit 1; \
	elif grep -q '$(3)' $(GLS_TEST)/$(1).log; then \
	  echo "$(1): the case fails on $(4), as it must"; \
	  grep -m 1 '$(3)' $(GLS_TEST)/$(1).log | sed 's/^/  /'; \
	else \
	  echo "$(1): the case fails, but not on $(4)"; \
	  grep -m 3 'GLS FAIL' $(GLS_TEST)/$(1).log | sed 's/^/  /'; exit 1; \
	fi
endef

# $(call gls_log_shows,NAME,PATTERN,WHAT) on the log of an earlier test
define gls_log_shows
	@if grep -q '$(2)' $(GLS_TEST)/$(1).log; then \
	  echo "$(1): the case also fails on $(3), as it must"; \
	  grep -m 1 '$(2)' $(GLS_TEST)/$(1).log | sed 's/^/  /'; \
	else \
	  echo "$(1): the case does not fail on $(3)"; exit 1; \
	fi
endef

# Each check fails on a bad input, on the zero-delay netlist after make
# gls-ref. A run in progress behind every hold must pass on the RTL, with
# its assertions armed, and give the same trace on the netlist. Revision C
# also runs revision B's RTL, which must fail the pulse at START.
ifneq ($(REVISION_C),)
test-gls-bench: $(ECO_SRC).sha256
endif

test-gls-bench: $(GLS_CHAINS)
	@test -s $(GLS_DIR)/ref/start.trace || { echo "test-gls-bench: no reference traces in $(GLS_DIR)/ref, run make gls-ref first"; exit 1; }
	@rm -rf $(GLS_TEST)
	@mkdir -p $(GLS_TEST)
	@awk 'NR == 101 { sub(/.$$/, $$NF == "1" ? "0" : "1") } { print }' $(GLS_DIR)/ref/start.trace > $(GLS_TEST)/line.trace
	@head -n 200 $(GLS_DIR)/ref/start.trace > $(GLS_TEST)/short.trace
	@{ cat $(GLS_DIR)/ref/start.trace; tail -n 1 $(GLS_DIR)/ref/start.trace; } > $(GLS_TEST)/long.trace
	@sed '3s/=/:/' $(GLS_CHAINS) > $(GLS_TEST)/bad_chains.f
	@cp -r $(GLS_CASE_DIR) $(GLS_TEST)/cases
	@awk 'NR == 7 { $$0 = ($$0 == "0000") ? "FFFF" : "0000" } { print }' $(GLS_CASE_DIR)/quick.report.hex \
	  > $(GLS_TEST)/cases/quick.report.hex
	$(call gls_fails,trace_line,$(GLS_NETLIST) +case=start +trace_ref=$(GLS_TEST)/line.trace,GLS FAIL trace: clk_io edge 100 differs,a changed line of the reference)
	$(call gls_fails,trace_short,$(GLS_NETLIST) +case=start +trace_ref=$(GLS_TEST)/short.trace,GLS FAIL trace: the reference .* ends before clk_io edge 200,a short reference)
	$(call gls_fails,trace_long,$(GLS_NETLIST) +case=start +trace_ref=$(GLS_TEST)/long.trace,GLS FAIL trace: the reference .* goes on after clk_io edge,a long reference)
	$(call gls_fails,trace_missing,$(GLS_NETLIST) +case=start +trace_ref=$(GLS_TEST)/none.trace,GLS FAIL cannot read the reference trace,a missing reference)
	$(call gls_fails,wrong_id,$(GLS_NETLIST) +case=start +fault=id,GLS FAIL ID and STATUS after power-up: ID reads,a wrong expected ID)
	$(call gls_fails,unknown_data,$(GLS_NETLIST) +case=start +fault=unknown,GLS FAIL out_data is xxxx,an unknown output word)
	$(call gls_fails,early_monitor,$(GLS_NETLIST) +case=start +fault=early_monitor,GLS FAIL power-up: in_ready x and out_valid x under reset,outputs judged before the reset reaches them)
	$(call gls_log_shows,early_monitor,GLS FAIL in_ready is x at clk_io edge,a release before the reset reaches the ports)
	$(call gls_fails,early_sync,$(GLS_NETLIST) +case=start +fault=early_sync,GLS FAIL bench: div_sync sampled .* at least 12 needed,a div_sync pulse too soon after the resets)
	$(call gls_fails,late_read,$(GLS_NETLIST) +case=start +fault=late_read,GLS FAIL ID and STATUS after power-up: READ header taken 11 clk_io edges,a first READ offered late)
	$(call gls_fails,config,$(GLS_NETLIST) +case=start +fault=config,GLS FAIL configuration pattern 0: register 0x02 reads,a wrong expected register value)
	$(call gls_fails,ready,$(GLS_NETLIST) +case=start +fault=ready,GLS FAIL output word changed from,a word taken that the fabric did not take)
	$(call gls_log_shows,ready,GLS FAIL READ reply to 0x.... has .* words,the length of the replies)
	$(call gls_fails,extra_packet,$(GLS_NETLIST) +case=start +fault=extra_packet,GLS FAIL unexpected output packet,an output packet that no check reads)
	$(call gls_fails,watchdog,$(GLS_NETLIST) +case=start +fault=watchdog,GLS FAIL watchdog: case start passed 500,a case over its cycle limit)
	$(call gls_fails,scan_bit,$(GLS_NETLIST) +case=scan +chains=$(GLS_CHAINS) +fault=scan_bit,GLS FAIL chain 5: scan_out is,a flipped scan bit)
	$(call gls_fails,no_chains,$(GLS_NETLIST) +case=scan,GLS FAIL the scan cases need,a scan case without chain lengths)
	$(call gls_fails,bad_chains,$(GLS_NETLIST) +case=scan +chains=$(GLS_TEST)/bad_chains.f,GLS FAIL chain file .*cannot read the line,an unreadable chain file)
	$(call gls_fails,no_hold,$(GLS_NETLIST) +case=realign +fault=no_hold,GLS FAIL port outputs changed between fabric clk_io edges,a fabric that does not hold at a realignment)
	$(call gls_fails,agreeing_pulse,$(GLS_NETLIST) +case=realign +fault=agreeing_pulse,GLS FAIL STATUS after the realignment with a hold of 1: register 0x01 reads 0x0006,a pulse that agrees with the phase)
	$(call gls_log_shows,agreeing_pulse,GLS FAIL STATUS after div_realigned is cleared,the same pulse at the cleared flag)
	$(call gls_log_shows,agreeing_pulse,GLS FAIL no ERROR 0x9002,the same pulse in a run)
	$(call gls_fails,reply_order,$(GLS_NETLIST) +case=realign +fault=reply_order,GLS FAIL realignment with a hold of 1: reply word for register,a reply expected to see the WRITE behind it)
ifneq ($(REVISION_C),)
	$(call gls_fails,start_twice,$(GLS_NETLIST) +case=realign +fault=start_twice,GLS FAIL STATUS after the realignment with a hold of 2 at START: register 0x01 reads 0x0102,a START expected twice at a realignment)
	$(call gls_fails,revision_b_rtl,$(ECO_RTL_FILES) +case=realign,GLS FAIL STATUS after the realignment with a hold of 2 at START: register 0x01 reads 0x0302,the START taken twice by revision B)
endif
	$(call gls_fails,report_word,$(GLS_NETLIST) +case=quick +cases=$(GLS_TEST)/cases,GLS FAIL CANDIDATES packet of the run: word 5 is,a changed word of the model's report)
	$(call gls_log_shows,report_word,GLS FAIL CANDIDATES packet of REPORT: word 5 is,the same word sent again by REPORT)
	$(call gls_fails,counters,$(GLS_NETLIST) +case=quick +fault=counters,GLS FAIL run_hypotheses 1: expected 2,a wrong expected hypothesis count)
	$(call gls_fails,no_case_files,$(GLS_NETLIST) +case=quick +cases=$(GLS_TEST)/none,GLS FAIL case files .* are missing or short,missing case files)
	$(call gls_fails,no_case,$(GLS_NETLIST) +case=none,GLS FAIL unknown case,an unknown case)
ifneq ($(LEVEL_STAMP),)
	@awk 'NR == 2 { $$0 = ($$0 == "00000000") ? "00000001" : "00000000" } { print }' $(GLS_CASE_DIR)/quick.sum.hex \
	  > $(GLS_TEST)/cases/quick.sum.hex
	@cp $(GLS_CASE_DIR)/quick.report.hex $(GLS_TEST)/cases/quick.report.hex
	$(call gls_fails,surface_sum,$(GLS_NETLIST) +case=quick +cases=$(GLS_TEST)/cases,GLS FAIL surface sum of case quick: SURFACE_SUM reads,a changed surface sum of the model)
	$(call gls_log_shows,surface_sum,GLS FAIL surface sum of case quick: register 0x27 reads,the upper half read alone)
endif
	@$(call simulate,psyllid_acq_gls_tb,$(GLS_TEST)/arrival.log,$(GLS_NETLIST) $(GLS_BENCH) $(GLS_ARGS) +case=start \
	  +clock_arrival_ns=3.145 +trace_ref=$(GLS_DIR)/ref/start.trace); status=$$?; \
	if $(call gls_passed,$(GLS_TEST)/arrival.log); then \
	  echo "arrival: the fabric 3.145 ns behind the clk_core pin gives the same trace"; \
	else \
	  echo "arrival: the fabric 3.145 ns behind the clk_core pin changes the trace"; exit 1; \
	fi
	@$(call simulate,psyllid_acq_gls_tb,$(GLS_TEST)/realign_runs_rtl.log,$(LEVEL_RTL_FILES) $(GLS_BENCH) $(GLS_ARGS) \
	  +case=realign +realign_runs +trace=$(GLS_TEST)/realign_runs.trace); status=$$?; \
	count=$$(grep -c '$(GLS_ASSERTION_FAILED)' $(GLS_TEST)/realign_runs_rtl.log); \
	if $(call gls_passed,$(GLS_TEST)/realign_runs_rtl.log); then \
	  echo "realign_runs: the RTL passes with a run behind every hold"; \
	else \
	  echo "realign_runs: the RTL fails with a run behind every hold, $$count assertion failure(s)"; \
	  grep -m 2 'GLS FAIL' $(GLS_TEST)/realign_runs_rtl.log | sed 's/^/  /'; exit 1; \
	fi
	@$(call simulate,psyllid_acq_gls_tb,$(GLS_TEST)/realign_runs_netlist.log,$(GLS_NETLIST) $(GLS_BENCH) $(GLS_ARGS) \
	  +case=realign +realign_runs +trace_ref=$(GLS_TEST)/realign_runs.trace); status=$$?; \
	if $(call gls_passed,$(GLS_TEST)/realign_runs_netlist.log); then \
	  echo "realign_runs: the netlist gives the RTL's trace"; \
	else \
	  echo "realign_runs: the netlist does not give the RTL's trace"; exit 1; \
	fi
	@echo "test-gls-bench: every bad input failed as listed"

# =============================================================================
# Reset sweeps in Verilator
# =============================================================================

# Runs of the testbench that sign-off does not draw, each in its own process:
# the reset sweeps over the crossings, the realignment sweeps, and run
# reset_min from random start states (seeds 1 to 4) and from all ones. A run passes only on BENCH PASS
# without BENCH FAIL, so a crash, a time-out or a missing log fails. Each
# level builds in its own folder, an ECO level from its patched RTL and bench.
ifeq ($(LEVEL),$(DESIGN))
SWEEP_DIR     := build/sweeps
else
SWEEP_DIR     := build/sweeps_$(LEVEL_TAG)
endif
SWEEP_BIN     := $(SWEEP_DIR)/obj/bench
SWEEP_JOBS    := 4
SWEEP_TIMEOUT := 900
SWEEP_RUNS    := macro_engine macro_both realign_late handover_engine handover_port handover_both \
                 words_both realign_early realign_clear realign_write realign_held words_phase words_port clears \
                 start_wait realign_report realign_reload realign_partial report_queue
SWEEP_STARTS  := rand_1 rand_2 rand_3 rand_4 ones

# Realignment at each port-side request, revision C only
SLOT_RUNS     := slot_first slot_middle slot_last slot_report slot_realigned slot_start slot_abort slot_rejected \
                 slot_dropped
ifneq ($(REVISION_C),)
SWEEP_RUNS    += $(SLOT_RUNS)
endif
SWEEP_SOURCES := $(BENCH_DIR)/cell_models.sv sim/sky130_sram_2kbyte_1rw1r_32x512_8.v $(LEVEL_RTL_FILES) \
                 $(BENCH_DIR)/psyllid_acq_tb.sv
# Request rules of the slot proofs, bound to the sequencer at revision C
SLOT_RULES    := formal/slot_rules.sv
ifneq ($(REVISION_C),)
SWEEP_SOURCES += $(SLOT_RULES)
endif
SWEEP_FLAGS   := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                 -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -I$(BENCH_DIR) +define+BENCH_SWEEPS \
                 --output-groups 4 --output-split-cfuncs 1000 --top-module psyllid_acq_tb

# The patched copy has no rules of its own. Its stamp is rewritten only when
# the copy changes, so an ECO level rebuilds on the stamp alone.
ifeq ($(LEVEL),$(DESIGN))
SWEEP_INPUTS  := $(SWEEP_SOURCES) $(BENCH_DIR)/sweep_runs.svh
else
SWEEP_INPUTS  := $(LEVEL_STAMP)
endif
ifneq ($(REVISION_C),)
SWEEP_INPUTS  += $(SLOT_RULES)
endif

# Plusargs of each run
sweep_args = $(if $(filter rand_%,$(1)),+test=reset_min +verilator+rand+reset+2 +verilator+seed+$(patsubst rand_%,%,$(1)),$(if $(filter ones,$(1)),+test=reset_min +verilator+rand+reset+1 +verilator+seed+1,+test=$(1) +verilator+seed+1)) +period_ns=$(CLOCK_PERIOD)

# Listed misses: each run must fail with errors that all match its own
# pattern, until the fault that it shows is fixed. Revision C fixes the three
# faults of a repeated port-side request. No level fixes the damage beyond a
# sample burst, so every level lists realign_partial, whose pattern holds the
# three damaged words, the eight candidate words printed and their count, and
# the surface sum that revision B and revision C check.
SWEEP_MISS_realign_early   := hold 2: STATUS 0x0302, expected 0x0102$$
SWEEP_WHY_realign_early    := START taken twice at a realignment
SWEEP_MISS_realign_clear   := clear of div_realigned with div_sync 0 cycles from its slot, hold 2: STATUS 0x0002, expected 0x0102$$
SWEEP_WHY_realign_clear    := div_realigned lost at its clear
SWEEP_MISS_realign_report  := no ERROR 0x9001 (report taken with div_sync 0 cycles from its slot, hold 2) within 100 clk_core cycles$$
SWEEP_WHY_realign_report   := ERROR report lost behind a report whose header was taken
SWEEP_MISS_realign_partial := hold 2 in the HIGH slot of word 2047, reload of words 1920 to 2047: \(snapshot word 1663 reads 0x5656, expected 0x5681\|snapshot word 1791 reads 0x3535, expected 0x3513\|snapshot word 1919 reads 0xadad, expected 0xade5\|word 2 is 0x5b7a, expected 0x5573\|word 5 is 0x69a4, expected 0x69c7\|word 8 is 0x2784, expected 0x27aa\|word 10 is 0x43c0, expected 0x627c\|word 11 is 0x236a, expected 0x2344\|word 13 is 0x627c, expected 0x43c0\|word 14 is 0x2345, expected 0x22e8\|word 17 is 0x21bd, expected 0x2226\|12 words differ in all\|SURFACE_SUM reads 0x0030b6e5, expected 0x0030ad3d from the list of case quick\)$$
SWEEP_WHY_realign_partial  := snapshot words outside a damaged burst left wrong by a partial reload

ifneq ($(REVISION_C),)
SWEEP_MISSES := realign_partial
else
SWEEP_MISSES := realign_early realign_clear realign_report realign_partial
endif

.PHONY: bench-sweeps
bench-sweeps: $(SWEEP_BIN)
	@rm -f $(SWEEP_DIR)/*.log
	@printf '%s\n' $(foreach run,$(SWEEP_RUNS) $(SWEEP_STARTS),'$(run) $(call sweep_args,$(run))') \
	  | xargs -P $(SWEEP_JOBS) -L 1 sh -c 'start=$$(date +%s); \
	      timeout $(SWEEP_TIMEOUT) $(SWEEP_BIN) "$$@" > $(SWEEP_DIR)/$$0.log 2>&1; \
	      echo "bench-sweeps: $$0 ended in $$(( $$(date +%s) - start )) s"' || true
	@failed=0; for run in $(SWEEP_RUNS) $(SWEEP_STARTS); do \
	  log=$(SWEEP_DIR)/$$run.log; \
	  pattern=; why=; \
	  $(foreach miss,$(SWEEP_MISSES),[ $$run = $(miss) ] && pattern='$(SWEEP_MISS_$(miss))' && why='$(SWEEP_WHY_$(miss))'; ) \
	  if echo " $(SWEEP_MISSES) " | grep -q " $$run "; then \
	    errors=$$(grep -c 'ERROR' $$log 2>/dev/null); \
	    listed=$$(grep 'ERROR' $$log 2>/dev/null | grep -c "$$pattern"); \
	    if [ -n "$$pattern" ] && grep -qx 'BENCH FAIL' $$log 2>/dev/null && [ "$$errors" -gt 0 ] && [ "$$errors" = "$$listed" ]; then \
	      echo "bench-sweeps: $$run failed as listed, $$why:"; \
	      grep 'ERROR' $$log | sed 's/^/  /'; \
	      continue; \
	    fi; \
	    echo "bench-sweeps: $$run is a listed miss, but did not fail exactly as listed"; \
	    failed=1; \
	  fi; \
	  if [ -f $$log ] && $(call bench_passed,$$log); then \
	    echo "bench-sweeps: $$run passed"; \
	  else \
	    echo "bench-sweeps: $$run FAILED, see $(SWEEP_DIR)/$$run.log"; \
	    grep -m 5 -E 'ERROR|%Error' $(SWEEP_DIR)/$$run.log 2>/dev/null | sed 's/^/  /'; \
	    grep -q '^BENCH' $(SWEEP_DIR)/$$run.log 2>/dev/null \
	      || grep '^\[' $(SWEEP_DIR)/$$run.log 2>/dev/null | grep -v '%Error' | tail -n 1 | sed 's/^/  stopped after: /'; \
	    failed=1; \
	  fi; \
	done; exit $$failed

$(SWEEP_BIN): $(SWEEP_INPUTS)
	@mkdir -p $(SWEEP_DIR)
	verilator $(SWEEP_FLAGS) --Mdir $(SWEEP_DIR)/obj --cc --main --exe -o bench $(SWEEP_SOURCES) \
	  > $(SWEEP_DIR)/build.log 2>&1 || { tail -n 30 $(SWEEP_DIR)/build.log; exit 1; }
	$(MAKE) -s -C $(SWEEP_DIR)/obj -f Vpsyllid_acq_tb.mk -j $(SWEEP_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  >> $(SWEEP_DIR)/build.log 2>&1 || { tail -n 30 $(SWEEP_DIR)/build.log; exit 1; }

# =============================================================================
# Slot mutants at revision C
# =============================================================================

# Each mutant takes one port-side request in every cycle of phase 0, as the
# base does, with io_slot replaced by core_phase == 2'd0 in that one term of
# the revision C sequencer. Each is built as a bench of its own and run on
# the sweeps that should kill it, and it is killed only by an error that
# names its request. The listed survivors cannot meet a second slot with
# anything that the first did not (testbench description, section 3.5.3),
# so each must survive its sweeps, and any other outcome fails the target.
SLOT_MUTANT_DIR := build/slot_mutants$(LEVEL_DIRS)
SLOT_MUTANTS    := start abort clear_realigned clear_rejected clear_dropped report_taken
SLOT_SURVIVORS  := abort clear_rejected clear_dropped
SLOT_BUILD_JOBS := 4

slot_term_start           := cmd_start & io_slot
slot_term_abort           := cmd_abort & io_slot
slot_term_clear_realigned := clear_div_realigned && io_slot
slot_term_clear_rejected  := clear_start_rejected && io_slot
slot_term_clear_dropped   := clear_samples_dropped && io_slot
slot_term_report_taken    := report_taken && io_slot

slot_name_start           := START
slot_name_abort           := ABORT
slot_name_clear_realigned := clear of div_realigned
slot_name_clear_rejected  := clear of start_rejected
slot_name_clear_dropped   := clear of samples_dropped
slot_name_report_taken    := report taken

slot_runs_start           := slot_start
slot_runs_abort           := slot_abort
slot_runs_clear_realigned := realign_clear
slot_runs_clear_rejected  := slot_rejected
slot_runs_clear_dropped   := slot_dropped
slot_runs_report_taken    := slot_report

# $(call slot_mutant_build,MUTANT)
define slot_mutant_build
dir=$(SLOT_MUTANT_DIR)/$(1); rm -rf $$dir; mkdir -p $$dir; cp -r $(LEVEL_SRC)/rtl $$dir/rtl; \
if [ "$$(grep -c -F '$(slot_term_$(1))' $$dir/rtl/sequencer.sv)" != 1 ]; then \
  echo "test-slot-mutants: $(1): the term $(slot_term_$(1)) is not in the sequencer exactly once"; exit 1; \
fi; \
sed -i "/$(slot_term_$(1))/s/io_slot/(core_phase == 2'd0)/" $$dir/rtl/sequencer.sv; \
if cmp -s $$dir/rtl/sequencer.sv $(LEVEL_SRC)/rtl/sequencer.sv; then \
  echo "test-slot-mutants: $(1): the mutant does not change the sequencer"; exit 1; \
fi; \
verilator $(SWEEP_FLAGS) --Mdir $$dir/obj --cc --main --exe -o bench \
  $(patsubst $(LEVEL_SRC)/rtl/%,$$dir/rtl/%,$(SWEEP_SOURCES)) > $$dir/build.log 2>&1 \
  && $(MAKE) -s -C $$dir/obj -f Vpsyllid_acq_tb.mk -j 1 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $$dir/build.log 2>&1 \
  || { echo "test-slot-mutants: $(1): the build failed, see $$dir/build.log"; exit 1; }
endef

# $(call slot_mutant_verdict,MUTANT) sets failed=1 unless the mutant is
# killed, or survives as listed
define slot_mutant_verdict
dir=$(SLOT_MUTANT_DIR)/$(1); killed=0; ran=1; passed=1; listed=0; \
echo " $(SLOT_SURVIVORS) " | grep -q " $(1) " && listed=1; \
for run in $(slot_runs_$(1)); do \
  log=$$dir/$$run.log; \
  grep -q '^BENCH' $$log 2>/dev/null || ran=0; \
  $(call bench_passed,$$log) 2>/dev/null || passed=0; \
  if grep -qx 'BENCH FAIL' $$log 2>/dev/null && grep 'ERROR' $$log | grep -q '$(slot_name_$(1)) with div_sync'; then \
    killed=1; grep 'ERROR' $$log | grep -m 1 '$(slot_name_$(1)) with div_sync' | sed "s/^/  $$run: /"; \
  fi; \
done; \
if [ $$ran = 0 ]; then \
  echo "test-slot-mutants: $(1) did not run to the end of $(slot_runs_$(1)), see $$dir"; failed=1; \
elif [ $$killed = 1 ] && [ $$listed = 0 ]; then \
  echo "test-slot-mutants: $(1) killed by $(slot_runs_$(1)), as it must be"; \
elif [ $$killed = 1 ]; then \
  echo "test-slot-mutants: $(1) is a listed survivor, but $(slot_runs_$(1)) killed it"; failed=1; \
elif [ $$listed = 1 ] && [ $$passed = 1 ]; then \
  echo "test-slot-mutants: $(1) survives $(slot_runs_$(1)), as listed"; \
else \
  echo "test-slot-mutants: $(1) SURVIVED $(slot_runs_$(1))"; \
  for run in $(slot_runs_$(1)); do grep -m 3 'ERROR' $$dir/$$run.log | sed "s/^/  $$run: /"; done; failed=1; \
fi;
endef

.PHONY: test-slot-mutants
test-slot-mutants: $(LEVEL_STAMP)
	@test -n "$(REVISION_C)" || { echo "test-slot-mutants: revision C and the grade only, run with LEVEL=$(ECO2_LEVEL) or $(GRADE_LEVEL)"; exit 1; }
	@rm -rf $(SLOT_MUTANT_DIR)
	@mkdir -p $(SLOT_MUTANT_DIR)
	@start=$$(date +%s); \
	printf '%s\n' $(SLOT_MUTANTS) | xargs -P $(SLOT_BUILD_JOBS) -I MUTANT $(MAKE) --no-print-directory -s \
	  slot-mutant-build-MUTANT || true; \
	echo "test-slot-mutants: built in $$(( $$(date +%s) - start )) s"
	@printf '%s\n' $(foreach mutant,$(SLOT_MUTANTS),$(foreach run,$(slot_runs_$(mutant)),'$(mutant) $(run) $(call sweep_args,$(run))')) \
	  | xargs -P $(SWEEP_JOBS) -L 1 sh -c 'dir=$(SLOT_MUTANT_DIR)/$$0; run=$$1; shift; test -x $$dir/obj/bench || exit 0; \
	      timeout $(SWEEP_TIMEOUT) $$dir/obj/bench "$$@" > $$dir/$$run.log 2>&1' || true
	@failed=0; $(foreach mutant,$(SLOT_MUTANTS),$(call slot_mutant_verdict,$(mutant))) exit $$failed

slot-mutant-build-%:
	@$(call slot_mutant_build,$*)

# =============================================================================
# Slot proofs at revision C
# =============================================================================

# Each listed survivor is proved equal to the revision C sequencer by
# k-induction, under the request rules that every sweep of revision C checks
# (formal/slot_rules.sv). The killed mutants must fail the same proof with a
# counterexample from the base case, and the rules must stop a short bench
# on each bad request pattern. Any other outcome fails the target.
SLOT_PROOF_DIR      := build/slot_proofs$(LEVEL_DIRS)
SLOT_PROOF_SRC      := $(SLOT_PROOF_DIR)/src
SLOT_PROOFS         := $(SLOT_SURVIVORS)
SLOT_PROOF_FAILURES := start clear_realigned report_taken
SLOT_PROOF_JOBS     := 2
SLOT_PROOF_TIMEOUT  := 300

# The proof script lists revision C's folder among its files, so the grade
# runs a copy of it that lists its own folder and formal/ by absolute paths
ifeq ($(LEVEL),$(GRADE_LEVEL))
SLOT_PROOF_SBY := $(abspath $(SLOT_PROOF_DIR))/slot_proofs.sby
else
SLOT_PROOF_SBY := slot_proofs.sby
endif

# $(call slot_proof_mutant,MUTANT) writes the mutant as module
# sequencer_mutant
define slot_proof_mutant
mkdir -p $(SLOT_PROOF_SRC)/$(1); \
sed -e 's/^module sequencer\b/module sequencer_mutant/' -e "/$(slot_term_$(1))/s/io_slot/(core_phase == 2'd0)/" \
  $(SLOT_PROOF_SRC)/sequencer.sv > $(SLOT_PROOF_SRC)/$(1)/sequencer_mutant.sv; \
if [ "$$(diff $(SLOT_PROOF_SRC)/sequencer.sv $(SLOT_PROOF_SRC)/$(1)/sequencer_mutant.sv | grep -c '^>')" != 2 ]; then \
  echo "test-slot-proofs: $(1): the mutant changes more or less than the module name and $(slot_term_$(1))"; exit 1; \
fi;
endef

.PHONY: test-slot-proofs slot-proofs test-slot-rules
test-slot-proofs: slot-proofs test-slot-rules

slot-proofs: $(LEVEL_STAMP)
	@test -n "$(REVISION_C)" || { echo "test-slot-proofs: revision C and the grade only, run with LEVEL=$(ECO2_LEVEL) or $(GRADE_LEVEL)"; exit 1; }
	@rm -rf $(SLOT_PROOF_DIR)
	@mkdir -p $(SLOT_PROOF_SRC)
	@cp $(LEVEL_SRC)/rtl/psyllid_pkg.sv $(LEVEL_SRC)/rtl/sequencer.sv $(SLOT_PROOF_SRC)/
ifeq ($(LEVEL),$(GRADE_LEVEL))
	@sed -e 's#\.\./build/slot_proofs/src/#$(abspath $(SLOT_PROOF_SRC))/#' \
	  -e '/^\[files\]/,$$s#^slot_#$(abspath formal)/slot_#' formal/slot_proofs.sby > $(SLOT_PROOF_SBY)
	@! grep -q 'build/slot_proofs/' $(SLOT_PROOF_SBY) \
	  || { echo "test-slot-proofs: $(SLOT_PROOF_SBY) still lists revision C's folder"; exit 1; }
endif
	@$(foreach mutant,$(SLOT_PROOFS) $(SLOT_PROOF_FAILURES),$(call slot_proof_mutant,$(mutant))) true
	@yosys -m slang -q -l $(SLOT_PROOF_SRC)/registers.log -p "read_slang $(SLOT_PROOF_SRC)/psyllid_pkg.sv \
	  $(SLOT_PROOF_SRC)/sequencer.sv --top sequencer; proc; opt_clean; expose -dff; \
	  tee -q -o $(SLOT_PROOF_SRC)/registers.txt select -list t:*dff* %co:+[Q] o:* %i" \
	  || { echo "test-slot-proofs: the register list failed, see $(SLOT_PROOF_SRC)/registers.log"; exit 1; }
	@awk -F/ '{ name[NR - 1] = $$2 } \
	  END { printf "`define REGISTER_COUNT %d\n`define REGISTER_PORTS \\\n", NR; \
	        for (i = 0; i < NR; i++) printf "  .cmp_%s (registers_equal[%d])%s\n", name[i], i, (i < NR - 1) ? ", \\" : "" }' \
	  $(SLOT_PROOF_SRC)/registers.txt > $(SLOT_PROOF_SRC)/registers.svh
	@echo "test-slot-proofs: $$(wc -l < $(SLOT_PROOF_SRC)/registers.txt) registers compared in every cycle"
	@start=$$(date +%s); \
	printf '%s\n' $(SLOT_PROOFS) $(SLOT_PROOF_FAILURES) | xargs -P $(SLOT_PROOF_JOBS) -I TASK sh -c \
	  'cd formal && timeout $(SLOT_PROOF_TIMEOUT) sby -f -d ../$(SLOT_PROOF_DIR)/TASK $(SLOT_PROOF_SBY) TASK \
	     > ../$(SLOT_PROOF_DIR)/TASK.log 2>&1' || true; \
	echo "test-slot-proofs: proofs ran in $$(( $$(date +%s) - start )) s"
	@failed=0; \
	for task in $(SLOT_PROOFS); do \
	  status=$$(cut -d' ' -f1 $(SLOT_PROOF_DIR)/$$task/status 2>/dev/null); \
	  if [ "$$status" = PASS ] && grep -q 'successful proof by k-induction' $(SLOT_PROOF_DIR)/$$task.log; then \
	    echo "test-slot-proofs: $$task equals revision C, proved by k-induction"; \
	  else \
	    echo "test-slot-proofs: $$task is not proved (status $${status:-missing}), see $(SLOT_PROOF_DIR)/$$task.log"; failed=1; \
	  fi; \
	done; \
	for task in $(SLOT_PROOF_FAILURES); do \
	  status=$$(cut -d' ' -f1 $(SLOT_PROOF_DIR)/$$task/status 2>/dev/null); \
	  step=$$(grep -A 1 'counterexample trace \[basecase\]' $(SLOT_PROOF_DIR)/$$task.log | grep -o 'at  *step [0-9]*' | grep -o '[0-9]*$$'); \
	  if [ "$$status" = FAIL ] && [ -n "$$step" ]; then \
	    echo "test-slot-proofs: $$task differs from revision C at step $$step of the base case, as it must"; \
	  else \
	    echo "test-slot-proofs: $$task gives no counterexample (status $${status:-missing}), see $(SLOT_PROOF_DIR)/$$task.log"; failed=1; \
	  fi; \
	done; exit $$failed

# The bind on the revision C sequencer in a short bench of its own. The clean
# pattern must pass, and each bad pattern must stop the run on its own rule.
SLOT_RULES_DIR   := build/slot_rules$(LEVEL_DIRS)
SLOT_RULES_CASES := late_abort held_clear start_abort start_clear dropped_phase0

slot_rules_error_late_abort     := requests changed
slot_rules_error_held_clear     := requests changed
slot_rules_error_start_abort    := START with ABORT or a flag clear
slot_rules_error_start_clear    := START with ABORT or a flag clear
slot_rules_error_dropped_phase0 := samples_dropped in a cycle of phase 0

test-slot-rules: $(LEVEL_STAMP)
	@test -n "$(REVISION_C)" || { echo "test-slot-rules: revision C and the grade only, run with LEVEL=$(ECO2_LEVEL) or $(GRADE_LEVEL)"; exit 1; }
	@rm -rf $(SLOT_RULES_DIR)
	@mkdir -p $(SLOT_RULES_DIR)
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -j $(SWEEP_JOBS) \
	  --top-module slot_rules_tb --Mdir $(SLOT_RULES_DIR)/obj -o bench \
	  $(LEVEL_SRC)/rtl/psyllid_pkg.sv $(LEVEL_SRC)/rtl/sequencer.sv $(SLOT_RULES) formal/slot_rules_tb.sv \
	  > $(SLOT_RULES_DIR)/build.log 2>&1 || { tail -n 30 $(SLOT_RULES_DIR)/build.log; exit 1; }
	@failed=0; \
	timeout 60 $(SLOT_RULES_DIR)/obj/bench +case=clean > $(SLOT_RULES_DIR)/clean.log 2>&1; \
	if $(call bench_passed,$(SLOT_RULES_DIR)/clean.log) && ! grep -q 'ERROR' $(SLOT_RULES_DIR)/clean.log; then \
	  echo "test-slot-rules: clean passes"; \
	else \
	  echo "test-slot-rules: clean does not pass, see $(SLOT_RULES_DIR)/clean.log"; failed=1; \
	fi; \
	$(foreach case,$(SLOT_RULES_CASES),\
	timeout 60 $(SLOT_RULES_DIR)/obj/bench +case=$(case) > $(SLOT_RULES_DIR)/$(case).log 2>&1; \
	if ! grep -q 'BENCH PASS' $(SLOT_RULES_DIR)/$(case).log && grep -q '^ERROR: slot rules: $(slot_rules_error_$(case))' $(SLOT_RULES_DIR)/$(case).log; then \
	  echo "test-slot-rules: $(case) stops the run on its rule, as it must:"; grep -m 1 '^ERROR' $(SLOT_RULES_DIR)/$(case).log | sed 's/^/  /'; \
	else \
	  echo "test-slot-rules: $(case) does not stop the run on its rule, see $(SLOT_RULES_DIR)/$(case).log"; failed=1; \
	fi; ) \
	exit $$failed

# =============================================================================
# Grade patch
# =============================================================================

# Each module that the grade's patches change is proved equal to revision
# C's, so that the grade keeps revision C's function beside its bench. A
# copy with one term of the patch changed must fail the proof.
PATCH_EQUIV_DIR     := build/patch_equiv
PATCH_EQUIV_MODULES  = $(sort $(patsubst b/rtl/%.sv,%,$(shell sed -n 's/^+++ \(b\/rtl\/[^[:space:]]*\).*/\1/p' $(wildcard grade/*.patch))))
PATCH_EQUIV_RUN      = timeout 600 yosys -q -c formal/patch_equiv.tcl

.PHONY: patch-equiv test-patch-equiv
patch-equiv: $(ECO2_SRC).sha256 $(GRADE_SRC).sha256
	@mkdir -p $(PATCH_EQUIV_DIR)
	@test -n "$(PATCH_EQUIV_MODULES)" || { echo "patch-equiv: no module in grade/*.patch"; exit 1; }
	@failed=0; for module in $(PATCH_EQUIV_MODULES); do \
	  EQUIV_GOLD=$(ECO2_SRC)/rtl EQUIV_GATE=$(GRADE_SRC)/rtl EQUIV_MODULE=$$module \
	    $(PATCH_EQUIV_RUN) -l $(PATCH_EQUIV_DIR)/$$module.log > /dev/null 2>&1 \
	    && grep -q 'Equivalence successfully proven' $(PATCH_EQUIV_DIR)/$$module.log \
	    && echo "patch-equiv: $$module of the grade equals revision C's" \
	    || { echo "patch-equiv: $$module of the grade is not proved equal to revision C's"; failed=1; }; \
	done; exit $$failed

test-patch-equiv: $(ECO2_SRC).sha256 $(GRADE_SRC).sha256
	@mkdir -p $(PATCH_EQUIV_DIR)/broken/rtl
	@cp $(GRADE_SRC)/rtl/* $(PATCH_EQUIV_DIR)/broken/rtl/
	@sed -i 's/slot_start ? slot == SLOT_LOW : slot == SLOT_HIGH/slot_start ? slot == SLOT_MISS : slot == SLOT_HIGH/' \
	  $(PATCH_EQUIV_DIR)/broken/rtl/snapshot_interface.sv
	@! cmp -s $(PATCH_EQUIV_DIR)/broken/rtl/snapshot_interface.sv $(GRADE_SRC)/rtl/snapshot_interface.sv \
	  || { echo "test-patch-equiv: the broken copy equals the patch"; exit 1; }
	@EQUIV_GOLD=$(ECO2_SRC)/rtl EQUIV_GATE=$(PATCH_EQUIV_DIR)/broken/rtl EQUIV_MODULE=snapshot_interface \
	  $(PATCH_EQUIV_RUN) -l $(PATCH_EQUIV_DIR)/broken.log > /dev/null 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'unproven' $(PATCH_EQUIV_DIR)/broken.log; then \
	  echo "test-patch-equiv: the proof fails on a changed row select, as it must"; \
	else \
	  echo "test-patch-equiv: the proof does not fail on a changed row select"; exit 1; \
	fi

# =============================================================================
# Hand-off views
# =============================================================================

# Views for chip integration, written from the routed database and from
# sign-off's own parasitics of the same layout. Each corner and mode is timed
# in a session of its own, every view is read back, and the timing models
# are timed in a wrapper against the flat block. Each mode and corner gets
# constraints of its own, with the reference registers that the timer took
# at that corner, as sign-off takes them.
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES   := func shift
HANDOFF_THREADS := 4
HANDOFF_ENV      = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
                   SHIFT_SDC=$(SHIFT_SDC) LAYOUT_THREADS=$(HANDOFF_THREADS)
HANDOFF_LAYOUT   = $(HANDOFF_ENV) timeout $(STAGE_TIMEOUT) $(LAYOUT_TOOL) -exit -threads $(HANDOFF_THREADS)
HANDOFF_TIMER    = $(HANDOFF_ENV) timeout $(CHECK_WALL) $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_READ     = $(HANDOFF_TIMER) scripts/handoff_readback.tcl
HANDOFF_LINES   := ^(PASS|FAIL|NOTE|LEF|Timing|GDS|Hand-off read-back|Model check)|Error|ERROR

# $(call handoff_timer,SCRIPT,LOG,SETTINGS)
define handoff_timer
$(3) $(HANDOFF_TIMER) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }; grep '^Hand-off: ' $(2)
endef

.PHONY: handoff handoff-views handoff-check test-handoff
handoff: route
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory handoff-views && $(MAKE) --no-print-directory handoff-check; status=$$?; \
	echo "handoff: wall time $$(( $$(date +%s) - start )) s"; \
	exit $$status

handoff-views:
	@test -n "$(HANDOFF_DIR)" || { echo "handoff: HANDOFF_DIR is empty"; exit 1; }
	@test -s $(RESULTS_DIR)/final.odb && test -s $(FINAL_DEF) && test -s $(FINAL_GDS) \
	  || { echo "handoff: no routed database in $(RESULTS_DIR)"; exit 1; }
	@rm -rf $(HANDOFF_WORK) $(HANDOFF_DIR)/$(DESIGN).*
	@mkdir -p $(HANDOFF_WORK)
	@python3 scripts/handoff_signoff.py --signoff $(SIGNOFF_DIR) --def $(FINAL_DEF) \
	  --corners $(HANDOFF_CORNERS) --design $(DESIGN) --out $(HANDOFF_DIR)
	@for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    $(call handoff_timer,scripts/handoff_corner.tcl,$(HANDOFF_WORK)/$$mode.$$corner.log,HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode); \
	  done; \
	  $(call handoff_timer,scripts/handoff_corner.tcl,$(HANDOFF_WORK)/func.$$corner.mean.log,HANDOFF_CORNER=$$corner HANDOFF_MODE=func HANDOFF_BUDGETS=mean); \
	  $(call handoff_timer,scripts/handoff_model.tcl,$(HANDOFF_WORK)/model.$$corner.log,HANDOFF_CORNER=$$corner); \
	done
	@$(HANDOFF_LAYOUT) scripts/handoff.tcl > $(HANDOFF_WORK)/views.log 2>&1 \
	  || { tail -n 30 $(HANDOFF_WORK)/views.log; exit 1; }
	@grep '^Hand-off: ' $(HANDOFF_WORK)/views.log

handoff-check:
	@status=0; \
	HANDOFF_PART=abstract $(HANDOFF_READ) > $(HANDOFF_WORK)/read_abstract.log 2>&1 || status=1; \
	grep -E '$(HANDOFF_LINES)' $(HANDOFF_WORK)/read_abstract.log; \
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    log=$(HANDOFF_WORK)/read_$$mode.$$corner.log; \
	    HANDOFF_PART=netlist HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(HANDOFF_READ) > $$log 2>&1 || status=1; \
	    grep -E '$(HANDOFF_LINES)' $$log; \
	  done; \
	  log=$(HANDOFF_WORK)/model_check.$$corner.log; \
	  HANDOFF_CORNER=$$corner $(HANDOFF_TIMER) scripts/handoff_model_check.tcl > $$log 2>&1 || status=1; \
	  grep -E '$(HANDOFF_LINES)' $$log; \
	done; \
	timeout $(CHECK_WALL) klayout -zz -r scripts/handoff_gds.py -rd top=$(DESIGN) \
	  -rd gds=$(HANDOFF_DIR)/$(DESIGN).gds -rd lef=$(HANDOFF_DIR)/$(DESIGN).lef \
	  > $(HANDOFF_WORK)/read_gds.log 2>&1 || status=1; \
	grep -E '$(HANDOFF_LINES)' $(HANDOFF_WORK)/read_gds.log; \
	ls -l $(HANDOFF_DIR)/$(DESIGN).*; \
	if [ $$status -ne 0 ]; then echo "handoff: a view failed its read-back or its model check"; exit 1; fi
	@echo "handoff: every view in $(HANDOFF_DIR) reads back and every timing model agrees with the flat block"

# Run after make handoff. The abstract as the layout tool writes it, closed
# over the whole die, must fail the read-back on the keep-out. The model that
# the timer writes, before its check
# margins are written again with the derates, must fail the model check at
# ss, the layout tool's own parasitics must fail the read-back against
# sign-off at tt, and the shift constraints of ff must fail the read-back at
# ss on their reference pin. The model that the layout tool writes on its
# own parasitics passes the model check, which is a listed miss.
HANDOFF_TEST := $(HANDOFF_DIR)/test

# $(call handoff_fails,CASE,LOG,COMMAND,PATTERN,WHAT)
define handoff_fails
	@$(3) > $(2) 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(4)' $(2); then \
	  echo "$(1): the check fails on $(5), as it must"; \
	else \
	  echo "$(1): the check does not fail on $(5)"; exit 1; \
	fi
endef

test-handoff:
	@test -s $(HANDOFF_WORK)/model.ss_100C_1v60.ports.lib \
	  || { echo "test-handoff: no views in $(HANDOFF_DIR), run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_TEST)
	@mkdir -p $(HANDOFF_TEST)
	$(call handoff_fails,closed_keepout,$(HANDOFF_TEST)/closed_keepout.log,\
	  HANDOFF_PART=abstract HANDOFF_LEF=$(HANDOFF_WORK)/$(DESIGN).bloated.lef \
	  $(HANDOFF_READ),^FAIL  LEF obstruction or footprint shapes enter the,an abstract closed over the keep-out)
	$(call handoff_fails,plain_model,$(HANDOFF_TEST)/plain_model.log,\
	  HANDOFF_CORNER=ss_100C_1v60 HANDOFF_MODEL=$(HANDOFF_WORK)/model.ss_100C_1v60.ports.lib \
	  $(HANDOFF_TIMER) scripts/handoff_model_check.tcl,^FAIL  model ss_100C_1v60 div_sync  *hold,the model without the derates)
	@HANDOFF_CORNER=tt_025C_1v80 HANDOFF_MODEL=$(HANDOFF_TEST)/extracted.tt_025C_1v80.lib \
	  $(HANDOFF_LAYOUT) scripts/handoff_extracted_model.tcl > $(HANDOFF_TEST)/extracted.log 2>&1 \
	  || { tail -n 30 $(HANDOFF_TEST)/extracted.log; exit 1; }
	$(call handoff_fails,extracted_spef,$(HANDOFF_TEST)/extracted_spef.log,\
	  HANDOFF_PART=netlist HANDOFF_CORNER=tt_025C_1v80 HANDOFF_MODE=func \
	  HANDOFF_SPEF=$(HANDOFF_TEST)/extracted.tt_025C_1v80.spef \
	  $(HANDOFF_READ),^FAIL  Timing func at tt_025C_1v80: worst setup slack,the layout tool's own parasitics)
	$(call handoff_fails,other_corner,$(HANDOFF_TEST)/other_corner.log,\
	  HANDOFF_PART=netlist HANDOFF_CORNER=ss_100C_1v60 HANDOFF_MODE=shift \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(DESIGN).shift.ff_n40C_1v95.sdc \
	  $(HANDOFF_READ),^FAIL  SDC shift at ss_100C_1v60 counts the scan_clk budgets from,the reference pin of another corner)
	@HANDOFF_CORNER=tt_025C_1v80 HANDOFF_MODEL=$(HANDOFF_TEST)/extracted.tt_025C_1v80.lib \
	  $(HANDOFF_TIMER) scripts/handoff_model_check.tcl > $(HANDOFF_TEST)/extracted_model.log 2>&1; \
	if [ $$? -ne 0 ]; then \
	  echo "extracted_model: the model check fails on the layout tool's own model"; \
	else \
	  echo "extracted_model: the model check passes the layout tool's own model, a listed miss"; \
	fi

# =============================================================================
# Gate-level simulation
# =============================================================================

# The routed netlist of a level runs with SDF written from its routed DEF and
# sign-off's SPEF of one corner, CORNER=slow (ss_100C_1v60) or fast
# (ff_n40C_1v95). The SDF of each mode and the clock pins that the
# testbench's monitor watches are written again only when their inputs
# change. The simulator's recipes are in tools/gls.mk.
CORNER       ?= slow
GLS_DIR      := build/gls/$(LEVEL)
GLS_NETLIST  := $(RESULTS_DIR)/final.v
GLS_PINS     := $(GLS_DIR)/gls_clock_pins.svh
GLS_NETS     := $(GLS_DIR)/gls_clock_nets.txt
GLS_SPEF     := $(CLOCK_SPEF_$(CORNER))
GLS_LAYOUT   := $(FINAL_DEF) $(SRAM_LIB) $(SRAM_LEF) flow/settings.tcl
GLS_TIMER     = SHIFT_SDC=$(SHIFT_SDC) timeout $(CHECK_WALL) $(OPENROAD) -exit -no_init -threads 2

# Empty for any other CORNER, which gls-inputs refuses
GLS_CELL_LIB := $(if $(filter slow,$(CORNER)),$(KIT_SLOW_LIB),$(if $(filter fast,$(CORNER)),$(dir $(KIT_SLOW_LIB))sky130_fd_sc_hd__ff_n40C_1v95.lib))

# The fabric model clocks its drivers and samplers at sign-off's mean clk_io
# arrival of the corner, from which the port budgets count
GLS_CORNER_NAME := $(if $(filter fast,$(CORNER)),ff_n40C_1v95,ss_100C_1v60)
GLS_ARRIVAL      = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"][sys.argv[2]])' \
                     $(SIGNOFF_DIR)/report.json clock_arrival_clk_io_func_$(GLS_CORNER_NAME)_ns 2>/dev/null)

# $(call gls_sdf,MODE)
gls_sdf = $(GLS_DIR)/$(1).$(CORNER).sdf

# $(call gls_same_sdf,SDF,SDF)
gls_same_sdf = cmp -s $(1) $(2) || { echo "gls-sdf: $(1) and $(2) differ"; exit 1; }

# $(call gls_no_negative,SDF,LIST)
# A negative cell delay, which the simulator would clamp, stops the cases
# ahead of the simulator, with the arcs named
gls_no_negative = python3 flow/cell_delays.py --out $(2) $(1) \
  || { echo "gls-sdf: negative cell delays in $(1), or no list of them:"; head -n 10 $(2) 2>/dev/null; exit 1; }

# $(call gls_stamped,OUTPUT,INPUT FILES,SETTINGS,COMMAND)
define gls_stamped
	@mkdir -p $(dir $(1))
	@stamp=$$({ cat $(2); echo "$(3)"; } | sha256sum | cut -d' ' -f1); \
	if [ -s $(1) ] && [ "$$stamp" = "$$(cat $(1).sha256 2>/dev/null)" ]; then \
	  echo "$(notdir $(1)): inputs unchanged"; \
	else \
	  rm -f $(1) $(1).sha256; \
	  $(4) > $(1).log 2>&1 || { tail -n 20 $(1).log; exit 1; }; \
	  test -s $(1) || { echo "$(notdir $(1)): not written"; exit 1; }; \
	  echo "$$stamp" > $(1).sha256; \
	  grep -E '^(SDF|Clock pins|FAIL)' $(1).log; \
	fi
endef

# The gate-level cases at both corners, as make signoff runs them
.PHONY: gls-corners
gls-corners:
	@status=0; \
	$(MAKE) --no-print-directory gls CORNER=slow || status=1; \
	$(MAKE) --no-print-directory gls CORNER=fast || status=1; \
	exit $$status

.PHONY: gls-inputs gls-sdf gls-clock-pins

gls-inputs:
	@test -n "$(GLS_CELL_LIB)" || { echo "gls: CORNER is $(CORNER), not slow or fast"; exit 1; }
	@test -n "$(GLS_ARRIVAL)" || { echo "gls: no clk_io arrival at $(GLS_CORNER_NAME) in $(SIGNOFF_DIR)/report.json"; exit 1; }
	@for file in $(FINAL_DEF) $(GLS_NETLIST) $(GLS_SPEF); do \
	  test -s $$file || { echo "gls: no $$file, the routed layout of $(LEVEL) and its sign-off parasitics are needed"; exit 1; }; \
	done

# The timer's SDF does not depend on case analysis, so every case runs on
# the func SDF and the two modes' files must agree
gls-sdf: gls-inputs
	$(call gls_stamped,$(call gls_sdf,func),scripts/write_sdf.tcl $(GLS_LAYOUT) $(GLS_SPEF) $(GLS_CELL_LIB) $(FUNC_SDC),func $(CORNER),\
	  GLS_DEF=$(FINAL_DEF) GLS_CORNER=$(CORNER) GLS_MODE=func GLS_SPEF=$(GLS_SPEF) GLS_SDF=$(call gls_sdf,func) \
	  $(GLS_TIMER) scripts/write_sdf.tcl)
	$(call gls_stamped,$(call gls_sdf,shift),scripts/write_sdf.tcl $(GLS_LAYOUT) $(GLS_SPEF) $(GLS_CELL_LIB) $(SHIFT_SDC),shift $(CORNER),\
	  GLS_DEF=$(FINAL_DEF) GLS_CORNER=$(CORNER) GLS_MODE=shift GLS_SPEF=$(GLS_SPEF) GLS_SDF=$(call gls_sdf,shift) \
	  $(GLS_TIMER) scripts/write_sdf.tcl)
	@$(call gls_same_sdf,$(call gls_sdf,func),$(call gls_sdf,shift))
	@$(call gls_no_negative,$(call gls_sdf,func),$(GLS_DIR)/negative_delays.$(CORNER).txt)

gls-clock-pins: gls-inputs
	$(call gls_stamped,$(GLS_PINS),scripts/gls_clock_pins.tcl $(GLS_LAYOUT) $(KIT_SLOW_LIB) $(FUNC_SDC),pins,\
	  GLS_DEF=$(FINAL_DEF) GLS_PINS=$(GLS_PINS) $(GLS_TIMER) scripts/gls_clock_pins.tcl)

# The SDF script must fail on a SPEF that lacks a loaded clock net, the SDF
# comparison on two different files, and the clock pin list on constraints
# that define clk_mem on a data port or clk_io on the clk_core tree
GLS_TEST_DIR := $(GLS_DIR)/$(CORNER)/test

# $(call gls_input_fails,CASE,LOG LINE PATTERN,WHAT)
define gls_input_fails
	@if [ "$$(cat $(GLS_TEST_DIR)/$(1).status)" != 0 ] && grep -Eq '$(2)' $(GLS_TEST_DIR)/$(1).log; then \
	  echo "$(1): the check fails on $(3), as it must"; \
	else \
	  echo "$(1): the check does not fail on $(3)"; \
	  exit 1; \
	fi
endef

.PHONY: test-gls-inputs
test-gls-inputs: gls-sdf
	@rm -rf $(GLS_TEST_DIR)
	@mkdir -p $(GLS_TEST_DIR)
	@net=$$(awk '/^\*NAME_MAP/ { map = 1; next } /^\*PORTS/ { exit } map && $$2 ~ /^ct_.*_net$$/ { print $$1; exit }' $(GLS_SPEF)); \
	test -n "$$net" || { echo "test-gls-inputs: no clock tree net in $(GLS_SPEF)"; exit 1; }; \
	awk -v net="$$net" '/^\*D_NET / { skip = ($$2 == net) } !skip { print } /^\*END/ { skip = 0 }' \
	  $(GLS_SPEF) > $(GLS_TEST_DIR)/missing_net.spef; \
	GLS_DEF=$(FINAL_DEF) GLS_CORNER=$(CORNER) GLS_MODE=func GLS_SPEF=$(GLS_TEST_DIR)/missing_net.spef \
	  GLS_SDF=$(GLS_TEST_DIR)/missing_net.sdf $(GLS_TIMER) scripts/write_sdf.tcl > $(GLS_TEST_DIR)/missing_net.log 2>&1; \
	echo $$? > $(GLS_TEST_DIR)/missing_net.status; \
	rm -f $(GLS_TEST_DIR)/missing_net.spef
	$(call gls_input_fails,missing_net,^FAIL  .* drives a load without parasitics$$,a clock net without parasitics)
	@sed '1,/^ *(INSTANCE [^)]/s/^\( *(INSTANCE \)[^)]*)/\1no_such_cell)/' $(call gls_sdf,func) > $(GLS_TEST_DIR)/renamed.sdf
	@( $(call gls_same_sdf,$(call gls_sdf,func),$(GLS_TEST_DIR)/renamed.sdf) ) > $(GLS_TEST_DIR)/sdf_differ.log 2>&1; \
	echo $$? > $(GLS_TEST_DIR)/sdf_differ.status
	$(call gls_input_fails,sdf_differ,differ$$,an SDF of the other mode that differs)
	@awk '!done && sub(/\(IOPATH [^ ]+ [^ ]+ \(/, "&-") { done = 1 } { print }' $(call gls_sdf,func) > $(GLS_TEST_DIR)/negative.sdf
	@( $(call gls_no_negative,$(GLS_TEST_DIR)/negative.sdf,$(GLS_TEST_DIR)/negative.txt) ) > $(GLS_TEST_DIR)/negative_delay.log 2>&1; \
	echo $$? > $(GLS_TEST_DIR)/negative_delay.status
	$(call gls_input_fails,negative_delay,^gls-sdf: negative cell delays in,a negative cell delay)
	@{ cat $(FUNC_SDC); echo 'create_clock -name clk_mem -period $(MEM_PERIOD) [get_ports div_sync]'; } > $(GLS_TEST_DIR)/data_clock.sdc
	@FUNC_SDC=$(GLS_TEST_DIR)/data_clock.sdc GLS_DEF=$(FINAL_DEF) GLS_PINS=$(GLS_TEST_DIR)/data_clock.svh \
	  $(GLS_TIMER) scripts/gls_clock_pins.tcl > $(GLS_TEST_DIR)/data_clock.log 2>&1; \
	echo $$? > $(GLS_TEST_DIR)/data_clock.status
	$(call gls_input_fails,data_clock,clk_mem reaches no register,clk_mem defined on a data port)
	@{ cat $(FUNC_SDC); echo 'create_generated_clock -name clk_io -source [get_ports clk_core] -master_clock clk_core \
	  -divide_by 4 [get_pins u_clocks.u_core_mux.u_cell/Y]'; } > $(GLS_TEST_DIR)/two_clocks.sdc
	@FUNC_SDC=$(GLS_TEST_DIR)/two_clocks.sdc GLS_DEF=$(FINAL_DEF) GLS_PINS=$(GLS_TEST_DIR)/two_clocks.svh \
	  $(GLS_TIMER) scripts/gls_clock_pins.tcl > $(GLS_TEST_DIR)/two_clocks.log 2>&1; \
	echo $$? > $(GLS_TEST_DIR)/two_clocks.status
	$(call gls_input_fails,two_clocks,carries clk_core and clk_io,clk_io defined on the clk_core tree as well)

# The simulator's recipes need every name above
include tools/gls.mk
