module offset_stage
  import crosstrack_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [READERS-2:0]                  west_offset_valid,
  input  logic [(READERS-1)*OFFSET_WIDTH-1:0] west_offset_value,
  input  logic [READERS-2:0]                  west_offset_flag,
  input  logic [(READERS-1)*SET_WIDTH-1:0]    west_offset_set,

  input  logic                                estimate_done,
  input  logic [OFFSET_WIDTH-1:0]             estimate_offset,
  input  logic                                estimate_flag,
  input  logic [SET_WIDTH-1:0]                estimate_set,

  output logic [READERS-1:0]                  east_offset_valid,
  output logic [READERS*OFFSET_WIDTH-1:0]     east_offset_value,
  output logic [READERS-1:0]                  east_offset_flag,
  output logic [READERS*SET_WIDTH-1:0]        east_offset_set
);

  logic [READERS-2:0]                   passed_valid;
  logic [READERS-2:0]                   passed_flag;
  logic [(READERS-1)*OFFSET_WIDTH-1:0]  passed_value;
  logic [(READERS-1)*SET_WIDTH-1:0]     passed_set;
  logic                                 own_valid;
  logic                                 own_flag;
  logic [OFFSET_WIDTH-1:0]              own_value;
  logic [SET_WIDTH-1:0]                 own_set;

  // lanes from the west
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed_valid <= '0;
      passed_flag <= '0;
    end else begin
      passed_valid <= west_offset_valid;
      passed_flag <= west_offset_flag;
    end
  end

  always_ff @(posedge clk) begin
    passed_value <= west_offset_value;
    passed_set <= west_offset_set;
  end

  // own estimate, in the last lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
      own_flag <= 1'b0;
    end else begin
      own_valid <= estimate_done;
      if (estimate_done) begin
        own_flag <= estimate_flag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (estimate_done) begin
      own_value <= estimate_offset;
      own_set <= estimate_set;
    end
  end

  assign east_offset_valid = {own_valid, passed_valid};
  assign east_offset_flag = {own_flag, passed_flag};
  assign east_offset_value = {own_value, passed_value};
  assign east_offset_set = {own_set, passed_set};

endmodule
