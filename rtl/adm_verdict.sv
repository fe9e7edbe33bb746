// Verdict, refunds and training

module adm_verdict
  import adm_pkg::*;
(
  input  logic core_clk,
  input  logic rst,

  input  logic xbar_ret_valid,
  input  logic [RET_BITS-1:0] xbar_ret_data,

  input  logic entry_valid,
  input  logic entry_eop,
  input  logic [5:0] entry_tag,
  input  logic [CELL_BITS-1:0] entry_cells,
  input  logic [CELL_BITS-1:0] entry_actual,
  input  logic [2:0] entry_in_port,
  input  logic [6:0] entry_queue,
  input  logic entry_predicted,
  input  logic entry_hit,
  input  logic [1:0] entry_way,
  input  logic [1:0] entry_confidence,
  input  logic entry_guaranteed,
  input  logic entry_admitted,
  input  logic entry_orphan,
  input  logic [13:0] entry_flow,


  input  logic [1:0] outcome_read_reason,
  output logic outcome_write,
  output logic [1:0] outcome_write_reason,

  output logic correct_valid,
  output logic [7:0] correct_cells,
  output logic correct_packet,

  output logic train_valid,
  output logic [6:0] train_set,
  output logic [1:0] train_way,
  output logic [9:0] train_tag,
  output logic [CELL_BITS-1:0] train_count,
  output logic [1:0] train_confidence,

  output logic verdict_valid,
  output logic [VERDICT_BITS-2:0] verdict_data,
  output logic xbar_adj_valid,
  output logic [ADJ_BITS-1:0] xbar_adj_data
);

  logic return_valid;
  logic [RET_BITS-1:0] return_data;

  logic sop;
  logic eop;
  logic [1:0] sop_reason;
  logic [1:0] eop_reason;
  logic [7:0] delta;
  logic refund;
  logic pool_refund;
  logic reconcile;
  logic count_dropped;
  logic default_match;

  logic [VERDICT_BITS-2:0] verdict_next;
  logic [ADJ_BITS-1:0] adjust_next;

  // register the return
  always_ff @(posedge core_clk) begin
    if (rst) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= xbar_ret_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    return_data <= xbar_ret_data;
  end

  // find the reasons of the SOP and of the EOP's SOP
  assign sop = entry_valid & ~entry_eop;
  assign eop = entry_valid & entry_eop;

  always_comb begin
    if (!entry_admitted) begin
      sop_reason = REASON_INGRESS;
    end else if (!(return_valid && return_data[1])) begin
      sop_reason = REASON_EGRESS;
    end else if (!return_data[0]) begin
      sop_reason = REASON_POOL;
    end else begin
      sop_reason = REASON_ADMIT;
    end
  end

  assign eop_reason = entry_orphan ? REASON_ADMIT : outcome_read_reason;

  // refund or reconcile
  assign delta = 8'(entry_actual) - 8'(entry_cells);
  assign refund = sop & entry_admitted & (sop_reason != REASON_ADMIT);
  assign pool_refund = sop & (sop_reason == REASON_POOL);
  assign reconcile = eop & ~entry_orphan & (eop_reason == REASON_ADMIT);
  assign count_dropped = eop & ~entry_orphan & (eop_reason != REASON_ADMIT);

  assign outcome_write = sop;
  assign outcome_write_reason = sop_reason;

  assign correct_valid = refund | reconcile;
  assign correct_cells = entry_eop ? delta : -8'(entry_cells);
  assign correct_packet = ~entry_eop;

  // train from what the SOP recorded
  assign default_match = entry_actual == entry_cells;
  assign train_set = entry_flow[6:0];
  assign train_way = entry_way;
  assign train_tag = {entry_in_port, entry_flow[13:7]};

  always_comb begin
    train_valid = eop & ~entry_orphan & entry_predicted & (entry_hit | ~default_match);
    train_count = entry_actual;
    train_confidence = 2'd0;
    if (entry_hit && entry_actual == entry_cells) begin
      train_count = entry_cells;
      train_confidence = entry_confidence == 2'd3 ? 2'd3 : entry_confidence + 2'd1;
    end else if (entry_hit && entry_confidence != 2'd0) begin
      train_count = entry_cells;
      train_confidence = entry_confidence - 2'd1;
    end
  end

  // compose the verdict
  always_comb begin
    if (!entry_eop) begin
      verdict_next = {1'b0, entry_tag, sop_reason == REASON_ADMIT, sop_reason, entry_guaranteed,
                      entry_predicted, entry_hit, entry_cells, entry_in_port};
    end else if (entry_orphan) begin
      verdict_next = {1'b1, entry_tag, 1'b0, REASON_ADMIT, 1'b1, 1'b0, 1'b0, entry_actual, 3'd0};
    end else begin
      verdict_next = {1'b1, entry_tag, eop_reason == REASON_ADMIT, eop_reason, 1'b0,
                      entry_predicted, entry_hit, entry_actual, entry_in_port};
    end
  end

  // compose the adjustment {stat, dropped, egress, pool, delta, out_port, class, actual}
  always_comb begin
    if (pool_refund) begin
      adjust_next = {1'b0, 1'b0, 1'b1, 1'b0, -8'(entry_cells), entry_queue, 7'd0};
    end else if (reconcile) begin
      adjust_next = {1'b1, 1'b0, 1'b1, 1'b1, delta, entry_queue, entry_actual};
    end else begin
      adjust_next = {1'b1, 1'b1, 1'b0, 1'b0, 8'd0, entry_queue, entry_actual};
    end
  end

  // register the verdict and the adjustment
  always_ff @(posedge core_clk) begin
    if (rst) begin
      verdict_valid <= 1'b0;
      verdict_data <= '0;
      xbar_adj_valid <= 1'b0;
      xbar_adj_data <= '0;
    end else begin
      verdict_valid <= entry_valid;
      xbar_adj_valid <= pool_refund | reconcile | count_dropped;
      if (entry_valid) begin
        verdict_data <= verdict_next;
        xbar_adj_data <= adjust_next;
      end
    end
  end

endmodule
