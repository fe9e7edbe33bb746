// Admission reference model

package adm_model;

  localparam int PIPES = 4;
  localparam int CLASSES = 4;
  localparam int ACCOUNTS = 32;
  localparam int TAGS = 64;
  localparam int SETS = 128;
  localparam int WAYS = 4;
  localparam int QUEUES = 128;
  localparam int LATENCY = 15;
  localparam int RING = 64;
  localparam int BALANCE_MASK = 32'h007f_ffff;

  // register file indices
  localparam int CFG_GUARANTEE = 0;
  localparam int CFG_LIMIT = 4;
  localparam int CFG_PACKETS = 8;
  localparam int CFG_EGR_LIMIT = 12;
  localparam int CFG_POOL_SIZE = 16;
  localparam int CFG_ALPHA = 20;
  localparam int CFG_PORT_DEFAULT = 32;
  localparam int CFG_WORDS = 64;

  localparam bit [31:0] ID_VALUE = 32'h4144_4d01;

  typedef int config_t[CFG_WORDS];

  typedef enum int {REG_UNMAPPED, REG_ID, REG_CONFIG, REG_POOL_OCC, REG_STAT} register_kind_t;

  // update kinds
  localparam int UPD_ING_CELLS = 0;
  localparam int UPD_ING_PACKETS = 1;
  localparam int UPD_EGRESS = 2;
  localparam int UPD_POOL = 3;
  localparam int UPD_STAT_ADMITTED = 4;
  localparam int UPD_STAT_DROPPED = 5;
  localparam int UPD_TRAIN = 6;

  typedef struct packed {
    logic [3:0] kind;
    logic [1:0] pipe;
    logic [6:0] index;
    logic [1:0] way;
    logic [9:0] ptag;
    logic [1:0] conf;
    logic [31:0] value;
  } update_t;

  // Register map

  function automatic register_kind_t register_kind(bit [31:0] addr);
    bit [31:0] word;
    word = {addr[31:2], 2'b00};
    if (word == 32'h0000)
      return REG_ID;
    if (word >= 32'h0100 && word <= 32'h0150)
      return REG_CONFIG;
    if (word >= 32'h0200 && word <= 32'h027c)
      return REG_CONFIG;
    if (word >= 32'h0300 && word <= 32'h030c)
      return REG_POOL_OCC;
    if (word >= 32'h1000 && word <= 32'h1ffc)
      return REG_STAT;
    return REG_UNMAPPED;
  endfunction

  function automatic int config_index(bit [31:0] addr);
    bit [31:0] word;
    word = {addr[31:2], 2'b00};
    if (word >= 32'h0100 && word <= 32'h0150)
      return int'((word - 32'h0100) >> 2);
    if (word >= 32'h0200 && word <= 32'h027c)
      return CFG_PORT_DEFAULT + int'((word - 32'h0200) >> 2);
    return -1;
  endfunction

  function automatic bit [31:0] config_address(int index);
    if (index >= CFG_PORT_DEFAULT)
      return 32'h0200 + 4 * (index - CFG_PORT_DEFAULT);
    return 32'h0100 + 4 * index;
  endfunction

  function automatic bit [31:0] config_mask(int index);
    if (index >= CFG_PORT_DEFAULT)
      return 32'h7f;
    if (index == CFG_ALPHA)
      return 32'hfff;
    if (index >= CFG_PACKETS && index < CFG_EGR_LIMIT)
      return 32'hfff;
    if (index < CFG_LIMIT)
      return 32'hffff;
    return 32'hf_ffff;
  endfunction

  function automatic bit [31:0] config_reset(int index);
    if (index >= CFG_PORT_DEFAULT)
      return 1;
    if (index == CFG_ALPHA)
      return 32'h924;
    if (index >= CFG_POOL_SIZE)
      return 8192;
    if (index >= CFG_EGR_LIMIT)
      return 2048;
    if (index >= CFG_PACKETS)
      return 64;
    if (index >= CFG_LIMIT)
      return 1024;
    return 16;
  endfunction

  function automatic bit config_used(int index);
    return index >= 0 && (index <= CFG_ALPHA || index >= CFG_PORT_DEFAULT);
  endfunction

  // Field arithmetic

  function automatic int cells_of(int length);
    return (length + 255) >> 8;
  endfunction

  function automatic int clamp(int balance);
    return balance[22] ? 0 : balance & BALANCE_MASK;
  endfunction

  function automatic int wrap(int balance);
    return balance & BALANCE_MASK;
  endfunction

  // One descriptor and what the model knows about it

  class packet_record;
    int pipe;
    int cycle;
    bit eop;
    int tag;
    int in_port;
    int group;
    int out_port;
    int traffic_class;
    bit len_valid;
    int length;
    int flow;
    int cells;
    bit predicted;
    bit hit;
    int way;
    int conf;
    bit guaranteed;
    bit ingress_admit;
    bit egress_admit;
    bit pool_admit;
    int reason;
    int q;
    bit epoch;
    bit orphan;
    bit loose;
    bit hint_valid;
    bit [23:0] hint;
    packet_record sop;

    function new();
      cells = 0;
      way = 0;
      conf = 0;
      q = 0;
      reason = 0;
      guaranteed = 0;
      ingress_admit = 0;
      egress_admit = 0;
      pool_admit = 0;
      orphan = 0;
      sop = null;
    endfunction

    function bit [23:0] verdict();
      bit [23:0] word;
      word = '0;
      word[23] = epoch;
      word[22] = eop;
      word[21:16] = tag[5:0];
      if (!eop) begin
        word[15] = reason == 0;
        word[14:13] = reason[1:0];
        word[12] = guaranteed;
        word[11] = predicted;
        word[10] = hit;
        word[2:0] = in_port[2:0];
      end else if (orphan) begin
        word[12] = 1'b1;
      end else begin
        word[15] = sop.reason == 0;
        word[14:13] = sop.reason[1:0];
        word[11] = sop.predicted;
        word[10] = sop.hit;
        word[2:0] = sop.in_port[2:0];
      end
      word[9:3] = cells[6:0];
      return word;
    endfunction
  endclass

  // Configuration write seen at the AHB port

  class write_record;
    int id;
    int index;
    int value;
    int start;
    int finish;
  endclass

  // Register read waiting for its value

  class watch_record;
    int id;
    bit [31:0] addr;
    int start;
    int finish;
    bit [31:0] rdata;
    bit [31:0] held[$];
  endclass

  class admission_model;

    // inputs of one cycle, filled by the testbench before step()
    bit in_rst_n;
    bit in_ahb_rst_n;
    bit in_desc_valid[PIPES];
    bit [47:0] in_desc_data[PIPES];
    bit in_credit_valid[PIPES];
    bit [15:0] in_credit_data[PIPES];
    bit in_depart_valid[PIPES];
    bit [15:0] in_depart_data[PIPES];
    bit in_hint_valid[PIPES];
    bit [23:0] in_hint_data[PIPES];

    // expected outputs of the same cycle
    bit judge_verdict;
    bit verdict_valid[PIPES];
    bit [23:0] verdict_data[PIPES];
    bit verdict_loose[PIPES];
    bit judge_status;
    bit [31:0] status;
    bit [31:0] status_other;

    // findings
    int errors;
    int loose_verdicts;
    int loose_choices;
    int watches_checked;

    // event counts for the run summary
    int count_sop;
    int count_eop;
    int count_orphan;
    int count_reason[4];
    int count_guaranteed;
    int count_predicted;
    int count_hit;
    int count_train;
    int count_credit;
    int count_depart;
    int count_stale;

    // time and reset
    int cycle;
    bit rst_level[RING];
    bit ahb_level[RING];
    bit reset_seen;
    int first_act;
    bit in_reset;
    bit ahb_in_reset;
    bit ahb_any_low;
    int ahb_run;
    int ahb_run_max;
    int power_on_samples;
    bit epoch;
    int first_accepted;

    // epoch hold and the counts of each epoch value since the last power-on:
    // admitted SOP verdicts less last credits, credited less departed cells
    bit hold;
    longint epoch_packets[2];
    longint epoch_cells[2];
    bit epoch_carried[2];
    bit epoch_carried_earlier[2];
    int count_power_on;
    int count_invert;
    int count_hold_start;
    int count_hold_invert;
    int count_hold_keep;
    int count_hold_cycles;
    int count_hold_drop;
    int count_hold_discard;

    // accounts
    int ing_cells[PIPES][ACCOUNTS];
    int ing_packets[PIPES][ACCOUNTS];
    int egress[PIPES][ACCOUNTS];
    int pool[CLASSES];
    bit [31:0] stat_admitted[PIPES][QUEUES];
    bit [31:0] stat_dropped[PIPES][QUEUES];

    // predictor
    bit pred_valid[PIPES][SETS][WAYS];
    int pred_tag[PIPES][SETS][WAYS];
    int pred_count[PIPES][SETS][WAYS];
    int pred_conf[PIPES][SETS][WAYS];

    // ledger and descriptors in flight
    packet_record ledger[PIPES][TAGS];
    packet_record slot[RING][PIPES];
    int slot_cycle[RING];

    // updates by the edge at which they act
    update_t bucket[RING][$];

    // configuration
    int cfg_base[CFG_WORDS];
    config_t cfg_old[RING];
    config_t cfg_new[RING];
    bit cfg_loose[RING];
    write_record writes[$];

    // pool balance held in each cycle
    int pool_held[RING][CLASSES];

    watch_record watches[$];

    function new();
      errors = 0;
      loose_verdicts = 0;
      loose_choices = 0;
      watches_checked = 0;
      count_sop = 0;
      count_eop = 0;
      count_orphan = 0;
      for (int r = 0; r < 4; r++)
        count_reason[r] = 0;
      count_guaranteed = 0;
      count_predicted = 0;
      count_hit = 0;
      count_train = 0;
      count_credit = 0;
      count_depart = 0;
      count_stale = 0;
      cycle = -1;
      reset_seen = 0;
      first_act = -1;
      in_reset = 1;
      ahb_in_reset = 0;
      ahb_any_low = 0;
      ahb_run = 0;
      ahb_run_max = 0;
      power_on_samples = 5;
      epoch = 0;
      first_accepted = 0;
      hold = 0;
      for (int v = 0; v < 2; v++) begin
        epoch_packets[v] = 0;
        epoch_cells[v] = 0;
        epoch_carried[v] = 0;
        epoch_carried_earlier[v] = 0;
      end
      count_power_on = 0;
      count_invert = 0;
      count_hold_start = 0;
      count_hold_invert = 0;
      count_hold_keep = 0;
      count_hold_cycles = 0;
      count_hold_drop = 0;
      count_hold_discard = 0;
      for (int c = 0; c < RING; c++) begin
        rst_level[c] = 0;
        ahb_level[c] = 0;
      end
      clear_state();
    endfunction

    function void fail(string text);
      errors++;
      $display("MODEL ERROR cycle %0d: %s", cycle, text);
    endfunction

    // Reset everything a core reset clears

    function void clear_state();
      for (int p = 0; p < PIPES; p++) begin
        for (int a = 0; a < ACCOUNTS; a++) begin
          ing_cells[p][a] = 0;
          ing_packets[p][a] = 0;
          egress[p][a] = 0;
        end
        for (int q = 0; q < QUEUES; q++) begin
          stat_admitted[p][q] = 0;
          stat_dropped[p][q] = 0;
        end
        for (int s = 0; s < SETS; s++)
          for (int w = 0; w < WAYS; w++)
            pred_valid[p][s][w] = 0;
        for (int t = 0; t < TAGS; t++)
          ledger[p][t] = null;
      end
      for (int c = 0; c < CLASSES; c++)
        pool[c] = 0;
      for (int r = 0; r < RING; r++) begin
        for (int p = 0; p < PIPES; p++)
          slot[r][p] = null;
        slot_cycle[r] = -1;
        bucket[r].delete();
      end
      for (int i = 0; i < CFG_WORDS; i++)
        cfg_base[i] = config_used(i) ? int'(config_reset(i)) : 0;
      writes.delete();
    endfunction

    function bit level(int n);
      if (n < 0 || n < cycle - RING + 1)
        return 0;
      return rst_level[n % RING];
    endfunction

    function void schedule(int at_edge, update_t item);
      bucket[at_edge % RING].push_back(item);
    endfunction

    function void schedule_value(int at_edge, int kind, int pipe, int index, int value);
      update_t item;
      item = '0;
      item.kind = kind[3:0];
      item.pipe = pipe[1:0];
      item.index = index[6:0];
      item.value = value;
      schedule(at_edge, item);
    endfunction

    // Configuration writes from the AHB port

    function void write_begin(int id, int index, int value, int start);
      write_record item;
      item = new;
      item.id = id;
      item.index = index;
      item.value = value & int'(config_mask(index));
      item.start = start;
      item.finish = -1;
      writes.push_back(item);
    endfunction

    function void write_end(int id, int finish, bit applied);
      foreach (writes[i])
        if (writes[i].id == id) begin
          if (applied)
            writes[i].finish = finish;
          else
            writes.delete(i);
          return;
        end
    endfunction

    function void update_config(int n);
      int slot_index;
      bit loose;
      slot_index = n % RING;

      // fold writes that have landed
      while (writes.size() > 0 && writes[0].finish >= 0 && writes[0].finish < n) begin
        cfg_base[writes[0].index] = writes[0].value;
        void'(writes.pop_front());
      end

      // old and new value for descriptors of this cycle
      loose = 0;
      for (int i = 0; i < CFG_WORDS; i++) begin
        cfg_old[slot_index][i] = cfg_base[i];
        cfg_new[slot_index][i] = cfg_base[i];
      end
      foreach (writes[i])
        if (n >= writes[i].start - 16) begin
          cfg_new[slot_index][writes[i].index] = writes[i].value;
          loose = 1;
        end
      cfg_loose[slot_index] = loose;
    endfunction

    // Register values held in the current cycle

    function bit [31:0] register_value(bit [31:0] addr);
      int pipe;
      int queue;
      case (register_kind(addr))
        REG_POOL_OCC: begin
          int balance;
          balance = pool[addr[3:2]];
          return {{9{balance[22]}}, balance[22:0]};
        end
        REG_STAT: begin
          pipe = int'(addr[11:10]);
          queue = int'(addr[9:3]);
          return addr[2] ? stat_dropped[pipe][queue] : stat_admitted[pipe][queue];
        end
        default:
          return 0;
      endcase
    endfunction

    function void watch_begin(int id, bit [31:0] addr, int start);
      watch_record item;
      item = new;
      item.id = id;
      item.addr = addr;
      item.start = start;
      item.finish = -1;
      watches.push_back(item);
    endfunction

    function void watch_end(int id, int finish, bit [31:0] rdata, bit served);
      foreach (watches[i])
        if (watches[i].id == id) begin
          if (!served) begin
            watches.delete(i);
          end else begin
            watches[i].finish = finish;
            watches[i].rdata = rdata;
          end
          return;
        end
    endfunction

    function int watches_open();
      return watches.size();
    endfunction

    // keep the distinct values held while a read is open
    function void record_watch_values(int n);
      bit [31:0] value;
      watch_record item;
      for (int i = 0; i < watches.size(); i++) begin
        item = watches[i];
        if (n >= item.start && (item.finish < 0 || n <= item.finish)) begin
          value = register_value(item.addr);
          if (item.held.size() == 0 || item.held[item.held.size() - 1] != value)
            item.held.push_back(value);
        end
      end
    endfunction

    function void close_watches(int n);
      bit found;
      string text;
      watch_record item;
      for (int i = watches.size() - 1; i >= 0; i--) begin
        item = watches[i];
        if (item.finish < 0 || n < item.finish)
          continue;
        found = 0;
        for (int k = 0; k < item.held.size(); k++)
          if (item.held[k] == item.rdata)
            found = 1;
        watches_checked++;
        if (!found) begin
          text = $sformatf("read of 0x%04h in cycles %0d to %0d returned 0x%08h, held values:",
                           item.addr, item.start, item.finish, item.rdata);
          for (int k = 0; k < item.held.size(); k++)
            text = {text, $sformatf(" 0x%08h", item.held[k])};
          fail(text);
        end
        watches.delete(i);
      end
    endfunction

    // Predictor lookup

    function void lookup(packet_record item, input config_t cfg, output bit hit,
                         output int way, output int conf, output int count);
      int set;
      int ptag;
      int default_count;
      int least;
      set = item.flow & 127;
      ptag = (item.in_port << 7) | (item.flow >> 7);
      default_count = cfg[CFG_PORT_DEFAULT + 8 * item.pipe + item.in_port];
      hit = 0;
      way = -1;
      conf = 0;
      count = default_count;

      // hit way
      for (int w = 0; w < WAYS; w++)
        if (!hit && pred_valid[item.pipe][set][w] && pred_tag[item.pipe][set][w] == ptag) begin
          hit = 1;
          way = w;
          conf = pred_conf[item.pipe][set][w];
          count = pred_count[item.pipe][set][w];
        end
      if (hit)
        return;

      // victim way
      for (int w = 0; w < WAYS; w++)
        if (way < 0 && !pred_valid[item.pipe][set][w])
          way = w;
      for (int w = 0; w < WAYS; w++)
        if (way < 0 && pred_count[item.pipe][set][w] == default_count)
          way = w;
      if (way < 0) begin
        least = 4;
        for (int w = 0; w < WAYS; w++)
          if (pred_conf[item.pipe][set][w] < least) begin
            least = pred_conf[item.pipe][set][w];
            way = w;
          end
      end
    endfunction

    // Ingress check

    function void ingress_check(packet_record item, input config_t cfg,
                                output bit guaranteed, output bit admit);
      int account;
      int occupancy;
      int packets;
      account = item.in_port * 4 + item.group;
      occupancy = clamp(ing_cells[item.pipe][account]);
      packets = clamp(ing_packets[item.pipe][account]);
      guaranteed = occupancy + item.cells <= cfg[CFG_GUARANTEE + item.group];
      admit = packets < cfg[CFG_PACKETS + item.group] &&
              (guaranteed || occupancy + item.cells <= cfg[CFG_LIMIT + item.group]);
    endfunction

    // Pick the outcome of a descriptor in a landing window
    function int settle(packet_record item, int old_choice, int new_choice, int seen, bit seen_valid,
                        string what);
      if (old_choice == new_choice)
        return new_choice;
      loose_choices++;
      if (seen_valid && seen == old_choice)
        return old_choice;
      if (seen_valid && seen == new_choice)
        return new_choice;
      fail($sformatf("pipe %0d cycle %0d tag %0d: %s matches neither configuration (old %0d, new %0d, seen %0d%s)",
                     item.pipe, item.cycle, item.tag, what, old_choice, new_choice, seen,
                     seen_valid ? "" : ", no verdict"));
      return new_choice;
    endfunction

    // SOP entering in cycle n

    function void enter_sop(packet_record item, int n, bit hold_drop);
      int slot_index;
      bit hit_old;
      bit hit_new;
      int way_old;
      int way_new;
      int conf_old;
      int conf_new;
      int count_old;
      int count_new;
      bit guaranteed_old;
      bit guaranteed_new;
      bit admit_old;
      bit admit_new;
      int choice;
      int account;
      bit hint_ok;
      slot_index = n % RING;
      hint_ok = item.hint_valid && !item.hint[22] && item.hint[21:16] == item.tag[5:0];

      // cell count
      item.predicted = !item.len_valid;
      lookup(item, cfg_old[slot_index], hit_old, way_old, conf_old, count_old);
      lookup(item, cfg_new[slot_index], hit_new, way_new, conf_new, count_new);
      if (item.len_valid) begin
        item.cells = cells_of(item.length);
        item.hit = 0;
        item.way = way_new;
        item.conf = conf_new;
      end else begin
        choice = settle(item, count_old, count_new, int'(item.hint[9:3]), hint_ok, "predicted cells");
        if (choice == count_old && count_old != count_new) begin
          item.hit = hit_old;
          item.way = way_old;
          item.conf = conf_old;
        end else begin
          item.hit = hit_new;
          item.way = way_new;
          item.conf = conf_new;
        end
        item.cells = choice;
        count_predicted++;
        if (item.hit)
          count_hit++;
      end

      // ingress check and commit
      ingress_check(item, cfg_old[slot_index], guaranteed_old, admit_old);
      ingress_check(item, cfg_new[slot_index], guaranteed_new, admit_new);

      // the epoch hold drops the SOP as the ingress check would, flag as usual
      if (hold_drop) begin
        admit_old = 0;
        admit_new = 0;
        count_hold_drop++;
      end
      choice = settle(item, {guaranteed_old, admit_old}, {guaranteed_new, admit_new},
                      {item.hint[12], item.hint[14:13] != 2'd1}, hint_ok, "ingress outcome {guaranteed, admit}");
      item.guaranteed = choice[1];
      item.ingress_admit = choice[0];
      item.egress_admit = 0;
      item.pool_admit = 0;
      item.reason = item.ingress_admit ? 0 : 1;
      if (item.ingress_admit) begin
        account = item.in_port * 4 + item.group;
        ing_cells[item.pipe][account] = wrap(ing_cells[item.pipe][account] + item.cells);
        ing_packets[item.pipe][account] = wrap(ing_packets[item.pipe][account] + 1);
      end
      if (item.guaranteed)
        count_guaranteed++;
      ledger[item.pipe][item.tag] = item;
      count_sop++;
    endfunction

    // EOP entering in cycle n

    function void enter_eop(packet_record item, int n);
      packet_record sop;
      update_t train;
      int set;
      int ptag;
      bit write;
      int count;
      int conf;
      item.cells = cells_of(item.length);
      sop = ledger[item.pipe][item.tag];
      item.sop = sop;
      item.orphan = sop == null;
      count_eop++;
      if (item.orphan) begin
        count_orphan++;
        return;
      end
      ledger[item.pipe][item.tag] = null;
      if (!sop.predicted)
        return;

      // training from what the SOP recorded
      set = sop.flow & 127;
      ptag = (sop.in_port << 7) | (sop.flow >> 7);
      write = 1;
      count = item.cells;
      conf = 0;
      if (sop.hit && item.cells == sop.cells) begin
        count = sop.cells;
        conf = sop.conf < 3 ? sop.conf + 1 : 3;
      end else if (sop.hit && sop.conf > 0) begin
        count = sop.cells;
        conf = sop.conf - 1;
      end else if (!sop.hit && item.cells == sop.cells) begin
        write = 0;
      end
      if (!write)
        return;
      train = '0;
      train.kind = UPD_TRAIN;
      train.pipe = item.pipe[1:0];
      train.index = set[6:0];
      train.way = sop.way[1:0];
      train.ptag = ptag[9:0];
      train.conf = conf[1:0];
      train.value = count;
      schedule(n + 13, train);
      count_train++;
    endfunction

    // Egress checks of the batch that entered in cycle b

    function void egress_checks(int b);
      int first;
      int pipe;
      int target;
      int account;
      int added[PIPES][ACCOUNTS];
      int value;
      bit admit_old;
      bit admit_new;
      bit hint_ok;
      int choice;
      packet_record item;
      if (b < 0 || slot_cycle[b % RING] != b)
        return;
      for (int p = 0; p < PIPES; p++)
        for (int a = 0; a < ACCOUNTS; a++)
          added[p][a] = 0;
      first = (b - first_accepted) & 3;
      for (int k = 0; k < PIPES; k++) begin
        pipe = (first + k) & 3;
        item = slot[b % RING][pipe];
        if (item == null || item.eop || !item.ingress_admit)
          continue;
        target = item.out_port >> 3;
        account = (item.out_port & 7) * 4 + item.traffic_class;
        value = clamp(wrap(egress[target][account] + added[target][account]));
        item.q = value;
        admit_old = item.guaranteed || value + item.cells <= cfg_old[b % RING][CFG_EGR_LIMIT + item.traffic_class];
        admit_new = item.guaranteed || value + item.cells <= cfg_new[b % RING][CFG_EGR_LIMIT + item.traffic_class];
        hint_ok = item.hint_valid && !item.hint[22] && item.hint[21:16] == item.tag[5:0];
        choice = settle(item, admit_old, admit_new, item.hint[14:13] != 2'd2, hint_ok, "egress admit");
        item.egress_admit = choice[0];
        if (item.egress_admit) begin
          added[target][account] += item.cells;
          schedule_value(b + 7, UPD_EGRESS, target, account, item.cells);
        end else begin
          item.reason = 2;
        end
      end
    endfunction

    // Pool admission for the given configuration
    function bit pool_admit_of(packet_record item, int occupancy, input config_t cfg);
      longint size;
      longint space;
      longint threshold;
      int code;
      size = cfg[CFG_POOL_SIZE + item.traffic_class];
      space = size - occupancy;
      if (space < 0)
        space = 0;
      code = (cfg[CFG_ALPHA] >> (3 * item.traffic_class)) & 7;
      threshold = (space << code) >> 4;
      return item.guaranteed ||
             (occupancy + item.cells <= size && item.q + item.cells <= threshold);
    endfunction

    // Pool checks and refunds of the batch that entered in cycle b

    function void pool_checks(int b);
      int first;
      int pipe;
      int added[CLASSES];
      int occupancy;
      bit admit_old;
      bit admit_new;
      bit hint_ok;
      int choice;
      int account;
      packet_record item;
      if (b < 0 || slot_cycle[b % RING] != b)
        return;
      for (int c = 0; c < CLASSES; c++)
        added[c] = 0;
      first = (b - first_accepted) & 3;
      for (int k = 0; k < PIPES; k++) begin
        pipe = (first + k) & 3;
        item = slot[b % RING][pipe];
        if (item == null || item.eop)
          continue;
        if (item.ingress_admit && item.egress_admit) begin
          occupancy = clamp(wrap(pool[item.traffic_class] + added[item.traffic_class]));
          admit_old = pool_admit_of(item, occupancy, cfg_old[b % RING]);
          admit_new = pool_admit_of(item, occupancy, cfg_new[b % RING]);
          hint_ok = item.hint_valid && !item.hint[22] && item.hint[21:16] == item.tag[5:0];
          choice = settle(item, admit_old, admit_new, item.hint[14:13] != 2'd3, hint_ok, "pool admit");
          item.pool_admit = choice[0];
          if (item.pool_admit) begin
            added[item.traffic_class] += item.cells;
            schedule_value(b + 11, UPD_POOL, 0, item.traffic_class, item.cells);
          end else begin
            item.reason = 3;
            schedule_value(b + 17, UPD_EGRESS, item.out_port >> 3,
                           (item.out_port & 7) * 4 + item.traffic_class, -item.cells);
          end
        end

        // ingress refund of a later drop
        if (item.ingress_admit && item.reason != 0) begin
          account = item.in_port * 4 + item.group;
          schedule_value(b + 13, UPD_ING_CELLS, pipe, account, -item.cells);
          schedule_value(b + 13, UPD_ING_PACKETS, pipe, account, -1);
        end
        count_reason[item.reason]++;
      end
    endfunction

    // Reconciliation and statistics of the EOPs that entered in cycle e

    function void resolve_eops(int e);
      packet_record item;
      packet_record sop;
      int delta;
      int queue;
      if (e < 0 || slot_cycle[e % RING] != e)
        return;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        item = slot[e % RING][pipe];
        if (item == null || !item.eop || item.orphan)
          continue;
        sop = item.sop;
        queue = sop.out_port * 4 + sop.traffic_class;
        if (sop.reason == 0) begin
          delta = item.cells - sop.cells;
          schedule_value(e + 13, UPD_ING_CELLS, pipe, sop.in_port * 4 + sop.group, delta);
          schedule_value(e + 17, UPD_EGRESS, sop.out_port >> 3, (sop.out_port & 7) * 4 + sop.traffic_class, delta);
          schedule_value(e + 17, UPD_POOL, 0, sop.traffic_class, delta);
          schedule_value(e + 18, UPD_STAT_ADMITTED, pipe, queue, item.cells);
        end else begin
          schedule_value(e + 18, UPD_STAT_DROPPED, pipe, queue, item.cells);
        end
      end
    endfunction

    // Apply the updates that act at edge n

    function void apply_updates(int n);
      update_t item;
      int value;
      int set;
      int way;
      while (bucket[n % RING].size() > 0) begin
        item = bucket[n % RING].pop_front();
        value = int'(item.value);
        case (int'(item.kind))
          UPD_ING_CELLS:
            ing_cells[item.pipe][item.index] = wrap(ing_cells[item.pipe][item.index] + value);
          UPD_ING_PACKETS:
            ing_packets[item.pipe][item.index] = wrap(ing_packets[item.pipe][item.index] + value);
          UPD_EGRESS:
            egress[item.pipe][item.index] = wrap(egress[item.pipe][item.index] + value);
          UPD_POOL:
            pool[item.index] = wrap(pool[item.index] + value);
          UPD_STAT_ADMITTED:
            stat_admitted[item.pipe][item.index] += value;
          UPD_STAT_DROPPED:
            stat_dropped[item.pipe][item.index] += value;
          UPD_TRAIN: begin
            set = int'(item.index);
            way = int'(item.way);
            pred_valid[item.pipe][set][way] = 1;
            pred_tag[item.pipe][set][way] = int'(item.ptag);
            pred_count[item.pipe][set][way] = value;
            pred_conf[item.pipe][set][way] = int'(item.conf);
          end
          default:
            ;
        endcase
      end
    endfunction

    function bit [31:0] status_of(int held[CLASSES], input config_t cfg);
      bit [31:0] word;
      int space;
      word = '0;
      for (int p = 0; p < CLASSES; p++) begin
        space = cfg[CFG_POOL_SIZE + p] - clamp(held[p]);
        if (space < 0)
          space = 0;
        word[8 * p + 7] = space < 64;
        word[8 * p +: 7] = (space >> 6) > 127 ? 7'd127 : 7'(space >> 6);
      end
      return word;
    endfunction

    // Epoch value v is free in this cycle when no transfer carried it in the
    // two cycles before and both its counts over the earlier cycles are zero.
    function bit epoch_free(bit v);
      return !epoch_carried[v] && !epoch_carried_earlier[v] && epoch_packets[v] == 0 && epoch_cells[v] == 0;
    endfunction

    // Epoch and hold of cycle n + 1. Cycle n is the last of a core reset
    // (L + 3) when the pin was low in n - 3 and high in n - 2, and it is in a
    // core reset when the pin was low in n - 3.
    function void decide_epoch(int n, output bit next_epoch, output bit next_hold, output bit power_clear);
      bit reset_end;
      bit in_core_reset;
      next_epoch = epoch;
      next_hold = hold;
      power_clear = 0;
      in_core_reset = !level(n - 3);
      reset_end = n >= 3 && !level(n - 3) && level(n - 2);
      if (hold)
        count_hold_cycles++;
      if (reset_end) begin
        if (!ahb_in_reset && ahb_any_low)
          fail("ahb_rst_n was low around the core reset, but not long enough within it to make a power-on");
        if (ahb_in_reset) begin
          next_epoch = 0;
          next_hold = 0;
          power_clear = 1;
          count_power_on++;
        end else if (epoch_free(!epoch)) begin
          next_epoch = !epoch;
          next_hold = 0;
          count_invert++;
        end else begin
          if (!hold)
            count_hold_start++;
          next_hold = 1;
        end
      end else if (hold && !in_core_reset) begin
        if (epoch_free(!epoch)) begin
          next_epoch = !epoch;
          next_hold = 0;
          count_hold_invert++;
        end else if (epoch_free(epoch)) begin
          next_hold = 0;
          count_hold_keep++;
        end
      end
    endfunction

    // Count the transfers on the ports in the current cycle: SOP verdicts with
    // admit, credits and departures, also while not accepted and discarded. A
    // power-on clears the counts at the end of its last reset cycle, together
    // with what that cycle and the one before carry.
    function void count_transfers(bit power_clear);
      bit e;
      for (int v = 0; v < 2; v++) begin
        epoch_carried_earlier[v] = epoch_carried[v];
        epoch_carried[v] = 0;
      end
      if (power_clear) begin
        for (int v = 0; v < 2; v++) begin
          epoch_packets[v] = 0;
          epoch_cells[v] = 0;
          epoch_carried_earlier[v] = 0;
        end
        return;
      end
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (verdict_valid[pipe] && !verdict_data[pipe][22] && verdict_data[pipe][15]) begin
          e = verdict_data[pipe][23];
          epoch_packets[e]++;
          epoch_carried[e] = 1;
        end
        if (in_credit_valid[pipe]) begin
          e = in_credit_data[pipe][15];
          if (in_credit_data[pipe][14])
            epoch_packets[e]--;
          epoch_cells[e] += in_credit_data[pipe][8:0];
          epoch_carried[e] = 1;
        end
        if (in_depart_valid[pipe]) begin
          e = in_depart_data[pipe][15];
          epoch_cells[e] -= in_depart_data[pipe][9:0];
          epoch_carried[e] = 1;
        end
      end
    endfunction

    // Advance over cycle n, with the inputs of that cycle filled in

    function void step(int n);
      bit next_epoch;
      bit next_hold;
      bit power_clear;
      bit accepted;
      int slot_index;
      int held[CLASSES];
      packet_record item;
      bit [47:0] data;
      if (n != cycle + 1)
        fail($sformatf("model stepped from cycle %0d to %0d", cycle, n));
      cycle = n;
      slot_index = n % RING;
      rst_level[slot_index] = in_rst_n;
      accepted = level(n - 3);

      // A core reset is a power-on when ahb_rst_n is low for two core_clk
      // periods plus one ahb_clk period, all while core_rst_n is low, that is
      // in power_on_samples successive cycles of the pin's low run. It is not
      // when ahb_rst_n stays high from one ahb_clk cycle before the pin falls
      // until one core_clk cycle after it rises: high in every cycle from two
      // before the first low one to two after the last.
      if (!in_rst_n) begin
        if (level(n - 1)) begin
          ahb_any_low = !ahb_level[(n + RING - 1) % RING] || !ahb_level[(n + RING - 2) % RING];
          ahb_run = 0;
          ahb_run_max = 0;
        end
        ahb_run = in_ahb_rst_n ? 0 : ahb_run + 1;
        if (ahb_run > ahb_run_max)
          ahb_run_max = ahb_run;
      end
      if (!in_rst_n || !level(n - 1) || !level(n - 2))
        ahb_any_low |= !in_ahb_rst_n;
      ahb_level[slot_index] = in_ahb_rst_n;
      ahb_in_reset = ahb_run_max >= power_on_samples;
      if (!accepted)
        in_reset = 1;

      // values held in this cycle
      for (int p = 0; p < CLASSES; p++)
        pool_held[slot_index][p] = pool[p];
      record_watch_values(n);
      close_watches(n);

      apply_updates(n);
      update_config(n);

      // first accepted cycle after a reset
      if (accepted && in_reset) begin
        in_reset = 0;
        first_accepted = n;
      end

      // epoch and hold of the next cycle
      decide_epoch(n, next_epoch, next_hold, power_clear);

      // descriptors; an SOP is dropped when the hold is on in the next cycle
      slot_cycle[slot_index] = n;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        slot[slot_index][pipe] = null;
        if (!accepted || !in_desc_valid[pipe])
          continue;
        data = in_desc_data[pipe];
        item = new;
        item.pipe = pipe;
        item.cycle = n;
        item.eop = data[47];
        item.tag = int'(data[46:41]);
        item.in_port = int'(data[40:38]);
        item.group = int'(data[37:36]);
        item.out_port = int'(data[35:31]);
        item.traffic_class = int'(data[30:29]);
        item.len_valid = data[28];
        item.length = int'(data[27:14]);
        item.flow = int'(data[13:0]);
        item.epoch = epoch;
        item.loose = cfg_loose[slot_index];
        item.hint_valid = in_hint_valid[pipe];
        item.hint = in_hint_data[pipe];
        item.reason = 0;
        if (item.loose)
          loose_verdicts++;
        if (item.eop)
          enter_eop(item, n);
        else
          enter_sop(item, n, next_hold);
        slot[slot_index][pipe] = item;
      end

      // credits and departures of another epoch or during the hold are discarded
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (accepted && in_credit_valid[pipe]) begin
          if (in_credit_data[pipe][15] != epoch) begin
            count_stale++;
          end else if (hold) begin
            count_hold_discard++;
          end else begin
            schedule_value(n + 2, UPD_ING_CELLS, pipe, int'(in_credit_data[pipe][13:9]),
                           -int'(in_credit_data[pipe][8:0]));
            if (in_credit_data[pipe][14])
              schedule_value(n + 2, UPD_ING_PACKETS, pipe, int'(in_credit_data[pipe][13:9]), -1);
            count_credit++;
          end
        end
        if (accepted && in_depart_valid[pipe]) begin
          if (in_depart_data[pipe][15] != epoch) begin
            count_stale++;
          end else if (hold) begin
            count_hold_discard++;
          end else begin
            schedule_value(n + 2, UPD_EGRESS, pipe, int'(in_depart_data[pipe][14:10]),
                           -int'(in_depart_data[pipe][9:0]));
            schedule_value(n + 2, UPD_POOL, 0, int'(in_depart_data[pipe][11:10]),
                           -int'(in_depart_data[pipe][9:0]));
            count_depart++;
          end
        end
      end

      egress_checks(n - 5);
      pool_checks(n - 9);
      resolve_eops(n - 9);

      // expected verdicts of this cycle
      judge_verdict = reset_seen && n > first_act;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        verdict_valid[pipe] = 0;
        verdict_data[pipe] = 0;
        verdict_loose[pipe] = 0;
        if (n - LATENCY >= 0 && slot_cycle[(n - LATENCY) % RING] == n - LATENCY) begin
          item = slot[(n - LATENCY) % RING][pipe];
          if (item != null) begin
            item.epoch = epoch;
            verdict_valid[pipe] = 1;
            verdict_data[pipe] = item.verdict();
            verdict_loose[pipe] = item.loose;
          end
        end
      end

      // count this cycle's transfers for each epoch value
      count_transfers(power_clear);
      epoch = next_epoch;
      hold = next_hold;

      // expected pool status of this cycle
      judge_status = reset_seen && n > first_act + 1 && level(n - 3) && level(n - 4) && level(n - 5);
      if (n >= 4) begin
        for (int p = 0; p < CLASSES; p++)
          held[p] = pool_held[(n - 2) % RING][p];
        status = status_of(held, cfg_new[slot_index]);
        status_other = status_of(held, cfg_old[(n - 4) % RING]);
      end

      // reset acting at the edge that ends this cycle
      if (n >= 3 && !level(n - 3)) begin
        if (!reset_seen)
          first_act = n;
        reset_seen = 1;
        clear_state();
      end
    endfunction

  endclass

endpackage
