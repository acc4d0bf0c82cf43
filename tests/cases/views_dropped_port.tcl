# ------------------------------------------------------------------
# views_dropped_port.tcl
# Frozen views with one pin dropped from the abstract
# ------------------------------------------------------------------

# Deliberate test bug: the pin probe_valid is cut out of the frozen
# abstract, so the port check must fail. Run it in a copy of the
# project, never in the checkout itself:
#   tclsh tests/cases/views_dropped_port.tcl
#   scripts/views/check_ports.sh build/flow/6_final.odb build/views/frozen
set target build/views/frozen

set lef [file join $target tae.lef]
set handle [open $lef]
set text [read $handle]
close $handle
if {![regsub {\n  PIN probe_valid\n.*?\n  END probe_valid\n} $text "\n" text]} {
  error "$lef holds no pin probe_valid"
}
set handle [open $lef w]
puts -nonewline $handle $text
close $handle
puts "probe_valid dropped from $lef"
