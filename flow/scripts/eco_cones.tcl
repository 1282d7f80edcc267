# Functional ECO cones

# The patched RTL's netlist is read alone, and the fan-in cone of each changed register is
# written down to register outputs, macro outputs and input ports. Registers keep their names
# through synthesis, so the cone's leaves can be found again in the released database.
source flow/scripts/libraries.tcl
source flow/scripts/lefs.tcl
set netlist $::env(ECO_NETLIST)
set output $::env(ECO_OUTPUT)
read_verilog $netlist
link_design comp_slice
interp recursionlimit {} 200000
set block [ord::get_db_block]
puts "eco_cones: read $netlist, [llength [$block getInsts]] cells"

# Classify the cells
proc register_name {name} {
    set name [string map {\\ {}} $name]
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    return $name
}

proc is_sequential {master} {
    return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]
}

proc is_input {iterm} {
    return [expr {[$iterm getIoType] eq "INPUT"}]
}

# Find the data inputs of the changed registers
# The registers are those whose next state the RTL patch changes, listed with the patch. The
# sign-off's equivalence check of the patched database against this netlist proves the list:
# a register left out keeps its old logic and fails there.
set patterns {}
set stream [open $::env(ECO_REGISTERS)]
foreach line [split [read $stream] \n] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line ne ""} {
        lappend patterns $line
    }
}
close $stream
set endpoints {}
set matched {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_sequential $master]} {
        continue
    }
    set name [register_name [$inst getName]]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            dict incr matched $pattern
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[is_input $iterm] && [$iterm getNet] ne "NULL" && $pin ni {CLK clk SI SE}} {
                    dict set endpoints "$name:$pin" [list $iterm [$iterm getNet]]
                }
            }
            break
        }
    }
}
foreach pattern $patterns {
    if {![dict exists $matched $pattern]} {
        puts "ERROR: eco_cones: register pattern $pattern matches no register of $netlist"
        exit 1
    }
}
set changed [dict keys $endpoints]
puts "eco_cones: [llength $changed] register inputs of [llength $patterns] patterns"

# Name each register clone after the register it copies
# Synthesis can duplicate a register without a name (the patched RTL's stack pointer has three
# such copies); a copy shares its original's data and clock nets, so it stands for it.
set originals {}
foreach inst [$block getInsts] {
    if {[is_sequential [$inst getMaster]] && ![regexp {^_[0-9]+_$} [$inst getName]] && [$inst findITerm D] ne "NULL"} {
        set data [[$inst findITerm D] getNet]
        set clock [[$inst findITerm CLK] getNet]
        dict set originals [list $data $clock [[$inst getMaster] getName]] $inst
    }
}
proc named_register {inst} {
    global originals
    if {![regexp {^_[0-9]+_$} [$inst getName]]} {
        return [register_name [$inst getName]]
    }
    set key [list [[$inst findITerm D] getNet] [[$inst findITerm CLK] getNet] [[$inst getMaster] getName]]
    if {![dict exists $originals $key]} {
        puts "ERROR: eco_cones: register [$inst getName] has no name and no named twin"
        exit 1
    }
    set original [dict get $originals $key]
    puts "eco_cones: [$inst getName] stands for [register_name [$original getName]]"
    return [register_name [$original getName]]
}

# Collect the gates of the changed cones
# A net is named by its leaf (register, port, macro or tie-free constant) or by a number.
array set leaf {}
array set gates {}
proc walk {net} {
    global leaf gates
    if {[info exists leaf($net)]} {
        return
    }
    set driver ""
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $iterm
        }
    }
    if {$port ne ""} {
        set leaf($net) [list port $port]
        return
    }
    if {$driver eq ""} {
        puts "ERROR: eco_cones: net [$net getName] has no driver"
        exit 1
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set leaf($net) [list macro [$inst getName] [[$driver getMTerm] getName]]
        return
    }
    if {[is_sequential $master]} {
        set leaf($net) [list register [named_register $inst] [[$driver getMTerm] getName]]
        return
    }
    set leaf($net) [list gate]
    set gates($inst) 1
    foreach iterm [$inst getITerms] {
        if {[is_input $iterm] && [$iterm getNet] ne "NULL"} {
            walk [$iterm getNet]
        }
    }
}
foreach name $changed {
    walk [lindex [dict get $endpoints $name] 1]
}

# Number the cone's own nets
set net_ids {}
proc net_ref {net} {
    global leaf net_ids
    if {[lindex $leaf($net) 0] ne "gate"} {
        return $leaf($net)
    }
    if {![dict exists $net_ids $net]} {
        dict set net_ids $net [dict size $net_ids]
    }
    return [list net [dict get $net_ids $net]]
}

# Write the patch: cells with their connections, then the register pins to move
set stream [open $output w]
puts $stream "# Functional ECO patch from $netlist, written by flow/scripts/eco_cones.tcl"
puts $stream "# endpoints changed: [llength $changed], cells: [array size gates]"
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [array names gates]] {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![info exists leaf($net)]} {
            # Output nets that feed only unchanged logic are still numbered
            set leaf($net) [list gate]
        }
        lappend pins [[$iterm getMTerm] getName] [net_ref $net]
    }
    puts $stream [list cell [$inst getName] [[$inst getMaster] getName] $pins]
    incr count
}
foreach name $changed {
    set register [string range $name 0 [expr {[string last : $name] - 1}]]
    set pin [string range $name [expr {[string last : $name] + 1}] end]
    set net [lindex [dict get $endpoints $name] 1]
    puts $stream [list endpoint $register $pin [net_ref $net]]
}
close $stream
puts "eco_cones: wrote $output with $count cells and [llength $changed] endpoints"
