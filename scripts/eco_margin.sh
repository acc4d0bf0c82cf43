#!/usr/bin/env bash
# ------------------------------------------------------------------
# eco_margin.sh
# Timing loss from 10% more wire capacitance
# ------------------------------------------------------------------

# The late kit update raises the wire capacitance of M1 to M7 by about
# 10%. Every signal and clock wire of the block lies on those layers,
# so every capacitance of the extracted SPEF is raised by 10%, and the
# database is timed again at SS (setup, tree) and FF (hold, tree).
# Arguments: database and SPEF, by default the final ones.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath "${1:-$root/build/flow/6_final.odb}")
spef=$(realpath "${2:-$root/build/flow/6_final.spef}")
work=$(realpath -m "${ECO_MARGIN_WORK:-$root/build/checks/eco_margin}")
scale=1.10

fail() {
  echo "ECO MARGIN FAIL: $*"
  exit 1
}

for file in "$database" "$spef"; do
  [ -f "$file" ] || fail "$file does not exist"
done
mkdir -p "$work"
cd "$root"

# ------------------------------------------------------------------
# Raised copy of the parasitics
# ------------------------------------------------------------------

# Ground and coupling capacitances are the last field of each line in a
# *CAP section, and the net total is the third field of *D_NET
awk -v scale="$scale" '
  /^\*D_NET/ { $3 = $3 * scale; section = ""; print; next }
  /^\*(CAP|RES|CONN|END)/ { section = $1; print; next }
  section == "*CAP" && NF >= 3 { $NF = $NF * scale }
  { print }' "$spef" > "$work/raised.spef"
if ! grep -q '^\*CAP' "$work/raised.spef"; then
  fail "$spef has no *CAP section"
fi

# ------------------------------------------------------------------
# Timing and tree, before and after
# ------------------------------------------------------------------

for variant in base raised; do
  file=$spef
  [ "$variant" = raised ] && file=$work/raised.spef
  for corner in SS FF; do
    TAE_DB=$database TAE_SPEF=$file TAE_CORNER=$corner TAE_MODE=func TAE_LIBERTY=$work/liberty_timing_$corner \
      openroad -exit -no_init -threads 4 scripts/timing_corner.tcl > "$work/timing_${variant}_$corner.log" 2>&1 &
    TAE_DB=$database TAE_SPEF=$file TAE_CORNER=$corner TAE_LIBERTY=$work/liberty_tree_$corner \
      openroad -exit -no_init -threads 4 scripts/clock_tree_report.tcl > "$work/tree_${variant}_$corner.log" 2>&1 &
  done
  wait
done

# First number after a label in a log, or a failure when it is missing
figure() {
  local log=$1 pattern=$2 field=$3 value
  value=$(awk -v pattern="$pattern" -v field="$field" '$0 ~ pattern { print $field; exit }' "$work/$log")
  [ -n "$value" ] || fail "no '$pattern' in $work/$log"
  echo "$value"
}

printf "%-26s %10s %10s %10s\n" quantity base raised change
row() {
  local name=$1 log=$2 pattern=$3 field=$4 base raised
  base=$(figure "${log/VARIANT/base}" "$pattern" "$field")
  raised=$(figure "${log/VARIANT/raised}" "$pattern" "$field")
  awk -v name="$name" -v base="$base" -v raised="$raised" \
    'BEGIN { printf "%-26s %10.1f %10.1f %+10.1f\n", name, base, raised, raised - base }'
}
row "setup WNS SS (ps)"        timing_VARIANT_SS.log "^worst slack max" 4
row "setup TNS SS (ps)"        timing_VARIANT_SS.log "^tns max"         3
row "hold WNS FF (ps)"         timing_VARIANT_FF.log "^worst slack min" 4
row "clk insertion SS (ps)"    tree_VARIANT_SS.log   "^clk "            4
row "clk skew SS (ps)"         tree_VARIANT_SS.log   "^clk "            5
row "clk_reg insertion SS (ps)" tree_VARIANT_SS.log  "^clk_reg "        4
row "clk_reg skew SS (ps)"     tree_VARIANT_SS.log   "^clk_reg "        5
row "clk insertion FF (ps)"    tree_VARIANT_FF.log   "^clk "            4
row "clk skew FF (ps)"         tree_VARIANT_FF.log   "^clk "            5
echo "ECO MARGIN DONE: logs in $work"
