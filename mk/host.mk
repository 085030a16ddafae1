# Host bridge and control domain

HOST_BUILD := $(if $(BUILD),$(BUILD),build)/host

HOST_LIB := rtl/common/yav1_sync2.sv rtl/common/yav1_reset_sync.sv rtl/common/yav1_reset_handshake.sv rtl/common/yav1_async_fifo.sv rtl/common/yav1_handshake.sv \
  rtl/common/yav1_deep_fifo.sv rtl/wrap/asic/yav1_ram_dual_clock.sv
HOST_ASIC_IO := rtl/wrap/asic/yav1_io_in.sv rtl/wrap/asic/yav1_io_out.sv rtl/wrap/asic/yav1_io_inout.sv
HOST_PKG := rtl/host/yav1_host_pkg.sv
HOST_BRIDGE_RTL := rtl/host/yav1_host_phy.sv rtl/host/yav1_host_parser.sv rtl/host/yav1_host_tx.sv \
  rtl/host/yav1_host_bridge.sv
HOST_CONTROL_RTL := rtl/ctrl/yav1_control.sv
HOST_TB_SRC := tb/models/usb_fifo_model.sv tb/unit/host/tb_host.sv
HOST_TB_INC := tb/unit/host/tb_host_scenarios.svh

HOST_BRIDGE_FILES := $(HOST_LIB) $(HOST_ASIC_IO) $(HOST_PKG) $(HOST_BRIDGE_RTL)
HOST_CONTROL_FILES := rtl/common/yav1_sync2.sv $(HOST_PKG) $(HOST_CONTROL_RTL)
HOST_TB_FILES := $(HOST_LIB) $(HOST_ASIC_IO) rtl/wrap/asic/yav1_clock_gate.sv $(HOST_PKG) $(HOST_BRIDGE_RTL) \
  $(HOST_CONTROL_RTL) $(HOST_TB_SRC)

HOST_SEEDS := 1 2 3 13 15

HOST_PNR := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static

.PHONY: host-lint host-test host-ooc FORCE

# content stamps
$(HOST_BUILD)/tb.stamp: FORCE
	@scripts/stamp.sh $@ $(HOST_TB_FILES) $(HOST_TB_INC) mk/host.mk

$(HOST_BUILD)/bridge_ooc.stamp: FORCE
	@scripts/stamp.sh $@ $(HOST_BRIDGE_FILES) mk/host.mk

$(HOST_BUILD)/control_ooc.stamp: FORCE
	@scripts/stamp.sh $@ $(HOST_CONTROL_FILES) mk/host.mk

host-lint:
	@echo "host-lint: yav1_host_bridge"
	@verilator --lint-only -Wall --top-module yav1_host_bridge $(HOST_BRIDGE_FILES)
	@echo "host-lint: yav1_control"
	@verilator --lint-only -Wall --top-module yav1_control $(HOST_CONTROL_FILES)
	@echo "host-lint: passed"

# Testbench, one build with the control enable and one with the gated control
# clock of the ASIC build, each run on every seed
HOST_VERILATOR := verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -j 4 --top-module tb_host \
  -Itb/unit/host

$(HOST_BUILD)/tb/tb_host: $(HOST_BUILD)/tb.stamp
	@echo "host-test: building the testbench"
	@rm -rf $(HOST_BUILD)/tb
	@mkdir -p $(HOST_BUILD)/tb
	@$(HOST_VERILATOR) -Mdir $(HOST_BUILD)/tb -o tb_host $(HOST_TB_FILES) \
	  > $(HOST_BUILD)/tb_build.log 2>&1 || (tail -30 $(HOST_BUILD)/tb_build.log; exit 1)

$(HOST_BUILD)/tb_gated/tb_host: $(HOST_BUILD)/tb.stamp
	@echo "host-test: building the testbench with a gated control clock"
	@rm -rf $(HOST_BUILD)/tb_gated
	@mkdir -p $(HOST_BUILD)/tb_gated
	@$(HOST_VERILATOR) -DGATED_CONTROL -Mdir $(HOST_BUILD)/tb_gated -o tb_host $(HOST_TB_FILES) \
	  > $(HOST_BUILD)/tb_gated_build.log 2>&1 || (tail -30 $(HOST_BUILD)/tb_gated_build.log; exit 1)

