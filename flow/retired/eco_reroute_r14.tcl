# ----------------------------------------------------------------------------
# eco_reroute_r14.tcl  --  Timing repair on the routed database, then detailed
#                          routing again (retired)
# ----------------------------------------------------------------------------
#
# The ECO stage as it ran in runs r13 and r14 (make eco and eco2 at commit
# 1238997, flow/eco.tcl there). It routes the block globally once more before
# the repair, which gives every net new guides, and repairs setup as well as
# hold. The build no longer reads it: flow/eco.tcl took its place. It stays
# for the records of r13 and r14 and runs only from a checkout of 1238997.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_timing.tcl

# ECO_STAGE names the round's files: 5_3_eco for the first round on the
# routed database, 5_4_eco for the second on the first round's database.
set stage $::env(ECO_STAGE)
set pre_stage [string map {_eco _pre} $stage]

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
    global pre_stage
    set slacks {}
    foreach mode {shift func} {
        use_mode $mode
        report_stage_timing $pre_stage $mode
        lappend slacks [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
        lappend slacks [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
    }
    return $slacks
}

# A routed database that meets timing with no pin over its slew or
# capacitance limit passes through unchanged, so a further round changes
# nothing that sign-off sees
set slacks [worst_slacks]
use_mode func
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: worst slacks [join $slacks {, }] ps; $electrical slew and capacitance violations in func"
if {[tcl::mathfunc::min {*}$slacks] >= 0 && $electrical == 0} {
    puts "eco: routed timing and electrical limits are met, nothing to repair"
    set summary [open $::env(FLOW_REPORTS)/${stage}_summary.txt w]
    puts $summary "Timing and electrical limits met on the input; the database passes through unchanged"
    close $summary
    write_db $::env(OUTPUT_DB)
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each signal net's pins, with their cells' masters and places. A net whose
# list changes in the repair loses its wires: a new, resized or moved cell,
# but also pins swapped on an unchanged cell and the loads of a removed
# buffer. In the first version of this stage only nets on changed cells lost
# their wires, and the detailed router stopped with a segmentation fault.
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list [list [$inst getName] [[$iterm getMTerm] getName] \
                              [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}
set before [net_pins $block]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers

# The routed nets are routed globally once more, so that the incremental
# router knows every net's route; it then routes only the changed nets.
set_route_layers
global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -allow_congestion
global_route -start_incremental

use_mode func
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_hold_macros_last $::env(ECO_HOLD_MARGIN)
use_mode shift
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
use_mode func

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [$inst getPlacementStatus] eq "PLACED"
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set after [net_pins $block]
set changed 0
dict for {name list} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $list} {
        continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "eco: $changed nets changed in the repair"
global_route -end_incremental

# The global routing above gave every net guides, and the detailed router
# routes each net that has guides over the wires that it keeps: on run r10's
# database its first iteration reported 2,423,672 violations. With the guides
# taken off the nets that kept their wires, so that only the 1,629 changed
# nets were routed, it still reported 1,505,616 violations at 30% of its
# first iteration, at the kept scan_en nets' pins. So every signal net loses
# its wires, and the detailed router routes the whole block again on the
# guides of the repaired placement.
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "eco: $unrouted further nets lose their wires"
if {[info exists ::env(ECO_CHECKPOINT)]} {
    write_db $::env(ECO_CHECKPOINT)
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The router can stop on a pin it finds no access point for (DRT-1231), also
# on nets that were not touched. Those nets lose their wires and the routing
# runs again; at the third attempt every signal wire is routed anew.
for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc           $::env(FLOW_REPORTS)/${stage}_drc.rpt \
            -drc_report_iter_step 5 \
            -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$attempt == 3 || [llength $pins] == 0} {
        error "eco: detailed routing failed: $message"
    }
    set nets {}
    if {$attempt == 1} {
        foreach {match pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    } else {
        foreach net [$block getNets] {
            if {![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: routing attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access,\
          [dict size $nets] nets lose their wires"
}

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set markers 0
if {[file exists $::env(FLOW_REPORTS)/${stage}_drc.rpt]} {
    set markers [llength [regexp -all -inline -line {^\s*violation type:} \
                              [exec cat $::env(FLOW_REPORTS)/${stage}_drc.rpt]]]
}
set summary [open $::env(FLOW_REPORTS)/${stage}_summary.txt w]
puts $summary [format "%-28s %8d" "Nets changed in the repair" $changed]
puts $summary [format "%-28s %8d" "Nets routed again in all" [expr {$changed + $unrouted}]]
puts $summary [format "%-28s %8d" "Routing attempts" $attempt]
puts $summary [format "%-28s %8d" "Router violations" $markers]
close $summary
puts [exec cat $::env(FLOW_REPORTS)/${stage}_summary.txt]

write_db $::env(OUTPUT_DB)
