include = ["signoff/reference_unit.limits.toml", "signoff/revisions/$revision.toml"]
name = "reference_unit-$revision"
design = "designs/reference_unit$suffix.json"

[vars]
revision = "base"
base_build = "build/reference_unit"
build = "build/reference_unit$suffix"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/reference_unit.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reference_unit.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement"
