# ---------------------------------------------------------------------------
# part_floorplan.tcl: L-shaped partition outline, memories and pins
# ---------------------------------------------------------------------------
source flow/setup.tcl

read_verilog $build_dir/synth.v
link_design cdeq_part
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ---------------------------------------------------------------------------
# Side of the partition from the netlist's area
# ---------------------------------------------------------------------------
# Scan flops replace the plain ones during placement, so their extra width
# counts already.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
        set extra [expr {[microns [$scan_master getWidth]] - [microns [$master getWidth]]}]
        set cell_area [expr {$cell_area + $extra * [microns [$master getHeight]]}]
    }
}

# The side is fixed in the settings, since the top's die and bump table follow
# from it. It was derived from the placed partition with its clock tree, and
# must still cover what this netlist needs at the target.
set l_area [expr {($cell_area + $macro_area) / $part_utilization}]
set needed [expr {$size_grid * ceil(sqrt($l_area / 0.75) / $size_grid)}]
set side   $part_size
if {[info exists ::env(PART_SIZE)] && $::env(PART_SIZE) ne ""} {
    set side $::env(PART_SIZE)
}
set half [expr {$side / 2.0}]
puts [format "partition: cells %.1f um2 with scan, memories %.1f um2, side needed %.2f um, side %.2f um, L utilization %.3f" \
    $cell_area $macro_area $needed $side [expr {($cell_area + $macro_area) / (0.75 * $side * $side)}]]
if {$side < $needed - 1e-6} {
    error "partition side $side um is below the [format %.2f $needed] um that the netlist needs at [expr {100 * $part_utilization}]%"
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The notch is the north-east quarter in the R0 view. Rows exist only in the
# L, two rows in from its edges so that the outer rails keep their vias.
set outline [list 0 0 $side 0 $side $half $half $half $half $side 0 $side]
set low     $core_margin
set high    [expr {$side - $core_margin}]
set inner   [expr {$half - $core_margin}]
set core    [list $low $low $high $low $high $inner $inner $inner $inner $high $low $high]
initialize_floorplan -die_area $outline -core_area $core -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# The notch belongs to the top: no cell, and no wire on any layer the partition routes.
set notch [list [expr {round($half * $dbu)}] [expr {round($half * $dbu)}] \
                [expr {round($side * $dbu)}] [expr {round($side * $dbu)}]]
odb::dbBlockage_create $block {*}$notch
foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$notch
}

# ---------------------------------------------------------------------------
# Memories on the outer edges, pins facing the logic
# ---------------------------------------------------------------------------
# Forward-path memories and the tap banks stand on the west edge (MY, pins
# east), the synthesis memories on the east edge of the south arm (R0, pins
# west), and reorder B on the south edge below the inverse exchange pins.
proc macro_size {name} {
    global block
    set master [[$block findInst $name] getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# The memories stand flush with the outline, in the margin outside the rows,
# which place_macro refuses: odb places them.
proc place_memory {name x y orientation} {
    global block dbu
    set inst [$block findInst $name]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "memory %-26s %-5s at %8.3f %8.3f" $name $orientation $x $y]
}

set top_edge $side
foreach name {u_reorder_a u_history u_analysis_coef u_tap_a u_tap_b} {
    lassign [macro_size $name.u_macro] width height
    set y [expr {$size_grid * floor(($top_edge - $height) / $size_grid)}]
    if {$y < 0} {
        error "west column: no room for $name"
    }
    place_memory $name.u_macro 0 $y MY
    set top_edge [expr {$y - $macro_gap}]
}

set site_width 0.054
set top_edge   [expr {$half - $notch_clearance}]
foreach name {u_overlap u_synthesis_coef} {
    lassign [macro_size $name.u_macro] width height
    set x [expr {$site_width * floor(($side - $width) / $site_width)}]
    set y [expr {$size_grid * floor(($top_edge - $height) / $size_grid)}]
    if {$y < 0} {
        error "east column: no room for $name"
    }
    place_memory $name.u_macro $x $y R0
    set top_edge [expr {$y - $macro_gap}]
}

set x [expr {$site_width * round($half / $site_width)}]
place_memory u_reorder_b.u_macro $x 0 MY

# Strips beside each pin edge stay free of logic until the clock tree, for the
# hold buffers that every memory input needs. They start past the end caps
# that tapcell puts at the rows' ends.
set end_cap [[$db findMaster TAPCELL_ASAP7_75t_L] getWidth]
set hold_strips {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box   [$inst getBBox]
    set halo  [expr {round(($macro_row_halo + 0.054) * $dbu) + $end_cap}]
    set strip [expr {round($hold_strip_width * $dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set x1 [expr {[$box xMax] + $halo}]
        set away high
    } else {
        set x1 [expr {[$box xMin] - $halo - $strip}]
        set away low
    }
    lappend hold_strips [list [odb::dbBlockage_create $block $x1 [$box yMin] [expr {$x1 + $strip}] [$box yMax]] $away]
}

# ---------------------------------------------------------------------------
# Pins on the notch edges
# ---------------------------------------------------------------------------
# M4 on the vertical edge, M5 on the horizontal edge, both on tracks at
# 0.012 + 0.048 k um, which the mirrored copies share with the top.
proc port_bits {patterns} {
    global block
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
                regexp {\[(\d+)\]$} $name -> index
                if {![info exists index]} {
                    set index 0
                }
                lappend bits [list $name $index]
                unset index
            }
        }
        foreach bit [lsort -integer -index 1 [lsort -index 0 $bits]] {
            lappend names [lindex $bit 0]
        }
    }
    return $names
}

