// Ingress accounts and check

module adm_ingress
  import adm_pkg::*;
(
  input  logic core_clk,
  input  logic rst,
  input  logic scan_en,
  input  logic scan_mode,

  input  logic [GROUPS-1:0][15:0] ing_guarantee,
  input  logic [GROUPS-1:0][19:0] ing_limit,
  input  logic [GROUPS-1:0][11:0] ing_packets,
  input  logic hold,

  input  logic lookup_valid,
  input  logic [4:0] lookup_account,
  input  logic [CELL_BITS-1:0] lookup_cells,
  output logic check_admit,
  output logic check_guaranteed,

  input  logic credit_valid,
  input  logic [14:0] credit_data,

  input  logic [4:0] next_correct_account,
  input  logic correct_valid,
  input  logic [4:0] correct_account,
  input  logic [7:0] correct_cells,
  input  logic correct_packet
);

  localparam int W = BALANCE_BITS;
  localparam int X = BALANCE_BITS + 2;

  // cycle 2
  logic read_valid;
  logic [4:0] read_account;
  logic [2*W-1:0] read_correction;
  logic [2*W-1:0] reserved_data;
  logic [2*W-1:0] released_data;
  logic pending;

  // cycle 3
  logic check_valid;
  logic [4:0] check_account;
  logic [CELL_BITS-1:0] check_cells;
  logic check_pending;
  logic [W-1:0] check_base_cells;
  logic [1:0][W-1:0] check_base_packets;
  logic [2*W-1:0] check_reserved;
  logic [15:0] check_guarantee;
  logic [19:0] check_limit;
  logic [11:0] check_packets;
  logic small_guarantee;
  logic small_limit;
  logic [X-1:0] balance;
  logic [X-1:0] bypass_balance;
  logic [1:0] negative;
  logic [1:0][X-1:0] guarantee_gap;
  logic [1:0][X-1:0] limit_gap;
  logic [1:0] fits_guarantee;
  logic [1:0] fits_limit;
  logic [1:0] packets_ok;
  logic bypass;
  logic [CELL_BITS-1:0] bypass_cells;
  logic commit;
  logic [2*W-1:0] commit_value;

  // previous SOP
  logic last_commit;
  logic [CELL_BITS-1:0] last_cells;

  // credits
  logic credit2_valid;
  logic [14:0] credit2_data;
  logic credit3_valid;
  logic [14:0] credit3_data;
  logic [2*W-1:0] credit_released;
  logic [2*W-1:0] release_value;

  // correction register
  logic [INGRESS_ACCOUNTS-1:0][2*W-1:0] correction;
  logic [2*W-1:0] correct_row;
  logic [2*W-1:0] correct_value;

  // add three operands through one carry-save level
  function automatic logic [X-1:0] add3(input logic [X-1:0] a, input logic [X-1:0] b,
                                       input logic [X-1:0] c, input logic carry_in);
    logic [X-1:0] sum;
    logic [X-1:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[X-2:0] & b[X-2:0]) | (a[X-2:0] & c[X-2:0]) | (b[X-2:0] & c[X-2:0]), carry_in};
    return sum + carry;
  endfunction

  // add four operands through two carry-save levels
  function automatic logic [X-1:0] add4(input logic [X-1:0] a, input logic [X-1:0] b,
                                       input logic [X-1:0] c, input logic [X-1:0] d,
                                       input logic carry_in);
    logic [X-1:0] sum;
    logic [X-1:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[X-2:0] & b[X-2:0]) | (a[X-2:0] & c[X-2:0]) | (b[X-2:0] & c[X-2:0]), carry_in};
    return add3(sum, carry, d, 1'b0);
  endfunction

  // add a count of up to ten bits, selecting the upper bits by the carry
  function automatic logic [W-1:0] add_small(input logic [W-1:0] value, input logic [9:0] amount);
    logic [10:0] low;
    low = {1'b0, value[9:0]} + {1'b0, amount};
    return {low[10] ? value[W-1:10] + 1'b1 : value[W-1:10], low[9:0]};
  endfunction

  // add a signed 8-bit change the same way
  function automatic logic [W-1:0] add_change(input logic [W-1:0] value, input logic [7:0] change);
    logic [10:0] low;
    logic [W-11:0] high;
    low = {1'b0, value[9:0]} + {1'b0, {2{change[7]}}, change};
    high = value[W-1:10];
    if (low[10] && !change[7]) begin
      high = value[W-1:10] + 1'b1;
    end else if (!low[10] && change[7]) begin
      high = value[W-1:10] - 1'b1;
    end
    return {high, low[9:0]};
  endfunction

  // hold the reserved totals {packets, cells}
  adm_rf_32x46 #(.TRACK_WRITTEN(1)) u_reserved (
    .clk(core_clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .read_en(lookup_valid),
    .read_addr(lookup_account),
    .read_data(reserved_data),
    .write_en(commit),
    .write_addr(check_account),
    .write_data(commit_value)
  );

  // hold the released totals, A for credits and B for SOPs
  adm_rf_32x46 #(.TRACK_WRITTEN(1)) u_released_a (
    .clk(core_clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .read_en(credit2_valid),
    .read_addr(credit2_data[13:9]),
    .read_data(credit_released),
    .write_en(credit3_valid & ~rst),
    .write_addr(credit3_data[13:9]),
    .write_data(release_value)
  );

  adm_rf_32x46 #(.TRACK_WRITTEN(1)) u_released_b (
    .clk(core_clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .read_en(lookup_valid),
    .read_addr(lookup_account),
    .read_data(released_data),
    .write_en(credit3_valid & ~rst),
    .write_addr(credit3_data[13:9]),
    .write_data(release_value)
  );

  // register the SOP read
  always_ff @(posedge core_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
    end
  end

  // Read the correction a cycle early and take an update made at the
  // same edge, so the SOP sees exactly what a read in cycle 2 would see.
  always_ff @(posedge core_clk) begin
    read_account <= lookup_account;
    if (correct_valid && correct_account == lookup_account) begin
      read_correction <= correct_value;
    end else begin
      read_correction <= correction[lookup_account];
    end
  end

  // find a previous SOP on the same account whose commit the bank missed
  assign pending = check_valid && check_account == read_account;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= read_valid;
    end
  end

  // form the balance, and the packet balance also with the previous commit
  // A subtraction a - b is formed as a + ~b + 1 inside the carry-save step.
  always_ff @(posedge core_clk) begin
    check_account <= read_account;
    check_cells <= lookup_cells;
    check_pending <= pending;
    check_reserved <= reserved_data;
    check_guarantee <= ing_guarantee[read_account[1:0]];
    check_limit <= ing_limit[read_account[1:0]];
    check_packets <= ing_packets[read_account[1:0]];

    check_base_cells <= W'(add3(X'(reserved_data[W-1:0]), X'(~released_data[W-1:0]),
                                X'(read_correction[W-1:0]), 1'b1));
    check_base_packets[0] <= W'(add3(X'(reserved_data[2*W-1:W]), X'(~released_data[2*W-1:W]),
                                     X'(read_correction[2*W-1:W]), 1'b1));
    check_base_packets[1] <= W'(add4(X'(reserved_data[2*W-1:W]), X'(~released_data[2*W-1:W]),
                                     X'(read_correction[2*W-1:W]), X'(1), 1'b1));
  end

  // check both candidates against the limits of the group
  // occ + c <= limit is taken from the sign of occ + c + ~limit, which
  // needs only the carry tree of one adder.
  assign small_guarantee = X'(check_cells) <= X'(check_guarantee);
  assign small_limit = X'(check_cells) <= X'(check_limit);
  assign balance = {{(X-W){check_base_cells[W-1]}}, check_base_cells};
  assign bypass_balance = balance + X'(last_cells);

  always_comb begin
    negative[0] = balance[X-1];
    negative[1] = bypass_balance[W-1];
    guarantee_gap[0] = add3(balance, X'(check_cells), ~X'(check_guarantee), 1'b0);
    guarantee_gap[1] = add4(balance, X'(last_cells), X'(check_cells), ~X'(check_guarantee), 1'b0);
    limit_gap[0] = add3(balance, X'(check_cells), ~X'(check_limit), 1'b0);
    limit_gap[1] = add4(balance, X'(last_cells), X'(check_cells), ~X'(check_limit), 1'b0);
    for (int k = 0; k < 2; k++) begin
      fits_guarantee[k] = negative[k] ? small_guarantee : guarantee_gap[k][X-1];
      fits_limit[k] = negative[k] ? small_limit : limit_gap[k][X-1];
      // a negative packet balance counts as zero
      packets_ok[k] = check_base_packets[k][W-1] ? check_packets != '0
                                                 : check_base_packets[k][W-2:0] < (W-1)'(check_packets);
    end
  end

  // pick the candidate once the previous decision is known
  assign bypass = check_pending & last_commit;
  assign check_guaranteed = bypass ? fits_guarantee[1] : fits_guarantee[0];
  // the hold drops every SOP
  assign check_admit = check_valid & ~hold & (bypass ? packets_ok[1] & (fits_guarantee[1] | fits_limit[1])
                                             : packets_ok[0] & (fits_guarantee[0] | fits_limit[0]));
  assign commit = check_admit & ~rst;

  // add the previous and own commits to the reserved totals
  assign bypass_cells = bypass ? last_cells : '0;
  assign commit_value[W-1:0] = add_small(check_reserved[W-1:0], 10'(check_cells) + 10'(bypass_cells));
  assign commit_value[2*W-1:W] = add_small(check_reserved[2*W-1:W], bypass ? 10'd2 : 10'd1);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      last_commit <= 1'b0;
    end else begin
      last_commit <= commit;
    end
  end

  always_ff @(posedge core_clk) begin
    last_cells <= check_cells;
  end

  // read released A in cycle 2 and write A and B in cycle 3 for a credit
  always_ff @(posedge core_clk) begin
    if (rst) begin
      credit2_valid <= 1'b0;
      credit3_valid <= 1'b0;
    end else begin
      credit2_valid <= credit_valid;
      credit3_valid <= credit2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    credit2_data <= credit_data;
    credit3_data <= credit2_data;
  end

  assign release_value[W-1:0] = add_small(credit_released[W-1:0], 10'(credit3_data[8:0]));
  assign release_value[2*W-1:W] = add_small(credit_released[2*W-1:W], 10'(credit3_data[14]));

  // update one correction row a cycle
  // The row is read a cycle ahead, taking the update made at that edge.
  always_ff @(posedge core_clk) begin
    if (correct_valid && correct_account == next_correct_account) begin
      correct_row <= correct_value;
    end else begin
      correct_row <= correction[next_correct_account];
    end
  end

  assign correct_value[W-1:0] = add_change(correct_row[W-1:0], correct_cells);
  assign correct_value[2*W-1:W] = add_change(correct_row[2*W-1:W], {8{correct_packet}});

  for (genvar a = 0; a < INGRESS_ACCOUNTS; a++) begin : g_correction
    logic row_clk;
    logic [2*W-1:0] row;

    adm_clock_gate u_row_gate (
      .clk(core_clk),
      .enable(rst | (correct_valid & (correct_account == 5'(a)))),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (rst) begin
        row <= '0;
      end else begin
        row <= correct_value;
      end
    end

    assign correction[a] = row;
  end

endmodule
