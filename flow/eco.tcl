# ----------------------------------------------------------------------------
# eco.tcl  --  Port-register clock balance and hold repair on the routed
#              database, then detailed routing again on the kept guides
# ----------------------------------------------------------------------------
#
# Reads the routed database and its extracted parasitics, and then:
#   1. delays the clock drivers whose port registers arrive earlier than
#      ECO_PORT_TARGET ps before the mean clock arrival of all registers at
#      SS, by pad buffers ahead of the driver's clock input (the sign-off
#      clocks check bounds the port registers' distance from that mean);
#   2. buffers each output port that logic other than a buffer or an
#      inverter drives;
#   3. with ECO_SETUP = 1 repairs setup, by sizing and buffering, and then
#      hold in both modes;
#   4. legalizes the new and resized cells with every other cell locked;
#   5. takes the wires off each net whose pins changed or moved and routes
#      those nets globally; every other net keeps the global route (guides)
#      of the routing stage;
#   6. with ECO_ROUTE_SCOPE = all, takes the wires off every other signal
#      net too, and routes the block in detail on those guides; with
#      "changed", only the changed nets are routed in detail, on top of the
#      kept wires.
# On run r16's database the second scope stopped: the detailed router's
# first iteration reported 1,533,259 violations at 30%, its markers at the
# kept scan_en nets' pins, and 23 GB resident, as in run r13's trials of the
# former ECO stage (run r17).

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_timing.tcl

set stage $::env(ECO_STAGE)
set pre_stage [string map {_eco _pre} $stage]

read_db $::env(INPUT_DB)
read_kit_liberty
set_kit_dont_use
unset_dont_use [get_lib_cells */HB*xp67*]
set_kit_parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(ECO_SPEF)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}

# Worst setup at SS and hold at SS and FF of both modes, in ps
proc worst_slacks {label} {
    set slacks {}
    foreach mode {shift func} {
        use_mode $mode
        report_stage_timing $label $mode
        lappend slacks [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
        lappend slacks [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]
        lappend slacks [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
    }
    return $slacks
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

source [file dirname [info script]]/port_registers.tcl

# The mean clock arrival at SS of all registers on clk, which sign-off's
# clocks check measures from, and for each clock driver of a port register
# its port registers' earliest and latest arrival
proc port_register_spread {pins register_pins} {
    set drivers {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver [[$net getFirstOutput] getInst]
        set name [$driver getName]
        if {[dict exists $drivers $name]} {
            lassign [dict get $drivers $name] inst low high count
            dict set drivers $name [list $driver [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] \
                                         [expr {$count + 1}]]
        } else {
            dict set drivers $name [list $driver $arrival $arrival 1]
        }
    }
    return [list [register_arrival_mean $register_pins] $drivers]
}

proc report_port_spread {report label pins register_pins} {
    lassign [port_register_spread $pins $register_pins] mean drivers
    set worst 0.0
    set worst_driver ""
    set over 0
    set early 0
    dict for {name entry} $drivers {
        lassign $entry inst low high count
        if {$mean - $low > $::env(ECO_PORT_TARGET)} {
            incr early
        }
        foreach arrival [list $low $high] {
            set distance [expr {abs($arrival - $mean)}]
            if {$distance > $worst} {
                set worst $distance
                set worst_driver $name
            }
        }
        if {$mean - $low > $::env(ECO_PORT_TARGET) || $high - $mean > $::env(ECO_PORT_TARGET)} {
            incr over
        }
    }
    puts $report [format "%-28s mean %6.1f ps, farthest %5.1f ps from it (under %s), %d of %d drivers beyond %s ps, %d of them early" \
                      $label $mean $worst $worst_driver $over [dict size $drivers] $::env(ECO_PORT_TARGET) $early]
    flush $report
    return $early
}

# ----------------------------------------------------------------------------
# Before the repair
# ----------------------------------------------------------------------------

set report [open $::env(FLOW_REPORTS)/${stage}_summary.txt w]
set slacks [worst_slacks $pre_stage]
use_mode func
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts $report [format "%-28s %s ps (setup SS, hold SS, hold FF: shift, then func)" "Input slacks" [join $slacks {, }]]
puts $report [format "%-28s %d" "Input slew and cap misses" $electrical]
set register_pins [clk_register_pins]
set port_pins [port_register_pins $register_pins]
set port_early [report_port_spread $report "Input port registers" $port_pins $register_pins]

# Output ports whose driver is neither a buffer nor an inverter. Sign-off's
# electrical check wants a buffer at each port that switches; placement
# buffers only the inputs, and the outputs get theirs from the repairs, which
# left rsp_hit on an AOI21 in run r18's third round and in run r19 b's
# global routing.
proc logic_driven_outputs {block} {
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
            continue
        }
        set driver ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[[$iterm getInst] getMaster] getName]
            }
        }
        if {$driver eq ""} {
            error "eco: output port [$bterm getName] has no driver"
        }
        if {![string match BUF* $driver] && ![string match INV* $driver]} {
            lappend ports $bterm
        }
    }
    return $ports
}
set port_logic [logic_driven_outputs $block]
puts $report [format "%-28s %d%s" "Outputs driven by logic" [llength $port_logic] \
                  [expr {[llength $port_logic] ? " ([join [lmap bterm $port_logic {$bterm getName}] {, }])" : ""}]]

