#!/bin/bash
# ======================================================================
# run.sh        Scan shift simulation of a netlist
# ======================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/flow/final.v}
chains=${2:-build/flow/scan_chains.txt}
out=${3:-build/scan_shift}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

for file in "$netlist" "$chains"; do
  [ -f "$file" ] || fail "no $file"
done
for tool in yosys verilator; do
  command -v "$tool" > /dev/null || fail "no $tool"
done
rm -rf "$out"
mkdir -p "$out/liberty"

# ----------------------------------------------------------------------
# Chain lengths as stitched
# ----------------------------------------------------------------------

plusargs=()
while read -r _ chain _ length _; do
  plusargs+=("+length$chain=$length")
done < <(grep '^chain ' "$chains")
[ ${#plusargs[@]} -gt 0 ] || fail "no chain in $chains"

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

# Yosys builds the cells of each flavour that the netlist uses from the
# typical Liberty. It skips the clock gate, and the project's own
# models of the clock gate and the reset flop stand in for the kit's.
flavours=$(grep -oE '_ASAP7_75t_(L|R|SL) ' "$netlist" | sort -u | sed -E 's/_ASAP7_75t_(\w+) /\1/')
[ -n "$flavours" ] || fail "no kit cell in $netlist"
script=""
for flavour in $flavours; do
  for file in "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavour}VT_TT_nldm_2*.lib.gz \
              "$lib_dir"/asap7sc7p5t_SEQ_${flavour}VT_TT_nldm_220123.lib; do
    [ -f "$file" ] || fail "no $file"
    copy=$out/liberty/$(basename "$file" .gz)
    case "$file" in
      *.gz) zcat "$file" > "$copy" ;;
      *)    cp "$file" "$copy" ;;
    esac
    script+="read_liberty -ignore_miss_func $copy; "
  done
done
script+="delete DFFASRHQNx1_ASAP7_75t_L; write_verilog -noattr $out/cells.v"
yosys -q -l "$out/cells.log" -p "$script" > /dev/null || fail "yosys could not model the cells, see $out/cells.log"

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

verilator --binary --timing --timescale 1ns/1ps -O1 -j 8 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-COMBDLY \
  --top-module scan_shift_tb --Mdir "$out/obj" \
  tests/scan_shift/scan_shift_tb.sv "$netlist" "$out/cells.v" \
  tb/models/asap7_cells.v tb/models/fakeram_256x128.v tb/models/fakeram7_256x256.v \
  > "$out/build.log" 2>&1 || fail "verilator could not build the bench, see $out/build.log"

"$out/obj/Vscan_shift_tb" "${plusargs[@]}" 2>&1 | tee "$out/run.log"
verdict=$(grep -E '^(PASS|FAIL) scan_shift' "$out/run.log" | tail -n 1)
[ -n "$verdict" ] || fail "the bench gave no verdict, see $out/run.log"
[[ $verdict == PASS* ]]
