// Credit and departure input registers

module adm_east
  import adm_pkg::*;
(
  input  logic                                      core_clk,
  input  logic                                      core_reset,
  input  logic                                      epoch,
  input  logic                                      hold,
  input  logic [PIPES-1:0]                          credit_valid,
  input  logic [PIPES-1:0][CREDIT_BITS-1:0]         credit_data,
  input  logic [PIPES-1:0]                          depart_valid,
  input  logic [PIPES-1:0][DEPART_BITS-1:0]         depart_data,
  output logic [PIPES-1:0]                          pipe_credit_valid,
  output logic [PIPES-1:0][CREDIT_BITS-2:0]         pipe_credit_data,
  output logic [PIPES-1:0]                          pipe_depart_valid,
  output logic [PIPES-1:0][DEPART_BITS-2:0]         pipe_depart_data,
  output logic [PIPES-1:0]                          pool_depart_valid,
  output logic [PIPES-1:0][POOL_DEPART_BITS-1:0]    pool_depart_data
);

  // Drop transfers of another epoch, and every transfer during the hold
  logic [PIPES-1:0] credit_current;
  logic [PIPES-1:0] depart_current;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : gen_epoch
    assign credit_current[pipe] = credit_valid[pipe] & ~hold & (credit_data[pipe][CREDIT_BITS-1] == epoch);
    assign depart_current[pipe] = depart_valid[pipe] & ~hold & (depart_data[pipe][DEPART_BITS-1] == epoch);
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pipe_credit_valid <= '0;
      pipe_depart_valid <= '0;
    end else begin
      pipe_credit_valid <= credit_current;
      pipe_depart_valid <= depart_current;
    end
  end

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : gen_data
    always_ff @(posedge core_clk) begin
      pipe_credit_data[pipe] <= credit_data[pipe][CREDIT_BITS-2:0];
      pipe_depart_data[pipe] <= depart_data[pipe][DEPART_BITS-2:0];
    end

    // Share the departure register with the pool
    assign pool_depart_data[pipe] = pipe_depart_data[pipe][POOL_DEPART_BITS-1:0];
  end

  assign pool_depart_valid = pipe_depart_valid;

endmodule
