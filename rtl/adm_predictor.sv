// Cell count predictor

module adm_predictor
  import adm_pkg::*;
(
  input  logic core_clk,
  input  logic rst,
  input  logic scan_en,
  input  logic scan_mode,

  input  logic lookup_valid,
  input  logic [6:0] lookup_set,
  input  logic [9:0] lookup_tag,

  input  logic [CELL_BITS-1:0] lookup_default,
  output logic lookup_hit,
  output logic [1:0] lookup_way,
  output logic [CELL_BITS-1:0] lookup_count,
  output logic [1:0] lookup_confidence,

  input  logic train_valid,
  input  logic [6:0] train_set,
  input  logic [1:0] train_way,
  input  logic [9:0] train_tag,
  input  logic [CELL_BITS-1:0] train_count,
  input  logic [1:0] train_confidence
);

  localparam int SETS = 128;
  localparam int WAYS = 4;
  localparam int SETS_PER_ROW = 8;

  logic [31:0] train_word;
  logic [63:0] train_mask;
  logic [1:0][63:0] bank_data;

  logic [SETS-1:0][WAYS-1:0] valid;
  logic [WAYS-1:0] train_bit;
  logic [WAYS-1:0] forward_bit;
  logic [WAYS-1:0] set_valid;
  logic [9:0] compare_tag;

  logic [WAYS-1:0][9:0] way_tag;
  logic [WAYS-1:0][CELL_BITS-1:0] way_count;
  logic [WAYS-1:0][1:0] way_confidence;
  logic [WAYS-1:0] match;
  logic [1:0] hit_way;
  logic [1:0] victim;

  // place the training word in one half of a bank
  assign train_word = {train_tag, train_count, train_confidence, 13'b0};
  assign train_mask = train_way[0] ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}};
  assign train_bit = WAYS'(1) << train_way;

  // keep ways 0 and 1 in bank 0 and ways 2 and 3 in bank 1
  for (genvar b = 0; b < 2; b++) begin : g_bank
    adm_rf_128x64 #(.TRACK_WRITTEN(0)) u_bank (
      .clk(core_clk),
      .rst(rst),
      .scan_mode(scan_mode),
      .read_en(lookup_valid),
      .read_addr(lookup_set),
      .read_data(bank_data[b]),
      .write_en(train_valid & ~rst & (train_way[1] == 1'(b))),
      .write_addr(train_set),
      .write_data({train_word, train_word}),
      .write_mask(train_mask)
    );
  end

  // gate one row of valid flops for every eight sets
  for (genvar r = 0; r < SETS / SETS_PER_ROW; r++) begin : g_valid_row
    logic row_clk;
    logic [SETS_PER_ROW-1:0][WAYS-1:0] row;

    adm_clock_gate u_row_gate (
      .clk(core_clk),
      .enable(rst | (train_valid & (train_set[6:3] == 4'(r)))),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int s = 0; s < SETS_PER_ROW; s++) begin
        if (rst) begin
          row[s] <= '0;
        end else begin
          row[s] <= row[s] | (train_set[2:0] == 3'(s) ? train_bit : '0);
        end
      end
    end

    assign valid[r * SETS_PER_ROW +: SETS_PER_ROW] = row;
  end

  // take the looked-up valid bits at the bank read edge
  // A training write at the same edge is merged in because the bank
  // returns the written way to the same read.
  assign forward_bit = train_valid && train_set == lookup_set ? train_bit : '0;

  always_ff @(posedge core_clk) begin
    set_valid <= valid[lookup_set] | forward_bit;
    compare_tag <= lookup_tag;
  end

  // split the bank words into ways
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_tag[w] = bank_data[w / 2][32 * (w % 2) + 22 +: 10];
      way_count[w] = bank_data[w / 2][32 * (w % 2) + 15 +: CELL_BITS];
      way_confidence[w] = bank_data[w / 2][32 * (w % 2) + 13 +: 2];
      match[w] = set_valid[w] & (way_tag[w] == compare_tag);
    end
  end

  // find the lowest matching way
  always_comb begin
    hit_way = 2'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (match[w]) begin
        hit_way = 2'(w);
      end
    end
  end

  // choose the victim way
  always_comb begin
    logic found;
    logic [1:0] least;

    least = 2'd3;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_confidence[w] <= way_confidence[least]) begin
        least = 2'(w);
      end
    end

    found = 1'b0;
    victim = least;
    for (int w = 0; w < WAYS; w++) begin
      if (!found && !set_valid[w]) begin
        victim = 2'(w);
        found = 1'b1;
      end
    end
    for (int w = 0; w < WAYS; w++) begin
      if (!found && way_count[w] == lookup_default) begin
        victim = 2'(w);
        found = 1'b1;
      end
    end
  end

  assign lookup_hit = |match;
  assign lookup_way = lookup_hit ? hit_way : victim;
  assign lookup_count = lookup_hit ? way_count[hit_way] : lookup_default;
  assign lookup_confidence = lookup_hit ? way_confidence[hit_way] : 2'd0;

endmodule
