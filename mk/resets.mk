# Reset crossings in the structural crossing check

RESET_BUILD := $(BUILD)/resets
RESET_RTL   := rtl/common/yav1_reset_sync.sv rtl/common/yav1_sync2.sv tests/cases/crossings/reset_case.sv
RESET_CLOCK := --clock pin:osc_25m=osc
CROSS_RTL    = $(CASE_RTL)

.PHONY: check-resets-planted

$(RESET_BUILD)/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(RESET_RTL) $(CROSS_RTL) tests/cases/crossings/exceptions.txt mk/resets.mk

$(RESET_BUILD)/reset%.json: $(RESET_BUILD)/inputs.sha
	@echo "check-resets-planted: synthesizing the reset test design, PLANT=$*"
	yosys -q -l $(RESET_BUILD)/yosys-reset$*.log -p "read_slang $(RESET_RTL) -G PLANT=$* --top reset_case; \
	  synth_ecp5 -top reset_case -json $@"

# The clean crossing test design is built here as check-crossings-planted
# builds it, so that the two targets never write the same file.
$(RESET_BUILD)/crossing.json: $(RESET_BUILD)/inputs.sha
	@echo "check-resets-planted: synthesizing the clean crossing test design"
	yosys -q -l $(RESET_BUILD)/yosys-crossing.log -p "read_slang $(CROSS_RTL) -G PLANT=0 --top crossing_case; \
	  synth_ecp5 -top crossing_case -json $@"

# The check must pass on both clean designs and name the planted reset
# crossing, with its counter and its word register, in the planted one.
check-resets-planted: $(RESET_BUILD)/crossing.json $(RESET_BUILD)/reset0.json $(RESET_BUILD)/reset1.json
	@echo "check-resets-planted: clean crossing test design"
	scripts/crossings/netlist_crossings.py --netlist $(RESET_BUILD)/crossing.json --top crossing_case $(RESET_CLOCK) \
	  --exceptions tests/cases/crossings/exceptions.txt > $(RESET_BUILD)/crossing.log \
	  || { cat $(RESET_BUILD)/crossing.log; echo "check-resets-planted: FAIL, the clean crossing design failed"; exit 1; }
	@grep "check-crossings: 0 reset crossings" $(RESET_BUILD)/crossing.log
	@echo "check-resets-planted: clean reset test design"
	scripts/crossings/netlist_crossings.py --netlist $(RESET_BUILD)/reset0.json --top reset_case $(RESET_CLOCK) \
	  > $(RESET_BUILD)/clean.log \
	  || { cat $(RESET_BUILD)/clean.log; echo "check-resets-planted: FAIL, the clean reset design failed"; exit 1; }
	@grep "check-crossings: 0 reset crossings" $(RESET_BUILD)/clean.log
	@echo "check-resets-planted: flag of the side reset decoded by registers that only the host reset clears, or none"
	@if scripts/crossings/netlist_crossings.py --netlist $(RESET_BUILD)/reset1.json --top reset_case $(RESET_CLOCK) \
	  > $(RESET_BUILD)/planted.log; then \
	  cat $(RESET_BUILD)/planted.log; echo "check-resets-planted: FAIL, the planted reset crossing passed"; exit 1; fi
	@grep "reset crossing: side_reset.sync_out (host) asserts from clear_req .* (osc)" $(RESET_BUILD)/planted.log \
	  || { cat $(RESET_BUILD)/planted.log; echo "check-resets-planted: FAIL, the planted reset crossing was not named"; exit 1; }
	@for register in count word; do \
	  grep "^    decoder $$register (.*, host), 4 bits" $(RESET_BUILD)/planted.log \
	  || { cat $(RESET_BUILD)/planted.log; echo "check-resets-planted: FAIL, the decoder $$register was not named"; exit 1; }; \
	done
	@echo "check-resets-planted: PASS, the planted reset crossing was caught"
