# ------------------------------------------------------------------
# setup.tcl
# Views, paths and stage checks shared by the flow
# ------------------------------------------------------------------

set_thread_count 4

source [file join [file dirname [info script]] settings.tcl]

# ------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------

set root     [file normalize [file join [file dirname [info script]] .. ..]]
set platform [file join $::env(FLOW_HOME) platforms asap7]
set flow_dir [file join $root build flow]
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir [file normalize $::env(FLOW_DIR)]
}
set report_dir [file join $flow_dir reports]
file mkdir $report_dir

set design   tae
set sdc_file [file join $root constraints tae_func.sdc]
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file [file normalize $::env(SDC_FILE)]
}

# ------------------------------------------------------------------
# Cell and macro views, slow and fast corners
# ------------------------------------------------------------------

set vt_tag        [string map {VT ""} [lindex $vt_names 0]]
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64}

# Repair sees setup at SS and hold at FF. The macros have a typical view
# only, which serves both corners.
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner kit} {slow SS fast FF} {
  foreach vt $vt_names {
    foreach file [list \
        asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/$file
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}

proc read_physical_views {} {
  global platform vt_names macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_names {
    set tag [string map {VT ""} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

proc read_stage {name} {
  global flow_dir
  read_db [file join $flow_dir $name.odb]
}

proc write_stage {name} {
  global flow_dir
  write_db [file join $flow_dir $name.odb]
}

# The platform gives M8 and M9 no resistance, which stops the power
# grid analysis, so they take the values of the extraction rules
proc set_layer_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------
# Stage checks
# ------------------------------------------------------------------

# Read the constraints and stop on any object that matches nothing.
# OpenSTA only warns about such a name, so its messages are captured.
# The test pins are constants in both modes, and the resizer leaves a
# constant net unbuffered, so scan_en reached its 7,315 pins with a slew
# of 156 ns. They are left free in the flow, which then also repairs the
# hold of the shift paths.
proc read_constraints {} {
  global sdc_file test_pins
  if {![file exists $sdc_file]} {
    utl::error FLW 101 "Constraints $sdc_file are missing."
  }
  utl::teeStringBegin
  read_sdc $sdc_file
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*not found.*$} $messages]
  if {[llength $unmatched]} {
    utl::error FLW 102 "Constraints name objects that do not exist:\n[join $unmatched \n]"
  }
  unset_case_analysis [get_ports $test_pins]
}

# check_setup returns 0 after any warning: unconstrained endpoint,
# missing output delay, unclocked register, loop or bad generated
# clock. Inputs may lack a delay only if they are asynchronous.
proc check_constraints {} {
  global async_inputs
  if {![check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock \
          -multiple_clock -loops -generated_clocks]} {
    utl::error FLW 103 "check_setup found unconstrained or unclocked logic."
  }
  utl::teeStringBegin
  check_setup -verbose -no_input_delay
  set messages [utl::teeStringEnd]
  foreach line [split $messages \n] {
    if {[regexp {^\s+(\S+)$} $line -> port] && $port ni $async_inputs} {
      utl::error FLW 104 "Input $port has no input delay."
    }
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      utl::error FLW 111 "Macro $name is not fixed."
    }
    if {[$inst getOrient] ni {R0 MY}} {
      utl::error FLW 112 "Macro $name has orientation [$inst getOrient], only R0 and MY are allowed."
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      utl::error FLW 113 "Macro $name lies outside the core."
    }
    if {$x0 % $grid || $y0 % $grid} {
      utl::error FLW 114 "Macro $name is off the manufacturing grid."
    }
    foreach other $placed {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        utl::error FLW 115 "Macros $name and $other_name overlap."
      }
    }
    lappend placed [list $name $x0 $y0 $x1 $y1]
  }
  if {![llength $placed]} {
    utl::error FLW 116 "The block holds no macro."
  }
}

# Every supply pin must be on a net of its own kind. Once the grid
# exists, both nets must also pass check_power_grid, which ignores
# cells that are not placed yet until grid is "placed".
proc check_supplies {grid} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    utl::error FLW 121 "[llength $open] supply pins are unconnected, first [lindex $open 0]."
  }
  foreach net {VDD VSS} {
    switch $grid {
      floorplan { check_power_grid -net $net -floorplanning }
      placed    { check_power_grid -net $net }
    }
  }
}

proc stage_checks {{grid none}} {
  check_macros
  check_supplies $grid
  check_constraints
}
