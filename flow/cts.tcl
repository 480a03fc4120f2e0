# ----------------------------------------------------------------------------
# cts.tcl  --  Clock trees above the leaf drivers
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

read_db $::env(INPUT_DB)
read_kit_liberty
set_kit_dont_use
read_checked_sdc $::env(FUNC_SDC)
set_kit_parasitics

# Clock wires are routed on M5 and up, so the tree is sized with M5's
# resistance rather than the platform's average of all layers.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

repair_clock_inverters

# CLOCK_TREE_MODE selects the distribution (see flow/backend.mk):
#   leaves   trees on the clock ports' nets only, whose sinks are the leaf
#            drivers that flow/clock_leaves.py made; the nets below the leaf
#            drivers get no tree;
#   builder  the tree builder builds down to the register and memory clock
#            pins, through the clock gates, with its levels balanced and its
#            buffers kept off the macros; flow/clock_leaves.py has made only
#            the macros' buffers.
if {$::env(CLOCK_TREE_MODE) eq "leaves"} {
    clock_tree_synthesis \
        -clk_nets    {clk pclk} \
        -root_buf    $::env(CLOCK_ROOT_BUFFER) \
        -buf_list    $::env(CLOCK_BUFFERS) \
        -sink_clustering_enable \
        -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
        -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_SPAN) \
        -repair_clock_nets \
        -apply_ndr   none \
        -dont_use_dummy_load
} elseif {$::env(CLOCK_TREE_MODE) eq "builder"} {
    clock_tree_synthesis \
        -root_buf    $::env(CLOCK_ROOT_BUFFER) \
        -buf_list    $::env(CLOCK_BUFFERS) \
        -sink_clustering_enable \
        -sink_clustering_size $::env(CLOCK_LEAF_SINKS) \
        -sink_clustering_max_diameter $::env(CLOCK_LEAF_SPAN) \
        -balance_levels \
        -obstruction_aware \
        -repair_clock_nets \
        -apply_ndr   none \
        -dont_use_dummy_load
} else {
    error "cts: unknown CLOCK_TREE_MODE $::env(CLOCK_TREE_MODE)"
}

# ----------------------------------------------------------------------------
# Unconnected leaf drivers
# ----------------------------------------------------------------------------

# The tree builder has left a leaf driver's clock input unconnected (one
# clock-gate copy of 1,370 sinks in run r09). Such a driver joins the nearest
# leaf net of the clk tree.
set tree_leaves {}
foreach inst [$block getInsts] {
    if {[string match {clkbuf_leaf_*_clk} [$inst getName]]} {
        lappend tree_leaves $inst
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match {ICG*} $master]} {
        set input [$inst findITerm CLK]
    } elseif {[string match {clkleaf_clk_*} [$inst getName]]} {
        set input [$inst findITerm A]
    } else {
        continue
    }
    if {[$input getNet] ne "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf $tree_leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    $input connect [[$best findITerm Y] getNet]
    puts "cts: [$inst getName] had no clock and joins [[[$best findITerm Y] getNet] getName]"
}

# ----------------------------------------------------------------------------
# Branches for path groups
# ----------------------------------------------------------------------------

# The builder joins its clusters by location alone, so the two ends of a
# critical path can share only the root. Clusters that the worst register
# paths join are regrouped under one branch buffer each, a copy of the tree
# buffer that most of them hang from, fed from that buffer's input. The
# shared part then comes back through common-path pessimism removal, and the
# branch keeps the builder's depth.

# Tree cell that drives a cell's clock input
proc clock_parent {inst} {
    set net [[clock_cell_input $inst] getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        return ""
    }
    return [$driver getInst]
}

# Builder's cluster above a register's clock pin, through its leaf driver
proc register_cluster {clock_pin} {
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        return ""
    }
    set leaf [$driver getInst]
    if {![string match {ICG*} [[$leaf getMaster] getName]] && ![regexp {^clkleaf_clk_\d+$} [$leaf getName]]} {
        return ""
    }
    set cluster [clock_parent $leaf]
    if {$cluster eq "" || ![string match {clkbuf_leaf_*_clk} [$cluster getName]]} {
        return ""
    }
    return $cluster
}

proc register_clock_pin {sta_pin} {
    if {[get_property $sta_pin is_port]} {
        return ""
    }
    set pin [get_pins -quiet -of_objects [get_cells -of_objects $sta_pin] -filter "is_register_clock"]
    if {[llength $pin] != 1} {
        return ""
    }
    return [sta::sta_to_db_pin $pin]
}

proc half_perimeter {box} {
    lassign $box x0 y0 x1 y1
    return [expr {($x1 - $x0) + ($y1 - $y0)}]
}

