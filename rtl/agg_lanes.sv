`ifdef PENGHU_AGG_1G2

module agg_lanes #(
  parameter int LANES = 32,
  parameter int SLICE_LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                gather_valid,
  input  logic [255:0]        gather_row,
  input  logic [7:0]          gather_weight,
  input  logic                gather_first,
  input  logic                gather_last,
  input  logic [7:0]          gather_flush_row,
  input  logic                gather_parity,
  input  logic                gather_interval_end,

  output logic                flush_valid,
  output logic [LANES*24-1:0] flush_sum,
  output logic [7:0]          flush_row,
  output logic                flush_parity,
  output logic                flush_last
);

  localparam int SLICES = (LANES + SLICE_LANES - 1) / SLICE_LANES;
  localparam int ROW_LANES = 32;

  // flush tag, needed once at the flush
  logic       broadcast_last;
  logic [7:0] broadcast_flush_row;
  logic       broadcast_parity;
  logic       broadcast_interval_end;
  logic       half_last;
  logic [7:0] half_flush_row;
  logic       half_parity;
  logic       half_interval_end;
  logic       product_last;
  logic [7:0] product_flush_row;
  logic       product_parity;
  logic       product_interval_end;
  logic       tag_half_clk;
  logic       tag_product_valid;

  always_ff @(posedge clk) begin
    broadcast_last <= gather_last;
    broadcast_flush_row <= gather_flush_row;
    broadcast_parity <= gather_parity;
    broadcast_interval_end <= gather_interval_end;

    product_last <= half_last;
    product_flush_row <= half_flush_row;
    product_parity <= half_parity;
    product_interval_end <= half_interval_end;

    flush_row <= product_flush_row;
    flush_parity <= product_parity;
    flush_last <= product_interval_end;
  end

  // the added stage rides on slice 0's I4a clock
  always_ff @(posedge tag_half_clk) begin
    half_last <= broadcast_last;
    half_flush_row <= broadcast_flush_row;
    half_parity <= broadcast_parity;
    half_interval_end <= broadcast_interval_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= tag_product_valid && product_last;
    end
  end

  // slices
  // each slice holds its own copies of the weight, the first flag and the
  // valid bits, so that no register drives more than one slice. one level of
  // copies is enough, because the path from the gather registers is wire with
  // one load per slice.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int FIRST_LANE = SLICE_LANES * s;
    localparam int THESE_LANES = (LANES - FIRST_LANE < SLICE_LANES) ? LANES - FIRST_LANE : SLICE_LANES;

    // the slice's copies, kept apart through synthesis
    logic       broadcast_valid;
    logic [7:0] broadcast_weight;
    logic       broadcast_first;
    logic       half_valid;
    logic       half_first;
    logic       product_valid;
    logic       product_first;

    logic element_clk;
    logic half_clk;
    logic product_clk;
    logic accumulate_clk;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        broadcast_valid <= 1'b0;
        half_valid <= 1'b0;
        product_valid <= 1'b0;
      end else begin
        broadcast_valid <= gather_valid;
        half_valid <= broadcast_valid;
        product_valid <= half_valid;
      end
    end

    (* keep *)
    always_ff @(posedge element_clk) begin
      broadcast_weight <= gather_weight;
      broadcast_first <= gather_first;
    end

    (* keep *)
    always_ff @(posedge half_clk) begin
      half_first <= broadcast_first;
    end

    // the accumulate select of the slice's lanes
    (* keep *)
    always_ff @(posedge product_clk) begin
      product_first <= half_first;
    end

    if (s == 0) begin : g_tag
      assign tag_half_clk = half_clk;
      assign tag_product_valid = product_valid;
    end

    agg_clock_gate u_cg_element (
      .clk         (clk),
      .enable      (gather_valid),
      .test_enable (scan_en),
      .gated_clk   (element_clk)
    );

    agg_clock_gate u_cg_half (
      .clk         (clk),
      .enable      (broadcast_valid),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    agg_clock_gate u_cg_product (
      .clk         (clk),
      .enable      (half_valid),
      .test_enable (scan_en),
      .gated_clk   (product_clk)
    );

    agg_clock_gate u_cg_accumulate (
      .clk         (clk),
      .enable      (product_valid),
      .test_enable (scan_en),
      .gated_clk   (accumulate_clk)
    );

    for (genvar k = 0; k < THESE_LANES; k++) begin : g_lane
      localparam int LANE = FIRST_LANE + k;

      logic [7:0] element;

      // lanes past the 32 elements of a window row see zero
      if (LANE < ROW_LANES) begin : g_element
        always_ff @(posedge element_clk) begin
          element <= gather_row[8*LANE +: 8];
        end
      end else begin : g_no_element
        assign element = 8'd0;
      end

      agg_lane u_lane (
        .half_clk       (half_clk),
        .product_clk    (product_clk),
        .accumulate_clk (accumulate_clk),
        .element        (element),
        .weight         (broadcast_weight),
        .first          (product_first),
        .sum            (flush_sum[24*LANE +: 24])
      );
    end
  end

endmodule

`else

