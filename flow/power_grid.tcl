# ----------------------------------------------------------------------------
# power_grid.tcl  --  Tap cells and the power grid to M9
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

read_db $::env(INPUT_DB)

set halo $::env(MACRO_HALO)

# ----------------------------------------------------------------------------
# Tap cells
# ----------------------------------------------------------------------------

# Rows are cut a halo away from every macro. The kit's rule is a tap within
# 30 um along each well; 25 um leaves room for legalization.
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# Cell rails on M1 and M2, straps on M5 to M9. M8 and M9 carry power only and
# hold the block's supply pins.
define_pdn_grid -name core -voltage_domains Core -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.800 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 0.400 -pitch 21.600 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.400 -pitch 21.600 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the deck's cut spacing on V6 and V8, so these
# connections get explicit cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 bars across their full width. M5 straps over
# each macro pick them up and join the M6 straps of the core grid.
define_pdn_grid -name macros -macro -cells $::env(MACROS) -halo [list $halo $halo $halo $halo] \
    -voltage_domains Core -grid_over_boundary
add_pdn_stripe  -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 2.000
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The kit gives M8 and M9 no resistance, which stops the grid analysis. These
# are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

check_power_grid -net VDD -error_file $reports/power_grid_vdd.rpt
check_power_grid -net VSS -error_file $reports/power_grid_vss.rpt

set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins unconnected: [lrange $unconnected 0 9]"
}

write_db $::env(OUTPUT_DB)
