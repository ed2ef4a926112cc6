include = ["signoff/canceller_slice.limits.toml", "signoff/common/canceller_slice.toml", "signoff/common/sram_256x64.toml", "signoff/revisions/$revision.toml"]
name = "canceller_slice-set-switch-$rate-$revision"
design = "designs/canceller_slice-set-switch$suffix.json"

[vars]
revision = "base"
rate = "1"
base_build = "build/canceller_slice"
build = "build/canceller_slice$suffix"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# power over the busy frames of the run that switches sets every rate frames
[power]
workload = "frames=400,switch_frames=$rate"
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"
