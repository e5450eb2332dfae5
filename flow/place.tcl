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
# south side, below the profile memories. The input port registers sit at the
# west channel's outer mouth, beside their pins, and the output port
# registers at the east one: gathered at the hub's end of the channels, they
# left some 75 um of wire and buffers between register and pin, and the
# output ports missed their budget by 33 ps (run signoff_01). RePlAce
# diverges (GPL-0305) with fence regions here, so the registers are moved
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
    set mouth   20.0
    set channel_low  [expr {$side + $core_margin}]
    set channel_high [expr {$side + $channel_width - $core_margin}]
    gather {u_axi_slave.* u_regs.* u_config.*} [expr {$centre - 50}] $hub_low [expr {$centre + 50}] [expr {$hub_low + $mouth}]
    gather {u_input.port_*} [expr {$core_margin + 1}] $channel_low [expr {$core_margin + 1 + $mouth}] $channel_high
    gather {out_*} [expr {$die - $core_margin - 1 - $mouth}] $channel_low [expr {$die - $core_margin - 1}] $channel_high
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

# The placer put each south port's buffer in the south channel at the die
# edge, so its pin's wire ran north on M7 to the hub, across it and back down
# the channel, up to 226 um unbuffered (run top_pins_01). Each goes into the
# hub's first rows straight above its pin, where the M7 wire comes down.
if {$level eq "top"} {
    set block [ord::get_db_block]
    set m7    [[ord::get_db_tech] findLayer M7]
    set moved 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box yMin] == 0 && [$box getTechLayer] eq $m7} {
                    set inst [[lindex [$net getITerms] 0] getInst]
                    if {[[$inst getMaster] getType] ne "CORE"} {
                        continue
                    }
                    set x [expr {([$box xMin] + [$box xMax] - [[$inst getMaster] getWidth]) / 2}]
                    $inst setLocation $x [expr {round($hub_low * [$block getDbUnitsPerMicron])}]
                    incr moved
                }
            }
        }
    }
    puts "place: $moved south port buffers moved over their pins"
}

# Nets that fan out along a memory's pin edge (write masks, BIST selects) are
# split into groups of eight loads, each behind its own buffer at the group's
# centre. Slew repair alone strings them as one chain of some 30 buffers,
# which breaks setup and leaves no room for the pins' 50 ps hold.
proc buffer_edge_nets {cell group} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set margin [expr {6 * $dbu}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "cdeq_part"} {
            set box [$inst getBBox]
            lappend macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                 [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set nets 0
    set buffers 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] < 16 || [llength $loads] > 512} {
            continue
        }
        set edge {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            foreach box $macros {
                lassign $box x1 y1 x2 y2
                if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                    lappend edge [list $iterm [expr {$x + $y}] $x $y]
                    break
                }
            }
        }
        if {[llength $edge] < 16} {
            continue
        }
        incr nets
        set edge [lsort -real -index 1 $edge]
        for {set first 0} {$first < [llength $edge]} {incr first $group} {
            set members [lrange $edge $first [expr {$first + $group - 1}]]
            set pins {}
            set sx 0
            set sy 0
            foreach member $members {
                lassign $member iterm key x y
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            set count [llength $members]
            insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name edge_buffer_$buffers -net_name edge_net_$buffers \
                -location [list [expr {$sx / $count / $dbu}] [expr {$sy / $count / $dbu}]]
            incr buffers
        }
    }
    puts "place: $buffers buffers on $nets nets along the memories' pin edges"
}

buffer_edge_nets BUFx4f_ASAP7_75t_R 8

# A fanout limit keeps slew repair from stringing the other wide nets as
# chains. Gain-based buffering (-buffer_gain) gained 44 ps but added 9,900
# buffers, 17% of the cell area.
set_max_fanout 16 [current_design]
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 200

detailed_placement
write_db $build_dir/place_legal.odb
