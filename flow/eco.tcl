# ---------------------------------------------------------------------------
# eco.tcl: timing repair and incremental routing of the routed database
# ---------------------------------------------------------------------------
# The stage runs in rounds. Each round extracts its database, judges it at
# SS, TT and FF one corner a session, as the sign-off does, and if anything
# is left repairs it and routes the changed nets again; the next round
# judges the result. A rerouted net can lose the detour that held a path
# (run part_eco_03: 24 ps on one memory address), so one round is not
# always enough. The script runs in a session per step, chosen by ECO_STEP:
#   (none)    the rounds, which start the other steps
#   extract   extraction of ECO_DB into ECO_SPEF
#   judge     worst setup, hold and slew of ECO_DB at one corner (CORNER)
#   repair    repair, legalization, wire removal, global route of ECO_DB
#   route     detailed routing of the changed nets, fill, ECO_OUT
#   reroute   as route, with every signal wire removed first
# A detailed router started in the session that had extracted and repaired
# diverged (run part_eco_01). The same edits, written out and routed in a
# new session, routed normally. Extraction rewrites the wires it reads, so
# it has a session of its own too.
source flow/setup.tcl
source flow/reports.tcl
source flow/stale_nets.tcl

set report_dir   $build_dir/reports
set top_layer    [set ${level}_max_layer]
set repaired_db  $build_dir/eco_repaired.odb
set before_spef  $build_dir/eco_before.spef
set step ""
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) ne ""} {
    set step $::env(ECO_STEP)
}

# Margins in ps. Hold keeps a margin, since the top's flat timing reads a
# partition's hold some 5 ps worse than the partition alone. A database is
# passed on when setup is met at SS, hold has hold_limit at every corner and
# no pin exceeds its slew limit.
set setup_margin 5
set hold_margin  10
set hold_limit   5
set rounds       3

# Once a round repairs, each of its routed nets can move its neighbours: a
# partition's FF hold that passed with +5.6 and +6.3 ps fell to -6.0 and
# -4.6 ps when the other corners' buffers were routed (runs part_eco_05 and
# part_eco_04), and each further round routes the whole die again. At the
# top every corner under the margin is repaired in that round; the
# partition keeps the limit, under which it is signed off.
set repair_below [expr {$level eq "top" ? $hold_margin : $hold_limit}]
set judge_corners {SS TT FF}

foreach {name value} {ECO_DB "" ECO_SPEF "" ECO_OUT ""} {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}

# Runs this script again in a new session for one step, with the given
# environment.
proc run_step {name args} {
    global env
    set settings [list ECO_STEP=$name]
    foreach {key value} $args {
        lappend settings $key=$value
    }
    exec env {*}$settings openroad -threads $env(THREADS) -no_init -exit flow/eco.tcl >@ stdout 2>@ stderr
}

# Judges a database at each corner, one session a corner, run side by side.
# Slacks are in the kit's unit, ps. Returns a dict of setup (SS), hold (worst
# corner) and slew violations (all corners); a session that fails or reports
# no verdict stops the stage.
proc judge {db spef} {
    global env judge_corners
    set threads [expr {max(1, $env(THREADS) / [llength $judge_corners])}]
    foreach corner $judge_corners {
        set settings [list ECO_STEP=judge ECO_DB=$db ECO_SPEF=$spef CORNER=$corner CORNERS= THREADS=$threads]
        set pipes($corner) [open "|env $settings openroad -threads $threads -no_init -exit flow/eco.tcl 2>@1" r]
    }
    set verdict [dict create setup {} hold {} slews 0]
    foreach corner $judge_corners {
        set output [read $pipes($corner)]
        if {[catch {close $pipes($corner)} message]} {
            puts $output
            error "eco: judgement at $corner failed: $message"
        }
        if {![regexp -line {^eco-judge (\S+) (\S+) (\S+) (\d+)$} $output -> name setup hold slews] || $name ne $corner} {
            puts $output
            error "eco: no verdict from the judgement at $corner"
        }
        puts [format "eco: %s setup %.1f ps, hold %.1f ps, %d slew violations" $corner $setup $hold $slews]
        if {$corner eq "SS"} {
            dict set verdict setup $setup
        }
        dict set verdict hold_$corner $hold
        if {[dict get $verdict hold] eq "" || $hold < [dict get $verdict hold]} {
            dict set verdict hold $hold
        }
        dict incr verdict slews $slews
    }
    return $verdict
}

