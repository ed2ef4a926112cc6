include = ["signoff/fragaria_sic.limits.toml", "signoff/common/fragaria_sic.toml", "signoff/metal/fragaria_sic-$revision.toml"]
name = "fragaria_sic-metal-$revision"
design = "designs/fragaria_sic-metal$suffix.json"

[vars]
revision = "base"
released = "build/fragaria_sic$suffix"
build = "build/fragaria_sic$suffix-metal"
slice = "build/canceller_slice$suffix-metal"
reference = "build/reference_unit$suffix"
slice_run = "build/signoff-runs/canceller_slice$suffix-metal"
reference_run = "build/signoff-runs/reference_unit$suffix"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the change's own checks, each seen to fail on a planted fault of the
# patched sources that make eco-sources writes
[[fault]]
patch = "tests/cases/metal_faults/chain_b_q_kept.patch"
fails = "bench:run/test=metal"

[[fault]]
patch = "tests/cases/metal_faults/metal_revision_zero.patch"
fails = "bench:run/test=metal"
