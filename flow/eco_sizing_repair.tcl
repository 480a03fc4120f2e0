# ----------------------------------------------------------------------------
# eco_sizing_repair.tcl  --  Setup repair of the sizing ECO round: Vt swaps
#                            and larger sizes, then slew and capacitance
# ----------------------------------------------------------------------------
#
# Sourced by flow/eco_sizing.tcl ahead of flow/eco.tcl, and by the check
# tests/eco/eco_repair_round.tcl. It wraps repair_timing: a call with -setup
#   - bars the hold cells (HB*xp67) and repairs with Vt swaps and
#     larger sizes only ("vt_swap,sizeup"), so that the repair adds no net;
#   - then mends the pins over their slew or capacitance limit with
#     repair_design, at ECO_SLEW_MARGIN percent of margin;
#   - frees the hold cells again, also when either repair stops.
# Any other call goes to repair_timing unchanged.
#
# On a routed database repair_timing sets the resizer's parasitics source to
# detailed routing. repair_design then builds the tree of each net that it
# buffers from the global router's routes, and this session's router holds
# routes only for the nets that it has routed again since the database was
# read: on any other net whose driver shares a routing cell with some but
# not all of its loads, it stops with RSZ-0074 ("found route to 1 pins,
# expected 7"). The source is therefore set to placement ahead of
# repair_design, which then builds each tree from its pins' places and
# estimates the nets that it changes from those trees. The nets that it
# leaves keep their extracted parasitics. make eco_repair runs this wrapper
# on a small routed block and judges both; make eco_repair_bad sees it fail
# without the switch (RSZ-0074) and with a placement estimate of every net.

set eco_hold_cells HB*xp67*

rename repair_timing eco_stock_repair_timing
proc repair_timing {args} {
    if {"-setup" ni $args} {
        return [eco_stock_repair_timing {*}$args]
    }
    set hold_cells [get_lib_cells */$::eco_hold_cells]
    if {[llength $hold_cells] == 0} {
        error "eco_sizing: no hold cells match $::eco_hold_cells"
    }
    set_dont_use $hold_cells
    set failed [catch {
        eco_stock_repair_timing {*}$args -sequence "vt_swap,sizeup"
        est::set_parasitics_src placement
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    } message options]
    unset_dont_use $hold_cells
    return -options $options $message
}