proc load_timing {} {
    global dont_use_cells level top_layer clock_min_layer
    set ::clock_tree_built 1
    read_constraints
    set_wire_rc -clock -layer M5
    set_propagated_clock [all_clocks]
    set_dont_use $dont_use_cells
    set_routing_layers -signal [set ::${level}_min_layer]-$top_layer -clock $clock_min_layer-$top_layer
}

# Threshold flavours share their footprint and pins.
proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {}
}

proc fill_cells {} {
    global flavours
    set fillers {}
    foreach flavour $flavours {
        foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
            lappend fillers ${name}_ASAP7_75t_$flavour
        }
    }
    return $fillers
}

# Detailed routing of the nets without wires, every other net keeping its
# own. The router's stock schedule keeps wired nets in its first three passes
# but sweeps the whole die in each of them, and the first two sweeps cost as
# much as a full route: 25 and 22 minutes at the top for 10 new nets, of a
# 55-minute route (run top_eco_07), 16 and 16 of 41 minutes in the partition
# (run part_eco_05). Here one sweep routes the new nets (rip-up mode INCR,
# which leaves wired nets alone), and the passes after it rework only the
# windows with violations (mode DRC, or NEARDRC where the stock schedule has
# it), with the stock schedule's costs for its passes 3 to 32; its whole-die
# rip-up passes (ALL) are left out, since they would reroute every net. A
# violation left after the last pass fails the step, and the rounds then
# route every net again by the stock schedule (step reroute).
# Pass arguments: window size in gcells, offset, maze iterations, route shape,
# marker and fixed shape costs in multiples of the router's route shape cost
# (8) or marker cost (32), marker decay, rip-up mode (0 DRC, 2 NEARDRC,
# 3 INCR) and whether to follow the guides.
set eco_route_passes {
    {7  0 3 1 0 1 0.95 3 1}
    {7  0 8 1 1 2 0.95 0 0} {7 -1 8 1 1 2 0.95 0 0} {7 -2 8 1 1 2 0.95 0 0}
    {7 -3 8 1 1 2 0.95 0 0} {7 -4 8 1 1 2 0.95 0 0} {7 -5 8 1 1 2 0.95 0 0}
    {7 -6 8 1 1 2 0.95 0 0}
    {7  0 8 2 1 3 0.95 0 0} {7 -1 8 2 1 3 0.95 0 0} {7 -2 8 2 1 3 0.95 0 0}
    {7 -3 8 2 1 3 0.95 0 0} {7 -4 8 2 1 3 0.95 0 0} {7 -5 8 2 1 4 0.95 0 0}
    {7 -6 8 2 1 4 0.95 0 0}
    {7  0 8 4 1 4 0.95 0 0} {7 -1 8 4 1 4 0.95 0 0} {7 -2 8 4 1 10 0.95 0 0}
    {7 -3 8 4 1 10 0.95 0 0} {7 -4 8 4 1 10 0.95 0 0} {7 -5 8 1 1 10 0.95 2 0}
    {7 -6 8 4 1 10 0.95 0 0}
    {7  0 8 8 2 10 0.95 0 0} {7 -1 8 8 2 10 0.95 0 0} {7 -2 8 8 2 10 0.95 0 0}
    {7 -3 8 8 2 10 0.95 0 0} {7 -4 8 1 1 50 0.95 2 0} {7 -5 8 8 2 50 0.95 0 0}
    {7 -6 8 8 2 50 0.95 0 0}
}

