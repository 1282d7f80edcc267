# Cell count and threshold voltage share

source flow/scripts/libraries.tcl
set design $::env(COUNT_INPUT)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    source flow/scripts/lefs.tcl
    read_verilog $design
    link_design comp_slice
}

# Count standard cells by threshold voltage
set count 0
set area 0.0
set flops 0
array set by_vt {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt
    incr by_vt($vt)
    if {[regexp {^(DFF|SDF)} $name]} {
        incr flops
    }
}

set slvt_share [expr {100.0 * $by_vt(SL) / $count}]
puts [format "cells %d, area %.1f um2, flops %d" $count $area $flops]
puts [format "LVT %d, RVT %d, SLVT %d (%.1f%% of cells)" $by_vt(L) $by_vt(R) $by_vt(SL) $slvt_share]

# Hold SLVT to its cap
if {$slvt_share > 35.0} {
    puts "FAIL: SLVT share is over 35%"
    exit 1
}
puts "PASS: SLVT share within 35%"
