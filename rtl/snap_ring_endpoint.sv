module snap_ring_endpoint (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_rst_n,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  output logic        request_toggle,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam int RESPONSE = 47;
  localparam int WRITE = 46;
  localparam logic [31:0] CODE_BUSY = 32'd1;
  localparam logic [31:0] CODE_CORE_RESET = 32'd2;

  logic        in_valid;
  logic [47:0] in_flit;
  logic [4:0]  in_hop;
  logic        in_request;
  logic        for_endpoint;
  logic        take;

  logic        core_running;
  logic        acknowledge_sync;
  logic        acknowledge_match;
  logic        acknowledge_seen;
  logic        holding;
  logic        accept;
  logic        abort;
  logic        request_clk;

  logic        answer_ready;
  logic        answer_sent;
  logic        answer_error;
  logic [31:0] answer_data;
  logic        answer_clk;

  logic        out_valid_next;
  logic [47:0] out_flit_next;

  // crossings from the core
  snap_sync #(.RESET_VALUE(1'b0)) u_acknowledge_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(acknowledge_toggle),
    .sync_out(acknowledge_sync)
  );

  // keeps sampling through this domain's own reset, so that the far
  // domain's state is known as soon as this one leaves reset
  snap_sync #(.RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .async_in(core_rst_n),
    .sync_out(core_running)
  );

  // input flit
  assign in_hop = in_flit[44:40];
  assign in_request = in_valid && !in_flit[RESPONSE];
  assign for_endpoint = in_request && in_hop == '0;
  assign take = for_endpoint && core_running && !holding;

  // a core reset clears the acknowledge toggle, which then looks like a
  // completion, and the reset state may arrive here a cycle after the
  // toggle, so a match counts only a cycle after it is seen and only while
  // the core still runs
  assign acknowledge_match = acknowledge_sync == request_toggle;
  assign accept = holding && core_running && acknowledge_match && acknowledge_seen;
  assign abort = holding && !core_running;

  // a held answer goes out in an empty slot or in the slot of a taken request
  assign answer_sent = answer_ready && (!in_valid || take);

  always_comb begin
    out_valid_next = 1'b1;
    out_flit_next = in_flit;
    if (in_valid && in_flit[RESPONSE]) begin
      out_flit_next = in_flit;
    end else if (in_request && in_hop != '0) begin
      out_flit_next = {in_flit[47:45], in_hop - 5'd1, in_flit[39:0]};
    end else if (for_endpoint && !core_running) begin
      out_flit_next = {1'b1, in_flit[WRITE], 1'b1, 5'd0, in_flit[39:32], CODE_CORE_RESET};
    end else if (for_endpoint && holding) begin
      out_flit_next = {1'b1, in_flit[WRITE], 1'b1, 5'd0, in_flit[39:32], CODE_BUSY};
    end else if (answer_ready && !core_running) begin
      out_flit_next = {1'b1, request_write, 1'b1, 5'd0, request_address, CODE_CORE_RESET};
    end else if (answer_ready) begin
      out_flit_next = {1'b1, request_write, answer_error, 5'd0, request_address, answer_data};
    end else begin
      out_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_flit <= '0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_flit <= ring_in_data;
      ring_out_valid <= out_valid_next;
      ring_out_data <= out_flit_next;
    end
  end

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      holding <= 1'b0;
      acknowledge_seen <= 1'b0;
      answer_ready <= 1'b0;
    end else begin
      if (!core_running) begin
        request_toggle <= 1'b0;
      end else if (take) begin
        request_toggle <= !request_toggle;
      end
      if (take) begin
        holding <= 1'b1;
      end else if (accept || abort) begin
        holding <= 1'b0;
      end
      acknowledge_seen <= holding && core_running && acknowledge_match && !acknowledge_seen;
      if (accept || abort) begin
        answer_ready <= 1'b1;
      end else if (answer_sent) begin
        answer_ready <= 1'b0;
      end
    end
  end

  // held request, read by the core while the toggles differ
  snap_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  // no reset, because the core may be sampling these as a ring reset starts
  always_ff @(posedge request_clk) begin
    request_write <= in_flit[WRITE];
    request_address <= in_flit[39:32];
    request_data <= in_flit[31:0];
  end

  // answer: a waiting answer that finds the core in reset becomes code 2 and
  // stays so until it leaves
  snap_clock_gate u_answer_gate (
    .clk        (clk),
    .enable     (accept || abort || (answer_ready && !core_running) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!rst_n) begin
      answer_error <= 1'b0;
      answer_data <= '0;
    end else if (accept) begin
      answer_error <= response_error;
      answer_data <= response_data;
    end else begin
      answer_error <= 1'b1;
      answer_data <= CODE_CORE_RESET;
    end
  end

endmodule
