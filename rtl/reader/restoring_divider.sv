module restoring_divider (
  input  logic               clk,
  input  logic               scan_en,

  input  logic signed [72:0] value,
  input  logic               load_dividend,
  input  logic               load_divisor,
  input  logic               compare,
  input  logic               iterate,

  output logic [16:0]        quotient
);

  localparam int WIDTH = 73;

  logic                    remainder_clk;
  logic                    divisor_clk;
  logic                    quotient_clk;
  logic signed [WIDTH-1:0] remainder;
  logic signed [WIDTH-1:0] divisor;
  logic signed [WIDTH:0]   trial;
  logic signed [WIDTH:0]   difference;
  logic                    not_less;

  clock_gate remainder_gate (
    .clk       (clk),
    .enable    (load_dividend | compare | iterate),
    .scan_en   (scan_en),
    .gated_clk (remainder_clk)
  );

  clock_gate divisor_gate (
    .clk       (clk),
    .enable    (load_divisor),
    .scan_en   (scan_en),
    .gated_clk (divisor_clk)
  );

  clock_gate quotient_gate (
    .clk       (clk),
    .enable    (compare | iterate),
    .scan_en   (scan_en),
    .gated_clk (quotient_clk)
  );

  // one quotient bit per step
  // the compare step tests the dividend itself, so its bit is the integer part of the quotient
  assign trial = iterate ? {remainder, 1'b0} : (WIDTH+1)'(remainder);
  assign difference = trial - (WIDTH+1)'(divisor);
  assign not_less = ~difference[WIDTH];

  always_ff @(posedge remainder_clk) begin
    if (load_dividend) begin
      remainder <= value;
    end else begin
      remainder <= not_less ? difference[WIDTH-1:0] : trial[WIDTH-1:0];
    end
  end

  always_ff @(posedge divisor_clk) begin
    divisor <= value;
  end

  always_ff @(posedge quotient_clk) begin
    quotient <= {quotient[15:0], not_less};
  end

endmodule
