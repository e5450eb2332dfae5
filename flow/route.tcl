# ---------------------------------------------------------------------------
# route.tcl: fill, global and detailed routing of one level
# ---------------------------------------------------------------------------
source flow/setup.tcl
source flow/reports.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set report_dir $build_dir/reports
set top_layer  [set ${level}_max_layer]
set_routing_layers -signal [set ${level}_min_layer]-$top_layer -clock $clock_min_layer-$top_layer

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Each threshold flavour needs its own fillers, since they carry its implant.
set fillers {}
foreach flavour $flavours {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${name}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement

# ---------------------------------------------------------------------------
# Global routing and timing on its wires
# ---------------------------------------------------------------------------
global_route -congestion_iterations 50 -verbose -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_stage groute $report_dir

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
write_db $build_dir/route.odb

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage route $report_dir
