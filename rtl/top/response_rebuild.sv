module response_rebuild
  import crosstrack_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic [PHASES-1:0]                    minus_bits,
  input  logic [PHASES-1:0]                    minus_valid,
  input  logic [PHASES-1:0]                    main_bits,
  input  logic                                 main_valid,
  input  logic [PHASES-1:0]                    plus_bits,
  input  logic [PHASES-1:0]                    plus_valid,

  input  logic [TRACKS*TAPS*TAP_WIDTH-1:0]     taps_shadow,
  input  logic                                 apply,

  output logic [STREAM_BUS_WIDTH-1:0]          stream
);

  localparam int NEGATED_WIDTH = TAP_WIDTH + 1;
  localparam int SUM_WIDTH = TAP_WIDTH + 4;
  localparam int WINDOW = 3 * PHASES;
  localparam logic signed [SUM_WIDTH-1:0] STREAM_MAX = SUM_WIDTH'((1 << (STREAM_WIDTH - 1)) - 1);
  localparam logic signed [SUM_WIDTH-1:0] STREAM_MIN = -SUM_WIDTH'(1 << (STREAM_WIDTH - 1));

  typedef struct packed {
    logic [SUM_WIDTH-1:0] sum;
    logic [SUM_WIDTH-1:0] carry;
  } redundant_t;

  logic                                   tap_clk;
  logic signed [TAP_WIDTH-1:0]            shadow [TRACKS][TAPS];
  logic signed [TAP_WIDTH-1:0]            taps [TRACKS][TAPS];
  logic signed [NEGATED_WIDTH-1:0]        negated_taps [TRACKS][TAPS];
  logic [PHASES-1:0]                      track_bits [TRACKS];
  logic [PHASES-1:0]                      track_valid [TRACKS];
  logic [2*PHASES-1:0]                    history_bits [TRACKS];
  logic [2*PHASES-1:0]                    history_valid [TRACKS];
  redundant_t                             redundant [TRACKS][PHASES];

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

  // active taps and their negatives, taken from the shadows with the applying sector start
  clock_gate tap_gate (
    .clk       (clk),
    .enable    (apply | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  always_comb begin
    for (int t = 0; t < TRACKS; t++) begin
      for (int i = 0; i < TAPS; i++) begin
        shadow[t][i] = taps_shadow[TAP_WIDTH*(TAPS*t + i) +: TAP_WIDTH];
      end
    end
  end

  always_ff @(posedge tap_clk) begin
    for (int t = 0; t < TRACKS; t++) begin
      for (int i = 0; i < TAPS; i++) begin
        if (!rst_n) begin
          taps[t][i] <= '0;
          negated_taps[t][i] <= '0;
        end else begin
          taps[t][i] <= shadow[t][i];
          negated_taps[t][i] <= -NEGATED_WIDTH'(shadow[t][i]);
        end
      end
    end
  end

  // decisions of the last three cycles
  assign track_bits[0] = minus_bits;
  assign track_bits[1] = main_bits;
  assign track_bits[2] = plus_bits;
  assign track_valid[0] = minus_valid;
  assign track_valid[1] = {PHASES{main_valid}};
  assign track_valid[2] = plus_valid;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TRACKS; t++) begin
      history_bits[t] <= {track_bits[t], history_bits[t][2*PHASES-1:PHASES]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TRACKS; t++) begin
        history_valid[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TRACKS; t++) begin
        history_valid[t] <= {track_valid[t], history_valid[t][2*PHASES-1:PHASES]};
      end
    end
  end

  for (genvar t = 0; t < TRACKS; t++) begin : track

    logic [WINDOW-1:0] window_bits;
    logic [WINDOW-1:0] window_valid;

    assign window_bits = {track_bits[t], history_bits[t]};
    assign window_valid = {track_valid[t], history_valid[t]};

    for (genvar p = 0; p < PHASES; p++) begin : phase

      logic [SUM_WIDTH-1:0]        term [TAPS];
      redundant_t                  first;
      redundant_t                  second;
      redundant_t                  third;
      redundant_t                  fourth;
      redundant_t                  fifth;
      logic signed [SUM_WIDTH-1:0] sum;
      logic signed [SUM_WIDTH-1:0] limited;

      // tap i meets the decision i bits before this one
      for (genvar i = 0; i < TAPS; i++) begin : reach
        assign term[i] = !window_valid[2*PHASES + p - i] ? '0
                       : window_bits[2*PHASES + p - i] ? SUM_WIDTH'(taps[t][i])
                       : SUM_WIDTH'(negated_taps[t][i]);
      end

      // eight terms to a carry-save pair, added up in the next stage
      assign first = compress(term[0], term[1], term[2]);
      assign second = compress(term[3], term[4], term[5]);
      assign third = compress(first.sum, first.carry, second.sum);
      assign fourth = compress(second.carry, term[6], term[7]);
      assign fifth = compress(third.sum, third.carry, fourth.sum);

      always_ff @(posedge clk) begin
        redundant[t][p] <= compress(fifth.sum, fifth.carry, fourth.carry);
      end

      // carry-propagate add and saturation
      assign sum = redundant[t][p].sum + redundant[t][p].carry;
      assign limited = (sum > STREAM_MAX) ? STREAM_MAX : (sum < STREAM_MIN) ? STREAM_MIN : sum;

      always_ff @(posedge clk) begin
        stream[PHASES*STREAM_WIDTH*t + STREAM_WIDTH*p +: STREAM_WIDTH] <= limited[STREAM_WIDTH-1:0];
      end

    end

  end

endmodule
