# ---------------------------------------------------------------------------
# handoff.tcl: the block's abstract and timing views for integration
# ---------------------------------------------------------------------------
source flow/setup.tcl
source flow/view_arcs.tcl
read_db $build_dir/final.odb
source $platform_dir/setRC.tcl
set handoff_dir build/handoff
file mkdir $handoff_dir

# The abstract needs no timing; each timing view gets a session of its own,
# since with several corners loaded every view would take the slow one's
# clock-to-output.
if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/cdeq_top.lef
} else {
    set ::clock_tree_built 1
    read_sdc constraints/cdeq_top.func.sdc
    read_spef $build_dir/final.spef
    write_view cdeq_top_$corner cdeq_top $handoff_dir
}
