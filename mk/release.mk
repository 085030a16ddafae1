# Release checks

REL_BUILD := $(BUILD)/release

.PHONY: check-crossings check-crossings-planted fourstate coverage \
        release release-seeds release-timing

# Clock crossings

CROSS_BUILD := $(REL_BUILD)/crossings
CROSS_SEED  ?= $(COMMITTED_SEED)
CROSS_ROUTE := $(BUILD)/pnr/seed$(CROSS_SEED)

# The routed figures come from the release route itself, which make pnr runs
# with the post-route script and --sdf, so they belong to the committed seed.
check-crossings: $(BUILD)/synth/yav1.json
	@mkdir -p $(CROSS_BUILD)
	@echo "check-crossings: structural check of $(BUILD)/synth/yav1.json"
	@status=0; \
	scripts/crossings/netlist_crossings.py --netlist $(BUILD)/synth/yav1.json \
	  --exceptions scripts/crossings/exceptions.txt --expected scripts/crossings/expected.txt --json-out $(CROSS_BUILD)/structural.json || status=1; \
	echo "check-crossings: routed check of seed $(CROSS_SEED)"; \
	routed=1; \
	for file in route.json yav1.sdf; do \
	  if [ ! -s $(CROSS_ROUTE)/$$file ]; then \
	    echo "check-crossings: FAIL, $(CROSS_ROUTE)/$$file is missing, make pnr must run with the post-route script and --sdf"; \
	    routed=0; status=1; \
	  elif [ $(BUILD)/synth/yav1.json -nt $(CROSS_ROUTE)/$$file ]; then \
	    echo "check-crossings: FAIL, $(CROSS_ROUTE)/$$file is older than the netlist"; routed=0; status=1; \
	  fi; \
	done; \
	stamp=$$(cat $(BUILD)/synth/yav1.json $(LPF) flow/crossings_route.py | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(CROSS_ROUTE)/inputs.sha 2>/dev/null)" != "$$stamp" ]; then \
	  echo "check-crossings: FAIL, $(CROSS_ROUTE) was not routed from this netlist, constraints and post-route script"; \
	  routed=0; status=1; \
	fi; \
	if [ $$routed -eq 1 ]; then \
	  scripts/crossings/routed_crossings.py --route $(CROSS_ROUTE)/route.json --sdf $(CROSS_ROUTE)/yav1.sdf \
	    --trellis-db $(TRELLIS_DB) || status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "check-crossings: PASS"; else echo "check-crossings: FAIL"; fi; \
	exit $$status

# The check must catch a planted unsynchronized register, a planted pointer
# bound, a synchronizer whose stages leave too little settling time, straight
# or through a LUT, logic after a first stage deeper than the post-route
# script follows, a stored or held word that settles after its pointer or
# toggle is used, and routed figures that are missing.
CASE_BUILD := $(REL_BUILD)/crossing-case
CASE_RTL   := rtl/common/yav1_reset_sync.sv rtl/common/yav1_reset_handshake.sv rtl/common/yav1_sync2.sv \
              rtl/common/yav1_async_fifo.sv rtl/common/yav1_handshake.sv rtl/common/yav1_deep_fifo.sv \
              rtl/wrap/fpga/yav1_ram_dual_clock.sv tests/cases/crossings/crossing_case.sv
CASE_CLOCK := --top crossing_case --clock pin:osc_25m=osc --exceptions tests/cases/crossings/exceptions.txt

$(CASE_BUILD)/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(CASE_RTL) tests/cases/crossings/crossing_case.lpf tests/cases/crossings/exceptions.txt \
	  flow/crossings_route.py mk/release.mk

$(CASE_BUILD)/case%.json: $(CASE_BUILD)/inputs.sha
	@echo "check-crossings-planted: synthesizing the test design, PLANT=$*"
	yosys -q -l $(CASE_BUILD)/yosys$*.log -p "read_slang $(CASE_RTL) -G PLANT=$* --top crossing_case; \
	  synth_ecp5 -top crossing_case -json $@"

# same post-route script and outputs as the release route
$(CASE_BUILD)/route0.json: $(CASE_BUILD)/case0.json $(CASE_BUILD)/inputs.sha
	CROSSINGS_OUT=$@ nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $< \
	  --lpf tests/cases/crossings/crossing_case.lpf --placer static --seed 1 \
	  --textcfg $(CASE_BUILD)/case0.config --report $(CASE_BUILD)/report0.json \
	  --post-route flow/crossings_route.py --sdf $(CASE_BUILD)/case0.sdf \
	  --log $(CASE_BUILD)/nextpnr.log > $(CASE_BUILD)/nextpnr.out 2>&1 \
	  || { tail -5 $(CASE_BUILD)/nextpnr.out; exit 1; }

