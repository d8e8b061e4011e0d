# Routed layout check

set platform $::env(PLATFORM_DIR)
set passed 0
set failed 0

proc item {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "check: PASS $name: $detail"
    } else {
        incr failed
        puts "check: FAIL $name: $detail"
    }
}

# Read the views, the layout and the constraints of one mode
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $::env(VT_FLAVORS) {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib*]] 0]
    }
}
foreach macro [list $::env(FLOOR_TABLE_MACRO) $::env(FLOOR_CKPT_MACRO)] {
    read_lef $platform/lef/$macro.lef
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
puts "check: reading $::env(CHECK_DEF) with $::env(CHECK_SDC)"

# Find every object query of the constraints that matches nothing
set channel [open $::env(CHECK_SDC)]
set text [read $channel]
close $channel
set empty {}
set queries 0
foreach {match kind patterns} [regexp -all -inline {\[get_(ports|pins|cells|nets|clocks|lib_cells)\s+(\{[^\}]*\}|[^\s\[\]]+(?:\[[^\]]*\])?)\]} $text] {
    foreach pattern [string trim $patterns "{}"] {
        incr queries
        if {![llength [get_$kind -quiet $pattern]]} {
            lappend empty "get_$kind $pattern"
        }
    }
}
item "constraints match" [expr {$queries > 0 && ![llength $empty]}] \
    "$queries object patterns, [llength $empty] match nothing [lrange $empty 0 2]"

# Find the unconstrained endpoints
# The timer lists an endpoint that only a set_max_delay bounds, such as a reset
# synchronizer's first stage, so an endpoint with a finite slack counts as constrained.
# It also passes no edge through a clock gate whose test enable is held at 1, as in
# shift, so registers behind such a gate, and ports fed only by them, are counted apart.
proc unclocked {pin} {
    set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
    if {![llength $clock_pins]} {
        return 0
    }
    with_output_to_variable text [list report_arrival [lindex $clock_pins 0]]
    return [expr {![regexp {\^\) r [-0-9.]+:} $text]}]
}

# A mode may judge only some endpoints: the shift mode's case analysis turns off every
# functional data check, and only the scan paths are timed there.
set judged [expr {[info exists ::env(CHECK_ENDPOINTS)] ? $::env(CHECK_ENDPOINTS) : "*"}]
with_output_to_variable listing {check_setup -unconstrained_endpoints -verbose}
set unconstrained {}
set behind_gates 0
set not_judged 0
foreach line [split $listing "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
        continue
    }
    if {![llength [lmap pattern $judged { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
        incr not_judged
        continue
    }
    set object [lindex [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}] 0]
    if {[llength $object] && abs([get_property $object slack_max]) < 1e20} {
        continue
    }
    if {[llength $object] && [string first / $name] >= 0 && [unclocked $object]} {
        incr behind_gates
        continue
    }
    if {[llength $object]} {
        set starts [get_fanin -to $object -startpoints_only -flat]
        set timed 0
        foreach start $starts {
            if {[string first / [get_full_name $start]] < 0 || ![unclocked $start]} {
                incr timed
            }
        }
        if {[llength $starts] && !$timed} {
            incr behind_gates
            continue
        }
    }
    lappend unconstrained $name
}
item "constrained endpoints" [expr {![llength $unconstrained]}] \
    "[llength $unconstrained] unconstrained endpoints, $behind_gates more behind clock gates held open,\
    $not_judged not judged in this mode [lrange $unconstrained 0 2]"

# Hold the macros to the die, the grid and each other
set die [$block getDieArea]
set notch {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set px [$point getX]
    set py [$point getY]
    if {$px > [$die xMin] && $px < [$die xMax] && $py > [$die yMin] && $py < [$die yMax]} {
        set notch [list $px $py [$die xMax] [$die yMax]]
    }
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend illegal "[$inst getName] off the grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
        lappend illegal "[$inst getName] [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend illegal "[$inst getName] [$inst getOrient]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend illegal "[$inst getName] outside the die"
    }
    if {[llength $notch]} {
        lassign $notch nx0 ny0 nx1 ny1
        if {min([$box xMax], $nx1) > max([$box xMin], $nx0) && min([$box yMax], $ny1) > max([$box yMin], $ny0)} {
            lappend illegal "[$inst getName] in the notch"
        }
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
            lappend illegal "[$first getName] overlaps [$second getName]"
        }
    }
}
item "legal macros" [expr {[llength $macros] > 0 && ![llength $illegal]}] \
    "[llength $macros] macros, [llength $illegal] faults [lrange $illegal 0 2]"

# Find the supply pins that are not on a supply net
set loose {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ne "POWER" && $kind ne "GROUND"} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
item "connected supplies" [expr {$supply_pins > 0 && ![llength $loose]}] \
    "$supply_pins supply pins, [llength $loose] not on a supply net [lrange $loose 0 2]"

# Find the signal nets with two or more pins and no wire
set unrouted {}
set signal_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
item "routed nets" [expr {$signal_nets > 0 && ![llength $unrouted]}] \
    "$signal_nets nets with two or more pins, [llength $unrouted] without wires [lrange $unrouted 0 2]"

puts "check_routed: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
