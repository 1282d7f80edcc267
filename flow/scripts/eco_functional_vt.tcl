# Compositor slice functional ECO, threshold voltage swaps

source flow/settings.tcl
source flow/scripts/corners.tcl
source flow/scripts/constraints.tcl
set flow_dir $::env(FLOW_DIR)
set output $flow_dir/eco.odb

# List the cells of the released database, which stay as they are
set released [odb::dbDatabase_create]
odb::read_db $released $::env(ECO_START)
set released_names {}
foreach inst [[[$released getChip] getBlock] getInsts] {
    dict set released_names [$inst getName] 1
}
odb::dbDatabase_destroy $released

read_db $flow_dir/eco_filled.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/eco_filled.spef
}
set ::clock_tree_built 1
read_constraints func

# Swap the ECO's own cells on failing setup paths to SLVT
# A swap between threshold voltages keeps the cell's footprint and pins, so no wire moves. Each
# pass swaps every new LVT or RVT cell on the failing paths and times again.
set swapped {}
for {set pass 1} {$pass <= 5} {incr pass} {
    set worst [sta::worst_slack -max -corner slow]
    puts [format "eco_vt: pass %d, worst setup %.1f ps at SS" $pass $worst]
    if {$worst >= 0} {
        break
    }
    # Collect the cells from the paths' report first, since a swap invalidates the paths
    tee -variable report [list report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
        -slack_max 0 -format full]
    set candidates {}
    foreach {line name} [regexp -all -inline -line {^.* [v^] (\S+)/\S+ \(\S+\)$} $report] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            dict set candidates [$inst getName] $inst
        }
    }
    set count 0
    dict for {name inst} $candidates {
        set master [[$inst getMaster] getName]
        if {[dict exists $released_names $name] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
            continue
        }
        set faster [[ord::get_db] findMaster ${stem}SL]
        if {$faster eq "NULL"} {
            continue
        }
        $inst swapMaster $faster
        dict set swapped $name "$master ${stem}SL"
        incr count
    }
    puts "eco_vt: pass $pass swapped $count cells"
    if {$count == 0} {
        break
    }
}
dict for {name change} $swapped {
    puts "eco_vt: $name [lindex $change 0] -> [lindex $change 1]"
}
set setup_slack [sta::worst_slack -max -corner slow]
unset_case_analysis [get_ports scan_en]
set hold_slow [sta::worst_slack -min -corner slow]
set hold_fast [sta::worst_slack -min -corner fast]
tee -variable checks [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
set violations [regexp -all {\(VIOLATED\)} $checks]
puts [format "eco_vt: %d cells swapped; setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF, %d slew, capacitance or fanout violations" \
    [dict size $swapped] $setup_slack $hold_slow $hold_fast $violations]

# Stop on a target that the ECO still misses
if {$setup_slack < 0 || $hold_slow < $eco_hold_target || $hold_fast < $eco_hold_target || $violations > 0} {
    puts "ERROR: the ECO misses the targets (setup 0 ps at SS, hold $eco_hold_target ps at SS and FF, no violation)"
    exit 1
}
write_db $output
puts "eco_vt: wrote $output"
