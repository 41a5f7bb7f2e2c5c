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

  logic signed [PRODUCT_WIDTH-1:0]  product [GRAM_TERMS][CORRELATED_PHASES];
  logic signed [TERM_SUM_WIDTH-1:0] term_sum [GRAM_TERMS];
  logic signed [TERM_SUM_WIDTH-1:0] term_sum_next [GRAM_TERMS];
  logic signed [GRAM_WIDTH-1:0]     accumulated [GRAM_TERMS];
  logic signed [GRAM_WIDTH-1:0]     accumulate_next [GRAM_TERMS];
  logic [GRAM_WIDTH-1:0]            holding [GRAM_TERMS];
  logic                             holding_clk;

  logic                             valid_multiplied;
  logic                             start_multiplied;
  logic                             end_multiplied;
  logic                             valid_summed;
  logic                             start_summed;
  logic                             end_summed;

  logic                             transfer_active;
  logic [GRAM_INDEX_WIDTH-1:0]      transfer_next;

  // markers alongside the three stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_multiplied <= 1'b0;
      start_multiplied <= 1'b0;
      end_multiplied <= 1'b0;
      valid_summed <= 1'b0;
      start_summed <= 1'b0;
      end_summed <= 1'b0;
    end else begin
      valid_multiplied <= stream_valid;
      start_multiplied <= sector_start;
      end_multiplied <= sector_end;
      valid_summed <= valid_multiplied;
      start_summed <= start_multiplied;
      end_summed <= end_multiplied;
    end
  end

  for (genvar g = 0; g < GRAM_TERMS; g++) begin : term

    // products of the correlated phases
    for (genvar p = 0; p < CORRELATED_PHASES; p++) begin : phase

      logic signed [STREAM_WIDTH-1:0] first;
      logic signed [STREAM_WIDTH-1:0] second;

      assign first = stream[PHASES*STREAM_WIDTH*FIRST_TRACK[g] + STREAM_WIDTH*p +: STREAM_WIDTH];
      assign second = stream[PHASES*STREAM_WIDTH*SECOND_TRACK[g] + STREAM_WIDTH*p +: STREAM_WIDTH];

      always_ff @(posedge clk) begin
        product[g][p] <= first * second;
      end

    end

    always_comb begin
      logic signed [TERM_SUM_WIDTH-1:0] sum;
      sum = '0;
      for (int p = 0; p < CORRELATED_PHASES; p++) begin
        sum = sum + TERM_SUM_WIDTH'(product[g][p]);
      end
      term_sum_next[g] = sum;
    end

    always_ff @(posedge clk) begin
      term_sum[g] <= term_sum_next[g];
    end

    // sector accumulation
    assign accumulate_next[g] = (start_summed ? '0 : accumulated[g]) + (valid_summed ? GRAM_WIDTH'(term_sum[g]) : '0);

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
