#!/usr/bin/env bash
# ------------------------------------------------------------------
# scan_shift.sh
# Scan shift simulation through every chain
# ------------------------------------------------------------------
#
# Usage: scripts/scan_shift.sh [DATABASE]
# DATABASE defaults to $SCAN_DATABASE, then to build/flow/6_final.odb.
# Work files go to $SCAN_WORK, by default build/scan. The kit's cell
# models are read in place from $FLOW_HOME.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath -m "${1:-${SCAN_DATABASE:-$root/build/flow/6_final.odb}}")
work=$(realpath -m "${SCAN_WORK:-$root/build/scan}")
cells="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
threads=4

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

if [ ! -f "$database" ]; then
  fail "database $database does not exist"
fi
mkdir -p "$work"
rm -f "$work"/tae_scan*.v "$work"/chains.txt "$work"/scan_chain_*.svh "$work"/*.log

# ------------------------------------------------------------------
# Netlist and chain order
# ------------------------------------------------------------------

status=0
SCAN_DATABASE="$database" SCAN_WORK="$work" \
  openroad -exit -no_init -threads "$threads" "$root/tests/scan/scan_netlist.tcl" \
  > "$work/scan_netlist.log" 2>&1 || status=$?
grep '^Chain\|^All\|^Off' "$work/scan_netlist.log" || true

summary=""
if [ -s "$work/chains.txt" ]; then
  read -r -a lengths <<< "$(awk '$1 == "length" { printf "%s ", $3 }' "$work/chains.txt")"
  summary="${#lengths[@]} chains of ${lengths[*]} flip-flops"
fi

if [ "$status" -ne 0 ]; then
  message=$(sed -n 's/^\[ERROR [A-Z]*-[0-9]*\] //p' "$work/scan_netlist.log" | head -1)
  fail "${summary:+$summary, }${message:-openroad stopped, see $work/scan_netlist.log}"
fi
for file in tae_scan_raw.v scan_chain_sizes.svh scan_chain_taps.svh; do
  if [ ! -s "$work/$file" ]; then
    fail "$summary, openroad wrote no $file, see $work/scan_netlist.log"
  fi
done

# The kit ships RVT models only. Every threshold flavour of a cell has
# the same function, so LVT and SLVT cells take the RVT model.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$work/tae_scan_raw.v" > "$work/tae_scan.v"

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

# The kit's sequential models need UDPs and timing check nets, so
# those cells come from the project's own models
models=(
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$root/tests/scan/tae_scan_cells.sv"
  "$root/sim/fakeram_256x64.sv"
  "$root/sim/fakeram7_64x256.sv"
  "$root/sim/fakeregfile_128x64.sv"
)

if ! verilator --binary --timing -j "$threads" --top-module tae_scan_tb \
     --timescale 1ns/1ps -Wno-SPECIFYIGN -Wno-lint -Wno-style \
     -Mdir "$work/obj" -o tae_scan_tb -I"$work" \
     "${models[@]}" "$work/tae_scan.v" "$root/tests/scan/tae_scan_tb.sv" \
     > "$work/build.log" 2>&1; then
  fail "$summary, netlist does not build: $(grep -m1 '%Error\|%Warning' "$work/build.log" || echo "see $work/build.log")"
fi

# ------------------------------------------------------------------
# Shift
# ------------------------------------------------------------------

status=0
"$work/obj/tae_scan_tb" > "$work/scan_shift.log" 2>&1 || status=$?
grep '^CHAIN' "$work/scan_shift.log" || true

if [ "$status" -eq 0 ] && grep -q '^SCAN BENCH PASS' "$work/scan_shift.log"; then
  echo "SCAN SHIFT PASS: $summary"
  exit 0
fi

# Name the first flip-flop that went wrong in each failing chain
findings=$(awk '
  FNR == NR && $1 == "flop" { name[$2 " " $3] = $6; next }
  FNR != NR && $1 == "CHAIN" && ($14 != 0 || $16 != 0) {
    text = sprintf("chain %s: %s of %s bits wrong at scan_out", $2, $14, $8 + $10 + $12)
    if ($18 >= 0)
      text = text sprintf(", first wrong flip-flop at position %s (%s)", $18, name[$2 " " $18])
    printf "%s%s", sep, text
    sep = "; "
  }' "$work/chains.txt" "$work/scan_shift.log")
fail "$summary, ${findings:-bench stopped with status $status, see $work/scan_shift.log}"
