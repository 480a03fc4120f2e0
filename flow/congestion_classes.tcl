# ----------------------------------------------------------------------------
# congestion_classes.tcl  --  First-pass routing overflow by region and net class
# ----------------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_timing.tcl

read_db $::env(INPUT_DB)
read_kit_liberty

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc microns {box} {
    global micron
    list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
        [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]
}

proc value {name key default} {
    upvar $name values
    if {[dict exists $values $key]} {
        return [dict get $values $key]
    }
    return $default
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

set core [microns [$block getCoreArea]]
lassign $core core_west core_south core_east core_north
set core_middle [expr {($core_south + $core_north) / 2}]

set tag_macros  {}
set data_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[string match u_tag_array* [$inst getName]]} {
        lappend tag_macros [microns [$inst getBBox]]
    } elseif {[regexp {g_slice\\\[([0-9]+)\\\]} [$inst getName] -> slice]} {
        lappend data_macros [concat [microns [$inst getBBox]] $slice]
    } else {
        error "macro [$inst getName] is neither a tag nor a data macro"
    }
}
if {[llength $tag_macros] == 0 || [llength $data_macros] == 0} {
    error "found [llength $tag_macros] tag and [llength $data_macros] data macros"
}

# The band lies between the south row's tops and the north row's bottoms
set band_south $core_south
set band_north $core_north
foreach macro $data_macros {
    lassign $macro x0 y0 x1 y1
    if {$y1 < $core_middle} {
        set band_south [expr {max($band_south, $y1)}]
    } else {
        set band_north [expr {min($band_north, $y0)}]
    }
}
if {$band_south == $core_south || $band_north == $core_north} {
    error "data macros do not stand in a north and a south row"
}

# Columns of data macros from west to east. Macros standing back to back
# (less than 1 um apart) share a column, and the gaps between columns are the
# pin channels.
set columns {}
foreach macro [lsort -real -index 0 $data_macros] {
    lassign $macro x0 y0 x1 y1 slice
    if {[llength $columns] && $x0 <= [lindex $columns end 1] + 1.0} {
        lassign [lindex $columns end] west east slices
        if {$slice ni $slices} {
            lappend slices $slice
        }
        lset columns end [list $west [expr {max($east, $x1)}] [lsort -integer $slices]]
    } else {
        lappend columns [list $x0 $x1 [list $slice]]
    }
}
set data_west [lindex $columns 0 0]
set data_east [lindex $columns end 1]

set zones {}
set previous {}
foreach column $columns {
    lassign $column west east slices
    if {[llength $previous]} {
        lappend zones [list [lindex $previous 1] $west \
                           "channel [lindex $previous 2 end]/[lindex $slices 0]" channel]
    }
    set label [expr {[llength $slices] > 1 ? "slices [join $slices {, }]" : "slice $slices"}]
    lappend zones [list $west $east $label column]
    set previous $column
}
lappend zones [list $data_east $core_east "east strip" channel]

set regions {"west column" "over tag macros"}
foreach zone $zones {
    lappend regions "band, [lindex $zone 2]"
}
foreach row {north south} {
    lappend regions "$row, over macros"
    foreach zone $zones {
        if {[lindex $zone 3] eq "channel"} {
            lappend regions "$row, [lindex $zone 2]"
        }
    }
}

puts [format "Band from y %.3f to %.3f um, data columns from x %.3f to %.3f um" \
          $band_south $band_north $data_west $data_east]
foreach zone $zones {
    puts [format "  %-14s x %8.3f to %8.3f um" [lindex $zone 2] [lindex $zone 0] [lindex $zone 1]]
}

proc region {x y} {
    global tag_macros data_west band_south band_north zones
    foreach rect $tag_macros {
        lassign $rect x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return "over tag macros"
        }
    }
    if {$x < $data_west} {
        return "west column"
    }
    foreach zone $zones {
        lassign $zone west east label kind
        if {$x < $east || $zone eq [lindex $zones end]} {
            break
        }
    }
    if {$y > $band_south && $y < $band_north} {
        return "band, $label"
    }
    set row [expr {$y >= $band_north ? "north" : "south"}]
    if {$kind eq "column"} {
        return "$row, over macros"
    }
    return "$row, $label"
}

# ----------------------------------------------------------------------------
# Net classes
# ----------------------------------------------------------------------------

proc sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return {}
    }
    return $net
}

# Follows combinational cells from the given nets up to the registers and
# macros, forward to the loads or backward to the drivers
proc cone {nets direction} {
    set seen [dict create]
    foreach net $nets {
        dict set seen $net 1
    }
    set from [expr {$direction eq "forward" ? "INPUT" : "OUTPUT"}]
    set to   [expr {$direction eq "forward" ? "OUTPUT" : "INPUT"}]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm getIoType] ne $from || [sequential $inst]} {
                    continue
                }
                foreach other [$inst getITerms] {
                    set other_net [signal_net $other]
                    if {[$other getIoType] eq $to && $other_net ne {} && ![dict exists $seen $other_net]} {
                        dict set seen $other_net 1
                        lappend next $other_net
                    }
                }
            }
        }
        set nets $next
    }
    dict keys $seen
}

