# ---------------------------------------------------------------------------
# cdeq_top.toml: sign-off configuration of the block top
# ---------------------------------------------------------------------------
include = ["signoff/cdeq_top.limits.toml", "signoff/cdeq_top.timing.toml"]
design  = "designs/cdeq_top.json"

[vars]
synth_dir = "build/top"

[files]
synth = "$synth_dir/synth.v"
odb   = "build/top/final.odb"
gds   = "build/top/final.gds"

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
# Simulated as its RTL at this level; timed by its views from the routed
# partition, one corner a session.
[[macro]]
name = "cdeq_part"
lef  = "build/part/cdeq_part.lef"
gds  = "build/part/final.gds"
lib  = { slow = "build/part/cdeq_part_SS_late.lib", typical = "build/part/cdeq_part_TT_early.lib", fast = "build/part/cdeq_part_FF_early.lib" }