proc route_changed_nets {} {
    global report_dir eco_route_passes
    set shape_cost 8
    set marker_cost 32
    detailed_route -single_step_dr -output_drc $report_dir/eco_drc.rpt -verbose 1
    set pass 0
    foreach args $eco_route_passes {
        lassign $args size offset maze shape marker fixed decay ripup guide
        drt::step_dr $size $offset $maze [expr {$shape * $shape_cost}] [expr {$marker * $marker_cost}] \
            [expr {$fixed * $shape_cost}] $decay $ripup $guide
        set count [drt::detailed_route_num_drvs]
        puts "eco: routing pass $pass (rip-up mode $ripup), $count violations"
        incr pass
        if {$count == 0} {
            break
        }
    }
    drt::step_end
}

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
if {$step eq "extract"} {
    read_db $::env(ECO_DB)
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
    exit
}

# ---------------------------------------------------------------------------
# Judgement at one corner
# ---------------------------------------------------------------------------
if {$step eq "judge"} {
    read_db $::env(ECO_DB)
    read_parasitics $::env(ECO_SPEF)
    load_timing
    set hold [sta::worst_slack -min]
    # Setup with scan_en and test_mode low, as the func mode reads it; the
    # scan flops' SI setup checks stay timed there, since the cells' Liberty
    # does not condition them on SE. Hold is read with scan_en free, for the
    # shift paths.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    puts "eco-judge $corner [sta::worst_slack -max] $hold [sta::max_slew_violation_count]"
    exit
}

# ---------------------------------------------------------------------------
# Detailed routing, fill and final views
# ---------------------------------------------------------------------------
if {$step eq "route" || $step eq "reroute"} {
    read_db $repaired_db
    load_timing
    set block [ord::get_db_block]
    if {$step eq "reroute"} {
        set count 0
        foreach net [$block getNets] {
            set wire [$net getWire]
            if {![$net isSpecial] && $wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr count
            }
        }
        puts "eco: every signal wire removed ($count nets), guides kept"
    }
    # Nets without wires
    set open_nets 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr open_nets
        }
    }
    if {$open_nets > 0} {
        set start [clock seconds]
        if {$step eq "route"} {
            route_changed_nets
        } else {
            detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
        }
        set violations [drt::detailed_route_num_drvs]
        puts "eco: $step routing ($open_nets nets without wires) ended with $violations violations in [expr {([clock seconds] - $start) / 60}] minutes"
        if {$violations > 0} {
            error "eco: $violations routing violations left"
        }
        check_antennas -report_file $report_dir/eco_antennas.rpt
    }

    with_partitions_as_cover {
        filler_placement [fill_cells]
        check_placement
    }
    global_connect
    write_db $::env(ECO_OUT)
    exit
}

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------
if {$step eq ""} {
    set source $build_dir/route.odb
    set spef   $before_spef
    file delete $repaired_db
    run_step extract ECO_DB $source ECO_SPEF $spef
    set clean 0
    for {set round 1} {1} {incr round} {
        set verdict [judge $source $spef]
        puts [format "eco: round %d judges %s: setup %.1f ps at SS, hold %.1f ps at the worst corner, %d slew violations" \
            $round [file tail $source] [dict get $verdict setup] [dict get $verdict hold] [dict get $verdict slews]]
        if {[dict get $verdict setup] >= 0 && [dict get $verdict hold] >= $hold_limit && [dict get $verdict slews] == 0} {
            set clean 1
            break
        }
        if {$round > $rounds} {
            break
        }
        # One corner a session, as judged: SS for slew, setup and its own
        # hold, then the other corners' hold. With two corners loaded, the
        # port budgets' reference register differs from the sign-off's.
        set repair_corners {}
        foreach corner $judge_corners {
            if {[dict get $verdict hold_$corner] < $repair_below ||
                ($corner eq "SS" && ([dict get $verdict setup] < 0 || [dict get $verdict slews] > 0))} {
                lappend repair_corners $corner
            }
        }
        set db $source
        foreach corner $repair_corners {
            run_step repair ECO_DB $db ECO_SPEF $spef CORNER $corner CORNERS ""
            if {[file exists $repaired_db]} {
                set db $repaired_db
            }
        }
        if {![file exists $repaired_db]} {
            puts "eco: round $round changed nothing"
            break
        }
        set out $build_dir/eco_round$round.odb
        if {[catch {run_step route ECO_OUT $out} message]} {
            puts "eco: incremental routing failed ($message), routing every net again"
            run_step reroute ECO_OUT $out
        }
        file delete $repaired_db
        set source $out
        set spef   $build_dir/eco_round$round.spef
        run_step extract ECO_DB $source ECO_SPEF $spef
    }
    if {$clean} {
        puts "eco: [file tail $source] has nothing left to repair and stands as eco.odb"
    } else {
        puts "eco: violators left at the judgement of round $round; [file tail $source] stands as eco.odb and the sign-off judges it"
    }
    file copy -force $source $build_dir/eco.odb
    file copy -force $spef $build_dir/eco.spef
    for {set k 1} {$k <= $rounds} {incr k} {
        file delete $build_dir/eco_round$k.odb $build_dir/eco_round$k.spef
    }
    # Reports on the stage's result, at the corners of the stage
    read_db $build_dir/eco.odb
    load_timing
    read_parasitics $build_dir/eco.spef
    report_stage eco $report_dir
    exit
}

