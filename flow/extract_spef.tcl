# ----------------------------------------------------------------------------
# extract_spef.tcl  --  Parasitics of a routed database, in a session of its
#                       own
# ----------------------------------------------------------------------------
#
# extract_parasitics drops the detailed router's patches from the database in
# memory, so a stage that changes a routed database and writes it again reads
# its parasitics from the file that this script writes and never extracts
# in its own session.

source [file dirname [info script]]/common.tcl

read_db $::env(INPUT_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(SPEF_OUT)
if {![file exists $::env(SPEF_OUT)]} {
    error "extract_spef: extraction wrote no parasitics"
}
