# ----------------------------------------------------------------------------
# synth.tcl  --  Flat Yosys synthesis of the bank
# ----------------------------------------------------------------------------

yosys -import

set kit_lib  $::env(KIT_DIR)/lib/NLDM
set out      $::env(FLOW_OUT)
set reports  $::env(FLOW_REPORTS)
set top      $::env(DESIGN_TOP)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first flavour named gives the ties and buffers. INVBUF goes last,
# because ABC's library merge loses the inverters when it comes first.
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
# Elaboration
# ----------------------------------------------------------------------------

read_slang --top $top --threads 1 {*}$::env(RTL_FILES)
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Adders map to Kogge-Stone carry trees, and the kit's full-adder cells stay out.
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v

# Register cells take the name of the signal they drive.
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# Every register becomes a plain rising-edge flip-flop (resets and enables go
# into logic), then DFFHQNx1 with an inverter after QN.
dfflegalize -cell {$_DFF_P_} 01
techmap -map [file dirname [info script]]/dff_map.v
opt

setundef -zero

# ABC's gate sizing and buffering commands (&nf, stime, buffer, upsize) crash
# on the kit's Liberty in this build, so ABC maps for delay with map alone and
# OpenROAD does the buffering and sizing.
set script [open $out/abc.script w]
puts $script "strash\n&get -n\n&fraig -x\n&put\nscorr\ndc2\ndretime\nstrash"
puts $script "&get -n\n&dch -f\n&put\nmap -D $::env(SYNTH_DELAY)\ntopo\nprint_stats"
close $script

abc -script $out/abc.script {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

tee -o $reports/synth_check.txt check -assert -mapped
set stat_args $liberty_args
foreach lib $macro_libs {
    lappend stat_args -liberty $lib
}
tee -o $reports/synth_stat_yosys.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.tmp.v
