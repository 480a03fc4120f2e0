# ----------------------------------------------------------------------------
# unit_size.tcl  --  Hierarchical synthesis for cell counts by unit
# ----------------------------------------------------------------------------

yosys -import
package require json

set kit_lib  $::env(KIT_DIR)/lib/NLDM
set out      $::env(FLOW_OUT)
set reports  $::env(FLOW_REPORTS)
set top      $::env(DESIGN_TOP)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Same libraries, order and restrictions as the flat synthesis
set cell_libs {}
foreach flavour $::env(SYNTH_VT) {
    foreach group {SIMPLE AO OA SEQ INVBUF} {
        lappend cell_libs {*}[glob $kit_lib/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib]
    }
}
set primary  [string map {LVT L SLVT SL RVT R} [lindex $::env(SYNTH_VT) 0]]

set macro_libs {}
foreach macro $::env(MACROS) {
    lappend macro_libs $kit_lib/$macro.lib
}

foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -lib $lib
}

set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}

set dont_use_args {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Elaboration with one module per instance
# ----------------------------------------------------------------------------

# Each instance becomes its own module, named TYPE$PATH, so the report needs
# no instance map. Clock-gate and SRAM wrappers hold a single cell and are
# flattened into the unit that instantiates them.
read_slang --keep-hierarchy --top $top --threads 1 {*}$::env(RTL_FILES)
hierarchy -check -top $top

setattr -mod -set keep_hierarchy 1 *
setattr -mod -unset keep_hierarchy {l2c_clock_gate$*} {l2c_sram_*}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
splitnets

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

dfflegalize -cell {$_DFF_P_} 01
techmap -map [file dirname [info script]]/dff_map.v
opt

setundef -zero

set script [open $out/abc_units.script w]
puts $script "strash\n&get -n\n&fraig -x\n&put\nscorr\ndc2\ndretime\nstrash"
puts $script "&get -n\n&dch -f\n&put\nmap -D $::env(SYNTH_DELAY)\ntopo\nprint_stats"
close $script

abc -script $out/abc_units.script {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y

tee -o $reports/synth_units_check.txt check -assert -mapped

# ----------------------------------------------------------------------------
# Statistics by module
# ----------------------------------------------------------------------------

set stat_args $liberty_args
foreach lib $macro_libs {
    lappend stat_args -liberty $lib
}
tee -q -o $reports/synth_units.json stat -json -hierarchy {*}$stat_args

set handle [open $reports/synth_units.json]
set modules [dict get [json::json2dict [read $handle]] modules]
close $handle

# Standard cells, flip-flops, macros and cell area of one module. Macros are
# not counted as cells, as in the flat synthesis report. Scope "" gives the
# module with its sub-units and "local_" the module alone.
proc unit_figures {entry scope} {
    set cells 0
    set flops 0
    set macros 0
    set area 0.0
    dict for {type values} [dict get $entry num_cells_by_type] {
        set type [string trimleft $type "\\"]
        set count [dict get $values ${scope}count]
        if {[string match fakeram* $type]} {
            incr macros $count
            continue
        }
        incr cells $count
        if {[string match DFF* $type] || [string match SDF* $type]} {
            incr flops $count
        }
        set area [expr {$area + [dict get $values ${scope}area]}]
    }
    return [list $cells $flops $macros $area]
}

# Instance path of each module
set paths {}
dict for {name entry} $modules {
    set name [string trimleft $name "\\"]
    set split [string first {$} $name]
    if {$split < 0} {
        dict set paths $name $entry
    } else {
        dict set paths [string range $name [expr {$split + 1}] end] $entry
    }
}

set total [unit_figures [dict get $paths $top] ""]
set total_cells [lindex $total 0]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set row_format "%-26s %8d %11d %7d %10.1f %8.1f"

# Units at each level go largest first, each followed by its own sub-units
proc unit_rows {parent depth} {
    global paths total_cells row_format
    set children {}
    foreach path [dict keys $paths] {
        if {[string match $parent.* $path] && [llength [split $path .]] == $depth + 1} {
            lappend children [list $path {*}[unit_figures [dict get $paths $path] ""]]
        }
    }
    set rows {}
    foreach child [lsort -integer -decreasing -index 1 $children] {
        lassign $child path cells flops macros area
        set label "[string repeat {  } [expr {$depth - 1}]][lindex [split $path .] end]"
        lappend rows [format $row_format $label $cells $flops $macros $area \
                          [expr {100.0 * $cells / $total_cells}]]
        lappend rows {*}[unit_rows $path [expr {$depth + 1}]]
    }
    return $rows
}

# Source state
set checkout [file dirname [file dirname [file normalize [info script]]]]
if {[catch {exec git -C $checkout describe --always --dirty} source_state]} {
    set source_state "not a git checkout ($checkout)"
} else {
    set modified [exec git -C $checkout status --porcelain --untracked-files=no -- rtl flow]
    if {$modified ne ""} {
        append source_state ", modified: [join [lmap line [split $modified "\n"] {lindex $line end}] {, }]"
    }
}

# Unit table
set rule [string repeat - 75]
set lines {}
lappend lines "Cells by unit, hierarchical synthesis of $top"
lappend lines "Source: $source_state"
lappend lines ""
lappend lines [format "%-26s %8s %11s %7s %10s %8s" unit cells flip-flops macros "area um2" "share %"]
lappend lines $rule
lappend lines {*}[unit_rows $top 1]

lassign [unit_figures [dict get $paths $top] local_] cells flops macros area
lappend lines [format $row_format "top-level logic" $cells $flops $macros $area \
                   [expr {100.0 * $cells / $total_cells}]]
lappend lines $rule

lassign $total cells flops macros area
lappend lines [format $row_format total $cells $flops $macros $area 100.0]
lappend lines ""
lappend lines "A row includes the indented sub-units below it. Cells and area leave out"
lappend lines "the macros. Flip-flops are DFFHQNx1, before the scan swap."

# Flat synthesis of the same sources. Its Yosys area includes the macros,
# which are the same in both.
set macro_area [expr {[dict get [dict get $paths $top] num_cells area] - $area}]
set flat_file $reports/synth_stat.txt
if {[file exists $flat_file]} {
    set handle [open $flat_file]
    set flat [read $handle]
    close $handle
    if {[regexp -line {^cells\s+(\d+)} $flat -> flat_cells]
        && [regexp -line {^flip-flop\s+(\d+)} $flat -> flat_flops]
        && [regexp -line {Chip area for module '\\?[^']+': ([0-9.]+)} $flat -> flat_chip_area]} {
        set flat_area [expr {$flat_chip_area - $macro_area}]
        lappend lines ""
        lappend lines "Against the flat synthesis ($flat_file):"
        lappend lines ""
        lappend lines [format "%-26s %8s %11s %10s" "" cells flip-flops "area um2"]
        lappend lines [format "%-26s %8d %11d %10.1f" flat $flat_cells $flat_flops $flat_area]
        lappend lines [format "%-26s %8d %11d %10.1f" hierarchical $cells $flops $area]
        lappend lines [format "%-26s %+7.2f%% %+10.2f%% %+9.2f%%" difference \
                           [expr {100.0 * ($cells - $flat_cells) / $flat_cells}] \
                           [expr {100.0 * ($flops - $flat_flops) / $flat_flops}] \
                           [expr {100.0 * ($area - $flat_area) / $flat_area}]]
    }
}

set handle [open $reports/synth_units.txt w]
puts $handle [join $lines "\n"]
close $handle
