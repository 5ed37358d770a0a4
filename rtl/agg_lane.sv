`ifdef PENGHU_AGG_1G2

module agg_lane (
  input  logic        half_clk,
  input  logic        product_clk,
  input  logic        accumulate_clk,
  input  logic [7:0]  element,
  input  logic [7:0]  weight,
  input  logic        first,
  output logic [23:0] sum
);

  // radix-4 booth digits of the weight
  // digit j is -2 w[2j+1] + w[2j] + w[2j-1], with w[-1] = 0; a negative digit
  // picks the inverted multiple, and its neg bit adds the missing one
  logic [8:0] pick [4];
  logic [3:0] neg;

  for (genvar j = 0; j < 4; j++) begin : g_digit
    logic high;
    logic middle;
    logic low;
    logic one;
    logic two;

    assign high = weight[2*j+1];
    assign middle = weight[2*j];
    if (j == 0) begin : g_first_digit
      assign low = 1'b0;
    end else begin : g_next_digit
      assign low = weight[2*j-1];
    end

    assign one = middle ^ low;
    assign two = (high && !middle && !low) || (!high && middle && low);
    assign neg[j] = high && !(middle && low);
    assign pick[j] = (({9{one}} & {element[7], element}) | ({9{two}} & {element, 1'b0})) ^ {9{neg[j]}};
  end

  // I4a: each half is the element times a value of -8 to 8, in 12 bits
  logic [11:0] half_low;
  logic [11:0] half_high;

  always_ff @(posedge half_clk) begin
    half_low  <= {{3{pick[0][8]}}, pick[0]} + {pick[1][8], pick[1], 2'd0}
               + {11'd0, neg[0]} + {9'd0, neg[1], 2'd0};
    half_high <= {{3{pick[2][8]}}, pick[2]} + {pick[3][8], pick[3], 2'd0}
               + {11'd0, neg[2]} + {9'd0, neg[3], 2'd0};
  end

  // I4b: product = high * 16 + low
  logic [15:0] product;

  always_ff @(posedge product_clk) begin
    product <= {half_high, 4'd0} + {{4{half_low[11]}}, half_low};
  end

  // I5
  logic [23:0] extended;
  logic [23:0] total;

  assign extended = {{8{product[15]}}, product};
  assign total    = sum + extended;

  always_ff @(posedge accumulate_clk) begin
    sum <= first ? extended : total;
  end

endmodule

`else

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

`endif
