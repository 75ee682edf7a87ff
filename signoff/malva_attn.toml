include = "signoff/malva_attn.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/malva_attn/synth.v"
def = "build/malva_attn/final.def"
gds = "build/malva_attn/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/malva_attn.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/malva_attn.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "malva_tile"
lef = "build/malva_tile/malva_tile.lef"
gds = "build/malva_tile/final.gds"
lib = { slow = "build/malva_tile/malva_tile_SS.lib", typical = "build/malva_tile/malva_tile_TT.lib", fast = "build/malva_tile/malva_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after placement; the RTL ties their outputs low"

[power]
workload = "test=workload"

# five points along the M9 strap under each 16 um bump pad, as the power grid stage lists them
sources.VDD = [
  ["M9", 24.740, 5.240], ["M9", 24.740, 9.240], ["M9", 24.740, 13.240], ["M9", 24.740, 17.240], ["M9", 24.740, 21.240],
  ["M9", 24.740, 55.240], ["M9", 24.740, 59.240], ["M9", 24.740, 63.240], ["M9", 24.740, 67.240], ["M9", 24.740, 71.240],
  ["M9", 24.740, 105.240], ["M9", 24.740, 109.240], ["M9", 24.740, 113.240], ["M9", 24.740, 117.240], ["M9", 24.740, 121.240],
  ["M9", 24.740, 155.240], ["M9", 24.740, 159.240], ["M9", 24.740, 163.240], ["M9", 24.740, 167.240], ["M9", 24.740, 171.240],
  ["M9", 24.740, 205.240], ["M9", 24.740, 209.240], ["M9", 24.740, 213.240], ["M9", 24.740, 217.240], ["M9", 24.740, 221.240],
  ["M9", 24.740, 255.240], ["M9", 24.740, 259.240], ["M9", 24.740, 263.240], ["M9", 24.740, 267.240], ["M9", 24.740, 271.240],
  ["M9", 74.740, 5.240], ["M9", 74.740, 9.240], ["M9", 74.740, 13.240], ["M9", 74.740, 17.240], ["M9", 74.740, 21.240],
  ["M9", 74.740, 55.240], ["M9", 74.740, 59.240], ["M9", 74.740, 63.240], ["M9", 74.740, 67.240], ["M9", 74.740, 71.240],
  ["M9", 74.740, 105.240], ["M9", 74.740, 109.240], ["M9", 74.740, 113.240], ["M9", 74.740, 117.240], ["M9", 74.740, 121.240],
  ["M9", 74.740, 155.240], ["M9", 74.740, 159.240], ["M9", 74.740, 163.240], ["M9", 74.740, 167.240], ["M9", 74.740, 171.240],
  ["M9", 74.740, 205.240], ["M9", 74.740, 209.240], ["M9", 74.740, 213.240], ["M9", 74.740, 217.240], ["M9", 74.740, 221.240],
  ["M9", 74.740, 255.240], ["M9", 74.740, 259.240], ["M9", 74.740, 263.240], ["M9", 74.740, 267.240], ["M9", 74.740, 271.240],
  ["M9", 124.740, 5.240], ["M9", 124.740, 9.240], ["M9", 124.740, 13.240], ["M9", 124.740, 17.240], ["M9", 124.740, 21.240],
  ["M9", 124.740, 55.240], ["M9", 124.740, 59.240], ["M9", 124.740, 63.240], ["M9", 124.740, 67.240], ["M9", 124.740, 71.240],
  ["M9", 124.740, 105.240], ["M9", 124.740, 109.240], ["M9", 124.740, 113.240], ["M9", 124.740, 117.240], ["M9", 124.740, 121.240],
  ["M9", 124.740, 155.240], ["M9", 124.740, 159.240], ["M9", 124.740, 163.240], ["M9", 124.740, 167.240], ["M9", 124.740, 171.240],
  ["M9", 124.740, 205.240], ["M9", 124.740, 209.240], ["M9", 124.740, 213.240], ["M9", 124.740, 217.240], ["M9", 124.740, 221.240],
  ["M9", 124.740, 255.240], ["M9", 124.740, 259.240], ["M9", 124.740, 263.240], ["M9", 124.740, 267.240], ["M9", 124.740, 271.240],
  ["M9", 174.740, 5.240], ["M9", 174.740, 9.240], ["M9", 174.740, 13.240], ["M9", 174.740, 17.240], ["M9", 174.740, 21.240],
  ["M9", 174.740, 55.240], ["M9", 174.740, 59.240], ["M9", 174.740, 63.240], ["M9", 174.740, 67.240], ["M9", 174.740, 71.240],
  ["M9", 174.740, 105.240], ["M9", 174.740, 109.240], ["M9", 174.740, 113.240], ["M9", 174.740, 117.240], ["M9", 174.740, 121.240],
  ["M9", 174.740, 155.240], ["M9", 174.740, 159.240], ["M9", 174.740, 163.240], ["M9", 174.740, 167.240], ["M9", 174.740, 171.240],
  ["M9", 174.740, 205.240], ["M9", 174.740, 209.240], ["M9", 174.740, 213.240], ["M9", 174.740, 217.240], ["M9", 174.740, 221.240],
  ["M9", 174.740, 255.240], ["M9", 174.740, 259.240], ["M9", 174.740, 263.240], ["M9", 174.740, 267.240], ["M9", 174.740, 271.240],
  ["M9", 224.740, 5.240], ["M9", 224.740, 9.240], ["M9", 224.740, 13.240], ["M9", 224.740, 17.240], ["M9", 224.740, 21.240],
  ["M9", 224.740, 55.240], ["M9", 224.740, 59.240], ["M9", 224.740, 63.240], ["M9", 224.740, 67.240], ["M9", 224.740, 71.240],
  ["M9", 224.740, 105.240], ["M9", 224.740, 109.240], ["M9", 224.740, 113.240], ["M9", 224.740, 117.240], ["M9", 224.740, 121.240],
  ["M9", 224.740, 155.240], ["M9", 224.740, 159.240], ["M9", 224.740, 163.240], ["M9", 224.740, 167.240], ["M9", 224.740, 171.240],
  ["M9", 224.740, 205.240], ["M9", 224.740, 209.240], ["M9", 224.740, 213.240], ["M9", 224.740, 217.240], ["M9", 224.740, 221.240],
  ["M9", 224.740, 255.240], ["M9", 224.740, 259.240], ["M9", 224.740, 263.240], ["M9", 224.740, 267.240], ["M9", 224.740, 271.240],
  ["M9", 274.740, 5.240], ["M9", 274.740, 9.240], ["M9", 274.740, 13.240], ["M9", 274.740, 17.240], ["M9", 274.740, 21.240],
  ["M9", 274.740, 55.240], ["M9", 274.740, 59.240], ["M9", 274.740, 63.240], ["M9", 274.740, 67.240], ["M9", 274.740, 71.240],
  ["M9", 274.740, 105.240], ["M9", 274.740, 109.240], ["M9", 274.740, 113.240], ["M9", 274.740, 117.240], ["M9", 274.740, 121.240],
  ["M9", 274.740, 155.240], ["M9", 274.740, 159.240], ["M9", 274.740, 163.240], ["M9", 274.740, 167.240], ["M9", 274.740, 171.240],
  ["M9", 274.740, 205.240], ["M9", 274.740, 209.240], ["M9", 274.740, 213.240], ["M9", 274.740, 217.240], ["M9", 274.740, 221.240],
  ["M9", 274.740, 255.240], ["M9", 274.740, 259.240], ["M9", 274.740, 263.240], ["M9", 274.740, 267.240], ["M9", 274.740, 271.240],
  ["M9", 324.740, 5.240], ["M9", 324.740, 9.240], ["M9", 324.740, 13.240], ["M9", 324.740, 17.240], ["M9", 324.740, 21.240],
  ["M9", 324.740, 55.240], ["M9", 324.740, 59.240], ["M9", 324.740, 63.240], ["M9", 324.740, 67.240], ["M9", 324.740, 71.240],
  ["M9", 324.740, 105.240], ["M9", 324.740, 109.240], ["M9", 324.740, 113.240], ["M9", 324.740, 117.240], ["M9", 324.740, 121.240],
  ["M9", 324.740, 155.240], ["M9", 324.740, 159.240], ["M9", 324.740, 163.240], ["M9", 324.740, 167.240], ["M9", 324.740, 171.240],
  ["M9", 324.740, 205.240], ["M9", 324.740, 209.240], ["M9", 324.740, 213.240], ["M9", 324.740, 217.240], ["M9", 324.740, 221.240],
  ["M9", 324.740, 255.240], ["M9", 324.740, 259.240], ["M9", 324.740, 263.240], ["M9", 324.740, 267.240], ["M9", 324.740, 271.240],
  ["M9", 374.740, 5.240], ["M9", 374.740, 9.240], ["M9", 374.740, 13.240], ["M9", 374.740, 17.240], ["M9", 374.740, 21.240],
  ["M9", 374.740, 55.240], ["M9", 374.740, 59.240], ["M9", 374.740, 63.240], ["M9", 374.740, 67.240], ["M9", 374.740, 71.240],
  ["M9", 374.740, 105.240], ["M9", 374.740, 109.240], ["M9", 374.740, 113.240], ["M9", 374.740, 117.240], ["M9", 374.740, 121.240],
  ["M9", 374.740, 155.240], ["M9", 374.740, 159.240], ["M9", 374.740, 163.240], ["M9", 374.740, 167.240], ["M9", 374.740, 171.240],
  ["M9", 374.740, 205.240], ["M9", 374.740, 209.240], ["M9", 374.740, 213.240], ["M9", 374.740, 217.240], ["M9", 374.740, 221.240],
  ["M9", 374.740, 255.240], ["M9", 374.740, 259.240], ["M9", 374.740, 263.240], ["M9", 374.740, 267.240], ["M9", 374.740, 271.240],
  ["M9", 424.740, 5.240], ["M9", 424.740, 9.240], ["M9", 424.740, 13.240], ["M9", 424.740, 17.240], ["M9", 424.740, 21.240],
  ["M9", 424.740, 55.240], ["M9", 424.740, 59.240], ["M9", 424.740, 63.240], ["M9", 424.740, 67.240], ["M9", 424.740, 71.240],
  ["M9", 424.740, 105.240], ["M9", 424.740, 109.240], ["M9", 424.740, 113.240], ["M9", 424.740, 117.240], ["M9", 424.740, 121.240],
  ["M9", 424.740, 155.240], ["M9", 424.740, 159.240], ["M9", 424.740, 163.240], ["M9", 424.740, 167.240], ["M9", 424.740, 171.240],
  ["M9", 424.740, 205.240], ["M9", 424.740, 209.240], ["M9", 424.740, 213.240], ["M9", 424.740, 217.240], ["M9", 424.740, 221.240],
  ["M9", 424.740, 255.240], ["M9", 424.740, 259.240], ["M9", 424.740, 263.240], ["M9", 424.740, 267.240], ["M9", 424.740, 271.240],
  ["M9", 474.740, 5.240], ["M9", 474.740, 9.240], ["M9", 474.740, 13.240], ["M9", 474.740, 17.240], ["M9", 474.740, 21.240],
  ["M9", 474.740, 55.240], ["M9", 474.740, 59.240], ["M9", 474.740, 63.240], ["M9", 474.740, 67.240], ["M9", 474.740, 71.240],
  ["M9", 474.740, 105.240], ["M9", 474.740, 109.240], ["M9", 474.740, 113.240], ["M9", 474.740, 117.240], ["M9", 474.740, 121.240],
  ["M9", 474.740, 155.240], ["M9", 474.740, 159.240], ["M9", 474.740, 163.240], ["M9", 474.740, 167.240], ["M9", 474.740, 171.240],
  ["M9", 474.740, 205.240], ["M9", 474.740, 209.240], ["M9", 474.740, 213.240], ["M9", 474.740, 217.240], ["M9", 474.740, 221.240],
  ["M9", 474.740, 255.240], ["M9", 474.740, 259.240], ["M9", 474.740, 263.240], ["M9", 474.740, 267.240], ["M9", 474.740, 271.240],
  ["M9", 524.740, 5.240], ["M9", 524.740, 9.240], ["M9", 524.740, 13.240], ["M9", 524.740, 17.240], ["M9", 524.740, 21.240],
  ["M9", 524.740, 55.240], ["M9", 524.740, 59.240], ["M9", 524.740, 63.240], ["M9", 524.740, 67.240], ["M9", 524.740, 71.240],
  ["M9", 524.740, 105.240], ["M9", 524.740, 109.240], ["M9", 524.740, 113.240], ["M9", 524.740, 117.240], ["M9", 524.740, 121.240],
  ["M9", 524.740, 155.240], ["M9", 524.740, 159.240], ["M9", 524.740, 163.240], ["M9", 524.740, 167.240], ["M9", 524.740, 171.240],
  ["M9", 524.740, 205.240], ["M9", 524.740, 209.240], ["M9", 524.740, 213.240], ["M9", 524.740, 217.240], ["M9", 524.740, 221.240],
  ["M9", 524.740, 255.240], ["M9", 524.740, 259.240], ["M9", 524.740, 263.240], ["M9", 524.740, 267.240], ["M9", 524.740, 271.240],
]
sources.VSS = [
  ["M9", 12.240, 30.240], ["M9", 12.240, 34.240], ["M9", 12.240, 38.240], ["M9", 12.240, 42.240], ["M9", 12.240, 46.240],
  ["M9", 12.240, 80.240], ["M9", 12.240, 84.240], ["M9", 12.240, 88.240], ["M9", 12.240, 92.240], ["M9", 12.240, 96.240],
  ["M9", 12.240, 130.240], ["M9", 12.240, 134.240], ["M9", 12.240, 138.240], ["M9", 12.240, 142.240], ["M9", 12.240, 146.240],
  ["M9", 12.240, 180.240], ["M9", 12.240, 184.240], ["M9", 12.240, 188.240], ["M9", 12.240, 192.240], ["M9", 12.240, 196.240],
  ["M9", 12.240, 230.240], ["M9", 12.240, 234.240], ["M9", 12.240, 238.240], ["M9", 12.240, 242.240], ["M9", 12.240, 246.240],
  ["M9", 62.240, 30.240], ["M9", 62.240, 34.240], ["M9", 62.240, 38.240], ["M9", 62.240, 42.240], ["M9", 62.240, 46.240],
  ["M9", 62.240, 80.240], ["M9", 62.240, 84.240], ["M9", 62.240, 88.240], ["M9", 62.240, 92.240], ["M9", 62.240, 96.240],
  ["M9", 62.240, 130.240], ["M9", 62.240, 134.240], ["M9", 62.240, 138.240], ["M9", 62.240, 142.240], ["M9", 62.240, 146.240],
  ["M9", 62.240, 180.240], ["M9", 62.240, 184.240], ["M9", 62.240, 188.240], ["M9", 62.240, 192.240], ["M9", 62.240, 196.240],
  ["M9", 62.240, 230.240], ["M9", 62.240, 234.240], ["M9", 62.240, 238.240], ["M9", 62.240, 242.240], ["M9", 62.240, 246.240],
  ["M9", 112.240, 30.240], ["M9", 112.240, 34.240], ["M9", 112.240, 38.240], ["M9", 112.240, 42.240], ["M9", 112.240, 46.240],
  ["M9", 112.240, 80.240], ["M9", 112.240, 84.240], ["M9", 112.240, 88.240], ["M9", 112.240, 92.240], ["M9", 112.240, 96.240],
  ["M9", 112.240, 130.240], ["M9", 112.240, 134.240], ["M9", 112.240, 138.240], ["M9", 112.240, 142.240], ["M9", 112.240, 146.240],
  ["M9", 112.240, 180.240], ["M9", 112.240, 184.240], ["M9", 112.240, 188.240], ["M9", 112.240, 192.240], ["M9", 112.240, 196.240],
  ["M9", 112.240, 230.240], ["M9", 112.240, 234.240], ["M9", 112.240, 238.240], ["M9", 112.240, 242.240], ["M9", 112.240, 246.240],
  ["M9", 162.240, 30.240], ["M9", 162.240, 34.240], ["M9", 162.240, 38.240], ["M9", 162.240, 42.240], ["M9", 162.240, 46.240],
  ["M9", 162.240, 80.240], ["M9", 162.240, 84.240], ["M9", 162.240, 88.240], ["M9", 162.240, 92.240], ["M9", 162.240, 96.240],
  ["M9", 162.240, 130.240], ["M9", 162.240, 134.240], ["M9", 162.240, 138.240], ["M9", 162.240, 142.240], ["M9", 162.240, 146.240],
  ["M9", 162.240, 180.240], ["M9", 162.240, 184.240], ["M9", 162.240, 188.240], ["M9", 162.240, 192.240], ["M9", 162.240, 196.240],
  ["M9", 162.240, 230.240], ["M9", 162.240, 234.240], ["M9", 162.240, 238.240], ["M9", 162.240, 242.240], ["M9", 162.240, 246.240],
  ["M9", 212.240, 30.240], ["M9", 212.240, 34.240], ["M9", 212.240, 38.240], ["M9", 212.240, 42.240], ["M9", 212.240, 46.240],
  ["M9", 212.240, 80.240], ["M9", 212.240, 84.240], ["M9", 212.240, 88.240], ["M9", 212.240, 92.240], ["M9", 212.240, 96.240],
  ["M9", 212.240, 130.240], ["M9", 212.240, 134.240], ["M9", 212.240, 138.240], ["M9", 212.240, 142.240], ["M9", 212.240, 146.240],
  ["M9", 212.240, 180.240], ["M9", 212.240, 184.240], ["M9", 212.240, 188.240], ["M9", 212.240, 192.240], ["M9", 212.240, 196.240],
  ["M9", 212.240, 230.240], ["M9", 212.240, 234.240], ["M9", 212.240, 238.240], ["M9", 212.240, 242.240], ["M9", 212.240, 246.240],
  ["M9", 262.240, 30.240], ["M9", 262.240, 34.240], ["M9", 262.240, 38.240], ["M9", 262.240, 42.240], ["M9", 262.240, 46.240],
  ["M9", 262.240, 80.240], ["M9", 262.240, 84.240], ["M9", 262.240, 88.240], ["M9", 262.240, 92.240], ["M9", 262.240, 96.240],
  ["M9", 262.240, 130.240], ["M9", 262.240, 134.240], ["M9", 262.240, 138.240], ["M9", 262.240, 142.240], ["M9", 262.240, 146.240],
  ["M9", 262.240, 180.240], ["M9", 262.240, 184.240], ["M9", 262.240, 188.240], ["M9", 262.240, 192.240], ["M9", 262.240, 196.240],
  ["M9", 262.240, 230.240], ["M9", 262.240, 234.240], ["M9", 262.240, 238.240], ["M9", 262.240, 242.240], ["M9", 262.240, 246.240],
  ["M9", 312.240, 30.240], ["M9", 312.240, 34.240], ["M9", 312.240, 38.240], ["M9", 312.240, 42.240], ["M9", 312.240, 46.240],
  ["M9", 312.240, 80.240], ["M9", 312.240, 84.240], ["M9", 312.240, 88.240], ["M9", 312.240, 92.240], ["M9", 312.240, 96.240],
  ["M9", 312.240, 130.240], ["M9", 312.240, 134.240], ["M9", 312.240, 138.240], ["M9", 312.240, 142.240], ["M9", 312.240, 146.240],
  ["M9", 312.240, 180.240], ["M9", 312.240, 184.240], ["M9", 312.240, 188.240], ["M9", 312.240, 192.240], ["M9", 312.240, 196.240],
  ["M9", 312.240, 230.240], ["M9", 312.240, 234.240], ["M9", 312.240, 238.240], ["M9", 312.240, 242.240], ["M9", 312.240, 246.240],
  ["M9", 362.240, 30.240], ["M9", 362.240, 34.240], ["M9", 362.240, 38.240], ["M9", 362.240, 42.240], ["M9", 362.240, 46.240],
  ["M9", 362.240, 80.240], ["M9", 362.240, 84.240], ["M9", 362.240, 88.240], ["M9", 362.240, 92.240], ["M9", 362.240, 96.240],
  ["M9", 362.240, 130.240], ["M9", 362.240, 134.240], ["M9", 362.240, 138.240], ["M9", 362.240, 142.240], ["M9", 362.240, 146.240],
  ["M9", 362.240, 180.240], ["M9", 362.240, 184.240], ["M9", 362.240, 188.240], ["M9", 362.240, 192.240], ["M9", 362.240, 196.240],
  ["M9", 362.240, 230.240], ["M9", 362.240, 234.240], ["M9", 362.240, 238.240], ["M9", 362.240, 242.240], ["M9", 362.240, 246.240],
  ["M9", 412.240, 30.240], ["M9", 412.240, 34.240], ["M9", 412.240, 38.240], ["M9", 412.240, 42.240], ["M9", 412.240, 46.240],
  ["M9", 412.240, 80.240], ["M9", 412.240, 84.240], ["M9", 412.240, 88.240], ["M9", 412.240, 92.240], ["M9", 412.240, 96.240],
  ["M9", 412.240, 130.240], ["M9", 412.240, 134.240], ["M9", 412.240, 138.240], ["M9", 412.240, 142.240], ["M9", 412.240, 146.240],
  ["M9", 412.240, 180.240], ["M9", 412.240, 184.240], ["M9", 412.240, 188.240], ["M9", 412.240, 192.240], ["M9", 412.240, 196.240],
  ["M9", 412.240, 230.240], ["M9", 412.240, 234.240], ["M9", 412.240, 238.240], ["M9", 412.240, 242.240], ["M9", 412.240, 246.240],
  ["M9", 462.240, 30.240], ["M9", 462.240, 34.240], ["M9", 462.240, 38.240], ["M9", 462.240, 42.240], ["M9", 462.240, 46.240],
  ["M9", 462.240, 80.240], ["M9", 462.240, 84.240], ["M9", 462.240, 88.240], ["M9", 462.240, 92.240], ["M9", 462.240, 96.240],
  ["M9", 462.240, 130.240], ["M9", 462.240, 134.240], ["M9", 462.240, 138.240], ["M9", 462.240, 142.240], ["M9", 462.240, 146.240],
  ["M9", 462.240, 180.240], ["M9", 462.240, 184.240], ["M9", 462.240, 188.240], ["M9", 462.240, 192.240], ["M9", 462.240, 196.240],
  ["M9", 462.240, 230.240], ["M9", 462.240, 234.240], ["M9", 462.240, 238.240], ["M9", 462.240, 242.240], ["M9", 462.240, 246.240],
  ["M9", 512.240, 30.240], ["M9", 512.240, 34.240], ["M9", 512.240, 38.240], ["M9", 512.240, 42.240], ["M9", 512.240, 46.240],
  ["M9", 512.240, 80.240], ["M9", 512.240, 84.240], ["M9", 512.240, 88.240], ["M9", 512.240, 92.240], ["M9", 512.240, 96.240],
  ["M9", 512.240, 130.240], ["M9", 512.240, 134.240], ["M9", 512.240, 138.240], ["M9", 512.240, 142.240], ["M9", 512.240, 146.240],
  ["M9", 512.240, 180.240], ["M9", 512.240, 184.240], ["M9", 512.240, 188.240], ["M9", 512.240, 192.240], ["M9", 512.240, 196.240],
  ["M9", 512.240, 230.240], ["M9", 512.240, 234.240], ["M9", 512.240, 238.240], ["M9", 512.240, 242.240], ["M9", 512.240, 246.240],
]

[[coverage.exclude]]
module = "malva_row_table"
text = ["if (member(head_entry, g) < ENTRIES)", "else if (member(r_entry, g) < ENTRIES)"]
reason = "with ROWS = 2 every key entry (0 to 127) and query entry (128 to 143) lies below ENTRIES (144), so these guards only act with ROWS = 1"

[[coverage.exclude]]
module = "malva_rsqrt"
text = ["else if (p[41])"]
reason = "p stays below 2^41 for every seed: all 2^24 pairs of exponent parity and fraction give at most 2,198,972,989,440, so the branch that the specification keeps is never taken"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
modes = ["func"]
reason = "scan_in carries data only in the shift mode; in the func mode scan_en is held at 0, so no flop takes a scan input and the func SDC times only its hold"

[[fault]]
patch = "tests/faults/output_skid_order.patch"
fails = "bench"

# a query block cut short keeps its next row index (the malformed and deadlock cases catch it)
[[fault]]
patch = "tests/faults/parser_query_restart.patch"
fails = "bench"

[[rebuilt]]
committed = "views/malva_attn.lef"
built = "build/malva_attn/malva_attn.lef"

[[rebuilt]]
committed = "views/malva_attn_SS.lib"
built = "build/malva_attn/malva_attn_SS.lib"

[[rebuilt]]
committed = "views/malva_attn_TT.lib"
built = "build/malva_attn/malva_attn_TT.lib"

[[rebuilt]]
committed = "views/malva_attn_FF.lib"
built = "build/malva_attn/malva_attn_FF.lib"

[[fault]]
name = "handoff_port"
patch = "tests/faults/handoff_port.patch"
command = "make LEVEL=malva_attn handoff-timing HANDOFF_MODES=func HANDOFF_CORNERS=SS"
says = "warned while reading the hand-off set"
needs = ["build/malva_attn/final.odb", "build/malva_attn/final.def", "build/malva_attn/final.spef", "build/malva_tile/final.odb", "build/malva_tile/malva_tile.lef", "build/malva_tile/malva_tile_SS.lib", "build/malva_tile/malva_tile_FF.lib"]
