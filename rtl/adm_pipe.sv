// Pipe partition

module adm_pipe
  import adm_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic scan_in,
  output logic scan_out,

  input  logic desc_valid,
  input  logic [DESC_BITS-1:0] desc_data,
  output logic verdict_valid,
  output logic [VERDICT_BITS-2:0] verdict_data,
  input  logic credit_valid,
  input  logic [CREDIT_BITS-2:0] credit_data,
  input  logic depart_valid,
  input  logic [DEPART_BITS-2:0] depart_data,

  output logic xbar_req_valid,
  output logic [REQ_BITS-1:0] xbar_req_data,
  input  logic [PIPES-1:0] xbar_egr_valid,
  input  logic [PIPES-1:0][REQ_BITS-1:0] xbar_egr_data,
  output logic [PIPES-1:0] xbar_res_valid,
  output logic [PIPES-1:0][RES_BITS-1:0] xbar_res_data,
  input  logic xbar_ret_valid,
  input  logic [RET_BITS-1:0] xbar_ret_data,
  output logic xbar_adj_valid,
  output logic [ADJ_BITS-1:0] xbar_adj_data,
  input  logic [PIPES-1:0] xbar_eadj_valid,
  input  logic [PIPES-1:0][ADJ_BITS-1:0] xbar_eadj_data,

  input  logic cfg_hold,
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_rvalid,
  output logic [31:0] cfg_rdata
);

  // Stop elaboration outside 2 to 4 classes, because the statistics banks
  // hold the 32 x EGRESS_CLASSES queues in 128 words.
  if (EGRESS_CLASSES < 2 || EGRESS_CLASSES > 4) begin : g_classes_check
    $fatal(1, "EGRESS_CLASSES must be 2, 3 or 4");
  end

  typedef struct packed {
    logic eop;
    logic [5:0] tag;
    logic [CELL_BITS-1:0] cells;
    logic [CELL_BITS-1:0] actual;
    logic [4:0] account;
    logic [6:0] egress_queue;
    logic predicted;
    logic hit;
    logic [1:0] way;
    logic [1:0] confidence;
    logic guaranteed;
    logic admitted;
    logic orphan;
    logic [13:0] flow;
  } entry_t;

  localparam int LAST_STAGE = 14;

  logic rst;

  // configuration
  logic [GROUPS-1:0][15:0] ing_guarantee;
  logic [GROUPS-1:0][19:0] ing_limit;
  logic [GROUPS-1:0][11:0] ing_packets;
  logic [3:0][19:0] egress_limit;
  logic [PORTS_PER_PIPE-1:0][CELL_BITS-1:0] port_default;

  // cycle 1
  logic stage1_valid;
  logic [DESC_BITS-1:0] stage1_desc;
  logic stage1_eop;
  logic stage1_sop;
  logic [2:0] stage1_in_port;
  logic [1:0] stage1_group;
  logic [13:0] stage1_flow;

  // cycle 2
  logic stage2_valid;
  logic stage2_eop;
  logic [5:0] stage2_tag;
  logic [4:0] stage2_account;
  logic [6:0] stage2_egress_queue;
  logic stage2_len_valid;
  logic [CELL_BITS-1:0] stage2_cells;
  logic [13:0] stage2_flow;
  logic [CELL_BITS-1:0] stage2_default;
  logic [CELL_BITS-1:0] stage2_count;
  logic lookup_hit;
  logic [1:0] lookup_way;
  logic [CELL_BITS-1:0] lookup_count;
  logic [1:0] lookup_confidence;

  // cycles 3 to 14
  logic [LAST_STAGE:3] stage_valid;
  entry_t [LAST_STAGE:3] stage;
  entry_t merged;
  logic check_admit;
  logic check_guaranteed;
  logic [27:0] ledger_word;
  logic orphan;

  // cycle 14
  logic [1:0] outcome_read_reason;
  logic outcome_write;
  logic [1:0] outcome_write_reason;
  logic correct_valid;
  logic [7:0] correct_cells;
  logic correct_packet;
  logic train_valid;
  logic [6:0] train_set;
  logic [1:0] train_way;
  logic [9:0] train_tag;
  logic [CELL_BITS-1:0] train_count;
  logic [1:0] train_confidence;

  // register the reset and the hold once more
  logic hold;

  always_ff @(posedge core_clk) begin
    rst <= ~core_rst_n;
    hold <= cfg_hold;
  end

  // tie off the scan output until the flow stitches the chains
  assign scan_out = 1'b0;

  adm_pipe_config u_config (
    .core_clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .ing_guarantee(ing_guarantee),
    .ing_limit(ing_limit),
    .ing_packets(ing_packets),
    .egress_limit(egress_limit),
    .port_default(port_default)
  );

  // register the descriptor
  always_ff @(posedge core_clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= desc_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    stage1_desc <= desc_data;
  end

  assign stage1_eop = stage1_desc[DESC_EOP];
  assign stage1_sop = stage1_valid & ~stage1_eop;
  assign stage1_in_port = stage1_desc[DESC_IN_PORT_LSB +: 3];
  assign stage1_group = stage1_desc[DESC_GROUP_LSB +: 2];
  assign stage1_flow = stage1_desc[DESC_FLOW_LSB +: 14];

  // count the cells of the length and fetch the port default
  always_ff @(posedge core_clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    stage2_eop <= stage1_eop;
    stage2_tag <= stage1_desc[DESC_TAG_LSB +: 6];
    stage2_account <= {stage1_in_port, stage1_group};
    stage2_egress_queue <= stage1_desc[DESC_CLASS_LSB +: 7];
    stage2_len_valid <= stage1_desc[DESC_LEN_VALID];
    stage2_cells <= cells_of(stage1_desc[DESC_LENGTH_LSB +: 14]);
    stage2_flow <= stage1_flow;
    stage2_default <= port_default[stage1_in_port];
  end

  adm_predictor u_predictor (
    .core_clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .lookup_valid(stage1_sop),
    .lookup_set(stage1_flow[6:0]),
    .lookup_tag({stage1_in_port, stage1_flow[13:7]}),
    .lookup_default(stage2_default),
    .lookup_hit(lookup_hit),
    .lookup_way(lookup_way),
    .lookup_count(lookup_count),
    .lookup_confidence(lookup_confidence),
    .train_valid(train_valid),
    .train_set(train_set),
    .train_way(train_way),
    .train_tag(train_tag),
    .train_count(train_count),
    .train_confidence(train_confidence)
  );

  // take the header count when the length is given
  assign stage2_count = stage2_len_valid ? stage2_cells : lookup_count;

  adm_ingress u_ingress (
    .core_clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .ing_guarantee(ing_guarantee),
    .ing_limit(ing_limit),
    .ing_packets(ing_packets),
    .hold(hold),
    .lookup_valid(stage1_sop),
    .lookup_account({stage1_in_port, stage1_group}),
    .lookup_cells(stage2_count),
    .check_admit(check_admit),
    .check_guaranteed(check_guaranteed),
    .credit_valid(credit_valid),
    .credit_data(credit_data),
    .next_correct_account(stage[LAST_STAGE-1].account),
    .correct_valid(correct_valid),
    .correct_account(stage[LAST_STAGE].account),
    .correct_cells(correct_cells),
    .correct_packet(correct_packet)
  );

  // record the prediction
  always_ff @(posedge core_clk) begin
    if (rst) begin
      stage_valid[3] <= 1'b0;
    end else begin
      stage_valid[3] <= stage2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    stage[3] <= '{
      eop: stage2_eop,
      tag: stage2_tag,
      cells: stage2_count,
      actual: stage2_cells,
      account: stage2_account,
      egress_queue: stage2_egress_queue,
      predicted: ~stage2_len_valid,
      hit: lookup_hit & ~stage2_len_valid,
      way: lookup_way,
      confidence: lookup_confidence,
      guaranteed: 1'b0,
      admitted: 1'b0,
      orphan: 1'b0,
      flow: stage2_flow
    };
  end

  adm_ledger u_ledger (
    .core_clk(core_clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .access_valid(stage_valid[3]),
    .access_eop(stage[3].eop),
    .access_tag(stage[3].tag),
    .write_word({stage[3].cells, stage[3].account, stage[3].egress_queue, stage[3].predicted,
                 stage[3].hit, stage[3].way, stage[3].confidence, 3'b0}),
    .read_word(ledger_word),
    .orphan(orphan),
    .outcome_write(outcome_write),
    .outcome_write_tag(stage[LAST_STAGE].tag),
    .outcome_write_reason(outcome_write_reason),
    .outcome_read_tag(stage[LAST_STAGE].tag),
    .outcome_read_reason(outcome_read_reason)
  );

  // register the request
  always_ff @(posedge core_clk) begin
    if (rst) begin
      xbar_req_valid <= 1'b0;
      xbar_req_data <= '0;
    end else begin
      xbar_req_valid <= check_admit;
      if (check_admit) begin
        xbar_req_data <= {check_guaranteed, stage[3].cells, stage[3].egress_queue};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    stage[4] <= stage[3];
    stage[4].guaranteed <= check_guaranteed;
    stage[4].admitted <= check_admit;
  end

  // take the SOP's record into an EOP
  always_comb begin
    merged = stage[4];
    if (stage[4].eop) begin
      merged.cells = ledger_word[27:21];
      merged.account = ledger_word[20:16];
      merged.egress_queue = ledger_word[15:9];
      merged.predicted = ledger_word[8];
      merged.hit = ledger_word[7];
      merged.way = ledger_word[6:5];
      merged.confidence = ledger_word[4:3];
      merged.orphan = orphan;
    end
  end

  always_ff @(posedge core_clk) begin
    stage[5] <= merged;
    for (int k = 6; k <= LAST_STAGE; k++) begin
      stage[k] <= stage[k - 1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      stage_valid[LAST_STAGE:4] <= '0;
    end else begin
      stage_valid[LAST_STAGE:4] <= stage_valid[LAST_STAGE-1:3];
    end
  end

  adm_verdict u_verdict (
    .core_clk(core_clk),
    .rst(rst),
    .xbar_ret_valid(xbar_ret_valid),
    .xbar_ret_data(xbar_ret_data),
    .entry_valid(stage_valid[LAST_STAGE]),
    .entry_eop(stage[LAST_STAGE].eop),
    .entry_tag(stage[LAST_STAGE].tag),
    .entry_cells(stage[LAST_STAGE].cells),
    .entry_actual(stage[LAST_STAGE].actual),
    .entry_in_port(stage[LAST_STAGE].account[4:2]),
    .entry_queue(stage[LAST_STAGE].egress_queue),
    .entry_predicted(stage[LAST_STAGE].predicted),
    .entry_hit(stage[LAST_STAGE].hit),
    .entry_way(stage[LAST_STAGE].way),
    .entry_confidence(stage[LAST_STAGE].confidence),
    .entry_guaranteed(stage[LAST_STAGE].guaranteed),
    .entry_admitted(stage[LAST_STAGE].admitted),
    .entry_orphan(stage[LAST_STAGE].orphan),
    .entry_flow(stage[LAST_STAGE].flow),
    .outcome_read_reason(outcome_read_reason),
    .outcome_write(outcome_write),
    .outcome_write_reason(outcome_write_reason),
    .correct_valid(correct_valid),
    .correct_cells(correct_cells),
    .correct_packet(correct_packet),
    .train_valid(train_valid),
    .train_set(train_set),
    .train_way(train_way),
    .train_tag(train_tag),
    .train_count(train_count),
    .train_confidence(train_confidence),
    .verdict_valid(verdict_valid),
    .verdict_data(verdict_data),
    .xbar_adj_valid(xbar_adj_valid),
    .xbar_adj_data(xbar_adj_data)
  );

  adm_egress u_egress (
    .core_clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .egress_limit(egress_limit),
    .egr_valid(xbar_egr_valid),
    .egr_data(xbar_egr_data),
    .res_valid(xbar_res_valid),
    .res_data(xbar_res_data),
    .eadj_valid(xbar_eadj_valid),
    .eadj_data(xbar_eadj_data),
    .depart_valid(depart_valid),
    .depart_data(depart_data)
  );

endmodule