host-test: $(HOST_BUILD)/tb/tb_host $(HOST_BUILD)/tb_gated/tb_host
	@status=0; rm -f $(HOST_BUILD)/test_*.log; \
	for build in tb tb_gated; do \
	  for seed in $(HOST_SEEDS); do \
	    log=$(HOST_BUILD)/test_$${build}_$$seed.log; \
	    echo "host-test: $$build seed $$seed"; \
	    timeout 600 $(HOST_BUILD)/$$build/tb_host +verilator+seed+$$seed > $$log 2>&1 || status=1; \
	    awk '/PASS|FAIL|check failed|protocol error|out of frame|timeout|link:/ && shown++ < 40' $$log; \
	    grep -Eq "^host-test: [0-9]+ passed, [0-9]+ failed$$" $$log || \
	      { echo "host-test: no result line for $$build seed $$seed"; status=1; }; \
	  done; \
	done; \
	cat $(HOST_BUILD)/test_*.log | \
	  awk -v status=$$status '/^host-test: [0-9]+ passed, [0-9]+ failed$$/ { p += $$2; f += $$4 } \
	    END { print "host-test: " p " passed, " f " failed"; exit (status || f || !p) }'

# Out-of-context runs take the behavioural I/O registers with their tristates
# turned into logic, because I/O cell registers cannot be placed without pins.
$(HOST_BUILD)/ooc/yav1_host_bridge.json: $(HOST_BUILD)/bridge_ooc.stamp
	@mkdir -p $(HOST_BUILD)/ooc
	@echo "host-ooc: synthesizing yav1_host_bridge"
	@yosys -q -l $(HOST_BUILD)/ooc/yav1_host_bridge_synth.log \
	  -p "read_slang $(HOST_BRIDGE_FILES) --top yav1_host_bridge; proc; tribuf -formal; \
	      synth_ecp5 -top yav1_host_bridge -nowidelut -json $@"

$(HOST_BUILD)/ooc/yav1_control.json: $(HOST_BUILD)/control_ooc.stamp
	@mkdir -p $(HOST_BUILD)/ooc
	@echo "host-ooc: synthesizing yav1_control"
	@yosys -q -l $(HOST_BUILD)/ooc/yav1_control_synth.log \
	  -p "read_slang $(HOST_CONTROL_FILES) --top yav1_control; synth_ecp5 -top yav1_control -nowidelut -json $@"

$(HOST_BUILD)/ooc/yav1_host_bridge.pnr.log: $(HOST_BUILD)/ooc/yav1_host_bridge.json
	@echo "host-ooc: placing and routing yav1_host_bridge at 133 MHz"
	@timeout 1800 $(HOST_PNR) --freq 133 --json $< -l $@.tmp > /dev/null 2>&1 || (tail -20 $@.tmp; exit 1)
	@mv $@.tmp $@

$(HOST_BUILD)/ooc/yav1_control.pnr.log: $(HOST_BUILD)/ooc/yav1_control.json
	@echo "host-ooc: placing and routing yav1_control at 66.7 MHz"
	@timeout 1800 $(HOST_PNR) --freq 66.7 --json $< -l $@.tmp > /dev/null 2>&1 || (tail -20 $@.tmp; exit 1)
	@mv $@.tmp $@

# Each clock's last reported Fmax is the routed one.
host-ooc: $(HOST_BUILD)/ooc/yav1_host_bridge.pnr.log $(HOST_BUILD)/ooc/yav1_control.pnr.log
	@status=0; \
	for run in "yav1_host_bridge 133 usb_clk core_clk ctrl_clk" "yav1_control 66.7 clk"; do \
	  set -- $$run; unit=$$1; target=$$2; shift 2; \
	  log=$(HOST_BUILD)/ooc/$$unit.pnr.log; \
	  lut=$$(grep "Total LUT4s:" $$log | tail -1 | awk '{print $$4}' | cut -d/ -f1); \
	  ebr=$$(grep "DP16KD:" $$log | tail -1 | awk '{print $$3}' | cut -d/ -f1); \
	  mult=$$(grep "MULT18X18D:" $$log | tail -1 | awk '{print $$3}' | cut -d/ -f1); \
	  if [ -z "$$lut" ] || [ -z "$$ebr" ] || [ -z "$$mult" ]; then \
	    echo "host-ooc: $$unit: resources not parsed"; status=1; continue; \
	  fi; \
	  echo "host-ooc: $$unit LUT4 $$lut, EBR $$ebr, MULT18X18D $$mult"; \
	  for clock in "$$@"; do \
	    fmax=$$(grep -E "Max frequency for clock +'$$clock'" $$log | tail -1 | sed -E 's/.*: ([0-9.]+) MHz.*/\1/'); \
	    if [ -z "$$fmax" ]; then echo "host-ooc: $$unit $$clock: Fmax not parsed"; status=1; continue; fi; \
	    echo "host-ooc: $$unit $$clock Fmax $$fmax MHz (target $$target)"; \
	    awk -v f=$$fmax -v t=$$target 'BEGIN { exit !(f >= t) }' || \
	      { echo "host-ooc: $$unit $$clock misses $$target MHz"; status=1; }; \
	  done; \
	done; \
	exit $$status