# A routed database that meets timing, with no pin over its slew or
# capacitance limit and no clock driver of port registers that arrives early
# by more than the target, passes through unchanged, so a further round
# changes nothing that sign-off sees. A late driver gets no pad, so it does
# not count. The input file is copied, because the database in memory has
# lost the router's patches to the extraction above.
if {[tcl::mathfunc::min {*}$slacks] >= 0 && $electrical == 0 && $port_early == 0 && [llength $port_logic] == 0} {
    puts $report "Timing, electrical limits, early port registers and output buffers met on the input; the database passes through unchanged"
    close $report
    puts [exec cat $::env(FLOW_REPORTS)/${stage}_summary.txt]
    file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
    exit
}

# Each signal net's pins, with their cells' masters and places. A net whose
# list changes in the repair loses its wires: a new, resized or moved cell,
# but also pins swapped on an unchanged cell and the loads of a removed
# buffer.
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
# insert_buffer legalizes each buffer as it goes, which needs the placer's
# rows; the placement is legal, so nothing moves here.
detailed_placement
set_route_layers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Port-register clock balance
# ----------------------------------------------------------------------------

# A driver whose earliest port register is more than ECO_PORT_TARGET ps
# before the mean gets pads for the rest of the gap, one pad for each
# ECO_PORT_PAD_STEP ps rounded up, as long as its latest port register stays
# within ECO_PORT_TARGET ps after the mean. The pads go ahead of the driver's
# clock input, beside it. The mean moves with the pads, so the plan is made
# again for up to ECO_PORT_PASSES passes.
set pads 0
use_mode func
for {set pass 1} {$pass <= $::env(ECO_PORT_PASSES)} {incr pass} {
    lassign [port_register_spread $port_pins $register_pins] mean drivers
    set planned 0
    dict for {name entry} $drivers {
        lassign $entry driver low high count
        set gap [expr {$mean - $low - $::env(ECO_PORT_TARGET)}]
        if {$gap <= 0} {
            continue
        }
        set count [expr {int(ceil($gap / $::env(ECO_PORT_PAD_STEP)))}]
        while {$count > 0 && $high + $count * $::env(ECO_PORT_PAD_STEP) - $mean > $::env(ECO_PORT_TARGET)} {
            incr count -1
        }
        if {$count == 0} {
            puts $report [format "pass %d  %-56s %6.1f to %6.1f ps: no pad fits" $pass $name $low $high]
            continue
        }
        set input [clock_cell_input $driver]
        set pin "$name/[[$input getMTerm] getName]"
        lassign [$driver getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            set before_net [get_full_name [get_nets -of_objects [get_pins $pin]]]
            insert_buffer -buffer_cell $::env(ECO_PORT_PAD_BUFFER) \
                -net [get_nets -of_objects [get_pins $pin]] -load_pins [get_pins $pin] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clkport_pad_$pads -net_name clkport_pad_net_$pads
            set net [get_nets -of_objects [get_pins $pin]]
            set pad [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
            if {[get_full_name $net] eq $before_net || ![string match clkport_pad_* [get_full_name $pad]]} {
                error "eco: no pad went in ahead of $pin"
            }
            set pin [get_full_name $pad]/A
            incr pads
            incr planned
        }
        puts $report [format "pass %d  %-56s %6.1f to %6.1f ps, mean %6.1f: %d pads" \
                          $pass $name $low $high $mean $count]
    }
    report_port_spread $report "After pass $pass" $port_pins $register_pins
    if {$planned == 0} {
        break
    }
}
puts $report [format "%-28s %d" "Port clock pads" $pads]

# ----------------------------------------------------------------------------
# Output port buffers
# ----------------------------------------------------------------------------

# Each output port driven by logic gets a PORT_BUFFER at its pin, inside the
# core; the setup repair below then runs with buffer removal off.
set core [$block getCoreArea]
set port_buffers 0
foreach bterm $port_logic {
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
        error "eco: output port [$bterm getName] has no placed pin"
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    set name [$bterm getName]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins [get_ports $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name port_out_$port_buffers -net_name port_out_net_$port_buffers
    incr port_buffers
}
set port_logic [logic_driven_outputs $block]
if {[llength $port_logic] > 0} {
    error "eco: outputs still driven by logic: [join [lmap bterm $port_logic {$bterm getName}] {, }]"
}
puts $report [format "%-28s %d" "Output port buffers" $port_buffers]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

use_mode func
if {$::env(ECO_SETUP)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal -repair_tns 100
}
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
set changed {}
dict for {name list} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $list} {
        continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend changed $name
}
set new_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
        incr new_cells
    }
}
puts $report [format "%-28s %d" "Cells added" $new_cells]
puts $report [format "%-28s %d" "Nets changed" [llength $changed]]
flush $report
global_route -end_incremental

