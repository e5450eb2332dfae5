# ---------------------------------------------------------------------------
# cdeq_top.timing.toml: top modes, clocks, port drivers and scan
# ---------------------------------------------------------------------------

related_clocks = [["clk", "axi_aclk"]]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cdeq_top.func.sdc", "constraints/cdeq_top.ports.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cdeq_top.shift.sdc", "constraints/cdeq_top.ports.sdc"]

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
[[timing.clock]]
name           = "axi_aclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ---------------------------------------------------------------------------
# Port budgets, drivers and loads
# ---------------------------------------------------------------------------
# Shift mode keeps the functional budgets. Reset and test ports take the
# budgets of the stream on their clock.
[[timing.port]]
name      = "in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.376]

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
output_ns = [0.0, 0.423]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 1.035]
output_ns = [0.0, 1.035]

[[timing.port]]
name      = "axi_aresetn"
input_ns  = [0.0, 1.035]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.423]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.376]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the top's four chains between the scan ports after global placement"
