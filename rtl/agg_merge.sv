module agg_merge #(
  parameter int LANES = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 flush_valid,
  input  logic [LANES*24-1:0]  flush_sum,
  input  logic [7:0]           flush_row,
  input  logic                 flush_parity,
  input  logic                 flush_last,
  output logic                 flush_taken,

  input  logic [15:0]          cfg_rows_m1,
  input  logic [7:0]           cfg_shift,
  input  logic                 cfg_accept,
  input  logic                 cfg_accept_parity,
  input  logic                 cfg_accept_empty,
  output logic [1:0]           slot_release,

  output logic                 readout_valid,
  output logic [LANES*24-1:0]  readout_data,
  output logic                 readout_zero,
`ifdef PENGHU_AGG_1G2
  // leads readout_valid by one cycle: the shift of the beat valid in the next
  // cycle
`endif
  output logic [3:0]           readout_shift,
  input  logic                 readout_credit
);

  localparam int ROW_BITS  = LANES * 24;
  localparam int PAIRS     = 3;
  localparam int PAIR_BITS = ROW_BITS / PAIRS;
`ifdef PENGHU_AGG_1G2
  localparam int COPIES    = 16;
  localparam int COPY_BITS = ROW_BITS / COPIES;
`endif

  // one credit per output queue entry
  localparam logic [2:0] READOUT_CREDITS = 3'd6;

  logic                 head_valid;
  logic                 head_index;
  logic [7:0]           head_row;
  logic                 head_parity;
  logic                 head_last;
  logic [ROW_BITS-1:0]  queue_sum;

  logic                 ro_parity;
  logic [7:0]           ro_row;
  logic [1:0]           complete;
  logic [1:0]           slot_busy;
  logic [2:0]           ro_credits;
  logic [255:0]         written;
  logic [7:0]           ro_rows_m1;
  logic [3:0]           ro_shift;
  logic                 ro_last;

  logic                 write_due;
  logic                 flush_ready;
  logic                 readout_ready;
  logic                 flush_read;
  logic                 readout_read;
  logic                 sram_enable;
  logic                 sram_write;
  logic [7:0]           sram_address;
  logic [ROW_BITS-1:0]  sram_read_data;

`ifdef PENGHU_AGG_1G2
  logic [PAIRS-1:0]     pin_enable;
  logic [PAIRS-1:0]     pin_write;
  logic [PAIRS-1:0][7:0] pin_address;

  logic                 m0_valid;
  logic                 m0_read;
  logic                 m0_index;
  logic [7:0]           m0_row;
  logic                 m0_first;
  logic                 m0_parity;
  logic                 m0_last;
  logic                 m0_hit_m2;

`endif
  logic                 m1_valid;
`ifdef PENGHU_AGG_1G2
  logic [COPIES-1:0]    m1_index;
`else
  logic                 m1_index;
`endif
  logic [7:0]           m1_row;
  logic                 m1_first;
  logic                 m1_parity;
  logic                 m1_last;
  logic                 m1_hit_m2;
`ifdef PENGHU_AGG_1G2
  logic [COPIES-1:0]    capture_from_read;
  logic [COPIES-1:0]    capture_from_m3;
  logic [ROW_BITS-1:0]  capture_row;
`else
  logic                 m1_hit_m3;
`endif
  logic                 capture_due;
  logic                 capture_clk;
  logic [ROW_BITS-1:0]  read_row;

  logic                 m2_valid;
`ifdef PENGHU_AGG_1G2
  logic                 m2_clk;
  logic [ROW_BITS-1:0]  m2_queue_sum;
  logic [COPIES-1:0]    m2_from_m3;
`else
  logic [PAIRS-1:0]     m2_index;
  logic [PAIRS-1:0]     m2_from_m3;
  logic [PAIRS-1:0]     m2_from_m4;
  logic [PAIRS-1:0]     m2_from_read;
`endif
  logic [7:0]           m2_row;
  logic                 m2_parity;
  logic                 m2_last;
`ifdef PENGHU_AGG_1G2
  logic [ROW_BITS-1:0]  m2_sum_m3;
  logic [ROW_BITS-1:0]  m2_sum_read;
`else
  logic [ROW_BITS-1:0]  m2_base;
`endif
  logic [ROW_BITS-1:0]  m2_sum;

