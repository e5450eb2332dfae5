# ---------------------------------------------------------------------------
# cdeq_part.func.sdc: partition clock and modes, functional mode
# ---------------------------------------------------------------------------
# Times in ps, capacitances in fF (the standard-cell Liberty units).

# ---------------------------------------------------------------------------
# Core clock
# ---------------------------------------------------------------------------
create_clock -name clk -period 941 -waveform {0 470.5} [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the test mode low.
set_case_analysis 0 [get_ports test_mode]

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
