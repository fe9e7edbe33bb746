// Core reset pipeline

module adm_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ahb_reset_level,
  output logic partition_rst_n,
  output logic core_reset,
  output logic core_reset_any,
  output logic ahb_reset,
  output logic reset_end,
  output logic power_on
);

  // Register the pin twice for the partitions and once more for the top
  logic pin_registered;

  always_ff @(posedge core_clk) begin
    pin_registered <= core_rst_n;
    partition_rst_n <= pin_registered;
    core_reset <= ~partition_rst_n;
  end

  assign core_reset_any = ~pin_registered | ~partition_rst_n | core_reset;

  // Bring the AHB reset into the core domain
  adm_sync #(.WIDTH(1)) u_ahb_reset_sync (
    .clk(core_clk),
    .d  (ahb_reset_level),
    .q  (ahb_reset)
  );

  // Note an AHB reset during the core reset
  logic ahb_reset_seen;

  always_ff @(posedge core_clk) begin
    if (core_reset & ahb_reset) begin
      ahb_reset_seen <= 1'b1;
    end else if (~core_reset) begin
      ahb_reset_seen <= 1'b0;
    end
  end

  // The last cycle of the core reset, and whether an AHB reset was active
  // during it (the power-on case); the epoch is set in that cycle
  assign reset_end = core_reset & partition_rst_n;
  assign power_on = ahb_reset_seen | ahb_reset;

endmodule
