# ---------------------------------------------------------------------------
# settings.tcl: floorplan, grid and routing settings of both levels
# ---------------------------------------------------------------------------
# Read by the OpenROAD scripts, scripts/check_floorplan.tcl, and by
# flow/bumps.py and scripts/cell_count.py, which take the plain
# 'set NAME VALUE' lines.

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
set abc_delay_ps           760
set slvt_share_max         0.32

# ---------------------------------------------------------------------------
# Partition floorplan
# ---------------------------------------------------------------------------
# The side is a multiple of 2.16 um, the common period of the rows (0.27 um,
# an even count) and of the M4 and M5 pin tracks (0.048 um), so that all four
# mirrored copies keep their rows and pins on the top's grid.
set size_grid              2.16

# The side gives about 51% over the L after placement and 54% after the clock
# tree and hold buffers, with the netlist at width 12.
set part_size              151.20
set part_utilization       0.54
set core_margin            0.54
set macro_gap              2.16
set notch_clearance        10.0
set hold_strip_width       2.16
set macro_row_halo         1.08
set tap_distance           25

# ---------------------------------------------------------------------------
# Partition grid
# ---------------------------------------------------------------------------
# Pitches are per VDD and VSS pair.
set part_m5_width          0.12
set part_m5_pitch          2.7
set part_m6_pitch          2.7
set part_memory_m5_width   0.216
set part_memory_m5_pitch   0.96

# Pin groups along the notch edges, in um from the reflex corner or the far end
set pin_group_length       24.0
set pin_end_margin         1.0
set exchange_pin_pitch     0.384
set far_pin_pitch          0.288

# ---------------------------------------------------------------------------
# Top floorplan
# ---------------------------------------------------------------------------
# The channel is a whole number of row pairs, and with it 2S + c lies 0.024 um
# off the 0.048 um track pitch, as the mirrored copies' pins need.
set channel_width          9.72
set bump_pitch             50.0
set bump_size              16.0

# Top grid. Within the hub's width, where the south pins run on M7, the M7
# straps are top_m7_hub_width wide, a VDD and a VSS strap every
# top_strap_pitch, the first VDD strap centred top_strap_offset from the
# core's lower left corner. Elsewhere M7 carries such a pair every
# top_m7_pitch. top_strap_pitch is an odd multiple of top_m7_pitch, so the
# hub's straps are a subset of the dense ones, and a VDD strap lies on the
# die's centre line, so that the mirrored partitions meet the same straps.
# M8 and M9 carry top_upper_straps_per_bump pairs every bump pitch,
# top_upper_width wide.
set top_strap_offset       1.92
set top_strap_pitch        3.84
set top_m7_hub_width       0.544
set top_m7_pitch           1.28
set top_upper_width        2.0
set top_upper_straps_per_bump 8

# ---------------------------------------------------------------------------
# Placement and scan
# ---------------------------------------------------------------------------
set place_density          0.64
set part_scan_chains       6
set top_scan_chains        4
set scan_band              5.4

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
set cts_cluster_size       16
set cts_cluster_diameter   24
# At the top, register and partition clock sinks further than this from
# their driver get a leaf buffer, one for each group of this width (um).
set top_clock_reach        35
set top_clock_group        30
set top_clock_leaf_cell    BUFx8_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
set part_min_layer         M2
set part_max_layer         M6
set top_min_layer          M2
set top_max_layer          M7
set part_supply_layer      M6
set top_supply_layer       M9
set clock_min_layer        M4