CASE_HELD   := --held 'number_TRELLIS_FF_Q*,number_sync,number_toggle_TRELLIS_FF_Q' --trellis-db $(TRELLIS_DB)
CASE_ROUTED  = scripts/crossings/routed_crossings.py --route $(CASE_BUILD)/route0.json $(CASE_HELD)

check-crossings-planted: $(CASE_BUILD)/case0.json $(CASE_BUILD)/case1.json $(CASE_BUILD)/route0.json
	@echo "check-crossings-planted: clean test design"
	scripts/crossings/netlist_crossings.py --netlist $(CASE_BUILD)/case0.json $(CASE_CLOCK) > $(CASE_BUILD)/clean.log \
	  || { cat $(CASE_BUILD)/clean.log; echo "check-crossings-planted: FAIL, the clean design failed"; exit 1; }
	@echo "check-crossings-planted: design with an osc register sampled straight into host"
	@if scripts/crossings/netlist_crossings.py --netlist $(CASE_BUILD)/case1.json $(CASE_CLOCK) > $(CASE_BUILD)/planted.log; then \
	  echo "check-crossings-planted: FAIL, the unsynchronized register passed"; exit 1; fi
	@grep "unsynchronized: .* -> direct (host)" $(CASE_BUILD)/planted.log \
	  || { echo "check-crossings-planted: FAIL, the planted register was not named"; exit 1; }
	@echo "check-crossings-planted: routed bounds with the real host period"
	$(CASE_ROUTED) --sdf $(CASE_BUILD)/case0.sdf > $(CASE_BUILD)/routed.log \
	  || { cat $(CASE_BUILD)/routed.log; echo "check-crossings-planted: FAIL, the clean routed design failed"; exit 1; }
	@grep -E "least settling|reached through LUTs|word groups|routed PASS" $(CASE_BUILD)/routed.log
	@echo "check-crossings-planted: routed bounds with a planted 1.2 ns host period"
	@if $(CASE_ROUTED) --sdf $(CASE_BUILD)/case0.sdf --clock usb_clk=host:1.2 > $(CASE_BUILD)/routed-planted.log; then \
	  echo "check-crossings-planted: FAIL, the planted bound passed"; exit 1; fi
	@grep "fifo.rptr_sync: latest pointer bit" $(CASE_BUILD)/routed-planted.log \
	  || { echo "check-crossings-planted: FAIL, the planted bound was not reported"; exit 1; }
	@grep "u_capture_sent_sync: latest pointer bit" $(CASE_BUILD)/routed-planted.log \
	  || { echo "check-crossings-planted: FAIL, the planted bound of the Gray count was not reported"; exit 1; }
	@echo "check-crossings-planted: routed bounds with a 7 ns route between the stages of level_sync"
	scripts/hold/plant.py late-route $(CASE_BUILD)/case0.sdf $(CASE_BUILD)/late-stage.sdf \
	  --from-pin level_sync.sync_meta_TRELLIS_FF_Q/Q --to-cell level_sync.sync_out_TRELLIS_FF_Q --delay 7
	@if $(CASE_ROUTED) --sdf $(CASE_BUILD)/late-stage.sdf > $(CASE_BUILD)/routed-late.log; then \
	  echo "check-crossings-planted: FAIL, the late stage route passed"; exit 1; fi
	@grep "level_sync: .* of settling" $(CASE_BUILD)/routed-late.log \
	  || { cat $(CASE_BUILD)/routed-late.log; echo "check-crossings-planted: FAIL, the late stage route was not reported"; exit 1; }
	@echo "check-crossings-planted: routed bounds with a 7 ns route from the first stage of fifo.rside_reset into its LUT"
	lut=$$(python3 -c 'import json, sys; records = json.load(open(sys.argv[1])); \
	  print(next(r["stage_logic"][0] for r in records if r["instance"] == "fifo.rside_reset"))' $(CASE_BUILD)/route0.json) \
	  && scripts/hold/plant.py late-route $(CASE_BUILD)/case0.sdf $(CASE_BUILD)/late-logic.sdf \
	  --from-pin fifo.rside_reset.sync_meta_TRELLIS_FF_Q/Q --to-cell "$$lut" --delay 7
	@if $(CASE_ROUTED) --sdf $(CASE_BUILD)/late-logic.sdf > $(CASE_BUILD)/routed-late-logic.log; then \
	  echo "check-crossings-planted: FAIL, the late route into the LUT passed"; exit 1; fi
	@grep "fifo.rside_reset: fifo.rside_reset.sync_out_TRELLIS_FF_Q gets .* of settling.* through 1 LUT," \
	  $(CASE_BUILD)/routed-late-logic.log \
	  || { cat $(CASE_BUILD)/routed-late-logic.log; echo "check-crossings-planted: FAIL, the late route into the LUT was not reported"; exit 1; }
	@echo "check-crossings-planted: routed bounds with a 40 ns route from the FIFO storage to its reader"
	scripts/hold/plant.py late-route $(CASE_BUILD)/case0.sdf $(CASE_BUILD)/late-storage.sdf \
	  --from-pin 'fifo.mem.0.0$$DPRAM_COMB0/F' --delay 40
	@if $(CASE_ROUTED) --sdf $(CASE_BUILD)/late-storage.sdf > $(CASE_BUILD)/routed-late-storage.log; then \
	  echo "check-crossings-planted: FAIL, the late storage read passed"; exit 1; fi
	@grep "fifo: fifo word settles at" $(CASE_BUILD)/routed-late-storage.log \
	  || { cat $(CASE_BUILD)/routed-late-storage.log; echo "check-crossings-planted: FAIL, the late storage read was not reported"; exit 1; }
	@echo "check-crossings-planted: routed bounds with a 30 ns route from the held number to its copy"
	scripts/hold/plant.py late-route $(CASE_BUILD)/case0.sdf $(CASE_BUILD)/late-held.sdf \
	  --from-pin number_TRELLIS_FF_Q/Q --delay 30
	@if $(CASE_ROUTED) --sdf $(CASE_BUILD)/late-held.sdf > $(CASE_BUILD)/routed-late-held.log; then \
	  echo "check-crossings-planted: FAIL, the late held number passed"; exit 1; fi
	@grep "number: held word settles at" $(CASE_BUILD)/routed-late-held.log \
	  || { cat $(CASE_BUILD)/routed-late-held.log; echo "check-crossings-planted: FAIL, the late held number was not reported"; exit 1; }
	@echo "check-crossings-planted: routed bounds with the FIFO storage renamed out of the SDF"
	sed -E 's/([ (])fifo\.mem\./\1fifo.store./g' $(CASE_BUILD)/case0.sdf > $(CASE_BUILD)/no-storage.sdf
	@if $(CASE_ROUTED) --sdf $(CASE_BUILD)/no-storage.sdf > $(CASE_BUILD)/routed-no-storage.log; then \
	  echo "check-crossings-planted: FAIL, a FIFO without its storage passed"; exit 1; fi
	@grep "fifo: no stored word found" $(CASE_BUILD)/routed-no-storage.log \
	  || { cat $(CASE_BUILD)/routed-no-storage.log; echo "check-crossings-planted: FAIL, the missing storage was not reported"; exit 1; }
	@echo "check-crossings-planted: routed figures without the read pointer synchronizer of the FIFO"
	python3 -c 'import json, sys; records = json.load(open(sys.argv[1])); \
	  json.dump([r for r in records if not r["instance"].endswith("rptr_sync")], open(sys.argv[2], "w"))' \
	  $(CASE_BUILD)/route0.json $(CASE_BUILD)/route-no-rptr.json
	@if scripts/crossings/routed_crossings.py --route $(CASE_BUILD)/route-no-rptr.json --sdf $(CASE_BUILD)/case0.sdf $(CASE_HELD) \
	  > $(CASE_BUILD)/routed-no-rptr.log; then echo "check-crossings-planted: FAIL, a FIFO with one pointer passed"; exit 1; fi
	@grep "fifo.wptr_sync: the FIFO's other pointer synchronizer" $(CASE_BUILD)/routed-no-rptr.log \
	  || { cat $(CASE_BUILD)/routed-no-rptr.log; echo "check-crossings-planted: FAIL, the missing pointer was not reported"; exit 1; }
	@echo "check-crossings-planted: routed figures with logic before the first stage of level_sync"
	python3 -c 'import json, sys; records = json.load(open(sys.argv[1])); \
	  [r.update(source_type="TRELLIS_COMB") for r in records if r["instance"] == "level_sync"]; \
	  json.dump(records, open(sys.argv[2], "w"))' $(CASE_BUILD)/route0.json $(CASE_BUILD)/route-logic.json
	@if scripts/crossings/routed_crossings.py --route $(CASE_BUILD)/route-logic.json --sdf $(CASE_BUILD)/case0.sdf $(CASE_HELD) \
	  > $(CASE_BUILD)/routed-logic.log; then echo "check-crossings-planted: FAIL, logic before a first stage passed"; exit 1; fi
	@grep "level_sync: .* reaches the first stage through logic" $(CASE_BUILD)/routed-logic.log \
	  || { cat $(CASE_BUILD)/routed-logic.log; echo "check-crossings-planted: FAIL, the logic was not reported"; exit 1; }
	@echo "check-crossings-planted: routed figures with logic after the first stage of fifo.rside_reset left unfollowed"
	python3 -c 'import json, sys; records = json.load(open(sys.argv[1])); \
	  [r.update(logic_beyond=[s["path"][0]["cell"] for s in r["stages"]][:1]) for r in records if r["instance"] == "fifo.rside_reset"]; \
	  json.dump(records, open(sys.argv[2], "w"))' $(CASE_BUILD)/route0.json $(CASE_BUILD)/route-deep.json
	@if scripts/crossings/routed_crossings.py --route $(CASE_BUILD)/route-deep.json --sdf $(CASE_BUILD)/case0.sdf $(CASE_HELD) \
	  > $(CASE_BUILD)/routed-deep.log; then echo "check-crossings-planted: FAIL, unfollowed logic after a first stage passed"; exit 1; fi
	@grep "fifo.rside_reset: .* drives logic deeper than the post-route script follows" $(CASE_BUILD)/routed-deep.log \
	  || { cat $(CASE_BUILD)/routed-deep.log; echo "check-crossings-planted: FAIL, the unfollowed logic was not reported"; exit 1; }
	@echo "check-crossings-planted: routed check without its SDF"
	@if $(CASE_ROUTED) --sdf $(CASE_BUILD)/missing.sdf > $(CASE_BUILD)/routed-missing.log; then \
	  echo "check-crossings-planted: FAIL, the check passed without an SDF"; exit 1; fi
	@grep "cannot read" $(CASE_BUILD)/routed-missing.log
	@echo "check-crossings-planted: routed check without the timing database"
	@if $(CASE_ROUTED) --sdf $(CASE_BUILD)/case0.sdf --trellis-db $(CASE_BUILD)/missing-db > $(CASE_BUILD)/routed-no-db.log; then \
	  echo "check-crossings-planted: FAIL, the check passed without the timing database"; exit 1; fi
	@grep "cannot read the LUT RAM write delay" $(CASE_BUILD)/routed-no-db.log
	@echo "check-crossings-planted: PASS, every planted fault was caught"

