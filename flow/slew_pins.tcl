# ----------------------------------------------------------------------------
# slew_pins.tcl  --  The pins over their slew limit at SS, with their nets
# ----------------------------------------------------------------------------

# Reads INPUT_DB with the extracted parasitics SPEF at SS in func and writes
# SLEW_TABLE, one tab-separated row per pin over its slew limit:
#
#   pin  slew_ps  limit_ps  net  driver  driver_master  routed_um  layers
#
# routed_um and layers are the net's routed wires (layer:um pairs). The
# pins come from report_check_types; a line of its report that is neither a
# header nor a violation stops the script, so no pin goes unlisted.
# flow/slew_pins.py sums the rows up by net, driver, stage and layer.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_timing.tcl

read_db $::env(INPUT_DB)
read_kit_liberty {slow SS}
read_spef -corner slow $::env(SPEF)
use_mode func

utl::teeStringBegin
report_check_types -max_slew -violators -digits 2
set text [utl::teeStringEnd]

set rows {}
set section ""
foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+Slew\s+Slack} $line]} {
        continue
    }
    if {$line eq "max slew"} {
        set section slew
        continue
    }
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
        if {$section ne "slew"} {
            error "slew_pins: violation outside the max slew section: $line"
        }
        lappend rows [list $pin $slew $limit]
        continue
    }
    error "slew_pins: unparsed line of report_check_types: $line"
}
puts "slew_pins: [llength $rows] pins over their slew limit at SS"
if {[llength $rows] != [sta::max_slew_violation_count]} {
    error "slew_pins: [llength $rows] rows parsed, [sta::max_slew_violation_count] violations counted"
}

proc net_layers {net_name} {
    lassign [routed_net_length $net_name] total layers
    return [list [expr {$total eq "" ? "-" : $total}] $layers]
}

set out [open $::env(SLEW_TABLE) w]
puts $out [join {pin slew_ps limit_ps net driver driver_master routed_um layers} \t]
set lengths {}
foreach row $rows {
    lassign $row pin slew limit
    set sta_pin [get_pins $pin]
    set net [get_nets -of_objects $sta_pin]
    set net_name [get_full_name $net]
    set driver -
    set master -
    foreach candidate [get_pins -of_objects $net -filter "direction == output"] {
        set driver [get_full_name [get_cells -of_objects $candidate]]
        set master [get_property [get_cells -of_objects $candidate] ref_name]
    }
    if {![dict exists $lengths $net_name]} {
        dict set lengths $net_name [net_layers $net_name]
    }
    lassign [dict get $lengths $net_name] routed layers
    puts $out [join [list $pin $slew $limit $net_name $driver $master $routed $layers] \t]
}
close $out
