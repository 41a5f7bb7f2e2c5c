module broadcast_stage
  import crosstrack_pkg::*;
(
  input  logic                          clk,
  input  logic [1:0]                    reader_index,

  input  logic [STREAM_BUS_WIDTH-1:0]   east_bcast_stream,
  input  logic                          east_bcast_stream_valid,
  input  logic                          east_bcast_sector_start,
  input  logic                          east_bcast_sector_end,
  input  logic                          east_bcast_hold,
  input  logic                          east_bcast_apply,
  input  logic                          east_bcast_commit_pending,
  input  logic [GRAM_WIDTH-1:0]         east_bcast_gram_data,
  input  logic                          east_bcast_gram_valid,
  input  logic [GRAM_INDEX_WIDTH-1:0]   east_bcast_gram_index,
  input  logic                          east_bcast_rst_n,

  output logic [STREAM_BUS_WIDTH-1:0]   west_bcast_stream,
  output logic                          west_bcast_stream_valid,
  output logic                          west_bcast_sector_start,
  output logic                          west_bcast_sector_end,
  output logic                          west_bcast_hold,
  output logic                          west_bcast_apply,
  output logic                          west_bcast_commit_pending,
  output logic [GRAM_WIDTH-1:0]         west_bcast_gram_data,
  output logic                          west_bcast_gram_valid,
  output logic [GRAM_INDEX_WIDTH-1:0]   west_bcast_gram_index,
  output logic                          west_bcast_rst_n,

  output logic [STREAM_BUS_WIDTH-1:0]   stream,
  output logic                          stream_valid,
  output logic                          sector_start,
  output logic                          sector_end,
  output logic                          hold,
  output logic                          apply,
  output logic                          commit_pending,
  output logic [GRAM_WIDTH-1:0]         gram_data,
  output logic                          gram_valid,
  output logic [GRAM_INDEX_WIDTH-1:0]   gram_index,
  output logic                          rst_n
);

  localparam int WIDTH = STREAM_BUS_WIDTH + GRAM_WIDTH + GRAM_INDEX_WIDTH + 8;

  logic [WIDTH-1:0] arriving;
  logic [WIDTH-1:0] station;
  logic [WIDTH-1:0] later [2];
  logic [WIDTH-1:0] aligned;

  assign arriving = {east_bcast_rst_n,
                     east_bcast_gram_index,
                     east_bcast_gram_valid,
                     east_bcast_gram_data,
                     east_bcast_commit_pending,
                     east_bcast_apply,
                     east_bcast_hold,
                     east_bcast_sector_end,
                     east_bcast_sector_start,
                     east_bcast_stream_valid,
                     east_bcast_stream};

  // chain station without reset, as the chain carries the reset itself
  always_ff @(posedge clk) begin
    station <= arriving;
  end

  assign {west_bcast_rst_n,
          west_bcast_gram_index,
          west_bcast_gram_valid,
          west_bcast_gram_data,
          west_bcast_commit_pending,
          west_bcast_apply,
          west_bcast_hold,
          west_bcast_sector_end,
          west_bcast_sector_start,
          west_bcast_stream_valid,
          west_bcast_stream} = station;

  // alignment delay of reader_index cycles
  // the select sits in front of the last flop, so every aligned bit leaves a flop
  always_ff @(posedge clk) begin
    later[0] <= station;
    later[1] <= later[0];
  end

  always_ff @(posedge clk) begin
    case (reader_index)
      2'd0:    aligned <= arriving;
      2'd1:    aligned <= station;
      2'd2:    aligned <= later[0];
      default: aligned <= later[1];
    endcase
  end

  assign {rst_n,
          gram_index,
          gram_valid,
          gram_data,
          commit_pending,
          apply,
          hold,
          sector_end,
          sector_start,
          stream_valid,
          stream} = aligned;

endmodule
