# ----------------------------------------------------------------------------
# eco_clock_vt.tcl  --  Late port registers brought towards the clock mean
#                       by faster Vt on their own clock cells, on a routed
#                       database, without routing
# ----------------------------------------------------------------------------
#
# Sign-off's clocks check holds every register on a port path within 5% of
# the period of the mean clock arrival at all the registers, the same mean
# that the port budgets count from. The ECO rounds' pads only delay early
# drivers, so a late driver stays late: on run r18's second-round database
# 130 port registers under 11 clock drivers lay more than 46.85 ps after
# that mean (sign-off: 56.9 ps).
#
# For each clock driver (clock gate or leaf buffer) whose latest port
# register lies more than CLOCK_VT_TARGET ps after the mean of all registers
# on clk at SS, the driver and then, one by one, the buffers straight above
# it that drive nothing else are swapped to the SLVT cell of the same size,
# until the latest port register is within the target or no such cell is
# left. A Vt swap keeps the cell's footprint and pins, so every wire stays.
# The stage reports setup and hold of both modes before and after, and the
# port registers' distance from the mean.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_timing.tcl
source [file dirname [info script]]/port_registers.tcl

set stage 5_6_clock_vt
set target $::env(CLOCK_VT_TARGET)

read_db $::env(INPUT_DB)
read_kit_liberty
set_kit_parasitics

# The parasitics come from flow/extract_spef.tcl, run on the same database
# in a session of its own: extract_parasitics would drop the router's
# patches from the database that this stage writes.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(CLOCK_VT_SPEF)
}

set block [ord::get_db_block]
set report [open $::env(FLOW_REPORTS)/${stage}.txt w]

proc worst_slacks {} {
    set slacks {}
    foreach mode {shift func} {
        use_mode $mode
        lappend slacks [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
        lappend slacks [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]]
        lappend slacks [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
    }
    use_mode func
    return $slacks
}

use_mode func
set register_pins [clk_register_pins]
set port_set [port_register_cells]
if {[llength $register_pins] == 0 || [dict size $port_set] == 0} {
    error "eco_clock_vt: no registers or no port registers found"
}

# The mean arrival at SS of all registers on clk, the earliest port register,
# and for each clock driver of a port register its latest port register
proc measure {register_pins port_set} {
    set sum 0.0
    set latest {}
    set earliest 1e9
    foreach pin $register_pins {
        set arrival [get_property $pin arrival_max_rise]
        set sum [expr {$sum + $arrival}]
        if {![dict exists $port_set [get_full_name [get_cells -of_objects $pin]]]} {
            continue
        }
        set earliest [expr {min($earliest, $arrival)}]
        set driver [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
        set name [$driver getName]
        if {![dict exists $latest $name] || [dict get $latest $name] < $arrival} {
            dict set latest $name $arrival
        }
    }
    return [list [expr {$sum / [llength $register_pins]}] $earliest $latest]
}

proc report_spread {report label register_pins port_set} {
    lassign [measure $register_pins $port_set] mean earliest latest
    set late 0.0
    dict for {name arrival} $latest {
        set late [expr {max($late, $arrival)}]
    }
    puts $report [format "%-28s mean of all registers %6.1f ps; port registers from %6.1f to %6.1f ps (%+.1f / %+.1f)" \
                      $label $mean $earliest $late [expr {$earliest - $mean}] [expr {$late - $mean}]]
    flush $report
}

# The SLVT cell of the same size as an LVT or RVT cell, or NULL
proc slvt_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavour]} {
        return NULL
    }
    return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

# The buffer that drives this cell's clock input, if it drives nothing else
proc single_load_parent {inst} {
    set input [clock_cell_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return NULL
    }
    set net [$input getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
        return NULL
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
        return NULL
    }
    set parent [$output getInst]
    if {![string match {BUF*} [[$parent getMaster] getName]]} {
        return NULL
    }
    return $parent
}

use_mode func
puts $report [format "%-28s %s ps (setup SS, hold SS, hold FF: shift, then func)" "Input slacks" [join [worst_slacks] {, }]]
report_spread $report "Input" $register_pins $port_set

set swapped 0
lassign [measure $register_pins $port_set] mean earliest latest
dict for {name arrival} $latest {
    if {$arrival - $mean <= $target} {
        continue
    }
    set inst [$block findInst $name]
    set cells {}
    while {$inst ne "NULL"} {
        set master [slvt_master $inst]
        if {$master ne "NULL"} {
            set cell [get_cells [$inst getName]]
            if {[llength $cell] != 1} {
                error "eco_clock_vt: [$inst getName] matches [llength $cell] cells"
            }
            replace_cell $cell [lindex [get_lib_cells */[$master getName]] 0]
            lappend cells [$inst getName]
            incr swapped
            lassign [measure $register_pins $port_set] mean earliest now
            if {[dict get $now $name] - $mean <= $target} {
                break
            }
        }
        set inst [single_load_parent $inst]
    }
    lassign [measure $register_pins $port_set] mean earliest now
    puts $report [format "%-60s %6.1f -> %6.1f ps after the mean: %s" $name [expr {$arrival - $mean}] \
                      [expr {[dict get $now $name] - $mean}] [join $cells {, }]]
    flush $report
}

puts $report [format "%-28s %d" "Cells swapped to SLVT" $swapped]
report_spread $report "Output" $register_pins $port_set
puts $report [format "%-28s %s ps (setup SS, hold SS, hold FF: shift, then func)" "Output slacks" [join [worst_slacks] {, }]]
close $report
puts [exec cat $::env(FLOW_REPORTS)/${stage}.txt]

write_db $::env(OUTPUT_DB)
