# ----------------------------------------------------------------------------
# cts_repair.tcl  --  Setup and hold repair on the built clock trees
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_timing.tcl

read_db $::env(INPUT_DB)
read_kit_liberty
set_kit_dont_use

# Hold repair may use the kit's delay cells, which the platform's pattern for
# weak cells (*xp*) bars. Each gives the delay of several buffers, which cut
# the hold cells after the tree from 20,528 to 6,203 on run r06's tree.
unset_dont_use [get_lib_cells */HB*xp67*]
set_kit_parasitics
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# ----------------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------------

use_mode func
estimate_parasitics -placement
report_stage_timing 4_pre func

# The cloned clock gates load the enable nets and scan_en. The repair skips
# a net under case analysis, so scan_en is released while it is buffered.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

repair_hold_macros_last $::env(HOLD_MARGIN)
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan shift mode
# ----------------------------------------------------------------------------

# Shift paths from QN to the next SI cross between gated branches of the
# tree, so their hold is repaired in this mode's own constraints.
use_mode shift
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing 4_cts shift

use_mode func
estimate_parasitics -placement
report_stage_timing 4_cts func

write_db $::env(OUTPUT_DB)
