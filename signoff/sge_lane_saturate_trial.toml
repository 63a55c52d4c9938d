include = ["signoff/sge_lane.limits.toml", "signoff/sge_lane.common.toml"]
design = "designs/sge_lane_saturate_trial.json"

[files]
synth = "build/saturate_trial/sge_lane/synth/sge_lane.v"
def = "build/saturate_trial/sge_lane/results/asap7/sge_lane/saturate_trial/6_final.def"
gds = "build/saturate_trial/sge_lane/results/asap7/sge_lane/saturate_trial/6_final.gds"

# The start is a copy of the routed lane that the change was wired on.
[frozen]
start = "build/saturate_trial/start/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "A metal-only change may rewire spare cells and route nets again, and must leave every cell, fill cell, pin and the outline of the routed lane where they were."
