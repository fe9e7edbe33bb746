// Service pool check

module adm_pool_check
  import adm_pkg::*;
(
  input  logic core_clk,
  input  logic rst,
  input  logic [3:0][19:0] pool_size,
  input  logic [3:0][2:0] pool_alpha,
  input  logic [3:0] request_valid,
  input  logic [3:0][33:0] request_data,
  output logic [3:0] result_valid,
  output logic [3:0][1:0] result_data,
  input  logic [3:0] depart_valid,
  input  logic [3:0][11:0] depart_data,
  input  logic [3:0] adjust_valid,
  input  logic [3:0][1:0] adjust_class,
  input  logic [3:0][7:0] adjust_delta,
  output logic [3:0][BALANCE_BITS-1:0] occupancy
);

  logic [3:0][BALANCE_BITS-1:0] balance;
  logic [1:0] order;

  // pending commits and changes of each pool
  logic [3:0][8:0] commit_cells;
  logic [3:0][13:0] change_cells;

  // batch order, 1 in the first cycle after reset
  always_ff @(posedge core_clk) begin
    if (rst) begin
      order <= 2'd1;
    end else begin
      order <= order + 2'd1;
    end
  end

  // The input register takes the requests in the batch order of stage B.
  logic [1:0] start;
  logic [3:0] valid;
  logic [3:0][33:0] request;

  assign start = order + 2'd2;

  always_ff @(posedge core_clk) begin
    for (int position = 0; position < 4; position++) begin
      logic [1:0] slot;
      slot = start + 2'(position);
      if (rst) begin
        valid[position] <= 1'b0;
      end else begin
        valid[position] <= request_valid[slot];
      end
      request[position] <= request_data[slot];
    end
  end

  // request fields
  logic [3:0] active;
  logic [3:0] egress_admit;
  logic [3:0] guaranteed;
  logic [3:0][6:0] cells;
  logic [3:0][1:0] pool;
  logic [3:0][BALANCE_BITS-1:0] queue;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      egress_admit[position] = request[position][33];
      queue[position] = request[position][32:10];
      guaranteed[position] = request[position][9];
      cells[position] = request[position][8:2];
      pool[position] = request[position][1:0];
      active[position] = valid[position] && request[position][33];
    end
  end

  // The queue term q + cells <= (free << alpha) >> 4 is rescaled to
  // occupancy + demand <= size, with demand = (q + cells) << (4 - alpha) or
  // the rounded-up (q + cells) >> (alpha - 4). The queue is shifted on its
  // own and the cells go in a small second term, so no add comes before the
  // margin. A shifted queue above 2^21 can never fit and is held there.
  logic [3:0][7:0] scale;
  logic [3:0][21:0] shifted_queue;
  logic [3:0][10:0] demand_cells;

  // one-hot alpha code of each pool, code 0 in bit 7
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      scale[index] = 8'd1 << (3'd7 - pool_alpha[index]);
    end
  end

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      logic [7:0] select;
      logic [26:0] shifted;
      select = scale[pool[position]];
      shifted = '0;
      demand_cells[position] = '0;
      for (int code = 0; code < 8; code++) begin
        if (select[7 - code]) begin
          if (code <= 4) begin
            shifted = shifted | 27'(queue[position]) << (4 - code);
            demand_cells[position] = demand_cells[position] | 11'(cells[position]) << (4 - code);
          end else begin
            // round up, counting the queue bits that the shift drops
            shifted = shifted | 27'(queue[position]) >> (code - 4);
            demand_cells[position] = demand_cells[position] | (11'(cells[position])
              + 11'(queue[position][2:0] & 3'((1 << (code - 4)) - 1)) + 11'((1 << (code - 4)) - 1)) >> (code - 4);
          end
        end
      end
      shifted_queue[position] = shifted[26:21] != '0 ? 22'(1 << 21) : 22'(shifted);
    end
  end

  // The pending entries reach the balances at the end of this cycle, so the
  // check adds them here. Both margins are negative when the request fits.
  logic [3:0][23:0] effective;
  logic [3:0][24:0] cell_margin;
  logic [3:0][25:0] queue_margin;
  logic [3:0] empty_fits;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      logic [BALANCE_BITS-1:0] stored;
      logic [8:0] committed;
      logic [13:0] changed;
      logic [19:0] size;
      stored = balance[pool[position]];
      committed = commit_cells[pool[position]];
      changed = change_cells[pool[position]];
      size = pool_size[pool[position]];
      effective[position] = 24'(signed'(stored)) + 24'(committed) + 24'(signed'(changed));
      cell_margin[position] = 25'(signed'(stored)) + 25'(committed) + 25'(signed'(changed))
        + 25'(cells[position]) - 25'(size) - 25'sd1;
      queue_margin[position] = 26'(signed'(stored)) + 26'(committed) + 26'(signed'(changed))
        + 26'(shifted_queue[position]) + 26'(demand_cells[position]) - 26'(size) - 26'sd1;
      empty_fits[position] = 20'(cells[position]) <= size
        && 23'(shifted_queue[position]) + 23'(demand_cells[position]) <= 23'(size);
    end
  end

  // pairs on one pool
  logic [3:0][3:0] same;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      same[position] = '0;
      for (int earlier = 0; earlier < position; earlier++) begin
        same[position][earlier] = active[position] && active[earlier] && pool[position] == pool[earlier];
      end
    end
  end

  // cell sums over every subset of positions 0 to 2
  logic [7:0][8:0] prior_cells;

  always_comb begin
    for (int subset = 0; subset < 8; subset++) begin
      prior_cells[subset] = '0;
      for (int position = 0; position < 3; position++) begin
        if (subset[position]) begin
          prior_cells[subset] = prior_cells[subset] + 9'(cells[position]);
        end
      end
    end
  end

  // stage B register
  logic [3:0] batch_valid;
  logic [3:0] batch_active;
  logic [3:0] batch_egress_admit;
  logic [3:0] batch_guaranteed;
  logic [3:0][6:0] batch_cells;
  logic [3:0][1:0] batch_pool;
  logic [3:0][23:0] batch_effective;
  logic [3:0][24:0] batch_cell_margin;
  logic [3:0][25:0] batch_queue_margin;
  logic [3:0] batch_empty_fits;
  logic [3:0][3:0] batch_same;
  logic [7:0][8:0] batch_prior_cells;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      batch_valid <= '0;
      batch_active <= '0;
    end else begin
      batch_valid <= valid;
      batch_active <= active;
    end
    batch_egress_admit <= egress_admit;
    batch_guaranteed <= guaranteed;
    batch_cells <= cells;
    batch_pool <= pool;
    batch_effective <= effective;
    batch_cell_margin <= cell_margin;
    batch_queue_margin <= queue_margin;
    batch_empty_fits <= empty_fits;
    batch_same <= same;
    batch_prior_cells <= prior_cells;
  end

  // Every candidate adds at most 381 cells, so only the nine low bits are
  // added and the upper bits come from the sign and all-ones tests.
  logic [3:0][7:0] fits;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      logic [1:0] upper;
      logic [1:0] upper_next;
      upper = batch_effective[position][23:22];
      upper_next = 2'((batch_effective[position][23:9] + 15'd1) >> 13);
      fits[position] = '0;
      for (int subset = 0; subset < (1 << position); subset++) begin
        logic low_carry;
        logic [1:0] top;
        logic cell_carry;
        logic queue_carry;
        logic cell_below;
        logic queue_below;
        low_carry = 10'(batch_effective[position][8:0]) + 10'(batch_prior_cells[subset]) >= 10'd512;
        top = low_carry ? upper_next : upper;
        cell_carry = 10'(batch_cell_margin[position][8:0]) + 10'(batch_prior_cells[subset]) >= 10'd512;
        queue_carry = 10'(batch_queue_margin[position][8:0]) + 10'(batch_prior_cells[subset]) >= 10'd512;
        cell_below = batch_cell_margin[position][24]
          && !(cell_carry && batch_cell_margin[position][23:9] == '1);
        queue_below = batch_queue_margin[position][25]
          && !(queue_carry && batch_queue_margin[position][24:9] == '1);

        // top[0] set: the wrapped balance is negative and reads as zero
        // top == 2'b10: the balance wrapped below the range and reads as a large value
        if (top[0]) begin
          fits[position][subset] = batch_guaranteed[position] || batch_empty_fits[position];
        end else begin
          fits[position][subset] = batch_guaranteed[position] || (!top[1] && cell_below && queue_below);
        end
      end
    end
  end

  // decide in batch order
  logic [3:0] admit;

  always_comb begin
    logic [3:0] decided;
    decided = '0;
    for (int position = 0; position < 4; position++) begin
      logic [2:0] committed_before;
      committed_before = '0;
      for (int earlier = 0; earlier < position; earlier++) begin
        committed_before[earlier] = batch_same[position][earlier] && decided[earlier];
      end
      decided[position] = batch_active[position] && fits[position][committed_before];
    end
    admit = decided;
  end

  // result register in slot order
  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [1:0] position;
      position = 2'(slot) - order;
      if (rst) begin
        result_valid[slot] <= 1'b0;
      end else begin
        result_valid[slot] <= batch_valid[position];
      end
      result_data[slot] <= {batch_egress_admit[position], admit[position]};
    end
  end

  // Commits reach the balances one cycle after stage B, which keeps the
  // decision chain away from the balance adders.
  always_ff @(posedge core_clk) begin
    for (int index = 0; index < 4; index++) begin
      logic [3:0][8:0] admitted;
      for (int position = 0; position < 4; position++) begin
        admitted[position] = admit[position] && batch_pool[position] == 2'(index) ? 9'(batch_cells[position]) : 9'd0;
      end
      if (rst) begin
        commit_cells[index] <= '0;
      end else begin
        commit_cells[index] <= admitted[0] + admitted[1] + admitted[2] + admitted[3];
      end
    end
  end

  // departure register
  logic [3:0] departure_valid;
  logic [3:0][11:0] departure_data;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      departure_valid <= '0;
    end else begin
      departure_valid <= depart_valid;
    end
    departure_data <= depart_data;
  end

  // Departures and adjustments are summed for each pool and reach the
  // balances one cycle later.
  always_ff @(posedge core_clk) begin
    for (int index = 0; index < 4; index++) begin
      logic [3:0][13:0] departed;
      logic [3:0][13:0] adjusted;
      for (int slot = 0; slot < 4; slot++) begin
        departed[slot] = departure_valid[slot] && departure_data[slot][11:10] == 2'(index)
          ? 14'(departure_data[slot][9:0]) : 14'd0;
        adjusted[slot] = adjust_valid[slot] && adjust_class[slot] == 2'(index)
          ? 14'(signed'(adjust_delta[slot])) : 14'd0;
      end
      if (rst) begin
        change_cells[index] <= '0;
      end else begin
        change_cells[index] <= adjusted[0] + adjusted[1] + adjusted[2] + adjusted[3]
          - departed[0] - departed[1] - departed[2] - departed[3];
      end
    end
  end

  // The occupancy includes the pending entries, so the status and POOL_OCC
  // see every update up to the last edge.
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      occupancy[index] = balance[index] + BALANCE_BITS'(commit_cells[index])
        + BALANCE_BITS'(signed'(change_cells[index]));
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      balance <= '0;
    end else begin
      balance <= occupancy;
    end
  end

endmodule
