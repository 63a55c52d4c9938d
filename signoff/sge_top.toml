include = ["signoff/sge_top.limits.toml", "signoff/sge_top.common.toml", "signoff/sge_top.bumps.toml"]
design = "designs/sge_top.json"

[files]
synth = "build/sge_top/synth/sge_top.v"
def = "build/sge_top/results/asap7/sge_top/base/6_final.def"
gds = "build/sge_top/results/asap7/sge_top/base/6_final.gds"

# Later releases must drop into the place of release 1.0, so the top keeps the
# outline and pins of the floorplan built from that release's commit.
[frozen]
start = "build/release-1.0/sge_top.def"
keep = ["pins", "pin_order", "outline"]
reason = "Chip integration takes every release in place of release 1.0 (commit 4b1d4dc), so the top keeps its outline, pins and pin order."

[[macro]]
name = "sge_lane"
lef = "build/sge_lane/abstract/sge_lane.lef"
lib = { slow = "build/sge_lane/abstract/sge_lane_SS.lib", typical = "build/sge_lane/abstract/sge_lane_TT.lib", fast = "build/sge_lane/abstract/sge_lane_FF.lib" }
gds = "build/sge_lane/results/asap7/sge_lane/base/6_final.gds"
report = "build/signoff/sge_lane/report.json"
