# METAL_REVISION in STATUS: bit 12 of the completed read data is 1 when a
# local read of STATUS completes. The decode of that read already feeds bit
# 8 (WRITE_DROPPED), as the AND3 on the B2 input of that bit's AO332.
set decode_register "u_registers.complete_rdata\[8\]\$_DFFE_PP_"
set register "u_registers.complete_rdata\[12\]\$_DFFE_PP_"

set data [metal_pin_net $decode_register D]
set gate [[$data getFirstOutput] getInst]
if {![string match AO332* [[$gate getMaster] getName]]} {
  error "metal change: $decode_register is not fed by an AO332"
}
set status_read [[$gate findITerm B2] getNet]
set decode [[$status_read getFirstOutput] getInst]
if {![string match AND3* [[$decode getMaster] getName]]} {
  error "metal change: the STATUS read decode is not an AND3"
}

# bit 12 or a local read of STATUS. The nearest cluster lies some 70 um
# away, so two of its INVx2 drive the way back to the register, which the
# AO22x1 alone took over 200 ps to do at SS.
set near [metal_centre [list $register [$decode getName]]]
set cluster [lindex [metal_clusters $near {ao22 1 inv2 2}] 0]
set bit_12_low [metal_new_net metal_revision_bit_12_low]
set held_data [metal_pin_net $register D]
metal_gate ao22 [list $status_read $status_read $held_data $held_data] $bit_12_low $near $cluster
set bit_12_inverted [metal_new_net metal_revision_bit_12_inverted]
metal_gate inv2 [list $bit_12_low] $bit_12_inverted $near $cluster
set bit_12 [metal_new_net metal_revision_bit_12]
metal_gate inv2 [list $bit_12_inverted] $bit_12 $near $cluster
metal_rewire $register D $bit_12
