# ---------------------------------------------------------------------------
# finish.tcl: final database, netlist, DEF and parasitics of one level
# ---------------------------------------------------------------------------
source flow/setup.tcl
source flow/reports.tcl
read_db $build_dir/$::env(FINAL_SOURCE).odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# The top's output port paths get margin for flat timing, and drivers left
# over their slew limit a faster flavour (flow/port_paths.tcl), judged on the
# extraction of the source database.
if {$level eq "top"} {
    set source_spef $build_dir/$::env(FINAL_SOURCE).spef
    if {![file exists $source_spef]} {
        error "finish: no extraction $source_spef to judge the port paths on"
    }
    read_spef $source_spef
    source flow/port_paths.tcl
    speed_port_paths out_* $port_path_margin 3
    speed_slew_drivers
}

set fillers {}
foreach flavour $flavours {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${name}_ASAP7_75t_$flavour
    }
}
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fillers $build_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_parasitics $build_dir/final.spef
report_stage final $build_dir/reports
