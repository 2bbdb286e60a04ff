// Register access crossing

module det_cdc (
  input  logic        hclk,
  input  logic        hrst,
  input  logic        rst_hclk,
  input  logic        cross_start,
  input  logic [12:0] cross_addr,
  input  logic        cross_write,
  input  logic [2:0]  cross_size,
  input  logic [31:0] cross_wdata,
  output logic        cross_ready,
  output logic        cross_done,
  output logic [31:0] cross_rdata,
  output logic        cross_error,

  input  logic        clk,
  input  logic        rst,
  input  logic        hrst_clk,
  output logic        reg_req,
  output logic [12:0] reg_addr,
  output logic        reg_write,
  output logic [2:0]  reg_size,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,

  input  logic        scan_en
);

  // The transfer is a four-phase handshake: req rises with the request held,
  // ack rises with the response held, req falls, then ack falls. A reset only
  // ever drives req or ack low, which is a return to zero and never reads as
  // a new request or a new answer on the other side.

  logic        hside_rst;
  logic        req;
  logic        req_gclk;
  logic        ack_seen;
  logic        request_gclk;
  logic [12:0] held_addr;
  logic        held_write;
  logic [2:0]  held_size;
  logic [31:0] held_wdata;

  logic        cside_rst;
  logic        req_seen;
  logic        taken;
  logic        ack;
  logic        outstanding;
  logic        launch;
  logic        answer;
  logic        handshake_enable;
  logic        handshake_gclk;
  logic        capture_gclk;
  logic        response_gclk;
  logic [31:0] response_rdata;
  logic        response_error;

  // Clear hclk side with either reset
  assign hside_rst = hrst | rst_hclk;

  det_sync ack_sync (
    .clk (hclk),
    .rst (hside_rst),
    .d   (ack),
    .q   (ack_seen)
  );

  // Raise and drop request
  det_clock_gate req_gate (
    .clk         (hclk),
    .enable      (cross_start | ack_seen | hside_rst),
    .test_enable (scan_en),
    .gclk        (req_gclk)
  );

  always_ff @(posedge req_gclk) begin
    if (hside_rst)
      req <= 1'b0;
    else if (cross_start)
      req <= 1'b1;
    else if (ack_seen)
      req <= 1'b0;
  end

  assign cross_ready = ~req & ~ack_seen;
  assign cross_done = req & ack_seen;

  // Hold request fields
  // Only the hclk reset clears these. The clk reset seen in hclk only drops
  // req, and the clk side may still be sampling the fields then.
  det_clock_gate request_gate (
    .clk         (hclk),
    .enable      (cross_start | hrst),
    .test_enable (scan_en),
    .gclk        (request_gclk)
  );

  always_ff @(posedge request_gclk) begin
    if (hrst) begin
      held_addr <= '0;
      held_write <= 1'b0;
      held_size <= '0;
      held_wdata <= '0;
    end else begin
      held_addr <= cross_addr;
      held_write <= cross_write;
      held_size <= cross_size;
      held_wdata <= cross_wdata;
    end
  end

  // Read response across
  // The response registers are stable from ack rising until the next request,
  // so hclk logic samples them directly once ack_seen is high.
  assign cross_rdata = response_rdata;
  assign cross_error = response_error;

  // Clear clk side with either reset
  assign cside_rst = rst | hrst_clk;

  det_sync req_sync (
    .clk (clk),
    .rst (cside_rst),
    .d   (req),
    .q   (req_seen)
  );

  // Launch request on the register port
  // An access that is out when the hclk reset arrives still finishes, so
  // outstanding is cleared by the clk reset only, and no new request goes out
  // until the old reg_done has been seen and dropped.
  assign launch = req_seen & ~taken & ~outstanding & ~reg_req;
  assign answer = reg_done & taken & ~ack & req_seen;

  always_ff @(posedge clk) begin
    if (cside_rst)
      reg_req <= 1'b0;
    else
      reg_req <= launch;
  end

  // Gate the handshake state
  // An answer comes with reg_done, and ack is never high without taken, so
  // these terms cover every change. The gate stays shut between transfers.
  assign handshake_enable = launch | reg_req | reg_done | (~req_seen & taken) | cside_rst;

  det_clock_gate handshake_gate (
    .clk         (clk),
    .enable      (handshake_enable),
    .test_enable (scan_en),
    .gclk        (handshake_gclk)
  );

  always_ff @(posedge handshake_gclk) begin
    if (cside_rst) begin
      taken <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (launch)
        taken <= 1'b1;
      else if (!req_seen)
        taken <= 1'b0;
      if (!req_seen)
        ack <= 1'b0;
      else if (answer)
        ack <= 1'b1;
    end
  end

  always_ff @(posedge handshake_gclk) begin
    if (rst)
      outstanding <= 1'b0;
    else if (reg_req)
      outstanding <= 1'b1;
    else if (reg_done)
      outstanding <= 1'b0;
  end

  // Capture request fields in clk
  det_clock_gate capture_gate (
    .clk         (clk),
    .enable      ((launch & ~cside_rst) | rst),
    .test_enable (scan_en),
    .gclk        (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    if (rst) begin
      reg_addr <= '0;
      reg_write <= 1'b0;
      reg_size <= '0;
      reg_wdata <= '0;
    end else begin
      reg_addr <= held_addr;
      reg_write <= held_write;
      reg_size <= held_size;
      reg_wdata <= held_wdata;
    end
  end

  // Hold response
  // Only the hclk reset seen in clk clears these, so a clk reset cannot change
  // them while the hclk side may still be sampling an answer.
  det_clock_gate response_gate (
    .clk         (clk),
    .enable      ((answer & ~cside_rst) | hrst_clk),
    .test_enable (scan_en),
    .gclk        (response_gclk)
  );

  always_ff @(posedge response_gclk) begin
    if (hrst_clk) begin
      response_rdata <= '0;
      response_error <= 1'b0;
    end else begin
      response_rdata <= reg_rdata;
      response_error <= reg_error;
    end
  end

endmodule
