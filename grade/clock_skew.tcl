# Clock skew repair

set flow_corners {SS FF}
source flow/common.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Estimate the wires with the extraction rules
# With them the placed estimate follows the routed layout's extraction much more closely. On
# revision A's released tree, the arrivals at the final layout differed from the estimate by
# 1.7 ps (one standard deviation) with them and by 2.6 ps with the layer values alone.
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
estimate_parasitics -placement
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rising clock arrival at a pin in one corner, midway between early and late
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "skew: no rising clock arrival at [get_full_name $pin] in $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

# Arrivals at a list of register clock pins, by name
proc arrivals {names corner} {
    set result [dict create]
    foreach name $names {
        dict set result $name [arrival [get_pins $name] $corner]
    }
    return $result
}

# Least, greatest, median and mean of a set of arrivals
proc least {times} {
    return [tcl::mathfunc::min {*}[dict values $times]]
}

proc most {times} {
    return [tcl::mathfunc::max {*}[dict values $times]]
}

proc median {times} {
    set sorted [lsort -real [dict values $times]]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc mean {times} {
    return [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
}

# Driver cell of a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Clock input of a buffer or clock gate
proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
    return ""
}

# Measure the clk registers
# Clock gates and macros are left out, as in the clock report.
set registers {}
set is_register [dict create]
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match fake* $master] || [string match ICG* $master]} {
        continue
    }
    lappend registers [get_full_name $pin]
    dict set is_register [get_full_name $pin] 1
}
set before [arrivals $registers slow]
set before_fast [arrivals $registers fast]
set center [median $before]
set early_bound [expr {$center - $::env(GRADE_SKEW_EARLY_PS)}]
set late_bound [expr {$center + $::env(GRADE_SKEW_LATE_PS)}]
puts [format "skew: %d clk registers at SS %.1f to %.1f ps, skew %.1f ps, median %.1f ps" [llength $registers] \
    [least $before] [most $before] [expr {[most $before] - [least $before]}] $center]
puts [format "skew: window %.1f to %.1f ps" $early_bound $late_bound]

# Group the registers by the net at their clock pin
proc leaf_nets {} {
    set result [dict create]
    foreach name $::registers {
        set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
        dict lappend result [$net getName] $name
    }
    return $result
}

# Registers below a clock buffer, through further buffers
proc registers_below {inst} {
    set result {}
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set name [get_full_name [sta::db_to_sta_pin $iterm]]
        if {[string match BUF* [[$load getMaster] getName]]} {
            lappend result {*}[registers_below $load]
        } elseif {[dict exists $::is_register $name]} {
            lappend result $name
        }
    }
    return $result
}

