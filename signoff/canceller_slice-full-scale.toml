include = ["signoff/canceller_slice.limits.toml", "signoff/common/canceller_slice.toml", "signoff/common/sram_256x64.toml", "signoff/revisions/$revision.toml"]
name = "canceller_slice-full-scale-$revision"
design = "designs/canceller_slice-full-scale$suffix.json"

[vars]
revision = "base"
base_build = "build/canceller_slice"
build = "build/canceller_slice$suffix"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# power over the frames in which every chain is busy and coefficient writes flow
[power]
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"
