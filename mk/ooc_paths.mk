# Long paths of the image timed out of context

OOC_PATHS_BUILD := $(or $(BUILD),build)/ooc_paths

OOC_PATHS_SEEDS      ?= 1 2
OOC_PATHS_DESIGNS    ?= read_path host_path channel bridge fetch
OOC_PATHS_CORE_MHZ   ?= 66.7
OOC_PATHS_SDRAM_MHZ  ?= 133
OOC_PATHS_HOST_MHZ   ?= 133
OOC_PATHS_TIMEOUT    ?= 90m

OOC_PATHS_TARGETS := $(OOC_PATHS_CORE_MHZ)-$(OOC_PATHS_SDRAM_MHZ)-$(OOC_PATHS_HOST_MHZ)

# Harnesses. The read path holds the front end, both read arbiters, both fetch
# engines and both channels, the host path the bridge and both channels, each
# wired as in the subsystem and the core.
OOC_PATHS_COMMON := rtl/common/yav1_pkg.sv rtl/common/yav1_sync2.sv rtl/common/yav1_reset_sync.sv rtl/common/yav1_reset_handshake.sv \
  rtl/common/yav1_async_fifo.sv rtl/common/yav1_handshake.sv \
  rtl/wrap/asic/yav1_io_out.sv rtl/wrap/asic/yav1_io_in.sv rtl/wrap/asic/yav1_io_inout.sv \
  rtl/wrap/asic/yav1_io_clk_fwd.sv
OOC_PATHS_CHANNEL := rtl/sdram/yav1_sdram_ctrl.sv rtl/sdram/yav1_sdram_channel.sv

OOC_PATHS_RTL_read_path := $(OOC_PATHS_COMMON) rtl/wrap/fpga/yav1_ram_1r1w.sv rtl/core/yav1_read_arbiter.sv \
  rtl/core/front/yav1_front_fifo.sv rtl/core/front/yav1_front.sv rtl/core/fetch/yav1_fetch_units.sv \
  rtl/core/fetch/yav1_fetch_fill.sv rtl/core/fetch/yav1_fetch.sv \
  $(OOC_PATHS_CHANNEL) tests/cases/ooc/yav1_ooc_read_path.sv
OOC_PATHS_RTL_host_path := $(OOC_PATHS_COMMON) rtl/host/yav1_host_pkg.sv rtl/host/yav1_host_phy.sv \
  rtl/host/yav1_host_parser.sv rtl/host/yav1_host_tx.sv rtl/host/yav1_host_bridge.sv \
  rtl/common/yav1_deep_fifo.sv rtl/wrap/fpga/yav1_ram_dual_clock.sv \
  $(OOC_PATHS_CHANNEL) tests/cases/ooc/yav1_ooc_host_path.sv

# The image's own synthesis options. The tristates of the behavioural pads
# become logic, because I/O cell registers cannot be placed without pins.
OOC_PATHS_SYNTH = hierarchy -top yav1_ooc_$*; proc; flatten; tribuf -formal; chformal -remove; \
  synth_ecp5 -top yav1_ooc_$* -nowidelut

# Netlists. The units come from their own out-of-context rules in
# mk/sdram.mk, mk/host.mk and mk/fetch.mk, which are read after this
# fragment, so their folders are spelt out here.
OOC_PATHS_NETLIST_read_path := $(OOC_PATHS_BUILD)/read_path.json
OOC_PATHS_NETLIST_host_path := $(OOC_PATHS_BUILD)/host_path.json
OOC_PATHS_NETLIST_channel   := $(or $(BUILD),build)/sdram/ooc/channel.json
OOC_PATHS_NETLIST_bridge    := $(or $(BUILD),build)/host/ooc/yav1_host_bridge.json
OOC_PATHS_NETLIST_fetch     := $(or $(BUILD),build)/fetch/yav1_fetch.json

# Clock nets of each netlist, as net=clock:MHz. Control runs on the core
# clock with an enable, so it takes the core target.
OOC_PATHS_CLOCKS_read_path := clk_core=core:$(OOC_PATHS_CORE_MHZ) clk_sdram=sdram:$(OOC_PATHS_SDRAM_MHZ) \
  clk_host=host:$(OOC_PATHS_HOST_MHZ)
