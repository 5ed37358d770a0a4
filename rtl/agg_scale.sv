module agg_scale #(
  parameter int LANES = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 row_valid,
  input  logic [LANES*24-1:0]  row_data,
  input  logic                 row_zero,
  input  logic [3:0]           row_shift,

  output logic                 beat_valid,
  output logic [LANES*8-1:0]   beat_data
);

`ifdef PENGHU_AGG_1G2
  localparam int GROUP_LANES = 4;
  localparam int GROUPS = (LANES + GROUP_LANES - 1) / GROUP_LANES;

  logic [15:0]           shift_select;
  logic [14:0]           shift_limit;
`else
  logic [23:0]           dropped_mask;
  logic [23:0]           half_mask;
  logic [23:0]           sticky_mask;
`endif
  logic [LANES*8-1:0]    shifted_low;
  logic [LANES-1:0]      round_up;
  logic [LANES-1:0]      above_max;
  logic [LANES-1:0]      below_min;

  logic                  stage_clk;
  logic                  stage_zero;
  logic [LANES*8-1:0]    stage_low;
  logic [LANES-1:0]      stage_round;
  logic [LANES-1:0]      stage_above;
  logic [LANES-1:0]      stage_below;

`ifdef PENGHU_AGG_1G2
  // shift decode
  // row_shift leads row_valid by one cycle, so the decoded shift is
  // registered once per group of four lanes and stage 1 starts from flops
  // next to its lanes. shift_limit[j] is set when row_shift <= j.
  for (genvar s = 0; s < 16; s++) begin : g_select
    assign shift_select[s] = row_shift == 4'(s);
  end

  for (genvar j = 0; j < 15; j++) begin : g_limit
    assign shift_limit[j] = row_shift <= 4'(j);
  end

  // stage 1: shift and round decision
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST_LANE = g * GROUP_LANES;
    localparam int COUNT = (LANES - FIRST_LANE < GROUP_LANES) ? LANES - FIRST_LANE : GROUP_LANES;

    logic [15:0] select;
    logic [14:0] limit;

    // keep stops synthesis from merging the copies
    (* keep *)
    always_ff @(posedge clk) begin
      select <= shift_select;
      limit <= shift_limit;
    end

    for (genvar k = 0; k < COUNT; k++) begin : g_lane
      localparam int LANE = FIRST_LANE + k;

      logic [23:0] value;
      logic [7:0]  low;
      logic        half;
      logic        sticky;
      logic        outside;

      assign value = row_data[24*LANE +: 24];

      for (genvar b = 0; b < 8; b++) begin : g_bit
        assign low[b] = |(value[b +: 16] & select);
      end

      assign half    = |(value[14:0] & select[15:1]);
      assign sticky  = |(value[13:0] & ~limit[14:1]);
      assign outside = |((value[22:7] ^ {16{value[23]}}) & {1'b1, limit});

      assign shifted_low[8*LANE +: 8] = low;
      assign round_up[LANE]  = half && (sticky || low[0]);
      assign above_max[LANE] = outside && !value[23];
      assign below_min[LANE] = outside && value[23];
    end
  end
`else
  // stage 1: shift and round decision
  assign dropped_mask = ~(24'hff_ffff << row_shift);
  assign half_mask    = dropped_mask & ~(dropped_mask >> 1);
  assign sticky_mask  = dropped_mask >> 1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage_1
    logic signed [23:0] value;
    logic signed [23:0] shifted;
    logic               half;
    logic               sticky;

    assign value   = row_data[24*lane +: 24];
    assign shifted = value >>> row_shift;
    assign half    = |(value & half_mask);
    assign sticky  = |(value & sticky_mask);

    assign shifted_low[8*lane +: 8] = shifted[7:0];
    assign round_up[lane]  = half && (sticky || shifted[0]);
    assign above_max[lane] = !shifted[23] && shifted[22:7] != 16'h0000;
    assign below_min[lane] = shifted[23] && shifted[22:7] != 16'hffff;
  end
`endif

  agg_clock_gate u_cg_scale (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_zero  <= row_zero;
    stage_low   <= shifted_low;
    stage_round <= round_up;
    stage_above <= above_max;
    stage_below <= below_min;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= row_valid;
  end

  // stage 2: increment and saturate
  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage_2
    logic [7:0] low;
    logic       round;
    logic       above;
    logic       below;
    logic [7:0] result;

    assign low   = stage_low[8*lane +: 8];
    assign round = stage_round[lane];
    assign above = stage_above[lane];
    assign below = stage_below[lane];

    always_comb begin
      if (stage_zero)
        result = 8'h00;
      else if (below)
        result = 8'h80;
      else if (above || (round && low == 8'h7f))
        result = 8'h7f;
      else
        result = low + {7'd0, round};
    end

    assign beat_data[8*lane +: 8] = result;
  end

endmodule
