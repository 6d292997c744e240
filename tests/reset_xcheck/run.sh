#!/bin/bash
# ======================================================================
# run.sh        Four-state reset check of the RTL or a netlist
# ======================================================================

# Usage: run.sh [NETLIST]. A netlist takes its cells from the kit models.

set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-}
design=${DESIGN_JSON:-design.json}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
tests="both core_alone ring_alone"
passed=0
failed=0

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
  echo "$passed passed, $failed failed"
  if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
    exit 0
  fi
  exit 1
}

if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  result setup "iverilog or vvp not found"
  finish
fi

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

if [ -z "$netlist" ]; then
  build=build/xcheck/rtl
  mkdir -p "$build"
  rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
  if [ -z "$rtl" ]; then
    result setup "no RTL files in $design"
    finish
  fi
  sources="tb/models/asap7_cells.v tb/models/fakeram_256x128.v tb/models/fakeram7_256x256.v $rtl"
else
  build=build/xcheck/netlist
  mkdir -p "$build/cells"
  kit=$flow_home/platforms/asap7/verilog/stdcell
  if [ ! -f "$netlist" ]; then
    result setup "netlist $netlist not found"
    finish
  fi
  if ! ls "$kit"/asap7sc7p5t_*.v > /dev/null 2>&1; then
    result setup "no ASAP7 cell models in $kit"
    finish
  fi

  # The kit models only the RVT cells; the other flavours have the same function
  rm -f "$build"/cells/*.v
  for model in "$kit"/asap7sc7p5t_*.v; do
    cp "$model" "$build/cells/"
    for flavour in L SL; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$build/cells/$(basename "$model" .v)_$flavour.v"
    done
  done
  sources="$netlist $build/cells/*.v tb/models/fakeram_256x128.v tb/models/fakeram7_256x256.v"
fi

# ----------------------------------------------------------------------
# Build and runs
# ----------------------------------------------------------------------

# The testbench comes first, so that its timescale covers the sources
if ! iverilog -g2012 -o "$build/reset_xcheck.vvp" -s reset_xcheck_tb \
       tests/reset_xcheck/reset_xcheck_tb.sv $sources > "$build/build.log" 2>&1; then
  result build "iverilog failed (see $build/build.log)"
  finish
fi

for test in $tests; do
  vvp -n "$build/reset_xcheck.vvp" +test=$test > "$build/$test.log" 2>&1 &
done
wait

for test in $tests; do
  log=$build/$test.log
  while read -r verdict line; do
    if [ "$verdict" = PASS ]; then
      result "$line" ok
    else
      result "$line" "see $log"
      grep -E '^(unknown|not low)' "$log" | head -n 3
    fi
  done < <(grep -E '^(PASS|FAIL) ' "$log")
  if grep -q '^ERROR' "$log"; then
    result "$test" "assertion or error in the run (see $log)"
  fi
  if ! grep -q "^END $test" "$log"; then
    result "$test" "the run did not finish (see $log)"
  fi
done

finish
