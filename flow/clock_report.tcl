# ----------------------------------------------------------------------------
# clock_report.tcl  --  Insertion delay and skew per clock, macros included
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

read_db $::env(INPUT_DB)
read_kit_liberty
set ::clock_tree_built 1
read_checked_sdc $::env(FUNC_SDC)
set_kit_parasitics

if {$::env(PARASITICS) eq "placement"} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
} else {
    read_spef -corner slow $::env(PARASITICS)
    read_spef -corner fast $::env(PARASITICS)
}

set prefix $::env(FLOW_REPORTS)/$::env(STAGE)_clocks

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

set registers [open $prefix.txt w]
foreach corner {slow fast} {
    puts $registers "Corner $corner\n"
    sta::redirect_string_begin
    report_clock_latency -clocks {clk pclk} -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
    puts $registers [sta::redirect_string_end]
}
close $registers

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The clock arrival at each macro's clock pin is read from the clock section
# of a path that the macro launches.
set macros [open ${prefix}_macros.txt w]
puts $macros [format "%-56s %6s %12s %12s" "macro clock pin" "clock" "SS late ps" "FF early ps"]
foreach inst [get_cells -filter "ref_name =~ fakeram*"] {
    set pin [get_pins -of_objects $inst -filter "name == clk"]
    set name [string map {\\ {}} [get_full_name $pin]]
    set arrivals {}
    foreach {corner side} {slow max fast min} {
        sta::redirect_string_begin
        report_checks -from $pin -corner $corner -path_delay $side -format full_clock_expanded -digits 1
        set text [sta::redirect_string_end]
        set arrival "-"
        foreach line [split $text \n] {
            if {[string first "$name (" $line] >= 0} {
                set arrival [lindex $line 1]
                break
            }
        }
        lappend arrivals $arrival
    }
    puts $macros [format "%-56s %6s %12s %12s" $name clk {*}$arrivals]
}
close $macros
puts [exec cat $prefix.txt ${prefix}_macros.txt]
