module crosstrack_top
  import crosstrack_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_axi_n,

  input  logic [127:0] smp_data,

  input  logic [3:0]   dec_main,
  input  logic         dec_valid,
  input  logic         dec_sector_start,
  input  logic         dec_sector_end,
  input  logic [3:0]   dec_adj_minus,
  input  logic [3:0]   dec_adj_plus,
  input  logic         dec_adj_valid,

  output logic [255:0] coef_data,
  output logic [3:0]   coef_valid,
  output logic [7:0]   coef_beat,
  input  logic [3:0]   coef_ready,

  output logic [63:0]  servo_offset,
  output logic [3:0]   servo_flag,
  output logic [23:0]  servo_set,
  output logic [3:0]   servo_valid,

  input  logic [15:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [15:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic         axi_phase,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  localparam int SAMPLE_LANES_WIDTH = READERS * SAMPLE_WORD_WIDTH;
  localparam int COEF_LANES_WIDTH = READERS * COEF_WIDTH;
  localparam int BEAT_LANES_WIDTH = READERS * COEF_BEAT_WIDTH;
  localparam int OFFSET_LANES_WIDTH = READERS * OFFSET_WIDTH;
  localparam int SET_LANES_WIDTH = READERS * SET_WIDTH;
  localparam int TAP_BITS = TRACKS * TAPS * TAP_WIDTH;

  // clocks and resets
  logic core_rst_n;
  logic axi_clk;
  logic axi_rst_n;
  logic partitions_in_reset;

  // register chain
  logic                          axi_req_valid;
  logic                          axi_req_write;
  logic [REG_ADDR_WIDTH-1:0]     axi_req_addr;
  logic [REG_DATA_WIDTH-1:0]     axi_req_wdata;
  logic                          axi_rsp_valid;
  logic                          axi_rsp_error;
  logic [REG_DATA_WIDTH-1:0]     axi_rsp_rdata;
  logic                          node_busy;
  logic                          node_core_ready;
  logic                          local_valid;
  logic                          local_write;
  logic [REG_OFFSET_WIDTH-1:0]   local_addr;
  logic [REG_DATA_WIDTH-1:0]     local_wdata;
  logic                          local_done;
  logic                          local_error;
  logic [REG_DATA_WIDTH-1:0]     local_rdata;

  // top registers
  logic [TAP_BITS-1:0]           taps_shadow;
  logic [SKEW_WIDTH-1:0]         skew_minus_shadow;
  logic [SKEW_WIDTH-1:0]         skew_plus_shadow;
  logic                          commit_pending;

  // decision path
  logic                          apply_now;
  logic [PHASES-1:0]             adjacent_minus;
  logic [PHASES-1:0]             adjacent_plus;
  logic                          adjacent_valid;
  logic [PHASES-1:0]             main_bits;
  logic                          main_valid;
  logic [PHASES-1:0]             minus_bits;
  logic [PHASES-1:0]             minus_valid;
  logic [PHASES-1:0]             plus_bits;
  logic [PHASES-1:0]             plus_valid;
  logic                          minus_filled;
  logic                          plus_filled;
  logic                          minus_buffer_filled;
  logic                          plus_buffer_filled;
  logic                          minus_overflow;
  logic                          plus_overflow;
  logic                          minus_damaged;
  logic                          plus_damaged;
  logic [STREAM_BUS_WIDTH-1:0]   stream;
  logic                          stream_valid;
  logic                          sector_start;
  logic                          sector_end;
  logic                          sector_hold;
  logic                          sector_apply;
  logic [GRAM_WIDTH-1:0]         gram_data;
  logic                          gram_valid;
  logic [GRAM_INDEX_WIDTH-1:0]   gram_index;

  // chains between the readers; index r is the link on the east side of reader r
  logic [STREAM_BUS_WIDTH-1:0]   bcast_stream [READERS];
  logic                          bcast_stream_valid [READERS];
  logic                          bcast_sector_start [READERS];
  logic                          bcast_sector_end [READERS];
  logic                          bcast_hold [READERS];
  logic                          bcast_apply [READERS];
  logic                          bcast_commit_pending [READERS];
  logic [GRAM_WIDTH-1:0]         bcast_gram_data [READERS];
  logic                          bcast_gram_valid [READERS];
  logic [GRAM_INDEX_WIDTH-1:0]   bcast_gram_index [READERS];
  logic                          bcast_rst_n [READERS];

  logic                          req_valid [READERS];
  logic                          req_write [READERS];
  logic [REG_ADDR_WIDTH-1:0]     req_addr [READERS];
  logic [REG_DATA_WIDTH-1:0]     req_wdata [READERS];
  logic                          req_ready [READERS];
  logic                          rsp_valid [READERS];
  logic                          rsp_error [READERS];
  logic [REG_DATA_WIDTH-1:0]     rsp_rdata [READERS];
  logic                          rsp_ready [READERS];

  logic [SAMPLE_LANES_WIDTH-SAMPLE_WORD_WIDTH-1:0] smp_link [READERS];
  logic [READERS-1:0]            offset_valid [READERS];
  logic [OFFSET_LANES_WIDTH-1:0] offset_value [READERS];
  logic [READERS-1:0]            offset_flag [READERS];
  logic [SET_LANES_WIDTH-1:0]    offset_set [READERS];

  logic [COEF_LANES_WIDTH-1:0]   coef_link_data [READERS-1];
  logic [READERS-1:0]            coef_link_valid [READERS-1];
  logic [BEAT_LANES_WIDTH-1:0]   coef_link_beat [READERS-1];
  logic [READERS-2:0]            coef_link_ready [READERS-1];

  reset_sync core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  clock_divider divider (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .axi_clk   (axi_clk),
    .axi_phase (axi_phase)
  );

  reset_sync axi_reset_sync (
    .clk       (axi_clk),
    .rst_in_n  (rst_axi_n),
    .rst_out_n (axi_rst_n)
  );

  // AXI port and the register chain
  axi_slave slave (
    .axi_clk     (axi_clk),
    .rst_n       (axi_rst_n),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .req_valid   (axi_req_valid),
    .req_write   (axi_req_write),
    .req_addr    (axi_req_addr),
    .req_wdata   (axi_req_wdata),
    .rsp_valid   (axi_rsp_valid),
    .rsp_error   (axi_rsp_error),
    .rsp_rdata   (axi_rsp_rdata),
    .busy        (node_busy),
    .core_ready  (node_core_ready)
  );

  register_node #(
    .TOP_NODE (1'b1)
  ) node (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .window              (REG_WINDOW_WIDTH'(0)),
    .axi_phase           (axi_phase),
    .partitions_in_reset (partitions_in_reset),
    .busy                (node_busy),
    .core_ready          (node_core_ready),
    .up_req_valid        (axi_req_valid),
    .up_req_write        (axi_req_write),
    .up_req_addr         (axi_req_addr),
    .up_req_wdata        (axi_req_wdata),
    .up_req_ready        (),
    .up_rsp_valid        (axi_rsp_valid),
    .up_rsp_error        (axi_rsp_error),
    .up_rsp_rdata        (axi_rsp_rdata),
    .up_rsp_ready        (1'b1),
    .down_req_valid      (req_valid[READERS-1]),
    .down_req_write      (req_write[READERS-1]),
    .down_req_addr       (req_addr[READERS-1]),
    .down_req_wdata      (req_wdata[READERS-1]),
    .down_req_ready      (req_ready[READERS-1]),
    .down_rsp_valid      (rsp_valid[READERS-1]),
    .down_rsp_error      (rsp_error[READERS-1]),
    .down_rsp_rdata      (rsp_rdata[READERS-1]),
    .down_rsp_ready      (rsp_ready[READERS-1]),
    .local_valid         (local_valid),
    .local_write         (local_write),
    .local_addr          (local_addr),
    .local_wdata         (local_wdata),
    .local_done          (local_done),
    .local_error         (local_error),
    .local_rdata         (local_rdata)
  );

  control_registers registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .local_valid       (local_valid),
    .local_write       (local_write),
    .local_addr        (local_addr),
    .local_wdata       (local_wdata),
    .local_done        (local_done),
    .local_error       (local_error),
    .local_rdata       (local_rdata),
    .taps_shadow       (taps_shadow),
    .skew_minus_shadow (skew_minus_shadow),
    .skew_plus_shadow  (skew_plus_shadow),
    .commit_pending    (commit_pending),
    .apply_now         (apply_now),
    .skew_filled       (minus_buffer_filled & plus_buffer_filled),
    .skew_overflow     (minus_overflow | plus_overflow)
  );

  // decision path
  decision_input decisions (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .dec_main         (dec_main),
    .dec_valid        (dec_valid),
    .dec_sector_start (dec_sector_start),
    .dec_sector_end   (dec_sector_end),
    .dec_adj_minus    (dec_adj_minus),
    .dec_adj_plus     (dec_adj_plus),
    .dec_adj_valid    (dec_adj_valid),
    .commit_pending   (commit_pending),
    .apply_now        (apply_now),
    .adjacent_minus   (adjacent_minus),
    .adjacent_plus    (adjacent_plus),
    .adjacent_valid   (adjacent_valid),
    .main_bits        (main_bits),
    .main_valid       (main_valid),
    .minus_valid      (minus_valid),
    .plus_valid       (plus_valid),
    .minus_filled     (minus_filled),
    .plus_filled      (plus_filled),
    .adjacent_damaged (minus_damaged | plus_damaged),
    .stream_valid     (stream_valid),
    .sector_start     (sector_start),
    .sector_end       (sector_end),
    .sector_hold      (sector_hold),
    .sector_apply     (sector_apply)
  );

  skew_buffer skew_minus (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_bits     (adjacent_minus),
    .in_valid    (adjacent_valid),
    .skew_shadow (skew_minus_shadow),
    .apply       (apply_now),
    .out_bits    (minus_bits),
    .out_valid   (minus_valid),
    .out_filled  (minus_filled),
    .filled      (minus_buffer_filled),
    .overflow    (minus_overflow),
    .damaged     (minus_damaged)
  );

  skew_buffer skew_plus (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_bits     (adjacent_plus),
    .in_valid    (adjacent_valid),
    .skew_shadow (skew_plus_shadow),
    .apply       (apply_now),
    .out_bits    (plus_bits),
    .out_valid   (plus_valid),
    .out_filled  (plus_filled),
    .filled      (plus_buffer_filled),
    .overflow    (plus_overflow),
    .damaged     (plus_damaged)
  );

  response_rebuild rebuild (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .minus_bits  (minus_bits),
    .minus_valid (minus_valid),
    .main_bits   (main_bits),
    .main_valid  (main_valid),
    .plus_bits   (plus_bits),
    .plus_valid  (plus_valid),
    .taps_shadow (taps_shadow),
    .apply       (apply_now),
    .stream      (stream)
  );

  gram_accumulator gram (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .stream       (stream),
    .stream_valid (stream_valid),
    .sector_start (sector_start),
    .sector_end   (sector_end),
    .gram_data    (gram_data),
    .gram_valid   (gram_valid),
    .gram_index   (gram_index)
  );

  broadcast_launch launch (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .stream               (stream),
    .stream_valid         (stream_valid),
    .sector_start         (sector_start),
    .sector_end           (sector_end),
    .sector_hold          (sector_hold),
    .sector_apply         (sector_apply),
    .commit_pending       (commit_pending),
    .gram_data            (gram_data),
    .gram_valid           (gram_valid),
    .gram_index           (gram_index),
    .bcast_stream         (bcast_stream[READERS-1]),
    .bcast_stream_valid   (bcast_stream_valid[READERS-1]),
    .bcast_sector_start   (bcast_sector_start[READERS-1]),
    .bcast_sector_end     (bcast_sector_end[READERS-1]),
    .bcast_hold           (bcast_hold[READERS-1]),
    .bcast_apply          (bcast_apply[READERS-1]),
    .bcast_commit_pending (bcast_commit_pending[READERS-1]),
    .bcast_gram_data      (bcast_gram_data[READERS-1]),
    .bcast_gram_valid     (bcast_gram_valid[READERS-1]),
    .bcast_gram_index     (bcast_gram_index[READERS-1]),
    .bcast_rst_n          (bcast_rst_n[READERS-1]),
    .partitions_in_reset  (partitions_in_reset)
  );

  servo_output servo (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .offset_valid (offset_valid[READERS-1]),
    .offset_value (offset_value[READERS-1]),
    .offset_flag  (offset_flag[READERS-1]),
    .offset_set   (offset_set[READERS-1]),
    .servo_valid  (servo_valid),
    .servo_offset (servo_offset),
    .servo_flag   (servo_flag),
    .servo_set    (servo_set)
  );

  // readers, west to east
  crosstrack_reader u_reader0 (
    .clk                       (clk),
    .reader_index              (2'd0),
    .scan_en                   (scan_en),
    .scan_in                   (scan_in[3:0]),
    .scan_out                  (scan_out[3:0]),
    .west_smp_data             (smp_data),
    .east_smp_data             (smp_link[0]),
    .east_bcast_stream         (bcast_stream[0]),
    .east_bcast_stream_valid   (bcast_stream_valid[0]),
    .east_bcast_sector_start   (bcast_sector_start[0]),
    .east_bcast_sector_end     (bcast_sector_end[0]),
    .east_bcast_hold           (bcast_hold[0]),
    .east_bcast_apply          (bcast_apply[0]),
    .east_bcast_commit_pending (bcast_commit_pending[0]),
    .east_bcast_gram_data      (bcast_gram_data[0]),
    .east_bcast_gram_valid     (bcast_gram_valid[0]),
    .east_bcast_gram_index     (bcast_gram_index[0]),
    .east_bcast_rst_n          (bcast_rst_n[0]),
    .west_bcast_stream         (),
    .west_bcast_stream_valid   (),
    .west_bcast_sector_start   (),
    .west_bcast_sector_end     (),
    .west_bcast_hold           (),
    .west_bcast_apply          (),
    .west_bcast_commit_pending (),
    .west_bcast_gram_data      (),
    .west_bcast_gram_valid     (),
    .west_bcast_gram_index     (),
    .west_bcast_rst_n          (),
    .east_coef_data            (coef_link_data[0][COEF_LANES_WIDTH-COEF_WIDTH-1:0]),
    .east_coef_valid           (coef_link_valid[0][READERS-2:0]),
    .east_coef_beat            (coef_link_beat[0][BEAT_LANES_WIDTH-COEF_BEAT_WIDTH-1:0]),
    .east_coef_ready           (coef_link_ready[0]),
    .west_coef_data            (coef_data),
    .west_coef_valid           (coef_valid),
    .west_coef_beat            (coef_beat),
    .west_coef_ready           (coef_ready),
    .east_reg_req_valid        (req_valid[0]),
    .east_reg_req_write        (req_write[0]),
    .east_reg_req_addr         (req_addr[0]),
    .east_reg_req_wdata        (req_wdata[0]),
    .east_reg_req_ready        (req_ready[0]),
    .west_reg_req_valid        (),
    .west_reg_req_write        (),
    .west_reg_req_addr         (),
    .west_reg_req_wdata        (),
    .west_reg_req_ready        (1'b1),
    .west_reg_rsp_valid        (1'b0),
    .west_reg_rsp_error        (1'b0),
    .west_reg_rsp_rdata        ('0),
    .west_reg_rsp_ready        (),
    .east_reg_rsp_valid        (rsp_valid[0]),
    .east_reg_rsp_error        (rsp_error[0]),
    .east_reg_rsp_rdata        (rsp_rdata[0]),
    .east_reg_rsp_ready        (rsp_ready[0]),
    .west_offset_valid         ('0),
    .west_offset_value         ('0),
    .west_offset_flag          ('0),
    .west_offset_set           ('0),
    .east_offset_valid         (offset_valid[0]),
    .east_offset_value         (offset_value[0]),
    .east_offset_flag          (offset_flag[0]),
    .east_offset_set           (offset_set[0])
  );

  crosstrack_reader u_reader1 (
    .clk                       (clk),
    .reader_index              (2'd1),
    .scan_en                   (scan_en),
    .scan_in                   (scan_in[7:4]),
    .scan_out                  (scan_out[7:4]),
    .west_smp_data             ({{SAMPLE_WORD_WIDTH{1'b0}}, smp_link[0]}),
    .east_smp_data             (smp_link[1]),
    .east_bcast_stream         (bcast_stream[1]),
    .east_bcast_stream_valid   (bcast_stream_valid[1]),
    .east_bcast_sector_start   (bcast_sector_start[1]),
    .east_bcast_sector_end     (bcast_sector_end[1]),
    .east_bcast_hold           (bcast_hold[1]),
    .east_bcast_apply          (bcast_apply[1]),
    .east_bcast_commit_pending (bcast_commit_pending[1]),
    .east_bcast_gram_data      (bcast_gram_data[1]),
    .east_bcast_gram_valid     (bcast_gram_valid[1]),
    .east_bcast_gram_index     (bcast_gram_index[1]),
    .east_bcast_rst_n          (bcast_rst_n[1]),
    .west_bcast_stream         (bcast_stream[0]),
    .west_bcast_stream_valid   (bcast_stream_valid[0]),
    .west_bcast_sector_start   (bcast_sector_start[0]),
    .west_bcast_sector_end     (bcast_sector_end[0]),
    .west_bcast_hold           (bcast_hold[0]),
    .west_bcast_apply          (bcast_apply[0]),
    .west_bcast_commit_pending (bcast_commit_pending[0]),
    .west_bcast_gram_data      (bcast_gram_data[0]),
    .west_bcast_gram_valid     (bcast_gram_valid[0]),
    .west_bcast_gram_index     (bcast_gram_index[0]),
    .west_bcast_rst_n          (bcast_rst_n[0]),
    .east_coef_data            (coef_link_data[1][COEF_LANES_WIDTH-COEF_WIDTH-1:0]),
    .east_coef_valid           (coef_link_valid[1][READERS-2:0]),
    .east_coef_beat            (coef_link_beat[1][BEAT_LANES_WIDTH-COEF_BEAT_WIDTH-1:0]),
    .east_coef_ready           (coef_link_ready[1]),
    .west_coef_data            (coef_link_data[0]),
    .west_coef_valid           (coef_link_valid[0]),
    .west_coef_beat            (coef_link_beat[0]),
    .west_coef_ready           ({1'b1, coef_link_ready[0]}),
    .east_reg_req_valid        (req_valid[1]),
    .east_reg_req_write        (req_write[1]),
    .east_reg_req_addr         (req_addr[1]),
    .east_reg_req_wdata        (req_wdata[1]),
    .east_reg_req_ready        (req_ready[1]),
    .west_reg_req_valid        (req_valid[0]),
    .west_reg_req_write        (req_write[0]),
    .west_reg_req_addr         (req_addr[0]),
    .west_reg_req_wdata        (req_wdata[0]),
    .west_reg_req_ready        (req_ready[0]),
    .west_reg_rsp_valid        (rsp_valid[0]),
    .west_reg_rsp_error        (rsp_error[0]),
    .west_reg_rsp_rdata        (rsp_rdata[0]),
    .west_reg_rsp_ready        (rsp_ready[0]),
    .east_reg_rsp_valid        (rsp_valid[1]),
    .east_reg_rsp_error        (rsp_error[1]),
    .east_reg_rsp_rdata        (rsp_rdata[1]),
    .east_reg_rsp_ready        (rsp_ready[1]),
    .west_offset_valid         (offset_valid[0][READERS-1:1]),
    .west_offset_value         (offset_value[0][OFFSET_LANES_WIDTH-1:OFFSET_WIDTH]),
    .west_offset_flag          (offset_flag[0][READERS-1:1]),
    .west_offset_set           (offset_set[0][SET_LANES_WIDTH-1:SET_WIDTH]),
    .east_offset_valid         (offset_valid[1]),
    .east_offset_value         (offset_value[1]),
    .east_offset_flag          (offset_flag[1]),
    .east_offset_set           (offset_set[1])
  );

  crosstrack_reader u_reader2 (
    .clk                       (clk),
    .reader_index              (2'd2),
    .scan_en                   (scan_en),
    .scan_in                   (scan_in[11:8]),
    .scan_out                  (scan_out[11:8]),
    .west_smp_data             ({{SAMPLE_WORD_WIDTH{1'b0}}, smp_link[1]}),
    .east_smp_data             (smp_link[2]),
    .east_bcast_stream         (bcast_stream[2]),
    .east_bcast_stream_valid   (bcast_stream_valid[2]),
    .east_bcast_sector_start   (bcast_sector_start[2]),
    .east_bcast_sector_end     (bcast_sector_end[2]),
    .east_bcast_hold           (bcast_hold[2]),
    .east_bcast_apply          (bcast_apply[2]),
    .east_bcast_commit_pending (bcast_commit_pending[2]),
    .east_bcast_gram_data      (bcast_gram_data[2]),
    .east_bcast_gram_valid     (bcast_gram_valid[2]),
    .east_bcast_gram_index     (bcast_gram_index[2]),
    .east_bcast_rst_n          (bcast_rst_n[2]),
    .west_bcast_stream         (bcast_stream[1]),
    .west_bcast_stream_valid   (bcast_stream_valid[1]),
    .west_bcast_sector_start   (bcast_sector_start[1]),
    .west_bcast_sector_end     (bcast_sector_end[1]),
    .west_bcast_hold           (bcast_hold[1]),
    .west_bcast_apply          (bcast_apply[1]),
    .west_bcast_commit_pending (bcast_commit_pending[1]),
    .west_bcast_gram_data      (bcast_gram_data[1]),
    .west_bcast_gram_valid     (bcast_gram_valid[1]),
    .west_bcast_gram_index     (bcast_gram_index[1]),
    .west_bcast_rst_n          (bcast_rst_n[1]),
    .east_coef_data            (coef_link_data[2][COEF_LANES_WIDTH-COEF_WIDTH-1:0]),
    .east_coef_valid           (coef_link_valid[2][READERS-2:0]),
    .east_coef_beat            (coef_link_beat[2][BEAT_LANES_WIDTH-COEF_BEAT_WIDTH-1:0]),
    .east_coef_ready           (coef_link_ready[2]),
    .west_coef_data            (coef_link_data[1]),
    .west_coef_valid           (coef_link_valid[1]),
    .west_coef_beat            (coef_link_beat[1]),
    .west_coef_ready           ({1'b1, coef_link_ready[1]}),
    .east_reg_req_valid        (req_valid[2]),
    .east_reg_req_write        (req_write[2]),
    .east_reg_req_addr         (req_addr[2]),
    .east_reg_req_wdata        (req_wdata[2]),
    .east_reg_req_ready        (req_ready[2]),
    .west_reg_req_valid        (req_valid[1]),
    .west_reg_req_write        (req_write[1]),
    .west_reg_req_addr         (req_addr[1]),
    .west_reg_req_wdata        (req_wdata[1]),
    .west_reg_req_ready        (req_ready[1]),
    .west_reg_rsp_valid        (rsp_valid[1]),
    .west_reg_rsp_error        (rsp_error[1]),
    .west_reg_rsp_rdata        (rsp_rdata[1]),
    .west_reg_rsp_ready        (rsp_ready[1]),
    .east_reg_rsp_valid        (rsp_valid[2]),
    .east_reg_rsp_error        (rsp_error[2]),
    .east_reg_rsp_rdata        (rsp_rdata[2]),
    .east_reg_rsp_ready        (rsp_ready[2]),
    .west_offset_valid         (offset_valid[1][READERS-1:1]),
    .west_offset_value         (offset_value[1][OFFSET_LANES_WIDTH-1:OFFSET_WIDTH]),
    .west_offset_flag          (offset_flag[1][READERS-1:1]),
    .west_offset_set           (offset_set[1][SET_LANES_WIDTH-1:SET_WIDTH]),
    .east_offset_valid         (offset_valid[2]),
    .east_offset_value         (offset_value[2]),
    .east_offset_flag          (offset_flag[2]),
    .east_offset_set           (offset_set[2])
  );

  crosstrack_reader u_reader3 (
    .clk                       (clk),
    .reader_index              (2'd3),
    .scan_en                   (scan_en),
    .scan_in                   (scan_in[15:12]),
    .scan_out                  (scan_out[15:12]),
    .west_smp_data             ({{SAMPLE_WORD_WIDTH{1'b0}}, smp_link[2]}),
    .east_smp_data             (smp_link[3]),
    .east_bcast_stream         (bcast_stream[3]),
    .east_bcast_stream_valid   (bcast_stream_valid[3]),
    .east_bcast_sector_start   (bcast_sector_start[3]),
    .east_bcast_sector_end     (bcast_sector_end[3]),
    .east_bcast_hold           (bcast_hold[3]),
    .east_bcast_apply          (bcast_apply[3]),
    .east_bcast_commit_pending (bcast_commit_pending[3]),
    .east_bcast_gram_data      (bcast_gram_data[3]),
    .east_bcast_gram_valid     (bcast_gram_valid[3]),
    .east_bcast_gram_index     (bcast_gram_index[3]),
    .east_bcast_rst_n          (bcast_rst_n[3]),
    .west_bcast_stream         (bcast_stream[2]),
    .west_bcast_stream_valid   (bcast_stream_valid[2]),
    .west_bcast_sector_start   (bcast_sector_start[2]),
    .west_bcast_sector_end     (bcast_sector_end[2]),
    .west_bcast_hold           (bcast_hold[2]),
    .west_bcast_apply          (bcast_apply[2]),
    .west_bcast_commit_pending (bcast_commit_pending[2]),
    .west_bcast_gram_data      (bcast_gram_data[2]),
    .west_bcast_gram_valid     (bcast_gram_valid[2]),
    .west_bcast_gram_index     (bcast_gram_index[2]),
    .west_bcast_rst_n          (bcast_rst_n[2]),
    .east_coef_data            ('0),
    .east_coef_valid           ('0),
    .east_coef_beat            ('0),
    .east_coef_ready           (),
    .west_coef_data            (coef_link_data[2]),
    .west_coef_valid           (coef_link_valid[2]),
    .west_coef_beat            (coef_link_beat[2]),
    .west_coef_ready           ({1'b1, coef_link_ready[2]}),
    .east_reg_req_valid        (req_valid[3]),
    .east_reg_req_write        (req_write[3]),
    .east_reg_req_addr         (req_addr[3]),
    .east_reg_req_wdata        (req_wdata[3]),
    .east_reg_req_ready        (req_ready[3]),
    .west_reg_req_valid        (req_valid[2]),
    .west_reg_req_write        (req_write[2]),
    .west_reg_req_addr         (req_addr[2]),
    .west_reg_req_wdata        (req_wdata[2]),
    .west_reg_req_ready        (req_ready[2]),
    .west_reg_rsp_valid        (rsp_valid[2]),
    .west_reg_rsp_error        (rsp_error[2]),
    .west_reg_rsp_rdata        (rsp_rdata[2]),
    .west_reg_rsp_ready        (rsp_ready[2]),
    .east_reg_rsp_valid        (rsp_valid[3]),
    .east_reg_rsp_error        (rsp_error[3]),
    .east_reg_rsp_rdata        (rsp_rdata[3]),
    .east_reg_rsp_ready        (rsp_ready[3]),
    .west_offset_valid         (offset_valid[2][READERS-1:1]),
    .west_offset_value         (offset_value[2][OFFSET_LANES_WIDTH-1:OFFSET_WIDTH]),
    .west_offset_flag          (offset_flag[2][READERS-1:1]),
    .west_offset_set           (offset_set[2][SET_LANES_WIDTH-1:SET_WIDTH]),
    .east_offset_valid         (offset_valid[3]),
    .east_offset_value         (offset_value[3]),
    .east_offset_flag          (offset_flag[3]),
    .east_offset_set           (offset_set[3])
  );

  // top chains are stitched after placement
  assign scan_out[19:16] = '0;

endmodule
