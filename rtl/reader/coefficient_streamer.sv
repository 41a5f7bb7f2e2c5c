module coefficient_streamer
  import crosstrack_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  select_valid,
  input  logic [SET_WIDTH-1:0]                  select_set,

  output logic                                  stream_read,
  output logic [SET_WIDTH-1:0]                  stream_set,
  input  logic                                  stream_hold,
  output logic                                  beat_load,
  output logic                                  beat_advance,
  input  logic [COEF_WIDTH-1:0]                 beat_data,

  input  logic [(READERS-1)*COEF_WIDTH-1:0]     east_coef_data,
  input  logic [READERS-2:0]                    east_coef_valid,
  input  logic [(READERS-1)*COEF_BEAT_WIDTH-1:0] east_coef_beat,
  output logic [READERS-2:0]                    east_coef_ready,

  output logic [READERS*COEF_WIDTH-1:0]         west_coef_data,
  output logic [READERS-1:0]                    west_coef_valid,
  output logic [READERS*COEF_BEAT_WIDTH-1:0]    west_coef_beat,
  input  logic [READERS-1:0]                    west_coef_ready
);

  localparam logic [COEF_BEAT_WIDTH-1:0] LAST_BEAT = '1;

  logic                        pending_valid;
  logic [SET_WIDTH-1:0]        pending_set;
  logic                        streaming;
  logic                        lane_valid;
  logic [COEF_BEAT_WIDTH-1:0]  lane_beat;
  logic                        transfer;
  logic                        set_sent;

  // pending set, a newer selection replaces an older one not yet read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= select_valid | (pending_valid & ~stream_read);
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      pending_set <= select_set;
    end
  end

  // the bank is read only once the previous set has left the beat register
  // and the bank holds no write burst
  assign stream_read = pending_valid & ~streaming & ~stream_hold;
  assign stream_set = pending_set;
  assign transfer = lane_valid & west_coef_ready[0];
  assign set_sent = transfer & (lane_beat == LAST_BEAT);
  assign beat_advance = transfer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      beat_load <= 1'b0;
      lane_valid <= 1'b0;
      lane_beat <= '0;
    end else begin
      streaming <= stream_read | (streaming & ~set_sent);
      beat_load <= stream_read;
      lane_valid <= beat_load | (lane_valid & ~set_sent);
      if (beat_load) begin
        lane_beat <= '0;
      end else if (transfer) begin
        lane_beat <= lane_beat + 1'b1;
      end
    end
  end

  // own lane
  assign west_coef_data[COEF_WIDTH-1:0] = beat_data;
  assign west_coef_valid[0] = lane_valid;
  assign west_coef_beat[COEF_BEAT_WIDTH-1:0] = lane_beat;

  // lanes from the east, one relay station each
  for (genvar k = 0; k < READERS - 1; k++) begin : lanes

    relay_station #(
      .WIDTH (COEF_BEAT_WIDTH + COEF_WIDTH)
    ) station (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (east_coef_valid[k]),
      .in_data   ({east_coef_beat[COEF_BEAT_WIDTH*k +: COEF_BEAT_WIDTH], east_coef_data[COEF_WIDTH*k +: COEF_WIDTH]}),
      .in_ready  (east_coef_ready[k]),
      .out_valid (west_coef_valid[k+1]),
      .out_data  ({west_coef_beat[COEF_BEAT_WIDTH*(k+1) +: COEF_BEAT_WIDTH], west_coef_data[COEF_WIDTH*(k+1) +: COEF_WIDTH]}),
      .out_ready (west_coef_ready[k+1])
    );

  end

endmodule
