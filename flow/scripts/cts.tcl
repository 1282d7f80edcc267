# Compositor slice clock tree

source flow/settings.tcl
source flow/scripts/corners.tcl
source flow/scripts/constraints.tcl
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/placed.odb
read_constraints func
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net
# The tree builder would put the six macros on a tree of their own, clocked well ahead of the
# flops. They are hung on the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach pin [$clock_net getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} {
        lappend macro_clocks $pin
        $pin disconnect
    }
}
puts "cts: [llength $macro_clocks] SRAM clock pins taken off [$clock_net getName]"

# Estimate clock wires as on M5
# The platform's clock estimate is 51 ohm/um, while the tree is routed on M5 and above.
set_wire_rc -clock -layer $clock_wire_layer

# Build the tree
# The builder's own spacing rules are turned off, so that the trunk's rule below is the only one.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -apply_ndr none

# Find the clock gate ahead of a clock net, or clk for the ungated tree
proc clock_root {net} {
    set driver [$net getFirstOutput]
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set upstream [$input getNet]
        if {[$upstream getBTerms] ne "" && [[lindex [$upstream getBTerms] 0] getName] eq "clk"} {
            return clk
        }
        set driver [$upstream getFirstOutput]
    }
    return ""
}

# Sort the tree's nets into leaves, which drive flops and no tree buffer, and branches that drive flops too
proc is_flop {master} {
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}
set leaves {}
set branch_flops {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    set flops {}
    set buffers 0
    foreach sink [$net getITerms] {
        set master [[$sink getInst] getMaster]
        if {[$sink isInputSignal] && [is_flop $master]} {
            lappend flops $sink
        } elseif {[$sink isInputSignal] && ([string match clkbuf* [[$sink getInst] getName]] || [string match ICG* [$master getName]])} {
            incr buffers
        }
    }
    if {[llength $flops] && $buffers == 0} {
        lappend leaves $net
    } elseif {[llength $flops]} {
        lappend branch_flops {*}$flops
    }
}
puts "cts: [llength $leaves] leaf nets, [llength $branch_flops] flops on branch nets"

# Find the nearest leaf net under the same gate
proc nearest_leaf {leaves root x y} {
    set best ""
    set best_distance 1e12
    foreach net $leaves {
        if {[clock_root $net] ne $root} {
            continue
        }
        lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Move each flop left on a branch net to the nearest leaf net under the same gate
# The builder can leave a flop on a branch net among the leaf buffers, tens of microns from the
# branch's driver, where its clock slew ran past the 60 ps limit at TT. On a leaf it also gets
# the leaves' insertion delay.
foreach pin $branch_flops {
    set root [clock_root [$pin getNet]]
    lassign [$pin getAvgXY] found x y
    lassign [nearest_leaf $leaves $root $x $y] leaf distance
    if {$leaf eq ""} {
        puts "ERROR: cts: no leaf net under $root for [[$pin getInst] getName]"
        exit 1
    }
    set branch [[$pin getNet] getName]
    $pin disconnect
    $pin connect $leaf
    puts "cts: [[$pin getInst] getName] clock moved from $branch to [$leaf getName], driver [format %.1f [expr {$distance / 1000.0}]] um away"
}

# Hang each SRAM clock pin on the nearest ungated leaf net
foreach pin $macro_clocks {
    lassign [$pin getAvgXY] found x y
    lassign [nearest_leaf $leaves clk $x $y] leaf distance
    $pin connect $leaf
    puts "cts: [[$pin getInst] getName] clock on [$leaf getName], driver [format %.1f [expr {$distance / 1000.0}]] um away"
}

# Give each SRAM clock pin a buffer of its own
source flow/scripts/sram_clocks.tcl

# Route the trunk with double spacing
# Every clock net above the leaves (clk, the H-tree's branches and the nets into the clock
# gates) gets twice the M4 to M7 spacing, which keeps coupling off the long wires. The leaf nets
# keep the default rule, because they are short and there are hundreds of them.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getName] ne "clk"} {
        continue
    }
    set leaf 0
    foreach sink [$net getITerms] {
        set master [[$sink getInst] getMaster]
        if {[$sink isInputSignal] && ([$master isBlock] || [string match SDF* [$master getName]])} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "cts: $trunk_nets trunk nets with the clock_trunk rule"

# Legalize the clock buffers
detailed_placement
check_placement -verbose
global_connect
write_db $flow_dir/cts.odb

# Report the tree at SS and FF
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
