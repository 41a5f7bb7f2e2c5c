module sample_stage
  import crosstrack_pkg::*;
(
  input  logic                                      clk,
  input  logic [1:0]                                reader_index,
  input  logic [READERS*SAMPLE_WORD_WIDTH-1:0]      west_smp_data,
  output logic [(READERS-1)*SAMPLE_WORD_WIDTH-1:0]  east_smp_data,
  output logic [SAMPLE_WORD_WIDTH-1:0]              sample_word
);

  logic [READERS*SAMPLE_WORD_WIDTH-1:0] lanes;
  logic [SAMPLE_WORD_WIDTH-1:0]         padding [3];

  // lane station
  always_ff @(posedge clk) begin
    lanes <= west_smp_data;
  end

  assign east_smp_data = lanes[READERS*SAMPLE_WORD_WIDTH-1:SAMPLE_WORD_WIDTH];

  // padding up to stage 4
  always_ff @(posedge clk) begin
    padding[0] <= lanes[SAMPLE_WORD_WIDTH-1:0];
    padding[1] <= padding[0];
    padding[2] <= padding[1];
  end

  always_comb begin
    case (reader_index)
      2'd0:    sample_word = padding[2];
      2'd1:    sample_word = padding[1];
      2'd2:    sample_word = padding[0];
      default: sample_word = lanes[SAMPLE_WORD_WIDTH-1:0];
    endcase
  end

endmodule
