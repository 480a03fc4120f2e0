# ----------------------------------------------------------------------------
# view_constraints.tcl  --  Constraints of one mode and port slack
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

read_db $::env(INPUT_DB)
read_kit_liberty

set views $::env(VIEWS_DIR)
set mode  $::env(VIEW_MODE)
set top   [[ord::get_db_block] getName]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The parasitics go in first, because the port delays refer to the register
# nearest the mean clock arrival, which the SDC finds from the routed tree.
read_spef -corner slow $views/${top}_slow.spef
read_spef -corner fast $views/${top}_fast.spef

set ::clock_tree_built 1
read_checked_sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
write_sdc -no_timestamp $views/${top}_$mode.sdc

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------

# Worst slack through each data port in ps, setup at SS and hold at both
# corners. The shift mode is left out, because its port hold is that of the
# functional mode and its 4.5 ns budgets leave several ns of setup slack.
if {$mode eq "func"} {
    set table [open $::env(VIEW_REPORTS)/ports_$mode.tsv w]
    puts $table [join {port direction setup_slow hold_slow hold_fast} \t]
    foreach {direction ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
        set side [dict get {input -from output -to} $direction]
        foreach port $ports {
            set row [list [get_full_name $port] $direction]
            foreach {check corner} {max slow min slow min fast} {
                set worst ""
                foreach path [find_timing_paths $side $port -path_delay $check -corner $corner] {
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
                lappend row [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
            }
            puts $table [join $row \t]
        }
    }
    close $table
}
