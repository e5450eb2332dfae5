# ---------------------------------------------------------------------------
# clock_leaves.tcl: a buffer of their own for the top's far clock sinks
# ---------------------------------------------------------------------------
# The tree builder hangs the top's small trees (the AXI clock's and the
# register capture clock's) and the partitions' clock pins on branch buffers
# at the hub's centre. Some of their sinks lie 80 to 118 um away: the AXI
# slave's registers by the south pins and the partitions' clock pins. The
# placement estimate (M5 wire) read under 15 ps of slew there, while the
# routed and extracted top read 110 ps at TT on the registers (run
# signoff_08) and 137 to 193 ps on the partitions' clock pins, whose timing
# views give a clock-to-output that does not follow the input slew.
#
# After the tree, each clock net's register and partition clock sinks that
# lie further than top_clock_reach from its driver are gathered in groups no
# wider than top_clock_group, and each group gets a buffer at its centroid,
# driven from the same net. Port registers keep the trunk that cts.tcl gives
# them at the channel mouths.

proc clock_sink_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "cdeq_part"} {
        return [expr {[[$iterm getMTerm] getName] eq "clk" ? "partition" : ""}]
    }
    if {[$master isBlock]} {
        return ""
    }
    if {[regexp {^(SDF|DFF|ICG|DLL|DHL)} [$master getName]]} {
        return register
    }
    return ""
}

proc split_far_clock_sinks {reach group_width cell skip_patterns} {
    set block [ord::get_db_block]
    set dbu   [expr {double([$block getDbUnitsPerMicron])}]
    set nets  {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend nets $net
        }
    }
    set index 0
    foreach net $nets {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [$driver getAvgXY] ok dx dy
        set far {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver || [clock_sink_kind $iterm] eq ""} {
                continue
            }
            set name [[$iterm getInst] getName]
            set skip 0
            foreach pattern $skip_patterns {
                if {[string match $pattern $name]} {
                    set skip 1
                }
            }
            if {$skip} {
                continue
            }
            lassign [$iterm getAvgXY] ok sx sy
            set distance [expr {(abs($sx - $dx) + abs($sy - $dy)) / $dbu}]
            if {$distance > $reach} {
                lappend far [list $distance $sx $sy $iterm]
            }
        }
        # Groups: the farthest sink left and every far sink within the
        # group's width of it.
        set far [lsort -real -decreasing -index 0 $far]
        set sta_pins [dict create]
        if {[llength $far] > 0} {
            foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
                dict set sta_pins [sta::sta_to_db_pin $pin] $pin
            }
        }
        while {[llength $far] > 0} {
            lassign [lindex $far 0] seed_distance seed_x seed_y
            set group {}
            set rest  {}
            foreach sink $far {
                lassign $sink distance sx sy
                if {(abs($sx - $seed_x) + abs($sy - $seed_y)) / $dbu <= $group_width} {
                    lappend group $sink
                } else {
                    lappend rest $sink
                }
            }
            set far $rest
            set cx 0.0
            set cy 0.0
            set pins {}
            foreach sink $group {
                lassign $sink distance sx sy iterm
                set cx [expr {$cx + $sx}]
                set cy [expr {$cy + $sy}]
                lappend pins [dict get $sta_pins $iterm]
            }
            set cx [expr {$cx / [llength $group] / $dbu}]
            set cy [expr {$cy / [llength $group] / $dbu}]
            insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell $cell \
                -location [list $cx $cy] \
                -buffer_name clock_leaf_buffer_$index -net_name clock_leaf_net_$index
            set leaf_net [[lindex [lindex $group 0] 3] getNet]
            $leaf_net setSigType CLOCK
            puts [format "clock_leaves: %d sinks of %s at %.1f um from its driver, buffer at (%.1f, %.1f)" \
                [llength $group] [$net getName] $seed_distance $cx $cy]
            incr index
        }
    }
    puts "clock_leaves: $index buffers for far clock sinks"
    return $index
}
