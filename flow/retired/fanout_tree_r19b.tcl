# ----------------------------------------------------------------------------
# fanout_tree_r19b.tcl  --  Buffer tree by location behind a named register
#                           (trial, not in the build)
# ----------------------------------------------------------------------------
#
# rebuild_fanout_tree takes the buffers off the output net of a register, so
# that the register drives all the logic that they fed, and builds the tree
# again bottom up by location: leaf buffers of at most leaf_sinks loads,
# branch buffers of at most branch_fanout buffers, and a root buffer beside
# the register. Groups come from recursive bisection along the longer side
# of their box, as in flow/location_groups.py, and each buffer goes to the
# centre of its loads.
#
# Trial on run r19 b's global-routing database (5_1_global.odb), outside the
# build, with placement parasitics and the function-mode constraints, on
# u_victim_queue.slot_read with 24 loads a leaf, 6 buffers a branch, BUFx6f
# leaves and BUFx12f branches: the worst victim output went from -76.7 ps to
# -388.8 ps. The register sits at x = 64.5 um and its 543 port selects at
# x = 180 to 188 um over the whole height; an INVx11 among its loads drives a
# second tree of 37 buffers and 527 loads for the other polarity, which the
# trial left in place and fed from a leaf (90 ps of slew), and the branch
# nets, grouped by count only, took up to 208 ps. Run r18, whose register
# and selects stood in the same places, met setup at sign-off with the tree
# that the repairs built. The build does not read this file.

proc pin_centre {pin} {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most size pins, by bisection along the longer side
proc fanout_groups {pins size} {
    if {[llength $pins] <= $size} {
        return [list $pins]
    }
    set placed {}
    foreach pin $pins {
        lappend placed [list $pin {*}[pin_centre $pin]]
    }
    set xs [lmap entry $placed {lindex $entry 1}]
    set ys [lmap entry $placed {lindex $entry 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set ordered [lmap entry [lsort -integer -index $axis $placed] {lindex $entry 0}]
    set parts [expr {max(2, int(ceil(double([llength $pins]) / $size)))}]
    set cut [expr {($parts / 2) * [llength $pins] / $parts}]
    return [concat [fanout_groups [lrange $ordered 0 [expr {$cut - 1}]] $size] \
                   [fanout_groups [lrange $ordered $cut end] $size]]
}

proc group_centre {pins dbu} {
    set sx 0
    set sy 0
    foreach pin $pins {
        lassign [pin_centre $pin] x y
        incr sx $x
        incr sy $y
    }
    set count [llength $pins]
    return [list [expr {double($sx) / $count / $dbu}] [expr {double($sy) / $count / $dbu}]]
}

# The buffers behind a net, and the other pins that they and the net feed
proc fanout_of {net} {
    set buffers {}
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $buffers $sinks]
}

# Returns the number of buffers built
proc rebuild_fanout_tree {register prefix leaf_sinks branch_fanout leaf_cell branch_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set matches {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {($name eq $register || [string match "${register}\$*" $name]) && [[$inst getMaster] isSequential]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        error "fanout_tree: [llength $matches] registers match $register"
    }
    set inst [lindex $matches 0]
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend output $iterm
        }
    }
    if {[llength $output] != 1} {
        error "fanout_tree: $register has [llength $output] connected outputs"
    }
    set net [[lindex $output 0] getNet]

    lassign [fanout_of $net] buffers sinks
    # remove_buffers with no argument that it matches strips every buffer of
    # the block, so the count of removed cells is checked
    if {[llength $buffers]} {
        set cells_before [llength [$block getInsts]]
        remove_buffers {*}[lmap buffer $buffers {get_cells -quiet [$buffer getName]}]
        set removed [expr {$cells_before - [llength [$block getInsts]]}]
        if {$removed != [llength $buffers]} {
            error "fanout_tree: $removed cells removed for the [llength $buffers] buffers behind $register"
        }
    }
    lassign [fanout_of $net] left sinks
    if {[llength $left]} {
        error "fanout_tree: [llength $left] buffers behind $register were not removed"
    }

    set net_name [$net getName]
    set loads [lmap iterm $sinks {get_pins [$iterm getName]}]
    set level 0
    set built 0
    while {1} {
        set size [expr {$level == 0 ? $leaf_sinks : $branch_fanout}]
        set cell [expr {$level == 0 ? $leaf_cell : $branch_cell}]
        set parts [fanout_groups $loads $size]
        if {[llength $parts] == 1 && $level > 0} {
            break
        }
        set inputs {}
        set index 0
        foreach part $parts {
            set name ${prefix}_${level}_$index
            insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins $part \
                -location [group_centre $part $dbu] -buffer_name $name -net_name ${name}_net
            set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $part 0]] \
                                                   -filter "direction == output"]]
            if {![string match ${prefix}_* [get_full_name $buffer]]} {
                error "fanout_tree: no buffer went in ahead of [get_full_name [lindex $part 0]]"
            }
            lappend inputs [get_pins [get_full_name $buffer]/A]
            incr index
            incr built
        }
        set loads $inputs
        incr level
    }
    # The root beside the register drives the top level
    lassign [$inst getLocation] x y
    set name ${prefix}_root
    insert_buffer -buffer_cell $branch_cell -net [get_nets $net_name] -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
    incr built
    return [list [llength $buffers] $built [llength $sinks] [expr {$level + 1}]]
}
