# =============================================================================
# gls.mk
# Gate-level simulation of the routed layouts with SDF
# =============================================================================

# Included at the end of the top Makefile, whose SDF, clock pin and layout
# names it uses. poppy batch compiles the netlist once for a level and
# corner and runs every case from that compile.

# =============================================================================
# Settings
# =============================================================================

GLS_CASES   ?= start realign scan quick
GLS_BENCH   ?= $(BENCH_DIR)/gls_tb.sv
GLS_TOP     := psyllid_acq_gls_tb
GLS_PERIOD   = $(CLOCK_PERIOD)
GLS_RUN_DIR := $(GLS_DIR)/$(CORNER)
GLS_MACRO   := sky130_sram_2kbyte_1rw1r_32x512_8

# Folder of <case>.trace files that each case compares its port traffic
# with, by default the RTL's traces that make gls-ref writes
GLS_TRACE_REF ?= $(GLS_DIR)/ref

# Level, case files and chain lengths for the testbench, as absolute paths
# because each case runs in a folder of its own
GLS_LANE_ARGS = +level=$(BENCH_LEVEL) +cases=$(abspath $(GLS_CASE_DIR)) \
                +chains=$(abspath $(GLS_CHAINS)) +clock_arrival_ns=$(GLS_ARRIVAL)

# Cases side by side, one thread each. A case keeps about 1.4 cores busy
# on one simulation thread, so three fit the six cores that sign-off leaves
# free.
GLS_JOBS            := 3
GLS_THREADS         := 1
GLS_BUILD_THREADS   := 2
GLS_CASE_TIMEOUT    := 7200
GLS_COMPILE_TIMEOUT := 900
GLS_WALL            := 14400

# The slow SDF holds ss_100C_1v60 delays and is read at its late values, the
# fast one ff_n40C_1v95 delays at its early values
GLS_MTM = $(if $(filter fast,$(CORNER)),min,max)

# Timed kit models: no FUNCTIONAL, so every cell keeps its specify block.
# UNIT_DELAY appears only in the functional models and needs no value.
GLS_FILES = -v $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
            sim/$(GLS_MACRO).v $(GLS_NETLIST) $(GLS_BENCH)

# Interconnect to the output ports acts only with -sdf_port_wires. The
# project's SRAM model has no specify block, so -sdf_macro times it at its
# pins. Negative limits act through the delayed signals of the kit models.
GLS_SDF_OPTIONS = -sdf_mtm $(GLS_MTM) -sdf_macro $(GLS_MACRO) -sdf_port_wires -neg_tchk -tchk_report tchk.txt

# $(call gls_batch,SDF,CASES,FOLDER[,CASE TIMEOUT[,MORE OPTIONS]])
# Runs the cases in FOLDER/batch and judges them into FOLDER
define gls_batch
rm -rf $(3)/batch; mkdir -p $(3); \
for case in $(2); do \
  echo "+case=$$case +period_ns=$(GLS_PERIOD) $(GLS_LANE_ARGS) +trace=$$case.trace$(if $(GLS_TRACE_REF), +trace_ref=$(abspath $(GLS_TRACE_REF))/$$case.trace)"; \
done > $(3)/lanes.txt; \
start=$$(date +%s); \
timeout $(GLS_WALL) $(POPPY) batch --plain --top $(GLS_TOP) --timescale 1ns/1ps \
  --threads $(GLS_THREADS) --build-threads $(GLS_BUILD_THREADS) -j $(GLS_JOBS) \
  --timeout $(or $(4),$(GLS_CASE_TIMEOUT)) --compile-timeout $(GLS_COMPILE_TIMEOUT) \
  $(GLS_MONITOR_FLAGS) -I$(BENCH_DIR) -I$(GLS_DIR) $(GLS_FILES) -sdf $(GLS_MTM):$(GLS_TOP).dut=$(1) $(GLS_SDF_OPTIONS) $(5) \
  --lanes $(3)/lanes.txt --out $(3)/batch > $(3)/batch.log 2>&1; \
echo "gls: $(LEVEL) $(CORNER), $(words $(2)) case(s) in $$(( $$(date +%s) - start )) s: $$(tail -n 1 $(3)/batch.log)"; \
python3 tools/gls_check.py --batch $(3)/batch --out $(3) $(2)
endef

# =============================================================================
# Runs
# =============================================================================

ifneq ($(LEVEL_STAMP),)
gls gls-bench test-gls: $(LEVEL_STAMP)
endif

