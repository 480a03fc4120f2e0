# ----------------------------------------------------------------------------
# scan_place.tcl  --  Legalize the scan port buffers
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

read_db $::env(INPUT_DB)

global_connect
detailed_placement
check_placement -verbose

write_db $::env(OUTPUT_DB)