# ---------------------------------------------------------------------------
# Repair of ECO_DB (step repair)
# ---------------------------------------------------------------------------
# The ports' SDC takes as its reference the register at the mean clock
# arrival when it is read, so the extraction is read first, as the sign-off
# reads it. Read after it, the reference came from wires without parasitics,
# and a 9.1 ps miss of the output budget at out_q0[0] went unseen (runs
# top_eco_06 and signoff_07). The nets that an earlier session of the round
# changed take the placement estimate instead (flow/stale_nets.tcl); the
# layers' resistance and capacitance are set for it first.
read_db $::env(ECO_DB)
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
read_parasitics_fresh $block $::env(ECO_SPEF) $build_dir/eco_repair.spef
file delete $build_dir/eco_repair.spef
load_timing

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Cells and net connections before the repair
set cells_before [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] \
        [list [$inst getLocation] [$inst getOrient] [footprint [$inst getMaster]]]
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins_before [$net getName] [lsort $pins]
}

remove_fillers
# The top's global routing keeps the south pins' M6 overflows for the
# detailed router to judge (flow/route.tcl), so its incremental routes allow
# congestion too, on both calls, since each call sets the flag anew: without
# it, round 2 of run clean_02 stopped on GRT-0116 after its 10 FF hold
# buffers. Detailed routing then judges the nets and stops the stage on any
# violation left.
if {$level eq "top"} {
    global_route -start_incremental -allow_congestion
} else {
    global_route -start_incremental
}
# Slew first: a long wire from a port's buffer to its register breaks the
# limit (run signoff_02); rebuffering it is legal here, as the wire is new.
if {$corner eq "SS"} {
    repair_design -slew_margin 5 -cap_margin 5
    # Rebuffering on a routed database looks for global routes that a new
    # session lacks (RSZ-0074), so setup is repaired by sizing and threshold
    # swaps only, with the case analysis of the judgement.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence vt_swap,sizeup -skip_last_gasp
    unset_case_analysis [get_ports {scan_en test_mode}]
}
# Gives each endpoint under the given slack in ps a buffer at its own pin,
# in up to the given number of passes, and returns how many buffers it
# added. A pass takes up to 1,000 endpoints of each clock group: at 50, as
# first written, run eco_patch_02's top round 1 buffered 53 of its FF
# endpoints under 10 ps and left the rest to a further round.
set hold_patches 0
proc patch_hold_endpoints {below passes} {
    global corner hold_patches
    set added 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set pins {}
        foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                              -slack_max [expr {$below - 0.001}]] {
            set pin [$path_end pin]
            if {[$pin is_top_level_port]} {
                continue
            }
            lappend pins [get_full_name $pin]
        }
        if {[llength $pins] == 0} {
            break
        }
        foreach pin [lsort -unique $pins] {
            insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx2_ASAP7_75t_R \
                -buffer_name eco_hold_${corner}_$hold_patches -net_name eco_hold_net_${corner}_$hold_patches
            incr hold_patches
            incr added
        }
        estimate_parasitics -placement
    }
    return $added
}

