# ---------------------------------------------------------------------------
# top_pdn.tcl: hub grid, M7 to the partitions, M8 and M9 under the bumps
# ---------------------------------------------------------------------------
source flow/setup.tcl
read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [expr {double([[$block getDieArea] xMax]) / $dbu}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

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
# M7 crosses the partitions' M6 pins. M8 and M9 carry a VDD and a VSS strap
# under every bump row and column, 3.125 um either side of the bump's centre,
# repeating every quarter of the bump pitch: each rail covers 1.6 um of every
# 12.5 um (12.8%) of both layers, and every bump lands on a strap of its net.
set core_origin [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set bump_count  [expr {floor($die / $bump_pitch)}]
set bump_first  [expr {($die - ($bump_count - 1) * $bump_pitch) / 2.0}]
set strap_pitch [expr {$bump_pitch / 4.0}]
set strap_first [expr {$bump_first - $strap_pitch / 4.0}]
while {$strap_first - $strap_pitch > 1.0} {
    set strap_first [expr {$strap_first - $strap_pitch}]
}
puts [format "grid: %d x %d bumps from %.3f um, first VDD strap at %.3f um" \
    [expr {int($bump_count)}] [expr {int($bump_count)}] $bump_first $strap_first]
set strap_offset [expr {$strap_first - $core_origin}]
set strap_gap    [expr {$strap_pitch / 2.0 - 1.6}]

add_pdn_stripe -grid hub -layer M7 -width 0.544 -spacing [expr {$top_strap_pitch / 2 - 0.544}] -pitch $top_strap_pitch -offset $top_strap_offset \
    -starts_with POWER -allow_out_of_core -extend_to_boundary
add_pdn_stripe -grid hub -layer M8 -width 1.6 -spacing $strap_gap -pitch $strap_pitch -offset $strap_offset \
    -starts_with POWER -allow_out_of_core -extend_to_boundary
add_pdn_stripe -grid hub -layer M9 -width 1.6 -spacing $strap_gap -pitch $strap_pitch -offset $strap_offset \
    -starts_with POWER -allow_out_of_core -extend_to_boundary

add_pdn_connect -grid hub -layers {M1 M2}
add_pdn_connect -grid hub -layers {M2 M5}
add_pdn_connect -grid hub -layers {M5 M6}
add_pdn_connect -grid hub -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid hub -layers {M7 M8}
add_pdn_connect -grid hub -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Partitions and memories
# ---------------------------------------------------------------------------
define_pdn_grid -name partitions -macro -cells cdeq_part -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name memories -macro -cells $top_macros -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------------------
# Bump table against the straps
# ---------------------------------------------------------------------------
# Every bump of flow/bumps.csv must find an M9 strap of its own net at the
# table's strap position, or the table and the grid have drifted apart.
set table [open flow/bumps.csv]
set bumps 0
foreach line [split [read $table] "\n"] {
    if {![regexp {^B\d+,(VDD|VSS),([\d.]+),([\d.]+),[\d.]+,M9,([\d.]+),} $line -> net x y strap_x]} {
        continue
    }
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"
                && [$box xMin] <= round($strap_x * $dbu) && [$box xMax] >= round($strap_x * $dbu)} {
                set found 1
            }
        }
    }
    if {!$found} {
        error "bump at ($x, $y): no $net strap on M9 at $strap_x um"
    }
    incr bumps
}
close $table
puts "grid: $bumps bumps each over a strap of their net"

# ---------------------------------------------------------------------------
# Strap coverage per rail
# ---------------------------------------------------------------------------
foreach net {VDD VSS} {
    foreach layer {M8 M9} {
        set area 0.0
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                    set area [expr {$area + double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
                }
            }
        }
        puts [format "grid: %s on %s covers %.1f%% of the die" $net $layer [expr {100.0 * $area / ($die * $die)}]]
    }
}

write_db $build_dir/pdn.odb
