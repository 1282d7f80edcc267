# Datapath timing at SS

set top $::env(TOP)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the three threshold voltages
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lib [glob $::env(LIB_DIR)/*.lib] {
    read_liberty $lib
}
read_verilog $::env(OUT_DIR)/$top.v
link_design $top
source $platform/setRC.tcl

# Constrain as the lane stages, with skew added to the uncertainty
create_clock -name clk -period 841.7 [get_ports clk]
set_clock_uncertainty 55 [get_clocks clk]
set_timing_derate -late 1.05

# Name a flop by the net on its D pin, since synthesis drops the register names
proc flop_input {pin} {
    set data [get_pins -of_objects [$pin instance] -filter "lib_pin_name == D"]
    return [get_full_name [get_nets -of_objects $data]]
}

# Report the worst path into each register group and the share of SLVT cells
proc report_paths {label} {
    set groups {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
        set path [$path_end path]
        set launch [$path start_path]
        set end_net [flop_input [$path pin]]
        set group [regsub {\[[0-9]+\]$} $end_net ""]
        if {[lsearch -exact $groups $group] >= 0 || [llength $groups] >= 4} {
            continue
        }
        lappend groups $group
        set arrival [expr {1e12 * [$path arrival]}]
        set clock_to_q [expr {1e12 * [$launch arrival]}]
        puts [format "DATAPATH_TIMING %s %s: %s to %s, clock to Q %.1f ps, logic %.1f ps, slack %.1f ps" \
            $::env(TOP) $label [flop_input [$launch pin]] $end_net \
            $clock_to_q [expr {$arrival - $clock_to_q}] [expr {1e12 * [$path_end slack]}]]
    }
    set total [llength [get_cells *]]
    set slvt [llength [get_cells -filter "ref_name =~ *_SL" *]]
    puts [format "DATAPATH_TIMING %s %s: SLVT %d of %d cells (%.1f%%)" \
        $::env(TOP) $label $slvt $total [expr {100.0 * $slvt / $total}]]
}

# Keep the flops LVT, as in the block
set_dont_touch [get_cells -filter "ref_name =~ SDFH*" *]

# Report the mapping as synthesized
report_checks -path_delay max -format full -digits 1
report_paths "as mapped"

# Swap threshold voltages, size and buffer until the paths have the margin or run out of moves
repair_timing -setup -setup_margin $::env(MARGIN)
report_checks -path_delay max -format full -digits 1
report_paths "after repair"
report_design_area