.PHONY: gls gls-bench test-gls

gls-bench:
	@test -s $(GLS_BENCH) || { echo "gls: no testbench $(GLS_BENCH)"; exit 1; }

# Each case passes on the testbench's pass line, no timing check violation,
# no clock pin failure and a complete SDF annotation, as tools/gls_check.py
# judges them
gls: gls-bench gls-sdf gls-clock-pins gls-ref $(GLS_CHAINS)
	@$(call gls_batch,$(call gls_sdf,func),$(GLS_CASES),$(GLS_RUN_DIR))

# =============================================================================
# Failure tests
# =============================================================================

# Each run below must fail, on the rule named in its line
GLS_HOLD_CASE   ?= scan
GLS_GLITCH_CASE ?= scan_bad
GLS_MANGLED     := $(GLS_TEST_DIR)/mangled

# $(call gls_run_fails,CASE,VERDICT PATTERN,WHAT)
define gls_run_fails
	@sed -n '1,8p' $(GLS_TEST_DIR)/$(1).verdict
	@if [ "$$(cat $(GLS_TEST_DIR)/$(1).status)" != 0 ] && grep -Eq '$(2)' $(GLS_TEST_DIR)/$(1).verdict; then \
	  echo "$(1): the run fails on $(3), as it must"; \
	else \
	  echo "$(1): the run does not fail on $(3)"; \
	  exit 1; \
	fi
endef

# $(call gls_mangle,CASE,COMMAND IN THE COPY,VERDICT PATTERN,WHAT)
define gls_mangle
	@rm -rf $(GLS_MANGLED)/$(1)
	@mkdir -p $(GLS_MANGLED)/$(1)
	@cp -r $(GLS_TEST_DIR)/glitch/batch $(GLS_MANGLED)/$(1)/batch
	@cd $(GLS_MANGLED)/$(1)/batch && $(2)
	@python3 tools/gls_check.py --batch $(GLS_MANGLED)/$(1)/batch --out $(GLS_MANGLED)/$(1) $(GLS_GLITCH_CASE) \
	  > $(GLS_TEST_DIR)/$(1).verdict 2>&1; echo $$? > $(GLS_TEST_DIR)/$(1).status
	$(call gls_run_fails,$(1),$(3),$(4))
endef

.PHONY: test-gls test-gls-monitor

