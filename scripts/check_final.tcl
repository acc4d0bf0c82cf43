# ------------------------------------------------------------------
# check_final.tcl
# Final layout against the cell and outline targets
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

set slvt_share_limit  28.0
set cell_limit        100000
set frozen_die        {248.940 157.680}
set outline_tolerance 0.001

read_db $::env(TAE_DB)
set block [ord::get_db_block]

set failures 0
proc result {name passed detail} {
  global failures
  puts [format "%s  %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ------------------------------------------------------------------
# Cells by threshold flavour
# ------------------------------------------------------------------

# Taps, fill and decap have no function and are not counted
set counts {cell 0 physical 0 macro 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr counts cell
    dict incr counts vt_$flavour
  } else {
    result "cell kind" 0 "$name of [$inst getName] belongs to no threshold flavour"
  }
}
set cells [dict get $counts cell]
set slvt  [expr {[dict exists $counts vt_SL] ? [dict get $counts vt_SL] : 0}]
set share [expr {100.0 * $slvt / $cells}]

result "SLVT share" [expr {$share <= $slvt_share_limit}] \
  [format "%.1f%% of %d cells (limit %.0f%%)" $share $cells $slvt_share_limit]
foreach flavour {L R SL} {
  if {[dict exists $counts vt_$flavour]} {
    puts [format "      %-4s %6d cells, %4.1f%%" ${flavour}VT [dict get $counts vt_$flavour] \
      [expr {100.0 * [dict get $counts vt_$flavour] / $cells}]]
  }
}
result "cell count" [expr {$cells <= $cell_limit}] \
  "$cells placed cells, [dict get $counts physical] taps and fill, [dict get $counts macro] macros"
result "macro count" [expr {[dict get $counts macro] == 14}] "[dict get $counts macro] of 14"

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set width  [microns [$die dx]]
set height [microns [$die dy]]
lassign $frozen_die frozen_width frozen_height
result "die outline" [expr {abs($width - $frozen_width) <= $outline_tolerance
                            && abs($height - $frozen_height) <= $outline_tolerance}] \
  [format "%.3f x %.3f um, %.1f um2 (frozen %.3f x %.3f um)" $width $height \
     [expr {$width * $height}] $frozen_width $frozen_height]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
puts [format "      core %.3f x %.3f um, standard cells %.0f um2" \
  [microns [$core dx]] [microns [$core dy]] $cell_area]

if {$failures} {
  puts "FINAL TARGETS FAIL: $failures"
  exit 1
}
puts "FINAL TARGETS PASS"