# Whether a buffer drives the chain of a macro clock leaf
proc drives_macro_chain {inst} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[string match clkbuf_macro_* [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

# Area of a cell master in um2
proc cell_area {master_name} {
    set master [$::db findMaster $master_name]
    return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# Larger sizes of a buffer from a list, the buffer's own first
proc sizes_from {master sizes} {
    set index [lsearch -exact $sizes $master]
    if {$index < 0} {
        return [list $master]
    }
    return [lrange $sizes $index end]
}

# Strengthen the late leaves and delay the early registers, twice
# Moving registers off a net speeds up the ones left on it, so a second pass catches them.
set leaf_sizes $::env(GRADE_SKEW_LEAF_SIZES)
set delay_cells $::env(GRADE_SKEW_DELAY_CELLS)
set slew_limit $::env(GRADE_SKEW_SLEW_PS)
set resized [dict create]
set added {}
for {set pass 1} {$pass <= $::env(GRADE_SKEW_PASSES)} {incr pass} {

    # Find the leaves with registers after the window
    set current [arrivals $registers slow]
    set late_nets {}
    dict for {net_name names} [leaf_nets] {
        set latest [tcl::mathfunc::max {*}[lmap name $names { dict get $current $name }]]
        if {$latest > $late_bound} {
            lappend late_nets [list $net_name $latest $names]
        }
    }
    puts "skew: pass $pass, [llength $late_nets] leaf nets with registers after the window"

    # Resize the leaf and the buffer above it
    # A late leaf takes the sizes with the least area that bring its registers into the window,
    # or else those that give them the least latest arrival. The largest sizes took single leaves
    # up to 12 ps further than needed, which cost area and hold cells. The upper buffer drives the
    # leaf's siblings too, so no size may take a register under it later than the window or its
    # own latest, nor earlier than the window or its own earliest. A buffer that drives a macro
    # leaf's chain keeps its size, so that the macro leads stay as the tree stage set them.
    foreach entry [lsort -real -decreasing -index 1 $late_nets] {
        lassign $entry net_name latest own
        set leaf [driver_of [$block findNet $net_name]]
        if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]] || [drives_macro_chain $leaf]} {
            continue
        }
        set upper [driver_of [[clock_input $leaf] getNet]]
        if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]] || [drives_macro_chain $upper]} {
            set upper $leaf
        }
        set scope [registers_below $upper]
        if {![llength $scope]} {
            continue
        }
        set others [lmap name $scope { expr {[lsearch -exact $own $name] < 0 ? $name : [continue]} }]
        set leaf_master [[$leaf getMaster] getName]
        set upper_master [[$upper getMaster] getName]
        set times [arrivals $scope slow]
        set start [tcl::mathfunc::max {*}[lmap name $own { dict get $times $name }]]
        set floor [expr {min($early_bound, [least $times])}]
        set others_bound $late_bound
        if {[llength $others]} {
            set others_latest [tcl::mathfunc::max {*}[lmap name $others { dict get $times $name }]]
            set others_bound [expr {max($late_bound, $others_latest)}]
        }
        set best [list $start $leaf_master $upper_master]
        set fitting ""
        set upper_sizes [sizes_from $upper_master $leaf_sizes]
        foreach leaf_option [sizes_from $leaf_master $leaf_sizes] {
            foreach upper_option [expr {$upper eq $leaf ? [list $leaf_option] : $upper_sizes}] {
                $leaf swapMaster [$db findMaster $leaf_option]
                $upper swapMaster [$db findMaster $upper_option]
                estimate_parasitics -placement
                set times [arrivals $scope slow]
                set latest [tcl::mathfunc::max {*}[lmap name $own { dict get $times $name }]]
                if {[least $times] < $floor} {
                    continue
                }
                if {[llength $others]
                    && [tcl::mathfunc::max {*}[lmap name $others { dict get $times $name }]] > $others_bound} {
                    continue
                }
                set area [cell_area $leaf_option]
                if {$upper ne $leaf} {
                    set area [expr {$area + [cell_area $upper_option]}]
                }
                if {$latest <= $late_bound && ($fitting eq "" || $area < [lindex $fitting 0])} {
                    set fitting [list $area $latest $leaf_option $upper_option]
                }
                if {$latest < [lindex $best 0] - 0.5} {
                    set best [list $latest $leaf_option $upper_option]
                }
            }
        }
        if {$fitting ne ""} {
            set best [lrange $fitting 1 end]
        }
        lassign $best latest leaf_option upper_option
        $leaf swapMaster [$db findMaster $leaf_option]
        $upper swapMaster [$db findMaster $upper_option]
        estimate_parasitics -placement
        foreach {inst from to} [list $leaf $leaf_master $leaf_option $upper $upper_master $upper_option] {
            if {[dict exists $resized [$inst getName]]} {
                set from [lindex [dict get $resized [$inst getName]] 0]
            }
            if {$from ne $to} {
                dict set resized [$inst getName] [list $from $to]
            }
        }
        puts [format "skew: %s (%s) and %s (%s), latest of its %d registers %.1f to %.1f ps" [$leaf getName] \
            $leaf_option [$upper getName] $upper_option [llength $own] $start $latest]
    }

    # Delay the early registers
    # The early registers of a leaf net move behind a buffer of their own placed among them. The
    # first cell of the list that brings them into the window with their clock slew under the
    # limit is kept. Where none does, the cell that leaves the earliest of them latest is kept.
    set current [arrivals $registers slow]
    set early_groups {}
    dict for {net_name names} [leaf_nets] {
        set early [lmap name $names { expr {[dict get $current $name] < $early_bound ? $name : [continue]} }]
        if {[llength $early]} {
            lappend early_groups [list $net_name $early]
        }
    }
    puts "skew: pass $pass, [llength $early_groups] leaf nets with registers before the window"
    foreach entry $early_groups {
        lassign $entry net_name names
        set net [$block findNet $net_name]
        set x 0.0
        set y 0.0
        foreach name $names {
            lassign [[[sta::sta_to_db_pin [get_pins $name]] getInst] getLocation] px py
            set x [expr {$x + $px / double($dbu) / [llength $names]}]
            set y [expr {$y + $py / double($dbu) / [llength $names]}]
        }
        set index [llength $added]
        set start [least [arrivals $names slow]]
        set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $names] \
            -location [list $x $y] -buffer_name clkskew_$index -net_name clkskew_net_$index]
        set buffer [$block findInst [get_full_name $buffer]]
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        set chosen ""
        set fallback ""
        foreach cell $delay_cells {
            $buffer swapMaster [$db findMaster $cell]
            estimate_parasitics -placement
            set times [arrivals $names slow]
            set slew [tcl::mathfunc::max {*}[lmap name $names { get_property [get_pins $name] slew_max }]]
            if {$slew > $slew_limit || [most $times] > $late_bound} {
                continue
            }
            if {[least $times] >= $early_bound} {
                set chosen $cell
                break
            }
            if {$fallback eq "" || [least $times] > [lindex $fallback 1]} {
                set fallback [list $cell [least $times]]
            }
        }
        if {$chosen eq "" && $fallback ne ""} {
            set chosen [lindex $fallback 0]
        }

        # Take the buffer out again where no cell serves
        if {$chosen eq ""} {
            set inner [[$buffer findITerm Y] getNet]
            foreach name $names {
                set iterm [sta::sta_to_db_pin [get_pins $name]]
                $iterm disconnect
                $iterm connect $net
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $inner
            estimate_parasitics -placement
            puts [format "skew: %s, %d registers from %.1f ps, no cell serves" $net_name [llength $names] $start]
            continue
        }
        $buffer swapMaster [$db findMaster $chosen]
        estimate_parasitics -placement
        set times [arrivals $names slow]
        lappend added [list [$buffer getName] $chosen [llength $names]]
        puts [format "skew: %s, %d registers from %.1f ps behind %s, now %.1f to %.1f ps" $net_name [llength $names] \
            $start $chosen [least $times] [most $times]]
    }
}

