# ----------------------------------------------------------------------------
# eco_sizing.tcl  --  ECO round whose setup repair only resizes cells and
#                     swaps their Vt, on the routed database of a round
# ----------------------------------------------------------------------------
#
# The round is flow/eco.tcl with three changes to its setup repair, which
# flow/eco_sizing_repair.tcl makes:
#   - the moves are Vt swaps and larger sizes only ("vt_swap,sizeup"), so
#     the repair adds no net and creates no wire that the extracted
#     parasitics do not hold;
#   - the hold cells (HB*xp67) stay barred while setup is repaired; they are
#     released for the hold repair, as in flow/eco.tcl;
#   - after it, repair_design mends the pins over their slew or capacitance
#     limit, with ECO_SLEW_MARGIN percent of margin, ahead of the hold
#     repair. flow/eco.tcl leaves such pins to the setup repair, and run
#     r18's second round ended with 11 of them, up to 389.6 ps against
#     320 ps, none on a failing setup path.
# Buffers that a setup repair inserts are timed on new nets that the
# extracted parasitics do not cover. In run r18 the first round repaired
# setup to +10.2 ps on its own view and routed at -33.2 ps, worst behind a
# load-splitting BUFx2 with 41 loads (190.7 ps slew); the second repaired to
# +10.1 ps and routed at -38.8 ps, worst behind a load-splitting HB1xp67 with
# 6 loads (253.8 ps slew, 126.6 ps of delay).
#
# Everything else (port-register pads, hold repair, legalization, detailed
# routing, fill and the stage's report) is flow/eco.tcl's, which this script
# runs unchanged, so the rounds before keep the script that their stamps
# name.

source [file dirname [info script]]/eco_sizing_repair.tcl
source [file dirname [info script]]/eco.tcl
