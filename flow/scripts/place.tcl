# ------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching, repair and legalization
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_stage 2_4_pdn
read_constraints
set_layer_parasitics

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# The channel blockages steer global placement only. The detailed
# placer takes a blockage of any density as hard and would push every
# cell out of the channels, so they go before legalization.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
write_stage 3_1_global

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc sorted_by {key insts {order -increasing}} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [$key $inst] $inst]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $order $keyed] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [[ord::get_db_block] makeNewNetName]]
    $iterm connect $net
  }
  return $net
}

# Every scan flip-flop, in chains of equal length
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFHx1_* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set total [llength $flops]
if {$total < $scan_chains} {
  utl::error FLW 601 "Only $total scan flip-flops for $scan_chains chains."
}

# Chain c takes the c-th horizontal band from the south. Inside its
# band it runs west to east in an odd number of strips, alternating
# direction, so that it starts near scan_in on the west edge and
# ends near scan_out on the east edge.
set flops [sorted_by centre_y $flops]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  set band   [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  set height [microns [expr {[centre_y [lindex $band end]] - [centre_y [lindex $band 0]]}]]
  set strips [expr {2 * int($height / 8.0) + 1}]
  set order  {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $length / $strips}]
    set last  [expr {($strip + 1) * $length / $strips - 1}]
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[sorted_by centre_x [lrange $band $first $last] $direction]
  }

  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [net_of [$flop findITerm QN]]
  }

  # The RTL drives scan_out low through a tie cell and a buffer. The port
  # moves to the last flip-flop's output, and the cells that drove it go
  # with their nets, which keep the port's name and would otherwise be
  # written out as a second driver of the port.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0
         && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    set input  [$driver findITerm A]
    set next   [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net [expr {$next ne "NULL" && [llength [$next getITerms]] == 1 ? $next : "NULL"}]
  }
  if {[$block findNet "scan_out\[$chain\]"] ni [list NULL [$scan_out getNet]]} {
    utl::error FLW 605 "A net named scan_out\[$chain\] is left that the port is not on."
  }
  utl::report "Scan chain $chain: $length flip-flops in $strips strips."
}

# Every SI is stitched, so the shift input tie goes
set tie_net [$block findNet scan_tie]
if {[llength [$tie_net getITerms]] != 1} {
  utl::error FLW 602 "[expr {[llength [$tie_net getITerms]] - 1}] SI pins are still tied."
}
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $tie_net

# The stitching changed nets behind the estimator, which must see
# them before the resizer works on them
estimate_parasitics -placement

# ------------------------------------------------------------------
# Port buffers and electrical repair
# ------------------------------------------------------------------

buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# ------------------------------------------------------------------
# Timing repair, slow corner
# ------------------------------------------------------------------

# The margin covers the few picoseconds that legalization takes back
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > [file join $report_dir 3_place_setup.rpt]
report_checks -path_delay max -sort_by_slack -group_path_count 200 -format end \
  > [file join $report_dir 3_place_endpoints.rpt]

# Summary
utl::teeFileBegin [file join $report_dir 3_place_summary.rpt]
report_worst_slack -max
report_tns
report_design_area
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict incr counts macro
  } elseif {[string match TAPCELL* $master]} {
    dict incr counts tap
  } else {
    dict incr counts cell
    regexp {_ASAP7_75t_(\w+)$} $master -> vt
    dict incr counts vt_$vt
  }
}
utl::report "Placed standard cells [dict get $counts cell], taps [dict get $counts tap], macros [dict get $counts macro]"
foreach vt [lsort [lsearch -all -inline [dict keys $counts] vt_*]] {
  utl::report [format "  %-4s %6d cells, %4.1f %%" [string range $vt 3 end] [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / [dict get $counts cell]}]]
}
utl::teeFileEnd

# ------------------------------------------------------------------
# Engine S3 copies
# ------------------------------------------------------------------

# Each engine's S3 copy must sit in that engine. A flip-flop of it
# fails when it lies both outside the box of its engine's state and
# counter registers, grown by s3_margin, and nearer the centre of the
# predicate field registers that feed it than its engine's centre.
# The engines crowd round the predicates, so neither test alone says
# that a copy has left its engine.
proc add_point {points key inst} {
  upvar $points found
  dict lappend found $key [list [centre_x $inst] [centre_y $inst]]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set copies {}
set points {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp $config_pattern $name]} {
    continue
  }
  if {[regexp $engine_pattern $name -> engine]} {
    if {[regexp $s3_pattern $name]} {
      dict lappend copies $engine $inst
    } else {
      add_point points $engine $inst
    }
  } elseif {[regexp $predicate_pattern $name]} {
    add_point points predicates $inst
  }
}
if {![dict exists $points predicates] || [dict size $copies] == 0
    || [dict size $copies] != [dict size $points] - 1} {
  utl::error FLW 603 "Found S3 copies in [dict size $copies] of [expr {[dict size $points] - 1}] engines."
}
lassign [mean_point [dict get $points predicates]] predicate_x predicate_y
set margin [dbu $s3_margin]
dict for {engine flops} $copies {
  set xs {}
  set ys {}
  foreach point [dict get $points $engine] {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set x0 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
  set y0 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
  lassign [mean_point [dict get $points $engine]] engine_x engine_y
  set worst 0.0
  foreach flop $flops {
    set x [centre_x $flop]
    set y [centre_y $flop]
    set own    [expr {hypot($x - $engine_x, $y - $engine_y)}]
    set other  [expr {hypot($x - $predicate_x, $y - $predicate_y)}]
    set inside [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
    if {!$inside && $own >= $other} {
      utl::error FLW 604 "S3 copy [$flop getName] lies outside engine $engine, nearer the predicates."
    }
    set worst [expr {max($worst, $own)}]
  }
  utl::report [format "Engine %s: %d S3 flip-flops, at most %.1f um from the engine registers' centre" \
    $engine [llength $flops] [microns $worst]]
}

# ------------------------------------------------------------------
# Checks and output
# ------------------------------------------------------------------

global_connect
stage_checks placed
write_stage 3_place
