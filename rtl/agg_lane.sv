module agg_lane (
  input  logic        product_clk,
  input  logic        accumulate_clk,
  input  logic [7:0]  element,
  input  logic [7:0]  weight,
  input  logic        first,
  output logic [23:0] sum
);

  logic signed [15:0] product;
  logic [23:0]        base;

  always_ff @(posedge product_clk) begin
    product <= signed'(element) * signed'(weight);
  end

  assign base = first ? 24'd0 : sum;

  always_ff @(posedge accumulate_clk) begin
    sum <= base + {{8{product[15]}}, product};
  end

endmodule
