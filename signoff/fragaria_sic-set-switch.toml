include = ["signoff/fragaria_sic.limits.toml", "signoff/common/fragaria_sic.toml", "signoff/common/sram_256x64.toml", "signoff/revisions/$revision.toml"]
name = "fragaria_sic-set-switch-$rate-$revision"
design = "designs/fragaria_sic-set-switch$suffix.json"

# the partitions' runs at the same rate, whose power make set-switch-fragaria_sic
# passes to the top's run as power.macro_mw
[vars]
revision = "base"
rate = "1"
base_build = "build/fragaria_sic"
build = "build/fragaria_sic$suffix"
slice = "build/canceller_slice$suffix"
reference = "build/reference_unit$suffix"
slice_run = "build/signoff-runs/canceller_slice-set-switch-$rate$suffix"
reference_run = "build/signoff-runs/reference_unit-set-switch-$rate$suffix"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# power over the busy frames of the run that switches sets every rate frames
[power]
workload = "frames=400,switch_frames=$rate"
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"
