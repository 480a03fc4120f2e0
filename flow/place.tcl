# ----------------------------------------------------------------------------
# place.tcl  --  Electrical repair and legalization
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

read_db $::env(INPUT_DB)
read_kit_liberty
set_kit_dont_use
read_checked_sdc $::env(FUNC_SDC)
set_kit_parasitics

set highest [lindex $::env(SIGNAL_LAYERS) 1]
set_routing_layers -signal M2-$highest -clock M2-$highest

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Synthesis left one tie cell per constant, so each load gets its own.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# Each input port drives one buffer at its pin, so the chip sees one known
# load and the logic behind it is sized by the repair. scan_en is under case
# analysis, which buffer_ports skips, and gets its own tree after the clock
# gates are split.
buffer_ports -inputs -buffer_cell $::env(PORT_BUFFER)

# The repair sees a net under case analysis as constant and leaves it alone,
# so scan_en is released while its tree is built and held again after.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

set summary [open $reports/place_area.txt w]
puts $summary [format "%-28s %10d" "Placed cells (taps included)" $cells]
puts $summary [format "%-28s %10.1f um2" "Cell area" $cell_area]
puts $summary [format "%-28s %10.1f um2" "Macro area" $macro_area]
puts $summary [format "%-28s %10.1f um2" "Core area" $core_area]
puts $summary [format "%-28s %10.2f %%" "Utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary
puts [exec cat $reports/place_area.txt]
report_design_area

write_db $::env(OUTPUT_DB)
