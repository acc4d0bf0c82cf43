#!/usr/bin/env bash
# ------------------------------------------------------------------
# layout_picture.sh
# Layout pictures of a tae database, two sizes
# ------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath -m "${1:-$root/build/flow/6_final.odb}")
picture=$(realpath -m "${2:-$root/build/pictures/tae_layout.png}")
small_picture=$(realpath -m "${3:-${picture%.png}_small.png}")
python=${PYTHON_EXE:-python3}

boxes=${picture%.png}.boxes
log=${picture%.png}.log

fail() {
  echo "LAYOUT PICTURE FAIL: $*"
  exit 1
}

[ -f "$database" ] || fail "$database does not exist"
"$python" -c "import pya" 2> /dev/null || fail "$python has no klayout module"
mkdir -p "$(dirname "$picture")" "$(dirname "$small_picture")"
rm -f "$boxes" "$picture" "$small_picture"

# ------------------------------------------------------------------
# Boxes from the database
# ------------------------------------------------------------------

TAE_DB=$database TAE_BOXES=$boxes \
  openroad -exit -no_init -threads 1 "$root/scripts/layout_picture.tcl" > "$log" 2>&1 ||
  fail "openroad stopped, see $log"
grep -q '^die ' "$boxes" 2> /dev/null || fail "no box file from $database, see $log"
sed -n '/^macros /,$p' "$log"

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

"$python" "$root/scripts/layout_picture.py" "$boxes" "$picture" 1600 || fail "rendering $picture stopped"
"$python" "$root/scripts/layout_picture.py" "$boxes" "$small_picture" 800 || fail "rendering $small_picture stopped"

for file in "$picture" "$small_picture"; do
  [ -s "$file" ] || fail "$file was not written"
done
echo "LAYOUT PICTURE DONE: $picture $small_picture"
