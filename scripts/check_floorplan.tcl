# ---------------------------------------------------------------------------
# check_floorplan.tcl: placed layout against the floorplan and scan targets
# ---------------------------------------------------------------------------
# openroad -no_init -exit scripts/check_floorplan.tcl with LEVEL (part or top)
# and DB (the placed database) in the environment. Exits 1 on any miss.
source flow/settings.tcl

set level $::env(LEVEL)
if {![file exists $::env(DB)]} {
    puts "check_floorplan: FAIL, no database $::env(DB)"
    exit 1
}
read_db $::env(DB)

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "  pass  $text"
    } else {
        puts "  FAIL  $text"
        incr failures
    }
}

proc on_track {value} {
    set tracks [expr {($value - 0.012) / 0.048}]
    return [expr {abs($tracks - round($tracks)) < 1e-3}]
}

set die  [$block getDieArea]
set side [um [$die xMax]]
set half [expr {$side / 2.0}]
puts "check_floorplan: $level, side [format %.2f $side] um"

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set top_routing [set ${level}_max_layer]
set top_supply  [set ${level}_supply_layer]
verdict [expr {$top_routing eq [expr {$level eq "part" ? "M6" : "M7"}]}] "signal routing ends on $top_routing"
set high_pins {}
foreach bterm [$block getBTerms] {
    set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply : $top_routing}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [string range $limit 1 end]} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
verdict [expr {[llength $high_pins] == 0}] "signal pins on or below $top_routing, supply pins on or below $top_supply ([llength [lsort -unique $high_pins]] above)"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
set chains [set ${level}_scan_chains]
set first  0
set plain  0
set scan_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name]} {
        incr plain
    } elseif {[string match SDFH* $name]} {
        incr scan_flops
    }
}
verdict [expr {$plain == 0}] "no flop without scan ($plain found)"

# Chains are traced from scan_in to scan_out through the scan flops, lockup
# latches and the buffers that port buffering and repair put on the way.
proc buffer_output {iterm} {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        return [[$inst findITerm Y] getNet]
    }
    return ""
}

proc next_stage {net depth} {
    foreach iterm [$net getITerms] {
        set pin  [[$iterm getMTerm] getName]
        set cell [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $cell])} {
            return $iterm
        }
    }
    if {$depth < 4} {
        foreach iterm [$net getITerms] {
            set output [buffer_output $iterm]
            if {$output ne "" && $output ne "NULL"} {
                set found [next_stage $output [expr {$depth + 1}]]
                if {$found ne ""} {
                    return $found
                }
            }
        }
    }
    return ""
}

