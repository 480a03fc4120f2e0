# ----------------------------------------------------------------------------
# final_timing.tcl  --  Routed timing of one mode with extracted parasitics
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_timing.tcl

read_db $::env(INPUT_DB)
read_kit_liberty

# One parasitics file serves both corners, so each corner reads it. The
# parasitics are read ahead of the constraints: read after them, on run r10's
# routed database, setup at SS was -102.5 ps and hold at FF -15.5 ps, where
# this order and the sign-off command give -121.3 (-121.1) ps and -2.9 ps.
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
use_mode $::env(MODE)

require_constrained $::env(MODE)
report_stage_timing 6_final $::env(MODE)