`ifdef PENGHU_AGG_1G2
  logic                 m3_clk;
  logic [ROW_BITS-1:0]  m3_sum;

  logic                 ro1_valid;
  logic                 ro1_zero;
  logic [3:0]           ro1_shift;
  logic                 ro2_valid;
  logic                 ro2_zero;
`else
  logic                 m3_valid;
  logic [7:0]           m3_row;
  logic                 m3_parity;
  logic                 m3_last;
  logic                 m3_clk;
  logic [ROW_BITS-1:0]  m3_sum;

  logic                 m4_clk;
  logic [ROW_BITS-1:0]  m4_sum;

  logic                 ro1_valid;
  logic                 ro1_zero;
  logic [3:0]           ro1_shift;
`endif

  // flush queue
  agg_flush_queue #(
    .LANES  (LANES),
`ifdef PENGHU_AGG_1G2
    .SLICES (COPIES)
`else
    .SLICES (PAIRS)
`endif
  ) u_flush_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (flush_valid),
    .push_sum    (flush_sum),
    .push_row    (flush_row),
    .push_parity (flush_parity),
    .push_last   (flush_last),
    .pop         (flush_read),
    .head_valid  (head_valid),
    .head_index  (head_index),
    .head_row    (head_row),
    .head_parity (head_parity),
    .head_last   (head_last),
`ifdef PENGHU_AGG_1G2
    .sum_index   (m1_index),
`else
    .sum_index   (m2_index),
`endif
    .sum         (queue_sum)
  );

`ifdef PENGHU_AGG_1G2
  // port arbitration at a0
  // the write goes to the pins as m3 in the next cycle, so it is decided for the
  // flush now in m2. a flush of the younger interval waits until the readout has
  // passed its row, and ro_row is 0 until the readout starts, so it also waits
  // for that
  assign write_due     = m2_valid;
  assign flush_ready   = head_valid && (head_parity == ro_parity || head_row < ro_row);
  assign readout_ready = complete[ro_parity] && ro_credits != 3'd0;
  assign flush_read    = !write_due && flush_ready;
  assign readout_read  = !write_due && !flush_ready && readout_ready;

  assign sram_enable  = write_due || flush_ready || readout_ready;
  assign sram_write   = write_due;
  assign sram_address = write_due ? m2_row : (flush_ready ? head_row : ro_row);

  // m0: pin registers, one copy per macro pair
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pin
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        pin_enable[pair] <= 1'b0;
        pin_write[pair]  <= 1'b0;
      end else begin
        pin_enable[pair] <= sram_enable;
        pin_write[pair]  <= sram_write;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      pin_address[pair] <= sram_address;
    end
  end

  // merge macros
  agg_sram_256x128 u_mrg_0 (
    .clk        (clk),
    .enable     (pin_enable[0]),
    .write      (pin_write[0]),
    .address    (pin_address[0]),
    .write_data (m3_sum[127:0]),
    .read_data  (sram_read_data[127:0])
  );

  agg_sram_256x128 u_mrg_1 (
    .clk        (clk),
    .enable     (pin_enable[0]),
    .write      (pin_write[0]),
    .address    (pin_address[0]),
    .write_data (m3_sum[255:128]),
    .read_data  (sram_read_data[255:128])
  );

  agg_sram_256x128 u_mrg_2 (
    .clk        (clk),
    .enable     (pin_enable[1]),
    .write      (pin_write[1]),
    .address    (pin_address[1]),
    .write_data (m3_sum[383:256]),
    .read_data  (sram_read_data[383:256])
  );

  agg_sram_256x128 u_mrg_3 (
    .clk        (clk),
    .enable     (pin_enable[1]),
    .write      (pin_write[1]),
    .address    (pin_address[1]),
    .write_data (m3_sum[511:384]),
    .read_data  (sram_read_data[511:384])
  );

  agg_sram_256x128 u_mrg_4 (
    .clk        (clk),
    .enable     (pin_enable[2]),
    .write      (pin_write[2]),
    .address    (pin_address[2]),
    .write_data (m3_sum[639:512]),
    .read_data  (sram_read_data[639:512])
  );

  agg_sram_256x128 u_mrg_5 (
    .clk        (clk),
    .enable     (pin_enable[2]),
    .write      (pin_write[2]),
    .address    (pin_address[2]),
    .write_data (m3_sum[767:640]),
    .read_data  (sram_read_data[767:640])
  );
