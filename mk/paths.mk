# Long-path fixes: equivalence of the dual-clock FIFO

PATHS_BUILD := $(or $(BUILD),build)/paths

# The flags were rewritten so that each handshake only selects between values
# worked out from registers, which must leave every register and output
# unchanged in every cycle. The rewrite was proven against release 1.0's FIFO
# (dfc8940). The reference is now the FIFO of 033532b, whose sides take each
# other's reset through the reset handshake, so the proof covers rewrites
# made since that change.
PATHS_FIFO_RELEASE := 033532b
PATHS_FIFO_RTL     := rtl/common/yav1_async_fifo.sv
PATHS_FIFO_LIB     := rtl/common/yav1_sync2.sv rtl/common/yav1_reset_sync.sv rtl/common/yav1_reset_handshake.sv
PATHS_FIFO_CONFIGS := 2:0 2:1 3:0 3:1 5:0 5:1

.PHONY: fifo-equiv fifo-equiv-planted

# Prove one FIFO file equal to the release FIFO for every depth and read mode.
# Registers are matched by name, so the proof is an induction over the state.
define paths_fifo_prove
	@mkdir -p $(1)
	@git show $(PATHS_FIFO_RELEASE):$(PATHS_FIFO_RTL) > $(1)/release.sv.tmp \
	  || { echo "$(2): FAIL, the release FIFO $(PATHS_FIFO_RELEASE) is not in this checkout"; exit 1; }
	@sed 's/^module yav1_async_fifo/module fifo_release/' $(1)/release.sv.tmp > $(1)/release.sv
	@grep -q '^module fifo_release' $(1)/release.sv || { echo "$(2): FAIL, no module in the release FIFO"; exit 1; }
	@status=0; \
	for config in $(PATHS_FIFO_CONFIGS); do \
	  depth=$${config%%:*}; ahead=$${config##*:}; log=$(1)/depth$$depth-ahead$$ahead.log; \
	  yosys -l $$log -p "read_slang $(PATHS_FIFO_LIB) $(1)/release.sv $(3) --top fifo_release --top yav1_async_fifo \
	      -G WIDTH=4 -G DEPTH_LOG2=$$depth -G READ_AHEAD=$$ahead; \
	    proc; memory -nomap; memory_map; opt_clean; async2sync; \
	    equiv_make fifo_release yav1_async_fifo equiv; hierarchy -top equiv; \
	    equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert" > /dev/null 2>&1 \
	    && result=0 || result=$$?; \
	  cells=$$(grep -Eo 'Found [0-9]+ \$$equiv cells' $$log | tail -1 | awk '{ print $$2 }'); \
	  if [ $$result -eq 0 ] && grep -q 'Equivalence successfully proven' $$log && [ -n "$$cells" ]; then \
	    echo "$(2): depth $$((1 << depth)), read-ahead $$ahead: equal, $$cells signals proven"; \
	  else \
	    echo "$(2): depth $$((1 << depth)), read-ahead $$ahead: NOT EQUAL ($$(grep -E 'ERROR|unproven' $$log | head -1))"; status=1; \
	  fi; \
	done; \
	exit $$status
endef

fifo-equiv:
	@echo "fifo-equiv: $(PATHS_FIFO_RTL) against release $(PATHS_FIFO_RELEASE)"
	$(call paths_fifo_prove,$(PATHS_BUILD)/fifo_equiv,fifo-equiv,$(PATHS_FIFO_RTL))
	@echo "fifo-equiv: PASS"

# Each planted copy must fail the proof: a read flag that ignores the step, a
# write flag that ignores the step, and a read-ahead address that never steps.
PATHS_FIFO_PLANTS := \
  's/r_valid_step   = rptr_gray_step != /r_valid_step   = rptr_gray != /' \
  's/w_ready_step   = wptr_gray_step != /w_ready_step   = wptr_gray != /' \
  's/mem\[r_pop ? rptr_bin_step/mem[1'"'"'b0 ? rptr_bin_step/'

fifo-equiv-planted:
	@status=0; index=0; \
	for plant in $(PATHS_FIFO_PLANTS); do \
	  index=$$((index + 1)); dir=$(PATHS_BUILD)/fifo_planted/$$index; mkdir -p $$dir; \
	  sed "$$plant" $(PATHS_FIFO_RTL) > $$dir/fifo.sv; \
	  if cmp -s $$dir/fifo.sv $(PATHS_FIFO_RTL); then \
	    echo "fifo-equiv-planted: FAIL, plant $$index ($$plant) changed nothing"; status=1; continue; \
	  fi; \
	  if $(MAKE) --no-print-directory paths-fifo-prove-one PATHS_ONE_DIR=$$dir PATHS_ONE_RTL=$$dir/fifo.sv \
	       > $$dir/run.log 2>&1; then \
	    echo "fifo-equiv-planted: FAIL, plant $$index ($$plant) was proven equal"; status=1; \
	  elif grep -q 'NOT EQUAL' $$dir/run.log; then \
	    echo "fifo-equiv-planted: plant $$index caught: $$(grep -m1 'NOT EQUAL' $$dir/run.log)"; \
	  else \
	    echo "fifo-equiv-planted: FAIL, plant $$index stopped the proof without a result"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "fifo-equiv-planted: PASS, every plant was caught"; \
	else echo "fifo-equiv-planted: FAIL"; exit 1; fi

.PHONY: paths-fifo-prove-one

paths-fifo-prove-one:
	$(call paths_fifo_prove,$(PATHS_ONE_DIR),fifo-equiv,$(PATHS_ONE_RTL))

# The deep output FIFO takes the same flag rewrite, proven against the FIFO
# of b9521b8, which reads its block RAM only once the head's write is seen.
# The reference is now the FIFO of 033532b, with the reset handshake. The
# block RAM wrapper is the ASIC model, flattened so that its words match by
# name.
PATHS_DEEP_RELEASE := 033532b
PATHS_DEEP_RTL     := rtl/common/yav1_deep_fifo.sv
PATHS_DEEP_LIB     := $(PATHS_FIFO_LIB) rtl/wrap/asic/yav1_ram_dual_clock.sv
PATHS_DEEP_DEPTHS  := 2 3 4

define paths_deep_prove
	@mkdir -p $(1)
	@git show $(PATHS_DEEP_RELEASE):$(PATHS_DEEP_RTL) > $(1)/release.sv.tmp \
	  || { echo "$(2): FAIL, the FIFO of $(PATHS_DEEP_RELEASE) is not in this checkout"; exit 1; }
	@sed 's/^module yav1_deep_fifo/module fifo_release/' $(1)/release.sv.tmp > $(1)/release.sv
	@grep -q '^module fifo_release' $(1)/release.sv || { echo "$(2): FAIL, no module in the reference FIFO"; exit 1; }
	@status=0; \
	for depth in $(PATHS_DEEP_DEPTHS); do \
	  log=$(1)/depth$$depth.log; \
	  yosys -l $$log -p "read_slang $(PATHS_DEEP_LIB) $(1)/release.sv $(3) --top fifo_release --top yav1_deep_fifo \
	      -G WIDTH=4 -G DEPTH_LOG2=$$depth; \
	    proc; setattr -mod -unset top; flatten; memory -nomap; memory_map; opt_clean; async2sync; \
	    equiv_make fifo_release yav1_deep_fifo equiv; hierarchy -top equiv; \
	    equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert" > /dev/null 2>&1 \
	    && result=0 || result=$$?; \
	  cells=$$(grep -Eo 'Found [0-9]+ \$$equiv cells' $$log | tail -1 | awk '{ print $$2 }'); \
	  if [ $$result -eq 0 ] && grep -q 'Equivalence successfully proven' $$log && [ -n "$$cells" ]; then \
	    echo "$(2): depth $$((1 << depth)): equal, $$cells signals proven"; \
	  else \
	    echo "$(2): depth $$((1 << depth)): NOT EQUAL ($$(grep -E 'ERROR|unproven' $$log | head -1))"; status=1; \
	  fi; \
	done; \
	exit $$status
endef

.PHONY: deep-fifo-equiv deep-fifo-equiv-planted paths-deep-prove-one

deep-fifo-equiv:
	@echo "deep-fifo-equiv: $(PATHS_DEEP_RTL) against $(PATHS_DEEP_RELEASE)"
	$(call paths_deep_prove,$(PATHS_BUILD)/deep_equiv,deep-fifo-equiv,$(PATHS_DEEP_RTL))
	@echo "deep-fifo-equiv: PASS"

# Each planted copy must fail: a read flag that ignores the step, a write
# flag that ignores the step, and a RAM read address that never steps.
PATHS_DEEP_PLANTS := \
  's/r_valid_step   = rptr_gray_step != /r_valid_step   = rptr_gray != /' \
  's/w_ready_step   = wptr_gray_step != /w_ready_step   = wptr_gray != /' \
  's/read_addr      = r_pop ? /read_addr      = 1'"'"'b0 ? /'

deep-fifo-equiv-planted:
	@status=0; index=0; \
	for plant in $(PATHS_DEEP_PLANTS); do \
	  index=$$((index + 1)); dir=$(PATHS_BUILD)/deep_planted/$$index; mkdir -p $$dir; \
	  sed "$$plant" $(PATHS_DEEP_RTL) > $$dir/fifo.sv; \
	  if cmp -s $$dir/fifo.sv $(PATHS_DEEP_RTL); then \
	    echo "deep-fifo-equiv-planted: FAIL, plant $$index ($$plant) changed nothing"; status=1; continue; \
	  fi; \
	  if $(MAKE) --no-print-directory paths-deep-prove-one PATHS_ONE_DIR=$$dir PATHS_ONE_RTL=$$dir/fifo.sv \
	       > $$dir/run.log 2>&1; then \
	    echo "deep-fifo-equiv-planted: FAIL, plant $$index ($$plant) was proven equal"; status=1; \
	  elif grep -q 'NOT EQUAL' $$dir/run.log; then \
	    echo "deep-fifo-equiv-planted: plant $$index caught: $$(grep -m1 'NOT EQUAL' $$dir/run.log)"; \
	  else \
	    echo "deep-fifo-equiv-planted: FAIL, plant $$index stopped the proof without a result"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "deep-fifo-equiv-planted: PASS, every plant was caught"; \
	else echo "deep-fifo-equiv-planted: FAIL"; exit 1; fi

paths-deep-prove-one:
	$(call paths_deep_prove,$(PATHS_ONE_DIR),deep-fifo-equiv,$(PATHS_ONE_RTL))

# The capture's serializer works out both record deltas before the record
# kind selects one, which was proven equal to the capture of 39d3ec4. The
# reference is now the capture of 2a6ac0d, with the queue of finished bursts
# and the closing entries counted at the chip. The proof runs at a queue of
# eight entries, because the proof over the mapped queue of 1,024 entries
# does not finish.
PATHS_CAPTURE_RELEASE := 2a6ac0d
PATHS_CAPTURE_RTL     := rtl/capture/yav1_capture.sv

define paths_capture_prove
	@mkdir -p $(1)
	@git show $(PATHS_CAPTURE_RELEASE):$(PATHS_CAPTURE_RTL) > $(1)/release.sv.tmp \
	  || { echo "$(2): FAIL, the capture of $(PATHS_CAPTURE_RELEASE) is not in this checkout"; exit 1; }
	@sed 's/^module yav1_capture/module capture_release/' $(1)/release.sv.tmp > $(1)/release.sv
	@grep -q '^module capture_release' $(1)/release.sv || { echo "$(2): FAIL, no module in the reference capture"; exit 1; }
	@log=$(1)/proof.log; \
	timeout 900 yosys -l $$log -p "read_slang rtl/wrap/asic/yav1_ram_1r1w.sv $(1)/release.sv $(3) \
	    --top capture_release --top yav1_capture -G DEPTH_LOG2=3 -G FREEZE_MARK=4; \
	  proc; setattr -mod -unset top; flatten; opt_clean; async2sync; memory_map; opt_clean; \
	  equiv_make capture_release yav1_capture equiv; hierarchy -top equiv; \
	  equiv_simple -seq 1; equiv_induct -seq 1; equiv_status -assert" > /dev/null 2>&1 \
	  && result=0 || result=$$?; \
	cells=$$(grep -Eo 'Found [0-9]+ \$$equiv cells' $$log | tail -1 | awk '{ print $$2 }'); \
	if [ $$result -eq 0 ] && grep -q 'Equivalence successfully proven' $$log && [ -n "$$cells" ]; then \
	  echo "$(2): queue of 8 entries: equal, $$cells signals proven"; \
	else \
	  echo "$(2): NOT EQUAL (status $$result, $$(grep -E 'ERROR|unproven' $$log | head -1))"; exit 1; \
	fi
endef

.PHONY: capture-equiv capture-equiv-planted paths-capture-prove-one

capture-equiv:
	@echo "capture-equiv: $(PATHS_CAPTURE_RTL) against $(PATHS_CAPTURE_RELEASE)"
	$(call paths_capture_prove,$(PATHS_BUILD)/capture_equiv,capture-equiv,$(PATHS_CAPTURE_RTL))
	@echo "capture-equiv: PASS"

# A copy whose far test of ready records ignores the upper half must fail.
capture-equiv-planted:
	@dir=$(PATHS_BUILD)/capture_planted; mkdir -p $$dir; \
	sed 's/ready_delta > 32.h0000_FFFF;/ready_delta > 32'"'"'hFFFF_FFFF;/' $(PATHS_CAPTURE_RTL) > $$dir/capture.sv; \
	if cmp -s $$dir/capture.sv $(PATHS_CAPTURE_RTL); then echo "capture-equiv-planted: FAIL, the plant changed nothing"; exit 1; fi; \
	if $(MAKE) --no-print-directory paths-capture-prove-one PATHS_ONE_DIR=$$dir PATHS_ONE_RTL=$$dir/capture.sv > $$dir/run.log 2>&1; then \
	  echo "capture-equiv-planted: FAIL, the planted capture was proven equal"; exit 1; \
	elif grep -q 'NOT EQUAL' $$dir/run.log; then echo "capture-equiv-planted: caught: $$(grep -m1 'NOT EQUAL' $$dir/run.log)"; \
	else echo "capture-equiv-planted: FAIL, the proof stopped without a result"; exit 1; fi

paths-capture-prove-one:
	$(call paths_capture_prove,$(PATHS_ONE_DIR),capture-equiv,$(PATHS_ONE_RTL))

# The transmitter loads lane words and lane headers into registers of their
# own and takes the header flags from the lane FIFOs. Both wrappers give it
# the same packet words, the new one with the flags worked out from them, and
# the proof matches every register and output of the integration commit's
# transmitter by name.
PATHS_TX_RELEASE := 39d3ec4
PATHS_TX_RTL     := rtl/host/yav1_host_tx.sv
PATHS_TX_TOPS    := tests/cases/ooc/tx_equiv_tops.sv

define paths_tx_prove
	@mkdir -p $(1)
	@git show $(PATHS_TX_RELEASE):$(PATHS_TX_RTL) > $(1)/release.sv.tmp \
	  || { echo "$(2): FAIL, the transmitter of $(PATHS_TX_RELEASE) is not in this checkout"; exit 1; }
	@sed 's/^module yav1_host_tx/module tx_release/' $(1)/release.sv.tmp > $(1)/release.sv
	@grep -q '^module tx_release' $(1)/release.sv || { echo "$(2): FAIL, no module in the reference transmitter"; exit 1; }
	@log=$(1)/proof.log; \
	timeout 600 yosys -l $$log -p "read_slang rtl/host/yav1_host_pkg.sv $(1)/release.sv $(3) $(PATHS_TX_TOPS) \
	    --top tx_gold_top --top tx_gate_top; \
	  proc; setattr -mod -unset top; flatten; opt_clean; async2sync; \
	  equiv_make tx_gold_top tx_gate_top equiv; hierarchy -top equiv; \
	  equiv_simple -seq 3; equiv_induct -seq 3; equiv_status -assert" > /dev/null 2>&1 \
	  && result=0 || result=$$?; \
	cells=$$(grep -Eo 'Found [0-9]+ \$$equiv cells' $$log | tail -1 | awk '{ print $$2 }'); \
	if [ $$result -eq 0 ] && grep -q 'Equivalence successfully proven' $$log && [ -n "$$cells" ]; then \
	  echo "$(2): equal, $$cells signals proven"; \
	else \
	  echo "$(2): NOT EQUAL (status $$result, $$(grep -E 'ERROR|unproven' $$log | head -1))"; exit 1; \
	fi
endef

.PHONY: tx-equiv tx-equiv-planted paths-tx-prove-one

tx-equiv:
	@echo "tx-equiv: $(PATHS_TX_RTL) against $(PATHS_TX_RELEASE)"
	$(call paths_tx_prove,$(PATHS_BUILD)/tx_equiv,tx-equiv,$(PATHS_TX_RTL))
	@echo "tx-equiv: PASS"

# A copy that takes a lane header's zero-length flag from the other lane must fail.
tx-equiv-planted:
	@dir=$(PATHS_BUILD)/tx_planted; mkdir -p $$dir; \
	sed 's/ending_lane    <= source\[0\] ? src_empty\[1\] : src_empty\[0\];/ending_lane    <= source[0] ? src_empty[0] : src_empty[1];/' \
	  $(PATHS_TX_RTL) > $$dir/tx.sv; \
	if cmp -s $$dir/tx.sv $(PATHS_TX_RTL); then echo "tx-equiv-planted: FAIL, the plant changed nothing"; exit 1; fi; \
	if $(MAKE) --no-print-directory paths-tx-prove-one PATHS_ONE_DIR=$$dir PATHS_ONE_RTL=$$dir/tx.sv > $$dir/run.log 2>&1; then \
	  echo "tx-equiv-planted: FAIL, the planted transmitter was proven equal"; exit 1; \
	elif grep -q 'NOT EQUAL' $$dir/run.log; then echo "tx-equiv-planted: caught: $$(grep -m1 'NOT EQUAL' $$dir/run.log)"; \
	else echo "tx-equiv-planted: FAIL, the proof stopped without a result"; exit 1; fi

paths-tx-prove-one:
	$(call paths_tx_prove,$(PATHS_ONE_DIR),tx-equiv,$(PATHS_ONE_RTL))

# Every unit's out-of-context synthesis must carry the image's synth_ecp5
# options, which are read from the image's synthesis script.
PATHS_IMAGE_SCRIPT := flow/synth.tcl

define paths_options_check
	@grep -q '^yosys synth_ecp5 -top ' $(PATHS_IMAGE_SCRIPT) \
	  || { echo "$(2): FAIL, no synth_ecp5 line in $(PATHS_IMAGE_SCRIPT)"; exit 1; }; \
	options=$$(sed -n 's/^yosys synth_ecp5 -top [^ ]*//p' $(PATHS_IMAGE_SCRIPT)); \
	lines=$$(grep -n 'synth_ecp5 -top yav1_' $(1)/*.mk | grep -v '^[^:]*/paths\.mk:' || true); \
	[ -n "$$lines" ] || { echo "$(2): FAIL, no unit synthesis found in $(1)"; exit 1; }; \
	status=0; count=0; \
	while IFS= read -r line; do \
	  count=$$((count + 1)); where=$${line%%:*}:$$(echo "$$line" | cut -d: -f2); \
	  top=$$(echo "$$line" | grep -o 'synth_ecp5 -top yav1_[a-z_$$*]*' | cut -d' ' -f3); \
	  for option in $$options; do \
	    echo "$$line" | grep -q -- " $$option\b" || { echo "$(2): FAIL, $$where ($$top) lacks $$option"; status=1; }; \
	  done; \
	done <<< "$$lines"; \
	echo "$(2): $$count unit synthesis commands checked for '$$(echo $$options)'"; \
	exit $$status
endef

.PHONY: ooc-options-check ooc-options-planted

ooc-options-check:
	$(call paths_options_check,mk,ooc-options-check)
	@echo "ooc-options-check: PASS"

# A copy of the fragments with the option taken off the lane must fail.
ooc-options-planted:
	@rm -rf $(PATHS_BUILD)/options_planted && mkdir -p $(PATHS_BUILD)/options_planted
	@cp mk/*.mk $(PATHS_BUILD)/options_planted/
	@sed -i 's/synth_ecp5 -top yav1_lane -nowidelut/synth_ecp5 -top yav1_lane/' $(PATHS_BUILD)/options_planted/lane.mk
	@if $(MAKE) --no-print-directory paths-options-one PATHS_ONE_DIR=$(PATHS_BUILD)/options_planted \
	     > $(PATHS_BUILD)/options_planted/run.log 2>&1; then \
	  echo "ooc-options-planted: FAIL, the lane without the option passed"; exit 1; \
	elif grep -q 'lacks' $(PATHS_BUILD)/options_planted/run.log; then \
	  echo "ooc-options-planted: caught: $$(grep -m1 lacks $(PATHS_BUILD)/options_planted/run.log)"; \
	else echo "ooc-options-planted: FAIL, the check stopped without a finding"; exit 1; fi

.PHONY: paths-options-one

paths-options-one:
	$(call paths_options_check,$(PATHS_ONE_DIR),ooc-options-check)
