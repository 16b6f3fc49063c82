module snap_export_fifo
  import snap_pkg::*;
(
  input  logic        clk_core,
  input  logic        reset,
  input  logic        push,
  input  logic [63:0] push_record,
  input  logic        push_last,
  output logic        exp_valid,
  output logic [63:0] exp_data,
  output logic        exp_last,
  input  logic        exp_ready,
  output logic [3:0]  count
);

  localparam int DEPTH = 8;
  // a record's local queue is bits 61:54 (QW bits, zero-extended), so the
  // bits from 54 + QW up to 61 are zero in every record
  localparam int FREE_LOW = 54 + QW;

  logic [63:0]      entry_record [DEPTH];
  logic [DEPTH-1:0] entry_last;
  logic [2:0]       write_index;
  logic [2:0]       read_index;
  logic             pop;

  assign exp_valid = count != '0;
  // the record bits above the local queue are driven as constants, so that
  // they are not stored and read no unreset flops
  if (FREE_LOW <= 61) begin : g_free_bits
    assign exp_data = {entry_record[read_index][63:62], (62 - FREE_LOW)'(0),
                       entry_record[read_index][FREE_LOW-1:0]};
  end else begin : g_no_free_bits
    assign exp_data = entry_record[read_index];
  end
  assign exp_last = entry_last[read_index];
  assign pop = exp_valid & exp_ready;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      entry_last <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 3'd1;
        entry_last[write_index] <= push_last;
      end
      if (pop) begin
        read_index <= read_index + 3'd1;
      end
      count <= count + 4'(push) - 4'(pop);
    end
  end

  always_ff @(posedge clk_core) begin
    if (push) begin
      entry_record[write_index] <= push_record;
    end
  end

endmodule
