# ------------------------------------------------------------------
# tae_eco.toml
# Sign-off configuration of the kit update ECO
# ------------------------------------------------------------------

include = ["signoff/tae.limits.toml", "signoff/tae.common.toml"]

# Equivalence is proved against the frozen synthesized netlist
[files]
synth = "build/flow/1_synth.v"
odb   = "build/eco/7_eco_final.odb"
gds   = "build/eco/7_eco_final.gds"

# ------------------------------------------------------------------
# Corners with the updated extraction rules
# ------------------------------------------------------------------

# The rules are derived from the installed kit by scripts/kit/kit_setup.py
[[corner]]
name = "SS"
rcx  = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx  = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx  = "build/kit/rcx_patterns.rules"

# ------------------------------------------------------------------
# Frozen database
# ------------------------------------------------------------------

[frozen]
start  = "build/flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
reason = "netlist and logic change where banned gates are decomposed and repair adds buffers, placement and base layers where the new cells are legalized and fill is placed again"

# ------------------------------------------------------------------
# ECO size, from the implementation plan
# ------------------------------------------------------------------

[[goal]]
figure = "cells_removed"
max    = 300

[[goal]]
figure = "cells_added"
max    = 900

[[goal]]
figure = "cells_moved"
max    = 600

[[goal]]
figure = "nets_rerouted"
max    = 2500

# ------------------------------------------------------------------
# Project checks seen to fail
# ------------------------------------------------------------------

# The frozen database, which holds every banned gate, in place of the
# ECO database
[[fault]]
name    = "frozen_database_as_eco"
build   = "cp build/flow/6_final.odb build/eco/7_eco_final.odb"
command = "TAE_DB=build/eco/7_eco_final.odb TAE_BANNED=build/kit/banned_cells.txt openroad -exit -no_init scripts/kit/banned_instances.tcl"
says    = "BANNED CELLS FAIL"
needs   = ["build/flow/6_final.odb", "build/eco/7_eco_final.odb", "build/kit/banned_cells.txt"]

# The derived extraction rules with M8 raised as well
[[fault]]
patch   = "tests/cases/kit_rules_m8_raised.patch"
command = "make kit_check"
says    = "KIT CHECK FAIL"

# The multi-level and-or-invert gates left out of the ban
[[fault]]
patch   = "tests/cases/kit_ban_multi_level_missed.patch"
command = "make kit_check"
says    = "KIT CHECK FAIL"