OOC_PATHS_CLOCKS_host_path := $(OOC_PATHS_CLOCKS_read_path)
OOC_PATHS_CLOCKS_channel   := $(OOC_PATHS_CLOCKS_read_path) clk_ctrl=control:$(OOC_PATHS_CORE_MHZ)
OOC_PATHS_CLOCKS_bridge    := usb_clk=host:$(OOC_PATHS_HOST_MHZ) core_clk=core:$(OOC_PATHS_CORE_MHZ) \
  ctrl_clk=control:$(OOC_PATHS_CORE_MHZ)
OOC_PATHS_CLOCKS_fetch     := clk=core:$(OOC_PATHS_CORE_MHZ)

OOC_PATHS_PNR := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --threads 1

ooc_paths_comma := ,
ooc_paths_empty :=
ooc_paths_space := $(ooc_paths_empty) $(ooc_paths_empty)

.PHONY: ooc-paths ooc-paths-lint ooc-paths-compare ooc-paths-force

ooc-paths-force:

# Rewrite a stamp only when the sources or the synthesis command change
$(OOC_PATHS_BUILD)/%.stamp: ooc-paths-force
	@mkdir -p $(@D)
	@new=$$( (cat $(OOC_PATHS_RTL_$*) && echo '$(OOC_PATHS_SYNTH)') | sha256sum | cut -d' ' -f1) || exit 1; \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$new" ]; then echo "$$new" > $@; fi

ooc-paths-lint:
	@echo "ooc-paths: verilator lint of the harnesses"
	@verilator --lint-only -Wall --top-module yav1_ooc_read_path $(OOC_PATHS_RTL_read_path)
	@verilator --lint-only -Wall --top-module yav1_ooc_host_path $(OOC_PATHS_RTL_host_path)

