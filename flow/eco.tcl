# ----------------------------------------------------------------------------
# eco.tcl  --  Timing repair on the routed database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_timing.tcl

read_db $::env(INPUT_DB)
read_kit_liberty
set_kit_dont_use
unset_dont_use [get_lib_cells */HB*xp67*]
set_kit_parasitics

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(ECO_SPEF)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}

use_mode shift
report_stage_timing 5_3_pre shift
use_mode func
report_stage_timing 5_3_pre func

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every cell's master and place before the repair, to find the nets to reroute
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers

lassign $::env(SIGNAL_LAYERS) lowest highest
set_routing_layers -signal M2-$highest -clock M4-$highest
set layer 1
foreach adjustment $::env(ROUTE_ADJUSTMENTS) {
    if {$layer >= 2} {
        set_global_routing_layer_adjustment M$layer $adjustment
    }
    incr layer
}
# The database keeps no routing guides, and without them the detailed router
# stopped (segmentation fault on r08's database). Every net is routed
# globally first, and the repair then runs in the router's incremental mode.
global_route -congestion_iterations $::env(ROUTE_ITERATIONS)
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_hold_macros_last $::env(ECO_HOLD_MARGIN)
use_mode shift
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
use_mode func

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets on a new, resized or moved cell lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/5_3_eco_congestion.rpt

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc           $::env(FLOW_REPORTS)/5_3_eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set markers 0
if {[file exists $::env(FLOW_REPORTS)/5_3_eco_drc.rpt]} {
    set markers [llength [regexp -all -inline -line {^\s*violation type:} \
                              [exec cat $::env(FLOW_REPORTS)/5_3_eco_drc.rpt]]]
}
set summary [open $::env(FLOW_REPORTS)/5_3_eco_summary.txt w]
puts $summary [format "%-28s %8d" "Nets routed again" [dict size $touched]]
puts $summary [format "%-28s %8d" "Router violations" $markers]
close $summary
puts [exec cat $::env(FLOW_REPORTS)/5_3_eco_summary.txt]

write_db $::env(OUTPUT_DB)
