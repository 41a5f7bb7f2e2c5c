module bank_reset_command_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SET = 30;
  localparam int GAP_LAST = 5;
  localparam int RESET_CYCLES = 8;

  bank_harness harness ();

  // A load or a commit presented gap cycles after a core reset ends. The
  // reset clears the staging words, so the commit writes the set back as it is.
  task automatic run_case(input bit load, input int gap);
    int errors_before;
    errors_before = harness.error_count;
    harness.core_reset(RESET_CYCLES);
    harness.wait_cycles(gap);
    if (load) begin
      harness.load_check(SET);
    end else begin
      harness.command_issue(1'b0, SET);
      harness.command_wait();
    end
    $display("%s presented %0d cycles after a core reset: %s", load ? "load" : "commit", gap,
             harness.error_count == errors_before ? "done" : "not done");
  endtask

  initial begin
    harness.power_on();
    harness.commit_words(SET, harness.pattern(SET, 0), 8'hff);
    for (int gap = 0; gap <= GAP_LAST; gap++) begin
      run_case(1'b1, gap);
      run_case(1'b0, gap);
    end
    harness.load_check(SET);
    harness.stream_check(SET);
    harness.finish();
  end

endmodule
