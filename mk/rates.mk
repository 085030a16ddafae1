# FPGA top in the top-level testbench, and frame rates through the real channels

FPGA_TB_BUILD   = $(BUILD)/tb_fpga
YOSYS_ECP5      = $(shell yosys-config --datdir 2>/dev/null)/ecp5
FPGA_TB_MODELS  = tb/models/ehxplll_model.sv tb/models/ecp5_io_model.sv tb/models/sdram_model.sv \
                  tb/models/usb_fifo_model.sv
FPGA_TB_SOURCES = $(RTL_FPGA) rtl/fpga/yav1_fpga_top.sv $(FPGA_TB_MODELS) tb/top/tb_top.sv
FPGA_TB_CPP     = tb/top/host_program.cpp
FPGA_TB_DEPS    = $(FPGA_TB_SOURCES) $(FPGA_TB_CPP) tb/top/tb_rates.svh tb/top/rates_scenario.h \
                  tb/top/tb_board.svh tb/top/board_scenario.h tb/top/collision_scenario.h

# The I/O registers come from the Yosys simulation model where it is installed.
# Its pad buffers go through a cell that Verilator cannot build, so the
# testbench models IB, OB, BB and ODDRX1F itself.
FPGA_TB_CELLS   = $(YOSYS_ECP5)/common_sim.vh $(YOSYS_ECP5)/cells_ff.vh

FPGA_TB_VERILATOR = verilator --binary --timing -O2 -j 3 --top-module tb_top -DFPGA_TOP \
  -Itb/top -I$(YOSYS_ECP5) --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -CFLAGS "-std=c++17 -O1 -I$(CURDIR)/model/include" -LDFLAGS "$(abspath $(MODEL_BUILD)/libyav1.a)"

# A run of small-mixed took 38.5 s with one thread and 69.8 s with two, so
# the long runs go side by side with one thread each.
RATES_THREADS ?= 1

.PHONY: sim-fpga sim-fpga-build rates rates-planted

$(FPGA_TB_BUILD)/%/inputs.sha: FORCE
	@test -f $(YOSYS_ECP5)/cells_ff.vh || { echo "sim-fpga: no Yosys ECP5 simulation model under '$(YOSYS_ECP5)'"; exit 1; }
	@scripts/stamp.sh $@ $(FPGA_TB_DEPS) $(FPGA_TB_CELLS) mk/rates.mk $(MODEL_BUILD)/libyav1.a

# one build for the scenarios, one with Verilator threads for the long runs
$(FPGA_TB_BUILD)/scenarios/Vtb_top: $(FPGA_TB_BUILD)/scenarios/inputs.sha $(MODEL_BUILD)/libyav1.a
	@echo "sim-fpga: verilating the testbench around the FPGA top"
	@rm -f $@
	$(FPGA_TB_VERILATOR) -Mdir $(dir $@) $(FPGA_TB_SOURCES) $(FPGA_TB_CELLS) $(FPGA_TB_CPP) \
	  > $(dir $@)verilator.log 2>&1 || { tail -30 $(dir $@)verilator.log; exit 1; }

$(FPGA_TB_BUILD)/threads%/Vtb_top: $(FPGA_TB_BUILD)/threads%/inputs.sha $(MODEL_BUILD)/libyav1.a
	@echo "rates: verilating the testbench around the FPGA top with $* threads"
	@rm -f $@
	$(FPGA_TB_VERILATOR) --threads $* -Mdir $(dir $@) $(FPGA_TB_SOURCES) $(FPGA_TB_CELLS) $(FPGA_TB_CPP) \
	  > $(dir $@)verilator.log 2>&1 || { tail -30 $(dir $@)verilator.log; exit 1; }

sim-fpga-build: $(FPGA_TB_BUILD)/scenarios/Vtb_top

# the scenarios of make sim, three at a time, with the board oscillator slow
# (OSC=slow) or fast (OSC=fast) by OSC_PPM, beyond a crystal's usual tolerance
OSC ?= slow
OSC_PPM ?= 100
FPGA_RUNS = $(FPGA_TB_BUILD)/runs-$(OSC)