# Four-state run of the ASIC build

fourstate:
	@tb/fourstate/run_fourstate.sh $(REL_BUILD)/fourstate $(RTL_ASIC) tb/fourstate/tb_fourstate.sv

# Line coverage of the RTL by the core bench, the top-level testbench and the unit testbenches

COV_BUILD := $(REL_BUILD)/coverage
COV_BAR   := 90
COV_FLAGS := --binary --timing -O2 -j 8 --coverage-line -Wno-fatal -Wno-lint -Wno-style \
             -CFLAGS "-std=c++17 -O1 -DVL_USER_FATAL -I$(CURDIR)/model/include" -LDFLAGS "$(abspath $(MODEL_BUILD)/libyav1.a)"

# A failing run ends in $$fatal, which exits before Verilator writes its
# coverage. The coverage builds replace Verilator's fatal handler, through its
# VL_USER_FATAL hook, with one that writes the coverage first.
define COV_FATAL_SOURCE
#include <cstdio>
#include <cstdlib>
#include "verilated.h"
#include "verilated_cov.h"

void vl_fatal(const char* filename, int linenum, const char* hier, const char* message) {
  (void)hier;
  VerilatedContext* context = Verilated::threadContextp();
  context->gotError(true);
  context->gotFinish(true);
  std::fprintf(stderr, "%%Error: %s:%d: %s\n", filename, linenum, message);
  context->coveragep()->write(context->coverageFilename());
  Verilated::runFlushCallbacks();
  Verilated::runExitCallbacks();
  std::exit(1);
}
endef

