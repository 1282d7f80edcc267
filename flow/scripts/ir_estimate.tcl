# Static IR drop estimate

set database $::env(IR_DB)
set power_table $::env(IR_POWER)
set macro_power $::env(IR_MACROS)
set output $::env(IR_OUTPUT)
if {$macro_power ni {liberty assumed added}} {
    error "IR_MACROS is $macro_power, not liberty, assumed or added"
}
file mkdir $output
puts "ir: database $database, instance power from $power_table, macros at $macro_power power"

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the platform's wire and via resistances
set rc_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set stream [open $rc_file]
set rc_text [read $stream]
close $stream
set per_um {}
foreach {line kind layer value} [regexp -all -inline -line {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $rc_text] {
    dict set per_um $layer $value
}
if {[dict size $per_um] == 0} {
    error "no layer resistance in $rc_file"
}

# Set sheet and cut resistances
# The platform gives M8, M9 and V9 no figure, so each takes the one of its own type below it
# (M7 and V8), as the sign-off IR check does. The solver stops on a layer without resistance.
set last_sheet {}
set last_cut {}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    set type [$layer getType]
    if {$type eq "ROUTING"} {
        if {[dict exists $per_um $name]} {
            set width [expr {[$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
            set last_sheet [expr {[dict get $per_um $name] * 1000.0 * $width}]
        }
        if {$last_sheet ne {}} {
            $layer setResistance $last_sheet
            puts [format "ir: %-4s %.3f ohm/sq" $name $last_sheet]
        }
    } elseif {$type eq "CUT"} {
        if {[dict exists $per_um $name]} {
            set last_cut [expr {[dict get $per_um $name] * 1000.0}]
        }
        if {$last_cut ne {}} {
            $layer setResistance $last_cut
            puts [format "ir: %-4s %.2f ohm per cut" $name $last_cut]
        }
    }
}

# Read the macro power that the drop limit assumes
set limits_file signoff/comp_slice.limits.toml
set stream [open $limits_file]
set limits_text [read $stream]
close $stream
set assumed_mw {}
foreach {line macro value} [regexp -all -inline -line {^macro_mw\.(\S+)\s*=\s*(\S+)} $limits_text] {
    dict set assumed_mw $macro $value
}
if {$macro_power ne "liberty" && [dict size $assumed_mw] == 0} {
    error "no macro_mw in $limits_file"
}

# Read the power of every instance on the workload
set stream [open $power_table]
set header [split [gets $stream] \t]
set name_column [lsearch -exact $header instance]
set total_column [lsearch -exact $header total_w]
if {$name_column < 0 || $total_column < 0} {
    error "$power_table has no instance or total_w column"
}
set table_watts {}
while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    dict set table_watts [lindex $fields $name_column] [lindex $fields $total_column]
}
close $stream
puts "ir: [dict size $table_watts] instances in $power_table"

# Load each instance with its power
# The table's names have no escapes, while the database keeps them.
set supply 0.7
set matched 0
set cell_watts 0.0
set macro_watts 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $table_watts $name]} {
        continue
    }
    incr matched
    set watts [dict get $table_watts $name]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        if {$macro_power ne "liberty"} {
            if {![dict exists $assumed_mw $master]} {
                error "no macro_mw for $master in $limits_file"
            }
            set assumed [expr {[dict get $assumed_mw $master] / 1000.0}]
            set watts [expr {$macro_power eq "added" ? $watts + $assumed : $assumed}]
        }
        set macro_watts [expr {$macro_watts + $watts}]
        puts [format "ir: %s (%s) %.3f mW, %.3f mA" $name $master [expr {$watts * 1e3}] [expr {$watts / $supply * 1e3}]]
    } else {
        set cell_watts [expr {$cell_watts + $watts}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
if {$matched != [dict size $table_watts]} {
    error "only $matched of the [dict size $table_watts] instances in $power_table are in $database"
}
if {$macro_watts == 0.0} {
    error "no macro power was set"
}
set total_watts [expr {$cell_watts + $macro_watts}]
puts [format "ir: standard cells %.3f mW, %.3f mA" [expr {$cell_watts * 1e3}] [expr {$cell_watts / $supply * 1e3}]]
puts [format "ir: macros %.3f mW, block %.3f mW, %.3f mA at %.2f V" [expr {$macro_watts * 1e3}] \
    [expr {$total_watts * 1e3}] [expr {$total_watts / $supply * 1e3}] $supply]

# Solve each supply net from its M9 pins
set summary [open $output/drop_$macro_power.txt w]
puts $summary [format "# macros at %s power, block %.3f mW at %.2f V" $macro_power [expr {$total_watts * 1e3}] $supply]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach {net rail_volts} [list VDD $supply VSS 0.0] {
    set voltage_file $output/${macro_power}_$net.voltage.csv
    file delete $voltage_file
    puts "ir: solving $net"
    analyze_power_grid -net $net -voltage_file $voltage_file

    # Find the worst pin in the voltage file
    set stream [open $voltage_file]
    gets $stream
    set worst_drop -1.0
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        set drop [expr {abs($rail_volts - $volts)}]
        if {$drop > $worst_drop} {
            set worst_drop $drop
            set worst [list [string map {\\ {}} $inst] $x $y]
        }
    }
    close $stream
    if {$worst_drop < 0.0} {
        error "no pin voltage in $voltage_file"
    }
    set line [format "%s worst drop %.2f mV, %.3f%% of %.2f V, at %s (%s, %s)" $net [expr {$worst_drop * 1e3}] \
        [expr {100.0 * $worst_drop / $supply}] $supply {*}$worst]
    puts "ir: $line"
    puts $summary $line
}
close $summary
puts "ir: wrote $output/drop_$macro_power.txt"
