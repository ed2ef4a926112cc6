include = ["signoff/canceller_slice_46.limits.toml", "signoff/common/canceller_slice.toml", "signoff/common/sram_128x64.toml", "signoff/revisions/$revision.toml"]
name = "canceller_slice_46-$revision"
design = "designs/canceller_slice_46$suffix.json"

[vars]
revision = "base"
base_build = "build/canceller_slice_46"
build = "build/canceller_slice_46$suffix"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"
