`timescale 1ns / 1ps

module scan_shift_tb;
  // CHAINS, LENGTHS, INVERTED and RING, from the trace
  `include "chains.svh"

  function automatic int length(input int k);
    return LENGTHS[32*k +: 32];
  endfunction

  function automatic int longest();
    int result = 0;
    for (int k = 0; k < CHAINS; k++)
      if (length(k) > result)
        result = length(k);
    return result;
  endfunction

  // every chain sees a full load of its own length compared, plus a margin
  localparam int CYCLES = 2 * longest() + 16;

  logic clk_core = 0;
  logic clk_ring = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #5 clk_core = ~clk_core;

  // ring edges a quarter period away from the core's, so that a chain which
  // crossed clocks would come out one cycle short
  initial begin
    #2.5;
    forever #5 clk_ring = ~clk_ring;
  end

`ifdef SNAP_TOP
  snap_top dut (
    .clk_core(clk_core), .clk_ring(clk_ring),
    .rst_core_n(1'b1), .rst_ring_n(1'b1),
    .scan_en(1'b1), .test_mode(1'b1),
    .scan_in(scan_in), .scan_out(scan_out),
    .enq_valid('0), .enq_queue('0), .enq_pointer('0), .enq_hash('0), .enq_length('0),
    .deq_valid('0), .deq_queue('0), .deq_pointer('0), .deq_new_head('0),
    .trig_valid('0), .trig_queue('0), .trig_ready(),
    .m_axis_tvalid(), .m_axis_tdata(), .m_axis_tlast(), .m_axis_tid(), .m_axis_tready('0),
    .ring_in_valid('0), .ring_in_data('0), .ring_out_valid(), .ring_out_data()
  );
`else
  snap_slice dut (
    .clk_core(clk_core), .rst_n(1'b1), .scan_en(1'b1),
    .scan_in(scan_in), .scan_out(scan_out),
    .enq_valid('0), .enq_queue('0), .enq_pointer('0), .enq_hash('0), .enq_length('0),
    .deq_valid('0), .deq_queue('0), .deq_pointer('0), .deq_new_head('0),
    .trig_valid('0), .trig_queue('0), .trig_ready(),
    .exp_valid(), .exp_data(), .exp_last(), .exp_ready('0),
    .cfg_clear_suspect('0), .cfg_inject_valid('0), .cfg_inject_node('0),
    .cfg_inject_first('0), .cfg_inject_second('0),
    .stat_enqueue(), .stat_dequeue(), .stat_protocol_error(), .stat_walk_done(),
    .stat_visited(), .stat_skipped(), .stat_overflow(), .stat_flow(),
    .stat_corrected(), .stat_uncorrectable(), .stat_incomplete(),
    .stat_suspect_trigger(), .stat_inject_done()
  );
`endif

  bit pattern [CHAINS][CYCLES];
  int compared [CHAINS];
  int errors = 0;

  // xorshift32 a chain, so both simulators shift the same stream
  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      int unsigned state;
      state = 32'h2545_f491 ^ (k * 32'h9e37_79b9);
      for (int c = 0; c < CYCLES; c++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[k][c] = state[7];
      end
      scan_in[k] = pattern[k][0];
    end
  end

  // After c rising edges a chain of L flops shows the bit driven in cycle
  // c - L. Each clock samples and drives its own chains on its falling edge.
  task automatic step(input bit ring, input int edges);
    for (int k = 0; k < CHAINS; k++) begin
      if (RING[k] != ring)
        continue;
      if (edges >= length(k)) begin
        if (scan_out[k] !== (pattern[k][edges - length(k)] ^ INVERTED[k])) begin
          if (errors < 20)
            $display("scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b at %0.1f ns",
                     k, edges, scan_out[k], pattern[k][edges - length(k)] ^ INVERTED[k], $realtime);
          errors++;
        end
        compared[k]++;
      end
      if (edges < CYCLES)
        scan_in[k] = pattern[k][edges];
    end
  endtask

  int core_edges = 0;
  int ring_edges = 0;
  always @(posedge clk_core) core_edges <= core_edges + 1;
  always @(posedge clk_ring) ring_edges <= ring_edges + 1;
  always @(negedge clk_core) step(0, core_edges);
  always @(negedge clk_ring) step(1, ring_edges);

  initial begin
    wait (core_edges == CYCLES && ring_edges == CYCLES);
    #1;
    for (int k = 0; k < CHAINS; k++)
      $display("scan_shift_tb: chain %0d length %0d %s, %0d bits compared",
               k, length(k), INVERTED[k] ? "inverted" : "true", compared[k]);
    $display("scan_shift_tb: done, %0d chains, %0d mismatches", CHAINS, errors);
    $finish;
  end
endmodule
