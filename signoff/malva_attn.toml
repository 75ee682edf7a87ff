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
