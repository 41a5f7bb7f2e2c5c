module sample_delay
  import crosstrack_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [SAMPLE_WORD_WIDTH-1:0]  sample_word,

  input  logic                          delay_write,
  input  logic [REG_DATA_WIDTH-1:0]     delay_data,
  output logic                          delay_acceptable,
  output logic [REG_DATA_WIDTH-1:0]     delay_read,

  input  logic                          apply,
  output logic [SAMPLE_WORD_WIDTH-1:0]  aligned_samples,
  output logic                          start_ready
);

  // 13 is the shortest delay at which both read parities find their entry fully written,
  // and 1024 the longest at which neither finds it overwritten
  localparam int DELAY_WIDTH = 11;
  localparam int DELAY_MIN = 13;
  localparam int DELAY_MAX = 1024;

  localparam int POINTER_WIDTH = 8;
  localparam int ENTRY_ADDRESS_WIDTH = 7;
  localparam int ENTRY_WIDTH = 2 * SAMPLE_WORD_WIDTH;
  localparam int QUARTER_WIDTH = 9;
  localparam int FILL_WIDTH = 9;
  localparam int FILL_MARGIN = 8;
  localparam int SETTLE_WIDTH = 4;
  localparam int STREAMS = 2;

  logic [DELAY_WIDTH-1:0]          delay_shadow;
  logic [POINTER_WIDTH-1:0]        write_pointer;
  logic [SAMPLE_WORD_WIDTH-1:0]    write_word;
  logic [ENTRY_ADDRESS_WIDTH-1:0]  read_address;
  logic [ENTRY_WIDTH-1:0]          read_data;
  logic [ENTRY_WIDTH-1:0]          read_word;
  logic                            active_stream;
  logic [FILL_WIDTH-1:0]           fill_count;
  logic [SETTLE_WIDTH-1:0]         settle_count;
  logic [ENTRY_ADDRESS_WIDTH-1:0]  entry_lag [STREAMS];
  logic [QUARTER_WIDTH-1:0]        quarter [STREAMS];
  logic [SAMPLE_WORD_WIDTH-1:0]    stream_samples [STREAMS];
  logic [STREAMS-1:0]              filled;

  // shadow register
  assign delay_acceptable = (delay_data[DELAY_WIDTH-1:0] >= DELAY_WIDTH'(DELAY_MIN)) && (delay_data[DELAY_WIDTH-1:0] <= DELAY_WIDTH'(DELAY_MAX));
  assign delay_read = REG_DATA_WIDTH'(delay_shadow);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_shadow <= DELAY_WIDTH'(DELAY_MIN);
    end else if (delay_write) begin
      delay_shadow <= delay_data[DELAY_WIDTH-1:0];
    end
  end

  // write at stage 5, one half entry per cycle
  always_ff @(posedge clk) begin
    write_word <= sample_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  sample_memory memory (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (write_pointer[POINTER_WIDTH-1:1]),
    .write_mask    ({{SAMPLE_WORD_WIDTH{write_pointer[0]}}, {SAMPLE_WORD_WIDTH{~write_pointer[0]}}}),
    .write_data    ({write_word, write_word}),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // two read streams share the port on alternate cycles
  // the idle one follows the shadow delay, so a new delay is in force from the applying sector start
  always_ff @(posedge clk) begin
    read_address <= write_pointer[POINTER_WIDTH-1:1] - entry_lag[~write_pointer[0]];
    read_word <= read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_stream <= 1'b0;
    end else if (apply) begin
      active_stream <= ~active_stream;
    end
  end

  for (genvar k = 0; k < STREAMS; k++) begin : streams

    localparam logic PARITY = k[0];

    logic [DELAY_WIDTH-1:0]          stream_delay;
    logic [QUARTER_WIDTH-1:0]        delay_quarter;
    logic [1:0]                      remainder;
    logic                            round_up;
    logic [QUARTER_WIDTH-1:0]        lead;
    logic [ENTRY_ADDRESS_WIDTH-1:0]  lag;
    logic [2:0]                      first_byte;
    logic [3:0]                      byte_select;
    logic                            window_clock;
    logic [2*ENTRY_WIDTH-1:0]        window;
    logic [SAMPLE_WORD_WIDTH-1:0]    samples;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stream_delay <= DELAY_WIDTH'(DELAY_MIN);
      end else if (active_stream != PARITY) begin
        stream_delay <= delay_shadow;
      end
    end

    // lead is the delay in words rounded up to this stream's parity, first_byte the rest in samples
    always_ff @(posedge clk) begin
      delay_quarter <= QUARTER_WIDTH'((stream_delay + DELAY_WIDTH'(3)) >> 2);
      remainder <= 2'd0 - stream_delay[1:0];
    end

    assign round_up = delay_quarter[0] ^ PARITY;
    assign lead = delay_quarter + QUARTER_WIDTH'(round_up);

    always_ff @(posedge clk) begin
      lag <= ENTRY_ADDRESS_WIDTH'((lead >> 1) - QUARTER_WIDTH'(PARITY ? 1 : 2));
      first_byte <= {round_up, remainder};
    end

    // two entries, the older in the low half
    clock_gate window_gate (
      .clk       (clk),
      .enable    (write_pointer[0] == PARITY),
      .scan_en   (scan_en),
      .gated_clk (window_clock)
    );

    always_ff @(posedge window_clock) begin
      window <= {read_word, window[2*ENTRY_WIDTH-1:ENTRY_WIDTH]};
    end

    // four bytes further in the second cycle of each pair
    always_ff @(posedge clk) begin
      byte_select <= {1'b0, first_byte} + ((write_pointer[0] != PARITY) ? 4'd4 : 4'd0);
    end

    always_ff @(posedge clk) begin
      samples <= SAMPLE_WORD_WIDTH'(window >> (SAMPLE_WIDTH * byte_select));
    end

    assign entry_lag[k] = lag;
    assign quarter[k] = delay_quarter;
    assign stream_samples[k] = samples;

  end

  // the applying sector start already takes the idle stream
  assign aligned_samples = (active_stream ^ apply) ? stream_samples[1] : stream_samples[0];

  // fill since reset, and settling of the idle stream after a delay change
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else if (fill_count != '1) begin
      fill_count <= fill_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (delay_write | apply) begin
      settle_count <= '0;
    end else if (settle_count != '1) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  for (genvar k = 0; k < STREAMS; k++) begin : fill
    assign filled[k] = fill_count >= FILL_WIDTH'(quarter[k]) + FILL_WIDTH'(FILL_MARGIN);
  end

  assign start_ready = apply ? filled[~active_stream] & (&settle_count) : filled[active_stream];

endmodule
