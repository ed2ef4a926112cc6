# a change in metal that maps one inverter, which the readiness checks must
# refuse: the free spare nearest to the core's centre takes its own
# cluster's tie net and drives a new net without a load
set core [$metal_block getCoreArea]
set near [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set cluster [lindex [metal_clusters $near {inv 1}] end]
metal_gate inv [list [$metal_block findNet spare_${cluster}_low]] [metal_new_net metal_ready_probe] $near [list $cluster]
