include = ["signoff/fragaria_sic.limits.toml", "signoff/common/fragaria_sic.toml", "signoff/common/sram_256x64.toml", "signoff/revisions/$revision.toml"]
name = "fragaria_sic-$revision"
design = "designs/fragaria_sic$suffix.json"

[vars]
revision = "base"
base_build = "build/fragaria_sic"
build = "build/fragaria_sic$suffix"
slice = "build/canceller_slice$suffix"
reference = "build/reference_unit$suffix"
slice_run = "build/signoff-runs/canceller_slice$suffix"
reference_run = "build/signoff-runs/reference_unit$suffix"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"
