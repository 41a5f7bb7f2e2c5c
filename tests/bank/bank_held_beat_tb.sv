module bank_held_beat_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int STREAMED = 5;
  localparam int OTHER = 9;
  localparam int OFFSET_FIRST = -6;
  localparam int OFFSET_LAST = 12;
  localparam int HOLD_AFTER = 6;

  bank_harness harness ();

  int version = 1;
  int cases = 0;
  int met [4] = '{default: 0};

  // cycles in which the other set's command uses the memory while the held beat waits
  always @(posedge harness.clk) begin
    if (harness.hold_beat >= 0 && harness.lane_valid === 1'b1 && harness.coef_ready === 1'b0
        && harness.lane_beat == 2'(harness.hold_beat)
        && harness.memory_enable === 1'b1 && harness.memory_address[7:2] == 6'(OTHER)) begin
      met[harness.hold_beat]++;
    end
  end

  // A load and a commit of the other set start from offset cycles after the
  // selection (before it, for a negative offset) while the beat waits.
  task automatic run_case(input int hold, input int offset);
    logic [255:0] expected;
    logic [255:0] words;
    logic [7:0] mask;
    expected = harness.image[STREAMED];
    mask = version[0] ? 8'hff : 8'h5a;
    harness.hold_beat = hold;
    fork
      begin
        harness.wait_cycles(offset < 0 ? -offset : 0);
        harness.select(STREAMED);
      end
      begin
        harness.wait_cycles(offset > 0 ? offset : 0);
        harness.load_check(OTHER);
        harness.commit_words(OTHER, harness.pattern(OTHER, version), mask);
      end
    join
    version++;
    harness.wait_cycles(HOLD_AFTER);
    harness.hold_beat = -1;

    harness.next_set(words);
    for (int b = 0; b < 4; b++) begin
      if (words[64*b +: 64] !== expected[64*b +: 64]) begin
        harness.fail($sformatf("beat %0d held, offset %0d: beat %0d carried %h, set %0d has %h",
                               hold, offset, b, words[64*b +: 64], STREAMED, expected[64*b +: 64]));
      end
    end
    harness.stream_check(OTHER);
    cases++;
  endtask

  initial begin
    harness.power_on();
    for (int s = STREAMED - 1; s <= OTHER + 1; s++) begin
      harness.commit_words(s, harness.pattern(s, 0), 8'hff);
    end
    harness.stream_check(STREAMED);

    for (int hold = 0; hold < 4; hold++) begin
      for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
        run_case(hold, offset);
      end
    end

    for (int hold = 0; hold < 4; hold++) begin
      if (met[hold] == 0) begin
        harness.fail($sformatf("no command used the memory while beat %0d waited", hold));
      end
      $display("beat %0d held: %0d cycles of commands on the memory while it waited", hold, met[hold]);
    end
    $display("%0d cases", cases);
    harness.finish();
  end

endmodule
