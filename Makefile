# yangtze-av1 prototype build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD ?= build
SEED ?= 1

# The committed seed is the one whose image ships. It is set before a
# release's routes are run and is not moved for their result. Place and route,
# hold and the I/O figures take SEED when it is given on the command line and
# the committed seed otherwise, so that the testbench seed stays 1.
COMMITTED_SEED ?= 1
PNR_SEED := $(if $(filter command line,$(origin SEED)),$(SEED),$(COMMITTED_SEED))
export TMPDIR ?= /tmp

# source lists, package first
RTL_PKG    := rtl/common/yav1_pkg.sv $(filter-out rtl/common/yav1_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv rtl/core/*/*_pkg.sv)))
RTL_COMMON := $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/common/*.sv)))
RTL_CORE   := $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/core/*.sv rtl/core/*/*.sv)))
RTL_SIDE   := $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/host/*.sv rtl/ctrl/*.sv rtl/sdram/*.sv))) rtl/yav1_subsystem.sv
WRAP_ASIC  := $(sort $(wildcard rtl/wrap/asic/*.sv))
WRAP_FPGA  := $(sort $(wildcard rtl/wrap/fpga/*.sv))
RTL_ASIC   := $(RTL_PKG) $(RTL_COMMON) $(WRAP_ASIC) $(RTL_CORE) $(RTL_SIDE)
RTL_FPGA   := $(RTL_PKG) $(RTL_COMMON) $(WRAP_FPGA) $(RTL_CORE) $(RTL_SIDE)
LPF        := constraints/yav1.lpf

.PHONY: all test lint synth check-pins check-pins-planted pnr pnr-diag pack pack-ci ooc model mutants release clean
all: test

include $(sort $(wildcard mk/*.mk))

# the README's test command, run by CI: phases in order, checks of a phase side by side.
# Checks that build the same binary go in different phases, to avoid building it twice at once.
# replay-test records with both core benches, which the two phases before it build.
# release-timing-planted routes the hold test design that hold-planted makes.
CHECK_PHASES := model-build \
  lint,synth,core-rate-target-planted,model-test,model-plant,lane-test,estimator-test,fetch-test,front-test,obmc-test,trace-test,sdram-test,host-test,core-sim,sim,tb_capture_edge,capture-test \
  check-pins,check-pins-planted,doc-pins-check,doc-pins-planted,tb_wrapper_equivalence,golden,core-reads,pack-ci,mutants,hold-planted,rates-planted \
  check-crossings-planted,check-resets-planted,release-timing-planted,replay-test,replay-top-capture
CHECK_JOBS ?= 8

test:
	scripts/run_checks.sh $(abspath $(BUILD)) $(CHECK_JOBS) $(CHECK_PHASES)

# Per-unit timing out of context. The image builds the lanes and blenders at
# 12 bits, and the 10-bit runs stay for the growth figures.
ooc: lane-ooc lane-ooc12 estimator-ooc fetch-ooc front-ooc obmc-ooc obmc-ooc12 trace-ooc capture-ooc sdram-ooc host-ooc

# protocol models, outside CI
model: protocol

# lint of the ASIC build with Verilator
lint:
	@echo "lint: verilator on $(words $(RTL_ASIC)) files"
	verilator --lint-only -Wall -Wno-MULTITOP --top-module yav1_subsystem $(RTL_ASIC)
	@echo "lint: PASS"

# synthesis of the FPGA image
$(BUILD)/synth/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(RTL_FPGA) rtl/fpga/yav1_fpga_top.sv flow/synth.tcl Makefile

$(BUILD)/synth/yav1.json: $(BUILD)/synth/inputs.sha
	@echo "synth: yosys synth_ecp5"
	mkdir -p $(BUILD)/synth
	RTL_FILES="$(RTL_FPGA)" OUT=$@ yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl
	scripts/report_synth.py $(BUILD)/synth/yosys.log

synth: $(BUILD)/synth/yav1.json

check-pins: $(BUILD)/synth/yav1.json
	scripts/check_pins.py --lpf $(LPF) --netlist $(BUILD)/synth/yav1.json

# the pin check must fail on a constraint file with a port moved to the wrong side
check-pins-planted: $(BUILD)/synth/yav1.json
	sed 's/SITE "\([A-Z0-9]*\)";  # bank 6/SITE "B11";  # bank 6/' $(LPF) > $(BUILD)/synth/planted.lpf
	if scripts/check_pins.py --lpf $(BUILD)/synth/planted.lpf --netlist $<; then \
	  echo "check-pins-planted: FAIL, a planted pin error passed"; exit 1; \
	else echo "check-pins-planted: PASS, the planted error was caught"; fi

# place and route, release settings: timing must be met. The same run writes
# the SDF and the routed design for the hold check and the routed crossing figures.
# Stop a route that has not converged by the limit, which is well above the
# longest finished route of a release netlist (seed 1 of d74281c, about 164
# minutes with placement). route.status keeps nextpnr's exit status, 124 when
# the limit stopped it.
PNR_TIMEOUT ?= 240m

$(BUILD)/pnr/seed$(PNR_SEED)/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(BUILD)/synth/yav1.json $(LPF) flow/crossings_route.py

$(BUILD)/pnr/seed$(PNR_SEED)/yav1.config: $(BUILD)/pnr/seed$(PNR_SEED)/inputs.sha $(BUILD)/synth/yav1.json
	mkdir -p $(dir $@)
	@echo "pnr: nextpnr-ecp5 seed $(PNR_SEED)"
	rm -f $@ $(dir $@)yav1.sdf $(dir $@)route.json $(dir $@)routed.json $(dir $@)route.status
	status=0; CROSSINGS_OUT=$(dir $@)route.json timeout $(PNR_TIMEOUT) nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(BUILD)/synth/yav1.json \
	  --lpf $(LPF) --placer static --seed $(PNR_SEED) --textcfg $(dir $@)yav1.config.tmp --report $(dir $@)report.json \
	  --detailed-timing-report --sdf $(dir $@)yav1.sdf --write $(dir $@)routed.json --post-route flow/crossings_route.py \
	  --log $(dir $@)nextpnr.log $(PNR_FLAGS) > $(dir $@)nextpnr.out 2>&1 || status=$$?; \
	echo $$status > $(dir $@)route.status; \
	if [ $$status -ne 0 ]; then grep -E "Max frequency|ERROR" $(dir $@)nextpnr.log | tail -4 || true; \
	  if [ $$status -eq 124 ]; then echo "pnr: FAIL, seed $(PNR_SEED) stopped at the $(PNR_TIMEOUT) limit"; \
	  else echo "pnr: FAIL, seed $(PNR_SEED), nextpnr exit status $$status"; fi; exit 1; fi
	scripts/report_pnr.py $(dir $@)nextpnr.log $(dir $@)report.json
	mv $(dir $@)yav1.config.tmp $@

.PRECIOUS: $(BUILD)/pnr/seed%/inputs.sha

pnr: $(BUILD)/pnr/seed$(PNR_SEED)/yav1.config

# diagnostic place and route that keeps going when timing fails
pnr-diag:
	$(MAKE) pnr BUILD=$(BUILD) SEED=$(PNR_SEED) PNR_FLAGS=--timing-allow-fail \
	  $(BUILD)/pnr/seed$(PNR_SEED)/yav1.config

pack: $(BUILD)/pnr/seed$(PNR_SEED)/yav1.config
	ecppack --compress $< $(BUILD)/pnr/seed$(PNR_SEED)/yav1.bit
	@echo "pack: $(BUILD)/pnr/seed$(PNR_SEED)/yav1.bit"

# CI packs the synthesized image for the device and checks its resources and
# pins. Place, route and the bitstream are release runs.
pack-ci: $(BUILD)/synth/yav1.json
	mkdir -p $(BUILD)/pack-ci
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $< --lpf $(LPF) --pack-only \
	  --log $(BUILD)/pack-ci/nextpnr.log > $(BUILD)/pack-ci/nextpnr.out 2>&1 \
	  || { grep ERROR $(BUILD)/pack-ci/nextpnr.log | head -3; echo "pack-ci: FAIL, nextpnr could not pack the image"; exit 1; }
	scripts/check_pack.py $(BUILD)/pack-ci/nextpnr.log
	@sed 's|DP16KD: *\([0-9]*\)/ *\([0-9]*\)|DP16KD:  999/\2|' $(BUILD)/pack-ci/nextpnr.log > $(BUILD)/pack-ci/planted.log
	@if scripts/check_pack.py $(BUILD)/pack-ci/planted.log > $(BUILD)/pack-ci/planted.out; then \
	  echo "pack-ci: FAIL, a planted overuse passed"; exit 1; \
	else echo "pack-ci: PASS, and a planted overuse is caught"; fi

# planted faults, each must be caught by its check
mutants: $(BUILD)/synth/yav1.json
	scripts/mutate.py run --build $(BUILD) --netlist $(BUILD)/synth/yav1.json

clean:
	rm -rf $(BUILD)/*

FORCE:
