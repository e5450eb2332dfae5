# ---------------------------------------------------------------------------
# place_finish.tcl: cell mirroring, placement checks and placed reports
# ---------------------------------------------------------------------------
# Mirroring runs in a session of its own with one thread. Run at the end of
# the placement session, it flipped another handful of cells in some runs
# with equal inputs (8 inverters in one partition area), even with one thread
# set just before it, and every later stage then parted. In a fresh
# single-threaded session from the legalized database it repeated in every
# run (run repeat_01).
source flow/setup.tcl
source flow/reports.tcl
read_db $build_dir/place_legal.odb
read_constraints
set_routing_layers -signal [set ${level}_min_layer]-[set ${level}_max_layer] -clock $clock_min_layer-[set ${level}_max_layer]
if {$level eq "top"} {
    [[ord::get_db] findMaster cdeq_part] setType COVER
}

optimize_mirroring
check_placement -verbose

# Back as blocks, the partitions' bounding boxes overlap the hub's cells in
# their notches: the count goes to the report, since sign-off's placement
# check reads the layout the same way.
if {$level eq "top"} {
    [[ord::get_db] findMaster cdeq_part] setType BLOCK
    if {[catch {check_placement} message]} {
        puts "place: partitions read as full boxes overlap the hub: $message"
    }
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
set report_dir $build_dir/reports
report_stage place $report_dir

# Congestion from a quick global route, without repair. The router writes
# no report when nothing overflows.
file delete $report_dir/place_congestion.rpt
global_route -allow_congestion -congestion_iterations 20 -verbose \
    -congestion_report_file $report_dir/place_congestion.rpt

write_db $build_dir/place.odb
