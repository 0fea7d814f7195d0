# CLOCK BALANCE AND SRAM CLOCK PINS
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] sram_clocks.tcl]

# PORT BUDGETS AFTER THE TREE
# The SDC is read again once the tree is built, so at_mean_arrival gives each port delay its
# reference register. SDC_FILE is unset in this stage, hence RUKBAT_SDC.
set ::clock_tree_built 1
source $::env(RUKBAT_SDC)
set_propagated_clock [all_clocks]

# DESIGN REPAIR
# Each copied leaf gate shares the enable net of its original, which left one inverter driving
# 82 gates with 1.2 ns of slew in run 05, so slew and capacitance are repaired ahead of timing.
estimate_parasitics -placement
repair_design_helper

# TIMING REPAIR
# Setup is repaired to a margin, because legalising the hold buffers afterwards moves cells on
# the worst paths by a few ps.
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_SLACK_MARGIN)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLY PINS OF NEW CELLS
global_connect
