module bank_commit_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SET = 20;
  localparam int DELAY_LAST = 12;
  localparam int RESET_SHORTEST = 8;

  // The bank drops a command presented in the first three cycles after a
  // core reset ends (bank_reset_command_tb), which the register chain never
  // delivers that early, so the load waits them out.
  localparam int AFTER_RESET = 3;

  bank_harness harness ();

  int  version = 1;
  bit  burst_started;
  int  old_sets = 0;
  int  new_sets = 0;

  // a write of the set's first word before the reset arrives
  always @(posedge harness.clk) begin
    if (harness.rst_n === 1'b1 && harness.memory_enable === 1'b1 && harness.memory_write === 1'b1
        && harness.memory_address === {6'(SET), 2'd0}) begin
      burst_started = 1'b1;
    end
  end

  // a core reset delay cycles after the commit of eight staged words is taken
  task automatic run_case(input int delay, input int length);
    logic [255:0] old_words;
    logic [255:0] new_words;
    logic [255:0] words;
    old_words = harness.image[SET];
    new_words = harness.pattern(SET, version);
    version++;
    for (int w = 0; w < 8; w++) begin
      harness.stage(w, new_words[32*w +: 32]);
    end

    burst_started = 1'b0;
    fork
      harness.command_issue(1'b0, SET);
      begin
        harness.wait_cycles(delay);
        harness.core_reset(length);
      end
    join
    if (harness.staging_valid !== '0) begin
      harness.fail($sformatf("reset %0d cycles after the commit: staging valid bits %b after the reset", delay, harness.staging_valid));
    end
    harness.wait_cycles(AFTER_RESET);

    harness.command_issue(1'b1, SET);
    harness.command_wait();
    words = harness.staging_words;
    if (words === new_words) begin
      new_sets++;
      harness.image[SET] = new_words;
    end else if (words === old_words && !burst_started) begin
      old_sets++;
    end else begin
      string state;
      state = "";
      for (int w = 0; w < 8; w++) begin
        state = {state, $sformatf(" %0d:%s", w,
                 words[32*w +: 32] === new_words[32*w +: 32] ? "new"
                 : words[32*w +: 32] === old_words[32*w +: 32] ? "old" : "neither")};
      end
      harness.fail($sformatf("reset of %0d cycles, %0d cycles after the commit%s: the set loads as words%s",
                             length, delay, burst_started ? ", its write burst under way" : "", state));
      harness.image[SET] = words;
    end
    harness.stream_check(SET);
  endtask

  initial begin
    harness.power_on();
    for (int s = SET - 1; s <= SET + 1; s++) begin
      harness.commit_words(s, harness.pattern(s, 0), 8'hff);
    end

    for (int length = RESET_SHORTEST; length <= RESET_SHORTEST + 4; length += 4) begin
      for (int delay = 0; delay <= DELAY_LAST; delay++) begin
        run_case(delay, length);
      end
    end
    harness.load_check(SET - 1);
    harness.load_check(SET + 1);

    $display("%0d resets left the set old and %0d new, %0d words written inside a reset",
             old_sets, new_sets, harness.writes_in_reset);
    if (harness.writes_in_reset == 0) begin
      harness.fail("no reset met a write burst under way");
    end
    harness.finish();
  end

endmodule
