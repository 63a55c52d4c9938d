include = ["signoff/sge_lane.limits.toml", "signoff/sge_lane.common.toml"]
design = "designs/sge_lane.json"

[files]
synth = "build/sge_lane/synth/sge_lane.v"
def = "build/sge_lane/results/asap7/sge_lane/base/6_final.def"
gds = "build/sge_lane/results/asap7/sge_lane/base/6_final.gds"

# Later releases must drop into the place of release 1.0, so the lane keeps the
# outline and pins of the floorplan built from that release's commit.
[frozen]
start = "build/release-1.0/sge_lane.def"
keep = ["pins", "pin_order", "outline"]
reason = "Chip integration takes every release in place of release 1.0 (commit 4b1d4dc), so the lane keeps its outline, pins and pin order."
