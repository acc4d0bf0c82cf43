# ------------------------------------------------------------------
# size_by_unit.tcl
# Standard cells and area by unit
# ------------------------------------------------------------------

# Synthesis keeps the hierarchical names of registers, clock gates and
# macros only. The other cells of the netlist have numbered names
# (_012345_) and take the unit of the registers and macros that they
# feed. A cell that feeds several units takes the unit of the registers
# and macros that feed it, and a cell that both rules leave open counts
# as shared. Cells that the flow adds are told apart by their names.
read_db $::env(TAE_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set failures 0
proc result {name passed detail} {
  global failures
  puts [format "%s  %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

# ------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------

set rows {
  engine       "Engines"
  predicate    "Predicates"
  config       "Configuration registers"
  capture      "Capture"
  trigger      "Trigger"
  history      "History"
  scenario     "Scenario"
  event_fifo   "Event FIFO"
  regs         "AXI register slave"
  clock_reset  "Clock and reset"
  shared       "Shared by several units"
  clock_gate   "Clock gates"
  clock_tree   "Clock tree buffers"
  clock_load   "Clock tree dummy loads"
  placement    "Placement buffers"
  port         "Port buffers"
  repair       "Repair buffers and clones"
  scan_enable  "Scan enable buffers"
  hold_macro   "Hold buffers, macro inputs"
  hold_scan    "Hold buffers, shift paths"
  hold_port    "Hold buffers, input ports"
  hold_other   "Hold buffers, other paths"
  tie          "Tie cells"
  macro        "Macros"
  tap          "Taps"
  fill         "Fill"
  decap        "Decap"
}
set physical_rows {macro tap fill decap}

# Names that the flow gives to the cells it adds, the buffers of its
# slew round among the repair buffers. Buffers of the
# resizer that drive a clock net belong to the clock tree.
set flow_names {
  {^(clkbuf|delaybuf)_}   clock_tree
  {^clkload\d+$}          clock_load
  {^hold\d+$}             hold
  {^place\d+$}            placement
  {^(input|output)\d+$}   port
  {^(wire|rebuffer|split|clone|fanout|max_cap|max_length|load_slew|slew_buffer)\d+$} repair
}

set top_units {capture trigger history scenario event_fifo regs clock_reset}

# Unit of a hierarchical name, as {row owner}
proc unit_of {name} {
  global top_units
  set name [string map {\\ ""} $name]
  if {[regexp {^g_(engine|predicate)\[(\d+)\]\.} $name -> row index]} {
    set owner "$row $index"
  } elseif {[regexp {^u_([a-z_]+)\.} $name -> row] && $row in $top_units} {
    set owner $row
  } else {
    return {}
  }
  if {[regexp {\.u_(config|control)\.} $name]} {
    set row config
  }
  return [list $row $owner]
}

# ------------------------------------------------------------------
# Cell kinds
# ------------------------------------------------------------------

# An end is a register, clock gate or macro with a unit. A through cell
# is a combinational cell that the tracing passes.
set owner_bits {}
proc owner_bit {owner} {
  global owner_bits
  if {![dict exists $owner_bits $owner]} {
    dict set owner_bits $owner [dict size $owner_bits]
  }
  return [expr {1 << [dict get $owner_bits $owner]}]
}

# Rows that the cell type decides, with the kind of the cell
set master_rows {
  {^TAPCELL} none tap
  {^FILLER}  none fill
  {^DECAP}   none decap
  {^TIE}     none tie
  {^ICG}     end  clock_gate
}

set row_of   {}
set numbered {}
set unknown  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell   [$master getName]
  set name   [$inst getName]
  set kind   through
  set row    ""

  if {[$master isBlock]} {
    set kind end
    set row  macro
  }
  foreach {pattern master_kind master_row} $master_rows {
    if {$row eq "" && [regexp $pattern $cell]} {
      set kind $master_kind
      set row  $master_row
    }
  }

  # Names decide the rest
  if {$row eq "" && [regexp {^_\d+_$} $name]} {
    lappend numbered $inst
  } elseif {$row eq "" && [llength [unit_of $name]]} {
    set row [lindex [unit_of $name] 0]
    if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $cell]} {
      set kind end
    }
  } elseif {$row eq ""} {
    foreach {pattern origin} $flow_names {
      if {[regexp $pattern $name]} {
        set row $origin
        break
      }
    }
    if {$row eq ""} {
      lappend unknown "$name ($cell)"
    } elseif {$row in {hold placement port repair}} {
      set buffered($inst) $row
    }
  }

  set kind_of($inst) $kind
  if {$kind eq "end"} {
    set owner [lindex [unit_of $name] 1]
    if {$owner eq ""} {
      lappend unknown "$name ($cell), an end without a unit"
      set end_bit($inst) 0
    } else {
      set end_bit($inst) [owner_bit $owner]
    }
  }
  if {$row ne ""} {
    dict set row_of $inst $row
  }
}

