# ---------------------------------------------------------------------------
# cdeq_part.shift.sdc: partition clock and modes, scan shift
# ---------------------------------------------------------------------------
# Times in ps, capacitances in fF (the standard-cell Liberty units).

# ---------------------------------------------------------------------------
# Shift clock
# ---------------------------------------------------------------------------
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# The scan enable is left free, so that its paths to the scan flops and the
# clock gates are timed against the shift clock, and the shift and capture
# paths are both timed at the 10 ns cycle.
# Shift mode holds the test mode high.
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so their own delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_32x46 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_32x46 */fakeregfile_128x64 */fakeregfile_64x64}]
