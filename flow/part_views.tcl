# ---------------------------------------------------------------------------
# part_views.tcl: partition timing view at one corner
# ---------------------------------------------------------------------------
# One session per corner: with several corners loaded, every view would get
# the slow corner's clock-to-output and hide hold misses at the top.
source flow/setup.tcl
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "cts"}]
read_db $build_dir/$source.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built [expr {$source ne "place"}]
read_sdc constraints/cdeq_part.func.sdc
read_sdc constraints/cdeq_part.ports.sdc
set_wire_rc -clock -layer M5

# The view leaves the input drivers out: the top's own cells drive the pins,
# and a driver inside the view would count twice.
set_drive 0 [all_inputs]

estimate_parasitics -placement
write_timing_model -library_name cdeq_part_$corner -cell_name cdeq_part $build_dir/cdeq_part_$corner.lib
