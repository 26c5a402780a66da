# hold slack lost from the placement estimate to the routed extraction at the fast corner, per endpoint group
set work $::env(MARGIN_WORK)

# one timing session: a database, its parasitics and the func-mode constraints, with every hold endpoint
# written out as pin, group and slack
if {[info exists ::env(MARGIN_SESSION)]} {
    foreach lib $::env(MARGIN_LIBS) {
        read_liberty $lib
    }
    read_db $::env(MARGIN_ODB)
    if {$::env(MARGIN_SPEF) eq ""} {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
    } else {
        read_spef $::env(MARGIN_SPEF)
        # A SPEF of another database leaves drivers without parasitics, and they would pass for fast wires.
        # Drivers of unloaded nets (the tree's dummy loads, spare macro outputs, unused ports) have none anyway.
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set annotation [sta::redirect_string_end]
        if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
            || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
            puts -nonewline $annotation
            puts "FAIL: parasitic annotation of $::env(MARGIN_SPEF)"
            exit 1
        }
        set loaded 0
        foreach name [lrange [split [string trim $annotation] \n] 1 $listed] {
            set name [string trim $name]
            set pin [get_pins -quiet $name]
            set net [expr {[llength $pin] ? [$pin net] : [get_nets -quiet $name]}]
            if {$net ne "NULL" && [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
                puts "without parasitics: $name"
                incr loaded
            }
        }
        puts "drivers without parasitics: $listed, of which loaded: $loaded"
        if {$loaded} {
            puts "FAIL: loaded nets without parasitics from $::env(MARGIN_SPEF)"
            exit 1
        }
    }
    set ::SIGNOFF_MODE func
    set ::clock_tree_built 1
    source $::env(MARGIN_SDC)

    set holds 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            incr holds
        }
    }
    puts "hold cells: $holds"

    set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
        -slack_max 1e30]
    set table [open $work/$::env(MARGIN_SESSION).tsv w]
    foreach end $ends {
        set pin [get_property $end endpoint]
        set group functional
        if {![$pin is_top_level_port] && [get_property $pin lib_pin_name] eq "SCD"
            && [string match sg13g2_sdf* [get_property [$pin instance] ref_name]]} {
            set group scan
        }
        puts $table [format "%s\t%s\t%.4f" [get_full_name $pin] $group [get_property $end slack]]
    }
    close $table
    puts "hold endpoints: [llength $ends]"
    exit 0
}

proc session {name odb spef} {
    global work
    file delete -force $work/$name.tsv
    if {[catch {exec env MARGIN_SESSION=$name MARGIN_ODB=$odb MARGIN_SPEF=$spef [info nameofexecutable] \
            -no_init -no_splash -threads [ord::thread_count] -exit [info script] > $work/$name.log 2>@1}]} {
        puts "FAIL: $name session, see $work/$name.log"
        exit 1
    }
    set slacks {}
    set file [open $work/$name.tsv]
    while {[gets $file line] >= 0} {
        lassign [split $line \t] pin group slack
        if {$group ni {scan functional} || ![string is double -strict $slack]} {
            puts "FAIL: $name: cannot read '$line'"
            exit 1
        }
        # an endpoint of two path groups keeps its worse slack
        if {![dict exists $slacks $pin] || $slack < [lindex [dict get $slacks $pin] 1]} {
            dict set slacks $pin [list $group $slack]
        }
    }
    close $file
    if {![dict size $slacks]} {
        puts "FAIL: $name has no hold endpoints"
        exit 1
    }
    return $slacks
}

proc quantile {sorted fraction} {
    set rank [expr {int(ceil($fraction * [llength $sorted])) - 1}]
    return [lindex $sorted [expr {max($rank, 0)}]]
}

file mkdir $work
set placed [session placed $::env(MARGIN_PLACED_ODB) ""]
set routed_estimate [session routed_estimate $::env(MARGIN_ROUTED_ODB) ""]
set routed [session routed_extracted $::env(MARGIN_ROUTED_ODB) $::env(MARGIN_ROUTED_SPEF)]
set bands [expr {[info exists ::env(MARGIN_BANDS)] ? $::env(MARGIN_BANDS) : {0.20 0.30}}]

# Loss is the estimated slack less the extracted slack, so a positive loss is margin taken by routing. Besides
# every endpoint, the losses are given for endpoints whose estimate lies under each band limit: these are the
# ones that the repair works on, while endpoints with a nanosecond of slack lose the most in absolute terms.
set status 0
puts [format "%-26s %-10s %-9s %9s %8s %8s %8s %8s %10s %9s" comparison group estimate endpoints "max ns" \
    "p99 ns" "p95 ns" "mean ns" "min slack" "margin ps"]
foreach {title before} [list "placed cts to routed base" $placed "routed base, estimate" $routed_estimate] {
    set pins [lsort [dict keys $before]]
    if {$pins ne [lsort [dict keys $routed]]} {
        set only_before [llength [lmap pin $pins {expr {[dict exists $routed $pin] ? [continue] : $pin}}]]
        set only_after [llength [lmap pin [dict keys $routed] {expr {[dict exists $before $pin] ? [continue] : $pin}}]]
        puts "FAIL: $title: endpoint sets differ ($only_before only estimated, $only_after only extracted)"
        set status 1
        continue
    }
    foreach group {scan functional} {
        foreach band [list all {*}$bands] {
            set losses {}
            set worst ""
            foreach pin $pins {
                lassign [dict get $before $pin] estimate_group slack
                lassign [dict get $routed $pin] routed_group routed_slack
                if {$estimate_group ne $routed_group} {
                    puts "FAIL: $title: $pin is $estimate_group estimated and $routed_group extracted"
                    exit 1
                }
                if {$estimate_group ne $group || ($band ne "all" && $slack >= $band)} continue
                lappend losses [expr {$slack - $routed_slack}]
                if {$worst eq "" || $routed_slack < $worst} {
                    set worst $routed_slack
                }
            }
            if {![llength $losses]} {
                puts "FAIL: $title: no $group endpoints[expr {$band eq "all" ? "" : " with an estimate under $band ns"}]"
                set status 1
                continue
            }
            set sorted [lsort -real $losses]
            set largest [lindex $sorted end]
            set mean [expr {[tcl::mathop::+ {*}$losses] / [llength $losses]}]
            puts [format "%-26s %-10s %-9s %9d %8.3f %8.3f %8.3f %8.3f %10.3f %9d" $title $group \
                [expr {$band eq "all" ? "all" : "< $band"}] [llength $losses] $largest [quantile $sorted 0.99] \
                [quantile $sorted 0.95] $mean $worst [expr {int(ceil($largest * 100.0 - 1e-6)) * 10}]]
        }
    }
}
exit $status
