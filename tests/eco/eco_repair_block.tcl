# ----------------------------------------------------------------------------
# eco_repair_block.tcl  --  A small routed block for the sizing ECO check
# ----------------------------------------------------------------------------
#
# Writes a netlist of 50 cells of the kit, places it by hand, routes it
# globally and in detail, and writes the routed database to BLOCK_DB for
# tests/eco/eco_repair_round.tcl, which reads it in a session of its own,
# as an ECO round reads the routed database of the bank.
#
# The flip-flop drv drives the net fan, whose 24 loads are NAND2 gates: two
# stand beside drv, one of them in drv's routing cell, and 22 on a circle of
# 15 um around it, so that the net breaks a tight slew limit and its global
# route has to reach loads outside the driver's routing cell. Each gate feeds a flip-flop
# whose output comes back to the gate.
#
# Environment: KIT_DIR, FLOW_VT, MACROS (empty), THREADS, FLOW_REPORTS,
# SIGNAL_LAYERS, CLOCK_ROUTE_LAYER, ROUTE_ADJUSTMENTS, BLOCK_DIR, BLOCK_DB.

source $::env(FLOW_DIR)/common.tcl

set dir $::env(BLOCK_DIR)
set loads 24
set near 2
set radius 15.0
set centre {25.002 24.84}

# Netlist
set v [open $dir/eco_block.v w]
puts $v "module eco_block (clk, d, q);"
puts $v "  input clk, d;"
puts $v "  output q;"
puts $v "  wire fan;"
for {set i 0} {$i < $loads} {incr i} {
    puts $v "  wire g$i, f$i;"
}
puts $v "  DFFHQNx1_ASAP7_75t_L drv (.CLK(clk), .D(d), .QN(fan));"
for {set i 0} {$i < $loads} {incr i} {
    puts $v "  NAND2xp5_ASAP7_75t_L gate$i (.A(fan), .B(f$i), .Y(g$i));"
    puts $v "  DFFHQNx1_ASAP7_75t_L reg$i (.CLK(clk), .D(g$i), .QN(f$i));"
}
puts $v "  BUFx2_ASAP7_75t_L out (.A(f0), .Y(q));"
puts $v "endmodule"
close $v

read_kit_lefs
read_kit_liberty {slow SS}
read_verilog $dir/eco_block.v
link_design eco_block

initialize_floorplan -site asap7sc7p5t -die_area {0 0 50 50} -core_area {2.16 2.16 47.84 47.84}
source $kit_dir/openRoad/make_tracks.tcl
lassign $::env(SIGNAL_LAYERS) lowest highest
set block [ord::get_db_block]
$block setMinRoutingLayer [[[ord::get_db_tech] findLayer $lowest] getRoutingLevel]
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer $highest] getRoutingLevel]
place_pins -hor_layers M4 -ver_layers M5

# Placement by hand, then legalized
set dbu [$block getDbUnitsPerMicron]
proc put {name x y} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}
lassign $centre cx cy
put drv $cx $cy
put gate0 [expr {$cx + 0.756}] [expr {$cy + 0.27}]
put gate1 [expr {$cx + 0.756}] [expr {$cy - 0.27}]
put reg0 [expr {$cx + 1.296}] [expr {$cy + 2.16}]
put reg1 [expr {$cx - 1.512}] [expr {$cy + 2.16}]
put out [expr {$cx + 4.0}] [expr {$cy + 4.32}]
set pi 3.14159265358979
for {set i $near} {$i < $loads} {incr i} {
    set angle [expr {2.0 * $pi * ($i - $near) / ($loads - $near)}]
    set x [expr {$cx + $radius * cos($angle)}]
    set y [expr {$cy + $radius * sin($angle)}]
    put gate$i $x $y
    put reg$i [expr {$x + 0.6}] [expr {$y + 1.08}]
}
detailed_placement
check_placement

set_route_layers
global_route -congestion_iterations 10
detailed_route -output_drc $dir/eco_block_drc.rpt -verbose 0
write_db $::env(BLOCK_DB)
