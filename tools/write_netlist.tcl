# Netlist of a layout

set layout $::env(LAYOUT)
set netlist $::env(NETLIST)
read_db $layout

# Leave out the cells without logic, which the equivalence check and the simulator do not know
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
            lappend physical_cells $name
        }
    }
}

file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical_cells $netlist
puts "netlist: wrote $netlist from $layout, without [llength $physical_cells] physical cells"
