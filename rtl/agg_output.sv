module agg_output #(
  parameter int LANES = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 scan_en,

  input  logic                 readout_valid,
  input  logic [LANES*24-1:0]  readout_data,
  input  logic                 readout_zero,
  input  logic [3:0]           readout_shift,
  output logic                 readout_credit,

  output logic                 out_valid,
  output logic [LANES*8-1:0]   out_data,
  input  logic                 out_ready
);

  localparam int BEATS = 6;

  logic                  beat_valid;
  logic [LANES*8-1:0]    beat_data;

  logic [2:0]            write_index;
  logic [2:0]            read_index;
  logic [2:0]            count;
  logic [BEATS-1:0]      entry_clk;
  logic [LANES*8-1:0]    entry_data [BEATS];

  logic                  captured_ready;
  logic                  pop;
  logic                  out_clk;

  // scaling
  agg_scale #(
    .LANES (LANES)
  ) u_scale (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .row_valid  (readout_valid),
    .row_data   (readout_data),
    .row_zero   (readout_zero),
    .row_shift  (readout_shift),
    .beat_valid (beat_valid),
    .beat_data  (beat_data)
  );

  // output queue
  for (genvar k = 0; k < BEATS; k++) begin : g_queue
    agg_clock_gate u_cg_queue (
      .clk         (clk),
      .enable      (beat_valid && write_index == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    logic [LANES*8-1:0] beat;

    always_ff @(posedge entry_clk[k]) begin
      beat <= beat_data;
    end

    assign entry_data[k] = beat;
  end

  // the readout holds one credit per entry, so a push always finds room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 3'd0;
      read_index  <= 3'd0;
      count       <= 3'd0;
    end else begin
      if (beat_valid)
        write_index <= write_index == 3'(BEATS - 1) ? 3'd0 : write_index + 3'd1;
      if (pop)
        read_index <= read_index == 3'(BEATS - 1) ? 3'd0 : read_index + 3'd1;
      count <= count + {2'b00, beat_valid} - {2'b00, pop};
    end
  end

  // east edge
  always_ff @(posedge clk) begin
    captured_ready <= out_ready;
  end

  assign pop            = captured_ready && count != 3'd0;
  assign readout_credit = pop;

  agg_clock_gate u_cg_out (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= entry_data[read_index];
  end

  // out_valid takes the port-level reset and is also held low while this
  // unit is in reset
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= rst_n && pop;
  end

endmodule
