module reader_registers
  import crosstrack_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          local_valid,
  input  logic                          local_write,
  input  logic [REG_OFFSET_WIDTH-1:0]   local_addr,
  input  logic [REG_DATA_WIDTH-1:0]     local_wdata,
  output logic                          local_done,
  output logic                          local_error,
  output logic [REG_DATA_WIDTH-1:0]     local_rdata,

  input  logic                          commit_pending,
  input  logic                          apply,

  output logic                          delay_write,
  input  logic                          delay_acceptable,
  input  logic [REG_DATA_WIDTH-1:0]     delay_read,

  output logic [OFFSET_WIDTH-1:0]       floor_register,

  input  logic                          estimate_done,
  input  logic [OFFSET_WIDTH-1:0]       estimate_offset,
  input  logic [OFFSET_WIDTH-1:0]       estimate_fraction,
  input  logic                          estimate_saturated,
  input  logic                          estimate_singular,
  input  logic                          estimate_nonpositive,
  input  logic                          estimate_below,
  input  logic                          estimate_keep,
  input  logic                          estimate_flag,
  input  logic [SET_WIDTH-1:0]          estimate_set,
  input  logic                          sector_top_hold,
  input  logic                          sector_sample_hold,
  output logic [SET_WIDTH-1:0]          set_in_force,

  output logic [7:0]                    stage_write,
  output logic                          command_valid,
  input  logic                          command_done,
  input  logic [255:0]                  staging_words,
  input  logic [7:0]                    staging_valid,
  input  logic [SET_WIDTH-1:0]          last_set
);

  localparam logic [REG_OFFSET_WIDTH-1:0] SAMPLE_DELAY = 10'h000;
  localparam logic [REG_OFFSET_WIDTH-1:0] FLOOR = 10'h001;
  localparam logic [REG_OFFSET_WIDTH-1:0] RESULT = 10'h002;
  localparam logic [REG_OFFSET_WIDTH-1:0] FLAGS = 10'h003;
  localparam logic [REG_OFFSET_WIDTH-1:0] FRACTION = 10'h004;
  localparam logic [REG_OFFSET_WIDTH-1:0] STAGE_FIRST = 10'h008;
  localparam logic [REG_OFFSET_WIDTH-1:0] BANK_CMD = 10'h010;
  localparam int COUNT_WIDTH = 16;

  logic                      commit_waiting;
  logic                      shadow_locked;
  logic                      stage_access;
  logic [2:0]                stage_index;
  logic                      known_address;
  logic                      read_only;
  logic                      refused;
  logic                      command_access;

  logic [OFFSET_WIDTH-1:0]   last_offset;
  logic [OFFSET_WIDTH-1:0]   last_fraction;
  logic                      last_flag;
  logic [SET_WIDTH-1:0]      current_set;
  logic [5:0]                last_conditions;
  logic [COUNT_WIDTH-1:0]    estimate_count;

  // a commit stays in force here until its apply arrives, because the pending level
  // drops at the top a few cycles before the applying sector start reaches this reader
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_waiting <= 1'b0;
    end else begin
      commit_waiting <= (commit_waiting | commit_pending) & ~apply;
    end
  end

  assign shadow_locked = commit_pending | commit_waiting;

  // decode
  assign stage_access = local_addr[REG_OFFSET_WIDTH-1:3] == STAGE_FIRST[REG_OFFSET_WIDTH-1:3];
  assign stage_index = local_addr[2:0];
  assign read_only = (local_addr == RESULT) | (local_addr == FLAGS) | (local_addr == FRACTION);
  assign known_address = read_only
                       | stage_access
                       | (local_addr == SAMPLE_DELAY)
                       | (local_addr == FLOOR)
                       | (local_addr == BANK_CMD);

  always_comb begin
    refused = ~known_address;
    if (local_write) begin
      refused = refused | read_only;
      if (local_addr == SAMPLE_DELAY) begin
        refused = refused | shadow_locked | ~delay_acceptable;
      end
    end
  end

  assign command_access = local_write & (local_addr == BANK_CMD);
  assign local_error = refused;
  assign local_done = (local_valid & ~command_access) | command_done;

  // writes
  assign delay_write = local_valid & local_write & (local_addr == SAMPLE_DELAY) & ~refused;
  assign command_valid = local_valid & command_access;

  for (genvar w = 0; w < 8; w++) begin : stage_words
    assign stage_write[w] = local_valid & local_write & stage_access & (stage_index == 3'(w));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      floor_register <= '0;
    end else if (local_valid & local_write & (local_addr == FLOOR)) begin
      floor_register <= local_wdata[OFFSET_WIDTH-1:0];
    end
  end

  // reads
  always_comb begin
    local_rdata = '0;
    if (stage_access) begin
      local_rdata = staging_words[REG_DATA_WIDTH*stage_index +: REG_DATA_WIDTH];
    end else begin
      case (local_addr)
        SAMPLE_DELAY: local_rdata = delay_read;
        FLOOR:        local_rdata = REG_DATA_WIDTH'(floor_register);
        RESULT:       local_rdata = {7'd0, last_flag, 2'd0, current_set, last_offset};
        FLAGS:        local_rdata = {estimate_count, 10'd0, last_conditions};
        FRACTION:     local_rdata = REG_DATA_WIDTH'(last_fraction);
        BANK_CMD:     local_rdata = {8'd0, staging_valid, 10'd0, last_set};
        default:      local_rdata = '0;
      endcase
    end
  end

  // estimate results
  assign set_in_force = estimate_keep ? current_set : estimate_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_offset <= '0;
      last_fraction <= '0;
      last_flag <= 1'b0;
      current_set <= '0;
      last_conditions <= '0;
      estimate_count <= '0;
    end else if (estimate_done) begin
      last_offset <= estimate_offset;
      last_fraction <= estimate_fraction;
      last_flag <= estimate_flag;
      current_set <= set_in_force;
      last_conditions <= {sector_sample_hold,
                          sector_top_hold,
                          estimate_below,
                          estimate_nonpositive,
                          estimate_singular,
                          estimate_saturated};
      estimate_count <= estimate_count + 1'b1;
    end
  end

endmodule
