module crosstrack_reader
  import crosstrack_pkg::*;
(
  input  logic                                    clk,
  input  logic [1:0]                              reader_index,
  input  logic                                    scan_en,
  input  logic [3:0]                              scan_in,
  output logic [3:0]                              scan_out,

  input  logic [READERS*SAMPLE_WORD_WIDTH-1:0]    west_smp_data,
  output logic [(READERS-1)*SAMPLE_WORD_WIDTH-1:0] east_smp_data,

  input  logic [STREAM_BUS_WIDTH-1:0]             east_bcast_stream,
  input  logic                                    east_bcast_stream_valid,
  input  logic                                    east_bcast_sector_start,
  input  logic                                    east_bcast_sector_end,
  input  logic                                    east_bcast_hold,
  input  logic                                    east_bcast_apply,
  input  logic                                    east_bcast_commit_pending,
  input  logic [GRAM_WIDTH-1:0]                   east_bcast_gram_data,
  input  logic                                    east_bcast_gram_valid,
  input  logic [GRAM_INDEX_WIDTH-1:0]             east_bcast_gram_index,
  input  logic                                    east_bcast_rst_n,
  output logic [STREAM_BUS_WIDTH-1:0]             west_bcast_stream,
  output logic                                    west_bcast_stream_valid,
  output logic                                    west_bcast_sector_start,
  output logic                                    west_bcast_sector_end,
  output logic                                    west_bcast_hold,
  output logic                                    west_bcast_apply,
  output logic                                    west_bcast_commit_pending,
  output logic [GRAM_WIDTH-1:0]                   west_bcast_gram_data,
  output logic                                    west_bcast_gram_valid,
  output logic [GRAM_INDEX_WIDTH-1:0]             west_bcast_gram_index,
  output logic                                    west_bcast_rst_n,

  input  logic [(READERS-1)*COEF_WIDTH-1:0]       east_coef_data,
  input  logic [READERS-2:0]                      east_coef_valid,
  input  logic [(READERS-1)*COEF_BEAT_WIDTH-1:0]  east_coef_beat,
  output logic [READERS-2:0]                      east_coef_ready,
  output logic [READERS*COEF_WIDTH-1:0]           west_coef_data,
  output logic [READERS-1:0]                      west_coef_valid,
  output logic [READERS*COEF_BEAT_WIDTH-1:0]      west_coef_beat,
  input  logic [READERS-1:0]                      west_coef_ready,

  input  logic                                    east_reg_req_valid,
  input  logic                                    east_reg_req_write,
  input  logic [REG_ADDR_WIDTH-1:0]               east_reg_req_addr,
  input  logic [REG_DATA_WIDTH-1:0]               east_reg_req_wdata,
  output logic                                    east_reg_req_ready,
  output logic                                    west_reg_req_valid,
  output logic                                    west_reg_req_write,
  output logic [REG_ADDR_WIDTH-1:0]               west_reg_req_addr,
  output logic [REG_DATA_WIDTH-1:0]               west_reg_req_wdata,
  input  logic                                    west_reg_req_ready,
  input  logic                                    west_reg_rsp_valid,
  input  logic                                    west_reg_rsp_error,
  input  logic [REG_DATA_WIDTH-1:0]               west_reg_rsp_rdata,
  output logic                                    west_reg_rsp_ready,
  output logic                                    east_reg_rsp_valid,
  output logic                                    east_reg_rsp_error,
  output logic [REG_DATA_WIDTH-1:0]               east_reg_rsp_rdata,
  input  logic                                    east_reg_rsp_ready,

  input  logic [READERS-2:0]                      west_offset_valid,
  input  logic [(READERS-1)*OFFSET_WIDTH-1:0]     west_offset_value,
  input  logic [READERS-2:0]                      west_offset_flag,
  input  logic [(READERS-1)*SET_WIDTH-1:0]        west_offset_set,
  output logic [READERS-1:0]                      east_offset_valid,
  output logic [READERS*OFFSET_WIDTH-1:0]         east_offset_value,
  output logic [READERS-1:0]                      east_offset_flag,
  output logic [READERS*SET_WIDTH-1:0]            east_offset_set
);

  logic [1:0]                           reader_position;
  logic [REG_WINDOW_WIDTH-1:0]          register_window;
  logic                                 rst_n;

  logic [SAMPLE_WORD_WIDTH-1:0]         sample_word;
  logic [SAMPLE_WORD_WIDTH-1:0]         aligned_samples;
  logic                                 start_ready;

  logic [STREAM_BUS_WIDTH-1:0]          stream;
  logic                                 stream_valid;
  logic                                 sector_start;
  logic                                 sector_end;
  logic                                 top_hold;
  logic                                 apply;
  logic                                 commit_pending;
  logic [GRAM_WIDTH-1:0]                gram_data;
  logic                                 gram_valid;
  logic [GRAM_INDEX_WIDTH-1:0]          gram_index;

  logic [TRACKS*32-1:0]                 corr_total;
  logic [31:0]                          energy_total;
  logic                                 total_valid;

  logic                                 solver_start;
  logic [GRAM_TERMS*GRAM_WIDTH-1:0]     gram;
  logic [OFFSET_WIDTH-1:0]              floor_held;
  logic                                 sector_top_hold;
  logic                                 sector_sample_hold;
  logic                                 solver_busy;
  logic                                 solver_done;
  logic [OFFSET_WIDTH-1:0]              solver_offset;
  logic [OFFSET_WIDTH-1:0]              solver_fraction;
  logic                                 solver_saturated;
  logic                                 solver_singular;
  logic                                 solver_nonpositive;
  logic                                 solver_below;
  logic                                 solver_keep;
  logic                                 solver_flag;
  logic [SET_WIDTH-1:0]                 solver_set;
  logic [SET_WIDTH-1:0]                 set_in_force;

  logic                                 local_valid;
  logic                                 local_write;
  logic [REG_OFFSET_WIDTH-1:0]          local_addr;
  logic [REG_DATA_WIDTH-1:0]            local_wdata;
  logic                                 local_done;
  logic                                 local_error;
  logic [REG_DATA_WIDTH-1:0]            local_rdata;
  logic                                 delay_write;
  logic                                 delay_acceptable;
  logic [REG_DATA_WIDTH-1:0]            delay_read;
  logic [OFFSET_WIDTH-1:0]              floor_register;

  logic [7:0]                           stage_write;
  logic                                 command_valid;
  logic                                 command_done;
  logic [255:0]                         staging_words;
  logic [7:0]                           staging_valid;
  logic [SET_WIDTH-1:0]                 last_set;
  logic                                 stream_read;
  logic [SET_WIDTH-1:0]                 stream_set;
  logic                                 stream_hold;
  logic                                 beat_load;
  logic                                 beat_advance;
  logic [COEF_WIDTH-1:0]                beat_data;

  logic                                 node_busy;
  logic                                 node_core_ready;

  // strap registers
  always_ff @(posedge clk) begin
    reader_position <= reader_index;
    register_window <= REG_WINDOW_WIDTH'(reader_position) + 1'b1;
  end

  // chains are stitched after placement
  assign scan_out = '0;

  // broadcast and its aligned copy, the partition reset among it
  broadcast_stage broadcast (
    .clk                       (clk),
    .reader_index              (reader_position),
    .east_bcast_stream         (east_bcast_stream),
    .east_bcast_stream_valid   (east_bcast_stream_valid),
    .east_bcast_sector_start   (east_bcast_sector_start),
    .east_bcast_sector_end     (east_bcast_sector_end),
    .east_bcast_hold           (east_bcast_hold),
    .east_bcast_apply          (east_bcast_apply),
    .east_bcast_commit_pending (east_bcast_commit_pending),
    .east_bcast_gram_data      (east_bcast_gram_data),
    .east_bcast_gram_valid     (east_bcast_gram_valid),
    .east_bcast_gram_index     (east_bcast_gram_index),
    .east_bcast_rst_n          (east_bcast_rst_n),
    .west_bcast_stream         (west_bcast_stream),
    .west_bcast_stream_valid   (west_bcast_stream_valid),
    .west_bcast_sector_start   (west_bcast_sector_start),
    .west_bcast_sector_end     (west_bcast_sector_end),
    .west_bcast_hold           (west_bcast_hold),
    .west_bcast_apply          (west_bcast_apply),
    .west_bcast_commit_pending (west_bcast_commit_pending),
    .west_bcast_gram_data      (west_bcast_gram_data),
    .west_bcast_gram_valid     (west_bcast_gram_valid),
    .west_bcast_gram_index     (west_bcast_gram_index),
    .west_bcast_rst_n          (west_bcast_rst_n),
    .stream                    (stream),
    .stream_valid              (stream_valid),
    .sector_start              (sector_start),
    .sector_end                (sector_end),
    .hold                      (top_hold),
    .apply                     (apply),
    .commit_pending            (commit_pending),
    .gram_data                 (gram_data),
    .gram_valid                (gram_valid),
    .gram_index                (gram_index),
    .rst_n                     (rst_n)
  );

  // samples
  sample_stage samples (
    .clk           (clk),
    .reader_index  (reader_position),
    .west_smp_data (west_smp_data),
    .east_smp_data (east_smp_data),
    .sample_word   (sample_word)
  );

  sample_delay delay (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .sample_word      (sample_word),
    .delay_write      (delay_write),
    .delay_data       (local_wdata),
    .delay_acceptable (delay_acceptable),
    .delay_read       (delay_read),
    .apply            (apply),
    .aligned_samples  (aligned_samples),
    .start_ready      (start_ready)
  );

  // estimate
  correlator correlation (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .samples      (aligned_samples),
    .stream       (stream),
    .stream_valid (stream_valid),
    .sector_start (sector_start),
    .sector_end   (sector_end),
    .corr_total   (corr_total),
    .energy_total (energy_total),
    .total_valid  (total_valid)
  );

  estimate_sequencer sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .sector_start       (sector_start),
    .sector_end         (sector_end),
    .top_hold           (top_hold),
    .start_ready        (start_ready),
    .gram_valid         (gram_valid),
    .gram_index         (gram_index),
    .gram_data          (gram_data),
    .total_valid        (total_valid),
    .floor_register     (floor_register),
    .solver_done        (solver_done),
    .solver_start       (solver_start),
    .gram               (gram),
    .floor_held         (floor_held),
    .sector_top_hold    (sector_top_hold),
    .sector_sample_hold (sector_sample_hold)
  );

  fit_solver solver (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (solver_start),
    .gram        (gram),
    .corr        (corr_total),
    .energy      (energy_total),
    .floor       (floor_held),
    .hold        (sector_top_hold | sector_sample_hold),
    .busy        (solver_busy),
    .done        (solver_done),
    .offset      (solver_offset),
    .fraction    (solver_fraction),
    .saturated   (solver_saturated),
    .singular    (solver_singular),
    .nonpositive (solver_nonpositive),
    .below       (solver_below),
    .keep        (solver_keep),
    .flag        (solver_flag),
    .set         (solver_set)
  );

  // registers
  register_node #(
    .TOP_NODE (1'b0)
  ) node (
    .clk                 (clk),
    .rst_n               (rst_n),
    .window              (register_window),
    .axi_phase           (1'b0),
    .partitions_in_reset (1'b0),
    .busy                (node_busy),
    .core_ready          (node_core_ready),
    .up_req_valid        (east_reg_req_valid),
    .up_req_write        (east_reg_req_write),
    .up_req_addr         (east_reg_req_addr),
    .up_req_wdata        (east_reg_req_wdata),
    .up_req_ready        (east_reg_req_ready),
    .up_rsp_valid        (east_reg_rsp_valid),
    .up_rsp_error        (east_reg_rsp_error),
    .up_rsp_rdata        (east_reg_rsp_rdata),
    .up_rsp_ready        (east_reg_rsp_ready),
    .down_req_valid      (west_reg_req_valid),
    .down_req_write      (west_reg_req_write),
    .down_req_addr       (west_reg_req_addr),
    .down_req_wdata      (west_reg_req_wdata),
    .down_req_ready      (west_reg_req_ready),
    .down_rsp_valid      (west_reg_rsp_valid),
    .down_rsp_error      (west_reg_rsp_error),
    .down_rsp_rdata      (west_reg_rsp_rdata),
    .down_rsp_ready      (west_reg_rsp_ready),
    .local_valid         (local_valid),
    .local_write         (local_write),
    .local_addr          (local_addr),
    .local_wdata         (local_wdata),
    .local_done          (local_done),
    .local_error         (local_error),
    .local_rdata         (local_rdata)
  );

  reader_registers registers (
    .clk                  (clk),
    .rst_n                (rst_n),
    .local_valid          (local_valid),
    .local_write          (local_write),
    .local_addr           (local_addr),
    .local_wdata          (local_wdata),
    .local_done           (local_done),
    .local_error          (local_error),
    .local_rdata          (local_rdata),
    .commit_pending       (commit_pending),
    .apply                (apply),
    .delay_write          (delay_write),
    .delay_acceptable     (delay_acceptable),
    .delay_read           (delay_read),
    .floor_register       (floor_register),
    .estimate_done        (solver_done),
    .estimate_offset      (solver_offset),
    .estimate_fraction    (solver_fraction),
    .estimate_saturated   (solver_saturated),
    .estimate_singular    (solver_singular),
    .estimate_nonpositive (solver_nonpositive),
    .estimate_below       (solver_below),
    .estimate_keep        (solver_keep),
    .estimate_flag        (solver_flag),
    .estimate_set         (solver_set),
    .sector_top_hold      (sector_top_hold),
    .sector_sample_hold   (sector_sample_hold),
    .set_in_force         (set_in_force),
    .stage_write          (stage_write),
    .command_valid        (command_valid),
    .command_done         (command_done),
    .staging_words        (staging_words),
    .staging_valid        (staging_valid),
    .last_set             (last_set)
  );

  // coefficients
  coefficient_bank bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stage_write   (stage_write),
    .stage_data    (local_wdata),
    .command_valid (command_valid),
    .command_load  (local_wdata[8]),
    .command_set   (local_wdata[SET_WIDTH-1:0]),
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
    .select_valid    (solver_done & ~solver_keep),
    .select_set      (solver_set),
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
    .west_coef_ready (west_coef_ready)
  );

  // offsets
  offset_stage offsets (
    .clk               (clk),
    .rst_n             (rst_n),
    .west_offset_valid (west_offset_valid),
    .west_offset_value (west_offset_value),
    .west_offset_flag  (west_offset_flag),
    .west_offset_set   (west_offset_set),
    .estimate_done     (solver_done),
    .estimate_offset   (solver_offset),
    .estimate_flag     (solver_flag),
    .estimate_set      (set_in_force),
    .east_offset_valid (east_offset_valid),
    .east_offset_value (east_offset_value),
    .east_offset_flag  (east_offset_flag),
    .east_offset_set   (east_offset_set)
  );

endmodule
