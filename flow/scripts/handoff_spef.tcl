# Hand-off parasitics

set database $::env(HANDOFF_DB)
set output $::env(HANDOFF_OUTPUT)
read_db $database
set block [ord::get_db_block]

# Check that every signal net with a load is routed
set routed 0
set open {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        incr routed
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open [$net getName]
    }
}
if {[llength $open]} {
    error "[llength $open] signal nets are not routed in $database (first: [lrange $open 0 4])"
}
puts "handoff: $routed routed signal nets"

# Extract with the platform's rules
# ASAP7 has one set of rules, so the same parasitics serve SS and FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $output

# Clear the date
# write_spef stamps the time of writing, and a view must have the same bytes when it is built again.
exec sed -i {1,20s/^\*DATE ".*"$/*DATE ""/} $output

# Report the parasitics
set stream [open $output]
set nets 0
set dates {}
while {[gets $stream line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        incr nets
    } elseif {[string match {\*DATE *} $line]} {
        lappend dates $line
    }
}
close $stream
if {$dates ne [list {*DATE ""}]} {
    error "$output has the date lines {$dates}, where one empty date was expected"
}
if {$nets < $routed} {
    error "$output holds $nets nets of the $routed routed ones"
}
puts [format "handoff: wrote %s (%d bytes), %d nets" $output [file size $output] $nets]
