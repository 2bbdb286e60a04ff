// Tellurite-DET top level

module tellurite_det #(
  parameter int N_HIDDEN = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_sos,
  input  logic        in_eos,
  input  logic [5:0]  in_sample0,
  input  logic [5:0]  in_sample1,
  input  logic [5:0]  in_prior0,
  input  logic [5:0]  in_prior1,

  output logic        out_valid,
  output logic        out_sos,
  output logic        out_eos,
  output logic        out_bit0,
  output logic        out_bit1,
  output logic [5:0]  out_llr0,
  output logic [5:0]  out_llr1,

  input  logic        ahb_hsel,
  input  logic [12:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // Resets of each domain, and of each seen from the other
  logic rst;
  logic hrst;
  logic rst_hclk;
  logic hrst_clk;

  det_reset_sync u_rst_clk (
    .clk       (clk),
    .rst_n_raw (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  det_reset_sync u_rst_hclk (
    .clk       (hclk),
    .rst_n_raw (hresetn),
    .test_mode (test_mode),
    .rst       (hrst)
  );

  det_reset_sync u_rst_clk_seen_hclk (
    .clk       (hclk),
    .rst_n_raw (rst_n),
    .test_mode (test_mode),
    .rst       (rst_hclk)
  );

  det_reset_sync u_rst_hclk_seen_clk (
    .clk       (clk),
    .rst_n_raw (hresetn),
    .test_mode (test_mode),
    .rst       (hrst_clk)
  );

  // AHB slave and crossing
  logic        cross_start;
  logic [12:0] cross_addr;
  logic        cross_write;
  logic [2:0]  cross_size;
  logic [31:0] cross_wdata;
  logic        cross_ready;
  logic        cross_done;
  logic [31:0] cross_rdata;
  logic        cross_error;

  logic        reg_req;
  logic [12:0] reg_addr;
  logic        reg_write;
  logic [2:0]  reg_size;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_error;

  det_ahb #(
    .N_HIDDEN (N_HIDDEN)
  ) u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hrst          (hrst),
    .rst_hclk      (rst_hclk),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .cross_start   (cross_start),
    .cross_addr    (cross_addr),
    .cross_write   (cross_write),
    .cross_size    (cross_size),
    .cross_wdata   (cross_wdata),
    .cross_ready   (cross_ready),
    .cross_done    (cross_done),
    .cross_rdata   (cross_rdata),
    .cross_error   (cross_error)
  );

  det_cdc u_cdc (
    .hclk        (hclk),
    .hrst        (hrst),
    .rst_hclk    (rst_hclk),
    .cross_start (cross_start),
    .cross_addr  (cross_addr),
    .cross_write (cross_write),
    .cross_size  (cross_size),
    .cross_wdata (cross_wdata),
    .cross_ready (cross_ready),
    .cross_done  (cross_done),
    .cross_rdata (cross_rdata),
    .cross_error (cross_error),
    .clk         (clk),
    .rst         (rst),
    .hrst_clk    (hrst_clk),
    .reg_req     (reg_req),
    .reg_addr    (reg_addr),
    .reg_write   (reg_write),
    .reg_size    (reg_size),
    .reg_wdata   (reg_wdata),
    .reg_done    (reg_done),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error),
    .scan_en     (scan_en)
  );

  // Input control and clock-side registers
  logic        sym_valid;
  logic        sym_sos;
  logic        sym_eos;
  logic [5:0]  sym_sample0;
  logic [5:0]  sym_sample1;
  logic [5:0]  sym_prior0;
  logic [5:0]  sym_prior1;

  logic        window_busy;
  logic        hidden_busy;
  logic        output_busy;
  logic        bank_ready;
  logic        blocks_ready;

  logic        copy_start;
  logic [4:0]  copy_set;
  logic        copy_busy;
  logic [4:0]  set_in_place;

  logic        wmem_req;
  logic        wmem_write;
  logic [7:0]  wmem_row;
  logic [1:0]  wmem_lane;
  logic [3:0]  wmem_strobe;
  logic [31:0] wmem_wdata;
  logic        wmem_ack;
  logic [31:0] wmem_rdata;

  det_ctrl u_ctrl (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_sos       (in_sos),
    .in_eos       (in_eos),
    .in_sample0   (in_sample0),
    .in_sample1   (in_sample1),
    .in_prior0    (in_prior0),
    .in_prior1    (in_prior1),
    .sym_valid    (sym_valid),
    .sym_sos      (sym_sos),
    .sym_eos      (sym_eos),
    .sym_sample0  (sym_sample0),
    .sym_sample1  (sym_sample1),
    .sym_prior0   (sym_prior0),
    .sym_prior1   (sym_prior1),
    .window_busy  (window_busy),
    .hidden_busy  (hidden_busy),
    .output_busy  (output_busy),
    .bank_ready   (bank_ready),
    .blocks_ready (blocks_ready),
    .copy_start   (copy_start),
    .copy_set     (copy_set),
    .copy_busy    (copy_busy),
    .set_in_place (set_in_place),
    .wmem_req     (wmem_req),
    .wmem_write   (wmem_write),
    .wmem_row     (wmem_row),
    .wmem_lane    (wmem_lane),
    .wmem_strobe  (wmem_strobe),
    .wmem_wdata   (wmem_wdata),
    .wmem_ack     (wmem_ack),
    .wmem_rdata   (wmem_rdata),
    .reg_req      (reg_req),
    .reg_addr     (reg_addr),
    .reg_write    (reg_write),
    .reg_size     (reg_size),
    .reg_wdata    (reg_wdata),
    .reg_done     (reg_done),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error)
  );

  // Weight store and weight registers
  logic [66*N_HIDDEN-1:0]  w_hidden;
  logic [96*N_HIDDEN+95:0] w_output;

  det_weights #(
    .N_HIDDEN (N_HIDDEN)
  ) u_weights (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .copy_start   (copy_start),
    .copy_set     (copy_set),
    .copy_busy    (copy_busy),
    .set_in_place (set_in_place),
    .wmem_req     (wmem_req),
    .wmem_write   (wmem_write),
    .wmem_row     (wmem_row),
    .wmem_lane    (wmem_lane),
    .wmem_strobe  (wmem_strobe),
    .wmem_wdata   (wmem_wdata),
    .wmem_ack     (wmem_ack),
    .wmem_rdata   (wmem_rdata),
    .w_hidden     (w_hidden),
    .w_output     (w_output)
  );

  // Sample window
  logic        win_valid;
  logic        win_sos;
  logic        win_eos;
  logic [59:0] win_x;
  logic [5:0]  win_prior0;
  logic [5:0]  win_prior1;

  det_window u_window (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .sym_valid   (sym_valid),
    .sym_sos     (sym_sos),
    .sym_eos     (sym_eos),
    .sym_sample0 (sym_sample0),
    .sym_sample1 (sym_sample1),
    .sym_prior0  (sym_prior0),
    .sym_prior1  (sym_prior1),
    .win_valid   (win_valid),
    .win_sos     (win_sos),
    .win_eos     (win_eos),
    .win_x       (win_x),
    .win_prior0  (win_prior0),
    .win_prior1  (win_prior1),
    .busy        (window_busy)
  );

  // Hidden layer
  logic                  hid_valid;
  logic                  hid_sos;
  logic                  hid_eos;
  logic [8*N_HIDDEN-1:0] hid_h;
  logic [5:0]            hid_prior0;
  logic [5:0]            hid_prior1;

  det_hidden #(
    .N_HIDDEN (N_HIDDEN)
  ) u_hidden (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .win_valid  (win_valid),
    .win_sos    (win_sos),
    .win_eos    (win_eos),
    .win_x      (win_x),
    .win_prior0 (win_prior0),
    .win_prior1 (win_prior1),
    .w_hidden   (w_hidden),
    .hid_valid  (hid_valid),
    .hid_sos    (hid_sos),
    .hid_eos    (hid_eos),
    .hid_h      (hid_h),
    .hid_prior0 (hid_prior0),
    .hid_prior1 (hid_prior1),
    .busy       (hidden_busy)
  );

  // Output layer and prior terms
  logic         bm_valid;
  logic         bm_sos;
  logic         bm_eos;
  logic [127:0] bm_metric;

  det_output #(
    .N_HIDDEN (N_HIDDEN)
  ) u_output (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .hid_valid  (hid_valid),
    .hid_sos    (hid_sos),
    .hid_eos    (hid_eos),
    .hid_h      (hid_h),
    .hid_prior0 (hid_prior0),
    .hid_prior1 (hid_prior1),
    .w_output   (w_output),
    .bm_valid   (bm_valid),
    .bm_sos     (bm_sos),
    .bm_eos     (bm_eos),
    .bm_metric  (bm_metric),
    .busy       (output_busy)
  );

  // Add-compare-select
  logic        st_valid;
  logic        st_sos;
  logic        st_eos;
  logic [31:0] st_word;
  logic [1:0]  st_final_state;
  logic [4:0]  st_final_e0;
  logic [4:0]  st_final_e1;

  det_acs u_acs (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .bm_valid       (bm_valid),
    .bm_sos         (bm_sos),
    .bm_eos         (bm_eos),
    .bm_metric      (bm_metric),
    .st_valid       (st_valid),
    .st_sos         (st_sos),
    .st_eos         (st_eos),
    .st_word        (st_word),
    .st_final_state (st_final_state),
    .st_final_e0    (st_final_e0),
    .st_final_e1    (st_final_e1)
  );

  // Survivor banks and pass requests
  logic        rd_en;
  logic [1:0]  rd_bank;
  logic [6:0]  rd_addr;
  logic [63:0] rd_word;
  logic [3:0]  release_banks;

  logic        pass_valid;
  logic        pass_final;
  logic        pass_odd;
  logic        pass_lower;
  logic [1:0]  pass_bank;
  logic [6:0]  pass_word;
  logic [8:0]  pass_base;
  logic [1:0]  pass_sigma;
  logic [4:0]  pass_e0;
  logic [4:0]  pass_e1;

  det_survivor u_survivor (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .st_valid       (st_valid),
    .st_sos         (st_sos),
    .st_eos         (st_eos),
    .st_word        (st_word),
    .st_final_state (st_final_state),
    .st_final_e0    (st_final_e0),
    .st_final_e1    (st_final_e1),
    .rd_en          (rd_en),
    .rd_bank        (rd_bank),
    .rd_addr        (rd_addr),
    .rd_word        (rd_word),
    .release_banks  (release_banks),
    .bank_ready     (bank_ready),
    .pass_valid     (pass_valid),
    .pass_final     (pass_final),
    .pass_odd       (pass_odd),
    .pass_lower     (pass_lower),
    .pass_bank      (pass_bank),
    .pass_word      (pass_word),
    .pass_base      (pass_base),
    .pass_sigma     (pass_sigma),
    .pass_e0        (pass_e0),
    .pass_e1        (pass_e1)
  );

  // Traceback passes
  logic        tb_valid;
  logic        tb_first;
  logic        tb_odd;
  logic        tb_final;
  logic        tb_write;
  logic        tb_last;
  logic        tb_two;
  logic [63:0] tb_word;
  logic [1:0]  tb_state_high;
  logic [1:0]  tb_state_low;
  logic [1:0]  tb_state_next;
  logic [8:0]  tb_base;
  logic [6:0]  tb_offset;
  logic [4:0]  tb_e0;
  logic [4:0]  tb_e1;

  det_traceback u_traceback (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .pass_valid    (pass_valid),
    .pass_final    (pass_final),
    .pass_odd      (pass_odd),
    .pass_lower    (pass_lower),
    .pass_bank     (pass_bank),
    .pass_word     (pass_word),
    .pass_base     (pass_base),
    .pass_sigma    (pass_sigma),
    .pass_e0       (pass_e0),
    .pass_e1       (pass_e1),
    .rd_en         (rd_en),
    .rd_bank       (rd_bank),
    .rd_addr       (rd_addr),
    .rd_word       (rd_word),
    .release_banks (release_banks),
    .tb_valid      (tb_valid),
    .tb_first      (tb_first),
    .tb_odd        (tb_odd),
    .tb_final      (tb_final),
    .tb_write      (tb_write),
    .tb_last       (tb_last),
    .tb_two        (tb_two),
    .tb_word       (tb_word),
    .tb_state_high (tb_state_high),
    .tb_state_low  (tb_state_low),
    .tb_state_next (tb_state_next),
    .tb_base       (tb_base),
    .tb_offset     (tb_offset),
    .tb_e0         (tb_e0),
    .tb_e1         (tb_e1)
  );

  // Soft output
  logic        wr_valid;
  logic [8:0]  wr_base;
  logic [6:0]  wr_offset;
  logic [27:0] wr_data;
  logic        done_valid;
  logic        done_two;

  det_sova u_sova (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .tb_valid      (tb_valid),
    .tb_first      (tb_first),
    .tb_odd        (tb_odd),
    .tb_final      (tb_final),
    .tb_write      (tb_write),
    .tb_last       (tb_last),
    .tb_two        (tb_two),
    .tb_word       (tb_word),
    .tb_state_high (tb_state_high),
    .tb_state_low  (tb_state_low),
    .tb_state_next (tb_state_next),
    .tb_base       (tb_base),
    .tb_offset     (tb_offset),
    .tb_e0         (tb_e0),
    .tb_e1         (tb_e1),
    .wr_valid      (wr_valid),
    .wr_base       (wr_base),
    .wr_offset     (wr_offset),
    .wr_data       (wr_data),
    .done_valid    (done_valid),
    .done_two      (done_two)
  );

  // Reorder buffer and output timing
  logic reorder_busy;

  det_reorder u_reorder (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .sym_valid    (sym_valid),
    .sym_sos      (sym_sos),
    .sym_eos      (sym_eos),
    .wr_valid     (wr_valid),
    .wr_base      (wr_base),
    .wr_offset    (wr_offset),
    .wr_data      (wr_data),
    .done_valid   (done_valid),
    .done_two     (done_two),
    .blocks_ready (blocks_ready),
    .busy         (reorder_busy),
    .out_valid    (out_valid),
    .out_sos      (out_sos),
    .out_eos      (out_eos),
    .out_bit0     (out_bit0),
    .out_bit1     (out_bit1),
    .out_llr0     (out_llr0),
    .out_llr1     (out_llr1)
  );

  // Scan chains are stitched after placement
  assign scan_out = 32'd0;

endmodule
