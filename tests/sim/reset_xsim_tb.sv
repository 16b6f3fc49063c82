`timescale 1ns / 1ps

module reset_xsim_tb;
  localparam int IDLE_CYCLES = 3000;

  logic clk_core = 0;
  logic clk_ring = 0;
  // the minimum reset, 8 ring cycles
  int reset_ns = 80;
  int errors = 0;
  int memories = 0;

  // 900 MHz core, 100 MHz ring at an unrelated phase
  always #0.5555 clk_core = ~clk_core;
  initial begin
    #3.3;
    forever #5 clk_ring = ~clk_ring;
  end

  // the first unknown of each output is printed, every one is counted
  bit reported [32];
  task automatic check(input int index, input string name, input logic value, input logic qualifier = 1'b1);
    if (qualifier !== 1'b0 && (^value) === 1'bx) begin
      if (!reported[index])
        $display("reset_xsim_tb: %s is %b at %0.3f ns", name, value, $realtime);
      reported[index] = 1;
      errors++;
    end
  endtask

`ifdef SNAP_TOP
  logic rst_core_n = 0;
  logic rst_ring_n = 0;
  wire trig_ready, m_axis_tvalid, m_axis_tlast, ring_out_valid;
  wire [63:0] m_axis_tdata;
  wire [1:0] m_axis_tid;
  wire [47:0] ring_out_data;

  snap_top dut (
    .clk_core(clk_core), .clk_ring(clk_ring),
    .rst_core_n(rst_core_n), .rst_ring_n(rst_ring_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(),
    .enq_valid('0), .enq_queue('0), .enq_pointer('0), .enq_hash('0), .enq_length('0),
    .deq_valid('0), .deq_queue('0), .deq_pointer('0), .deq_new_head('0),
    .trig_valid('0), .trig_queue('0), .trig_ready(trig_ready),
    .m_axis_tvalid(m_axis_tvalid), .m_axis_tdata(m_axis_tdata), .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid), .m_axis_tready('0),
    .ring_in_valid('0), .ring_in_data('0),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data)
  );

  // stream sideband and ring flit are data, known only with their valid
  task automatic check_core();
    check(0, "trig_ready", trig_ready);
    check(1, "m_axis_tvalid", m_axis_tvalid);
    check(2, "m_axis_tlast", m_axis_tlast, m_axis_tvalid);
    check(3, "m_axis_tid", ^m_axis_tid, m_axis_tvalid);
    check(4, "m_axis_tdata", ^m_axis_tdata, m_axis_tvalid);
  endtask

  task automatic check_ring();
    check(5, "ring_out_valid", ring_out_valid);
    check(6, "ring_out_data", ^ring_out_data, ring_out_valid);
  endtask

  // Both resets are asynchronous and held for reset_ns. The core leaves
  // reset at the third core edge after release and the ring at the second
  // ring edge, each one later when the release meets a setup window.
  int core_settle = 4;
  int ring_settle = 3;
  initial begin
    void'($value$plusargs("reset_ns=%d", reset_ns));
    #(reset_ns * 1.0);
    rst_core_n = 1;
    rst_ring_n = 1;
  end
  wire core_released = rst_core_n;
  wire ring_released = rst_ring_n;

  int ring_edges = 0;
  always @(posedge clk_ring)
    if (ring_released)
      ring_edges <= ring_edges + 1;
  always @(negedge clk_ring)
    if (ring_edges >= ring_settle)
      check_ring();

  task automatic report();
    $display("reset_xsim_tb: at %0.3f ns trig_ready=%b m_axis_tvalid=%b ring_out_valid=%b",
             $realtime, trig_ready, m_axis_tvalid, ring_out_valid);
  endtask
`else
  logic rst_n = 0;
  wire trig_ready, exp_valid, exp_last;
  wire [63:0] exp_data;
  wire stat_enqueue, stat_dequeue, stat_protocol_error, stat_walk_done, stat_visited;
  wire stat_skipped, stat_overflow, stat_flow, stat_corrected, stat_uncorrectable;
  wire stat_incomplete, stat_suspect_trigger, stat_inject_done;

  snap_slice dut (
    .clk_core(clk_core), .rst_n(rst_n), .scan_en(1'b0), .scan_in('0), .scan_out(),
    .enq_valid('0), .enq_queue('0), .enq_pointer('0), .enq_hash('0), .enq_length('0),
    .deq_valid('0), .deq_queue('0), .deq_pointer('0), .deq_new_head('0),
    .trig_valid('0), .trig_queue('0), .trig_ready(trig_ready),
    .exp_valid(exp_valid), .exp_data(exp_data), .exp_last(exp_last), .exp_ready('0),
    .cfg_clear_suspect('0), .cfg_inject_valid('0), .cfg_inject_node('0),
    .cfg_inject_first('0), .cfg_inject_second('0),
    .stat_enqueue(stat_enqueue), .stat_dequeue(stat_dequeue),
    .stat_protocol_error(stat_protocol_error), .stat_walk_done(stat_walk_done),
    .stat_visited(stat_visited), .stat_skipped(stat_skipped),
    .stat_overflow(stat_overflow), .stat_flow(stat_flow),
    .stat_corrected(stat_corrected), .stat_uncorrectable(stat_uncorrectable),
    .stat_incomplete(stat_incomplete), .stat_suspect_trigger(stat_suspect_trigger),
    .stat_inject_done(stat_inject_done)
  );

  task automatic check_core();
    check(0, "trig_ready", trig_ready);
    check(1, "exp_valid", exp_valid);
    check(2, "exp_last", exp_last, exp_valid);
    check(3, "exp_data", ^exp_data, exp_valid);
    check(4, "stat_enqueue", stat_enqueue);
    check(5, "stat_dequeue", stat_dequeue);
    check(6, "stat_protocol_error", stat_protocol_error);
    check(7, "stat_walk_done", stat_walk_done);
    check(8, "stat_visited", stat_visited);
    check(9, "stat_skipped", stat_skipped);
    check(10, "stat_overflow", stat_overflow);
    check(11, "stat_flow", stat_flow);
    check(12, "stat_corrected", stat_corrected);
    check(13, "stat_uncorrectable", stat_uncorrectable);
    check(14, "stat_incomplete", stat_incomplete);
    check(15, "stat_suspect_trigger", stat_suspect_trigger);
    check(16, "stat_inject_done", stat_inject_done);
  endtask

  // The slice's rst_n comes from the top's synchronizer, so it changes just
  // after a core edge. It is held for the core cycles of the minimum reset,
  // and the slice leaves reset at the next edge, its own register.
  int core_settle = 2;
  int ring_settle = 0;
  int reset_cycles;
  initial begin
    void'($value$plusargs("reset_ns=%d", reset_ns));
    reset_cycles = (reset_ns * 1000 + 1110) / 1111;
    repeat (reset_cycles) @(posedge clk_core);
    #0.1;
    rst_n = 1;
  end
  wire core_released = rst_n;
  int ring_edges = 0;

  task automatic report();
    $display("reset_xsim_tb: at %0.3f ns trig_ready=%b exp_valid=%b", $realtime, trig_ready, exp_valid);
  endtask
`endif

  // every macro word to X before the first edge
  `include "memories.svh"

  int core_edges = 0;
  always @(posedge clk_core)
    if (core_released)
      core_edges <= core_edges + 1;
  always @(negedge clk_core)
    if (core_edges >= core_settle)
      check_core();

  initial begin
    wait (core_edges == core_settle);
    @(negedge clk_core);
    report();
    wait (core_edges == core_settle + IDLE_CYCLES);
    @(negedge clk_core);
    report();
    $display("reset_xsim_tb: done, %0d macros set to X, %0d core cycles idle, %0d ring edges, %0d unknown",
             memories, IDLE_CYCLES, ring_edges, errors);
    $finish;
  end
endmodule
