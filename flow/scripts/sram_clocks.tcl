# SRAM clock buffers

# Give each SRAM clock pin a clock buffer of its own
# After CTS each SRAM clock pin hangs on the nearest ungated leaf, and the wire down to the pin
# slowed the clock edges of that leaf's flops past the 60 ps limit at TT. A buffer beside the pin,
# fed from the net that feeds the leaf's buffer, keeps the SRAM on the same tree level without
# loading the leaf.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set leaf [$pin getNet]
    if {[llength [$leaf getITerms]] <= 2} {
        continue
    }
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set name [string map {. _ [ _ ] _} [$inst getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_sram_$name]
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    $pin disconnect
    $pin connect $net
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    lassign [$pin getAvgXY] found x y
    $buffer setLocation [expr {$x - 2000}] $y
    $buffer setPlacementStatus PLACED
    puts "sram clocks: [$inst getName] on [$buffer getName], fed from [$parent getName]"
}
