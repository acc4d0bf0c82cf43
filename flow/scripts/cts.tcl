# ------------------------------------------------------------------
# cts.tcl
# Clock tree, macro clock pins and early registers
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings_backend.tcl]

read_stage 3_place
read_constraints
set_layer_parasitics

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# The platform's clock wire estimate (51 ohm/um) is far above M5's, the
# layer that carries the trunks, and would make the builder overbuffer
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------

# The builder gives macros a tree of their own and balances it against
# the registers only coarsely. Their clock pins are hung on the register
# tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] in {clk wclk rclk}} {
      lappend macro_pins [list $pin [[$pin getNet] getName]]
      $pin disconnect
    }
  }
}
utl::report "[llength $macro_pins] macro clock pins taken off the tree."

# ------------------------------------------------------------------
# Clock gates in LVT
# ------------------------------------------------------------------

# The RTL's wrapper instantiates the kit's smallest gate in RVT. The
# tree gets LVT gates of twice the drive, as the clocking plan asks,
# which took the gated branches and with them every sink about 20 ps
# earlier at SS in a trial on the placed database of r09.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::report "$gates clock gates are $clock_gate_cell."
detailed_placement

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf                     $clock_root_buffer \
  -buf_list                     $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr                    none \
  -balance_levels

# ------------------------------------------------------------------
# Register clock gate ahead of the leaves
# ------------------------------------------------------------------

# The builder delays the register clock gate to the arrival of a
# register, as if the gate were a sink, and then adds the register
# clock's own tree below it (about 300 ps at SS). The gate moves ahead
# of its delay buffers and one level above the leaf net that feeds
# them, and ahead of the delay buffers there too, so that its registers
# come close to the core clock's. Buffers left without a load go.
proc above_delays {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"
         && [string match delaybuf* [[$driver getInst] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set gate_pin [[$block findInst $register_clock_gate] findITerm CLK]
set feed [above_delays [$gate_pin getNet]]
set driver [$feed getFirstOutput]
if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
  set feed [above_delays [[[$driver getInst] findITerm A] getNet]]
}
$gate_pin disconnect
$gate_pin connect $feed

set removed 0
set dangling 1
while {$dangling} {
  set dangling 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf* [$inst getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [llength [$out getITerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set dangling 1
    }
  }
}
utl::report "Register clock gate fed from [$feed getName], $removed delay buffers removed."

# ------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------

# A pin that needs an earlier or a sharper clock than its leaf gives
# gets a leaf buffer of its own beside it
proc levels_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set net [above_delays $net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc own_leaf_buffer {pin feed name {midway 0}} {
  global block macro_clock_buffer macro_halo
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] $name]
  set net    [odb::dbNet_create $block "clknet_[string range $name 7 end]"]
  $net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Beside the pin, outside a macro on the side of its pin and past the
  # halo, or midway between the feed's driver and the pin, so that the
  # two wires share the distance. Legalization settles it.
  lassign [pin_point $pin] x y
  if {$midway} {
    lassign [pin_point [$feed getFirstOutput]] feed_x feed_y
    set x [expr {($x + $feed_x) / 2}]
    set y [expr {($y + $feed_y) / 2}]
  }
  set owner [$pin getInst]
  if {[[$owner getMaster] isBlock]} {
    set box [$owner getBBox]
    set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    set x [expr {$x + $side * [dbu [expr {$macro_halo + 2.0}]]}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# A leaf net qualifies for a macro pin when a buffer drives it and the
# chain of buffers above it reaches the net that the pin was on before
# the tree, without another clock gate
proc leaf_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} $master]} {
      incr sinks
    }
  }
  if {$sinks} {
    lappend leaves [list $net [[leaf_root $net] getName] {*}[pin_point $driver]]
  }
}

