include = ["signoff/hash_lane.limits.toml", "signoff/hash_lane.verify.toml"]
design = "designs/hash_lane.json"

[files]
synth = "build/hash_lane/synth/hash_lane.v"
def = "build/hash_lane/final/hash_lane.def"
gds = "build/hash_lane/final/hash_lane.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hash_lane/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hash_lane/mbist.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/hash_lane/scan.sdc"]

# PORT BUDGETS
# Every port but clk, scan_en and test_mode has a pin flop inside, so the
# partition keeps 30% of the period and gives 70% to the top. Every input but
# rst_n and scan_in comes from a register of the top, which keeps its data
# from changing earlier than 45 ps after the mean clock arrival (the
# partition's constraints give the reason).
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.045, 0.660]
output_ns = [0.0, 0.660]

[[timing.port]]
name = ["*"]
modes = ["scan"]
input_pct = [1.125, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["rst_n", "scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.660]

[[timing.port]]
name = ["rst_n", "scan_in*"]
modes = ["scan"]
input_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv", "macros/sram_model.sv"]

# The bench builds the rest of the RTL around the partition, with these SRAMs.
[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv", "macros/sram_model.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv", "macros/sram_model.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement and ordered along the clock tree once it is built"