proc joined_box {a b} {
    return [list [expr {min([lindex $a 0], [lindex $b 0])}] [expr {min([lindex $a 1], [lindex $b 1])}] \
                 [expr {max([lindex $a 2], [lindex $b 2])}] [expr {max([lindex $a 3], [lindex $b 3])}]]
}

set dbu [$block getDbUnitsPerMicron]
set branch_report [open $::env(FLOW_REPORTS)/clock_branches.txt w]

if {$::env(CLOCK_TREE_MODE) eq "leaves" && $::env(CLOCK_BRANCH_PATHS) > 0} {
    # Data paths with ideal clocks, so the tree as built does not bias the groups
    estimate_parasitics -placement
    set path_ends [find_timing_paths -path_delay max -sort_by_slack -to [all_registers -edge_triggered -data_pins] \
                       -group_path_count $::env(CLOCK_BRANCH_PATHS) -endpoint_path_count 1]

    # Worst path first. A join past CLOCK_BRANCH_SPAN or CLOCK_BRANCH_FANOUT is
    # skipped, so that one path across the die does not chain local groups.
    set span_limit [expr {$::env(CLOCK_BRANCH_SPAN) * $dbu}]
    set group_of {}
    set members {}
    set boxes {}
    set slacks {}
    set used 0
    set pairs {}
    set shared_before 0
    foreach path_end $path_ends {
        set slack [get_property $path_end slack]
        if {$slack > $::env(CLOCK_BRANCH_SLACK)} {
            break
        }
        set launch_pin [register_clock_pin [get_property $path_end startpoint]]
        set capture_pin [register_clock_pin [get_property $path_end endpoint]]
        if {$launch_pin eq "" || $capture_pin eq ""} {
            continue
        }
        set launch [register_cluster $launch_pin]
        set capture [register_cluster $capture_pin]
        if {$launch eq "" || $capture eq ""} {
            continue
        }
        incr used
        lappend pairs [list $launch $capture]
        if {[clock_parent $launch] eq [clock_parent $capture]} {
            incr shared_before
        }
        set ids {}
        foreach cluster [list $launch $capture] {
            set name [$cluster getName]
            if {![dict exists $group_of $name]} {
                lassign [$cluster getLocation] x y
                dict set group_of $name $name
                dict set members $name [list $cluster]
                dict set boxes $name [list $x $y $x $y]
                dict set slacks $name {}
            }
            lappend ids [dict get $group_of $name]
        }
        lassign $ids a b
        if {$a ne $b} {
            set box [joined_box [dict get $boxes $a] [dict get $boxes $b]]
            set count [expr {[llength [dict get $members $a]] + [llength [dict get $members $b]]}]
            if {[half_perimeter $box] > $span_limit || $count > $::env(CLOCK_BRANCH_FANOUT)} {
                continue
            }
            foreach cluster [dict get $members $b] {
                dict set group_of [$cluster getName] $a
            }
            dict set members $a [concat [dict get $members $a] [dict get $members $b]]
            dict set boxes $a $box
            dict set slacks $a [concat [dict get $slacks $a] [dict get $slacks $b]]
            dict unset members $b
            dict unset boxes $b
            dict unset slacks $b
        }
        dict lappend slacks $a $slack
    }
    puts $branch_report [format "%d register paths of %d at or below %s ps with ideal clocks\n" \
                             $used [llength $path_ends] $::env(CLOCK_BRANCH_SLACK)]
    puts $branch_report [format "%-14s %8s %6s %9s %9s  %-20s %s" branch clusters paths "span um" "worst ps" \
                             "copy of" "fed from"]

    set branch_index 0
    dict for {key clusters} $members {
        if {[llength $clusters] < 2} {
            continue
        }
        set counts {}
        foreach cluster $clusters {
            set parent [clock_parent $cluster]
            if {$parent ne ""} {
                dict incr counts [$parent getName]
            }
        }
        set span [expr {[half_perimeter [dict get $boxes $key]] / double($dbu)}]
        set worst [tcl::mathfunc::min {*}[dict get $slacks $key]]
        if {[dict size $counts] < 2} {
            puts $branch_report [format "%-14s %8d %6d %9.1f %9.1f  already below %s" - [llength $clusters] \
                                     [llength [dict get $slacks $key]] $span $worst [lindex [dict keys $counts] 0]]
            continue
        }

        # Branch buffer
        set parent [$block findInst [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]]
        set feed [[clock_cell_input $parent] getNet]
        set branch [odb::dbInst_create $block [$parent getMaster] clkbranch_$branch_index]
        set branch_net [odb::dbNet_create $block clkbranch_net_$branch_index]
        $branch_net setSigType CLOCK
        [clock_cell_input $branch] connect $feed
        [clock_cell_output $branch] connect $branch_net

        set xs {}
        set ys {}
        set emptied {}
        foreach cluster $clusters {
            set old_parent [clock_parent $cluster]
            [clock_cell_input $cluster] disconnect
            [clock_cell_input $cluster] connect $branch_net
            if {$old_parent ne ""} {
                lappend emptied $old_parent
            }
            lassign [$cluster getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        $branch setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                            [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        $branch setPlacementStatus PLACED
        puts $branch_report [format "%-14s %8d %6d %9.1f %9.1f  %-20s %s" clkbranch_$branch_index [llength $clusters] \
                                 [llength [dict get $slacks $key]] $span $worst [$parent getName] [$feed getName]]

        # Tree buffers left without loads go
        while {[llength $emptied]} {
            set inst [lindex $emptied 0]
            set emptied [lrange $emptied 1 end]
            if {[$inst getName] eq "clkbuf_0_clk"} {
                continue
            }
            set net [[clock_cell_output $inst] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                continue
            }
            set above [clock_parent $inst]
            puts $branch_report "  [$inst getName] has no loads left and is removed"
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            if {$above ne ""} {
                lappend emptied $above
            }
        }
        incr branch_index
    }

    set shared_after 0
    foreach pair $pairs {
        if {[clock_parent [lindex $pair 0]] eq [clock_parent [lindex $pair 1]]} {
            incr shared_after
        }
    }
    puts $branch_report [format "\nPaths whose launch and capture clusters share a parent: %d before, %d after" \
                             $shared_before $shared_after]
} else {
    puts $branch_report "Not run: CLOCK_TREE_MODE = $::env(CLOCK_TREE_MODE), CLOCK_BRANCH_PATHS = $::env(CLOCK_BRANCH_PATHS)"
}
close $branch_report
puts [exec cat $::env(FLOW_REPORTS)/clock_branches.txt]

# ----------------------------------------------------------------------------
# Trunk buffers beside their loads
# ----------------------------------------------------------------------------

# The tree builder keeps its buffers off the macros, so a branch point of the
# H-tree that falls on a macro ends at the macro's edge. In run r10 the
# last-level buffers of the east half stood at x = 102.8 um, up to 114 um
# from the middle of their loads (clkbuf_4_5_0_clk: ten cluster buffers over
# 36 by 68 um, 160 um of pins), and with global-route parasitics one of those
# clusters arrived 150 ps after the others at FF. Each last-level buffer
# whose loads' middle lies further than CLOCK_TRUNK_SLACK um away moves to
# that middle (the centre of their bounding box, which bounds the longest
# branch); legalization then finds it a site. Its own input net, a single
# wire to one buffer, grows by as much.
# With CLOCK_TRUNK_ALL_LEVELS = 1 every trunk level is moved so: in run r12,
# clkbuf_2_3_0_clk stood 30 um from its two loads, which lay 4 um apart,
# and its net was routed over 133 um (runs/r14_clock_levels.rst).
proc tree_buffer_level {name} {
    if {[regexp {^clkbuf_(\d+)_\d+_0_clk$} $name -> level]} {
        return $level
    }
    return -1
}
# Deepest level first, so that a buffer moves to where its loads now stand
set trunk {}
foreach inst [$block getInsts] {
    set level [tree_buffer_level [$inst getName]]
    if {$level >= 1} {
        lappend trunk [list $level $inst]
    }
}
set moved 0
foreach entry [lsort -integer -decreasing -index 0 $trunk] {
    set inst [lindex $entry 1]
    set loads {}
    set last 1
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        if {[tree_buffer_level [[$iterm getInst] getName]] >= 0} {
            set last 0
        }
        lappend loads $iterm
    }
    if {(!$last && !$::env(CLOCK_TRUNK_ALL_LEVELS)) || [llength $loads] == 0} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [$inst getLocation] old_x old_y
    set distance [expr {abs($x - $old_x) + abs($y - $old_y)}]
    if {$distance > $::env(CLOCK_TRUNK_SLACK) * [$block getDbUnitsPerMicron]} {
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        incr moved
        puts [format "cts: %s moves %.1f um to the middle of its %d loads" [$inst getName] \
                  [expr {$distance / double([$block getDbUnitsPerMicron])}] [llength $loads]]
    }
}
puts "cts: $moved tree buffers moved"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# Port delays count from the mean clock arrival once the tree exists
set ::clock_tree_built 1
read_checked_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

report_clock_latency -clocks {clk pclk}

write_db $::env(OUTPUT_DB)
