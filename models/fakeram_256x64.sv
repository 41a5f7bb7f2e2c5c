module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // A write replaces the whole word. The kit's behavioural model ORs the
  // write data into the old word, which no single-port memory does and
  // which would hide a set written over another.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;

        // read data is not defined after a write cycle
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end else begin
      // as the kit's model: an edge without the chip enable loses the output
      rd_out <= 'x;
    end
  end

endmodule
