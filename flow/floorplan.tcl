# ----------------------------------------------------------------------------
# floorplan.tcl  --  Fixed core outline and routing layers
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

read_db $::env(INPUT_DB)
read_kit_liberty
read_checked_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

# The outline was fixed at RTL freeze (run r08's core), so the core keeps its
# size and the starting utilization is measured against it.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set site        [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

lassign $::env(CORE_SIZE) core_width core_height

# Margins of 20 sites and 5 rows keep the die at the core's aspect ratio.
set margin_x [expr {20 * $site_width}]
set margin_y [expr {5 * $row_height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

source $kit_dir/openRoad/make_tracks.tcl

# Signals stay on M1 to M7; M8 and M9 are left to the power grid.
lassign $::env(SIGNAL_LAYERS) lowest highest
$block setMinRoutingLayer [[[ord::get_db_tech] findLayer $lowest] getRoutingLevel]
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer $highest] getRoutingLevel]

# The starting figures stay with the database for the floorplan check.
odb::dbDoubleProperty_create $block start_cell_area_um2  $cell_area
odb::dbDoubleProperty_create $block start_macro_area_um2 $macro_area

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set summary [open $reports/floorplan_size.txt w]
puts $summary [format "%-24s %10.1f um2" "Cell area (scan)"  $cell_area]
puts $summary [format "%-24s %10.1f um2" "Macro area"        $macro_area]
puts $summary [format "%-24s %10.3f x %.3f um" "Core"        $core_width $core_height]
puts $summary [format "%-24s %10.3f" "Aspect (height/width)" [expr {$core_height / $core_width}]]
puts $summary [format "%-24s %10.2f %%" "Starting utilization" $utilization]
close $summary
puts [exec cat $reports/floorplan_size.txt]

write_db $::env(OUTPUT_DB)
