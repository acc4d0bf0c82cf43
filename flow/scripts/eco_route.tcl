# ------------------------------------------------------------------
# eco_route.tcl
# Timing ECO round on a routed database
# ------------------------------------------------------------------

# One corner is loaded, as sign-off times them, because with two OpenSTA
# gives the register clock the latency of one corner at the other.
# TAE_ECO names the round: setup at SS, with the edits, hold at FF, or
# slew at SS, the flow's electrical repair on the routed wires.
# TAE_ECO_FROM and TAE_ECO_TO name the databases, TAE_ECO_SPEF the
# routed wires of the first, extracted in a session of its own. The
# optional TAE_ECO_EDITS is sourced ahead of the repair, and the
# optional TAE_ECO_KIT names a folder with the layer RC of the kit
# update and the cells that it bans, one a line, which repair must not
# use. Cells that the round
# leaves alone are locked while the new ones are legalized, and only
# the touched nets lose their wires before the incremental routes.
set round    $::env(TAE_ECO)
set source   $::env(TAE_ECO_FROM)
set target   $::env(TAE_ECO_TO)
set root     [file normalize [file join [file dirname [info script]] .. ..]]
set flow_dir [file normalize [file dirname $target]]
set reports  [file join $flow_dir reports]
set stage    [file rootname [file tail $target]]
file mkdir $reports

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_backend.tcl]
source [file join $root scripts views.tcl]

# Slew margin of the slew round, in % of the limit, and the buffer that
# it inserts. The global route estimate had the long shift hops between
# clock leaves under the 320 ps limit at SS where the routed wires of
# r19 to r21 ran up to 9% over it, so the round judges the extracted
# wires.
set eco_slew_margin 10
set eco_slew_buffer BUFx4_ASAP7_75t_R

# Loads of one slew buffer. In r26 one BUFx4 took 56 scan enable pins
# and drove them at 322 ps at SS, so larger groups are split.
set eco_slew_fanout 24

set corner [dict get {setup SS hold FF slew SS} $round]
read_db $source
set block [ord::get_db_block]
read_cell_views $corner [file join $flow_dir liberty_$stage] SL

set kit $platform
set banned {}
if {[info exists ::env(TAE_ECO_KIT)]} {
  set kit $::env(TAE_ECO_KIT)
  set handle [open [file join $kit banned_cells.txt]]
  set banned [split [string trim [read $handle]] \n]
  close $handle
}
source $kit/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
read_spef $::env(TAE_ECO_SPEF)

set ::clock_tree_built 1
read_sdc [file join $root constraints tae_func.sdc]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_dont_use [concat $dont_use_cells $banned]

proc slack_summary {label} {
  global reports stage round
  set side [dict get {setup max hold min slew max} $round]
  utl::teeFileBegin [file join $reports ${stage}_$label.rpt]
  report_worst_slack -$side -digits 1
  report_tns -digits 1
  report_checks -path_delay $side -group_path_count 10 -format end -digits 1
  report_check_types -max_slew -max_capacitance -violators
  utl::teeFileEnd
}

slack_summary before

# ------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------

