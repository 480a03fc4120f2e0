# ----------------------------------------------------------------------------
# timing_report.tcl  --  Placed timing of one mode at SS and FF
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set mode $::env(MODE)

read_db $::env(INPUT_DB)
read_kit_liberty
read_checked_sdc $::env(SDC)

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every gated register untimed in shift mode. Here the hold moves
# from the scan_en port to the scan flip-flops' SE pins, so the clock gates
# pass the clock as they do in silicon with SE high.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
}

set_kit_parasitics
estimate_parasitics -placement

require_constrained $mode

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set prefix $reports/timing_$mode

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > ${prefix}_setup_paths.txt
report_checks -path_delay max -corner slow -group_path_count 60 -endpoint_path_count 1 \
    -format end -digits 1 > ${prefix}_setup_endpoints.txt
report_checks -path_delay min -corner slow -group_path_count 5 -format full_clock_expanded \
    -digits 1 > ${prefix}_hold_ss_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -digits 1 > ${prefix}_hold_ff_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt

# Failing setup endpoints grouped by register bus and start point bus, with
# bit indices folded, so each RTL path shows once with its count.
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max 0] {
    set key {}
    foreach end [list [get_property $path endpoint] [get_property $path startpoint]] {
        set name [get_full_name $end]
        regsub {\$_[A-Z0-9_]+_} $name {} name
        regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
        lappend key $name
    }
    set slack [get_property $path slack]
    if {[dict exists $groups $key]} {
        lassign [dict get $groups $key] count worst
        dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
    } else {
        dict set groups $key [list 1 $slack]
    }
}
set rows {}
dict for {key value} $groups {
    lappend rows [list [lindex $value 1] [lindex $value 0] {*}$key]
}
set listing [open ${prefix}_setup_groups.txt w]
puts $listing [format "%9s %7s  %-48s %s" "WNS (ps)" "ends" "endpoint" "startpoint"]
foreach row [lsort -real -index 0 $rows] {
    puts $listing [format "%9.1f %7d  %-48s %s" {*}$row]
}
close $listing

set summary [open ${prefix}_summary.txt w]
foreach {label corner side} {"setup SS" slow max "hold SS" slow min "hold FF" fast min} {
    set scene [sta::find_scene $corner]
    puts $summary [format "%-6s %-9s WNS %9.1f ps  TNS %11.1f ps" $mode $label \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
close $summary
puts [exec cat ${prefix}_summary.txt]
