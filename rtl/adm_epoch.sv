// Epoch and release hold

module adm_epoch
  import adm_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_reset,
  input  logic                               reset_end,
  input  logic                               power_on,
  input  logic [PIPES-1:0]                   verdict_valid,
  input  logic [PIPES-1:0][VERDICT_BITS-2:0] verdict_data,
  input  logic [PIPES-1:0]                   credit_valid,
  input  logic [PIPES-1:0][CREDIT_BITS-1:0]  credit_data,
  input  logic [PIPES-1:0]                   depart_valid,
  input  logic [PIPES-1:0][DEPART_BITS-1:0]  depart_data,
  output logic                               epoch,
  output logic                               hold
);

  localparam int COUNT_BITS = 24;
  localparam int CREDIT_CELLS = 9;
  localparam int DEPART_CELLS = 10;

  // Register the ports' transfers
  // The counts take every transfer, also during a core reset and also those
  // that the east registers discard, because they must match the buffer's
  // contents across any number of core resets. Only a power-on clears them.
  logic [PIPES-1:0] admit_seen;
  logic             admit_epoch;
  logic [PIPES-1:0] credit_seen;
  logic [PIPES-1:0] credit_epoch;
  logic [PIPES-1:0] credit_last;
  logic [PIPES-1:0][CREDIT_CELLS-1:0] credit_cells;
  logic [PIPES-1:0] depart_seen;
  logic [PIPES-1:0] depart_epoch;
  logic [PIPES-1:0][DEPART_CELLS-1:0] depart_cells;

  always_ff @(posedge core_clk) begin
    if (power_on & reset_end) begin
      admit_seen <= '0;
      credit_seen <= '0;
      depart_seen <= '0;
    end else begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        admit_seen[pipe] <= verdict_valid[pipe] & ~verdict_data[pipe][VERDICT_BITS-2] & verdict_data[pipe][15];
        credit_seen[pipe] <= credit_valid[pipe];
        depart_seen[pipe] <= depart_valid[pipe];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    admit_epoch <= epoch;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      credit_epoch[pipe] <= credit_data[pipe][CREDIT_BITS-1];
      credit_last[pipe] <= credit_data[pipe][14];
      credit_cells[pipe] <= credit_data[pipe][CREDIT_CELLS-1:0];
      depart_epoch[pipe] <= depart_data[pipe][DEPART_BITS-1];
      depart_cells[pipe] <= depart_data[pipe][DEPART_CELLS-1:0];
    end
  end

  // Sum each value's changes of a cycle
  logic [1:0] pending;
  logic [1:0][3:0] packet_change;
  logic [1:0][12:0] cell_change;

  always_comb begin
    for (int value = 0; value < 2; value++) begin
      pending[value] = 1'b0;
      packet_change[value] = '0;
      cell_change[value] = '0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (admit_seen[pipe] & (admit_epoch == value[0])) begin
          pending[value] = 1'b1;
          packet_change[value] = packet_change[value] + 4'd1;
        end
        if (credit_seen[pipe] & (credit_epoch[pipe] == value[0])) begin
          pending[value] = 1'b1;
          packet_change[value] = packet_change[value] - 4'(credit_last[pipe]);
          cell_change[value] = cell_change[value] + 13'(credit_cells[pipe]);
        end
        if (depart_seen[pipe] & (depart_epoch[pipe] == value[0])) begin
          pending[value] = 1'b1;
          cell_change[value] = cell_change[value] - 13'(depart_cells[pipe]);
        end
      end
    end
  end

  // Register the sums, then add them to the counts
  // The sums take a cycle of their own, since with the 24-bit addition
  // behind them they missed the clock by 340 ps at placement.
  logic [1:0] change_pending;
  logic [1:0][3:0] packet_change_sum;
  logic [1:0][12:0] cell_change_sum;
  logic [1:0][COUNT_BITS-1:0] packets;
  logic [1:0][COUNT_BITS-1:0] cells;

  always_ff @(posedge core_clk) begin
    if (power_on & reset_end) begin
      change_pending <= '0;
      packet_change_sum <= '0;
      cell_change_sum <= '0;
      packets <= '0;
      cells <= '0;
    end else begin
      change_pending <= pending;
      packet_change_sum <= packet_change;
      cell_change_sum <= cell_change;
      for (int value = 0; value < 2; value++) begin
        packets[value] <= packets[value] + COUNT_BITS'(signed'(packet_change_sum[value]));
        cells[value] <= cells[value] + COUNT_BITS'(signed'(cell_change_sum[value]));
      end
    end
  end

  // A value is drained when both counts are zero and no transfer of it waits
  // in the registers above
  logic [1:0] drained;

  always_comb begin
    for (int value = 0; value < 2; value++) begin
      drained[value] = ~pending[value] & ~change_pending[value]
        & (packets[value] == '0) & (cells[value] == '0);
    end
  end

  // Choose the epoch at the end of a core reset
  // Without a drained value the hold starts, and it ends in the first cycle
  // outside a core reset with one, the other value first. The epoch and the
  // hold survive a core reset, so only a power-on resets them.
  always_ff @(posedge core_clk) begin
    if (reset_end) begin
      if (power_on) begin
        epoch <= 1'b0;
        hold <= 1'b0;
      end else if (drained[~epoch]) begin
        epoch <= ~epoch;
        hold <= 1'b0;
      end else begin
        hold <= 1'b1;
      end
    end else if (hold & ~core_reset) begin
      if (drained[~epoch]) begin
        epoch <= ~epoch;
        hold <= 1'b0;
      end else if (drained[epoch]) begin
        hold <= 1'b0;
      end
    end
  end

endmodule