# Fill and decap are left out of the counts
proc fill_cell {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# Fill goes, so the new cells find room. It is placed again at the end.
set start {}
foreach inst [$block getInsts] {
  if {[fill_cell $inst]} {
    continue
  }
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers

# ------------------------------------------------------------------
# Hold endpoints left by repair
# ------------------------------------------------------------------

# repair_timing -hold can leave a few endpoints short. In r27 two data
# inputs of a scenario macro kept -2.9 and -1.4 ps after the last hold
# round at global route, and -3.2 and -2.9 ps at FF on the routed wires,
# with 745 ps of setup slack. Each endpoint of a cell that still misses
# hold gets one delay cell in front of its pin.
set eco_hold_cell HB1xp67_ASAP7_75t_R

proc repair_hold_left {report} {
  global eco_hold_cell
  set paths [find_timing_paths -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set handle [open $report w]
  puts $handle "Endpoints that miss hold after repair_timing: [llength $paths]"
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach path $paths {
    set pin [get_property $path endpoint]
    set line [format "%s %.1f ps" [get_full_name $pin] [get_property $path slack]]
    if {[$pin is_top_level_port]} {
      puts $handle "$line: a port, left"
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $eco_hold_cell -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_cell -net_name hold_net
    incr count
    puts $handle "$line: $eco_hold_cell in front of it"
  }
  puts $handle "Delay cells inserted: $count"
  close $handle
  utl::report "Hold endpoints left by repair: $count delay cells."
}

# ------------------------------------------------------------------
# Slew round
# ------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Each signal net with a load pin over the slew limit, less the margin,
# gets buffers for its far loads: those farther from the driver than
# half the distance of the farthest, in groups of at most
# eco_slew_fanout along their longer extent. Each buffer sits halfway
# between the driver and the centre of its group. repair_design finds such nets,
# but its own wire estimate put the long shift hop of r21 under the
# limit, so it left it unbuffered. A clock net or a net driven by a port
# is only reported.
proc repair_slew {report} {
  global eco_slew_margin eco_slew_buffer eco_slew_fanout block
  set limit [expr {[rsz::default_max_slew] * 1e12 * (1 - $eco_slew_margin / 100.0)}]
  set nets {}
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      set name [[[sta::sta_to_db_pin $pin] getNet] getName]
      dict lappend nets $name [format "%s %.1f" [get_full_name $pin] $slew]
      dict set pins $name $pin
    }
  }

  set handle [open $report w]
  puts $handle [format "Load pins over %.1f ps at SS on the extracted wires: %d in %d nets" \
    $limit [llength [concat {*}[dict values $nets]]] [dict size $nets]]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach name [lsort [dict keys $nets]] {
    puts $handle "net $name: [join [dict get $nets $name] {, }]"
    set net [get_nets -of_objects [dict get $pins $name]]
    set driver {}
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm isOutputSignal]} {
        set driver [centre [$iterm getInst]]
      } else {
        lappend loads [list $pin {*}[centre [$iterm getInst]]]
      }
    }
    if {[[$block findNet $name] getSigType] eq "CLOCK" || ![llength $driver]} {
      puts $handle "  left: a clock net or a net without a driving cell"
      continue
    }
    lassign $driver dx dy
    set farthest 0
    foreach load $loads {
      lassign $load pin x y
      set farthest [expr {max($farthest, abs($x - $dx) + abs($y - $dy))}]
    }
    set far {}
    set xs {}
    set ys {}
    foreach load $loads {
      lassign $load pin x y
      if {abs($x - $dx) + abs($y - $dy) > $farthest / 2.0} {
        lappend far [list $pin $x $y]
        lappend xs $x
        lappend ys $y
      }
    }

    # Groups follow the longer side of the far loads' extent
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set far [lsort -real -index $axis $far]
    set groups [expr {([llength $far] + $eco_slew_fanout - 1) / $eco_slew_fanout}]
    set size [expr {([llength $far] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $far]} {incr first $size} {
      set group [lrange $far $first [expr {$first + $size - 1}]]
      set sx 0.0
      set sy 0.0
      foreach load $group {
        lassign $load pin x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set group_pins [lmap load $group {lindex $load 0}]
      set bx [expr {($dx + $sx / [llength $group]) / 2.0 / $dbu}]
      set by [expr {($dy + $sy / [llength $group]) / 2.0 / $dbu}]
      # insert_buffer takes the net only with several loads, and appends a
      # number to the names
      set target [expr {[llength $group_pins] > 1 ? [list -net $net] : {}}]
      insert_buffer -buffer_cell $eco_slew_buffer {*}$target -load_pins $group_pins \
        -location [list $bx $by] -buffer_name slew_buffer -net_name slew_net
      incr count
      set buffer [[[[sta::sta_to_db_pin [lindex $group_pins 0]] getNet] getFirstOutput] getInst]
      puts $handle [format "  %s at (%.2f, %.2f) um for %s, farthest load %.1f um from the driver" \
        [$buffer getName] $bx $by [join [lmap pin $group_pins {get_full_name $pin}] {, }] \
        [expr {$farthest / $dbu}]]
    }
  }
  puts $handle "Buffers inserted: $count"
  close $handle
  utl::report "Slew round: $count buffers in [dict size $nets] nets."
}

# ------------------------------------------------------------------
# Edits and repair
# ------------------------------------------------------------------

global_route -start_incremental

if {$round eq "setup"} {
  if {[info exists ::env(TAE_ECO_EDITS)]} {
    set kit_report [file join $reports ${stage}_edits.txt]
    source $::env(TAE_ECO_EDITS)
  }
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
} elseif {$round eq "slew"} {
  repair_slew [file join $reports ${stage}_slew.txt]
} else {
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_share
  repair_hold_left [file join $reports ${stage}_hold.txt]
}

# ------------------------------------------------------------------
# Legalization with the unchanged cells locked
# ------------------------------------------------------------------

set added {}
set resized {}
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[fill_cell $inst]} {
    continue
  }
  incr kept
  if {![dict exists $start $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set removed [expr {[dict size $start] - ($kept - [llength $added])}]

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ------------------------------------------------------------------
# Touched nets
# ------------------------------------------------------------------

# A net is touched when one of its cells is new, resized or moved, or
# when its pins changed. Its wire goes, and the incremental routes
# give it new guides and wires.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      lappend moved $inst
    }
  }
}

