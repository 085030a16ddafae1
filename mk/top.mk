# Top-level testbench

TB_BUILD     = $(BUILD)/tb_top
TB_SCENARIOS = frames fence_after_load core_reset_reads core_reset_mid_packet \
               channel_reset_reads_a channel_reset_reads_b channel_reset_load \
               host_clock_stop load_claim load_during_frame back_to_back \
               trace_dump host_stall replay_run
TB_SCENARIOS += bit_depth_switch
TB_SCENARIOS += start_after_core_reset core_reset_in_start_wait load_held_channel capture_link_loss_end \
                capture_burst_records load_after_short_channel_reset
TB_SOURCES   = $(RTL_ASIC) tb/models/sdram_model.sv tb/models/usb_fifo_model.sv tb/top/tb_top.sv
TB_CPP       = tb/top/host_program.cpp

.PHONY: sim sim-seeds sim-build tb_capture_edge

$(TB_BUILD)/%/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(TB_SOURCES) $(TB_CPP) $(wildcard tb/top/*.h tb/top/*.svh) mk/top.mk $(MODEL_BUILD)/libyav1.a

# one Verilator build per capture edge
$(TB_BUILD)/edge%/Vtb_top: $(TB_BUILD)/edge%/inputs.sha $(MODEL_BUILD)/libyav1.a
	@echo "sim: verilating the top-level testbench, capture edge $*"
	@rm -f $@
	verilator --binary --timing -O2 -j 8 --top-module tb_top -Mdir $(dir $@) \
	  -Wno-fatal -Wno-lint -Wno-style -GCAPTURE_EDGE=$* \
	  -CFLAGS "-std=c++17 -O1 -I$(CURDIR)/model/include" \
	  -LDFLAGS "$(abspath $(MODEL_BUILD)/libyav1.a)" \
	  $(TB_SOURCES) $(TB_CPP) > $(dir $@)verilator.log 2>&1 || { tail -30 $(dir $@)verilator.log; exit 1; }

sim-build: $(TB_BUILD)/edge2/Vtb_top

# every scenario runs, and the summary counts them
sim: $(TB_BUILD)/edge2/Vtb_top
	@passed=0; failed=0; \
	for scenario in $(TB_SCENARIOS); do \
	  echo "sim: running tb_$$scenario"; \
	  if timeout 900 $< +scenario=$$scenario +seed=$(SEED) +rundir=$(TB_BUILD)/$$scenario > $(TB_BUILD)/$$scenario.log 2>&1; then \
	    passed=$$((passed + 1)); echo "sim: tb_$$scenario PASS"; \
	  else \
	    failed=$$((failed + 1)); echo "sim: tb_$$scenario FAIL"; grep -E "FAIL|error" $(TB_BUILD)/$$scenario.log | head -5; \
	  fi; \
	done; \
	echo "sim: $$passed passed, $$failed failed"; test $$failed -eq 0

# the release runs every scenario on three testbench seeds, seed 1 last so
# that its run folders stay for the checks that read them
SIM_SEEDS ?= 2 3 1

sim-seeds: $(TB_BUILD)/edge2/Vtb_top
	@failed=0; for seed in $(SIM_SEEDS); do \
	  echo "sim-seeds: seed $$seed"; \
	  $(MAKE) --no-print-directory sim SEED=$$seed > $(TB_BUILD)/sim-seed$$seed.log 2>&1 || failed=$$((failed + 1)); \
	  grep -E "sim: (tb_.* FAIL|[0-9]+ passed)" $(TB_BUILD)/sim-seed$$seed.log | sed "s/^sim: /sim-seeds: seed $$seed /"; \
	done; \
	echo "sim-seeds: $$failed of $(words $(SIM_SEEDS)) seeds failed"; test $$failed -eq 0

# one scenario alone, for example make tb_load_claim
$(addprefix tb_,$(TB_SCENARIOS)): tb_%: $(TB_BUILD)/edge2/Vtb_top
	timeout 900 $< +scenario=$* +seed=$(SEED) +rundir=$(TB_BUILD)/$* | tee $(TB_BUILD)/$*.log | grep -E "host:|tb:"

# a wrong capture edge must fail against the SDRAM model's data window
tb_capture_edge: $(TB_BUILD)/edge1/Vtb_top
	@if timeout 900 $< +scenario=frames +seed=$(SEED) > $(TB_BUILD)/capture_edge.log 2>&1; then \
	  echo "tb_capture_edge: FAIL, the frame passed with capture edge 1"; exit 1; \
	else \
	  echo "tb_capture_edge: PASS, capture edge 1 fails as it must"; grep -E "FAIL" $(TB_BUILD)/capture_edge.log | head -3; \
	fi

# Core bench: the core alone against the model, built with each wrapper set.
# Remove the old binary first, because Verilator's own makefile does not relink
# when only the model library changed.
CORE_BUILD   = $(BUILD)/tb_core
CORE_RTL     = $(RTL_PKG) rtl/common/yav1_reset_sync.sv rtl/common/yav1_sync2.sv $(RTL_CORE)
CORE_CPP     = tb/equiv/core_bench.cpp tb/equiv/core_replay.cpp
CORE_STREAMS = small:1:128:64 small:2:100:60 small:3:200:136 small:4:72:72 small:5:19:23 \
               small-edge:12:77:45 small-12bit:14:136:72 small-tiles:13:264:200 small-mixed:11:384:264 \
               small-obmc:336:30:81 small-obmc:300:175:81 small-4x4:15:200:120
CORE_STREAMS += small-edge-12bit:12:77:45 small-tiles-12bit:13:264:200 small-mixed-12bit:11:384:264 \
                small-obmc-12bit:336:30:81 small-obmc-12bit:300:175:81

.PHONY: core-sim tb_wrapper_equivalence

$(CORE_BUILD)/%/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(CORE_RTL) rtl/wrap/$*/yav1_ram_1r1w.sv rtl/wrap/$*/yav1_clock_gate.sv tb/equiv/tb_core.sv $(CORE_CPP) mk/top.mk $(MODEL_BUILD)/libyav1.a

$(CORE_BUILD)/%/Vtb_core: $(CORE_BUILD)/%/inputs.sha $(MODEL_BUILD)/libyav1.a
	@echo "core-sim: verilating the core bench with $* wrappers"
	@rm -f $@
	verilator --binary --timing -O2 -j 8 --top-module tb_core -Mdir $(dir $@) \
	  -Wno-fatal -Wno-lint -Wno-style \
	  -CFLAGS "-std=c++17 -O1 -I$(CURDIR)/model/include" \
	  -LDFLAGS "$(abspath $(MODEL_BUILD)/libyav1.a)" \
	  $(CORE_RTL) rtl/wrap/$*/yav1_ram_1r1w.sv rtl/wrap/$*/yav1_clock_gate.sv tb/equiv/tb_core.sv $(CORE_CPP) \
	  > $(dir $@)verilator.log 2>&1 || { tail -30 $(dir $@)verilator.log; exit 1; }

# every short stream against the model, ASIC wrappers
core-sim: $(CORE_BUILD)/asic/Vtb_core
	@passed=0; failed=0; \
	for case in $(CORE_STREAMS); do \
	  IFS=: read stream seed width height <<< "$$case"; \
	  dir=$(CORE_BUILD)/run-$$stream-$$seed; mkdir -p $$dir; \
	  echo "core-sim: $$stream seed $$seed $${width}x$${height}"; \
	  if (cd $$dir && timeout 600 $(abspath $<) +stream=$$stream +seed=$$seed +width=$$width +height=$$height > run.log 2>&1); then \
	    passed=$$((passed + 1)); echo "core-sim: PASS $$(grep -o 'after .*' $$dir/run.log)"; \
	  else \
	    failed=$$((failed + 1)); echo "core-sim: FAIL"; grep -E "bench:|Fatal" $$dir/run.log | tail -3; \
	  fi; \
	done; \
	echo "core-sim: $$passed passed, $$failed failed"; test $$failed -eq 0

# the same stream through both wrapper sets must give the same trace, cycle for cycle
tb_wrapper_equivalence: $(CORE_BUILD)/asic/Vtb_core $(CORE_BUILD)/fpga/Vtb_core
	@for wrappers in asic fpga; do \
	  mkdir -p $(CORE_BUILD)/equiv-$$wrappers; \
	  echo "tb_wrapper_equivalence: running the $$wrappers build"; \
	  (cd $(CORE_BUILD)/equiv-$$wrappers && timeout 600 $(abspath $(CORE_BUILD))/$$wrappers/Vtb_core +stream=small-mixed +seed=11 +width=384 +height=264 > run.log 2>&1) \
	    || { echo "tb_wrapper_equivalence: FAIL, the $$wrappers build failed"; tail -3 $(CORE_BUILD)/equiv-$$wrappers/run.log; exit 1; }; \
	done; \
	lines=$$(wc -l < $(CORE_BUILD)/equiv-asic/trace.txt); \
	if [ "$$lines" -lt 100 ]; then echo "tb_wrapper_equivalence: FAIL, trace has only $$lines lines"; exit 1; fi; \
	grep -q "control event" $(CORE_BUILD)/equiv-asic/trace.txt || { echo "tb_wrapper_equivalence: FAIL, no control event traced"; exit 1; }; \
	if cmp -s $(CORE_BUILD)/equiv-asic/trace.txt $(CORE_BUILD)/equiv-fpga/trace.txt; then \
	  echo "tb_wrapper_equivalence: PASS, $$lines trace lines identical"; \
	else \
	  echo "tb_wrapper_equivalence: FAIL, traces differ"; diff $(CORE_BUILD)/equiv-asic/trace.txt $(CORE_BUILD)/equiv-fpga/trace.txt | head -5; exit 1; \
	fi

# keep the content stamps, so that an unchanged testbench is not rebuilt
.PRECIOUS: $(TB_BUILD)/%/inputs.sha $(CORE_BUILD)/%/inputs.sha
