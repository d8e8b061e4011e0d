# Layout picture

set platform $::env(PLATFORM_DIR)

# Read the views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $::env(VT_FLAVORS) {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/$::env(FLOOR_TABLE_MACRO).lef
read_lef $platform/lef/$::env(FLOOR_CKPT_MACRO).lef
read_def $::env(DEF)

# Save the picture of cells, macros and pins, without the supply wires
set options {}
foreach {control value} {
    "Nets/Power" false
    "Nets/Ground" false
    "Tracks/Pref" false
    "Misc/Instances/Names" false
    "Blockages/Routing" false
} {
    lappend options -display_option [list $control $value]
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
save_image -resolution $resolution {*}$options $::env(PICTURE)
puts "picture: $::env(PICTURE)"
