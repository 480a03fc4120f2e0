# ----------------------------------------------------------------------------
# link.tcl  --  Read the synthesized netlist into a database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

read_kit_lefs
read_kit_liberty

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
set_kit_dont_use

# Catch names in the constraints that the netlist does not have
read_checked_sdc $::env(FUNC_SDC)

write_db $::env(OUTPUT_DB)
