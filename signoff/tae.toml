# ------------------------------------------------------------------
# tae.toml
# Sign-off configuration of the tae level
# ------------------------------------------------------------------

include = ["signoff/tae.limits.toml", "signoff/tae.common.toml"]

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ------------------------------------------------------------------
# Release 1.1 targets
# ------------------------------------------------------------------

# Workload power no higher than release 1.0's (89.78 mW in run r16).
# The cell and shift hold buffer targets are checks of the size report.
[[goal]]
figure = "power_mw"
max    = 89.8

# ------------------------------------------------------------------
# Project checks seen to fail
# ------------------------------------------------------------------

# The four-state reset simulation with the register reset never asserted
[[fault]]
patch   = "tests/cases/four_state_no_register_reset.patch"
command = "scripts/four_state.sh"
says    = "FOUR-STATE FAIL"

# Two flip-flops of one chain swap their shift inputs in the netlist
[[fault]]
patch   = "tests/cases/scan_chain_swap.patch"
command = "scripts/scan_shift.sh build/flow/6_final.odb"
says    = "first wrong flip-flop at position 100"
needs   = ["build/flow/6_final.odb"]

# The plan's lead of the early registers set to 20 ps, against about
# 70 ps built
[[fault]]
patch   = "tests/cases/early_offset_plan.patch"
command = "TAE_DB=build/flow/6_final.odb TAE_SPEF=build/flow/6_final.spef TAE_CORNER=SS openroad -exit -no_init scripts/clock_tree_report.tcl"
says    = "CLOCK TREE FAIL SS"
needs   = ["build/flow/6_final.odb", "build/flow/6_final.spef"]

# The hand-off abstract with the pin probe_valid cut out
[[fault]]
name    = "views_dropped_port"
build   = "tclsh tests/cases/views_dropped_port.tcl"
command = "scripts/views/check_ports.sh build/flow/6_final.odb build/views/frozen"
says    = "VIEWS PORTS FAIL"
needs   = ["build/flow/6_final.odb", "build/views/frozen/tae.lef", "build/views/frozen/tae.v",
           "build/views/frozen/tae_physical.v", "build/views/frozen/tae_SS.lib",
           "build/views/frozen/tae_TT.lib", "build/views/frozen/tae_FF.lib"]