# The chip flags must reach only bus engine registers, through at most three
# LUT levels, so that the placer can keep their cones next to the top side.
.PHONY: host-flags

host-flags: $(HOST_BUILD)/ooc/yav1_host_bridge.json
	@echo "host-flags: logic cones of the chip flag registers in the bridge netlist"
	@python3 tb/unit/host/flag_depth.py $< --top yav1_host_bridge --sources 'u_phy\.(rxf|txe)_(pad|q)' \
	  --scope u_phy. --max-levels 3

# The bus engine alone on the planned bridge pins, placed with the pin plan,
# catches the routing across the top side that out-of-context runs do not see.
# Every one of the 46 bridge pins must carry its registers in an I/O logic site
# (SIOLOGIC on the top side).
HOST_PROBE_FILES := rtl/common/yav1_reset_sync.sv rtl/wrap/fpga/yav1_io_in.sv rtl/wrap/fpga/yav1_io_out.sv \
  rtl/wrap/fpga/yav1_io_inout.sv rtl/host/yav1_host_phy.sv tb/unit/host/phy_probe.sv
HOST_PROBE_SEEDS := 1 2 3

.PHONY: host-io

$(HOST_BUILD)/probe.stamp: FORCE
	@scripts/stamp.sh $@ $(HOST_PROBE_FILES) constraints/yav1.lpf mk/host.mk

$(HOST_BUILD)/probe/phy_probe.json: $(HOST_BUILD)/probe.stamp
	@mkdir -p $(HOST_BUILD)/probe
	@echo "host-io: synthesizing the bus engine with FPGA I/O cells"
	@grep -E '"usb_' constraints/yav1.lpf > $(HOST_BUILD)/probe/phy_probe.lpf
	@test -s $(HOST_BUILD)/probe/phy_probe.lpf || { echo "host-io: no bridge pins in the constraint file"; exit 1; }
	@yosys -q -l $(HOST_BUILD)/probe/synth.log \
	  -p "read_verilog -lib +/ecp5/cells_bb.v +/ecp5/cells_sim.v; \
	      read_slang $(HOST_PROBE_FILES) --top phy_probe; synth_ecp5 -top phy_probe -json $@"

host-io: $(HOST_BUILD)/probe/phy_probe.json
	@status=0; \
	for seed in $(HOST_PROBE_SEEDS); do \
	  echo "host-io: placing and routing seed $$seed at 100 MHz"; \
	  timeout 900 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $< \
	    --lpf $(HOST_BUILD)/probe/phy_probe.lpf --seed $$seed -l $(HOST_BUILD)/probe/pnr_$$seed.log \
	    > /dev/null 2>&1 & \
	done; \
	wait; \
	for seed in $(HOST_PROBE_SEEDS); do \
	  fmax=$$(grep "Max frequency for clock" $(HOST_BUILD)/probe/pnr_$$seed.log | tail -1 | sed -E 's/.*: ([0-9.]+) MHz.*/\1/'); \
	  if [ -z "$$fmax" ]; then echo "host-io: seed $$seed: Fmax not parsed"; status=1; continue; fi; \
	  echo "host-io: seed $$seed usb_clk Fmax $$fmax MHz (target 100)"; \
	  awk -v f=$$fmax 'BEGIN { exit !(f >= 100) }' || { echo "host-io: seed $$seed misses 100 MHz"; status=1; }; \
	  used=$$(grep -E "^Info:[[:space:]]+S?IOLOGIC:" $(HOST_BUILD)/probe/pnr_$$seed.log | tail -2 | \
	    awk '{ split($$3, f, "/"); n += f[1]; k++ } END { if (k == 2) print n }' || true); \
	  echo "host-io: seed $$seed $${used:-?} IOLOGIC and SIOLOGIC sites used (46 bridge pins)"; \
	  [ "$$used" = "46" ] || { echo "host-io: seed $$seed does not place every bridge register in its I/O cell"; status=1; }; \
	done; \
	exit $$status

# Four-state runs in Icarus: no unknown control output in or after reset
HOST_X_FILES := $(HOST_LIB) $(HOST_ASIC_IO) $(HOST_PKG) $(HOST_BRIDGE_RTL) $(HOST_CONTROL_RTL)

