module agg_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         in_ready,

  output logic         row_valid,
  output logic [255:0] row_data,
  output logic [7:0]   row_address,
  output logic         row_shard_end,
  input  logic         fill_ready,

  output logic         edge_valid,
  output logic [7:0]   edge_destination,
  output logic [7:0]   edge_slot,
  output logic [7:0]   edge_weight,
  output logic         edge_parity,
  output logic [2:0]   edge_pass,
  output logic         edge_pass_end,
  output logic         edge_shard_end,
  output logic         edge_interval_end,
  input  logic         edge_take,

  output logic [5:0]   cfg_chunks_m1,
  output logic [15:0]  cfg_rows_m1,
  output logic [7:0]   cfg_shift,
  output logic         cfg_accept,
  output logic         cfg_accept_parity,
  output logic         cfg_accept_empty,
  input  logic [1:0]   slot_release
);

  localparam logic [3:0] KIND_CONFIG = 4'd1;
  localparam logic [3:0] KIND_FEATURE = 4'd2;
  localparam logic [3:0] KIND_EDGE = 4'd3;
  localparam int QUEUE_ENTRIES = 4;
  localparam int SLICES = 8;

  typedef enum logic [1:0] {
    PARSE_HEADER  = 2'd0,
    PARSE_FEATURE = 2'd1,
    PARSE_EDGE    = 2'd2
  } parse_state_t;

  // skid buffer
  logic [511:0]      skid_data [2];
  logic [1:0]        skid_count;
  logic [1:0]        skid_count_next;
  logic              skid_write_pointer;
  logic [SLICES-1:0] skid_read_slice;
  logic              push;
  logic              pop;

  // beat at the head
  logic [511:0] head;
  logic         head_valid;
  logic [3:0]   head_kind;
  logic         head_parity;

  // parser
  parse_state_t parse_state;
  parse_state_t parse_state_next;
  logic         header_pop;
  logic [7:0]   feature_address;
  logic [4:0]   feature_rows_m1;
  logic         feature_last_block;
  logic         feature_upper;
  logic         row_load;
  logic         row_clk;
  logic [7:0]   block_edges_m1;
  logic         block_parity;
  logic [2:0]   block_pass;
  logic         block_pass_end;
  logic         block_shard_end;
  logic         block_interval_end;
  logic         block_last_beat;

  // configuration slots
  logic [1:0]      slot_busy;
  logic [1:0][2:0] slot_chunks_m1;
  logic [1:0][3:0] slot_shift;
  logic [1:0][7:0] slot_rows_m1;
  logic [1:0][5:0] slot_last_shard;
  logic            config_accept;
