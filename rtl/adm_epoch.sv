// Epoch and release hold
//
// The block counts, for each epoch value, the packets admitted with it that
// no last credit has returned yet, and the cells credited with it less the
// cells departed with it. Every admitted packet returns its actual cells once
// in credits and once in departures, so an epoch value has no cell in the
// buffer exactly when both counts are zero. The counts take every credit and
// departure on the ports, also during a core reset and also those that the
// east registers discard, and only a power-on clears them.
//
// At the end of a core reset the epoch inverts when the other value has no
// cell in the buffer. Otherwise the hold is set: every SOP is dropped and
// every release discarded until one value has no cell in the buffer, and the
// epoch then takes that value (the other one first). Cells admitted before a
// core reset can so never share the epoch of a later check.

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

  // Cycle 1: the ports' transfers, registered without the core reset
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

  // Cycle 2: both counts of each epoch value
  logic [1:0][COUNT_BITS-1:0] packets;
  logic [1:0][COUNT_BITS-1:0] cells;
  logic [1:0] pending;
  logic [1:0] drained;

  always_comb begin
    for (int value = 0; value < 2; value++) begin
      pending[value] = 1'b0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        pending[value] |= admit_seen[pipe] & (admit_epoch == value[0]);
        pending[value] |= credit_seen[pipe] & (credit_epoch[pipe] == value[0]);
        pending[value] |= depart_seen[pipe] & (depart_epoch[pipe] == value[0]);
      end
      drained[value] = ~pending[value] & (packets[value] == '0) & (cells[value] == '0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (power_on & reset_end) begin
      packets <= '0;
      cells <= '0;
    end else begin
      for (int value = 0; value < 2; value++) begin
        logic [COUNT_BITS-1:0] packet_sum;
        logic [COUNT_BITS-1:0] cell_sum;
        packet_sum = packets[value];
        cell_sum = cells[value];
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          if (admit_seen[pipe] & (admit_epoch == value[0])) begin
            packet_sum = packet_sum + 1'b1;
          end
          if (credit_seen[pipe] & (credit_epoch[pipe] == value[0])) begin
            packet_sum = packet_sum - COUNT_BITS'(credit_last[pipe]);
            cell_sum = cell_sum + COUNT_BITS'(credit_cells[pipe]);
          end
          if (depart_seen[pipe] & (depart_epoch[pipe] == value[0])) begin
            cell_sum = cell_sum - COUNT_BITS'(depart_cells[pipe]);
          end
        end
        packets[value] <= packet_sum;
        cells[value] <= cell_sum;
      end
    end
  end

  // The epoch and the hold. A power-on clears the epoch; the end of any
  // other core reset inverts it when the other value is drained, and sets the
  // hold otherwise. Outside a core reset, the hold ends in the first cycle in
  // which a value is drained, the other value first. The epoch flop is not
  // reset like the others, because it must survive a core reset.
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