# Endpoints under the repair threshold on the extraction (the limit in the
# partition, the margin at the top) are patched at their own pins before
# repair_timing runs. A buffer that repair_timing adds makes its
# driver's net a changed one, which takes the placement estimate; that
# estimate loads the driver more than its routed wire does, so every other
# path through that driver reads slower than it is. In run clean_03's third
# round at FF, a buffer on another load of u_config.g_staging[2].word[2]
# raised the net's load from 12.2 to 17.6 fF in the estimate, and the scan
# hop into u_config.rounded_re[0] read +15.4 ps where it stood at +0.4 ps
# once routed, so that round left it as it was. A buffer at the endpoint's
# own pin adds its own delay, which routing keeps. At the top the threshold
# is the margin: with the limit there, run clean_05's top ended at +4.3 ps
# of hold at FF alone, and flat timing read the paths from the partitions'
# merge outputs into u_merger 6 to 7 ps worse than the top alone did
# (mrg_q[0] of u_part3 into mouth_q[36]: +5.4 ps alone, -1.6 ps flat).
set first_patches [patch_hold_endpoints $repair_below 1]
puts "eco: $first_patches buffers at hold endpoints under [format %.0f $repair_below] ps before repair_timing"

repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

# Endpoints that hold repair leaves (RSZ-0064) get buffers at their own pins.
# repair_timing would not split a driver whose other loads have little setup
# slack: a scan hop into ix_in_re[9] SI stayed at -8.8 ps at SS and -19.8 ps
# at FF (run top_eco_06).
set late_patches [patch_hold_endpoints $hold_limit 3]
puts "eco: $late_patches buffers at hold endpoints that repair_timing left"

# Legalization moves only new, resized and moved cells. The setup repair
# can move a cell it swaps onto another (run top_eco_06, XOR2x2 _09704_
# onto _14368_), so a cell stays in place only where it was.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $cells_before $name] 0] eq [$inst getLocation] &&
        [lindex [dict get $cells_before $name] 2] eq [footprint [$inst getMaster]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
with_partitions_as_cover {
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
with_partitions_as_cover {
    check_placement
}

# ---------------------------------------------------------------------------
# Changed nets
# ---------------------------------------------------------------------------
# A net is routed again when it has a new, moved or resized cell, or other
# pins than before. Threshold swaps keep the wires.
set changed [dict create]
set new_cells 0
set moved_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [$inst getLocation] [$inst getOrient] [footprint [$inst getMaster]]]
    if {![dict exists $cells_before $name]} {
        incr new_cells
    } elseif {[dict get $cells_before $name] ne $state} {
        incr moved_cells
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {![dict exists $pins_before [$net getName]] ||
        [dict get $pins_before [$net getName]] ne [lsort $pins]} {
        dict set changed [$net getName] $net
    }
}
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        incr swapped
    }
}
puts "eco: $new_cells new and $moved_cells moved or resized cells, $swapped masters changed, [dict size $changed] nets to route again"
if {$new_cells == 0 && $swapped == 0 && [dict size $changed] == 0} {
    puts "eco: the repair changed nothing"
    exit
}

# ---------------------------------------------------------------------------
# Global routing of the changed nets
# ---------------------------------------------------------------------------
# Only the changed nets get new guides; the others keep the routing stage's.
if {$level eq "top"} {
    global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt
} else {
    global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
}
write_db $repaired_db

# ---------------------------------------------------------------------------
# Detailed routing in a new session
# ---------------------------------------------------------------------------
# The rounds route it in a new session; should the incremental route end with
# violations or stop, the block is routed again as a whole on the kept guides.
