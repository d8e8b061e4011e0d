# Clock tree report of a routed layout at one corner

set flow_corners [list $::env(CORNER)]
source flow/common.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set corner $::env(CORNER)
puts "clock_report: $::env(STAGE_INPUT) at $corner"

# Rising clock arrival at a pin, midway between early and late
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return ""
    }
    return [list $clock [expr {($early + $late) / 2.0}]]
}

proc summary {values} {
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $sorted {
        set total [expr {$total + $value}]
    }
    return [list [lindex $sorted 0] [expr {$total / max(1, [llength $sorted])}] [lindex $sorted end] \
        [lindex $sorted [expr {[llength $sorted] / 2}]]]
}

# Measure the register latencies of each clock
set latency [dict create]
set register_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_property $pin instance]
    set master [get_property $cell ref_name]
    if {[string match fake* $master] || [string match ICG* $master]} {
        continue
    }
    set found [arrival $pin]
    if {$found eq ""} {
        continue
    }
    lassign $found clock time
    dict set latency [get_full_name $pin] $time
    dict lappend by_clock $clock $time
    lappend register_pins $pin
}
set report [open $::env(REPORT) w]
puts $report "corner $corner"
foreach clock [dict keys $by_clock] {
    lassign [summary [dict get $by_clock $clock]] least mean most
    puts $report [format "%s_registers %d" $clock [llength [dict get $by_clock $clock]]]
    puts $report [format "%s_insertion_min_ps %.1f" $clock $least]
    puts $report [format "%s_insertion_mean_ps %.1f" $clock $mean]
    puts $report [format "%s_insertion_max_ps %.1f" $clock $most]
    puts $report [format "%s_skew_ps %.1f" $clock [expr {$most - $least}]]
    set means($clock) $mean
}

# Measure the port registers against the mean arrival of their clock
set port_offsets {}
set inputs [get_ports {req_* upd_* rdr_* reg_req reg_write reg_addr* reg_wdata* scan_in*}]
set outputs [get_ports {req_ready rsp_* upd_ready reg_ack reg_rdata* scan_out*}]
set port_pins {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[string first / [get_full_name $pin]] >= 0} {
        lappend port_pins [get_pins -of_objects [get_property $pin instance] -filter "is_clock == 1"]
    }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[string first / [get_full_name $pin]] >= 0} {
        lappend port_pins $pin
    }
}
set worst_port ""
set worst_offset 0.0
foreach pin [lsort -unique [lmap pin [concat {*}$port_pins] { get_full_name $pin }]] {
    if {![dict exists $latency $pin]} {
        continue
    }
    set found [arrival [get_pins $pin]]
    set offset [expr {[lindex $found 1] - $means([lindex $found 0])}]
    lappend port_offsets [expr {abs($offset)}]
    if {abs($offset) > abs($worst_offset)} {
        set worst_offset $offset
        set worst_port $pin
    }
}
puts $report [format "port_registers %d" [llength $port_offsets]]
puts $report [format "port_register_offset_max_ps %.1f" [lindex [summary $port_offsets] 2]]
puts $report [format "port_register_worst %s %.1f" $worst_port $worst_offset]

# Measure the macro clock pins against the earliest register that feeds each
set leads {}
set macro_slews {}
foreach cell [get_cells -filter "ref_name =~ fake*"] {
    foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
        set name [get_property $clock_pin name]
        set patterns [dict get {rclk {ren_in raddr_in*} wclk {wen_in waddr_in* wdata_in* wmask_in*} clk {*}} $name]
        set data {}
        foreach pattern $patterns {
            foreach pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"] {
                if {[string match $pattern [get_property $pin name]]} {
                    lappend data $pin
                }
            }
        }
        set feeders {}
        foreach start [get_fanin -to $data -startpoints_only -flat] {
            if {[dict exists $latency [get_full_name $start]]} {
                lappend feeders [dict get $latency [get_full_name $start]]
            }
        }
        set found [arrival $clock_pin]
        if {$found ne "" && [llength $feeders]} {
            lappend leads [expr {[lindex [summary $feeders] 0] - [lindex $found 1]}]
        }
        lappend macro_slews [get_property $clock_pin slew_max]
    }
}
lassign [summary $leads] least mean most median
puts $report [format "macro_clock_pins %d" [llength $leads]]
puts $report [format "macro_lead_min_ps %.1f" $least]
puts $report [format "macro_lead_median_ps %.1f" $median]
puts $report [format "macro_lead_max_ps %.1f" $most]
puts $report [format "macro_clock_slew_max_ps %.1f" [lindex [summary $macro_slews] 2]]

# Measure the slew at every register clock pin
set slews [lmap pin $register_pins { get_property $pin slew_max }]
puts $report [format "register_clock_slew_max_ps %.1f" [lindex [summary $slews] 2]]
close $report
puts [string trim [read [set channel [open $::env(REPORT)]]]]
close $channel
