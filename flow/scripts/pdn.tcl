# ------------------------------------------------------------------
# pdn.tcl
# Power grid from the rails to the M9 pins
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_stage 2_3_tapcell
read_constraints
set_layer_parasitics

set block [ord::get_db_block]

# pdngen takes -instances as regular expressions
proc instance_pattern {inst} {
  return "^[regsub -all {[][\\.^$*+?(){}|]} [$inst getName] {\\&}]\$"
}

# ------------------------------------------------------------------
# Macro groups
# ------------------------------------------------------------------

# The inner scenario macro of each north corner gets no M6 strap, so
# the outer macro's wires can cross it on M6
set core      [$block getCoreArea]
set inner     {}
set macros    {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set edge [expr {min([$box xMin] - [$core xMin], [$core xMax] - [$box xMax])}]
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && $edge > [$box getDX] / 2} {
    lappend inner [instance_pattern $inst]
  } else {
    lappend macros [instance_pattern $inst]
  }
}
if {[llength $inner] != 2} {
  utl::error FLW 501 "Found [llength $inner] inner scenario macros, 2 expected."
}

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# Each net repeats at the pitch, the two nets interleaved. The M7 and
# mesh pitches are set by the event FIFO macros, whose whole current
# reaches M8 through the few M7 straps that cross them.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch  5.40 -spacing 2.580 -offset 1.296
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch  5.40 -spacing 2.412 -offset 1.296
add_pdn_stripe -grid core -layer M7 -width 0.288 -pitch  2.70 -spacing 1.062 -offset 2.592
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 10.80 -spacing 3.800 -offset 4.320
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 10.80 -spacing 3.800 -offset 4.320

# The default via arrays above M6 break the kit's cut spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------

# M5 straps over every macro take its M4 supply pins up to M6
define_pdn_grid -name macros -macro -instances $macros -halo $macro_halo -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.120 -pitch 2.16 -spacing 0.960 -offset 0.540
add_pdn_stripe -grid macros -layer M6 -width 0.288 -pitch 5.40 -spacing 2.412 -offset 1.296
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078

# Over the inner scenario macros, stacked vias join the M5 straps to
# the M8 mesh. Two cut rows keep the M6 landing pads short, so they
# block few of the M6 tracks that cross the macro. With the default
# arrays the V6 cuts of a stack stood 34 nm apart, against the deck's
# 45 nm (V6.S.1-2-3, 16 markers in r08); at these pitches each of V5,
# V6 and V7 gets two cuts 48 nm apart.
define_pdn_grid -name inner -macro -instances $inner -halo $macro_halo -voltage_domains CORE
add_pdn_stripe -grid inner -layer M5 -width 0.120 -pitch 2.16 -spacing 0.960 -offset 0.540
add_pdn_connect -grid inner -layers {M4 M5}
add_pdn_connect -grid inner -layers {M5 M8} -max_rows 2 -cut_pitch {0.34 0.08}

pdngen

# ------------------------------------------------------------------
# Checks and output
# ------------------------------------------------------------------

stage_checks floorplan
write_stage 2_4_pdn
