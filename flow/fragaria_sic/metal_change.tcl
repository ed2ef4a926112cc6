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

# bit 12 or a local read of STATUS
set near [metal_centre [list $register [$decode getName]]]
set clusters [metal_clusters $near {ao22 1}]
set bit_12 [metal_new_net metal_revision_bit_12]
set held_data [metal_pin_net $register D]
metal_gate ao22 [list $status_read $status_read $held_data $held_data] $bit_12 $near [lindex $clusters 0]
metal_rewire $register D $bit_12
