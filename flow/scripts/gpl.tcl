# Compositor slice global placement

source flow/settings.tcl
source flow/scripts/libraries.tcl
source flow/scripts/constraints.tcl
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/slices.odb
read_constraints func
source $platform/setRC.tcl

# Place the cells around the fixed slice registers
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the chains by location
source flow/scripts/stitch.tcl
global_connect
write_db $flow_dir/gpl.odb

# Check every endpoint for a constraint
tee -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops}
if {[regexp {Warning|WARNING|[0-9]+ (unclocked|unconstrained)} $messages]} {
    puts "ERROR: check_setup found unconstrained or unclocked logic"
    exit 1
}

# Check the macros: placed, R0, inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed] || [$inst getOrient] ne "R0"} {
        puts "ERROR: [$inst getName] is [$inst getPlacementStatus] in [$inst getOrient]"
        exit 1
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "ERROR: [$inst getName] lies outside the core"
        exit 1
    }
    foreach other $macros {
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            puts "ERROR: [$inst getName] overlaps [$other getName]"
            exit 1
        }
    }
    lappend macros $inst
}
puts "gpl: [llength $macros] macros placed in R0 inside the core, none overlapping"

# Check that every supply pin is connected
set open 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            incr open
        }
    }
}
if {$open} {
    puts "ERROR: $open supply pins are unconnected"
    exit 1
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
puts "gpl: every supply pin connected, both grids whole"

# Report timing with placement parasitics and an ideal clock
estimate_parasitics -placement
report_worst_slack -max
report_tns
