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
# The block's own files take the port budgets from the mean clock arrival through a procedure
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

    # Move the abstract to the die's corner and open the notch in its obstructions
    # The abstract counts from the design's origin, so revision B's came out as wide as
    # revision A's, with everything 17.28 um east. Every rectangle is moved by the die's
    # corner and the size is the die's. The abstract also obstructs the whole box, the notch
    # too, where the micro-BTB is placed, so each obstruction of the whole box becomes the
    # two rectangles of the notched outline. The notch's size comes from the floorplan record.
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set die_x [expr {double([$die xMin]) / $dbu}]
    set die_y [expr {double([$die yMin]) / $dbu}]
    set width [expr {double([$die dx]) / $dbu}]
    set height [expr {double([$die dy]) / $dbu}]
    set channel [open $::env(BUILD_DIR)/floorplan.txt]
    set record [read $channel]
    close $channel
    if {![regexp -line {^notch_width_um (\S+)} $record -> notch_width] ||
        ![regexp -line {^notch_height_um (\S+)} $record -> notch_height]} {
        error "views: no notch in $::env(BUILD_DIR)/floorplan.txt"
    }
    set notch_x [expr {$width - $notch_width}]
    set notch_y [expr {$height - $notch_height}]
    proc um {value} {
        return [string trimright [string trimright [format %.4f $value] 0] .]
    }
    set channel [open $folder/$name.lef]
    set lines [split [read $channel] \n]
    close $channel
    set moved 0
    set opened 0
    set sized 0
    set out {}
    foreach line $lines {
        if {[regexp {^(\s*)SIZE \S+ BY \S+ ;$} $line -> indent]} {
            lappend out "${indent}SIZE [um $width] BY [um $height] ;"
            incr sized
            continue
        }
        if {[regexp {^\s*POLYGON} $line]} {
            error "views: a polygon in $folder/$name.lef, which the move does not handle"
        }
        if {![regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x0 y0 x1 y1]} {
            lappend out $line
            continue
        }
        set x0 [expr {$x0 - $die_x}]
        set x1 [expr {$x1 - $die_x}]
        set y0 [expr {$y0 - $die_y}]
        set y1 [expr {$y1 - $die_y}]
        incr moved
        if {abs($x0) < 1e-6 && abs($y0) < 1e-6 && abs($x1 - $width) < 1e-6 && abs($y1 - $height) < 1e-6} {
            lappend out "${indent}RECT  0 0 [um $width] [um $notch_y] ;"
            lappend out "${indent}RECT  0 [um $notch_y] [um $notch_x] [um $height] ;"
            incr opened
            continue
        }
        lappend out "${indent}RECT  [um $x0] [um $y0] [um $x1] [um $y1] ;"
    }
    if {$sized != 1 || $opened == 0} {
        error "views: $folder/$name.lef has $sized SIZE lines and $opened obstructions of the whole outline"
    }
    set channel [open $folder/$name.lef w]
    puts -nonewline $channel [join $out \n]
    close $channel
    puts "views: moved $moved rectangles by ([um $die_x], [um $die_y]) um and opened the notch\
        ([um $notch_width] x [um $notch_height] um) in $opened obstructions"

    # Copy the netlist and the parasitics
    copy_view $::env(NETLIST_FINAL) $folder/$name.v
    copy_view $::env(SPEF) $folder/$name.spef
    puts "views: wrote $folder/$name.lef, the netlists and the parasitics"
}
