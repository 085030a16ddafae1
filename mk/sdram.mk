# SDRAM channel and clock-crossing library

BUILD       ?= build
SDRAM_BUILD := $(BUILD)/sdram

SDRAM_LIB_SRC := \
  rtl/common/yav1_sync2.sv \
  rtl/common/yav1_reset_sync.sv \
  rtl/common/yav1_reset_handshake.sv \
  rtl/common/yav1_async_fifo.sv \
  rtl/common/yav1_handshake.sv

SDRAM_ASIC_IO := \
  rtl/wrap/asic/yav1_io_out.sv \
  rtl/wrap/asic/yav1_io_in.sv \
  rtl/wrap/asic/yav1_io_inout.sv \
  rtl/wrap/asic/yav1_io_clk_fwd.sv

SDRAM_FPGA_IO := $(subst /asic/,/fpga/,$(SDRAM_ASIC_IO))

SDRAM_CHANNEL_SRC := \
  rtl/sdram/yav1_sdram_ctrl.sv \
  rtl/sdram/yav1_sdram_channel.sv

SDRAM_TB_SRC := \
  rtl/wrap/asic/yav1_clock_gate.sv \
  tb/models/sdram_model.sv \
  tb/unit/sdram/tb_sdram.sv

SDRAM_LINT    := verilator --lint-only -Wall
SDRAM_SIM_SRC := $(SDRAM_LIB_SRC) $(SDRAM_ASIC_IO) $(SDRAM_CHANNEL_SRC) $(SDRAM_TB_SRC)
SDRAM_SIM_OPT := --binary --timing --timescale 1ns/1ps -O2 -j 4 --top-module tb_sdram \
                 -Wno-INITIALDLY -Wno-ZERODLY
SDRAM_RUN_OPT := +verilator+error+limit+1000000
SDRAM_TIMEOUT := timeout 900

.PHONY: sdram-lint sdram-test sdram-ooc sdram-io sdram-all sdram-force

sdram-all: sdram-lint sdram-test sdram-ooc sdram-io

sdram-force:

# Rewrite a stamp only when the content of its inputs changes, so that
# targets behind it rebuild on content and not on file dates.
$(SDRAM_BUILD)/stamp/%.sha: sdram-force
	@mkdir -p $(@D)
	@sha256sum $(SDRAM_STAMP_FILES) mk/sdram.mk > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SDRAM_BUILD)/stamp/sim.sha:  SDRAM_STAMP_FILES = $(SDRAM_SIM_SRC)
$(SDRAM_BUILD)/stamp/xsim.sha: SDRAM_STAMP_FILES = $(SDRAM_LIB_SRC) tb/unit/sdram/tb_crossing.sv
$(SDRAM_BUILD)/stamp/msim.sha: SDRAM_STAMP_FILES = tb/models/sdram_model.sv tb/unit/sdram/tb_model.sv
$(SDRAM_BUILD)/stamp/four.sha: SDRAM_STAMP_FILES = $(SDRAM_LIB_SRC) $(SDRAM_ASIC_IO) $(SDRAM_CHANNEL_SRC) \
                                 tb/unit/sdram/tb_sdram_xcheck.sv
$(SDRAM_BUILD)/stamp/ooc.sha:  SDRAM_STAMP_FILES = $(SDRAM_LIB_SRC) $(SDRAM_ASIC_IO) $(SDRAM_CHANNEL_SRC)
$(SDRAM_BUILD)/stamp/io.sha:   SDRAM_STAMP_FILES = $(SDRAM_LIB_SRC) $(SDRAM_FPGA_IO) $(SDRAM_CHANNEL_SRC) \
                                 tb/unit/sdram/sdram_io_top.sv tb/unit/sdram/sdram_io_top.lpf

# ----------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------

