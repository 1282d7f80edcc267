# Clock insertion delay at every sink

source flow/settings.tcl
source flow/scripts/libraries.tcl
source flow/scripts/constraints.tcl
set database $::env(CHECK_DB)
set limit_ps 350.0
read_db $database

# Read extracted parasitics when given, else estimate them from placement
set ::clock_tree_built 1
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    read_constraints func
    set source "extracted parasitics $::env(CHECK_SPEF)"
} else {
    read_constraints func
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set source "placement estimates"
}
puts "insertion: $database with $source"

# Collect the clock pins of flops, clock gates and SRAMs
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
        set kind flop
        set pin CLK
    } elseif {[string match ICG* $master]} {
        set kind gate
        set pin CLK
    } elseif {[[$inst getMaster] isBlock]} {
        set kind sram
        set pin clk
    } else {
        continue
    }
    lappend sinks [list $kind [$inst getName]/$pin]
}

# Read the latest rising arrival at SS at each
proc latest_rise {pin} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}
sta::worst_slack_cmd max
set worst 0.0
set worst_pin ""
set missing 0
set over 0
array set kind_worst {flop 0.0 gate 0.0 sram 0.0}
array set kind_best {flop 1e9 gate 1e9 sram 1e9}
array set kind_count {flop 0 gate 0 sram 0}
foreach sink $sinks {
    lassign $sink kind name
    set arrival [latest_rise [get_pins $name]]
    if {$arrival eq ""} {
        puts "insertion: ERROR no clock arrival at $name"
        incr missing
        continue
    }
    incr kind_count($kind)
    set kind_worst($kind) [expr {max($kind_worst($kind), $arrival)}]
    set kind_best($kind) [expr {min($kind_best($kind), $arrival)}]
    if {$arrival > $worst} {
        set worst $arrival
        set worst_pin $name
    }
    if {$arrival > $limit_ps} {
        incr over
    }
}
foreach kind {flop gate sram} {
    puts [format "insertion: %-5s %5d sinks, %6.1f to %6.1f ps" $kind $kind_count($kind) $kind_best($kind) $kind_worst($kind)]
}
puts [format "insertion: latest %.1f ps at %s, limit %.0f ps" $worst $worst_pin $limit_ps]
if {$missing || $over || ![llength $sinks]} {
    puts "FAIL: $over sinks over $limit_ps ps, $missing without an arrival"
    exit 1
}
puts "PASS: every one of [llength $sinks] clock sinks within $limit_ps ps at SS"
