# ---------------------------------------------------------------------------
# view_arcs.tcl: early and late timing views at each corner
# ---------------------------------------------------------------------------
# write_timing_model, as installed, gives each clock-to-output arc one table:
# the longest arrival at the port, without derates. A level that reads the
# view then takes that longest arrival for hold as well. On run clean_05's
# partition the FF view gave mrg_q[0] 230.1 ps where its shortest arrival is
# 219.8 ps, and the top read that merge output into u_merger 7 ps better
# than flat timing did. Each corner therefore gets two views: the late one
# as written (longest arrival, for setup), and the early one, whose
# clock-to-output tables are moved down by each port's spread (longest less
# shortest arrival of the same edge at the same load, by
# scripts/view_min_arcs.py), for hold.

# One row a clocked output: port, rise spread, fall spread (ps), each the
# longest less the shortest arrival launched by a clock, without derates. An
# edge with a shortest path only, such as a scan output whose setup the func
# mode leaves out, gets 0: its arc can only carry that arrival (run
# clean_06's top: scan_out[27] 529.8 ps at 1.44 fF in the TT view, 529.7 ps
# at its output buffer on the shortest path). An edge with a longest path
# only stops the run.
proc write_output_spread {file} {
    unset_timing_derate
    set out [open $file w]
    puts $out "# port\trise_spread_ps\tfall_spread_ps (written by flow/view_arcs.tcl)"
    set rows 0
    set min_only 0
    foreach port [get_ports -filter "direction == output"] {
        set name [get_full_name $port]
        set row [list $name]
        set found 0
        foreach rf {rise fall} {
            set arrival [dict create]
            foreach mm {min max} {
                set ends [find_timing_paths -unconstrained -path_delay $mm \
                              -from [all_clocks] -${rf}_to $port]
                if {[llength $ends] == 1} {
                    dict set arrival $mm [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
                }
            }
            if {[dict size $arrival] == 2} {
                lappend row [format %.4f [expr {[dict get $arrival max] - [dict get $arrival min]}]]
                incr found
            } elseif {[dict exists $arrival min]} {
                lappend row 0.0000
                incr found
                incr min_only
            } elseif {[dict exists $arrival max]} {
                error "view_arcs: $name $rf has a longest path only"
            } else {
                lappend row -
            }
        }
        if {$found > 0} {
            puts $out [join $row "\t"]
            incr rows
        }
    }
    close $out
    if {$rows == 0} {
        error "view_arcs: no clocked output in the design"
    }
    puts "view_arcs: clock-to-output spread of $rows outputs in $file\
          ($min_only edges with a shortest path only, spread 0)"
}

# Write NAME_late.lib, NAME.spread.tsv and NAME_early.lib in DIR, with the
# library names NAME_late and NAME_early.
proc write_view {name cell_name dir} {
    set late  $dir/${name}_late.lib
    set early $dir/${name}_early.lib
    write_timing_model -library_name ${name}_late -cell_name $cell_name $late
    set spread $dir/$name.spread.tsv
    write_output_spread $spread
    set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
    puts [exec $python scripts/view_min_arcs.py $late $spread $early ${name}_early]
}
