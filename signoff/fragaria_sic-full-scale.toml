include = ["signoff/fragaria_sic.limits.toml", "signoff/common/fragaria_sic.toml", "signoff/common/sram_256x64.toml", "signoff/revisions/$revision.toml"]
name = "fragaria_sic-full-scale-$revision"
design = "designs/fragaria_sic-full-scale$suffix.json"

# the partitions' full-scale runs, whose power make full-scale-fragaria_sic
# passes to the top's run as power.macro_mw
[vars]
revision = "base"
base_build = "build/fragaria_sic"
build = "build/fragaria_sic$suffix"
slice = "build/canceller_slice$suffix"
reference = "build/reference_unit$suffix"
slice_run = "build/signoff-runs/canceller_slice-full-scale$suffix"
reference_run = "build/signoff-runs/reference_unit-full-scale$suffix"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# power over the frames in which every chain is busy and coefficient writes flow
[power]
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"