sdram-lint:
	@echo "sdram-lint: library"
	@for top in yav1_sync2 yav1_reset_sync yav1_reset_handshake yav1_async_fifo yav1_handshake; do \
	  echo "  $$top"; \
	  $(SDRAM_LINT) --top-module $$top $(SDRAM_LIB_SRC) || exit 1; \
	done
	@echo "sdram-lint: ASIC I/O wrappers"
	@for f in $(SDRAM_ASIC_IO); do \
	  echo "  $$f"; \
	  $(SDRAM_LINT) $$f || exit 1; \
	done
	@echo "sdram-lint: channel"
	@$(SDRAM_LINT) --top-module yav1_sdram_channel $(SDRAM_LIB_SRC) $(SDRAM_ASIC_IO) $(SDRAM_CHANNEL_SRC)
	@echo "sdram-lint: FPGA I/O wrappers and channel through Yosys"
	@mkdir -p $(SDRAM_BUILD)
	@yosys -q -l $(SDRAM_BUILD)/lint_yosys.log -p "read_verilog -lib +/ecp5/cells_bb.v +/ecp5/cells_sim.v; \
	  read_slang $(SDRAM_LIB_SRC) $(SDRAM_FPGA_IO) $(SDRAM_CHANNEL_SRC); hierarchy -check -top yav1_sdram_channel"
	@echo "sdram-lint: passed"

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

# Builds that must fail: a wrong capture edge on either side, and a data
# window moved past the hold and setup margins of the read budget.
SDRAM_BAD_BUILDS := edge1 edge3 early late
SDRAM_BAD_edge1  := -GCAPTURE_EDGE=1
SDRAM_BAD_edge3  := -GCAPTURE_EDGE=3
SDRAM_BAD_early  := -GCLOCK_SHIFT_NS=-1.3
SDRAM_BAD_late   := -GCLOCK_SHIFT_NS=4.5

# A build that must pass with the control port on a gated clock, as in the ASIC subsystem
SDRAM_BAD_gated  := -GGATED_CONTROL=1

$(SDRAM_BUILD)/sim/good/tb_sdram: $(SDRAM_BUILD)/stamp/sim.sha
	@echo "sdram-test: building testbench"
	@rm -rf $(@D) && mkdir -p $(@D)
	@verilator $(SDRAM_SIM_OPT) -Mdir $(@D) $(SDRAM_SIM_SRC) -o tb_sdram > $(@D).build.log 2>&1 || \
	  { tail -30 $(@D).build.log; exit 1; }

$(SDRAM_BUILD)/sim/%/tb_sdram: $(SDRAM_BUILD)/stamp/sim.sha
	@echo "sdram-test: building testbench variant $*"
	@rm -rf $(@D) && mkdir -p $(@D)
	@verilator $(SDRAM_SIM_OPT) $(SDRAM_BAD_$*) -Mdir $(@D) $(SDRAM_SIM_SRC) -o tb_sdram > $(@D).build.log 2>&1 || \
	  { tail -30 $(@D).build.log; exit 1; }

$(SDRAM_BUILD)/xsim/tb_crossing: $(SDRAM_BUILD)/stamp/xsim.sha
	@echo "sdram-test: building crossing testbench"
	@rm -rf $(@D) && mkdir -p $(@D)
	@verilator $(subst tb_sdram,tb_crossing,$(SDRAM_SIM_OPT)) -Mdir $(@D) $(SDRAM_LIB_SRC) tb/unit/sdram/tb_crossing.sv \
	  -o tb_crossing > $(@D).build.log 2>&1 || { tail -30 $(@D).build.log; exit 1; }

$(SDRAM_BUILD)/msim/tb_model: $(SDRAM_BUILD)/stamp/msim.sha
	@echo "sdram-test: building model self-check"
	@rm -rf $(@D) && mkdir -p $(@D)
	@verilator $(subst tb_sdram,tb_model,$(SDRAM_SIM_OPT)) -Mdir $(@D) tb/models/sdram_model.sv tb/unit/sdram/tb_model.sv \
	  -o tb_model > $(@D).build.log 2>&1 || { tail -30 $(@D).build.log; exit 1; }

# Icarus warns that it ignores unique on case statements, which is harmless.
$(SDRAM_BUILD)/four/xcheck.vvp: $(SDRAM_BUILD)/stamp/four.sha
	@echo "sdram-test: building four-state check with Icarus"
	@mkdir -p $(@D)
	@iverilog -g2012 -o $@ -s tb_sdram_xcheck $(SDRAM_LIB_SRC) $(SDRAM_ASIC_IO) $(SDRAM_CHANNEL_SRC) \
	  tb/unit/sdram/tb_sdram_xcheck.sv > $(@D)/build.log 2>&1 || { cat $(@D)/build.log; rm -f $@; exit 1; }