sim-fpga: $(FPGA_TB_BUILD)/scenarios/Vtb_top
	@case "$(OSC)" in slow|fast) ;; *) echo "sim-fpga: FAIL, OSC must be slow or fast, not '$(OSC)'"; exit 1;; esac
	@rm -rf $(FPGA_RUNS) && mkdir -p $(FPGA_RUNS)
	@echo "sim-fpga: $(words $(TB_SCENARIOS)) scenarios on the FPGA build, seed $(SEED), oscillator $(OSC)"
	@printf "%s\n" $(TB_SCENARIOS) | xargs -P 3 -I{} sh -c ' \
	  if timeout 900 $(abspath $<) +scenario={} +seed=$(SEED) +osc_ppm=$(if $(filter fast,$(OSC)),-)$(OSC_PPM) +rundir=$(abspath $(FPGA_RUNS))/{} > $(FPGA_RUNS)/{}.log 2>&1 \
	     && grep -q "tb: PASS {}" $(FPGA_RUNS)/{}.log; then \
	    echo "sim-fpga: tb_{} PASS"; echo PASS > $(FPGA_RUNS)/{}.result; \
	  else \
	    echo "sim-fpga: tb_{} FAIL"; grep -E "FAIL|Error" $(FPGA_RUNS)/{}.log | head -3 | sed "s/^/    /"; \
	    echo FAIL > $(FPGA_RUNS)/{}.result; \
	  fi'
	@offset=$$(grep -l "oscillator offset $(if $(filter fast,$(OSC)),-)$(OSC_PPM) ppm" $(FPGA_RUNS)/*.log | wc -l); \
	  [ $$offset -eq $(words $(TB_SCENARIOS)) ] || { echo "sim-fpga: FAIL, $$offset of $(words $(TB_SCENARIOS)) runs had the oscillator offset"; exit 1; }
	@passed=0; failed=0; \
	for scenario in $(TB_SCENARIOS); do \
	  if [ "$$(cat $(FPGA_RUNS)/$$scenario.result 2>/dev/null)" = PASS ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "sim-fpga: $$passed passed, $$failed failed, oscillator $(OSC)"; test $$failed -eq 0 -a $$passed -eq $(words $(TB_SCENARIOS))

# the release runs the FPGA top with both oscillators
sim-fpga-both:
	$(MAKE) --no-print-directory sim-fpga OSC=slow
	$(MAKE) --no-print-directory sim-fpga OSC=fast

# Whole 1080p streams through the FPGA top, with the host at its requirement:
# 300 MB/s for both directions together, paused 100 us in every millisecond.
# The armed runs repeat two streams with the replay capture on, and are
# reported beside the target, not in it.
RATES_BUILD          = $(BUILD)/rates
RATES_STREAMS       ?= adversarial half-reference worst-case worst-clamped worst-inside all-warp all-obmc narrow-tile \
                       mixed-reference bound-reference \
                       worst-case-12bit mixed-reference-12bit
RATES_LIMITS        ?= adversarial half-reference
RATES_ARMED         ?= worst-inside mixed-reference
RATES_FRAMES        ?= 3
RATES_HOST_MBPS     ?= 300
RATES_PAUSE_US      ?= 100
RATES_PAUSE_EVERY_US ?= 1000
RATES_JOBS          ?= 6
RATES_TIMEOUT       ?= 14400
RATES_RUNS           = $(RATES_STREAMS) $(addsuffix -armed,$(RATES_ARMED))

rates: $(FPGA_TB_BUILD)/threads$(RATES_THREADS)/Vtb_top $(MODEL_BUILD)/yav1_stats
	@rm -rf $(RATES_BUILD) && mkdir -p $(RATES_BUILD)
	@echo "rates: $(RATES_FRAMES) frames of each of $(RATES_STREAMS), armed $(RATES_ARMED), $(RATES_JOBS) runs at a time, $(RATES_THREADS) threads each"
	@echo "rates: host link $(RATES_HOST_MBPS) MB/s in both directions, paused $(RATES_PAUSE_US) us in every $(RATES_PAUSE_EVERY_US) us"
	@printf "%s\n" $(RATES_RUNS) | xargs -P $(RATES_JOBS) -I{} sh -c ' \
	  run={}; stream=$${run%-armed}; capture=; [ "$$stream" != "$$run" ] && capture=/capture; \
	  dir=$(abspath $(RATES_BUILD))/$$run; mkdir -p $$dir; start=$$(date +%s); \
	  echo "rates: $$run started at $$(date -u +%H:%M:%S)"; \
	  timeout 1800 $(abspath $(MODEL_BUILD)/yav1_stats) --stream $$stream > $$dir/model.txt 2>&1 || echo "rates: $$run model statistics failed"; \
	  timeout $(RATES_TIMEOUT) stdbuf -oL $(abspath $<) +scenario=rates/$$stream/$(RATES_FRAMES)$$capture \
	    +seed=1 +timeout_ns=$$(( $(RATES_FRAMES) * 1000000000 + 500000000 )) +host_link_mbps=$(RATES_HOST_MBPS) \
	    +host_pause_us=$(RATES_PAUSE_US) +host_pause_period_us=$(RATES_PAUSE_EVERY_US) > $$dir/run.log 2>&1; \
	  echo $$? > $$dir/status; echo $$(( $$(date +%s) - start )) > $$dir/wall; \
	  echo "rates: $$run ended with status $$(cat $$dir/status) after $$(cat $$dir/wall) s"; \
	  grep -E "^host: rates frame|FAIL" $$dir/run.log | head -8 | sed "s/^/    /"'
	scripts/rates_table.py --build $(RATES_BUILD) --frames $(RATES_FRAMES) --limits "$(RATES_LIMITS)" \
	  --armed "$(RATES_ARMED)" \
	  --host "$(RATES_HOST_MBPS) MB/s for both directions together, $(RATES_PAUSE_US) us paused in every $(RATES_PAUSE_EVERY_US) us" \
	  $(RATES_STREAMS)

.PRECIOUS: $(FPGA_TB_BUILD)/%/inputs.sha

# The table must fail on a run that crashed, timed out, lost a line or
# printed one that it cannot read. tests/cases/rates holds two frames of a
# target, a limit and an armed run in the shape of a real run's folders.
RATES_PLANT_BUILD = $(BUILD)/rates-planted
RATES_PLANT_ARGS  = --frames 2 --limits adversarial --armed worst-inside --host planted worst-case adversarial

define RATES_PLANT
	@echo "rates-planted: $(1)"
	@rm -rf $(RATES_PLANT_BUILD)/$(1) && mkdir -p $(RATES_PLANT_BUILD) && cp -r tests/cases/rates $(RATES_PLANT_BUILD)/$(1)
	@cd $(RATES_PLANT_BUILD)/$(1) && $(2)
	@if scripts/rates_table.py --build $(RATES_PLANT_BUILD)/$(1) $(RATES_PLANT_ARGS) > $(RATES_PLANT_BUILD)/$(1).log 2>&1; then \
	  cat $(RATES_PLANT_BUILD)/$(1).log; echo "rates-planted: FAIL, the table passed $(1)"; exit 1; fi
	@grep -h -m 2 -E $(3) $(RATES_PLANT_BUILD)/$(1).log | sed "s/^/    /" \
	  || { cat $(RATES_PLANT_BUILD)/$(1).log; echo "rates-planted: FAIL, the table failed $(1) for another reason"; exit 1; }
endef

rates-planted:
	@echo "rates-planted: clean case"
	@rm -rf $(RATES_PLANT_BUILD)/clean && mkdir -p $(RATES_PLANT_BUILD) && cp -r tests/cases/rates $(RATES_PLANT_BUILD)/clean
	@scripts/rates_table.py --build $(RATES_PLANT_BUILD)/clean $(RATES_PLANT_ARGS) > $(RATES_PLANT_BUILD)/clean.log 2>&1 \
	  || { cat $(RATES_PLANT_BUILD)/clean.log; echo "rates-planted: FAIL, the clean case failed"; exit 1; }
	@grep -q "^rates: 3 of 3 runs passed$$" $(RATES_PLANT_BUILD)/clean.log \
	  || { cat $(RATES_PLANT_BUILD)/clean.log; echo "rates-planted: FAIL, the clean case did not pass every run"; exit 1; }
	$(call RATES_PLANT,crash,echo 139 > worst-case/status && sed -i "/tb: PASS/d" worst-case/run.log,"problem: run ended with status 139")
	$(call RATES_PLANT,timeout,echo 124 > adversarial/status && sed -i "/rates frame 1/d; /tb: PASS/d" adversarial/run.log,"problem: run ended with status 124")
	$(call RATES_PLANT,lost-line,sed -i "/host: rates frame 1/d" worst-case/run.log,"problem: frame 1: figures missing")
	$(call RATES_PLANT,unparsed-line,sed -i "s/port beats/port words/" worst-case/run.log,"problem: unparsed line")
	$(call RATES_PLANT,repeated-frame,sed -i "s/tb: rates frame 1/tb: rates frame 0/" adversarial/run.log,"problem: frame 0: a second probe line")
	$(call RATES_PLANT,differs,sed -i "/host: rates frame 0/s/matches the model/differs from the model/" worst-case/run.log,"problem: frame 0 differs from the model")
	$(call RATES_PLANT,no-model,: > worst-case/model.txt,"problem: model statistics missing")
	$(call RATES_PLANT,no-capture,sed -i "s/ [0-9]* capture words/ 0 capture words/" worst-inside-armed/run.log,"armed but sent no words")
	$(call RATES_PLANT,no-run,rm -r adversarial,"no run.log")
	$(call RATES_PLANT,slow-clock,sed -i "s/time 63800000000 ps/time 64800000000 ps/" worst-case/run.log,"problem: frame 0: core clock")
	@echo "rates-planted: PASS, the clean case passed and 10 planted cases failed"
