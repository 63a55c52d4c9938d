include = ["signoff/sge_lane.limits.toml", "signoff/sge_lane.common.toml"]
design = "designs/sge_lane_coalesce.json"

[files]
synth = "build/coalesce/sge_lane/synth/sge_lane.v"
def = "build/coalesce/sge_lane/results/asap7/sge_lane/coalesce/6_final.def"
gds = "build/coalesce/sge_lane/results/asap7/sge_lane/coalesce/6_final.gds"

# The final RTL drop keeps the base lane's outline and pins, so that the top
# takes either revision without a change.
# Power comes from a run-form workload, so that the coalescing logic toggles
[power]
workload = "test=coalesce_workload"

[frozen]
start = "build/sge_lane/results/asap7/sge_lane/base/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "The coalesce revision is built on the base lane's floorplan and must fit the same place in the top."
