include = ["signoff/canceller_slice.limits.toml", "signoff/common/canceller_slice.toml", "signoff/common/sram_256x64.toml", "signoff/revisions/$revision.toml"]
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
