module bank_commit_stream_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SET = 12;
  localparam int OFFSET_FIRST = -3;
  localparam int OFFSET_LAST = 20;

  bank_harness harness ();

  int version = 1;
  int old_sets = 0;
  int new_sets = 0;

  // the selection of the set offset cycles after the commit is taken
  task automatic run_case(input int offset, input logic [7:0] mask, input bit hold);
    logic [255:0] old_words;
    logic [255:0] new_words;
    logic [255:0] staged;
    logic [255:0] words;
    old_words = harness.image[SET];
    staged = harness.pattern(SET, version);
    new_words = old_words;
    for (int w = 0; w < 8; w++) begin
      if (mask[w]) begin
        harness.stage(w, staged[32*w +: 32]);
        new_words[32*w +: 32] = staged[32*w +: 32];
      end
    end
    version++;

    harness.hold_beat = hold ? (offset + 4) % 4 : -1;
    fork
      begin
        harness.wait_cycles(offset > 0 ? 0 : -offset);
        harness.command_issue(1'b0, SET);
        harness.command_wait();
      end
      begin
        harness.wait_cycles(offset > 0 ? offset : 0);
        harness.select(SET);
      end
    join
    harness.image[SET] = new_words;
    harness.wait_cycles(3);
    harness.hold_beat = -1;

    harness.next_set(words);
    if (words === old_words) begin
      old_sets++;
    end else if (words === new_words) begin
      new_sets++;
    end else begin
      string beats;
      beats = "";
      for (int b = 0; b < 4; b++) begin
        beats = {beats, $sformatf(" %0d:%s", b,
                 words[64*b +: 64] === new_words[64*b +: 64] ? (words[64*b +: 64] === old_words[64*b +: 64] ? "both" : "new")
                 : words[64*b +: 64] === old_words[64*b +: 64] ? "old" : "neither")};
      end
      harness.fail($sformatf("selection %0d cycles after the commit, mask %h: set mixed, beats%s", offset, mask, beats));
    end
    harness.load_check(SET);
  endtask

  initial begin
    harness.power_on();
    for (int s = SET - 1; s <= SET + 1; s++) begin
      harness.commit_words(s, harness.pattern(s, 0), 8'hff);
    end

    for (int pass = 0; pass < 3; pass++) begin
      for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
        run_case(offset, pass == 1 ? 8'h96 : 8'hff, pass == 2);
      end
    end
    harness.stream_check(SET - 1);
    harness.stream_check(SET + 1);

    if (old_sets == 0 || new_sets == 0) begin
      harness.fail($sformatf("the sweep gave %0d old and %0d new sets, so it missed one side", old_sets, new_sets));
    end
    $display("%0d sets received whole, %0d old and %0d new", old_sets + new_sets, old_sets, new_sets);
    harness.finish();
  end

endmodule
