include = ["signoff/sge_lane.limits.toml", "signoff/sge_lane.common.toml"]
design = "designs/sge_lane_coalesce_saturate.json"

# The netlist is proved against the patched RTL's synthesis, since the change
# itself is wired in the routed layout.
[files]
synth = "build/coalesce_saturate/sge_lane/synth/sge_lane.v"
def = "build/coalesce_saturate/sge_lane/results/asap7/sge_lane/coalesce_saturate/6_final.def"
gds = "build/coalesce_saturate/sge_lane/results/asap7/sge_lane/coalesce_saturate/6_final.gds"

# Power comes from a run-form workload, so that the coalescing logic toggles
[power]
workload = "test=coalesce_workload"

[frozen]
start = "build/coalesce/sge_lane/results/asap7/sge_lane/coalesce/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "Release 1.3 is release 1.2's coalesce lane changed in the metal layers alone: spare cells are rewired and their nets routed again, and every cell, fill cell, tap, pin and the outline stay where 1.2 put them."
