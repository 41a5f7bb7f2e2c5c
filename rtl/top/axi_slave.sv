module axi_slave
  import crosstrack_pkg::*;
(
  input  logic                        axi_clk,
  input  logic                        rst_n,

  input  logic [15:0]                 axi_awaddr,
  input  logic                        axi_awvalid,
  output logic                        axi_awready,
  input  logic [31:0]                 axi_wdata,
  input  logic [3:0]                  axi_wstrb,
  input  logic                        axi_wvalid,
  output logic                        axi_wready,
  output logic [1:0]                  axi_bresp,
  output logic                        axi_bvalid,
  input  logic                        axi_bready,
  input  logic [15:0]                 axi_araddr,
  input  logic                        axi_arvalid,
  output logic                        axi_arready,
  output logic [31:0]                 axi_rdata,
  output logic [1:0]                  axi_rresp,
  output logic                        axi_rvalid,
  input  logic                        axi_rready,

  output logic                        req_valid,
  output logic                        req_write,
  output logic [REG_ADDR_WIDTH-1:0]   req_addr,
  output logic [REG_DATA_WIDTH-1:0]   req_wdata,
  input  logic                        rsp_valid,
  input  logic                        rsp_error,
  input  logic [REG_DATA_WIDTH-1:0]   rsp_rdata,
  input  logic                        busy,
  input  logic                        core_ready
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT_WRITE,
    ACCEPT_READ,
    ISSUE,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic   can_accept;
  logic   response_error;

  assign can_accept = core_ready & ~busy;

  // a write with both channels waiting goes before a read
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (can_accept & axi_awvalid & axi_wvalid) begin
            state <= ACCEPT_WRITE;
            axi_awready <= 1'b1;
            axi_wready <= 1'b1;
          end else if (can_accept & axi_arvalid) begin
            state <= ACCEPT_READ;
            axi_arready <= 1'b1;
          end
        end
        ACCEPT_WRITE: begin
          axi_awready <= 1'b0;
          axi_wready <= 1'b0;
          if (~(axi_awvalid & axi_wvalid)) begin
            state <= IDLE;
          end else if (axi_wstrb == 4'hF) begin
            state <= ISSUE;
            req_valid <= 1'b1;
          end else begin
            state <= RESPOND;
            axi_bvalid <= 1'b1;
          end
        end
        ACCEPT_READ: begin
          axi_arready <= 1'b0;
          if (axi_arvalid) begin
            state <= ISSUE;
            req_valid <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        ISSUE: begin
          req_valid <= 1'b0;
          state <= WAIT;
        end
        WAIT: begin
          if (rsp_valid | ~core_ready) begin
            state <= RESPOND;
            axi_bvalid <= req_write;
            axi_rvalid <= ~req_write;
          end
        end
        default: begin
          if ((axi_bvalid & axi_bready) | (axi_rvalid & axi_rready)) begin
            state <= IDLE;
            axi_bvalid <= 1'b0;
            axi_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // request fields
  always_ff @(posedge axi_clk) begin
    if (state == ACCEPT_WRITE) begin
      req_write <= 1'b1;
      req_addr <= axi_awaddr[15:2];
      req_wdata <= axi_wdata;
    end else if (state == ACCEPT_READ) begin
      req_write <= 1'b0;
      req_addr <= axi_araddr[15:2];
    end
  end

  // a core reset during the access cuts it, and it is answered with SLVERR
  assign response_error = ~rsp_valid | rsp_error;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      axi_bresp <= OKAY;
      axi_rresp <= OKAY;
    end else if (state == ACCEPT_WRITE) begin
      axi_bresp <= SLVERR;
    end else if (state == WAIT) begin
      axi_bresp <= response_error ? SLVERR : OKAY;
      axi_rresp <= response_error ? SLVERR : OKAY;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (state == WAIT) begin
      axi_rdata <= response_error ? '0 : rsp_rdata;
    end
  end

endmodule
