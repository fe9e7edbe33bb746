// Pipe configuration registers

module adm_pipe_config
  import adm_pkg::*;
(
  input  logic core_clk,
  input  logic rst,
  input  logic scan_en,

  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_rvalid,
  output logic [31:0] cfg_rdata,

  output logic [GROUPS-1:0][15:0] ing_guarantee,
  output logic [GROUPS-1:0][19:0] ing_limit,
  output logic [GROUPS-1:0][11:0] ing_packets,
  output logic [3:0][19:0] egress_limit,
  output logic [PORTS_PER_PIPE-1:0][CELL_BITS-1:0] port_default
);

  logic access_valid;
  logic access_write;
  logic [CFG_ADDR_BITS-1:0] access_addr;
  logic [19:0] access_wdata;

  logic [GROUPS-1:0] guarantee_hit;
  logic [GROUPS-1:0] limit_hit;
  logic [GROUPS-1:0] packets_hit;
  logic [3:0] egress_hit;
  logic [PORTS_PER_PIPE-1:0] default_hit;
  logic [31:0] read_value;

  // register the bus
  always_ff @(posedge core_clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= cfg_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    access_write <= cfg_write;
    access_addr <= cfg_addr;
    access_wdata <= cfg_wdata[19:0];
  end

  // decode the word address
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      guarantee_hit[g] = access_addr == ADDR_ING_GUARANTEE + CFG_ADDR_BITS'(g);
      limit_hit[g] = access_addr == ADDR_ING_LIMIT + CFG_ADDR_BITS'(g);
      packets_hit[g] = access_addr == ADDR_ING_PACKETS + CFG_ADDR_BITS'(g);
    end
    for (int c = 0; c < 4; c++) begin
      egress_hit[c] = c < EGRESS_CLASSES && access_addr == ADDR_EGR_LIMIT + CFG_ADDR_BITS'(c);
    end
    for (int n = 0; n < PORTS_PER_PIPE; n++) begin
      default_hit[n] = access_addr[CFG_ADDR_BITS-1:5] == ADDR_PORT_DEFAULT[CFG_ADDR_BITS-1:5]
                       && access_addr[2:0] == 3'(n);
    end
  end

  // hold the ingress limits of each group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic guarantee_clk;
    logic limit_clk;
    logic packets_clk;
    logic [15:0] guarantee_value;
    logic [19:0] limit_value;
    logic [11:0] packets_value;

    adm_clock_gate u_guarantee_gate (
      .clk(core_clk),
      .enable(rst | (access_valid & access_write & guarantee_hit[g])),
      .scan_en(scan_en),
      .gated_clk(guarantee_clk)
    );

    adm_clock_gate u_limit_gate (
      .clk(core_clk),
      .enable(rst | (access_valid & access_write & limit_hit[g])),
      .scan_en(scan_en),
      .gated_clk(limit_clk)
    );

    adm_clock_gate u_packets_gate (
      .clk(core_clk),
      .enable(rst | (access_valid & access_write & packets_hit[g])),
      .scan_en(scan_en),
      .gated_clk(packets_clk)
    );

    always_ff @(posedge guarantee_clk) begin
      if (rst) begin
        guarantee_value <= 16'(RESET_ING_GUARANTEE);
      end else begin
        guarantee_value <= access_wdata[15:0];
      end
    end

    always_ff @(posedge limit_clk) begin
      if (rst) begin
        limit_value <= 20'(RESET_ING_LIMIT);
      end else begin
        limit_value <= access_wdata[19:0];
      end
    end

    always_ff @(posedge packets_clk) begin
      if (rst) begin
        packets_value <= 12'(RESET_ING_PACKETS);
      end else begin
        packets_value <= access_wdata[11:0];
      end
    end

    assign ing_guarantee[g] = guarantee_value;
    assign ing_limit[g] = limit_value;
    assign ing_packets[g] = packets_value;
  end

  // hold the egress limits of each class
  for (genvar c = 0; c < 4; c++) begin : g_class
    if (c < EGRESS_CLASSES) begin : g_present
      logic egress_clk;
      logic [19:0] egress_value;

      adm_clock_gate u_egress_gate (
        .clk(core_clk),
        .enable(rst | (access_valid & access_write & egress_hit[c])),
        .scan_en(scan_en),
        .gated_clk(egress_clk)
      );

      always_ff @(posedge egress_clk) begin
        if (rst) begin
          egress_value <= 20'(RESET_EGR_LIMIT);
        end else begin
          egress_value <= access_wdata[19:0];
        end
      end

      assign egress_limit[c] = egress_value;
    end else begin : g_absent
      assign egress_limit[c] = '0;
    end
  end

  // hold the defaults of the eight local ports
  for (genvar n = 0; n < PORTS_PER_PIPE; n++) begin : g_port
    logic default_clk;
    logic [CELL_BITS-1:0] default_value;

    adm_clock_gate u_default_gate (
      .clk(core_clk),
      .enable(rst | (access_valid & access_write & default_hit[n])),
      .scan_en(scan_en),
      .gated_clk(default_clk)
    );

    always_ff @(posedge default_clk) begin
      if (rst) begin
        default_value <= CELL_BITS'(RESET_PORT_DEFAULT);
      end else begin
        default_value <= access_wdata[CELL_BITS-1:0];
      end
    end

    assign port_default[n] = default_value;
  end

  // select the read-back word
  always_comb begin
    read_value = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (guarantee_hit[g]) begin
        read_value = 32'(ing_guarantee[g]);
      end
      if (limit_hit[g]) begin
        read_value = 32'(ing_limit[g]);
      end
      if (packets_hit[g]) begin
        read_value = 32'(ing_packets[g]);
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (egress_hit[c]) begin
        read_value = 32'(egress_limit[c]);
      end
    end
    for (int n = 0; n < PORTS_PER_PIPE; n++) begin
      if (default_hit[n]) begin
        read_value = 32'(port_default[n]);
      end
    end
  end

  // answer reads two cycles after the strobe
  always_ff @(posedge core_clk) begin
    if (rst) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_rvalid <= access_valid & ~access_write;
      if (access_valid) begin
        cfg_rdata <= read_value;
      end
    end
  end

endmodule
