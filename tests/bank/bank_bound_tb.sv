module bank_bound_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import crosstrack_bench_pkg::*;

  localparam int LOAD_BOUND = 13;
  localparam int COMMIT_BOUND = 17;
  parameter int COMMAND_LATER_MOST = 9;
  localparam int RESET_CYCLES = 12;
  localparam int SWEEP_LAST = 12;
  localparam int RESET_SWEEP_FIRST = -2;
  localparam int RESET_SWEEP_LAST = 12;
  localparam int WAIT_LIMIT = 400;
  localparam int STREAMED = 5;
  localparam int COMMANDED = 9;
  localparam int SECOND = 6;

  localparam logic [11:0] STATUS = 12'h024;
  localparam logic [11:0] FLOOR = 12'h004;
  localparam logic [11:0] STAGE0 = 12'h020;
  localparam logic [11:0] BANK_CMD = 12'h040;

  `include "top_harness.svh"

  function automatic logic [15:0] reader_address(input int reader, input logic [11:0] offset);
    return {4'(reader + 1), offset};
  endfunction

  // response times at the port, in axi_clk cycles from the request's first
  // cycle on offer to the cycle of its response
  int axi_edge = 0;
  int write_offered = -1;
  int read_offered = -1;
  int write_edges;
  int read_edges;

  always @(posedge clk) begin
    if (axi_phase) begin
      axi_edge++;
      if (!rst_axi_n) begin
        write_offered = -1;
        read_offered = -1;
      end else begin
        if (axi_awvalid && write_offered < 0) begin
          write_offered = axi_edge;
        end
        if (axi_arvalid && read_offered < 0) begin
          read_offered = axi_edge;
        end
        if (axi_bvalid && axi_bready && write_offered >= 0) begin
          write_edges = axi_edge - write_offered;
          write_offered = -1;
        end
        if (axi_rvalid && axi_rready && read_offered >= 0) begin
          read_edges = axi_edge - read_offered;
          read_offered = -1;
        end
      end
    end
  end

  // the bank's own bound, in core cycles from the cycle it takes a command
  wire bank_command = dut.u_reader0.bank.command_valid;
  wire bank_load = dut.u_reader0.bank.command_load;
  wire bank_done = dut.u_reader0.bank.command_done;
  wire reader_reset_n = dut.u_reader0.bank.rst_n;
  bit  bank_open = 1'b0;
  bit  bank_open_load;
  int  bank_taken;
  int  bank_load_longest = 0;
  int  bank_commit_longest = 0;
  int  reader_release = 0;
  int  first_command_gap = -1;

  always @(posedge clk) begin
    if (reader_reset_n !== 1'b1) begin
      bank_open = 1'b0;
      reader_release = cycle + 1;
    end else begin
      if (bank_done === 1'b1 && bank_open) begin
        if (bank_open_load && cycle - bank_taken > bank_load_longest) begin
          bank_load_longest = cycle - bank_taken;
        end
        if (!bank_open_load && cycle - bank_taken > bank_commit_longest) begin
          bank_commit_longest = cycle - bank_taken;
        end
        bank_open = 1'b0;
      end
      if (bank_open && cycle - bank_taken == (bank_open_load ? LOAD_BOUND : COMMIT_BOUND)) begin
        fail($sformatf("reader 0's bank: %s not done %0d cycles after it was taken",
                       bank_open_load ? "load" : "commit", cycle - bank_taken));
      end
      if (bank_command === 1'b1) begin
        bank_open = 1'b1;
        bank_open_load = bank_load;
        bank_taken = cycle;
        if (first_command_gap < 0) begin
          first_command_gap = cycle - reader_release;
        end
      end
    end
  end

  // cycles from the port's core reset to reader 0's, and from a BANK_CMD
  // write on offer to the bank's command
  int  port_reset_fall = -1;
  int  reset_reach = -1;
  int  bank_reset_fall = -1;
  logic reader_reset_before = 1'b1;
  int  sweep_issue_cycle = 0;
  bit  reset_offsets [int];
  int  write_issue_cycle = -1;
  int  command_reach = -1;

  always @(posedge clk) begin
    if (rst_n === 1'b0 && port_reset_fall < 0) begin
      port_reset_fall = cycle;
    end
    if (rst_n === 1'b1) begin
      port_reset_fall = -1;
    end
    if (reader_reset_n === 1'b0 && reader_reset_before === 1'b1) begin
      bank_reset_fall = cycle;
      if (port_reset_fall >= 0) begin
        reset_reach = cycle - port_reset_fall;
      end
    end
    reader_reset_before = reader_reset_n;
    if (bank_command === 1'b1 && write_issue_cycle >= 0) begin
      command_reach = cycle - write_issue_cycle;
      write_issue_cycle = -1;
    end
  end

  // cycles from each reader's reset end to its bank's first command
  wire [3:0] readers_reset_n = {dut.u_reader3.bank.rst_n, dut.u_reader2.bank.rst_n,
                                dut.u_reader1.bank.rst_n, dut.u_reader0.bank.rst_n};
  wire [3:0] readers_command = {dut.u_reader3.bank.command_valid, dut.u_reader2.bank.command_valid,
                                dut.u_reader1.bank.command_valid, dut.u_reader0.bank.command_valid};
  int  readers_release [4] = '{default: 0};
  int  readers_gap [4] = '{default: -1};

  always @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (readers_reset_n[r] !== 1'b1) begin
        readers_release[r] = cycle + 1;
      end else if (readers_command[r] === 1'b1 && readers_gap[r] < 0) begin
        readers_gap[r] = cycle - readers_release[r];
      end
    end
  end

  // reader 0's lane at the port: a beat on offer stays until taken
  bit          offer_pending = 1'b0;
  logic [63:0] offer_data;
  logic [1:0]  offer_beat;
  logic [255:0] assembling;
  int          beats_taken = 0;
  logic [255:0] received [$];

  always @(posedge clk) begin
    if (rst_n !== 1'b1 || dut.u_reader0.bank.rst_n !== 1'b1) begin
      offer_pending = 1'b0;
      beats_taken = 0;
    end else begin
      if (offer_pending && (coef_valid[0] !== 1'b1 || coef_data[63:0] !== offer_data || coef_beat[1:0] !== offer_beat)) begin
        fail($sformatf("reader 0's beat %0d withdrawn or changed while on offer", offer_beat));
      end
      offer_pending = coef_valid[0] === 1'b1 && coef_ready[0] !== 1'b1;
      offer_data = coef_data[63:0];
      offer_beat = coef_beat[1:0];
      if (coef_valid[0] === 1'b1 && coef_ready[0] === 1'b1) begin
        if (int'(coef_beat[1:0]) != beats_taken) begin
          fail($sformatf("reader 0's beat %0d came after %0d beats", coef_beat[1:0], beats_taken));
        end
        assembling[64*coef_beat[1:0] +: 64] = coef_data[63:0];
        beats_taken = int'(coef_beat[1:0]) + 1;
        if (beats_taken == 4) begin
          received.push_back(assembling);
          beats_taken = 0;
        end
      end
    end
  end

  // tasks start and end at a falling edge

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic write_timed(input logic [15:0] address, input logic [31:0] data,
                             input logic [1:0] expected, output int edges);
    logic [1:0] response;
    u_axi.write(address, data, 4'hf, response);
    edges = write_edges;
    if (response !== expected) begin
      fail($sformatf("write of %h to %h answered %b, expected %b", data, address, response, expected));
    end
  endtask

  task automatic read_timed(input logic [15:0] address, output logic [31:0] data, output int edges);
    logic [1:0] response;
    u_axi.read(address, data, response);
    edges = read_edges;
    if (response !== RESPONSE_OKAY) begin
      fail($sformatf("read of %h answered %b", address, response));
    end
  endtask

  // The streamer's selection input in reader 0 is forced for one cycle, which
  // starts a stream without running a sector through the estimator.
  logic [5:0] forced_set;

  task automatic force_select(input int set);
    forced_set = 6'(set);
    force dut.u_reader0.streamer.select_valid = 1'b1;
    force dut.u_reader0.streamer.select_set = forced_set;
    wait_cycles(1);
    release dut.u_reader0.streamer.select_valid;
    release dut.u_reader0.streamer.select_set;
  endtask

  // what firmware has written, set by set, and the staging words
  logic [255:0] image [64];
  logic [255:0] staged;
  logic [7:0]   staged_mask;

  function automatic logic [31:0] word_value(input int set, input int word, input int version);
    return {8'(set), 8'(version), 8'(version >> 8), 4'h5, 4'(word)};
  endfunction

  task automatic stage(input int word, input logic [31:0] data);
    int edges;
    write_timed(reader_address(0, STAGE0 + 12'(4 * word)), data, RESPONSE_OKAY, edges);
    staged[32*word +: 32] = data;
    staged_mask[word] = 1'b1;
  endtask

  function automatic logic [255:0] merged(input int set);
    logic [255:0] words;
    words = image[set];
    for (int w = 0; w < 8; w++) begin
      if (staged_mask[w]) begin
        words[32*w +: 32] = staged[32*w +: 32];
      end
    end
    return words;
  endfunction

  task automatic check_staging(input logic [255:0] expected, input string what);
    logic [31:0] data;
    int edges;
    for (int w = 0; w < 8; w++) begin
      read_timed(reader_address(0, STAGE0 + 12'(4 * w)), data, edges);
      if (data !== expected[32*w +: 32]) begin
        fail($sformatf("%s: STAGE%0d reads %h, expected %h", what, w, data, expected[32*w +: 32]));
      end
    end
  endtask

  int floor_idle;
  int floor_held;
  int status_idle;
  int status_behind_floor;
  int status_behind_command = 0;
  int commit_longest = 0;
  int load_longest = 0;
  int command_limit;
  int version = 1;
  int command_gap_shortest = -1;
  int command_gap_longest = -1;

  task automatic commit_timed(input int set, output int edges);
    write_timed(reader_address(0, BANK_CMD), 32'(set), RESPONSE_OKAY, edges);
    image[set] = merged(set);
    staged_mask = '0;
    if (edges > commit_longest) begin
      commit_longest = edges;
    end
  endtask

  task automatic load_timed(input int set, output int edges);
    write_timed(reader_address(0, BANK_CMD), 32'h100 | 32'(set), RESPONSE_OKAY, edges);
    staged = image[set];
    staged_mask = '0;
    if (edges > load_longest) begin
      load_longest = edges;
    end
  endtask

  task automatic check_bound(input int edges, input string what);
    if (edges > command_limit) begin
      fail($sformatf("%s answered after %0d axi_clk cycles, a FLOOR write after %0d, limit %0d",
                     what, edges, floor_held, command_limit));
    end
  endtask

  task automatic wait_beat_on_offer();
    int waited;
    waited = 0;
    while (coef_valid[0] !== 1'b1 && waited < WAIT_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    if (coef_valid[0] !== 1'b1) begin
      fail("no beat came on reader 0's lane");
    end
  endtask

  task automatic next_set(input int set);
    int waited;
    logic [255:0] words;
    waited = 0;
    while (received.size() == 0 && waited < WAIT_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    if (received.size() == 0) begin
      fail($sformatf("set %0d never reached the port", set));
    end else begin
      words = received.pop_front();
      if (words !== image[set]) begin
        fail($sformatf("set %0d reached the port as %h, firmware wrote %h", set, words, image[set]));
      end
    end
  endtask

  // a command and a STATUS read offered together, the write first
  task automatic status_behind(input logic [15:0] address, input logic [31:0] data, output int edges);
    logic [1:0] response;
    logic [31:0] status;
    u_axi.write_acquire();
    u_axi.read_acquire();
    u_axi.write_issue(address, data, 4'hf, 0);
    u_axi.read_issue(top_address(STATUS));
    u_axi.write_wait(response);
    if (response !== RESPONSE_OKAY) begin
      fail($sformatf("write to %h beside a STATUS read answered %b", address, response));
    end
    u_axi.read_wait(status, response);
    edges = read_edges;
    if (response !== RESPONSE_OKAY) begin
      fail($sformatf("STATUS read behind a write to %h answered %b", address, response));
    end
    u_axi.write_lock = 1'b0;
    u_axi.read_lock = 1'b0;
  endtask

  task automatic power_on();
    for (int s = 0; s < 64; s++) begin
      image[s] = 'x;
    end
    staged_mask = '0;
    wait_cycles(4);
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
  endtask

  task automatic write_set(input int set);
    int edges;
    for (int w = 0; w < 8; w++) begin
      stage(w, word_value(set, w, version));
    end
    version++;
    commit_timed(set, edges);
  endtask

  task automatic plain_figures();
    logic [31:0] data;
    int edges;
    write_timed(reader_address(0, FLOOR), 32'h0000_1234, RESPONSE_OKAY, floor_idle);
    read_timed(top_address(STATUS), data, status_idle);
    status_behind(reader_address(0, FLOOR), 32'h0000_4321, status_behind_floor);
  endtask

  // a command of each kind while reader 0 holds a beat on offer
  task automatic held_commands();
    logic [31:0] data;
    int edges;
    coef_ready[0] = 1'b0;
    force_select(STREAMED);
    wait_beat_on_offer();

    write_timed(reader_address(0, FLOOR), 32'h0000_5678, RESPONSE_OKAY, floor_held);
    command_limit = floor_held + COMMAND_LATER_MOST;

    stage(1, word_value(COMMANDED, 1, version));
    stage(6, word_value(COMMANDED, 6, version));
    version++;
    commit_timed(COMMANDED, edges);
    check_bound(edges, "commit with a beat held");
    $display("beat held: FLOOR write %0d, commit %0d axi_clk cycles", floor_held, edges);

    load_timed(COMMANDED, edges);
    check_bound(edges, "load with a beat held");
    $display("beat held: load %0d axi_clk cycles", edges);
    check_staging(image[COMMANDED], "load with a beat held");

    stage(3, word_value(COMMANDED, 3, version));
    version++;
    status_behind(reader_address(0, BANK_CMD), 32'(COMMANDED), edges);
    image[COMMANDED] = merged(COMMANDED);
    staged_mask = '0;
    status_behind_command = edges;
    if (edges > status_behind_floor + COMMAND_LATER_MOST) begin
      fail($sformatf("STATUS read behind a commit answered after %0d axi_clk cycles, behind a FLOOR write after %0d",
                     edges, status_behind_floor));
    end
    $display("beat held: STATUS read behind a commit %0d axi_clk cycles, behind a FLOOR write %0d",
             edges, status_behind_floor);

    if (coef_valid[0] !== 1'b1) begin
      fail("the held beat left the lane");
    end
    coef_ready[0] = 1'b1;
    next_set(STREAMED);
  endtask

  // A stream started offset cycles after the bank takes a command. A second
  // set selected while the first streams makes a second burst of reads.
  task automatic stream_sweep();
    int edges;
    for (int pass = 0; pass < 4; pass++) begin
      for (int offset = 0; offset <= SWEEP_LAST; offset++) begin
        bit load;
        bit two;
        bit held;
        load = pass[0];
        two = pass[1];
        held = offset[0] & ~two;
        coef_ready[0] = !held;
        if (!load) begin
          stage(offset % 8, word_value(COMMANDED, offset % 8, version));
          version++;
        end
        fork
          begin
            if (load) begin
              load_timed(COMMANDED, edges);
            end else begin
              commit_timed(COMMANDED, edges);
            end
            check_bound(edges, $sformatf("%s with a stream %0d cycles after it", load ? "load" : "commit", offset));
          end
          begin
            while (bank_command !== 1'b1) begin
              @(posedge clk);
            end
            @(negedge clk);
            wait_cycles(offset);
            force_select(STREAMED);
            if (two) begin
              while (dut.u_reader0.streamer.stream_read !== 1'b1) begin
                wait_cycles(1);
              end
              wait_cycles(1);
              force_select(SECOND);
            end
          end
        join
        wait_cycles(6);
        coef_ready[0] = 1'b1;
        next_set(STREAMED);
        if (two) begin
          next_set(SECOND);
        end
      end
    end
    $display("sweep: longest load %0d and commit %0d axi_clk cycles; in the bank %0d and %0d core cycles",
             load_longest, commit_longest, bank_load_longest, bank_commit_longest);
  endtask

  // an AXI reset while a commit waits with a beat held, then an access in
  // the first cycle after the reset ends
  task automatic axi_reset_held();
    logic [1:0] response;
    logic [31:0] data;
    int edges;
    coef_ready[0] = 1'b0;
    force_select(STREAMED);
    wait_beat_on_offer();
    stage(2, word_value(COMMANDED, 2, version));
    version++;
    u_axi.write_acquire();
    u_axi.write_issue(reader_address(0, BANK_CMD), 32'(COMMANDED), 4'hf, 0);
    while (bank_command !== 1'b1) begin
      wait_cycles(1);
    end
    wait_cycles(2);
    rst_axi_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_axi_n = 1'b1;
    u_axi.write_issue(reader_address(0, FLOOR), 32'h0000_9abc, 4'hf, 0);
    u_axi.write_wait(response);
    u_axi.write_lock = 1'b0;
    if (response !== RESPONSE_OKAY) begin
      fail($sformatf("first write after the AXI reset answered %b", response));
    end
    $display("AXI reset during a held commit: the next write answered after %0d axi_clk cycles", write_edges);
    read_timed(reader_address(0, FLOOR), data, edges);
    if (data !== 32'h0000_9abc) begin
      fail($sformatf("FLOOR reads %h after the AXI reset, written 9abc", data));
    end
    read_timed(reader_address(0, BANK_CMD), data, edges);
    if (data[5:0] !== 6'(COMMANDED) || data[23:16] !== 8'd0) begin
      fail($sformatf("BANK_CMD reads %h after the cut commit", data));
    end
    image[COMMANDED] = merged(COMMANDED);
    staged_mask = '0;
    load_timed(COMMANDED, edges);
    check_bound(edges, "load after the AXI reset");
    check_staging(image[COMMANDED], "load after the cut commit");
    coef_ready[0] = 1'b1;
    next_set(STREAMED);
  endtask

  // A core reset that reaches reader 0 offset cycles after its bank takes a
  // commit of eight staged words. The commit is answered with SLVERR unless
  // its response had reached the port first. A load presented in the first
  // cycle after the reset ends must then give the set all old or all new.
  task automatic core_reset_sweep();
    int edges;
    int old_sets;
    int new_sets;
    int lead;
    int refused;
    logic [255:0] loaded;
    old_sets = 0;
    new_sets = 0;
    refused = 0;

    // reset reach and command reach, each alone
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    wait_cycles(RESET_CYCLES);
    while (axi_phase !== 1'b1) begin
      wait_cycles(1);
    end
    write_issue_cycle = cycle;
    load_timed(COMMANDED, edges);
    $display("core reset reaches reader 0's bank after %0d cycles, a BANK_CMD write on offer after %0d",
             reset_reach, command_reach);

    for (int offset = RESET_SWEEP_FIRST; offset <= RESET_SWEEP_LAST; offset++) begin
      logic [1:0] response;
      logic [255:0] old_words;
      logic [255:0] new_words;
      bit answered;
      old_words = image[COMMANDED];
      for (int w = 0; w < 8; w++) begin
        stage(w, word_value(COMMANDED, w, version));
      end
      version++;
      new_words = staged;
      staged_mask = '0;
      coef_ready[0] = 1'b0;
      force_select(STREAMED);
      wait_beat_on_offer();

      while (axi_phase !== 1'b1) begin
        wait_cycles(1);
      end
      u_axi.write_acquire();
      u_axi.write_issue(reader_address(0, BANK_CMD), 32'(COMMANDED), 4'hf, 0);
      sweep_issue_cycle = cycle;
      lead = command_reach + offset - reset_reach;
      wait_cycles(lead > 0 ? lead : 0);
      answered = u_axi.write_finished == u_axi.write_issued || axi_bvalid;
      rst_n = 1'b0;
      wait_cycles(RESET_CYCLES);
      rst_n = 1'b1;
      u_axi.write_wait(response);
      u_axi.write_lock = 1'b0;
      if (response === RESPONSE_SLVERR) begin
        refused++;
      end
      if (!answered && response !== RESPONSE_SLVERR) begin
        fail($sformatf("commit cut by a core reset %0d cycles after the bank took it answered %b", offset, response));
      end
      if (bank_taken > sweep_issue_cycle) begin
        reset_offsets[bank_reset_fall - bank_taken] = 1'b1;
      end
      coef_ready[0] = 1'b1;

      first_command_gap = -1;
      load_timed(COMMANDED, edges);
      if (first_command_gap > command_gap_longest) begin
        command_gap_longest = first_command_gap;
      end
      if (first_command_gap >= 0 && (command_gap_shortest < 0 || first_command_gap < command_gap_shortest)) begin
        command_gap_shortest = first_command_gap;
      end
      for (int w = 0; w < 8; w++) begin
        logic [31:0] data;
        read_timed(reader_address(0, STAGE0 + 12'(4 * w)), data, edges);
        loaded[32*w +: 32] = data;
      end
      if (loaded === new_words) begin
        new_sets++;
        image[COMMANDED] = new_words;
      end else if (loaded === old_words) begin
        old_sets++;
      end else begin
        fail($sformatf("core reset %0d cycles after the bank took a commit: the set loads as %h, old %h, new %h",
                       offset, loaded, old_words, new_words));
        image[COMMANDED] = loaded;
      end
    end
    $display("the first load after each core reset reached the bank %0d to %0d cycles after the reader's reset ended",
             command_gap_shortest, command_gap_longest);
    $display("core resets during a commit: %0d left the set old, %0d new, %0d commits answered SLVERR",
             old_sets, new_sets, refused);
    $write("core resets reached the bank this many cycles after it took the commit:");
    foreach (reset_offsets[k]) begin
      $write(" %0d", k);
    end
    $write("\n");
    for (int k = 6; k <= 9; k++) begin
      if (!reset_offsets.exists(k)) begin
        fail($sformatf("no core reset reached the bank %0d cycles after it took a commit", k));
      end
    end
  endtask

  // a core reset alone, ending in either phase of axi_clk, then a BANK_CMD
  // load to one reader in the first cycle after it, for each reader
  task automatic first_commands();
    int edges;
    for (int phase = 0; phase < 2; phase++) begin
      for (int r = 0; r < 4; r++) begin
        while (axi_phase !== 1'(phase)) begin
          wait_cycles(1);
        end
        rst_n = 1'b0;
        wait_cycles(RESET_CYCLES);
        rst_n = 1'b1;
        readers_gap[r] = -1;
        write_timed(reader_address(r, BANK_CMD), 32'h100 | 32'(COMMANDED), RESPONSE_OKAY, edges);
        $display("core reset: a load to reader %0d presented in the first cycle after it reached the bank %0d cycles after the reader's reset ended",
                 r, readers_gap[r]);
      end
    end
  endtask

  initial begin
    power_on();
    write_set(STREAMED);
    write_set(COMMANDED);
    write_set(SECOND);
    plain_figures();
    $display("idle lane: FLOOR write %0d, STATUS read %0d axi_clk cycles", floor_idle, status_idle);
    held_commands();
    stream_sweep();
    axi_reset_held();
    core_reset_sweep();
    first_commands();

    $display("FIGURE floor_write_axi %0d", floor_held);
    $display("FIGURE command_limit_axi %0d", command_limit);
    $display("FIGURE commit_axi %0d", commit_longest);
    $display("FIGURE load_axi %0d", load_longest);
    $display("FIGURE status_idle_axi %0d", status_idle);
    $display("FIGURE status_behind_floor_axi %0d", status_behind_floor);
    $display("FIGURE status_behind_commit_axi %0d", status_behind_command);
    $display("FIGURE bank_load_cycles %0d", bank_load_longest);
    $display("FIGURE bank_commit_cycles %0d", bank_commit_longest);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $error("BENCH FAIL");
    end
    $finish;
  end

endmodule
