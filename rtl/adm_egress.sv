// Egress account unit

module adm_egress
  import adm_pkg::*;
(
  input  logic core_clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [3:0][19:0] egress_limit,
  input  logic [3:0] egr_valid,
  input  logic [3:0][14:0] egr_data,
  output logic [3:0] res_valid,
  output logic [3:0][33:0] res_data,
  input  logic [3:0] eadj_valid,
  input  logic [3:0][ADJ_BITS-1:0] eadj_data,
  input  logic depart_valid,
  input  logic [14:0] depart_data
);

  localparam int ACCOUNTS = EGRESS_ACCOUNTS;

  // adjustment fields
  localparam int ADJ_EGRESS = ADJ_BITS - 3;
  localparam int ADJ_DELTA_LSB = 14;
  localparam int ADJ_OUT_PORT_LSB = 9;
  localparam int ADJ_CLASS_LSB = 7;

  if (EGRESS_CLASSES < 2 || EGRESS_CLASSES > 4) begin : g_classes_check
    $error("EGRESS_CLASSES must be 2 to 4");
  end

  // Account a serves port a / EGRESS_CLASSES and class a % EGRESS_CLASSES.
  // A class outside EGRESS_CLASSES matches no account, reads zero and commits nothing.
  function automatic logic [4:0] account_key(input int account);
    return {3'(account / EGRESS_CLASSES), 2'(account % EGRESS_CLASSES)};
  endfunction

  logic [BALANCE_BITS-1:0] balance [ACCOUNTS];
  logic [1:0] order;

  // commits of the last batch, one entry for each account
  logic [3:0] commit_valid;
  logic [3:0][4:0] commit_key;
  logic [3:0][8:0] commit_cells;

  // merged changes, at most one entry for each account
  logic [8:0] change_valid;
  logic [8:0][4:0] change_key;
  logic [8:0][12:0] change_cells;

  // batch order, 1 in the first cycle after reset
  always_ff @(posedge core_clk) begin
    if (rst) begin
      order <= 2'd1;
    end else begin
      order <= order + 2'd1;
    end
  end

  // The egress input register takes the requests in the batch order of
  // stage B, so neither stage needs a rotation before its adders.
  logic [1:0] start;
  logic [3:0] valid;
  logic [3:0][14:0] request;

  assign start = order + 2'd2;

  always_ff @(posedge core_clk) begin
    for (int position = 0; position < 4; position++) begin
      logic [1:0] slot;
      slot = start + 2'(position);
      if (rst) begin
        valid[position] <= 1'b0;
      end else begin
        valid[position] <= egr_valid[slot];
      end
      request[position] <= egr_data[slot];
    end
  end

  // request fields
  logic [3:0] known;
  logic [3:0] guaranteed;
  logic [3:0][6:0] cells;
  logic [3:0][4:0] key;
  logic [3:0][1:0] class_index;
  logic [3:0][19:0] limit;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      guaranteed[position] = request[position][14];
      cells[position] = request[position][13:7];
      key[position] = {request[position][4:2], request[position][1:0]};
      class_index[position] = request[position][1:0];
      known[position] = 32'(request[position][1:0]) < EGRESS_CLASSES;
      limit[position] = egress_limit[request[position][1:0]];
    end
  end

  // read the balances
  logic [3:0][BALANCE_BITS-1:0] read_balance;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      read_balance[position] = '0;
      for (int account = 0; account < ACCOUNTS; account++) begin
        if (key[position] == account_key(account)) begin
          read_balance[position] = read_balance[position] | balance[account];
        end
      end
    end
  end

  // The commit and change registers hold what the balances take in the next
  // two edges, so the check adds them here. The sum stays unwrapped until
  // stage B.
  logic [3:0][8:0] pending_commit;
  logic [3:0][12:0] pending_change;
  logic [3:0][23:0] effective;
  logic [3:0][24:0] margin;
  logic [3:0] empty_fits;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      pending_commit[position] = '0;
      pending_change[position] = '0;
      for (int entry = 0; entry < 4; entry++) begin
        if (commit_valid[entry] && commit_key[entry] == key[position]) begin
          pending_commit[position] = pending_commit[position] | commit_cells[entry];
        end
      end
      for (int entry = 0; entry < 9; entry++) begin
        if (change_valid[entry] && change_key[entry] == key[position] && known[position]) begin
          pending_change[position] = pending_change[position] | change_cells[entry];
        end
      end

      empty_fits[position] = 20'(cells[position]) <= limit[position];
      effective[position] = 24'(signed'(read_balance[position])) + 24'(pending_commit[position])
        + 24'(signed'(pending_change[position]));

      // margin = balance + cells - limit - 1, negative when the request fits
      margin[position] = 25'(signed'(read_balance[position])) + 25'(pending_commit[position])
        + 25'(signed'(pending_change[position])) + 25'(cells[position]) + ~25'(limit[position]);
    end
  end

  // pairs on one account
  logic [3:0][3:0] same;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      same[position] = '0;
      for (int earlier = 0; earlier < position; earlier++) begin
        same[position][earlier] = valid[position] && valid[earlier] && known[position]
          && key[position] == key[earlier];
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
  logic [3:0] batch_known;
  logic [3:0] batch_guaranteed;
  logic [3:0][6:0] batch_cells;
  logic [3:0][4:0] batch_key;
  logic [3:0][1:0] batch_class;
  logic [3:0][23:0] batch_effective;
  logic [3:0][24:0] batch_margin;
  logic [3:0] batch_empty_fits;
  logic [3:0][3:0] batch_same;
  logic [7:0][8:0] batch_prior_cells;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      batch_valid <= '0;
    end else begin
      batch_valid <= valid;
    end
    batch_known <= known;
    batch_guaranteed <= guaranteed;
    batch_cells <= cells;
    batch_key <= key;
    batch_class <= class_index;
    batch_effective <= effective;
    batch_margin <= margin;
    batch_empty_fits <= empty_fits;
    batch_same <= same;
    batch_prior_cells <= prior_cells;
  end

  // Every candidate adds at most 381 cells, so only the nine low bits are
  // added and the upper bits are taken from a precomputed increment.
  logic [3:0][14:0] upper;
  logic [3:0][14:0] upper_next;
  logic [3:0] margin_negative;
  logic [3:0] margin_next_negative;
  logic [3:0][7:0][9:0] candidate_low;
  logic [3:0][7:0] fits;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      upper[position] = batch_effective[position][23:9];
      upper_next[position] = upper[position] + 15'd1;
      margin_negative[position] = batch_margin[position][24];
      margin_next_negative[position] = batch_margin[position][24] && batch_margin[position][23:9] != '1;
      fits[position] = '0;
      candidate_low[position] = '0;
      for (int subset = 0; subset < (1 << position); subset++) begin
        logic [1:0] top;
        logic margin_carry;
        logic below;
        candidate_low[position][subset] = 10'(batch_effective[position][8:0]) + 10'(batch_prior_cells[subset]);
        margin_carry = 10'(batch_margin[position][8:0]) + 10'(batch_prior_cells[subset]) >= 10'd512;
        top = candidate_low[position][subset][9] ? upper_next[position][14:13] : upper[position][14:13];
        below = margin_carry ? margin_next_negative[position] : margin_negative[position];

        // top[0] set: the wrapped balance is negative and reads as zero
        // top == 2'b10: the balance wrapped below the range and reads as a large value
        if (top[0]) begin
          fits[position][subset] = batch_guaranteed[position] || batch_empty_fits[position];
        end else begin
          fits[position][subset] = batch_guaranteed[position] || (!top[1] && below);
        end
      end
    end
  end

  // decide in batch order
  logic [3:0] admit;
  logic [3:0][2:0] committed_before;

  always_comb begin
    logic [3:0] decided;
    decided = '0;
    for (int position = 0; position < 4; position++) begin
      committed_before[position] = '0;
      for (int earlier = 0; earlier < position; earlier++) begin
        committed_before[position][earlier] = batch_same[position][earlier] && decided[earlier];
      end
      decided[position] = batch_valid[position] && fits[position][committed_before[position]];
    end
    admit = decided;
  end

  // queue occupancy seen by each request
  logic [3:0][BALANCE_BITS-1:0] occupancy;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      logic [9:0] low;
      logic [BALANCE_BITS-1:0] forwarded;
      low = candidate_low[position][committed_before[position]];
      forwarded = {low[9] ? upper_next[position][13:0] : upper[position][13:0], low[8:0]};
      occupancy[position] = forwarded[BALANCE_BITS-1] ? '0 : forwarded;
    end
  end

  // result register in slot order
  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [1:0] position;
      position = 2'(slot) - order;
      if (rst) begin
        res_valid[slot] <= 1'b0;
      end else begin
        res_valid[slot] <= batch_valid[position];
      end
      res_data[slot] <= {admit[position], occupancy[position], batch_guaranteed[position],
        batch_cells[position], batch_class[position]};
    end
  end

  // The first request on each account carries the commits of the whole batch
  // on that account, so an account takes at most one commit entry.
  logic [3:0] leader;
  logic [3:0][8:0] batch_commit;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      logic [3:0][8:0] term;
      leader[position] = batch_valid[position] && batch_known[position] && batch_same[position] == '0;
      for (int other = 0; other < 4; other++) begin
        term[other] = admit[other] && (other == position || (other > position && batch_same[other][position]))
          ? 9'(batch_cells[other]) : 9'd0;
      end
      batch_commit[position] = term[0] + term[1] + term[2] + term[3];
    end
  end

  // Commits reach the balances two cycles after stage B, through the merge
  // below, which keeps the decision chain away from the account adders.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      commit_valid <= '0;
    end else begin
      commit_valid <= leader;
    end
    commit_key <= batch_key;
    commit_cells <= batch_commit;
  end

  // adjustment and departure registers
  logic [3:0] adjust_valid;
  logic [3:0][ADJ_BITS-1:0] adjust_data;
  logic departure_valid;
  logic [14:0] departure_data;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      adjust_valid <= '0;
      departure_valid <= 1'b0;
    end else begin
      adjust_valid <= eadj_valid;
      departure_valid <= depart_valid;
    end
    adjust_data <= eadj_data;
    departure_data <= depart_data;
  end

  // Commits, adjustments and the departure are merged by account, so an
  // account takes at most one change. A commit entry takes every adjustment
  // and departure on its account. Of the others, the first of each account
  // takes the rest.
  logic [4:0] source_valid;
  logic [4:0][4:0] source_key;
  logic [4:0][11:0] source_cells;
  logic [8:0] merged_valid;
  logic [8:0][4:0] merged_key;
  logic [8:0][12:0] merged_cells;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      source_valid[slot] = adjust_valid[slot] && adjust_data[slot][ADJ_EGRESS];
      source_key[slot] = {adjust_data[slot][ADJ_OUT_PORT_LSB +: 3], adjust_data[slot][ADJ_CLASS_LSB +: 2]};
      source_cells[slot] = 12'(signed'(adjust_data[slot][ADJ_DELTA_LSB +: 8]));
    end
    source_valid[4] = departure_valid;
    source_key[4] = departure_data[14:10];
    source_cells[4] = -12'(departure_data[9:0]);

    for (int entry = 0; entry < 4; entry++) begin
      logic [4:0][12:0] term;
      for (int source = 0; source < 5; source++) begin
        term[source] = source_valid[source] && source_key[source] == commit_key[entry]
          ? 13'(signed'(source_cells[source])) : 13'd0;
      end
      merged_valid[entry] = commit_valid[entry];
      merged_key[entry] = commit_key[entry];
      merged_cells[entry] = 13'(commit_cells[entry]) + term[0] + term[1] + term[2] + term[3] + term[4];
    end

    for (int source = 0; source < 5; source++) begin
      logic [4:0][12:0] term;
      merged_valid[4 + source] = source_valid[source];
      for (int entry = 0; entry < 4; entry++) begin
        if (commit_valid[entry] && commit_key[entry] == source_key[source]) begin
          merged_valid[4 + source] = 1'b0;
        end
      end
      for (int other = 0; other < 5; other++) begin
        if (other < source && source_valid[other] && source_key[other] == source_key[source]) begin
          merged_valid[4 + source] = 1'b0;
        end
        term[other] = other == source || (other > source && source_valid[other]
          && source_key[other] == source_key[source]) ? 13'(signed'(source_cells[other])) : 13'd0;
      end
      merged_key[4 + source] = source_key[source];
      merged_cells[4 + source] = term[0] + term[1] + term[2] + term[3] + term[4];
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      change_valid <= '0;
    end else begin
      change_valid <= merged_valid;
    end
    change_key <= merged_key;
    change_cells <= merged_cells;
  end

  // Each account is clocked only when a change names it.
  for (genvar account = 0; account < ACCOUNTS; account++) begin : g_account
    logic [12:0] change;
    logic touched;
    logic [BALANCE_BITS-1:0] stored;
    logic gated_clock;

    always_comb begin
      change = '0;
      touched = rst;
      for (int entry = 0; entry < 9; entry++) begin
        if (change_valid[entry] && change_key[entry] == account_key(account)) begin
          touched = 1'b1;
          change = change | change_cells[entry];
        end
      end
    end

    adm_clock_gate u_clock_gate (
      .clk(core_clk),
      .enable(touched),
      .scan_en(scan_en),
      .gated_clk(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      if (rst) begin
        stored <= '0;
      end else begin
        stored <= stored + BALANCE_BITS'(signed'(change));
      end
    end

    assign balance[account] = stored;
  end

endmodule
