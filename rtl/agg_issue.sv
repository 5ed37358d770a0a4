module agg_issue (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       edge_valid,
  input  logic [7:0] edge_destination,
  input  logic [7:0] edge_slot,
  input  logic [7:0] edge_weight,
  input  logic       edge_parity,
  input  logic [2:0] edge_pass,
  input  logic       edge_pass_end,
  input  logic       edge_shard_end,
  input  logic       edge_interval_end,
  output logic       edge_take,

  input  logic [5:0] cfg_chunks_m1,
  input  logic [1:0] half_full,
  input  logic       flush_taken,

  output logic [1:0] read_enable,
  output logic [7:0] read_address,
  output logic [1:0] half_release,
  output logic [7:0] issue_weight,
  output logic       issue_first,
  output logic       issue_last,
  output logic [7:0] issue_flush_row,
  output logic       issue_parity,
  output logic       issue_interval_end
);

  logic [3:0] chunk_count;
  logic [7:0] window_row;
  logic [7:0] merge_row;

  logic       current_valid;
  logic [7:0] current_destination;
  logic [7:0] current_window_row;
  logic [7:0] current_merge_row;
  logic [7:0] current_weight;
  logic       current_parity;
  logic       current_pass_end;
  logic       current_shard_end;
  logic       current_interval_end;

  logic       read_half;
  logic       first_pending;
  logic [1:0] credits;
  logic       run_last;
  logic       issue;

  // row addresses of the next edge
  assign chunk_count = {1'b0, edge_parity ? cfg_chunks_m1[5:3] : cfg_chunks_m1[2:0]} + 4'd1;
  assign window_row = 8'(edge_slot * chunk_count) + {5'd0, edge_pass};
  assign merge_row = 8'(edge_destination * chunk_count) + {5'd0, edge_pass};

  // the queue head is the look-ahead edge
  assign run_last = current_pass_end || (edge_valid && edge_destination != current_destination);

  // a last edge needs a flush queue entry, counted by the credits
  assign issue = current_valid
              && half_full[read_half]
              && (current_pass_end || edge_valid)
              && (!run_last || credits != 2'd0);

  assign edge_take = edge_valid && (!current_valid || issue);

  always_ff @(posedge clk) begin
    if (edge_take) begin
      current_destination <= edge_destination;
      current_window_row <= window_row;
      current_merge_row <= merge_row;
      current_weight <= edge_weight;
      current_parity <= edge_parity;
      current_pass_end <= edge_pass_end;
      current_shard_end <= edge_shard_end;
      current_interval_end <= edge_interval_end;
    end
  end

  // issue state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      read_half <= 1'b0;
      first_pending <= 1'b1;
      credits <= 2'd2;
      read_enable <= 2'b00;
      half_release <= 2'b00;
    end else begin
      current_valid <= edge_take || (current_valid && !issue);
      if (issue) begin
        read_half <= read_half ^ current_shard_end;
        first_pending <= run_last;
      end
      credits <= credits - {1'b0, issue && run_last} + {1'b0, flush_taken};
      read_enable[0] <= issue && !read_half;
      read_enable[1] <= issue && read_half;
      half_release[0] <= issue && current_shard_end && !read_half;
      half_release[1] <= issue && current_shard_end && read_half;
    end
  end

  // access request and the edge's tag
  always_ff @(posedge clk) begin
    read_address <= current_window_row;
    issue_weight <= current_weight;
    issue_first <= first_pending;
    issue_last <= run_last;
    issue_flush_row <= current_merge_row;
    issue_parity <= current_parity;
    issue_interval_end <= current_interval_end;
  end

  // the merge returns no more credits than were spent
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(flush_taken && credits == 2'd2));
    end
  end

endmodule
