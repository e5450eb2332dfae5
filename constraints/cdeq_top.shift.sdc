# ---------------------------------------------------------------------------
# cdeq_top.shift.sdc: top clocks and modes, scan shift
# ---------------------------------------------------------------------------
# Times in ps, capacitances in fF (the standard-cell Liberty units).

# ---------------------------------------------------------------------------
# Shift clocks
# ---------------------------------------------------------------------------
# The tester runs both clock ports at 10 ns with aligned edges, so the two
# clocks stay related and shift paths between the domains are timed.
create_clock -name clk      -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name axi_aclk -period 10000 -waveform {0 5000} [get_ports axi_aclk]
set_clock_uncertainty -setup 28 [get_clocks {clk axi_aclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk axi_aclk}]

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

# The profile memories have a typical view only, so their own delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
