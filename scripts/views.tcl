# ------------------------------------------------------------------
# views.tcl
# Liberty views and parasitics for the check scripts
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7

# A clock gate held open by scan_en passes no rising edge in OpenSTA,
# because the condition on its falling-only arc disables the default arc.
# The sequential views are read from a copy without that condition, so
# shift mode times the registers behind the gates.
proc open_gate_view {path folder} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  file mkdir $folder
  set copy [file join $folder [file tail $path]]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

# Reads the threshold flavours that the database uses, and any that
# extra names (SL, L or R), at each kit corner of the list (SS, TT or
# FF). Several corners are named slow, typical and fast; one corner is
# read as the only one.
proc read_cell_views {kits folder {extra {}}} {
  global platform
  set flavours {}
  foreach tag $extra {
    dict set flavours $tag 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> tag]} {
      dict set flavours $tag 1
    }
  }
  suppress_message STA 1212
  set names {SS slow TT typical FF fast}
  if {[llength $kits] > 1} {
    define_corners {*}[lmap kit $kits {dict get $names $kit}]
  }
  foreach kit $kits {
    set corner [expr {[llength $kits] > 1 ? [list -corner [dict get $names $kit]] : {}}]
    foreach tag [dict keys $flavours] {
      set library $platform/lib/NLDM/asap7sc7p5t_%s_${tag}VT_${kit}_nldm_%s
      foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
        read_liberty {*}$corner [format $library $group $date]
      }
      read_liberty {*}$corner [open_gate_view [format $library SEQ 220123.lib] $folder]
    }
    foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
      read_liberty {*}$corner $platform/lib/NLDM/$macro.lib
    }
  }
}

# Extracted parasitics when a SPEF is named, else the placement estimate
# with the clock wires on M5
proc read_parasitics {spef} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  if {$spef ne ""} {
    read_spef $spef
    return "extracted ([file tail $spef])"
  }
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  return "placement estimate"
}