module agg_lanes #(
  parameter int LANES = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                gather_valid,
  input  logic [255:0]        gather_row,
  input  logic [7:0]          gather_weight,
  input  logic                gather_first,
  input  logic                gather_last,
  input  logic [7:0]          gather_flush_row,
  input  logic                gather_parity,
  input  logic                gather_interval_end,

  output logic                flush_valid,
  output logic [LANES*24-1:0] flush_sum,
  output logic [7:0]          flush_row,
  output logic                flush_parity,
  output logic                flush_last
);

  localparam int GROUPS = (LANES + 7) / 8;
  localparam int ROW_LANES = 32;

  // flush tag, needed once at the flush
  logic       broadcast_last;
  logic [7:0] broadcast_flush_row;
  logic       broadcast_parity;
  logic       broadcast_interval_end;
  logic       product_last;
  logic [7:0] product_flush_row;
  logic       product_parity;
  logic       product_interval_end;
  logic       group_product_valid;

  always_ff @(posedge clk) begin
    broadcast_last <= gather_last;
    broadcast_flush_row <= gather_flush_row;
    broadcast_parity <= gather_parity;
    broadcast_interval_end <= gather_interval_end;

    product_last <= broadcast_last;
    product_flush_row <= broadcast_flush_row;
    product_parity <= broadcast_parity;
    product_interval_end <= broadcast_interval_end;

    flush_row <= product_flush_row;
    flush_parity <= product_parity;
    flush_last <= product_interval_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= group_product_valid && product_last;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST_LANE = 8 * g;
    localparam int GROUP_LANES = (LANES - FIRST_LANE < 8) ? LANES - FIRST_LANE : 8;

    // broadcast and product flags, replicated per group and kept apart
    logic       broadcast_valid;
    logic [7:0] broadcast_weight;
    logic       broadcast_first;
    logic       product_valid;
    logic       product_first;

    logic element_clk;
    logic product_clk;
    logic accumulate_clk;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        broadcast_valid <= 1'b0;
        product_valid <= 1'b0;
      end else begin
        broadcast_valid <= gather_valid;
        product_valid <= broadcast_valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      broadcast_weight <= gather_weight;
      broadcast_first <= gather_first;
      product_first <= broadcast_first;
    end

    if (g == 0) begin : g_flush_valid
      assign group_product_valid = product_valid;
    end

    agg_clock_gate u_cg_element (
      .clk         (clk),
      .enable      (gather_valid),
      .test_enable (scan_en),
      .gated_clk   (element_clk)
    );

    agg_clock_gate u_cg_product (
      .clk         (clk),
      .enable      (broadcast_valid),
      .test_enable (scan_en),
      .gated_clk   (product_clk)
    );

    agg_clock_gate u_cg_accumulate (
      .clk         (clk),
      .enable      (product_valid),
      .test_enable (scan_en),
      .gated_clk   (accumulate_clk)
    );

    for (genvar k = 0; k < GROUP_LANES; k++) begin : g_lane
      localparam int LANE = FIRST_LANE + k;

      logic [7:0] element;

      // lanes past the 32 elements of a window row see zero
      if (LANE < ROW_LANES) begin : g_element
        always_ff @(posedge element_clk) begin
          element <= gather_row[8*LANE +: 8];
        end
      end else begin : g_no_element
        assign element = 8'd0;
      end

      agg_lane u_lane (
        .product_clk    (product_clk),
        .accumulate_clk (accumulate_clk),
        .element        (element),
        .weight         (broadcast_weight),
        .first          (product_first),
        .sum            (flush_sum[24*LANE +: 24])
      );
    end
  end

endmodule

`endif
