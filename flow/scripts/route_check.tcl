# Route violation check

# Count the violations in a router report, and write the database only when there are none
# The database also keeps markers of earlier reports, so only the report of this route counts.
proc write_clean_route {stage report output} {
    if {![file exists $report]} {
        puts "ERROR: $stage: the router wrote no violation report $report; $output is not written"
        exit 1
    }
    set stream [open $report]
    set lines [split [read $stream] \n]
    close $stream
    set count 0
    set number 0
    foreach line $lines {
        incr number
        if {[regexp {^violation type: \S} $line]} {
            incr count
        } elseif {![regexp {^\s*$|^\s+srcs: |^\s+bbox = \(.*\) on Layer \S+$} $line]} {
            puts "ERROR: $stage: line $number of $report is not part of a violation: $line"
            exit 1
        }
    }
    puts "$stage: $count routing violations left in [file tail $report]"
    if {$count > 0} {
        puts "ERROR: $stage: the route leaves $count violations; $output is not written"
        exit 1
    }
    write_db $output
}
