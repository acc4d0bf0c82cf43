# ------------------------------------------------------------------
# scan_order.tcl
# Scan chains stitched again by clock leaf after the tree
# ------------------------------------------------------------------

# Placement stitches the chains by position, before any leaf exists.
# Once the tree is built, each chain walks the flip-flops of one leaf
# net at a time, and takes its leaves in order of falling clock arrival
# at FF, so that a hop between leaves is launched by the later leaf.
# The arrivals are read with the fast corner alone in the shift
# constraints, where every clock gate is open. TAE_ORDER_FROM and
# TAE_ORDER_TO name the databases.
set source   $::env(TAE_ORDER_FROM)
set target   $::env(TAE_ORDER_TO)
set root     [file normalize [file join [file dirname [info script]] .. ..]]
set flow_dir [file normalize [file dirname $target]]
set reports  [file join $flow_dir reports]
set stage    [file rootname [file tail $target]]
file mkdir $reports

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_backend.tcl]
source [file join $root scripts views.tcl]

# Windows of leaves from west to east in each chain, and the most by
# which a hop between leaves may be clocked later at its capture than
# at its launch at FF, ps
set scan_windows         1
set scan_crossing_margin 3

read_db $source
set block [ord::get_db_block]
read_cell_views FF [file join $flow_dir liberty]
read_parasitics ""

set ::clock_tree_built 1
read_sdc [file join $root constraints tae_shift.sdc]

# ------------------------------------------------------------------
# Flip-flops, leaves and arrivals
# ------------------------------------------------------------------

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Latest rising clock arrival at a clock pin, ps after the edge
proc clock_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
      continue
    }
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

sta::worst_slack_cmd max
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFHx1_* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set arrival [clock_arrival $name/CLK]
  if {$arrival eq ""} {
    utl::error FLW 1301 "Flip-flop $name has no clock arrival in shift mode."
  }
  set leaf [[[$inst findITerm CLK] getNet] getName]
  lassign [centre $inst] x y
  dict set flop_x $inst $x
  dict set flop_y $inst $y
  dict set flop_arrival $inst $arrival
  dict lappend leaf_flops $leaf $inst
  lappend flops $inst
}
set total [llength $flops]

