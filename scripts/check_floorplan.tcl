# ------------------------------------------------------------------
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow scripts setup.tcl]

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

# The specification's outline targets. The tolerance covers rounding
# the core to whole row pairs and sites.
set target_utilization 52.0
set utilization_margin 1.0
set target_aspect      1.6
set target_core        {244.620 153.360}
set settings_core      [list $core_width $core_height]
set aspect_margin      0.02
set target_top_layer   M7
set target_chains      8

set placed_db [file join $flow_dir 3_place.odb]
set scan_db   [file join $flow_dir 2_2_scan.odb]
set pin_file  [file join $root flow probe_pins.txt]
foreach {variable name} {CHECK_DB placed_db CHECK_SCAN_DB scan_db CHECK_PINS pin_file} {
  if {[info exists ::env($variable)]} {
    set $name [file normalize $::env($variable)]
  }
}

set failures 0
proc result {name passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}


# ------------------------------------------------------------------
# Scan stage: starting utilization and channels
# ------------------------------------------------------------------

# A second database holds the scan stage, before taps and repair
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $scan_db
set start_block [[$start_db getChip] getBlock]
set start_dbu   [$start_block getDbUnitsPerMicron]
set start_area  0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set start_area [expr {$start_area + double([$master getWidth]) * [$master getHeight] / $start_dbu / $start_dbu}]
}
set core [$start_block getCoreArea]
set core_width  [expr {double([$core dx]) / $start_dbu}]
set core_height [expr {double([$core dy]) / $start_dbu}]
set utilization [expr {100.0 * $start_area / ($core_width * $core_height)}]
set aspect      [expr {$core_width / $core_height}]

# The channel blockages steer global placement and are gone after it,
# so they are checked here: one beside the pin edge of every history
# and scenario macro, starting at most a halo away from that edge
set channels 0
set missing  {}
set slack    [expr {round($macro_halo * $start_dbu)}]
foreach inst [$start_block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    continue
  }
  set box  [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]}]
  set found 0
  foreach blockage [$start_block getBlockages] {
    set area [$blockage getBBox]
    set gap  [expr {[$inst getOrient] eq "R0" ? $edge - [$area xMax] : [$area xMin] - $edge}]
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100
        && $gap >= 0 && $gap <= $slack
        && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      set found 1
    }
  }
  if {$found} {
    incr channels
  } else {
    lappend missing [$inst getName]
  }
}
odb::dbDatabase_destroy $start_db

result utilization [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
  [format "%.2f %% (target %.1f +- %.1f)" $utilization $target_utilization $utilization_margin]
result aspect [expr {abs($aspect - $target_aspect) <= $aspect_margin}] \
  [format "%.3f (target %.2f +- %.2f)" $aspect $target_aspect $aspect_margin]
result settings_outline \
  [expr {[lindex $settings_core 0] == [lindex $target_core 0]
         && [lindex $settings_core 1] == [lindex $target_core 1]}] \
  "settings core [join $settings_core { x }] um, frozen [join $target_core { x }] um"

result channel_keepouts [expr {$channels == 12 && ![llength $missing]}] \
  "$channels pin-edge channels[expr {[llength $missing] ? ", missing beside [join $missing {, }]" : ""}]"

# ------------------------------------------------------------------
# Placed database
# ------------------------------------------------------------------

read_db $placed_db
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Orientation R0 or MY, and the pin edge (west in R0, east in MY) of
# every history and scenario macro faces the core centre
set macros  {}
set wrong   {}
set facing  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    set west [expr {[$box xMax] < $centre_x}]
    if {($west && [$inst getOrient] ne "MY") || (!$west && [$inst getOrient] ne "R0")} {
      lappend facing [$inst getName]
    }
  }
}
result macro_orientation [expr {[llength $macros] == 14 && ![llength $wrong]}] \
  "[llength $macros] macros[expr {[llength $wrong] ? ", wrong: [join $wrong {, }]" : ""}]"
result macro_pin_edges [expr {![llength $facing]}] \
  [expr {[llength $facing] ? "facing away: [join $facing {, }]" : "history and scenario pins face the centre"}]

# Quadrants, by instance name: history south with slices 0 and 1 in
# the west, scenario north with macros 0 and 1 in the west, event FIFO
# north near the centre
set misplaced {}
foreach inst $macros {
  set box    [$inst getBBox]
  set name   [string map {\\ ""} [$inst getName]]
  set north  [expr {[$box yMin] > $centre_y}]
  set west   [expr {[$box xMax] < $centre_x}]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      set ok [expr {!$north && [regexp {g_slice\[(\d)\]} $name -> slice] && $west == ($slice < 2)}]
    }
    fakeram7_64x256 {
      set ok [expr {$north && [regexp {\[(\d)\]} $name -> index] && $west == ($index < 2)}]
    }
    fakeregfile_128x64 {
      set ok [expr {$north && abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) < [$core dx] / 6}]
    }
    default {
      set ok 0
    }
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
result macro_quadrants [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "misplaced: [join $misplaced {, }]" : "every macro in its corner"}]

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

# No row, and so no cell, within the halo of a macro
set halo [dbu $macro_halo]
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set keep [$inst getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax]
        && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
    }
  }
}
result macro_halos [expr {$intruders == 0}] "$intruders rows inside a [format %.1f $macro_halo] um halo"

