# Worst paths of a routed layout at one corner

set flow_corners [list $::env(CORNER)]
source flow/common.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Describe one path: slack, ends, cell count and its slowest cell
proc describe {path} {
    set points [get_property $path points]
    set cells 0
    set slowest 0.0
    set slowest_pin ""
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
            incr cells
            set delay [expr {$arrival - $previous}]
            if {$delay > $slowest} {
                set slowest $delay
                set slowest_pin [get_full_name $pin]
            }
        }
        set previous $arrival
    }
    return [format "%8.1f  %-60s %-60s %3d  %6.1f %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        $cells $slowest $slowest_pin]
}

# List the worst ends of each kind
set report [open $::env(REPORT) w]
puts $report "# $::env(STAGE_INPUT), mode [file rootname [file tail $::env(SDC_MODE)]], corner $::env(CORNER)"
puts $report "# slack_ps  startpoint  endpoint  cells  slowest_cell_ps  slowest_cell_output"
foreach {kind count} [list max $::env(SETUP_COUNT) min $::env(HOLD_COUNT)] {
    puts $report "[expr {$kind eq "max" ? "setup" : "hold"}]"
    foreach path [find_timing_paths -path_delay $kind -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        puts $report [describe $path]
    }
}
close $report
puts [string trim [read [set channel [open $::env(REPORT)]]]]
close $channel
