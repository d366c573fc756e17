# ----------------------------------------------------------------------
# image.tcl    Layout picture of a stage, drawn from its DEF
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, macros and pins, without the supply nets and the tracks
set options {}
foreach control {"Nets/Power" "Nets/Ground" "Tracks/Pref" "Tracks/Non Pref" "Misc/Instances/Names"} {
    lappend options -display_option [list $control false]
}
save_image {*}$options -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
