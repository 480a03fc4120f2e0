# ----------------------------------------------------------------------------
# clock_route_balance.tcl  --  Balance of the clk tree on global-route parasitics
# ----------------------------------------------------------------------------

# Sourced by flow/global_route.tcl once every net has a global route, ahead
# of the data repair. The tree was built and balanced on placement estimates,
# whose clock wires all carry one layer's RC. In run r12, rebuilt to global
# routing as run r14 base, the clk sinks spread over 126.8 ps at global
# routing against 58.2 ps at the tree stage: the net clknet_2_3_0_clk,
# 33 um of Steiner length, got 195 um of global route around the congested
# channel mouth between the upper macros, and its quarter of the tree
# arrived about 65 ps after the others (runs/r14_clock_levels.rst).
#
# Each round measures the tree as routed and plans the pads for the whole
# tree at once, from the sinks up. A tree cell's arrival is the mean SS
# arrival at the register and memory clock pins that it drives directly, or
# the latest planned arrival of the tree cells it drives. For every net of
# the tree, its loads that are tree cells (buffers, clock-gate copies) form
# a group; a member earlier than the group's latest by more than
# CLOCK_ROUTE_TOLERANCE ps gets a chain of pad buffers
# (CLOCK_ROUTE_PAD_BUFFER) ahead of its input, one for each
# CLOCK_ROUTE_PAD_STEP ps of the gap, rounded to the nearest whole pad, and
# its planned arrival grows by as many steps. The pads are inserted with the
# resizer, which routes their nets incrementally, then legalized with the
# command that the caller gives. At most CLOCK_ROUTE_MAX_PADS pads go ahead
# of one member in a round, while the plan counts the whole gap for the
# groups above it. Run r14 a, whose chains were cut to one pad by a fault,
# gave the best tree of run r14; whole chains overshot, at 18 ps a pad
# (r14 a2: 855 ps of insertion delay) and at 32 ps (r14 a3: 647 ps), since
# the first round pads the tree towards its latest branch and the pads'
# own wires add to their delay. A further round takes what the first left,
# since the pads' own delay and wires differ from the step.
#
# A quick trial that routed only the clock nets stopped with a segmentation
# fault in GlobalRouter::addDirtyNet, on nets that the router did not hold;
# the stage itself routes every net first.

# A tree cell is a buffer or clock gate whose output net is a clock net
proc crb_is_tree_cell {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match {BUF*} $master] && ![string match {ICG*} $master]} {
        return 0
    }
    if {[clock_cell_input $inst] ne $iterm} {
        return 0
    }
    set net [[clock_cell_output $inst] getNet]
    return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

proc crb_arrival {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
        return ""
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        return ""
    }
    return $arrival
}

