# Settings that every revision of the lane shares

[[mode]]
name = "func"
sdc = ["constraints/sge_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sge_lane.shift.sdc"]

# Lane port budgets
# Every lane port is registered on both sides, so a boundary path runs from a register in the top to
# one in the lane, or back, and the 915 ps left after uncertainty is split between the two levels.
# The top's longest share is the segment bus, from the steering register at the spine's west end to
# the east lane, about 440 um. At SS in LVT a clock-to-output is 49 ps and each 100 um segment of
# buffered M4 about 80 ps, so 49 + 4.4 x 80 = 401 ps, 421 ps with the 5% derate. Credits run back
# the same way. We give the top 550 ps, which also covers the fan-out to eight lanes and detours in
# the spine. The lane keeps 365 ps from its pin to its first register, enough for three buffered
# segments and a 16 ps setup inside a 100 x 90 um outline. The minimum is 0, so that lane inputs
# are repaired for hold as though the top's register were clocked at the lane's mean arrival.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# Scan shift, as at the top
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads, as at the top
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout flow swaps the flops for scan flops after the floorplan and stitches the four chains after the first placement, so the chains exist only in the layout."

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
