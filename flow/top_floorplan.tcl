# ---------------------------------------------------------------------------
# top_floorplan.tcl: four mirrored partitions around the hub
# ---------------------------------------------------------------------------
source flow/setup.tcl

read_verilog $build_dir/synth.v
link_design cdeq_top
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# ---------------------------------------------------------------------------
# Outline from the partition abstract
# ---------------------------------------------------------------------------
# Partitions of side S sit in the corners with channels of width c between
# them, so their notches form the hub, a square of side S + c at the centre.
set side    [expr {double([[$db findMaster cdeq_part] getWidth]) / $dbu}]
set half    [expr {$side / 2.0}]
set channel $channel_width
set die     [expr {2 * $side + $channel}]
set centre  [expr {$die / 2.0}]
puts [format "top: partition side %.2f um, channel %.2f um, die %.2f um, hub %.2f um" $side $channel $die [expr {$side + $channel}]]

# Rows fill the hub and the four channels, two rows clear of every partition
# edge and of the die edge.
set m  $core_margin
set a  [expr {$half + $m}]
set b  [expr {$side + $m}]
set b2 [expr {$side + $channel - $m}]
set e  [expr {$die - $half - $m}]
set d  [expr {$die - $m}]
set cross [list $m $b  $a $b  $a $a  $b $a  $b $m  $b2 $m  $b2 $a  $e $a  $e $b  $d $b \
                $d $b2 $e $b2 $e $e  $b2 $e $b2 $d $b $d  $b $e  $a $e  $a $b2 $m $b2]
initialize_floorplan -die_area [list 0 0 $die 0 $die $die 0 $die] -core_area $cross -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Well taps
# ---------------------------------------------------------------------------
# Taps go in before any macro is placed. tapcell would cut the hub's rows
# under the partitions' bounding boxes, although only their L is occupied, and
# pdngen leaves rails out of row pieces cut off between a partition and a
# profile memory.
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_row_halo \
    -halo_width_y $macro_row_halo

# ---------------------------------------------------------------------------
# Profile memories in the hub's quadrants
# ---------------------------------------------------------------------------
# Each stands midway between the hub's centre and its corner, away from the
# corners where the partitions' exchange pins and clock pins meet, with its
# pins facing the hub's north-south axis.
set quadrant_centre [expr {($half + $centre) / 2.0}]
set far_centre      [expr {$die - $quadrant_centre}]
set site_width      0.054
foreach inst [$block getInsts] {
    if {[regexp {g_profile\\?\[(\d)\\?\]} [$inst getName] -> profile] && [[$inst getMaster] isBlock]} {
        set profile_memory($profile) $inst
    }
}
foreach profile {0 1 2 3} x_centre [list $quadrant_centre $far_centre $quadrant_centre $far_centre] \
                          y_centre [list $quadrant_centre $quadrant_centre $far_centre $far_centre] \
                          orientation {MY R0 MY R0} {
    set inst   $profile_memory($profile)
    set master [$inst getMaster]
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set x [expr {$site_width * round(($x_centre - $width / 2.0) / $site_width)}]
    set y [expr {$size_grid * round(($y_centre - $height / 2.0) / $size_grid)}]
    $inst setOrient $orientation
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "profile memory %d %-3s at %8.3f %8.3f" $profile $orientation $x $y]
}

