module control_registers
  import crosstrack_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              local_valid,
  input  logic                              local_write,
  input  logic [REG_OFFSET_WIDTH-1:0]       local_addr,
  input  logic [REG_DATA_WIDTH-1:0]         local_wdata,
  output logic                              local_done,
  output logic                              local_error,
  output logic [REG_DATA_WIDTH-1:0]         local_rdata,

  output logic [TRACKS*TAPS*TAP_WIDTH-1:0]  taps_shadow,
  output logic [SKEW_WIDTH-1:0]             skew_minus_shadow,
  output logic [SKEW_WIDTH-1:0]             skew_plus_shadow,
  output logic                              commit_pending,

  input  logic                              apply_now,
  input  logic                              skew_filled,
  input  logic                              skew_overflow
);

  localparam int TAP_WORDS = TRACKS * TAPS * TAP_WIDTH / REG_DATA_WIDTH;
  localparam logic [REG_OFFSET_WIDTH-1:0] SKEW_MINUS = REG_OFFSET_WIDTH'(6);
  localparam logic [REG_OFFSET_WIDTH-1:0] SKEW_PLUS = REG_OFFSET_WIDTH'(7);
  localparam logic [REG_OFFSET_WIDTH-1:0] COMMIT = REG_OFFSET_WIDTH'(8);
  localparam logic [REG_OFFSET_WIDTH-1:0] STATUS = REG_OFFSET_WIDTH'(9);
  // largest set delay: 2,040 coarse cycles of 4 bits and 3 more bits of shift
  localparam int D_MAX = 8163;

  logic                  shadow_clk;
  logic                  tap_word;
  logic                  skew_word;
  logic                  skew_above;
  logic                  skew_in_range;
  logic                  shadow_write;
  logic                  refused;
  logic                  status_clear;
  logic                  overflow_seen;
  logic [REG_DATA_WIDTH-1:0] read_value;

  // decode
  assign tap_word = local_addr < REG_OFFSET_WIDTH'(TAP_WORDS);
  assign skew_word = (local_addr == SKEW_MINUS) | (local_addr == SKEW_PLUS);
  assign skew_above = local_wdata[SKEW_WIDTH-1:0] > SKEW_WIDTH'(D_MAX);
  assign skew_in_range = (local_wdata[SKEW_WIDTH-1:0] >= SKEW_WIDTH'(D_MIN)) & ~skew_above;
  assign shadow_write = local_valid & local_write & ~commit_pending & (tap_word | (skew_word & skew_in_range));

  // STATUS bit 1 is write-1-to-clear; an overflow in the same cycle wins
  assign status_clear = local_valid & local_write & (local_addr == STATUS) & local_wdata[1];

  // shadows are refused while a commit is pending, and skews below D_MIN or
  // above D_MAX always; a STATUS write is taken (its other bits ignore writes)
  always_comb begin
    if (local_write) begin
      refused = ((tap_word | skew_word) & commit_pending)
              | (skew_word & ~skew_in_range)
              | ~(tap_word | skew_word | (local_addr == COMMIT) | (local_addr == STATUS));
    end else begin
      refused = ~(tap_word | skew_word | (local_addr == COMMIT) | (local_addr == STATUS));
    end
  end

  always_comb begin
    read_value = '0;
    for (int w = 0; w < TAP_WORDS; w++) begin
      if (local_addr == REG_OFFSET_WIDTH'(w)) begin
        read_value = taps_shadow[REG_DATA_WIDTH*w +: REG_DATA_WIDTH];
      end
    end
    if (local_addr == SKEW_MINUS) begin
      read_value[SKEW_WIDTH-1:0] = skew_minus_shadow;
    end else if (local_addr == SKEW_PLUS) begin
      read_value[SKEW_WIDTH-1:0] = skew_plus_shadow;
    end else if (local_addr == COMMIT) begin
      read_value[0] = commit_pending;
    end else if (local_addr == STATUS) begin
      read_value[1:0] = {overflow_seen, skew_filled};
    end
  end

  // shadow registers
  clock_gate shadow_gate (
    .clk       (clk),
    .enable    (shadow_write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      taps_shadow <= '0;
      skew_minus_shadow <= SKEW_WIDTH'(D_MIN);
      skew_plus_shadow <= SKEW_WIDTH'(D_MIN);
    end else begin
      for (int w = 0; w < TAP_WORDS; w++) begin
        if (local_addr == REG_OFFSET_WIDTH'(w)) begin
          taps_shadow[REG_DATA_WIDTH*w +: REG_DATA_WIDTH] <= local_wdata;
        end
      end
      if (local_addr == SKEW_MINUS) begin
        skew_minus_shadow <= local_wdata[SKEW_WIDTH-1:0];
      end
      if (local_addr == SKEW_PLUS) begin
        skew_plus_shadow <= local_wdata[SKEW_WIDTH-1:0];
      end
    end
  end

  // a commit written in the applying cycle stays pending
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      overflow_seen <= 1'b0;
    end else begin
      if (local_valid & local_write & (local_addr == COMMIT) & local_wdata[0]) begin
        commit_pending <= 1'b1;
      end else if (apply_now) begin
        commit_pending <= 1'b0;
      end
      overflow_seen <= skew_overflow | (overflow_seen & ~status_clear);
    end
  end

  // answer one cycle after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_done <= 1'b0;
    end else begin
      local_done <= local_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (local_valid) begin
      local_error <= refused;
      local_rdata <= (local_write | refused) ? '0 : read_value;
    end
  end

endmodule
