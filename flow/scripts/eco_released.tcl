# Released paths of a functional ECO

# Registers of the database by their name without the synthesis suffix
proc register_index {block} {
    set registers {}
    foreach inst [$block getInsts] {
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
            set name [string map {\\ {}} [$inst getName]]
            regsub {\$_[A-Z0-9_]+_$} $name {} name
            dict set registers $name $inst
        }
    }
    return $registers
}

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

