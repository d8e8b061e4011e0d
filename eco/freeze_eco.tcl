# Counter freeze ECO

set flow_corners {SS FF}
source [file join $::env(FLOW_SCRIPTS) common.tcl]
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_folder $::env(BUILD_DIR)/reports
file mkdir $report_folder

# Read the cones to add
set cone [dict create cells {} rewires {} new_registers {}]
set channel [open $::env(FREEZE_CONE)]
foreach line [split [read $channel] \n] {
    switch -- [lindex $line 0] {
        cell {
            dict lappend cone cells [dict create name [lindex $line 1] master [lindex $line 2] pins [lindex $line 3]]
        }
        rewire {
            dict lappend cone rewires [dict create instance [lindex $line 1] pin [lindex $line 2] net [lindex $line 3]]
        }
        register {
            dict lappend cone new_registers [lindex $line 1]
        }
        "" {}
        default {
            error "freeze: unknown line in $::env(FREEZE_CONE): $line"
        }
    }
}
close $channel
set start_cells [llength [$block getInsts]]
puts "freeze: [llength [dict get $cone cells]] cells and [llength [dict get $cone rewires]] rewired pins from $::env(FREEZE_CONE)"

# Note every net whose pins change, so that its wires are routed again
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# Find a released net, or make a new one
proc cone_net {reference} {
    if {[dict exists $reference existing]} {
        set net [$::block findNet [dict get $reference existing]]
        if {$net eq "NULL"} {
            error "freeze: net [dict get $reference existing] is not in the released layout"
        }
        return $net
    }
    set name [dict get $reference new]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# Connect one pin, and note both nets
proc join_pin {iterm reference} {
    set net [cone_net $reference]
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# Add the cells, registers as their scan twins
set added {}
foreach cell [dict get $cone cells] {
    set master_name [dict get $cell master]
    set twin [scan_twin $master_name]
    if {$twin ne ""} {
        set master_name $twin
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "freeze: no master $master_name"
    }
    set name [dict get $cell name]
    if {[$block findInst $name] ne "NULL"} {
        error "freeze: $name is already in the released layout"
    }
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin reference} [dict get $cell pins] {
        join_pin [$inst findITerm $pin] $reference
    }
    lappend added $inst
}
puts "freeze: [llength $added] cells added"

# Rewire the changed pins of released cells
foreach rewire [dict get $cone rewires] {
    set inst [$block findInst [dict get $rewire instance]]
    if {$inst eq "NULL"} {
        error "freeze: [dict get $rewire instance] is not in the released layout"
    }
    join_pin [$inst findITerm [dict get $rewire pin]] [dict get $rewire net]
    puts "freeze: [dict get $rewire instance]/[dict get $rewire pin] rewired"
}

# Stitch each new register into the scan chain ahead of its neighbour
# The neighbour is the base-only control register, so the chain that holds it grows by one
# flop, and its inversion flips, since the scan flop has only an inverted output.
foreach name [dict get $cone new_registers] {
    set flop [$block findInst $name]
    set neighbour [$block findInst $::env(FREEZE_SCAN_NEIGHBOUR)]
    if {$neighbour eq "NULL"} {
        error "freeze: scan neighbour $::env(FREEZE_SCAN_NEIGHBOUR) is not in the released layout"
    }
    set scan_in [[$neighbour findITerm SI] getNet]
    set scan_enable [[$neighbour findITerm SE] getNet]
    set output [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect $scan_in
    [$flop findITerm SE] connect $scan_enable
    touch $scan_in
    touch $scan_enable
    join_pin [$neighbour findITerm SI] [dict create existing [$output getName]]
    puts "freeze: $name stitched ahead of [$neighbour getName], scan input [$scan_in getName]"
}
global_connect

# Place each cell at the mean of the released cells that it joins
# Cells that join only new cells take their neighbours' mean in a later pass.
set targets [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $targets [$other_inst getName]]} {
                    lassign [dict get $targets [$other_inst getName]] x y
                } elseif {[lsearch -exact $added $other_inst] < 0 && [$other_inst isPlaced]} {
                    lassign [$other_inst getLocation] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set targets [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}
foreach inst $added {
    if {![dict exists $targets [$inst getName]]} {
        error "freeze: no place found for [$inst getName]"
    }
}

# Take out the fill around each place, and hold every released cell
set reach [expr {round($::env(FREEZE_FILL_REACH) * $dbu)}]
set fill_removed 0
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach inst_target [dict values $targets] {
        lassign $inst_target x y
        if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach && [$box yMax] > $y - $reach && [$box yMin] < $y + $reach} {
            odb::dbInst_destroy $inst
            incr fill_removed
            break
        }
    }
}
puts "freeze: $fill_removed fill cells taken out"
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# Legalize the new cells alone
foreach inst $added {
    lassign [dict get $targets [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
detailed_placement -max_displacement $::env(FREEZE_MAX_DISPLACEMENT)
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set report [open $report_folder/freeze_cells.txt w]
foreach inst $added {
    lassign [$inst getLocation] x y
    lassign [dict get $targets [$inst getName]] target_x target_y
    puts $report [format "%s %s %.3f %.3f target %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}]]
}
close $report
write_db $::env(BUILD_DIR)/1_freeze_cells.odb
puts "freeze: wrote $::env(BUILD_DIR)/1_freeze_cells.odb"

# Route the touched nets again
global_route -start_incremental
set rerouted 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "freeze: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_folder/freeze_congestion.rpt
detailed_route -output_drc $report_folder/freeze_drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1
set channel [open $report_folder/freeze_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "freeze: $violations router violations"

# Fill the gaps again
filler_placement $::env(ROUTE_FILL_CELLS)
global_connect
check_placement -verbose
set antenna_count [check_antennas -report_file $report_folder/freeze_antenna.txt]
puts "freeze: $antenna_count antenna violations"

# Record the figures of the change
set channel [open $report_folder/freeze_summary.txt w]
puts $channel "cells_added [llength $added]"
puts $channel "fill_removed $fill_removed"
puts $channel "cells_after [llength [$block getInsts]] cells_before $start_cells"
puts $channel "nets_rerouted $rerouted"
puts $channel "router_violations $violations"
puts $channel "antenna_violations $antenna_count"
close $channel
write_db $::env(BUILD_DIR)/2_freeze_route.odb
write_def $::env(BUILD_DIR)/2_freeze_route.def
puts "freeze: wrote $::env(BUILD_DIR)/2_freeze_route.odb"