proc place_pin_row {names edge start step} {
    global half
    set track_pitch  0.048
    set track_offset 0.012
    set position $start
    foreach name $names {
        set track [expr {$track_offset + $track_pitch * round(($position - $track_offset) / $track_pitch)}]
        if {$edge eq "vertical"} {
            place_pin -pin_name $name -layer M4 -location [list [expr {$half - 0.096}] $track] -pin_size {0.192 0.024}
        } else {
            place_pin -pin_name $name -layer M5 -location [list $track [expr {$half - 0.096}]] -pin_size {0.024 0.192}
        }
        set position [expr {$position + $step}]
    }
}

set near_corner [expr {$half + $pin_end_margin}]
set far_end     [expr {$side - $pin_end_margin}]

# Vertical edge: clock at the reflex corner, forward exchange beside it
place_pin_row [port_bits {clk fx_out_valid fx_out_frame_start fx_out_re* fx_out_im* fx_in_valid fx_in_frame_start fx_in_re* fx_in_im*}] \
    vertical $near_corner $exchange_pin_pitch

# Vertical edge, far end: configuration, reset, index and test
place_pin_row [port_bits {cfg_valid cfg_write cfg_mem* cfg_addr* cfg_wdata* cfg_bist_start cfg_ack cfg_rdata* cfg_parity_err* cfg_bist_done cfg_bist_fail* cfg_bank_used \
                          rst_n part_index* scan_en test_mode scan_in* scan_out*}] \
    vertical $far_end -$far_pin_pitch

# Horizontal edge: inverse exchange beside the reflex corner
place_pin_row [port_bits {ix_out_valid ix_out_frame_start ix_out_re* ix_out_im* ix_in_valid ix_in_frame_start ix_in_re* ix_in_im*}] \
    horizontal $near_corner $exchange_pin_pitch

# Horizontal edge, far end: samples in and out beside the channel mouth
place_pin_row [port_bits {dist_valid dist_frame_start dist_tag* dist_i* dist_q* mrg_valid mrg_seg_start mrg_i* mrg_q*}] \
    horizontal $far_end -$exchange_pin_pitch

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND}} {
        error "pin [$bterm getName] has no place on the notch edges"
    }
}

# ---------------------------------------------------------------------------
# Well taps
# ---------------------------------------------------------------------------
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_row_halo \
    -halo_width_y $macro_row_halo

# A tap that lands in a hold strip moves to the strip's side away from the
# memory, still well within the tap distance.
set site [expr {round($site_width * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_L"} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach entry $hold_strips {
        lassign $entry strip away
        set box [$strip getBBox]
        if {$x + $end_cap > [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            if {$away eq "high"} {
                set x [expr {(([$box xMax] + $site - 1) / $site) * $site}]
            } else {
                set x [expr {(([$box xMin] - $end_cap) / $site) * $site}]
            }
            $inst setPlacementStatus PLACED
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
        }
    }
}

write_db $build_dir/floorplan.odb
