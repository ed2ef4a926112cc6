include = ["signoff/canceller_slice.limits.toml", "signoff/revisions/$revision.toml"]
name = "canceller_slice-$revision"
design = "designs/canceller_slice$suffix.json"

[vars]
revision = "base"
base_build = "build/canceller_slice"
build = "build/canceller_slice$suffix"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/canceller_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/canceller_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement"