# Ports count as ends of the unit behind them. The clock and scan ports
# belong to no unit.
set port_owners {
  {^probe_}                       capture
  {^xtrig_}                       trigger
  {^s_axi_phase$}                 clock_reset
  {^s_axi_}                       regs
  {^(rst_n|reg_rst_n|test_mode)$} clock_reset
  {^(clk|scan_en|scan_in|scan_out)(\[\d+\])?$} {}
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set port_bit($port) ""
  foreach {pattern owner} $port_owners {
    if {[regexp $pattern $name]} {
      set port_bit($port) [expr {$owner eq "" ? 0 : [owner_bit $owner]}]
      break
    }
  }
  if {$port_bit($port) eq ""} {
    lappend unknown "port $name"
    set port_bit($port) 0
  }
}

# ------------------------------------------------------------------
# Tracing through combinational cells
# ------------------------------------------------------------------

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return ""
  }
  return $net
}

# Owners of the ends that a cell feeds (fanout) or that feed it (fanin)
proc traced_owners {inst direction} {
  global kind_of end_bit port_bit traced_memo
  if {[info exists traced_memo($direction,$inst)]} {
    return $traced_memo($direction,$inst)
  }
  set traced_memo($direction,$inst) 0
  if {$direction eq "fanout"} {
    lassign {isOutputSignal OUTPUT} own_pin port_type
  } else {
    lassign {isInputSignal INPUT} own_pin port_type
  }
  set mask 0
  foreach iterm [$inst getITerms] {
    if {![$iterm $own_pin] || [set net [signal_net $iterm]] eq ""} {
      continue
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq $port_type} {
        set mask [expr {$mask | $port_bit($port)}]
      }
    }
    foreach other_pin [$net getITerms] {
      set other [$other_pin getInst]
      if {$other eq $inst || ($direction eq "fanin" && ![$other_pin isOutputSignal])} {
        continue
      }
      switch $kind_of($other) {
        end     { set mask [expr {$mask | $end_bit($other)}] }
        through { set mask [expr {$mask | [traced_owners $other $direction]}] }
      }
    }
  }
  set traced_memo($direction,$inst) $mask
  return $mask
}

# Pins that a buffer of the flow ends on: macro, SI, SE or data. The
# trace passes other cells that the flow added and stops at the netlist's
# own cells, which count as data.
proc end_pins {inst} {
  global kind_of buffered pins_memo
  if {[info exists pins_memo($inst)]} {
    return $pins_memo($inst)
  }
  set pins_memo($inst) {}
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [signal_net $iterm]] eq ""} {
      continue
    }
    foreach sink [$net getITerms] {
      set other [$sink getInst]
      if {$other eq $inst} {
        continue
      }
      set pin [[$sink getMTerm] getName]
      if {[[$other getMaster] isBlock]} {
        lappend found macro
      } elseif {$kind_of($other) eq "end" && $pin in {SI SE}} {
        lappend found $pin
      } elseif {[info exists buffered($other)]} {
        lappend found {*}[end_pins $other]
      } else {
        lappend found data
      }
    }
  }
  set pins_memo($inst) [lsort -unique $found]
  return $pins_memo($inst)
}

# Whether a buffer of the flow is fed from an input port, past other
# buffers of the flow
proc fed_by_port {inst} {
  global buffered
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [info exists buffered([$driver getInst])]} {
      return [fed_by_port [$driver getInst]]
    }
  }
  return 0
}

proc owner_names {mask} {
  global owner_bits
  set names {}
  dict for {owner index} $owner_bits {
    if {$mask & (1 << $index)} {
      lappend names $owner
    }
  }
  return [join $names ", "]
}

proc single_owner {mask} {
  return [expr {$mask != 0 && ($mask & ($mask - 1)) == 0}]
}

# ------------------------------------------------------------------
# Numbered cells by unit
# ------------------------------------------------------------------

set owner_row {}
dict for {owner index} $owner_bits {
  dict set owner_row [expr {1 << $index}] [lindex $owner 0]
}

set by_fanin 0
set shared {}
foreach inst $numbered {
  set mask [traced_owners $inst fanout]
  if {![single_owner $mask]} {
    set fanin [traced_owners $inst fanin]
    if {[single_owner $fanin]} {
      set mask $fanin
      incr by_fanin
    } else {
      dict lappend shared "fed by [owner_names $fanin]; feeding [owner_names $mask]" [$inst getName]
      dict set row_of $inst shared
      continue
    }
  }
  dict set row_of $inst [dict get $owner_row $mask]
}

# ------------------------------------------------------------------
# Buffers of the flow by the pins they drive
# ------------------------------------------------------------------

foreach {inst row} [array get buffered] {
  set clock_driver 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_driver 1
    }
  }
  set pins [end_pins $inst]
  if {$clock_driver} {
    dict set row_of $inst clock_tree
  } elseif {$row eq "hold" && $pins eq "macro"} {
    dict set row_of $inst hold_macro
  } elseif {$row eq "hold" && $pins eq "SI"} {
    dict set row_of $inst hold_scan
  } elseif {$row eq "hold"} {
    dict set row_of $inst [expr {[fed_by_port $inst] ? "hold_port" : "hold_other"}]
  } elseif {$pins eq "SE"} {
    dict set row_of $inst scan_enable
  }
}

