// relay station after "Latency-insensitive interface circuits", section III
module relay_station #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             stalled;
  logic [WIDTH-1:0] auxiliary_data;
  logic             refused;
  logic             enter_stall;
  logic             load_main;

  assign refused = out_valid & ~out_ready;
  assign enter_stall = ~stalled & refused & in_valid;
  assign load_main = ~stalled & ~refused;

  // controller
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stalled <= 1'b0;
      in_ready <= 1'b0;
      out_valid <= 1'b0;
    end else if (stalled) begin
      if (out_ready) begin
        stalled <= 1'b0;
        in_ready <= 1'b1;
      end
    end else begin
      stalled <= enter_stall;
      in_ready <= ~enter_stall;
      if (load_main) begin
        out_valid <= in_valid;
      end
    end
  end

  // main and auxiliary storage
  always_ff @(posedge clk) begin
    if (stalled & out_ready) begin
      out_data <= auxiliary_data;
    end else if (load_main & in_valid) begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (enter_stall) begin
      auxiliary_data <= in_data;
    end
  end

endmodule
