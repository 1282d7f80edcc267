# Compositor slice scan flops

source flow/scripts/libraries.tcl
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/pdn.odb
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_enable [$block findNet scan_en]

# Replace every flop but the synchronizer's with SDFHx1
# scan_replace crashes on ASAP7 and swapMaster refuses a master with more pins, so each flop
# is recreated under its own name with its D, CLK and QN nets.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![regexp {^(DFF|DHL|DLL|SDF)} $master]} {
        continue
    }
    if {[string match *sync_stage* $name]} {
        lappend kept $name
        continue
    }
    if {![regexp {^DFFHQNx[123]_} $master]} {
        puts "ERROR: $name is a $master, which has no scan twin"
        exit 1
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops replaced by SDFHx1, kept [llength $kept]: $kept"

# Put every clock gate's test enable on scan_en
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne $scan_enable} {
        puts "scan: [$inst getName] SE moved to scan_en"
        $pin disconnect
        $pin connect $scan_enable
    }
    incr gates
}
puts "scan: $gates clock gates with SE on scan_en"

global_connect
write_db $flow_dir/scan.odb
