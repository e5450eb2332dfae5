# ---------------------------------------------------------------------------
# top_pdn.tcl: hub grid, M7 to the partitions, M8 and M9 under the bumps
# ---------------------------------------------------------------------------
source flow/setup.tcl
read_db $build_dir/floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [expr {double([[$block getDieArea] xMax]) / $dbu}]
set side  [expr {double([[$db findMaster cdeq_part] getWidth]) / $dbu}]
set core_origin [expr {double([[$block getCoreArea] xMin]) / $dbu}]

proc to_dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Strap patterns
# ---------------------------------------------------------------------------
# M7 carries 0.544 um straps, the widest the layer allows. The hub's width
# keeps one pair in an odd number of the dense pattern, so the trim below
# only removes straps.
set m7_width 0.544
set hub_low  [expr {$side / 2.0}]
set hub_high [expr {$side / 2.0 + $side + $channel_width}]
set hub_ratio [expr {$top_strap_pitch / $top_m7_pitch}]
if {abs($hub_ratio - round($hub_ratio)) > 1e-6 || int(round($hub_ratio)) % 2 == 0} {
    error "top_strap_pitch $top_strap_pitch is not an odd multiple of top_m7_pitch $top_m7_pitch"
}
if {abs($top_m7_hub_width - $m7_width) > 1e-6} {
    error "top_m7_hub_width $top_m7_hub_width differs from the M7 strap width $m7_width"
}
set m7_offset [expr {fmod($top_strap_offset, $top_m7_pitch)}]

# M8 and M9 repeat every eighth of the bump pitch, 2 um wide with the 1 um
# gap that the deck asks beside long wide straps: 32% of each layer per rail.
# The pattern starts as flow/bumps.py places it, a VSS strap first.
set bump_count  [expr {floor($die / $bump_pitch)}]
set bump_first  [expr {($die - ($bump_count - 1) * $bump_pitch) / 2.0}]
set upper_pitch [expr {$bump_pitch / $top_upper_straps_per_bump}]
set upper_first [expr {$bump_first - 1.25 * $upper_pitch}]
while {$upper_first - $upper_pitch - $top_upper_width / 2.0 > 0} {
    set upper_first [expr {$upper_first - $upper_pitch}]
}
set upper_first [expr {$upper_first - $upper_pitch / 2.0}]
puts [format "grid: %d x %d bumps from %.3f um, M8 and M9 pairs every %.3f um from %.4f um" \
    [expr {int($bump_count)}] [expr {int($bump_count)}] $bump_first $upper_pitch $upper_first]
puts [format "grid: M7 pairs every %.3f um, within the hub's width (%.2f to %.2f um) every %.3f um" \
    $top_m7_pitch $hub_low $hub_high $top_strap_pitch]

# ---------------------------------------------------------------------------
# Hub and channels
# ---------------------------------------------------------------------------
# Rails and M5/M6 straps follow the cross-shaped core, as in the partition.
define_pdn_grid -name hub -voltage_domains CORE
add_pdn_stripe -grid hub -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid hub -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid hub -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid hub -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# ---------------------------------------------------------------------------
# Die-wide straps
# ---------------------------------------------------------------------------
add_pdn_stripe -grid hub -layer M7 -width $m7_width -spacing [expr {$top_m7_pitch / 2.0 - $m7_width}] \
    -pitch $top_m7_pitch -offset $m7_offset -starts_with POWER -allow_out_of_core -extend_to_boundary
foreach layer {M8 M9} {
    add_pdn_stripe -grid hub -layer $layer -width $top_upper_width \
        -spacing [expr {$upper_pitch / 2.0 - $top_upper_width}] -pitch $upper_pitch \
        -offset [expr {$upper_first - $core_origin}] -starts_with GROUND -allow_out_of_core -extend_to_boundary
}

