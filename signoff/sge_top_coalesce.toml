include = ["signoff/sge_top.limits.toml", "signoff/sge_top.common.toml", "signoff/sge_top.bumps.toml"]
design = "designs/sge_top_coalesce.json"

[files]
synth = "build/coalesce/sge_top/synth/sge_top.v"
def = "build/coalesce/sge_top/results/asap7/sge_top/coalesce/6_final.def"
gds = "build/coalesce/sge_top/results/asap7/sge_top/coalesce/6_final.gds"

# The final RTL drop keeps the base top's outline and pins, so that chip
# integration takes either revision without a change.
# Power comes from a run-form workload, so that the coalescing logic toggles
[power]
workload = "test=coalesce_workload"

[frozen]
start = "build/sge_top/results/asap7/sge_top/base/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "The coalesce revision is built on the base top's floorplan with its lanes in the same places."

[[macro]]
name = "sge_lane"
lef = "build/coalesce/sge_lane/abstract/sge_lane.lef"
lib = { slow = "build/coalesce/sge_lane/abstract/sge_lane_SS.lib", typical = "build/coalesce/sge_lane/abstract/sge_lane_TT.lib", fast = "build/coalesce/sge_lane/abstract/sge_lane_FF.lib" }
gds = "build/coalesce/sge_lane/results/asap7/sge_lane/coalesce/6_final.gds"
report = "build/signoff/sge_lane_coalesce/report.json"
