# ---------------------------------------------------------------------------
# cdeq_part.ports.sdc: partition drivers, loads and port budgets
# ---------------------------------------------------------------------------
# Read after the mode file. Both modes use the same budgets, because the top's
# wires and registers behind each port do not change with the clock period.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
# Every partition port faces a top register or repeater a few tens of um away:
# a BUFx4 drives each input, and each output sees 10 fF (about 50 um of M4/M5
# wire and two cell inputs).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Each budget is the top's share of a one-cycle path between a top register and
# a partition boundary register, counted from the mean clock arrival. The top's
# side is estimated at SS with 5% derates (clock to Q 60 ps, 50 ps per 100 um
# of repeated M4/M5 wire, setup 25 ps) for the hub of side 167 um, and at least
# doubled:
#
#   interface            top register                distance   top estimate   budget
#   dist_                distributor, channel mouth     30 um         75 ps    300 ps
#   mrg_                 merger, channel mouth          30 um         40 ps    300 ps
#   fx_in_, ix_in_       hub output register, centre   170 um        145 ps    400 ps
#   fx_out_, ix_out_     hub input register, centre    170 um        110 ps    400 ps
#   cfg_                 configuration engine, south   170 um        145 ps    400 ps
#   rst_n, test, index   reset pipeline, test logic    170 um        145 ps    400 ps
#
# The partition keeps the rest of 913 ps (941 ps less 28 ps of uncertainty),
# 513 ps or more, for a clock-to-Q or setup and its own wire to the notch edge.
# A minimum of 0 ps assumes nothing about the top's hold margin.
set inside_budget 400
set mouth_budget  300

set clock_arrival [at_mean_arrival clk]

# Distributor and merger
set_input_delay  {*}$clock_arrival -max $mouth_budget  [get_ports dist_*]
set_input_delay  {*}$clock_arrival -min 0              [get_ports dist_*]
set_output_delay {*}$clock_arrival -max $mouth_budget  [get_ports mrg_*]
set_output_delay {*}$clock_arrival -min 0              [get_ports mrg_*]

# Forward exchange
set_output_delay {*}$clock_arrival -max $inside_budget [get_ports fx_out_*]
set_output_delay {*}$clock_arrival -min 0              [get_ports fx_out_*]
set_input_delay  {*}$clock_arrival -max $inside_budget [get_ports fx_in_*]
set_input_delay  {*}$clock_arrival -min 0              [get_ports fx_in_*]

# Inverse exchange
set_output_delay {*}$clock_arrival -max $inside_budget [get_ports ix_out_*]
set_output_delay {*}$clock_arrival -min 0              [get_ports ix_out_*]
set_input_delay  {*}$clock_arrival -max $inside_budget [get_ports ix_in_*]
set_input_delay  {*}$clock_arrival -min 0              [get_ports ix_in_*]

# Configuration bus
set_input_delay  {*}$clock_arrival -max $inside_budget [get_ports -filter "direction == input" cfg_*]
set_input_delay  {*}$clock_arrival -min 0              [get_ports -filter "direction == input" cfg_*]
set_output_delay {*}$clock_arrival -max $inside_budget [get_ports -filter "direction == output" cfg_*]
set_output_delay {*}$clock_arrival -min 0              [get_ports -filter "direction == output" cfg_*]

# Reset, index and test
set_input_delay  {*}$clock_arrival -max $inside_budget [get_ports {rst_n part_index* scan_en test_mode scan_in*}]
set_input_delay  {*}$clock_arrival -min 0              [get_ports {rst_n part_index* scan_en test_mode scan_in*}]
set_output_delay {*}$clock_arrival -max $inside_budget [get_ports scan_out*]
set_output_delay {*}$clock_arrival -min 0              [get_ports scan_out*]