$(OOC_PATHS_BUILD)/%.json: $(OOC_PATHS_BUILD)/%.stamp
	@echo "ooc-paths: synthesizing the $* harness"
	@yosys -q -l $(OOC_PATHS_BUILD)/$*_synth.log -p "read_slang $(OOC_PATHS_RTL_$*) --top yav1_ooc_$*; \
	  $(OOC_PATHS_SYNTH) -json $@.tmp" > /dev/null \
	  || { tail -20 $(OOC_PATHS_BUILD)/$*_synth.log; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

.PRECIOUS: $(OOC_PATHS_BUILD)/%.stamp $(OOC_PATHS_BUILD)/%.json

# Place and route one netlist on one seed. The clocks get their targets from
# a pre-pack script. Timing is allowed to fail here because the summary below
# judges every clock against its target and still needs the report of a miss.
define ooc_paths_run
$(OOC_PATHS_BUILD)/$(1)/seed$(2)-$(OOC_PATHS_TARGETS)/report.json: $(OOC_PATHS_NETLIST_$(1))
	@mkdir -p $$(@D)
	@rm -f $$@ $$(@D)/clocks.py $$(@D)/routed.sdf
	@$(foreach clock,$(OOC_PATHS_CLOCKS_$(1)),printf 'ctx.addClock("%s", %s)\n' \
	  $(word 1,$(subst =, ,$(clock))) $(lastword $(subst :, ,$(clock))) >> $$(@D)/clocks.py;)
	@echo "ooc-paths: $(1) seed $(2), place and route ($(OOC_PATHS_CLOCKS_$(1)))"
	@timeout $(OOC_PATHS_TIMEOUT) $(OOC_PATHS_PNR) --seed $(2) --timing-allow-fail --pre-pack $$(@D)/clocks.py \
	  --json $$< --sdf $$(@D)/routed.sdf --report $$@.tmp --log $$(@D)/nextpnr.log > $$(@D)/nextpnr.out 2>&1 \
	  || { status=$$$$?; tail -3 $$(@D)/nextpnr.out; \
	       if [ $$$$status -eq 124 ]; then echo "ooc-paths: $(1) seed $(2): FAIL, stopped at the $(OOC_PATHS_TIMEOUT) limit"; \
	       else echo "ooc-paths: $(1) seed $(2): FAIL, nextpnr ended with status $$$$status"; fi; exit 1; }
	@mv $$@.tmp $$@
	@echo "ooc-paths: $(1) seed $(2) routed"
endef

$(foreach design,$(OOC_PATHS_DESIGNS),$(foreach seed,$(OOC_PATHS_SEEDS), \
  $(eval $(call ooc_paths_run,$(design),$(seed)))))

OOC_PATHS_REPORTS := $(foreach design,$(OOC_PATHS_DESIGNS),$(foreach seed,$(OOC_PATHS_SEEDS), \
  $(OOC_PATHS_BUILD)/$(design)/seed$(seed)-$(OOC_PATHS_TARGETS)/report.json))

# Judge every run, including one that failed to route, so that a missing
# report fails its line. The routes go on past a failed one.
ooc-paths: ooc-paths-lint
	@status=0; $(MAKE) -k --no-print-directory $(OOC_PATHS_REPORTS) || status=1; \
	runs=0; passed=0; \
	$(foreach design,$(OOC_PATHS_DESIGNS),$(foreach seed,$(OOC_PATHS_SEEDS), \
	  runs=$$((runs + 1)); dir=$(OOC_PATHS_BUILD)/$(design)/seed$(seed)-$(OOC_PATHS_TARGETS); \
	  if scripts/ooc_paths.py --report $$dir/report.json --label "$(design) seed $(seed)" \
	       --clocks "$(subst $(ooc_paths_space),$(ooc_paths_comma),$(strip $(OOC_PATHS_CLOCKS_$(design))))" \
	       --netlist $(OOC_PATHS_NETLIST_$(design)) --paths-out $$dir/paths.txt; \
	  then passed=$$((passed + 1)); else status=1; fi;)) \
	echo "ooc-paths: $$passed of $$runs runs meet their targets (core $(OOC_PATHS_CORE_MHZ), sdram $(OOC_PATHS_SDRAM_MHZ), host $(OOC_PATHS_HOST_MHZ) MHz)"; \
	if [ $$status -eq 0 ] && [ $$passed -eq $$runs ] && [ $$runs -gt 0 ]; then echo "ooc-paths: PASS"; \
	else echo "ooc-paths: FAIL"; exit 1; fi

# The image's long paths, found by their cells in every routed SDF of the
# runs above and in an image route (IMAGE_PNR is the folder that holds
# seed<n>/yav1.sdf and report.json, IMAGE_NETLIST the image netlist, which
# adds fan-outs)
OOC_PATHS_QUERIES := tests/cases/ooc/image_paths.txt
OOC_PATHS_IMAGE_CLOCKS := clk_core=core:50,clk_sdram=sdram:100,usb_clk$$TRELLIS_IO_IN=host:100

ooc-paths-compare:
	@status=0; found=0; \
	for sdf in $(OOC_PATHS_BUILD)/*/seed*-$(OOC_PATHS_TARGETS)/routed.sdf; do \
	  [ -f $$sdf ] || continue; found=$$((found + 1)); \
	  design=$$(basename $$(dirname $$(dirname $$sdf))); netlist=; \
	  for pair in $(foreach design,$(OOC_PATHS_DESIGNS),$(design)=$(OOC_PATHS_NETLIST_$(design))); do \
	    [ "$${pair%%=*}" = "$$design" ] && netlist=$${pair#*=}; \
	  done; \
	  scripts/path_delay.py $$sdf --queries $(OOC_PATHS_QUERIES) --netlist "$$netlist" \
	    --label "$$design $$(basename $$(dirname $$sdf) | cut -d- -f1)" || status=1; \
	done; \
	[ $$found -gt 0 ] || { echo "ooc-paths-compare: no routed SDF under $(OOC_PATHS_BUILD), run make ooc-paths first"; status=1; }; \
	if [ -z "$(IMAGE_PNR)" ]; then echo "ooc-paths-compare: IMAGE_PNR is not set, so the image is not compared"; status=1; \
	else images=0; for sdf in $(IMAGE_PNR)/seed*/yav1.sdf; do \
	  [ -f $$sdf ] || continue; images=$$((images + 1)); seed=$$(basename $$(dirname $$sdf)); \
	  [ -f $$(dirname $$sdf)/report.json ] || { echo "ooc-paths-compare: no report beside $$sdf"; status=1; }; \
	  scripts/ooc_paths.py --report $$(dirname $$sdf)/report.json --label "image $$seed" \
	    --clocks '$(OOC_PATHS_IMAGE_CLOCKS)' $(if $(IMAGE_NETLIST),--netlist $(IMAGE_NETLIST)) --paths-out $(OOC_PATHS_BUILD)/image_$$seed.txt | grep -v "PASS$$\|FAIL$$" || true; \
	  scripts/path_delay.py $$sdf --queries $(OOC_PATHS_QUERIES) --require-all --netlist "$(IMAGE_NETLIST)" \
	    --label "image $$seed" || status=1; \
	done; [ $$images -gt 0 ] || { echo "ooc-paths-compare: no seed*/yav1.sdf under $(IMAGE_PNR)"; status=1; }; fi; \
	if [ $$status -eq 0 ]; then echo "ooc-paths-compare: PASS"; else echo "ooc-paths-compare: FAIL"; exit 1; fi

# Planted inputs, each of which must fail its check: a target above the
# reached Fmax, a report without one clock's Fmax, a report without critical
# paths, a missing report, a truncated SDF and a path group that matches no
# register
OOC_PATHS_PLANT_RUN := $(OOC_PATHS_BUILD)/channel/seed1-$(OOC_PATHS_TARGETS)

.PHONY: ooc-paths-planted

ooc-paths-planted:
	@run=$(OOC_PATHS_PLANT_RUN); plant=$(OOC_PATHS_BUILD)/planted; status=0; \
	[ -f $$run/report.json ] && [ -f $$run/routed.sdf ] || { echo "ooc-paths-planted: FAIL, $$run has no routed run, make ooc-paths first"; exit 1; }; \
	mkdir -p $$plant; \
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["fmax"] = {k: v for k, v in r["fmax"].items() if "sdram" not in k}; json.dump(r, open(sys.argv[2], "w"))' \
	  $$run/report.json $$plant/no_fmax.json; \
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["critical_paths"] = []; json.dump(r, open(sys.argv[2], "w"))' \
	  $$run/report.json $$plant/no_paths.json; \
	head -c 100000 $$run/routed.sdf > $$plant/truncated.sdf; \
	echo "any-path . . .*" > $$plant/any.txt; \
	echo "no-start u_nothing_here\. . .*" > $$plant/none.txt; \
	check() { name=$$1; shift; if "$$@" > $$plant/$$name.log 2>&1; then \
	    echo "ooc-paths-planted: FAIL, $$name passed"; status=1; \
	  else echo "ooc-paths-planted: $$name caught: $$(grep -E 'FAIL|MISSED|no register' $$plant/$$name.log | head -1)"; fi; }; \
	clocks="$(subst $(ooc_paths_space),$(ooc_paths_comma),$(strip $(OOC_PATHS_CLOCKS_channel)))"; \
	check target-above-fmax scripts/ooc_paths.py --report $$run/report.json --label planted \
	  --clocks "$$(echo $$clocks | sed 's/sdram:[0-9.]*/sdram:999/')"; \
	check missing-fmax scripts/ooc_paths.py --report $$plant/no_fmax.json --label planted --clocks "$$clocks"; \
	check missing-path scripts/ooc_paths.py --report $$plant/no_paths.json --label planted --clocks "$$clocks"; \
	check missing-report scripts/ooc_paths.py --report $$plant/absent.json --label planted --clocks "$$clocks"; \
	check truncated-sdf scripts/path_delay.py $$plant/truncated.sdf --queries $$plant/any.txt --label planted; \
	check unmatched-group scripts/path_delay.py $$run/routed.sdf --queries $$plant/none.txt --require-all --label planted; \
	if [ $$status -eq 0 ]; then echo "ooc-paths-planted: PASS, every planted input was caught"; \
	else echo "ooc-paths-planted: FAIL"; exit 1; fi
