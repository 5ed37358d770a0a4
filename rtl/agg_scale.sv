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

  logic [23:0]           dropped_mask;
  logic [23:0]           half_mask;
  logic [23:0]           sticky_mask;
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
