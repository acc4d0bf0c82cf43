# ------------------------------------------------------------------
# floorplan.tcl
# Outline, rows, tracks, macro placement and pins
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

read_physical_views
read_verilog [file join $flow_dir 1_synth.v]
link_design $design
read_constraints

set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Every DFFHQNx1 is counted at the size of the SDFHx1 that replaces it
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx1_ASAP7_75t_(.+)$} [$master getName] -> vt]} {
    set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt]
    incr flop_count
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# Both supply rails end inside the core only on whole row pairs
set row_pairs [expr {$core_height / (2 * $row_height)}]
set sites     [expr {$core_width / $site_width}]
if {abs($row_pairs - round($row_pairs)) > 1e-6 || abs($sites - round($sites)) > 1e-6} {
  utl::error FLW 121 "Core $core_width x $core_height um is not whole row pairs and sites."
}

set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

utl::report [format "Cells %.1f um2 (%d scan flops), macros %.1f um2" $cell_area $flop_count $macro_area]
utl::report [format "Core %.3f x %.3f um, utilization %.2f %%, aspect %.3f" \
  $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$core_width / $core_height}]]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------

set core     [$block getCoreArea]
set core_x0  [microns [$core xMin]]
set core_y0  [microns [$core yMin]]
set core_x1  [microns [$core xMax]]
set core_y1  [microns [$core yMax]]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]

