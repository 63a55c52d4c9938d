# Settings that every revision of the top shares

[[mode]]
name = "func"
sdc = ["constraints/sge_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sge_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "sge_lane/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout flow swaps the top's flops for scan flops and joins them and the lanes' chains into sixteen chains after the first placement, so the chains exist only in the layout. The lanes' scan inputs are tied low in the RTL and take the chains in the layout, and with scan_en at 0 every lane holds them off its flops."

# Inputs the registers never read
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "The register slave starts a transfer on apb_psel when none is in progress and raises apb_pready in the access phase at the earliest, so it needs no apb_penable."

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "Protection is accepted and not decoded, as the interface specification states."

[[allow]]
what = "unread_input"
names = ["apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "With six lanes every writable field (enable, output form and a mask bit a lane) lies in bits 5 to 0, so the upper write data and its strobes are never read."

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

# Scan inputs into the lanes
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_lane[*].u_lane.scan_in"]
modes = ["func"]
reason = "In functional mode scan_en is 0, and each lane's scan flops take their functional input, so what reaches a lane's scan_in is never sampled. Shift mode times the chains against their clocks."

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
