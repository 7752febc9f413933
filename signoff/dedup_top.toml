include = ["signoff/dedup_top.limits.toml", "signoff/dedup_top.verify.toml"]
design = "designs/dedup_top.json"

[files]
synth = "build/dedup_top/synth/dedup_top.v"
def = "build/dedup_top/final/dedup_top.def"
gds = "build/dedup_top/final/dedup_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dedup_top/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dedup_top/mbist.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/dedup_top/scan.sdc"]

# SCAN PORTS
# Outside scan mode the chains carry no data, and a tenth of the period
# bounds them, on clk or cfg_clk by chain.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_pct = [0, 10]
output_pct = [0, 10]

# PARTITIONS
[[macro]]
name = "chunker"
lef = "build/chunker/abstract/chunker.lef"
gds = "build/chunker/final/chunker.gds"
lib = { slow = "build/chunker/abstract/chunker_slow.lib", typical = "build/chunker/abstract/chunker_typical.lib", fast = "build/chunker/abstract/chunker_fast.lib" }

[[macro]]
name = "hash_lane"
lef = "build/hash_lane/abstract/hash_lane.lef"
gds = "build/hash_lane/final/hash_lane.gds"
lib = { slow = "build/hash_lane/abstract/hash_lane_slow.lib", typical = "build/hash_lane/abstract/hash_lane_typical.lib", fast = "build/hash_lane/abstract/hash_lane_fast.lib" }

# SRAMS
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv", "macros/sram_model.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv", "macros/sram_model.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv", "macros/sram_model.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func", "mbist"]
reason = "each reset is asserted asynchronously and released through the reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["scan"]
reason = "in scan mode one mux bypasses each reset synchronizer, and the tester drives the reset like data on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.cross_req*", "u_regs.cross_done*"]
reason = "the register port's request and answer are levels, each held until the other side has seen it through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.cross_we*", "u_cfg_port.cross_addr*", "u_cfg_port.cross_wdata*", "u_regs.cross_rdata*"]
reason = "the access fields and the read data are held from before the request or answer rises until the other side has seen it"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cfg_wdata[1]", "cfg_wdata[2]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "only bit 0 of CONTROL and bits 3 and 4 of STATUS can be written; every other bit of a write is ignored, as the register map states"

