include = ["signoff/sge_top.limits.toml", "signoff/sge_top.common.toml", "signoff/sge_top.bumps.toml"]
design = "designs/sge_top_coalesce_saturate.json"

# The netlist is proved against the patched RTL's synthesis, since the change
# itself is wired in the routed layout.
[files]
synth = "build/coalesce_saturate/sge_top/synth/sge_top.v"
def = "build/coalesce_saturate/sge_top/results/asap7/sge_top/coalesce_saturate/6_final.def"
gds = "build/coalesce_saturate/sge_top/results/asap7/sge_top/coalesce_saturate/6_final.gds"

# Power comes from a run-form workload, so that the coalescing logic toggles
[power]
workload = "test=coalesce_workload"

[frozen]
start = "build/coalesce/sge_top/results/asap7/sge_top/coalesce/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "Release 1.3 is release 1.2's coalesce top changed in the metal layers alone: spare cells and a revision tie are rewired and their nets routed again, and every cell, fill cell, tap, pin and the outline stay where 1.2 put them."

[[macro]]
name = "sge_lane"
lef = "build/coalesce_saturate/sge_lane/abstract/sge_lane.lef"
lib = { slow = "build/coalesce_saturate/sge_lane/abstract/sge_lane_SS.lib", typical = "build/coalesce_saturate/sge_lane/abstract/sge_lane_TT.lib", fast = "build/coalesce_saturate/sge_lane/abstract/sge_lane_FF.lib" }
gds = "build/coalesce_saturate/sge_lane/results/asap7/sge_lane/coalesce_saturate/6_final.gds"
report = "build/signoff/sge_lane_coalesce_saturate/report.json"
