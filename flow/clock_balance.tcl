# ----------------------------------------------------------------------------
# clock_balance.tcl  --  Balance gated branches and macros against registers
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

read_db $::env(INPUT_DB)
read_kit_liberty
set_kit_dont_use
set_kit_parasitics
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set ::clock_tree_built 1
read_checked_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

set block  [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)]

# Returns the clock gate that drives a register's clock, or NULL
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set cell [$driver getInst]
        if {[string match {ICG*} [[$cell getMaster] getName]]} {
            return $cell
        }
        set net [[$cell findITerm A] getNet]
    }
    return NULL
}

# Mean SS arrival of the clk registers behind clock gates and of the others
proc branch_means {} {
    set sums {gated 0.0 free 0.0}
    set counts {gated 0 free 0}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL" || ![dict exists $corners slow]} {
            continue
        }
        set kind [expr {[clock_gate_of $inst] eq "NULL" ? "free" : "gated"}]
        dict set sums $kind [expr {[dict get $sums $kind] + [dict get $corners slow]}]
        dict incr counts $kind
    }
    return [list [expr {1e12 * [dict get $sums gated] / [dict get $counts gated]}] \
                 [expr {1e12 * [dict get $sums free] / [dict get $counts free]}]]
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

# The tree builder clocks the clock gates from a shallow tree of their own
# and delays the free registers to match subtrees that the gate cloning has
# since made short, so the gated registers come early. A chain of buffers
# ahead of the gates' tree brings both groups to the same mean.
lassign [branch_means] gated_before free_before

foreach inst [$block getInsts] {
    if {[string match {ICG*} [[$inst getMaster] getName]]} {
        set root [$inst findITerm CLK]
        break
    }
}
while {[llength [[$root getNet] getBTerms]] == 0} {
    set root [[[[$root getNet] getFirstOutput] getInst] findITerm A]
}
set stage_delay $::env(CLOCK_STAGE_DELAY)
set stages [expr {max(0, round(($free_before - $gated_before) / $stage_delay))}]

set previous [$root getNet]
for {set index 0} {$index < $stages} {incr index} {
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_gate_delay_$index]
    set net [odb::dbNet_create $block clknet_gate_delay_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[[$root getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set previous $net
}
$root disconnect
$root connect $previous

global_connect
detailed_placement
estimate_parasitics -placement
lassign [branch_means] gated_after free_after

set summary [open $::env(FLOW_REPORTS)/cts_balance.txt w]
puts $summary [format "%-32s %10s %10s" "mean SS arrival (ps)" "gated" "free"]
puts $summary [format "%-32s %10.1f %10.1f" "tree as built" $gated_before $free_before]
puts $summary [format "%-32s %10.1f %10.1f" "after $stages delay buffers" $gated_after $free_after]
close $summary
puts [exec cat $::env(FLOW_REPORTS)/cts_balance.txt]

# ----------------------------------------------------------------------------
# Macro clock arrival
# ----------------------------------------------------------------------------

# The wire across to a macro makes its clock later than the registers'. Each
# macro buffer is moved up the tree by as many levels as bring its pin
# closest to the mean register arrival at SS. The branch below the buffer is
# taken to keep its delay when the buffer's input moves.
read_checked_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
set target [mean_clock_arrival clk slow]

set moves [open $::env(FLOW_REPORTS)/cts_macro_levels.txt w]
puts $moves [format "%-16s %10s %10s %-36s %10s" "buffer" "before ps" "target ps" "fed from" "expect ps"]
foreach buffer [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_macro_*] {
    set buffer [$block findInst $buffer]
    set macro_pin [lindex [[[$buffer findITerm Y] getNet] getITerms] 0]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro_pin $iterm
        }
    }
    set pin_name "[[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"
    sta::redirect_string_begin
    report_checks -from [get_pins $pin_name] -corner slow -path_delay max -format full_clock_expanded -digits 1
    set text [sta::redirect_string_end]

    # Clock buffer outputs on the way to the macro, with their arrivals
    set stages {}
    set arrival ""
    set above 1
    foreach line [split $text \n] {
        if {[regexp {^\s*\S+\s+(\S+)\s+\^\s+(\S+)/Y\s+\(BUF} $line -> time driver]} {
            if {$driver eq [$buffer getName]} {
                set above 0
            }
            if {$above} {
                lappend stages [list $driver $time]
            }
        }
        if {[string first "[string map {\\ {}} $pin_name] (" $line] >= 0} {
            set arrival [lindex $line 1]
        }
    }
    if {$arrival eq "" || [llength $stages] == 0} {
        error "clock_balance: no clock path found to $pin_name"
    }
    set branch [expr {$arrival - [lindex $stages end 1]}]
    set choice [lindex $stages end]
    foreach stage $stages {
        if {abs([lindex $stage 1] + $branch - $target) < abs([lindex $choice 1] + $branch - $target)} {
            set choice $stage
        }
    }
    set feed [[[$block findInst [lindex $choice 0]] findITerm Y] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    puts $moves [format "%-16s %10.1f %10.1f %-36s %10.1f" [$buffer getName] $arrival $target \
        [$feed getName] [expr {[lindex $choice 1] + $branch}]]
}
close $moves
puts [exec cat $::env(FLOW_REPORTS)/cts_macro_levels.txt]

read_checked_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_latency -clocks {clk pclk}

write_db $::env(OUTPUT_DB)
