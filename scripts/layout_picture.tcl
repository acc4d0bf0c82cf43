# ------------------------------------------------------------------
# layout_picture.tcl
# Boxes of the layout picture, by unit
# ------------------------------------------------------------------

set database $::env(TAE_DB)
set box_file $::env(TAE_BOXES)

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {box} {
  global units
  format "%.3f %.3f %.3f %.3f" \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]
}

# ------------------------------------------------------------------
# Unit from the instance name
# ------------------------------------------------------------------

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc unit_of_name {name} {
  if {[regexp {^(clkbuf|delaybuf|clknet|clkload)} $name]} {
    return clock
  }
  if {[regexp {^g_engine\[(\d+)\]\.} $name -> engine]} {
    return engine_$engine
  }
  if {[regexp {^g_predicate\[\d+\]\.} $name]} {
    return predicate
  }
  if {[regexp {^u_(capture|history|scenario|event_fifo|regs|clock_reset|trigger)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}

set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set id [$inst getId]
  if {[$master isBlock]} {
    lappend macros $inst
    set unit($id) [unit_of_name [plain_name $inst]]
    continue
  }
  lappend cells $inst
  if {[$master getType] in $physical_types} {
    set unit($id) physical
  } else {
    set unit($id) [unit_of_name [plain_name $inst]]
  }
}

# ------------------------------------------------------------------
# Unit of unnamed logic from its connections
# ------------------------------------------------------------------

# Synthesis leaves most combinational cells and the placement buffers
# with flat names. Each such cell takes the unit that holds more than
# half of its loads, and failing that more than half of its drivers, so
# a buffer tree shared by several units goes to the unit that drives
# it. Clock and supply nets are not followed.
foreach inst $cells {
  set id [$inst getId]
  if {$unit($id) ne ""} {
    continue
  }
  set loads($id) {}
  set drivers($id) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend loads($id) [[$other getInst] getId]
        }
      }
    } elseif {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers($id) [[$other getInst] getId]
        }
      }
    }
  }
}

proc take_majority {neighbours_name} {
  upvar 1 $neighbours_name neighbours
  global unit
  set changed 0
  foreach id [array names neighbours] {
    if {$unit($id) ne ""} {
      continue
    }
    set votes {}
    foreach other $neighbours($id) {
      set vote $unit($other)
      if {$vote ni {"" clock physical}} {
        dict incr votes $vote
      }
    }
    if {[dict size $votes] == 0} {
      continue
    }
    lassign [lsort -stride 2 -index 1 -integer -decreasing $votes] leader count
    if {2 * $count > [tcl::mathop::+ {*}[dict values $votes]]} {
      set unit($id) $leader
      set changed 1
    }
  }
  return $changed
}

foreach direction {loads drivers} {
  while {[take_majority $direction]} {}
}

# ------------------------------------------------------------------
# Box file
# ------------------------------------------------------------------

set out [open $box_file w]
puts $out "die [microns [$block getDieArea]]"

foreach inst $macros {
  if {[$inst isPlaced]} {
    puts $out "macro [[$inst getMaster] getName] [plain_name $inst] [microns [$inst getBBox]]"
  }
}

set counts {}
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set name $unit([$inst getId])
  if {$name eq ""} {
    set name other
  }
  dict incr counts $name
  puts $out "cell $name [microns [$inst getBBox]]"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        puts $out "strap [$net getName] [microns $wire]"
      }
    }
  }
}

set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [microns $box]"
      incr pin_count
    }
  }
}
close $out

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

puts [format "%-14s %8d" macros [llength $macros]]
puts [format "%-14s %8d" pins $pin_count]
foreach {name count} [lsort -stride 2 $counts] {
  puts [format "%-14s %8d" $name $count]
}
