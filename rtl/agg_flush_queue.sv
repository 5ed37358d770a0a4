module agg_flush_queue #(
  parameter int LANES  = 32,
  parameter int SLICES = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [LANES*24-1:0]   push_sum,
  input  logic [7:0]            push_row,
  input  logic                  push_parity,
  input  logic                  push_last,

  input  logic                  pop,
  output logic                  head_valid,
  output logic                  head_index,
  output logic [7:0]            head_row,
  output logic                  head_parity,
  output logic                  head_last,

  input  logic [SLICES-1:0]     sum_index,
  output logic [LANES*24-1:0]   sum
);

  localparam int SLICE_BITS = LANES * 24 / SLICES;

  logic [1:0]                entry_valid;
  logic                      write_index;
  logic [1:0]                entry_write;
  logic [1:0]                entry_clk;
  logic [LANES*24-1:0]       entry_0_sum;
  logic [7:0]                entry_0_row;
  logic                      entry_0_parity;
  logic                      entry_0_last;
  logic [LANES*24-1:0]       entry_1_sum;
  logic [7:0]                entry_1_row;
  logic                      entry_1_parity;
  logic                      entry_1_last;

  // pointers and valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_index <= 1'b0;
      head_index  <= 1'b0;
    end else begin
      if (push) begin
        entry_valid[write_index] <= 1'b1;
        write_index <= !write_index;
      end
      if (pop) begin
        entry_valid[head_index] <= 1'b0;
        head_index <= !head_index;
      end
    end
  end

  // entries
  assign entry_write[0] = push && !write_index;
  assign entry_write[1] = push && write_index;

  agg_clock_gate u_cg_flush_0 (
    .clk         (clk),
    .enable      (entry_write[0]),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[0])
  );

  agg_clock_gate u_cg_flush_1 (
    .clk         (clk),
    .enable      (entry_write[1]),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[1])
  );

  always_ff @(posedge entry_clk[0]) begin
    entry_0_sum    <= push_sum;
    entry_0_row    <= push_row;
    entry_0_parity <= push_parity;
    entry_0_last   <= push_last;
  end

  always_ff @(posedge entry_clk[1]) begin
    entry_1_sum    <= push_sum;
    entry_1_row    <= push_row;
    entry_1_parity <= push_parity;
    entry_1_last   <= push_last;
  end

  // head
  assign head_valid  = entry_valid[head_index];
  assign head_row    = head_index ? entry_1_row : entry_0_row;
  assign head_parity = head_index ? entry_1_parity : entry_0_parity;
  assign head_last   = head_index ? entry_1_last : entry_0_last;

  // a popped entry is not rewritten for eight cycles or more, until its
  // returned credit has passed the issue and lane stages, so the sum read two
  // cycles after the pop is still in place
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++)
      sum[SLICE_BITS*slice +: SLICE_BITS] = sum_index[slice] ? entry_1_sum[SLICE_BITS*slice +: SLICE_BITS]
                                                             : entry_0_sum[SLICE_BITS*slice +: SLICE_BITS];
  end

  // credit checks: no push into a full queue or into the entry popped in the
  // previous cycle, whose sum is still to be read
  logic check_pop;
  logic check_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_pop <= 1'b0;
    else
      check_pop <= pop;
    check_index <= head_index;
  end

  always @(posedge clk) begin
    if (rst_n && push)
      assert (!entry_valid[write_index]);
    if (rst_n && push && check_pop)
      assert (write_index != check_index);
  end

endmodule
