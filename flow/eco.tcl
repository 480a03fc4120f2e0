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

# Worst setup at SS and hold at FF of both modes, in ps
proc worst_slacks {} {
    set slacks {}
    foreach mode {shift func} {
        use_mode $mode
        report_stage_timing 5_3_pre $mode
        lappend slacks [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
        lappend slacks [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
    }
    return $slacks
}

# A routed database that meets timing passes through unchanged
if {[tcl::mathfunc::min {*}[worst_slacks]] >= 0} {
    puts "eco: routed timing is met, nothing to repair"
    write_db $::env(OUTPUT_DB)
    exit
}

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

write_db $::env(OUTPUT_DB)