`else
  // port arbitration
  // a flush of the younger interval waits until the readout has passed its
  // row, and ro_row is 0 until the readout starts, so it also waits for that
  assign write_due     = m3_valid;
  assign flush_ready   = head_valid && (head_parity == ro_parity || head_row < ro_row);
  assign readout_ready = complete[ro_parity] && ro_credits != 3'd0;
  assign flush_read    = !write_due && flush_ready;
  assign readout_read  = !write_due && !flush_ready && readout_ready;

  assign sram_enable  = write_due || flush_ready || readout_ready;
  assign sram_write   = write_due;
  assign sram_address = write_due ? m3_row : (flush_ready ? head_row : ro_row);

  // merge macros
  agg_sram_256x128 u_mrg_0 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (m3_sum[127:0]),
    .read_data  (sram_read_data[127:0])
  );

  agg_sram_256x128 u_mrg_1 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (m3_sum[255:128]),
    .read_data  (sram_read_data[255:128])
  );

  agg_sram_256x128 u_mrg_2 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (m3_sum[383:256]),
    .read_data  (sram_read_data[383:256])
  );

  agg_sram_256x128 u_mrg_3 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (m3_sum[511:384]),
    .read_data  (sram_read_data[511:384])
  );

  agg_sram_256x128 u_mrg_4 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (m3_sum[639:512]),
    .read_data  (sram_read_data[639:512])
  );

  agg_sram_256x128 u_mrg_5 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (m3_sum[767:640]),
    .read_data  (sram_read_data[767:640])
  );
`endif

  // written bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      if (flush_read)
        written[head_row] <= 1'b1;
      if (readout_read)
        written[ro_row] <= 1'b0;
    end
  end