# The rows run on under each memory: its taps give way to a pair at its sides,
# and a blockage keeps logic out of it and its halo.
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_width  [$tap_master getWidth]
set halo       [to_dbu $macro_row_halo]
foreach profile {0 1 2 3} {
    set box  [$profile_memory($profile) getBBox]
    set left [expr {[$box xMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set low  [expr {[$box yMin] - $halo}]
    set high [expr {[$box yMax] + $halo}]
    odb::dbBlockage_create $block $left $low $right $high
    set rows {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $tap_master} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x + $tap_width > $left && $x < $right && $y >= $low && $y < $high} {
            dict set rows $y [$inst getOrient]
            odb::dbInst_destroy $inst
        }
    }
    set site [to_dbu $site_width]
    dict for {y orientation} $rows {
        foreach x [list [expr {(($left - $tap_width) / $site) * $site}] [expr {(($right + $site - 1) / $site) * $site}]] {
            set tap [odb::dbInst_create $block $tap_master "TAP_PROFILE_${profile}_${x}_$y"]
            $tap setOrient $orientation
            $tap setLocation $x $y
            $tap setPlacementStatus LOCKED
        }
    }
}

# ---------------------------------------------------------------------------
# Partitions, one abstract in four orientations
# ---------------------------------------------------------------------------
set far [expr {$side + $channel}]
foreach index {0 1 2 3} x [list 0 $far 0 $far] y [list 0 0 $far $far] orientation {R0 MY MX R180} {
    set inst [$block findInst u_part$index]
    $inst setOrient $orientation
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "partition u_part%d %-4s at %8.3f %8.3f" $index $orientation $x $y]
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Samples enter through the west channel and leave through the east one on
# M4. AXI, clocks, resets and test come up the south channel on M3, M5 and M7
# in turn: the global router takes no layer over a partition as free, M7
# included, so no top wire crosses one.
proc bus_bits {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            lappend group [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

proc spread_pins {names layer edge middle pitch} {
    global die
    set position [expr {$middle - ([llength $names] - 1) * $pitch / 2.0}]
    foreach name $names {
        if {$edge eq "west"} {
            place_pin -pin_name $name -layer $layer -location [list 0.096 $position] -pin_size {0.192 0.024}
        } else {
            place_pin -pin_name $name -layer $layer -location [list [expr {$die - 0.096}] $position] -pin_size {0.192 0.024}
        }
        set position [expr {$position + $pitch}]
    }
}

# M7 pins keep off the tracks of the M7 supply straps.
proc strap_clear {position} {
    global core_margin top_strap_offset top_strap_pitch
    set phase [expr {fmod($position - $core_margin - $top_strap_offset, $top_strap_pitch / 2)}]
    return [expr {$phase > 0.5 && $phase < $top_strap_pitch / 2 - 0.5}]
}

# The layers share the pins in proportion to their free tracks, with at least
# one free track between neighbouring pins.
proc channel_pins {names layers low high} {
    set tracks {M3 {0.009 0.036} M5 {0.012 0.048} M7 {0.016 0.064}}
    set capacity 0
    foreach layer $layers {
        lassign [dict get $tracks $layer] offset pitch
        set spots($layer) {}
        for {set x [expr {$offset + $pitch * ceil(($low - $offset) / $pitch)}]} {$x <= $high} {set x [expr {$x + $pitch}]} {
            if {$layer ne "M7" || [strap_clear $x]} {
                lappend spots($layer) $x
            }
        }
        incr capacity [expr {[llength $spots($layer)] / 2}]
    }
    if {$capacity < [llength $names]} {
        error "south channel: [llength $names] pins, room for $capacity"
    }
    set first 0
    foreach layer $layers {
        set share [expr {$layer eq [lindex $layers end] ? [llength $names] - $first
                         : round([llength $names] * ([llength $spots($layer)] / 2) / double($capacity))}]
        set group  [lrange $names $first [expr {$first + $share - 1}]]
        set stride [expr {double([llength $spots($layer)]) / [llength $group]}]
        set index  [expr {$stride / 2.0}]
        foreach name $group {
            place_pin -pin_name $name -layer $layer -location [list [lindex $spots($layer) [expr {int($index)}]] 0.096] -pin_size {0.032 0.192}
            set index [expr {$index + $stride}]
        }
        incr first $share
    }
}

spread_pins [bus_bits {in_valid in_seg_start in_prelude in_i0* in_q0* in_i1* in_q1*}] M4 west $centre 0.192
spread_pins [bus_bits {out_valid out_seg_start out_i0* out_q0* out_i1* out_q1*}] M4 east $centre 0.192
channel_pins [bus_bits {clk axi_aclk s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* rst_n axi_aresetn scan_en test_mode scan_in* scan_out*}] \
    {M3 M5 M7} [expr {$side + $m + 0.2}] [expr {$side + $channel - $m - 0.2}]

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND}} {
        error "pin [$bterm getName] has no place on the edges"
    }
}

write_db $build_dir/floorplan.odb