# Make expands $(file) before the recipe runs, so the folder must exist first.
$(COV_BUILD)/.dir:
	@mkdir -p $(@D) && touch $@

$(COV_BUILD)/coverage_fatal.cpp: mk/release.mk | $(COV_BUILD)/.dir
	$(file >$@,$(COV_FATAL_SOURCE))

$(COV_BUILD)/core.sha: FORCE
	@scripts/stamp.sh $@ $(CORE_RTL) rtl/wrap/asic/yav1_ram_1r1w.sv rtl/wrap/asic/yav1_clock_gate.sv \
	  tb/equiv/tb_core.sv $(CORE_CPP) mk/release.mk $(MODEL_BUILD)/libyav1.a

$(COV_BUILD)/top.sha: FORCE
	@scripts/stamp.sh $@ $(TB_SOURCES) $(TB_CPP) mk/release.mk $(MODEL_BUILD)/libyav1.a

$(COV_BUILD)/core/Vtb_core: $(COV_BUILD)/core.sha $(COV_BUILD)/coverage_fatal.cpp $(MODEL_BUILD)/libyav1.a
	@echo "coverage: verilating the core bench with line coverage"
	@rm -f $@
	@mkdir -p $(dir $@)
	verilator $(COV_FLAGS) --top-module tb_core -Mdir $(dir $@) \
	  $(CORE_RTL) rtl/wrap/asic/yav1_ram_1r1w.sv rtl/wrap/asic/yav1_clock_gate.sv tb/equiv/tb_core.sv $(CORE_CPP) \
	  $(abspath $(COV_BUILD))/coverage_fatal.cpp > $(dir $@)verilator.log 2>&1 || { tail -30 $(dir $@)verilator.log; exit 1; }

