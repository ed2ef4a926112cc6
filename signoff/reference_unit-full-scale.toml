include = ["signoff/reference_unit.limits.toml", "signoff/common/reference_unit.toml", "signoff/common/sram_256x64.toml", "signoff/revisions/$revision.toml"]
name = "reference_unit-full-scale-$revision"
design = "designs/reference_unit-full-scale$suffix.json"

[vars]
revision = "base"
base_build = "build/reference_unit"
build = "build/reference_unit$suffix"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# power over the frames in which every chain is busy and coefficient writes flow
[power]
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"
