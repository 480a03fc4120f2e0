# ----------------------------------------------------------------------------
# global_place.tcl  --  Timing- and routability-driven global placement
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

read_db $::env(INPUT_DB)
read_kit_liberty
set_kit_dont_use
read_checked_sdc $::env(FUNC_SDC)
set_kit_parasitics

set highest [lindex $::env(SIGNAL_LAYERS) 1]
set_routing_layers -signal M2-$highest -clock M2-$highest

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_db $::env(OUTPUT_DB)
