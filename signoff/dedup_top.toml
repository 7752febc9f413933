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
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement and ordered along the clock tree once it is built"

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
scheme = "synchroniser"
from = ["u_core_ready"]
reason = "the core's ready level falls with rst_n and rises once the core is out of reset, and the register port takes it through two flops that rst_n also clears"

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
  ["M9", 474.512, 67.930], ["M9", 474.512, 73.930], ["M9", 474.512, 79.930], ["M9", 474.512, 167.930],
  ["M9", 474.512, 173.930], ["M9", 474.512, 179.930], ["M9", 471.312, 67.930], ["M9", 471.312, 73.930],
  ["M9", 471.312, 79.930], ["M9", 471.312, 167.930], ["M9", 471.312, 173.930], ["M9", 471.312, 179.930],
  ["M9", 424.512, 17.930], ["M9", 424.512, 23.930], ["M9", 424.512, 29.930], ["M9", 424.512, 117.930],
  ["M9", 424.512, 123.930], ["M9", 424.512, 129.930], ["M9", 424.512, 217.930], ["M9", 424.512, 223.930],
  ["M9", 424.512, 229.930], ["M9", 421.312, 17.930], ["M9", 421.312, 23.930], ["M9", 421.312, 29.930],
  ["M9", 421.312, 117.930], ["M9", 421.312, 123.930], ["M9", 421.312, 129.930], ["M9", 421.312, 217.930],
  ["M9", 421.312, 223.930], ["M9", 421.312, 229.930], ["M9", 374.512, 67.930], ["M9", 374.512, 73.930],
  ["M9", 374.512, 79.930], ["M9", 374.512, 167.930], ["M9", 374.512, 173.930], ["M9", 374.512, 179.930],
  ["M9", 371.312, 67.930], ["M9", 371.312, 73.930], ["M9", 371.312, 79.930], ["M9", 371.312, 167.930],
  ["M9", 371.312, 173.930], ["M9", 371.312, 179.930], ["M9", 324.512, 17.930], ["M9", 324.512, 23.930],
  ["M9", 324.512, 29.930], ["M9", 324.512, 117.930], ["M9", 324.512, 123.930], ["M9", 324.512, 129.930],
  ["M9", 324.512, 217.930], ["M9", 324.512, 223.930], ["M9", 324.512, 229.930], ["M9", 321.312, 17.930],
  ["M9", 321.312, 23.930], ["M9", 321.312, 29.930], ["M9", 321.312, 117.930], ["M9", 321.312, 123.930],
  ["M9", 321.312, 129.930], ["M9", 321.312, 217.930], ["M9", 321.312, 223.930], ["M9", 321.312, 229.930],
  ["M9", 274.512, 67.930], ["M9", 274.512, 73.930], ["M9", 274.512, 79.930], ["M9", 274.512, 167.930],
  ["M9", 274.512, 173.930], ["M9", 274.512, 179.930], ["M9", 271.312, 67.930], ["M9", 271.312, 73.930],
  ["M9", 271.312, 79.930], ["M9", 271.312, 167.930], ["M9", 271.312, 173.930], ["M9", 271.312, 179.930],
  ["M9", 224.512, 17.930], ["M9", 224.512, 23.930], ["M9", 224.512, 29.930], ["M9", 224.512, 117.930],
  ["M9", 224.512, 123.930], ["M9", 224.512, 129.930], ["M9", 224.512, 217.930], ["M9", 224.512, 223.930],
  ["M9", 224.512, 229.930], ["M9", 221.312, 17.930], ["M9", 221.312, 23.930], ["M9", 221.312, 29.930],
  ["M9", 221.312, 117.930], ["M9", 221.312, 123.930], ["M9", 221.312, 129.930], ["M9", 221.312, 217.930],
  ["M9", 221.312, 223.930], ["M9", 221.312, 229.930], ["M9", 174.512, 67.930], ["M9", 174.512, 73.930],
  ["M9", 174.512, 79.930], ["M9", 174.512, 167.930], ["M9", 174.512, 173.930], ["M9", 174.512, 179.930],
  ["M9", 171.312, 67.930], ["M9", 171.312, 73.930], ["M9", 171.312, 79.930], ["M9", 171.312, 167.930],
  ["M9", 171.312, 173.930], ["M9", 171.312, 179.930], ["M9", 124.512, 17.930], ["M9", 124.512, 23.930],
  ["M9", 124.512, 29.930], ["M9", 124.512, 117.930], ["M9", 124.512, 123.930], ["M9", 124.512, 129.930],
  ["M9", 124.512, 217.930], ["M9", 124.512, 223.930], ["M9", 124.512, 229.930], ["M9", 121.312, 17.930],
  ["M9", 121.312, 23.930], ["M9", 121.312, 29.930], ["M9", 121.312, 117.930], ["M9", 121.312, 123.930],
  ["M9", 121.312, 129.930], ["M9", 121.312, 217.930], ["M9", 121.312, 223.930], ["M9", 121.312, 229.930],
  ["M9", 74.512, 67.930], ["M9", 74.512, 73.930], ["M9", 74.512, 79.930], ["M9", 74.512, 167.930],
  ["M9", 74.512, 173.930], ["M9", 74.512, 179.930], ["M9", 71.312, 67.930], ["M9", 71.312, 73.930],
  ["M9", 71.312, 79.930], ["M9", 71.312, 167.930], ["M9", 71.312, 173.930], ["M9", 71.312, 179.930],
  ["M9", 24.512, 17.930], ["M9", 24.512, 23.930], ["M9", 24.512, 29.930], ["M9", 24.512, 117.930],
  ["M9", 24.512, 123.930], ["M9", 24.512, 129.930], ["M9", 24.512, 217.930], ["M9", 24.512, 223.930],
  ["M9", 24.512, 229.930], ["M9", 21.312, 17.930], ["M9", 21.312, 23.930], ["M9", 21.312, 29.930],
  ["M9", 21.312, 117.930], ["M9", 21.312, 123.930], ["M9", 21.312, 129.930], ["M9", 21.312, 217.930],
  ["M9", 21.312, 223.930], ["M9", 21.312, 229.930],
]
sources.VSS = [
  ["M9", 477.712, 17.930], ["M9", 477.712, 23.930], ["M9", 477.712, 29.930], ["M9", 477.712, 117.930],
  ["M9", 477.712, 123.930], ["M9", 477.712, 129.930], ["M9", 477.712, 217.930], ["M9", 477.712, 223.930],
  ["M9", 477.712, 229.930], ["M9", 468.112, 17.930], ["M9", 468.112, 23.930], ["M9", 468.112, 29.930],
  ["M9", 468.112, 117.930], ["M9", 468.112, 123.930], ["M9", 468.112, 129.930], ["M9", 468.112, 217.930],
  ["M9", 468.112, 223.930], ["M9", 468.112, 229.930], ["M9", 427.712, 67.930], ["M9", 427.712, 73.930],
  ["M9", 427.712, 79.930], ["M9", 427.712, 167.930], ["M9", 427.712, 173.930], ["M9", 427.712, 179.930],
  ["M9", 418.112, 67.930], ["M9", 418.112, 73.930], ["M9", 418.112, 79.930], ["M9", 418.112, 167.930],
  ["M9", 418.112, 173.930], ["M9", 418.112, 179.930], ["M9", 377.712, 17.930], ["M9", 377.712, 23.930],
  ["M9", 377.712, 29.930], ["M9", 377.712, 117.930], ["M9", 377.712, 123.930], ["M9", 377.712, 129.930],
  ["M9", 377.712, 217.930], ["M9", 377.712, 223.930], ["M9", 377.712, 229.930], ["M9", 368.112, 17.930],
  ["M9", 368.112, 23.930], ["M9", 368.112, 29.930], ["M9", 368.112, 117.930], ["M9", 368.112, 123.930],
  ["M9", 368.112, 129.930], ["M9", 368.112, 217.930], ["M9", 368.112, 223.930], ["M9", 368.112, 229.930],
  ["M9", 327.712, 67.930], ["M9", 327.712, 73.930], ["M9", 327.712, 79.930], ["M9", 327.712, 167.930],
  ["M9", 327.712, 173.930], ["M9", 327.712, 179.930], ["M9", 318.112, 67.930], ["M9", 318.112, 73.930],
  ["M9", 318.112, 79.930], ["M9", 318.112, 167.930], ["M9", 318.112, 173.930], ["M9", 318.112, 179.930],
  ["M9", 277.712, 17.930], ["M9", 277.712, 23.930], ["M9", 277.712, 29.930], ["M9", 277.712, 117.930],
  ["M9", 277.712, 123.930], ["M9", 277.712, 129.930], ["M9", 277.712, 217.930], ["M9", 277.712, 223.930],
  ["M9", 277.712, 229.930], ["M9", 268.112, 17.930], ["M9", 268.112, 23.930], ["M9", 268.112, 29.930],
  ["M9", 268.112, 117.930], ["M9", 268.112, 123.930], ["M9", 268.112, 129.930], ["M9", 268.112, 217.930],
  ["M9", 268.112, 223.930], ["M9", 268.112, 229.930], ["M9", 227.712, 67.930], ["M9", 227.712, 73.930],
  ["M9", 227.712, 79.930], ["M9", 227.712, 167.930], ["M9", 227.712, 173.930], ["M9", 227.712, 179.930],
  ["M9", 218.112, 67.930], ["M9", 218.112, 73.930], ["M9", 218.112, 79.930], ["M9", 218.112, 167.930],
  ["M9", 218.112, 173.930], ["M9", 218.112, 179.930], ["M9", 177.712, 17.930], ["M9", 177.712, 23.930],
  ["M9", 177.712, 29.930], ["M9", 177.712, 117.930], ["M9", 177.712, 123.930], ["M9", 177.712, 129.930],
  ["M9", 177.712, 217.930], ["M9", 177.712, 223.930], ["M9", 177.712, 229.930], ["M9", 168.112, 17.930],
  ["M9", 168.112, 23.930], ["M9", 168.112, 29.930], ["M9", 168.112, 117.930], ["M9", 168.112, 123.930],
  ["M9", 168.112, 129.930], ["M9", 168.112, 217.930], ["M9", 168.112, 223.930], ["M9", 168.112, 229.930],
  ["M9", 127.712, 67.930], ["M9", 127.712, 73.930], ["M9", 127.712, 79.930], ["M9", 127.712, 167.930],
  ["M9", 127.712, 173.930], ["M9", 127.712, 179.930], ["M9", 118.112, 67.930], ["M9", 118.112, 73.930],
  ["M9", 118.112, 79.930], ["M9", 118.112, 167.930], ["M9", 118.112, 173.930], ["M9", 118.112, 179.930],
  ["M9", 77.712, 17.930], ["M9", 77.712, 23.930], ["M9", 77.712, 29.930], ["M9", 77.712, 117.930],
  ["M9", 77.712, 123.930], ["M9", 77.712, 129.930], ["M9", 77.712, 217.930], ["M9", 77.712, 223.930],
  ["M9", 77.712, 229.930], ["M9", 68.112, 17.930], ["M9", 68.112, 23.930], ["M9", 68.112, 29.930],
  ["M9", 68.112, 117.930], ["M9", 68.112, 123.930], ["M9", 68.112, 129.930], ["M9", 68.112, 217.930],
  ["M9", 68.112, 223.930], ["M9", 68.112, 229.930], ["M9", 27.712, 67.930], ["M9", 27.712, 73.930],
  ["M9", 27.712, 79.930], ["M9", 27.712, 167.930], ["M9", 27.712, 173.930], ["M9", 27.712, 179.930],
  ["M9", 18.112, 67.930], ["M9", 18.112, 73.930], ["M9", 18.112, 79.930], ["M9", 18.112, 167.930],
  ["M9", 18.112, 173.930], ["M9", 18.112, 179.930],
]
