// Pool partition

module adm_pool
  import adm_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic scan_in,
  output logic scan_out,
  input  logic [3:0] xbar_req_valid,
  input  logic [3:0][RES_BITS-1:0] xbar_req_data,
  output logic [3:0] xbar_res_valid,
  output logic [3:0][RET_BITS-1:0] xbar_res_data,
  input  logic [3:0] xbar_adj_valid,
  input  logic [3:0][ADJ_BITS-1:0] xbar_adj_data,
  input  logic [3:0] depart_valid,
  input  logic [3:0][POOL_DEPART_BITS-1:0] depart_data,
  output logic [31:0] xbar_status,
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic cfg_abort,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_rvalid,
  output logic [31:0] cfg_rdata
);

  // adjustment fields
  localparam int ADJ_STAT = ADJ_BITS - 1;
  localparam int ADJ_DROPPED = ADJ_BITS - 2;
  localparam int ADJ_POOL = ADJ_BITS - 4;
  localparam int ADJ_DELTA_LSB = 14;
  localparam int ADJ_QUEUE_LSB = 7;
  localparam int ADJ_CLASS_LSB = 7;

  if (EGRESS_CLASSES < 2 || EGRESS_CLASSES > 4) begin : g_classes_check
    $error("EGRESS_CLASSES must be 2 to 4");
  end

  // The flow stitches the scan chain.
  assign scan_out = 1'b0;

  // internal reset
  logic rst;

  always_ff @(posedge core_clk) begin
    rst <= !core_rst_n;
  end

  // configuration bus register
  logic access_valid;
  logic access_write;
  logic access_abort;
  logic [CFG_ADDR_BITS-1:0] access_address;
  logic [31:0] access_data;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      access_abort <= 1'b0;
    end else begin
      access_valid <= cfg_valid;
      access_abort <= cfg_abort;
    end
    access_write <= cfg_write;
    access_address <= cfg_addr;
    access_data <= cfg_wdata;
  end

  // adjustment register
  logic [3:0] adjust_valid;
  logic [3:0][ADJ_BITS-1:0] adjust_data;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      adjust_valid <= '0;
    end else begin
      adjust_valid <= xbar_adj_valid;
    end
    adjust_data <= xbar_adj_data;
  end

  // split the adjustments
  logic [3:0] pool_adjust;
  logic [3:0][1:0] adjust_class;
  logic [3:0][7:0] adjust_delta;
  logic [3:0] stat_update;
  logic [3:0] stat_dropped;
  logic [3:0][6:0] stat_queue;
  logic [3:0][6:0] stat_cells;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      stat_update[slot] = adjust_valid[slot] && adjust_data[slot][ADJ_STAT];
      stat_dropped[slot] = adjust_data[slot][ADJ_DROPPED];
      stat_queue[slot] = adjust_data[slot][ADJ_QUEUE_LSB +: 7];
      stat_cells[slot] = adjust_data[slot][6:0];
      pool_adjust[slot] = adjust_valid[slot] && adjust_data[slot][ADJ_POOL];
      adjust_class[slot] = adjust_data[slot][ADJ_CLASS_LSB +: 2];
      adjust_delta[slot] = adjust_data[slot][ADJ_DELTA_LSB +: 8];
    end
  end

  // units
  logic [3:0][19:0] pool_size;
  logic [3:0][2:0] pool_alpha;
  logic [3:0][BALANCE_BITS-1:0] occupancy;
  logic config_valid;
  logic [31:0] config_data;
  logic counter_valid;
  logic [31:0] counter_data;

  adm_pool_check u_check (
    .core_clk(core_clk),
    .rst(rst),
    .pool_size(pool_size),
    .pool_alpha(pool_alpha),
    .request_valid(xbar_req_valid),
    .request_data(xbar_req_data),
    .result_valid(xbar_res_valid),
    .result_data(xbar_res_data),
    .depart_valid(depart_valid),
    .depart_data(depart_data),
    .adjust_valid(pool_adjust),
    .adjust_class(adjust_class),
    .adjust_delta(adjust_delta),
    .occupancy(occupancy)
  );

  adm_pool_stats u_stats (
    .core_clk(core_clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .update_valid(stat_update),
    .update_dropped(stat_dropped),
    .update_queue(stat_queue),
    .update_cells(stat_cells),
    .read_request(access_valid && !access_write && access_address[13:10] == ADDR_STAT[13:10]),
    .read_abort(access_abort),
    .read_address(access_address[9:0]),
    .response_valid(counter_valid),
    .response_data(counter_data)
  );

  adm_pool_config u_config (
    .core_clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .occupancy(occupancy),
    .pool_size(pool_size),
    .pool_alpha(pool_alpha),
    .response_valid(config_valid),
    .response_data(config_data)
  );

  // An abort also drops the answer that would leave in the next cycle.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= (config_valid || counter_valid) && !cfg_abort;
    end
    cfg_rdata <= counter_valid ? counter_data : config_data;
  end

  // pool status register
  always_ff @(posedge core_clk) begin
    for (int index = 0; index < 4; index++) begin
      logic [19:0] free;
      if (occupancy[index][BALANCE_BITS-1]) begin
        free = pool_size[index];
      end else if (BALANCE_BITS'(pool_size[index]) > occupancy[index]) begin
        free = pool_size[index] - occupancy[index][19:0];
      end else begin
        free = '0;
      end
      xbar_status[8 * index +: 8] <= {free[19:6] == '0, free[19:13] != '0 ? 7'd127 : free[12:6]};
    end
  end

endmodule