.PHONY: host-xcheck

$(HOST_BUILD)/xcheck.stamp: FORCE
	@scripts/stamp.sh $@ $(HOST_X_FILES) tb/unit/host/tb_control_x.sv tb/unit/host/tb_bridge_x.sv mk/host.mk

$(HOST_BUILD)/icarus/%.vvp: $(HOST_BUILD)/xcheck.stamp tb/unit/host/tb_%_x.sv
	@mkdir -p $(HOST_BUILD)/icarus
	@echo "host-xcheck: compiling $*"
	@iverilog -g2012 -o $@ $(HOST_X_FILES) tb/unit/host/tb_$*_x.sv > $(HOST_BUILD)/icarus/$*_build.log 2>&1 || \
	  (grep -v "constant selects" $(HOST_BUILD)/icarus/$*_build.log | tail -20; exit 1)

host-xcheck: $(HOST_BUILD)/icarus/control.vvp $(HOST_BUILD)/icarus/bridge.vvp
	@status=0; \
	for unit in control bridge; do \
	  timeout 300 vvp -n $(HOST_BUILD)/icarus/$$unit.vvp > $(HOST_BUILD)/icarus/$$unit.log 2>&1 || status=1; \
	  grep "^host-xcheck:" $(HOST_BUILD)/icarus/$$unit.log | grep -v "passed," ; \
	  grep -Eq "^host-xcheck: [0-9]+ passed, [0-9]+ failed$$" $(HOST_BUILD)/icarus/$$unit.log || \
	    { echo "host-xcheck: no result line from $$unit"; status=1; }; \
	done; \
	cat $(HOST_BUILD)/icarus/control.log $(HOST_BUILD)/icarus/bridge.log | \
	  awk -v status=$$status '/^host-xcheck: [0-9]+ passed, [0-9]+ failed$$/ { p += $$2; f += $$4 } \
	    END { print "host-xcheck: " p " passed, " f " failed"; exit (status || f || !p) }'

# Line coverage of the bridge and control sources over two seeds
HOST_COVER_SEEDS := 1 13
HOST_COVER_RTL := yav1_host_phy.sv yav1_host_parser.sv yav1_host_tx.sv yav1_control.sv

.PHONY: host-coverage

$(HOST_BUILD)/cov/tb_host: $(HOST_BUILD)/tb.stamp
	@echo "host-coverage: building the testbench with line coverage"
	@rm -rf $(HOST_BUILD)/cov
	@mkdir -p $(HOST_BUILD)/cov
	@$(HOST_VERILATOR) --coverage-line -Mdir $(HOST_BUILD)/cov -o tb_host $(HOST_TB_FILES) \
	  > $(HOST_BUILD)/cov_build.log 2>&1 || (tail -30 $(HOST_BUILD)/cov_build.log; exit 1)

host-coverage: $(HOST_BUILD)/cov/tb_host
	@status=0; rm -f $(HOST_BUILD)/cov/*.dat; \
	for seed in $(HOST_COVER_SEEDS); do \
	  echo "host-coverage: seed $$seed"; \
	  timeout 600 $(HOST_BUILD)/cov/tb_host +verilator+seed+$$seed \
	    +verilator+coverage+file+$(HOST_BUILD)/cov/cov_$$seed.dat > $(HOST_BUILD)/cov/run_$$seed.log 2>&1 || status=1; \
	done; \
	rm -rf $(HOST_BUILD)/cov/annotated; \
	verilator_coverage --annotate $(HOST_BUILD)/cov/annotated --annotate-min 1 $(HOST_BUILD)/cov/cov_*.dat \
	  > /dev/null || status=1; \
	hit=0; all=0; \
	for file in $(HOST_COVER_RTL); do \
	  annotated=$(HOST_BUILD)/cov/annotated/$$file; \
	  [ -f $$annotated ] || { echo "host-coverage: no annotation for $$file"; status=1; continue; }; \
	  points=$$(grep -cE "^[ %~+][0-9]{6}" $$annotated); missed=$$(grep -cE "^%0" $$annotated); \
	  echo "host-coverage: $$file $$((points - missed)) of $$points lines"; \
	  hit=$$((hit + points - missed)); all=$$((all + points)); \
	done; \
	[ $$all -gt 0 ] || status=1; \
	echo "host-coverage: $$hit of $$all lines"; \
	awk -v h=$$hit -v a=$$all 'BEGIN { exit !(a > 0 && h >= 0.9 * a) }' || { echo "host-coverage: below 90%"; status=1; }; \
	exit $$status
