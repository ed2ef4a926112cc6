source flow/fragaria_sic/setup.tcl
read_stage $results/7_route.odb
extract_routed $results/7_route.spef
report_slack eco_before

# one round of repair on the extracted wires, the only hold repair of the
# flow: the repaired cells are placed in the gaps that the fillers leave,
# and only the nets that they touch are routed again
remove_fillers
global_route -start_incremental
repair_timing -setup

# only the ends under the margin get buffers (HOLD_REPAIR_ARGS). Padding
# the ends that met it narrowly put buffers on most RX out ports, whose
# hold the timer here reads 22 ps under sign-off's figure. The margin of
# 8 ps covers the ends where it reads up to 4 ps over sign-off's, inputs
# and paths from core_clk to axi_clk.
set hold_margin 8

# input hold margins in ps, by class: ports, functional clock, margin in
# functional and in shift mode. Flat timing launches the inputs from the
# register nearest the mean arrival over the whole hierarchy, which the
# slices' gated coefficient slots put about 30 ps ahead of the top's own at
# FF. Each margin is the largest gap over the class's ports between the hold
# slack read here and flat timing's on release 1.3's final layouts, less the
# hold margin, plus 5 ps. The AXI side's inputs count in shift mode from
# scan_axi_clk, whose registers are axi_clk's, so they take the functional
# margins there too.
set input_margins {
  tx_ref_*                                                     core_clk 18 24
  rx_in_*                                                      core_clk 18 25
  coef_*                                                       core_clk 24 31
  core_rst_n                                                   core_clk 22 28
  {scan_in[?] scan_in[1?] scan_in[20] scan_in[21] scan_in[22]} core_clk 20 27
  s_axi_*                                                      axi_clk  0  0
  axi_rst_n                                                    axi_clk  1  1
  scan_in[23]                                                  axi_clk  0  0
}

set references [dict create core_clk [at_mean_arrival core_clk] axi_clk [at_mean_arrival axi_clk]]
foreach {patterns clock functional shift} $input_margins {
  if {$functional > 0} {
    set_input_delay {*}[dict get $references $clock] -min -$functional [get_ports -filter "direction == input" $patterns]
  }
}
repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_ARGS)

# shift mode times the core's inputs from the mean arrival of every
# scan_clk register, partitions included, and the AXI side's from
# scan_axi_clk's, so its hold is repaired as well; the shift constraints are
# read over the functional ones, whose case analysis on scan_en stays (its
# tree here meets hold with room), until the functional ones are read again
read_sdc constraints/$design.shift.sdc
set references [dict create core_clk [at_mean_arrival scan_clk] axi_clk [at_mean_arrival scan_axi_clk]]
foreach {patterns clock functional shift} $input_margins {
  if {$shift > 0} {
    set_input_delay {*}[dict get $references $clock] -min -$shift [get_ports -filter "direction == input" $patterns]
  }
}
repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_ARGS)
read_sdc $::env(SDC_FILE)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

extract_routed $results/8_eco.spef
report_slack eco
write_stage 8_eco
