# Slice register containment

source flow/settings.tcl
source flow/scripts/slice_rule.tcl
set database build/flow/placed.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
puts "check_slices: reading $database"
read_db $database
set block [ord::get_db_block]
set boxes [slice_boxes $block]
puts "check_slices: [dict size $boxes] regions for lanes [slice_lanes $block]"

# Check every lane register against its region
set checked 0
set outside 0
set unnamed 0
array set per_lane {}
foreach inst [$block getInsts] {
    set key [slice_key [$inst getName] [[$inst getMaster] getName]]
    if {$key eq ""} {
        continue
    }
    if {$key eq "unnamed"} {
        puts "FAIL: [$inst getName] is a lane register outside the naming rule"
        incr unnamed
        continue
    }
    lassign [dict get $boxes $key] west south east north
    set box [$inst getBBox]
    incr checked
    regexp {^(?:slice|lane)_([0-9]+)} $key -> lane
    incr per_lane($lane)
    if {![$inst isPlaced] || [$box xMin] < $west || [$box yMin] < $south || [$box xMax] > $east || [$box yMax] > $north} {
        set unit [$block getDbUnitsPerMicron]
        puts [format "FAIL: %s at (%.3f, %.3f) lies outside %s" [$inst getName] \
            [expr {double([$box xMin]) / $unit}] [expr {double([$box yMin]) / $unit}] $key]
        incr outside
    }
}
foreach lane [lsort -integer [array names per_lane]] {
    puts "check_slices: lane $lane has $per_lane($lane) slice registers"
}

# Report the verdict
if {$checked == 0} {
    puts "FAIL: no slice register found"
    exit 1
}
if {$outside || $unnamed} {
    puts "FAIL: $outside of $checked slice registers outside their regions, $unnamed outside the naming rule"
    exit 1
}
puts "PASS: all $checked slice registers inside their regions"
