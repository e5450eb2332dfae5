# ---------------------------------------------------------------------------
# part_pdn.tcl: partition power grid, M6 straps as its pins
# ---------------------------------------------------------------------------
source flow/setup.tcl
read_db $build_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Rails and straps
# ---------------------------------------------------------------------------
# The grid follows the L-shaped core, so the notch stays free for the top.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------
# Their supply pins are M4 bars, which the M5 straps above them pick up.
define_pdn_grid -name memories -macro -cells $partition_macros -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