# ------------------------------------------------------------------
# Sums by row
# ------------------------------------------------------------------

proc area_of {master} {
  global units
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

proc register_cell {name} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $name]
}

foreach {row label} $rows {
  dict set cells $row 0
  dict set area $row 0.0
  dict set registers $row 0
}
set engines {}
set predicates {}
set config_cells {}
set config_area {}
dict for {inst row} $row_of {
  set master [$inst getMaster]
  dict incr cells $row
  dict set area $row [expr {[dict get $area $row] + [area_of $master]}]
  if {[register_cell [$master getName]]} {
    dict incr registers $row
  }
  set owner [lindex [unit_of [$inst getName]] 1]
  if {[lindex $owner 0] eq "engine"} {
    dict set engines [lindex $owner 1] 1
  } elseif {[lindex $owner 0] eq "predicate"} {
    dict set predicates [lindex $owner 1] 1
  }
  if {$row eq "config"} {
    set group [lindex $owner 0]
    if {![dict exists $config_cells $group]} {
      dict set config_cells $group 0
      dict set config_area $group 0.0
    }
    dict incr config_cells $group
    dict set config_area $group [expr {[dict get $config_area $group] + [area_of $master]}]
  }
}

set logic_cells 0
set logic_area 0.0
set logic_registers 0
foreach {row label} $rows {
  if {$row ni $physical_rows} {
    incr logic_cells [dict get $cells $row]
    set logic_area [expr {$logic_area + [dict get $area $row]}]
    incr logic_registers [dict get $registers $row]
  }
}

puts [format "%-28s %8s %12s %7s %10s" Row Cells "Area (um2)" Share Registers]
foreach {row label} $rows {
  set share [expr {$row in $physical_rows ? "" : [format "%.1f%%" [expr {100.0 * [dict get $cells $row] / $logic_cells}]]}]
  puts [format "%-28s %8d %12.1f %7s %10d" $label [dict get $cells $row] [dict get $area $row] \
    $share [dict get $registers $row]]
  foreach {group count} {engine engines predicate predicates} {
    if {$row eq $group && [dict size [set $count]]} {
      set parts [dict size [set $count]]
      puts [format "%-28s %8.0f %12.1f %7s %10.0f" "  average of $parts" \
        [expr {double([dict get $cells $row]) / $parts}] [expr {[dict get $area $row] / $parts}] "" \
        [expr {double([dict get $registers $row]) / $parts}]]
    }
  }
}
puts [format "%-28s %8d %12.1f %7s %10d" "Standard cells" $logic_cells $logic_area "100.0%" $logic_registers]
dict for {group count} $config_cells {
  puts [format "      configuration registers of %-10s %5d cells %8.1f um2" $group $count [dict get $config_area $group]]
}
puts "      $by_fanin numbered cells take the unit of the registers that feed them"

dict for {group names} $shared {
  puts "      shared, [llength $names] cells $group: [join $names { }]"
}

# ------------------------------------------------------------------
# Checks against the database
# ------------------------------------------------------------------

result "assignment" [expr {[llength $unknown] == 0}] "[llength $unknown] instances without a row"
foreach entry $unknown {
  puts "      $entry"
}

# The totals are taken again from the instances, as the final target
# check counts them
set total_insts 0
set total_cells 0
set total_area  0.0
set total_registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr total_insts
  set total_area [expr {$total_area + [area_of $master]}]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr total_cells
  }
  if {[register_cell [$master getName]]} {
    incr total_registers
  }
}

set sum_insts 0
set sum_area 0.0
set sum_registers 0
foreach {row label} $rows {
  incr sum_insts [dict get $cells $row]
  set sum_area [expr {$sum_area + [dict get $area $row]}]
  incr sum_registers [dict get $registers $row]
}
result "instances" [expr {$sum_insts == $total_insts}] "$sum_insts in the rows, $total_insts in the database"
result "standard cells" [expr {$logic_cells == $total_cells}] "$logic_cells in the rows, $total_cells in the database"
result "area" [expr {abs($sum_area - $total_area) < 0.01}] \
  [format "%.2f um2 in the rows, %.2f um2 in the database" $sum_area $total_area]
result "registers" [expr {$sum_registers == $total_registers}] \
  "$sum_registers in the rows, $total_registers in the database"

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

set cell_target      59000
set shift_hold_target 600
result "cell target" [expr {$total_cells <= $cell_target}] \
  "$total_cells placed standard cells, at most $cell_target"
result "shift hold target" [expr {[dict get $cells hold_scan] <= $shift_hold_target}] \
  "[dict get $cells hold_scan] hold buffers on shift paths, at most $shift_hold_target"

if {$failures} {
  puts "SIZE BY UNIT FAIL: $failures"
  exit 1
}
puts "SIZE BY UNIT PASS"
