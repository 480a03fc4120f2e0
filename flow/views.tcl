# ----------------------------------------------------------------------------
# views.tcl  --  Timing view and parasitics at one corner
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

read_db $::env(INPUT_DB)

set views  $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set top    [[ord::get_db_block] getName]

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

# Neither depends on the corner, so only the slow session writes them. They
# are written ahead of extraction, which drops the router's patches.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    write_verilog $views/$top.v
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# One corner is loaded, so that the timing view carries only that corner's
# delays. With both corners in one session, the fast view would take the
# slow clock-to-output and hide hold misses at the next level up.
source $kit_dir/liberty_suppressions.tcl
set process [dict get {slow SS fast FF} $corner]
foreach flavour $::env(FLOW_VT) {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib]
    }
}
foreach macro $::env(MACROS) {
    read_liberty $kit_dir/lib/NLDM/$macro.lib
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners' files carry the
# same values.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# The view's arcs start at the port itself, so the constraints' driving cell
# is skipped while they are read. Its delay would enter every arc and make
# hold at the next level look better than it is.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_checked_sdc $::env(FUNC_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
