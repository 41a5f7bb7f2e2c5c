  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         rst_axi_n = 1'b1;
  logic [127:0] smp_data = '0;
  logic [3:0]   dec_main = '0;
  logic         dec_valid = 1'b0;
  logic         dec_sector_start = 1'b0;
  logic         dec_sector_end = 1'b0;
  logic [3:0]   dec_adj_minus = '0;
  logic [3:0]   dec_adj_plus = '0;
  logic         dec_adj_valid = 1'b0;
  logic [255:0] coef_data;
  logic [3:0]   coef_valid;
  logic [7:0]   coef_beat;
  logic [3:0]   coef_ready = 4'b1111;
  logic [63:0]  servo_offset;
  logic [3:0]   servo_flag;
  logic [23:0]  servo_set;
  logic [3:0]   servo_valid;
  logic [15:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [15:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         axi_phase;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  int           cycle = 0;
  int           error_count = 0;

  crosstrack_top dut (.*);

  axi_master u_axi (
    .clk,
    .reset_n(rst_axi_n),
    .axi_phase,
    .cycle,
    .axi_awaddr,
    .axi_awvalid,
    .axi_awready,
    .axi_wdata,
    .axi_wstrb,
    .axi_wvalid,
    .axi_wready,
    .axi_bresp,
    .axi_bvalid,
    .axi_bready,
    .axi_araddr,
    .axi_arvalid,
    .axi_arready,
    .axi_rdata,
    .axi_rresp,
    .axi_rvalid,
    .axi_rready
  );

  `include "bench_cycle.svh"

  function automatic logic [15:0] top_address(input logic [11:0] offset);
    return {4'd0, offset};
  endfunction