if {$::env(ECO_ROUTE_SCOPE) eq "all"} {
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
    puts $report [format "%-28s %d" "Further nets unrouted" $unrouted]
} elseif {$::env(ECO_ROUTE_SCOPE) ne "changed"} {
    error "eco: ECO_ROUTE_SCOPE is all or changed, not $::env(ECO_ROUTE_SCOPE)"
}
flush $report
if {[info exists ::env(ECO_CHECKPOINT)]} {
    write_db $::env(ECO_CHECKPOINT)
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The router can stop on a pin that it finds no access point for (DRT-1231),
# also on nets that were not touched. Those nets lose their wires and the
# routing runs again, at most ECO_ROUTE_ATTEMPTS times.
for {set attempt 1} {$attempt <= $::env(ECO_ROUTE_ATTEMPTS)} {incr attempt} {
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
    set access [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$attempt == $::env(ECO_ROUTE_ATTEMPTS) || [llength $access] == 0} {
        error "eco: detailed routing failed: $message"
    }
    global_route -start_incremental
    set nets {}
    foreach {match pin} $access {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    puts $report "Routing attempt $attempt stopped on [expr {[llength $access] / 2}] pins without access;\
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
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts $report [format "%-28s %d" "Routing attempts" $attempt]
puts $report [format "%-28s %d" "Router violations" $markers]
puts $report [format "%-28s %d" "Nets without wires" $unrouted]
close $report
puts [exec cat $::env(FLOW_REPORTS)/${stage}_summary.txt]
if {$unrouted > 0} {
    error "eco: $unrouted nets have no wires"
}

write_db $::env(OUTPUT_DB)
