#!/bin/bash
# ======================================================================
# run_lanes.sh        Lane bench, and Decode at LANES 1, 2 and 4
# ======================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

build=build/tb/lanes
design=${DESIGN_JSON:-design.json}
mkdir -p "$build"

rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1
models="tb/models/fakeram_256x128.v tb/models/fakeram7_256x256.v tb/models/asap7_cells.v"
flags=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY
       --x-initial unique --x-assign unique -O1 -j 4)
passed=0
failed=0
lane_latency=

# A run passes when its last line before the simulator's report is BENCH PASS
verdict() {
  grep -v -E '^(- |FIGURE |$)' "$1" | tail -n 1
}

figure() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name { value = $3 } END { print value }' "$1"
}

result() {
  if [ "$2" = ok ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1: $2"
    failed=$((failed + 1))
  fi
}

# ----------------------------------------------------------------------
# Lane bench
# ----------------------------------------------------------------------

if verilator "${flags[@]}" --Mdir "$build/lane" --top-module oce_decoder_lane_tb -o lane_tb \
     $models $rtl tb/lane/oce_decoder_lane_tb.sv > "$build/lane_build.log" 2>&1; then
  "$build/lane/lane_tb" +period_ns=1.0 > "$build/lane.log" 2>&1
  line=$(verdict "$build/lane.log")
  grep FIGURE "$build/lane.log"
  lane_latency=$(figure "$build/lane.log" lane_latency_e0)
  if [ "$line" = "BENCH PASS" ]; then result lane ok; else result lane "$line (see $build/lane.log)"; fi
else
  result lane "build failed (see $build/lane_build.log)"
fi

# ----------------------------------------------------------------------
# Top bench with LANES from the command line
# ----------------------------------------------------------------------

# The committed bench keeps the default; this copy passes LANES down
sed -e 's/^module tunny_oce_tb;/module tunny_oce_tb #(parameter int LANES = 2);/' \
    -e 's/^  tunny_oce dut (/  tunny_oce #(.LANES(LANES)) dut (/' \
    tb/tunny_oce_tb.sv > "$build/tunny_oce_tb.sv"
if [ "$(grep -c -e '#(parameter int LANES = 2)' -e '#(.LANES(LANES))' "$build/tunny_oce_tb.sv")" != 2 ]; then
  result bench_copy "the LANES parameter could not be threaded into the bench copy"
  echo "$passed passed, $failed failed"
  exit 1
fi

for lanes in 1 2 4; do
  folder="$build/lanes$lanes"
  if ! verilator "${flags[@]}" -GLANES=$lanes --Mdir "$folder" --top-module tunny_oce_tb -o tunny_oce_tb \
         $models $rtl "$build/tunny_oce_tb.sv" > "$folder.build.log" 2>&1; then
    result "lanes=$lanes" "build failed (see $folder.build.log)"
    continue
  fi
  "$folder/tunny_oce_tb" +test=decode +period_ns=1.0 > "$folder.log" 2>&1
  line=$(verdict "$folder.log")
  seen=$(figure "$folder.log" lanes)
  cycles=$(figure "$folder.log" decode_pass_cycles)
  latency=$(figure "$folder.log" decode_latency_e0)
  echo "LANES $lanes: lanes figure ${seen:-none}, decode_pass_cycles ${cycles:-none}, decode_latency_e0 ${latency:-none}"
  if [ "$line" != "BENCH PASS" ]; then
    result "lanes=$lanes" "$line (see $folder.log)"
  elif [ "$seen" != "$lanes" ]; then
    result "lanes=$lanes" "CAPABILITY gives ${seen:-no} lanes"
  elif [ -z "$cycles" ] || [ $((cycles * lanes)) -ne 4096 ]; then
    result "lanes=$lanes" "decode_pass_cycles ${cycles:-missing} times $lanes is not 4096"
  # Bank read capture and the lane input register come ahead of the lane's own ports
  elif [ -z "$latency" ] || [ -z "${lane_latency:-}" ] || [ "$latency" -ne $((lane_latency + 2)) ]; then
    result "lanes=$lanes" "decode_latency_e0 ${latency:-missing} is not the lane's ${lane_latency:-missing} plus 2"
  else
    result "lanes=$lanes" ok
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
