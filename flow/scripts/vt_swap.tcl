# ------------------------------------------------------------------
# vt_swap.tcl
# Threshold swaps on the routed database
# ------------------------------------------------------------------

# The flavours of a cell share one layout, so a swap needs no new
# routing. The setup round at SS moves the logic cells of every path
# short of the margin to SLVT. The hold round at FF puts the swapped
# cells of a path that then misses hold back in their own flavour.
# TAE_SWAP names the round (setup or hold), TAE_SWAP_FROM and
# TAE_SWAP_TO the databases, TAE_SWAP_SPEF the routed wires.
set round    $::env(TAE_SWAP)
set source   $::env(TAE_SWAP_FROM)
set target   $::env(TAE_SWAP_TO)
set root     [file normalize [file join [file dirname [info script]] .. ..]]
set flow_dir [file normalize [file dirname $target]]
set reports  [file join $flow_dir reports]
set stage    [file rootname [file tail $target]]
set swaps    [file join $flow_dir vt_swaps.txt]
file mkdir $reports

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_backend.tcl]
source [file join $root scripts views.tcl]

set corner [dict get {setup SS hold FF} $round]
set side   [dict get {setup max hold min} $round]

read_db $source
set block [ord::get_db_block]
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
read_cell_views $corner [file join $flow_dir liberty] SL

# The wires come from the routed database's SPEF, written by a session
# of its own, because the extraction rewrites the wires it runs on. The
# constraints come after them, because the port budgets count from the
# mean register arrival.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
read_spef $::env(TAE_SWAP_SPEF)

set ::clock_tree_built 1
read_sdc [file join $root constraints tae_func.sdc]

# ------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------

# Logic cells of a path, without registers, clock gates, the cells of
# the clock network and cells that drive a scan input, whose shift hold
# this round does not time
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [sta::sta_to_db_pin [get_property $point pin]]
    if {$pin eq "NULL" || [$pin getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} $master]} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set scan 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set scan 1
      }
    }
    if {!$scan} {
      lappend cells $inst
    }
  }
  return $cells
}

proc flavour_master {inst tag} {
  set name [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] "_ASAP7_75t_$tag"]
  return [[ord::get_db] findMaster $name]
}

proc swap {inst master} {
  replace_cell [get_cells [$inst getName]] [get_lib_cells [$master getName]]
}

proc slack_summary {label} {
  global reports stage side
  utl::teeFileBegin [file join $reports ${stage}_$label.rpt]
  report_worst_slack -$side -digits 1
  report_tns -digits 1
  report_checks -path_delay $side -group_path_count 10 -format end -digits 1
  report_check_types -max_slew -max_capacitance -violators
  utl::teeFileEnd
}

slack_summary before

# ------------------------------------------------------------------
# Setup round at SS
# ------------------------------------------------------------------

# Each pass swaps every cell of the paths that are still short of the
# margin, until none is left or a pass finds nothing to swap
if {$round eq "setup"} {
  set moved {}
  for {set pass 1} {$pass <= $vt_swap_passes} {incr pass} {
    set paths [find_timing_paths -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $vt_swap_margin]
    set count 0
    foreach path_end $paths {
      foreach inst [path_cells $path_end] {
        if {[string match *_SL [[$inst getMaster] getName]]} {
          continue
        }
        set master [flavour_master $inst SL]
        if {$master eq "NULL"} {
          continue
        }
        dict set moved [$inst getName] [[$inst getMaster] getName]
        swap $inst $master
        incr count
      }
    }
    utl::report "Pass $pass: [llength $paths] endpoints short of $vt_swap_margin ps, $count cells to SLVT."
    if {!$count} {
      break
    }
  }

  set handle [open $swaps w]
  dict for {name master} $moved {
    puts $handle "$name $master"
  }
  close $handle
}

# ------------------------------------------------------------------
# Hold round at FF
# ------------------------------------------------------------------

# A swapped cell on a path that misses hold goes back to the flavour
# that it had before the setup round
if {$round eq "hold"} {
  set moved {}
  set handle [open $swaps]
  foreach line [split [string trim [read $handle]] \n] {
    dict set moved {*}$line
  }
  close $handle

  set restored 0
  set paths [find_timing_paths -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $vt_hold_margin]
  foreach path_end $paths {
    foreach inst [path_cells $path_end] {
      set name [$inst getName]
      if {[dict exists $moved $name] && [string match *_SL [[$inst getMaster] getName]]} {
        swap $inst [[ord::get_db] findMaster [dict get $moved $name]]
        incr restored
      }
    }
  }
  utl::report "[llength $paths] endpoints miss hold, $restored cells back from SLVT."
}

slack_summary after

set slvt 0
set logic 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr logic
  if {[string match *_SL $master]} {
    incr slvt
  }
}
utl::report [format "SLVT cells: %d of %d, %.1f%%." $slvt $logic [expr {100.0 * $slvt / $logic}]]

write_db $target
