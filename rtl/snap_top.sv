module snap_top
  import snap_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          clk_ring,
  input  logic                          rst_core_n,
  input  logic                          rst_ring_n,

  input  logic [SLICES-1:0]             enq_valid,
  input  logic [SLICES*QW-1:0]          enq_queue,
  input  logic [SLICES*PTR_W-1:0]       enq_pointer,
  input  logic [SLICES*HASH_W-1:0]      enq_hash,
  input  logic [SLICES*LEN_W-1:0]       enq_length,
  input  logic [SLICES-1:0]             deq_valid,
  input  logic [SLICES*QW-1:0]          deq_queue,
  input  logic [SLICES*PTR_W-1:0]       deq_pointer,
  input  logic [SLICES*PTR_W-1:0]       deq_new_head,

  input  logic                          trig_valid,
  input  logic [QW+1:0]                 trig_queue,
  output logic                          trig_ready,

  output logic                          m_axis_tvalid,
  output logic [63:0]                   m_axis_tdata,
  output logic                          m_axis_tlast,
  output logic [1:0]                    m_axis_tid,
  input  logic                          m_axis_tready,

  input  logic                          ring_in_valid,
  input  logic [47:0]                   ring_in_data,
  output logic                          ring_out_valid,
  output logic [47:0]                   ring_out_data,

  input  logic                          scan_en,
  input  logic                          test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]                   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]                   scan_out
);

  logic                 core_rst_n;
  logic                 core_running;
  logic                 ring_rst_n;

  logic                 request_toggle;
  logic                 request_write;
  logic [7:0]           request_address;
  logic [31:0]          request_data;
  logic                 acknowledge_toggle;
  logic                 response_error;
  logic [31:0]          response_data;

  logic                 ring_trig_valid;
  logic [QW+1:0]        ring_trig_queue;
  logic                 ring_trig_taken;
  logic [SLICES-1:0]    trig_merged;

  logic [SLICES-1:0]    slice_trig_valid;
  logic [SLICES*QW-1:0] slice_trig_queue;
  logic [SLICES-1:0]    slice_trig_ready;

  logic [SLICES-1:0]    exp_valid;
  logic [SLICES*64-1:0] exp_data;
  logic [SLICES-1:0]    exp_last;
  logic [SLICES-1:0]    exp_ready;

  logic                 record_valid;
  logic [63:0]          record_data;
  logic                 record_last;
  logic [1:0]           record_tid;
  logic                 record_taken;

  logic [SLICES-1:0]    cfg_clear_suspect;
  logic [SLICES-1:0]    cfg_inject_valid;
  logic                 cfg_inject_node;
  logic [6:0]           cfg_inject_first;
  logic [6:0]           cfg_inject_second;

  logic [SLICES-1:0]    stat_enqueue;
  logic [SLICES-1:0]    stat_dequeue;
  logic [SLICES-1:0]    stat_protocol_error;
  logic [SLICES-1:0]    stat_walk_done;
  logic [SLICES-1:0]    stat_visited;
  logic [SLICES-1:0]    stat_skipped;
  logic [SLICES-1:0]    stat_overflow;
  logic [SLICES-1:0]    stat_flow;
  logic [SLICES-1:0]    stat_corrected;
  logic [SLICES-1:0]    stat_uncorrectable;
  logic [SLICES-1:0]    stat_incomplete;
  logic [SLICES-1:0]    stat_suspect_trigger;
  logic [SLICES-1:0]    stat_inject_done;

  // resets
  snap_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .test_mode  (test_mode),
    .reset_in_n (rst_core_n),
    .reset_out_n(core_rst_n),
    .running    (core_running)
  );

  snap_reset_sync u_ring_reset_sync (
    .clk        (clk_ring),
    .test_mode  (test_mode),
    .reset_in_n (rst_ring_n),
    .reset_out_n(ring_rst_n),
    .running    ()
  );

  // register ring
  snap_ring_endpoint u_ring_endpoint (
    .clk               (clk_ring),
    .rst_n             (ring_rst_n),
    .scan_en           (scan_en),
    .core_rst_n        (core_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .response_error    (response_error),
    .response_data     (response_data)
  );

  snap_reg_block u_reg_block (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .ring_rst_n          (ring_rst_n),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .acknowledge_toggle  (acknowledge_toggle),
    .response_error      (response_error),
    .response_data       (response_data),
    .stat_enqueue        (stat_enqueue),
    .stat_dequeue        (stat_dequeue),
    .stat_protocol_error (stat_protocol_error),
    .stat_walk_done      (stat_walk_done),
    .stat_visited        (stat_visited),
    .stat_skipped        (stat_skipped),
    .stat_overflow       (stat_overflow),
    .stat_flow           (stat_flow),
    .stat_corrected      (stat_corrected),
    .stat_uncorrectable  (stat_uncorrectable),
    .stat_incomplete     (stat_incomplete),
    .stat_suspect_trigger(stat_suspect_trigger),
    .stat_inject_done    (stat_inject_done),
    .cfg_clear_suspect   (cfg_clear_suspect),
    .cfg_inject_valid    (cfg_inject_valid),
    .cfg_inject_node     (cfg_inject_node),
    .cfg_inject_first    (cfg_inject_first),
    .cfg_inject_second   (cfg_inject_second),
    .ring_trig_valid     (ring_trig_valid),
    .ring_trig_queue     (ring_trig_queue),
    .ring_trig_taken     (ring_trig_taken),
    .trig_merged         (trig_merged)
  );

  // triggers
  snap_trigger_sched u_trigger_sched (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .running         (core_running),
    .trig_valid      (trig_valid),
    .trig_queue      (trig_queue),
    .trig_ready      (trig_ready),
    .ring_trig_valid (ring_trig_valid),
    .ring_trig_queue (ring_trig_queue),
    .ring_trig_taken (ring_trig_taken),
    .slice_trig_valid(slice_trig_valid),
    .slice_trig_queue(slice_trig_queue),
    .slice_trig_ready(slice_trig_ready),
    .merged          (trig_merged)
  );

  // export stream
  snap_export_merger u_export_merger (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .exp_valid   (exp_valid),
    .exp_data    (exp_data),
    .exp_last    (exp_last),
    .exp_ready   (exp_ready),
    .record_valid(record_valid),
    .record_data (record_data),
    .record_last (record_last),
    .record_tid  (record_tid),
    .record_taken(record_taken)
  );

  snap_record_buffer u_record_buffer (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .running      (core_running),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_last  (record_last),
    .record_tid   (record_tid),
    .record_taken (record_taken),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tid   (m_axis_tid),
    .m_axis_tready(m_axis_tready)
  );

  // slices
  snap_slice u_slice0 (
    .clk_core            (clk_core),
    .rst_n               (core_rst_n),
    .enq_valid           (enq_valid[0]),
    .enq_queue           (enq_queue[0*QW +: QW]),
    .enq_pointer         (enq_pointer[0*PTR_W +: PTR_W]),
    .enq_hash            (enq_hash[0*HASH_W +: HASH_W]),
    .enq_length          (enq_length[0*LEN_W +: LEN_W]),
    .deq_valid           (deq_valid[0]),
    .deq_queue           (deq_queue[0*QW +: QW]),
    .deq_pointer         (deq_pointer[0*PTR_W +: PTR_W]),
    .deq_new_head        (deq_new_head[0*PTR_W +: PTR_W]),
    .trig_valid          (slice_trig_valid[0]),
    .trig_queue          (slice_trig_queue[0*QW +: QW]),
    .trig_ready          (slice_trig_ready[0]),
    .exp_valid           (exp_valid[0]),
    .exp_data            (exp_data[0*64 +: 64]),
    .exp_last            (exp_last[0]),
    .exp_ready           (exp_ready[0]),
    .cfg_clear_suspect   (cfg_clear_suspect[0]),
    .cfg_inject_valid    (cfg_inject_valid[0]),
    .cfg_inject_node     (cfg_inject_node),
    .cfg_inject_first    (cfg_inject_first),
    .cfg_inject_second   (cfg_inject_second),
    .stat_enqueue        (stat_enqueue[0]),
    .stat_dequeue        (stat_dequeue[0]),
    .stat_protocol_error (stat_protocol_error[0]),
    .stat_walk_done      (stat_walk_done[0]),
    .stat_visited        (stat_visited[0]),
    .stat_skipped        (stat_skipped[0]),
    .stat_overflow       (stat_overflow[0]),
    .stat_flow           (stat_flow[0]),
    .stat_corrected      (stat_corrected[0]),
    .stat_uncorrectable  (stat_uncorrectable[0]),
    .stat_incomplete     (stat_incomplete[0]),
    .stat_suspect_trigger(stat_suspect_trigger[0]),
    .stat_inject_done    (stat_inject_done[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0])
  );

  snap_slice u_slice1 (
    .clk_core            (clk_core),
    .rst_n               (core_rst_n),
    .enq_valid           (enq_valid[1]),
    .enq_queue           (enq_queue[1*QW +: QW]),
    .enq_pointer         (enq_pointer[1*PTR_W +: PTR_W]),
    .enq_hash            (enq_hash[1*HASH_W +: HASH_W]),
    .enq_length          (enq_length[1*LEN_W +: LEN_W]),
    .deq_valid           (deq_valid[1]),
    .deq_queue           (deq_queue[1*QW +: QW]),
    .deq_pointer         (deq_pointer[1*PTR_W +: PTR_W]),
    .deq_new_head        (deq_new_head[1*PTR_W +: PTR_W]),
    .trig_valid          (slice_trig_valid[1]),
    .trig_queue          (slice_trig_queue[1*QW +: QW]),
    .trig_ready          (slice_trig_ready[1]),
    .exp_valid           (exp_valid[1]),
    .exp_data            (exp_data[1*64 +: 64]),
    .exp_last            (exp_last[1]),
    .exp_ready           (exp_ready[1]),
    .cfg_clear_suspect   (cfg_clear_suspect[1]),
    .cfg_inject_valid    (cfg_inject_valid[1]),
    .cfg_inject_node     (cfg_inject_node),
    .cfg_inject_first    (cfg_inject_first),
    .cfg_inject_second   (cfg_inject_second),
    .stat_enqueue        (stat_enqueue[1]),
    .stat_dequeue        (stat_dequeue[1]),
    .stat_protocol_error (stat_protocol_error[1]),
    .stat_walk_done      (stat_walk_done[1]),
    .stat_visited        (stat_visited[1]),
    .stat_skipped        (stat_skipped[1]),
    .stat_overflow       (stat_overflow[1]),
    .stat_flow           (stat_flow[1]),
    .stat_corrected      (stat_corrected[1]),
    .stat_uncorrectable  (stat_uncorrectable[1]),
    .stat_incomplete     (stat_incomplete[1]),
    .stat_suspect_trigger(stat_suspect_trigger[1]),
    .stat_inject_done    (stat_inject_done[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4])
  );

  snap_slice u_slice2 (
    .clk_core            (clk_core),
    .rst_n               (core_rst_n),
    .enq_valid           (enq_valid[2]),
    .enq_queue           (enq_queue[2*QW +: QW]),
    .enq_pointer         (enq_pointer[2*PTR_W +: PTR_W]),
    .enq_hash            (enq_hash[2*HASH_W +: HASH_W]),
    .enq_length          (enq_length[2*LEN_W +: LEN_W]),
    .deq_valid           (deq_valid[2]),
    .deq_queue           (deq_queue[2*QW +: QW]),
    .deq_pointer         (deq_pointer[2*PTR_W +: PTR_W]),
    .deq_new_head        (deq_new_head[2*PTR_W +: PTR_W]),
    .trig_valid          (slice_trig_valid[2]),
    .trig_queue          (slice_trig_queue[2*QW +: QW]),
    .trig_ready          (slice_trig_ready[2]),
    .exp_valid           (exp_valid[2]),
    .exp_data            (exp_data[2*64 +: 64]),
    .exp_last            (exp_last[2]),
    .exp_ready           (exp_ready[2]),
    .cfg_clear_suspect   (cfg_clear_suspect[2]),
    .cfg_inject_valid    (cfg_inject_valid[2]),
    .cfg_inject_node     (cfg_inject_node),
    .cfg_inject_first    (cfg_inject_first),
    .cfg_inject_second   (cfg_inject_second),
    .stat_enqueue        (stat_enqueue[2]),
    .stat_dequeue        (stat_dequeue[2]),
    .stat_protocol_error (stat_protocol_error[2]),
    .stat_walk_done      (stat_walk_done[2]),
    .stat_visited        (stat_visited[2]),
    .stat_skipped        (stat_skipped[2]),
    .stat_overflow       (stat_overflow[2]),
    .stat_flow           (stat_flow[2]),
    .stat_corrected      (stat_corrected[2]),
    .stat_uncorrectable  (stat_uncorrectable[2]),
    .stat_incomplete     (stat_incomplete[2]),
    .stat_suspect_trigger(stat_suspect_trigger[2]),
    .stat_inject_done    (stat_inject_done[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8])
  );

  snap_slice u_slice3 (
    .clk_core            (clk_core),
    .rst_n               (core_rst_n),
    .enq_valid           (enq_valid[3]),
    .enq_queue           (enq_queue[3*QW +: QW]),
    .enq_pointer         (enq_pointer[3*PTR_W +: PTR_W]),
    .enq_hash            (enq_hash[3*HASH_W +: HASH_W]),
    .enq_length          (enq_length[3*LEN_W +: LEN_W]),
    .deq_valid           (deq_valid[3]),
    .deq_queue           (deq_queue[3*QW +: QW]),
    .deq_pointer         (deq_pointer[3*PTR_W +: PTR_W]),
    .deq_new_head        (deq_new_head[3*PTR_W +: PTR_W]),
    .trig_valid          (slice_trig_valid[3]),
    .trig_queue          (slice_trig_queue[3*QW +: QW]),
    .trig_ready          (slice_trig_ready[3]),
    .exp_valid           (exp_valid[3]),
    .exp_data            (exp_data[3*64 +: 64]),
    .exp_last            (exp_last[3]),
    .exp_ready           (exp_ready[3]),
    .cfg_clear_suspect   (cfg_clear_suspect[3]),
    .cfg_inject_valid    (cfg_inject_valid[3]),
    .cfg_inject_node     (cfg_inject_node),
    .cfg_inject_first    (cfg_inject_first),
    .cfg_inject_second   (cfg_inject_second),
    .stat_enqueue        (stat_enqueue[3]),
    .stat_dequeue        (stat_dequeue[3]),
    .stat_protocol_error (stat_protocol_error[3]),
    .stat_walk_done      (stat_walk_done[3]),
    .stat_visited        (stat_visited[3]),
    .stat_skipped        (stat_skipped[3]),
    .stat_overflow       (stat_overflow[3]),
    .stat_flow           (stat_flow[3]),
    .stat_corrected      (stat_corrected[3]),
    .stat_uncorrectable  (stat_uncorrectable[3]),
    .stat_incomplete     (stat_incomplete[3]),
    .stat_suspect_trigger(stat_suspect_trigger[3]),
    .stat_inject_done    (stat_inject_done[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12])
  );

  // top chains, stitched after placement
  assign scan_out[19:16] = '0;

endmodule
