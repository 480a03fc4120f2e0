# ----------------------------------------------------------------------------
# finish.tcl  --  Final database, DEF, netlist and parasitics
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

read_db $::env(INPUT_DB)
read_kit_liberty

set prefix $::env(OUTPUT_PREFIX)

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      $prefix.odb
write_def     $prefix.def
write_verilog $prefix.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, used at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $prefix.spef
if {![file exists $prefix.spef]} {
    error "finish: extraction wrote no parasitics"
}

# ----------------------------------------------------------------------------
# Area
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
    } elseif {![string match {FILLER*} [$master getName]] && ![string match {DECAP*} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

set summary [open $::env(FLOW_REPORTS)/final_area.txt w]
puts $summary [format "%-36s %10d" "Placed cells (taps, no fill)" $cells]
puts $summary [format "%-36s %10.1f um2" "Cell area" $cell_area]
puts $summary [format "%-36s %10.1f um2" "Macro area" $macro_area]
puts $summary [format "%-36s %10.1f um2" "Core area" $core_area]
puts $summary [format "%-36s %10.2f %%" "Utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary
puts [exec cat $::env(FLOW_REPORTS)/final_area.txt]
