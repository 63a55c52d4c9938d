include = "signoff/sge_top.limits.toml"
design = "designs/sge_top.json"

[files]
synth = "build/sge_top/synth/sge_top.v"
def = "build/sge_top/results/asap7/sge_top/base/6_final.def"
gds = "build/sge_top/results/asap7/sge_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sge_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sge_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout flow swaps the top's flops for scan flops and joins them and the lanes' chains into sixteen chains after the first placement, so the chains exist only in the layout."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "Both resets are asserted asynchronously and released through synchronizers in clk and in pclk."

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "Shift mode only moves chain data. The reset synchronizers are judged in functional mode."

# Register crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.control_toggle"]
reason = "Read request and control toggle from pclk, each taken by a two-stage synchronizer in clk."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_regs.control_toggle_seen"]
reason = "Read acknowledge and returned control toggle from clk, each taken by a two-stage synchronizer in pclk."

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_word", "u_regs.control_sent"]
reason = "The read address and the control word are held in pclk until the synchronized request or toggle has been seen in clk, and only then sampled."

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold"]
reason = "The counter value is held in clk until the synchronized acknowledge has been seen in pclk, and only then sampled into apb_prdata."

[[macro]]
name = "sge_lane"
lef = "build/sge_lane/abstract/sge_lane.lef"
lib = { slow = "build/sge_lane/abstract/sge_lane_SS.lib", typical = "build/sge_lane/abstract/sge_lane_TT.lib", fast = "build/sge_lane/abstract/sge_lane_FF.lib" }
gds = "build/sge_lane/results/asap7/sge_lane/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/macros/fakeregfile_64x64.sv"]
