# ----------------------------------------------------------------------------
# picture.tcl  --  Layout picture of a stage
# ----------------------------------------------------------------------------

read_db $::env(INPUT_DB)

# The session has no display, so the view is set through save_image. The
# floorplan shows macros, keep-outs, pins and the grid from M4 up, less M6;
# the placement shows cells without the grid.
set options {}
if {$::env(VIEW) eq "floorplan"} {
    foreach layer {M1 M2 M3 M6} {
        lappend options -display_option [list Layers/$layer false]
    }
} else {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}

save_image -width 1400 {*}$options $::env(IMAGE)
