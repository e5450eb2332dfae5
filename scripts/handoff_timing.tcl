# ---------------------------------------------------------------------------
# handoff_timing.tcl: hand-off timing reports of one scope, mode and corner
# ---------------------------------------------------------------------------
# sta -no_init -exit scripts/handoff_timing.tcl with SCOPE (part, top or
# flat), MODE (func or shift), CORNER (SS, TT or FF), PART_OUT and TOP_OUT
# (the sign-off runs' folders), PART_VIEWS (the partition's Liberty views,
# for the top alone), OUT_DIR and PATH_COUNT in the environment. Exits 1 on
# a missing input, an unlinked cell or a constraint that is not read. Slack
# misses are reported, not fatal.
source flow/libraries.tcl

set scope       $::env(SCOPE)
set mode        $::env(MODE)
set corner      $::env(CORNER)
set part_out    $::env(PART_OUT)
set top_out     $::env(TOP_OUT)
set out_dir     $::env(OUT_DIR)/$scope
set path_count  [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 10}]
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
set session     ${mode}_$corner
set report      $out_dir/$session.rpt
set rows        $out_dir/$session.tsv

proc fail {message} {
    puts "handoff_timing: FAIL, $message"
    exit 1
}

proc need {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "no $path"
    }
    return $path
}

# Warnings and errors that a step printed, read back from its log
proc complaints {log} {
    set found {}
    set channel [open $log]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(Warning|Error)} $line] && ![regexp {^Warning 1212:} $line]} {
            lappend found $line
        }
    }
    close $channel
    return $found
}

# ---------------------------------------------------------------------------
# Inputs by scope
# ---------------------------------------------------------------------------
if {$scope ni {part top flat} || $mode ni {func shift} || $corner ni {SS TT FF}} {
    fail "unknown scope, mode or corner '$scope $mode $corner'"
}
set libraries $cell_libs($corner)
set min_libraries {}
switch $scope {
    part {
        set design    cdeq_part
        set netlists  [list $part_out/layout/final.v]
        set spefs     [list {} $part_out/parasitics/$corner.spef]
        set libraries [concat $libraries [macro_views $partition_macros lib]]
    }
    top {
        set design    cdeq_top
        set netlists  [list $top_out/layout/final.v]
        set spefs     [list {} $top_out/parasitics/$corner.spef]
        # The partition's late view gives setup and its early view hold.
        set views     [expr {[info exists ::env(PART_VIEWS)] ? $::env(PART_VIEWS) : "build/part"}]
        set libraries [concat $libraries [macro_views $top_macros lib] [list $views/cdeq_part_${corner}_late.lib]]
        set min_libraries [list $views/cdeq_part_${corner}_early.lib]
    }
    flat {
        set design    cdeq_top
        set netlists  [list $part_out/layout/final.v $top_out/layout/final.v]
        set spefs     [list {} $top_out/parasitics/$corner.spef]
        foreach copy {u_part0 u_part1 u_part2 u_part3} {
            lappend spefs $copy $part_out/parasitics/$corner.spef
        }
        set libraries [concat $libraries [macro_views [concat $partition_macros $top_macros] lib]]
    }
}
set level [expr {$scope eq "part" ? "part" : "top"}]
set sdc_files [list $constraints/cdeq_$level.$mode.sdc $constraints/cdeq_$level.ports.sdc]

# Every input is looked for before the long reads start.
foreach path [concat $libraries $min_libraries $netlists $sdc_files] {
    need $path
}
foreach {copy path} $spefs {
    need $path
}
file mkdir $out_dir

# ---------------------------------------------------------------------------
# Views and netlists
# ---------------------------------------------------------------------------
foreach library $libraries {
    read_liberty $library
}
foreach library $min_libraries {
    read_liberty -min $library
}

log_begin $out_dir/$session.link.log
foreach netlist $netlists {
    read_verilog $netlist
}
set errors {}
if {[catch {link_design $design} message]} {
    lappend errors $message
}
log_end
set errors [concat $errors [complaints $out_dir/$session.link.log]]
if {[llength $errors] > 0} {
    fail "$design not linked: [join $errors {; }]"
}

# ---------------------------------------------------------------------------
# Parasitics, one extraction for each partition copy
# ---------------------------------------------------------------------------
log_begin $out_dir/$session.spef.log
set errors {}
foreach {copy path} $spefs {
    set scope_option [expr {$copy eq "" ? {} : [list -path $copy]}]
    if {[catch {read_spef {*}$scope_option $path} message]} {
        lappend errors "$path: $message"
    }
}
log_end
set errors [concat $errors [complaints $out_dir/$session.spef.log]]
if {[llength $errors] > 0} {
    fail "parasitics not read: [join $errors {; }]"
}

