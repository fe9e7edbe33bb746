// Two-flop synchronizer

module adm_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] capture;

  // Two stages with no logic between them
  always_ff @(posedge clk) begin
    capture <= d;
    q <= capture;
  end

endmodule
