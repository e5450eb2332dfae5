# ---------------------------------------------------------------------------
# cts.tcl: clock tree, hold repair and propagated timing of one level
# ---------------------------------------------------------------------------
source flow/setup.tcl
source flow/reports.tcl
read_db $build_dir/place.odb
read_constraints

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Hold strips released
# ---------------------------------------------------------------------------
# In the partition only the notch keeps its blockage; the strips beside the
# memories' pin edges now take the hold buffers.
if {$level eq "part"} {
    set die_half [expr {[[$block getDieArea] xMax] / 2}]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSystemReserved] && !([$box xMin] == $die_half && [$box yMin] == $die_half)} {
            odb::dbBlockage_destroy $blockage
        }
    }
}

# ---------------------------------------------------------------------------
# Memory clock pins on the register tree
# ---------------------------------------------------------------------------
# The tree builder would put the memories on a macro tree of their own, which
# clocks them well before their flops; they come off the clock before the
# tree and go onto the leaf net of their nearest flop after it.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "cdeq_part"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
            lappend memory_clocks $iterm
            $iterm disconnect
        }
    }
}

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------
# M5 carries the trunks: the platform's average clock wire is twice as
# resistive and overstates the insertion delay. Leaf clusters are kept small
# and short, since wide ones broke the 60 ps clock-pin slew at TT.
#
# At the top the builder would keep its buffers off placed macros, and each
# partition's bounding box covers its notch of the hub as well as its L: every
# buffer of the top's trees then stood in the channels, and leaf nets ran up
# to 110 um to their registers, which broke the clock-pin slew at TT (128 ps
# at 49 pins, run signoff_06). There the buffers are placed where the tree
# wants them and legalized into the hub's rows with the partitions as cover.
set_wire_rc -clock -layer M5
set obstructions {}
if {$level eq "top"} {
    set obstructions -no_obstruction_aware
}
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}$obstructions

