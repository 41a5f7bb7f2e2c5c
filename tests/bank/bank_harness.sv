module bank_harness;
  timeunit 1ns;
  timeprecision 1ps;

  import crosstrack_pkg::*;

  localparam int LOAD_BOUND = 13;
  localparam int COMMIT_BOUND = 17;
  localparam int STREAM_LATE_MOST = 3;
  localparam int FIRST_BEAT_AFTER_READ = 2;
  localparam int RESET_WRITES_MOST = 3;
  localparam int WAIT_LIMIT = 200;
  localparam int SETS = 64;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b0;
  int           cycle = 0;
  int           error_count = 0;
  bit           armed = 1'b0;

  logic [7:0]   stage_write = '0;
  logic [31:0]  stage_data = '0;
  logic         command_valid = 1'b0;
  logic         command_load = 1'b0;
  logic [5:0]   command_set = '0;
  logic         command_done;
  logic [255:0] staging_words;
  logic [7:0]   staging_valid;
  logic [5:0]   last_set;

  logic         select_valid = 1'b0;
  logic [5:0]   select_set = '0;
  logic         stream_read;
  logic [5:0]   stream_set;
  logic         stream_hold;
  logic         beat_load;
  logic         beat_advance;
  logic [63:0]  beat_data;

  logic [191:0] east_coef_data = '0;
  logic [2:0]   east_coef_valid = '0;
  logic [5:0]   east_coef_beat = '0;
  logic [2:0]   east_coef_ready;
  logic [255:0] west_coef_data;
  logic [3:0]   west_coef_valid;
  logic [7:0]   west_coef_beat;
  logic         coef_ready = 1'b1;

  coefficient_bank bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stage_write   (stage_write),
    .stage_data    (stage_data),
    .command_valid (command_valid),
    .command_load  (command_load),
    .command_set   (command_set),
    .command_done  (command_done),
    .staging_words (staging_words),
    .staging_valid (staging_valid),
    .last_set      (last_set),
    .stream_read   (stream_read),
    .stream_set    (stream_set),
    .stream_hold   (stream_hold),
    .beat_load     (beat_load),
    .beat_advance  (beat_advance),
    .beat_data     (beat_data)
  );

  coefficient_streamer streamer (
    .clk             (clk),
    .rst_n           (rst_n),
    .select_valid    (select_valid),
    .select_set      (select_set),
    .stream_read     (stream_read),
    .stream_set      (stream_set),
    .stream_hold     (stream_hold),
    .beat_load       (beat_load),
    .beat_advance    (beat_advance),
    .beat_data       (beat_data),
    .east_coef_data  (east_coef_data),
    .east_coef_valid (east_coef_valid),
    .east_coef_beat  (east_coef_beat),
    .east_coef_ready (east_coef_ready),
    .west_coef_data  (west_coef_data),
    .west_coef_valid (west_coef_valid),
    .west_coef_beat  (west_coef_beat),
    .west_coef_ready ({3'b111, coef_ready})
  );

  // the memory's pins
  wire        memory_enable = bank.memory.macro.ce_in;
  wire        memory_write = bank.memory.macro.we_in;
  wire [7:0]  memory_address = bank.memory.macro.addr_in;

  wire        lane_valid = west_coef_valid[0];
  wire [1:0]  lane_beat = west_coef_beat[1:0];
  wire [63:0] lane_data = west_coef_data[63:0];

  `include "bench_cycle.svh"

  // what the bank should hold, set by set
  logic [255:0] image [SETS];

  // sets as the equalizer took them
  logic [255:0] received [$];
  int           received_cycle [$];
  logic [255:0] assembling;
  int           beats_taken = 0;
  bit           offer_pending = 1'b0;
  logic [63:0]  offer_data;
  logic [1:0]   offer_beat;
  int           next_beat_cycle = -1;

  // ready low while the chosen beat is on offer
  int           hold_beat = -1;

  always @(negedge clk) begin
    coef_ready <= !(hold_beat >= 0 && lane_valid === 1'b1 && lane_beat == 2'(hold_beat));
  end

  always @(posedge clk) begin
    if (!armed || !rst_n) begin
      beats_taken = 0;
      offer_pending = 1'b0;
      next_beat_cycle = -1;
    end else begin
      if (lane_valid !== 1'b0 && lane_valid !== 1'b1) begin
        fail("coef_valid unknown");
      end
      if (offer_pending) begin
        if (lane_valid !== 1'b1) begin
          fail($sformatf("beat %0d withdrawn before it was taken", offer_beat));
        end else if (lane_data !== offer_data || lane_beat !== offer_beat) begin
          fail($sformatf("beat %0d changed while on offer", offer_beat));
        end
      end
      if (next_beat_cycle == cycle && (lane_valid !== 1'b1 || int'(lane_beat) != beats_taken)) begin
        fail($sformatf("beat %0d not on offer in the cycle after beat %0d was taken", beats_taken, beats_taken - 1));
      end
      offer_pending = lane_valid === 1'b1 && coef_ready !== 1'b1;
      offer_data = lane_data;
      offer_beat = lane_beat;

      if (lane_valid === 1'b1 && coef_ready === 1'b1) begin
        if (int'(lane_beat) != beats_taken) begin
          fail($sformatf("beat %0d came after %0d beats of the set", lane_beat, beats_taken));
        end
        assembling[64*lane_beat +: 64] = lane_data;
        beats_taken = int'(lane_beat) + 1;
        next_beat_cycle = cycle + 1;
        if (beats_taken == 4) begin
          received.push_back(assembling);
          received_cycle.push_back(cycle);
          beats_taken = 0;
          next_beat_cycle = -1;
        end
      end
    end
  end

  // Stream reads and first beats. A stream is due in the cycle after its
  // selection, or after the last beat of the set before it has been taken.
  bit           pending = 1'b0;
  logic [5:0]   pending_set;
  int           pending_from;
  bit           lane_busy = 1'b0;
  int           lane_free_from = 0;
  int           stream_reads_left = 0;
  logic [7:0]   stream_address;
  int           first_beat_cycle = -1;
  int           streams_late = 0;
  int           stream_late_most = 0;
  bit           write_seen [int];

  // write bursts: four words in a row from word 0 of the commanded set
  int           burst_words_left = 0;
  logic [7:0]   burst_address;
  int           reset_cycle = 0;
  int           writes_in_reset = 0;

  always @(posedge clk) begin
    if (armed && !rst_n) begin
      pending = 1'b0;
      lane_busy = 1'b0;
      stream_reads_left = 0;
      first_beat_cycle = -1;
    end

    if (armed && memory_enable === 1'b1 && memory_write === 1'b1) begin
      write_seen[cycle] = 1'b1;
      if (burst_words_left == 0) begin
        if (memory_address[1:0] != 2'd0) begin
          fail($sformatf("write burst starts at word %0d", memory_address));
        end
        burst_address = memory_address;
        burst_words_left = 4;
      end else if (memory_address !== burst_address) begin
        fail($sformatf("write burst goes to word %0d, expected %0d", memory_address, burst_address));
      end
      burst_address++;
      burst_words_left--;
      if (!rst_n) begin
        writes_in_reset++;
        if (cycle - reset_cycle >= RESET_WRITES_MOST) begin
          fail($sformatf("memory written %0d cycles into a core reset", cycle - reset_cycle));
        end
      end
    end else if (armed && burst_words_left > 0) begin
      fail($sformatf("write burst cut after %0d words", 4 - burst_words_left));
      burst_words_left = 0;
    end

    if (armed && rst_n) begin
      if (select_valid) begin
        if (!pending) begin
          pending_from = cycle + 1;
        end
        pending = 1'b1;
        pending_set = select_set;
      end

      if (lane_valid === 1'b1 && coef_ready === 1'b1 && lane_beat == 2'd3) begin
        lane_busy = 1'b0;
        lane_free_from = cycle + 1;
      end

      if (first_beat_cycle == cycle) begin
        if (lane_valid !== 1'b1 || lane_beat !== 2'd0) begin
          fail($sformatf("beat 0 not on offer %0d cycles after the stream's first read", FIRST_BEAT_AFTER_READ));
        end
        first_beat_cycle = -1;
      end else if (first_beat_cycle > cycle && lane_valid === 1'b1) begin
        fail("a beat on offer before the stream's first beat is due");
      end

      if (stream_read === 1'b1) begin
        int due;
        if (!pending) begin
          fail("stream read with no set selected");
        end else if (stream_set !== pending_set) begin
          fail($sformatf("stream of set %0d, selected %0d", stream_set, pending_set));
        end
        if (lane_busy) begin
          fail("stream read before the last beat of the previous set was taken");
        end
        due = (pending_from > lane_free_from) ? pending_from : lane_free_from;
        if (cycle < due) begin
          fail($sformatf("stream started %0d cycles early", due - cycle));
        end
        if (cycle - due > STREAM_LATE_MOST) begin
          fail($sformatf("stream started %0d cycles late", cycle - due));
        end
        for (int k = due; k < cycle; k++) begin
          if (!write_seen.exists(k)) begin
            fail($sformatf("stream due in cycle %0d waited in a cycle with no write burst", k));
          end
        end
        if (cycle > due) begin
          streams_late++;
          if (cycle - due > stream_late_most) begin
            stream_late_most = cycle - due;
          end
        end
        pending = 1'b0;
        lane_busy = 1'b1;
        stream_reads_left = 4;
        stream_address = {stream_set, 2'd0};
        first_beat_cycle = cycle + FIRST_BEAT_AFTER_READ;
      end else if (pending && !lane_busy && !write_seen.exists(cycle)
                   && cycle >= pending_from && cycle >= lane_free_from) begin
        fail($sformatf("stream of set %0d due with no write burst under way, but not read", pending_set));
      end
    end

    if (armed && stream_reads_left > 0) begin
      if (memory_enable !== 1'b1 || memory_write !== 1'b0 || memory_address !== stream_address) begin
        fail($sformatf("stream read of word %0d missing from the memory port", stream_address));
      end
      stream_address++;
      stream_reads_left--;
    end
  end

  // commands and their bound
  bit           command_open = 1'b0;
  bit           command_was_load;
  int           command_cycle;
  int           command_cycles;
  int           load_longest = 0;
  int           commit_longest = 0;

  always @(posedge clk) begin
    if (armed && !rst_n) begin
      command_open = 1'b0;
    end else if (armed) begin
      if (command_done === 1'b1) begin
        if (!command_open) begin
          fail("command done with no command");
        end else begin
          command_cycles = cycle - command_cycle;
          if (command_was_load && command_cycles > load_longest) begin
            load_longest = command_cycles;
          end
          if (!command_was_load && command_cycles > commit_longest) begin
            commit_longest = command_cycles;
          end
        end
        command_open = 1'b0;
      end
      if (command_open && cycle - command_cycle == (command_was_load ? LOAD_BOUND : COMMIT_BOUND)) begin
        fail($sformatf("%s of set %0d not done %0d cycles after it was taken",
                       command_was_load ? "load" : "commit", command_set, cycle - command_cycle));
      end
    end
  end

  // tasks start and end at a falling edge

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic power_on();
    for (int s = 0; s < SETS; s++) begin
      image[s] = 'x;
    end
    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    armed = 1'b1;
    wait_cycles(2);
  endtask

  task automatic core_reset(input int length);
    rst_n = 1'b0;
    reset_cycle = cycle;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic stage(input int word, input logic [31:0] data);
    stage_write = 8'(1 << word);
    stage_data = data;
    wait_cycles(1);
    stage_write = '0;
  endtask

  task automatic command_issue(input bit load, input int set);
    command_valid = 1'b1;
    command_load = load;
    command_set = 6'(set);
    command_open = 1'b1;
    command_was_load = load;
    command_cycle = cycle;
    wait_cycles(1);
    command_valid = 1'b0;
  endtask

  task automatic command_wait();
    int waited;
    waited = 0;
    while (command_open && waited < WAIT_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    if (command_open) begin
      fail("command never done");
      command_open = 1'b0;
    end
  endtask

  // stage the words that mask picks, commit, and note the merged set
  task automatic commit_words(input int set, input logic [255:0] words, input logic [7:0] mask);
    logic [255:0] merged;
    merged = image[set];
    for (int w = 0; w < 8; w++) begin
      if (mask[w]) begin
        stage(w, words[32*w +: 32]);
        merged[32*w +: 32] = words[32*w +: 32];
      end
    end
    command_issue(1'b0, set);
    command_wait();
    image[set] = merged;
  endtask

  task automatic load_check(input int set);
    command_issue(1'b1, set);
    command_wait();
    if (staging_words !== image[set]) begin
      fail($sformatf("load of set %0d gave %h, the bank holds %h", set, staging_words, image[set]));
    end
  endtask

  task automatic select(input int set);
    select_valid = 1'b1;
    select_set = 6'(set);
    wait_cycles(1);
    select_valid = 1'b0;
  endtask

  task automatic next_set(output logic [255:0] words);
    int waited;
    waited = 0;
    while (received.size() == 0 && waited < WAIT_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    if (received.size() == 0) begin
      fail("no set reached the equalizer");
      words = 'x;
    end else begin
      words = received.pop_front();
      void'(received_cycle.pop_front());
    end
  endtask

  task automatic stream_check(input int set);
    logic [255:0] words;
    select(set);
    next_set(words);
    if (words !== image[set]) begin
      fail($sformatf("set %0d streamed as %h, the bank holds %h", set, words, image[set]));
    end
  endtask

  // a set whose words name the set and a version
  function automatic logic [255:0] pattern(input int set, input int version);
    logic [255:0] words;
    for (int w = 0; w < 8; w++) begin
      words[32*w +: 32] = {8'(set), 8'(version), 8'(version >> 8), 4'ha, 4'(w)};
    end
    return words;
  endfunction

  task automatic finish();
    wait_cycles(8);
    if (command_open) begin
      fail("a command was still open at the end");
    end
    if (received.size() != 0) begin
      fail($sformatf("%0d sets reached the equalizer unchecked", received.size()));
    end
    $display("longest load %0d cycles, longest commit %0d cycles, bounds %0d and %0d",
             load_longest, commit_longest, LOAD_BOUND, COMMIT_BOUND);
    $display("%0d streams started late behind a write burst, at most %0d cycles", streams_late, stream_late_most);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
