// Crossbar, merge, return and adjustment registers

module adm_crossbar
  import adm_pkg::*;
(
  input  logic                                            core_clk,
  input  logic                                            core_reset,

  // egress requests, cycle 4 in and cycle 5 out
  input  logic [PIPES-1:0]                                req_valid,
  input  logic [PIPES-1:0][REQ_BITS-1:0]                  req_data,
  output logic [PIPES-1:0][PIPES-1:0]                     egr_valid,
  output logic [PIPES-1:0][REQ_BITS-1:0]                  egr_data,

  // egress results, cycle 8 in and cycle 9 out
  input  logic [PIPES-1:0][PIPES-1:0]                     res_valid,
  input  logic [PIPES-1:0][PIPES-1:0][RES_BITS-1:0]       res_data,
  output logic [PIPES-1:0]                                merge_valid,
  output logic [PIPES-1:0][RES_BITS-1:0]                  merge_data,

  // pool returns, cycle 12 in and cycle 13 out
  input  logic [PIPES-1:0]                                pool_res_valid,
  input  logic [PIPES-1:0][RET_BITS-1:0]                  pool_res_data,
  output logic [PIPES-1:0]                                ret_valid,
  output logic [PIPES-1:0][RET_BITS-1:0]                  ret_data,

  // adjustments, cycle 15 in and cycle 16 out
  input  logic [PIPES-1:0]                                adj_valid,
  input  logic [PIPES-1:0][ADJ_BITS-1:0]                  adj_data,
  output logic [PIPES-1:0][PIPES-1:0]                     eadj_valid,
  output logic [PIPES-1:0][ADJ_BITS-1:0]                  eadj_data,
  output logic [PIPES-1:0]                                pool_adj_valid,
  output logic [PIPES-1:0][ADJ_BITS-1:0]                  pool_adj_data
);

  // Field positions. Flags are taken from the top of the adjustment and the
  // queue fields from the bottom, so only ADJ_BITS moves if delta changes width.
  localparam int REQ_PIPE_LSB = 5;
  localparam int ADJ_STAT = ADJ_BITS - 1;
  localparam int ADJ_EGRESS = ADJ_BITS - 3;
  localparam int ADJ_POOL = ADJ_BITS - 4;
  localparam int ADJ_PIPE_LSB = 12;

  // Route requests to the pipe of their egress port
  logic [PIPES-1:0][PIPES-1:0] egr_route;

  for (genvar target = 0; target < PIPES; target++) begin : gen_egr_target
    for (genvar source = 0; source < PIPES; source++) begin : gen_egr_source
      assign egr_route[target][source] = req_valid[source]
          & (req_data[source][REQ_PIPE_LSB +: 2] == 2'(target));
    end
  end

  // Merge the results of one source slot
  logic [PIPES-1:0]                          merge_any;
  logic [PIPES-1:0][RES_BITS-1:0]            merge_or;
  logic [PIPES-1:0][PIPES-1:0][RES_BITS-1:0] res_masked;

  for (genvar slot = 0; slot < PIPES; slot++) begin : gen_merge
    for (genvar pipe = 0; pipe < PIPES; pipe++) begin : gen_mask
      assign res_masked[slot][pipe] = res_data[pipe][slot] & {RES_BITS{res_valid[pipe][slot]}};
    end

    assign merge_any[slot] = res_valid[0][slot] | res_valid[1][slot] | res_valid[2][slot] | res_valid[3][slot];
    assign merge_or[slot] = res_masked[slot][0] | res_masked[slot][1] | res_masked[slot][2] | res_masked[slot][3];
  end

  // Route adjustments to egress accounts and to the pool
  logic [PIPES-1:0][PIPES-1:0] eadj_route;
  logic [PIPES-1:0]            pool_route;

  for (genvar target = 0; target < PIPES; target++) begin : gen_eadj_target
    for (genvar source = 0; source < PIPES; source++) begin : gen_eadj_source
      assign eadj_route[target][source] = adj_valid[source] & adj_data[source][ADJ_EGRESS]
          & (adj_data[source][ADJ_PIPE_LSB +: 2] == 2'(target));
    end
  end

  for (genvar source = 0; source < PIPES; source++) begin : gen_pool_route
    assign pool_route[source] = adj_valid[source]
        & (adj_data[source][ADJ_STAT] | adj_data[source][ADJ_POOL]);
  end

  // Load the valids
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      egr_valid <= '0;
      merge_valid <= '0;
      ret_valid <= '0;
      eadj_valid <= '0;
      pool_adj_valid <= '0;
    end else begin
      egr_valid <= egr_route;
      merge_valid <= merge_any;
      ret_valid <= pool_res_valid;
      eadj_valid <= eadj_route;
      pool_adj_valid <= pool_route;
    end
  end

  // Load the data
  always_ff @(posedge core_clk) begin
    egr_data <= req_data;
    merge_data <= merge_or;
    ret_data <= pool_res_data;
    eadj_data <= adj_data;
  end

  assign pool_adj_data = eadj_data;

endmodule
