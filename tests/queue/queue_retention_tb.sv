module queue_retention_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import crosstrack_bench_pkg::*;

  localparam int RESET_CYCLES = 12;
  localparam int FIRST_START = 1100;
  localparam int FIRST_CHANGE = 2100;
  localparam int SECTOR_CYCLES = 300;
  localparam int APPLY_WRITE_AT = 20;
  localparam int PLAN_SWITCH = 1000;
  localparam int RETENTION = 2048;
  localparam int ESTIMATE_MARGIN = 8;
  localparam int STATUS_AFTER = 25;

  // SAMPLE_DELAY left at its reset value, L_MIN
  localparam int DETECTOR_LATENCY = 13;

  // retargets and ninth changes, in cycles after the first change
  localparam int FIRST_OFFSET = 2046;
  localparam int LAST_OFFSET = 2049;
  localparam int NINTH_FIRST = 2049;
  localparam int NINTH_LAST = 2050;
  localparam int RETARGET_WINDOW = 40;

  localparam logic [11:0] TAP_MINUS_LO = 12'h000;
  localparam logic [11:0] TAP_MAIN_LO = 12'h008;
  localparam logic [11:0] TAP_PLUS_LO = 12'h010;
  localparam logic [11:0] SKEW_MINUS = 12'h018;
  localparam logic [11:0] SKEW_PLUS = 12'h01c;
  localparam logic [11:0] COMMIT = 12'h020;
  localparam logic [11:0] STATUS = 12'h024;

  // set delays in bits: in force from the first sector, applied by the
  // second, and written without a commit
  localparam int OLD_MINUS = 4002;
  localparam int OLD_PLUS = 3203;
  localparam int NEW_MINUS = 2401;
  localparam int NEW_PLUS = 2806;
  localparam int SHADOW_MINUS = 3001;
  localparam int SHADOW_PLUS = 3333;

  // weights of the minus, main and plus readback in each reader's samples
  localparam int WEIGHT_SETS = 4;
  localparam int WEIGHTS [WEIGHT_SETS][3] = '{'{0, 1, 0}, '{0, 1, 1}, '{2, 1, 0}, '{0, 1, 2}};

  `include "top_harness.svh"

  // plan of a case in port cycles, -1 for an event left out
  int first_start = -1;
  int first_end = -1;
  int second_start = -1;
  int second_end = -1;
  int t0 = -1;
  int ninth = -1;
  int plan_switch = -1;
  int first_rotation = 0;
  int second_rotation = 1;
  int first_minus = OLD_MINUS;
  int first_plus = OLD_PLUS;
  int second_minus = OLD_MINUS;
  int second_plus = OLD_PLUS;

  // decisions are a fixed function of track and index
  function automatic bit decision(input int track, input int index);
    logic [31:0] value;
    value = 32'(index) * 32'h9e37_79b1 + 32'(track) * 32'h7f4a_7c15;
    value = value ^ (value >> 15);
    value = value * 32'h2c1b_3c6d;
    value = value ^ (value >> 12);
    value = value * 32'h297a_2d39;
    value = value ^ (value >> 15);
    return value[0];
  endfunction

  function automatic int level(input int track, input int index);
    return decision(track, index) ? 1 : -1;
  endfunction

  // sample s meets decision s + L, and each reader's sample is an exact
  // sum of the three rebuilt tracks, which the taps make plain +1 and -1
  function automatic logic [7:0] sample(input int reader, input int index);
    int m;
    int rotation;
    int minus;
    int plus;
    int weight_set;
    int value;
    m = index + DETECTOR_LATENCY;
    if (plan_switch >= 0 && (m >>> 2) >= plan_switch) begin
      rotation = second_rotation;
      minus = second_minus;
      plus = second_plus;
    end else begin
      rotation = first_rotation;
      minus = first_minus;
      plus = first_plus;
    end
    weight_set = (reader + rotation) % WEIGHT_SETS;
    value = WEIGHTS[weight_set][0] * level(0, m - minus)
          + WEIGHTS[weight_set][1] * level(1, m)
          + WEIGHTS[weight_set][2] * level(2, m - plus);
    return 8'(value);
  endfunction

  function automatic bit adjacent_low(input int port_cycle);
    if (t0 < 0) begin
      return 1'b0;
    end
    for (int i = 0; i < 8; i += 2) begin
      if (port_cycle == t0 + i) begin
        return 1'b1;
      end
    end
    return ninth >= 0 && port_cycle == t0 + ninth;
  endfunction

  // ports change at the falling edge, so a value set with cycle c is on the ports in cycle c
  always @(negedge clk) begin
    for (int j = 0; j < 4; j++) begin
      dec_main[j] = decision(1, 4 * cycle + j);
      dec_adj_minus[j] = decision(0, 4 * cycle + j);
      dec_adj_plus[j] = decision(2, 4 * cycle + j);
    end
    for (int r = 0; r < 4; r++) begin
      for (int p = 0; p < 4; p++) begin
        smp_data[32*r + 8*p +: 8] = sample(r, 4 * cycle + p);
      end
    end
    dec_valid = 1'b1;
    dec_adj_valid = !adjacent_low(cycle);
    dec_sector_start = cycle == first_start || cycle == second_start;
    dec_sector_end = cycle == first_end || cycle == second_end;
  end

  // lane retargets and changes of the adjacent valid seen in each skew
  // buffer, one register after the ports, counted in port cycles
  int   minus_retargets [$];
  int   plus_retargets [$];
  int   minus_changes [$];
  int   plus_changes [$];
  logic minus_valid_before = 1'b0;
  logic plus_valid_before = 1'b0;
  bit   minus_empty_at_t0 = 1'b0;
  bit   plus_empty_at_t0 = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (|dut.skew_minus.lane_retarget === 1'b1) begin
        minus_retargets.push_back(cycle - 1);
      end
      if (|dut.skew_plus.lane_retarget === 1'b1) begin
        plus_retargets.push_back(cycle - 1);
      end
      if (dut.skew_minus.in_valid !== minus_valid_before) begin
        minus_changes.push_back(cycle - 1);
      end
      if (dut.skew_plus.in_valid !== plus_valid_before) begin
        plus_changes.push_back(cycle - 1);
      end
      if (t0 >= 0 && cycle - 1 == t0) begin
        minus_empty_at_t0 = dut.skew_minus.head === dut.skew_minus.tail;
        plus_empty_at_t0 = dut.skew_plus.head === dut.skew_plus.tail;
      end
    end
    minus_valid_before = dut.skew_minus.in_valid;
    plus_valid_before = dut.skew_plus.in_valid;
  end

  // estimates at the servo port
  typedef struct {
    int          cycle;
    logic [15:0] offset;
    logic        flag;
    logic [5:0]  set;
  } estimate_t;

  estimate_t estimates [4][$];

  always @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (servo_valid[r] === 1'b1) begin
        estimate_t entry;
        entry.cycle = cycle;
        entry.offset = servo_offset[16*r +: 16];
        entry.flag = servo_flag[r];
        entry.set = servo_set[6*r +: 6];
        estimates[r].push_back(entry);
      end
    end
  end

  // an exact fit gives n = det(G) w, so the offset follows from the weights alone
  function automatic logic [15:0] due_offset(input int weight_set);
    int numerator;
    int denominator;
    int quotient;
    numerator = WEIGHTS[weight_set][2] - WEIGHTS[weight_set][0];
    denominator = WEIGHTS[weight_set][0] + WEIGHTS[weight_set][1] + WEIGHTS[weight_set][2];
    quotient = ((numerator < 0 ? -numerator : numerator) * 32768) / denominator;
    return 16'(numerator < 0 ? -quotient : quotient);
  endfunction

  function automatic logic [5:0] due_set(input logic [15:0] offset);
    return {~offset[15], offset[14:10]};
  endfunction

  task automatic check_sector(input string name, input int sector_end, input int rotation);
    for (int r = 0; r < 4; r++) begin
      logic [15:0] offset;
      logic [5:0]  set;
      int          found;
      offset = due_offset((r + rotation) % WEIGHT_SETS);
      set = due_set(offset);
      found = 0;
      for (int i = 0; i < estimates[r].size(); i++) begin
        estimate_t entry;
        entry = estimates[r][i];
        if (entry.cycle == sector_end + ESTIMATE_LATENCY[r]) begin
          found++;
          $display("  %s sector, reader %0d: flag %0d, set %0d, offset %0d", name, r,
                   entry.flag, entry.set, $signed(entry.offset));
          if (entry.flag !== 1'b0) begin
            fail($sformatf("%s sector, reader %0d: servo_flag %b, the estimate was held or flagged",
                           name, r, entry.flag));
          end
          if (entry.set !== set) begin
            fail($sformatf("%s sector, reader %0d: set %0d, due %0d", name, r, entry.set, set));
          end
          if (entry.offset !== offset) begin
            fail($sformatf("%s sector, reader %0d: offset %0d, due %0d", name, r,
                           $signed(entry.offset), $signed(offset)));
          end
        end
      end
      if (found != 1) begin
        fail($sformatf("%s sector, reader %0d: %0d estimates %0d cycles after the sector end, expected one",
                       name, r, found, ESTIMATE_LATENCY[r]));
      end
    end
  endtask

  task automatic wait_until(input int target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  task automatic write_register(input logic [11:0] offset, input int value);
    logic [1:0] response;
    u_axi.write(top_address(offset), 32'(value), 4'hf, response);
    if (response !== RESPONSE_OKAY) begin
      fail($sformatf("write of %0d to %h answered %b", value, offset, response));
    end
  endtask

  // a SKEW write issued in a cycle of axi_phase, with the cycles from its
  // issue to the shadow lane's retarget and from the retarget to its answer
  int answer_cycle;

  always @(posedge clk) begin
    if (axi_bvalid === 1'b1 && answer_cycle < 0) begin
      answer_cycle = cycle;
    end
  end

  task automatic timed_skew_write(input logic [11:0] offset, input int value,
                                  output int issued, output int retarget, output int answered);
    logic [1:0] response;
    int seen;
    seen = offset == SKEW_MINUS ? minus_retargets.size() : plus_retargets.size();
    u_axi.write_acquire();
    issued = cycle;
    answer_cycle = -1;
    u_axi.write_issue(top_address(offset), 32'(value), 4'hf, 0);
    u_axi.write_wait(response);
    u_axi.write_lock = 1'b0;
    answered = answer_cycle;
    if (response !== RESPONSE_OKAY) begin
      fail($sformatf("SKEW write of %0d to %h answered %b", value, offset, response));
    end
    if (offset == SKEW_MINUS) begin
      retarget = minus_retargets.size() > seen ? minus_retargets[seen] : -1;
    end else begin
      retarget = plus_retargets.size() > seen ? plus_retargets[seen] : -1;
    end
    if (retarget < 0) begin
      fail($sformatf("SKEW write of %0d to %h retargeted no lane", value, offset));
    end
  endtask

  task automatic wait_axi_phase();
    while (axi_phase !== 1'b1) begin
      @(negedge clk);
    end
  endtask

  task automatic core_reset();
    t0 = -1;
    ninth = -1;
    first_start = -1;
    first_end = -1;
    second_start = -1;
    second_end = -1;
    plan_switch = -1;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    for (int r = 0; r < 4; r++) begin
      estimates[r].delete();
    end
    minus_retargets.delete();
    plus_retargets.delete();
    minus_changes.delete();
    plus_changes.delete();
    minus_empty_at_t0 = 1'b0;
    plus_empty_at_t0 = 1'b0;
  endtask

  // retargets in the window around the retention's end, which must be the planned one alone
  task automatic check_retargets(input string buffer, input int retargets [$], input int due);
    int window [$];
    foreach (retargets[i]) begin
      if (retargets[i] >= t0 + RETENTION - RETARGET_WINDOW && retargets[i] <= t0 + RETENTION + RETARGET_WINDOW) begin
        window.push_back(retargets[i]);
      end
    end
    if (due < 0 && window.size() != 0) begin
      fail($sformatf("skew_%s: a lane retargeted at t0+%0d, none planned", buffer, window[0] - t0));
    end
    if (due >= 0 && (window.size() != 1 || window[0] != due)) begin
      fail($sformatf("skew_%s: %0d retargets near the retention's end, the first at t0+%0d, planned t0+%0d",
                     buffer, window.size(), window.size() ? window[0] - t0 : 0, due - t0));
    end
  endtask

  // the queue must be empty when the eight changes come, and see the ninth and tenth where planned
  task automatic check_changes(input string buffer, input int changes [$], input bit empty);
    int due [$];
    int seen [$];
    for (int i = 0; i < 8; i++) begin
      due.push_back(t0 + i);
    end
    due.push_back(t0 + ninth);
    due.push_back(t0 + ninth + 1);
    foreach (changes[i]) begin
      if (changes[i] >= t0 - RETENTION && changes[i] <= second_end) begin
        seen.push_back(changes[i]);
      end
    end
    if (seen != due) begin
      fail($sformatf("skew_%s: %0d changes of the adjacent valid from t0-%0d on, %0d planned",
                     buffer, seen.size(), RETENTION, due.size()));
    end
    if (!empty) begin
      fail($sformatf("skew_%s: the change queue was not empty at t0", buffer));
    end
  endtask

  task automatic check_status(input string when);
    logic [31:0] status;
    logic [1:0] response;
    string cause;
    u_axi.read(top_address(STATUS), status, response);
    $display("  STATUS 0x%0h %s", status, when);
    cause = "the buffers are not filled";
    if (status[1] === 1'b1) begin
      cause = "a change was refused";
    end
    if (response !== RESPONSE_OKAY || status !== 32'h1) begin
      fail($sformatf("STATUS reads 0x%0h (response %b) %s, 0x1 due: %s", status, response, when, cause));
    end
  endtask

  int issue_to_retarget = -1;
  int retarget_to_answer = -1;
  string summary [$];
  int case_start_errors;

  // one case from a core reset: the first sector applies the delays in force,
  // and a lane retargets at t0+offset by an applying start or a SKEW write
  task automatic run_case(input bit apply, input int offset, input int ninth_offset);
    string name;
    int release_cycle;
    int issued;
    int retarget;
    int answered;
    int calibration_retarget;
    int planned_retarget;
    logic [11:0] skew_register;

    // SKEW_MINUS for the earlier ninth change and SKEW_PLUS for the later one
    skew_register = ninth_offset == NINTH_FIRST ? SKEW_MINUS : SKEW_PLUS;
    if (apply) begin
      name = $sformatf("apply at t0+%0d", offset);
    end else if (skew_register == SKEW_MINUS) begin
      name = $sformatf("SKEW_MINUS write at t0+%0d", offset);
    end else begin
      name = $sformatf("SKEW_PLUS write at t0+%0d", offset);
    end
    name = $sformatf("%s, ninth change at t0+%0d", name, ninth_offset);
    case_start_errors = error_count;
    $display("case: %s", name);

    core_reset();
    release_cycle = cycle;
    first_start = release_cycle + FIRST_START;
    first_end = first_start + SECTOR_CYCLES;
    first_rotation = 0;
    first_minus = OLD_MINUS;
    first_plus = OLD_PLUS;

    write_register(TAP_MINUS_LO, 1);
    write_register(TAP_MAIN_LO, 1);
    write_register(TAP_PLUS_LO, 1);
    wait_axi_phase();
    timed_skew_write(SKEW_MINUS, OLD_MINUS, issued, retarget, answered);
    issue_to_retarget = retarget + 1 - issued;
    retarget_to_answer = answered - (retarget + 1);
    calibration_retarget = retarget;
    write_register(SKEW_PLUS, OLD_PLUS);
    write_register(COMMIT, 1);

    // a SKEW write's retarget falls only in cycles of axi_phase, so t0 moves to meet it
    t0 = release_cycle + FIRST_CHANGE;
    if (!apply && ((t0 + offset - calibration_retarget) % 2) != 0) begin
      t0++;
    end
    ninth = ninth_offset;
    second_start = t0 + offset;
    second_end = second_start + SECTOR_CYCLES;
    plan_switch = t0 + PLAN_SWITCH;
    second_rotation = 1;
    second_minus = apply ? NEW_MINUS : OLD_MINUS;
    second_plus = apply ? NEW_PLUS : OLD_PLUS;
    planned_retarget = t0 + offset;

    wait_until(first_end + ESTIMATE_LATENCY[0] + ESTIMATE_MARGIN);
    check_sector("first", first_end, first_rotation);

    if (apply) begin
      wait_until(t0 + APPLY_WRITE_AT);
      write_register(SKEW_MINUS, NEW_MINUS);
      write_register(SKEW_PLUS, NEW_PLUS);
      write_register(COMMIT, 1);
    end else begin
      wait_until(planned_retarget - issue_to_retarget + 1);
      if (axi_phase !== 1'b1) begin
        fail("the SKEW write's issue cycle is not a cycle of axi_phase");
      end
      timed_skew_write(skew_register, skew_register == SKEW_MINUS ? SHADOW_MINUS : SHADOW_PLUS,
                       issued, retarget, answered);
    end

    wait_until(t0 + NINTH_LAST + STATUS_AFTER);
    check_status($sformatf("at t0+%0d", cycle - t0));

    wait_until(second_end + ESTIMATE_LATENCY[0] + ESTIMATE_MARGIN);
    check_retargets("minus", minus_retargets, apply || skew_register == SKEW_MINUS ? planned_retarget : -1);
    check_retargets("plus", plus_retargets, apply || skew_register == SKEW_PLUS ? planned_retarget : -1);
    check_changes("minus", minus_changes, minus_empty_at_t0);
    check_changes("plus", plus_changes, plus_empty_at_t0);
    check_sector("second", second_end, second_rotation);
    check_status("after the estimates");
    if (error_count == case_start_errors) begin
      summary.push_back({"pass ", name});
    end else begin
      summary.push_back({"FAIL ", name});
    end
  endtask

  initial begin
    rst_axi_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_axi_n = 1'b1;
    for (int family = 0; family < 2; family++) begin
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        for (int ninth_offset = NINTH_FIRST; ninth_offset <= NINTH_LAST; ninth_offset++) begin
          run_case(family == 0, offset, ninth_offset);
        end
      end
    end

    $display("FIGURE skew_write_issue_to_retarget %0d", issue_to_retarget);
    $display("FIGURE skew_write_retarget_to_answer %0d", retarget_to_answer);
    foreach (summary[i]) begin
      $display("%s", summary[i]);
    end
    if (error_count == 0 && u_axi.error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count + u_axi.error_count);
      $error("BENCH FAIL");
    end
    $finish;
  end

endmodule
