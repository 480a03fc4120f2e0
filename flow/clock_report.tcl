# ----------------------------------------------------------------------------
# clock_report.tcl  --  Insertion delay, skew and slew by sink class
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

# Arrivals are read at SS (late) and FF (early), clock-pin slew at TT, which
# is the corner of the specification's clock slew limit.
read_db $::env(INPUT_DB)
if {$::env(CORNER) eq "typical"} {
    set corners {typical TT}
} else {
    set corners {slow SS fast FF}
}
read_kit_liberty $corners
set ::clock_tree_built 1
set_kit_parasitics

# The estimate needs the clocks to find the clock nets. Extracted parasitics
# are read ahead of the constraints, as in flow/final_timing.tcl.
if {$::env(PARASITICS) eq "placement"} {
    read_checked_sdc $::env(FUNC_SDC)
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
} else {
    # One parasitics file serves every corner of this session
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $::env(PARASITICS)
    }
    read_checked_sdc $::env(FUNC_SDC)
}

set block  [ord::get_db_block]
set prefix $::env(FLOW_REPORTS)/$::env(STAGE)_clocks

# ----------------------------------------------------------------------------
# Sinks by class
# ----------------------------------------------------------------------------

# A sink is gated behind a clock gate, a macro when it is a memory, and free
# otherwise.
set sinks {}
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match {ICG*} [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        set class macro
    } else {
        set driver [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput]
        set class free
        if {$driver ne "NULL" && [string match {ICG*} [[[$driver getInst] getMaster] getName]]} {
            set class gated
        }
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        continue
    }
    dict lappend sinks [list [get_name [lindex $clocks 0]] $class] $pin
}

proc stats {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $low $mean $high]
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

if {$::env(CORNER) ne "typical"} {
    set report [open $prefix.txt w]
    puts $report [format "%-6s %-7s %7s | %8s %8s %8s %8s | %8s %8s %8s %8s" \
        clock class sinks "SS min" "SS mean" "SS max" spread "FF min" "FF mean" "FF max" spread]
    foreach clock {clk pclk} {
        set all_late {}
        set all_early {}
        foreach class {free gated macro all} {
            if {$class eq "all"} {
                set late $all_late
                set early $all_early
            } else {
                if {![dict exists $sinks [list $clock $class]]} {
                    continue
                }
                set late {}
                set early {}
                foreach pin [dict get $sinks [list $clock $class]] {
                    lappend late  [get_property $pin arrival_max_rise]
                    lappend early [get_property $pin arrival_min_rise]
                }
                lappend all_late {*}$late
                lappend all_early {*}$early
            }
            lassign [stats $late] late_low late_mean late_high
            lassign [stats $early] early_low early_mean early_high
            puts $report [format "%-6s %-7s %7d | %8.1f %8.1f %8.1f %8.1f | %8.1f %8.1f %8.1f %8.1f" \
                $clock $class [llength $late] $late_low $late_mean $late_high [expr {$late_high - $late_low}] \
                $early_low $early_mean $early_high [expr {$early_high - $early_low}]]
        }
    }

    set counts {gate 0 leaf 0 tree 0 hold 0}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match {ICG*} [[$inst getMaster] getName]]} {
            dict incr counts gate
        } elseif {[string match {clkleaf_*} $name]} {
            dict incr counts leaf
        } elseif {[string match {clkbuf_*} $name] || [string match {clkload*} $name]} {
            dict incr counts tree
        } elseif {[string match {hold*} $name]} {
            dict incr counts hold
        }
    }
    puts $report ""
    puts $report [format "%-40s %8d" "Clock-gate copies" [dict get $counts gate]]
    puts $report [format "%-40s %8d" "Leaf buffers (free registers, macros)" [dict get $counts leaf]]
    puts $report [format "%-40s %8d" "Tree buffers above the leaves" [dict get $counts tree]]
    puts $report [format "%-40s %8d" "Hold cells" [dict get $counts hold]]
    close $report
    puts [exec cat $prefix.txt]
    exit
}

# ----------------------------------------------------------------------------
# Clock-pin slew at TT
# ----------------------------------------------------------------------------

set limit $::env(CLOCK_SLEW_LIMIT)
set report [open ${prefix}_slew.txt w]
puts $report [format "%-6s %-7s %7s %10s %10s %8s" clock class sinks "mean ps" "max ps" "over $limit"]
set worst {}
foreach key [lsort [dict keys $sinks]] {
    set slews {}
    set over 0
    foreach pin [dict get $sinks $key] {
        set slew [get_property $pin slew_max]
        lappend slews $slew
        if {$slew > $limit} {
            incr over
            lappend worst [list $slew [get_full_name $pin]]
        }
    }
    lassign [stats $slews] low mean high
    puts $report [format "%-6s %-7s %7d %10.1f %10.1f %8d" {*}$key [llength $slews] $mean $high $over]
}
puts $report ""
foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 9] {
    puts $report [format "%8.1f ps  %s" {*}$entry]
}
close $report
puts [exec cat ${prefix}_slew.txt]