$(COV_BUILD)/top/Vtb_top: $(COV_BUILD)/top.sha $(COV_BUILD)/coverage_fatal.cpp $(MODEL_BUILD)/libyav1.a
	@echo "coverage: verilating the top-level testbench with line coverage"
	@rm -f $@
	@mkdir -p $(dir $@)
	verilator $(COV_FLAGS) --top-module tb_top -Mdir $(dir $@) -GCAPTURE_EDGE=2 $(TB_SOURCES) $(TB_CPP) \
	  $(abspath $(COV_BUILD))/coverage_fatal.cpp \
	  > $(dir $@)verilator.log 2>&1 || { tail -30 $(dir $@)verilator.log; exit 1; }

# Unit testbenches, with the options of their own test targets

COV_UNITS := estimator front packer fetch fetch-small trace lane obmc

COV_TOP_estimator = tb_estimator_top
COV_SRC_estimator = $(EST_PKG) $(EST_RTL) $(EST_VLT) $(EST_TB) $(EST_MODEL)
COV_CMD_estimator = $(EST_VERILATOR) --top-module tb_estimator_top $(EST_VLT) $(EST_PKG) $(EST_RTL) \
  tb/unit/estimator/tb_estimator_top.sv $(CURDIR)/tb/unit/estimator/tb_estimator.cpp \
  $(CURDIR)/model/src/arith.cpp $(CURDIR)/model/src/tables.cpp
COV_ARGS_estimator = $(EST_CASES) $(EST_SEED)

COV_TOP_front = yav1_front
COV_SRC_front = $(FRONT_PKG) $(FRONT_ASIC_RAM) $(FRONT_VLT) $(FRONT_RTL) $(FRONT_TB_SRC)
COV_CMD_front = $(FRONT_VERILATOR) --top-module yav1_front $(FRONT_VLT) $(FRONT_PKG) $(FRONT_ASIC_RAM) $(FRONT_RTL) \
  $(CURDIR)/tb/unit/front/tb_front.cpp $(addprefix $(CURDIR)/,$(filter %.cpp,$(FRONT_MODEL_SRC)))

COV_TOP_packer = yav1_packer
COV_SRC_packer = $(FRONT_PKG) $(FRONT_ASIC_RAM) $(FRONT_VLT) $(PACKER_RTL) $(PACKER_TB_SRC)
COV_CMD_packer = $(FRONT_VERILATOR) --top-module yav1_packer -GLANE=1 $(FRONT_VLT) $(FRONT_PKG) $(FRONT_ASIC_RAM) \
  $(PACKER_RTL) $(CURDIR)/tb/unit/packer/tb_packer.cpp

COV_TOP_fetch = yav1_fetch
COV_SRC_fetch = $(FETCH_PKG) $(FETCH_ASIC_RAM) $(FETCH_VLT) $(FETCH_RTL) $(FETCH_TB_SRC)
COV_CMD_fetch = $(FETCH_VERILATOR) --top-module yav1_fetch $(FETCH_VLT) $(FETCH_PKG) $(FETCH_ASIC_RAM) $(FETCH_RTL) \
  $(CURDIR)/$(FETCH_TB_SRC)
COV_ARGS_fetch = $(FETCH_SEED)

COV_TOP_fetch-small  = yav1_fetch
COV_SRC_fetch-small  = $(COV_SRC_fetch)
COV_CMD_fetch-small  = $(COV_CMD_fetch) -GCACHE_TILES=768 -GLOOKAHEAD=64
COV_ARGS_fetch-small = $(FETCH_SEED)

COV_TOP_trace  = yav1_trace
COV_SRC_trace  = $(TRACE_ASIC_RAM) $(TRACE_RTL) $(TRACE_TB_SRC) $(TRACE_TB_INC)
COV_CMD_trace  = $(TRACE_VERILATOR) -CFLAGS "-std=c++17 -O1 -I$(abspath $(TRACE_TB_INCDIR))" --top-module yav1_trace \
  $(TRACE_ASIC_RAM) $(TRACE_RTL) $(abspath $(TRACE_TB_SRC))
COV_ARGS_trace = +seed=$(TRACE_SEED)

COV_TOP_lane  = yav1_lane
COV_SRC_lane  = $(LANE_STAMP_tb10)
COV_CMD_lane  = $(LANE_VERILATOR) -CFLAGS "-std=c++17 -O1 -DSAMPLE_W=10 -I$(CURDIR)/model/include" --top-module yav1_lane \
  $(LANE_VLT) $(LANE_PKG) $(LANE_ASIC_RAM) $(LANE_RTL) $(CURDIR)/tb/unit/lane/tb_lane.cpp $(addprefix $(CURDIR)/,$(LANE_MODEL_SRC))
