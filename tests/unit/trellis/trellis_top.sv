// Trellis back end

module trellis_top #(
  parameter int LATENCY = 840
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         bm_valid,
  input  logic         bm_sos,
  input  logic         bm_eos,
  input  logic [127:0] bm_metric,
  input  logic         sym_valid,
  input  logic         sym_sos,
  input  logic         sym_eos,
  output logic         bank_ready,
  output logic         blocks_ready,
  output logic         busy,
  output logic         out_valid,
  output logic         out_sos,
  output logic         out_eos,
  output logic         out_bit0,
  output logic         out_bit1,
  output logic [5:0]   out_llr0,
  output logic [5:0]   out_llr1
);

  logic        st_valid;
  logic        st_sos;
  logic        st_eos;
  logic [31:0] st_word;
  logic [1:0]  st_final_state;
  logic [4:0]  st_final_e0;
  logic [4:0]  st_final_e1;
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
  logic        rd_en;
  logic [1:0]  rd_bank;
  logic [6:0]  rd_addr;
  logic [63:0] rd_word;
  logic [3:0]  release_banks;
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
  logic        wr_valid;
  logic [8:0]  wr_base;
  logic [6:0]  wr_offset;
  logic [27:0] wr_data;
  logic        done_valid;
  logic        done_two;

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

  det_traceback u_traceback (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .pass_valid     (pass_valid),
    .pass_final     (pass_final),
    .pass_odd       (pass_odd),
    .pass_lower     (pass_lower),
    .pass_bank      (pass_bank),
    .pass_word      (pass_word),
    .pass_base      (pass_base),
    .pass_sigma     (pass_sigma),
    .pass_e0        (pass_e0),
    .pass_e1        (pass_e1),
    .rd_en          (rd_en),
    .rd_bank        (rd_bank),
    .rd_addr        (rd_addr),
    .rd_word        (rd_word),
    .release_banks  (release_banks),
    .tb_valid       (tb_valid),
    .tb_first       (tb_first),
    .tb_odd         (tb_odd),
    .tb_final       (tb_final),
    .tb_write       (tb_write),
    .tb_last        (tb_last),
    .tb_two         (tb_two),
    .tb_word        (tb_word),
    .tb_state_high  (tb_state_high),
    .tb_state_low   (tb_state_low),
    .tb_state_next  (tb_state_next),
    .tb_base        (tb_base),
    .tb_offset      (tb_offset),
    .tb_e0          (tb_e0),
    .tb_e1          (tb_e1)
  );

  det_sova u_sova (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .tb_valid       (tb_valid),
    .tb_first       (tb_first),
    .tb_odd         (tb_odd),
    .tb_final       (tb_final),
    .tb_write       (tb_write),
    .tb_last        (tb_last),
    .tb_two         (tb_two),
    .tb_word        (tb_word),
    .tb_state_high  (tb_state_high),
    .tb_state_low   (tb_state_low),
    .tb_state_next  (tb_state_next),
    .tb_base        (tb_base),
    .tb_offset      (tb_offset),
    .tb_e0          (tb_e0),
    .tb_e1          (tb_e1),
    .wr_valid       (wr_valid),
    .wr_base        (wr_base),
    .wr_offset      (wr_offset),
    .wr_data        (wr_data),
    .done_valid     (done_valid),
    .done_two       (done_two)
  );

  det_reorder #(
    .LATENCY        (LATENCY)
  ) u_reorder (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .sym_valid      (sym_valid),
    .sym_sos        (sym_sos),
    .sym_eos        (sym_eos),
    .wr_valid       (wr_valid),
    .wr_base        (wr_base),
    .wr_offset      (wr_offset),
    .wr_data        (wr_data),
    .done_valid     (done_valid),
    .done_two       (done_two),
    .blocks_ready   (blocks_ready),
    .busy           (busy),
    .out_valid      (out_valid),
    .out_sos        (out_sos),
    .out_eos        (out_eos),
    .out_bit0       (out_bit0),
    .out_bit1       (out_bit1),
    .out_llr0       (out_llr0),
    .out_llr1       (out_llr1)
  );

endmodule
