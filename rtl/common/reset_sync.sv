module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [1:0] stages;

  // no reset on these two flops, they are the synchronizer
  always_ff @(posedge clk) begin
    stages <= {stages[0], rst_in_n};
  end

  assign rst_out_n = stages[1];

endmodule
