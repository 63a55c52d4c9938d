include = ["signoff/sge_lane.limits.toml", "signoff/sge_lane.common.toml"]
design = "designs/sge_lane_saturate.json"

# The netlist is proved against the patched RTL's synthesis, since the change
# itself is wired in the routed layout.
[files]
synth = "build/saturate/sge_lane/synth/sge_lane.v"
def = "build/saturate/sge_lane/results/asap7/sge_lane/saturate/6_final.def"
gds = "build/saturate/sge_lane/results/asap7/sge_lane/saturate/6_final.gds"

[frozen]
start = "build/sge_lane/results/asap7/sge_lane/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "Release 1.3 is release 1.2's lane changed in the metal layers alone: spare cells are rewired and their nets routed again, and every cell, fill cell, tap, pin and the outline stay where 1.2 put them."
