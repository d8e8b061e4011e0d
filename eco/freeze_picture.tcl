# Counter freeze ECO picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $::env(VT_FLAVORS) {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/$::env(FLOOR_TABLE_MACRO).lef
read_lef $platform/lef/$::env(FLOOR_CKPT_MACRO).lef
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the added cells and the box around them
set added {}
foreach inst [$block getInsts] {
    if {[string match eco_freeze_* [$inst getName]] || [string match u_regs.count_freeze* [$inst getName]]} {
        lappend added $inst
    }
}
if {![llength $added]} {
    error "freeze-picture: no added cell in $::env(DEF)"
}
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach inst $added {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
    set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
    set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
    set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
}
puts "freeze-picture: [llength $added] added cells within ($x0, $y0) to ($x1, $y1) um"

# Show the cells without wires, and mark the added cells
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Blockages/Routing" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
foreach inst $added {
    gui::highlight_inst [$inst getName] 0
    set box [$inst getBBox]
    set name [regsub {\$.*} [$inst getName] {}]
    add_label -position [list [expr {[$box xMax] / double($dbu) + 0.2}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -anchor "left center" -color white -size 12 [regsub {^eco_freeze_} $name {}]
}

# Save the area around the added cells
set margin 4
set path $::env(PICTURE)
file delete $path
save_image -area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    -resolution 0.02 $path
if {![file exists $path]} {
    error "freeze-picture: $path was not written"
}
puts "freeze-picture: $path"