`ifndef PENGHU_AGG_1G2
  logic [8:0]      destination_count;
  logic [3:0]      chunk_count;
`endif
  logic [12:0]     row_count;
  logic [63:0]     shard_present;
  logic [63:0]     occupied;
  logic [5:0]      last_shard;
  logic            occupied_any;

  // edge queue
  logic [QUEUE_ENTRIES-1:0] queue_valid;
  logic [QUEUE_ENTRIES-1:0] queue_write;
  logic [QUEUE_ENTRIES-1:0] queue_release;
  logic [1:0]               queue_write_entry;
  logic [1:0]               queue_read_entry;
  logic [3:0]               queue_read_edge;
  logic [383:0]             queue_edges [QUEUE_ENTRIES];
  logic [3:0]               queue_count_m1 [QUEUE_ENTRIES];
  logic                     queue_parity [QUEUE_ENTRIES];
  logic [2:0]               queue_pass [QUEUE_ENTRIES];
  logic                     queue_pass_end [QUEUE_ENTRIES];
  logic                     queue_shard_end [QUEUE_ENTRIES];
  logic                     queue_interval_end [QUEUE_ENTRIES];
  logic [383:0]             beat_edges;
  logic                     entry_write;
  logic                     head_load;
  logic [23:0]              read_edge;
  logic                     read_entry_end;

  // skid buffer
  assign push = in_valid && in_ready;
  assign head_valid = skid_count != 2'd0;
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic         skid_clk;
    logic [511:0] entry_data;

    // an open entry loads every cycle, valid or not, so that in_valid stays off the gate enable
    agg_clock_gate u_cg_skid (
      .clk         (clk),
      .enable      (in_ready && skid_write_pointer == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      entry_data <= in_data;
    end

    assign skid_data[i] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_write_pointer <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_write_pointer <= skid_write_pointer ^ push;
    end
  end

  // the read pointer selects 512 bits, so it is kept as one copy per 64-bit slice
  for (genvar k = 0; k < SLICES; k++) begin : g_read_slice
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_read_slice[k] <= 1'b0;
      end else begin
        skid_read_slice[k] <= skid_read_slice[k] ^ pop;
      end
    end

    assign head[64*k +: 64] = skid_read_slice[k] ? skid_data[1][64*k +: 64] : skid_data[0][64*k +: 64];
  end

  // in_ready takes the level-1 reset, one cycle ahead of the rest of the unit
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= skid_count_next != 2'd2;
    end
  end

  // header decode
  assign head_kind = head[3:0];
  assign head_parity = head[4];

  assign config_accept = parse_state == PARSE_HEADER
                      && head_valid
                      && head_kind == KIND_CONFIG
                      && !slot_busy[head_parity];

  assign header_pop = parse_state == PARSE_HEADER
                   && head_valid
                   && !(head_kind == KIND_CONFIG && slot_busy[head_parity]);

  assign row_load = parse_state == PARSE_FEATURE
                 && head_valid
                 && (!row_valid || fill_ready);

  assign block_last_beat = block_edges_m1[7:4] == 4'd0;

  assign entry_write = parse_state == PARSE_EDGE
                    && head_valid
                    && !queue_valid[queue_write_entry];

  always_comb begin
    pop = 1'b0;
    parse_state_next = parse_state;
    case (parse_state)
      PARSE_HEADER: begin
        pop = header_pop;
        if (header_pop && head_kind == KIND_FEATURE) begin
          parse_state_next = PARSE_FEATURE;
        end
        if (header_pop && head_kind == KIND_EDGE) begin
          parse_state_next = PARSE_EDGE;
        end
      end
      PARSE_FEATURE: begin
        pop = row_load && (feature_upper || feature_rows_m1 == 5'd0);
        if (row_load && feature_rows_m1 == 5'd0) begin
          parse_state_next = PARSE_HEADER;
        end
      end
      PARSE_EDGE: begin
        pop = entry_write;
        if (entry_write && block_last_beat) begin
          parse_state_next = PARSE_HEADER;
        end
      end
      default: begin
        parse_state_next = PARSE_HEADER;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_state <= PARSE_HEADER;
    end else begin
      parse_state <= parse_state_next;
    end
  end

  // block counters
  always_ff @(posedge clk) begin
    if (header_pop && head_kind == KIND_FEATURE) begin
      feature_address <= head[15:8];
      feature_rows_m1 <= head[20:16];
      feature_last_block <= head[24];
      feature_upper <= 1'b0;
    end else if (row_load) begin
      feature_address <= feature_address + 8'd1;
      feature_rows_m1 <= feature_rows_m1 - 5'd1;
      feature_upper <= !feature_upper;
    end

    if (header_pop && head_kind == KIND_EDGE) begin
      block_edges_m1 <= head[23:16];
      block_parity <= head_parity;
      block_pass <= head[10:8];
      block_pass_end <= head[24];
      block_shard_end <= head[24] && head[25];
      block_interval_end <= head[24] && head[25] && head[37:32] == slot_last_shard[head_parity];
    end else if (entry_write) begin
      block_edges_m1 <= block_edges_m1 - 8'd16;
    end
  end

  // feature row, the write port of the fill half
  agg_clock_gate u_cg_row (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= feature_upper ? head[511:256] : head[255:0];
    row_address <= feature_address;
    row_shard_end <= feature_last_block && feature_rows_m1 == 5'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= row_load || (row_valid && !fill_ready);
    end
  end

  // configuration slots
`ifdef PENGHU_AGG_1G2
  // each skid entry's row count is formed beside it and selected with the
  // read slice, so that the multiply does not wait for the select
  logic [12:0] entry_row_count [2];

  for (genvar e = 0; e < 2; e++) begin : g_row_count
    assign entry_row_count[e] = ({1'b0, skid_data[e][23:16]} + 9'd1) * ({1'b0, skid_data[e][10:8]} + 4'd1);
  end

  assign row_count = skid_read_slice[0] ? entry_row_count[1] : entry_row_count[0];
`else
  assign destination_count = {1'b0, head[23:16]} + 9'd1;
  assign chunk_count = {1'b0, head[10:8]} + 4'd1;
  assign row_count = destination_count * chunk_count;
`endif

  assign shard_present[0] = 1'b1;

  for (genvar k = 1; k < 64; k++) begin : g_shard
    assign shard_present[k] = 6'(k) <= head[29:24];
  end

  assign occupied = head[191:128] & shard_present;

  // highest occupied shard, found by a tree of pairwise selections
  for (genvar level = 1; level <= 6; level++) begin : g_level
    localparam int NODES = 64 >> level;

    logic [NODES-1:0] any;
    logic [level-1:0] index [NODES];

    for (genvar n = 0; n < NODES; n++) begin : g_node
      if (level == 1) begin : g_leaf
        assign any[n] = occupied[2*n+1] || occupied[2*n];
        assign index[n] = occupied[2*n+1];
      end else begin : g_branch
        assign any[n] = g_level[level-1].any[2*n+1] || g_level[level-1].any[2*n];
        assign index[n] = g_level[level-1].any[2*n+1]
                        ? {1'b1, g_level[level-1].index[2*n+1]}
                        : {1'b0, g_level[level-1].index[2*n]};
      end
    end
  end

  assign occupied_any = g_level[6].any[0];
  assign last_shard = g_level[6].index[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 2'b00;
      cfg_accept <= 1'b0;
    end else begin
      slot_busy[0] <= (slot_busy[0] && !slot_release[0]) || (config_accept && !head_parity);
      slot_busy[1] <= (slot_busy[1] && !slot_release[1]) || (config_accept && head_parity);
      cfg_accept <= config_accept;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (config_accept && head_parity == 1'(p)) begin
        slot_chunks_m1[p] <= head[10:8];
        slot_shift[p] <= head[15:12];
        slot_rows_m1[p] <= 8'(row_count - 13'd1);
        slot_last_shard[p] <= last_shard;
      end
    end
  end

  assign cfg_chunks_m1 = slot_chunks_m1;
  assign cfg_rows_m1 = slot_rows_m1;
  assign cfg_shift = slot_shift;

  always_ff @(posedge clk) begin
    cfg_accept_parity <= head_parity;
    cfg_accept_empty <= !occupied_any;
  end

  // edge queue, one beat of up to 16 edges per entry
  for (genvar m = 0; m < 16; m++) begin : g_beat_edge
    assign beat_edges[24*m +: 24] = head[32*m +: 24];
  end

  for (genvar e = 0; e < QUEUE_ENTRIES; e++) begin : g_entry
    logic         entry_clk;
    logic [383:0] entry_edges;
    logic [3:0]   entry_count_m1;
    logic         entry_parity;
    logic [2:0]   entry_pass;
    logic         entry_pass_end;
    logic         entry_shard_end;
    logic         entry_interval_end;

    assign queue_write[e] = entry_write && queue_write_entry == 2'(e);
    assign queue_release[e] = head_load && read_entry_end && queue_read_entry == 2'(e);

    agg_clock_gate u_cg_edge_entry (
      .clk         (clk),
      .enable      (queue_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_edges <= beat_edges;
      entry_count_m1 <= block_last_beat ? block_edges_m1[3:0] : 4'd15;
      entry_parity <= block_parity;
      entry_pass <= block_pass;
      entry_pass_end <= block_last_beat && block_pass_end;
      entry_shard_end <= block_last_beat && block_shard_end;
      entry_interval_end <= block_last_beat && block_interval_end;
    end

    assign queue_edges[e] = entry_edges;
    assign queue_count_m1[e] = entry_count_m1;
    assign queue_parity[e] = entry_parity;
    assign queue_pass[e] = entry_pass;
    assign queue_pass_end[e] = entry_pass_end;
    assign queue_shard_end[e] = entry_shard_end;
    assign queue_interval_end[e] = entry_interval_end;
  end

  assign head_load = queue_valid[queue_read_entry] && (!edge_valid || edge_take);
`ifdef PENGHU_AGG_1G2
  // edge read mux
  // each 8-bit field of the edge reads through one-hot pointers of its own,
  // which shadow queue_read_entry and queue_read_edge, so that no pointer
  // bit drives more than 32 mux inputs.
  for (genvar f = 0; f < 3; f++) begin : g_field
    logic [QUEUE_ENTRIES-1:0] entry_hot;
    logic [15:0]              edge_hot;
    logic [7:0]               entry_field [QUEUE_ENTRIES];
    logic [7:0]               field;

    for (genvar e = 0; e < QUEUE_ENTRIES; e++) begin : g_entry_field
      always_comb begin
        entry_field[e] = 8'h00;
        for (int m = 0; m < 16; m++) begin
          entry_field[e] |= queue_edges[e][24*m + 8*f +: 8] & {8{edge_hot[m]}};
        end
      end
    end

    always_comb begin
      field = 8'h00;
      for (int e = 0; e < QUEUE_ENTRIES; e++) begin
        field |= entry_field[e] & {8{entry_hot[e]}};
      end
    end

    assign read_edge[8*f +: 8] = field;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_hot <= QUEUE_ENTRIES'(1);
        edge_hot <= 16'h0001;
      end else if (head_load) begin
        if (read_entry_end) begin
          entry_hot <= {entry_hot[QUEUE_ENTRIES-2:0], entry_hot[QUEUE_ENTRIES-1]};
        end
        edge_hot <= read_entry_end ? 16'h0001 : {edge_hot[14:0], 1'b0};
      end
    end

    // pointer copy check, removed in synthesis
    always @(posedge clk) begin
      if (rst_n)
        assert (entry_hot == QUEUE_ENTRIES'(1) << queue_read_entry && edge_hot == 16'h0001 << queue_read_edge);
    end
  end
`else
  assign read_edge = queue_edges[queue_read_entry][24*queue_read_edge +: 24];
`endif
  assign read_entry_end = queue_read_edge == queue_count_m1[queue_read_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_write_entry <= 2'd0;
      queue_read_entry <= 2'd0;
      queue_read_edge <= 4'd0;
      edge_valid <= 1'b0;
    end else begin
      queue_valid <= (queue_valid | queue_write) & ~queue_release;
      queue_write_entry <= queue_write_entry + {1'b0, entry_write};
      if (head_load) begin
        queue_read_entry <= queue_read_entry + {1'b0, read_entry_end};
        queue_read_edge <= read_entry_end ? 4'd0 : queue_read_edge + 4'd1;
      end
      edge_valid <= head_load || (edge_valid && !edge_take);
    end
  end

  // queue head, the issue stage's look-ahead
  always_ff @(posedge clk) begin
    if (head_load) begin
      edge_destination <= read_edge[7:0];
      edge_slot <= read_edge[15:8];
      edge_weight <= read_edge[23:16];
      edge_parity <= queue_parity[queue_read_entry];
      edge_pass <= queue_pass[queue_read_entry];
      edge_pass_end <= read_entry_end && queue_pass_end[queue_read_entry];
      edge_shard_end <= read_entry_end && queue_shard_end[queue_read_entry];
      edge_interval_end <= read_entry_end && queue_interval_end[queue_read_entry];
    end
  end

endmodule
