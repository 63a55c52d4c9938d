include = ["signoff/sge_lane.limits.toml", "signoff/sge_lane.common.toml"]
design = "designs/sge_lane.json"

[files]
synth = "build/sge_lane/synth/sge_lane.v"
def = "build/sge_lane/results/asap7/sge_lane/base/6_final.def"
gds = "build/sge_lane/results/asap7/sge_lane/base/6_final.gds"
