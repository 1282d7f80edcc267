# Datapath synthesis for ASAP7 at SS

yosys -import

set top $::env(TOP)
set lib_dir $::env(LIB_DIR)
set out_dir $::env(OUT_DIR)
set script_dir [file dirname [info script]]
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Read the cells and the design
read_liberty -lib $seq_lib
read_verilog $::env(RTL_DIR)/comp_mul.v
if {$top eq "comp_lane"} {
    read_verilog $::env(RTL_DIR)/comp_lane.v
    chparam -set TOP_WAIT $::env(TOP_WAIT) comp_lane
} else {
    read_verilog $script_dir/mul_scan_register.v
    read_verilog $script_dir/$top.v
}
hierarchy -check -top $top

# Synthesize without the adder map, so ABC sees the full and half adders as logic
synth -top $top -flatten

# Map the lane registers to the scan flop that replaces them in the block
if {$top eq "comp_lane"} {
    dfflibmap -liberty $seq_lib -dont_use DFFHQNx2* -dont_use DFFHQNx3* -dont_use DFFHQx* -dont_use DFFLQ*
    chtype -map DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}

# Map for delay onto the flow's primary threshold voltage
set liberty_args {}
foreach kind {AO INVBUF OA SIMPLE} {
    lappend liberty_args -liberty [glob $lib_dir/asap7sc7p5t_${kind}_LVT_SS_*.lib]
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args \
    -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge

# Report and write the netlist
tee -o $out_dir/$top.stat.txt stat
write_verilog -noattr $out_dir/$top.v