# POWER
# Written by scripts/power_sources.py from the power grid stage's bumps.tsv
# (make power-sources). Three feed points under each 16 um bump pad, on each
# M9 strap of its net in its column; VDD and VSS bumps form a checkerboard.
[power]
sources.VDD = [
  ["M9", 479.264, 69.820], ["M9", 479.264, 75.820], ["M9", 479.264, 81.820], ["M9", 479.264, 169.820],
  ["M9", 479.264, 175.820], ["M9", 479.264, 181.820], ["M9", 476.064, 69.820], ["M9", 476.064, 75.820],
  ["M9", 476.064, 81.820], ["M9", 476.064, 169.820], ["M9", 476.064, 175.820], ["M9", 476.064, 181.820],
  ["M9", 429.264, 19.820], ["M9", 429.264, 25.820], ["M9", 429.264, 31.820], ["M9", 429.264, 119.820],
  ["M9", 429.264, 125.820], ["M9", 429.264, 131.820], ["M9", 429.264, 219.820], ["M9", 429.264, 225.820],
  ["M9", 429.264, 231.820], ["M9", 426.064, 19.820], ["M9", 426.064, 25.820], ["M9", 426.064, 31.820],
  ["M9", 426.064, 119.820], ["M9", 426.064, 125.820], ["M9", 426.064, 131.820], ["M9", 426.064, 219.820],
  ["M9", 426.064, 225.820], ["M9", 426.064, 231.820], ["M9", 379.264, 69.820], ["M9", 379.264, 75.820],
  ["M9", 379.264, 81.820], ["M9", 379.264, 169.820], ["M9", 379.264, 175.820], ["M9", 379.264, 181.820],
  ["M9", 376.064, 69.820], ["M9", 376.064, 75.820], ["M9", 376.064, 81.820], ["M9", 376.064, 169.820],
  ["M9", 376.064, 175.820], ["M9", 376.064, 181.820], ["M9", 329.264, 19.820], ["M9", 329.264, 25.820],
  ["M9", 329.264, 31.820], ["M9", 329.264, 119.820], ["M9", 329.264, 125.820], ["M9", 329.264, 131.820],
  ["M9", 329.264, 219.820], ["M9", 329.264, 225.820], ["M9", 329.264, 231.820], ["M9", 326.064, 19.820],
  ["M9", 326.064, 25.820], ["M9", 326.064, 31.820], ["M9", 326.064, 119.820], ["M9", 326.064, 125.820],
  ["M9", 326.064, 131.820], ["M9", 326.064, 219.820], ["M9", 326.064, 225.820], ["M9", 326.064, 231.820],
  ["M9", 279.264, 69.820], ["M9", 279.264, 75.820], ["M9", 279.264, 81.820], ["M9", 279.264, 169.820],
  ["M9", 279.264, 175.820], ["M9", 279.264, 181.820], ["M9", 276.064, 69.820], ["M9", 276.064, 75.820],
  ["M9", 276.064, 81.820], ["M9", 276.064, 169.820], ["M9", 276.064, 175.820], ["M9", 276.064, 181.820],
  ["M9", 229.264, 19.820], ["M9", 229.264, 25.820], ["M9", 229.264, 31.820], ["M9", 229.264, 119.820],
  ["M9", 229.264, 125.820], ["M9", 229.264, 131.820], ["M9", 229.264, 219.820], ["M9", 229.264, 225.820],
  ["M9", 229.264, 231.820], ["M9", 226.064, 19.820], ["M9", 226.064, 25.820], ["M9", 226.064, 31.820],
  ["M9", 226.064, 119.820], ["M9", 226.064, 125.820], ["M9", 226.064, 131.820], ["M9", 226.064, 219.820],
  ["M9", 226.064, 225.820], ["M9", 226.064, 231.820], ["M9", 179.264, 69.820], ["M9", 179.264, 75.820],
  ["M9", 179.264, 81.820], ["M9", 179.264, 169.820], ["M9", 179.264, 175.820], ["M9", 179.264, 181.820],
  ["M9", 176.064, 69.820], ["M9", 176.064, 75.820], ["M9", 176.064, 81.820], ["M9", 176.064, 169.820],
  ["M9", 176.064, 175.820], ["M9", 176.064, 181.820], ["M9", 129.264, 19.820], ["M9", 129.264, 25.820],
  ["M9", 129.264, 31.820], ["M9", 129.264, 119.820], ["M9", 129.264, 125.820], ["M9", 129.264, 131.820],
  ["M9", 129.264, 219.820], ["M9", 129.264, 225.820], ["M9", 129.264, 231.820], ["M9", 126.064, 19.820],
  ["M9", 126.064, 25.820], ["M9", 126.064, 31.820], ["M9", 126.064, 119.820], ["M9", 126.064, 125.820],
  ["M9", 126.064, 131.820], ["M9", 126.064, 219.820], ["M9", 126.064, 225.820], ["M9", 126.064, 231.820],
  ["M9", 79.264, 69.820], ["M9", 79.264, 75.820], ["M9", 79.264, 81.820], ["M9", 79.264, 169.820],
  ["M9", 79.264, 175.820], ["M9", 79.264, 181.820], ["M9", 76.064, 69.820], ["M9", 76.064, 75.820],
  ["M9", 76.064, 81.820], ["M9", 76.064, 169.820], ["M9", 76.064, 175.820], ["M9", 76.064, 181.820],
  ["M9", 29.264, 19.820], ["M9", 29.264, 25.820], ["M9", 29.264, 31.820], ["M9", 29.264, 119.820],
  ["M9", 29.264, 125.820], ["M9", 29.264, 131.820], ["M9", 29.264, 219.820], ["M9", 29.264, 225.820],
  ["M9", 29.264, 231.820], ["M9", 26.064, 19.820], ["M9", 26.064, 25.820], ["M9", 26.064, 31.820],
  ["M9", 26.064, 119.820], ["M9", 26.064, 125.820], ["M9", 26.064, 131.820], ["M9", 26.064, 219.820],
  ["M9", 26.064, 225.820], ["M9", 26.064, 231.820],
]
sources.VSS = [
  ["M9", 482.464, 19.820], ["M9", 482.464, 25.820], ["M9", 482.464, 31.820], ["M9", 482.464, 119.820],
  ["M9", 482.464, 125.820], ["M9", 482.464, 131.820], ["M9", 482.464, 219.820], ["M9", 482.464, 225.820],
  ["M9", 482.464, 231.820], ["M9", 472.864, 19.820], ["M9", 472.864, 25.820], ["M9", 472.864, 31.820],
  ["M9", 472.864, 119.820], ["M9", 472.864, 125.820], ["M9", 472.864, 131.820], ["M9", 472.864, 219.820],
  ["M9", 472.864, 225.820], ["M9", 472.864, 231.820], ["M9", 432.464, 69.820], ["M9", 432.464, 75.820],
  ["M9", 432.464, 81.820], ["M9", 432.464, 169.820], ["M9", 432.464, 175.820], ["M9", 432.464, 181.820],
  ["M9", 422.864, 69.820], ["M9", 422.864, 75.820], ["M9", 422.864, 81.820], ["M9", 422.864, 169.820],
  ["M9", 422.864, 175.820], ["M9", 422.864, 181.820], ["M9", 382.464, 19.820], ["M9", 382.464, 25.820],
  ["M9", 382.464, 31.820], ["M9", 382.464, 119.820], ["M9", 382.464, 125.820], ["M9", 382.464, 131.820],
  ["M9", 382.464, 219.820], ["M9", 382.464, 225.820], ["M9", 382.464, 231.820], ["M9", 372.864, 19.820],
  ["M9", 372.864, 25.820], ["M9", 372.864, 31.820], ["M9", 372.864, 119.820], ["M9", 372.864, 125.820],
  ["M9", 372.864, 131.820], ["M9", 372.864, 219.820], ["M9", 372.864, 225.820], ["M9", 372.864, 231.820],
  ["M9", 332.464, 69.820], ["M9", 332.464, 75.820], ["M9", 332.464, 81.820], ["M9", 332.464, 169.820],
  ["M9", 332.464, 175.820], ["M9", 332.464, 181.820], ["M9", 322.864, 69.820], ["M9", 322.864, 75.820],
  ["M9", 322.864, 81.820], ["M9", 322.864, 169.820], ["M9", 322.864, 175.820], ["M9", 322.864, 181.820],
  ["M9", 282.464, 19.820], ["M9", 282.464, 25.820], ["M9", 282.464, 31.820], ["M9", 282.464, 119.820],
  ["M9", 282.464, 125.820], ["M9", 282.464, 131.820], ["M9", 282.464, 219.820], ["M9", 282.464, 225.820],
  ["M9", 282.464, 231.820], ["M9", 272.864, 19.820], ["M9", 272.864, 25.820], ["M9", 272.864, 31.820],
  ["M9", 272.864, 119.820], ["M9", 272.864, 125.820], ["M9", 272.864, 131.820], ["M9", 272.864, 219.820],
  ["M9", 272.864, 225.820], ["M9", 272.864, 231.820], ["M9", 232.464, 69.820], ["M9", 232.464, 75.820],
  ["M9", 232.464, 81.820], ["M9", 232.464, 169.820], ["M9", 232.464, 175.820], ["M9", 232.464, 181.820],
  ["M9", 222.864, 69.820], ["M9", 222.864, 75.820], ["M9", 222.864, 81.820], ["M9", 222.864, 169.820],
  ["M9", 222.864, 175.820], ["M9", 222.864, 181.820], ["M9", 182.464, 19.820], ["M9", 182.464, 25.820],
  ["M9", 182.464, 31.820], ["M9", 182.464, 119.820], ["M9", 182.464, 125.820], ["M9", 182.464, 131.820],
  ["M9", 182.464, 219.820], ["M9", 182.464, 225.820], ["M9", 182.464, 231.820], ["M9", 172.864, 19.820],
  ["M9", 172.864, 25.820], ["M9", 172.864, 31.820], ["M9", 172.864, 119.820], ["M9", 172.864, 125.820],
  ["M9", 172.864, 131.820], ["M9", 172.864, 219.820], ["M9", 172.864, 225.820], ["M9", 172.864, 231.820],
  ["M9", 132.464, 69.820], ["M9", 132.464, 75.820], ["M9", 132.464, 81.820], ["M9", 132.464, 169.820],
  ["M9", 132.464, 175.820], ["M9", 132.464, 181.820], ["M9", 122.864, 69.820], ["M9", 122.864, 75.820],
  ["M9", 122.864, 81.820], ["M9", 122.864, 169.820], ["M9", 122.864, 175.820], ["M9", 122.864, 181.820],
  ["M9", 82.464, 19.820], ["M9", 82.464, 25.820], ["M9", 82.464, 31.820], ["M9", 82.464, 119.820],
  ["M9", 82.464, 125.820], ["M9", 82.464, 131.820], ["M9", 82.464, 219.820], ["M9", 82.464, 225.820],
  ["M9", 82.464, 231.820], ["M9", 72.864, 19.820], ["M9", 72.864, 25.820], ["M9", 72.864, 31.820],
  ["M9", 72.864, 119.820], ["M9", 72.864, 125.820], ["M9", 72.864, 131.820], ["M9", 72.864, 219.820],
  ["M9", 72.864, 225.820], ["M9", 72.864, 231.820], ["M9", 32.464, 69.820], ["M9", 32.464, 75.820],
  ["M9", 32.464, 81.820], ["M9", 32.464, 169.820], ["M9", 32.464, 175.820], ["M9", 32.464, 181.820],
  ["M9", 22.864, 69.820], ["M9", 22.864, 75.820], ["M9", 22.864, 81.820], ["M9", 22.864, 169.820],
  ["M9", 22.864, 175.820], ["M9", 22.864, 181.820],
]
