include = ["signoff/sge_top.limits.toml", "signoff/sge_top.common.toml", "signoff/sge_top.bumps.toml"]
design = "designs/sge_top_coalesce_saturate.json"

[files]
synth = "build/coalesce_saturate/sge_top/synth/sge_top.v"
def = "build/coalesce_saturate/sge_top/results/asap7/sge_top/coalesce_saturate/6_final.def"
gds = "build/coalesce_saturate/sge_top/results/asap7/sge_top/coalesce_saturate/6_final.gds"

# Power comes from a run-form workload, so that the coalescing logic toggles
[power]
workload = "test=coalesce_workload"

# The top is laid out anew from the patched RTL on the base floorplan, and
# must still drop into the place of release 1.0.
[frozen]
start = "build/release-1.0/sge_top.def"
keep = ["pins", "pin_order", "outline"]
reason = "Chip integration takes every release in place of release 1.0 (commit 4b1d4dc), so the top keeps its outline, pins and pin order."

[[macro]]
name = "sge_lane"
lef = "build/coalesce_saturate/sge_lane/abstract/sge_lane.lef"
lib = { slow = "build/coalesce_saturate/sge_lane/abstract/sge_lane_SS.lib", typical = "build/coalesce_saturate/sge_lane/abstract/sge_lane_TT.lib", fast = "build/coalesce_saturate/sge_lane/abstract/sge_lane_FF.lib" }
gds = "build/coalesce_saturate/sge_lane/results/asap7/sge_lane/coalesce_saturate/6_final.gds"
report = "build/signoff/sge_lane_coalesce_saturate/report.json"