# Macro origins snap toward the core centre, to 0.432 um in x (sites
# and M5 tracks) and to 2.16 um in y (rows and M4 tracks), so that
# every macro pin lands on a track.
proc place_macro_at {inst x y orient} {
  global centre_x centre_y
  set x [expr {0.432 * ($x < $centre_x ? ceil($x / 0.432 - 1e-6) : floor($x / 0.432 + 1e-6))}]
  set y [expr {2.16 * ($y < $centre_y ? ceil($y / 2.16 - 1e-6) : floor($y / 2.16 + 1e-6))}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# Instances of one macro, in the order of their names
proc macros_of {master} {
  set found {}
  foreach cell [get_cells -filter "ref_name == $master" *] {
    lappend found [list [get_full_name $cell] [sta::sta_to_db_inst $cell]]
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc macro_width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# Probe bit stored by a history macro, found by walking back from its
# wd_in[0] through the S2 copy and S1 capture registers to the pin.
proc history_probe_bit {inst} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter {lib_pin_name == wd_in[0]}]
  for {set stage 0} {$stage < 3} {incr stage} {
    set starts [get_fanin -to $pin -flat -startpoints_only]
    if {[llength $starts] != 1} {
      return -1
    }
    set start [lindex $starts 0]
    if {[get_property $start is_port]} {
      if {[regexp {^probe_data\[(\d+)\]$} [get_full_name $start] -> bit]} {
        return $bit
      }
      return -1
    }
    set pin [get_pins -of_objects [get_cells -of_objects $start] -filter {lib_pin_name == D}]
  }
  return -1
}

# History: slices 0 and 1 in the south-west, 2 and 3 in the south-east,
# each slice a column of its two banks with the outer slice at the edge
set history_slices {{} {} {} {}}
foreach inst [macros_of fakeram_256x64] {
  set bit [history_probe_bit $inst]
  if {$bit < 0 || $bit % 64} {
    utl::error FLW 201 "Cannot tell which probe slice [$inst getName] stores."
  }
  lset history_slices [expr {$bit / 64}] [concat [lindex $history_slices [expr {$bit / 64}]] $inst]
}
foreach slice {0 1 2 3} {
  if {[llength [lindex $history_slices $slice]] != 2} {
    utl::error FLW 202 "History slice $slice has [llength [lindex $history_slices $slice]] macros, 2 expected."
  }
}

set history_width  [macro_width [lindex $history_slices 0 0]]
set history_height [macro_height [lindex $history_slices 0 0]]
set history_column [expr {$history_width + $history_channel}]
foreach {slice x orient} [list \
    0 $core_x0                                             MY \
    1 [expr {$core_x0 + $history_column}]                  MY \
    2 [expr {$core_x1 - $history_column - $history_width}] R0 \
    3 [expr {$core_x1 - $history_width}]                   R0] {
  foreach inst [lindex $history_slices $slice] row {0 1} {
    place_macro_at $inst $x [expr {$core_y0 + $row * $history_height}] $orient
  }
}

# Scenario store: macros 0 and 1 in the north-west, 2 and 3 in the
# north-east. The inner macro of each pair serves the predicates.
set scenario [macros_of fakeram7_64x256]
if {[llength $scenario] != 4} {
  utl::error FLW 203 "Found [llength $scenario] scenario macros, 4 expected."
}
set scenario_width  [macro_width [lindex $scenario 0]]
set scenario_height [macro_height [lindex $scenario 0]]
set scenario_column [expr {$scenario_width + $scenario_channel}]
set scenario_y      [expr {$core_y1 - $scenario_height}]
foreach {index x orient} [list \
    0 $core_x0                                                MY \
    1 [expr {$core_x0 + $scenario_column}]                    MY \
    3 [expr {$core_x1 - $scenario_column - $scenario_width}]  R0 \
    2 [expr {$core_x1 - $scenario_width}]                     R0] {
  place_macro_at [lindex $scenario $index] $x $scenario_y $orient
}

# Event FIFO: back to back at the north edge centre, pins facing out,
# with a gap between them for the clock trunk
set regfiles [macros_of fakeregfile_128x64]
if {[llength $regfiles] != 2} {
  utl::error FLW 204 "Found [llength $regfiles] event FIFO macros, 2 expected."
}
set regfile_width  [macro_width [lindex $regfiles 0]]
set regfile_height [macro_height [lindex $regfiles 0]]
set clock_gap      4.32
place_macro_at [lindex $regfiles 0] \
  [expr {$centre_x - $clock_gap / 2 - $regfile_width}] [expr {$core_y1 - $regfile_height}] R0
place_macro_at [lindex $regfiles 1] \
  [expr {$centre_x + $clock_gap / 2}] [expr {$core_y1 - $regfile_height}] MY

check_macros

# ------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------

# One tie cell per load, placed next to it
foreach tie [list TIELOx1_ASAP7_75t_$vt_tag/L TIEHIx1_ASAP7_75t_$vt_tag/H] {
  repair_tie_fanout -separation 0.5 [get_lib_pins */$tie]
}
global_connect

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

# Global placement does not see the rows that the tap stage cuts
# around each macro, so a hard blockage covers every macro and its halo
foreach inst [concat [concat {*}$history_slices] $scenario $regfiles] {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_x0, [microns [$box xMin]] - $macro_halo)}] \
    [expr {max($core_y0, [microns [$box yMin]] - $macro_halo)}] \
    [expr {min($core_x1, [microns [$box xMax]] + $macro_halo)}] \
    [expr {min($core_y1, [microns [$box yMax]] + $macro_halo)}]]
}

# Partial blockages keep the channel beside each pin edge half free
# for the macro pins' wires, while the history copy and the hold
# buffers of the macro inputs can still sit next to the macros.
foreach {group width} [list \
    [concat {*}$history_slices] $history_channel \
    $scenario                   $scenario_channel] {
  foreach inst $group {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set x0 [expr {[microns [$box xMin]] - $width}]
      set x1 [expr {[microns [$box xMin]] - $macro_halo}]
    } else {
      set x0 [expr {[microns [$box xMax]] + $macro_halo}]
      set x1 [expr {[microns [$box xMax]] + $width}]
    }
    create_blockage -region [list $x0 [microns [$box yMin]] $x1 [microns [$box yMax]]] \
      -max_density $channel_density
  }
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

source [file join [file dirname [info script]] pins.tcl]

# ------------------------------------------------------------------
# Checks and output
# ------------------------------------------------------------------

stage_checks
write_stage 2_1_floorplan
