// Pool configuration registers

module adm_pool_config
  import adm_pkg::*;
(
  input  logic core_clk,
  input  logic rst,
  input  logic scan_en,
  input  logic access_valid,
  input  logic access_write,
  input  logic [CFG_ADDR_BITS-1:0] access_address,
  input  logic [31:0] access_data,
  input  logic [3:0][BALANCE_BITS-1:0] occupancy,
  output logic [3:0][19:0] pool_size,
  output logic [3:0][2:0] pool_alpha,
  output logic response_valid,
  output logic [31:0] response_data
);

  // address decode
  logic [3:0] size_hit;
  logic alpha_hit;
  logic [3:0] occupancy_hit;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      size_hit[index] = access_address == ADDR_POOL_SIZE + CFG_ADDR_BITS'(index);
      occupancy_hit[index] = access_address == ADDR_POOL_OCC + CFG_ADDR_BITS'(index);
    end
    alpha_hit = access_address == ADDR_POOL_ALPHA;
  end

  // POOL_SIZE
  for (genvar index = 0; index < 4; index++) begin : g_size
    logic gated_clock;
    logic [19:0] stored;

    adm_clock_gate u_clock_gate (
      .clk(core_clk),
      .enable(rst || (access_valid && access_write && size_hit[index])),
      .scan_en(scan_en),
      .gated_clk(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      if (rst) begin
        stored <= 20'(RESET_POOL_SIZE);
      end else begin
        stored <= access_data[19:0];
      end
    end

    assign pool_size[index] = stored;
  end

  // POOL_ALPHA
  logic alpha_clock;

  adm_clock_gate u_alpha_clock_gate (
    .clk(core_clk),
    .enable(rst || (access_valid && access_write && alpha_hit)),
    .scan_en(scan_en),
    .gated_clk(alpha_clock)
  );

  always_ff @(posedge alpha_clock) begin
    for (int index = 0; index < 4; index++) begin
      if (rst) begin
        pool_alpha[index] <= 3'(RESET_POOL_ALPHA_CODE);
      end else begin
        pool_alpha[index] <= access_data[3 * index +: 3];
      end
    end
  end

  // read-back
  always_comb begin
    response_valid = access_valid && !access_write && (size_hit != '0 || alpha_hit || occupancy_hit != '0);
    response_data = '0;
    for (int index = 0; index < 4; index++) begin
      if (size_hit[index]) begin
        response_data = 32'(pool_size[index]);
      end
      if (occupancy_hit[index]) begin
        response_data = 32'(signed'(occupancy[index]));
      end
    end
    if (alpha_hit) begin
      response_data = {20'd0, pool_alpha[3], pool_alpha[2], pool_alpha[1], pool_alpha[0]};
    end
  end

endmodule
