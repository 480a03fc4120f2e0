# ----------------------------------------------------------------------------
# stage_timing.tcl  --  Mode switching and timing summaries by stage
# ----------------------------------------------------------------------------

# Reads one mode's constraints with the built tree. Both SDC files define the
# same clocks and ports, so a later read replaces the earlier mode's values.
# In shift mode the hold on scan_en moves to the scan flip-flops' SE pins,
# because OpenSTA passes no clock edge through a clock gate whose SE is held
# at 1 and would leave the gated registers untimed.
proc use_mode {mode} {
    set ::clock_tree_built 1
    if {$mode eq "func"} {
        read_checked_sdc $::env(FUNC_SDC)
        set scan_enables [get_pins -quiet -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
        unset_case_analysis $scan_enables
    } else {
        read_checked_sdc $::env(SHIFT_SDC)
        unset_case_analysis [get_ports scan_en]
        set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
    }
}

# Writes the worst slack and total negative slack of setup and hold at SS
# and FF, with the worst paths, under reports/STAGE_timing_MODE*.
proc report_stage_timing {stage mode} {
    set prefix $::env(FLOW_REPORTS)/${stage}_timing_$mode
    report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > ${prefix}_setup_paths.txt
    report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
        -digits 1 > ${prefix}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt

    set summary [open ${prefix}.txt w]
    foreach {label corner side} {"setup SS" slow max "setup FF" fast max "hold SS" slow min "hold FF" fast min} {
        set scene [sta::find_scene $corner]
        puts $summary [format "%-6s %-6s %-9s WNS %9.1f ps  TNS %11.1f ps" $stage $mode $label \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
    close $summary
    puts [exec cat ${prefix}.txt]
}
