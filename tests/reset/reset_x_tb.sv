`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_START = 2;
  // the shortest reset that the interface allows
  localparam int RESET_CYCLES = 2;
  localparam int CYCLES = 400;
  localparam int EXPECTED_BEATS = 13;

  localparam logic [3:0] KIND_CONFIG = 4'd1;
  localparam logic [3:0] KIND_FEATURE = 4'd2;
  localparam logic [3:0] KIND_EDGE = 4'd3;

  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         in_valid = 1'bx;
  logic [511:0] in_data = 'x;
  logic         out_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 'x;
  logic         in_ready;
  logic         out_valid;
  logic [255:0] out_data;
  logic [15:0]  scan_out;

  penghu_agg dut (.*);

  always #0.5 clk = ~clk;

  logic [511:0] stream [$];
  int           cycle = 0;
  int           sent = 0;
  int           beats = 0;
  int           ready_rises = 0;
  int           checked = 0;
  int           unknown = 0;
  int           unknown_beats = 0;
  logic         ready_before = 1'b0;

  // Fields that the tile ignores are driven X and reserved bits zero, so
  // that only what the interface defines can reach the control outputs.
  // Every interval has one shard, which leaves occupancy bits 1 and up ignored.
  function automatic logic [511:0] config_header(logic parity, int chunks, int shift, int destinations,
                                                logic occupied);
    logic [511:0] beat = '0;
    beat[3:0] = KIND_CONFIG;
    beat[4] = parity;
    beat[10:8] = 3'(chunks - 1);
    beat[15:12] = 4'(shift);
    beat[23:16] = 8'(destinations - 1);
    beat[29:24] = 6'd0;
    beat[103:32] = 'x;
    beat[128] = occupied;
    beat[191:129] = 'x;
    return beat;
  endfunction

  function automatic logic [511:0] feature_header(int first_row, int rows, logic last_block);
    logic [511:0] beat = '0;
    beat[3:0] = KIND_FEATURE;
    beat[4] = 1'bx;
    beat[15:8] = 8'(first_row);
    beat[20:16] = 5'(rows - 1);
    beat[24] = last_block;
    beat[37:32] = 'x;
    return beat;
  endfunction

  function automatic logic [511:0] edge_header(logic parity, int edges, logic pass_end, logic last_pass);
    logic [511:0] beat = '0;
    beat[3:0] = KIND_EDGE;
    beat[4] = parity;
    beat[10:8] = 3'd0;
    beat[23:16] = 8'(edges - 1);
    beat[24] = pass_end;
    beat[25] = last_pass;
    beat[37:32] = 6'd0;
    return beat;
  endfunction

  function automatic logic [31:0] edge_word(int destination, int slot, int weight);
    return {8'd0, 8'(weight), 8'(slot), 8'(destination)};
  endfunction

  // three intervals: empty with D = 4 and C = 2, one shard and one pass with
  // D = 2 and C = 1, empty with D = 3 and C = 1
  initial begin
    logic [511:0] beat;
    stream.push_back(config_header(1'b0, 2, 0, 4, 1'b0));

    stream.push_back(config_header(1'b1, 1, 1, 2, 1'b1));
    stream.push_back(feature_header(0, 1, 1'b1));
    beat = 'x;
    for (int element = 0; element < 32; element++)
      beat[8*element +: 8] = 8'(element * 3 - 40);
    stream.push_back(beat);
    stream.push_back(edge_header(1'b1, 2, 1'b1, 1'b1));
    beat = 'x;
    beat[31:0] = edge_word(0, 0, 5);
    beat[63:32] = edge_word(1, 0, -3);
    stream.push_back(beat);

    stream.push_back(config_header(1'b0, 1, 0, 3, 1'b0));
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid === 1'b1 && in_ready === 1'b1)
      sent <= sent + 1;
    if (out_valid === 1'b1)
      beats <= beats + 1;
    if (out_valid === 1'b1 && $isunknown(out_data))
      unknown_beats <= unknown_beats + 1;
  end

  // inputs change and outputs are sampled in the middle of a cycle
  always @(negedge clk) begin
    // control outputs from t+3
    if (cycle >= RESET_START + 3) begin
      checked++;
      // two calls, because iverilog 13 finds a concatenation of known bits unknown
      if ($isunknown(in_ready) || $isunknown(out_valid)) begin
        unknown++;
        if (unknown <= 5)
          $display("cycle %0d: in_ready %b, out_valid %b", cycle, in_ready, out_valid);
      end
      if (in_ready === 1'b1 && ready_before !== 1'b1)
        ready_rises++;
      ready_before = in_ready;
    end

    // reset, unknown before it
    if (cycle == RESET_START)
      rst_n = 1'b0;
    if (cycle == RESET_START + RESET_CYCLES)
      rst_n = 1'b1;

    // stream, once in_ready has risen after the reset
    out_ready = ($urandom % 4) != 0;
    if (cycle < RESET_START) begin
      in_valid = 1'bx;
      in_data = 'x;
    end else if (ready_rises > 0 && sent < stream.size()) begin
      in_valid = 1'b1;
      in_data = stream[sent];
    end else begin
      in_valid = 1'b0;
      in_data = 'x;
    end

    // results
    if (cycle == CYCLES) begin
      $display("%0d cycles checked from cycle %0d, %0d with in_ready or out_valid unknown", checked,
               RESET_START + 3, unknown);
      $display("%0d of %0d beats sent, %0d rises of in_ready, %0d of %0d result beats, %0d with out_data unknown",
               sent, stream.size(), ready_rises, beats, EXPECTED_BEATS, unknown_beats);
      if (unknown != 0)
        $display("FAIL control: in_ready or out_valid unknown in %0d cycles after reset", unknown);
      if (sent != stream.size())
        $display("FAIL stream: %0d of %0d beats sent", sent, stream.size());
      if (beats != EXPECTED_BEATS)
        $display("FAIL results: %0d of %0d beats received", beats, EXPECTED_BEATS);
      if (unknown_beats != 0)
        $display("FAIL results: out_data unknown in %0d beats", unknown_beats);
      $display("reset x simulation: done");
      $finish;
    end
  end

endmodule