# Plans the pads below one tree cell's input; returns its planned arrival
# ("" when nothing below it has an arrival) and appends to the plan
# {input_iterm arrival target count} for each member to pad.
proc crb_plan_below {iterm depth} {
    upvar #0 crb_plan plan
    set net [[clock_cell_output [$iterm getInst]] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set sum 0.0
    set sinks 0
    set members {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        if {[crb_is_tree_cell $load]} {
            set arrival [crb_plan_below $load [expr {$depth + 1}]]
            if {$arrival ne ""} {
                lappend members [list $load $arrival]
            }
        } else {
            set arrival [crb_arrival $load]
            if {$arrival ne ""} {
                set sum [expr {$sum + $arrival}]
                incr sinks
            }
        }
    }
    set latest [expr {$sinks ? $sum / $sinks : ""}]
    if {[llength $members] == 0} {
        return $latest
    }
    set target [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
    if {$latest ne "" && $latest > $target} {
        set target $latest
    }
    set step $::env(CLOCK_ROUTE_PAD_STEP)
    foreach member $members {
        lassign $member load arrival
        set gap [expr {$target - $arrival}]
        if {$gap <= $::env(CLOCK_ROUTE_TOLERANCE)} {
            continue
        }
        # A gap under half a step would be overshot by one pad
        set count [expr {int(round($gap / $step))}]
        if {$count > 0} {
            lappend plan [list $load $arrival $target $count $depth]
        }
    }
    return $target
}

# Nets of the clk tree that drive tree cells (the root, trunk and cluster
# nets and the nets of pads), as {db net, half perimeter in um}
proc crb_trunk_nets {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set drives_tree 0
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [crb_is_tree_cell $iterm]} {
                set drives_tree 1
            }
            lassign [$iterm getAvgXY] ok x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {!$drives_tree} {
            continue
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        lappend found [list $net $span]
    }
    return $found
}

# Tree nets whose global route is longer than CLOCK_ROUTE_DETOUR times their
# half perimeter and by more than CLOCK_ROUTE_DETOUR_LENGTH um. The ten
# longest detours are written to the report either way.
proc crb_detours {report label} {
    set nets [crb_trunk_nets]
    set lengths [clock_net_lengths [lmap entry $nets {get_nets [[lindex $entry 0] getName]}] 1 0]
    set rows {}
    foreach entry $nets {
        lassign $entry net span
        set length [lindex [dict get $lengths [clock_net_key [$net getName]]] 0]
        lappend rows [list [expr {$length - $span}] $net $span $length]
    }
    set detoured {}
    puts $report "$label: longest detours of the tree nets (global route over half perimeter, um)"
    set rank 0
    foreach row [lsort -real -decreasing -index 0 $rows] {
        lassign $row excess net span length
        set flagged [expr {$length > $::env(CLOCK_ROUTE_DETOUR) * $span && $excess > $::env(CLOCK_ROUTE_DETOUR_LENGTH)}]
        if {$flagged} {
            lappend detoured $net
        }
        if {$flagged || [incr rank] <= 10} {
            puts $report [format "  %-40s %7.1f over %7.1f%s" [$net getName] $length $span \
                              [expr {$flagged ? "  detoured" : ""}]]
        }
    }
    puts $report ""
    return $detoured
}

# Latest chain of the plan: from the port's group down, the member that sets
# each group's target
proc crb_latest_chain {iterm} {
    set chain {}
    while {1} {
        set net [[clock_cell_output [$iterm getInst]] getNet]
        set best ""
        set best_arrival ""
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [crb_is_tree_cell $load]} {
                set arrival [crb_plan_below $load 99]
                if {$arrival ne "" && ($best eq "" || $arrival > $best_arrival)} {
                    set best $load
                    set best_arrival $arrival
                }
            }
        }
        if {$best eq ""} {
            return $chain
        }
        lappend chain [format "%s %.1f" [[$best getInst] getName] $best_arrival]
        set iterm $best
    }
}

