include = ["signoff/reference_unit.limits.toml", "signoff/common/reference_unit.toml", "signoff/common/sram_256x64.toml", "signoff/revisions/$revision.toml"]
name = "reference_unit-set-switch-$rate-$revision"
design = "designs/reference_unit-set-switch$suffix.json"

[vars]
revision = "base"
rate = "1"
base_build = "build/reference_unit"
build = "build/reference_unit$suffix"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# power over the busy frames of the run that switches sets every rate frames
[power]
workload = "frames=400,switch_frames=$rate"
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"
