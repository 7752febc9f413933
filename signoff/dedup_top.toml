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
# (make power-sources). Three feed points under each 16 um bump pad, on the
# M9 strap of its column; the columns alternate VDD and VSS.
[power]
sources.VDD = [
  ["M9", 479.664, 19.820], ["M9", 479.664, 25.820], ["M9", 479.664, 31.820], ["M9", 479.664, 69.820],
  ["M9", 479.664, 75.820], ["M9", 479.664, 81.820], ["M9", 479.664, 119.820], ["M9", 479.664, 125.820],
  ["M9", 479.664, 131.820], ["M9", 479.664, 169.820], ["M9", 479.664, 175.820], ["M9", 479.664, 181.820],
  ["M9", 479.664, 219.820], ["M9", 479.664, 225.820], ["M9", 479.664, 231.820], ["M9", 379.664, 19.820],
  ["M9", 379.664, 25.820], ["M9", 379.664, 31.820], ["M9", 379.664, 69.820], ["M9", 379.664, 75.820],
  ["M9", 379.664, 81.820], ["M9", 379.664, 119.820], ["M9", 379.664, 125.820], ["M9", 379.664, 131.820],
  ["M9", 379.664, 169.820], ["M9", 379.664, 175.820], ["M9", 379.664, 181.820], ["M9", 379.664, 219.820],
  ["M9", 379.664, 225.820], ["M9", 379.664, 231.820], ["M9", 279.664, 19.820], ["M9", 279.664, 25.820],
  ["M9", 279.664, 31.820], ["M9", 279.664, 69.820], ["M9", 279.664, 75.820], ["M9", 279.664, 81.820],
  ["M9", 279.664, 119.820], ["M9", 279.664, 125.820], ["M9", 279.664, 131.820], ["M9", 279.664, 169.820],
  ["M9", 279.664, 175.820], ["M9", 279.664, 181.820], ["M9", 279.664, 219.820], ["M9", 279.664, 225.820],
  ["M9", 279.664, 231.820], ["M9", 179.664, 19.820], ["M9", 179.664, 25.820], ["M9", 179.664, 31.820],
  ["M9", 179.664, 69.820], ["M9", 179.664, 75.820], ["M9", 179.664, 81.820], ["M9", 179.664, 119.820],
  ["M9", 179.664, 125.820], ["M9", 179.664, 131.820], ["M9", 179.664, 169.820], ["M9", 179.664, 175.820],
  ["M9", 179.664, 181.820], ["M9", 179.664, 219.820], ["M9", 179.664, 225.820], ["M9", 179.664, 231.820],
  ["M9", 79.664, 19.820], ["M9", 79.664, 25.820], ["M9", 79.664, 31.820], ["M9", 79.664, 69.820],
  ["M9", 79.664, 75.820], ["M9", 79.664, 81.820], ["M9", 79.664, 119.820], ["M9", 79.664, 125.820],
  ["M9", 79.664, 131.820], ["M9", 79.664, 169.820], ["M9", 79.664, 175.820], ["M9", 79.664, 181.820],
  ["M9", 79.664, 219.820], ["M9", 79.664, 225.820], ["M9", 79.664, 231.820], ["M9", 473.664, 19.820],
  ["M9", 473.664, 25.820], ["M9", 473.664, 31.820], ["M9", 473.664, 69.820], ["M9", 473.664, 75.820],
  ["M9", 473.664, 81.820], ["M9", 473.664, 119.820], ["M9", 473.664, 125.820], ["M9", 473.664, 131.820],
  ["M9", 473.664, 169.820], ["M9", 473.664, 175.820], ["M9", 473.664, 181.820], ["M9", 473.664, 219.820],
  ["M9", 473.664, 225.820], ["M9", 473.664, 231.820], ["M9", 373.664, 19.820], ["M9", 373.664, 25.820],
  ["M9", 373.664, 31.820], ["M9", 373.664, 69.820], ["M9", 373.664, 75.820], ["M9", 373.664, 81.820],
  ["M9", 373.664, 119.820], ["M9", 373.664, 125.820], ["M9", 373.664, 131.820], ["M9", 373.664, 169.820],
  ["M9", 373.664, 175.820], ["M9", 373.664, 181.820], ["M9", 373.664, 219.820], ["M9", 373.664, 225.820],
  ["M9", 373.664, 231.820], ["M9", 273.664, 19.820], ["M9", 273.664, 25.820], ["M9", 273.664, 31.820],
  ["M9", 273.664, 69.820], ["M9", 273.664, 75.820], ["M9", 273.664, 81.820], ["M9", 273.664, 119.820],
  ["M9", 273.664, 125.820], ["M9", 273.664, 131.820], ["M9", 273.664, 169.820], ["M9", 273.664, 175.820],
  ["M9", 273.664, 181.820], ["M9", 273.664, 219.820], ["M9", 273.664, 225.820], ["M9", 273.664, 231.820],
  ["M9", 173.664, 19.820], ["M9", 173.664, 25.820], ["M9", 173.664, 31.820], ["M9", 173.664, 69.820],
  ["M9", 173.664, 75.820], ["M9", 173.664, 81.820], ["M9", 173.664, 119.820], ["M9", 173.664, 125.820],
  ["M9", 173.664, 131.820], ["M9", 173.664, 169.820], ["M9", 173.664, 175.820], ["M9", 173.664, 181.820],
  ["M9", 173.664, 219.820], ["M9", 173.664, 225.820], ["M9", 173.664, 231.820], ["M9", 73.664, 19.820],
  ["M9", 73.664, 25.820], ["M9", 73.664, 31.820], ["M9", 73.664, 69.820], ["M9", 73.664, 75.820],
  ["M9", 73.664, 81.820], ["M9", 73.664, 119.820], ["M9", 73.664, 125.820], ["M9", 73.664, 131.820],
  ["M9", 73.664, 169.820], ["M9", 73.664, 175.820], ["M9", 73.664, 181.820], ["M9", 73.664, 219.820],
  ["M9", 73.664, 225.820], ["M9", 73.664, 231.820],
]
sources.VSS = [
  ["M9", 429.664, 19.820], ["M9", 429.664, 25.820], ["M9", 429.664, 31.820], ["M9", 429.664, 69.820],
  ["M9", 429.664, 75.820], ["M9", 429.664, 81.820], ["M9", 429.664, 119.820], ["M9", 429.664, 125.820],
  ["M9", 429.664, 131.820], ["M9", 429.664, 169.820], ["M9", 429.664, 175.820], ["M9", 429.664, 181.820],
  ["M9", 429.664, 219.820], ["M9", 429.664, 225.820], ["M9", 429.664, 231.820], ["M9", 329.664, 19.820],
  ["M9", 329.664, 25.820], ["M9", 329.664, 31.820], ["M9", 329.664, 69.820], ["M9", 329.664, 75.820],
  ["M9", 329.664, 81.820], ["M9", 329.664, 119.820], ["M9", 329.664, 125.820], ["M9", 329.664, 131.820],
  ["M9", 329.664, 169.820], ["M9", 329.664, 175.820], ["M9", 329.664, 181.820], ["M9", 329.664, 219.820],
  ["M9", 329.664, 225.820], ["M9", 329.664, 231.820], ["M9", 229.664, 19.820], ["M9", 229.664, 25.820],
  ["M9", 229.664, 31.820], ["M9", 229.664, 69.820], ["M9", 229.664, 75.820], ["M9", 229.664, 81.820],
  ["M9", 229.664, 119.820], ["M9", 229.664, 125.820], ["M9", 229.664, 131.820], ["M9", 229.664, 169.820],
  ["M9", 229.664, 175.820], ["M9", 229.664, 181.820], ["M9", 229.664, 219.820], ["M9", 229.664, 225.820],
  ["M9", 229.664, 231.820], ["M9", 129.664, 19.820], ["M9", 129.664, 25.820], ["M9", 129.664, 31.820],
  ["M9", 129.664, 69.820], ["M9", 129.664, 75.820], ["M9", 129.664, 81.820], ["M9", 129.664, 119.820],
  ["M9", 129.664, 125.820], ["M9", 129.664, 131.820], ["M9", 129.664, 169.820], ["M9", 129.664, 175.820],
  ["M9", 129.664, 181.820], ["M9", 129.664, 219.820], ["M9", 129.664, 225.820], ["M9", 129.664, 231.820],
  ["M9", 29.664, 19.820], ["M9", 29.664, 25.820], ["M9", 29.664, 31.820], ["M9", 29.664, 69.820],
  ["M9", 29.664, 75.820], ["M9", 29.664, 81.820], ["M9", 29.664, 119.820], ["M9", 29.664, 125.820],
  ["M9", 29.664, 131.820], ["M9", 29.664, 169.820], ["M9", 29.664, 175.820], ["M9", 29.664, 181.820],
  ["M9", 29.664, 219.820], ["M9", 29.664, 225.820], ["M9", 29.664, 231.820], ["M9", 423.664, 19.820],
  ["M9", 423.664, 25.820], ["M9", 423.664, 31.820], ["M9", 423.664, 69.820], ["M9", 423.664, 75.820],
  ["M9", 423.664, 81.820], ["M9", 423.664, 119.820], ["M9", 423.664, 125.820], ["M9", 423.664, 131.820],
  ["M9", 423.664, 169.820], ["M9", 423.664, 175.820], ["M9", 423.664, 181.820], ["M9", 423.664, 219.820],
  ["M9", 423.664, 225.820], ["M9", 423.664, 231.820], ["M9", 323.664, 19.820], ["M9", 323.664, 25.820],
  ["M9", 323.664, 31.820], ["M9", 323.664, 69.820], ["M9", 323.664, 75.820], ["M9", 323.664, 81.820],
  ["M9", 323.664, 119.820], ["M9", 323.664, 125.820], ["M9", 323.664, 131.820], ["M9", 323.664, 169.820],
  ["M9", 323.664, 175.820], ["M9", 323.664, 181.820], ["M9", 323.664, 219.820], ["M9", 323.664, 225.820],
  ["M9", 323.664, 231.820], ["M9", 223.664, 19.820], ["M9", 223.664, 25.820], ["M9", 223.664, 31.820],
  ["M9", 223.664, 69.820], ["M9", 223.664, 75.820], ["M9", 223.664, 81.820], ["M9", 223.664, 119.820],
  ["M9", 223.664, 125.820], ["M9", 223.664, 131.820], ["M9", 223.664, 169.820], ["M9", 223.664, 175.820],
  ["M9", 223.664, 181.820], ["M9", 223.664, 219.820], ["M9", 223.664, 225.820], ["M9", 223.664, 231.820],
  ["M9", 123.664, 19.820], ["M9", 123.664, 25.820], ["M9", 123.664, 31.820], ["M9", 123.664, 69.820],
  ["M9", 123.664, 75.820], ["M9", 123.664, 81.820], ["M9", 123.664, 119.820], ["M9", 123.664, 125.820],
  ["M9", 123.664, 131.820], ["M9", 123.664, 169.820], ["M9", 123.664, 175.820], ["M9", 123.664, 181.820],
  ["M9", 123.664, 219.820], ["M9", 123.664, 225.820], ["M9", 123.664, 231.820], ["M9", 23.664, 19.820],
  ["M9", 23.664, 25.820], ["M9", 23.664, 31.820], ["M9", 23.664, 69.820], ["M9", 23.664, 75.820],
  ["M9", 23.664, 81.820], ["M9", 23.664, 119.820], ["M9", 23.664, 125.820], ["M9", 23.664, 131.820],
  ["M9", 23.664, 169.820], ["M9", 23.664, 175.820], ["M9", 23.664, 181.820], ["M9", 23.664, 219.820],
  ["M9", 23.664, 225.820], ["M9", 23.664, 231.820],
]
