#!/usr/bin/env bash
# Planted faults for the capture checks

set -u

build=${1:?build directory}
mkdir -p "$build"
caught=0
missed=0

rtl=rtl/capture/yav1_capture.sv
tb=tb/unit/capture/tb_capture.sv
ram=rtl/wrap/asic/yav1_ram_1r1w.sv

# Apply a fault to a copy, run the testbench on it, and expect the named check to fail.
plant() {
  local name=$1 expression=$2 expected=$3
  local dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir"

  # apply the fault to a copy
  perl -0pe "$expression" "$rtl" > "$dir/yav1_capture.sv"
  if cmp -s "$rtl" "$dir/yav1_capture.sv"; then
    echo "capture-faults: $name did not apply"
    missed=$((missed + 1))
    return
  fi

  # build and run the copy
  echo "capture-faults: $name, building and running"
  if ! verilator --binary --timing -O1 -j 3 --top-module tb_capture -Mdir "$dir/obj" -Wno-fatal -Wno-lint -Wno-style \
       "$ram" "$dir/yav1_capture.sv" "$tb" > "$dir/build.log" 2>&1; then
    echo "capture-faults: $name does not build"
    missed=$((missed + 1))
    return
  fi
  timeout 600 "$dir/obj/Vtb_capture" +seed=1 > "$dir/run.log" 2>&1
  if grep -Eq '^capture: [0-9]+ passed, 0 failed$' "$dir/run.log"; then
    echo "capture-faults: $name NOT caught, every check passed"
    missed=$((missed + 1))
  elif grep -F -- "$expected" "$dir/run.log" | grep -q FAIL; then
    echo "capture-faults: $name caught by \"$expected\""
    caught=$((caught + 1))
  else
    echo "capture-faults: $name failed, but not in \"$expected\""
    grep FAIL "$dir/run.log" | head -3
    missed=$((missed + 1))
  fi
}

# out_ready sampled in frozen cycles too, so a change inside a freeze is lost
plant ready_in_freeze 's/if \(core_ce\)\n(\s*)ready_last <= out_ready\[s\];/ready_last <= out_ready[s];/' \
  "out_ready changes inside and outside a freeze"

# no stamp below 128 Ki cycles, so a long delta wraps
plant stamp_limit "s/ready_delta > 32'h0000_FFFF/ready_delta > 32'h0001_FFFF/" \
  "bursts and changes after 70,000 and 66,000 cycles"

# the gap flag never set by beats 1 and 2
plant gap_flag "s/burst_gap   <= burst_gap \|\| beat_step != 32'd1;/burst_gap   <= burst_gap;/" \
  "bursts, gaps, errors and out_ready changes"

# the freeze asked for only when a queue is full
plant freeze_late "s/\(DEPTH_LOG2 \+ 1\)'\(FREEZE_MARK\) \|\| fill\[1\] > \(DEPTH_LOG2 \+ 1\)'\(FREEZE_MARK\)/(DEPTH_LOG2 + 1)'(DEPTH - 1) || fill[1] > (DEPTH_LOG2 + 1)'(DEPTH - 1)/" \
  "mark flag asserted while the host is stopped"

# the freeze mark at half depth, which leaves no room for a lane wait of 513 bursts
plant mark_half "s/parameter int FREEZE_MARK = 384/parameter int FREEZE_MARK = 512/" \
  "513 bursts above the mark fit the queue"

echo "capture-faults: $caught caught, $missed missed"
[ "$missed" -eq 0 ] && [ "$caught" -gt 0 ]
