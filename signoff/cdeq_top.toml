# ---------------------------------------------------------------------------
# cdeq_top.toml: sign-off configuration of the block top
# ---------------------------------------------------------------------------
include = ["signoff/cdeq_top.limits.toml", "signoff/cdeq_top.timing.toml"]
design  = "designs/cdeq_top.json"

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_32x46"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_32x46.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_32x46.lib"
model = ["tb/macros/fakeram_32x46.sv"]

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["tb/macros/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------------------
# Power workload
# ---------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "workload_from_ns"
to_ns    = "workload_to_ns"

# ---------------------------------------------------------------------------
# Hardened partition
# ---------------------------------------------------------------------------
# Simulated as its RTL at this level. Its abstract, timing views and GDS join
# this entry once the partition is routed.
[[macro]]
name = "cdeq_part"
