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
  // The sums are written as balanced trees, since a chain of eight additions
  // took most of the cycle at the top's placement.
  logic [1:0] pending;
  logic [1:0][3:0] packet_change;
  logic [1:0][12:0] cell_change;

  always_comb begin
    for (int value = 0; value < 2; value++) begin
      logic [PIPES-1:0] admit_hit;
      logic [PIPES-1:0] credit_hit;
      logic [PIPES-1:0] depart_hit;
      logic [PIPES-1:0][CREDIT_CELLS-1:0] credited;
      logic [PIPES-1:0][DEPART_CELLS-1:0] departed;
      logic [2:0] admitted;
      logic [2:0] returned;
      logic [10:0] credit_sum;
      logic [11:0] depart_sum;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        admit_hit[pipe] = admit_seen[pipe] & (admit_epoch == value[0]);
        credit_hit[pipe] = credit_seen[pipe] & (credit_epoch[pipe] == value[0]);
        depart_hit[pipe] = depart_seen[pipe] & (depart_epoch[pipe] == value[0]);
        credited[pipe] = credit_hit[pipe] ? credit_cells[pipe] : '0;
        departed[pipe] = depart_hit[pipe] ? depart_cells[pipe] : '0;
      end
      pending[value] = |{admit_hit, credit_hit, depart_hit};
      admitted = (3'(admit_hit[0]) + 3'(admit_hit[1])) + (3'(admit_hit[2]) + 3'(admit_hit[3]));
      returned = (3'(credit_hit[0] & credit_last[0]) + 3'(credit_hit[1] & credit_last[1]))
        + (3'(credit_hit[2] & credit_last[2]) + 3'(credit_hit[3] & credit_last[3]));
      credit_sum = (11'(credited[0]) + 11'(credited[1])) + (11'(credited[2]) + 11'(credited[3]));
      depart_sum = (12'(departed[0]) + 12'(departed[1])) + (12'(departed[2]) + 12'(departed[3]));
      packet_change[value] = 4'(admitted) - 4'(returned);
      cell_change[value] = 13'(credit_sum) - 13'(depart_sum);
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