# A hard blockage over every macro and its halo, which global
# placement needs because it does not see the cut rows
set unguarded {}
foreach inst $macros {
  set keep [$inst getBBox]
  set found 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage getMaxDensity] == 0
        && [$area xMin] <= max([$core xMin], [$keep xMin] - $halo)
        && [$area yMin] <= max([$core yMin], [$keep yMin] - $halo)
        && [$area xMax] >= min([$core xMax], [$keep xMax] + $halo)
        && [$area yMax] >= min([$core yMax], [$keep yMax] + $halo)} {
      set found 1
    }
  }
  if {!$found} {
    lappend unguarded [$inst getName]
  }
}
result halo_blockages [expr {![llength $unguarded]}] \
  [expr {[llength $unguarded] ? "none over [join $unguarded {, }]" : "every macro and its halo blocked"}]

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return none
}

set off_side {}
set south_x  {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [pin_side $bterm]
  switch -regexp $name {
    {^probe_}                              { set allowed {south} }
    {^(xtrig_|s_axi_|clk$|rst_n$|reg_rst_n$)} { set allowed {north} }
    {^(test_mode|scan_en|scan_in|scan_out)} { set allowed {west east} }
    default                                { set allowed {} }
  }
  if {$side ni $allowed} {
    lappend off_side "$name $side"
  }
  if {$side eq "south"} {
    lappend south_x [list [[lindex [$bterm getBPins] 0] getBBox] $name]
  }
}
result pin_sides [expr {![llength $off_side]}] \
  [expr {[llength $off_side] ? "wrong side: [join [lrange $off_side 0 9] {, }]" : "every port on its edge"}]

set order {}
foreach line [split [read [set handle [open $pin_file]]] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend order $line
  }
}
close $handle
set placed_order {}
foreach pair [lsort -command {apply {{a b} {
    expr {[[lindex $a 0] xMin] - [[lindex $b 0] xMin]}}}} $south_x] {
  lappend placed_order [lindex $pair 1]
}
set first_difference [lsearch -exact -not [lmap a $order b $placed_order {expr {$a eq $b}}] 1]
result south_pin_order [expr {$order eq $placed_order}] \
  [expr {$order eq $placed_order ? "[llength $order] pins in the order of [file tail $pin_file]" :
         "differs at position $first_difference: [lindex $placed_order $first_difference] where [lindex $order $first_difference] is listed"}]

set clock_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set clock_offset [microns [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
result clock_pin [expr {[pin_side [$block findBTerm $clock_port]] eq "north" && $clock_offset < 2.0}] \
  [format "north edge, %.2f um from the centre" $clock_offset]

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set tech       [ord::get_db_tech]
set top_level  [[$tech findLayer $target_top_layer] getRoutingLevel]
set high       {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
}
result signal_layers [expr {![llength $high] && $signal_layers eq "M2-$target_top_layer"
    && $top_signal_layer eq $target_top_layer && [lindex [split $clock_layers -] 1] eq $target_top_layer}] \
  "settings: signals $signal_layers, clock $clock_layers[expr {[llength $high] ? ", above $target_top_layer: [join [lrange $high 0 4] {, }]" : ""}]"

set supply_pins {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
result supply_pins [expr {[llength $supply_pins] && [lsort -unique $supply_pins] eq "M9"}] \
  "[llength $supply_pins] supply pin shapes on [lsort -unique $supply_pins]"

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Sinks of a net that continue a chain: SI pins and scan outputs, seen
# through the buffers and inverters that repair may have put in
proc chain_sinks {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend sinks [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend sinks [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[chain_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

set on_chain {}
set lengths  {}
set broken   {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing"
    continue
  }
  set net    [$port getNet]
  set length 0
  while 1 {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      lappend broken "chain $chain forks or stops after $length flip-flops"
      break
    }
    lassign [lindex $sinks 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        lappend broken "chain $chain ends on $item"
      }
      break
    }
    if {[dict exists $on_chain $item]} {
      lappend broken "chain $chain loops at [$item getName]"
      break
    }
    dict set on_chain $item $chain
    incr length
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend broken "chain $chain stops at [$item getName]"
      break
    }
  }
  lappend lengths $length
}
set extra [expr {[$block findBTerm "scan_in\[$target_chains\]"] ne "NULL"}]
result scan_chains [expr {![llength $broken] && !$extra}] \
  "[llength $lengths] chains[expr {[llength $broken] ? ": [join [lrange $broken 0 4] {; }]" : ""}]"

# Every register except the reset synchronizers is on a chain
set off_chain {}
set synchronizers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master]} {
    incr synchronizers
    if {[dict exists $on_chain $inst]} {
      lappend off_chain "[$inst getName] (synchronizer on a chain)"
    }
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![dict exists $on_chain $inst]} {
    lappend off_chain [$inst getName]
  }
}
result scan_coverage [expr {![llength $off_chain] && $synchronizers > 0}] \
  "[dict size $on_chain] flip-flops on chains, $synchronizers synchronizer flip-flops off them[expr {[llength $off_chain] ? ", wrong: [join [lrange $off_chain 0 4] {, }]" : ""}]"

set longest  [tcl::mathfunc::max {*}[concat $lengths 0]]
set shortest [tcl::mathfunc::min {*}[concat $lengths $longest]]
result scan_balance [expr {[llength $lengths] == $target_chains && $longest - $shortest <= 1}] \
  "lengths $shortest to $longest"

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures} {
  utl::error FLW 901 "$failures floorplan or scan checks failed."
}
puts "All floorplan and scan checks passed."
