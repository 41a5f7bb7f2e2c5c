module gram_accumulator
  import crosstrack_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [STREAM_BUS_WIDTH-1:0]   stream,
  input  logic                          stream_valid,
  input  logic                          sector_start,
  input  logic                          sector_end,

  output logic [GRAM_WIDTH-1:0]         gram_data,
  output logic                          gram_valid,
  output logic [GRAM_INDEX_WIDTH-1:0]   gram_index
);

  localparam int PRODUCT_WIDTH = 2 * STREAM_WIDTH;
  localparam int TERM_SUM_WIDTH = PRODUCT_WIDTH + 2;
  localparam int FIRST_TRACK [GRAM_TERMS] = '{0, 0, 0, 1, 1, 2};
  localparam int SECOND_TRACK [GRAM_TERMS] = '{0, 1, 2, 1, 2, 2};

  typedef struct packed {
    logic [TERM_SUM_WIDTH-1:0] sum;
    logic [TERM_SUM_WIDTH-1:0] carry;
  } redundant_t;

  logic signed [STREAM_WIDTH-1:0]   stream_in [TRACKS][CORRELATED_PHASES];
  logic signed [PRODUCT_WIDTH-1:0]  product [GRAM_TERMS][CORRELATED_PHASES];
  redundant_t                       rows_next [GRAM_TERMS];
  redundant_t                       rows [GRAM_TERMS];
  logic signed [TERM_SUM_WIDTH-1:0] term_sum [GRAM_TERMS];
  logic signed [GRAM_WIDTH-1:0]     accumulated [GRAM_TERMS];
  logic signed [GRAM_WIDTH-1:0]     accumulate_next [GRAM_TERMS];
  logic [GRAM_WIDTH-1:0]            holding [GRAM_TERMS];
  logic                             holding_clk;

  logic                             start_in;
  logic                             end_in;
  logic                             start_multiplied;
  logic                             end_multiplied;
  logic                             start_compressed;
  logic                             end_compressed;
  logic                             start_summed;
  logic                             end_summed;

  logic                             transfer_active;
  logic [GRAM_INDEX_WIDTH-1:0]      transfer_next;

  // full adders across a word
  function automatic redundant_t compress(
    input logic [TERM_SUM_WIDTH-1:0] a,
    input logic [TERM_SUM_WIDTH-1:0] b,
    input logic [TERM_SUM_WIDTH-1:0] c
  );
    redundant_t result;
    result.sum = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // input register, a copy of the streams beside the products
  // streams of a cycle without stream_valid enter as zero, so that cycle adds nothing to any term
  always_ff @(posedge clk) begin
    for (int t = 0; t < TRACKS; t++) begin
      for (int p = 0; p < CORRELATED_PHASES; p++) begin
        stream_in[t][p] <= stream_valid ? stream[PHASES*STREAM_WIDTH*t + STREAM_WIDTH*p +: STREAM_WIDTH] : '0;
      end
    end
  end

  // markers alongside the stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_in <= 1'b0;
      end_in <= 1'b0;
      start_multiplied <= 1'b0;
      end_multiplied <= 1'b0;
      start_compressed <= 1'b0;
      end_compressed <= 1'b0;
      start_summed <= 1'b0;
      end_summed <= 1'b0;
    end else begin
      start_in <= sector_start;
      end_in <= sector_end;
      start_multiplied <= start_in;
      end_multiplied <= end_in;
      start_compressed <= start_multiplied;
      end_compressed <= end_multiplied;
      start_summed <= start_compressed;
      end_summed <= end_compressed;
    end
  end

  for (genvar g = 0; g < GRAM_TERMS; g++) begin : term

    // products of the correlated phases
    always_ff @(posedge clk) begin
      for (int p = 0; p < CORRELATED_PHASES; p++) begin
        product[g][p] <= stream_in[FIRST_TRACK[g]][p] * stream_in[SECOND_TRACK[g]][p];
      end
    end

    // phases to a carry-save pair of rows
    always_comb begin
      rows_next[g].sum = TERM_SUM_WIDTH'(product[g][0]);
      rows_next[g].carry = TERM_SUM_WIDTH'(product[g][1]);
      for (int p = 2; p < CORRELATED_PHASES; p++) begin
        rows_next[g] = compress(rows_next[g].sum, rows_next[g].carry, TERM_SUM_WIDTH'(product[g][p]));
      end
    end

    always_ff @(posedge clk) begin
      rows[g] <= rows_next[g];
    end

    // carry-propagate add, exact because every sum fits the row width
    always_ff @(posedge clk) begin
      term_sum[g] <= rows[g].sum + rows[g].carry;
    end

    // sector accumulation
    assign accumulate_next[g] = (start_summed ? '0 : accumulated[g]) + GRAM_WIDTH'(term_sum[g]);

    always_ff @(posedge clk) begin
      accumulated[g] <= accumulate_next[g];
    end

    always_ff @(posedge holding_clk) begin
      holding[g] <= accumulate_next[g];
    end

  end

  // holding copy, so that the next sector may start on the following cycle
  clock_gate holding_gate (
    .clk       (clk),
    .enable    (end_summed),
    .scan_en   (scan_en),
    .gated_clk (holding_clk)
  );

  // six beats after each sector end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_active <= 1'b0;
      transfer_next <= '0;
      gram_valid <= 1'b0;
    end else begin
      gram_valid <= transfer_active & ~end_summed;
      if (end_summed) begin
        transfer_active <= 1'b1;
        transfer_next <= '0;
      end else if (transfer_active) begin
        transfer_active <= transfer_next != GRAM_INDEX_WIDTH'(GRAM_TERMS - 1);
        transfer_next <= transfer_next + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer_active) begin
      gram_index <= transfer_next;
      for (int g = 0; g < GRAM_TERMS; g++) begin
        if (transfer_next == GRAM_INDEX_WIDTH'(g)) begin
          gram_data <= holding[g];
        end
      end
    end
  end

endmodule