add_pdn_connect -grid hub -layers {M1 M2}
add_pdn_connect -grid hub -layers {M2 M5}
add_pdn_connect -grid hub -layers {M5 M6}
add_pdn_connect -grid hub -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid hub -layers {M7 M8}
add_pdn_connect -grid hub -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Partitions and memories
# ---------------------------------------------------------------------------
# Every M7 strap takes a via array at each crossing with a partition M6 pin.
define_pdn_grid -name partitions -macro -cells cdeq_part -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name memories -macro -cells $top_macros -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# ---------------------------------------------------------------------------
# M7 within the hub's width
# ---------------------------------------------------------------------------
# Only the pairs of the hub's pattern stay there; the other straps go, with
# their vias to M6 and M8.
proc via_layers {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set removed_straps 0
set removed_vias   0
foreach net {VDD VSS} {
    set cut {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            set low  [expr {double([$box xMin]) / $dbu}]
            set high [expr {double([$box xMax]) / $dbu}]
            if {$high <= $hub_low || $low >= $hub_high} {
                continue
            }
            set phase [expr {(($low + $high) / 2.0 - $core_origin - $top_strap_offset) / ($top_strap_pitch / 2.0)}]
            if {abs($phase - round($phase)) < 1e-3} {
                continue
            }
            lappend cut [list [$box xMin] [$box xMax]]
            odb::dbSBox_destroy $box
            incr removed_straps
        }
    }
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || "M7" ni [via_layers $box]} {
                continue
            }
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            foreach span $cut {
                if {$centre >= [lindex $span 0] && $centre <= [lindex $span 1]} {
                    odb::dbSBox_destroy $box
                    incr removed_vias
                    break
                }
            }
        }
    }
}
puts "grid: $removed_straps M7 strap pieces and $removed_vias vias taken out within the hub's width"

# ---------------------------------------------------------------------------
# Rails cut at the profile memories
# ---------------------------------------------------------------------------
# The rows run on under each profile memory, and so did the M1 and M2 rails,
# into its M1 to M4 obstructions (8 shorts, one for each rail net and memory,
# run signoff_06). pdngen drops a rail piece that lies wholly inside a
# partition's bounding box, so the rails are cut here instead: across the
# memory and its halo, each rail and its M1 to M2 via bar become a piece on
# either side, and the via stacks to M5 on the removed part go with it.
set halo  [to_dbu $macro_row_halo]
set cut_rails 0
set cut_stacks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $top_macros} {
        continue
    }
    set box   [$inst getBBox]
    set left  [expr {[$box xMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set low   [expr {[$box yMin] - $halo}]
    set high  [expr {[$box yMax] + $halo}]
    foreach net {VDD VSS} {
        set stacks {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                if {[$shape getWireShapeType] ne "FOLLOWPIN" || $y <= $low || $y >= $high
                    || [$shape xMax] <= $left || [$shape xMin] >= $right} {
                    continue
                }
                set pieces {}
                if {[$shape xMin] < $left} {
                    lappend pieces [list [$shape xMin] $left]
                }
                if {[$shape xMax] > $right} {
                    lappend pieces [list $right [$shape xMax]]
                }
                if {[$shape isVia]} {
                    set bar    [$shape getBlockVia]
                    set params [$bar getViaParams]
                    set pitch  [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
                    set extra  [expr {[$params getXCutSize] + [$params getXTopEnclosure] * 2 - $pitch}]
                    foreach piece $pieces {
                        lassign $piece x1 x2
                        set cuts [expr {($x2 - $x1 - $extra - 2 * [$params getXTopEnclosure]) / $pitch}]
                        if {$cuts < 1} {
                            continue
                        }
                        set name "[$bar getName]_cut_$cuts"
                        set via [$block findVia $name]
                        if {$via eq "NULL"} {
                            $params setNumCutCols $cuts
                            set via [odb::dbVia_create $block $name]
                            $via setViaGenerateRule [$bar getViaGenerateRule]
                            $via setViaParams $params
                        }
                        odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] $y FOLLOWPIN
                    }
                } else {
                    foreach piece $pieces {
                        lassign $piece x1 x2
                        odb::dbSBox_create $swire [$shape getTechLayer] $x1 [$shape yMin] $x2 [$shape yMax] FOLLOWPIN
                    }
                    incr cut_rails
                }
                odb::dbSBox_destroy $shape
            }
        }
        # Stacks from a removed rail part to M5, and their M3 patches
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] || [lindex [via_layers $shape] 0] ne "M2"} {
                    continue
                }
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                if {$x > $left && $x < $right && $y > $low && $y < $high} {
                    lappend stacks [list $x $y]
                }
            }
        }
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set layer [lindex [via_layers $shape] 0]
                } else {
                    set layer [[$shape getTechLayer] getName]
                }
                if {$layer ni {M2 M3 M4}} {
                    continue
                }
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                foreach stack $stacks {
                    if {abs($x - [lindex $stack 0]) <= 1 && abs($y - [lindex $stack 1]) <= 1} {
                        odb::dbSBox_destroy $shape
                        incr cut_stacks
                        break
                    }
                }
            }
        }
    }
}
puts "grid: $cut_rails rail pieces and $cut_stacks via stack shapes cut at the profile memories"

