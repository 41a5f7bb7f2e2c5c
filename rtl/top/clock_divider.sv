module clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic axi_clk,
  output logic axi_phase
);

  logic previous_rst_n;

  // the phase is cleared only on the first cycle of a reset, so axi_clk keeps running through it
  always_ff @(posedge clk) begin
    previous_rst_n <= rst_n;
    if (previous_rst_n & ~rst_n) begin
      axi_phase <= 1'b0;
    end else begin
      axi_phase <= ~axi_phase;
    end
  end

  clock_gate divider_gate (
    .clk       (clk),
    .enable    (axi_phase),
    .scan_en   (scan_en),
    .gated_clk (axi_clk)
  );

endmodule
