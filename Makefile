# =============================================================================
# Makefile
# Psyllid-ACQ from synthesis through placement
# =============================================================================

include tools/tools.mk

DESIGN        := psyllid_acq
RESULTS_DIR   := build/$(DESIGN)
LOG_DIR       := $(RESULTS_DIR)/logs
REPORTS_DIR   := $(RESULTS_DIR)/reports
PLACED_DEF    := $(RESULTS_DIR)/placed.def
SRAM_LEF      := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
OPENROAD      := openroad
STAGE_TIMEOUT := 7200

export SYNTH_NETLIST SRAM_LIB SRAM_LEF KIT_SLOW_LIB FUNC_SDC RESULTS_DIR LAYOUT_THREADS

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

# $(call run_stage,NAME,SCRIPT,INPUT FILES)
define run_stage
	@mkdir -p $(LOG_DIR)
	@stamp=$$({ cat $(2) flow/settings.tcl $(3); echo "$(STAMP_VARS)"; } | sha256sum | cut -d' ' -f1); \
	if [ -f $(RESULTS_DIR)/$(1).odb ] && [ "$$stamp" = "$$(cat $(RESULTS_DIR)/$(1).sha256 2>/dev/null)" ]; then \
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

floorplan: $(SYNTH_NETLIST) $(SRAM_LIB)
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

# $(call floorplan_check,DEF,STAGE,REPORT)
define floorplan_check
	@mkdir -p $(REPORTS_DIR)
	@CHECK_DEF=$(1) CHECK_STAGE=$(2) timeout $(STAGE_TIMEOUT) $(OPENROAD) -exit -no_init \
	  scripts/check_floorplan.tcl > $(3) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|NOTE|Floorplan check)' $(3); \
	exit $$status
endef

check-floorplan: place
	$(call floorplan_check,$(RESULTS_DIR)/1_floorplan.def,floorplan,$(REPORTS_DIR)/check_floorplan.rpt)
	$(call floorplan_check,$(PLACED_DEF),place,$(REPORTS_DIR)/check_place.rpt)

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
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF)

clean-layout:
	rm -rf $(RESULTS_DIR)

# =============================================================================
# Landing checks
# =============================================================================

.PHONY: ci
ci:
	scripts/ci.sh