proc reaches {net target depth} {
    if {$net eq $target} {
        return 1
    }
    if {$depth < 4} {
        foreach iterm [$net getITerms] {
            set output [buffer_output $iterm]
            if {$output ne "" && $output ne "NULL" && [reaches $output $target [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

set lengths {}
set visited 0
for {set c 0} {$c < $chains} {incr c} {
    set index  [expr {$first + $c}]
    set net    [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    while {[set iterm [next_stage $net 0]] ne "" && $length < 100000} {
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr length
            set net [[$inst findITerm QN] getNet]
        } else {
            set net [[$inst findITerm Q] getNet]
        }
    }
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    verdict [reaches $net $out_net 0] "chain $index ends on scan_out\[$index\]"
    lappend lengths $length
    incr visited $length
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {$visited == $scan_flops}] "chains hold all $scan_flops scan flops ($visited)"
verdict [expr {$longest - $shortest <= 1}] "chains balanced ([join $lengths {, }])"

if {$level eq "part"} {
    # -----------------------------------------------------------------------
    # Utilization over the L
    # -----------------------------------------------------------------------
    set area 0.0
    foreach inst [$block getInsts] {
        set box  [$inst getBBox]
        set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    set utilization [expr {$area / (0.75 * $side * $side)}]
    verdict [expr {abs($utilization - $part_utilization) <= 0.04}] \
        [format "utilization over the L %.1f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $part_utilization}]]

    # -----------------------------------------------------------------------
    # Notch kept out
    # -----------------------------------------------------------------------
    set inside 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[um [$box xMax]] > $half + 1e-3 && [um [$box yMax]] > $half + 1e-3} {
            incr inside
        }
    }
    verdict [expr {$inside == 0}] "no cell or memory in the notch ($inside found)"
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {abs([um [$box xMin]] - $half) < 1e-3 && abs([um [$box yMin]] - $half) < 1e-3} {
            lappend blocked [[$box getTechLayer] getName]
        }
    }
    set missing {}
    foreach layer {M1 M2 M3 M4 M5 M6} {
        if {$layer ni $blocked} {
            lappend missing $layer
        }
    }
    verdict [expr {[llength $missing] == 0}] "notch blocked on M1 to M6 (missing: $missing)"
    set supply_inside 0
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[um [$box xMax]] > $half + 0.01 && [um [$box yMax]] > $half + 0.01} {
                    incr supply_inside
                }
            }
        }
    }
    verdict [expr {$supply_inside == 0}] "no supply wire in the notch ($supply_inside found)"

    # -----------------------------------------------------------------------
    # Memories on the outer edges, pins facing the logic
    # -----------------------------------------------------------------------
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box    [$inst getBBox]
        set orient [$inst getOrient]
        set x1 [um [$box xMin]]
        set x2 [um [$box xMax]]
        set y1 [um [$box yMin]]
        set y2 [um [$box yMax]]
        set on_edge [expr {$x1 < 1e-3 || abs($x2 - $side) < 0.06 || $y1 < 1e-3}]
        if {$orient eq "MY"} {
            set pin_x $x2
        } else {
            set pin_x $x1
        }
        set faces_in [expr {$orient in {R0 MY} && $pin_x > 1e-3 && abs($pin_x - $side) > 0.06}]
        set near_vertical   [expr {$y2 > $half && $x2 > $half - $notch_clearance}]
        set near_horizontal [expr {$x2 > $half && $y2 > $half - $notch_clearance}]
        verdict [expr {$on_edge && $faces_in && !$near_vertical && !$near_horizontal}] \
            [format "%s %s at (%.2f, %.2f): outer edge, pins inward, %.0f um from the notch" \
                [$inst getName] $orient $x1 $y1 $notch_clearance]
    }

    # -----------------------------------------------------------------------
    # Pins on the notch edges
    # -----------------------------------------------------------------------
    set misplaced {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
        set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
        set vertical   [expr {$layer eq "M4" && abs([um [$box xMax]] - $half) < 1e-3 && $y >= $half && [on_track $y]}]
        set horizontal [expr {$layer eq "M5" && abs([um [$box yMax]] - $half) < 1e-3 && $x >= $half && [on_track $x]}]
        set near  [expr {$pin_group_length + $pin_end_margin}]
        set ok [expr {$vertical || $horizontal}]
        if {[regexp {^fx_} $name]} {
            set ok [expr {$vertical && $y <= $half + $near}]
        } elseif {[regexp {^ix_} $name]} {
            set ok [expr {$horizontal && $x <= $half + $near}]
        } elseif {[regexp {^(dist|mrg)_} $name]} {
            set ok [expr {$horizontal && $x >= $side - $near}]
        } elseif {$name eq "clk"} {
            set ok [expr {$vertical && $y <= $half + 2.0}]
        }
        if {!$ok} {
            lappend misplaced $name
        }
    }
    verdict [expr {[llength $misplaced] == 0}] "pins on their notch edge, layer and track ([llength $misplaced] off: [lrange $misplaced 0 5])"
} else {
    # -----------------------------------------------------------------------
    # Partitions, channels and hub
    # -----------------------------------------------------------------------
    set part_side [um [[[ord::get_db] findMaster cdeq_part] getWidth]]
    set channel   [expr {$side - 2 * $part_side}]
    verdict [expr {$channel <= 10.0 + 1e-6 && abs($channel - $channel_width) < 1e-3}] [format "channel %.2f um" $channel]
    set far [expr {$part_side + $channel}]
    foreach index {0 1 2 3} x [list 0 $far 0 $far] y [list 0 0 $far $far] orientation {R0 MY MX R180} {
        set inst [$block findInst u_part$index]
        lassign [$inst getLocation] ix iy
        verdict [expr {[$inst getOrient] eq $orientation && abs([um $ix] - $x) < 1e-3 && abs([um $iy] - $y) < 1e-3}] \
            "u_part$index [$inst getOrient] at ([um $ix], [um $iy])"
    }
    set off_track 0
    set pins      0
    foreach index {0 1 2 3} {
        foreach iterm [[$block findInst u_part$index] getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set box   [$iterm getBBox]
            set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
            if {$layer eq "M4"} {
                set centre [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
            } else {
                set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
            }
            incr pins
            if {![on_track $centre]} {
                incr off_track
            }
        }
    }
    verdict [expr {$off_track == 0}] "partition pins on the top's tracks in all four orientations ($off_track of $pins off)"

    set centre [expr {$side / 2.0}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
            continue
        }
        set box [$inst getBBox]
        set cx [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
        set cy [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
        set in_hub [expr {abs($cx - $centre) < $part_side / 2.0 && abs($cy - $centre) < $part_side / 2.0}]
        set off_axis [expr {abs($cx - $centre) > 10 && abs($cy - $centre) > 10}]
        verdict [expr {$in_hub && $off_axis}] "[$inst getName] in a hub quadrant"
    }
    set misplaced {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set edge other
        if {[$box xMin] == 0} {
            set edge west
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
        } elseif {[$box yMin] == 0} {
            set edge south
        }
        set expected south
        if {[string match in_* $name]} {
            set expected west
        } elseif {[string match out_* $name]} {
            set expected east
        }
        if {$edge ne $expected} {
            lappend misplaced $name
        }
    }
    verdict [expr {[llength $misplaced] == 0}] "samples west, results east, AXI, clocks and test south ([llength $misplaced] off)"
}

if {$failures} {
    puts "check_floorplan: FAIL, $failures miss(es)"
    exit 1
}
puts "check_floorplan: PASS"
