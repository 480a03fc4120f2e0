# ----------------------------------------------------------------------------
# eco_route.tcl  --  Routing of the nets that the repair changed
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

read_db $::env(INPUT_DB)

set block [ord::get_db_block]

# Nets that lost their wires in the repair
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted == 0} {
    puts "eco_route: every net is routed, nothing to do"
    write_db $::env(OUTPUT_DB)
    exit
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# The database keeps no routing guides, so every net is routed globally in a
# session of its own. In the repair's session the detailed router stopped
# with a segmentation fault (trial on r08's database).
lassign $::env(SIGNAL_LAYERS) lowest highest
set_routing_layers -signal M2-$highest -clock M4-$highest
set layer 1
foreach adjustment $::env(ROUTE_ADJUSTMENTS) {
    if {$layer >= 2} {
        set_global_routing_layer_adjustment M$layer $adjustment
    }
    incr layer
}
global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -allow_congestion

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
            -output_drc           $::env(FLOW_REPORTS)/5_3_eco_drc.rpt \
            -drc_report_iter_step 5 \
            -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$attempt == 3 || [llength $pins] == 0} {
        error "eco_route: detailed routing failed: $message"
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
    puts "eco_route: attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access,\
          [dict size $nets] nets lose their wires"
}

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set markers 0
if {[file exists $::env(FLOW_REPORTS)/5_3_eco_drc.rpt]} {
    set markers [llength [regexp -all -inline -line {^\s*violation type:} \
                              [exec cat $::env(FLOW_REPORTS)/5_3_eco_drc.rpt]]]
}
set summary [open $::env(FLOW_REPORTS)/5_3_eco_summary.txt w]
puts $summary [format "%-28s %8d" "Nets routed again" $unrouted]
puts $summary [format "%-28s %8d" "Routing attempts" $attempt]
puts $summary [format "%-28s %8d" "Router violations" $markers]
close $summary
puts [exec cat $::env(FLOW_REPORTS)/5_3_eco_summary.txt]

write_db $::env(OUTPUT_DB)
