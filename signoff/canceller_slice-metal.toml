include = ["signoff/canceller_slice.limits.toml", "signoff/common/canceller_slice.toml", "signoff/metal/canceller_slice-$revision.toml"]
name = "canceller_slice-metal-$revision"
design = "designs/canceller_slice-metal$suffix.json"

[vars]
revision = "base"
released = "build/canceller_slice$suffix"
build = "build/canceller_slice$suffix-metal"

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
