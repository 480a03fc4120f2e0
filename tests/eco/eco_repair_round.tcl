# ----------------------------------------------------------------------------
# eco_repair_round.tcl  --  The sizing ECO round's setup repair on a routed
#                           block, in a session of its own
# ----------------------------------------------------------------------------
#
# Reads the routed block of tests/eco/eco_repair_block.tcl as an ECO round
# reads the bank's routed database (extracted parasitics at both corners,
# legalization, incremental global routing), sources the repair wrapper
# ECO_REPAIR_SCRIPT (flow/eco_sizing_repair.tcl, or a broken copy), and calls
# repair_timing with the setup options of flow/eco.tcl under a slew limit of
# SLEW_LIMIT ps, which the block's net fan breaks. Items:
#   repair       the call returns without an error;
#   slew         no pin over its slew or capacitance limit after it;
#   kept nets    every net whose pins the repair leaves as they were keeps
#                its extracted wire capacitance (the block meets setup, so
#                the sizing repair changes nothing and repair_design is the
#                step judged);
#   route        global_route -end_incremental routes the changed nets.
# The closing line is "eco_repair: P passed, F failed".
#
# Environment: as tests/eco/eco_repair_block.tcl, and BLOCK_DB,
# ECO_REPAIR_SCRIPT, ECO_SLEW_MARGIN, EXTRACTION_RULES, SLEW_LIMIT, BLOCK_DIR.

source $::env(FLOW_DIR)/common.tcl

set dir $::env(BLOCK_DIR)
set passed 0
set failed 0
proc item {ok name detail} {
    if {$ok} {
        incr ::passed
        puts [format "PASS  %-10s %s" $name $detail]
    } else {
        incr ::failed
        puts [format "FAIL  %-10s %s" $name $detail]
    }
}

read_db $::env(BLOCK_DB)
read_kit_liberty
set_kit_dont_use
set_kit_parasitics
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
set_max_transition $::env(SLEW_LIMIT) [current_design]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $dir/eco_block.spef
foreach corner {slow fast} {
    read_spef -corner $corner $dir/eco_block.spef
}

source $::env(ECO_REPAIR_SCRIPT)

# Wire capacitance at the slow corner and pins of every net
proc net_state {} {
    set state {}
    foreach net [get_nets *] {
        set name [get_full_name $net]
        utl::redirectStringBegin
        report_net -corner slow -digits 5 $name
        set text [utl::redirectStringEnd]
        if {![regexp {Wire capacitance:\s*(\S+)} $text -> cap]} {
            error "eco_repair: no wire capacitance reported for $name"
        }
        set pins [lsort [lmap pin [get_pins -of_objects $net] {
            list [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]}]]
        dict set state $name [list $cap $pins]
    }
    return $state
}
set extracted [net_state]

set block [ord::get_db_block]
detailed_placement
set_route_layers
global_route -start_incremental

set over_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "Pins over the slew or capacitance limit before the repair: $over_before"
if {$over_before == 0} {
    error "eco_repair: the block breaks no limit at $::env(SLEW_LIMIT) ps, so the check tests nothing"
}

set error_text ""
set repair_failed [catch {
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -repair_tns 100
} error_text]
item [expr {!$repair_failed}] repair [expr {$repair_failed ? "stopped: $error_text" : "returned"}]

set over_after [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
item [expr {!$repair_failed && $over_after == 0}] slew "$over_before pins over the limits before, $over_after after"

set repaired [net_state]
set kept 0
set moved {}
set changed 0
dict for {name entry} $extracted {
    if {![dict exists $repaired $name]} {
        incr changed
        continue
    }
    lassign $entry cap pins
    lassign [dict get $repaired $name] cap_after pins_after
    if {$pins ne $pins_after} {
        incr changed
    } elseif {$cap eq $cap_after} {
        incr kept
    } else {
        lappend moved "$name $cap -> $cap_after"
    }
}
item [expr {[llength $moved] == 0 && $kept > 0}] "kept nets" \
    "$kept nets kept their extracted wire capacitance, [llength $moved] did not[expr {[llength $moved] ? " ([join [lrange $moved 0 4] {; }])" : ""}], $changed changed their pins"

set route_failed [catch {
    detailed_placement
    global_route -end_incremental
} route_text]
item [expr {!$route_failed}] route [expr {$route_failed ? "stopped: $route_text" : "changed nets routed"}]

puts "eco_repair: $passed passed, $failed failed"