COV_ARGS_lane = +seed=$(LANE_SEED)

COV_TOP_obmc  = yav1_obmc
COV_SRC_obmc  = $(OBMC_PKG) $(OBMC_ASIC_RAM) $(OBMC_VLT) $(OBMC_RTL) $(OBMC_TB_SRC) $(OBMC_MODEL_SRC) $(OBMC_MODEL_INC)
COV_CMD_obmc  = $(OBMC_VERILATOR) -CFLAGS "-std=c++17 -O1 -DSAMPLE_W=10 -I$(abspath model/include)" --top-module yav1_obmc \
  $(OBMC_VLT) $(OBMC_PKG) $(OBMC_ASIC_RAM) $(OBMC_RTL) $(abspath $(OBMC_TB_SRC)) $(abspath $(OBMC_MODEL_SRC))
COV_ARGS_obmc = +seed=$(OBMC_SEED)

# The unit testbenches never write coverage themselves. A module bound into the
# unit writes it from its destructor, while the model's counters still exist.
# Most benches build several models in turn on one context, so each write goes
# to a file of its own and then drops the points, which would otherwise point
# into a freed model. Its register is public only so that Verilator keeps the instance.
define COV_DUMP_SOURCE
module coverage_dump (input logic clk);
  /* verilator public_module */
  logic alive /* verilator public */;
  always_ff @(posedge clk) alive <= 1'b1;
`systemc_header
#include <string>
#include "verilated_cov.h"
`systemc_dtor
  static int written = 0;
  VerilatedCovContext* coverage = vlSymsp->_vm_contextp__->coveragep();
  coverage->write("coverage-" + std::to_string(written++) + ".dat");
  coverage->clear();
