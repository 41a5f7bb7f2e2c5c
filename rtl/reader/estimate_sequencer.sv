module estimate_sequencer
  import crosstrack_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               sector_start,
  input  logic                               sector_end,
  input  logic                               top_hold,
  input  logic                               start_ready,

  input  logic                               gram_valid,
  input  logic [GRAM_INDEX_WIDTH-1:0]        gram_index,
  input  logic [GRAM_WIDTH-1:0]              gram_data,

  input  logic                               total_valid,
  input  logic [OFFSET_WIDTH-1:0]            floor_register,
  input  logic                               solver_done,

  output logic                               solver_start,
  output logic [GRAM_TERMS*GRAM_WIDTH-1:0]   gram,
  output logic [OFFSET_WIDTH-1:0]            floor_held,
  output logic                               sector_top_hold,
  output logic                               sector_sample_hold
);

  logic                   open_sample_hold;
  logic [GRAM_TERMS-1:0]  term_load;
  logic [GRAM_TERMS-1:0]  gram_received;
  logic                   totals_ready;
  logic                   solving;
  logic                   launch;

  // holds of the open and of the closed sector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_sample_hold <= 1'b0;
      sector_top_hold <= 1'b0;
      sector_sample_hold <= 1'b0;
    end else begin
      if (sector_start) begin
        open_sample_hold <= ~start_ready;
      end
      if (sector_end) begin
        sector_top_hold <= top_hold;
        sector_sample_hold <= sector_start ? ~start_ready : open_sample_hold;
      end
    end
  end

  // gram terms, one clock gate per term
  for (genvar i = 0; i < GRAM_TERMS; i++) begin : terms

    logic                   term_clock;
    logic [GRAM_WIDTH-1:0]  term;

    assign term_load[i] = gram_valid & (gram_index == GRAM_INDEX_WIDTH'(i));

    clock_gate term_gate (
      .clk       (clk),
      .enable    (term_load[i]),
      .scan_en   (scan_en),
      .gated_clk (term_clock)
    );

    always_ff @(posedge term_clock) begin
      term <= gram_data;
    end

    assign gram[GRAM_WIDTH*i +: GRAM_WIDTH] = term;

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_received <= '0;
    end else begin
      gram_received <= term_load | (gram_received & {GRAM_TERMS{~launch}});
    end
  end

  // solver start once the totals and all six terms are in
  assign launch = totals_ready & (&gram_received) & ~solving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      totals_ready <= 1'b0;
      solving <= 1'b0;
      solver_start <= 1'b0;
    end else begin
      totals_ready <= total_valid | (totals_ready & ~launch);
      solving <= launch | (solving & ~solver_done);
      solver_start <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      floor_held <= floor_register;
    end
  end

endmodule