sdram-test: $(SDRAM_BUILD)/sim/good/tb_sdram $(SDRAM_BUILD)/sim/gated/tb_sdram \
            $(foreach b,$(SDRAM_BAD_BUILDS),$(SDRAM_BUILD)/sim/$(b)/tb_sdram) \
            $(SDRAM_BUILD)/xsim/tb_crossing $(SDRAM_BUILD)/four/xcheck.vvp $(SDRAM_BUILD)/msim/tb_model
	@echo "sdram-test: running the model self-check"
	@mlog=$(SDRAM_BUILD)/msim.log; \
	$(SDRAM_TIMEOUT) $(SDRAM_BUILD)/msim/tb_model $(SDRAM_RUN_OPT) > $$mlog 2>&1 || true; \
	grep -E "PASS|FAIL" $$mlog || true; \
	msummary=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $$mlog | tail -1 || true); \
	if [ -z "$$msummary" ]; then echo "sdram-test: no summary in $$mlog"; tail -20 $$mlog; exit 1; fi; \
	echo "sdram-test: running the four-state check"; \
	flog=$(SDRAM_BUILD)/four.log; \
	$(SDRAM_TIMEOUT) vvp -n $(SDRAM_BUILD)/four/xcheck.vvp > $$flog 2>&1 || true; \
	grep -E "ERROR|initialised" $$flog | head -5 || true; \
	fsummary=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $$flog | tail -1 || true); \
	if [ -z "$$fsummary" ]; then echo "sdram-test: no summary in $$flog"; tail -20 $$flog; exit 1; fi; \
	echo "  four-state check: $$fsummary"; \
	echo "sdram-test: running the crossing cases"; \
	xlog=$(SDRAM_BUILD)/xsim.log; \
	$(SDRAM_TIMEOUT) $(SDRAM_BUILD)/xsim/tb_crossing $(SDRAM_RUN_OPT) > $$xlog 2>&1 || true; \
	grep -E "^case |PASS|FAIL|ERROR" $$xlog || true; \
	xsummary=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $$xlog | tail -1 || true); \
	if [ -z "$$xsummary" ]; then echo "sdram-test: no summary in $$xlog"; tail -20 $$xlog; exit 1; fi; \
	echo "sdram-test: running the channel cases"; \
	log=$(SDRAM_BUILD)/sim/good.log; \
	$(SDRAM_TIMEOUT) $(SDRAM_BUILD)/sim/good/tb_sdram $(SDRAM_RUN_OPT) > $$log 2>&1 || true; \
	grep -E "^case |PASS|FAIL|ERROR|retired|returned|reset with" $$log || true; \
	summary=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $$log | tail -1 || true); \
	if [ -z "$$summary" ]; then echo "sdram-test: no summary in $$log"; tail -20 $$log; exit 1; fi; \
	echo "sdram-test: running the channel cases with a gated control clock"; \
	glog=$(SDRAM_BUILD)/sim/gated.log; \
	$(SDRAM_TIMEOUT) $(SDRAM_BUILD)/sim/gated/tb_sdram $(SDRAM_RUN_OPT) > $$glog 2>&1 || true; \
	grep -E "^case |PASS|FAIL|ERROR" $$glog || true; \
	gsummary=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $$glog | tail -1 || true); \
	if [ -z "$$gsummary" ]; then echo "sdram-test: no summary in $$glog"; tail -20 $$glog; exit 1; fi; \
	passed=0; failed=0; \
	for line in "$$summary" "$$gsummary" "$$xsummary" "$$fsummary" "$$msummary"; do \
	  passed=$$((passed + $$(echo $$line | cut -d' ' -f1))); failed=$$((failed + $$(echo $$line | cut -d' ' -f3))); \
	done; \
	for bad in $(SDRAM_BAD_BUILDS); do \
	  blog=$(SDRAM_BUILD)/sim/$$bad.log; \
	  echo "case must_fail_$$bad"; \
	  $(SDRAM_TIMEOUT) $(SDRAM_BUILD)/sim/$$bad/tb_sdram +cases=traffic $(SDRAM_RUN_OPT) > $$blog 2>&1 || true; \
	  if grep -q "FAIL traffic" $$blog && grep -q "expected" $$blog; then \
	    echo "  PASS must_fail_$$bad ($$(grep -c 'gave' $$blog) words read wrong)"; passed=$$((passed + 1)); \
	  else \
	    echo "  FAIL must_fail_$$bad (the run did not fail on read data)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------
# Out-of-context timing at 133 MHz
# ----------------------------------------------------------------------