`verilog
endmodule
endef

$(COV_BUILD)/unit-%/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(COV_SRC_$*) mk/release.mk

$(COV_BUILD)/unit-%/obj/tb: $(COV_BUILD)/unit-%/inputs.sha
	@echo "coverage: verilating the $* unit testbench with line coverage"
	@rm -rf $(dir $@) && mkdir -p $(dir $@)
	$(file >$(COV_BUILD)/unit-$*/coverage_dump.sv,$(COV_DUMP_SOURCE))
	$(file >>$(COV_BUILD)/unit-$*/coverage_dump.sv,bind $(COV_TOP_$*) coverage_dump coverage_dump_instance (.clk);)
	$(COV_CMD_$*) --coverage-line -Wno-fatal -Mdir $(dir $@) -o tb $(abspath $(COV_BUILD))/unit-$*/coverage_dump.sv \
	  > $(COV_BUILD)/unit-$*/verilator.log 2>&1 || { tail -30 $(COV_BUILD)/unit-$*/verilator.log; exit 1; }

.PRECIOUS: $(COV_BUILD)/unit-%/inputs.sha $(COV_BUILD)/unit-%/obj/tb

# Runs go side by side. A failing run still counts its lines, and is listed.
# Lines of the run list carry no trailing blank, because xargs -L joins such a
# line to the next one, which loses a run.
coverage: $(COV_BUILD)/core/Vtb_core $(COV_BUILD)/top/Vtb_top $(foreach unit,$(COV_UNITS),$(COV_BUILD)/unit-$(unit)/obj/tb)
	@rm -rf $(COV_BUILD)/runs && mkdir -p $(COV_BUILD)/runs
	@for case in $(CORE_STREAMS); do echo "core $$case" | tr : " "; done > $(COV_BUILD)/runs/list
	@for scenario in $(TB_SCENARIOS); do echo "top $$scenario"; done >> $(COV_BUILD)/runs/list
	@$(foreach unit,$(COV_UNITS),echo "$(strip unit $(unit) $(COV_ARGS_$(unit)))" >> $(COV_BUILD)/runs/list;)
	@echo "coverage: $$(wc -l < $(COV_BUILD)/runs/list) runs, six at a time"
	@xargs -P 6 -L 1 sh -c ' \
	  dir=$(abspath $(COV_BUILD))/runs/$$0-$$1-$$2; [ $$0 = unit ] && dir=$(abspath $(COV_BUILD))/runs/$$0-$$1; \
	  mkdir -p $$dir; cd $$dir; \
	  if [ $$0 = core ]; then \
	    timeout 1800 $(abspath $(COV_BUILD))/core/Vtb_core +stream=$$1 +seed=$$2 +width=$$3 +height=$$4 \
	      +verilator+coverage+file+$$dir/coverage.dat > run.log 2>&1; \
	  elif [ $$0 = unit ]; then \
	    timeout 1800 $(abspath $(COV_BUILD))/unit-$$1/obj/tb $$2 $$3 > run.log 2>&1; \
	  else \
	    timeout 1800 $(abspath $(COV_BUILD))/top/Vtb_top +scenario=$$1 +seed=1 \
	      +verilator+coverage+file+$$dir/coverage.dat > run.log 2>&1; \
	  fi; \
	  status=$$?; echo "coverage: $$0 $$1 $$2 ended with status $$status"; echo $$status > status' < $(COV_BUILD)/runs/list
	@listed=$$(wc -l < $(COV_BUILD)/runs/list); ran=$$(ls -d $(COV_BUILD)/runs/*/ | wc -l); \
	  [ $$ran -eq $$listed ] || { echo "coverage: FAIL, $$ran run folders for $$listed listed runs"; exit 1; }
	@missing=0; for dir in $(COV_BUILD)/runs/*/; do \
	  [ -n "$$(find $$dir -name 'coverage*.dat' -size +0)" ] || { echo "coverage: FAIL, $$dir wrote no coverage"; missing=1; }; \
	  [ "$$(cat $$dir/status 2>/dev/null)" = 0 ] || echo "coverage: note, the run in $$dir failed its own check"; \
	done; test $$missing -eq 0
	verilator_coverage --write-info $(COV_BUILD)/merged.info $(COV_BUILD)/runs/*/coverage*.dat > $(COV_BUILD)/merge.log 2>&1 \
	  || { cat $(COV_BUILD)/merge.log; echo "coverage: FAIL, the merge failed"; exit 1; }
	@awk -v bar=$(COV_BAR) -v listed="$(RTL_ASIC)" ' \
	  BEGIN { n = split(listed, files, " "); for (i = 1; i <= n; i++) want[files[i]] = 1 } \
	  /^SF:/ { file = substr($$0, 4); sub("^$(CURDIR)/", "", file) } \
	  /^DA:/ { split(substr($$0, 4), field, ","); key = file SUBSEP field[1]; \
	           if (!(key in seen)) { seen[key] = 1; found[file]++ } \
	           if (field[2] > 0 && !(key in hit)) { hit[key] = 1; covered[file]++ } } \
	  END { \
	    for (f in want) if (f in found) { \
	      printf "coverage: %6.1f%%  %5d of %5d lines  %s\n", 100 * covered[f] / found[f], covered[f], found[f], f; \
	      total += found[f]; done += covered[f] } \
	    for (f in want) if (!(f in found)) { printf "coverage:      -   no coverage points  %s\n", f; absent++ } \
	    if (total == 0) { print "coverage: FAIL, no RTL line was measured"; exit 1 } \
	    printf "coverage: total %.1f%% of %d RTL lines, %d listed files without coverage points\n", 100 * done / total, total, absent; \
	    if (100 * done / total < bar) { printf "coverage: FAIL, below the %d%% release bar\n", bar; exit 1 } \
	    printf "coverage: PASS, at or above the %d%% release bar\n", bar }' $(COV_BUILD)/merged.info

# Release run from a clean build folder

RELEASE_RUN   := $(REL_BUILD)/run
RELEASE_SEEDS := 1 2 3 4

release-seeds:
	@for seed in $(RELEASE_SEEDS); do \
	  echo "release-seeds: starting seed $$seed"; \
	  $(MAKE) --no-print-directory pnr BUILD=$(BUILD) SEED=$$seed > $(BUILD)/pnr-seed$$seed.log 2>&1 & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=$$((failed + 1)); done; \
	echo "release-seeds: $$failed of $(words $(RELEASE_SEEDS)) seeds stopped with an error"; \
	$(MAKE) --no-print-directory release-timing BUILD=$(BUILD)

# Fmax per clock from each seed's final timing, and hold from its SDF. A
# failed route still leaves yav1.config behind, so a seed counts only when
# its log has no failing clock and its hold check passes. Whether the route
# finished is read from nextpnr's exit status, never from a make log, which
# echoes the recipe's own words.
release-timing:
	@met=0; committed=0; for seed in $(RELEASE_SEEDS); do \
	  log=$(BUILD)/pnr/seed$$seed/nextpnr.log; \
	  [ -s $$log ] || { echo "release-timing: seed $$seed has no log"; continue; }; \
	  route=$$(cat $(BUILD)/pnr/seed$$seed/route.status 2>/dev/null || true); \
	  if [ -z "$$route" ]; then \
	    echo "release-timing: seed $$seed has no route status"; \
	    setup="no result, route status missing"; \
	  elif [ "$$route" = 124 ]; then \
	    echo "release-timing: seed $$seed was stopped at the route limit, so its log holds placement estimates only"; \
	    setup="no result, route stopped at the time limit"; \
	  elif [ "$$route" != 0 ] && ! grep -q "Max frequency for clock.*FAIL" $$log; then \
	    echo "release-timing: seed $$seed route ended with status $$route"; \
	    setup="no result, nextpnr exit status $$route"; \
	  else \
	    grep "Max frequency for clock" $$log | tail -3 | sed "s/^[A-Za-z]*: /release-timing: seed $$seed /"; \
	    if grep -q "Max frequency for clock.*FAIL" <(grep "Max frequency for clock" $$log | tail -3); then setup=FAIL; \
	    elif [ -s $(BUILD)/pnr/seed$$seed/yav1.config ]; then setup=PASS; \
	    else setup="no result"; fi; \
	  fi; \
	  if $(MAKE) --no-print-directory hold BUILD=$(BUILD) SEED=$$seed > $(BUILD)/hold-seed$$seed.log 2>&1; then hold=PASS; \
	  else hold=FAIL; fi; \
	  grep -E "^hold: (summary|FAIL)" $(BUILD)/hold-seed$$seed.log | sed "s/^hold: /release-timing: seed $$seed hold /" || true; \
	  echo "release-timing: seed $$seed setup $$setup, hold $$hold"; \
	  if [ "$$setup" = PASS ] && [ $$hold = PASS ]; then \
	    met=$$((met + 1)); if [ $$seed = $(COMMITTED_SEED) ]; then committed=1; fi; \
	  fi; \
	done; \
	[ $$committed -eq 1 ] || { echo "release-timing: FAIL, the committed seed $(COMMITTED_SEED) did not meet setup and hold"; exit 1; }; \
	test $$met -ge 2 || { echo "release-timing: FAIL, no other seed met setup and hold"; exit 1; }; \
	echo "release-timing: PASS, $$met of $(words $(RELEASE_SEEDS)) seeds met setup and hold"

empty :=
space := $(empty) $(empty)
comma := ,

# Checks of a phase run side by side; phases run in order. The replay checks
# use the core bench that golden-full builds, so they come a phase later.
RELEASE_FIRST := model-build synth
RELEASE_MAIN  := release-seeds check-pins rates coverage fourstate netlist-smoke netlist-top sim-seeds sim-fpga-both golden-full release-benches
RELEASE_LATE  += check-crossings io-figures-check release-pack netlist-top-planted
RELEASE_JOBS  ?= 8

# Benches that several later checks use are built once, beside golden-full,
# which builds the ASIC-wrapper core bench, so that no two
# checks of one phase build the same binary. Checks listed in RELEASE_SOLO
# share their run folders, so each runs in a phase of its own.
release-benches: $(BUILD)/tb_core/fpga/Vtb_core $(BUILD)/replay/top/Vtb_top
	@echo "release-benches: the FPGA-wrapper core bench and the replay top-level bench are built"

# Pack the committed seed's image without routing it again. A seed that
# missed timing keeps only its unaccepted image, which is packed to show that
# it packs, and the check still fails.
release-pack:
	@image=$(BUILD)/pnr/seed$(COMMITTED_SEED)/yav1.config; accepted=1; \
	if [ ! -s $$image ]; then image=$$image.tmp; accepted=0; fi; \
	test -s $$image || { echo "release-pack: FAIL, seed $(COMMITTED_SEED) left no routed image"; exit 1; }; \
	ecppack --compress $$image $(BUILD)/pnr/seed$(COMMITTED_SEED)/yav1.bit || { echo "release-pack: FAIL, ecppack"; exit 1; }; \
	echo "release-pack: packed $$(stat -c %s $(BUILD)/pnr/seed$(COMMITTED_SEED)/yav1.bit) bytes from $$image"; \
	if [ $$accepted -eq 1 ]; then echo "release-pack: PASS"; \
	else echo "release-pack: FAIL, the image of seed $(COMMITTED_SEED) packs but missed timing"; exit 1; fi

release:
	@echo "release: clean build folder $(RELEASE_RUN), commit $$(git rev-parse --short HEAD)"
	rm -rf $(RELEASE_RUN) && mkdir -p $(RELEASE_RUN)
	@git status --porcelain | grep -q . && echo "release: note, the checkout has uncommitted changes" || true
	@status=0; scripts/run_checks.sh $(abspath $(RELEASE_RUN)) $(RELEASE_JOBS) $(subst $(space),$(comma),$(RELEASE_FIRST)) \
	  $(subst $(space),$(comma),$(strip $(RELEASE_MAIN))) $(subst $(space),$(comma),$(strip $(RELEASE_LATE))) \
	  $(RELEASE_SOLO) || status=1; \
	scripts/release_summary.py $(abspath $(RELEASE_RUN)) $(RELEASE_FIRST) $(RELEASE_MAIN) $(RELEASE_LATE) $(RELEASE_SOLO) || status=1; \
	if [ $$status -eq 0 ]; then echo "release: PASS"; else echo "release: FAIL"; fi; \
	exit $$status
