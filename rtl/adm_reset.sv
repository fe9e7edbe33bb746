// Core reset pipeline and epoch

module adm_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ahb_reset_level,
  output logic partition_rst_n,
  output logic core_reset,
  output logic core_reset_any,
  output logic ahb_reset,
  output logic epoch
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

  // Invert the epoch in the last reset cycle, or clear it at power-on.
  // The epoch is not reset like other flops, because it must survive a
  // core reset; it becomes known at the first reset that overlaps an AHB
  // reset.
  always_ff @(posedge core_clk) begin
    if (core_reset & partition_rst_n) begin
      epoch <= (ahb_reset_seen | ahb_reset) ? 1'b0 : ~epoch;
    end
  end

endmodule
