# ---------------------------------------------------------------------------
# setup.tcl: views, parasitics and threads for every OpenROAD stage
# ---------------------------------------------------------------------------
source flow/libraries.tcl
source flow/settings.tcl

set level     $::env(LEVEL)
set build_dir build/$level
if {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne ""} {
    set build_dir $::env(BUILD_DIR)
}
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Physical views
# ---------------------------------------------------------------------------
read_lef $tech_lef
set part_abstract build/part/cdeq_part.lef
if {[info exists ::env(PART_ABSTRACT)] && $::env(PART_ABSTRACT) ne ""} {
    set part_abstract $::env(PART_ABSTRACT)
}
foreach lef $cell_lefs {
    read_lef $lef
}
if {$level eq "part"} {
    set macro_names $partition_macros
} else {
    set macro_names $top_macros
}
foreach lef [macro_views $macro_names lef] {
    read_lef $lef
}
if {$level eq "top"} {
    read_lef $part_abstract
}

# ---------------------------------------------------------------------------
# Timing views, at the slow corner unless CORNER names another
# ---------------------------------------------------------------------------
set corner SS
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    set corner $::env(CORNER)
}
source $platform_dir/liberty_suppressions.tcl

set part_views build/part

# The partition's views at a corner are an early one (shortest
# clock-to-output, for hold) and a late one (longest, for setup): see
# flow/view_arcs.tcl. The flow reads one a corner: the late view at SS, where
# it repairs setup, and the early one at TT and FF, where it repairs hold.
proc part_view {dir corner} {
    return $dir/cdeq_part_${corner}_[expr {$corner eq "SS" ? "late" : "early"}].lib
}
if {[info exists ::env(PART_VIEWS)] && $::env(PART_VIEWS) ne ""} {
    set part_views $::env(PART_VIEWS)
}

# The clock tree and routing stages repair hold at the fast corner too, so
# they load both corners (CORNERS = SS FF); the memories have one view.
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    define_corners {*}$::env(CORNERS)
    foreach name $::env(CORNERS) {
        foreach lib [concat $cell_libs($name) [macro_views $macro_names lib]] {
            read_liberty -corner $name $lib
        }
        if {$level eq "top"} {
            read_liberty -corner $name [part_view $part_views $name]
        }
    }
} else {
    foreach lib $cell_libs($corner) {
        read_liberty $lib
    }
    foreach lib [macro_views $macro_names lib] {
        read_liberty $lib
    }
    if {$level eq "top"} {
        read_liberty [part_view $part_views $corner]
    }
}

proc read_constraints {} {
    global level platform_dir
    source $platform_dir/setRC.tcl
    read_sdc constraints/cdeq_$level.func.sdc
    read_sdc constraints/cdeq_$level.ports.sdc
    # The flow leaves the scan enable and test mode free, so that repair also
    # sees the shift paths that the sign-off modes hold apart.
    unset_case_analysis [get_ports {scan_en test_mode}]
    # scan_en only switches under the 10 ns shift clock, where the shift mode
    # times its setup; at the core clock its fanout to every flop would draw a
    # tree of buffers that no mode needs. Its hold is repaired here.
    set_false_path -setup -from [get_ports scan_en]
}

# One extraction serves every corner, since the kit has one set of rules;
# read once, the SPEF would annotate the first corner only.
proc read_parasitics {spef} {
    if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
        foreach name $::env(CORNERS) {
            read_spef -corner $name $spef
        }
    } else {
        read_spef $spef
    }
}

# The partitions' bounding boxes cover the hub's rows in their notches, so
# at the top the legalizer, the filler and the placement check read them as
# cover cells, as the placer does.
proc with_partitions_as_cover {body} {
    global level
    if {$level eq "top"} {
        [[ord::get_db] findMaster cdeq_part] setType COVER
    }
    set code [catch {uplevel 1 $body} result]
    if {$level eq "top"} {
        [[ord::get_db] findMaster cdeq_part] setType BLOCK
    }
    return -code $code $result
}
