# a change in metal that maps nothing, for the change scripts on a routed
# database of this release
set metal_touched {}
set metal_used {}
