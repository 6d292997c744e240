#!/bin/bash
# ======================================================================
# run.sh        Split core reset falls at the ring node
# ======================================================================

# Usage: run.sh [--fault]. --fault runs the same cases on a copy of the
# RTL whose ring node takes the asynchronous core reset copy everywhere.

set -uo pipefail
cd "$(dirname "$0")/../.."

fault=0
case "${1:-}" in
  "") ;;
  --fault) fault=1 ;;
  *)
    echo "usage: $0 [--fault]"
    exit 1
    ;;
esac

design=${DESIGN_JSON:-design.json}
tests="idle_split request_split clocked_idle clocked_request snapshot_split snapshot_hold"
seconds=60
passed=0
failed=0
failing=""
ran=0

result() {
  if [ "$2" = ok ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1: $2"
    failed=$((failed + 1))
  fi
}

finish() {
  if [ "$fault" -eq 1 ] && [ "$ran" -eq 1 ]; then
    if [ -n "$failing" ]; then
      echo "fault copy: failing cases:$failing"
    else
      echo "fault copy: no case fails"
    fi
  fi
  echo "$passed passed, $failed failed"
  if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
    exit 0
  fi
  exit 1
}

for tool in iverilog vvp timeout python3; do
  if ! command -v "$tool" > /dev/null; then
    result setup "$tool not found"
    finish
  fi
done

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

build=build/reset_split
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
if [ -z "$rtl" ]; then
  result setup "no RTL files in $design"
  finish
fi

# The fault copy restores the node before the clocked copy: every use of
# core_reset_clocked_n but its declaration and register takes the
# asynchronous copy again.
if [ "$fault" -eq 1 ]; then
  build=$build/fault
  rm -rf "$build/rtl"
  mkdir -p "$build/rtl"
  copied=""
  for file in $rtl; do
    if [ ! -f "$file" ]; then
      result setup "$file not found"
      finish
    fi
    cp "$file" "$build/rtl/"
    copied="$copied $build/rtl/$(basename "$file")"
  done
  node=$build/rtl/oce_ring_node.sv
  if [ ! -f "$node" ]; then
    result setup "no oce_ring_node.sv among the RTL files"
    finish
  fi
  uses=$(grep -c '\bcore_reset_clocked_n\b' "$node")
  sed -i -E '/^\s*logic\s+core_reset_clocked_n\s*;|^\s*core_reset_clocked_n\s*<=/!s/\bcore_reset_clocked_n\b/core_reset_ring_n/g' "$node"
  left=$(grep -c '\bcore_reset_clocked_n\b' "$node")
  if [ "$left" -ne 2 ] || [ "$uses" -le 2 ]; then
    result setup "fault copy: $uses uses of core_reset_clocked_n before, $left after"
    finish
  fi
  echo "fault copy: $((uses - left)) uses of core_reset_clocked_n in $node now take core_reset_ring_n"
  rtl=$copied
fi

mkdir -p "$build"
sources="tb/models/asap7_cells.v tb/models/fakeram_256x128.v tb/models/fakeram7_256x256.v $rtl"

# ----------------------------------------------------------------------
# Build and runs
# ----------------------------------------------------------------------

# The testbench comes first, so that its timescale covers the sources
if ! iverilog -g2012 -o "$build/reset_split.vvp" -s reset_split_tb \
       tests/reset_split/reset_split_tb.sv $sources > "$build/build.log" 2>&1; then
  result build "iverilog failed (see $build/build.log)"
  finish
fi

for test in $tests; do
  # The snapshot hold runs with ring_clk at 25.6 MHz
  extra=""
  if [ "$test" = snapshot_hold ]; then
    extra="+ring_period_ns=39"
  fi
  timeout "$seconds" vvp -n "$build/reset_split.vvp" +test=$test $extra > "$build/$test.log" 2>&1 &
  echo $! > "$build/$test.pid"
done
for test in $tests; do
  wait "$(cat "$build/$test.pid")"
  echo $? > "$build/$test.status"
  rm -f "$build/$test.pid"
done

ran=1
for test in $tests; do
  log=$build/$test.log
  before=$failed
  grep -E "^(split|STATUS data word|command after)" "$log" | sed "s/^/$test: /"
  while read -r verdict line; do
    if [ "$verdict" = PASS ]; then
      result "$line" ok
    else
      result "$line" "see $log"
    fi
  done < <(grep -E '^(PASS|FAIL) ' "$log")
  grep -E '^request .* with nothing pending' "$log" | head -n 3 | sed "s/^/$test: /"
  status=$(cat "$build/$test.status")
  if [ "$status" -eq 124 ]; then
    result "$test" "timed out after $seconds s (see $log)"
  elif [ "$status" -ne 0 ]; then
    result "$test" "vvp exited with $status (see $log)"
  fi
  if grep -qE '^(ERROR|VVP ERROR|FATAL)|error:' "$log"; then
    result "$test" "assertion or simulator error in the run (see $log)"
  fi
  if ! grep -q "^END $test" "$log"; then
    result "$test" "the run did not finish (see $log)"
  fi
  if [ "$failed" -gt "$before" ]; then
    failing="$failing $test"
  fi
done

finish
