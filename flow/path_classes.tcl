# ----------------------------------------------------------------------------
# path_classes.tcl  --  Failing setup endpoints by unit and stage
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_timing.tcl

read_db $::env(INPUT_DB)
read_kit_liberty
set_kit_parasitics

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# PARASITICS is placement (the tree stage's estimate), global_route (the
# routes stored in the database) or a SPEF file, with PARASITICS_FAST for the
# FF corner where it has its own. The port delays of the constraints are
# taken at the mean clock arrival, so the constraints are read once more
# after the estimate, as the flow's last report of each stage reads them on
# that stage's parasitics. Read once, ahead of the estimate, the tree stage
# of commit cb4530e's closing run gave -0.4 ps setup where the flow reported
# -0.2 ps.
#
# The database ahead of the repair at global routing (5_1_pre.odb) is read
# with its stored routes, not with the SPEF files written beside it: those
# gave -324.2 ps setup at SS on that run, the routes -331.1 ps as the flow.
set parasitics $::env(PARASITICS)
if {$parasitics eq "placement"} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    use_mode func
    estimate_parasitics -placement
    use_mode func
    estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
    # The routes come back from the database with the flow's layer range
    # only, so the range is set again first. Without it, run r14 a4's
    # database gave -17.8 ps setup where the flow reported -59.6 ps.
    if {![grt::have_routes]} {
        error "path_classes: $::env(INPUT_DB) holds no global routes"
    }
    lassign $::env(SIGNAL_LAYERS) lowest highest
    set_routing_layers -signal M2-$highest -clock $::env(CLOCK_ROUTE_LAYER)-$highest
    use_mode func
    estimate_parasitics -global_routing
    use_mode func
    estimate_parasitics -global_routing
} else {
    set fast_parasitics $parasitics
    if {[info exists ::env(PARASITICS_FAST)] && $::env(PARASITICS_FAST) ne ""} {
        set fast_parasitics $::env(PARASITICS_FAST)
    }
    foreach file [list $parasitics $fast_parasitics] {
        if {![file readable $file]} {
            error "path_classes: no parasitics file $file"
        }
    }
    read_spef -corner slow $parasitics
    read_spef -corner fast $fast_parasitics
    use_mode func
}
require_constrained func

set stage  $::env(STAGE)
set output $::env(CLASS_DIR)
file mkdir $output
set block [ord::get_db_block]