proc ungated {net} {
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Each memory gets a leaf buffer of its own beside its clock pin, driven from
# the same net as its nearest flop's leaf buffer, so that it is clocked with
# that flop and adds no load to the flop's leaf net.
set memory_buffers [dict create]
foreach iterm $memory_clocks {
    set memory [$iterm getInst]
    if {![dict exists $memory_buffers [$memory getName]]} {
        lassign [$memory getLocation] x y
        set nearest  ""
        set distance 1e18
        foreach flop [$block getInsts] {
            if {![string match SDFH* [[$flop getMaster] getName]] || ![ungated [[$flop findITerm CLK] getNet]]} {
                continue
            }
            lassign [$flop getLocation] fx fy
            set d [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$d < $distance} {
                set distance $d
                set nearest  $flop
            }
        }
        set leaf_net [[$nearest findITerm CLK] getNet]
        set leaf ""
        foreach pin [$leaf_net getITerms] {
            if {[$pin isOutputSignal]} {
                set leaf [$pin getInst]
            }
        }
        set index  [dict size $memory_buffers]
        set buffer [odb::dbInst_create $block [$leaf getMaster] memory_clock_buffer_$index]
        set net    [odb::dbNet_create $block memory_clock_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        set pin_box [$iterm getBBox]
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
        dict set memory_buffers [$memory getName] $net
    }
    $iterm connect [dict get $memory_buffers [$memory getName]]
}
global_connect

# The top's far register and partition clock sinks get a buffer of their own
# (flow/clock_leaves.tcl gives the cause).
if {$level eq "top"} {
    source flow/clock_leaves.tcl
    split_far_clock_sinks $top_clock_reach $top_clock_group $top_clock_leaf_cell {u_input.port_* out_*}
    global_connect
}

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# AXI clock tree balanced to the core clock's
# ---------------------------------------------------------------------------
# The core clock's tree is delayed to match the partitions' own insertion
# delay, while the AXI clock's small tree is not, and the two are timed
# together. A chain of buffers at the AXI clock's root makes up the
# difference of their mean register arrivals at SS.
proc mean_clock_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

if {$level eq "top"} {
    set gap [expr {[mean_clock_arrival clk] - [mean_clock_arrival axi_aclk]}]
    set root_net [[[ord::get_db_block] findBTerm axi_aclk] getNet]
    set root [lindex [$root_net getITerms] 0]
    lassign [[$root getInst] getLocation] root_x root_y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set links [expr {max(0, int(round($gap / 17.0)))}]
    for {set link 0} {$link < $links} {incr link} {
        insert_buffer -net [get_nets [$root_net getName]] -buffer_cell BUFx12f_ASAP7_75t_L \
            -buffer_name axi_clock_delay_$link -net_name axi_clock_delay_net_$link \
            -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
    }
    estimate_parasitics -placement
    puts [format "cts: %d buffers on the AXI clock's root for a gap of %.1f ps, now %.1f ps" $links $gap \
        [expr {[mean_clock_arrival clk] - [mean_clock_arrival axi_aclk]}]]
}

# ---------------------------------------------------------------------------
# Port registers at the channel mouths
# ---------------------------------------------------------------------------
# The tree's last branch buffers sit at the hub's centre, some 145 um from the
# leaf buffers of the port registers at the die's west and east edges, and
# that trunk clocked them about 50 ps after the mean at FF, over the 47 ps
# port skew limit. Each such group of leaf buffers gets a trunk buffer of its
# own, driven from the level of the tree that brings its registers closest
# to the mean arrival.
proc arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc hub_mean {} {
    set pins {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return [arrival $pins]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

if {$level eq "top"} {
    set port_patterns {u_input.port_* out_*}
    set groups [dict create]
    set port_cells [dict create]
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set name [get_full_name [get_cells -of_objects $pin]]
        set port_register 0
        foreach pattern $port_patterns {
            if {[string match $pattern $name]} {
                set port_register 1
            }
        }
        if {!$port_register} {
            continue
        }
        set db_pin [sta::sta_to_db_pin $pin]
        dict set port_cells [[$db_pin getInst] getName] 1
        set leaf [driver_of [$db_pin getNet]]
        set trunk [[$leaf findITerm A] getNet]
        dict lappend groups [$trunk getName] [list $leaf $pin]
    }
    set index 0
    dict for {trunk_name members} $groups {
        set trunk  [$block findNet $trunk_name]
        # Leaves in the order of their names: sorting the database handles
        # would order them by memory address, which gave the trunk net's pins
        # another order in each run and parted the hold repair that follows
        # (runs clean_05 and clean_06, same inputs, 869 and 872 endpoints).
        set by_name [dict create]
        foreach member $members {
            dict set by_name [[lindex $member 0] getName] [lindex $member 0]
        }
        set leaves [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
        set pins   [lmap member $members {lindex $member 1}]
        # Leaves that also clock other registers stay where they are.
        set own 1
        foreach leaf $leaves {
            foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
                set sink [$iterm getInst]
                if {$sink ne $leaf && ![dict exists $port_cells [$sink getName]] && ![string match clkload* [$sink getName]]} {
                    set own 0
                }
            }
        }
        if {!$own} {
            puts "cts: [llength $pins] port registers on $trunk_name share leaves with other registers and stay"
            continue
        }
        # Tree levels above the trunk
        set sources {}
        set parent [driver_of $trunk]
        while {$parent ne "" && [$parent findITerm A] ne "NULL" && [llength $sources] < 10} {
            set net [[$parent findITerm A] getNet]
            lappend sources $net
            set parent [driver_of $net]
        }
        set before [expr {[arrival $pins] - [hub_mean]}]
        lassign [[driver_of $trunk] getLocation] x y
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] port_clock_buffer_$index]
        set net    [odb::dbNet_create $block port_clock_net_$index]
        $net setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        foreach leaf $leaves {
            [$leaf findITerm A] disconnect
            [$leaf findITerm A] connect $net
        }
        set best ""
        set best_offset 1e9
        foreach source $sources {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $source
            estimate_parasitics -placement
            set offset [expr {[arrival $pins] - [hub_mean]}]
            if {abs($offset) < abs($best_offset)} {
                set best $source
                set best_offset $offset
            }
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $best
        estimate_parasitics -placement
        puts [format "cts: %d port registers on %d leaves from %s: %.1f ps after the mean, now %.1f ps, fed from %s" \
            [llength $pins] [llength $leaves] $trunk_name $before $best_offset [$best getName]]
        incr index
    }
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
set_dont_use $dont_use_cells
repair_clock_nets
repair_design -slew_margin 15 -cap_margin 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
repair_timing -setup -setup_margin 0 -repair_tns 100
with_partitions_as_cover {
    detailed_placement
    check_placement -verbose
}

estimate_parasitics -placement
report_stage cts $build_dir/reports
report_clock_skew > $build_dir/reports/cts_skew.txt
write_db $build_dir/cts.odb