# Nets on the macro pins, by the pin names of the SRAM abstracts
set pin_nets [dict create "read data" {} "write data" {} "address and enable" {}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [signal_net $iterm]
        if {$net eq {}} {
            continue
        }
        switch -glob -- [[$iterm getMTerm] getName] {
            rd_out*  { dict lappend pin_nets "read data" $net }
            wd_in*   { dict lappend pin_nets "write data" $net }
            addr_in* -
            ce_in*   -
            we_in*   { dict lappend pin_nets "address and enable" $net }
        }
    }
}

# Register outputs and inputs that start the other classes. The read frame
# is registered, so the read data ends at the frame registers, and the logic
# from there to the line registers is the decompressor's.
set line_roots         {}
set decompressor_roots {}
set compressor_roots   {}
foreach inst [$block getInsts] {
    if {![sequential $inst] || [[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
        set net [signal_net $iterm]
        if {$net eq {} || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set output [expr {[$iterm getIoType] eq "OUTPUT"}]
        if {$output && [string match u_decompressor.out_line* $name]} {
            lappend line_roots $net
        } elseif {$output && [regexp {^(u_decompressor|u_data_array\.frame)} $name]} {
            lappend decompressor_roots $net
        } elseif {[string match u_compressor.* $name] && [[$iterm getMTerm] getName] eq "D"} {
            lappend compressor_roots $net
        }
    }
}
set scan_enable [[$block findBTerm scan_en] getNet]

# Earlier classes take precedence: the clock and scan enable trees, the nets
# on the macro pins, the line registers' fanout, then the cones behind the
# macro pins and the compressor's registers
set classes {clock "scan enable" "read data" decompressor "line out" "write data" "address and enable" compressor other}
set labels  {clock scan read decompress line write address compress other}
set net_class [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set net_class $net clock
    }
}
foreach {class direction roots} [list \
        "scan enable"        forward  [list $scan_enable] \
        "read data"          none     [dict get $pin_nets "read data"] \
        "write data"         none     [dict get $pin_nets "write data"] \
        "address and enable" none     [dict get $pin_nets "address and enable"] \
        "line out"           forward  $line_roots \
        "read data"          forward  [dict get $pin_nets "read data"] \
        decompressor         forward  $decompressor_roots \
        "write data"         backward [dict get $pin_nets "write data"] \
        "address and enable" backward [dict get $pin_nets "address and enable"] \
        compressor           backward $compressor_roots] {
    if {$direction ne "none"} {
        set roots [cone $roots $direction]
    }
    foreach net $roots {
        if {![dict exists $net_class $net]} {
            dict set net_class $net $class
        }
    }
}
foreach net [$block getNets] {
    if {[string match u_compressor.* [$net getName]] && ![dict exists $net_class $net]} {
        dict set net_class $net compressor
    }
}

set class_nets [dict create]
dict for {net class} $net_class {
    dict incr class_nets $class
}
foreach class [lrange $classes 0 end-1] {
    if {[value class_nets $class 0] == 0} {
        error "no net falls into the class $class"
    }
}

proc class_of {net} {
    global net_class
    if {[dict exists $net_class $net]} {
        return [dict get $net_class $net]
    }
    return other
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set_route_layers
set layers {}
for {set level 2} {$level <= [string range $highest 1 end]} {incr level} {
    lappend layers M$level
}

# ----------------------------------------------------------------------------
# First pass of global routing
# ----------------------------------------------------------------------------

# No extra iterations, so the overflow is that of the pattern and monotonic
# routing that the router's repair starts from. The clock nets are found
# through the constraints. With FIRST_PASS=read the files and the database
# (INPUT_DB) of an earlier first pass are read instead.
set congestion $::env(FLOW_REPORTS)/5_1_congestion_first.rpt
set lengths    $::env(FLOW_REPORTS)/5_1_wire_length_first.csv
set log        $::env(FLOW_REPORTS)/5_1_congestion_first.log
switch $::env(FIRST_PASS) {
    route {
        file delete -force $congestion $lengths $log
        use_mode func
        pin_access
        utl::teeStringBegin
        global_route -congestion_iterations 0 -allow_congestion \
            -congestion_report_file $congestion -verbose
        set messages [utl::teeStringEnd]
        set output [open $log w]
        puts -nonewline $output $messages
        close $output
        report_wire_length -net * -global_route -file $lengths
        write_db $::env(FIRST_PASS_DB)
    }
    read {
        set input [open $log]
        set messages [read $input]
        close $input
    }
    default {
        error "FIRST_PASS is route or read, not $::env(FIRST_PASS)"
    }
}

# The router's own overflow by layer
set router [dict create]
foreach layer [concat $layers Total] {
    if {![regexp -line "^$layer +\[0-9\]+ +\[0-9\]+ +\[0-9.\]+% +\[0-9\]+ +/ +\[0-9\]+ +/ +(\[0-9\]+) *\$" \
              $messages -> total]} {
        error "no overflow for $layer in the router's congestion report"
    }
    dict set router $layer $total
}

# ----------------------------------------------------------------------------
# Overflow by region and layer
# ----------------------------------------------------------------------------

# The gcell grid holds each layer's capacity and usage after layer assignment
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "the block holds no gcell grid after global routing"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [microns [$block getDieArea]]
lappend grid_x [expr {[lindex $die 2] * $micron}]
lappend grid_y [expr {[lindex $die 3] * $micron}]
set layer_objects {}
foreach layer $layers {
    lappend layer_objects [$tech findLayer $layer]
}

set layer_overflow [dict create]
for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set y [expr {([lindex $grid_y $j] + [lindex $grid_y $j+1]) / 2 / $micron}]
    for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
        set x [expr {([lindex $grid_x $i] + [lindex $grid_x $i+1]) / 2 / $micron}]
        set place {}
        foreach layer $layers object $layer_objects {
            set excess [expr {int([$grid getUsage $object $i $j] - [$grid getCapacity $object $i $j])}]
            if {$excess > 0} {
                if {$place eq {}} {
                    set place [region $x $y]
                }
                dict incr layer_overflow "$place,$layer" $excess
                dict incr layer_overflow "total,$layer" $excess
                dict incr layer_overflow $place $excess
                dict incr layer_overflow total $excess
            }
        }
    }
}

# A gcell holds a layer's use in both directions against the capacity of the
# layer's own direction, so overflow in the other direction (vias and pin
# access) is hidden where the gcell has room left. The shortfall against the
# router's own figure is shown as a row of its own, and one of more than 2%
# of the router's figure, or any excess over it, stops the script.
foreach layer [concat $layers Total] {
    set key [expr {$layer eq "Total" ? "total" : "total,$layer"}]
    set found    [value layer_overflow $key 0]
    set expected [dict get $router $layer]
    if {$found > $expected || $expected - $found > 0.02 * $expected} {
        error "$layer: $found overflow in the gcell grid, $expected in the router's report"
    }
    dict set layer_overflow "hidden,$layer" [expr {$expected - $found}]
}
dict set layer_overflow hidden [expr {[dict get $router Total] - [dict get $layer_overflow total]}]

# ----------------------------------------------------------------------------
# Overflow by region and class
# ----------------------------------------------------------------------------

# Each entry of the report is one overflowing gcell edge of the planar route,
# with the nets that use it. The overflow is shared out evenly among them.
set patterns {
    {^violation type: (Horizontal|Vertical) congestion$}
    {^\tsrcs: (net:.*)$}
    {^\tcomment: capacity:([0-9]+) usage:([0-9]+) overflow:([0-9]+)$}
    {^\tbbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer -$}
}
set share   [dict create]
set planar  [dict create]
set entries 0
set step    0
set number  0
set source [open $congestion]
while {[gets $source line] >= 0} {
    incr number
    if {![regexp [lindex $patterns $step] $line -> first second third fourth]} {
        error "$congestion line $number: unparsed: $line"
    }
    switch $step {
        0 { set direction $first }
        1 { set names [lmap name [regexp -all -inline {net:[^ ]+} $first] {string range $name 4 end}] }
        2 { set excess $third }
        3 {
            set place [region [expr {($first + $third) / 2}] [expr {($second + $fourth) / 2}]]
            dict incr planar "$place,$direction" $excess
            dict incr planar "total,$direction" $excess
            foreach name $names {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    error "$congestion line [expr {$number - 2}]: no net $name in the block"
                }
                set class [class_of $net]
                foreach key [list "$place,$class" "total,$class" "$direction,$class"] {
                    dict set share $key [expr {[value share $key 0.0] + double($excess) / [llength $names]}]
                }
            }
            incr entries
        }
    }
    set step [expr {($step + 1) % 4}]
}
close $source
if {$step != 0} {
    error "$congestion ends inside an entry"
}
if {$entries == 0 && [dict get $router Total] > 0} {
    error "$congestion lists no gcell, but the router reports [dict get $router Total] overflow"
}

