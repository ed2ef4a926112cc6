include = ["signoff/fragaria_sic_46.limits.toml", "signoff/common/fragaria_sic.toml", "signoff/common/sram_256x64.toml", "signoff/common/sram_128x64.toml", "signoff/revisions/$revision.toml"]
name = "fragaria_sic_46-$revision"
design = "designs/fragaria_sic_46$suffix.json"

[vars]
revision = "base"
base_build = "build/fragaria_sic_46"
build = "build/fragaria_sic_46$suffix"
slice = "build/canceller_slice_46$suffix"
reference = "build/reference_unit_46$suffix"
slice_run = "build/signoff-runs/canceller_slice_46$suffix"
reference_run = "build/signoff-runs/reference_unit_46$suffix"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"
