# Hand-off session at one corner

source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set corner $::env(HANDOFF_CORNER)
set tag [string toupper $corner]
if {$tag ni {SS FF}} {
    error "HANDOFF_CORNER is '$corner', not ss or ff"
}

# Read this corner's standard cells, then the SRAMs' single typical view
# Only one corner is loaded, because with several the fast view takes the slow clock-to-output.
foreach vt {L R SL} {
    foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${issue}.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

set database $::env(HANDOFF_DB)
puts "handoff: $tag views from $database"
read_db $database
set block [ord::get_db_block]

# Annotate the extracted parasitics
# The placement estimate serves only trial views from a database that is not routed yet.
set parasitics $::env(HANDOFF_PARASITICS)
if {$parasitics eq "spef"} {
    read_spef $::env(HANDOFF_SPEF)

    # Check that every driver with a load is annotated
    tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
            $annotation -> count listed partial]} {
        error "report_parasitic_annotation gave no counts"
    }
    set missing {}
    foreach driver [split [string trim $listed] \n] {
        set driver [string trim $driver]
        set slash [string last / $driver]
        if {$slash < 0} {
            set net [[$block findBTerm $driver] getNet]
        } else {
            set net [[[$block findInst [string range $driver 0 [expr {$slash - 1}]]] \
                findITerm [string range $driver [expr {$slash + 1}] end]] getNet]
        }
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend missing $driver
        }
    }
    if {[llength $missing] || $partial > 0} {
        error "[llength $missing] loaded drivers unannotated and $partial partly annotated in $::env(HANDOFF_SPEF) (first: [lrange $missing 0 4])"
    }
    puts "handoff: every loaded driver annotated, $count unannotated drivers have no load"
} elseif {$parasitics eq "placement"} {
    puts "handoff: WARNING parasitics estimated from placement, so these views are trial views"
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
} else {
    error "HANDOFF_PARASITICS is '$parasitics', not spef or placement"
}

# Read a mode's constraints with the tree built
# Stop on any warning, and on a database whose clock port still drives registers.
proc read_mode_constraints {sdc} {
    set ::clock_tree_built 1
    tee -variable messages [list read_sdc $sdc]
    set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $messages]
    if {[llength $warnings]} {
        error "$sdc gave [llength $warnings] warnings"
    }
    set registers {}
    foreach pin [all_registers -clock_pins] {
        dict set registers [get_full_name $pin] 1
    }
    set direct 0
    foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
        if {[dict exists $registers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
            incr direct
        }
    }
    if {$direct} {
        error "the clk port drives $direct register clock pins directly, so the database has no clock tree"
    }
    if {![array exists ::clock_arrival::chosen] || ![llength [array names ::clock_arrival::chosen]]} {
        error "$sdc resolved no reference pin for the port budgets"
    }
    set reference [lindex [split [lindex [array names ::clock_arrival::chosen] 0] ,] 1]
    puts [format "handoff: %s read with the tree built, mean clock arrival %.1f ps, budgets against %s" \
        [file tail $sdc] [mean_clock_arrival clk] $reference]
}