# ---------------------------------------------------------------------------
# Constraints, with the tree built
# ---------------------------------------------------------------------------
# A name that matches nothing is only a warning in sta, so every warning
# while the constraints are read fails the session.
set ::clock_tree_built 1
log_begin $out_dir/$session.sdc.log
set errors {}
foreach path $sdc_files {
    if {[catch {read_sdc $path} message]} {
        lappend errors "$path: $message"
    }
}
log_end
set errors [concat $errors [complaints $out_dir/$session.sdc.log]]
if {[llength $errors] > 0} {
    fail "constraints not read: [join $errors {; }]"
}
if {[llength [all_clocks]] == 0} {
    fail "no clock defined by $sdc_files"
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
# Setup is reported at SS only, hold at every corner.
set checks [expr {$corner eq "SS" ? {max min} : {min}}]
set check_name(max) setup
set check_name(min) hold

set channel [open $report w]
puts $channel "Colac-CDEQ hand-off timing: $scope, mode $mode, corner $corner"
puts $channel "Netlists:    [join $netlists {, }]"
puts $channel "Parasitics:  [join [lmap {copy path} $spefs {expr {$copy eq "" ? $path : "$path ($copy)"}}] {, }]"
puts $channel "Constraints: [join $sdc_files {, }]"
puts $channel "Times in ps."
close $channel

set table [open $rows w]
set misses 0
foreach check $checks {
    sta::worst_slack_cmd $check
    set summary {}
    foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} {
            continue
        }
        # A search frees the path ends of the one before, so each is read at once.
        set worst [find_timing_paths -path_delay $check -path_group [list $group] -group_path_count 1]
        if {[llength $worst] == 0} {
            continue
        }
        set wns [expr {[[lindex $worst 0] slack] * 1e12}]
        set failing [find_timing_paths -path_delay $check -path_group [list $group] \
                         -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach path_end $failing {
            set tns [expr {$tns + [$path_end slack] * 1e12}]
        }
        lappend summary [list $group $wns $tns [llength $failing]]
        puts $table [join [list $scope $mode $corner $check_name($check) $group \
                               [format %.1f $wns] [format %.1f $tns] [llength $failing]] \t]
        if {$wns < 0} {
            incr misses
        }
        puts [format "handoff_timing: %s %s %s %s %-14s WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" \
                  $scope $mode $corner $check_name($check) $group $wns $tns [llength $failing]]
    }

    # At the top and flat, the worst path through the partitions' outputs
    # is given as a group of its own (part_outputs), so that the top alone,
    # which reads them from the partition's views, compares with flat
    # timing on the same paths.
    if {$scope in {top flat}} {
        set outputs [get_pins -of_objects [get_cells u_part*] -filter "direction == output"]
        if {[llength $outputs] == 0} {
            fail "no partition output pins"
        }
        set worst [find_timing_paths -path_delay $check -through $outputs -group_path_count 1 -endpoint_path_count 1]
        if {[llength $worst] == 0} {
            fail "no $check_name($check) path through the partition outputs"
        }
        set wns [expr {[[lindex $worst 0] slack] * 1e12}]
        set failing [find_timing_paths -path_delay $check -through $outputs \
                         -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach path_end $failing {
            set tns [expr {$tns + [$path_end slack] * 1e12}]
        }
        lappend summary [list part_outputs $wns $tns [llength $failing]]
        puts $table [join [list $scope $mode $corner $check_name($check) part_outputs \
                               [format %.1f $wns] [format %.1f $tns] [llength $failing]] \t]
        puts [format "handoff_timing: %s %s %s %s %-14s WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" \
                  $scope $mode $corner $check_name($check) part_outputs $wns $tns [llength $failing]]
    }

    set channel [open $report a]
    puts $channel "\n[string repeat = 78]\n$check_name($check) ($check), $mode, $corner\n[string repeat = 78]"
    puts $channel [format "%-16s %10s %12s %10s" group "WNS" "TNS" "failing"]
    foreach entry $summary {
        lassign $entry group wns tns count
        puts $channel [format "%-16s %10.1f %12.1f %10d" $group $wns $tns $count]
    }
    close $channel

    sta::redirect_file_append_begin $report
    puts "\nWorst $path_count endpoints of each group"
    report_checks -path_delay $check -group_path_count $path_count -endpoint_path_count 1 -format end -digits 1
    puts "\nWorst $path_count paths of each group"
    report_checks -path_delay $check -group_path_count $path_count -endpoint_path_count 1 \
        -format full_clock -fields {slew cap fanout input_pins} -digits 1
    sta::redirect_file_end
}
close $table

# ---------------------------------------------------------------------------
# Insertion delay
# ---------------------------------------------------------------------------
# Earliest and latest clock arrival of each clock over every register clock
# pin and every memory clock pin that it reaches (the partitions' own
# registers and memories only in the part and flat scopes).
set memory_pins {}
foreach cell [get_cells -hierarchical *] {
    if {[string match fake* [get_property $cell ref_name]]} {
        foreach name {clk rclk wclk} {
            set pin [get_pins -quiet [get_full_name $cell]/$name]
            if {[llength $pin] > 0} {
                lappend memory_pins $pin
            }
        }
    }
}
set insertion [open $out_dir/$session.insertion.tsv w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [concat [all_registers -clock $clock -clock_pins] $memory_pins]
    set early 1e9
    set late -1e9
    set count 0
    foreach pin $pins {
        set clocks [get_property $pin clocks]
        if {[lsearch -exact [lmap c $clocks {get_name $c}] $name] < 0} {
            continue
        }
        set early [expr {min($early, [get_property $pin arrival_min_rise])}]
        set late  [expr {max($late,  [get_property $pin arrival_max_rise])}]
        incr count
    }
    if {$count == 0} {
        continue
    }
    # The properties are in the constraints' unit, ps.
    puts $insertion [join [list $scope $mode $corner $name $count [format %.1f $early] [format %.1f $late]] \t]
    puts [format "handoff_timing: %s %s %s insertion of %s over %d clock pins: %.1f to %.1f ps" \
              $scope $mode $corner $name $count $early $late]
}
close $insertion

# ---------------------------------------------------------------------------
# Clock arrival and parasitic annotation
# ---------------------------------------------------------------------------
sta::redirect_file_append_begin $report
puts "\n[string repeat = 78]\nClock latency at the registers and memories\n[string repeat = 78]"
report_clock_latency -digits 1
puts "\n[string repeat = 78]\nParasitic annotation\n[string repeat = 78]"
report_parasitic_annotation
sta::redirect_file_end

puts "handoff_timing: $scope $mode $corner written to $report, $misses groups with negative slack"
