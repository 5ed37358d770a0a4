module agg_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         row_valid,
  input  logic [255:0] row_data,
  input  logic [7:0]   row_address,
  input  logic         row_shard_end,
  output logic         fill_ready,

  input  logic [1:0]   read_enable,
  input  logic [7:0]   read_address,
  input  logic [1:0]   half_release,
  output logic [1:0]   half_full,

  input  logic [7:0]   issue_weight,
  input  logic         issue_first,
  input  logic         issue_last,
  input  logic [7:0]   issue_flush_row,
  input  logic         issue_parity,
  input  logic         issue_interval_end,

  output logic         gather_valid,
  output logic [255:0] gather_row,
  output logic [7:0]   gather_weight,
  output logic         gather_first,
  output logic         gather_last,
  output logic [7:0]   gather_flush_row,
  output logic         gather_parity,
  output logic         gather_interval_end
);

  typedef enum logic [1:0] {
    HALF_EMPTY   = 2'b00,
    HALF_FILLING = 2'b01,
    HALF_FULL    = 2'b10
  } half_state_t;

  half_state_t [1:0] half_state;
  half_state_t [1:0] half_state_next;
  logic              fill_half;
  logic              fill_half_next;
  logic              fill_write;

  logic [1:0]   half_write;
  logic [1:0]   half_enable;
  logic [7:0]   half_address [2];
  logic [127:0] read_data_lo [2];
  logic [127:0] read_data_hi [2];

  logic         access_valid;
`ifndef PENGHU_AGG_1G2
  logic         access_half;
`endif
  logic [7:0]   access_weight;
  logic         access_first;
  logic         access_last;
  logic [7:0]   access_flush_row;
  logic         access_parity;
  logic         access_interval_end;
  logic         gather_clk;

  // half states
  assign fill_write = row_valid && fill_ready;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_state_next[h] = half_state[h];
      if (half_release[h]) begin
        half_state_next[h] = HALF_EMPTY;
      end
      if (half_write[h]) begin
        half_state_next[h] = row_shard_end ? HALF_FULL : HALF_FILLING;
      end
    end
    fill_half_next = fill_half ^ (fill_write && row_shard_end);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_state <= {HALF_EMPTY, HALF_EMPTY};
      fill_half <= 1'b0;
      fill_ready <= 1'b1;
    end else begin
      half_state <= half_state_next;
      fill_half <= fill_half_next;
      fill_ready <= half_state_next[fill_half_next] != HALF_FULL;
    end
  end

  assign half_full[0] = half_state[0] == HALF_FULL;
  assign half_full[1] = half_state[1] == HALF_FULL;

  // macros, half a then half b
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_write[h] = fill_write && fill_half == 1'(h);
    assign half_enable[h] = half_write[h] || read_enable[h];
    assign half_address[h] = half_write[h] ? row_address : read_address;
  end

  agg_sram_256x128 u_win_a_lo (
    .clk        (clk),
    .enable     (half_enable[0]),
    .write      (half_write[0]),
    .address    (half_address[0]),
    .write_data (row_data[127:0]),
    .read_data  (read_data_lo[0])
  );

  agg_sram_256x128 u_win_a_hi (
    .clk        (clk),
    .enable     (half_enable[0]),
    .write      (half_write[0]),
    .address    (half_address[0]),
    .write_data (row_data[255:128]),
    .read_data  (read_data_hi[0])
  );

  agg_sram_256x128 u_win_b_lo (
    .clk        (clk),
    .enable     (half_enable[1]),
    .write      (half_write[1]),
    .address    (half_address[1]),
    .write_data (row_data[127:0]),
    .read_data  (read_data_lo[1])
  );

  agg_sram_256x128 u_win_b_hi (
    .clk        (clk),
    .enable     (half_enable[1]),
    .write      (half_write[1]),
    .address    (half_address[1]),
    .write_data (row_data[255:128]),
    .read_data  (read_data_hi[1])
  );

  // access stage, flags aligned with the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      gather_valid <= 1'b0;
    end else begin
      access_valid <= |read_enable;
      gather_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
`ifndef PENGHU_AGG_1G2
    access_half <= read_enable[1];
`endif
    access_weight <= issue_weight;
    access_first <= issue_first;
    access_last <= issue_last;
    access_flush_row <= issue_flush_row;
    access_parity <= issue_parity;
    access_interval_end <= issue_interval_end;

    gather_weight <= access_weight;
    gather_first <= access_first;
    gather_last <= access_last;
    gather_flush_row <= access_flush_row;
    gather_parity <= access_parity;
    gather_interval_end <= access_interval_end;
  end

  // gathered row, placed beside the macros
  agg_clock_gate u_cg_gather (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

`ifdef PENGHU_AGG_1G2
  // one copy of the half select per 32 row bits, so that no copy drives the
  // whole 256-bit row. keep stops synthesis from merging the copies.
  logic [7:0]   access_half_copy;
  logic [255:0] row_a;
  logic [255:0] row_b;

  assign row_a = {read_data_hi[0], read_data_lo[0]};
  assign row_b = {read_data_hi[1], read_data_lo[1]};

  for (genvar copy = 0; copy < 8; copy++) begin : g_select
    (* keep *) always_ff @(posedge clk) begin
      access_half_copy[copy] <= read_enable[1];
    end

    always_ff @(posedge gather_clk) begin
      if (access_half_copy[copy]) begin
        gather_row[32*copy +: 32] <= row_b[32*copy +: 32];
      end else begin
        gather_row[32*copy +: 32] <= row_a[32*copy +: 32];
      end
    end
  end
`else
  always_ff @(posedge gather_clk) begin
    if (access_half) begin
      gather_row <= {read_data_hi[1], read_data_lo[1]};
    end else begin
      gather_row <= {read_data_hi[0], read_data_lo[0]};
    end
  end
`endif

  // a half is read only when full and never written in the same cycle
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!read_enable[0] || (half_full[0] && !half_write[0]));
      assert (!read_enable[1] || (half_full[1] && !half_write[1]));
    end
  end

endmodule