set scene [sta::find_scene slow]
set summary [format "%s setup SS WNS %.1f ps TNS %.1f ps" $stage \
                 [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
                 [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
puts "path_classes: $summary"

# ----------------------------------------------------------------------------
# Units and pipeline stages
# ----------------------------------------------------------------------------

# A register or macro is given the stage at whose end it is loaded, so a path
# belongs to the stage of its endpoint. A memory takes the stage in which its
# read address is captured. The compressor's input register (C0) and its two
# stages (C1, C2) serve a fill at S1 and S2 and a WRITE after its merge, so
# they keep their own names. The split engine, the commit writes, the queue
# outputs and the clock gates are named by their task.
set stage_patterns {
    {^u_(request|fill)_queue\.}                                                Accept
    {^u_pipeline\.stage_valid\[(\d+)\]}                                        S
    {^u_pipeline\.stage\[0\]\[(\d+)\]}                                         record
    {^u_pipeline\.(u_issue\.|excluded\[|g_write_slot|write_in\[|fill_line\[)}  S1
    {^u_tag_array\.}                                                           S1
    {^u_pipeline\.(tags_read|read_addr|read_ce)\[}                             S2
    {^u_replace\.(hit_|fill_|bits_read|clear)}                                 S2
    {^u_regs\.way_hit\[}                                                       S2
    {^u_pipeline\.tags_held\[}                                                 S3
    {^u_data_array\.(g_group|read_done|read_group)}                            S3
    {^u_replace\.tree\[}                                                       S3
    {^u_regs\.hit_counter\[}                                                   S3
    {^u_data_array\.frame\[}                                                   S4
    {^u_decompressor\.g_(copy|half)\[}                                         S4
    {^u_decompressor\.(out_line\[|valid)}                                      S5
    {^u_pipeline\.partner_image\[}                                             S5
    {^u_pipeline\.(merged_line|write_out)\[}                                   S6
    {^u_(rsp|victim)_queue\.g_entry\[}                                         S6
    {^u_pipeline\.g_commit_line_copy\.}                                        S8
    {^u_pipeline\.compress_}                                                   C0
    {^u_compressor\.(stage1_|g_group\[)}                                       C1
    {^u_compressor\.(out_|g_fit_copy)}                                         C2
    {^u_pipeline\.split_}                                                      split
    {^u_pipeline\.(tag_|entry_|late|write_)}                                   commit
    {^u_(rsp|victim)_queue\.}                                                  out
}

# The operation record of the stages (u_pipeline.stage[1..9]) is one flat
# vector in the netlist, stage[0][n], with stage k in bits 89k to 89k+88.
# The record is 89 bits wide (l2c_pipeline.sv, op_t).
set record_bits 89
set record_stages 9

proc pin_instance {pin_name} {
    set slash [string last / $pin_name]
    return [string map {\\ {}} [string range $pin_name 0 [expr {$slash - 1}]]]
}

# Class of a start or end pin: "unit (stage)", "unit" or "port name"
proc pin_class {pin_name} {
    global stage_patterns record_bits record_stages
    if {[string first / $pin_name] < 0} {
        regsub {\[\d+\]$} $pin_name {} base
        return "port $base"
    }
    set inst [pin_instance $pin_name]
    set unit [lindex [split $inst .] 0]
    if {![string match u_* $unit]} {
        set unit top
    }
    if {[string match {*clock_gate*} $inst] || [regexp {\.u_(\w+_)?gate\.} $inst]} {
        return "$unit (gate)"
    }
    foreach {pattern label} $stage_patterns {
        if {[regexp $pattern $inst -> index]} {
            if {$label eq "S"} {
                set label S$index
            } elseif {$label eq "record"} {
                set label S[expr {$index / $record_bits}]
                if {$index < $record_bits || $index >= ($record_stages + 1) * $record_bits} {
                    error "path_classes: $inst lies outside the operation record"
                }
            }
            return "$unit ($label)"
        }
    }
    return $unit
}

proc pin_object {name} {
    if {[string first / $name] < 0} {
        return [get_ports $name]
    }
    return [get_pins $name]
}

# ----------------------------------------------------------------------------
# Path pieces
# ----------------------------------------------------------------------------

# The clock derates of the constraints, for the OCV share of the unshared
# clock path. They must follow the SDC.
set late_derate  1.05
set early_derate 0.95

# Worst setup path from one pin to another at SS, read from its report in
# the full clock expansion and returned as a dict of its pieces in ps. Every
# line of the report must be understood, and the pieces must add up to the
# reported arrival, required time and slack. Empty if there is no path.
proc path_pieces {from to} {
    global late_derate early_derate
    set path_ends [find_timing_paths -path_delay max -corner slow -from [pin_object $from] -to [pin_object $to]]
    if {[llength $path_ends] == 0} {
        return {}
    }
    utl::redirectStringBegin
    report_checks -path_delay max -corner slow -from [pin_object $from] -to [pin_object $to] \
        -format full_clock_expanded -fields {input_pins} -digits 3
    set text [utl::redirectStringEnd]

    set number {-?[0-9]+\.[0-9]+}
    set start ""
    set section launch
    set edges {}
    set launch {}
    set capture {}
    set external 0.0
    set max_delay ""
    set pieces [dict create uncertainty 0.0 crpr 0.0 setup 0.0 output_delay 0.0]
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> name]} {
            set start [string map {\\ {}} $name]
        } elseif {[regexp {^(Endpoint: \S+( \(.*\))?|Path Group: \S+|Path Type: max|Corner: slow|Scene: slow|\s+\(.*\)|\s*Delay\s+Time\s+Description|-+|\s*)$} $line]} {
            continue
        } elseif {[string match {\[WARNING STA-1010\] No common period was found between clocks *} $line]} {
            # The search meets the asynchronous clock pair on the way
            continue
        } elseif {[regexp "^\\s*($number)\\s+($number)\\s+clock \\S+ \\((rise|fall) edge\\)$" $line -> delay time]} {
            lappend edges $time
        } elseif {[regexp "^\\s*($number)\\s+($number)\\s+clock source latency$" $line]} {
            continue
        } elseif {[regexp "^\\s*($number)\\s+($number)\\s+\[\\^v\]\\s+(\\S+)\\s+\\((\[^)\]+)\\)$" $line -> delay time pin]} {
            set row [list [string map {\\ {}} $pin] $delay $time]
            if {$section eq "launch"} {
                lappend launch $row
            } else {
                lappend capture $row
            }
        } elseif {[regexp "^\\s*($number)\\s+($number)\\s+(?:\[\\^v\]\\s+)?input external delay$" $line -> delay]} {
            set external $delay
            lappend launch [list <input> $delay 0]
        } elseif {[regexp "^\\s*($number)\\s+($number)\\s+(?:\[\\^v\]\\s+)?output external delay$" $line -> delay]} {
            dict set pieces output_delay [expr {-$delay}]
        } elseif {[regexp "^\\s*($number)\\s+data arrival time$" $line -> time]} {
            if {$section eq "launch"} {
                set section capture
                dict set pieces arrival $time
            }
        } elseif {[regexp "^\\s*($number)\\s+data required time$" $line -> time]} {
            dict set pieces required $time
        } elseif {[regexp "^\\s*($number)\\s+($number)\\s+max_delay$" $line -> delay]} {
            set max_delay $delay
        } elseif {[regexp "^\\s*($number)\\s+($number)\\s+clock uncertainty$" $line -> delay]} {
            dict set pieces uncertainty [expr {-$delay}]
        } elseif {[regexp "^\\s*($number)\\s+($number)\\s+clock reconvergence pessimism$" $line -> delay]} {
            dict set pieces crpr $delay
        } elseif {[regexp "^\\s*($number)\\s+($number)\\s+library setup time$" $line -> delay]} {
            dict set pieces setup [expr {-$delay}]
        } elseif {[regexp "^\\s*($number)\\s+slack \\((VIOLATED|MET)\\)$" $line -> slack]} {
            dict set pieces slack $slack
        } else {
            error "path_classes: unparsed line in the path from $from to $to: $line"
        }
    }
    foreach key {slack arrival required} {
        if {![dict exists $pieces $key]} {
            error "path_classes: no $key in the path from $from to $to"
        }
    }

    # A max_delay path ignores clock latency and has no clock edges
    if {$max_delay ne ""} {
        set edges [list 0.0 $max_delay]
    } elseif {[llength $edges] != 2} {
        error "path_classes: [llength $edges] clock edges in the path from $from to $to"
    }
    lassign $edges launch_edge capture_edge

    # Launch clock path, up to the start register's own pin or up to the
    # input delay of a port
    set clock_rows {}
    set data_rows {}
    set in_clock [expr {$max_delay eq ""}]
    foreach row $launch {
        lassign $row pin
        if {$in_clock} {
            if {$pin eq "<input>"} {
                set in_clock 0
                continue
            }
            lappend clock_rows $row
            if {[string first / $pin] >= 0 && [pin_instance $pin] eq $start} {
                set in_clock 0
            }
        } elseif {$pin ne "<input>"} {
            lappend data_rows $row
        }
    }
    if {[llength $data_rows] == 0} {
        error "path_classes: no data path from $from to $to"
    }
    set launch_clock 0.0
    if {[llength $clock_rows]} {
        set launch_clock [expr {[lindex $clock_rows end 2] - $launch_edge}]
    }
    set capture_clock 0.0
    if {[llength $capture]} {
        set capture_clock [expr {[lindex $capture end 2] - $capture_edge}]
    }

    # Data path: the first arc is the clock to output, or the port's driver,
    # then a cell arc wherever a pin follows a pin of its own cell
    set first [lindex $data_rows 0 1]
    set clock_to_output 0.0
    if {[string first / [lindex $data_rows 0 0]] < 0} {
        set external [expr {$external + $first}]
    } else {
        set clock_to_output $first
    }
    set logic 0.0
    set wire 0.0
    set previous [lindex $data_rows 0 0]
    foreach row [lrange $data_rows 1 end] {
        lassign $row pin delay
        if {[string first / $pin] >= 0 && [string first / $previous] >= 0 &&
            [pin_instance $pin] eq [pin_instance $previous]} {
            set logic [expr {$logic + $delay}]
        } else {
            set wire [expr {$wire + $delay}]
        }
        set previous $pin
    }

    # Common clock path: the last pin that both clock paths pass
    set common -1
    foreach launch_row $clock_rows capture_row $capture {
        if {[lindex $launch_row 0] ne [lindex $capture_row 0]} {
            break
        }
        incr common
    }
    set ocv_launch 0.0
    set ocv_capture 0.0
    foreach row [lrange $clock_rows [expr {$common + 1}] end] {
        set ocv_launch [expr {$ocv_launch + [lindex $row 1] * (1.0 - 1.0 / $late_derate)}]
    }
    # The clock path to the reference pin of an output delay is taken late,
    # so its derate gains slack
    set capture_share [expr {1.0 / $early_derate - 1.0}]
    if {[string first / $to] < 0} {
        set capture_share [expr {1.0 / $late_derate - 1.0}]
    }
    foreach row [lrange $capture [expr {$common + 1}] end] {
        set ocv_capture [expr {$ocv_capture + [lindex $row 1] * $capture_share}]
    }
    if {$common >= 0} {
        set common_pin [lindex $clock_rows $common 0]
        dict set pieces common_pin $common_pin
        dict set pieces common_cell [expr {[string first / $common_pin] < 0 ? "port" : [pin_instance $common_pin]}]
        dict set pieces common_late [expr {[lindex $clock_rows $common 2] - $launch_edge}]
        dict set pieces common_early [expr {[lindex $capture $common 2] - $capture_edge}]
    } else {
        dict set pieces common_pin -
        dict set pieces common_cell -
        dict set pieces common_late 0.0
        dict set pieces common_early 0.0
    }
    dict set pieces launch_clock $launch_clock
    dict set pieces capture_clock $capture_clock
    dict set pieces skew [expr {$capture_clock - $launch_clock}]
    dict set pieces nominal_skew [expr {$capture_clock - $launch_clock + $ocv_launch + $ocv_capture +
                                        [dict get $pieces common_late] - [dict get $pieces common_early]}]
    dict set pieces external $external
    dict set pieces clock_to_output $clock_to_output
    dict set pieces logic $logic
    dict set pieces wire $wire
    dict set pieces ocv_launch $ocv_launch
    dict set pieces ocv_capture $ocv_capture
    dict set pieces period [expr {$capture_edge - $launch_edge}]

    # The pieces must give the report's own figures back
    set arrival [expr {$launch_edge + $launch_clock + $external + $clock_to_output + $logic + $wire}]
    set required [expr {$capture_edge + $capture_clock - [dict get $pieces uncertainty] + [dict get $pieces crpr]
                        - [dict get $pieces setup] - [dict get $pieces output_delay]}]
    set tolerance [expr {0.002 * ([llength $launch] + [llength $capture]) + 0.01}]
    if {abs($arrival - [dict get $pieces arrival]) > $tolerance ||
        abs($required - [dict get $pieces required]) > $tolerance} {
        error [format "path_classes: pieces of the path from %s to %s give arrival %.3f and required %.3f, the report %.3f and %.3f" \
                   $from $to $arrival $required [dict get $pieces arrival] [dict get $pieces required]]
    }
    return $pieces
}

proc format_ps {value} {
    if {$value eq "" || $value eq "-"} {
        return -
    }
    return [format %.1f $value]
}

set piece_columns {slack period launch_clock capture_clock skew nominal_skew external clock_to_output logic wire
                   uncertainty setup output_delay crpr common_late common_early ocv_launch ocv_capture}

proc piece_row {pieces} {
    global piece_columns
    set row {}
    foreach column $piece_columns {
        lappend row [format_ps [dict get $pieces $column]]
    }
    return [concat $row [list [dict get $pieces common_cell]]]
}

# ----------------------------------------------------------------------------
# Failing setup endpoints
# ----------------------------------------------------------------------------

# Every property is read before the next search, which would leave these
# path ends stale (OpenSTA aborts on their properties then).
set failing {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    set slack [get_property $path_end slack]
    if {$slack < 0} {
        lappend failing [list [get_full_name [get_property $path_end startpoint]] \
                             [get_full_name [get_property $path_end endpoint]] $slack]
    }
}
set failing [lsort -real -index 2 $failing]
puts "path_classes: [llength $failing] failing setup endpoints at SS ($stage)"

set endpoints [open $output/${stage}_endpoints.tsv w]
puts $endpoints [join {endpoint startpoint slack_ps class} \t]
set classes {}
foreach entry $failing {
    lassign $entry start_pin end_pin slack
    set class "[pin_class $start_pin] -> [pin_class $end_pin]"
    puts $endpoints [join [list $end_pin $start_pin [format %.1f $slack] $class] \t]
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 $slack $start_pin $end_pin]
    }
    dict set classes $class [lreplace [dict get $classes $class] 0 0 [expr {[lindex [dict get $classes $class] 0] + 1}]]
}
close $endpoints

# ----------------------------------------------------------------------------
# Worst path of each class
# ----------------------------------------------------------------------------

set piece_header [concat $piece_columns common_cell]
set table [open $output/${stage}_classes.tsv w]
puts $table [join [concat class endpoints worst_ps startpoint endpoint $piece_header] \t]
foreach class [dict keys $classes] {
    lassign [dict get $classes $class] count worst start_pin end_pin
    set pieces [path_pieces $start_pin $end_pin]
    if {$pieces eq ""} {
        error "path_classes: no path from $start_pin to $end_pin"
    }
    puts $table [join [concat [list $class $count [format %.1f $worst] $start_pin $end_pin] [piece_row $pieces]] \t]
}
close $table

# ----------------------------------------------------------------------------
# Worst paths of every stage's classes
# ----------------------------------------------------------------------------

# CLASS_WATCH lists class tables (STAGE_classes.tsv) of any stages. The worst
# path of each of their classes is timed here by its start and end pins,
# which are register pins, memory pins or ports and keep their names through
# the flow.
if {[info exists ::env(CLASS_WATCH)] && $::env(CLASS_WATCH) ne ""} {
    set watched [open $output/${stage}_watched.tsv w]
    puts $watched [join [concat class_stage class startpoint endpoint $piece_header] \t]
    foreach watch_file $::env(CLASS_WATCH) {
        if {![regexp {^(.+)_classes\.tsv$} [file tail $watch_file] -> class_stage]} {
            error "path_classes: $watch_file is not named STAGE_classes.tsv"
        }
        set watch [open $watch_file]
        gets $watch header
        if {[lrange [split $header \t] 0 4] ne {class endpoints worst_ps startpoint endpoint}} {
            error "path_classes: $watch_file is no class table"
        }
        while {[gets $watch line] >= 0} {
            lassign [split $line \t] class count worst start_pin end_pin
            if {[catch {pin_object $start_pin}] || [catch {pin_object $end_pin}]} {
                error "path_classes: $start_pin or $end_pin is not in $::env(INPUT_DB)"
            }
            set row [list $class_stage $class $start_pin $end_pin]
            set pieces [path_pieces $start_pin $end_pin]
            if {$pieces eq ""} {
                lappend row "no path"
            } else {
                set row [concat $row [piece_row $pieces]]
            }
            puts $watched [join $row \t]
        }
        close $watch
    }
    close $watched
}

# ----------------------------------------------------------------------------
# Common clock path of the worst paths
# ----------------------------------------------------------------------------

set worst_pins {}
foreach path_end [lrange [find_timing_paths -path_delay max -corner slow -group_path_count 20 \
                              -endpoint_path_count 1 -sort_by_slack] 0 19] {
    lappend worst_pins [list [get_full_name [get_property $path_end startpoint]] \
                            [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
set worst_pins [lrange [lsort -real -index 2 $worst_pins] 0 19]
set common [open $output/${stage}_common_clock.tsv w]
puts $common [join {rank slack_ps startpoint endpoint common_cell common_late_ps common_early_ps crpr_ps
                    launch_clock_ps capture_clock_ps skew_ps nominal_skew_ps ocv_launch_ps ocv_capture_ps} \t]
set rank 0
foreach entry $worst_pins {
    lassign $entry start_pin end_pin
    set pieces [path_pieces $start_pin $end_pin]
    set row [list [incr rank] [format_ps [dict get $pieces slack]] $start_pin $end_pin [dict get $pieces common_cell]]
    foreach column {common_late common_early crpr launch_clock capture_clock skew nominal_skew ocv_launch ocv_capture} {
        lappend row [format_ps [dict get $pieces $column]]
    }
    puts $common [join $row \t]
}
close $common

# ----------------------------------------------------------------------------
# Pins over the slew limit at SS
# ----------------------------------------------------------------------------

# The report is read as in flow/slew_pins.tcl: a line that is neither a
# header nor a violation stops the script.
utl::redirectStringBegin
report_check_types -max_slew -violators -scenes slow -digits 2
set text [utl::redirectStringEnd]

set slew_rows {}
foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
        continue
    }
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
        lappend slew_rows [list $pin $slew $limit]
        continue
    }
    error "path_classes: unparsed line of report_check_types: $line"
}

set routed_db [grt::have_detailed_route $block]

proc routed_length {net_name} {
    set length [routed_net_length $net_name]
    if {[lindex $length 0] eq ""} {
        error "path_classes: no routed length for $net_name"
    }
    return $length
}

proc unit_of {inst_name} {
    set unit [lindex [split [string map {\\ {}} $inst_name] .] 0]
    return [expr {[string match u_* $unit] ? $unit : "top"}]
}

# Counts by unit as "unit:count" pairs
proc unit_counts {names} {
    set counts {}
    foreach name $names {
        dict incr counts [unit_of $name]
    }
    set pairs {}
    foreach unit [lsort [dict keys $counts]] {
        lappend pairs $unit:[dict get $counts $unit]
    }
    return [join $pairs ,]
}

set scale [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $scale}]
set nets {}
foreach row $slew_rows {
    lassign $row pin slew limit
    set net_name [get_full_name [get_nets -of_objects [pin_object $pin]]]
    if {![dict exists $nets $net_name]} {
        dict set nets $net_name [list 0 0.0 {}]
    }
    lassign [dict get $nets $net_name] count worst pins
    dict set nets $net_name [list [incr count] [expr {max($worst, $slew)}] [lappend pins $pin]]
}

set slew_table [open $output/${stage}_slew_nets.tsv w]
puts $slew_table [join {net pins_over worst_slew_ps clock driver driver_master driver_unit loads load_units
                        register_units hpwl_um routed_um layers west_loads east_loads} \t]
foreach net_name [dict keys $nets] {
    lassign [dict get $nets $net_name] count worst
    set net [sta::sta_to_db_net [get_nets $net_name]]
    set driver -
    set master -
    set loads {}
    set xs {}
    set ys {}
    set west 0
    set east 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![$iterm isInputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
        lappend xs $x
        lappend ys $y
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
            set master [[[$iterm getInst] getMaster] getName]
            continue
        }
        lappend loads [[$iterm getInst] getName]
        if {$x < $middle} {
            incr west
        } else {
            incr east
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [$bterm getName]
            set master port
        }
    }
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

    # Registers and macros that the net reaches, through any logic
    set reached {}
    set sta_net [get_nets $net_name]
    foreach pin [get_fanout -from [get_pins -of_objects $sta_net -filter "direction == input"] \
                     -endpoints_only -flat] {
        if {![get_property $pin is_port]} {
            lappend reached [get_full_name [get_cells -of_objects $pin]]
        }
    }
    set routed -
    set layers -
    if {$routed_db} {
        lassign [routed_length $net_name] routed layers
    }
    set driver_unit [expr {$master eq "port" ? "port" : [unit_of $driver]}]
    set clock [expr {[$net getSigType] eq "CLOCK" ? "yes" : "no"}]
    puts $slew_table [join [list $net_name $count [format %.1f $worst] $clock $driver $master $driver_unit \
                                [llength $loads] [unit_counts $loads] [unit_counts $reached] \
                                [format %.1f $hpwl] $routed $layers $west $east] \t]
}
close $slew_table

set notes [open $output/${stage}_summary.txt w]
puts $notes $summary
puts $notes "[llength $failing] failing endpoints in [dict size $classes] classes"
puts $notes "[llength $slew_rows] pins over the slew limit at SS on [dict size $nets] nets"
close $notes
puts "path_classes: [dict size $classes] classes, [llength $slew_rows] slew pins on [dict size $nets] nets"