set touched {}
foreach inst [concat $added $resized $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report [format "ECO: %d cells added, %d removed, %d resized, %d moved, %d nets rerouted." \
  [llength $added] $removed [llength $resized] [llength $moved] [dict size $touched]]

global_route -end_incremental \
  -congestion_report_file [file join $reports ${stage}_congestion.rpt]

# ------------------------------------------------------------------
# Detailed route of the touched nets
# ------------------------------------------------------------------

# The router can stop on a pin without an access point (DRT-1231) on
# a net beside the edits. It names the pin only in its log, so the
# route is logged to a file of its own. The pin's net loses its wire
# too, and the router runs again.
set_thread_count $route_threads
for {set attempt 1} {1} {incr attempt} {
  set route_log [file join $reports ${stage}_route_${attempt}.log]
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route -output_drc [file join $reports ${stage}_drc.rpt] -verbose 1} message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }

  set handle [open $route_log]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set split [string last / $pin]
    set inst_name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 903 "DRT-1231 names the pin $pin, whose cell is not in the database."
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {$attempt > 2 || ![llength $nets]} {
    utl::error FLW 901 "Detailed route of the ECO failed: $message"
  }

  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched [$net getName] $net
  }
  utl::report "Detailed route again with [llength $nets] more nets unrouted."
}

if {![design_is_routed]} {
  utl::error FLW 902 "The ECO left unrouted nets."
}

# ------------------------------------------------------------------
# Fill and output
# ------------------------------------------------------------------

# Cells that repair moved to SLVT need fill of their own flavour
set eco_fill_cells $fill_cells
foreach cell $fill_cells {
  if {[string match *_ASAP7_75t_L $cell]} {
    lappend eco_fill_cells [string range $cell 0 end-1]SL
  }
}
filler_placement $eco_fill_cells
check_placement -verbose
global_connect

set handle [open [file join $reports ${stage}_changes.txt] w]
puts $handle "cells_added [llength $added]"
puts $handle "cells_removed $removed"
puts $handle "cells_resized [llength $resized]"
puts $handle "cells_moved [llength $moved]"
puts $handle "nets_rerouted [dict size $touched]"
close $handle

write_db $target
