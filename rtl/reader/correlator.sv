module correlator
  import crosstrack_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [SAMPLE_WORD_WIDTH-1:0] samples,
  input  logic [STREAM_BUS_WIDTH-1:0]  stream,
  input  logic                         stream_valid,
  input  logic                         sector_start,
  input  logic                         sector_end,

  output logic [TRACKS*32-1:0]         corr_total,
  output logic [31:0]                  energy_total,
  output logic                         total_valid
);

  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + STREAM_WIDTH;
  localparam int SQUARE_WIDTH = 2 * SAMPLE_WIDTH - 1;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 2;
  localparam int TOTAL_WIDTH = 32;

  typedef struct packed {
    logic [SUM_WIDTH-1:0] sum;
    logic [SUM_WIDTH-1:0] carry;
  } redundant_t;

  logic signed [SAMPLE_WIDTH-1:0]  sample_in [CORRELATED_PHASES];
  logic signed [STREAM_WIDTH-1:0]  stream_in [TRACKS][CORRELATED_PHASES];
  logic signed [PRODUCT_WIDTH-1:0] cross_product [TRACKS][CORRELATED_PHASES];
  logic [SQUARE_WIDTH-1:0]         square [CORRELATED_PHASES];
  redundant_t                      cross_rows_next [TRACKS];
  redundant_t                      square_rows_next;
  redundant_t                      cross_rows [TRACKS];
  redundant_t                      square_rows;
  logic signed [SUM_WIDTH-1:0]     cross_sum [TRACKS];
  logic [SUM_WIDTH-1:0]            square_sum;
  logic signed [TOTAL_WIDTH-1:0]   cross_accumulated [TRACKS];
  logic [TOTAL_WIDTH-1:0]          energy_accumulated;

  logic start_in;
  logic end_in;
  logic start_multiplied;
  logic end_multiplied;
  logic start_compressed;
  logic end_compressed;
  logic start_summed;
  logic end_summed;
  logic sector_open;
  logic sector_closed;
  logic total_clock;

  // full adders across a word
  function automatic redundant_t compress(
    input logic [SUM_WIDTH-1:0] a,
    input logic [SUM_WIDTH-1:0] b,
    input logic [SUM_WIDTH-1:0] c
  );
    redundant_t result;
    result.sum = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // input register
  // samples of a cycle without stream_valid enter as zero, so that cycle adds nothing to any sum
  always_ff @(posedge clk) begin
    for (int p = 0; p < CORRELATED_PHASES; p++) begin
      sample_in[p] <= stream_valid ? samples[SAMPLE_WIDTH*p +: SAMPLE_WIDTH] : '0;
      for (int t = 0; t < TRACKS; t++) begin
        stream_in[t][p] <= stream[PHASES*STREAM_WIDTH*t + STREAM_WIDTH*p +: STREAM_WIDTH];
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
      start_in <= stream_valid & sector_start;
      end_in <= stream_valid & sector_end;
      start_multiplied <= start_in;
      end_multiplied <= end_in;
      start_compressed <= start_multiplied;
      end_compressed <= end_multiplied;
      start_summed <= start_compressed;
      end_summed <= end_compressed;
    end
  end

  // products
  always_ff @(posedge clk) begin
    for (int p = 0; p < CORRELATED_PHASES; p++) begin
      square[p] <= sample_in[p] * sample_in[p];
      for (int t = 0; t < TRACKS; t++) begin
        cross_product[t][p] <= sample_in[p] * stream_in[t][p];
      end
    end
  end

  // phases to a carry-save pair of rows
  always_comb begin
    for (int t = 0; t < TRACKS; t++) begin
      cross_rows_next[t].sum = SUM_WIDTH'(cross_product[t][0]);
      cross_rows_next[t].carry = SUM_WIDTH'(cross_product[t][1]);
      for (int p = 2; p < CORRELATED_PHASES; p++) begin
        cross_rows_next[t] = compress(cross_rows_next[t].sum, cross_rows_next[t].carry, SUM_WIDTH'(cross_product[t][p]));
      end
    end
    square_rows_next.sum = SUM_WIDTH'(square[0]);
    square_rows_next.carry = SUM_WIDTH'(square[1]);
    for (int p = 2; p < CORRELATED_PHASES; p++) begin
      square_rows_next = compress(square_rows_next.sum, square_rows_next.carry, SUM_WIDTH'(square[p]));
    end
  end

  always_ff @(posedge clk) begin
    cross_rows <= cross_rows_next;
    square_rows <= square_rows_next;
  end

  // carry-propagate add, exact because every sum fits the row width
  always_ff @(posedge clk) begin
    for (int t = 0; t < TRACKS; t++) begin
      cross_sum[t] <= cross_rows[t].sum + cross_rows[t].carry;
    end
    square_sum <= square_rows.sum + square_rows.carry;
  end

  // sector accumulation
  always_ff @(posedge clk) begin
    for (int t = 0; t < TRACKS; t++) begin
      cross_accumulated[t] <= (start_summed ? '0 : cross_accumulated[t]) + TOTAL_WIDTH'(cross_sum[t]);
    end
    energy_accumulated <= (start_summed ? '0 : energy_accumulated) + TOTAL_WIDTH'(square_sum);
  end

  // a start in the closing cycle makes a one-cycle sector and drops any open one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_open <= 1'b0;
      sector_closed <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      sector_open <= (sector_open | start_summed) & ~end_summed;
      sector_closed <= (sector_open | start_summed) & end_summed;
      total_valid <= sector_closed;
    end
  end

  // totals held until the next sector closes
  clock_gate total_gate (
    .clk       (clk),
    .enable    (sector_closed),
    .scan_en   (scan_en),
    .gated_clk (total_clock)
  );

  always_ff @(posedge total_clock) begin
    for (int t = 0; t < TRACKS; t++) begin
      corr_total[TOTAL_WIDTH*t +: TOTAL_WIDTH] <= cross_accumulated[t];
    end
    energy_total <= energy_accumulated;
  end

endmodule
