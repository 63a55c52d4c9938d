include = ["signoff/sge_top.limits.toml", "signoff/sge_top.common.toml", "signoff/sge_top.bumps.toml"]
design = "designs/sge_top_saturate.json"

[files]
synth = "build/saturate/sge_top/synth/sge_top.v"
def = "build/saturate/sge_top/results/asap7/sge_top/saturate/6_final.def"
gds = "build/saturate/sge_top/results/asap7/sge_top/saturate/6_final.gds"

# The top is laid out anew from the patched RTL on the base floorplan, and
# must still drop into the place of release 1.0.
[frozen]
start = "build/release-1.0/sge_top.def"
keep = ["pins", "pin_order", "outline"]
reason = "Chip integration takes every release in place of release 1.0 (commit 4b1d4dc), so the top keeps its outline, pins and pin order."

[[macro]]
name = "sge_lane"
lef = "build/saturate/sge_lane/abstract/sge_lane.lef"
lib = { slow = "build/saturate/sge_lane/abstract/sge_lane_SS.lib", typical = "build/saturate/sge_lane/abstract/sge_lane_TT.lib", fast = "build/saturate/sge_lane/abstract/sge_lane_FF.lib" }
gds = "build/saturate/sge_lane/results/asap7/sge_lane/saturate/6_final.gds"
report = "build/signoff/sge_lane_saturate/report.json"
