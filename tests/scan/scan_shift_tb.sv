`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;
  localparam int PAUSE = 10;

  logic         clk = 1'b0;
  logic         clock_running = 1'b1;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         in_valid = 1'b0;
  logic [511:0] in_data = '0;
  logic         out_ready = 1'b1;
  logic [15:0]  scan_in = '0;
  logic         in_ready;
  logic         out_valid;
  logic [255:0] out_data;
  logic [15:0]  scan_out;

  penghu_agg dut (.*);

  // shift clock, 10 ns
  always #5 begin
    if (clock_running)
      clk = ~clk;
  end

  int unsigned length [CHAINS];
  int unsigned inverted [CHAINS];
  int unsigned longest;
  bit          sent [CHAINS][$];
  bit          received [CHAINS][$];
  int          failures;

  task automatic clear();
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain].delete();
      received[chain].delete();
    end
  endtask

  // one bit per chain and cycle, scan_out sampled before scan_in changes
  task automatic shift(input int cycles, input bit pattern);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        received[chain].push_back(scan_out[chain]);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern ? 1'(((sent[chain].size() + chain) >> 1) & 1) : 1'($urandom);
      for (int chain = 0; chain < CHAINS; chain++)
        sent[chain].push_back(scan_in[chain]);
    end
  endtask

  function automatic int mismatches(int chain, int delay, bit invert);
    int count = 0;
    for (int cycle = 0; cycle + delay < received[chain].size(); cycle++)
      if (received[chain][cycle + delay] != (sent[chain][cycle] ^ invert))
        count++;
    return count;
  endfunction

  // report the delay and polarity that scan_out does follow
  task automatic diagnose(input int chain, input string phase);
    for (int delay = 1; delay + MARGIN < received[chain].size(); delay++)
      for (int invert = 0; invert < 2; invert++)
        if (mismatches(chain, delay, 1'(invert)) == 0) begin
          $display("chain %0d %s: scan_out follows scan_in after %0d cycles, %s", chain, phase, delay,
                   invert ? "inverted" : "true");
          return;
        end
    $display("chain %0d %s: scan_out follows scan_in at no delay up to %0d cycles", chain, phase,
             received[chain].size() - MARGIN - 1);
  endtask

  task automatic check(input string phase);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int checked;
      int wrong;
      if (length[chain] == 0) begin
        $display("chain %0d %s: no expected length", chain, phase);
        failures++;
        diagnose(chain, phase);
        continue;
      end
      checked = received[chain].size() - int'(length[chain]);
      wrong = mismatches(chain, length[chain], inverted[chain] != 0);
      $display("chain %0d %s: %0d bits checked, %0d wrong", chain, phase, checked, wrong);
      if (wrong != 0) begin
        failures++;
        diagnose(chain, phase);
      end
    end
  endtask

  initial begin
    longest = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        length[chain] = 0;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]))
        inverted[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (longest == 0)
      $fatal(1, "no chain lengths given");

    // random stream, then a flush so that every bit leaves
    clear();
    shift(longest + MARGIN, 1'b0);
    shift(longest + MARGIN, 1'b0);
    check("stream");

    // load 0011, stop the clock, unload
    clear();
    shift(longest, 1'b1);
    clock_running = 1'b0;
    #(10 * PAUSE + 2);
    clock_running = 1'b1;
    shift(longest + MARGIN, 1'b0);
    check("unload");

    $display("scan shift simulation: %0d failures", failures);
    $finish;
  end

endmodule

// bound into every clock gate of the netlist
module scan_gate_monitor (
  input logic CLK,
  input logic ENA,
  input logic GCLK
);

  int unsigned clock_edges = 0;
  int unsigned passed_edges = 0;
  int unsigned enable_low_edges = 0;
  logic        enable_held = 1'b1;

  // The latch holds the enable of the low phase, so it is sampled there. The
  // first edge comes before any low phase and is not counted as one with the
  // enable low.
  always @(negedge CLK)
    enable_held <= ENA;

  always @(posedge CLK)
    clock_edges++;

  always @(posedge GCLK) begin
    passed_edges++;
    if (!enable_held)
      enable_low_edges++;
  end

  final
    $display("gate %m: %0d shift edges, %0d passed, %0d with the enable low", clock_edges,
             passed_edges, enable_low_edges);

endmodule
