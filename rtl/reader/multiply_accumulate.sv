module multiply_accumulate (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               enable,

  input  logic signed [53:0] multiplicand,
  input  logic signed [16:0] multiplier,
  input  logic               subtract,
  input  logic               clear,

  output logic signed [72:0] accumulator
);

  localparam int MULTIPLICAND_WIDTH = 54;
  localparam int MULTIPLIER_WIDTH = 17;
  localparam int WIDTH = 73;
  localparam int DIGITS = 9;
  localparam int ROWS = DIGITS + 1;

  logic              pipeline_clk;
  logic [2*DIGITS:0] padded;
  logic [DIGITS-1:0] one_next;
  logic [DIGITS-1:0] two_next;
  logic [DIGITS-1:0] negative_next;

  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand_held;
  logic [DIGITS-1:0]                    one;
  logic [DIGITS-1:0]                    two;
  logic [DIGITS-1:0]                    negative;
  logic                                 clear_held;

  logic [WIDTH-1:0] partial [ROWS];
  logic [WIDTH-1:0] level1 [7];
  logic [WIDTH-1:0] level2 [5];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;
  logic [WIDTH-1:0] total;
  logic [WIDTH-1:0] running;

  function automatic logic [WIDTH-1:0] save_sum(input logic [WIDTH-1:0] a,
                                                input logic [WIDTH-1:0] b,
                                                input logic [WIDTH-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] save_carry(input logic [WIDTH-1:0] a,
                                                  input logic [WIDTH-1:0] b,
                                                  input logic [WIDTH-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  clock_gate pipeline_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  // radix-4 booth digits
  // subtract negates every digit, which negates the product at no cost in depth
  assign padded = {{(2*DIGITS-MULTIPLIER_WIDTH){multiplier[MULTIPLIER_WIDTH-1]}}, multiplier, 1'b0};

  always_comb begin
    logic [2:0] window;
    for (int i = 0; i < DIGITS; i++) begin
      window = padded[2*i +: 3];
      one_next[i] = window[1] ^ window[0];
      two_next[i] = (window == 3'b011) | (window == 3'b100);
      negative_next[i] = (window[2] ^ subtract) & (one_next[i] | two_next[i]);
    end
  end

  always_ff @(posedge pipeline_clk) begin
    multiplicand_held <= multiplicand;
    one <= one_next;
    two <= two_next;
    negative <= negative_next;
    clear_held <= clear;
  end

  // partial products, rows sign-extended to the accumulator width
  // the +1 of each negative row sits in the free low bits of the next row, the last one in a row of its own
  always_comb begin
    logic [WIDTH-1:0] extended;
    logic [WIDTH-1:0] magnitude;
    extended = WIDTH'(multiplicand_held);
    for (int i = 0; i < DIGITS; i++) begin
      magnitude = ({WIDTH{one[i]}} & extended) | ({WIDTH{two[i]}} & (extended << 1));
      partial[i] = (magnitude ^ {WIDTH{negative[i]}}) << (2 * i);
    end
    for (int i = 1; i < DIGITS; i++) begin
      partial[i][2*i-2] = negative[i-1];
    end
    partial[DIGITS] = WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2);
  end

  // carry-save reduction, ten rows to two
  always_comb begin
    level1[0] = save_sum(partial[0], partial[1], partial[2]);
    level1[1] = save_carry(partial[0], partial[1], partial[2]);
    level1[2] = save_sum(partial[3], partial[4], partial[5]);
    level1[3] = save_carry(partial[3], partial[4], partial[5]);
    level1[4] = save_sum(partial[6], partial[7], partial[8]);
    level1[5] = save_carry(partial[6], partial[7], partial[8]);
    level1[6] = partial[9];

    level2[0] = save_sum(level1[0], level1[1], level1[2]);
    level2[1] = save_carry(level1[0], level1[1], level1[2]);
    level2[2] = save_sum(level1[3], level1[4], level1[5]);
    level2[3] = save_carry(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];

    level3[0] = save_sum(level2[0], level2[1], level2[2]);
    level3[1] = save_carry(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level3[3] = level2[4];

    level4[0] = save_sum(level3[0], level3[1], level3[2]);
    level4[1] = save_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
  end

  always_ff @(posedge pipeline_clk) begin
    sum_row <= save_sum(level4[0], level4[1], level4[2]);
    carry_row <= save_carry(level4[0], level4[1], level4[2]);
  end

  // accumulation
  // the adder feeds back from a copy that is cleared a cycle ahead, so neither
  // the clear nor the solver's load on the accumulator sits in the carry loop
  assign total = running + sum_row + carry_row;

  always_ff @(posedge pipeline_clk) begin
    accumulator <= total;
    running <= clear_held ? '0 : total;
  end

endmodule
