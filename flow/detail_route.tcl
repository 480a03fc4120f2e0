# ----------------------------------------------------------------------------
# detail_route.tcl  --  Detailed routing, fill cells and final checks
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

read_db $::env(INPUT_DB)
read_guides $::env(GUIDES)

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

lassign $::env(SIGNAL_LAYERS) lowest highest
set_routing_layers -signal M2-$highest -clock $::env(CLOCK_ROUTE_LAYER)-$highest
detailed_route \
    -output_drc           $::env(FLOW_REPORTS)/5_2_route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

# The routed database is kept before fill, so a failure after this point
# costs no second routing run.
write_db [file rootname $::env(OUTPUT_DB)].unfilled.odb

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------

# The router's own marker file holds what is left; an empty file is clean.
set markers 0
if {[file exists $::env(FLOW_REPORTS)/5_2_route_drc.rpt]} {
    set markers [llength [regexp -all -inline -line {^\s*violation type:} \
                              [exec cat $::env(FLOW_REPORTS)/5_2_route_drc.rpt]]]
}

set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}

set summary [open $::env(FLOW_REPORTS)/5_2_route_summary.txt w]
puts $summary [format "%-28s %8d" "Router violations" $markers]
puts $summary [format "%-28s %8d" "Nets without wires" $unrouted]
close $summary
puts [exec cat $::env(FLOW_REPORTS)/5_2_route_summary.txt]
if {$unrouted > 0} {
    error "detail_route: $unrouted nets have no wires"
}

write_db $::env(OUTPUT_DB)
