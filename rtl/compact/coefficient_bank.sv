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
  localparam int BEATS = 4;

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_READ,
    COMMAND_MERGE,
    COMMAND_WRITE
  } command_state_t;

  command_state_t        state;
  logic                  bank_reset;
  logic [2:0]            reset_age;
  logic                  command_reset;
  logic                  load_held;
  logic [1:0]            command_word;
  logic                  command_read;
  logic                  merge_valid;
  logic [1:0]            merge_word;
  logic                  burst_start;
  logic                  writing;
  logic [1:0]            write_word;
  logic                  memory_write;
  logic                  stream_active;
  logic [1:0]            stream_word;
  logic [SET_WIDTH-1:0]  stream_held_set;
  logic                  stream_busy;
  logic                  memory_enable;
  logic                  memory_clock;
  logic [7:0]            memory_address;
  logic [63:0]           write_data;
  logic [63:0]           read_data;
  logic [BEATS-2:0]            entry_fill;
  logic [BEATS*COEF_WIDTH-1:0] entry_words;
  logic [COEF_WIDTH-1:0]       next_word;
  logic                        last_beat;
  logic                        lane_busy;
  logic [1:0]                  beat_index;
  logic [1:0]                  next_index;
  logic                        next_arriving;
  logic                        head_clock;
  logic [COEF_WIDTH-1:0]       beat_head;

  // A write burst under way when the core reset arrives runs to its end
  // before the command state and the staging words take the reset, so the
  // bank never keeps a set that is half new.
  assign bank_reset = ~rst_n & ~writing;

  // Three cycles into a reset no burst can still run, which also clears a
  // burst flag that is unknown from power-up. The age acts only while the
  // reset lasts, so a command in the first cycle after it is taken.
  always_ff @(posedge clk) begin
    reset_age <= {reset_age[1:0], ~rst_n};
  end

  assign command_reset = bank_reset | (~rst_n & reset_age[2]);

  // stream reads: four words on consecutive cycles from the start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_word <= '0;
    end else if (stream_read) begin
      stream_active <= 1'b1;
      stream_word <= 2'd1;
    end else if (stream_active) begin
      stream_active <= stream_word != 2'd3;
      stream_word <= stream_word + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_read) begin
      stream_held_set <= stream_set;
    end
  end

  assign stream_busy = stream_read | stream_active;

  // commands take the port between stream reads, except that a write burst
  // once started holds off the next stream until its fourth write
  assign command_read = (state == COMMAND_READ) & ~stream_busy;
  assign burst_start = (state == COMMAND_WRITE) & ~writing & ~stream_busy & rst_n;
  assign memory_write = burst_start | writing;
  assign stream_hold = writing;
  assign command_done = ((state == COMMAND_MERGE) & load_held) | (writing & (write_word == 2'd3));

  always_ff @(posedge clk) begin
    if (command_reset) begin
      state <= COMMAND_IDLE;
      load_held <= 1'b0;
      last_set <= '0;
      command_word <= '0;
      writing <= 1'b0;
      write_word <= '0;
    end else begin
      case (state)
        COMMAND_IDLE: begin
          if (command_valid) begin
            state <= COMMAND_READ;
            load_held <= command_load;
            last_set <= command_set;
            command_word <= '0;
          end
        end
        COMMAND_READ: begin
          if (command_read) begin
            command_word <= command_word + 1'b1;
            if (command_word == 2'd3) begin
              state <= COMMAND_MERGE;
            end
          end
        end
        COMMAND_MERGE: begin
          state <= load_held ? COMMAND_IDLE : COMMAND_WRITE;
          write_word <= '0;
        end
        default: begin
          if (memory_write) begin
            writing <= write_word != 2'd3;
            write_word <= write_word + 1'b1;
            if (write_word == 2'd3) begin
              state <= COMMAND_IDLE;
            end
          end
        end
      endcase
    end
  end

  // read data of a command read is merged in the next cycle
  always_ff @(posedge clk) begin
    if (bank_reset) begin
      merge_valid <= 1'b0;
      merge_word <= '0;
    end else begin
      merge_valid <= command_read;
      merge_word <= command_word;
    end
  end

  // single port
  assign memory_enable = stream_busy | command_read | memory_write;

  always_comb begin
    if (stream_read) begin
      memory_address = {stream_set, 2'd0};
    end else if (stream_active) begin
      memory_address = {stream_held_set, stream_word};
    end else if (memory_write) begin
      memory_address = {last_set, write_word};
    end else begin
      memory_address = {last_set, command_word};
    end
  end

  assign write_data = staging_words[64*write_word +: 64];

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
    .write_data (write_data),
    .read_data  (read_data)
  );

  // staging words, word w in the half w % 2 of memory word w / 2
  for (genvar w = 0; w < SET_WORDS; w++) begin : words

    logic                       word_load;
    logic                       word_clock;
    logic [REG_DATA_WIDTH-1:0]  word;

    assign word_load = stage_write[w] | (merge_valid & (merge_word == w / 2) & (load_held | ~staging_valid[w]));

    clock_gate word_gate (
      .clk       (clk),
      .enable    (word_load | bank_reset),
      .scan_en   (scan_en),
      .gated_clk (word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (bank_reset) begin
        word <= '0;
      end else if (stage_write[w]) begin
        word <= stage_data;
      end else begin
        word <= read_data[REG_DATA_WIDTH*(w%2) +: REG_DATA_WIDTH];
      end
    end

    assign staging_words[REG_DATA_WIDTH*w +: REG_DATA_WIDTH] = word;

  end

  always_ff @(posedge clk) begin
    if (bank_reset) begin
      staging_valid <= '0;
    end else if (command_done) begin
      staging_valid <= '0;
    end else begin
      staging_valid <= staging_valid | stage_write;
    end
  end

  // Beat buffer: the head drives the lane, entries 1 to 3 wait behind it.
  // Entry b takes the memory output in the cycle after the stream's read b,
  // so a beat held by coef_ready never meets a later read. A beat taken in
  // the cycle that its successor arrives passes that word straight on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_fill <= '0;
    end else begin
      entry_fill <= {entry_fill[BEATS-3:0], beat_load};
    end
  end

  for (genvar b = 1; b < BEATS; b++) begin : beats

    logic                  entry_clock;
    logic [COEF_WIDTH-1:0] entry;

    clock_gate entry_gate (
      .clk       (clk),
      .enable    (entry_fill[b-1]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= read_data;
    end

    assign entry_words[COEF_WIDTH*b +: COEF_WIDTH] = entry;

  end

  assign entry_words[COEF_WIDTH-1:0] = beat_head;

  assign next_index = beat_index + 1'b1;
  assign last_beat = beat_index == 2'd3;

  always_comb begin
    next_arriving = 1'b0;
    next_word = entry_words[COEF_WIDTH*1 +: COEF_WIDTH];
    for (int k = 1; k < BEATS; k++) begin
      if (next_index == k) begin
        next_arriving = entry_fill[k-1];
        next_word = entry_words[COEF_WIDTH*k +: COEF_WIDTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_busy <= 1'b0;
    end else if (beat_load) begin
      lane_busy <= 1'b1;
    end else if (beat_advance & last_beat) begin
      lane_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_index <= '0;
    end else if (beat_advance) begin
      beat_index <= next_index;
    end
  end

  clock_gate head_gate (
    .clk       (clk),
    .enable    (beat_load | lane_busy),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (beat_load | (beat_advance & ~last_beat & next_arriving)) begin
      beat_head <= read_data;
    end else if (beat_advance & ~last_beat) begin
      beat_head <= next_word;
    end
  end

  assign beat_data = beat_head;

endmodule
