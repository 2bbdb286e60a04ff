# Func mode at FF, hand-off constraints
# Written from final.odb and tellurite_det_FF.spef by the hand-off views; do not edit.

# Main clock
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 75 [get_clocks hclk]

# Test controls
# test_mode and scan_en are held low in functional operation, which selects
# the synchronized resets and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan inputs
# The scan inputs are held low in functional operation too. With scan_en low
# no flip-flop takes them, and the first register of a chain that shifts on
# the falling edge would otherwise get a half-period path from the pin.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Port loads
set_load 5 [all_outputs]
set_load 10 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# Port drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Macros with a typical view only
# The fakeram views come at one corner, so their delays get twice the
# derate of the library cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram7_256x32}]

# Port budgets count from the mean clock arrival at the registers
# The delays below add the FF clock arrival at the register nearest the
# mean. They carry no clock reconvergence credit, so an output path reads up
# to the shared part of its clock path lower than against that register.
set_propagated_clock [all_clocks]
# clk: u_output.pair_sum[56][9]$_DFF_P_/CLK, 120.565 ps early, 140.985 ps late
# hclk: u_ahb.ahb_hrdata[30]$_SDFFE_PP0P_/CLK, 54.089 ps early, 64.735 ps late

# Channel input stream
set stream_inputs [get_ports {in_valid in_sos in_eos in_sample0[*] in_sample1[*] in_prior0[*] in_prior1[*]}]
set_input_delay -clock clk -max 500.985 $stream_inputs
set_input_delay -clock clk -min 120.565 $stream_inputs
set_output_delay -clock clk -max 239.435 [get_ports in_ready]
set_output_delay -clock clk -min -140.985 [get_ports in_ready]

# Channel output stream
set stream_outputs [get_ports {out_valid out_sos out_eos out_bit0 out_bit1 out_llr0[*] out_llr1[*]}]
set_output_delay -clock clk -max 239.435 $stream_outputs
set_output_delay -clock clk -min -140.985 $stream_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay -clock hclk -max 1314.735 $ahb_inputs
set_input_delay -clock hclk -min 54.089 $ahb_inputs
set_output_delay -clock hclk -max 1195.911 $ahb_outputs
set_output_delay -clock hclk -min -64.735 $ahb_outputs

# Fabric reset
# hresetn is released in step with hclk, as AHB-Lite requires, and gets the
# bus budget.
set_input_delay -clock hclk -max 1314.735 [get_ports hresetn]
set_input_delay -clock hclk -min 54.089 [get_ports hresetn]

# Scan outputs
# The last register of each chain drives its scan output in every mode, so
# the outputs keep a budget of half a period. Chain 31 holds the hclk
# registers.
set clk_scan_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_output_delay -clock clk -max 279.435 $clk_scan_outputs
set_output_delay -clock clk -min -140.985 $clk_scan_outputs
set_output_delay -clock hclk -max 345.911 [get_ports {scan_out[31]}]
set_output_delay -clock hclk -min -64.735 [get_ports {scan_out[31]}]

# Asynchronous reset
# rst_n has no clock and reaches only the first stages of its two reset
# synchronizers, one in each domain. Its delay is bounded to one clk period
# and its hold check is cut, since the synchronizer takes the metastability.
set rst_n_first_stages [get_pins {u_rst_clk.sync_q1*/D u_rst_clk_seen_hclk.sync_q1*/D}]
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n] -to $rst_n_first_stages
set_false_path -hold -from [get_ports rst_n] -to $rst_n_first_stages

# Fabric reset seen in clk
# hresetn is timed to hclk and enters the clk domain through a two-stage
# synchronizer. The bound counts from the hclk edge outside, with the bus
# budget in it, so it is one hclk period rather than one clk period. The
# hold check is cut because no hclk edge is related to clk.
set hresetn_first_stage [get_pins {u_rst_hclk_seen_clk.sync_q1*/D}]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn] -to $hresetn_first_stage
set_false_path -hold -from [get_ports hresetn] -to $hresetn_first_stage

# Request into clk
# The crossing request enters clk through a two-stage synchronizer. The path
# is bounded to one clk period without clock latency, and its hold check is
# cut because no hclk edge is related to clk.
set request_first_stage [get_pins {u_cdc.req_sync.sync_q1*/D}]
set_max_delay 800 -ignore_clock_latency -from [get_clocks hclk] -to $request_first_stage
set_false_path -hold -from [get_clocks hclk] -to $request_first_stage

# Request fields into clk
# The request fields stay still from before the request rises until the
# acknowledge returns, so the clk registers that capture them never see them
# change. They are bounded to one clk period without clock latency, and
# their hold checks are cut.
set held_request [get_cells {u_cdc.held_*}]
set_max_delay 800 -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# Acknowledge into hclk
# The acknowledge enters hclk through a two-stage synchronizer. The path is
# bounded to one clk period without clock latency, and its hold check is
# cut because no clk edge is related to hclk.
set acknowledge_first_stage [get_pins {u_cdc.ack_sync.sync_q1*/D}]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_first_stage
set_false_path -hold -from [get_clocks clk] -to $acknowledge_first_stage

# Response into hclk
# The response stays still from before the acknowledge rises until the next
# request, and hclk reads it only after the synchronized acknowledge. It is
# bounded to one clk period without clock latency, and its hold checks are
# cut.
set held_response [get_cells {u_cdc.response_*}]
set_max_delay 800 -ignore_clock_latency -from $held_response -to [get_clocks hclk]
set_false_path -hold -from $held_response -to [get_clocks hclk]
