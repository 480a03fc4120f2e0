# ----------------------------------------------------------------------------
# cts.tcl  --  Clock trees for clk and pclk, macros on register leaves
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
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the ten macros on a tree of their own, clocked
# well apart from the registers that launch and capture their data. Their
# clock pins are taken off the clock net here and joined to register leaves
# once the tree is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend macro_clock_pins $iterm [$net getName]
            $iterm disconnect
        }
    }
}
puts "cts: [expr {[llength $macro_clock_pins] / 2}] macro clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

repair_clock_inverters

# Trees are built on the clock ports' nets only. The clock gates drive their
# local groups directly, so their outputs get no tree of their own.
clock_tree_synthesis \
    -clk_nets    {clk pclk} \
    -root_buf    $::env(CLOCK_ROOT_BUFFER) \
    -buf_list    $::env(CLOCK_BUFFERS) \
    -sink_clustering_enable \
    -balance_levels \
    -repair_clock_nets \
    -apply_ndr   none \
    -dont_use_dummy_load

# ----------------------------------------------------------------------------
# Macro clock pins on register leaves
# ----------------------------------------------------------------------------

# Returns the clock port behind a net when only buffers and inverters lie
# between them, so leaves behind clock gates are not chosen.
proc ungated_clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {![string match {BUF*} [$master getName]] && ![string match {INV*} [$master getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Leaf buffers of each tree: they drive register clock pins
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
        if {[string match {SDFH*} [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers == 0} {
        continue
    }
    set port [ungated_clock_port $net]
    if {$port ne ""} {
        lappend leaves [list [$driver getInst] $port {*}[[$driver getInst] getLocation]]
    }
}

# Each macro gets a leaf buffer of its own, placed beside the register leaf
# buffer nearest to its clock pin and fed from the same net. The macro then
# sits at the leaf level of the tree, as the registers do. The buffer is the
# tree's strongest, because it drives the wire across to the macro.
set dbu [$block getDbUnitsPerMicron]
set hookup [open $::env(FLOW_REPORTS)/cts_macro_clock.txt w]
puts $hookup [format "%-58s %-6s %-28s %-32s %9s" "macro pin" "clock" "buffer" "fed from" "distance"]
set index 0
foreach {iterm clock} $macro_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        lassign $leaf buffer port leaf_x leaf_y
        if {$port ne $clock} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no $clock leaf for [[$iterm getInst] getName]"
    }
    set parent [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)] clkbuf_macro_$index]
    set leaf_net [odb::dbNet_create $block clknet_macro_$index]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf_net
    $iterm connect $leaf_net
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    puts $hookup [format "%-58s %-6s %-28s %-32s %6.1f um" \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $clock [$buffer getName] \
        [$parent getName] [expr {double($best_distance) / $dbu}]]
    incr index
}
close $hookup
puts [exec cat $::env(FLOW_REPORTS)/cts_macro_clock.txt]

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