# ----------------------------------------------------------------------------
# Routed length against half perimeter
# ----------------------------------------------------------------------------

set routed [dict create]
set number 0
set source [open $lengths]
while {[gets $source line] >= 0} {
    incr number
    if {$number == 1 && [string trim $line] eq "tool net total_wl #pins"} {
        continue
    }
    if {![regexp {^grt: (\S+) ([0-9.]+) ([0-9]+)$} $line -> name length pins]} {
        error "$lengths line $number: unparsed: $line"
    }
    dict set routed $name $length
}
close $source

set nets     [dict create]
set span     [dict create]
set length   [dict create]
set drivers  [dict create]
set detours  {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set class [class_of $net]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [microns [$iterm getBBox]] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        lappend xs $x
        lappend ys $y
        if {[$iterm getIoType] eq "OUTPUT"} {
            dict incr drivers "[region $x $y],$class"
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [microns [$bterm getBBox]] x0 y0 x1 y1
        lappend xs [expr {($x0 + $x1) / 2}]
        lappend ys [expr {($y0 + $y1) / 2}]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                             + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    # The router leaves out a net whose pins share one gcell
    if {[dict exists $routed [$net getName]]} {
        set wire [dict get $routed [$net getName]]
    } else {
        set cells {}
        foreach x $xs y $ys {
            lappend cells [lsearch -real -sorted -bisect $grid_x [expr {$x * $micron}]],[lsearch -real -sorted -bisect $grid_y [expr {$y * $micron}]]
        }
        if {[llength [lsort -unique $cells]] > 1} {
            error "$lengths: no routed length for [$net getName], whose pins lie in [llength [lsort -unique $cells]] gcells"
        }
        set wire 0.0
    }
    dict incr nets $class
    dict set span $class [expr {[value span $class 0.0] + $perimeter}]
    dict set length $class [expr {[value length $class 0.0] + $wire}]
    if {[llength $xs] == 2} {
        lappend detours [list [expr {$wire - $perimeter}] [$net getName] $class $perimeter $wire]
    }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

set table [open $::env(FLOW_REPORTS)/5_1_congestion_classes.txt w]

puts $table "Overflow by region and layer after layer assignment, first pass"
puts -nonewline $table [format "%-22s" region]
foreach layer $layers {
    puts -nonewline $table [format " %7s" $layer]
}
puts $table [format " %8s" total]
foreach place [concat $regions total hidden] {
    puts -nonewline $table [format "%-22s" [expr {$place eq "hidden" ? "other direction" : $place}]]
    foreach layer $layers {
        puts -nonewline $table [format " %7d" [value layer_overflow "$place,$layer" 0]]
    }
    puts $table [format " %8d" [value layer_overflow $place 0]]
}

puts $table "\nPlanar overflow by region and direction, and its share by net class"
puts -nonewline $table [format "%-22s %6s %6s" region horiz vert]
foreach label $labels {
    puts -nonewline $table [format " %8s" $label]
}
puts $table ""
foreach place [concat $regions total Horizontal Vertical] {
    if {$place in {Horizontal Vertical}} {
        puts -nonewline $table [format "%-22s %6s %6s" $place "" ""]
    } else {
        puts -nonewline $table [format "%-22s %6d %6d" $place \
                                    [value planar "$place,Horizontal" 0] [value planar "$place,Vertical" 0]]
    }
    foreach class $classes {
        puts -nonewline $table [format " %8.1f" [value share "$place,$class" 0.0]]
    }
    puts $table ""
}

puts $table "\nNets by class, routed length against half perimeter (um)"
puts $table [format "%-20s %7s %11s %11s %6s" class nets "half perim" routed ratio]
foreach class $classes {
    set perimeter [value span $class 0.0]
    puts $table [format "%-20s %7d %11.0f %11.0f %6.2f" $class [value nets $class 0] $perimeter \
                     [value length $class 0.0] [expr {[value length $class 0.0] / max($perimeter, 1.0)}]]
}

puts $table "\nLongest detours of two-pin nets, routed length less half perimeter (um)"
puts $table [format "%-58s %-20s %10s %9s %9s" net class "half perim" routed detour]
foreach detour [lrange [lsort -real -decreasing -index 0 $detours] 0 14] {
    lassign $detour excess name class perimeter wire
    puts $table [format "%-58s %-20s %10.1f %9.1f %9.1f" $name $class $perimeter $wire $excess]
}

puts $table "\nDrivers by region and class"
puts -nonewline $table [format "%-22s" region]
foreach label $labels {
    puts -nonewline $table [format " %8s" $label]
}
puts $table ""
foreach place $regions {
    puts -nonewline $table [format "%-22s" $place]
    foreach class $classes {
        puts -nonewline $table [format " %8d" [value drivers "$place,$class" 0]]
    }
    puts $table ""
}
close $table
puts [exec cat $::env(FLOW_REPORTS)/5_1_congestion_classes.txt]
