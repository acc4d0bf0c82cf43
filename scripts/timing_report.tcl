# ------------------------------------------------------------------
# timing_report.tcl
# Placed timing of one mode, with constraint checks
# ------------------------------------------------------------------

# Each mode is timed in an openroad run of its own, because a second
# SDC read on top of the first would keep the first one's exceptions.
set mode     $::env(TAE_MODE)
set database $::env(TAE_DB)

read_db $database

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# Slow corner for setup, fast corner for hold
source [file join [file dirname [info script]] views.tcl]
read_cell_views {SS FF} [file join [file dirname $database] liberty]
read_parasitics ""

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

set failures {}

# A name in the SDC that matches nothing is only a warning in OpenSTA
utl::teeStringBegin
read_sdc constraints/tae_$mode.sdc
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].* not found\.$} $messages]
if {$unmatched} {
  lappend failures "$unmatched constraint names match nothing"
}

# The reset pins carry only set_max_delay, so the input delay check is
# left out. check_setup returns 0 when it reports a problem.
if {![check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks]} {
  lappend failures "check_setup found unclocked registers, loops or bad generated clocks"
}

# check_setup also lists endpoints that set_max_delay alone bounds, such
# as the reset copies in shift mode. Only those with no path count.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set listing [utl::teeStringEnd]
set unconstrained 0
foreach {-> name} [regexp -all -inline -line {^  (\S+)$} $listing] {
  set endpoint [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  if {![llength [find_timing_paths -to $endpoint -path_delay max]]} {
    puts "unconstrained endpoint $name"
    incr unconstrained
  }
}
if {$unconstrained} {
  lappend failures "$unconstrained endpoints are unconstrained"
}

# ------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------

report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {[llength $failures]} {
  error "timing_report $mode: [join $failures {; }]"
}
puts "timing_report $mode: every name matches and every endpoint is constrained"
