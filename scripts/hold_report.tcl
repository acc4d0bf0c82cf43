# ------------------------------------------------------------------
# hold_report.tcl
# Hold endpoints short of a margin, by class
# ------------------------------------------------------------------

# Reads a database at FF alone and sorts every endpoint with less hold
# slack than TAE_HOLD_MARGIN (ps, default 5) by what it is: a shift
# input, a macro input, a register data pin fed from an input port or
# from a register, or an output port. Each class gets the capture
# clock's lateness on the launch, the launch register's clock to
# output, and the shortfall. TAE_SPEF gives extracted wires; without
# it the global route or placement estimate is used.
set database $::env(TAE_DB)
set margin   [expr {[info exists ::env(TAE_HOLD_MARGIN)] ? $::env(TAE_HOLD_MARGIN) : 5.0}]
set mode     [expr {[info exists ::env(TAE_MODE)] ? $::env(TAE_MODE) : "func"}]

read_db $database
set block [ord::get_db_block]
source [file join [file dirname [info script]] views.tcl]
set views [file join [file dirname $database] liberty]
if {[info exists ::env(TAE_LIBERTY)]} {
  set views $::env(TAE_LIBERTY)
}
read_cell_views FF $views

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
if {[info exists ::env(TAE_SPEF)]} {
  read_spef $::env(TAE_SPEF)
  set parasitics "extracted"
} elseif {[llength [$block getGCellGrid]] && [$block getGCellGrid] ne "NULL"} {
  source [file join [file dirname [info script]] .. flow scripts settings.tcl]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints tae_$mode.sdc]
if {$mode eq "func"} {
  # As the flow times it, with the test pins free
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# ------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------

proc class_of {path_end} {
  set pin [get_property $path_end endpoint]
  if {[sta::sta_to_db_pin $pin] eq "NULL"} {
    return output
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set from_port [expr {[sta::sta_to_db_pin [get_property $path_end startpoint]] eq "NULL"}]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[get_property $pin lib_pin_name] eq "SI"} {
    return shift
  }
  return [expr {$from_port ? "port" : "register"}]
}

set ends [find_timing_paths -path_delay min -slack_max $margin \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]

# Rising arrival of a clock at an instance's clock pin, ps after the
# clock's edge, early or late
proc clock_arrival {inst clock side} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk wclk rclk}} {
      set pin [get_pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
      set vertex [lindex [$pin vertices] 0]
      set paths [$vertex path_iterator rise $side]
      set found ""
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name] && $name eq $clock} {
          set found [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
        }
      }
      $paths finish
      return $found
    }
  }
  return ""
}

set classes {shift macro port register output}
set untraced 0
foreach class $classes {
  dict set count $class 0
  dict set lateness $class {}
  dict set launch $class {}
  dict set shortfall $class {}
}
foreach path_end $ends {
  set class [class_of $path_end]
  set slack [expr {[$path_end slack] * 1e12}]
  set points [get_property $path_end points]
  set start_time [get_property [lindex $points 0] arrival]
  if {$class eq "output"} {
    set capture [expr {[$path_end target_clk_delay] * 1e12}]
  } else {
    set capture [clock_arrival [[sta::sta_to_db_pin [get_property $path_end endpoint]] getInst] \
      [get_name [get_property $path_end endpoint_clock]] max]
  }
  if {[sta::sta_to_db_pin [get_property $path_end startpoint]] eq "NULL"} {
    set launch_time $start_time
    set launch_delay 0.0
  } else {
    set launch_time [clock_arrival [[sta::sta_to_db_pin [get_property $path_end startpoint]] getInst] \
      [get_name [get_property $path_end startpoint_clock]] min]
    set launch_delay [expr {$launch_time eq "" ? "" : $start_time - $launch_time}]
  }
  dict incr count $class
  dict lappend shortfall $class [expr {$margin - $slack}]
  if {$capture eq "" || $launch_time eq ""} {
    incr untraced
    continue
  }
  dict lappend lateness $class [expr {$capture - $launch_time}]
  dict lappend launch $class $launch_delay
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc share_over {values limit} {
  if {![llength $values]} {
    return 0.0
  }
  set over 0
  foreach value $values {
    if {$value > $limit} {
      incr over
    }
  }
  return [expr {100.0 * $over / [llength $values]}]
}

puts [format "Hold at FF, %s mode, %s, endpoints under %.1f ps" $mode $parasitics $margin]
puts [format "%-9s %9s %14s %14s %14s %14s" Class Endpoints "Capture late" "Late > 10 ps" "Launch delay" "Shortfall"]
foreach class $classes {
  set values [dict get $lateness $class]
  puts [format "%-9s %9d %11.1f ps %12.0f %% %11.1f ps %11.1f ps" $class [dict get $count $class] \
    [mean $values] [share_over $values 10.0] [mean [dict get $launch $class]] [mean [dict get $shortfall $class]]]
}
puts "Capture late: late capture clock arrival less early launch clock arrival, or less the"
puts "  arrival at the input port, mean"
puts "Launch delay: early clock to output of the launching register or macro, mean"
puts "Shortfall: the margin less the slack, mean"
puts "$untraced endpoints without a traced launch or capture clock arrival are left out of the means"
