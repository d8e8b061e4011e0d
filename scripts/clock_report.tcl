# Clock tree report at one corner

set flow_corners [list $::env(CORNER)]
source flow/common.tcl
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set corner $::env(CORNER)

# Read the extracted wires, or estimate them from the placement
# A placed stage has no extraction, so the tree stage is judged on the estimate that the
# tree builder used.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set wires extracted
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    estimate_parasitics -placement
    set wires placement
}
puts "clock_report: $::env(STAGE_INPUT) at $corner on $wires wires"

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
    dict lappend pins_by_clock $clock $pin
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

# Clock cells that drive a net, from the clock pin down
# Each net's chain is kept, since most registers share all but their leaf.
set chains [dict create]
proc chain_of {net} {
    if {[dict exists $::chains [$net getName]]} {
        return [dict get $::chains [$net getName]]
    }
    set result {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set cell [$iterm getInst]
        foreach input [$cell getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                set result [concat [chain_of [$input getNet]] [list $cell]]
            }
        }
    }
    dict set ::chains [$net getName] $result
    return $result
}

# Count the clock cells and levels of each register's path
set clock_cells [dict create]
foreach clock [dict keys $by_clock] {
    set levels {}
    set gated 0
    foreach pin [dict get $pins_by_clock $clock] {
        set chain [chain_of [[sta::sta_to_db_pin $pin] getNet]]
        lappend levels [llength $chain]
        foreach cell $chain {
            dict set clock_cells [$cell getName] [[$cell getMaster] getName]
        }
        if {[lsearch -glob [lmap cell $chain { [$cell getMaster] getName }] ICG*] >= 0} {
            incr gated
        }
    }
    lassign [summary $levels] least mean most
    puts $report [format "%s_levels %d to %d" $clock $least $most]
    puts $report [format "%s_registers_behind_gates %d" $clock $gated]
}
puts $report [format "clock_cells %d" [dict size $clock_cells]]
puts $report [format "clock_cells_slvt %d" [llength [lsearch -all -glob [dict values $clock_cells] *_SL]]]

# Break down the latest clk register's clock path, cell by cell
set latest ""
foreach pin [dict get $pins_by_clock clk] {
    if {$latest eq "" || [dict get $latency [get_full_name $pin]] > [dict get $latency [get_full_name $latest]]} {
        set latest $pin
    }
}
set previous 0.0
foreach cell [chain_of [[sta::sta_to_db_pin $latest] getNet]] {
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
            set time [lindex [arrival [sta::db_to_sta_pin $iterm]] 1]
        }
    }
    puts $report [format "latest_path %s %s %.1f +%.1f" [$cell getName] [[$cell getMaster] getName] $time \
        [expr {$time - $previous}]]
    set previous $time
}
set time [dict get $latency [get_full_name $latest]]
puts $report [format "latest_path %s register %.1f +%.1f" [get_full_name $latest] $time [expr {$time - $previous}]]
close $report
puts [string trim [read [set channel [open $::env(REPORT)]]]]
close $channel
