module broadcast_launch
  import crosstrack_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [STREAM_BUS_WIDTH-1:0]   stream,
  input  logic                          stream_valid,
  input  logic                          sector_start,
  input  logic                          sector_end,
  input  logic                          sector_hold,
  input  logic                          sector_apply,
  input  logic                          commit_pending,
  input  logic [GRAM_WIDTH-1:0]         gram_data,
  input  logic                          gram_valid,
  input  logic [GRAM_INDEX_WIDTH-1:0]   gram_index,

  output logic [STREAM_BUS_WIDTH-1:0]   bcast_stream,
  output logic                          bcast_stream_valid,
  output logic                          bcast_sector_start,
  output logic                          bcast_sector_end,
  output logic                          bcast_hold,
  output logic                          bcast_apply,
  output logic                          bcast_commit_pending,
  output logic [GRAM_WIDTH-1:0]         bcast_gram_data,
  output logic                          bcast_gram_valid,
  output logic [GRAM_INDEX_WIDTH-1:0]   bcast_gram_index,
  output logic                          bcast_rst_n,
  output logic                          partitions_in_reset
);

  localparam int CHAIN_DELAY = READERS;

  logic [CHAIN_DELAY-1:0] reset_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_stream_valid <= 1'b0;
      bcast_sector_start <= 1'b0;
      bcast_sector_end <= 1'b0;
      bcast_hold <= 1'b0;
      bcast_apply <= 1'b0;
      bcast_commit_pending <= 1'b0;
      bcast_gram_valid <= 1'b0;
    end else begin
      bcast_stream_valid <= stream_valid;
      bcast_sector_start <= sector_start;
      bcast_sector_end <= sector_end;
      bcast_hold <= sector_hold;
      bcast_apply <= sector_apply;
      bcast_commit_pending <= commit_pending;
      bcast_gram_valid <= gram_valid;
    end
  end

  always_ff @(posedge clk) begin
    bcast_stream <= stream;
    bcast_gram_data <= gram_data;
    bcast_gram_index <= gram_index;
  end

  // reset copy that leaves reset on the same cycle as the partitions
  always_ff @(posedge clk) begin
    bcast_rst_n <= rst_n;
    reset_copy <= {reset_copy[CHAIN_DELAY-2:0], bcast_rst_n};
  end

  assign partitions_in_reset = ~reset_copy[CHAIN_DELAY-1];

endmodule
