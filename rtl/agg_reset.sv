module agg_reset #(
  parameter int UNITS = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             port_rst_n,
  output logic [UNITS-1:0] unit_rst_n
);

  logic capture_rst_n;

  always_ff @(posedge clk) begin
    capture_rst_n <= rst_n;
    port_rst_n <= capture_rst_n;
  end

  // one register per unit, kept so that synthesis does not merge the copies
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    (* keep *)
    always_ff @(posedge clk) begin
      unit_rst_n[unit] <= port_rst_n;
    end
  end

endmodule
