# ----------------------------------------------------------------------------
# common.tcl  --  Kit views, corners and constraint checks
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

set kit_dir $::env(KIT_DIR)
set reports $::env(FLOW_REPORTS)

# ----------------------------------------------------------------------------
# Library views
# ----------------------------------------------------------------------------

proc read_kit_lefs {} {
    global kit_dir
    read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour $::env(FLOW_VT) {
        set tag [string map {SLVT SL LVT L RVT R} $flavour]
        read_lef $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $::env(MACROS) {
        read_lef $kit_dir/lef/$macro.lef
    }
}

# Slow (SS) and fast (FF) corners, or those named. The cell libraries go
# first, so that the session works in their units (ps, fF). The macros' one
# typical view serves every corner.
proc read_kit_liberty {{corners {slow SS fast FF}}} {
    global kit_dir
    source $kit_dir/liberty_suppressions.tcl
    define_corners {*}[dict keys $corners]
    foreach {corner process} $corners {
        foreach flavour $::env(FLOW_VT) {
            foreach group {INVBUF SIMPLE AO OA SEQ} {
                read_liberty -corner $corner \
                    [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib]
            }
        }
        foreach macro $::env(MACROS) {
            read_liberty -corner $corner $kit_dir/lib/NLDM/$macro.lib
        }
    }
}

# Cells that the kit bars or that have no scan twin stay out of repair
proc set_kit_dont_use {} {
    foreach pattern $::env(DONT_USE) {
        set_dont_use [get_lib_cells */$pattern]
    }
}

proc set_kit_parasitics {} {
    global kit_dir
    source $kit_dir/setRC.tcl
}

# ----------------------------------------------------------------------------
# Constraint checks
# ----------------------------------------------------------------------------

# Reads an SDC and stops on any name or object list that matched nothing.
proc read_checked_sdc {path} {
    utl::teeStringBegin
    read_sdc $path
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -line -inline {^.*(?:not found|no valid objects).*$} $messages]
    if {[llength $unmatched]} {
        error "$path: [llength $unmatched] constraints match nothing:\n[join $unmatched \n]"
    }
}

# Stops on unconstrained endpoints, unclocked registers and loops.
proc require_constrained {label} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock \
        -no_input_delay -no_output_delay \
        -generated_clocks
    set messages [string trim [utl::teeStringEnd]]
    if {$messages ne ""} {
        error "$label: timing setup is incomplete"
    }
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# A hold cell on a net into a macro delays every branch that meets there, the
# late select of the write data too. The nets into the macros are held while
# hold is first repaired, so the cells go on the short branches, and released
# for a second pass that takes what is left.
proc repair_hold_macros_last {margin} {
    set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] \
                        -filter "direction == input && name != clk"]
    set macro_nets [get_nets -of_objects $macro_pins]
    set_dont_touch $macro_nets
    repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    unset_dont_touch $macro_nets
    repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# M1 holds the cell pins and rails, so signals start on M2. The clock tree's
# upper nets stay on CLOCK_ROUTE_LAYER and above (see flow/backend.mk).
proc set_route_layers {} {
    lassign $::env(SIGNAL_LAYERS) lowest highest
    set_routing_layers -signal M2-$highest -clock $::env(CLOCK_ROUTE_LAYER)-$highest

    set layer 1
    foreach adjustment $::env(ROUTE_ADJUSTMENTS) {
        if {$layer >= 2} {
            set_global_routing_layer_adjustment M$layer $adjustment
        }
        incr layer
    }
}

# Detailed-route length of a net and its length per layer as
# LAYER:um,LAYER:um; the length is empty where the net has no route
proc routed_net_length {net_name} {
    utl::redirectStringBegin
    report_wire_length -net [get_nets $net_name] -detailed_route -verbose
    set text [utl::redirectStringEnd]
    set total ""
    set layers {}
    foreach line [split $text \n] {
        if {[regexp {detailed route wire length: ([0-9.]+)um} $line -> um]} {
            set total $um
        } elseif {[regexp {Layer (\S+)\s*:\s*([0-9.]+)um} $line -> layer um]} {
            lappend layers $layer:$um
        }
    }
    return [list $total [join $layers ,]]
}

# ----------------------------------------------------------------------------
# Clock tree cells
# ----------------------------------------------------------------------------

# Clock output and input of a tree cell: a clock gate's GCLK and CLK, a
# buffer's Y and A
proc clock_cell_output {inst} {
    if {[string match {ICG*} [[$inst getMaster] getName]]} {
        return [$inst findITerm GCLK]
    }
    return [$inst findITerm Y]
}

proc clock_cell_input {inst} {
    if {[string match {ICG*} [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}