# ---------------------------------------------------------------------------
# Supply pins on the bumps
# ---------------------------------------------------------------------------
# pdngen leaves pins where the straps meet the die's edge. The block is fed
# through its bumps, so each bump's footprint over the M9 straps of its net
# becomes the net's pin, and the edge pins go.
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}

# BUMPS names another table, for the check's fault case.
set bump_table flow/bumps.csv
if {[info exists ::env(BUMPS)] && $::env(BUMPS) ne ""} {
    set bump_table $::env(BUMPS)
}
set m9 [[ord::get_db_tech] findLayer M9]
set table [open $bump_table]
set bumps 0
foreach line [split [read $table] "\n"] {
    if {[string match "#*" $line] || [string match "bump,*" $line] || [string trim $line] eq ""} {
        continue
    }
    if {![regexp {^(B\d+),(VDD|VSS),([\d.]+),([\d.]+),([\d.]+),M9,([\d. ]+)$} $line -> name net x y size lands]} {
        error "$bump_table: unread line '$line'"
    }
    set half  [expr {$size / 2.0}]
    set left  [to_dbu [expr {$x - $half}]]
    set right [to_dbu [expr {$x + $half}]]
    set low   [to_dbu [expr {$y - $half}]]
    set high  [to_dbu [expr {$y + $half}]]
    set found {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"
                || [$box xMax] <= $left || [$box xMin] >= $right
                || [$box yMax] <= $low || [$box yMin] >= $high} {
                continue
            }
            lappend found [list [expr {max([$box xMin], $left)}] [expr {max([$box yMin], $low)}] \
                                [expr {min([$box xMax], $right)}] [expr {min([$box yMax], $high)}] \
                                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
        }
    }
    # The table and the grid agree strap by strap.
    foreach land [split [string trim $lands]] {
        set hit 0
        foreach shape $found {
            if {abs([lindex $shape 4] - $land) < 0.002} {
                set hit 1
            }
        }
        if {!$hit} {
            error "bump $name at ($x, $y): no $net strap on M9 at $land um"
        }
    }
    if {[llength $found] < 3} {
        error "bump $name at ($x, $y): [llength $found] $net straps on M9 under it, fewer than three"
    }
    set bterm [lindex [[$block findNet $net] getBTerms] 0]
    set bpin  [odb::dbBPin_create $bterm]
    foreach shape $found {
        odb::dbBox_create $bpin $m9 {*}[lrange $shape 0 3]
    }
    $bpin setPlacementStatus FIRM
    incr bumps
}
close $table
if {$bumps != $bump_count * $bump_count} {
    error "$bump_table has $bumps bumps, the die $bump_count x $bump_count"
}
puts "grid: $bumps bumps, each the pin of its net over at least three M9 straps"

check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------------------
# Strap coverage per rail
# ---------------------------------------------------------------------------
# M7 is counted apart outside and within the hub's width.
foreach net {VDD VSS} {
    foreach layer {M7 M8 M9} {
        set area 0.0
        set outside 0.0
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                set piece [expr {double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
                set area [expr {$area + $piece}]
                if {[$box xMax] <= [to_dbu $hub_low] || [$box xMin] >= [to_dbu $hub_high]} {
                    set outside [expr {$outside + $piece}]
                }
            }
        }
        if {$layer eq "M7"} {
            set band [expr {($die - ($hub_high - $hub_low)) * $die}]
            puts [format "grid: %s on M7 covers %.1f%% outside the hub's width, %.1f%% within it" $net \
                [expr {100.0 * $outside / $band}] [expr {100.0 * ($area - $outside) / ($die * $die - $band)}]]
        } else {
            puts [format "grid: %s on %s covers %.1f%% of the die" $net $layer [expr {100.0 * $area / ($die * $die)}]]
        }
    }
}

write_db $build_dir/pdn.odb