proc clock_route_balance {report_path route_command} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(CLOCK_ROUTE_PAD_BUFFER)]
    set report [open $report_path w]
    puts $report "Balance of the clk tree on global-route parasitics (SS, ps)"
    puts $report "member, its planned arrival before the pads, the group's target, pads\n"

    # insert_buffer legalizes each pad as it goes, which needs the placer's
    # rows: without a placement run in the session it stopped with a
    # segmentation fault (dpl::Opendp::pointOffMacro). The placement is
    # legal, so nothing moves.
    detailed_placement

    # Detoured tree nets are routed again before the plan, so that the
    # balance does not pad the rest of the tree towards a late branch. The
    # incremental router routes a net again only when one of its pins has
    # moved, so the driver of each such net moves by CLOCK_ROUTE_NUDGE um
    # towards the middle of its loads and is legalized. A nudge of 0 leaves
    # the routes as they are and only reports the detours.
    set detoured [crb_detours $report "first global route"]
    if {[llength $detoured] && $::env(CLOCK_ROUTE_NUDGE) > 0} {
        set dbu [$block getDbUnitsPerMicron]
        set nudge [expr {int($::env(CLOCK_ROUTE_NUDGE) * $dbu)}]
        global_route -start_incremental
        foreach net $detoured {
            if {[$net getFirstOutput] eq "NULL"} {
                continue
            }
            set driver [[$net getFirstOutput] getInst]
            lassign [$driver getLocation] x y
            set xs {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lassign [$iterm getAvgXY] ok load_x load_y
                    lappend xs $load_x
                }
            }
            set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
            set step [expr {$middle < $x ? -$nudge : $nudge}]
            $driver setLocation [expr {$x + $step}] $y
            puts $report "  [$driver getName] moves [format %+.1f [expr {double($step) / $dbu}]] um"
        }
        detailed_placement
        global_route -end_incremental
        puts $report ""
        crb_detours $report "after moving the drivers of [llength $detoured] nets"
    }
    flush $report

    set pads 0
    for {set round 1} {$round <= $::env(CLOCK_ROUTE_ROUNDS)} {incr round} {
        estimate_parasitics -global_routing
        set ::crb_plan {}
        set root_net [$block findNet clk]
        foreach load [$root_net getITerms] {
            if {[$load getInst] ne "NULL" && [[$load getInst] getName] eq "clkbuf_0_clk"} {
                puts $report "round $round: latest chain [join [crb_latest_chain $load] {, }]"
            }
        }
        set ::crb_plan {}
        # The port's net: its loads are the root buffer and the macros' buffers
        set members {}
        foreach load [$root_net getITerms] {
            if {[$load isInputSignal] && [crb_is_tree_cell $load]} {
                set arrival [crb_plan_below $load 1]
                if {$arrival ne ""} {
                    lappend members [list $load $arrival]
                }
            }
        }
        if {[llength $members] > 1} {
            set target [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
            foreach member $members {
                lassign $member load arrival
                set gap [expr {$target - $arrival}]
                set count [expr {int(round($gap / $::env(CLOCK_ROUTE_PAD_STEP)))}]
                if {$gap > $::env(CLOCK_ROUTE_TOLERANCE) && $count > 0} {
                    lappend ::crb_plan [list $load $arrival $target $count 0]
                }
            }
        }
        if {[llength $::crb_plan] == 0} {
            puts $report "round $round: no member outside the tolerance\n"
            break
        }
        set round_pads 0
        foreach entry [lsort -integer -index 4 $::crb_plan] {
            lassign $entry load arrival target count depth
            set inst [$load getInst]
            set pin "[$inst getName]/[[$load getMTerm] getName]"
            lassign [$inst getLocation] x y
            set dbu [$block getDbUnitsPerMicron]
            # At most CLOCK_ROUTE_MAX_PADS go in a round; the plan above still
            # counted the whole gap for the parents' groups
            set count [expr {min($count, $::env(CLOCK_ROUTE_MAX_PADS))}]
            for {set index 0} {$index < $count} {incr index} {
                # Each pad goes between the member's input and the pad before.
                # The resizer makes the given names unique by a suffix, so the
                # new pad is found as the driver of the pin's new net; a pad
                # that did not go in stops the stage.
                set before [get_full_name [get_nets -of_objects [get_pins $pin]]]
                insert_buffer -buffer_cell $::env(CLOCK_ROUTE_PAD_BUFFER) \
                    -net [get_nets -of_objects [get_pins $pin]] -load_pins [get_pins $pin] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name clkroute_pad_$pads -net_name clkroute_pad_net_$pads
                set net [get_nets -of_objects [get_pins $pin]]
                set driver [get_pins -of_objects $net -filter "direction == output"]
                set pad [get_cells -of_objects $driver]
                if {[get_full_name $net] eq $before || ![string match clkroute_pad_* [get_full_name $pad]]} {
                    error "clock_route_balance: no pad went in ahead of $pin"
                }
                set pin [get_full_name $pad]/A
                incr pads
                incr round_pads
            }
            puts $report [format "round %d depth %2d  %-56s %7.1f of %7.1f  %d pads" \
                              $round $depth [$inst getName] $arrival $target $count]
        }
        puts $report [format "round %d: %d pad buffers\n" $round $round_pads]
        flush $report
        uplevel #0 $route_command
    }
    estimate_parasitics -global_routing
    close $report
    puts "clock_route_balance: $pads pad buffers in all"
    return $pads
}
