# ------------------------------------------------------------------
# congestion_report.tcl
# Global-route track use in the north corners
# ------------------------------------------------------------------

# The scenario macros stand in pairs in the two north corners, and the
# channel inside each pair carries their 521 pins. Each corner and each
# channel must keep its use of every layer's tracks below the limit, so
# that detailed routing has room. Use is the length of global-route
# guides in the region over the length of its tracks, a guide counting
# as one track.
set database $::env(TAE_DB)
set use_limit 70.0

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------

set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set pairs {}
foreach inst [$block getInsts] {
  if {![string match u_scenario.* [$inst getName]] || ![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 < $middle_y} {
    continue
  }
  set side [expr {([$box xMin] + [$box xMax]) / 2 < $middle_x ? "west" : "east"}]
  dict lappend pairs $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set regions {}
foreach side {west east} {
  if {![dict exists $pairs $side] || [llength [dict get $pairs $side]] != 2} {
    puts "CONGESTION FAIL: the $side corner does not hold two scenario macros"
    exit 1
  }
  set boxes [lsort -integer -index 0 [dict get $pairs $side]]
  lassign [lindex $boxes 0] ax0 ay0 ax1 ay1
  lassign [lindex $boxes 1] bx0 by0 bx1 by1
  set y0 [expr {min($ay0, $by0)}]
  if {$side eq "west"} {
    dict set regions "north-west corner" [list [$core xMin] $y0 $bx1 [$core yMax]]
  } else {
    dict set regions "north-east corner" [list $ax0 $y0 [$core xMax] [$core yMax]]
  }
  dict set regions "$side pair channel" [list $ax1 $y0 $bx0 [$core yMax]]
}

# ------------------------------------------------------------------
# Guide length by region and layer
# ------------------------------------------------------------------

set layers {M2 M3 M4 M5 M6 M7}
set used {}
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    incr guides
    set box   [$guide getBox]
    set layer [$guide getLayer]
    dict for {name region} $regions {
      lassign $region x0 y0 x1 y1
      set cx0 [expr {max([$box xMin], $x0)}]
      set cx1 [expr {min([$box xMax], $x1)}]
      set cy0 [expr {max([$box yMin], $y0)}]
      set cy1 [expr {min([$box yMax], $y1)}]
      if {$cx1 <= $cx0 || $cy1 <= $cy0} {
        continue
      }
      set length [expr {[$layer getDirection] eq "HORIZONTAL" ? $cx1 - $cx0 : $cy1 - $cy0}]
      dict set used $name [$layer getName] \
        [expr {([dict exists $used $name [$layer getName]] ? [dict get $used $name [$layer getName]] : 0) + $length}]
    }
  }
}
if {!$guides} {
  puts "CONGESTION FAIL: $database holds no global-route guides"
  exit 1
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set failures {}
puts [format "%-20s %-18s %s" region "size (um)" "track use per layer (%)"]
puts [format "%-20s %-18s %s" "" "" [join [lmap layer $layers {format %6s $layer}] ""]]
dict for {name region} $regions {
  lassign $region x0 y0 x1 y1
  set line ""
  foreach layer $layers {
    set pitch [[$tech findLayer $layer] getPitch]
    if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
      set capacity [expr {double($y1 - $y0) / $pitch * ($x1 - $x0)}]
    } else {
      set capacity [expr {double($x1 - $x0) / $pitch * ($y1 - $y0)}]
    }
    set length [expr {[dict exists $used $name $layer] ? [dict get $used $name $layer] : 0}]
    set use [expr {100.0 * $length / $capacity}]
    append line [format %6.1f $use]
    if {$use > $use_limit} {
      lappend failures [format "%s %s at %.1f%%" $name $layer $use]
    }
  }
  puts [format "%-20s %-18s %s" $name \
    [format "%.1f x %.1f" [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]] $line]
}

if {[llength $failures]} {
  puts "CONGESTION FAIL: over $use_limit% in [join $failures {, }]"
  exit 1
}
puts "CONGESTION PASS: every north corner layer below $use_limit%"
