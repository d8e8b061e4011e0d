# Hand-off views at one corner

set flow_corners [list $::env(CORNER)]
source [file join [file dirname [info script]] common.tcl]
read_db $::env(STAGE_INPUT)
read_spef $::env(SPEF)
set folder $::env(VIEWS_DIR)
set name wadena_bpu_$::env(REV)
set mode $::env(VIEW_MODE)
file mkdir $folder

# Read the mode's constraints without the input drivers
# The views must leave the block's input drivers out, since the integrator's own drivers
# count at the top, so set_driving_cell is made a no-op while the file is read.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(SDC_MODE)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]

# Write the constraints with the clock arrivals resolved
# The block's own files take the port budgets from the mean clock arrival through a helper
# of the sign-off installation. The written file names the reference register instead.
if {$::env(VIEW_CONSTRAINTS)} {
    write_sdc -no_timestamp $folder/${name}_$mode.sdc
    puts "views: wrote $folder/${name}_$mode.sdc"
}
if {$mode ne "func"} {
    exit
}

# Write the timing model
set corner [string tolower $::env(CORNER)]
write_timing_model -library_name ${name}_$corner -cell_name $::env(DESIGN_NAME) $folder/${name}_$corner.lib
puts "views: wrote $folder/${name}_$corner.lib"

# Copy a file and date the copy now
# file copy keeps the source's date, and make would then find the copy older than its inputs.
proc copy_view {source target} {
    file copy -force $source $target
    file mtime $target [clock seconds]
}

# Write the corner-free views in one session only
if {$::env(VIEWS_ABSTRACT)} {
    # Write the abstract and the netlist with supplies
    write_abstract_lef -bloat_occupied_layers $folder/$name.lef
    write_verilog -include_pwr_gnd $folder/${name}_power.v

    # Open the notch in the abstract's obstructions
    # The abstract obstructs the whole bounding box, the notch too, where the micro-BTB is
    # placed. Each obstruction of the whole box becomes the two rectangles of the notched
    # outline. The notch's size comes from the floorplan record.
    set channel [open $::env(BUILD_DIR)/floorplan.txt]
    set record [read $channel]
    close $channel
    regexp -line {^notch_width_um (\S+)} $record -> notch_width
    regexp -line {^notch_height_um (\S+)} $record -> notch_height
    set channel [open $folder/$name.lef]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\s*SIZE (\S+) BY (\S+) ;} $text -> width height]} {
        error "views: no SIZE in $folder/$name.lef"
    }
    set notch_x [format %.3f [expr {$width - $notch_width}]]
    set notch_y [format %.3f [expr {$height - $notch_height}]]
    set whole [format {RECT  0 0 %s %s ;} $width $height]
    set split [format {RECT  0 0 %s %s ;\n     RECT  0 %s %s %s ;} $width $notch_y $notch_y $notch_x $height]
    set count [regsub -all [string map {. \\.} $whole] $text [subst -nocommands -novariables $split] text]
    if {$count == 0} {
        error "views: no obstruction of the whole outline in $folder/$name.lef"
    }
    set channel [open $folder/$name.lef w]
    puts -nonewline $channel $text
    close $channel
    puts "views: opened the notch ($notch_width x $notch_height um) in $count obstructions"

    # Copy the netlist and the parasitics
    copy_view $::env(NETLIST_FINAL) $folder/$name.v
    copy_view $::env(SPEF) $folder/$name.spef
    puts "views: wrote $folder/$name.lef, the netlists and the parasitics"
}
