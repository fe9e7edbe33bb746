// Bisoke-ADM top level

module adm_top
  import adm_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     ahb_clk,
  input  logic                     ahb_rst_n,

  // descriptors and verdicts
  input  logic                     desc0_valid,
  input  logic [DESC_BITS-1:0]     desc0_data,
  input  logic                     desc1_valid,
  input  logic [DESC_BITS-1:0]     desc1_data,
  input  logic                     desc2_valid,
  input  logic [DESC_BITS-1:0]     desc2_data,
  input  logic                     desc3_valid,
  input  logic [DESC_BITS-1:0]     desc3_data,
  output logic                     verdict0_valid,
  output logic [VERDICT_BITS-1:0]  verdict0_data,
  output logic                     verdict1_valid,
  output logic [VERDICT_BITS-1:0]  verdict1_data,
  output logic                     verdict2_valid,
  output logic [VERDICT_BITS-1:0]  verdict2_data,
  output logic                     verdict3_valid,
  output logic [VERDICT_BITS-1:0]  verdict3_data,

  // credits and departures
  input  logic                     credit0_valid,
  input  logic [CREDIT_BITS-1:0]   credit0_data,
  input  logic                     credit1_valid,
  input  logic [CREDIT_BITS-1:0]   credit1_data,
  input  logic                     credit2_valid,
  input  logic [CREDIT_BITS-1:0]   credit2_data,
  input  logic                     credit3_valid,
  input  logic [CREDIT_BITS-1:0]   credit3_data,
  input  logic                     depart0_valid,
  input  logic [DEPART_BITS-1:0]   depart0_data,
  input  logic                     depart1_valid,
  input  logic [DEPART_BITS-1:0]   depart1_data,
  input  logic                     depart2_valid,
  input  logic [DEPART_BITS-1:0]   depart2_data,
  input  logic                     depart3_valid,
  input  logic [DEPART_BITS-1:0]   depart3_data,

  output logic [31:0]              pool_status,

  // AHB-Lite slave
  input  logic                     ahb_hsel,
  input  logic [31:0]              ahb_haddr,
  input  logic                     ahb_hwrite,
  input  logic [1:0]               ahb_htrans,
  input  logic [2:0]               ahb_hsize,
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic                     ahb_hreadyout,
  output logic [31:0]              ahb_hrdata,
  output logic                     ahb_hresp,

  // scan
  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [6:0]               scan_in,
  output logic [6:0]               scan_out
);

  localparam int POOL = PIPES;

  // Gather the per-pipe ports
  logic [PIPES-1:0]                   desc_valid;
  logic [PIPES-1:0][DESC_BITS-1:0]    desc_data;
  logic [PIPES-1:0]                   credit_valid;
  logic [PIPES-1:0][CREDIT_BITS-1:0]  credit_data;
  logic [PIPES-1:0]                   depart_valid;
  logic [PIPES-1:0][DEPART_BITS-1:0]  depart_data;
  logic [PIPES-1:0]                   verdict_valid;
  logic [PIPES-1:0][VERDICT_BITS-2:0] verdict_data;

  assign desc_valid = {desc3_valid, desc2_valid, desc1_valid, desc0_valid};
  assign desc_data = {desc3_data, desc2_data, desc1_data, desc0_data};
  assign credit_valid = {credit3_valid, credit2_valid, credit1_valid, credit0_valid};
  assign credit_data = {credit3_data, credit2_data, credit1_data, credit0_data};
  assign depart_valid = {depart3_valid, depart2_valid, depart1_valid, depart0_valid};
  assign depart_data = {depart3_data, depart2_data, depart1_data, depart0_data};

  // Reset pipeline and epoch
  logic partition_rst_n;
  logic core_reset;
  logic core_reset_any;
  logic ahb_reset;
  logic ahb_reset_level;
  logic reset_end;
  logic power_on;
  logic epoch;
  logic hold;

  adm_reset u_reset (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ahb_reset_level(ahb_reset_level),
    .partition_rst_n(partition_rst_n),
    .core_reset     (core_reset),
    .core_reset_any (core_reset_any),
    .ahb_reset      (ahb_reset),
    .reset_end      (reset_end),
    .power_on       (power_on)
  );

  adm_epoch u_epoch (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .reset_end    (reset_end),
    .power_on     (power_on),
    .verdict_valid(verdict_valid),
    .verdict_data (verdict_data),
    .credit_valid (credit_valid),
    .credit_data  (credit_data),
    .depart_valid (depart_valid),
    .depart_data  (depart_data),
    .epoch        (epoch),
    .hold         (hold)
  );

  // Verdicts carry the epoch on top

  assign verdict0_valid = verdict_valid[0];
  assign verdict0_data = {epoch, verdict_data[0]};
  assign verdict1_valid = verdict_valid[1];
  assign verdict1_data = {epoch, verdict_data[1]};
  assign verdict2_valid = verdict_valid[2];
  assign verdict2_data = {epoch, verdict_data[2]};
  assign verdict3_valid = verdict_valid[3];
  assign verdict3_data = {epoch, verdict_data[3]};

  // Credit and departure registers
  logic [PIPES-1:0]                        pipe_credit_valid;
  logic [PIPES-1:0][CREDIT_BITS-2:0]       pipe_credit_data;
  logic [PIPES-1:0]                        pipe_depart_valid;
  logic [PIPES-1:0][DEPART_BITS-2:0]       pipe_depart_data;
  logic [PIPES-1:0]                        pool_depart_valid;
  logic [PIPES-1:0][POOL_DEPART_BITS-1:0]  pool_depart_data;

  adm_east u_east (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .epoch            (epoch),
    .hold             (hold),
    .credit_valid     (credit_valid),
    .credit_data      (credit_data),
    .depart_valid     (depart_valid),
    .depart_data      (depart_data),
    .pipe_credit_valid(pipe_credit_valid),
    .pipe_credit_data (pipe_credit_data),
    .pipe_depart_valid(pipe_depart_valid),
    .pipe_depart_data (pipe_depart_data),
    .pool_depart_valid(pool_depart_valid),
    .pool_depart_data (pool_depart_data)
  );

  // Crossbar registers
  logic [PIPES-1:0]                           req_valid;
  logic [PIPES-1:0][REQ_BITS-1:0]             req_data;
  logic [PIPES-1:0][PIPES-1:0]                egr_valid;
  logic [PIPES-1:0][REQ_BITS-1:0]             egr_data;
  logic [PIPES-1:0][PIPES-1:0]                res_valid;
  logic [PIPES-1:0][PIPES-1:0][RES_BITS-1:0]  res_data;
  logic [PIPES-1:0]                           merge_valid;
  logic [PIPES-1:0][RES_BITS-1:0]             merge_data;
  logic [PIPES-1:0]                           pool_res_valid;
  logic [PIPES-1:0][RET_BITS-1:0]             pool_res_data;
  logic [PIPES-1:0]                           ret_valid;
  logic [PIPES-1:0][RET_BITS-1:0]             ret_data;
  logic [PIPES-1:0]                           adj_valid;
  logic [PIPES-1:0][ADJ_BITS-1:0]             adj_data;
  logic [PIPES-1:0][PIPES-1:0]                eadj_valid;
  logic [PIPES-1:0][ADJ_BITS-1:0]             eadj_data;
  logic [PIPES-1:0]                           pool_adj_valid;
  logic [PIPES-1:0][ADJ_BITS-1:0]             pool_adj_data;

  adm_crossbar u_crossbar (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .egr_valid     (egr_valid),
    .egr_data      (egr_data),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .merge_valid   (merge_valid),
    .merge_data    (merge_data),
    .pool_res_valid(pool_res_valid),
    .pool_res_data (pool_res_data),
    .ret_valid     (ret_valid),
    .ret_data      (ret_data),
    .adj_valid     (adj_valid),
    .adj_data      (adj_data),
    .eadj_valid    (eadj_valid),
    .eadj_data     (eadj_data),
    .pool_adj_valid(pool_adj_valid),
    .pool_adj_data (pool_adj_data)
  );

  // AHB bridge
  logic                     restart_request;
  logic                     restart_ack;
  logic                     request;
  logic [CFG_ADDR_BITS-1:0] request_addr;
  logic                     request_write;
  logic [31:0]              request_wdata;
  logic                     flag_ack;
  logic                     core_ack;
  logic [31:0]              core_read_data;
  logic                     core_flag;

  adm_ahb_slave u_ahb_slave (
    .ahb_clk        (ahb_clk),
    .ahb_rst_n      (ahb_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_htrans     (ahb_htrans),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .ahb_reset_level(ahb_reset_level),
    .restart_request(restart_request),
    .restart_ack    (restart_ack),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .core_ack       (core_ack),
    .core_read_data (core_read_data),
    .core_flag      (core_flag),
    .flag_ack       (flag_ack)
  );

  logic [PIPES:0]           cfg_valid;
  logic                     cfg_write;
  logic [CFG_ADDR_BITS-1:0] cfg_addr;
  logic [31:0]              cfg_wdata;
  logic                     cfg_abort;
  logic [PIPES:0]           cfg_rvalid;
  logic [PIPES:0][31:0]     cfg_rdata;

  adm_bridge_core u_bridge_core (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .core_reset_any (core_reset_any),
    .ahb_reset      (ahb_reset),
    .restart_request(restart_request),
    .restart_ack    (restart_ack),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .ack            (core_ack),
    .read_data      (core_read_data),
    .flag           (core_flag),
    .flag_ack       (flag_ack),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_abort      (cfg_abort),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata)
  );

  // Pool status register, reset to the status of empty pools
  localparam int EMPTY_FREE = (RESET_POOL_SIZE >> 6) > 127 ? 127 : (RESET_POOL_SIZE >> 6);
  localparam logic [7:0] EMPTY_STATUS = {RESET_POOL_SIZE < 64, 7'(EMPTY_FREE)};

  logic [31:0] pool_xbar_status;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pool_status <= {POOLS{EMPTY_STATUS}};
    end else begin
      pool_status <= pool_xbar_status;
    end
  end

  // The hold, registered for each pipe
  logic [PIPES-1:0] pipe_hold;

  always_ff @(posedge core_clk) begin
    pipe_hold <= {PIPES{hold}};
  end

  // Partitions

  adm_pipe u_pipe0 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[0]),
    .scan_out       (scan_out[0]),
    .desc_valid     (desc_valid[0]),
    .desc_data      (desc_data[0]),
    .verdict_valid  (verdict_valid[0]),
    .verdict_data   (verdict_data[0]),
    .credit_valid   (pipe_credit_valid[0]),
    .credit_data    (pipe_credit_data[0]),
    .depart_valid   (pipe_depart_valid[0]),
    .depart_data    (pipe_depart_data[0]),
    .xbar_req_valid (req_valid[0]),
    .xbar_req_data  (req_data[0]),
    .xbar_egr_valid (egr_valid[0]),
    .xbar_egr_data  (egr_data),
    .xbar_res_valid (res_valid[0]),
    .xbar_res_data  (res_data[0]),
    .xbar_ret_valid (ret_valid[0]),
    .xbar_ret_data  (ret_data[0]),
    .xbar_adj_valid (adj_valid[0]),
    .xbar_adj_data  (adj_data[0]),
    .xbar_eadj_valid(eadj_valid[0]),
    .xbar_eadj_data (eadj_data),
    .cfg_hold       (pipe_hold[0]),
    .cfg_valid      (cfg_valid[0]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[0]),
    .cfg_rdata      (cfg_rdata[0])
  );

  adm_pipe u_pipe1 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[1]),
    .scan_out       (scan_out[1]),
    .desc_valid     (desc_valid[1]),
    .desc_data      (desc_data[1]),
    .verdict_valid  (verdict_valid[1]),
    .verdict_data   (verdict_data[1]),
    .credit_valid   (pipe_credit_valid[1]),
    .credit_data    (pipe_credit_data[1]),
    .depart_valid   (pipe_depart_valid[1]),
    .depart_data    (pipe_depart_data[1]),
    .xbar_req_valid (req_valid[1]),
    .xbar_req_data  (req_data[1]),
    .xbar_egr_valid (egr_valid[1]),
    .xbar_egr_data  (egr_data),
    .xbar_res_valid (res_valid[1]),
    .xbar_res_data  (res_data[1]),
    .xbar_ret_valid (ret_valid[1]),
    .xbar_ret_data  (ret_data[1]),
    .xbar_adj_valid (adj_valid[1]),
    .xbar_adj_data  (adj_data[1]),
    .xbar_eadj_valid(eadj_valid[1]),
    .xbar_eadj_data (eadj_data),
    .cfg_hold       (pipe_hold[1]),
    .cfg_valid      (cfg_valid[1]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[1]),
    .cfg_rdata      (cfg_rdata[1])
  );

  adm_pipe u_pipe2 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[2]),
    .scan_out       (scan_out[2]),
    .desc_valid     (desc_valid[2]),
    .desc_data      (desc_data[2]),
    .verdict_valid  (verdict_valid[2]),
    .verdict_data   (verdict_data[2]),
    .credit_valid   (pipe_credit_valid[2]),
    .credit_data    (pipe_credit_data[2]),
    .depart_valid   (pipe_depart_valid[2]),
    .depart_data    (pipe_depart_data[2]),
    .xbar_req_valid (req_valid[2]),
    .xbar_req_data  (req_data[2]),
    .xbar_egr_valid (egr_valid[2]),
    .xbar_egr_data  (egr_data),
    .xbar_res_valid (res_valid[2]),
    .xbar_res_data  (res_data[2]),
    .xbar_ret_valid (ret_valid[2]),
    .xbar_ret_data  (ret_data[2]),
    .xbar_adj_valid (adj_valid[2]),
    .xbar_adj_data  (adj_data[2]),
    .xbar_eadj_valid(eadj_valid[2]),
    .xbar_eadj_data (eadj_data),
    .cfg_hold       (pipe_hold[2]),
    .cfg_valid      (cfg_valid[2]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[2]),
    .cfg_rdata      (cfg_rdata[2])
  );

  adm_pipe u_pipe3 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[3]),
    .scan_out       (scan_out[3]),
    .desc_valid     (desc_valid[3]),
    .desc_data      (desc_data[3]),
    .verdict_valid  (verdict_valid[3]),
    .verdict_data   (verdict_data[3]),
    .credit_valid   (pipe_credit_valid[3]),
    .credit_data    (pipe_credit_data[3]),
    .depart_valid   (pipe_depart_valid[3]),
    .depart_data    (pipe_depart_data[3]),
    .xbar_req_valid (req_valid[3]),
    .xbar_req_data  (req_data[3]),
    .xbar_egr_valid (egr_valid[3]),
    .xbar_egr_data  (egr_data),
    .xbar_res_valid (res_valid[3]),
    .xbar_res_data  (res_data[3]),
    .xbar_ret_valid (ret_valid[3]),
    .xbar_ret_data  (ret_data[3]),
    .xbar_adj_valid (adj_valid[3]),
    .xbar_adj_data  (adj_data[3]),
    .xbar_eadj_valid(eadj_valid[3]),
    .xbar_eadj_data (eadj_data),
    .cfg_hold       (pipe_hold[3]),
    .cfg_valid      (cfg_valid[3]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[3]),
    .cfg_rdata      (cfg_rdata[3])
  );

  adm_pool u_pool (
    .core_clk      (core_clk),
    .core_rst_n    (partition_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[POOL]),
    .scan_out      (scan_out[POOL]),
    .xbar_req_valid(merge_valid),
    .xbar_req_data (merge_data),
    .xbar_res_valid(pool_res_valid),
    .xbar_res_data (pool_res_data),
    .xbar_adj_valid(pool_adj_valid),
    .xbar_adj_data (pool_adj_data),
    .depart_valid  (pool_depart_valid),
    .depart_data   (pool_depart_data),
    .xbar_status   (pool_xbar_status),
    .cfg_valid     (cfg_valid[POOL]),
    .cfg_write     (cfg_write),
    .cfg_abort     (cfg_abort),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[POOL]),
    .cfg_rdata     (cfg_rdata[POOL])
  );

  // Top chains are stitched by the flow, so they are open here
  logic scan_unused;

  assign scan_unused = ^scan_in[6:5];
  assign scan_out[6:5] = 2'b00;

endmodule
