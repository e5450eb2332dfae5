# ---------------------------------------------------------------------------
# place.tcl: scan insertion, placement and placed timing of one level
# ---------------------------------------------------------------------------
source flow/setup.tcl
source flow/scan.tcl
source flow/reports.tcl
read_db $build_dir/pdn.odb
read_constraints

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
scan_swap

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
set_dont_use $dont_use_cells
set_routing_layers -signal [set ${level}_min_layer]-[set ${level}_max_layer] -clock $clock_min_layer-[set ${level}_max_layer]

# The placers take a block's whole bounding box as occupied and read no
# OVERLAP layer from the kit's technology LEF, so at the top the partitions
# count as cover cells while cells are placed: the rows of the cross-shaped
# core and the abstract's obstructions keep cells and wires out of their L.
if {$level eq "top"} {
    [[ord::get_db] findMaster cdeq_part] setType COVER
}

global_placement -skip_io -timing_driven -density $place_density -pad_left 1 -pad_right 1

# ---------------------------------------------------------------------------
# Places in the hub
# ---------------------------------------------------------------------------
# The AXI slave, register file and configuration engine keep to the hub's
# south side, below the profile memories; the input port registers take the
# west channel's mouth and the output port registers the east one. RePlAce
# diverges (GPL-0305) with fence regions here, so their registers are moved
# after global placement and legalized with the rest.
proc gather {patterns x1 y1 x2 y2} {
    set block   [ord::get_db_block]
    set dbu     [$block getDbUnitsPerMicron]
    set members {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend members $inst
                break
            }
        }
    }
    set columns [expr {max(1, int(sqrt([llength $members] * ($x2 - $x1) / ($y2 - $y1))))}]
    set rows    [expr {int(ceil(double([llength $members]) / $columns))}]
    set k 0
    foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $members] {
        set x [expr {$x1 + ($k % $columns + 0.5) * ($x2 - $x1) / $columns}]
        set y [expr {$y1 + ($k / $columns + 0.5) * ($y2 - $y1) / $rows}]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        incr k
    }
    puts [format "place: %d cells of %s gathered in (%.1f %.1f) (%.1f %.1f)" [llength $members] $patterns $x1 $y1 $x2 $y2]
}

if {$level eq "top"} {
    set side    [expr {double([[[ord::get_db] findMaster cdeq_part] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set die     [expr {2 * $side + $channel_width}]
    set centre  [expr {$die / 2.0}]
    set hub_low [expr {$side / 2.0 + $core_margin}]
    set hub_top [expr {$die - $hub_low}]
    set mouth   20.0
    gather {u_axi_slave.* u_regs.* u_config.*} [expr {$centre - 50}] $hub_low [expr {$centre + 50}] [expr {$hub_low + $mouth}]
    gather {u_input.port_*} $hub_low [expr {$side - $mouth / 2}] [expr {$hub_low + $mouth}] [expr {$side + $channel_width + $mouth / 2}]
    gather {out_*} [expr {$hub_top - $mouth}] [expr {$side - $mouth / 2}] $hub_top [expr {$side + $channel_width + $mouth / 2}]
}

# ---------------------------------------------------------------------------
# Scan chains by location
# ---------------------------------------------------------------------------
if {$level eq "part"} {
    scan_stitch {clk} $part_scan_chains 0 $scan_band
} else {
    scan_stitch {clk axi_aclk} $top_scan_chains 0 $scan_band
}

# ---------------------------------------------------------------------------
# Electrical and setup repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs

# A fanout limit splits the register files' write-mask nets (one flop to 64
# pins along a memory's edge) before slew repair strings them as one chain:
# 10 ps of slack at no cost in area. Gain-based buffering (-buffer_gain) gained
# 44 ps but added 9,900 buffers, 17% of the cell area.
set_max_fanout 16 [current_design]
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 200

detailed_placement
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

# Congestion from a quick global route, without repair
global_route -allow_congestion -congestion_iterations 20 -verbose \
    -congestion_report_file $report_dir/place_congestion.rpt

write_db $build_dir/place.odb