proc mean_of {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc leaf_mean {insts table} {
  upvar $table values
  return [mean_of [lmap inst $insts {dict get $values $inst}]]
}

# ------------------------------------------------------------------
# Chain membership
# ------------------------------------------------------------------

# The leaves are taken from the south in order of their centres and
# dealt to the chains, south first, in equal counts. A leaf that
# straddles two chains is cut by height.
set leaves {}
dict for {leaf insts} $leaf_flops {
  lappend leaves [list $leaf [leaf_mean $insts flop_y]]
}
set leaves [lsort -real -index 1 $leaves]

set chain 0
set chain_parts {}
set quota [expr {$total / $scan_chains + (0 < $total % $scan_chains)}]
set filled 0
foreach entry $leaves {
  set leaf  [lindex $entry 0]
  set keyed [lmap inst [dict get $leaf_flops $leaf] {list [dict get $flop_y $inst] $inst}]
  set insts [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  while {[llength $insts]} {
    set room [expr {$quota - $filled}]
    set part [lrange $insts 0 [expr {$room - 1}]]
    set insts [lrange $insts $room end]
    dict lappend chain_parts $chain [list $leaf $part]
    incr filled [llength $part]
    if {$filled == $quota && $chain < $scan_chains - 1} {
      incr chain
      set filled 0
      set quota [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
    }
  }
}

# ------------------------------------------------------------------
# Order inside each chain
# ------------------------------------------------------------------

# The parts of a chain are cut into windows of equal count from west to
# east. A window takes its parts in falling order of mean arrival. A
# part is walked by nearest neighbour from its earliest flip-flop, or
# from scan_in for the first part of a chain.
proc nearest_path {insts x y} {
  upvar flop_x xs flop_y ys
  set order {}
  while {[llength $insts]} {
    set best 0
    set best_distance ""
    set index 0
    foreach inst $insts {
      set distance [expr {abs([dict get $xs $inst] - $x) + abs([dict get $ys $inst] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $insts $best]
    set insts [lreplace $insts $best $best]
    lappend order $inst
    set x [dict get $xs $inst]
    set y [dict get $ys $inst]
  }
  return $order
}

proc port_point {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set orders {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set parts {}
  foreach part [dict get $chain_parts $chain] {
    lassign $part leaf insts
    lappend parts [list $insts [leaf_mean $insts flop_x] [leaf_mean $insts flop_arrival]]
  }
  set parts [lsort -real -index 1 $parts]
  set windows [expr {min($scan_windows, [llength $parts])}]

  lassign [port_point "scan_in\[$chain\]"] x y
  set order {}
  for {set window 0} {$window < $windows} {incr window} {
    set first [expr {$window * [llength $parts] / $windows}]
    set last  [expr {($window + 1) * [llength $parts] / $windows - 1}]
    foreach part [lsort -real -decreasing -index 2 [lrange $parts $first $last]] {
      set insts [lindex $part 0]
      if {[llength $order]} {
        # Entered at its earliest flip-flop, so that the hop into the
        # leaf is captured as early as the leaf allows
        set keyed [lmap inst $insts {list [dict get $flop_arrival $inst] $inst}]
        set start [lindex [lsort -real -index 0 $keyed] 0 1]
        set x [dict get $flop_x $start]
        set y [dict get $flop_y $start]
      }
      set path [nearest_path $insts $x $y]
      lappend order {*}$path
      set x [dict get $flop_x [lindex $path end]]
      set y [dict get $flop_y [lindex $path end]]
    }
  }
  lappend orders $order
}

# ------------------------------------------------------------------
# Old chains
# ------------------------------------------------------------------

# Placement may have buffered a shift path or a port. Each chain keeps
# the net that feeds its first SI from scan_in and the input pin or
# port that its last QN drives toward scan_out. Everything between is
# restitched flop to flop, and buffers left without a load go.
proc shift_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set chain_heads {}
set chain_tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  # Forward from scan_in through buffers to the first SI
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head ""
  for {set step 0} {$step < 16 && $head eq ""} {incr step} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set head $net
      }
    }
    if {$head eq ""} {
      set next ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      if {$next eq ""} {
        utl::error FLW 1302 "scan_in\[$chain\] reaches no SI pin through buffers."
      }
      set net $next
    }
  }
  dict set chain_heads $chain $head

  # Back from scan_out through buffers to the net that a QN drives
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net  [$port getNet]
  set sink $port
  for {set step 0} {$step < 16} {incr step} {
    set driver [shift_driver $net]
    if {$driver eq "NULL"} {
      utl::error FLW 1303 "scan_out\[$chain\] has no driver."
    }
    if {[[$driver getMTerm] getName] eq "QN"} {
      break
    }
    set sink [[$driver getInst] findITerm A]
    set net  [$sink getNet]
  }
  dict set chain_tails $chain $sink
}

# Order of the old chains, for the report
proc next_flop {net} {
  for {set step 0} {$step < 16} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

set old_orders {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order {}
  set inst [next_flop [dict get $chain_heads $chain]]
  while {$inst ne "" && [llength $order] <= $total} {
    lappend order $inst
    set inst [next_flop [[$inst findITerm QN] getNet]]
  }
  lappend old_orders $order
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [[ord::get_db_block] makeNewNetName]]
    $iterm connect $net
  }
  return $net
}

set old_nets {}
foreach inst $flops {
  set si [$inst findITerm SI]
  dict set old_nets [[$si getNet] getName] 1
  $si disconnect
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [dict get $chain_heads $chain]
  foreach inst [lindex $orders $chain] {
    [$inst findITerm SI] connect $net
    set net [output_net [$inst findITerm QN]]
  }
  set sink [dict get $chain_tails $chain]
  if {[$sink getNet] ne $net} {
    $sink disconnect
    $sink connect $net
  }
}

# Buffers that fed only shift inputs now drive nothing
set removed 0
set dangling 1
while {$dangling} {
  set dangling 0
  foreach net [$block getNets] {
    if {[llength [$net getBTerms]] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver [shift_driver $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 1} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set dangling 1
  }
}
foreach name [dict keys $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

# A crossing is a hop between leaves. It is hold-safe when the launching
# leaf is later than the capturing one, or earlier by at most the margin.
utl::teeFileBegin [file join $reports ${stage}.rpt]
proc chain_figures {order} {
  global flop_x flop_y flop_arrival scan_crossing_margin
  set crossings 0
  set late 0
  set worst 0.0
  set wire 0.0
  set previous ""
  foreach inst $order {
    if {$previous ne ""} {
      set wire [expr {$wire + abs([dict get $flop_x $inst] - [dict get $flop_x $previous])
                      + abs([dict get $flop_y $inst] - [dict get $flop_y $previous])}]
      if {[[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
        incr crossings
        set step [expr {[dict get $flop_arrival $inst] - [dict get $flop_arrival $previous]}]
        set worst [expr {max($worst, $step)}]
        if {$step > $scan_crossing_margin} {
          incr late
        }
      }
    }
    set previous $inst
  }
  return [list [llength $order] $crossings $late $worst [microns $wire]]
}

foreach {label chain_orders} [list "before" $old_orders "after" $orders] {
  set sums {0 0 0 0.0 0.0}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set figures [chain_figures [lindex $chain_orders $chain]]
    utl::report [format "%-6s chain %d: %4d flip-flops, %3d leaf crossings, %3d later by over %.0f ps (worst %.1f ps), %.0f um" \
      $label $chain {*}[lrange $figures 0 2] $scan_crossing_margin {*}[lrange $figures 3 4]]
    set sums [lmap sum $sums figure $figures {expr {$sum + $figure}}]
  }
  utl::report [format "%-6s total:   %4d flip-flops, %3d leaf crossings, %3d later by over %.0f ps, %.0f um" \
    $label {*}[lrange $sums 0 2] $scan_crossing_margin [lindex $sums 4]]
}
utl::report "[dict size $leaf_flops] leaves, $removed buffers without a load removed"
utl::teeFileEnd

write_db $target
