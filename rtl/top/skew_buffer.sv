module skew_buffer
  import crosstrack_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [PHASES-1:0]     in_bits,
  input  logic                  in_valid,
  input  logic [SKEW_WIDTH-1:0] skew_shadow,
  input  logic                  apply,

  output logic [PHASES-1:0]     out_bits,
  output logic [PHASES-1:0]     out_valid,
  output logic                  out_filled,
  output logic                  filled,
  output logic                  overflow,
  output logic                  damaged
);

  localparam int LANES = 2;
  localparam int BLOCK_CYCLES = 8;
  localparam int BLOCK_WIDTH = BLOCK_CYCLES * PHASES;
  localparam int ADDRESS_WIDTH = 8;
  localparam int SLOT_WIDTH = 3;
  localparam int CYCLE_WIDTH = SKEW_WIDTH - 2;
  localparam int TIME_WIDTH = 13;
  localparam int HISTORY_DEPTH = 8;
  localparam int POINTER_WIDTH = 4;
  localparam int COUNT_WIDTH = 12;
  localparam int FILL_MARGIN = 16;
  localparam int SETTLE_WIDTH = 6;
  localparam int RETENTION = 2048;

  logic [SLOT_WIDTH-1:0]    slot;
  logic [ADDRESS_WIDTH-1:0] block;
  logic [BLOCK_WIDTH-1:0]   packed_bits;
  logic                     memory_enable;
  logic                     memory_clock;
  logic                     memory_write;
  logic [ADDRESS_WIDTH-1:0] memory_address;
  logic [BLOCK_WIDTH-1:0]   memory_read_data;

  logic [COUNT_WIDTH-1:0]   since_reset;
  logic [COUNT_WIDTH-1:0]   damage_count;
  logic [TIME_WIDTH-1:0]    now;

  logic [TIME_WIDTH-1:0]    change_time [HISTORY_DEPTH];
  logic [HISTORY_DEPTH-1:0] change_value;
  logic [POINTER_WIDTH-1:0] head;
  logic [POINTER_WIDTH-1:0] tail;
  logic                     last_value;
  logic                     base_value;
  logic                     push_needed;
  logic                     full;
  logic [TIME_WIDTH-1:0]    head_age;
  logic                     drop;
  logic                     history_write;
  logic                     history_clock;

  logic                     active;
  logic                     selected;
  logic                     next_active;

  logic [SKEW_WIDTH-1:0]    lane_skew [LANES];
  logic [ADDRESS_WIDTH-1:0] lane_coarse [LANES];
  logic [SLOT_WIDTH-1:0]    lane_fine [LANES];
  logic [COUNT_WIDTH-1:0]   lane_threshold [LANES];
  logic [SETTLE_WIDTH-1:0]  lane_settle [LANES];
  logic [LANES-1:0]         lane_filled;
  logic [LANES-1:0]         lane_retarget;
  logic [POINTER_WIDTH-1:0] lane_pointer [LANES];
  logic [TIME_WIDTH-1:0]    lane_due [LANES];
  logic [LANES-1:0]         lane_valid;
  logic [LANES-1:0]         lane_valid_previous;
  logic [PHASES-1:0]        lane_now [LANES];
  logic [PHASES-1:0]        lane_previous [LANES];

  logic [2*PHASES-1:0]      window_bits;
  logic [2*PHASES-1:0]      window_valid;
  logic [2:0]               window_base;

  // write side: eight cycles of decisions make one word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
      block <= '0;
    end else begin
      slot <= slot + 1'b1;
      if (slot == SLOT_WIDTH'(BLOCK_CYCLES - 1)) begin
        block <= block + 1'b1;
      end
    end
  end

  // one compare per slot, because a part-select indexed by slot on the left
  // comes out of synthesis as a shift by a negative offset, read as zero in simulation
  always_ff @(posedge clk) begin
    for (int s = 0; s < BLOCK_CYCLES; s++) begin
      if (slot == SLOT_WIDTH'(s)) begin
        packed_bits[PHASES*s +: PHASES] <= in_bits;
      end
    end
  end

  // write in slot 0, lane 0 reads in slot 1, lane 1 in slot 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= (slot == SLOT_WIDTH'(BLOCK_CYCLES - 1)) | (slot == SLOT_WIDTH'(0)) | (slot == SLOT_WIDTH'(1));
      memory_write <= slot == SLOT_WIDTH'(BLOCK_CYCLES - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (slot == SLOT_WIDTH'(BLOCK_CYCLES - 1)) begin
      memory_address <= block;
    end else if (slot == SLOT_WIDTH'(0)) begin
      memory_address <= block - lane_coarse[0];
    end else begin
      memory_address <= block - lane_coarse[1];
    end
  end

  // the memory works in three slots of every eight
  clock_gate memory_gate (
    .clk       (clk),
    .enable    (memory_enable),
    .scan_en   (scan_en),
    .gated_clk (memory_clock)
  );

  skew_memory memory (
    .clk        (memory_clock),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (packed_bits),
    .read_data  (memory_read_data)
  );

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_reset <= '0;
      now <= '0;
    end else begin
      if (~&since_reset) begin
        since_reset <= since_reset + 1'b1;
      end
      now <= now + 1'b1;
    end
  end

  // adjacent valid history, kept for the longest set delay so that either lane can seek in it
  assign push_needed = in_valid != last_value;
  // tail - head == 8 written as a difference in the wrap bit alone, so that
  // the history gate's enable does not wait for a subtractor
  assign full = (tail ^ head) == POINTER_WIDTH'(HISTORY_DEPTH);
  assign head_age = now - change_time[head[POINTER_WIDTH-2:0]];
  // an entry past the retention is due for every lane at every set delay,
  // so it leaves even while a lane steps onto it or retargets
  assign drop = (head != tail) & (head_age >= TIME_WIDTH'(RETENTION));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      last_value <= 1'b0;
      base_value <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow <= push_needed & full;
      if (push_needed & ~full) begin
        tail <= tail + 1'b1;
        last_value <= in_valid;
      end
      if (drop) begin
        head <= head + 1'b1;
        base_value <= change_value[head[POINTER_WIDTH-2:0]];
      end
    end
  end

  // one gate for all eight entries, because a gate per entry draws more
  // than the hold multiplexers it would remove
  assign history_write = push_needed & ~full;

  clock_gate history_gate (
    .clk       (clk),
    .enable    (history_write),
    .scan_en   (scan_en),
    .gated_clk (history_clock)
  );

  always_ff @(posedge history_clock) begin
    change_time[tail[POINTER_WIDTH-2:0]] <= now;
    change_value[tail[POINTER_WIDTH-2:0]] <= in_valid;
  end

  // a refused change leaves the delayed valid wrong for up to one set delay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      damage_count <= '0;
      damaged <= 1'b0;
    end else begin
      if (push_needed & full) begin
        damage_count <= '1;
      end else if (|damage_count) begin
        damage_count <= damage_count - 1'b1;
      end
      damaged <= |damage_count | (push_needed & full);
    end
  end

  // lane in force and the lane that follows the shadow register
  assign selected = active ^ apply;
  assign next_active = selected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= next_active;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : lane

    localparam int READ_LATENCY = k + 3;

    logic [CYCLE_WIDTH-1:0]   cycles;
    logic [CYCLE_WIDTH-1:0]   beyond_read;
    logic [BLOCK_WIDTH-1:0]   unpacked;
    logic [PHASES-1:0]        delay_line [BLOCK_CYCLES];
    logic [PHASES-1:0]        tap [BLOCK_CYCLES+1];
    logic [POINTER_WIDTH-1:0] entry;
    logic [TIME_WIDTH-1:0]    due_distance;
    logic                     step;

    assign lane_retarget[k] = (next_active != 1'(k)) & (lane_skew[k] != skew_shadow);

    // set delay split into words, cycles of fine delay and a bit shift
    assign cycles = lane_skew[k][SKEW_WIDTH-1:2];
    assign beyond_read = cycles - CYCLE_WIDTH'(READ_LATENCY);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_skew[k] <= SKEW_WIDTH'(D_MIN);
        lane_settle[k] <= '0;
        lane_filled[k] <= 1'b0;
      end else begin
        if (lane_retarget[k]) begin
          lane_skew[k] <= skew_shadow;
          lane_settle[k] <= '0;
        end else if (!lane_settle[k][SETTLE_WIDTH-1]) begin
          lane_settle[k] <= lane_settle[k] + 1'b1;
        end
        lane_filled[k] <= lane_settle[k][SETTLE_WIDTH-1] & (since_reset >= lane_threshold[k]);
      end
    end

    always_ff @(posedge clk) begin
      lane_coarse[k] <= beyond_read[CYCLE_WIDTH-1:SLOT_WIDTH];
      lane_fine[k] <= beyond_read[SLOT_WIDTH-1:0];
      lane_threshold[k] <= COUNT_WIDTH'(cycles) + COUNT_WIDTH'(FILL_MARGIN);
    end

    // read word, unpacked one cycle at a time, then the fine delay
    always_ff @(posedge clk) begin
      if (slot == SLOT_WIDTH'(k + 2)) begin
        unpacked <= memory_read_data;
      end else begin
        unpacked <= unpacked >> PHASES;
      end
    end

    always_ff @(posedge clk) begin
      delay_line[0] <= unpacked[PHASES-1:0];
      for (int i = 1; i < BLOCK_CYCLES; i++) begin
        delay_line[i] <= delay_line[i-1];
      end
    end

    always_comb begin
      tap[0] = unpacked[PHASES-1:0];
      for (int i = 0; i < BLOCK_CYCLES; i++) begin
        tap[i+1] = delay_line[i];
      end
    end

    assign lane_now[k] = tap[{1'b0, lane_fine[k]}];
    assign lane_previous[k] = tap[{1'b0, lane_fine[k]} + 4'd1];

    // each valid change applies once its time is due
    assign entry = lane_pointer[k];
    assign due_distance = lane_due[k] - change_time[entry[POINTER_WIDTH-2:0]];
    assign step = (entry != tail) & ~due_distance[TIME_WIDTH-1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_pointer[k] <= '0;
        lane_due[k] <= TIME_WIDTH'(1 - D_MIN / 4);
        lane_valid[k] <= 1'b0;
        lane_valid_previous[k] <= 1'b0;
      end else begin
        lane_valid_previous[k] <= lane_valid[k];
        if (lane_retarget[k]) begin
          lane_pointer[k] <= drop ? head + 1'b1 : head;
          lane_due[k] <= now + TIME_WIDTH'(2) - TIME_WIDTH'(skew_shadow[SKEW_WIDTH-1:2]);
          lane_valid[k] <= drop ? change_value[head[POINTER_WIDTH-2:0]] : base_value;
        end else begin
          lane_due[k] <= lane_due[k] + 1'b1;
          if (step) begin
            lane_pointer[k] <= entry + 1'b1;
            lane_valid[k] <= change_value[entry[POINTER_WIDTH-2:0]];
          end
        end
      end
    end

  end

  // bit-shift stage
  assign window_base = 3'(PHASES) - {1'b0, lane_skew[selected][1:0]};
  assign window_bits = {lane_now[selected], lane_previous[selected]};
  assign window_valid = {{PHASES{lane_valid[selected]}}, {PHASES{lane_valid_previous[selected]}}};

  always_ff @(posedge clk) begin
    out_bits <= window_bits[window_base +: PHASES];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_filled <= 1'b0;
      filled <= 1'b0;
    end else begin
      out_valid <= window_valid[window_base +: PHASES];
      out_filled <= lane_filled[selected];
      filled <= lane_filled[active];
    end
  end

endmodule
