# ---------------------------------------------------------------------------
# part_views.tcl: partition timing view at one corner
# ---------------------------------------------------------------------------
# One session per corner: with several corners loaded, every view would get
# the slow corner's clock-to-output and hide hold misses at the top.
source flow/setup.tcl
source flow/view_arcs.tcl
set source   [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "final"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $build_dir}]
read_db $build_dir/$source.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built [expr {$source ne "place"}]

# Only the clock's SDC: the ports' one gives every input a driving cell,
# which the model would add to each arc, while the top's own cells drive the
# pins.
read_sdc constraints/cdeq_part.func.sdc
set_wire_rc -clock -layer M5

if {$source in {final route}} {
    read_spef $build_dir/$source.spef
} else {
    estimate_parasitics -placement
}
file mkdir $view_dir
write_view cdeq_part_$corner cdeq_part $view_dir
