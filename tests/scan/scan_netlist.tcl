# ------------------------------------------------------------------
# scan_netlist.tcl
# Scan netlist and chain order from a layout database
# ------------------------------------------------------------------

set database [file normalize $::env(SCAN_DATABASE)]
set work     [file normalize $::env(SCAN_WORK)]
set chains   8

if {![file exists $database]} {
  utl::error FLW 1101 "Database $database does not exist."
}
read_db $database
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------

# Verilog name of an instance, whose database name escapes brackets
proc verilog_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Driver of a net as {port NAME}, {pin ITERM} or {none}
proc driver_of {net} {
  if {$net eq "NULL"} {
    return none
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return none
}

proc cell_kind {master} {
  switch -regexp -- $master {
    {^SDFHx1_}          { return scan }
    {^(BUF|HB)[^_]*_}   { return buffer }
    {^(INV|CKINV)[^_]*_} { return inverter }
    {^ICG[^_]*_}        { return gate }
    default             { return other }
  }
}

# Clock branch of a flip-flop: the clock port or the clock gate that
# drives it, through any tree buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    set driver [driver_of $net]
    switch [lindex $driver 0] {
      port { return [lindex $driver 1] }
      none { return undriven }
    }
    set cell [[lindex $driver 1] getInst]
    set kind [cell_kind [[$cell getMaster] getName]]
    if {$kind eq "gate"} {
      return [verilog_name $cell]
    }
    if {$kind ni {buffer inverter}} {
      return "[verilog_name $cell] ([[$cell getMaster] getName])"
    }
    set net [[$cell findITerm A] getNet]
  }
}

set scan_flops {}
set other_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[cell_kind $master] eq "scan"} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
    lappend other_flops $inst
  }
}

# Only the reset synchronizers stay off the chains
foreach inst $other_flops {
  set master [[$inst getMaster] getName]
  if {![string match DFFASRHQNx1_* $master]} {
    utl::error FLW 1102 "Register [verilog_name $inst] ($master) is neither a scan flip-flop nor a reset synchronizer."
  }
}

# Each chain is walked back from scan_out to scan_in. A hop counts the
# inverters between one element and the next, and may pass only
# buffers and inverters, since the chains are plain wires at stitching.
set on_chain {}
set lengths {}
set out_parities {}
set positions {}
set limit [llength [$block getInsts]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in  "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set port [$block findBTerm $scan_out]
  if {$port eq "NULL"} {
    utl::error FLW 1103 "The block has no port $scan_out."
  }

  set net     [$port getNet]
  set reached $scan_out
  set hop     0
  set hops    {}
  set flops   {}
  set steps   0
  while 1 {
    if {[incr steps] > $limit} {
      utl::error FLW 1104 "Chain $chain does not reach $scan_in: the shift path loops."
    }
    set driver [driver_of $net]
    if {[lindex $driver 0] eq "none"} {
      set what [expr {$net eq "NULL" ? "no net" : "net [$net getName] has no driver"}]
      utl::error FLW 1105 "Chain $chain is cut: $what before $reached."
    }
    if {[lindex $driver 0] eq "port"} {
      if {[lindex $driver 1] ne $scan_in} {
        utl::error FLW 1106 "Chain $chain starts at port [lindex $driver 1], not at $scan_in."
      }
      lappend hops $hop
      break
    }

    set iterm   [lindex $driver 1]
    set inst    [$iterm getInst]
    set master  [[$inst getMaster] getName]
    set reached [verilog_name $inst]
    switch [cell_kind $master] {
      scan {
        if {[[$iterm getMTerm] getName] ne "QN"} {
          utl::error FLW 1107 "Chain $chain passes pin [[$iterm getMTerm] getName] of [verilog_name $inst]."
        }
        if {[dict exists $on_chain $inst] && [dict get $on_chain $inst] == $chain} {
          utl::error FLW 1108 "Chain $chain loops back to [verilog_name $inst]."
        }
        if {[dict exists $on_chain $inst]} {
          utl::error FLW 1112 "Flip-flop [verilog_name $inst] is on chains [dict get $on_chain $inst] and $chain."
        }
        dict set on_chain $inst $chain
        lappend hops $hop
        lappend flops $inst
        set hop 0
        set net [[$inst findITerm SI] getNet]
      }
      buffer {
        set net [[$inst findITerm A] getNet]
      }
      inverter {
        incr hop
        set net [[$inst findITerm A] getNet]
      }
      default {
        utl::error FLW 1109 "Chain $chain passes [verilog_name $inst] ($master), which is no buffer or inverter."
      }
    }
  }

  # Forward order from scan_in. The parity of a flip-flop is the
  # number of inversions, mod 2, from scan_in up to its QN.
  set flops [lreverse $flops]
  set hops  [lreverse $hops]
  set parity 0
  set position 0
  foreach inst $flops hop [lrange $hops 0 end-1] {
    set parity [expr {($parity + $hop + 1) % 2}]
    lappend positions [list $chain $position $parity [clock_source $inst] [verilog_name $inst] \
      [[[$inst findITerm CLK] getNet] getName]]
    incr position
  }
  set parity [expr {($parity + [lindex $hops end]) % 2}]
  lappend lengths [llength $flops]
  lappend out_parities $parity
}

