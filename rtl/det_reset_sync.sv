// Reset synchronizer

module det_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst
);

  logic sync_q1;
  logic sync_q2;

  // Sample raw reset
  // The kit's scan flops have no asynchronous reset, so assertion is also
  // synchronous and the domain enters reset two or three edges after the
  // raw reset falls.
  always_ff @(posedge clk) begin
    sync_q1 <= ~rst_n_raw;
    sync_q2 <= sync_q1;
  end

  // Bypass stages in test mode
  assign rst = test_mode ? ~rst_n_raw : sync_q2;

endmodule
