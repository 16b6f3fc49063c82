`timescale 1ns/1ps

interface snap_tb_if;

  import snap_pkg::*;

  logic clk_core;
  logic clk_ring;
  logic rst_core_n;
  logic rst_ring_n;
  logic [SLICES-1:0] enq_valid;
  logic [SLICES*QW-1:0] enq_queue;
  logic [SLICES*PTR_W-1:0] enq_pointer;
  logic [SLICES*HASH_W-1:0] enq_hash;
  logic [SLICES*LEN_W-1:0] enq_length;
  logic [SLICES-1:0] deq_valid;
  logic [SLICES*QW-1:0] deq_queue;
  logic [SLICES*PTR_W-1:0] deq_pointer;
  logic [SLICES*PTR_W-1:0] deq_new_head;
  logic trig_valid;
  logic [QW+1:0] trig_queue;
  logic trig_ready;
  logic m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic [1:0] m_axis_tid;
  logic m_axis_tready;
  logic ring_in_valid;
  logic [47:0] ring_in_data;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic scan_en;
  logic test_mode;

  // copies of the two-flop reset synchronizers and the slice register, to know when each reset acts

  logic core_sync1;
  logic core_sync2;
  logic core_sync3;
  logic ring_sync1;
  logic ring_sync2;

  always @(posedge clk_core) begin
    core_sync1 <= rst_core_n;
    core_sync2 <= core_sync1;
    core_sync3 <= core_sync2;
  end

  always @(posedge clk_ring) begin
    ring_sync1 <= rst_ring_n;
    ring_sync2 <= ring_sync1;
  end

  // core synchronizer output at each clk_ring edge
  logic core_sync2_ring;

  always @(posedge clk_ring)
    core_sync2_ring <= core_sync2;

  // rising edges that sampled each reset port low during its last reset, and high since its release
  int core_edges_low;
  int core_edges_high;
  int ring_edges_low;
  int ring_edges_high;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      core_edges_low <= core_edges_high > 0 ? 1 : core_edges_low + 1;
      core_edges_high <= 0;
    end else begin
      core_edges_high <= core_edges_high + 1;
    end
  end

  always @(posedge clk_ring) begin
    if (rst_ring_n === 1'b0) begin
      ring_edges_low <= ring_edges_high > 0 ? 1 : ring_edges_low + 1;
      ring_edges_high <= 0;
    end else begin
      ring_edges_high <= ring_edges_high + 1;
    end
  end

endinterface

module snap_tb;

  import snap_pkg::*;
  import snap_model_pkg::*;

  snap_tb_if bus ();

  // clocks
  // They toggle here in the module, not through the bench class's virtual
  // interface: from there Verilator evaluates a flop behind a clock-gate cell
  // after the ungated flops have updated, so it would capture next-cycle data.
  real core_period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.111;
    bus.clk_core = 1'b0;
    forever #(core_period_ns / 2.0) bus.clk_core = ~bus.clk_core;
  end

  initial begin
    bus.clk_ring = 1'b0;
    forever #(5.0) bus.clk_ring = ~bus.clk_ring;
  end

  // Inputs reach the design from module scope, 10 ps after each clock
  // edge. Written through the virtual interface, Verilator left netlist
  // logic fed only by inputs unevaluated at the next edge.
  logic drive_rst_core_n;
  logic drive_rst_ring_n;
  logic [SLICES-1:0] drive_enq_valid;
  logic [SLICES*QW-1:0] drive_enq_queue;
  logic [SLICES*PTR_W-1:0] drive_enq_pointer;
  logic [SLICES*HASH_W-1:0] drive_enq_hash;
  logic [SLICES*LEN_W-1:0] drive_enq_length;
  logic [SLICES-1:0] drive_deq_valid;
  logic [SLICES*QW-1:0] drive_deq_queue;
  logic [SLICES*PTR_W-1:0] drive_deq_pointer;
  logic [SLICES*PTR_W-1:0] drive_deq_new_head;
  logic drive_trig_valid;
  logic [QW+1:0] drive_trig_queue;
  logic drive_m_axis_tready;
  logic drive_ring_in_valid;
  logic [47:0] drive_ring_in_data;
  logic drive_scan_en;
  logic drive_test_mode;
  initial forever begin
    @(bus.clk_core or bus.clk_ring);
    #0.01;
    drive_rst_core_n = bus.rst_core_n;
    drive_rst_ring_n = bus.rst_ring_n;
    drive_enq_valid = bus.enq_valid;
    drive_enq_queue = bus.enq_queue;
    drive_enq_pointer = bus.enq_pointer;
    drive_enq_hash = bus.enq_hash;
    drive_enq_length = bus.enq_length;
    drive_deq_valid = bus.deq_valid;
    drive_deq_queue = bus.deq_queue;
    drive_deq_pointer = bus.deq_pointer;
    drive_deq_new_head = bus.deq_new_head;
    drive_trig_valid = bus.trig_valid;
    drive_trig_queue = bus.trig_queue;
    drive_m_axis_tready = bus.m_axis_tready;
    drive_ring_in_valid = bus.ring_in_valid;
    drive_ring_in_data = bus.ring_in_data;
    drive_scan_en = bus.scan_en;
    drive_test_mode = bus.test_mode;
  end

  snap_top dut (
    .clk_core(bus.clk_core),
    .clk_ring(bus.clk_ring),
    .rst_core_n(drive_rst_core_n),
    .rst_ring_n(drive_rst_ring_n),
    .enq_valid(drive_enq_valid),
    .enq_queue(drive_enq_queue),
    .enq_pointer(drive_enq_pointer),
    .enq_hash(drive_enq_hash),
    .enq_length(drive_enq_length),
    .deq_valid(drive_deq_valid),
    .deq_queue(drive_deq_queue),
    .deq_pointer(drive_deq_pointer),
    .deq_new_head(drive_deq_new_head),
    .trig_valid(drive_trig_valid),
    .trig_queue(drive_trig_queue),
    .trig_ready(bus.trig_ready),
    .m_axis_tvalid(bus.m_axis_tvalid),
    .m_axis_tdata(bus.m_axis_tdata),
    .m_axis_tlast(bus.m_axis_tlast),
    .m_axis_tid(bus.m_axis_tid),
    .m_axis_tready(drive_m_axis_tready),
    .ring_in_valid(drive_ring_in_valid),
    .ring_in_data(drive_ring_in_data),
    .ring_out_valid(bus.ring_out_valid),
    .ring_out_data(bus.ring_out_data),
    .scan_en(drive_scan_en),
    .test_mode(drive_test_mode),
    // unsized, so that the bench builds with either width of the scan ports
    .scan_in('0),
    .scan_out()
  );

  // the bench is a class because Verilator copies module tasks into every caller, and methods it does not
  class snap_bench;

    localparam real RING_PERIOD_NS = 10.0;
    localparam int RESET_RING_CYCLES = 8;
    localparam int FLOWS_PER_QUEUE = 8;
    localparam int RING_TIMEOUT = 400;
    localparam int MAX_FAILURES = 25;

    // required latencies, in clk_core cycles unless named for the ring
    localparam int LATENCY_ENQUEUE_WALK = 2;
    localparam int LATENCY_DEQUEUE_WALK = 2;
    localparam int LATENCY_TRIGGER_CAPTURE = 3;
    localparam int LATENCY_TRIGGER_WALK = 4;
    localparam int LATENCY_TRIGGER_WALK_EVEN_CAPTURE = 5;
    localparam int LATENCY_HOP = 2;
    localparam int LATENCY_OVERFLOW_RECORD = 8;
    localparam int LATENCY_DRAIN = 13;
    localparam int LATENCY_DRAIN_RECORD = 1;
    localparam int LATENCY_EMPTY_WALK = 9;
    localparam int LATENCY_RECORD_BUFFER = 5;
    localparam int LATENCY_RING_ACCESS = 7;
    localparam int LATENCY_RING_FORWARD = 2;
    localparam int LATENCY_CORE_RESET_LENGTH = 72;
    localparam int LATENCY_RING_RESET_LENGTH = 8;
    localparam int LATENCY_CORE_RELEASE_TRIGGER = 3;
    localparam int LATENCY_CORE_RELEASE_EVENT = 3;
    localparam int LATENCY_RING_RELEASE_FLIT = 2;

    virtual snap_tb_if bus;

    function new(virtual snap_tb_if bus);
      this.bus = bus;
    endfunction

    // run state

    string test_name;
    int seed;
    real period_ns;
    int cycle;
    int ring_cycle;
    int failures;
    bit cycles_on;
    int walks_checked;
    int records_seen;

    scheduler_model scheduler;
    register_model registers;

    function void fail(string message);
      failures++;
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
      if (failures >= MAX_FAILURES) begin
        $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
        $finish;
      end
    endfunction

    function void note(string message);
      $display("[%0d] %s", cycle, message);
    endfunction

    function void latency_figure(string name, int measured, int required);
      $display("FIGURE latency_%s %0d", name, measured);
      if (measured != required)
        fail($sformatf("latency %s is %0d cycles, required %0d", name, measured, required));
    endfunction

    // outputs are judged only once the power-up reset has acted on them
    bit core_judged;
    bit ring_judged;
    logic top_running;
    logic slice_running;
    logic ring_running;
    int core_reset_cycle;
    int core_release_cycle;
    int slice_zero_cycle;

    // traffic-manager view of the lists

    int tm_list[SLICES][QUEUE_NUMBERS][$];
    int free_list[SLICES][$];
    int enqueue_serial[SLICES][QUEUES];
    int dequeue_serial[SLICES][QUEUES];

    enq_event_t enq_plan[SLICES][int];
    deq_event_t deq_plan[SLICES][int];
    bit enq_last_valid[SLICES];
    bit deq_last_valid[SLICES];

    function void reset_pointers(int s);
      free_list[s].delete();
      for (int p = 0; p < POINTERS; p++)
        free_list[s].push_back(p);
      for (int q = 0; q < QUEUES; q++) begin
        tm_list[s][q].delete();
        enqueue_serial[s][q] = 0;
        dequeue_serial[s][q] = 0;
      end
    endfunction

    function int take_pointer(int s);
      if (free_list[s].size() == 0) begin
        fail($sformatf("bench: slice %0d ran out of pointers", s));
        return 0;
      end
      return free_list[s].pop_front();
    endfunction

    function void take_specific_pointer(int s, int pointer);
      foreach (free_list[s][i]) begin
        if (free_list[s][i] == pointer) begin
          free_list[s].delete(i);
          return;
        end
      end
      fail($sformatf("bench: pointer %0d of slice %0d is not free", pointer, s));
    endfunction

    // an even pointer that is free together with the next one, so the two differ in data bit 0 only
    function int free_pair(int s);
      bit free[int];
      foreach (free_list[s][i])
        free[free_list[s][i]] = 1'b1;
      for (int p = POINTERS - 2; p >= 0; p -= 2)
        if (free.exists(p) && free.exists(p + 1))
          return p;
      fail($sformatf("bench: slice %0d has no two free pointers that differ in bit 0", s));
      return 0;
    endfunction

    function void plan_enqueue(int s, int at, int q, int pointer, logic [HASH_W-1:0] hash,
                                         logic [LEN_W-1:0] length);
      enq_event_t event_data;
      if (at <= cycle)
        fail($sformatf("bench: enqueue planned for past cycle %0d", at));
      if (enq_plan[s].exists(at))
        fail($sformatf("bench: two enqueues planned for slice %0d cycle %0d", s, at));
      event_data.valid = 1'b1;
      event_data.queue = QW'(q);
      event_data.pointer = PTR_W'(pointer);
      event_data.hash = hash;
      event_data.length = length;
      enq_plan[s][at] = event_data;
    endfunction

    function void plan_dequeue(int s, int at, int q, int pointer, int new_head);
      deq_event_t event_data;
      if (at <= cycle)
        fail($sformatf("bench: dequeue planned for past cycle %0d", at));
      if (deq_plan[s].exists(at))
        fail($sformatf("bench: two dequeues planned for slice %0d cycle %0d", s, at));
      event_data.valid = 1'b1;
      event_data.queue = QW'(q);
      event_data.pointer = PTR_W'(pointer);
      event_data.new_head = PTR_W'(new_head);
      deq_plan[s][at] = event_data;
    endfunction

    // legal enqueue and dequeue of the traffic manager, planned for cycle `at`
    function int tm_enqueue(int s, int at, int q, logic [HASH_W-1:0] hash, logic [LEN_W-1:0] length);
      int pointer;
      pointer = take_pointer(s);
      tm_list[s][q].push_back(pointer);
      enqueue_serial[s][q]++;
      plan_enqueue(s, at, q, pointer, hash, length);
      return pointer;
    endfunction

    function int tm_dequeue(int s, int at, int q);
      int pointer;
      int new_head;
      if (tm_list[s][q].size() == 0) begin
        fail($sformatf("bench: dequeue of empty queue %0d of slice %0d", q, s));
        return 0;
      end
      pointer = tm_list[s][q].pop_front();
      dequeue_serial[s][q]++;
      new_head = tm_list[s][q].size() > 0 ? tm_list[s][q][0] : $urandom_range(POINTERS - 1);
      free_list[s].push_back(pointer);
      plan_dequeue(s, at, q, pointer, new_head);
      return pointer;
    endfunction

    function logic [LEN_W-1:0] random_length();
      return LEN_W'($urandom_range(9600, 40));
    endfunction

    // flows of a queue: FLOWS_PER_QUEUE hashes in distinct buckets, except the last, which shares the first's
    function logic [HASH_W-1:0] flow_hash(int s, int q, int flow);
      if (flow == FLOWS_PER_QUEUE - 1)
        return {4'(s), 8'(q) ^ 8'h01, 8'h01};
      return {4'(s), 8'(q), 8'(flow * 17)};
    endfunction

    // hashes that fold into bucket b, one for each serial number below 256
    function logic [HASH_W-1:0] colliding_hash(int b, int serial);
      return {4'd0, 8'(serial), 8'(serial) ^ 8'(b)};
    endfunction

    // background traffic: one enqueue and one dequeue every two cycles on each slice

    bit traffic_on[SLICES];
    bit traffic_fill[SLICES];
    int traffic_enq_phase[SLICES];
    int traffic_deq_phase[SLICES];
    int traffic_queues[SLICES][$];
    int traffic_target[SLICES][QUEUES];
    int marker_queue[SLICES];
    int marker_until[SLICES];

    // an enqueue near a trigger, with its place in the order of its queue's enqueues
    typedef struct {
      int slice;
      int queue;
      int cycle;
      int serial;
      int dequeued;
    } marker_t;
    marker_t markers[$];

    function int pick_enqueue_queue(int s);
      int q;
      if (marker_until[s] >= cycle)
        return marker_queue[s];
      for (int attempt = 0; attempt < 8; attempt++) begin
        q = traffic_queues[s][$urandom_range(traffic_queues[s].size() - 1)];
        if (tm_list[s][q].size() < traffic_target[s][q])
          return q;
      end
      return traffic_fill[s] ? -1 : q;
    endfunction

    int walking_queue[SLICES];

    function int pick_dequeue_queue(int s);
      int q;
      for (int attempt = 0; attempt < 8; attempt++) begin
        q = traffic_queues[s][$urandom_range(traffic_queues[s].size() - 1)];
        if (tm_list[s][q].size() > traffic_target[s][q] && q != walking_queue[s])
          return q;
      end
      if (traffic_fill[s])
        return -1;
      for (int attempt = 0; attempt < 16; attempt++) begin
        q = traffic_queues[s][$urandom_range(traffic_queues[s].size() - 1)];
        if (tm_list[s][q].size() > 0 && q != walking_queue[s])
          return q;
      end
      return -1;
    endfunction

    function void run_traffic(int s);
      int q;
      if (((cycle + traffic_enq_phase[s]) & 1) == 0 && !enq_plan[s].exists(cycle) && !enq_plan[s].exists(cycle + 1)
          && !enq_last_valid[s] && free_list[s].size() > 0) begin
        q = pick_enqueue_queue(s);
        if (q >= 0) begin
          logic [HASH_W-1:0] hash;
          int pointer;
          hash = flow_hash(s, q, enqueue_serial[s][q] % FLOWS_PER_QUEUE);
          if (marker_until[s] >= cycle && q == marker_queue[s])
            markers.push_back('{slice: s, queue: q, cycle: cycle, serial: enqueue_serial[s][q],
                                dequeued: dequeue_serial[s][q]});
          pointer = take_pointer(s);
          tm_list[s][q].push_back(pointer);
          enqueue_serial[s][q]++;
          enq_plan[s][cycle] = '{valid: 1'b1, queue: QW'(q), pointer: PTR_W'(pointer), hash: hash,
                                 length: random_length()};
        end
      end
      if (((cycle + traffic_deq_phase[s]) & 1) == 0 && !deq_plan[s].exists(cycle) && !deq_plan[s].exists(cycle + 1)
          && !deq_last_valid[s]) begin
        q = pick_dequeue_queue(s);
        if (q >= 0) begin
          int pointer;
          int new_head;
          pointer = tm_list[s][q].pop_front();
          dequeue_serial[s][q]++;
          new_head = tm_list[s][q].size() > 0 ? tm_list[s][q][0] : $urandom_range(POINTERS - 1);
          free_list[s].push_back(pointer);
          deq_plan[s][cycle] = '{valid: 1'b1, queue: QW'(q), pointer: PTR_W'(pointer), new_head: PTR_W'(new_head)};
        end
      end
    endfunction

    // triggers waiting for the port

    typedef struct {
      int slice;
      int queue;
      int not_before;
      int min_hops;
    } port_trigger_t;
    port_trigger_t trigger_fifo[$];
    int trigger_taken_cycle;
    int trigger_blocked_slice;

    function void push_trigger(int s, int q, int not_before = 0, int min_hops = 0);
      trigger_fifo.push_back('{slice: s, queue: q, not_before: not_before, min_hops: min_hops});
    endfunction

    // a port trigger taken in cycle `taken` enters its pending queue in the next cycle, or a cycle later when
    // a ring trigger may be moving at the same time, or once room is made when the pending queue is full
    int ring_trigger_moving_until;

    function trigger_entry port_trigger_taken(int taken, int s, int q, int min_hops);
      trigger_entry entry;
      int move_hi;
      move_hi = taken + 1;
      if (ring_trigger_moving_until >= taken)
        move_hi = taken + 2;
      if (trigger_blocked_slice == s)
        entry = scheduler.enter_blocked(s, q, 1'b0);
      else
        entry = scheduler.enter(s, q, 1'b0, taken + 1, move_hi);
      if (scheduler.error != "") begin
        fail({"bench: ", scheduler.error});
        scheduler.error = "";
      end
      if (entry != null) begin
        entry.min_hops = min_hops;
        entry.taken = taken;
        scheduler.update(s);
      end
      return entry;
    endfunction

    // record stream

    int ready_mode;          // 0 high, 1 low, 2 random, 3 pattern
    int ready_percent;
    bit ready_pattern[int];
    bit stream_full_rate;    // every cycle must carry a record
    int stream_full_rate_from;
    int stream_transfers;
    logic stream_last_valid;
    logic stream_last_ready;
    logic [63:0] stream_last_data;
    logic stream_last_tlast;
    logic [1:0] stream_last_tid;
    logic [63:0] collected[SLICES][$];
    int collected_cycles[SLICES][$];
    int first_record_cycle;
    int end_record_cycles[$];

    class walk_log_entry;
      int slice;
      int queue;
      int taken;
      int finished;
      walk_result result;
      logic [63:0] records[$];
      int record_cycles[$];
    endclass
    walk_log_entry walk_log[$];

    function logic decide_ready();
      case (ready_mode)
        0: return 1'b1;
        1: return 1'b0;
        2: return $urandom_range(99) < ready_percent;
        default: return ready_pattern.exists(cycle) ? ready_pattern[cycle] : 1'b1;
      endcase
    endfunction

    function void complete_walk(int s);
      trigger_entry entry;
      walk_result expected;
      walk_result first_guess;
      walk_log_entry log_entry;
      int tried[int];
      bit matched;
      entry = scheduler.current(s);
      if (entry == null) begin
        fail($sformatf("slice %0d sent an end record with no walk outstanding: %s", s,
                       describe_record(collected[s][$])));
        collected[s].delete();
        collected_cycles[s].delete();
        return;
      end
      scheduler.update(s);
      if (entry.take_hi >= FAR) begin
        fail($sformatf("bench: take window of slice %0d queue %0d is open", s, entry.queue));
        entry.take_hi = entry.take_lo + 4;
      end
      // the records are computed from the cycle rules for every capture that the take window allows; a trigger
      // taken on the port by an idle slice has one, and a window opens only behind a busy slice or a ring access
      matched = 1'b0;
      first_guess = null;
      expected = null;
      for (int take = entry.take_lo; take <= entry.take_hi && !matched; take++) begin
        int first;
        int last;
        registers.slices[s].capture_of(take, first, last);
        for (int capture = first; capture <= last && !matched; capture++) begin
          walk_result candidate;
          if (tried.exists(capture))
            continue;
          tried[capture] = 1;
          candidate = registers.slices[s].walk(entry.queue, capture);
          if (first_guess == null)
            first_guess = candidate;
          if (candidate.records.size() == collected[s].size()) begin
            matched = 1'b1;
            foreach (candidate.records[i])
              if (candidate.records[i] !== collected[s][i])
                matched = 1'b0;
          end
          if (matched)
            expected = candidate;
        end
      end
      if (!matched) begin
        report_mismatch(s, entry, first_guess);
        expected = first_guess;
      end else if (expected.unspecified != "") begin
        fail($sformatf("bench: walk of slice %0d queue %0d met an open case (%s)", s, entry.queue,
                       expected.unspecified));
      end
      registers.slices[s].account(expected);
      walks_checked++;
      log_entry = new();
      log_entry.slice = s;
      log_entry.queue = entry.queue;
      log_entry.taken = entry.taken;
      log_entry.finished = cycle;
      log_entry.result = expected;
      log_entry.records = collected[s];
      log_entry.record_cycles = collected_cycles[s];
      walk_log.push_back(log_entry);
      if (walking_queue[s] == entry.queue)
        walking_queue[s] = -1;
      scheduler.end_seen(s, cycle);
      end_record_cycles.push_back(cycle);
      collected[s].delete();
      collected_cycles[s].delete();
    endfunction

    function void report_mismatch(int s, trigger_entry entry, walk_result expected);
      int shown;
      fail($sformatf("slice %0d walk of queue %0d: records differ from the model for every capture in cycles %0d to %0d",
                     s, entry.queue, entry.take_lo + 1, entry.take_hi + 2));
      $display("  expected (capture in cycle %0d):", expected.capture);
      shown = 0;
      foreach (expected.records[i]) begin
        if (shown < 12 || i == expected.records.size() - 1)
          $display("    %0d %s", i, describe_record(expected.records[i]));
        shown++;
      end
      $display("  seen:");
      shown = 0;
      foreach (collected[s][i]) begin
        if (shown < 12 || i == collected[s].size() - 1)
          $display("    %0d %s", i, describe_record(collected[s][i]));
        shown++;
      end
    endfunction

    function void accept_record(int s, logic [63:0] data, logic last);
      records_seen++;
      if (first_record_cycle < 0)
        first_record_cycle = cycle;
      if ($isunknown(data) || $isunknown(last) || $isunknown(s)) begin
        fail($sformatf("record with unknown bits %h tlast %b tid %0d", data, last, s));
        return;
      end
      if (data[63:62] == 2'd3)
        fail($sformatf("record of kind 3 from slice %0d: %h", s, data));
      if (last !== (data[63:62] == 2'd2))
        fail($sformatf("tlast %b on %s", last, describe_record(data)));
      collected[s].push_back(data);
      collected_cycles[s].push_back(cycle);
      if (data[63:62] == 2'd2)
        complete_walk(s);
      else if (collected[s].size() > 2 * BUCKETS + POINTERS)
        fail($sformatf("slice %0d sent %0d records without an end record", s, collected[s].size()));
    endfunction

    function void watch_stream();
      logic ready;
      ready = decide_ready();
      bus.m_axis_tready = ready;
      if (!core_judged)
        return;
      if (top_running !== 1'b1) begin
        if (bus.m_axis_tvalid !== 1'b0)
          fail($sformatf("m_axis_tvalid is %b during core reset", bus.m_axis_tvalid));
        stream_last_valid = 1'b0;
        return;
      end
      if ($isunknown(bus.m_axis_tvalid)) begin
        fail("m_axis_tvalid is unknown");
        return;
      end
      if (stream_last_valid && !stream_last_ready) begin
        if (bus.m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid fell without a transfer");
        else if (bus.m_axis_tdata !== stream_last_data || bus.m_axis_tlast !== stream_last_tlast
                 || bus.m_axis_tid !== stream_last_tid)
          fail($sformatf("stream changed without a transfer: %h to %h", stream_last_data, bus.m_axis_tdata));
      end
      if (stream_full_rate && cycle >= stream_full_rate_from && ready) begin
        if (bus.m_axis_tvalid !== 1'b1) begin
          fail("stream bubble while records are waiting");
        end
      end
      if (bus.m_axis_tvalid && ready) begin
        stream_transfers++;
        accept_record(bus.m_axis_tid, bus.m_axis_tdata, bus.m_axis_tlast);
      end
      stream_last_valid = bus.m_axis_tvalid;
      stream_last_ready = ready;
      stream_last_data = bus.m_axis_tdata;
      stream_last_tlast = bus.m_axis_tlast;
      stream_last_tid = bus.m_axis_tid;
    endfunction

    // one core cycle, run at its falling edge: outputs of the cycle are read and inputs for its rising edge driven

    logic top_running_before;
    logic slice_running_before;

    bit release_watch;
    int release_trigger_edges[$];

    function void reset_acts();
      note("core reset acts");
      release_watch = 1'b1;
      scheduler.reset();
      for (int s = 0; s < SLICES; s++) begin
        collected[s].delete();
        collected_cycles[s].delete();
        registers.slices[s].clear_statistics();
        registers.slices[s].inject_armed = 1'b0;
      end
      registers.reset();
      trigger_blocked_slice = -1;
    endfunction

    function void core_cycle();
      top_running = bus.core_sync2;
      slice_running = bus.core_sync3;
      if (!core_judged && bus.core_sync3 === 1'b0 && bus.core_sync2 === 1'b0 && bus.core_sync1 === 1'b0)
        core_judged = 1'b1;

      if (core_judged && top_running_before === 1'b1 && top_running === 1'b0)
        reset_acts();
      // the top's own reset stages are not stated, so trig_ready is due by the slices' first cycle at the latest
      if (core_judged && top_running_before === 1'b0 && top_running === 1'b1)
        core_release_cycle = cycle;
      if (core_judged && top_running === 1'b1 && cycle == core_release_cycle + 1 && bus.trig_ready !== 1'b1
          && trigger_taken_cycle != core_release_cycle)
        fail($sformatf("trig_ready is %b in the first cycle of the slices after the core reset", bus.trig_ready));
      if (core_judged && slice_running_before === 1'b0 && slice_running === 1'b1) begin
        slice_zero_cycle = cycle;
        for (int s = 0; s < SLICES; s++)
          registers.slices[s].reset(cycle - 1, cycle);
      end
      if (core_judged && top_running !== 1'b1 && bus.trig_ready !== 1'b0)
        fail($sformatf("trig_ready is %b during core reset", bus.trig_ready));
      if (release_watch && bus.rst_core_n === 1'b1 && bus.trig_ready === 1'b1) begin
        release_trigger_edges.push_back(bus.core_edges_high);
        release_watch = 1'b0;
      end
      if (core_judged && top_running === 1'b1 && $isunknown(bus.trig_ready))
        fail("trig_ready is unknown");

      watch_stream();
      drive_trigger();
      drive_events();

      top_running_before = top_running;
      slice_running_before = slice_running;
    endfunction

    function void drive_trigger();
      if (trigger_fifo.size() > 0 && trigger_fifo[0].not_before <= cycle) begin
        bus.trig_valid = 1'b1;
        bus.trig_queue = {2'(trigger_fifo[0].slice), QW'(trigger_fifo[0].queue)};
        if (core_judged && top_running === 1'b1 && bus.trig_ready === 1'b1) begin
          port_trigger_t item;
          item = trigger_fifo.pop_front();
          trigger_taken_cycle = cycle;
          void'(port_trigger_taken(cycle, item.slice, item.queue, item.min_hops));
        end
      end else begin
        bus.trig_valid = 1'b0;
        bus.trig_queue = (QW + 2)'($urandom);
      end
    endfunction

    function void drive_events();
      for (int s = 0; s < SLICES; s++) begin
        enq_event_t enq;
        deq_event_t deq;
        if (traffic_on[s])
          run_traffic(s);
        enq = '0;
        deq = '0;
        if (enq_plan[s].exists(cycle)) begin
          enq = enq_plan[s][cycle];
          enq_plan[s].delete(cycle);
        end
        if (deq_plan[s].exists(cycle)) begin
          deq = deq_plan[s][cycle];
          deq_plan[s].delete(cycle);
        end
        bus.enq_valid[s] = enq.valid;
        bus.enq_queue[s*QW +: QW] = enq.valid ? enq.queue : QW'($urandom);
        bus.enq_pointer[s*PTR_W +: PTR_W] = enq.valid ? enq.pointer : PTR_W'($urandom);
        bus.enq_hash[s*HASH_W +: HASH_W] = enq.valid ? enq.hash : HASH_W'($urandom);
        bus.enq_length[s*LEN_W +: LEN_W] = enq.valid ? enq.length : LEN_W'($urandom);
        bus.deq_valid[s] = deq.valid;
        bus.deq_queue[s*QW +: QW] = deq.valid ? deq.queue : QW'($urandom);
        bus.deq_pointer[s*PTR_W +: PTR_W] = deq.valid ? deq.pointer : PTR_W'($urandom);
        bus.deq_new_head[s*PTR_W +: PTR_W] = deq.valid ? deq.new_head : PTR_W'($urandom);
        enq_last_valid[s] = enq.valid;
        deq_last_valid[s] = deq.valid;
        if (core_judged && slice_running === 1'b1)
          registers.slices[s].step(cycle, enq, deq);
      end
    endfunction

    // the cycle is processed in one place; test code resumes after it and plans for later cycles
    event cycle_done;

    task core_process();
      forever begin
        @(negedge bus.clk_core);
        if (cycles_on) begin
          cycle++;
          core_cycle();
          ->cycle_done;
        end
      end
    endtask

    task tick();
      @(cycle_done);
    endtask

    task ticks(int count);
      repeat (count) tick();
    endtask

    // resets change a quarter period after a rising edge, away from every edge of either clock

    int core_release_request_cycle;

    int core_reset_lengths[$];
    int ring_reset_lengths[$];

    task set_core_reset(logic value);
      @(posedge bus.clk_core);
      #(period_ns / 4.0);
      apply_core_reset(value);
    endtask

    // The port changes 5 ps after the first edge of either clock from `at` on. The drive process passes it to
    // the design 10 ps after that edge, so the bench's synchronizer copies take it at the same clk_core edge.
    task set_core_reset_at(logic value, realtime at);
      if (at > $realtime)
        #(at - $realtime);
      @(bus.clk_core or bus.clk_ring);
      #0.005;
      apply_core_reset(value);
    endtask

    // the first clk_core edge to sample the change ends this cycle while the clock is low, else the next one
    function void apply_core_reset(logic value);
      if (value && bus.rst_core_n === 1'b0)
        core_reset_lengths.push_back(bus.core_edges_low);
      bus.rst_core_n = value;
      if (!value) begin
        core_reset_cycle = cycle + (bus.clk_core === 1'b1 ? 1 : 0);
        core_reset_ring_cycle = ring_cycle;
        core_acts_ring_cycle = -1;
      end else begin
        core_release_request_cycle = cycle + (bus.clk_core === 1'b1 ? 1 : 0);
      end
    endfunction

    logic ring_reset_request;
    bit ring_reset_requested;

    task set_ring_reset(logic value);
      ring_reset_request = value;
      ring_reset_requested = 1'b1;
      while (ring_reset_requested)
        tick();
    endtask

    // the minimum length is 8 ring cycles; the core reset is held for the core cycles that cover them
    function int reset_core_cycles();
      return $rtoi($ceil(RESET_RING_CYCLES * RING_PERIOD_NS / period_ns));
    endfunction
    realtime ring_reset_time;

    // resets low from about the same moment for the minimum length, then released
    task pulse_resets(bit core, bit ring);
      int start;
      if (ring)
        set_ring_reset(1'b0);
      if (core)
        set_core_reset(1'b0);
      start = cycle;
      if (ring) begin
        // the ring side applies a request at the next ring edge, so ask a ring cycle early
        while ($realtime < ring_reset_time + (RESET_RING_CYCLES - 1) * RING_PERIOD_NS)
          tick();
        set_ring_reset(1'b1);
      end
      if (core) begin
        while (cycle < start + reset_core_cycles() - 1)
          tick();
        set_core_reset(1'b1);
      end
    endtask

    // the ring side learns of a core release through a synchronizer and answers code 2 until then
    task ring_core_ready();
      flit_t answer;
      bit lost;
      int first;
      int last;
      int release_ring;
      release_ring = ring_cycle;
      forever begin
        ring_access(1'b0, ADDR_ID, '0, answer, lost, first, last);
        if (!lost && !answer.error && answer.data === ID_VALUE)
          break;
        if (lost || !answer.error || answer.data != CODE_RESET || ring_cycle - release_ring > 12) begin
          fail($sformatf("read of ID after the core reset answered %s", lost ? "nothing" : describe_flit(answer)));
          break;
        end
      end
    endtask

    task wait_core_running();
      int limit;
      limit = 0;
      while (!(top_running === 1'b1 && slice_running === 1'b1 && cycle > slice_zero_cycle + 2
               && ring_running === 1'b1)) begin
        tick();
        if (++limit > 1000) begin
          fail("core never left reset");
          break;
        end
      end
      ring_core_ready();
    endtask

    // register ring

    typedef struct {
      bit valid;
      flit_t flit;
      int id;
    } ring_slot_t;

    typedef struct {
      int id;
      flit_t flit;
      int ring_sent;
    } ring_request_t;

    ring_slot_t ring_plan[$];
    ring_request_t ring_pending[$];
    flit_t ring_answer[int];
    int ring_answer_ring[int];
    bit ring_lost[int];
    int ring_next_id;
    ring_slot_t ring_slots[$];
    bit ring_slot_ignored[$];
    int ring_latency;
    bit ring_last_running;
    bit ring_release_send;
    int ring_release_id;
    int ring_release_early_id;
    int ring_release_edges;
    int core_reset_ring_cycle;
    // ring cycle holding the clk_core edge at which the core reset acted, -1 until known
    int core_acts_ring_cycle;
    int ring_forwarded;
    int ring_busy_answers;
    bit ring_random_traffic;
    int ring_random_percent;

    function bit own_request(flit_t flit);
      return !flit.response && flit.hops == 0;
    endfunction

    function bit answers(flit_t out, flit_t request);
      return out.response && out.hops == 0 && out.write == request.write && out.address == request.address;
    endfunction

    int ring_answer_latency[int];

    function void ring_record_answer(int index, flit_t out);
      int latency;
      latency = ring_cycle - ring_pending[index].ring_sent;
      // an answer from the register block has crossed to the core and back
      if ((!out.error || out.data == CODE_ADDRESS || out.data == CODE_FULL) && latency < LATENCY_RING_ACCESS)
        fail($sformatf("%s answered %s after %0d ring cycles, sooner than %0d", describe_flit(ring_pending[index].flit),
                       describe_flit(out), latency, LATENCY_RING_ACCESS));
      ring_answer_latency[ring_pending[index].id] = latency;
      ring_answer[ring_pending[index].id] = out;
      ring_answer_ring[ring_pending[index].id] = ring_cycle;
      ring_pending.delete(index);
    endfunction

    function int pending_index(int id);
      foreach (ring_pending[i])
        if (ring_pending[i].id == id)
          return i;
      return -1;
    endfunction

    // the forwarding latency is not stated: one register stage or two, learned from the first forwarded flit and
    // then held; every slot rule below is taken at that latency
    function void ring_check_output();
      flit_t out;
      ring_slot_t slot;
      int latency;
      out = bus.ring_out_data;
      if ($isunknown(bus.ring_out_valid)) begin
        fail("ring_out_valid is unknown");
        return;
      end
      if (ring_latency == 0 && bus.ring_out_valid === 1'b1) begin
        for (int l = 1; l <= 2 && ring_latency == 0; l++)
          if (ring_slots.size() >= l && ring_slots[l-1].valid && !ring_slot_ignored[l-1]
              && !own_request(ring_slots[l-1].flit) && out === forwarded(ring_slots[l-1].flit))
            ring_latency = l;
      end
      if (ring_latency == 0)
        return;
      latency = ring_latency;
      if (ring_slots.size() < latency)
        return;
      for (int i = 0; i < latency; i++) begin
        if (ring_slot_ignored[i]) begin
          if (bus.ring_out_valid !== 1'b0)
            fail("ring_out_valid is high after an edge in ring reset");
          return;
        end
      end
      if (bus.ring_out_valid && $isunknown(bus.ring_out_data))
        fail($sformatf("ring flit with unknown bits %h", bus.ring_out_data));
      slot = ring_slots[latency-1];
      if (slot.valid && !own_request(slot.flit)) begin
        if (bus.ring_out_valid !== 1'b1 || out !== forwarded(slot.flit))
          fail($sformatf("ring flit %s left as %s", describe_flit(slot.flit),
                         bus.ring_out_valid ? describe_flit(out) : "nothing"));
        else
          ring_forwarded++;
        return;
      end
      if (slot.valid) begin
        int index;
        index = pending_index(slot.id);
        if (index < 0) begin
          if (bus.ring_out_valid)
            fail($sformatf("bench: request %0d answered before its slot", slot.id));
          return;
        end
        if (index > 0) begin
          // another request is held: a busy answer at once, or the held answer in this slot
          if (bus.ring_out_valid && answers(out, slot.flit) && out.error && out.data == CODE_BUSY) begin
            ring_busy_answers++;
            ring_record_answer(index, out);
          end else if (bus.ring_out_valid && answers(out, ring_pending[0].flit)) begin
            ring_record_answer(0, out);
          end else begin
            fail($sformatf("request %s met a held request and got %s", describe_flit(slot.flit),
                           bus.ring_out_valid ? describe_flit(out) : "no answer"));
          end
          return;
        end
        if (bus.ring_out_valid) begin
          if (answers(out, slot.flit))
            ring_record_answer(index, out);
          else
            fail($sformatf("request %s taken, yet %s left", describe_flit(slot.flit), describe_flit(out)));
        end
        return;
      end
      if (bus.ring_out_valid) begin
        if (ring_pending.size() > 0 && ring_pending[0].ring_sent <= ring_cycle - 1 - latency
            && answers(out, ring_pending[0].flit))
          ring_record_answer(0, out);
        else
          fail($sformatf("unexpected ring flit %s", describe_flit(out)));
      end
    endfunction

    function flit_t random_foreign_flit();
      flit_t flit;
      flit = flit_t'({$urandom, $urandom});
      if ($urandom_range(1)) begin
        flit.response = 1'b1;
      end else begin
        flit.response = 1'b0;
        flit.error = 1'b0;
        flit.hops = 5'($urandom_range(31, 1));
      end
      return flit;
    endfunction

    function void ring_drive();
      ring_slot_t slot;
      slot = '{valid: 1'b0, flit: flit_t'({$urandom, $urandom}), id: -1};
      if (ring_release_send && ring_release_early_id >= 0 && ring_running !== 1'b1 && bus.rst_ring_n === 1'b1
          && bus.ring_edges_high == LATENCY_RING_RELEASE_FLIT - 1) begin
        slot = '{valid: 1'b1, flit: '{response: 1'b0, write: 1'b0, error: 1'b0, hops: 5'd0, address: ADDR_ID,
                                      data: '0}, id: ring_release_early_id};
      end else if (ring_release_send && ring_running === 1'b1 && !ring_last_running) begin
        slot = '{valid: 1'b1, flit: '{response: 1'b0, write: 1'b0, error: 1'b0, hops: 5'd0, address: ADDR_ID,
                                      data: '0}, id: ring_release_id};
        ring_release_send = 1'b0;
        ring_release_edges = bus.ring_edges_high;
      end else if (ring_plan.size() > 0 && !ring_release_send) begin
        slot = ring_plan.pop_front();
      end else if (ring_random_traffic && $urandom_range(99) < ring_random_percent) begin
        slot.valid = 1'b1;
        slot.flit = random_foreign_flit();
      end
      bus.ring_in_valid = slot.valid;
      bus.ring_in_data = slot.flit;
      ring_slots.push_front(slot);
      ring_slot_ignored.push_front(ring_running !== 1'b1);
      if (ring_slots.size() > 3) begin
        void'(ring_slots.pop_back());
        void'(ring_slot_ignored.pop_back());
      end
      if (slot.valid && own_request(slot.flit) && ring_running === 1'b1)
        ring_pending.push_back('{id: slot.id, flit: slot.flit, ring_sent: ring_cycle});
      if (slot.valid && own_request(slot.flit) && ring_running !== 1'b1)
        ring_lost[slot.id] = 1'b1;
    endfunction

    task ring_process();
      forever begin
        @(negedge bus.clk_ring);
        ring_cycle++;
        ring_running = bus.ring_sync2;
        if (core_acts_ring_cycle < 0 && bus.core_sync2_ring === 1'b0)
          core_acts_ring_cycle = ring_cycle - 1;
        if (!ring_judged && bus.ring_sync1 === 1'b0 && bus.ring_sync2 === 1'b0)
          ring_judged = 1'b1;
        // the output was registered at an edge that the reset had not reached yet
        if (ring_judged)
          ring_check_output();
        if (ring_judged && ring_running !== 1'b1) begin
          // answers of requests in flight are dropped by a ring reset
          foreach (ring_pending[i])
            ring_lost[ring_pending[i].id] = 1'b1;
          ring_pending.delete();
        end
        ring_drive();
        ring_last_running = ring_running === 1'b1;
        if (ring_reset_requested) begin
          @(posedge bus.clk_ring);
          #(RING_PERIOD_NS / 4.0);
          if (ring_reset_request && bus.rst_ring_n === 1'b0)
            ring_reset_lengths.push_back(bus.ring_edges_low);
          bus.rst_ring_n = ring_reset_request;
          ring_reset_requested = 1'b0;
          if (!ring_reset_request)
            ring_reset_time = $realtime;
        end
      end
    endtask

    function int ring_send(bit write, logic [7:0] address, logic [31:0] data);
      int id;
      id = ring_next_id++;
      ring_plan.push_back('{valid: 1'b1, flit: '{response: 1'b0, write: write, error: 1'b0, hops: 5'd0,
                                                 address: address, data: data}, id: id});
      return id;
    endfunction

    function void ring_send_foreign(int count);
      repeat (count)
        ring_plan.push_back('{valid: 1'b1, flit: random_foreign_flit(), id: -1});
    endfunction

    task ring_wait(input int id, output flit_t answer, output bit lost, output int answer_ring);
      int start_ring;
      start_ring = ring_cycle;
      lost = 1'b0;
      answer = '0;
      answer_ring = -1;
      forever begin
        if (ring_answer.exists(id)) begin
          answer = ring_answer[id];
          answer_ring = ring_answer_ring[id];
          ring_answer.delete(id);
          break;
        end
        if (ring_lost.exists(id)) begin
          lost = 1'b1;
          break;
        end
        if (ring_cycle - start_ring > RING_TIMEOUT) begin
          fail($sformatf("no answer to ring request %0d", id));
          lost = 1'b1;
          break;
        end
        tick();
      end
    endtask

    // one register access over the ring, answered or lost
    task ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                               output flit_t answer, output bit lost, output int core_first, output int core_last);
      int id;
      int answer_ring;
      core_first = cycle;
      id = ring_send(write, address, data);
      ring_wait(id, answer, lost, answer_ring);
      core_last = cycle;
    endtask

    task reg_read(input logic [7:0] address, output logic [31:0] value, input int code = 0);
      flit_t answer;
      bit lost;
      int first;
      int last;
      ring_access(1'b0, address, '0, answer, lost, first, last);
      value = answer.data;
      if (lost)
        fail($sformatf("read of %02h lost", address));
      else if (code == 0 && answer.error)
        fail($sformatf("read of %02h answered with error code %0d", address, answer.data));
      else if (code != 0 && !(answer.error && answer.data == code))
        fail($sformatf("read of %02h answered %s, expected code %0d", address, describe_flit(answer), code));
    endtask

    task reg_check(input logic [7:0] address, input logic [31:0] expected, input string where = "");
      logic [31:0] value;
      reg_read(address, value);
      if (value !== expected)
        fail($sformatf("register %02h reads %08h, expected %08h %s", address, value, expected, where));
    endtask

    task reg_write(input logic [7:0] address, input logic [31:0] data, input int code = 0);
      flit_t answer;
      bit lost;
      int first;
      int last;
      int moving_before;
      moving_before = ring_trigger_moving_until;
      if (address == ADDR_TRIGGER)
        ring_trigger_moving_until = FAR;
      ring_access(1'b1, address, data, answer, lost, first, last);
      if (address == ADDR_TRIGGER)
        ring_trigger_moving_until = moving_before;
      if (lost) begin
        fail($sformatf("write of %02h lost", address));
        return;
      end
      if (code == 0 && (answer.error || answer.data !== data))
        fail($sformatf("write of %08h to %02h answered %s", data, address, describe_flit(answer)));
      if (code != 0 && !(answer.error && answer.data == code))
        fail($sformatf("write of %02h answered %s, expected code %0d", address, describe_flit(answer), code));
      if (!answer.error) begin
        registers.write(address, data, last);
        if (address == ADDR_TRIGGER)
          ring_trigger_written(data, first, last);
      end
    endtask

    // a ring trigger is in the trigger register by the time the answer is seen
    bit ring_trigger_blocked;
    int ring_trigger_min_hops;

    function void ring_trigger_written(logic [31:0] data, int first, int last);
      trigger_entry entry;
      int s;
      s = data[QW+1:QW];
      registers.trigger_last = data[QW+1:0];
      if (ring_trigger_blocked) begin
        entry = scheduler.enter_blocked(s, data[QW-1:0], 1'b1);
        registers.trigger_full = 1'b1;
      end else begin
        entry = scheduler.enter(s, data[QW-1:0], 1'b1, first, last + 2);
      end
      if (scheduler.error != "") begin
        fail({"bench: ", scheduler.error});
        scheduler.error = "";
      end
      if (entry != null) begin
        entry.min_hops = ring_trigger_min_hops;
        entry.taken = first;
      end
      ring_trigger_moving_until = ring_trigger_blocked ? FAR : last + 2;
    endfunction

    // every register at a quiet moment
    task check_registers(string where);
      logic [31:0] value;
      for (int address = 0; address < 256; address++) begin
        if (!registers.exists(address))
          continue;
        // a wrong or ignored dequeue may or may not count, so that counter is accepted within the range
        if (address >= ADDR_STAT && address[3:0] == STAT_DEQUEUE) begin
          longint unsigned high;
          longint unsigned low;
          int s;
          s = (address - ADDR_STAT) / 16;
          high = registers.slices[s].counters[STAT_DEQUEUE];
          low = high - registers.slices[s].dequeue_uncertain;
          reg_read(address, value);
          if (value < 32'(low) || value > 32'(high))
            fail($sformatf("STAT dequeues of slice %0d reads %0d, expected %0d to %0d %s", s, value, low, high, where));
          continue;
        end
        reg_check(address, registers.read(address), where);
      end
    endtask

    // wait until every walk has left the stream

    task wait_idle(int limit = 20000);
      int start;
      bit busy;
      start = cycle;
      forever begin
        busy = trigger_fifo.size() > 0;
        for (int s = 0; s < SLICES; s++)
          if (!scheduler.idle(s) || collected[s].size() > 0)
            busy = 1'b1;
        if (!busy)
          break;
        if (cycle - start > limit) begin
          for (int s = 0; s < SLICES; s++)
            if (!scheduler.idle(s))
              fail($sformatf("slice %0d: walk of queue %0d never ended", s, scheduler.current(s).queue));
          if (trigger_fifo.size() > 0)
            fail($sformatf("trigger for slice %0d never taken", trigger_fifo[0].slice));
          trigger_fifo.delete();
          for (int s = 0; s < SLICES; s++)
            scheduler.walks[s].delete();
          break;
        end
        tick();
      end
      ticks(8);
    endtask

    // one walk triggered on the port once the slice is idle; returns its log entry
    task walk_now(int s, int q, output walk_log_entry entry);
      int logged;
      logged = walk_log.size();
      push_trigger(s, q);
      while (walk_log.size() == logged || walk_log[$].slice != s)
        tick();
      entry = walk_log[$];
    endtask

    // fill queues of one slice, one enqueue every two cycles, all slices at once
    task fill_static(int s, int q, int count, int kind, int bucket = 0);
      for (int i = 0; i < count; i++) begin
        logic [HASH_W-1:0] hash;
        case (kind)
          0: hash = flow_hash(s, q, i % FLOWS_PER_QUEUE);
          1: hash = colliding_hash(bucket, i % 256);
          default: hash = {4'h1, 8'(i), 8'(0)} ^ 20'(q << 12);
        endcase
        void'(tm_enqueue(s, cycle + 1, q, hash, random_length()));
        ticks(2);
      end
    endtask

    // queue fills, drained one enqueue every two cycles on all slices at once

    int fill_queue[SLICES][$];
    logic [HASH_W-1:0] fill_hash[SLICES][$];

    function logic [HASH_W-1:0] kind_hash(int s, int q, int kind, int i, int bucket);
      case (kind)
        0: return flow_hash(s, q, i % FLOWS_PER_QUEUE);
        1: return colliding_hash(bucket, i % 256);
        default: return {4'(s), 8'(q), 8'(i)};
      endcase
    endfunction

    function void add_fill(int s, int q, int count, int kind, int bucket = 0);
      for (int i = 0; i < count; i++) begin
        fill_queue[s].push_back(q);
        fill_hash[s].push_back(kind_hash(s, q, kind, i, bucket));
      end
    endfunction

    function void add_node(int s, int q, logic [HASH_W-1:0] hash);
      fill_queue[s].push_back(q);
      fill_hash[s].push_back(hash);
    endfunction

    task run_fill();
      bit more;
      do begin
        more = 1'b0;
        for (int s = 0; s < SLICES; s++) begin
          if (fill_queue[s].size() > 0) begin
            void'(tm_enqueue(s, cycle + 1, fill_queue[s].pop_front(), fill_hash[s].pop_front(), random_length()));
            more = 1'b1;
          end
        end
        if (more)
          ticks(2);
      end while (more);
      ticks(2);
    endtask

    task drain_queue(int s, int q);
      while (tm_list[s][q].size() > 0) begin
        void'(tm_dequeue(s, cycle + 1, q));
        ticks(2);
      end
      ticks(2);
    endtask

    // a port trigger on an idle slice, presented in a cycle of the given parity (slice cycles), and the cycle
    // in which the port took it
    task trigger_now(input int s, input int q, output int taken, input int parity = -1);
      int target;
      target = cycle + 2;
      if (parity >= 0 && ((target - slice_zero_cycle) & 1) != parity)
        target++;
      push_trigger(s, q, target);
      while (trigger_fifo.size() > 0)
        tick();
      taken = trigger_taken_cycle;
    endtask

    // first even cycle after the capture of a trigger taken on the port in `taken`, with no dequeue in the way
    function int first_read(int s, int taken);
      int capture;
      capture = taken + 3;
      return registers.slices[s].even(capture + 1) ? capture + 1 : capture + 2;
    endfunction

    task clear_all_suspect();
      for (int s = 0; s < SLICES; s++)
        reset_pointers(s);
      reg_write(ADDR_CONTROL, 32'hf);
    endtask

    task inject(int s, bit node, int first, bit first_on, int second = 0, bit second_on = 1'b0);
      logic [31:0] data;
      data = '0;
      data[31] = 1'b1;
      data[29:28] = 2'(s);
      data[24] = node;
      data[13] = second_on;
      data[12:7] = 6'(second);
      data[6] = first_on;
      data[5:0] = 6'(first);
      reg_write(ADDR_INJECT, data);
    endtask

    task check_inject(string where);
      reg_check(ADDR_INJECT, registers.read(ADDR_INJECT), where);
    endtask

    // workload: all slices walking while both event ports run at the full rate

    task test_workload();
      int lengths[6];
      int order[SLICES][$];
      int issued[SLICES];
      int wanted;
      int start;
      int measure_from;
      bit busy;
      lengths = '{12, 40, 90, 160, 250, 360};
      wanted = 12;
      for (int s = 0; s < SLICES; s++) begin
        traffic_queues[s].delete();
        for (int q = 0; q < 10; q++) begin
          traffic_queues[s].push_back(q);
          traffic_target[s][q] = q < 6 ? lengths[(q + s) % 6] : 4;
        end
        for (int i = 0; i < wanted; i++)
          order[s].push_back(i % 6);
        for (int i = wanted - 1; i > 0; i--) begin
          int j;
          int swap;
          j = $urandom_range(i);
          swap = order[s][i];
          order[s][i] = order[s][j];
          order[s][j] = swap;
        end
        traffic_enq_phase[s] = $urandom_range(1);
        traffic_deq_phase[s] = $urandom_range(1);
        traffic_fill[s] = 1'b1;
        traffic_on[s] = 1'b1;
        issued[s] = 0;
      end

      start = cycle;
      forever begin
        bit short;
        short = 1'b0;
        for (int s = 0; s < SLICES; s++)
          foreach (traffic_queues[s][i])
            if (tm_list[s][traffic_queues[s][i]].size() + 1 < traffic_target[s][traffic_queues[s][i]])
              short = 1'b1;
        if (!short || cycle - start > 6000)
          break;
        tick();
      end
      for (int s = 0; s < SLICES; s++)
        traffic_fill[s] = 1'b0;
      ticks(40);

      measure_from = cycle;
      forever begin
        busy = 1'b0;
        for (int s = 0; s < SLICES; s++) begin
          bit waiting;
          waiting = 1'b0;
          foreach (trigger_fifo[i])
            if (trigger_fifo[i].slice == s)
              waiting = 1'b1;
          if (issued[s] < wanted || !scheduler.idle(s) || waiting)
            busy = 1'b1;
          if (issued[s] < wanted && scheduler.idle(s) && !waiting && scheduler.last_end[s] < cycle - 1) begin
            int q;
            q = order[s][issued[s]];
            issued[s]++;
            marker_queue[s] = q;
            marker_until[s] = cycle + 16;
            walking_queue[s] = q;
            push_trigger(s, q, cycle + 8);
          end
        end
        if (!busy)
          break;
        if (cycle - measure_from > 40000) begin
          fail("workload walks did not finish");
          break;
        end
        tick();
      end
      for (int s = 0; s < SLICES; s++)
        traffic_on[s] = 1'b0;
      wait_idle();
      workload_figures(measure_from);
      $display("FIGURE cycles %0d", cycle - start);
      check_registers("after the workload");
    endtask

    function void workload_figures(int from);
      real sum_x;
      real sum_y;
      real sum_xx;
      real sum_xy;
      real slope;
      real intercept;
      int samples;
      int shortest;
      int longest;
      int visible;
      int markers_used;
      int markers_late;
      sum_x = 0.0;
      sum_y = 0.0;
      sum_xx = 0.0;
      sum_xy = 0.0;
      samples = 0;
      shortest = POINTERS;
      longest = 0;
      foreach (walk_log[i]) begin
        real x;
        real y;
        if (walk_log[i].taken < from || walk_log[i].result.suspect)
          continue;
        x = walk_log[i].result.visited + walk_log[i].result.skipped;
        y = walk_log[i].finished - walk_log[i].taken;
        sum_x += x;
        sum_y += y;
        sum_xx += x * x;
        sum_xy += x * y;
        samples++;
        if (int'(x) < shortest)
          shortest = int'(x);
        if (int'(x) > longest)
          longest = int'(x);
      end
      if (samples < 8 || longest - shortest < 50) begin
        fail($sformatf("workload: %0d walks of %0d to %0d nodes are too few to measure", samples, shortest, longest));
        return;
      end
      slope = (samples * sum_xy - sum_x * sum_y) / (samples * sum_xx - sum_x * sum_x);
      intercept = (sum_y - slope * sum_x) / samples;
      note($sformatf("workload: %0d walks of %0d to %0d nodes, %.2f cycles a node plus %.1f", samples, shortest,
                     longest, slope, intercept));
      $display("FIGURE walk_cycles_per_100_nodes %0d", $rtoi(slope * 100.0 + 0.5));

      // the walk of a queue that no dequeue touches holds the first visited + skipped of the enqueues not yet
      // dequeued, so each enqueue near the trigger is in it or not by its place in the order
      visible = 0;
      markers_used = 0;
      markers_late = 0;
      foreach (markers[m]) begin
        walk_log_entry walk;
        int distance;
        walk = null;
        distance = FAR;
        foreach (walk_log[i]) begin
          int gap;
          if (walk_log[i].slice != markers[m].slice || walk_log[i].queue != markers[m].queue)
            continue;
          gap = walk_log[i].taken - markers[m].cycle;
          if (gap < 0)
            gap = -gap;
          if (gap < distance) begin
            distance = gap;
            walk = walk_log[i];
          end
        end
        if (walk == null || distance > 40 || walk.result.suspect)
          continue;
        markers_used++;
        if (markers[m].serial < markers[m].dequeued + walk.result.visited + walk.result.skipped) begin
          if (markers[m].cycle > walk.taken)
            markers_late++;
        end else if (walk.taken - markers[m].cycle + 1 > visible) begin
          visible = walk.taken - markers[m].cycle + 1;
        end
      end
      if (markers_used < 20)
        fail($sformatf("workload: only %0d marked enqueues to measure visibility", markers_used));
      note($sformatf("workload: %0d enqueues near triggers, %0d of them presented after the trigger and still walked",
                     markers_used, markers_late));
      $display("FIGURE enqueue_visible_cycles %0d", visible);
    endfunction

    // overload: more than one record a cycle offered, the stream must carry one every cycle

    task test_overload();
      int from;
      int transfers;
      int ends;
      for (int s = 0; s < SLICES; s++) begin
        add_fill(s, 1, 150, 1, 8'h40 + 8'(16 * s));
        add_fill(s, 2, 200, 2);
      end
      run_fill();

      // every node but the first collides
      for (int s = 0; s < SLICES; s++)
        push_trigger(s, 1);
      first_record_cycle = -1;
      from = cycle;
      while (first_record_cycle < 0 && cycle < from + 1000)
        tick();
      ticks(16);
      stream_full_rate = 1'b1;
      stream_full_rate_from = cycle + 1;
      from = cycle;
      transfers = stream_transfers;
      ends = end_record_cycles.size();
      while (end_record_cycles.size() < ends + 2)
        tick();
      stream_full_rate = 1'b0;
      $display("FIGURE overload_records_per_100_cycles %0d", (stream_transfers - transfers) * 100 / (cycle - from));
      wait_idle();

      // every node is its own flow, so all drains overlap
      for (int s = 0; s < SLICES; s++)
        push_trigger(s, 2);
      wait_idle();

      // both kinds at once, with walks queued behind busy slices
      push_trigger(0, 1);
      push_trigger(1, 2);
      push_trigger(2, 1);
      push_trigger(3, 2);
      push_trigger(0, 2);
      push_trigger(1, 1);
      push_trigger(2, 2);
      push_trigger(3, 1);
      wait_idle();
      check_registers("after overload");
    endtask

    // backpressure: long stretches of bus.m_axis_tready low, single low cycles and random ready

    task test_backpressure();
      int transfers;
      int from;
      int ends;
      for (int s = 0; s < SLICES; s++) begin
        add_fill(s, 1, 120, 1, 8'h10 + 8'(s));
        add_fill(s, 2, 60, 2);
      end
      run_fill();

      // far more records than the buffer holds, while nothing leaves
      ready_mode = 1;
      for (int s = 0; s < SLICES; s++)
        push_trigger(s, 1);
      transfers = stream_transfers;
      ticks(1500);
      if (stream_transfers != transfers)
        fail("records left while m_axis_tready was low");
      if (bus.m_axis_tvalid !== 1'b1)
        fail("no record offered after 1500 cycles of backpressure");
      ready_mode = 0;
      stream_full_rate = 1'b1;
      stream_full_rate_from = cycle + 1;
      transfers = stream_transfers;

      // the output register and the four flop records leave first, then the first record from the memory
      while (stream_transfers < transfers + 6)
        tick();
      latency_figure("record_buffer", cycle - stream_full_rate_from, LATENCY_RECORD_BUFFER);
      while (stream_transfers < transfers + 250)
        tick();
      stream_full_rate = 1'b0;
      wait_idle();

      // short stretches and single low cycles while the stream is saturated
      ready_pattern.delete();
      ready_mode = 3;
      from = cycle;
      for (int i = 20; i < 60; i++)
        ready_pattern[from + i] = 1'b0;
      for (int i = 90; i < 1200; i += 37 + (i % 5))
        ready_pattern[from + i] = 1'b0;
      for (int s = 0; s < SLICES; s++)
        push_trigger(s, 1);
      ends = end_record_cycles.size();
      while (cycle < from + 70)
        tick();
      stream_full_rate = 1'b1;
      stream_full_rate_from = cycle + 1;
      while (end_record_cycles.size() < ends + 2)
        tick();
      stream_full_rate = 1'b0;
      wait_idle();
      ready_mode = 0;

      // random ready
      foreach (ready_pattern[i])
        ready_pattern.delete(i);
      for (int round = 0; round < 3; round++) begin
        ready_mode = 2;
        ready_percent = round == 0 ? 50 : round == 1 ? 15 : 85;
        push_trigger(round % 4, 1);
        push_trigger((round + 1) % 4, 2);
        push_trigger((round + 2) % 4, 1);
        push_trigger((round + 3) % 4, 2);
        push_trigger((round + 1) % 4, 1);
        wait_idle();
      end
      ready_mode = 0;
      check_registers("after backpressure");
    endtask

    // races: dequeues meeting the walker, pointer reuse, enqueues at the capture, scratch forwarding

    task test_races();
      int s;
      int taken;
      int e0;
      int q;
      walk_log_entry walk;
      s = 1;

      // dequeues of the head chasing the walker from every offset, both parities
      q = 3;
      add_fill(s, q, 14, 0);
      run_fill();
      for (int parity = 0; parity < 2; parity++) begin
        for (int offset = 1; offset <= 9; offset++) begin
          trigger_now(s, q, taken, parity);
          for (int i = 0; i < 6; i++) begin
            void'(tm_dequeue(s, taken + offset + 2 * i, q));
            void'(tm_enqueue(s, taken + offset + 2 * i + 1, q, flow_hash(s, q, i), random_length()));
          end
          wait_idle();
        end
      end

      // pointer reuse: the dequeued node comes back at the tail of its queue and of another queue
      q = 4;
      add_fill(s, q, 10, 0);
      add_fill(s, 5, 3, 0);
      run_fill();
      for (int parity = 0; parity < 2; parity++) begin
        for (int offset = 1; offset <= 4; offset++) begin
          int pointer;
          trigger_now(s, q, taken, parity);
          pointer = tm_dequeue(s, taken + offset, q);
          take_specific_pointer(s, pointer);
          tm_list[s][q].push_back(pointer);
          plan_enqueue(s, taken + offset + 1, q, pointer, flow_hash(s, q, 3), random_length());
          pointer = tm_dequeue(s, taken + offset + 2, q);
          take_specific_pointer(s, pointer);
          tm_list[s][5].push_back(pointer);
          plan_enqueue(s, taken + offset + 3, 5, pointer, colliding_hash(8'h33, offset), random_length());
          wait_idle();
          walk_now(s, 5, walk);
        end
      end

      // an enqueue at the tail in every cycle around the capture, from empty, one and four nodes
      q = 6;
      for (int length = 0; length < 3; length++) begin
        for (int offset = -3; offset <= 5; offset++) begin
          int present;
          drain_queue(s, q);
          for (int i = 0; i < (length == 0 ? 0 : length == 1 ? 1 : 4); i++) begin
            void'(tm_enqueue(s, cycle + 1, q, flow_hash(s, q, i), random_length()));
            ticks(2);
          end
          ticks(4);
          present = cycle + 6;
          push_trigger(s, q, present);
          void'(tm_enqueue(s, present + offset, q, flow_hash(s, q, 5), random_length()));
          wait_idle();
        end
      end

      // a scratch left dirty by one walk, then back-to-back nodes of one flow and of two flows in one bucket
      add_node(s, 10, colliding_hash(8'h21, 100));
      add_node(s, 10, colliding_hash(8'h22, 101));
      add_node(s, 10, colliding_hash(8'h23, 102));
      foreach (races_pattern[i])
        add_node(s, 11, races_pattern[i] == 3 ? colliding_hash(8'h22, 3) : colliding_hash(8'h21, races_pattern[i]));
      add_node(s, 12, colliding_hash(8'h21, 2));
      add_node(s, 12, colliding_hash(8'h21, 1));
      add_node(s, 12, colliding_hash(8'h21, 1));
      add_node(s, 12, colliding_hash(8'h23, 7));
      add_node(s, 12, colliding_hash(8'h23, 7));
      run_fill();
      for (int parity = 0; parity < 2; parity++) begin
        trigger_now(s, 10, taken, parity);
        wait_idle();
        trigger_now(s, 11, taken, parity);
        wait_idle();
        trigger_now(s, 12, taken, 1 - parity);
        wait_idle();
      end

      // the same on a slice with traffic on its other queues
      traffic_queues[2].delete();
      for (int i = 20; i < 28; i++) begin
        traffic_queues[2].push_back(i);
        traffic_target[2][i] = 8;
      end
      traffic_on[2] = 1'b1;
      add_node(2, 11, colliding_hash(8'h21, 100));
      foreach (races_pattern[i])
        add_node(2, 12, colliding_hash(8'h21, races_pattern[i]));
      run_fill();
      for (int parity = 0; parity < 2; parity++) begin
        trigger_now(2, 11, taken, parity);
        wait_idle();
        trigger_now(2, 12, taken, parity);
        wait_idle();
      end
      traffic_on[2] = 1'b0;
      wait_idle();
      check_registers("after races");

      // every slice: forty dequeues of the head from the capture on, so the walker skips a long run
      q = 13;
      for (int t = 0; t < SLICES; t++) begin
        int most;
        most = 0;
        for (int offset = 1; offset <= 4; offset++) begin
          add_fill(t, q, 44, 0);
          run_fill();
          trigger_now(t, q, taken, 0);
          for (int i = 0; i < 40; i++)
            void'(tm_dequeue(t, taken + offset + 2 * i, q));
          wait_idle();
          if (walk_log[$].result.skipped > most)
            most = walk_log[$].result.skipped;
          while (deq_plan[t].size() > 0)
            tick();
          drain_queue(t, q);
        end
        if (most < 32)
          fail($sformatf("bench: no walk of slice %0d skipped 32 nodes", t));
      end
      check_registers("after long chases");

      walk_latencies();
      check_registers("after the walk latencies");
    endtask

    // walk latencies of every slice, from the port: events around the trigger, overflow records that mark
    // the reads of their nodes, and the flow records of the drain

    int figure_enqueue_walk[SLICES];
    int figure_dequeue_walk[SLICES];
    int figure_trigger_walk[SLICES][2];

    // a port trigger on an idle slice in cycle `at`, checked to be taken then
    task trigger_at(int s, int q, int at, output walk_log_entry walk);
      push_trigger(s, q, at);
      wait_idle();
      walk = walk_log[$];
      if (walk.slice != s || walk.queue != q || walk.taken != at)
        fail($sformatf("bench: trigger for slice %0d queue %0d planned for cycle %0d was taken in %0d", s, q, at,
                       walk.taken));
    endtask

    // the first trigger cycle from `cycle` + 4 whose capture, three cycles later, has the given slice parity
    function int trigger_cycle(int s, int capture_even);
      int at;
      at = cycle + 4;
      if (registers.slices[s].even(at + LATENCY_TRIGGER_CAPTURE) != capture_even)
        at++;
      return at;
    endfunction

    task walk_latencies();
      int enqueue_queue;
      int dequeue_queue;
      int marker_queue_number;
      int empty_queue;
      walk_log_entry walk;
      enqueue_queue = 16;
      dequeue_queue = 17;
      marker_queue_number = 18;
      empty_queue = 19;
      for (int s = 0; s < SLICES; s++) begin
        int last_in;
        int last_out;
        int last_skip;

        // an enqueue presented k cycles after the trigger's acceptance
        drain_queue(s, enqueue_queue);
        add_fill(s, enqueue_queue, 2, 0);
        run_fill();
        last_in = -1;
        for (int k = 0; k <= 4; k++) begin
          int at;
          int length;
          bit walked;
          at = cycle + 4;
          length = tm_list[s][enqueue_queue].size();
          void'(tm_enqueue(s, at + k, enqueue_queue, flow_hash(s, enqueue_queue, k + 2), random_length()));
          trigger_at(s, enqueue_queue, at, walk);
          walked = walk.result.visited + walk.result.skipped == length + 1;
          if (walked && last_in != k - 1)
            fail($sformatf("slice %0d walked an enqueue presented %0d cycles after the trigger but not one length it",
                           s, k));
          if (walked)
            last_in = k;
        end
        figure_enqueue_walk[s] = last_in;

        // a dequeue of the head presented k cycles after the acceptance: out of the capture, skipped, then visited
        for (int capture_even = 0; capture_even < 2; capture_even++) begin
          drain_queue(s, dequeue_queue);
          add_fill(s, dequeue_queue, 4, 0);
          run_fill();
          last_out = 0;
          last_skip = 0;
          for (int k = 1; k <= 7; k++) begin
            int at;
            int length;
            int nodes;
            at = trigger_cycle(s, capture_even);
            length = tm_list[s][dequeue_queue].size();
            void'(tm_dequeue(s, at + k, dequeue_queue));
            trigger_at(s, dequeue_queue, at, walk);
            nodes = walk.result.visited + walk.result.skipped;
            if (nodes == length - 1 && walk.result.skipped == 0 && last_out == k - 1)
              last_out = k;
            else if (nodes == length && walk.result.skipped == 1 && (last_skip > 0 ? last_skip : last_out) == k - 1)
              last_skip = k;
            else if (!(nodes == length && walk.result.skipped == 0 && last_skip > 0))
              fail($sformatf("slice %0d: a dequeue of the head %0d cycles after the trigger left %0d nodes, %0d skipped",
                             s, k, nodes, walk.result.skipped));
            void'(tm_enqueue(s, cycle + 1, dequeue_queue, flow_hash(s, dequeue_queue, k), random_length()));
            ticks(4);
          end
          if (capture_even == 0)
            figure_dequeue_walk[s] = last_out;
          figure_trigger_walk[s][capture_even] = last_skip + 1;
        end

        // reads marked by overflow records: a flow in bucket b, two nodes that collide with it, four flows in
        // the next buckets of the same group, and a last node that collides again
        begin
          int bucket;
          int at;
          int first_read;
          int last_read;
          int overflow_record;
          int hop;
          int drain;
          int drain_record;
          bucket = 8'h60 + 16 * s;
          drain_queue(s, marker_queue_number);
          add_node(s, marker_queue_number, colliding_hash(bucket, 0));
          add_node(s, marker_queue_number, colliding_hash(bucket, 1));
          add_node(s, marker_queue_number, colliding_hash(bucket, 2));
          for (int i = 1; i <= 4; i++)
            add_node(s, marker_queue_number, colliding_hash(bucket + i, 0));
          add_node(s, marker_queue_number, colliding_hash(bucket, 3));
          run_fill();
          at = trigger_cycle(s, 0);
          trigger_at(s, marker_queue_number, at, walk);
          if (walk.records.size() != 9 || walk.record_cycles.size() != 9 || walk.records[0][63:62] != KIND_OVERFLOW
              || walk.records[2][63:62] != KIND_OVERFLOW || walk.records[3][63:62] != KIND_FLOW) begin
            fail($sformatf("slice %0d: the marked walk sent %0d records, not three overflow, five flow and an end",
                           s, walk.records.size()));
          end else begin
            first_read = at + figure_trigger_walk[s][0];
            last_read = first_read + 2 * 7;
            overflow_record = walk.record_cycles[0] - (first_read + 2);
            hop = walk.record_cycles[1] - walk.record_cycles[0];
            if (walk.record_cycles[2] - last_read != overflow_record)
              fail($sformatf("slice %0d: the last node's overflow record came %0d cycles after its read, the first's %0d",
                             s, walk.record_cycles[2] - last_read, overflow_record));
            drain = walk.record_cycles[3] - last_read;
            drain_record = 0;
            for (int i = 4; i < 8; i++)
              if (walk.record_cycles[i] - walk.record_cycles[i - 1] > drain_record)
                drain_record = walk.record_cycles[i] - walk.record_cycles[i - 1];
            if (s == 0) begin
              latency_figure("hop", hop, LATENCY_HOP);
              latency_figure("overflow_record", overflow_record, LATENCY_OVERFLOW_RECORD);
              latency_figure("drain", drain, LATENCY_DRAIN);
              latency_figure("drain_record", drain_record, LATENCY_DRAIN_RECORD);
            end else if (hop != LATENCY_HOP || overflow_record != LATENCY_OVERFLOW_RECORD || drain != LATENCY_DRAIN
                         || drain_record != LATENCY_DRAIN_RECORD) begin
              fail($sformatf("slice %0d: hop %0d, overflow record %0d, drain %0d and %0d a flow record, required %0d, %0d, %0d and %0d",
                             s, hop, overflow_record, drain, drain_record, LATENCY_HOP, LATENCY_OVERFLOW_RECORD,
                             LATENCY_DRAIN, LATENCY_DRAIN_RECORD));
            end
          end
        end

        // an empty queue: the end record alone
        begin
          int at;
          drain_queue(s, empty_queue);
          at = cycle + 4;
          trigger_at(s, empty_queue, at, walk);
          if (walk.records.size() != 1 || walk.record_cycles.size() != 1)
            fail($sformatf("slice %0d: the walk of an empty queue sent %0d records", s, walk.records.size()));
          else if (s == 0)
            latency_figure("empty_walk", walk.record_cycles[0] - at, LATENCY_EMPTY_WALK);
          else if (walk.record_cycles[0] - at != LATENCY_EMPTY_WALK)
            fail($sformatf("slice %0d: the end record of an empty queue came %0d cycles after the trigger, required %0d",
                           s, walk.record_cycles[0] - at, LATENCY_EMPTY_WALK));
        end
      end

      latency_figure("enqueue_walk", figure_enqueue_walk[0], LATENCY_ENQUEUE_WALK);
      latency_figure("trigger_capture", figure_enqueue_walk[0] + 1, LATENCY_TRIGGER_CAPTURE);
      latency_figure("dequeue_walk", figure_dequeue_walk[0], LATENCY_DEQUEUE_WALK);
      latency_figure("trigger_walk", figure_trigger_walk[0][0], LATENCY_TRIGGER_WALK);
      latency_figure("trigger_walk_even_capture", figure_trigger_walk[0][1], LATENCY_TRIGGER_WALK_EVEN_CAPTURE);
      for (int s = 1; s < SLICES; s++)
        if (figure_enqueue_walk[s] != LATENCY_ENQUEUE_WALK || figure_dequeue_walk[s] != LATENCY_DEQUEUE_WALK
            || figure_trigger_walk[s][0] != LATENCY_TRIGGER_WALK
            || figure_trigger_walk[s][1] != LATENCY_TRIGGER_WALK_EVEN_CAPTURE)
          fail($sformatf("slice %0d: enqueue to walk %0d, dequeue to walk %0d, trigger to walk %0d and %0d",
                         s, figure_enqueue_walk[s], figure_dequeue_walk[s], figure_trigger_walk[s][0],
                         figure_trigger_walk[s][1]));
    endtask

    int races_pattern[$] = '{1, 1, 2, 1, 2, 2, 3, 3, 1, 2, 1, 1};

    // SEC-DED: corrected and uncorrectable words, injection rules, never-written tail links

    task test_secded();
      int s;
      int taken;
      int e0;
      int pointer;
      walk_log_entry walk;

      // tails whose link words were never written since power-up
      s = 3;
      for (int i = 0; i < 4; i++) begin
        take_specific_pointer(s, 1000 + i);
        tm_list[s][i < 3 ? 5 : 6].push_back(1000 + i);
        plan_enqueue(s, cycle + 1, i < 3 ? 5 : 6, 1000 + i, flow_hash(s, 5, i), random_length());
        ticks(2);
      end
      walk_now(s, 5, walk);
      walk_now(s, 6, walk);
      for (int i = 0; i < 2; i++)
        if (walk_log[walk_log.size() - 1 - i].result.flags() != 0)
          fail("walk to a never-written tail link did not end clean");

      // single errors in node words, and indices beyond the codeword
      s = 0;
      add_fill(s, 1, 2, 0);
      run_fill();
      foreach (secded_node_bits[i]) begin
        inject(s, 1'b1, secded_node_bits[i], 1'b1);
        void'(tm_enqueue(s, cycle + 1, 1, flow_hash(s, 1, i), random_length()));
        ticks(4);
        check_inject("after a node injection");
      end
      inject(s, 1'b1, 41, 1'b1, 63, 1'b1);
      void'(tm_enqueue(s, cycle + 1, 1, flow_hash(s, 1, 2), random_length()));
      ticks(4);
      check_inject("after an injection beyond the node word");
      walk_now(s, 1, walk);

      // single errors in link words; an enqueue to an empty queue makes no link write
      inject(s, 1'b0, 5, 1'b1);
      void'(tm_enqueue(s, cycle + 1, 2, flow_hash(s, 2, 0), random_length()));
      ticks(4);
      check_inject("after an enqueue to an empty queue");
      void'(tm_enqueue(s, cycle + 1, 2, flow_hash(s, 2, 1), random_length()));
      ticks(4);
      check_inject("after the link write");
      foreach (secded_link_bits[i]) begin
        inject(s, 1'b0, secded_link_bits[i], 1'b1, 20 + i, 1'b1);
        void'(tm_enqueue(s, cycle + 1, 2, flow_hash(s, 2, i), random_length()));
        ticks(4);
      end
      void'(tm_enqueue(s, cycle + 1, 2, flow_hash(s, 2, 7), random_length()));
      ticks(4);
      walk_now(s, 2, walk);
      for (int parity = 0; parity < 2; parity++) begin
        trigger_now(s, 2, taken, parity);
        wait_idle();
      end

      // dequeues overtaking the walker while a corrected link hop is issued again
      for (int parity = 0; parity < 2; parity++) begin
        for (int late = 2; late <= 5; late++) begin
          drain_queue(s, 3);
          void'(tm_enqueue(s, cycle + 1, 3, flow_hash(s, 3, 0), random_length()));
          ticks(2);
          void'(tm_enqueue(s, cycle + 1, 3, flow_hash(s, 3, 1), random_length()));
          ticks(4);
          inject(s, 1'b0, 3 + late, 1'b1);
          for (int i = 2; i < 7; i++) begin
            void'(tm_enqueue(s, cycle + 1, 3, flow_hash(s, 3, i), random_length()));
            ticks(2);
          end
          ticks(4);
          trigger_now(s, 3, taken, parity);
          e0 = first_read(s, taken);
          // the second node's link is corrected, so its successor's read moves from e0+4 to e0+6; dequeues are
          // applied in the cycle after they are presented
          void'(tm_dequeue(s, e0, 3));
          void'(tm_dequeue(s, e0 + 2, 3));
          void'(tm_dequeue(s, e0 + 2 + late, 3));
          wait_idle();
        end
      end

      // the traffic manager names the corrected successor as the new head in the cycle the raw pointer is taken
      for (int parity = 0; parity < 2; parity++) begin
        drain_queue(s, 3);
        void'(tm_enqueue(s, cycle + 1, 3, flow_hash(s, 3, 0), random_length()));
        ticks(2);
        void'(tm_enqueue(s, cycle + 1, 3, flow_hash(s, 3, 1), random_length()));
        ticks(4);
        inject(s, 1'b0, 9, 1'b1);
        for (int i = 2; i < 6; i++) begin
          void'(tm_enqueue(s, cycle + 1, 3, flow_hash(s, 3, i), random_length()));
          ticks(2);
        end
        ticks(4);
        trigger_now(s, 3, taken, parity);
        e0 = first_read(s, taken);
        pointer = tm_list[s][3].pop_front();
        free_list[s].push_back(pointer);
        plan_dequeue(s, e0, 3, pointer, tm_list[s][3][1]);
        pointer = tm_list[s][3][1];
        tm_list[s][3].delete(1);
        free_list[s].push_back(pointer);
        plan_dequeue(s, e0 + 2, 3, pointer, tm_list[s][3][1]);
        wait_idle();
        // the mirror now counts a node that its list has lost, so the slice starts again empty
        reset_pointers(s);
        reg_write(ADDR_CONTROL, 32'(1 << s));
      end

      // the head is dequeued in the cycle the walker takes a corrupted link pointer that names the head, and
      // since only the corrected pointer is compared nothing is skipped
      for (int parity = 0; parity < 2; parity++) begin
        int pair;
        pair = free_pair(s);
        take_specific_pointer(s, pair);
        take_specific_pointer(s, pair + 1);
        tm_list[s][10].push_back(pair + 1);
        plan_enqueue(s, cycle + 1, 10, pair + 1, flow_hash(s, 10, 0), random_length());
        ticks(2);
        void'(tm_enqueue(s, cycle + 1, 10, flow_hash(s, 10, 1), random_length()));
        ticks(4);
        inject(s, 1'b0, 3, 1'b1);
        tm_list[s][10].push_back(pair);
        plan_enqueue(s, cycle + 1, 10, pair, flow_hash(s, 10, 2), random_length());
        ticks(2);
        void'(tm_enqueue(s, cycle + 1, 10, flow_hash(s, 10, 3), random_length()));
        ticks(4);
        trigger_now(s, 10, taken, parity);
        e0 = first_read(s, taken);
        void'(tm_dequeue(s, e0 + 2, 10));
        wait_idle();
        walk = walk_log[$];
        if (walk.result.corrections != 1 || walk.result.visited != 4 || walk.result.skipped != 0)
          fail("bench: the corrupted link pointer did not meet the dequeue of the head as intended");
        drain_queue(s, 10);
      end

      // double errors: node word, link word, the link word of tail_snap written after the capture
      void'(tm_enqueue(s, cycle + 1, 4, flow_hash(s, 4, 0), random_length()));
      ticks(2);
      void'(tm_enqueue(s, cycle + 1, 4, flow_hash(s, 4, 1), random_length()));
      ticks(4);
      inject(s, 1'b1, 3, 1'b1, 40, 1'b1);
      for (int i = 2; i < 5; i++) begin
        void'(tm_enqueue(s, cycle + 1, 4, flow_hash(s, 4, i), random_length()));
        ticks(2);
      end
      walk_now(s, 4, walk);

      void'(tm_enqueue(s, cycle + 1, 5, flow_hash(s, 5, 0), random_length()));
      ticks(2);
      void'(tm_enqueue(s, cycle + 1, 5, flow_hash(s, 5, 1), random_length()));
      ticks(4);
      inject(s, 1'b0, 0, 1'b1, 15, 1'b1);
      for (int i = 2; i < 5; i++) begin
        void'(tm_enqueue(s, cycle + 1, 5, flow_hash(s, 5, i), random_length()));
        ticks(2);
      end
      walk_now(s, 5, walk);

      for (int parity = 0; parity < 2; parity++) begin
        drain_queue(s, 6);
        for (int i = 0; i < 3; i++) begin
          void'(tm_enqueue(s, cycle + 1, 6, flow_hash(s, 6, i), random_length()));
          ticks(2);
        end
        ticks(4);
        inject(s, 1'b0, 2, 1'b1, 11, 1'b1);
        trigger_now(s, 6, taken, parity);
        void'(tm_enqueue(s, taken + 2, 6, flow_hash(s, 6, 5), random_length()));
        wait_idle();
      end

      // a reused pointer keeps a double-error link word from its earlier place, and becomes a tail
      drain_queue(s, 7);
      void'(tm_enqueue(s, cycle + 1, 7, flow_hash(s, 7, 0), random_length()));
      ticks(4);
      inject(s, 1'b0, 1, 1'b1, 2, 1'b1);
      void'(tm_enqueue(s, cycle + 1, 7, flow_hash(s, 7, 1), random_length()));
      ticks(4);
      pointer = tm_list[s][7][0];
      drain_queue(s, 7);
      take_specific_pointer(s, pointer);
      tm_list[s][8].push_back(pointer);
      plan_enqueue(s, cycle + 1, 8, pointer, flow_hash(s, 8, 0), random_length());
      ticks(4);
      walk_now(s, 8, walk);
      if (walk.result.flags() != 0)
        fail("a stale double error in the link word of tail_snap was judged");
      drain_queue(s, 8);
      void'(tm_enqueue(s, cycle + 1, 8, flow_hash(s, 8, 1), random_length()));
      ticks(2);
      take_specific_pointer(s, pointer);
      tm_list[s][8].push_back(pointer);
      plan_enqueue(s, cycle + 1, 8, pointer, flow_hash(s, 8, 2), random_length());
      ticks(4);
      walk_now(s, 8, walk);

      // a node word error in the middle of collisions
      for (int i = 0; i < 6; i++) begin
        if (i == 4)
          inject(s, 1'b1, 7, 1'b1, 30, 1'b1);
        void'(tm_enqueue(s, cycle + 1, 9, colliding_hash(8'h5a, i), random_length()));
        ticks(2);
      end
      walk_now(s, 9, walk);
      check_registers("after SEC-DED");

      // every slice: a corrected node and link word, then double errors with an even and an odd second index
      clear_all_suspect();
      for (int t = 0; t < SLICES; t++) begin
        for (int q = 20; q < 24; q++) begin
          for (int i = 0; i < 2; i++) begin
            void'(tm_enqueue(t, cycle + 1, q, flow_hash(t, q, i), random_length()));
            ticks(2);
          end
          ticks(2);
          case (q)
            20: inject(t, 1'b1, 5, 1'b1);
            21: inject(t, 1'b1, 3, 1'b1, 40, 1'b1);
            22: inject(t, 1'b0, 14, 1'b1, 15, 1'b1);
            default: inject(t, 1'b1, 63, 1'b1, 62, 1'b1);
          endcase
          for (int i = 2; i < 4; i++) begin
            void'(tm_enqueue(t, cycle + 1, q, flow_hash(t, q, i), random_length()));
            ticks(2);
          end
          if (q == 20) begin
            inject(t, 1'b0, 9, 1'b1);
            void'(tm_enqueue(t, cycle + 1, q, flow_hash(t, q, 4), random_length()));
          end
          ticks(4);
          check_inject("after an injection");
          walk_now(t, q, walk);
          if (q == 20 && walk.result.corrections != 2 || (q == 21 || q == 22) && !walk.result.uncorrectable
              || q == 23 && walk.result.flags() != 0)
            fail($sformatf("bench: injection on slice %0d queue %0d did not give the intended error", t, q));
        end
      end
      check_registers("after SEC-DED on every slice");
    endtask

    int secded_node_bits[$] = '{0, 1, 2, 3, 16, 33, 40};
    int secded_link_bits[$] = '{0, 1, 8, 15};

    // protocol errors and the suspect and resync rules

    task test_protocol();
      int s;
      int at;
      int pointer;
      walk_log_entry walk;
      s = 2;

      // events one cycle apart on both ports
      add_fill(s, 1, 3, 0);
      run_fill();
      at = cycle + 1;
      void'(tm_enqueue(s, at, 1, flow_hash(s, 1, 3), random_length()));
      void'(tm_enqueue(s, at + 1, 2, flow_hash(s, 2, 0), random_length()));
      void'(tm_enqueue(s, at + 2, 3, flow_hash(s, 3, 0), random_length()));
      void'(tm_dequeue(s, at + 5, 1));
      void'(tm_dequeue(s, at + 6, 1));
      ticks(12);
      walk_now(s, 1, walk);
      walk_now(s, 2, walk);
      walk_now(s, 3, walk);

      // a wrong pointer, and a dequeue of an empty queue
      add_fill(s, 4, 2, 0);
      run_fill();
      plan_dequeue(s, cycle + 1, 4, tm_list[s][4][1], tm_list[s][4][0]);
      ticks(2);
      plan_dequeue(s, cycle + 1, 5, $urandom_range(POINTERS - 1), 0);
      ticks(4);
      walk_now(s, 4, walk);
      walk_now(s, 5, walk);
      plan_dequeue(s, cycle + 1, 5, $urandom_range(POINTERS - 1), 0);
      ticks(4);
      walk_now(s, 5, walk);

      // the suspect queue with a count of zero resyncs on its first node enqueued after the error
      void'(tm_enqueue(s, cycle + 1, 5, flow_hash(s, 5, 0), random_length()));
      ticks(4);
      walk_now(s, 5, walk);
      void'(tm_enqueue(s, cycle + 1, 5, flow_hash(s, 5, 1), random_length()));
      ticks(4);
      walk_now(s, 5, walk);
      plan_dequeue(s, cycle + 1, 5, tm_list[s][5][1], 0);
      ticks(4);
      walk_now(s, 5, walk);
      void'(tm_dequeue(s, cycle + 1, 5));
      ticks(4);
      walk_now(s, 5, walk);

      // a suspect queue ignores the old nodes, and is trusted after the dequeue of its new first node
      add_fill(s, 6, 3, 0);
      run_fill();
      void'(tm_enqueue(s, cycle + 1, 7, flow_hash(s, 7, 0), random_length()));
      void'(tm_enqueue(s, cycle + 2, 6, flow_hash(s, 6, 3), random_length()));
      ticks(4);
      for (int i = 0; i < 4; i++) begin
        void'(tm_dequeue(s, cycle + 1, 6));
        ticks(3);
        walk_now(s, 6, walk);
      end
      void'(tm_enqueue(s, cycle + 1, 6, flow_hash(s, 6, 4), random_length()));
      ticks(2);
      void'(tm_enqueue(s, cycle + 1, 6, flow_hash(s, 6, 5), random_length()));
      ticks(4);
      walk_now(s, 6, walk);
      void'(tm_dequeue(s, cycle + 1, 6));
      ticks(4);
      walk_now(s, 6, walk);
      void'(tm_dequeue(s, cycle + 1, 6));
      ticks(4);
      walk_now(s, 6, walk);

      // the traffic manager names a node of another queue as the new head: the walk ends on its count
      add_fill(s, 10, 3, 0);
      add_fill(s, 11, 4, 0);
      run_fill();
      pointer = tm_list[s][10].pop_front();
      free_list[s].push_back(pointer);
      plan_dequeue(s, cycle + 1, 10, pointer, tm_list[s][11][1]);
      ticks(4);
      walk_now(s, 10, walk);
      walk_now(s, 11, walk);

      // an enqueue and a dequeue of one queue in the same cycle
      pointer = take_pointer(s);
      plan_enqueue(s, cycle + 1, 12, pointer, flow_hash(s, 12, 0), random_length());
      plan_dequeue(s, cycle + 1, 12, pointer, 0);
      free_list[s].push_back(pointer);
      ticks(4);
      walk_now(s, 12, walk);
      add_fill(s, 13, 1, 0);
      run_fill();
      at = cycle + 1;
      void'(tm_enqueue(s, at, 13, flow_hash(s, 13, 1), random_length()));
      void'(tm_dequeue(s, at, 13));
      ticks(4);
      walk_now(s, 13, walk);

      if (QUEUES < (1 << QW)) begin
        plan_enqueue(s, cycle + 1, QUEUES, take_pointer(s), 0, 64);
        ticks(2);
        plan_dequeue(s, cycle + 1, QUEUES, 0, 0);
        ticks(4);
      end else begin
        note($sformatf("queue numbers of %0d or more cannot be encoded in %0d bits", QUEUES, QW));
      end
      check_registers("after protocol errors");

      // the sticky errors clear by writing ones, and CONTROL empties and trusts every queue of a slice
      reg_write(ADDR_ERRORS, 32'h0000_0100 << (8 * (s - 1)));
      reg_write(ADDR_ERRORS, 32'h0000_0011 << (8 * s));
      reg_check(ADDR_ERRORS, registers.errors_value());
      reset_pointers(s);
      reg_write(ADDR_CONTROL, 32'(1 << s));
      for (int q = 1; q < 8; q++)
        walk_now(s, q, walk);
      add_fill(s, 5, 4, 0);
      run_fill();
      walk_now(s, 5, walk);
      check_registers("after CONTROL");

      sweep_queues();
      error_burst();

      // the new head is a node of another queue, and the node after next is dequeued in the cycle the walker
      // takes it from the link word, so the skip reaches the count at once or, with two nodes more, comes with
      // the next read
      for (int extra = 0; extra <= 2; extra += 2) begin
        clear_all_suspect();
        for (int t = 0; t < SLICES; t++) begin
          add_fill(t, 14, 4 + extra, 0);
          add_fill(t, 15, 7, 0);
        end
        run_fill();
        for (int t = 0; t < SLICES; t++) begin
          int other[$];
          int taken;
          int e0;
          other = tm_list[t][15];
          plan_dequeue(t, cycle + 1, 14, tm_list[t][14][0], other[0]);
          ticks(4);
          trigger_now(t, 14, taken, (t + extra / 2) & 1);
          e0 = first_read(t, taken);
          plan_dequeue(t, e0, 14, other[0], other[2]);
          plan_dequeue(t, e0 + 2, 14, other[2], other[3]);
          wait_idle();
          walk = walk_log[$];
          if (walk.result.visited != 2 + extra || walk.result.skipped != 1 || !walk.result.incomplete)
            fail($sformatf("bench: slice %0d did not skip the raw link pointer on the walk's count", t));
        end
      end

      // a walk that ends on its count, with an enqueue applied in each cycle around the capture
      for (int offset = -2; offset <= 3; offset++) begin
        int present;
        clear_all_suspect();
        add_fill(0, 10, 3, 0);
        add_fill(0, 11, 6, 0);
        run_fill();
        pointer = tm_list[0][10].pop_front();
        free_list[0].push_back(pointer);
        plan_dequeue(0, cycle + 1, 10, pointer, tm_list[0][11][1]);
        ticks(4);
        present = cycle + 6;
        push_trigger(0, 10, present);
        void'(tm_enqueue(0, present + offset, 10, flow_hash(0, 10, 7), random_length()));
        wait_idle();
      end
      clear_all_suspect();
      check_registers("after the queue sweep");
    endtask

    // every queue of every slice: a mark from each port, the resync rule, and walks of the results
    task sweep_queues();
      clear_all_suspect();
      for (int q = 0; q < QUEUES; q++) begin
        for (int port = 0; port < 2; port++) begin
          int at;
          int resync;
          at = cycle + 2;
          resync = at + 10;
          for (int s = 0; s < SLICES; s++) begin
            // three trusted nodes before a dropped dequeue, one more before a dropped enqueue
            if (port == 0) begin
              for (int i = 0; i < 3; i++)
                void'(tm_enqueue(s, at + 2 * i, q, flow_hash(s, q, i), random_length()));
              void'(tm_dequeue(s, at + 6, q));
              plan_dequeue(s, at + 7, q, $urandom_range(POINTERS - 1), $urandom_range(POINTERS - 1));
            end else begin
              void'(tm_enqueue(s, at + 6, q, flow_hash(s, q, 3), random_length()));
              plan_enqueue(s, at + 7, q, $urandom_range(POINTERS - 1), flow_hash(s, q, 4), random_length());
            end

            // the suspect queue forgets its nodes and resyncs on the next enqueue
            while (tm_list[s][q].size() > 0)
              free_list[s].push_back(tm_list[s][q].pop_front());
            void'(tm_enqueue(s, resync, q, flow_hash(s, q, 5), random_length()));
            void'(tm_enqueue(s, resync + 2, q, flow_hash(s, q, 6), random_length()));
            // a dequeue of the second node is ignored while the queue resyncs
            if (port == 1)
              plan_dequeue(s, resync + 4, q, tm_list[s][q][1], tm_list[s][q][0]);
            void'(tm_dequeue(s, resync + 6, q));
          end
          while (cycle < resync + 8)
            tick();
          walk_all(q);
        end

        // and empty again
        for (int s = 0; s < SLICES; s++)
          void'(tm_dequeue(s, cycle + 1, q));
        ticks(4);
        walk_all(q);
      end
    endtask

    task walk_all(int q);
      for (int s = 0; s < SLICES; s++)
        push_trigger(s, q);
      wait_idle();
    endtask

    // three cycles with a protocol error on both ports, so the backlog holds three pulses
    task error_burst();
      int at;
      at = cycle + 2;
      for (int s = 0; s < SLICES; s++) begin
        void'(tm_enqueue(s, at, 2, flow_hash(s, 2, 0), random_length()));
        void'(tm_enqueue(s, at + 2, 1, flow_hash(s, 1, 0), random_length()));
        void'(tm_dequeue(s, at + 2, 2));
        for (int i = 3; i < 6; i++) begin
          plan_enqueue(s, at + i, 1, $urandom_range(POINTERS - 1), flow_hash(s, 1, i), random_length());
          plan_dequeue(s, at + i, 2, $urandom_range(POINTERS - 1), $urandom_range(POINTERS - 1));
        end
      end
      ticks(16);
      for (int s = 0; s < SLICES; s++)
        reg_check(ADDR_STAT + 8'(16 * s) + STAT_PROTOCOL, registers.read(ADDR_STAT + 8'(16 * s) + STAT_PROTOCOL),
                  "after two errors a cycle");
      walk_all(1);
      walk_all(2);
    endtask

    // triggers: both sources, busy and idle slices, merges, a full pending queue and code 4

    task test_triggers();
      int long_length;
      int taken;
      walk_log_entry walk;
      long_length = 240;
      add_fill(0, 0, long_length, 0);
      for (int q = 1; q <= 5; q++)
        add_fill(0, q, 16, 0);
      for (int q = 6; q <= 9; q++)
        add_fill(0, q, 64, 2);
      for (int s = 1; s < SLICES; s++) begin
        add_fill(s, 1, 30, 0);
        add_fill(s, 2, 20, 1, 8'h70);
      end
      run_fill();

      // one busy slice collects pending triggers and merges while idle slices walk at once
      push_trigger(0, 0, 0, long_length);
      ticks(20);
      push_trigger(0, 1);
      push_trigger(0, 2);
      push_trigger(0, 1);
      push_trigger(1, 1);
      push_trigger(0, 3);
      push_trigger(2, 1);
      push_trigger(0, 2);
      push_trigger(0, 4);
      push_trigger(3, 1);
      while (trigger_fifo.size() > 0)
        tick();
      ticks(4);

      // a fifth trigger for the busy slice holds the port, but not the ring trigger of an idle slice
      trigger_blocked_slice = 0;
      push_trigger(0, 5);
      while (trigger_fifo.size() > 0)
        tick();
      trigger_blocked_slice = -1;
      push_trigger(2, 2);
      ticks(8);
      if (bus.trig_ready !== 1'b0)
        fail("trig_ready is high while the pending queue of the trigger in its buffer is full");
      reg_write(ADDR_TRIGGER, {22'd0, 2'd1, QW'(2)});
      while (scheduler.walks[1].size() > 0)
        tick();
      if (scheduler.idle(0))
        fail("the ring trigger of an idle slice waited for the busy slice");
      if (trigger_fifo.size() == 0)
        fail("the port took a trigger while its buffer waited for a full pending queue");
      wait_idle();

      // code 4: the ring trigger waits behind a full pending queue, and a second write is refused
      push_trigger(0, 0, 0, long_length);
      ticks(20);
      for (int q = 6; q <= 9; q++)
        push_trigger(0, q, 0, 64);
      while (trigger_fifo.size() > 0)
        tick();
      ticks(4);
      ring_trigger_blocked = 1'b1;
      ring_trigger_min_hops = 4;
      reg_write(ADDR_TRIGGER, {22'd0, 2'd0, QW'(5)});
      reg_check(ADDR_TRIGGER, {1'b1, 31'(registers.trigger_last)}, "while the ring trigger waits");
      reg_write(ADDR_TRIGGER, {22'd0, 2'd1, QW'(1)}, CODE_FULL);
      ring_trigger_blocked = 1'b0;
      ring_trigger_min_hops = 0;
      // the long walk is over and the ring trigger has moved behind the first entry taken
      while (scheduler.walks[0].size() > 5)
        tick();
      ticks(10);
      ring_trigger_moving_until = cycle;
      registers.trigger_full = 1'b0;
      reg_check(ADDR_TRIGGER, {1'b0, 31'(registers.trigger_last)}, "after the ring trigger moved");
      // a ring trigger for a queue still pending is merged
      reg_write(ADDR_TRIGGER, {22'd0, 2'd0, QW'(9)});
      wait_idle();

      // both sources on idle slices, back to back
      for (int round = 0; round < 4; round++) begin
        push_trigger(round, 1);
        reg_write(ADDR_TRIGGER, {22'd0, 2'((round + 1) % 4), QW'(round == 3 ? 1 : 2)});
        wait_idle();
      end
      check_registers("after triggers");
    endtask

    // ring: every register, busy, codes 2 to 4, forwarding

    task test_ring();
      logic [31:0] value;
      flit_t answer;
      bit lost;
      int first_id;
      int second_id;
      int answer_ring;
      walk_log_entry walk;
      int invalid[$] = '{8'h06, 8'h07, 8'h0c, 8'h0f, 8'h1a, 8'h1f, 8'h2a, 8'h3b, 8'h4c, 8'h4f, 8'h50, 8'h7f, 8'h80,
                         8'hc3, 8'hff};

      check_registers("after reset");
      foreach (invalid[i]) begin
        reg_read(invalid[i], value, CODE_ADDRESS);
        reg_write(invalid[i], $urandom, CODE_ADDRESS);
      end

      // traffic so that counters hold values
      for (int s = 0; s < SLICES; s++) begin
        add_fill(s, 1, 20 + s, 0);
        add_fill(s, 2, 10, 1, 8'h99);
      end
      run_fill();
      for (int s = 0; s < SLICES; s++) begin
        push_trigger(s, 1);
        push_trigger(s, 2);
      end
      wait_idle();
      for (int s = 0; s < SLICES; s++) begin
        void'(tm_dequeue(s, cycle + 1, 1));
        ticks(2);
      end
      plan_dequeue(1, cycle + 1, 3, 5, 6);
      plan_dequeue(3, cycle + 1, 4, 7, 8);
      ticks(4);
      walk_now(1, 3, walk);
      check_registers("after traffic");

      // writes to read-only registers are ignored
      for (int address = 0; address < 256; address++) begin
        if (!registers.exists(address) || address == ADDR_CONTROL || address == ADDR_TRIGGER
            || address == ADDR_INJECT || address == ADDR_ERRORS)
          continue;
        reg_write(address, $urandom);
      end
      check_registers("after writes to read-only registers");

      // the writable ones
      reg_write(ADDR_ERRORS, 32'h0000_0200);
      reg_check(ADDR_ERRORS, registers.errors_value());
      reg_write(ADDR_ERRORS, 32'hffff_ffff);
      reg_check(ADDR_ERRORS, 32'h0);
      inject(2, 1'b1, 12, 1'b1, 40, 1'b0);
      check_inject("armed");
      reg_write(ADDR_INJECT, 32'h0000_3fff);
      check_inject("disarmed");
      reg_write(ADDR_TRIGGER, {22'd0, 2'd3, QW'(1)});
      wait_idle();
      reg_check(ADDR_TRIGGER, {1'b0, 31'(registers.trigger_last)});
      reg_write(ADDR_CONTROL, 32'h2);
      reset_pointers(1);
      reg_check(ADDR_CONTROL, 32'h0);
      walk_now(1, 3, walk);

      // busy: a second request while the first is held
      for (int i = 0; i < 3; i++) begin
        first_id = ring_send(1'b0, ADDR_STAT + 8'(16 * i), '0);
        second_id = ring_send(1'b0, ADDR_ID, '0);
        ring_wait(first_id, answer, lost, answer_ring);
        if (lost || answer.error || answer.data !== registers.read(ADDR_STAT + 8'(16 * i)))
          fail($sformatf("held read answered %s", describe_flit(answer)));
        ring_wait(second_id, answer, lost, answer_ring);
        if (lost || !answer.error || answer.data != CODE_BUSY)
          fail($sformatf("request met a held request and was answered %s", describe_flit(answer)));
      end
      if (ring_busy_answers != 3)
        fail($sformatf("%0d busy answers at once, expected 3", ring_busy_answers));

      // reads on an idle ring
      latency_figure("ring_forward", ring_latency, LATENCY_RING_FORWARD);
      begin
        int fastest;
        int slowest;
        fastest = FAR;
        slowest = 0;
        for (int i = 0; i < 12; i++) begin
          first_id = ring_send(1'b0, ADDR_ID, '0);
          ring_wait(first_id, answer, lost, answer_ring);
          if (lost || answer.error || answer.data !== ID_VALUE) begin
            fail($sformatf("read of ID on an idle ring answered %s", lost ? "nothing" : describe_flit(answer)));
            continue;
          end
          if (ring_answer_latency[first_id] < fastest)
            fastest = ring_answer_latency[first_id];
          if (ring_answer_latency[first_id] > slowest)
            slowest = ring_answer_latency[first_id];
          ticks($urandom_range(40));
        end
        if (fastest != slowest)
          fail($sformatf("reads on an idle ring answered after %0d to %0d ring cycles", fastest, slowest));
        latency_figure("ring_access", slowest, LATENCY_RING_ACCESS);
      end

      // a held answer waits for a free slot behind a burst of other endpoints' flits
      first_id = ring_send(1'b0, ADDR_CONFIG, '0);
      ring_send_foreign(40);
      ring_wait(first_id, answer, lost, answer_ring);
      if (lost || answer.error || answer.data !== registers.read(ADDR_CONFIG))
        fail($sformatf("read behind a burst answered %s", describe_flit(answer)));

      // accesses mixed with random traffic of other endpoints
      ring_random_traffic = 1'b1;
      ring_random_percent = 60;
      check_registers("with other endpoints' traffic");
      ring_random_traffic = 1'b0;

      // code 4
      add_fill(3, 5, 200, 0);
      add_fill(3, 6, 4, 0);
      run_fill();
      push_trigger(3, 5, 0, 200);
      ticks(10);
      for (int q = 1; q <= 4; q++)
        push_trigger(3, q == 4 ? 6 : q);
      while (trigger_fifo.size() > 0)
        tick();
      ticks(4);
      ring_trigger_blocked = 1'b1;
      reg_write(ADDR_TRIGGER, {22'd0, 2'd3, QW'(7)});
      reg_write(ADDR_TRIGGER, {22'd0, 2'd2, QW'(1)}, CODE_FULL);
      ring_trigger_blocked = 1'b0;
      wait_idle();
      ring_trigger_moving_until = cycle;
      registers.trigger_full = 1'b0;

      // code 2 during core reset, while other endpoints' flits keep passing
      ring_random_traffic = 1'b1;
      ring_random_percent = 30;
      set_core_reset(1'b0);
      while (ring_cycle < core_reset_ring_cycle + 5)
        tick();
      for (int i = 0; i < 3; i++) begin
        first_id = ring_send(i[0], 8'(i), 32'h1234);
        ring_wait(first_id, answer, lost, answer_ring);
        if (lost || !answer.error || answer.data != CODE_RESET)
          fail($sformatf("request during core reset answered %s", lost ? "nothing" : describe_flit(answer)));
      end
      while (cycle < core_reset_cycle + reset_core_cycles() - 1)
        tick();
      set_core_reset(1'b1);
      ring_random_traffic = 1'b0;
      wait_core_running();
      ticks(60);
      clear_all_suspect();
      check_registers("after a core reset");
    endtask

    // resets

    task start_traffic(int target);
      for (int s = 0; s < SLICES; s++) begin
        traffic_queues[s].delete();
        for (int q = 0; q < 8; q++) begin
          traffic_queues[s].push_back(q);
          traffic_target[s][q] = target;
        end
        traffic_enq_phase[s] = $urandom_range(1);
        traffic_deq_phase[s] = $urandom_range(1);
        traffic_fill[s] = 1'b0;
        traffic_on[s] = 1'b1;
      end
    endtask

    task stop_traffic();
      for (int s = 0; s < SLICES; s++)
        traffic_on[s] = 1'b0;
      ticks(4);
    endtask

    // reads of STAT enqueues of slice 0 around a core reset: code 2, or the value from before the reset when
    // the answer left before the ring side could know of the reset
    task reset_during_read(int delay);
      int id;
      flit_t answer;
      bit lost;
      int answer_ring;
      logic [31:0] earlier;
      earlier = registers.read(ADDR_STAT + STAT_ENQUEUE);
      id = ring_send(1'b0, ADDR_STAT + STAT_ENQUEUE, '0);
      ticks(delay);
      set_core_reset(1'b0);
      while (cycle < core_reset_cycle + reset_core_cycles() - 1 && !ring_answer.exists(id) && !ring_lost.exists(id))
        tick();
      ring_wait(id, answer, lost, answer_ring);
      while (core_acts_ring_cycle < 0 && cycle < core_reset_cycle + reset_core_cycles() - 1)
        tick();
      // The reset acts at the clk_core edge that ends cycle core_reset_cycle + 1, which lies in ring cycle
      // core_acts_ring_cycle. A success may leave in that ring cycle and the two after it, and no later.
      if (core_acts_ring_cycle < 0)
        fail($sformatf("bench: the ring side never saw the core reset asserted in cycle %0d", core_reset_cycle));
      else if (lost)
        fail($sformatf("read with the core reset %0d cycles after it was lost", delay));
      else if (!answer.error && (answer.data !== earlier || answer_ring > core_acts_ring_cycle + 2))
        fail($sformatf("read with the core reset %0d cycles after it answered %s in ring cycle %0d, reset acting in %0d",
                       delay, describe_flit(answer), answer_ring, core_acts_ring_cycle));
      else if (answer.error && answer.data != CODE_RESET)
        fail($sformatf("read with the core reset %0d cycles after it answered %s", delay, describe_flit(answer)));
      while (cycle < core_reset_cycle + reset_core_cycles() - 1)
        tick();
      set_core_reset(1'b1);
    endtask

    // a write to INJECT in ring cycle r, then `passing` flits of other endpoints, and the core reset low for 81 ns
    // from `fall_ns` after the edge that ends r: code 2, in r + passing + 3 when flits pass, and INJECT cleared
    task reset_behind_write(real fall_ns, int passing, int acts_offset = -1);
      int id;
      int sent;
      realtime ring_edge;
      flit_t answer;
      bit lost;
      int answer_ring;
      string where;
      where = $sformatf("the core reset %.1f ns after a write to INJECT", fall_ns);

      // armed, slice 1, node word, first index 3
      id = ring_send(1'b1, ADDR_INJECT, 32'h9100_0043);
      ring_send_foreign(passing);
      while (pending_index(id) < 0 && !ring_lost.exists(id))
        tick();
      if (pending_index(id) < 0 || ring_pending[pending_index(id)].ring_sent != ring_cycle) begin
        fail($sformatf("bench: the write for %s was not on ring_in as planned", where));
        return;
      end
      sent = ring_cycle;
      @(posedge bus.clk_ring);
      ring_edge = $realtime;
      set_core_reset_at(1'b0, ring_edge + fall_ns);
      set_core_reset_at(1'b1, ring_edge + fall_ns + 81.0);
      ring_wait(id, answer, lost, answer_ring);
      note($sformatf("%s in ring cycle r: acted in r + %0d, answered %s in r + %0d", where,
                     core_acts_ring_cycle - sent, lost ? "nothing" : describe_flit(answer), answer_ring - sent));

      if (acts_offset >= 0 && core_acts_ring_cycle != sent + acts_offset)
        fail($sformatf("bench: %s acted in ring cycle r + %0d, planned r + %0d", where, core_acts_ring_cycle - sent,
                       acts_offset));
      if (lost || !answer.error || answer.data != CODE_RESET)
        fail($sformatf("%s was answered %s in ring cycle r + %0d, expected code 2", where,
                       lost ? "nothing" : describe_flit(answer), answer_ring - sent));
      else if (passing > 0 && answer_ring != sent + passing + 3)
        fail($sformatf("%s was answered in ring cycle r + %0d, not in the first free slot r + %0d", where,
                       answer_ring - sent, passing + 3));
      wait_core_running();
      clear_all_suspect();
      reg_check(ADDR_INJECT, 32'h0, {"after ", where});
    endtask

    // records of the highest queues, whose numbers use the top bit of QW, from both trigger sources

    task test_wide_queues();
      int queues[$];
      int slices[$];
      int first_walk;
      int high_walks;
      int kinds[4];
      int low;
      low = 1 << (QW - 1);
      first_walk = walk_log.size();

      // Three rounds of the queue's flows, so each walk sends overflow, flow and end records. A ring trigger's
      // walk enters the scheduler model only with the write's answer, and this many nodes make it outlast that.
      for (int s = 0; s < SLICES; s++) begin
        slices.push_back(s);
        queues.push_back(QUEUES - 1 - s);
      end
      slices.push_back(3);
      queues.push_back(low + (QUEUES - low) / 4);
      slices.push_back(0);
      queues.push_back(low + (QUEUES - low) / 2);
      foreach (queues[i])
        add_fill(slices[i], queues[i], 3 * FLOWS_PER_QUEUE, 0);
      run_fill();

      for (int s = 0; s < SLICES; s++)
        push_trigger(slices[s], queues[s]);
      wait_idle();
      for (int i = SLICES; i < queues.size(); i++) begin
        reg_write(ADDR_TRIGGER, 32'({2'(slices[i]), QW'(queues[i])}));
        wait_idle();
        reg_check(ADDR_TRIGGER, registers.read(ADDR_TRIGGER), "after a ring trigger of a high queue");
      end

      high_walks = 0;
      foreach (kinds[k])
        kinds[k] = 0;
      for (int i = first_walk; i < walk_log.size(); i++) begin
        walk_log_entry walk;
        int wrong;
        int first_wrong;
        walk = walk_log[i];
        if (walk.queue >= low)
          high_walks++;
        wrong = 0;
        first_wrong = -1;
        foreach (walk.records[k]) begin
          kinds[walk.records[k][63:62]]++;
          if (walk.records[k][61:54] !== 8'(walk.queue)) begin
            wrong++;
            if (first_wrong < 0)
              first_wrong = k;
          end
        end
        if (wrong > 0)
          fail($sformatf("slice %0d walk of queue %0d: %0d of %0d records carry local queue %0d, the first %s", walk.slice,
                         walk.queue, wrong, walk.records.size(), walk.records[first_wrong][61:54],
                         describe_record(walk.records[first_wrong])));
      end
      if (high_walks != queues.size() || kinds[KIND_FLOW] == 0 || kinds[KIND_OVERFLOW] == 0
          || kinds[KIND_END] != queues.size())
        fail($sformatf("bench: %0d walks of queues %0d and above sent %0d flow, %0d overflow and %0d end records",
                       high_walks, low, kinds[KIND_FLOW], kinds[KIND_OVERFLOW], kinds[KIND_END]));
      note($sformatf("wide queues: %0d queues a slice, %0d walks of queues %0d and above checked", QUEUES, high_walks,
                     low));
      check_registers("after walks of the highest queues");
    endtask

    task test_resets();
      walk_log_entry walk;
      int release_edges;
      int id;
      flit_t answer;
      bit lost;
      int answer_ring;
      int first_cycle;

      // core reset alone in mid-traffic, with walks running and a trigger held on the port as it asserts
      start_traffic(24);
      ticks(600);
      for (int s = 0; s < SLICES; s++)
        push_trigger(s, s + 1);
      ticks(120);
      for (int i = 0; i < 6; i++)
        push_trigger(i % SLICES, 5);
      ring_random_traffic = 1'b1;
      ring_random_percent = 20;
      set_core_reset(1'b0);
      ticks(20);
      if (trigger_fifo.size() == 0)
        fail("triggers were taken during core reset");
      while (cycle < core_reset_cycle + reset_core_cycles() - 1)
        tick();
      set_core_reset(1'b1);
      // an enqueue in the first cycle of the slices, and the held triggers in the first cycle of the top
      first_cycle = core_release_request_cycle + 3;
      ring_release_send = 1'b0;
      ring_release_id = -1;
      core_release_request_cycle = 0;
      core_reset_ring_cycle = 0;
      // slices 1 and 3 get an enqueue a cycle early instead, which the slice must ignore
      for (int s = 0; s < SLICES; s++) begin
        walking_queue[s] = -1;
        traffic_on[s] = 1'b0;
        enq_plan[s].delete();
        deq_plan[s].delete();
        if (s % 2 == 0) begin
          void'(tm_enqueue(s, first_cycle, 9, flow_hash(s, 9, 0), random_length()));
        end else begin
          plan_enqueue(s, first_cycle - 1, 10, free_list[s][0], flow_hash(s, 10, 0), random_length());
          void'(tm_enqueue(s, first_cycle + 1, 9, flow_hash(s, 9, 0), random_length()));
        end
      end
      while (cycle < first_cycle)
        tick();
      release_edges = bus.core_edges_high;
      ticks(8);
      if (slice_zero_cycle != first_cycle)
        fail($sformatf("bench: slices left reset in cycle %0d, expected %0d", slice_zero_cycle, first_cycle));
      for (int s = 0; s < 2; s++) begin
        logic [31:0] value;
        logic [31:0] expected;
        expected = registers.read(ADDR_STAT + 8'(16 * s) + STAT_ENQUEUE);
        reg_read(ADDR_STAT + 8'(16 * s) + STAT_ENQUEUE, value);
        if (s == 0 && value == expected - 1)
          release_edges++;
        else if (s == 1 && value == expected + 1)
          release_edges--;
        else if (value != expected)
          fail($sformatf("STAT enqueues of slice %0d reads %0d after the core reset, expected %0d", s, value, expected));
      end
      latency_figure("core_release_event", release_edges, LATENCY_CORE_RELEASE_EVENT);
      if (release_trigger_edges.size() == 0)
        fail("trig_ready never rose after the core reset");
      else
        latency_figure("core_release_trigger", release_trigger_edges[0], LATENCY_CORE_RELEASE_TRIGGER);
      wait_idle();
      // every queue is suspect now; queue 9 resyncs on its first node
      for (int s = 0; s < SLICES; s++) begin
        walk_now(s, 9, walk);
        walk_now(s, 2, walk);
      end
      for (int s = 0; s < SLICES; s++) begin
        while (tm_list[s][9].size() > 0) begin
          void'(tm_dequeue(s, cycle + 1, 9));
          ticks(2);
        end
        void'(tm_enqueue(s, cycle + 1, 9, flow_hash(s, 9, 1), random_length()));
        ticks(4);
        walk_now(s, 9, walk);
      end
      check_registers("after a core reset in traffic");
      stop_traffic();
      clear_all_suspect();
      ring_random_traffic = 1'b0;

      // a trigger presented in each cycle around the reset assertion
      for (int offset = 0; offset < 5; offset++) begin
        add_fill(1, 3, 6, 0);
        run_fill();
        push_trigger(1, 3, cycle + 2 + offset);
        set_core_reset(1'b0);
        while (cycle < core_reset_cycle + reset_core_cycles() - 1)
          tick();
        trigger_fifo.delete();
        set_core_reset(1'b1);
        wait_core_running();
        clear_all_suspect();
      end

      // ring reset alone: the core keeps walking, and an access in the first ring cycle after it is answered
      start_traffic(16);
      ticks(400);
      ring_random_traffic = 1'b1;
      ring_random_percent = 40;
      for (int delay = 0; delay < 8; delay += 2) begin
        for (int s = 0; s < SLICES; s++)
          push_trigger(s, (s + delay) % 8);
        id = ring_send(1'b0, ADDR_STAT + 8'(16 * (delay % 4)) + STAT_WALK, '0);
        ticks(9 * delay);
        ring_release_id = ring_next_id++;
        ring_release_early_id = ring_next_id++;
        ring_release_send = 1'b1;
        pulse_resets(1'b0, 1'b1);
        while (ring_release_send)
          tick();
        ring_wait(id, answer, lost, answer_ring);
        ring_wait(ring_release_id, answer, lost, answer_ring);
        if (lost || answer.error || answer.data !== ID_VALUE) begin
          fail($sformatf("access in the first ring cycle after the ring reset answered %s",
                         lost ? "nothing" : describe_flit(answer)));
          ring_release_edges++;
        end
        if (delay == 0)
          latency_figure("ring_release_flit", ring_release_edges, LATENCY_RING_RELEASE_FLIT);
        ring_release_early_id = -1;
        wait_idle();
      end
      ring_random_traffic = 1'b0;
      stop_traffic();
      wait_idle();
      check_registers("after ring resets");

      // both resets together from the state that traffic left
      for (int round = 0; round < 2; round++) begin
        start_traffic(20);
        ticks(300);
        for (int s = 0; s < SLICES; s++)
          push_trigger(s, s);
        ticks(50 + 37 * round);
        ring_release_id = ring_next_id++;
        ring_release_send = 1'b1;
        id = ring_send(1'b0, ADDR_CONFIG, '0);
        pulse_resets(1'b1, 1'b1);
        first_cycle = core_release_request_cycle + 3;
        stop_traffic();
        for (int s = 0; s < SLICES; s++) begin
          enq_plan[s].delete();
          deq_plan[s].delete();
        end
        push_trigger(2, 0);
        while (ring_release_send)
          tick();
        ring_wait(id, answer, lost, answer_ring);
        ring_wait(ring_release_id, answer, lost, answer_ring);
        if (lost || !(answer.error && answer.data == CODE_RESET || !answer.error && answer.data == ID_VALUE))
          fail($sformatf("access in the first ring cycle after both resets answered %s",
                         lost ? "nothing" : describe_flit(answer)));
        wait_core_running();
        wait_idle();
        clear_all_suspect();
        check_registers("after both resets");
      end

      // the core reset in each cycle of a ring read crossing to the core and back
      for (int delay = 0; delay < 110; delay += 3) begin
        void'(tm_enqueue(0, cycle + 1, 1, flow_hash(0, 1, 0), random_length()));
        ticks(4);
        reset_during_read(delay);
        wait_core_running();
        reset_pointers(0);
      end
      clear_all_suspect();

      // the core reset around a held write
      for (int fall = 20; fall <= 28; fall += 2)
        reset_behind_write(fall, 0);
      reset_behind_write(28.5, 0, 4);
      reset_behind_write(29.0, 40, 4);
      check_registers("after resets during reads");

      // every reset of this run was at least as long as the minimum, and the checks above passed after it
      core_reset_lengths.sort();
      ring_reset_lengths.sort();
      if (core_reset_lengths.size() == 0 || ring_reset_lengths.size() == 0) begin
        fail("bench: no reset length was recorded");
      end else begin
        $display("FIGURE latency_core_reset_length %0d", core_reset_lengths[0]);
        $display("FIGURE latency_ring_reset_length %0d", ring_reset_lengths[0]);
        if (core_reset_lengths[0] < LATENCY_CORE_RESET_LENGTH || ring_reset_lengths[0] < LATENCY_RING_RESET_LENGTH)
          fail($sformatf("bench: a reset was shorter than the minimum (%0d clk_core, %0d clk_ring cycles)",
                         core_reset_lengths[0], ring_reset_lengths[0]));
      end
    endtask

    task run();
      bus.rst_core_n = 1'b0;
      bus.rst_ring_n = 1'b0;
      bus.core_sync1 = 1'b1;
      bus.core_sync2 = 1'b1;
      bus.core_sync3 = 1'b1;
      bus.ring_sync1 = 1'b1;
      bus.ring_sync2 = 1'b1;
      bus.core_sync2_ring = 1'b1;
      core_judged = 1'b0;
      ring_judged = 1'b0;
      top_running = 1'b0;
      slice_running = 1'b0;
      ring_running = 1'b0;
      top_running_before = 1'b1;
      slice_running_before = 1'b1;
      ring_last_running = 1'b0;
      bus.enq_valid = '0;
      bus.enq_queue = '0;
      bus.enq_pointer = '0;
      bus.enq_hash = '0;
      bus.enq_length = '0;
      bus.deq_valid = '0;
      bus.deq_queue = '0;
      bus.deq_pointer = '0;
      bus.deq_new_head = '0;
      bus.trig_valid = 1'b0;
      bus.trig_queue = '0;
      bus.m_axis_tready = 1'b0;
      bus.ring_in_valid = 1'b0;
      bus.ring_in_data = '0;
      bus.scan_en = 1'b0;
      bus.test_mode = 1'b0;
      bus.core_edges_low = 0;
      bus.core_edges_high = 0;
      bus.ring_edges_low = 0;
      bus.ring_edges_high = 0;
      cycles_on = 1'b0;
      cycle = 0;
      ring_cycle = 0;
      failures = 0;
      walks_checked = 0;
      records_seen = 0;
      first_record_cycle = -1;
      core_reset_cycle = 0;
      core_release_cycle = 0;
      slice_zero_cycle = 0;
      ready_mode = 0;
      ready_percent = 50;
      stream_full_rate = 1'b0;
      stream_full_rate_from = 0;
      stream_transfers = 0;
      stream_last_valid = 1'b0;
      stream_last_ready = 1'b0;
      stream_last_data = '0;
      stream_last_tlast = 1'b0;
      stream_last_tid = '0;
      trigger_taken_cycle = -1;
      trigger_blocked_slice = -1;
      ring_trigger_moving_until = -1;
      ring_trigger_blocked = 1'b0;
      ring_trigger_min_hops = 0;
      ring_next_id = 0;
      ring_slots.delete();
      ring_slot_ignored.delete();
      ring_latency = 0;
      ring_forwarded = 0;
      ring_busy_answers = 0;
      ring_random_traffic = 1'b0;
      ring_random_percent = 0;
      ring_reset_request = 1'b0;
      ring_reset_requested = 1'b0;
      ring_release_send = 1'b0;
      ring_release_id = -1;
      ring_release_early_id = -1;
      ring_release_edges = -1;
      release_watch = 1'b0;
      core_release_request_cycle = 0;
      core_reset_ring_cycle = 0;
      core_acts_ring_cycle = 0;
      for (int s = 0; s < SLICES; s++) begin
        walking_queue[s] = -1;
        traffic_on[s] = 1'b0;
        traffic_fill[s] = 1'b0;
        traffic_enq_phase[s] = 0;
        traffic_deq_phase[s] = 1;
        marker_queue[s] = 0;
        marker_until[s] = -1;
        enq_last_valid[s] = 1'b0;
        deq_last_valid[s] = 1'b0;
        reset_pointers(s);
      end

      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 1.111;
      void'($urandom(seed));

      scheduler = new();
      registers = new(scheduler);

      cycles_on = 1'b1;
      fork
        core_process();
        ring_process();
      join_none

      begin
        string problem;
        problem = secded_self_check();
        if (problem != "")
          fail({"model: ", problem});
      end

      // power-up reset of minimum length on both domains
      while ($realtime < RESET_RING_CYCLES * RING_PERIOD_NS + 1.0)
        tick();
      set_ring_reset(1'b1);
      while (ring_running !== 1'b1)
        tick();
      ring_send_foreign(2);
      while (ring_latency == 0 && ring_cycle < 40)
        tick();
      if (ring_latency == 0)
        fail("no flit of another endpoint was forwarded");
      else
        note($sformatf("ring forwarding latency %0d", ring_latency));
      set_core_reset(1'b1);
      wait_core_running();
      bus.m_axis_tready = 1'b1;

      // the power-up reset leaves every queue suspect, as does any core reset
      reg_write(ADDR_CONTROL, 32'hf);

      case (test_name)
        "workload": test_workload();
        "overload": test_overload();
        "races": test_races();
        "backpressure": test_backpressure();
        "secded": test_secded();
        "protocol": test_protocol();
        "triggers": test_triggers();
        "ring": test_ring();
        "resets": test_resets();
        "wide_queues": test_wide_queues();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      wait_idle();
      if (scheduler.error != "")
        fail({"bench: ", scheduler.error});
      for (int s = 0; s < SLICES; s++)
        if (collected[s].size() > 0)
          fail($sformatf("slice %0d left %0d records without an end record", s, collected[s].size()));
      note($sformatf("%0d walks checked, %0d records, %0d ring flits forwarded", walks_checked, records_seen,
                     ring_forwarded));
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s: %0d failures", test_name, failures);
      $finish;
    endtask

  endclass

  snap_bench bench;

  initial begin
    bench = new(bus);
    bench.run();
  end

  initial begin
    #(200_000);
    $display("BENCH FAIL watchdog: run did not finish");
    $finish;
  end

endmodule
