# ----------------------------------------------------------------------------
# port_registers.tcl  --  Registers on clk and those on port paths
# ----------------------------------------------------------------------------

# Clock pins of the edge-triggered registers on clk, clock gates and macros
# left out
proc clk_register_pins {} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "clk"} {
            continue
        }
        set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
        if {[string match {ICG*} [$master getName]] || [$master isBlock]} {
            continue
        }
        lappend pins $pin
    }
    if {[llength $pins] == 0} {
        error "port_registers: no registers on clk found"
    }
    return $pins
}

# Cells that capture from an input port or launch to an output port, as a
# dictionary keyed by name
proc port_register_cells {} {
    set cells {}
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk pclk}} {
            lappend inputs $port
        }
    }
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {![get_property $pin is_port]} {
            dict set cells [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    return $cells
}

# The clock pins among these that belong to port registers
proc port_register_pins {register_pins} {
    set port_cells [port_register_cells]
    set pins {}
    foreach pin $register_pins {
        if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        error "port_registers: no port registers found"
    }
    return $pins
}

# Mean clock arrival at SS over these pins, in ps. The name differs from
# mean_clock_arrival, a procedure of the sign-off SDC helper that the
# constraints source, so that each read of the constraints leaves this one
# in place.
proc register_arrival_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}
