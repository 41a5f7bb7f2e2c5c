module coefficient_bank
  import crosstrack_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [7:0]                      stage_write,
  input  logic [REG_DATA_WIDTH-1:0]       stage_data,
  input  logic                            command_valid,
  input  logic                            command_load,
  input  logic [SET_WIDTH-1:0]            command_set,
  output logic                            command_done,
  output logic [255:0]                    staging_words,
  output logic [7:0]                      staging_valid,
  output logic [SET_WIDTH-1:0]            last_set,

  input  logic                            stream_read,
  input  logic [SET_WIDTH-1:0]            stream_set,
  output logic                            stream_hold,
  input  logic                            beat_load,
  input  logic                            beat_advance,
  output logic [COEF_WIDTH-1:0]           beat_data
);

  localparam int SET_WORDS = 8;
  localparam int SET_BITS = SET_WORDS * REG_DATA_WIDTH;

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_READ,
    COMMAND_MERGE,
    COMMAND_WRITE
  } command_state_t;

  command_state_t        state;
  logic                  load_held;
  logic                  merging;
  logic                  writing;
  logic                  memory_enable;
  logic                  memory_clock;
  logic                  memory_write;
  logic [SET_WIDTH-1:0]  memory_address;
  logic [SET_BITS-1:0]   read_data;
  logic                  beat_clock;
  logic [SET_BITS-1:0]   beat_register;

  // commands, with the streamer first on the single port
  assign merging = state == COMMAND_MERGE;
  assign writing = (state == COMMAND_WRITE) & ~stream_read;
  assign command_done = (merging & load_held) | writing;

  // a set is written in a single cycle that a stream read always wins
  assign stream_hold = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= COMMAND_IDLE;
      load_held <= 1'b0;
      last_set <= '0;
    end else begin
      case (state)
        COMMAND_IDLE: begin
          if (command_valid) begin
            state <= COMMAND_READ;
            load_held <= command_load;
            last_set <= command_set;
          end
        end
        COMMAND_READ: begin
          if (!stream_read) begin
            state <= COMMAND_MERGE;
          end
        end
        COMMAND_MERGE: begin
          state <= load_held ? COMMAND_IDLE : COMMAND_WRITE;
        end
        default: begin
          if (!stream_read) begin
            state <= COMMAND_IDLE;
          end
        end
      endcase
    end
  end

  assign memory_enable = stream_read | (state == COMMAND_READ) | (state == COMMAND_WRITE);
  assign memory_write = writing;
  assign memory_address = stream_read ? stream_set : last_set;

  // the bank is idle between set reads and commands, and its view
  // charges every clock edge whatever its enable
  clock_gate memory_gate (
    .clk       (clk),
    .enable    (memory_enable),
    .scan_en   (scan_en),
    .gated_clk (memory_clock)
  );

  coefficient_memory memory (
    .clk        (memory_clock),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (staging_words),
    .read_data  (read_data)
  );

  // staging words, a merge fills those not written so that a commit writes the whole set
  for (genvar w = 0; w < SET_WORDS; w++) begin : words

    logic                       word_load;
    logic                       word_clock;
    logic [REG_DATA_WIDTH-1:0]  word;

    assign word_load = stage_write[w] | (merging & (load_held | ~staging_valid[w]));

    clock_gate word_gate (
      .clk       (clk),
      .enable    (word_load | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (!rst_n) begin
        word <= '0;
      end else if (stage_write[w]) begin
        word <= stage_data;
      end else begin
        word <= read_data[REG_DATA_WIDTH*w +: REG_DATA_WIDTH];
      end
    end

    assign staging_words[REG_DATA_WIDTH*w +: REG_DATA_WIDTH] = word;

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_valid <= '0;
    end else if ((merging & load_held) | writing) begin
      staging_valid <= '0;
    end else begin
      staging_valid <= staging_valid | stage_write;
    end
  end

  // beat register, the next beat in the low word
  clock_gate beat_gate (
    .clk       (clk),
    .enable    (beat_load | beat_advance),
    .scan_en   (scan_en),
    .gated_clk (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (beat_load) begin
      beat_register <= read_data;
    end else begin
      beat_register <= {beat_register[COEF_WIDTH-1:0], beat_register[SET_BITS-1:COEF_WIDTH]};
    end
  end

  assign beat_data = beat_register[COEF_WIDTH-1:0];

endmodule