# The ASIC pin wrappers stand in for the I/O cells, which need placed pins.
# The data bus tristate is turned into logic for the same reason.
$(SDRAM_BUILD)/ooc/channel.json: $(SDRAM_BUILD)/stamp/ooc.sha
	@echo "sdram-ooc: synthesizing yav1_sdram_channel"
	@mkdir -p $(@D)
	@yosys -q -l $(@D)/synth.log -p "read_slang $(SDRAM_LIB_SRC) $(SDRAM_ASIC_IO) $(SDRAM_CHANNEL_SRC); \
	  hierarchy -top yav1_sdram_channel; proc; flatten; tribuf -formal; chformal -remove; \
	  synth_ecp5 -top yav1_sdram_channel -nowidelut -json $@.tmp" && mv $@.tmp $@

$(SDRAM_BUILD)/ooc/pnr.log: $(SDRAM_BUILD)/ooc/channel.json
	@echo "sdram-ooc: placing and routing at 133 MHz"
	@$(SDRAM_TIMEOUT) nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 133 \
	  --placer static --seed 1 --json $< -l $@.tmp > $(@D)/pnr.out 2>&1 || { tail -20 $(@D)/pnr.out; exit 1; }
	@mv $@.tmp $@

sdram-ooc: $(SDRAM_BUILD)/ooc/pnr.log
	@log=$(SDRAM_BUILD)/ooc/pnr.log; \
	lut=$$(grep -E "Total LUT4s:" $$log | tail -1 | awk '{print $$4}' | cut -d/ -f1 || true); \
	ebr=$$(grep -E "DP16KD:" $$log | tail -1 | awk '{print $$3}' | cut -d/ -f1 || true); \
	mult=$$(grep -E "MULT18X18D:" $$log | tail -1 | awk '{print $$3}' | cut -d/ -f1 || true); \
	grep -E "Max frequency for clock" $$log | tail -4 || true; \
	if [ -z "$$lut" ] || [ -z "$$ebr" ] || [ -z "$$mult" ]; then echo "sdram-ooc: resources not found in $$log"; exit 1; fi; \
	echo "sdram-ooc: LUT4 $$lut, EBR $$ebr, MULT18X18D $$mult"; \
	fails=$$(grep -E "Max frequency for clock" $$log | tail -4 | grep -c FAIL || true); \
	clocks=$$(grep -E "Max frequency for clock" $$log | tail -4 | grep -c PASS || true); \
	if [ $$clocks -eq 0 ] || [ $$fails -ne 0 ]; then echo "sdram-ooc: timing not met at 133 MHz"; exit 1; fi; \
	echo "sdram-ooc: passed"

# ----------------------------------------------------------------------
# Pin registers in I/O cells
# ----------------------------------------------------------------------

$(SDRAM_BUILD)/io/pnr.log: $(SDRAM_BUILD)/stamp/io.sha
	@echo "sdram-io: synthesizing the pin harness with the FPGA wrappers"
	@mkdir -p $(@D)
	@yosys -q -l $(@D)/synth.log -p "read_verilog -lib +/ecp5/cells_bb.v +/ecp5/cells_sim.v; \
	  read_slang $(SDRAM_LIB_SRC) $(SDRAM_FPGA_IO) $(SDRAM_CHANNEL_SRC) tb/unit/sdram/sdram_io_top.sv; \
	  synth_ecp5 -top sdram_io_top -json $(@D)/top.json"
	@echo "sdram-io: placing on the channel A pins"
	@$(SDRAM_TIMEOUT) nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --seed 1 \
	  --json $(@D)/top.json --lpf tb/unit/sdram/sdram_io_top.lpf -l $@.tmp > $(@D)/pnr.out 2>&1 || \
	  { tail -20 $(@D)/pnr.out; exit 1; }
	@mv $@.tmp $@

# Every one of the 56 pins must carry its register in an IOLOGIC site.
sdram-io: $(SDRAM_BUILD)/io/pnr.log
	@log=$(SDRAM_BUILD)/io/pnr.log; \
	used=$$(grep -E "^Info:[[:space:]]+IOLOGIC:" $$log | tail -1 | awk '{print $$3}' | cut -d/ -f1 || true); \
	echo "sdram-io: $$used IOLOGIC sites used"; \
	if [ "$$used" != "56" ]; then echo "sdram-io: expected 56"; exit 1; fi; \
	echo "sdram-io: passed"
