include = ["signoff/sge_top.limits.toml", "signoff/sge_top.common.toml", "signoff/sge_top.bumps.toml"]
design = "designs/sge_top.json"

[files]
synth = "build/sge_top/synth/sge_top.v"
def = "build/sge_top/results/asap7/sge_top/base/6_final.def"
gds = "build/sge_top/results/asap7/sge_top/base/6_final.gds"

[[macro]]
name = "sge_lane"
lef = "build/sge_lane/abstract/sge_lane.lef"
lib = { slow = "build/sge_lane/abstract/sge_lane_SS.lib", typical = "build/sge_lane/abstract/sge_lane_TT.lib", fast = "build/sge_lane/abstract/sge_lane_FF.lib" }
gds = "build/sge_lane/results/asap7/sge_lane/base/6_final.gds"
report = "build/signoff/sge_lane/report.json"