`ifdef PENGHU_AGG_1G2
  // stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_taken <= 1'b0;
      m0_valid    <= 1'b0;
      m0_read     <= 1'b0;
      capture_due <= 1'b0;
      m1_valid    <= 1'b0;
      m2_valid    <= 1'b0;
    end else begin
      flush_taken <= flush_read;
      m0_valid    <= flush_read;
      m0_read     <= flush_read || readout_read;
      capture_due <= m0_read;
      m1_valid    <= m0_valid;
      m2_valid    <= m1_valid;
    end
  end

  // m0: the flush's read at the pins
  always_ff @(posedge clk) begin
    m0_index  <= head_index;
    m0_row    <= head_row;
    m0_first  <= !written[head_row];
    m0_parity <= head_parity;
    m0_last   <= head_last;
  end

  // capture source, decided at m0 so that each copy leaves a register. the
  // flush now in m2 is in m3 when this one is in m1, and its sum then sits in
  // m3_sum, the value that m4 would hold one cycle later. a first flush
  // captures zero. readouts always take the macro data.
  assign m0_hit_m2 = m2_valid && m2_row == m0_row;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_capture
    (* keep *) always_ff @(posedge clk) begin
      m1_index[copy]          <= m0_index;
      capture_from_m3[copy]   <= m0_valid && !m0_first && m0_hit_m2;
      capture_from_read[copy] <= !m0_valid || (!m0_first && !m0_hit_m2);
    end
  end

  // m1: capture the row read at m0
  always_ff @(posedge clk) begin
    m1_row    <= m0_row;
    m1_first  <= m0_first;
    m1_parity <= m0_parity;
    m1_last   <= m0_last;
  end

  agg_clock_gate u_cg_capture (
    .clk         (clk),
    .enable      (capture_due),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_comb begin
    for (int copy = 0; copy < COPIES; copy++)
      capture_row[COPY_BITS*copy +: COPY_BITS] =
          ({COPY_BITS{capture_from_read[copy]}} & sram_read_data[COPY_BITS*copy +: COPY_BITS])
        | ({COPY_BITS{capture_from_m3[copy]}} & m3_sum[COPY_BITS*copy +: COPY_BITS]);
  end

  always_ff @(posedge capture_clk) begin
    read_row <= capture_row;
  end

  // forwarding select for m2 from the row now in m2
  assign m1_hit_m2 = m2_valid && m2_row == m1_row;

  always_ff @(posedge clk) begin
    m2_row    <= m1_row;
    m2_parity <= m1_parity;
    m2_last   <= m1_last;
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_select
    (* keep *) always_ff @(posedge clk) begin
      m2_from_m3[copy] <= !m1_first && m1_hit_m2;
    end
  end

  // the flush's sum leaves the queue at m1, so that the adders start from a
  // register
  agg_clock_gate u_cg_queue_sum (
    .clk         (clk),
    .enable      (m1_valid),
    .test_enable (scan_en),
    .gated_clk   (m2_clk)
  );

  always_ff @(posedge m2_clk) begin
    m2_queue_sum <= queue_sum;
  end

  // m2: both sums side by side and the select last, so that the loop through
  // m3_sum holds one adder and one and-or
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      m2_sum_m3[24*lane +: 24]   = m3_sum[24*lane +: 24] + m2_queue_sum[24*lane +: 24];
      m2_sum_read[24*lane +: 24] = read_row[24*lane +: 24] + m2_queue_sum[24*lane +: 24];
    end
  end

  // and-or rather than a mux, so that synthesis does not share the adders
  always_comb begin
    for (int copy = 0; copy < COPIES; copy++)
      m2_sum[COPY_BITS*copy +: COPY_BITS] =
          ({COPY_BITS{m2_from_m3[copy]}} & m2_sum_m3[COPY_BITS*copy +: COPY_BITS])
        | ({COPY_BITS{!m2_from_m3[copy]}} & m2_sum_read[COPY_BITS*copy +: COPY_BITS]);
  end

  // m3: write back
  agg_clock_gate u_cg_sum (
    .clk         (clk),
    .enable      (m2_valid),
    .test_enable (scan_en),
    .gated_clk   (m3_clk)
  );

  always_ff @(posedge m3_clk) begin
    m3_sum <= m2_sum;
  end
`else
  // stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_taken <= 1'b0;
      capture_due <= 1'b0;
      m1_valid    <= 1'b0;
      m2_valid    <= 1'b0;
      m3_valid    <= 1'b0;
    end else begin
      flush_taken <= flush_read;
      capture_due <= flush_read || readout_read;
      m1_valid    <= flush_read;
      m2_valid    <= m1_valid;
      m3_valid    <= m2_valid;
    end
  end

  // m1: capture the row read at m0
  always_ff @(posedge clk) begin
    m1_index  <= head_index;
    m1_row    <= head_row;
    m1_first  <= !written[head_row];
    m1_parity <= head_parity;
    m1_last   <= head_last;
  end

  agg_clock_gate u_cg_capture (
    .clk         (clk),
    .enable      (capture_due),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_row <= sram_read_data;
  end

  // forwarding select for m2, decided one cycle early from the rows now in
  // m2 and m3, so m4 needs no row or valid of its own
  assign m1_hit_m2 = m2_valid && m2_row == m1_row;
  assign m1_hit_m3 = m3_valid && m3_row == m1_row;

  always_ff @(posedge clk) begin
    m2_row    <= m1_row;
    m2_parity <= m1_parity;
    m2_last   <= m1_last;
  end

  // one copy of the selects per macro pair, so that each copy drives 256 row
  // bits and not 768. keep stops synthesis from merging the copies.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_select
    (* keep *) always_ff @(posedge clk) begin
      m2_index[pair]     <= m1_index;
      m2_from_m3[pair]   <= !m1_first && m1_hit_m2;
      m2_from_m4[pair]   <= !m1_first && !m1_hit_m2 && m1_hit_m3;
      m2_from_read[pair] <= !m1_first && !m1_hit_m2 && !m1_hit_m3;
    end
  end

  // m2: add, a first flush adds onto zero
  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++)
      m2_base[PAIR_BITS*pair +: PAIR_BITS] =
          ({PAIR_BITS{m2_from_m3[pair]}} & m3_sum[PAIR_BITS*pair +: PAIR_BITS])
        | ({PAIR_BITS{m2_from_m4[pair]}} & m4_sum[PAIR_BITS*pair +: PAIR_BITS])
        | ({PAIR_BITS{m2_from_read[pair]}} & read_row[PAIR_BITS*pair +: PAIR_BITS]);
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      m2_sum[24*lane +: 24] = m2_base[24*lane +: 24] + queue_sum[24*lane +: 24];
  end

  // m3: write back
  always_ff @(posedge clk) begin
    m3_row    <= m2_row;
    m3_parity <= m2_parity;
    m3_last   <= m2_last;
  end

  agg_clock_gate u_cg_sum (
    .clk         (clk),
    .enable      (m2_valid),
    .test_enable (scan_en),
    .gated_clk   (m3_clk)
  );

  always_ff @(posedge m3_clk) begin
    m3_sum <= m2_sum;
  end

  // m4: the row just written, kept one cycle for forwarding
  agg_clock_gate u_cg_forward (
    .clk         (clk),
    .enable      (m3_valid),
    .test_enable (scan_en),
    .gated_clk   (m4_clk)
  );

  always_ff @(posedge m4_clk) begin
    m4_sum <= m3_sum;
  end
