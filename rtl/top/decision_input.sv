module decision_input
  import crosstrack_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [PHASES-1:0] dec_main,
  input  logic              dec_valid,
  input  logic              dec_sector_start,
  input  logic              dec_sector_end,
  input  logic [PHASES-1:0] dec_adj_minus,
  input  logic [PHASES-1:0] dec_adj_plus,
  input  logic              dec_adj_valid,

  input  logic              commit_pending,
  output logic              apply_now,

  output logic [PHASES-1:0] adjacent_minus,
  output logic [PHASES-1:0] adjacent_plus,
  output logic              adjacent_valid,

  output logic [PHASES-1:0] main_bits,
  output logic              main_valid,

  input  logic [PHASES-1:0] minus_valid,
  input  logic [PHASES-1:0] plus_valid,
  input  logic              minus_filled,
  input  logic              plus_filled,
  input  logic              adjacent_damaged,

  output logic              stream_valid,
  output logic              sector_start,
  output logic              sector_end,
  output logic              sector_hold,
  output logic              sector_apply
);

  logic [PHASES-1:0] port_main;
  logic              port_valid;
  logic              port_start;
  logic              port_end;
  logic              start_checked;
  logic              end_checked;
  logic              sector_open;

  logic              start_aligned;
  logic              end_aligned;
  logic              apply_aligned;
  logic              adjacent_bad;
  logic              hold_running;
  logic              hold_final;

  logic              valid_rebuilt;
  logic              start_rebuilt;
  logic              end_rebuilt;
  logic              apply_rebuilt;
  logic              hold_rebuilt;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_start <= 1'b0;
      port_end <= 1'b0;
      adjacent_valid <= 1'b0;
    end else begin
      port_valid <= dec_valid;
      port_start <= dec_sector_start;
      port_end <= dec_sector_end;
      adjacent_valid <= dec_adj_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_main <= dec_main;
    adjacent_minus <= dec_adj_minus;
    adjacent_plus <= dec_adj_plus;
  end

  // sector markers
  assign start_checked = port_start & port_valid;
  assign end_checked = port_end & port_valid & (sector_open | start_checked);
  assign apply_now = start_checked & commit_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_open <= 1'b0;
    end else begin
      sector_open <= (sector_open | start_checked) & ~end_checked;
    end
  end

  // aligned with the adjacent tracks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      start_aligned <= 1'b0;
      end_aligned <= 1'b0;
      apply_aligned <= 1'b0;
    end else begin
      main_valid <= port_valid;
      start_aligned <= start_checked;
      end_aligned <= end_checked;
      apply_aligned <= apply_now;
    end
  end

  always_ff @(posedge clk) begin
    main_bits <= port_main;
  end

  // top hold, gathered from the sector start to its end
  assign adjacent_bad = ~&{minus_valid, plus_valid} | adjacent_damaged;
  assign hold_final = start_aligned ? (~minus_filled | ~plus_filled | adjacent_bad) : (hold_running | adjacent_bad);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_running <= 1'b0;
    end else begin
      hold_running <= hold_final;
    end
  end

  // delay through the response rebuild
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_rebuilt <= 1'b0;
      start_rebuilt <= 1'b0;
      end_rebuilt <= 1'b0;
      apply_rebuilt <= 1'b0;
      stream_valid <= 1'b0;
      sector_start <= 1'b0;
      sector_end <= 1'b0;
      sector_apply <= 1'b0;
    end else begin
      valid_rebuilt <= main_valid;
      start_rebuilt <= start_aligned;
      end_rebuilt <= end_aligned;
      apply_rebuilt <= apply_aligned;
      stream_valid <= valid_rebuilt;
      sector_start <= start_rebuilt;
      sector_end <= end_rebuilt;
      sector_apply <= apply_rebuilt;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_rebuilt <= 1'b0;
      sector_hold <= 1'b0;
    end else begin
      hold_rebuilt <= hold_final;
      sector_hold <= hold_rebuilt;
    end
  end

endmodule
