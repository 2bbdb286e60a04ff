# Pin order

# South edge, west to east
# Each group is spread evenly over its span, given in shares of the core
# width, over the logic that it serves.
set south_groups {
  ahb 0.03 0.33 {
    ahb_hsel ahb_hready ahb_htrans[1] ahb_htrans[0] ahb_hwrite
    ahb_hsize[2] ahb_hsize[1] ahb_hsize[0]
    ahb_haddr[12] ahb_haddr[11] ahb_haddr[10] ahb_haddr[9] ahb_haddr[8]
    ahb_haddr[7] ahb_haddr[6] ahb_haddr[5] ahb_haddr[4] ahb_haddr[3]
    ahb_haddr[2] ahb_haddr[1] ahb_haddr[0]
    ahb_hreadyout ahb_hresp
    ahb_hwdata[31] ahb_hrdata[31] ahb_hwdata[30] ahb_hrdata[30]
    ahb_hwdata[29] ahb_hrdata[29] ahb_hwdata[28] ahb_hrdata[28]
    ahb_hwdata[27] ahb_hrdata[27] ahb_hwdata[26] ahb_hrdata[26]
    ahb_hwdata[25] ahb_hrdata[25] ahb_hwdata[24] ahb_hrdata[24]
    ahb_hwdata[23] ahb_hrdata[23] ahb_hwdata[22] ahb_hrdata[22]
    ahb_hwdata[21] ahb_hrdata[21] ahb_hwdata[20] ahb_hrdata[20]
    ahb_hwdata[19] ahb_hrdata[19] ahb_hwdata[18] ahb_hrdata[18]
    ahb_hwdata[17] ahb_hrdata[17] ahb_hwdata[16] ahb_hrdata[16]
    ahb_hwdata[15] ahb_hrdata[15] ahb_hwdata[14] ahb_hrdata[14]
    ahb_hwdata[13] ahb_hrdata[13] ahb_hwdata[12] ahb_hrdata[12]
    ahb_hwdata[11] ahb_hrdata[11] ahb_hwdata[10] ahb_hrdata[10]
    ahb_hwdata[9] ahb_hrdata[9] ahb_hwdata[8] ahb_hrdata[8]
    ahb_hwdata[7] ahb_hrdata[7] ahb_hwdata[6] ahb_hrdata[6]
    ahb_hwdata[5] ahb_hrdata[5] ahb_hwdata[4] ahb_hrdata[4]
    ahb_hwdata[3] ahb_hrdata[3] ahb_hwdata[2] ahb_hrdata[2]
    ahb_hwdata[1] ahb_hrdata[1] ahb_hwdata[0] ahb_hrdata[0]
  }
  in 0.36 0.50 {
    in_valid in_ready in_sos in_eos
    in_sample0[5] in_sample0[4] in_sample0[3] in_sample0[2] in_sample0[1] in_sample0[0]
    in_sample1[5] in_sample1[4] in_sample1[3] in_sample1[2] in_sample1[1] in_sample1[0]
    in_prior0[5] in_prior0[4] in_prior0[3] in_prior0[2] in_prior0[1] in_prior0[0]
    in_prior1[5] in_prior1[4] in_prior1[3] in_prior1[2] in_prior1[1] in_prior1[0]
  }
  out 0.78 0.95 {
    out_valid out_sos out_eos
    out_bit0 out_llr0[5] out_llr0[4] out_llr0[3] out_llr0[2] out_llr0[1] out_llr0[0]
    out_bit1 out_llr1[5] out_llr1[4] out_llr1[3] out_llr1[2] out_llr1[1] out_llr1[0]
  }
}

# West edge, south to north
# The fabric clock and its reset sit next to the AHB slave in the south-west
# corner. Scan chain n has its input and output side by side.
set west_scan_pins {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend west_scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_groups [list \
  fabric 0.04 0.10 {hresetn hclk scan_in[31] scan_out[31]} \
  control 0.12 0.18 {test_mode rst_n clk scan_en} \
  scan 0.20 0.58 $west_scan_pins \
]