# A copy of the SDF with one clk_core or clk_mem leaf delayed into the check
# window of its worst scan input must fail the shift of the scan case on a
# timing check of a register of that leaf, and a scan_mode change with
# scan_clk high must fail the clock monitor's glitch rule. The SDF with a
# renamed cell must fail the annotation, and a case time-out, a run with the
# timing checks off, a missing log and every line that the verdict cannot
# read must fail as well.
test-gls: gls-bench gls-clock-pins gls-ref $(GLS_CHAINS) test-gls-inputs test-gls-monitor
	@GLS_DEF=$(FINAL_DEF) GLS_CORNER=$(CORNER) GLS_SPEF=$(GLS_SPEF) GLS_NETS=$(GLS_NETS) \
	  GLS_SDF=$(call gls_sdf,func) GLS_SDF_OUT=$(GLS_TEST_DIR)/hold_leaf.sdf \
	  GLS_LEAF_REGISTERS=$(GLS_TEST_DIR)/hold_leaf.registers \
	  $(GLS_TIMER) scripts/gls_hold_leaf.tcl > $(GLS_TEST_DIR)/hold_leaf.log 2>&1 \
	  || { tail -n 20 $(GLS_TEST_DIR)/hold_leaf.log; exit 1; }
	@grep '^Hold leaf: ' $(GLS_TEST_DIR)/hold_leaf.log | cut -c1-200
	@$(call gls_batch,$(GLS_TEST_DIR)/hold_leaf.sdf,$(GLS_HOLD_CASE),$(GLS_TEST_DIR)/hold_leaf) \
	  > $(GLS_TEST_DIR)/hold_leaf.verdict; echo $$? > $(GLS_TEST_DIR)/hold_leaf.status; \
	cut -f2 $(GLS_TEST_DIR)/hold_leaf/$(GLS_HOLD_CASE).tchk 2>/dev/null | sed 's/^$(GLS_TOP)\.dut\.//' \
	  | grep -xF -f $(GLS_TEST_DIR)/hold_leaf.registers | sort | uniq -c > $(GLS_TEST_DIR)/hold_leaf.found; \
	sed 's/^ */  rows on the leaf: /' $(GLS_TEST_DIR)/hold_leaf.found; \
	test -s $(GLS_TEST_DIR)/hold_leaf.found || echo 1 > $(GLS_TEST_DIR)/hold_leaf.status.leaf
	$(call gls_run_fails,hold_leaf,timing check violation,the delayed leaf)
	@test ! -f $(GLS_TEST_DIR)/hold_leaf.status.leaf \
	  || { echo "hold_leaf: no timing check row on a register of the delayed leaf"; exit 1; }
	@$(call gls_batch,$(call gls_sdf,func),$(GLS_GLITCH_CASE),$(GLS_TEST_DIR)/glitch) \
	  > $(GLS_TEST_DIR)/glitch.verdict; echo $$? > $(GLS_TEST_DIR)/glitch.status
	$(call gls_run_fails,glitch,GLS CLOCK FAIL .* (high|low) pulse of ,the glitch rule)
	@$(call gls_batch,$(GLS_TEST_DIR)/renamed.sdf,start,$(GLS_TEST_DIR)/renamed) \
	  > $(GLS_TEST_DIR)/renamed.verdict; echo $$? > $(GLS_TEST_DIR)/renamed.status
	$(call gls_run_fails,renamed,SDF not found: 1$$,an SDF cell that the netlist lacks)
	@$(call gls_batch,$(call gls_sdf,func),$(GLS_HOLD_CASE),$(GLS_TEST_DIR)/timeout,2) \
	  > $(GLS_TEST_DIR)/timeout.verdict; echo $$? > $(GLS_TEST_DIR)/timeout.status
	$(call gls_run_fails,timeout,simulator record: V NONE timeout,a case time-out)
	@$(call gls_batch,$(call gls_sdf,func),start,$(GLS_TEST_DIR)/checks_off,,-notimingchecks) \
	  > $(GLS_TEST_DIR)/checks_off.verdict; echo $$? > $(GLS_TEST_DIR)/checks_off.status
	$(call gls_run_fails,checks_off,timing checks off,timing checks switched off)
	$(call gls_mangle,no_log,rm rows/0/stdout,no log$$,a missing log)
	$(call gls_mangle,bench_line,echo 'GLS PASSED' >> rows/0/stdout,unparsed testbench line,an unknown testbench line)
	$(call gls_mangle,simulator_line,echo 'internal: event queue overflow' >> rows/0/stderr,unparsed simulator line,an unknown simulator line)
	$(call gls_mangle,report_row,printf '12\tbroken row\n' >> rows/0/files/tchk.txt,unparsed timing check row,a broken timing check row)
	$(call gls_mangle,no_summary,sed -i '/^GLS CLOCKS /d' rows/0/stdout,no clock monitor summary,a log without the clock summary)
	$(call gls_mangle,no_header,sed -i 1d rows/0/files/tchk.txt,timing check report without its header,a report without its header)
	$(call gls_mangle,no_annotation,sed -i '/^\[sdf\] /d' rows/0/stderr,no SDF annotation line,a run without its annotation line)
	$(call gls_mangle,no_check_line,sed -i '/^\[tchk\] /d' rows/0/stderr,no timing check summary line,a run without its timing check line)
	@echo "test-gls: every check failed on its bad input, as it must"

# The monitor on drawn waveforms must fail every drawn fault and pass every
# legal waveform, the long pulses of a realignment and of scan_clk among them
test-gls-monitor:
	@mkdir -p $(GLS_TEST_DIR)
	@timeout $(GLS_COMPILE_TIMEOUT) $(POPPY) sim --threads 1 --seed 1 --top gls_clock_monitor_tb --timescale 1ns/1ps \
	  -I$(BENCH_DIR) $(BENCH_DIR)/gls_clock_monitor_tb.sv > $(GLS_TEST_DIR)/monitor.log 2>&1; \
	grep -E '^(GLS CLOCK FAIL|MONITOR)' $(GLS_TEST_DIR)/monitor.log | cut -c1-160; \
	grep -qx 'MONITOR PASS: every drawn fault fails and every legal waveform passes' $(GLS_TEST_DIR)/monitor.log \
	  && [ "$$(grep -c '^GLS CLOCK FAIL ' $(GLS_TEST_DIR)/monitor.log)" = 6 ] \
	  || { echo "test-gls-monitor: the monitor judges a drawn waveform wrongly"; exit 1; }
