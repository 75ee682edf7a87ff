include = "signoff/malva_tile.limits.toml"
design = "designs/malva_tile.json"

[files]
synth = "build/malva_tile/synth.v"
def = "build/malva_tile/final.def"
gds = "build/malva_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/malva_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/malva_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[power]
workload = "test=workload"
