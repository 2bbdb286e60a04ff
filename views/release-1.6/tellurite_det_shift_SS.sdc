# Shift mode at SS, hand-off constraints
# Written from final.odb and tellurite_det_SS.spef by the hand-off views; do not edit.

# Main clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 75 [get_clocks hclk]

# Test controls
# In shift, scan_en is high, so every flip-flop takes its scan input and
# every clock gate is open. test_mode is high and both resets are held
# inactive, so the resets do not move while the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]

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
# The delays below add the SS clock arrival at the register nearest the
# mean. They carry no clock reconvergence credit, so an output path reads up
# to the shared part of its clock path lower than against that register.
set_propagated_clock [all_clocks]
# clk: u_acs.metric_diff1[99]$_DFF_P_/CLK, 197.618 ps early, 235.632 ps late
# hclk: u_ahb.ahb_hrdata[14]$_SDFFE_PP0P_/CLK, 93.066 ps early, 112.583 ps late

# Scan ports
# Chains 0 to 30 shift on clk and chain 31 on hclk. The tester gets a fifth
# of the shift period on each side.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay -clock clk -max 2235.632 $clk_scan_inputs
set_input_delay -clock clk -min 197.618 $clk_scan_inputs
set_output_delay -clock clk -max 1802.382 $clk_scan_outputs
set_output_delay -clock clk -min -235.632 $clk_scan_outputs
set_input_delay -clock hclk -max 2112.583 [get_ports {scan_in[31]}]
set_input_delay -clock hclk -min 93.066 [get_ports {scan_in[31]}]
set_output_delay -clock hclk -max 1906.934 [get_ports {scan_out[31]}]
set_output_delay -clock hclk -min -112.583 [get_ports {scan_out[31]}]

# Channel streams
# The functional ports keep their timing in shift with the same share.
set stream_inputs [get_ports {in_valid in_sos in_eos in_sample0[*] in_sample1[*] in_prior0[*] in_prior1[*]}]
set stream_outputs [get_ports {in_ready out_valid out_sos out_eos out_bit0 out_bit1 out_llr0[*] out_llr1[*]}]
set_input_delay -clock clk -max 2235.632 $stream_inputs
set_input_delay -clock clk -min 197.618 $stream_inputs
set_output_delay -clock clk -max 1802.382 $stream_outputs
set_output_delay -clock clk -min -235.632 $stream_outputs

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay -clock hclk -max 2112.583 $ahb_inputs
set_input_delay -clock hclk -min 93.066 $ahb_inputs
set_output_delay -clock hclk -max 1906.934 $ahb_outputs
set_output_delay -clock hclk -min -112.583 $ahb_outputs

# Request into clk
# The clocks stay asynchronous in shift. The crossing request enters clk
# through a two-stage synchronizer. The path is bounded to one shift period
# without clock latency, and its hold check is cut because no hclk edge is
# related to clk.
set request_first_stage [get_pins {u_cdc.req_sync.sync_q1*/D}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to $request_first_stage
set_false_path -hold -from [get_clocks hclk] -to $request_first_stage

# Request fields into clk
# The request fields stay still from before the request rises until the
# acknowledge returns. They are bounded to one shift period without clock
# latency, and their hold checks are cut.
set held_request [get_cells {u_cdc.held_*}]
set_max_delay 10000 -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# Acknowledge into hclk
# The acknowledge enters hclk through a two-stage synchronizer. The path is
# bounded to one shift period without clock latency, and its hold check is
# cut because no clk edge is related to hclk.
set acknowledge_first_stage [get_pins {u_cdc.ack_sync.sync_q1*/D}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_first_stage
set_false_path -hold -from [get_clocks clk] -to $acknowledge_first_stage

# Response into hclk
# The response stays still from before the acknowledge rises until the next
# request. It is bounded to one shift period without clock latency, and its
# hold checks are cut.
set held_response [get_cells {u_cdc.response_*}]
set_max_delay 10000 -ignore_clock_latency -from $held_response -to [get_clocks hclk]
set_false_path -hold -from $held_response -to [get_clocks hclk]