# Legalize the new and resized cells
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# Report the arrivals before and after
set after [arrivals $registers slow]
set after_fast [arrivals $registers fast]
set area 0.0
foreach entry $added {
    set area [expr {$area + [cell_area [lindex $entry 1]]}]
}
set resized_area 0.0
dict for {name change} $resized {
    set resized_area [expr {$resized_area + [cell_area [lindex $change 1]] - [cell_area [lindex $change 0]]}]
}
file mkdir $::env(BUILD_DIR)/reports
set report [open $::env(BUILD_DIR)/reports/6_skew.txt w]
puts $report [format "window_ps %.1f %.1f" $early_bound $late_bound]
foreach {label times} [list before_ss $before before_ff $before_fast after_ss $after after_ff $after_fast] {
    puts $report [format "%s min %.1f mean %.1f max %.1f skew %.1f" $label [least $times] [mean $times] [most $times] \
        [expr {[most $times] - [least $times]}]]
}
puts $report "delay_cells [llength $added]"
puts $report [format "delay_cell_area_um2 %.3f" $area]
foreach entry $added {
    puts $report "delay_cell $entry"
}
puts $report "resized_cells [dict size $resized]"
puts $report [format "resized_area_um2 %.3f" $resized_area]
dict for {name change} $resized {
    puts $report "resized $name $change"
}
close $report
puts [string trim [read [set channel [open $::env(BUILD_DIR)/reports/6_skew.txt]]]]
close $channel

# Write each register's arrival before and after at SS
set report [open $::env(BUILD_DIR)/reports/6_skew_arrivals.txt w]
foreach name $registers {
    set leaf [driver_of [[sta::sta_to_db_pin [get_pins $name]] getNet]]
    puts $report [format "%s %.1f %.1f %s" $name [dict get $before $name] [dict get $after $name] [$leaf getName]]
}
close $report

report_worst_slack -max
report_worst_slack -min
report_design_area

write_stage 6_skew