# Each macro clock pin gets a leaf buffer of its own beside it, driven
# from the net some levels above the nearest register leaf. The wire to
# a history or scenario macro runs up to 60 um through the channels
# where no register sits, so one level up left those macros 30 to 35 ps
# behind the latest register at SS, and they are fed two levels up. The
# event FIFO read clocks sit beside their registers by the north pins,
# and fed two levels up they set the register clock's skew, 75 ps in
# r11, so they are fed one level up.
set macro_buffers 0
foreach entry $macro_pins {
  lassign $entry pin old_name
  lassign [pin_point $pin] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net root leaf_x leaf_y
    if {$root ne $old_name} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 701 "No leaf of $old_name for [[$pin getInst] getName]/[[$pin getMTerm] getName]."
  }
  set feed [levels_above $best [dict get $macro_clock_levels [[$pin getMTerm] getName]]]

  set name [format "clkbuf_macro_%d" $macro_buffers]
  own_leaf_buffer $pin $feed $name
  incr macro_buffers

  utl::report [format "Macro pin %s/%s on %s, fed from %s" \
    [[$pin getInst] getName] [[$pin getMTerm] getName] $name [$feed getName]]
}

# ------------------------------------------------------------------
# Output registers ahead of the leaves
# ------------------------------------------------------------------

# The AXI ready gates and s_axi_phase launch on clk into output budgets
# of 221 ps, counted from the mean register arrival. Each register gets
# a leaf buffer of its own, fed some levels above its leaf and placed
# halfway to it. Wired straight to that net, a register had a clock slew
# of 113 ps. Fed two levels up, the ready gates' register was clocked
# at 298 ps at SS in r09, no earlier than most registers, and the ready
# outputs kept 19.5 ps of setup slack after the threshold swaps of r10,
# short of the 30 ps margin for the kit update. Their inputs come from
# registers at leaf level and meet hold easily.
set early_buffers 0
foreach pattern $early_registers {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set feed [levels_above [$clock_pin getNet] $early_register_levels]
    own_leaf_buffer $clock_pin $feed "clkbuf_early_$early_buffers" 1
    incr early_buffers
    utl::report "Register [$inst getName] on its own leaf buffer, fed from [$feed getName]."
    incr found
  }
  if {$found != 1} {
    utl::error FLW 703 "$found registers match $pattern, one was expected."
  }
}

# ------------------------------------------------------------------
# Registers far from their leaf
# ------------------------------------------------------------------

# The builder clusters a few registers with a leaf buffer up to 60 um
# away, and that wire makes the whole leaf late. In a trial on the
# placed database of r09 the latest sink was a scenario control register
# 55 um from its leaf. A register farther than the limit moves to the
# nearest leaf of the same clock, one whose chain of buffers starts at
# the same net.
proc register_clock {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK"
    && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]}]
}

set register_leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
      || ![string match BUF* [[[$driver getInst] getMaster] getName]]
      || [regexp {^clkbuf_(early|macro)_} [[$driver getInst] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[register_clock $iterm]} {
      lappend register_leaves [list $net [[leaf_root $net] getName] {*}[[$driver getInst] getLocation]]
      break
    }
  }
}

set far_limit [dbu $far_register_limit]
set rehung 0
foreach leaf $register_leaves {
  lassign $leaf net root leaf_x leaf_y
  foreach iterm [$net getITerms] {
    if {![register_clock $iterm]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance <= $far_limit} {
      continue
    }
    set best $net
    set best_distance $distance
    foreach other $register_leaves {
      lassign $other other_net other_root other_x other_y
      set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$other_root eq $root && $other_distance < $best_distance} {
        set best $other_net
        set best_distance $other_distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr rehung
      utl::report [format "Register %s moved from %s to %s, %.1f um from its leaf, before %.1f um." \
        [[$iterm getInst] getName] [$net getName] [$best getName] [microns $best_distance] [microns $distance]]
    }
  }
}
utl::report "$rehung registers moved to a nearer leaf."

write_stage 4_1_tree