set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
if {$missing} {
  foreach inst $scan_flops {
    if {![dict exists $on_chain $inst]} {
      utl::error FLW 1110 "$missing scan flip-flops are on no chain, among them [verilog_name $inst]."
    }
  }
}

# ------------------------------------------------------------------
# Chain order and bench include files
# ------------------------------------------------------------------

set longest [tcl::mathfunc::max {*}$lengths]

set file [open [file join $work chains.txt] w]
puts $file "# chain length out_parity"
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $file [format "length %d %4d %d" $chain [lindex $lengths $chain] [lindex $out_parities $chain]]
}
puts $file "# chain position parity clock flop"
foreach entry $positions {
  puts $file "flop [join $entry { }]"
}
close $file

set file [open [file join $work scan_chain_sizes.svh] w]
puts $file "localparam int CHAINS  = $chains;"
puts $file "localparam int LONGEST = $longest;"
puts $file "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $file "localparam bit OUT_INVERTED \[CHAINS\] = '{[join $out_parities {, }]};"
close $file

set file [open [file join $work scan_chain_taps.svh] w]
foreach entry $positions {
  lassign $entry chain position parity clock name
  puts $file "assign seen\[$chain\]\[$position\] = dut.\\$name .QN ^ 1'b$parity;"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  for {set position [lindex $lengths $chain]} {$position < $longest} {incr position} {
    puts $file "assign seen\[$chain\]\[$position\] = 1'b0;"
  }
}
close $file

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

# Neighbours on different clock branches or leaves see skew in shift
# mode, so they are counted, not failed. A branch is the clock gate or
# port, a leaf the clock net at the flip-flop.
set changes [lrepeat $chains 0]
set leaf_changes [lrepeat $chains 0]
set previous {}
set previous_leaf {}
foreach entry $positions {
  lassign $entry chain position parity clock name leaf
  if {$position > 0 && $clock ne $previous} {
    lset changes $chain [expr {[lindex $changes $chain] + 1}]
  }
  if {$position > 0 && $leaf ne $previous_leaf} {
    lset leaf_changes $chain [expr {[lindex $leaf_changes $chain] + 1}]
  }
  set previous $clock
  set previous_leaf $leaf
}
for {set chain 0} {$chain < $chains} {incr chain} {
  utl::report [format "Chain %d: %4d flip-flops, scan_out %s, %4d clock branch changes, %4d leaf changes" \
    $chain [lindex $lengths $chain] [expr {[lindex $out_parities $chain] ? "inverted" : "true"}] \
    [lindex $changes $chain] [lindex $leaf_changes $chain]]
}
utl::report [format "All chains: %d hops, %d clock branch changes, %d leaf changes" \
  [expr {[tcl::mathop::+ {*}$lengths] - $chains}] [tcl::mathop::+ {*}$changes] [tcl::mathop::+ {*}$leaf_changes]]

# Chains stay balanced to within one flip-flop
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > 1} {
  utl::error FLW 1113 "Chains of $shortest to $longest flip-flops are not balanced within one."
}
utl::report "Off the chains: [llength $other_flops] reset synchronizer flip-flops."

# ------------------------------------------------------------------
# Netlist without physical-only cells
# ------------------------------------------------------------------

# Taps, fill and decap have supply pins only
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

# A net that has lost its port but kept the port's name, as the RTL
# tie of scan_out does after stitching, is written under the port's
# name, so the netlist would drive the port twice
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] 1
}
set shorts {}
foreach net [$block getNets] {
  if {[dict exists $ports [$net getName]] && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {[lindex $driver 0] eq "pin"} {
      lappend shorts "[$net getName] (driven by [verilog_name [[lindex $driver 1] getInst]])"
    } else {
      lappend shorts [$net getName]
    }
  }
}
if {[llength $shorts]} {
  utl::error FLW 1111 "[llength $shorts] nets carry the name of a port that they are not connected to,\
    so the written netlist would drive those ports twice: [join $shorts {, }]."
}

write_verilog -remove_cells $physical [file join $work tae_scan_raw.v]