`endif

  // readout of the oldest interval
  assign ro_rows_m1 = cfg_rows_m1[8*ro_parity +: 8];
  assign ro_shift   = cfg_shift[4*ro_parity +: 4];
  assign ro_last    = ro_row == ro_rows_m1;

  // ro_parity follows the first CONFIG after an idle period, so the first
  // interval after reset can have either parity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_parity    <= 1'b0;
      ro_row       <= 8'd0;
      complete     <= 2'b00;
      slot_busy    <= 2'b00;
      slot_release <= 2'b00;
      ro_credits   <= READOUT_CREDITS;
    end else begin
      slot_release <= 2'b00;

      if (readout_read) begin
        ro_row <= ro_last ? 8'd0 : ro_row + 8'd1;
      end

      if (readout_read && ro_last) begin
        ro_parity               <= !ro_parity;
        complete[ro_parity]     <= 1'b0;
        slot_busy[ro_parity]    <= 1'b0;
        slot_release[ro_parity] <= 1'b1;
      end else if (cfg_accept && slot_busy == 2'b00) begin
        ro_parity <= cfg_accept_parity;
      end

      if (cfg_accept) begin
        slot_busy[cfg_accept_parity] <= 1'b1;
        if (cfg_accept_empty)
          complete[cfg_accept_parity] <= 1'b1;
      end

`ifdef PENGHU_AGG_1G2
      // complete once the last write is decided; that write is at the pins
      // before any readout decided from the next cycle on reaches them
      if (m2_valid && m2_last)
        complete[m2_parity] <= 1'b1;
`else
      if (m3_valid && m3_last)
        complete[m3_parity] <= 1'b1;
`endif

      ro_credits <= ro_credits - {2'b00, readout_read} + {2'b00, readout_credit};
    end
  end

`ifdef PENGHU_AGG_1G2
  // readout pipeline beside the capture register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro1_valid     <= 1'b0;
      ro2_valid     <= 1'b0;
      readout_valid <= 1'b0;
    end else begin
      ro1_valid     <= readout_read;
      ro2_valid     <= ro1_valid;
      readout_valid <= ro2_valid;
    end
  end

  // the shift leaves one cycle ahead of its row, so that the output unit can
  // register it into its copies
  always_ff @(posedge clk) begin
    ro1_zero      <= !written[ro_row];
    ro2_zero      <= ro1_zero;
    readout_zero  <= ro2_zero;
    ro1_shift     <= ro_shift;
    readout_shift <= ro1_shift;
  end

  assign readout_data = read_row;

  // read-add-write and port checks at the pins; the history registers feed
  // only the assertions and are removed in synthesis
  logic [2:0] check_read;
  logic [7:0] check_row [3];

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_read <= 3'b000;
    else
      check_read <= {check_read[1:0], m0_valid};
    check_row[0] <= pin_address[0];
    check_row[1] <= check_row[0];
    check_row[2] <= check_row[1];
  end

  always @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (rst_n && check_read[2])
        assert (pin_enable[pair] && pin_write[pair] && pin_address[pair] == check_row[2]);
      if (rst_n)
        assert (pin_enable[pair] == pin_enable[0] && pin_write[pair] == pin_write[0]
                && pin_address[pair] == pin_address[0]);
    end
    if (rst_n)
      assert ({1'b0, write_due} + {1'b0, flush_read} + {1'b0, readout_read} <= 2'd1);
  end
`else
  // readout pipeline beside the capture register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro1_valid     <= 1'b0;
      readout_valid <= 1'b0;
    end else begin
      ro1_valid     <= readout_read;
      readout_valid <= ro1_valid;
    end
  end

  always_ff @(posedge clk) begin
    ro1_zero      <= !written[ro_row];
    ro1_shift     <= ro_shift;
    readout_zero  <= ro1_zero;
    readout_shift <= ro1_shift;
  end

  assign readout_data = read_row;

  // read-add-write and port checks; the history registers feed only the
  // assertions and are removed in synthesis
  logic [2:0] check_read;
  logic [7:0] check_row [3];

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_read <= 3'b000;
    else
      check_read <= {check_read[1:0], flush_read};
    check_row[0] <= sram_address;
    check_row[1] <= check_row[0];
    check_row[2] <= check_row[1];
  end

  always @(posedge clk) begin
    if (rst_n && check_read[2])
      assert (sram_enable && sram_write && sram_address == check_row[2]);
    if (rst_n)
      assert ({1'b0, write_due} + {1'b0, flush_read} + {1'b0, readout_read} <= 2'd1);
  end
`endif

endmodule
