package snap_model_pkg;

  import snap_pkg::*;

  localparam int POINTERS = 1024;
  localparam int BUCKETS = 256;
  localparam int PENDING_DEPTH = 4;
  localparam int COUNTERS = 10;
  localparam int FAR = 32'h3fff_ffff;

  // Arrays of queues indexed by a queue number span every QW-bit number, not
  // QUEUES: Verilator applies push_back and pop_front on an element of a
  // dimension that is not a power of two to a copy.
  localparam int QUEUE_NUMBERS = 1 << QW;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONFIG = 8'h01;
  localparam logic [7:0] ADDR_CONTROL = 8'h02;
  localparam logic [7:0] ADDR_TRIGGER = 8'h03;
  localparam logic [7:0] ADDR_INJECT = 8'h04;
  localparam logic [7:0] ADDR_ERRORS = 8'h05;
  localparam logic [7:0] ADDR_MERGED = 8'h08;
  localparam logic [7:0] ADDR_STAT = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h534e_4150;
  localparam logic [31:0] INJECT_MASK = 32'hb100_3fff;

  // ring error codes
  localparam int CODE_BUSY = 1;
  localparam int CODE_RESET = 2;
  localparam int CODE_ADDRESS = 3;
  localparam int CODE_FULL = 4;

  // statistics counters
  localparam int STAT_ENQUEUE = 0;
  localparam int STAT_DEQUEUE = 1;
  localparam int STAT_PROTOCOL = 2;
  localparam int STAT_WALK = 3;
  localparam int STAT_VISITED = 4;
  localparam int STAT_SKIPPED = 5;
  localparam int STAT_OVERFLOW = 6;
  localparam int STAT_FLOW = 7;
  localparam int STAT_CORRECTED = 8;
  localparam int STAT_UNCORRECTABLE = 9;

  // sticky error bits of one slice
  localparam int ERROR_PROTOCOL = 0;
  localparam int ERROR_CORRECTED = 1;
  localparam int ERROR_UNCORRECTABLE = 2;
  localparam int ERROR_INCOMPLETE = 3;
  localparam int ERROR_SUSPECT = 4;

  typedef struct packed {
    logic valid;
    logic [QW-1:0] queue;
    logic [PTR_W-1:0] pointer;
    logic [HASH_W-1:0] hash;
    logic [LEN_W-1:0] length;
  } enq_event_t;

  typedef struct packed {
    logic valid;
    logic [QW-1:0] queue;
    logic [PTR_W-1:0] pointer;
    logic [PTR_W-1:0] new_head;
  } deq_event_t;

  typedef struct {
    int cycle;
    logic [PTR_W-1:0] head;
    logic [PTR_W-1:0] tail;
    int count;
    bit suspect;
    bit resync;
  } row_t;

  typedef struct {
    int cycle;
    logic [PTR_W-1:0] pointer;
    logic [PTR_W-1:0] new_head;
  } dequeue_t;

  typedef struct {
    int cycle;
    logic [63:0] word;
  } write_t;

  // SEC-DED

  function automatic bit power_of_two(int value);
    return value != 0 && (value & (value - 1)) == 0;
  endfunction

  function automatic logic [63:0] secded_encode(logic [63:0] data, int data_bits, int code_bits);
    logic [63:0] word;
    logic [5:0] syndrome;
    int next_data;
    word = '0;
    syndrome = '0;
    next_data = 0;
    for (int position = 1; position < code_bits; position++) begin
      if (!power_of_two(position) && next_data < data_bits) begin
        word[position] = data[next_data];
        next_data++;
      end
    end
    for (int position = 1; position < code_bits; position++)
      if (word[position])
        syndrome ^= 6'(position);
    for (int k = 0; (1 << k) < code_bits; k++)
      word[1 << k] = syndrome[k];
    for (int position = 1; position < code_bits; position++)
      word[0] ^= word[position];
    return word;
  endfunction

  function automatic void secded_decode(input logic [63:0] word, input int data_bits, input int code_bits,
                                        output logic [63:0] data, output bit corrected, output bit uncorrectable);
    logic [5:0] syndrome;
    logic parity;
    logic [63:0] fixed;
    int next_data;
    syndrome = '0;
    parity = 1'b0;
    for (int position = 0; position < code_bits; position++) begin
      parity ^= word[position];
      if (position > 0 && word[position])
        syndrome ^= 6'(position);
    end
    fixed = word;
    corrected = 1'b0;
    uncorrectable = 1'b0;
    if (parity) begin
      if (int'(syndrome) < code_bits) begin
        fixed[syndrome] = ~fixed[syndrome];
        corrected = 1'b1;
      end else begin
        uncorrectable = 1'b1;
      end
    end else if (syndrome != 0) begin
      uncorrectable = 1'b1;
    end
    data = '0;
    next_data = 0;
    for (int position = 1; position < code_bits; position++) begin
      if (!power_of_two(position) && next_data < data_bits) begin
        data[next_data] = fixed[position];
        next_data++;
      end
    end
  endfunction

  function automatic logic [63:0] link_encode(logic [PTR_W-1:0] next);
    return secded_encode(64'(next), PTR_W, LINK_CW);
  endfunction

  function automatic logic [63:0] node_encode(logic [HASH_W-1:0] hash, logic [LEN_W-1:0] length);
    return secded_encode(64'({hash, length}), HASH_W + LEN_W, NODE_CW);
  endfunction

  // inversion mask of an injected pattern; an index beyond the codeword is ignored
  function automatic logic [63:0] inject_mask(logic [6:0] first, logic [6:0] second, int code_bits);
    logic [63:0] mask;
    mask = '0;
    if (first[6] && int'(first[5:0]) < code_bits)
      mask[first[5:0]] = 1'b1;
    if (second[6] && int'(second[5:0]) < code_bits)
      mask[second[5:0]] = 1'b1;
    return mask;
  endfunction

  function automatic string secded_self_check();
    logic [63:0] word;
    logic [63:0] data;
    logic [63:0] sample;
    bit corrected;
    bit uncorrectable;
    int sizes[2][2];
    sizes[0] = '{PTR_W, LINK_CW};
    sizes[1] = '{HASH_W + LEN_W, NODE_CW};
    for (int kind = 0; kind < 2; kind++) begin
      int data_bits;
      int code_bits;
      data_bits = sizes[kind][0];
      code_bits = sizes[kind][1];
      for (int trial = 0; trial < 4; trial++) begin
        sample = {$urandom(), $urandom()} & ((64'd1 << data_bits) - 1);
        if (trial == 0)
          sample = '0;
        word = secded_encode(sample, data_bits, code_bits);
        if (word >> code_bits != 0)
          return $sformatf("codeword of %0d bits is wider than that", code_bits);
        secded_decode(word, data_bits, code_bits, data, corrected, uncorrectable);
        if (data != sample || corrected || uncorrectable)
          return $sformatf("clean %0d-bit word %h decoded as %h", code_bits, word, data);
        for (int first = 0; first < code_bits; first++) begin
          secded_decode(word ^ (64'd1 << first), data_bits, code_bits, data, corrected, uncorrectable);
          if (data != sample || !corrected || uncorrectable)
            return $sformatf("bit %0d of the %0d-bit word was not corrected", first, code_bits);
          for (int second = first + 1; second < code_bits; second++) begin
            secded_decode(word ^ (64'd1 << first) ^ (64'd1 << second), data_bits, code_bits, data, corrected,
                          uncorrectable);
            if (!uncorrectable)
              return $sformatf("bits %0d and %0d of the %0d-bit word were not detected", first, second, code_bits);
          end
        end
      end
    end
    // data bit 0 sits at position 3
    word = secded_encode(64'd1, PTR_W, LINK_CW);
    if (word[3] != 1'b1 || word[2] != 1'b1 || word[1] != 1'b1 || word[0] != 1'b1)
      return $sformatf("data bit 0 encoded as %h", word);
    return "";
  endfunction

  // scratch and records

  function automatic logic [7:0] bucket_of(logic [HASH_W-1:0] hash);
    return hash[7:0] ^ hash[15:8] ^ {4'b0, hash[19:16]};
  endfunction

  function automatic logic [63:0] flow_record(int queue, logic [HASH_W-1:0] hash, logic [23:0] bytes, int packets);
    return {2'd0, 8'(queue), hash, bytes, 10'(packets - 1)};
  endfunction

  function automatic logic [63:0] overflow_record(int queue, logic [HASH_W-1:0] hash, logic [LEN_W-1:0] length);
    return {2'd1, 8'(queue), hash, 24'(length), 10'd0};
  endfunction

  function automatic logic [63:0] end_record(int queue, int visited, int skipped, int overflows, logic [3:0] flags);
    return {2'd2, 8'(queue), 11'(visited), 11'(skipped), 11'(overflows), 17'd0, flags};
  endfunction

  function automatic string describe_record(logic [63:0] record);
    case (record[63:62])
      2'd0: return $sformatf("flow q%0d hash %05h bytes %0d packets %0d", record[61:54], record[53:34],
                             record[33:10], int'(record[9:0]) + 1);
      2'd1: return $sformatf("overflow q%0d hash %05h length %0d", record[61:54], record[53:34], record[33:10]);
      2'd2: return $sformatf("end q%0d visited %0d skipped %0d overflows %0d flags %b", record[61:54],
                             record[53:43], record[42:32], record[31:21], record[3:0]);
      default: return $sformatf("kind 3 %h", record);
    endcase
  endfunction

  class walk_result;
    int queue;
    int capture;
    logic [63:0] records[$];
    int visited;
    int skipped;
    int overflows;
    int flows;
    int corrections;
    int visited_pointers[$];
    int skipped_pointers[$];
    bit suspect;
    bit uncorrectable;
    bit incomplete;
    // set when the walk met a case with no stated outcome
    string unspecified;

    bit valid[BUCKETS];
    logic [HASH_W-1:0] hash[BUCKETS];
    int bytes[BUCKETS];
    int packets[BUCKETS];

    function new(int queue, int capture);
      this.queue = queue;
      this.capture = capture;
      unspecified = "";
      foreach (valid[b])
        valid[b] = 1'b0;
    endfunction

    function void visit(int pointer, logic [HASH_W-1:0] node_hash, logic [LEN_W-1:0] length);
      int b;
      b = bucket_of(node_hash);
      visited++;
      visited_pointers.push_back(pointer);
      if (!valid[b]) begin
        valid[b] = 1'b1;
        hash[b] = node_hash;
        bytes[b] = length;
        packets[b] = 1;
      end else if (hash[b] == node_hash) begin
        bytes[b] = bytes[b] + length > 24'hff_ffff ? 24'hff_ffff : bytes[b] + length;
        packets[b] = packets[b] == 1024 ? 1024 : packets[b] + 1;
      end else begin
        records.push_back(overflow_record(queue, node_hash, length));
        overflows++;
      end
    endfunction

    function void finish();
      for (int b = 0; b < BUCKETS; b++) begin
        if (valid[b]) begin
          records.push_back(flow_record(queue, hash[b], 24'(bytes[b]), packets[b]));
          flows++;
          valid[b] = 1'b0;
        end
      end
      records.push_back(end_record(queue, visited, skipped, overflows, flags()));
    endfunction

    function logic [3:0] flags();
      logic [3:0] value;
      value = '0;
      value[FLAG_SUSPECT] = suspect;
      value[FLAG_UNCORRECTABLE] = uncorrectable;
      value[FLAG_INCOMPLETE] = incomplete;
      value[FLAG_CORRECTED] = corrections != 0;
      return value;
    endfunction

    function bit same(walk_result other);
      if (other.records.size() != records.size())
        return 1'b0;
      foreach (records[i])
        if (records[i] !== other.records[i])
          return 1'b0;
      return 1'b1;
    endfunction
  endclass

  // one slice: event rules, queue-state table, memories and walker

  class slice_model;
    int index;
    // first cycle after the slice left reset; cycles at an even distance from it are even
    int zero_cycle;

    row_t live[QUEUES];
    row_t rows[QUEUE_NUMBERS][$];
    dequeue_t dequeues[QUEUE_NUMBERS][$];
    write_t links[POINTERS][$];
    write_t nodes[POINTERS][$];

    // cycles with a dequeue applied (1) or with a dequeue whose effect on a capture is open (2)
    int dequeue_applied[int];
    // events of a queue whose effect on a walk is open, by {cycle, queue}
    string doubts[longint];

    bit enq_previous;
    bit deq_previous;

    bit inject_armed;
    bit inject_node;
    logic [6:0] inject_first;
    logic [6:0] inject_second;
    int inject_done_cycle;

    longint unsigned counters[COUNTERS];
    logic [4:0] errors;

    function new(int index);
      this.index = index;
      zero_cycle = 0;
      inject_armed = 1'b0;
      dequeue_uncertain = 0;
      enq_previous = 1'b0;
      deq_previous = 1'b0;
      for (int q = 0; q < QUEUES; q++) begin
        live[q] = '{cycle: 0, head: '0, tail: '0, count: 0, suspect: 1'b1, resync: 1'b0};
        rows[q].push_back(live[q]);
      end
      clear_statistics();
    endfunction

    function void clear_statistics();
      foreach (counters[k])
        counters[k] = 0;
      errors = '0;
    endfunction

    function bit even(int cycle);
      return ((cycle - zero_cycle) & 1) == 0;
    endfunction

    // core reset acting on the slice from cycle `cycle`, first cycle after release `release_cycle`
    function void reset(int cycle, int release_cycle);
      zero_cycle = release_cycle;
      for (int q = 0; q < QUEUES; q++) begin
        live[q] = '{cycle: cycle, head: '0, tail: '0, count: 0, suspect: 1'b1, resync: 1'b0};
        rows[q].push_back(live[q]);
      end
      enq_previous = 1'b0;
      deq_previous = 1'b0;
      inject_armed = 1'b0;
      dequeue_uncertain = 0;
      clear_statistics();
    endfunction

    function void clear_suspect(int cycle);
      for (int q = 0; q < QUEUES; q++) begin
        live[q] = '{cycle: cycle, head: '0, tail: '0, count: 0, suspect: 1'b0, resync: 1'b0};
        rows[q].push_back(live[q]);
      end
    endfunction

    function void arm_injection(bit node, logic [6:0] first, logic [6:0] second);
      inject_armed = 1'b1;
      inject_node = node;
      inject_first = first;
      inject_second = second;
    endfunction

    function void protocol_error();
      counters[STAT_PROTOCOL]++;
      errors[ERROR_PROTOCOL] = 1'b1;
    endfunction

    function void make_suspect(int q, int cycle);
      live[q].suspect = 1'b1;
      live[q].resync = 1'b0;
      live[q].cycle = cycle;
    endfunction

    function void write_word(bit node, int pointer, logic [63:0] word, int cycle);
      write_t entry;
      if (inject_armed && inject_node == node) begin
        word ^= inject_mask(inject_first, inject_second, node ? NODE_CW : LINK_CW);
        inject_armed = 1'b0;
        inject_done_cycle = cycle;
      end
      entry.cycle = cycle;
      entry.word = word;
      if (node)
        nodes[pointer].push_back(entry);
      else
        links[pointer].push_back(entry);
    endfunction

    function void doubt(int q, int cycle, string reason);
      doubts[{32'(cycle), 32'(q)}] = reason;
    endfunction

    // events presented in `cycle`, applied in the next one
    function void step(int cycle, enq_event_t enq, deq_event_t deq);
      int apply;
      bit enq_taken;
      bit deq_taken;
      apply = cycle + 1;

      enq_taken = enq.valid && !enq_previous && int'(enq.queue) < QUEUES;
      deq_taken = deq.valid && !deq_previous && int'(deq.queue) < QUEUES;
      if (enq.valid && !enq_taken)
        protocol_error();
      if (deq.valid && !deq_taken)
        protocol_error();
      enq_previous = enq.valid;
      deq_previous = deq.valid;

      if (enq_taken)
        apply_enqueue(apply, enq.queue, enq.pointer, enq.hash, enq.length);
      if (deq_taken)
        apply_dequeue(apply, deq.queue, deq.pointer, deq.new_head);

      // a dropped event makes its queue suspect; its order against a taken event of that queue is not stated
      if (enq.valid && !enq_taken && int'(enq.queue) < QUEUES) begin
        if (deq_taken && deq.queue == enq.queue)
          doubt(enq.queue, apply, "dropped enqueue beside a dequeue of its queue");
        make_suspect(enq.queue, apply);
        rows[enq.queue].push_back(live[enq.queue]);
      end
      if (deq.valid && !deq_taken && int'(deq.queue) < QUEUES) begin
        if (enq_taken && enq.queue == deq.queue)
          doubt(deq.queue, apply, "dropped dequeue beside an enqueue of its queue");
        doubt(deq.queue, apply, "dropped dequeue");
        if (!dequeue_applied.exists(apply))
          dequeue_applied[apply] = 2;
        make_suspect(deq.queue, apply);
        rows[deq.queue].push_back(live[deq.queue]);
      end
    endfunction

    function void apply_enqueue(int apply, int q, logic [PTR_W-1:0] pointer, logic [HASH_W-1:0] hash,
                                logic [LEN_W-1:0] length);
      counters[STAT_ENQUEUE]++;
      if (live[q].suspect && !live[q].resync) begin
        live[q].head = pointer;
        live[q].tail = pointer;
        live[q].count = 1;
        live[q].resync = 1'b1;
      end else if (live[q].count == 0) begin
        live[q].head = pointer;
        live[q].tail = pointer;
        live[q].count = 1;
      end else begin
        write_word(1'b0, live[q].tail, link_encode(pointer), apply);
        live[q].tail = pointer;
        live[q].count++;
      end
      write_word(1'b1, pointer, node_encode(hash, length), apply);
      live[q].cycle = apply;
      rows[q].push_back(live[q]);
    endfunction

    function void apply_dequeue(int apply, int q, logic [PTR_W-1:0] pointer, logic [PTR_W-1:0] new_head);
      dequeue_t entry;
      bit applied;
      counters[STAT_DEQUEUE]++;
      applied = 1'b0;
      if (!live[q].suspect) begin
        if (live[q].count > 0 && live[q].head == pointer) begin
          live[q].head = new_head;
          live[q].count--;
          applied = 1'b1;
        end else begin
          protocol_error();
          live[q].suspect = 1'b1;
          live[q].resync = 1'b0;
        end
      end else if (live[q].resync && live[q].head == pointer) begin
        live[q].head = new_head;
        live[q].count--;
        live[q].suspect = 1'b0;
        applied = 1'b1;
      end
      if (applied) begin
        entry = '{cycle: apply, pointer: pointer, new_head: new_head};
        dequeues[q].push_back(entry);
        dequeue_applied[apply] = 1;
      end else begin
        // a wrong or ignored dequeue: whether stat_dequeue counts it and whether it delays a capture is open
        doubt(q, apply, "wrong or ignored dequeue");
        dequeue_uncertain++;
        dequeue_applied[apply] = 2;
      end
      live[q].cycle = apply;
      rows[q].push_back(live[q]);
    endfunction

    // dequeues whose effect on stat_dequeue is not stated
    int dequeue_uncertain;

    function row_t row_at(int q, int cycle);
      row_t found;
      found = rows[q][0];
      for (int i = rows[q].size() - 1; i >= 0; i--) begin
        if (rows[q][i].cycle <= cycle) begin
          found = rows[q][i];
          break;
        end
      end
      return found;
    endfunction

    // capture cycles allowed for a trigger taken by the slice in `take`
    function void capture_of(int take, output int first, output int last);
      first = take + 1;
      last = take + 1;
      if (dequeue_applied.exists(take + 1)) begin
        last = take + 2;
        if (dequeue_applied[take + 1] == 1)
          first = take + 2;
      end
    endfunction

    function bit word_at(bit node, int pointer, int read_cycle, output logic [63:0] word);
      write_t history[$];
      history = node ? nodes[pointer] : links[pointer];
      for (int i = history.size() - 1; i >= 0; i--) begin
        if (history[i].cycle < read_cycle) begin
          word = history[i].word;
          return 1'b1;
        end
      end
      word = '0;
      return 1'b0;
    endfunction

    function walk_result walk(int q, int capture);
      walk_result result;
      row_t row;
      logic [PTR_W-1:0] tail_snap;
      logic [PTR_W-1:0] next;
      logic [PTR_W-1:0] read_pointer;
      int count;
      int first_dequeue;
      int issue_from;
      bit in_flight;
      bit done;

      result = new(q, capture);
      row = row_at(q, capture);
      if (row.suspect) begin
        result.suspect = 1'b1;
        result.finish();
        return result;
      end
      if (row.count == 0) begin
        result.finish();
        return result;
      end
      tail_snap = row.tail;
      count = row.count;
      next = row.head;
      in_flight = 1'b0;
      done = 1'b0;
      issue_from = capture + 1;
      first_dequeue = 0;
      while (first_dequeue < dequeues[q].size() && dequeues[q][first_dequeue].cycle <= capture)
        first_dequeue++;

      for (int cycle = capture + 1; !done; cycle++) begin
        bit have_dequeue;
        dequeue_t dequeue;
        have_dequeue = first_dequeue < dequeues[q].size() && dequeues[q][first_dequeue].cycle == cycle;
        if (have_dequeue) begin
          dequeue = dequeues[q][first_dequeue];
          first_dequeue++;
        end
        if (doubts.exists({32'(cycle), 32'(q)}) && result.unspecified == "")
          result.unspecified = $sformatf("%s in cycle %0d", doubts[{32'(cycle), 32'(q)}], cycle);
        if (cycle - capture > 8 * POINTERS) begin
          result.unspecified = "walk did not end";
          break;
        end

        if (!even(cycle)) begin
          if (in_flight) begin
            logic [63:0] node_word;
            logic [63:0] link_word;
            logic [63:0] node_data;
            logic [63:0] link_data;
            bit node_corrected;
            bit node_bad;
            bit link_corrected;
            bit link_bad;
            in_flight = 1'b0;
            if (!word_at(1'b1, read_pointer, cycle - 1, node_word))
              result.unspecified = $sformatf("node word of %0d read before any write", read_pointer);
            secded_decode(node_word, HASH_W + LEN_W, NODE_CW, node_data, node_corrected, node_bad);
            link_corrected = 1'b0;
            link_bad = 1'b0;
            link_data = '0;
            if (read_pointer != tail_snap) begin
              if (!word_at(1'b0, read_pointer, cycle - 1, link_word))
                result.unspecified = $sformatf("link word of %0d read before any write", read_pointer);
              secded_decode(link_word, PTR_W, LINK_CW, link_data, link_corrected, link_bad);
            end
            if ((node_bad || link_bad) && (node_corrected || link_corrected) && result.unspecified == "")
              result.unspecified = "corrected and uncorrectable words in one node";
            if (node_bad || link_bad) begin
              result.uncorrectable = 1'b1;
              done = 1'b1;
            end else begin
              if (node_corrected)
                result.corrections++;
              result.visit(read_pointer, node_data[HASH_W+LEN_W-1:LEN_W], node_data[LEN_W-1:0]);
              if (read_pointer == tail_snap) begin
                done = 1'b1;
              end else if (result.visited + result.skipped >= count) begin
                result.incomplete = 1'b1;
                done = 1'b1;
              end else begin
                next = link_data[PTR_W-1:0];
                if (link_corrected) begin
                  // the hop issued with the raw pointer is cancelled and issued again
                  result.corrections++;
                  issue_from = cycle + 3;
                end else begin
                  issue_from = cycle + 1;
                end
              end
            end
          end
          if (!done && have_dequeue && dequeue.pointer == next)
            skip(result, next, dequeue.new_head, tail_snap, count, done);
        end else begin
          if (cycle >= issue_from) begin
            if (have_dequeue && dequeue.pointer == next) begin
              skip(result, next, dequeue.new_head, tail_snap, count, done);
              issue_from = cycle + 2;
            end else begin
              in_flight = 1'b1;
              read_pointer = next;
            end
          end else if (have_dequeue && dequeue.pointer == next) begin
            skip(result, next, dequeue.new_head, tail_snap, count, done);
          end
        end
      end
      result.finish();
      return result;
    endfunction

    function void skip(walk_result result, inout logic [PTR_W-1:0] next, input logic [PTR_W-1:0] new_head,
                       input logic [PTR_W-1:0] tail_snap, input int count, inout bit done);
      result.skipped++;
      result.skipped_pointers.push_back(next);
      if (next == tail_snap) begin
        done = 1'b1;
      end else if (result.visited + result.skipped >= count) begin
        result.incomplete = 1'b1;
        done = 1'b1;
      end
      next = new_head;
    endfunction

    // statistics of a walk whose end record was written
    function void account(walk_result result);
      counters[STAT_WALK]++;
      counters[STAT_VISITED] += result.visited;
      counters[STAT_SKIPPED] += result.skipped;
      counters[STAT_OVERFLOW] += result.overflows;
      counters[STAT_FLOW] += result.flows;
      counters[STAT_CORRECTED] += result.corrections;
      if (result.uncorrectable) begin
        counters[STAT_UNCORRECTABLE]++;
        errors[ERROR_UNCORRECTABLE] = 1'b1;
      end
      if (result.corrections != 0)
        errors[ERROR_CORRECTED] = 1'b1;
      if (result.incomplete)
        errors[ERROR_INCOMPLETE] = 1'b1;
      if (result.suspect)
        errors[ERROR_SUSPECT] = 1'b1;
    endfunction
  endclass

  // trigger scheduler: per-slice order, merges and the cycles in which each slice takes a trigger

  class trigger_entry;
    int slice;
    int queue;
    bit from_ring;
    int taken;       // cycle taken at the port, or in which the ring access began
    int pend_lo;     // first cycle in the pending queue
    int pend_hi;
    int take_lo;     // cycle in which the slice takes it
    int take_hi;
    int end_seen;    // cycle in which its end record left the stream
    int min_hops;    // visited nodes, for a lower bound of its walk time
    trigger_entry blocked_by;
    function new(int slice, int queue, bit from_ring, int pend_lo, int pend_hi);
      this.slice = slice;
      this.queue = queue;
      this.from_ring = from_ring;
      this.pend_lo = pend_lo;
      this.pend_hi = pend_hi;
      take_lo = pend_lo;
      take_hi = FAR;
      taken = pend_lo - 2;
      end_seen = -1;
      min_hops = 0;
      blocked_by = null;
    endfunction
  endclass

  class scheduler_model;
    // walks of each slice whose end record has not left the stream, oldest first
    trigger_entry walks[SLICES][$];
    int merged[SLICES];
    int last_end[SLICES];
    // earliest cycle in which the slice could take a trigger after its finished walks
    int last_ready_lo[SLICES];
    string error;

    function new();
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SLICES; s++) begin
        walks[s].delete();
        merged[s] = 0;
        last_end[s] = -FAR;
        last_ready_lo[s] = -FAR;
      end
      error = "";
    endfunction

    // take windows follow from the walks ahead: the slice takes a trigger once the previous end record is in
    // its export FIFO, which is no later than that record leaving the stream
    function void update(int s);
      int ready_lo;
      int seen;
      bit seen_known;
      ready_lo = last_ready_lo[s];
      seen = last_end[s];
      seen_known = 1'b1;
      foreach (walks[s][i]) begin
        trigger_entry entry;
        entry = walks[s][i];
        if (entry.blocked_by != null) begin
          entry.pend_lo = entry.blocked_by.take_lo + 1;
          entry.pend_hi = entry.blocked_by.take_hi >= FAR ? FAR : entry.blocked_by.take_hi + 3;
        end
        entry.take_lo = entry.pend_lo > ready_lo ? entry.pend_lo : ready_lo;
        if (!seen_known || entry.pend_hi >= FAR)
          entry.take_hi = FAR;
        else if (seen + 2 < entry.pend_lo)
          entry.take_hi = entry.pend_hi;
        else
          entry.take_hi = entry.pend_hi > seen + 2 ? entry.pend_hi : seen + 2;
        ready_lo = entry.take_lo + 2 * entry.min_hops + 3;
        seen = entry.end_seen;
        seen_known = entry.end_seen >= 0;
      end
    endfunction

    // a trigger for slice s moved into its pending queue in a cycle of [move_lo, move_hi]; null when merged
    function trigger_entry enter(int s, int queue, bit from_ring, int move_lo, int move_hi);
      int sure_same;
      int maybe_same;
      int maybe_all;
      trigger_entry entry;
      update(s);
      sure_same = 0;
      maybe_same = 0;
      maybe_all = 0;
      foreach (walks[s][i]) begin
        trigger_entry other;
        bit sure;
        bit maybe;
        other = walks[s][i];
        // in the pending queue from pend until the slice takes it
        sure = other.pend_hi <= move_lo && other.take_lo > move_hi;
        maybe = other.pend_lo <= move_hi + 1 && other.take_hi >= move_lo;
        if (maybe)
          maybe_all++;
        if (other.queue == queue && sure)
          sure_same++;
        if (other.queue == queue && maybe)
          maybe_same++;
      end
      if (sure_same > 0) begin
        merged[s]++;
        return null;
      end
      if (maybe_same > 0)
        error = $sformatf("merge of a trigger for slice %0d queue %0d moved in cycles %0d to %0d is open", s,
                          queue, move_lo, move_hi);
      if (maybe_all >= PENDING_DEPTH)
        error = $sformatf("pending queue of slice %0d may be full in cycles %0d to %0d", s, move_lo, move_hi);
      entry = new(s, queue, from_ring, move_lo + 1, move_hi >= FAR ? FAR : move_hi + 1);
      walks[s].push_back(entry);
      update(s);
      return entry;
    endfunction

    // a trigger that finds the pending queue of slice s full moves once its oldest entry is taken
    function trigger_entry enter_blocked(int s, int queue, bit from_ring);
      trigger_entry entry;
      update(s);
      if (walks[s].size() < PENDING_DEPTH + 1) begin
        error = $sformatf("slice %0d has no full pending queue to wait for", s);
        return null;
      end
      foreach (walks[s][i])
        if (walks[s][i].queue == queue && i > 0)
          error = $sformatf("trigger for slice %0d queue %0d could merge on entry", s, queue);
      entry = new(s, queue, from_ring, 0, FAR);
      entry.blocked_by = walks[s][walks[s].size() - PENDING_DEPTH];
      walks[s].push_back(entry);
      update(s);
      return entry;
    endfunction

    function void end_seen(int s, int cycle);
      foreach (walks[s][i]) begin
        if (walks[s][i].end_seen < 0) begin
          walks[s][i].end_seen = cycle;
          break;
        end
      end
      update(s);
      while (walks[s].size() > 0 && walks[s][0].end_seen >= 0) begin
        last_end[s] = walks[s][0].end_seen;
        if (walks[s][0].take_lo + 2 * walks[s][0].min_hops + 3 > last_ready_lo[s])
          last_ready_lo[s] = walks[s][0].take_lo + 2 * walks[s][0].min_hops + 3;
        void'(walks[s].pop_front());
      end
      update(s);
    endfunction

    function trigger_entry current(int s);
      return walks[s].size() > 0 ? walks[s][0] : null;
    endfunction

    function bit idle(int s);
      return walks[s].size() == 0;
    endfunction
  endclass

  // register ring

  typedef struct packed {
    logic response;
    logic write;
    logic error;
    logic [4:0] hops;
    logic [7:0] address;
    logic [31:0] data;
  } flit_t;

  function automatic flit_t forwarded(flit_t flit);
    flit_t out;
    out = flit;
    if (!flit.response)
      out.hops = flit.hops - 5'd1;
    return out;
  endfunction

  function automatic flit_t answer(flit_t request, bit error, logic [31:0] data);
    flit_t out;
    out.response = 1'b1;
    out.write = request.write;
    out.error = error;
    out.hops = '0;
    out.address = request.address;
    out.data = data;
    return out;
  endfunction

  function automatic string describe_flit(flit_t flit);
    return $sformatf("%s%s%s hops %0d address %02h data %08h", flit.response ? "response" : "request",
                     flit.write ? " write" : " read", flit.error ? " error" : "", flit.hops, flit.address, flit.data);
  endfunction

  class register_model;
    slice_model slices[SLICES];
    scheduler_model scheduler;
    logic [31:0] inject;
    logic [QW+1:0] trigger_last;
    bit trigger_full;

    function new(scheduler_model scheduler);
      this.scheduler = scheduler;
      for (int s = 0; s < SLICES; s++)
        slices[s] = new(s);
      reset();
    endfunction

    function void reset();
      inject = '0;
      trigger_last = '0;
      trigger_full = 1'b0;
    endfunction

    function logic [31:0] errors_value();
      logic [31:0] value;
      value = '0;
      for (int s = 0; s < SLICES; s++)
        value[8*s +: 5] = slices[s].errors;
      return value;
    endfunction

    function bit exists(logic [7:0] address);
      if (address <= ADDR_ERRORS)
        return 1'b1;
      if (address >= ADDR_MERGED && address < ADDR_MERGED + SLICES)
        return 1'b1;
      if (address >= ADDR_STAT && address < ADDR_STAT + 16 * SLICES && address[3:0] < COUNTERS)
        return 1'b1;
      return 1'b0;
    endfunction

    // register value at a quiet moment
    function logic [31:0] read(logic [7:0] address);
      logic [31:0] value;
      inject[31] = inject_armed_any();
      case (address)
        ADDR_ID: value = ID_VALUE;
        ADDR_CONFIG: value = {16'd0, 8'(SLICES), 8'(QUEUES)};
        ADDR_CONTROL: value = '0;
        ADDR_TRIGGER: value = {trigger_full, 31'(trigger_last)};
        ADDR_INJECT: value = inject & INJECT_MASK;
        ADDR_ERRORS: value = errors_value();
        default: begin
          if (address >= ADDR_MERGED && address < ADDR_MERGED + SLICES)
            value = 32'(scheduler.merged[address - ADDR_MERGED]);
          else
            value = 32'(slices[(address - ADDR_STAT) / 16].counters[address[3:0]]);
        end
      endcase
      return value;
    endfunction

    function bit inject_armed_any();
      for (int s = 0; s < SLICES; s++)
        if (slices[s].inject_armed)
          return 1'b1;
      return 1'b0;
    endfunction

    // a write whose core access falls in a quiet stretch ending in cycle `last`
    function void write(logic [7:0] address, logic [31:0] data, int last);
      case (address)
        ADDR_CONTROL: begin
          for (int s = 0; s < SLICES; s++)
            if (data[s])
              slices[s].clear_suspect(last);
        end
        ADDR_INJECT: begin
          inject = data & INJECT_MASK;
          for (int s = 0; s < SLICES; s++)
            slices[s].inject_armed = 1'b0;
          if (data[31])
            slices[data[29:28]].arm_injection(data[24], data[6:0], data[13:7]);
        end
        ADDR_ERRORS: begin
          for (int s = 0; s < SLICES; s++)
            slices[s].errors &= ~data[8*s +: 5];
        end
        default: ;
      endcase
    endfunction
  endclass

endpackage
