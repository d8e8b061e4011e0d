# Layout pictures

# Run in the GUI
# Labels and display controls work only there, so a session started without -gui opens the GUI
# off-screen and runs this script in it.
if {![gui::enabled]} {
    gui::show "source [info script]" false
    exit
}
set_thread_count $::env(THREADS)

# Read the views and the layout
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
set die [$block getDieArea]
set revision [string toupper $::env(REV)]
set die_width [format %.1f [expr {[$die dx] / double($dbu)}]]

# Tell a routed layout from a placed one
set stage placed
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set stage routed
        break
    }
}

# Find the box of each table tile, the base tile and the checkpoint pair
set groups [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[regexp {g_table\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
        set group "T[expr {$index + 1}]"
    } elseif {[$master getName] eq $::env(FLOOR_CKPT_MACRO)} {
        set group checkpoints
    } else {
        set group base
    }
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] x0 y0 x1 y1
        set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set groups $group $edges
}
puts "picture: revision $revision, $stage, [dict size $groups] macro groups"

# Label the macro groups, write the caption below the die and save the picture
# Labels keep their size in pixels, so the caption is wrapped and spaced by the picture's scale.
proc save_picture {path caption} {
    global groups dbu die
    gui::clear_labels
    dict for {group edges} $groups {
        lassign $edges x0 y0 x1 y1
        add_label -position [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
            -anchor center -color white -size 14 $group
    }

    # Set the scale in um per pixel, with room for the pins around the die
    set margin 6
    set left [expr {[$die xMin] / double($dbu) - $margin}]
    set right [expr {[$die xMax] / double($dbu) + $margin}]
    if {[info exists ::env(PICTURE_RESOLUTION)]} {
        set scale $::env(PICTURE_RESOLUTION)
        set size [list -resolution $scale]
    } else {
        set scale [expr {($right - $left) / 1000.0}]
        set size [list -width 1000]
    }

    # Wrap the caption at about 9 pixels a character
    set limit [expr {int(($right - $left) / $scale / 9) - 2}]
    set lines {}
    set line ""
    foreach word $caption {
        if {$line ne "" && [string length "$line $word"] > $limit} {
            lappend lines $line
            set line $word
        } else {
            set line [string trim "$line $word"]
        }
    }
    lappend lines $line

    # Write the caption in lines 20 pixels apart
    set x [expr {$left + $margin}]
    set y [expr {[$die yMin] / double($dbu) - $margin}]
    foreach line $lines {
        add_label -position [list $x $y] -anchor "top left" -color white -size 12 $line
        set y [expr {$y - 20 * $scale}]
    }

    # Frame the die, the pins and the caption
    set top [expr {[$die yMax] / double($dbu) + $margin}]
    file delete $path
    save_image -area [list $left [expr {$y - 4 * $scale}] $right $top] {*}$size $path
    if {![file exists $path]} {
        error "picture: $path was not written"
    }
    puts "picture: $path"
}

# Show cells, macros, halos and pins without wires
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Blockages/Routing" visible false
gui::set_display_controls "Blockages/Placement" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false

# Save the placement with the cell density
# The map counts macros with the cells, so the bins that a macro fills are left clear and keep the
# macro's own colour. A routed layout has fill cells in every gap, so it is drawn without the map.
if {$stage eq "placed"} {
    gui::set_heatmap Placement GridX 4.32
    gui::set_heatmap Placement GridY 4.32
    gui::set_heatmap Placement Alpha 90
    gui::set_heatmap Placement DisplayMin 1
    gui::set_heatmap Placement ShowMin 0
    gui::set_heatmap Placement DisplayMax 99
    gui::set_heatmap Placement ShowMax 0
    gui::set_heatmap Placement ShowLegend 1
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    set caption "Heat map: share of each 4.32 um bin that cells and macros cover, clear where empty or full.\
        Green: macros. Hatched: their halos and the placement blockages, the notch among them. Specks: cells."
} else {
    set caption "Green: macros. Wires, fill cells and the supply grid are not drawn."
}
save_picture $::env(PICTURE) "Revision $revision, $stage. The die is $die_width um wide. $caption"
if {![info exists ::env(PICTURE_CONGESTION)]} {
    exit
}

# Route globally for the congestion map
# The session routes the placed layout itself with the routing stage's layers and track
# adjustments, because the flow keeps no route guide of the placed stage.
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion -verbose

# Save the congestion map over the macros, without the cells
gui::set_display_controls "Heat Maps/Placement Density" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_heatmap Routing Alpha 150
gui::set_heatmap Routing DisplayMin 50
gui::set_heatmap Routing ShowMin 0
gui::set_heatmap Routing ShowLegend 1
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_picture $::env(PICTURE_CONGESTION) "Revision $revision, $stage, with a global route on $::env(ROUTE_SIGNAL_LAYERS).\
    The die is $die_width um wide. Heat map: used share of the tracks of each gcell, clear below 50%.\
    Over a macro only M5 to M7 are free. The notch is blocked on every layer and shows full."
