module register_node
  import crosstrack_pkg::*;
#(
  parameter bit TOP_NODE = 1'b0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [REG_WINDOW_WIDTH-1:0]   window,

  input  logic                          axi_phase,
  input  logic                          partitions_in_reset,
  output logic                          busy,
  output logic                          core_ready,

  input  logic                          up_req_valid,
  input  logic                          up_req_write,
  input  logic [REG_ADDR_WIDTH-1:0]     up_req_addr,
  input  logic [REG_DATA_WIDTH-1:0]     up_req_wdata,
  output logic                          up_req_ready,

  output logic                          up_rsp_valid,
  output logic                          up_rsp_error,
  output logic [REG_DATA_WIDTH-1:0]     up_rsp_rdata,
  input  logic                          up_rsp_ready,

  output logic                          down_req_valid,
  output logic                          down_req_write,
  output logic [REG_ADDR_WIDTH-1:0]     down_req_addr,
  output logic [REG_DATA_WIDTH-1:0]     down_req_wdata,
  input  logic                          down_req_ready,

  input  logic                          down_rsp_valid,
  input  logic                          down_rsp_error,
  input  logic [REG_DATA_WIDTH-1:0]     down_rsp_rdata,
  output logic                          down_rsp_ready,

  output logic                          local_valid,
  output logic                          local_write,
  output logic [REG_OFFSET_WIDTH-1:0]   local_addr,
  output logic [REG_DATA_WIDTH-1:0]     local_wdata,
  input  logic                          local_done,
  input  logic                          local_error,
  input  logic [REG_DATA_WIDTH-1:0]     local_rdata
);

  logic                      local_pending;
  logic                      local_waiting;
  logic                      response_valid;
  logic                      response_error;
  logic [REG_DATA_WIDTH-1:0] response_rdata;

  assign local_waiting = local_valid | local_pending;

  // local access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_pending <= 1'b0;
    end else begin
      local_pending <= local_waiting & ~local_done;
    end
  end

  if (TOP_NODE) begin : top

    logic                           take;
    logic [REG_WINDOW_WIDTH-1:0]    take_window;
    logic                           take_local;
    logic                           take_down;
    logic                           forward_valid;
    logic                           forward_ready;
    logic [REG_REQUEST_WIDTH-1:0]   forward_data;
    logic                           return_valid;
    logic                           return_ready;
    logic [REG_RESPONSE_WIDTH-1:0]  return_data;
    logic                           offer_end;
    logic                           refused;
    logic                           response_taken;

    // the slave holds a request for two core cycles, so it is taken only in the axi_phase cycle
    assign take = axi_phase & up_req_valid & ~busy;
    assign take_window = up_req_addr[REG_ADDR_WIDTH-1:REG_OFFSET_WIDTH];
    assign take_local = take & (take_window == window);
    assign take_down = take & (take_window >= REG_WINDOW_WIDTH'(1)) & (take_window <= REG_WINDOW_WIDTH'(READERS));
    assign offer_end = axi_phase & up_rsp_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy <= 1'b0;
        core_ready <= 1'b0;
        local_valid <= 1'b0;
        forward_valid <= 1'b0;
      end else begin
        busy <= (busy & ~offer_end) | take;
        core_ready <= ~partitions_in_reset;
        local_valid <= take_local;
        forward_valid <= take_down | (forward_valid & ~forward_ready);
      end
    end

    // one request register serves the local unit and the chain
    always_ff @(posedge clk) begin
      if (take) begin
        forward_data <= {up_req_write, up_req_addr, up_req_wdata};
      end
    end

    assign local_write = forward_data[REG_REQUEST_WIDTH-1];
    assign local_addr = forward_data[REG_DATA_WIDTH +: REG_OFFSET_WIDTH];
    assign local_wdata = forward_data[REG_DATA_WIDTH-1:0];

    // chain towards the partitions
    relay_station #(
      .WIDTH (REG_REQUEST_WIDTH)
    ) request_station (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (forward_valid),
      .in_data   (forward_data),
      .in_ready  (forward_ready),
      .out_valid (down_req_valid),
      .out_data  ({down_req_write, down_req_addr, down_req_wdata}),
      .out_ready (down_req_ready)
    );

    relay_station #(
      .WIDTH (REG_RESPONSE_WIDTH)
    ) response_station (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (down_rsp_valid),
      .in_data   ({down_rsp_error, down_rsp_rdata}),
      .in_ready  (down_rsp_ready),
      .out_valid (return_valid),
      .out_data  (return_data),
      .out_ready (return_ready)
    );

    assign return_ready = ~response_valid;
    assign response_taken = axi_phase & response_valid & ~up_rsp_valid;
    assign refused = take & ~take_local & ~take_down;

    // response from the node itself, the local unit or the chain
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        response_valid <= 1'b0;
      end else begin
        response_valid <= (response_valid & ~response_taken)
                        | refused
                        | (local_waiting & local_done)
                        | (return_valid & return_ready);
      end
    end

    always_ff @(posedge clk) begin
      if (refused) begin
        response_error <= 1'b1;
        response_rdata <= '0;
      end else if (local_waiting & local_done) begin
        response_error <= local_error;
        response_rdata <= local_rdata;
      end else if (return_valid & return_ready) begin
        {response_error, response_rdata} <= return_data;
      end
    end

    // offer for exactly one axi_clk period
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        up_rsp_valid <= 1'b0;
      end else if (axi_phase) begin
        up_rsp_valid <= response_valid & ~up_rsp_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (response_taken) begin
        up_rsp_error <= response_error;
        up_rsp_rdata <= response_rdata;
      end
    end

    assign up_req_ready = core_ready & ~busy;

  end else begin : partition

    logic claim;
    logic take_local;
    logic response_ready;

    assign busy = 1'b0;
    assign core_ready = 1'b0;

    // requests for this window leave the chain here
    assign claim = up_req_addr[REG_ADDR_WIDTH-1:REG_OFFSET_WIDTH] == window;
    assign take_local = up_req_valid & up_req_ready & claim;

    relay_station #(
      .WIDTH (REG_REQUEST_WIDTH)
    ) request_station (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (up_req_valid & ~claim),
      .in_data   ({up_req_write, up_req_addr, up_req_wdata}),
      .in_ready  (up_req_ready),
      .out_valid (down_req_valid),
      .out_data  ({down_req_write, down_req_addr, down_req_wdata}),
      .out_ready (down_req_ready)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        local_valid <= 1'b0;
      end else begin
        local_valid <= take_local;
      end
    end

    always_ff @(posedge clk) begin
      if (take_local) begin
        local_write <= up_req_write;
        local_addr <= up_req_addr[REG_OFFSET_WIDTH-1:0];
        local_wdata <= up_req_wdata;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        response_valid <= 1'b0;
      end else begin
        response_valid <= (response_valid & ~response_ready) | (local_waiting & local_done);
      end
    end

    always_ff @(posedge clk) begin
      if (local_waiting & local_done) begin
        response_error <= local_error;
        response_rdata <= local_rdata;
      end
    end

    // the local response shares the station with those from the west
    relay_station #(
      .WIDTH (REG_RESPONSE_WIDTH)
    ) response_station (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (response_valid | down_rsp_valid),
      .in_data   (response_valid ? {response_error, response_rdata} : {down_rsp_error, down_rsp_rdata}),
      .in_ready  (response_ready),
      .out_valid (up_rsp_valid),
      .out_data  ({up_rsp_error, up_rsp_rdata}),
      .out_ready (up_rsp_ready)
    );

    assign down_rsp_ready = response_ready;

  end

endmodule
