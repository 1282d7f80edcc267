# Compositor slice floorplan

source flow/settings.tcl
source flow/scripts/libraries.tcl
source flow/scripts/lefs.tcl
source flow/scripts/slice_rule.tcl
set flow_dir $::env(FLOW_DIR)

# Read the synthesized netlist
read_verilog $flow_dir/synth.v
link_design comp_slice
set block [ord::get_db_block]

# Sum the standard cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: std cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size a 2:1 die whose core holds the cells at the starting utilization
# The core is the die less the margin m on each side, so (aH - 2m)(H - 2m) is the core area
# for a die of aspect a and height H. The core height is then rounded to whole rows.
set row_height 0.27
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set a $die_aspect
set m $core_margin
set b [expr {2.0 * $m * ($a + 1.0)}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $a * (4.0 * $m * $m - $core_target))) / (2.0 * $a)}]
set sized_rows [expr {round(($die_height - 2.0 * $m) / $row_height)}]

# Keep the frozen outline
set core_rows $frozen_core_rows
puts "floorplan: $sized_rows rows at the starting utilization, $core_rows rows in the frozen outline"
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $m}]
set die_width [expr {$die_aspect * $die_height}]
set core_width [expr {$die_width - 2.0 * $m}]
set core_llx $m
set core_lly $m
set core_urx [expr {$m + $core_width}]
set core_ury [expr {$m + $core_height}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
    $die_width $die_height $core_width $core_height $core_rows]
puts [format "floorplan: utilization %.1f%%" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Keep the synthesized area for the floorplan check
odb::dbDoubleProperty_create $block synth_cell_area $cell_area

# Find the banks by master, and their context and parity by the bank port's name (u_color_c1_p0)
set clip_banks {}
set color_banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![regexp {_p([01])[._]} $name -> parity]} {
        continue
    }
    if {$master eq "fakeram7_256x32"} {
        lappend clip_banks [list $parity $name]
    } elseif {$master eq "fakeram_256x128" && [regexp {_c([01])_} $name -> context]} {
        lappend color_banks [list $context $parity $name]
    }
}
set clip_banks [lsort -index 0 $clip_banks]
set color_banks [lsort -index 0 [lsort -index 1 $color_banks]]
if {[llength $clip_banks] != 2 || [llength $color_banks] != 4} {
    puts "ERROR: expected 2 clip banks and 4 color banks, found $clip_banks $color_banks"
    exit 1
}

# Place the bank row flush with the south edge of the core
# From west to east: the clip column (parity 0 below parity 1), then the color banks of context 0
# and context 1, parity 0 before parity 1, each after a channel on its west side.
set site_width 0.054
set clip_width 8.36
set color_width 16.72
set row_width [expr {5 * $macro_channel + $clip_width + 4 * $color_width}]
set x [expr {$core_urx - $drain_width - $row_width}]
set x [expr {$site_width * floor($x / $site_width)}]
set lane_region_urx $x
odb::dbDoubleProperty_create $block lane_region_urx $lane_region_urx

set x [expr {$x + $macro_channel}]
set y $core_lly
foreach bank $clip_banks {
    place_macro -macro_name [lindex $bank 1] -location [list $x $y] -orientation R0
    set y [expr {$y + 42.0 + $clip_stack_gap}]
}
set x [expr {$x + $clip_width}]
foreach bank $color_banks {
    set x [expr {$x + $macro_channel}]
    place_macro -macro_name [lindex $bank 2] -location [list $x $core_lly] -orientation R0
    set x [expr {$x + $color_width}]
}
puts [format "floorplan: lane region up to x = %.3f, bank row ends at x = %.3f" $lane_region_urx $x]

# Cut the rows under the banks and insert taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $row_halo \
    -halo_width_y $row_halo

# Keep global placement out of the channels
# Soft blockages leave the channels to the bank ports, the selects and the hold buffers that
# legalization and repair put there later, and keep the channel mouths open for routing.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set llx [expr {[$box xMin] / 1000.0 - $macro_channel}]
    set lly [expr {[$box yMin] / 1000.0}]
    set urx [expr {[$box xMin] / 1000.0}]
    set ury [expr {[$box yMax] / 1000.0}]
    create_blockage -region [list $llx $lly $urx $ury] -soft
}

# Place the pins
# West edge from south to north: the pixels by lane, each with its coverage above its color,
# then the pixel handshake, clock, reset, scan enable, commands and scan inputs. East edge from
# south to north: tile data, index and flags, and the scan outputs. Pins are spread evenly over
# their span and snapped to the M4 tracks. An empty name leaves its place free.
proc place_edge_pins {names edge low high} {
    global die_width pin_layer
    set pitch 0.048
    set step [expr {($high - $low) / [llength $names]}]
    set x [expr {$edge eq "west" ? 0.0 : $die_width}]
    set y [expr {$low + $step / 2.0}]
    foreach name $names {
        set track [expr {0.012 + $pitch * round(($y - 0.012) / $pitch)}]
        if {$name ne ""} {
            place_pin -pin_name $name -layer $pin_layer -location [list $x $track] \
                -pin_size {0.084 0.024} -force_to_die_boundary
        }
        set y [expr {$y + $step}]
    }
    puts [format "floorplan: %d pins on the %s edge from %.2f to %.2f um, one in %.1f M4 tracks" \
        [llength $names] $edge $low $high [expr {$step / $pitch}]]
}

# Size the slices to fill the lane region below the top rows, 32 slices a lane
set lanes [llength [slice_lanes $block]]
set slice_rows [expr {($core_rows - $top_rows) / (32 * $lanes)}]
odb::dbIntProperty_create $block slice_rows $slice_rows
puts "floorplan: $lanes lanes, slices of $slice_rows rows"

# Give each lane a band of the west edge beside the bank row, south to north
# Lane l takes pixels l, l + lanes and so on, so its pixels' pins sit together in its band. The
# commands feed the control strip above the row and take the edge above the banks' top.
set bank_top 0
foreach bank $color_banks {
    set bank_top [expr {max($bank_top, [[[$block findInst [lindex $bank 2]] getBBox] yMax] / 1000.0)}]
}
set band_height [expr {($bank_top - $core_lly) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set names {}
    for {set pixel $lane} {$pixel < 4} {incr pixel $lanes} {
        for {set bit 0} {$bit < 32} {incr bit} {
            lappend names "pix_data\[[expr {32 * $pixel + $bit}]\]"
        }
        for {set bit 0} {$bit < 8} {incr bit} {
            lappend names "pix_data\[[expr {128 + 8 * $pixel + $bit}]\]"
        }
    }
    set low [expr {$core_lly + $lane * $band_height}]
    place_edge_pins $names west $low [expr {$low + $band_height}]
}

# Leave a free track on each side of clk, because its net is routed with double spacing
set names {pix_valid pix_ready {} clk {} rst_n scan_en cmd_valid cmd_ready}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "cmd_data\[$bit\]"
}
for {set bit 0} {$bit < 24} {incr bit} {
    lappend names "scan_in\[$bit\]"
}
place_edge_pins $names west $bank_top $core_ury

set names {}
for {set bit 0} {$bit < 128} {incr bit} {
    lappend names "tile_data\[$bit\]"
}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend names "tile_index\[$bit\]"
}
lappend names tile_valid tile_ready tile_status tile_last
for {set bit 0} {$bit < 24} {incr bit} {
    lappend names "scan_out\[$bit\]"
}
place_edge_pins $names east $core_lly $core_ury

write_db $flow_dir/floorplan.odb
