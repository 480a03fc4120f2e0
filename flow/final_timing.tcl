# ----------------------------------------------------------------------------
# final_timing.tcl  --  Routed timing of one mode with extracted parasitics
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_timing.tcl

read_db $::env(INPUT_DB)
read_kit_liberty

use_mode $::env(MODE)

# One parasitics file serves both corners, so each corner reads it
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

require_constrained $::env(MODE)
report_stage_timing 6_final $::env(MODE)
