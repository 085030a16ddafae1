#!/usr/bin/env bash
# Planted faults for the replay capture checks of the top-level testbench
# usage: plant_replay_faults.sh BUILD_DIR MODEL_LIB SOURCE...

set -u

build=${1:?build directory}
model_lib=${2:?model library}
shift 2
case "$model_lib" in
  /*) ;;
  *) model_lib=$PWD/$model_lib ;;
esac
sources=("$@")
mkdir -p "$build"
capture=rtl/capture/yav1_capture.sv

# Apply a fault to a copy of the capture unit, build the testbench on it, run
# replay_run and expect a FAIL line that names the check.
plant() {
  local name=$1 expression=$2 expected=$3
  local dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  perl -0pe "$expression" "$capture" > "$dir/yav1_capture.sv"
  if cmp -s "$capture" "$dir/yav1_capture.sv"; then
    echo "replay-faults: $name did not apply" > "$dir/result"
    return
  fi
  local list=()
  for source in "${sources[@]}"; do
    if [ "$source" = "$capture" ]; then list+=("$dir/yav1_capture.sv"); else list+=("$source"); fi
  done
  if ! verilator --binary --timing -O2 -j 1 --top-module tb_top -Mdir "$dir/obj" -Wno-fatal -Wno-lint -Wno-style \
       -CFLAGS "-std=c++17 -O1 -I$PWD/model/include" -LDFLAGS "$model_lib" "${list[@]}" \
       > "$dir/build.log" 2>&1; then
    echo "replay-faults: $name did not build" > "$dir/result"
    return
  fi
  timeout 900 "$dir/obj/Vtb_top" +scenario=replay_run +seed=1 +rundir="$dir/run" > "$dir/run.log" 2>&1
  if grep -q "tb: PASS" "$dir/run.log"; then
    echo "replay-faults: $name NOT caught, tb_replay_run passed" > "$dir/result"
  elif grep "FAIL" "$dir/run.log" | grep -qF -- "$expected"; then
    echo "replay-faults: $name caught by \"$expected\"" > "$dir/result"
  else
    echo "replay-faults: $name failed without \"$expected\"" > "$dir/result"
  fi
}

echo "replay-faults: building four faulty copies of the capture unit, three at a time"

# wait for a free slot before the next build
throttle() {
  while [ "$(jobs -rp | wc -l)" -ge 3 ]; do sleep 5; done
}

# bursts whose first beat falls on cycle 7 of every 64 are dropped without a flag
throttle
plant burst_drop "s/assign burst_close = beat_taken && rd_ret_last\[s\] && burst_open;/assign burst_close = beat_taken && rd_ret_last[s] && burst_open && burst_cycle[5:0] != 6'd7;/" \
  "bursts in the capture and" &

# the lost flag stuck high
throttle
plant lost_high "s/assign lost    = lost_hold != 2'd0;/assign lost    = 1'b1;/" \
  "no capture record lost" &

# stream 1 writes every core reset as CORE_RESET, even after an abort
throttle
plant abort_code "s/event_new_code = reset_code;/event_new_code = s == 0 ? reset_code : CODE_CORE_RESET;/" \
  "of the 2 streams" &

# a disarm ends the capture with LINK_LOST
throttle
plant closing_code "s/final_code  <= CODE_END;/final_code  <= CODE_LINK_LOST;/" \
  "not END" &

wait
caught=0
missed=0
for result in "$build"/*/result; do
  cat "$result"
  if grep -q " caught by " "$result"; then caught=$((caught + 1)); else missed=$((missed + 1)); fi
done
echo "replay-faults: $caught caught, $missed missed"
[ "$missed" -eq 0 ] && [ "$caught" -eq 4 ]
