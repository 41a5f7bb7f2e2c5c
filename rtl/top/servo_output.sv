module servo_output
  import crosstrack_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [READERS-1:0]            offset_valid,
  input  logic [READERS*OFFSET_WIDTH-1:0] offset_value,
  input  logic [READERS-1:0]            offset_flag,
  input  logic [READERS*SET_WIDTH-1:0]  offset_set,

  output logic [READERS-1:0]            servo_valid,
  output logic [READERS*OFFSET_WIDTH-1:0] servo_offset,
  output logic [READERS-1:0]            servo_flag,
  output logic [READERS*SET_WIDTH-1:0]  servo_set
);

  logic offset_load;
  logic offset_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      servo_valid <= '0;
    end else begin
      servo_valid <= offset_valid;
    end
  end

  // the gate opens in reset too, so that the reset still loads
  assign offset_load = (|offset_valid) | ~rst_n;

  clock_gate offset_gate (
    .clk       (clk),
    .enable    (offset_load),
    .scan_en   (scan_en),
    .gated_clk (offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    if (!rst_n) begin
      servo_offset <= '0;
      servo_flag <= '0;
      servo_set <= '0;
    end else begin
      for (int r = 0; r < READERS; r++) begin
        if (offset_valid[r]) begin
          servo_offset[OFFSET_WIDTH*r +: OFFSET_WIDTH] <= offset_value[OFFSET_WIDTH*r +: OFFSET_WIDTH];
          servo_flag[r] <= offset_flag[r];
          servo_set[SET_WIDTH*r +: SET_WIDTH] <= offset_set[SET_WIDTH*r +: SET_WIDTH];
        end
      end
    end
  end

endmodule
