module penghu_agg #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         in_ready,

  output logic         out_valid,
  output logic [255:0] out_data,
  input  logic         out_ready,

  input  logic         scan_en,
  // scan flops are swapped and stitched after placement, so the chains have no RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int UNIT_INGEST = 0;
  localparam int UNIT_WINDOW = 1;
  localparam int UNIT_ISSUE = 2;
  localparam int UNIT_LANES = 3;
  localparam int UNIT_MERGE = 4;
  localparam int UNIT_OUTPUT = 5;
  localparam int UNITS = 6;

  // reset tree
  logic             port_rst_n;
  logic [UNITS-1:0] unit_rst_n;

  // ingest to window and issue
  logic         row_valid;
  logic [255:0] row_data;
  logic [7:0]   row_address;
  logic         row_shard_end;
  logic         fill_ready;
  logic         edge_valid;
  logic [7:0]   edge_destination;
  logic [7:0]   edge_slot;
  logic [7:0]   edge_weight;
  logic         edge_parity;
  logic [2:0]   edge_pass;
  logic         edge_pass_end;
  logic         edge_shard_end;
  logic         edge_interval_end;
  logic         edge_take;
  logic [5:0]   cfg_chunks_m1;

  // configuration slots
  logic [15:0]  cfg_rows_m1;
  logic [7:0]   cfg_shift;
  logic         cfg_accept;
  logic         cfg_accept_parity;
  logic         cfg_accept_empty;
  logic [1:0]   slot_release;

  // issue to window
  logic [1:0]   read_enable;
  logic [7:0]   read_address;
  logic [1:0]   half_release;
  logic [1:0]   half_full;
  logic [7:0]   issue_weight;
  logic         issue_first;
  logic         issue_last;
  logic [7:0]   issue_flush_row;
  logic         issue_parity;
  logic         issue_interval_end;

  // window to lanes
  logic         gather_valid;
  logic [255:0] gather_row;
  logic [7:0]   gather_weight;
  logic         gather_first;
  logic         gather_last;
  logic [7:0]   gather_flush_row;
  logic         gather_parity;
  logic         gather_interval_end;

  // lanes to merge
  logic                flush_valid;
  logic [LANES*24-1:0] flush_sum;
  logic [7:0]          flush_row;
  logic                flush_parity;
  logic                flush_last;
  logic                flush_taken;

  // merge to output
  logic                readout_valid;
  logic [LANES*24-1:0] readout_data;
  logic                readout_zero;
  logic [3:0]          readout_shift;
  logic                readout_credit;

  assign scan_out = 16'd0;

  agg_reset #(
    .UNITS (UNITS)
  ) u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .unit_rst_n (unit_rst_n)
  );

  agg_ingest u_ingest (
    .clk               (clk),
    .rst_n             (unit_rst_n[UNIT_INGEST]),
    .port_rst_n        (port_rst_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_ready          (in_ready),
    .row_valid         (row_valid),
    .row_data          (row_data),
    .row_address       (row_address),
    .row_shard_end     (row_shard_end),
    .fill_ready        (fill_ready),
    .edge_valid        (edge_valid),
    .edge_destination  (edge_destination),
    .edge_slot         (edge_slot),
    .edge_weight       (edge_weight),
    .edge_parity       (edge_parity),
    .edge_pass         (edge_pass),
    .edge_pass_end     (edge_pass_end),
    .edge_shard_end    (edge_shard_end),
    .edge_interval_end (edge_interval_end),
    .edge_take         (edge_take),
    .cfg_chunks_m1     (cfg_chunks_m1),
    .cfg_rows_m1       (cfg_rows_m1),
    .cfg_shift         (cfg_shift),
    .cfg_accept        (cfg_accept),
    .cfg_accept_parity (cfg_accept_parity),
    .cfg_accept_empty  (cfg_accept_empty),
    .slot_release      (slot_release)
  );

  agg_window u_window (
    .clk                 (clk),
    .rst_n               (unit_rst_n[UNIT_WINDOW]),
    .scan_en             (scan_en),
    .row_valid           (row_valid),
    .row_data            (row_data),
    .row_address         (row_address),
    .row_shard_end       (row_shard_end),
    .fill_ready          (fill_ready),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .half_release        (half_release),
    .half_full           (half_full),
    .issue_weight        (issue_weight),
    .issue_first         (issue_first),
    .issue_last          (issue_last),
    .issue_flush_row     (issue_flush_row),
    .issue_parity        (issue_parity),
    .issue_interval_end  (issue_interval_end),
    .gather_valid        (gather_valid),
    .gather_row          (gather_row),
    .gather_weight       (gather_weight),
    .gather_first        (gather_first),
    .gather_last         (gather_last),
    .gather_flush_row    (gather_flush_row),
    .gather_parity       (gather_parity),
    .gather_interval_end (gather_interval_end)
  );

  agg_issue u_issue (
    .clk                (clk),
    .rst_n              (unit_rst_n[UNIT_ISSUE]),
    .edge_valid         (edge_valid),
    .edge_destination   (edge_destination),
    .edge_slot          (edge_slot),
    .edge_weight        (edge_weight),
    .edge_parity        (edge_parity),
    .edge_pass          (edge_pass),
    .edge_pass_end      (edge_pass_end),
    .edge_shard_end     (edge_shard_end),
    .edge_interval_end  (edge_interval_end),
    .edge_take          (edge_take),
    .cfg_chunks_m1      (cfg_chunks_m1),
    .half_full          (half_full),
    .flush_taken        (flush_taken),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .half_release       (half_release),
    .issue_weight       (issue_weight),
    .issue_first        (issue_first),
    .issue_last         (issue_last),
    .issue_flush_row    (issue_flush_row),
    .issue_parity       (issue_parity),
    .issue_interval_end (issue_interval_end)
  );

  agg_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk                 (clk),
    .rst_n               (unit_rst_n[UNIT_LANES]),
    .scan_en             (scan_en),
    .gather_valid        (gather_valid),
    .gather_row          (gather_row),
    .gather_weight       (gather_weight),
    .gather_first        (gather_first),
    .gather_last         (gather_last),
    .gather_flush_row    (gather_flush_row),
    .gather_parity       (gather_parity),
    .gather_interval_end (gather_interval_end),
    .flush_valid         (flush_valid),
    .flush_sum           (flush_sum),
    .flush_row           (flush_row),
    .flush_parity        (flush_parity),
    .flush_last          (flush_last)
  );

  agg_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk               (clk),
    .rst_n             (unit_rst_n[UNIT_MERGE]),
    .scan_en           (scan_en),
    .flush_valid       (flush_valid),
    .flush_sum         (flush_sum),
    .flush_row         (flush_row),
    .flush_parity      (flush_parity),
    .flush_last        (flush_last),
    .flush_taken       (flush_taken),
    .cfg_rows_m1       (cfg_rows_m1),
    .cfg_shift         (cfg_shift),
    .cfg_accept        (cfg_accept),
    .cfg_accept_parity (cfg_accept_parity),
    .cfg_accept_empty  (cfg_accept_empty),
    .slot_release      (slot_release),
    .readout_valid     (readout_valid),
    .readout_data      (readout_data),
    .readout_zero      (readout_zero),
    .readout_shift     (readout_shift),
    .readout_credit    (readout_credit)
  );

  agg_output #(
    .LANES (LANES)
  ) u_output (
    .clk            (clk),
    .rst_n          (unit_rst_n[UNIT_OUTPUT]),
    .port_rst_n     (port_rst_n),
    .scan_en        (scan_en),
    .readout_valid  (readout_valid),
    .readout_data   (readout_data),
    .readout_zero   (readout_zero),
    .readout_shift  (readout_shift),
    .readout_credit (readout_credit),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_ready      (out_ready)
  );

endmodule
