# Released paths of a functional ECO

# Worst setup slack at SS of the paths from a register to the registers that the ECO leaves
# alone. Paths into the excluded cells (the changed registers and the new logic) do not count.
proc released_slack {cell_name excluded corner} {
    set cell [sta::find_instance $cell_name]
    if {$cell eq "" || $cell eq "NULL"} {
        error "eco: no cell $cell_name in the timing graph"
    }
    foreach path_end [find_timing_paths -from $cell -path_delay max -corner $corner \
            -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_property $path_end endpoint]
        if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} end_inst]} {
            return [get_property $path_end slack]
        }
        if {![dict exists $excluded [$end_inst getName]]} {
            return [get_property $path_end slack]
        }
    }
    return ""
}

# Strongest buffered copy of a released net
# Follows buffers and inverters of the released design for three levels, and returns the net
# of the strongest one at BUFx4 or INVx4 and above, whether it is inverted, and its drive.
proc buffered_copy {net new_cells} {
    set best {}
    set best_drive 3
    set queue [list [list $net 0 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] current inverted depth
        set queue [lrange $queue 1 end]
        if {$depth >= 3} {
            continue
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || [dict exists $new_cells [$inst getName]]
                    || ![regexp {^(INV|BUF)x([0-9]+)} [[$inst getMaster] getName] -> kind drive]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            set parity [expr {$inverted ^ ($kind eq "INV")}]
            if {$drive > $best_drive} {
                set best [list $output $parity $drive]
                set best_drive $drive
            }
            lappend queue [list $output $parity [expr {$depth + 1}]]
        }
    }
    return $best
}
