// Admission resolver testbench

`timescale 1ns / 1ps

module adm_tb;
  import adm_model::*;

  localparam int LAG = 24;
  localparam int TRACE = 64;
  localparam real AHB_PERIOD_NS = 2.0;
  localparam real AHB_PHASE_NS = 0.37;
  localparam int POWER_ON_CYCLES = 10;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.176;
  int cycle_limit = 20000;
  int print_limit = 40;

  // Clocks and resets
  logic core_clk = 1'b1;
  logic ahb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_rst_n = 1'b0;

  // Core ports
  logic desc_valid [4];
  logic [47:0] desc_data [4];
  logic credit_valid [4];
  logic [15:0] credit_data [4];
  logic depart_valid [4];
  logic [15:0] depart_data [4];
  logic verdict_valid [4];
  logic [23:0] verdict_data [4];
  logic [31:0] pool_status;

  // AHB ports
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic ahb_hwrite = 1'b0;
  logic [1:0] ahb_htrans = 2'b00;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  // Scan held off
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [6:0] scan_in = '0;
  logic [6:0] scan_out;

  // The only slave drives the bus ready.
  assign ahb_hready = ahb_hreadyout !== 1'b0;

  adm_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ahb_clk(ahb_clk),
    .ahb_rst_n(ahb_rst_n),
    .desc0_valid(desc_valid[0]),
    .desc0_data(desc_data[0]),
    .desc1_valid(desc_valid[1]),
    .desc1_data(desc_data[1]),
    .desc2_valid(desc_valid[2]),
    .desc2_data(desc_data[2]),
    .desc3_valid(desc_valid[3]),
    .desc3_data(desc_data[3]),
    .verdict0_valid(verdict_valid[0]),
    .verdict0_data(verdict_data[0]),
    .verdict1_valid(verdict_valid[1]),
    .verdict1_data(verdict_data[1]),
    .verdict2_valid(verdict_valid[2]),
    .verdict2_data(verdict_data[2]),
    .verdict3_valid(verdict_valid[3]),
    .verdict3_data(verdict_data[3]),
    .credit0_valid(credit_valid[0]),
    .credit0_data(credit_data[0]),
    .credit1_valid(credit_valid[1]),
    .credit1_data(credit_data[1]),
    .credit2_valid(credit_valid[2]),
    .credit2_data(credit_data[2]),
    .credit3_valid(credit_valid[3]),
    .credit3_data(credit_data[3]),
    .depart0_valid(depart_valid[0]),
    .depart0_data(depart_data[0]),
    .depart1_valid(depart_valid[1]),
    .depart1_data(depart_data[1]),
    .depart2_valid(depart_valid[2]),
    .depart2_data(depart_data[2]),
    .depart3_valid(depart_valid[3]),
    .depart3_data(depart_data[3]),
    .pool_status(pool_status),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_hwrite(ahb_hwrite),
    .ahb_htrans(ahb_htrans),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  admission_model model;
  int cycle = 0;
  int errors = 0;
  int reported = 0;
  bit finished = 0;

  // Record of one packet as the buffer manager sees it
  class bench_packet;
    int pipe;
    int tag;
    int in_port;
    int group;
    int out_port;
    int traffic_class;
    bit len_valid;
    int length;
    int flow;
    int sop_cycle;
    bit verdict_seen;
    bit admitted;
    bit epoch;
    bit released;
    bit eop_lost;
    int cells;
    function new();
      verdict_seen = 0;
      admitted = 0;
      epoch = 0;
      released = 0;
      eop_lost = 0;
      cells = 0;
    endfunction
  endclass

  // Descriptor waiting for its verdict
  class sent_descriptor;
    int cycle;
    bit eop;
    int tag;
    bit [47:0] data;
    string label;
    bench_packet packet;
  endclass

  // Input posted for one cycle by a directed case
  class scripted_input;
    int cycle;
    int kind;
    int port;
    bit [47:0] data;
    string label;
    bench_packet packet;
  endclass

  // Credit or departure waiting for its port
  class release_item;
    int not_before;
    bit [15:0] data;
  endclass

  // AHB transfer
  class ahb_transfer;
    int id;
    bit write;
    bit [31:0] addr;
    bit [31:0] wdata;
    bit [2:0] size;
    bit [1:0] trans;
    bit [31:0] rdata;
    bit error;
    bit done;
    bit abandoned;
    bit protocol_error;
    bit error_seen;
    int start_cycle;
    int start_ahb;
    int end_cycle;
    int wait_states;
    int config_index;
    function new();
      done = 0;
      abandoned = 0;
      protocol_error = 0;
      error_seen = 0;
      error = 0;
      rdata = 0;
      wait_states = 0;
      start_cycle = -1;
      end_cycle = -1;
      config_index = -1;
      trans = 2'b10;
      size = 3'b010;
    endfunction
  endclass

  localparam int KIND_DESC = 0;
  localparam int KIND_CREDIT = 1;
  localparam int KIND_DEPART = 2;

  scripted_input script[$];
  sent_descriptor pending[4][$];
  bit [23:0] labeled[string];
  release_item credit_queue[4][$];
  release_item depart_queue[4][$];

  // Reset schedule
  int reset_from[$];
  int reset_to[$];
  bit rst_history[TRACE];
  int first_accepted = POWER_ON_CYCLES + 3;
  int last_reset_act = -1;

  // Trace of every cycle for the model, which runs LAG cycles behind
  bit trace_rst_n [TRACE];
  bit trace_ahb_rst_n [TRACE];
  bit trace_desc_valid [TRACE][4];
  bit [47:0] trace_desc_data [TRACE][4];
  bit trace_credit_valid [TRACE][4];
  bit [15:0] trace_credit_data [TRACE][4];
  bit trace_depart_valid [TRACE][4];
  bit [15:0] trace_depart_data [TRACE][4];
  logic trace_verdict_valid [TRACE][4];
  logic [23:0] trace_verdict_data [TRACE][4];
  logic [31:0] trace_status [TRACE];

  // Measurements
  int max_sop_latency = 0;
  int verdict_count = 0;
  int window_start = -1;
  int window_end = -1;
  int window_verdicts = 0;
  int orphan_verdicts = 0;
  int checked_verdicts = 0;
  int checked_status = 0;
  int loose_checked = 0;

  // Traffic generator and buffer manager
  bit traffic_on = 0;
  bit draining = 0;
  bit manager_on = 0;
  int target_open = 32;
  int sop_percent = 55;
  int early_percent = 25;
  int jumbo_percent = 4;
  int flow_sets = 128;
  int generator_tags = 56;
  int desc_percent = 100;
  int release_min = 0;
  int release_max = 12;
  bit release_sorted = 0;
  bench_packet open_packets[4][$];
  bit tag_busy[4][64];
  int flow_hash[4][64];
  int flow_in_port[4][64];
  int flow_group[4][64];
  int flow_out_port[4][64];
  int flow_class[4][64];
  int flow_cells[4][64];
  int flow_header[4][64];

  // AHB engine state
  ahb_transfer ahb_queue[$];
  ahb_transfer ahb_address;
  ahb_transfer ahb_data;
  int ahb_next_id = 1;
  int ahb_reset_cycles = 6;
  int ahb_cycle = 0;
  int ahb_last_rise = 0;
  bit ahb_reset_hold = 0;
  int ahb_rise_delay = 0;
  int ahb_not_before = 0;
  int core_rise_cycle = 0;

  // Random numbers

  bit [31:0] rng_state = 32'h1234_5678;

  function automatic int unsigned rand_next();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand_next() % (high - low + 1));
  endfunction

  // Reporting

  function automatic void error(string text);
    errors++;
    if (reported < print_limit)
      $display("ERROR cycle %0d: %s", cycle, text);
    else if (reported == print_limit)
      $display("ERROR: further errors are counted, not printed");
    reported++;
  endfunction

  function automatic string decode(bit [23:0] word);
    string fields;
    fields = $sformatf("%06h (epoch %0d eop %0d tag %0d admit %0d reason %0d", word, word[23], word[22],
                       word[21:16], word[15], word[14:13]);
    return {fields, $sformatf(" flag %0d pred %0d hit %0d cells %0d port %0d)", word[12], word[11], word[10],
                              word[9:3], word[2:0])};
  endfunction

  // Field packing

  function automatic bit [47:0] sop_word(int tag, int in_port, int group, int out_port, int traffic_class,
                                         bit len_valid, int length, int flow);
    return {1'b0, 6'(tag), 3'(in_port), 2'(group), 5'(out_port), 2'(traffic_class), len_valid, 14'(length), 14'(flow)};
  endfunction

  function automatic bit [47:0] eop_word(int tag, int length, int flow);
    return {1'b1, 6'(tag), 3'd0, 2'd0, 5'd0, 2'd0, 1'b0, 14'(length), 14'(flow)};
  endfunction

  function automatic bit [15:0] credit_word(bit epoch, bit last, int in_port, int group, int cells);
    return {epoch, last, 3'(in_port), 2'(group), 9'(cells)};
  endfunction

  function automatic bit [15:0] depart_word(bit epoch, int out_port, int traffic_class, int cells);
    return {epoch, 3'(out_port & 7), 2'(traffic_class), 10'(cells)};
  endfunction

  function automatic bit [31:0] stat_address(int pipe, int queue, bit dropped);
    return 32'h1000 + 32'h400 * pipe + 8 * queue + (dropped ? 4 : 0);
  endfunction

  // Scripted inputs

  function automatic void post(int at, int kind, int port, bit [47:0] data, string label,
                               bench_packet packet);
    scripted_input item;
    item = new;
    item.cycle = at;
    item.kind = kind;
    item.port = port;
    item.data = data;
    item.label = label;
    item.packet = packet;
    script.push_back(item);
  endfunction

  function automatic void post_sop(int at, int pipe, int tag, int in_port, int group, int out_port,
                                   int traffic_class, bit len_valid, int length, int flow, string label);
    post(at, KIND_DESC, pipe, sop_word(tag, in_port, group, out_port, traffic_class, len_valid, length, flow),
         label, null);
  endfunction

  function automatic void post_eop(int at, int pipe, int tag, int length, int flow, string label);
    post(at, KIND_DESC, pipe, eop_word(tag, length, flow), label, null);
  endfunction

  function automatic void post_credit(int at, int pipe, bit epoch, bit last, int in_port, int group,
                                      int cells);
    post(at, KIND_CREDIT, pipe, 48'(credit_word(epoch, last, in_port, group, cells)), "", null);
  endfunction

  function automatic void post_depart(int at, int pipe, bit epoch, int out_port, int traffic_class, int cells);
    post(at, KIND_DEPART, pipe, 48'(depart_word(epoch, out_port, traffic_class, cells)), "", null);
  endfunction

  function automatic void core_reset(int from, int length);
    reset_from.push_back(from);
    reset_to.push_back(from + length - 1);
  endfunction

  function automatic bit reset_pin(int n);
    for (int i = 0; i < reset_from.size(); i++)
      if (n >= reset_from[i] && n <= reset_to[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit accepted(int n);
    if (n < 3)
      return 0;
    return rst_history[(n - 3) % TRACE];
  endfunction

  // Flows of the traffic generator

  // The loops are kept rolled: Verilator would copy this body 256 times
  // into every test that starts traffic.
  function automatic void make_flows();
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      for (int f = 0; f < 64; f++) begin
        /*verilator unroll_disable*/
        flow_hash[p][f] = (rand_range(0, 127) << 7) | rand_range(0, flow_sets - 1);
        flow_in_port[p][f] = f % 8;
        flow_group[p][f] = (f / 8) % 4;
        flow_out_port[p][f] = ((2 * f + p) % 128) / 4;
        flow_class[p][f] = (2 * f + p) % 4;
        flow_cells[p][f] = rand_range(0, 99) < 70 ? rand_range(1, 6) : rand_range(7, 40);
        flow_header[p][f] = rand_range(0, 99) < 30;
      end
    end
  endfunction

  function automatic int packet_length(int pipe, int f);
    int cells;
    int roll;
    roll = rand_range(0, 99);
    if (roll < jumbo_percent)
      return rand_range(40 * 256, 16383);
    if (roll < 80)
      cells = flow_cells[pipe][f];
    else
      cells = rand_range(1, 12);
    return (cells - 1) * 256 + rand_range(1, 256);
  endfunction

  // One descriptor of the traffic generator
  function automatic void generate_descriptor(int pipe, int n);
    bench_packet packet;
    int index;
    int tag;
    int f;
    int eligible;
    bit want_sop;
    int free_tags;

    free_tags = 0;
    for (int t = 0; t < generator_tags; t++)
      if (!tag_busy[pipe][t])
        free_tags++;
    eligible = 0;
    for (int i = 0; i < open_packets[pipe].size(); i++)
      if (open_packets[pipe][i].sop_cycle < n)
        eligible++;

    // choose between SOP, EOP and a stray EOP
    if (draining)
      want_sop = 0;
    else if (open_packets[pipe].size() < target_open)
      want_sop = rand_range(0, 99) < sop_percent;
    else
      want_sop = rand_range(0, 99) < 10;
    if (free_tags == 0)
      want_sop = 0;
    if (eligible == 0 && !draining && free_tags > 0)
      want_sop = 1;

    // now and then an EOP on a free tag
    if (!draining && free_tags > 0 && rand_range(0, 99) == 0) begin
      tag = rand_range(0, generator_tags - 1);
      while (tag_busy[pipe][tag])
        tag = (tag + 1) % generator_tags;
      drive_descriptor(pipe, n, eop_word(tag, rand_range(0, 2000), rand_range(0, 16383)), "", null);
      return;
    end

    if (want_sop) begin
      tag = rand_range(0, generator_tags - 1);
      while (tag_busy[pipe][tag])
        tag = (tag + 1) % generator_tags;
      f = rand_range(0, 63);
      packet = new;
      packet.pipe = pipe;
      packet.tag = tag;
      packet.in_port = flow_in_port[pipe][f];
      packet.group = flow_group[pipe][f];
      packet.out_port = rand_range(0, 9) < 7 ? flow_out_port[pipe][f] : rand_range(0, 31);
      packet.traffic_class = flow_class[pipe][f];
      packet.flow = flow_hash[pipe][f];
      packet.len_valid = flow_header[pipe][f] ? rand_range(0, 9) < 8 : rand_range(0, 9) < 1;
      packet.length = packet_length(pipe, f);
      packet.sop_cycle = n;
      tag_busy[pipe][tag] = 1;
      open_packets[pipe].push_back(packet);
      drive_descriptor(pipe, n, sop_word(tag, packet.in_port, packet.group, packet.out_port,
                                         packet.traffic_class, packet.len_valid, packet.length, packet.flow),
                       "", packet);
      return;
    end

    if (eligible > 0) begin
      index = rand_range(0, open_packets[pipe].size() - 1);
      while (open_packets[pipe][index].sop_cycle >= n)
        index = (index + 1) % open_packets[pipe].size();
      packet = open_packets[pipe][index];
      open_packets[pipe].delete(index);
      tag_busy[pipe][packet.tag] = 0;
      drive_descriptor(pipe, n, eop_word(packet.tag, packet.length, packet.flow), "", packet);
      return;
    end

    if (draining)
      return;

    // no packet can end here, so send an EOP on a free tag
    tag = rand_range(0, generator_tags - 1);
    while (tag_busy[pipe][tag])
      tag = (tag + 1) % generator_tags;
    drive_descriptor(pipe, n, eop_word(tag, rand_range(0, 2000), rand_range(0, 16383)), "", null);
  endfunction

  function automatic int open_total();
    int total;
    total = 0;
    for (int p = 0; p < 4; p++)
      total += open_packets[p].size();
    return total;
  endfunction

  // Put a descriptor on its port and remember it for its verdict
  function automatic void drive_descriptor(int pipe, int n, bit [47:0] data, string label,
                                           bench_packet packet);
    sent_descriptor item;
    desc_valid[pipe] = 1'b1;
    desc_data[pipe] = data;
    if (!accepted(n)) begin
      if (packet != null && data[47])
        eop_lost(packet, n);
      return;
    end
    item = new;
    item.cycle = n;
    item.eop = data[47];
    item.tag = int'(data[46:41]);
    item.data = data;
    item.label = label;
    item.packet = packet;
    pending[pipe].push_back(item);
  endfunction

  // Buffer manager releases

  function automatic void queue_releases(bench_packet packet, int cells, int n);
    release_item item;
    int left;
    int part;
    int pieces;
    int delay;
    if (packet.released)
      return;
    packet.released = 1;
    delay = rand_range(release_min, release_max);

    // credits, last one returns the packet
    left = cells;
    pieces = rand_range(1, 3);
    for (int i = 0; i < pieces; i++) begin
      part = i == pieces - 1 ? left : rand_range(0, left);
      left -= part;
      item = new;
      item.not_before = n + delay;
      item.data = credit_word(packet.epoch, i == pieces - 1, packet.in_port, packet.group, part);
      queue_release(1, packet.pipe, item);
    end

    // departures from the egress queue
    left = cells;
    pieces = rand_range(1, 2);
    for (int i = 0; i < pieces && left > 0; i++) begin
      part = i == pieces - 1 ? left : rand_range(1, left);
      left -= part;
      item = new;
      item.not_before = n + rand_range(release_min, release_max);
      item.data = depart_word(packet.epoch, packet.out_port, packet.traffic_class, part);
      queue_release(0, packet.out_port >> 3, item);
    end
  endfunction

  // Keep a port's releases in order of their earliest cycle when asked to,
  // so that long random delays do not queue behind each other.
  function automatic void queue_release(bit credit, int pipe, release_item item);
    int at;
    if (credit) begin
      at = credit_queue[pipe].size();
      while (release_sorted && at > 0 && credit_queue[pipe][at - 1].not_before > item.not_before)
        at--;
      credit_queue[pipe].insert(at, item);
    end else begin
      at = depart_queue[pipe].size();
      while (release_sorted && at > 0 && depart_queue[pipe][at - 1].not_before > item.not_before)
        at--;
      depart_queue[pipe].insert(at, item);
    end
  endfunction

  // The buffer manager returns every admitted packet once, also when the
  // block lost or orphaned its EOP in a core reset.
  function automatic void eop_lost(bench_packet packet, int n);
    packet.eop_lost = 1;
    if (packet.verdict_seen && packet.admitted)
      queue_releases(packet, cells_of(packet.length), n);
  endfunction

  // Scripted packets that the block admitted, for the buffer manager to
  // return before a core reset that must find the buffer empty
  bench_packet scripted_held[$];
  bench_packet scripted_open[4][64];

  function automatic void track_scripted(int pipe, sent_descriptor item, bit [23:0] word);
    bench_packet packet;
    int tag;
    tag = item.tag;
    if (!item.eop) begin
      scripted_open[pipe][tag] = null;
      if (!word[15])
        return;
      packet = new;
      packet.pipe = pipe;
      packet.tag = tag;
      packet.in_port = int'(item.data[40:38]);
      packet.group = int'(item.data[37:36]);
      packet.out_port = int'(item.data[35:31]);
      packet.traffic_class = int'(item.data[30:29]);
      packet.verdict_seen = 1;
      packet.admitted = 1;
      packet.epoch = word[23];
      packet.cells = int'(word[9:3]);
      scripted_held.push_back(packet);
      scripted_open[pipe][tag] = packet;
    end else begin
      packet = scripted_open[pipe][tag];
      if (packet != null && !word[12])
        packet.cells = int'(word[9:3]);
      scripted_open[pipe][tag] = null;
    end
  endfunction

  function automatic void forget_scripted();
    scripted_held.delete();
    for (int p = 0; p < 4; p++)
      for (int t = 0; t < 64; t++)
        scripted_open[p][t] = null;
  endfunction

  function automatic int releases_waiting();
    int total;
    total = 0;
    for (int p = 0; p < 4; p++)
      total += credit_queue[p].size() + depart_queue[p].size();
    return total;
  endfunction

  // Drive the inputs of cycle n

  function automatic void drive_cycle(int n);
    scripted_input item;
    for (int p = 0; p < 4; p++) begin
      desc_valid[p] = 1'b0;
      desc_data[p] = '0;
      credit_valid[p] = 1'b0;
      credit_data[p] = '0;
      depart_valid[p] = 1'b0;
      depart_data[p] = '0;
    end
    core_rst_n = reset_pin(n);
    rst_history[n % TRACE] = core_rst_n;
    if (!core_rst_n) begin
      first_accepted = n + 4;
      core_rise_cycle = n + 1;
    end

    // directed inputs
    for (int i = script.size() - 1; i >= 0; i--) begin
      item = script[i];
      if (item.cycle < n) begin
        error($sformatf("scripted input for cycle %0d missed", item.cycle));
        script.delete(i);
      end else if (item.cycle == n) begin
        case (item.kind)
          KIND_DESC:
            drive_descriptor(item.port, n, item.data, item.label, item.packet);
          KIND_CREDIT: begin
            credit_valid[item.port] = 1'b1;
            credit_data[item.port] = item.data[15:0];
          end
          default: begin
            depart_valid[item.port] = 1'b1;
            depart_data[item.port] = item.data[15:0];
          end
        endcase
        script.delete(i);
      end
    end

    // generated traffic
    if (traffic_on || draining)
      for (int p = 0; p < 4; p++)
        if (!desc_valid[p] && (desc_percent >= 100 || rand_range(0, 99) < desc_percent))
          generate_descriptor(p, n);

    // releases
    if (manager_on)
      for (int p = 0; p < 4; p++) begin
        if (!credit_valid[p] && credit_queue[p].size() > 0 && credit_queue[p][0].not_before <= n) begin
          credit_valid[p] = 1'b1;
          credit_data[p] = credit_queue[p][0].data;
          void'(credit_queue[p].pop_front());
        end
        if (!depart_valid[p] && depart_queue[p].size() > 0 && depart_queue[p][0].not_before <= n) begin
          depart_valid[p] = 1'b1;
          depart_data[p] = depart_queue[p][0].data;
          void'(depart_queue[p].pop_front());
        end
      end
  endfunction

  // Sample cycle n and pair verdicts with descriptors

  function automatic void monitor_cycle(int n);
    sent_descriptor item;
    int slot;
    slot = n % TRACE;
    trace_rst_n[slot] = core_rst_n;
    trace_ahb_rst_n[slot] = ahb_rst_n;
    for (int p = 0; p < 4; p++) begin
      trace_desc_valid[slot][p] = desc_valid[p];
      trace_desc_data[slot][p] = desc_data[p];
      trace_credit_valid[slot][p] = credit_valid[p];
      trace_credit_data[slot][p] = credit_data[p];
      trace_depart_valid[slot][p] = depart_valid[p];
      trace_depart_data[slot][p] = depart_data[p];
      trace_verdict_valid[slot][p] = verdict_valid[p];
      trace_verdict_data[slot][p] = verdict_data[p];
    end
    trace_status[slot] = pool_status;

    // descriptors lost to a reset that acted at the last edge
    if (n >= 4 && !rst_history[(n - 4) % TRACE]) begin
      last_reset_act = n - 1;
      for (int p = 0; p < 4; p++)
        while (pending[p].size() > 0 && pending[p][0].cycle <= n - 1) begin
          item = pending[p].pop_front();
          if (item.packet != null && item.eop)
            eop_lost(item.packet, n);
        end
    end
    if (last_reset_act < 0)
      return;

    for (int p = 0; p < 4; p++) begin
      if (verdict_valid[p] !== 1'b1)
        continue;
      if (pending[p].size() == 0) begin
        error($sformatf("pipe %0d verdict %s with no descriptor waiting", p, decode(verdict_data[p])));
        continue;
      end
      item = pending[p].pop_front();
      verdict_count++;
      if (item.cycle >= window_start && window_start >= 0 && (window_end < 0 || item.cycle < window_end))
        window_verdicts++;
      if (!item.eop && n - item.cycle > max_sop_latency)
        max_sop_latency = n - item.cycle;
      if (verdict_data[p][22] && verdict_data[p][12])
        orphan_verdicts++;
      if (item.label != "") begin
        labeled[item.label] = verdict_data[p];
      end
      if (item.packet == null) begin
        track_scripted(p, item, verdict_data[p]);
        continue;
      end

      // buffer manager
      if (!item.eop) begin
        item.packet.verdict_seen = 1;
        item.packet.admitted = verdict_data[p][15];
        item.packet.epoch = verdict_data[p][23];
        if (item.packet.admitted && (rand_range(0, 99) < early_percent || item.packet.eop_lost))
          queue_releases(item.packet, cells_of(item.packet.length), n);
      end else if (item.packet.verdict_seen && item.packet.admitted) begin
        queue_releases(item.packet, int'(verdict_data[p][9:3]), n);
      end
    end
  endfunction

  // Step the model over cycle m and compare

  function automatic void check_cycle(int m);
    int slot;
    int ahead;
    bit [23:0] expected;
    slot = m % TRACE;
    ahead = (m + LATENCY) % TRACE;
    model.in_rst_n = trace_rst_n[slot];
    model.in_ahb_rst_n = trace_ahb_rst_n[slot];
    for (int p = 0; p < 4; p++) begin
      model.in_desc_valid[p] = trace_desc_valid[slot][p];
      model.in_desc_data[p] = trace_desc_data[slot][p];
      model.in_credit_valid[p] = trace_credit_valid[slot][p];
      model.in_credit_data[p] = trace_credit_data[slot][p];
      model.in_depart_valid[p] = trace_depart_valid[slot][p];
      model.in_depart_data[p] = trace_depart_data[slot][p];
      model.in_hint_valid[p] = trace_verdict_valid[ahead][p] === 1'b1;
      model.in_hint_data[p] = trace_verdict_data[ahead][p];
    end
    model.step(m);

    if (model.judge_verdict)
      for (int p = 0; p < 4; p++) begin
        expected = model.verdict_data[p];
        if (model.verdict_valid[p]) begin
          checked_verdicts++;
          if (model.verdict_loose[p])
            loose_checked++;
          if (trace_verdict_valid[slot][p] !== 1'b1)
            error($sformatf("pipe %0d cycle %0d: missing verdict, expected %s", p, m, decode(expected)));
          else if (trace_verdict_data[slot][p] !== expected)
            error($sformatf("pipe %0d cycle %0d: verdict %s, expected %s%s", p, m,
                            decode(trace_verdict_data[slot][p]), decode(expected),
                            model.verdict_loose[p] ? " (landing window)" : ""));
        end else if (trace_verdict_valid[slot][p] !== 1'b0) begin
          error($sformatf("pipe %0d cycle %0d: unexpected verdict %s", p, m,
                          decode(trace_verdict_data[slot][p])));
        end
      end

    if (model.judge_status) begin
      checked_status++;
      if (trace_status[slot] !== model.status && trace_status[slot] !== model.status_other)
        error($sformatf("cycle %0d: pool_status %08h, expected %08h%s", m, trace_status[slot], model.status,
                        model.status_other != model.status ?
                        $sformatf(" or %08h (landing window)", model.status_other) : ""));
    end
  endfunction

  // AHB engine

  function automatic void ahb_start(ahb_transfer item);
    int index;
    item.start_cycle = cycle;
    item.start_ahb = ahb_cycle;
    if (item.trans[1] == 1'b0)
      return;
    index = config_index(item.addr);
    if (item.write && item.size == 3'b010 && register_kind(item.addr) == REG_CONFIG) begin
      item.config_index = index;
      model.write_begin(item.id, index, int'(item.wdata), cycle);
    end
    if (!item.write && item.size == 3'b010 &&
        (register_kind(item.addr) == REG_POOL_OCC || register_kind(item.addr) == REG_STAT))
      model.watch_begin(item.id, item.addr, cycle);
  endfunction

  function automatic void ahb_finish(ahb_transfer item);
    item.end_cycle = cycle;
    item.done = 1;
    if (item.config_index >= 0) begin
      model.write_end(item.id, cycle, !item.error);
    end
    if (!item.write)
      model.watch_end(item.id, cycle, item.rdata, !item.error);
  endfunction

  function automatic void ahb_abandon(ahb_transfer item);
    if (item == null)
      return;
    item.abandoned = 1;
    item.done = 1;
    if (item.config_index >= 0)
      model.write_end(item.id, cycle, 0);
    if (!item.write)
      model.watch_end(item.id, cycle, 0, 0);
  endfunction

  task automatic ahb_engine();
    bit ready;
    bit response;
    logic [31:0] data;
    forever begin
      @(negedge ahb_clk);
      ready = ahb_hreadyout === 1'b1;
      response = ahb_hresp === 1'b1;
      data = ahb_hrdata;

      @(posedge ahb_clk);
      ahb_cycle++;
      if (!ahb_rst_n) begin
        ahb_abandon(ahb_data);
        ahb_abandon(ahb_address);
        ahb_data = null;
        ahb_address = null;
      end else begin

        // data phase
        if (ahb_data != null) begin
          if (response && !ready) begin
            if (ahb_data.error_seen)
              ahb_data.protocol_error = 1;
            ahb_data.error_seen = 1;
          end else if (ready) begin
            if (response != ahb_data.error_seen)
              ahb_data.protocol_error = 1;
            ahb_data.error = response;
            ahb_data.rdata = data;
            ahb_finish(ahb_data);
            ahb_data = null;
          end else begin
            if (ahb_data.error_seen)
              ahb_data.protocol_error = 1;
            ahb_data.wait_states++;
          end
        end

        // address phase
        if (ahb_data == null && ready && ahb_address != null) begin
          ahb_data = ahb_address;
          ahb_address = null;
          ahb_start(ahb_data);
        end
      end

      #(AHB_PERIOD_NS / 8.0);
      if (ahb_reset_cycles > 0 || ahb_reset_hold) begin
        ahb_rst_n = 1'b0;
        if (ahb_reset_cycles > 0)
          ahb_reset_cycles--;
      end else begin
        if (!ahb_rst_n) begin
          ahb_last_rise = ahb_cycle;
          ahb_not_before = ahb_cycle + ahb_rise_delay;
        end
        ahb_rst_n = 1'b1;
      end
      if (ahb_address == null && ahb_rst_n && ahb_queue.size() > 0 && ahb_cycle >= ahb_not_before)
        ahb_address = ahb_queue.pop_front();
      ahb_hsel = ahb_address != null;
      ahb_htrans = ahb_address != null ? ahb_address.trans : 2'b00;
      if (ahb_address != null) begin
        ahb_haddr = ahb_address.addr;
        ahb_hwrite = ahb_address.write;
        ahb_hsize = ahb_address.size;
      end
      if (ahb_data != null && ahb_data.write)
        ahb_hwdata = ahb_data.wdata;
    end
  endtask

  function automatic ahb_transfer ahb_post(bit write, bit [31:0] addr, bit [31:0] wdata,
                                          bit [2:0] size = 3'b010, bit [1:0] trans = 2'b10);
    ahb_transfer item;
    item = new;
    item.id = ahb_next_id++;
    item.write = write;
    item.addr = addr;
    item.wdata = wdata;
    item.size = size;
    item.trans = trans;
    ahb_queue.push_back(item);
    return item;
  endfunction

  task automatic ahb_wait(ahb_transfer item);
    int limit;
    limit = cycle + 2000;
    while (!item.done) begin
      @(posedge ahb_clk);
      if (cycle > limit) begin
        error($sformatf("AHB transfer to %08h never finished", item.addr));
        return;
      end
    end
    #(AHB_PERIOD_NS / 4.0);
    if (item.protocol_error)
      error($sformatf("AHB %s of %08h broke the two-cycle ERROR or OKAY form", item.write ? "write" : "read",
                      item.addr));
  endtask

  // Access that must be served
  task automatic ahb_write(bit [31:0] addr, bit [31:0] data);
    ahb_transfer item;
    item = ahb_post(1, addr, data);
    ahb_wait(item);
    if (item.error || item.abandoned)
      error($sformatf("AHB write of %08h to %08h failed", data, addr));
  endtask

  task automatic ahb_read(bit [31:0] addr, output bit [31:0] data);
    ahb_transfer item;
    item = ahb_post(0, addr, 0);
    ahb_wait(item);
    data = item.rdata;
    if (item.error || item.abandoned)
      error($sformatf("AHB read of %08h failed", addr));
  endtask

  task automatic ahb_expect(bit [31:0] addr, bit [31:0] value);
    bit [31:0] data;
    ahb_read(addr, data);
    if (data !== value)
      error($sformatf("read of %08h returned %08h, expected %08h", addr, data, value));
  endtask

  // Access that must end with ERROR and change nothing
  task automatic ahb_refused(bit write, bit [31:0] addr, bit [2:0] size, string what);
    ahb_transfer item;
    item = ahb_post(write, addr, 32'hffff_ffff, size);
    ahb_wait(item);
    if (!item.error)
      error($sformatf("%s: %s of %08h size %0d was not refused", what, write ? "write" : "read", addr, size));
    else
      $display("  %s: %s of %08h size %0d refused with ERROR", what, write ? "write" : "read", addr, size);
  endtask

  task automatic write_config(int index, int value);
    ahb_write(config_address(index), value);
  endtask

  // Waiting in core cycles

  task automatic wait_cycle(int n);
    while (cycle < n)
      @(negedge core_clk);
  endtask

  task automatic idle(int count);
    wait_cycle(cycle + count);
  endtask

  // Wait until the AHB side may reach the core again after a core reset.
  task automatic settle_after_reset();
    int target;
    wait_cycle(core_rise_cycle + 1);
    target = ahb_cycle + 14;
    while (ahb_cycle < target)
      @(posedge ahb_clk);
    idle(2);
  endtask

  // Power-on: a core reset of the given length with an AHB reset in its first
  // cycles, which sets the epoch to 0 and clears the epoch counts. The AHB
  // reset ends before the core reset, so the accesses after it wait only for
  // the core.
  task automatic power_on_reset(int length = 10);
    int start;
    start = cycle + 2;
    core_reset(start, length);
    wait_cycle(start);
    ahb_reset_hold = 1;
    wait_cycle(start + length - 3);
    ahb_reset_hold = 0;
    wait_cycle(start + length);
    forget_scripted();
    settle_after_reset();
  endtask

  // The buffer manager returns every scripted packet that the block admitted:
  // one credit with last set and one departure of its cells, in its epoch.
  task automatic return_scripted();
    int start;
    int credit_at[4];
    int depart_at[4];
    int last;
    bench_packet packet;
    start = cycle + 2;
    last = start;
    for (int p = 0; p < 4; p++) begin
      credit_at[p] = start;
      depart_at[p] = start;
    end
    foreach (scripted_held[i]) begin
      packet = scripted_held[i];
      post_credit(credit_at[packet.pipe], packet.pipe, packet.epoch, 1, packet.in_port, packet.group, packet.cells);
      if (credit_at[packet.pipe] > last)
        last = credit_at[packet.pipe];
      credit_at[packet.pipe]++;
      if (packet.cells > 0) begin
        post_depart(depart_at[packet.out_port >> 3], packet.out_port >> 3, packet.epoch, packet.out_port,
                    packet.traffic_class, packet.cells);
        if (depart_at[packet.out_port >> 3] > last)
          last = depart_at[packet.out_port >> 3];
        depart_at[packet.out_port >> 3]++;
      end
    end
    forget_scripted();
    wait_cycle(last + 4);
  endtask

  task automatic wait_label(string label, output bit [23:0] word);
    int limit;
    limit = cycle + 400;
    while (!labeled.exists(label) && cycle < limit)
      @(negedge core_clk);
    if (!labeled.exists(label)) begin
      error($sformatf("no verdict for %s", label));
      word = '0;
    end else begin
      word = labeled[label];
    end
  endtask

  // Check chosen fields of a labelled verdict, -1 for any
  task automatic expect_verdict(string label, int admit, int reason, int flag, int predicted, int hit,
                                int cells);
    bit [23:0] word;
    wait_label(label, word);
    if ((admit >= 0 && word[15] != admit[0]) || (reason >= 0 && word[14:13] != reason[1:0]) ||
        (flag >= 0 && word[12] != flag[0]) || (predicted >= 0 && word[11] != predicted[0]) ||
        (hit >= 0 && word[10] != hit[0]) || (cells >= 0 && word[9:3] != cells[6:0]))
      error($sformatf("%s: verdict %s, expected admit %0d reason %0d flag %0d predicted %0d hit %0d cells %0d",
                      label, decode(word), admit, reason, flag, predicted, hit, cells));
  endtask

  function automatic bit label_epoch(string label);
    return labeled.exists(label) ? labeled[label][23] : 1'b0;
  endfunction

  function automatic void case_begin(string name);
    $display("CASE %s at cycle %0d", name, cycle);
  endfunction

  task automatic case_end(string name, int errors_before);
    $display("CASE %s %s", name, errors == errors_before ? "passed" : "FAILED");
  endtask

  // Counters and pool balances through the bus

  task automatic expect_stat(int pipe, int queue, bit dropped, bit [31:0] value, string what);
    bit [31:0] data;
    ahb_read(stat_address(pipe, queue, dropped), data);
    if (data !== value)
      error($sformatf("%s: STAT_%s[%0d][%0d] = %0d, expected %0d", what, dropped ? "DROPPED" : "ADMITTED",
                      pipe, queue, data, value));
    else
      $display("  %s: STAT_%s[%0d][%0d] = %0d", what, dropped ? "DROPPED" : "ADMITTED", pipe, queue, data);
  endtask

  task automatic expect_pool(int pool, int value, string what);
    bit [31:0] data;
    ahb_read(32'h0300 + 4 * pool, data);
    if (data !== 32'(value))
      error($sformatf("%s: POOL_OCC[%0d] = %0d, expected %0d", what, pool, $signed(data), value));
    else
      $display("  %s: POOL_OCC[%0d] = %0d", what, pool, $signed(data));
  endtask

  // Traffic phases

  task automatic traffic_start();
    for (int p = 0; p < 4; p++)
      for (int t = 0; t < 64; t++)
        tag_busy[p][t] = 0;
    make_flows();
    manager_on = 1;
    traffic_on = 1;
  endtask

  // End open packets, then return every buffered cell.
  task automatic traffic_drain();
    int limit;
    traffic_on = 0;
    draining = 1;
    limit = cycle + 2000;
    while (open_total() > 0 && cycle < limit)
      @(negedge core_clk);
    draining = 0;
    idle(LATENCY + 4);
    while (releases_waiting() > 0 && cycle < limit)
      @(negedge core_clk);
    if (cycle >= limit)
      error("traffic did not drain");
    idle(24);
  endtask

  task automatic expect_pools_empty(string what);
    for (int p = 0; p < 4; p++)
      expect_pool(p, 0, what);
  endtask

  // Runs

  task automatic run_workload(bit tight);
    int length;
    if (tight) begin
      $display("configuring tight thresholds");
      for (int g = 0; g < 4; g++) begin
        write_config(CFG_GUARANTEE + g, 2 + 2 * g);
        write_config(CFG_LIMIT + g, 32 + 16 * g);
        write_config(CFG_PACKETS + g, 2 + g);
      end
      for (int c = 0; c < 4; c++) begin
        write_config(CFG_EGR_LIMIT + c, 20 + 8 * c);
        write_config(CFG_POOL_SIZE + c, 120 + 40 * c);
      end
      write_config(CFG_ALPHA, {3'd5, 3'd4, 3'd3, 3'd2});
      for (int n = 0; n < 32; n++)
        write_config(CFG_PORT_DEFAULT + n, 1 + (n % 4));
      flow_sets = 16;
      jumbo_percent = 8;
      early_percent = 30;
      length = 2500;
    end else begin
      for (int n = 0; n < 32; n++)
        write_config(CFG_PORT_DEFAULT + n, n % 8 == 7 ? 127 : 1 << (n % 8));
      flow_sets = 64;
      length = 3000;
    end
    idle(20);
    $display("traffic on every pipe in every cycle for %0d cycles", length);
    traffic_start();
    window_start = cycle + 1;
    for (int k = 0; k < length / 500; k++) begin
      idle(500);
      $display("  cycle %0d: %0d verdicts, %0d checked, %0d errors", cycle, verdict_count, checked_verdicts,
               errors);
    end
    window_end = cycle + 1;
    $display("draining");
    traffic_drain();
    expect_pools_empty("after drain");
    $display("FIGURE descriptors_per_pipe_cycle %0.3f",
             real'(window_verdicts) / (4.0 * real'(window_end - window_start)));
  endtask

  task automatic run_core_reset();
    int start;
    int errors_before;
    int rise;
    bit [31:0] data;
    bit epoch_old;
    bit epoch_new;
    ahb_transfer read;
    ahb_transfer id_read;
    ahb_transfer limit_write;
    ahb_transfer stat_read;
    ahb_transfer late_read;

    case_begin("core_reset_mid_traffic");
    errors_before = errors;
    write_config(CFG_EGR_LIMIT + 1, 600);
    traffic_start();
    early_percent = 0;
    idle(400);

    // hold back releases so that cells stay buffered over the reset
    manager_on = 0;
    start = cycle + 2;
    post_sop(start, 0, 60, 1, 1, 1, 1, 1, 256, 1, "before_reset");
    wait_cycle(start + 40);
    epoch_old = label_epoch("before_reset");
    start = cycle + 2;
    core_reset(start, 4);
    $display("  core reset in cycles %0d to %0d with %0d releases held back", start, start + 3,
             releases_waiting());
    rise = start + 4;

    // one descriptor, credit and departure just before and in the first
    // accepted cycle; the releases return before_reset and first_accepted,
    // so that the epoch counts stay exact
    post_sop(rise + 2, 0, 61, 0, 0, 0, 0, 1, 256, 1, "before_first");
    post_credit(rise + 2, 0, epoch_old, 1, 1, 1, 1);
    post_depart(rise + 2, 0, epoch_old, 1, 1, 1);
    post_sop(rise + 3, 1, 61, 0, 0, 0, 0, 1, 2 * 256, 2, "first_accepted");
    post_credit(rise + 3, 1, ~epoch_old, 1, 0, 0, 2);
    post_depart(rise + 3, 0, ~epoch_old, 0, 0, 2);
    post_eop(rise + 5, 1, 61, 2 * 256, 2, "first_accepted_eop");
    wait_cycle(rise + 4);
    manager_on = 1;
    expect_verdict("first_accepted", 1, 0, 1, 0, 0, 2);
    if (labeled.exists("before_first"))
      error("descriptor before the first accepted cycle got a verdict");
    epoch_new = label_epoch("first_accepted");
    if (epoch_new == epoch_old)
      error("epoch did not invert at the core reset");
    $display("  epoch %0d before the reset, %0d after", epoch_old, epoch_new);
    idle(300);
    traffic_drain();
    $display("  %0d stale releases discarded, %0d orphan verdicts", model.count_stale, orphan_verdicts);
    if (model.count_stale == 0 || orphan_verdicts == 0)
      error("the reset left no stale release or orphan EOP to check");
    settle_after_reset();
    expect_pools_empty("after drain");
    for (int q = 0; q < 128; q += 9)
      for (int p = 0; p < 4; p++) begin
        ahb_read(stat_address(p, q, 0), data);
        ahb_read(stat_address(p, q, 1), data);
      end
    ahb_expect(config_address(CFG_EGR_LIMIT + 1), 2048);
    case_end("core_reset_mid_traffic", errors_before);

    // limits after the reset, with no releases
    case_begin("core_reset_limits");
    errors_before = errors;
    manager_on = 0;
    write_config(CFG_ALPHA, 32'h924 | (3'd7 << 3));
    idle(20);
    start = cycle + 2;

    // fill ING_LIMIT[0] = 1024 with 16 packets of 64 cells
    for (int i = 0; i < 17; i++) begin
      post_sop(start + i, 0, i, 5, 0, 2, 0, 1, 16383, 7, $sformatf("ingress_%0d", i));
      post_eop(start + 20 + i, 0, i, 16383, 7, "");
    end

    // end 64 one-cell packets without credits, then send one more
    for (int i = 0; i < 64; i++) begin
      post_sop(start + i, 1, i, 6, 1, 3, 0, 1, 100, 7, $sformatf("packets_%0d", i));
      post_eop(start + 64 + i, 1, i, 100, 7, "");
    end
    post_sop(start + 130, 1, 0, 6, 1, 3, 0, 1, 100, 7, "packets_over");
    post_eop(start + 131, 1, 0, 100, 7, "");

    // send 33 x 64 cells to one queue, two cycles apart so each sees the last
    for (int i = 0; i < 33; i++) begin
      post_sop(start + 2 * i, 2, i, i / 12, 2, 20, 0, 1, 16383, 7, $sformatf("egress_%0d", i));
      post_eop(start + 70 + i, 2, i, 16383, 7, "");
    end
    wait_cycle(start + 150);
    for (int i = 0; i < 16; i++)
      expect_verdict($sformatf("ingress_%0d", i), 1, 0, 0, 0, 0, 64);
    expect_verdict("ingress_16", 0, 1, 0, 0, 0, 64);
    expect_verdict("packets_63", 1, 0, 0, 0, 0, 1);
    expect_verdict("packets_over", 0, 1, 0, 0, 0, 1);
    expect_verdict("egress_31", 1, 0, 0, 0, 0, 64);
    expect_verdict("egress_32", 0, 2, 0, 0, 0, 64);

    // fill POOL_SIZE[1] = 8192 at alpha 8 in batches of four
    start = cycle + 2;
    for (int i = 0; i < 129; i++) begin
      post_sop(start + 2 * (i / 4), i % 4, i / 4, (i / 4) / 16, 3, i % 32, 1, 1, 16383, 7,
               $sformatf("pool_%0d", i));
      post_eop(start + 80 + i / 4, i % 4, i / 4, 16383, 7, "");
    end
    wait_cycle(start + 140);
    expect_verdict("pool_127", 1, 0, 0, 0, 0, 64);
    expect_verdict("pool_128", 0, 3, 0, 0, 0, 64);
    expect_pool(1, 8192, "pool filled");
    case_end("core_reset_limits", errors_before);

    // a one-cycle reset while a counter read waits for a busy bank
    case_begin("core_reset_during_counter_read");
    errors_before = errors;
    idle(20);
    start = cycle + 2;
    for (int t = 0; t < 64; t++)
      post_sop(start + t, 0, t, t % 8, 2, 5, 2, 1, 300, 11, "");
    for (int t = 0; t < 64; t++)
      post_eop(start + 64 + t, 0, t, 300, 11, "");
    wait_cycle(start + 64 + 10);
    read = ahb_post(0, stat_address(0, 5 * 4 + 2, 0), 0);
    while (read.start_cycle < 0)
      @(negedge core_clk);
    wait_cycle(read.start_cycle + 2);
    start = cycle + 1;
    core_reset(start, 1);
    wait_cycle(start + 4);
    $display("  read started in cycle %0d, reset in cycle %0d acted at the end of cycle %0d", read.start_cycle,
             start, start + 3);
    ahb_wait(read);
    if (read.end_cycle <= start + 3 && !read.error)
      error("the counter read was served before the reset acted, so the case did not run");
    else if (!read.error)
      error("counter read waiting at the core reset ended without ERROR");
    else
      $display("  waiting read ended with ERROR in cycle %0d", read.end_cycle);
    settle_after_reset();
    ahb_expect(32'h0000, ID_VALUE);
    expect_stat(0, 5 * 4 + 2, 0, 0, "cleared by the reset");
    expect_pools_empty("after the one-cycle reset");
    ahb_expect(config_address(CFG_ALPHA), 32'h924);
    case_end("core_reset_during_counter_read", errors_before);

    // accesses that start while the core is in reset and just after it
    case_begin("access_during_core_reset");
    errors_before = errors;
    start = cycle + 2;
    core_reset(start, 40);
    wait_cycle(start + 4);
    id_read = ahb_post(0, 32'h0000, 0);
    limit_write = ahb_post(1, config_address(CFG_EGR_LIMIT + 3), 1234);
    stat_read = ahb_post(0, stat_address(2, 50, 0), 0);
    ahb_wait(id_read);
    ahb_wait(limit_write);
    ahb_wait(stat_read);
    wait_cycle(start + 41);
    late_read = ahb_post(0, config_address(CFG_PACKETS + 2), 0);
    ahb_wait(late_read);
    $display("  during the reset: ID read %s, write %s, counter read %s; after it: read %s",
             id_read.error ? "ERROR" : "OKAY", limit_write.error ? "ERROR" : "OKAY",
             stat_read.error ? "ERROR" : "OKAY", late_read.error ? "ERROR" : "OKAY");
    if (!id_read.error && id_read.rdata !== ID_VALUE)
      error($sformatf("ID read during the core reset returned %08h", id_read.rdata));
    if (!late_read.error && late_read.rdata !== 32'd64)
      error($sformatf("read just after the core reset returned %08h", late_read.rdata));
    settle_after_reset();
    ahb_read(config_address(CFG_EGR_LIMIT + 3), data);
    if (limit_write.error && data !== 32'd2048)
      error($sformatf("refused write during the core reset took effect (%0d)", data));
    write_config(CFG_EGR_LIMIT + 3, 2048);
    ahb_expect(32'h0000, ID_VALUE);
    case_end("access_during_core_reset", errors_before);
  endtask

  task automatic run_ahb_reset();
    int errors_before;
    ahb_transfer read;
    ahb_transfer first;
    ahb_transfer second;

    case_begin("ahb_reset_mid_traffic");
    errors_before = errors;
    write_config(CFG_GUARANTEE + 3, 8);
    traffic_start();
    idle(300);
    read = ahb_post(0, stat_address(1, 17, 0), 0);
    while (read.start_cycle < 0)
      @(negedge core_clk);
    @(posedge ahb_clk);

    // reset the AHB side, then a read and a write from its first cycle
    first = ahb_post(0, config_address(CFG_GUARANTEE + 3), 0);
    second = ahb_post(1, config_address(CFG_EGR_LIMIT + 2), 500);
    ahb_reset_cycles = 3;
    ahb_wait(read);
    if (!read.abandoned)
      error("the counter read finished before the AHB reset, so the case did not run");
    ahb_wait(first);
    ahb_wait(second);
    $display("  ahb_rst_n rose after AHB edge %0d, read accepted at edge %0d, write at edge %0d", ahb_last_rise,
             first.start_ahb, second.start_ahb);
    if (first.start_ahb != ahb_last_rise + 1)
      error("the read after the AHB reset did not start in the first cycle");
    if (first.error || first.rdata !== 32'd8)
      error($sformatf("read in the first cycle after the AHB reset returned %08h (error %0d)", first.rdata,
                      first.error));
    if (second.error)
      error("write just after the AHB reset was refused");
    ahb_expect(config_address(CFG_EGR_LIMIT + 2), 500);
    idle(200);

    // again with the write first
    ahb_reset_cycles = 2;
    first = ahb_post(1, config_address(CFG_POOL_SIZE + 1), 3000);
    second = ahb_post(0, stat_address(2, 33, 1), 0);
    ahb_wait(first);
    ahb_wait(second);
    $display("  ahb_rst_n rose after AHB edge %0d, write accepted at edge %0d", ahb_last_rise, first.start_ahb);
    if (first.start_ahb != ahb_last_rise + 1)
      error("the write after the AHB reset did not start in the first cycle");
    if (first.error)
      error("write in the first cycle after the AHB reset was refused");
    if (second.error)
      error("counter read after the AHB reset was refused");
    ahb_expect(config_address(CFG_POOL_SIZE + 1), 3000);
    idle(200);
    traffic_drain();
    expect_pools_empty("after drain");
    case_end("ahb_reset_mid_traffic", errors_before);
  endtask

  task automatic run_directed_a();
    int start;
    int errors_before;
    bit epoch;
    int order;
    int base;
    int total;
    int reads;
    bit [31:0] data;

    // every ingress account to its packet limit, through a correction and a credit
    case_begin("every_ingress_account");
    errors_before = errors;
    for (int g = 0; g < 4; g++)
      write_config(CFG_PACKETS + g, 1);
    idle(20);
    start = cycle + 2;
    for (int p = 0; p < 4; p++)
      for (int a = 0; a < 32; a++) begin
        post_sop(start + 2 * a, p, a, a >> 2, a & 3, (a + 8 * p) % 32, a & 3, 1, 100, a,
                 $sformatf("account_%0d_%0d_first", p, a));
        post_sop(start + 2 * a + 1, p, 32 + a, a >> 2, a & 3, (a + 8 * p) % 32, a & 3, 1, 100, a,
                 $sformatf("account_%0d_%0d_second", p, a));
        post_eop(start + 70 + a, p, a, 300, a, "");
        post_eop(start + 102 + a, p, 32 + a, 100, a, "");
      end
    wait_cycle(start + 150);
    for (int p = 0; p < 4; p++)
      for (int a = 0; a < 32; a++) begin
        expect_verdict($sformatf("account_%0d_%0d_first", p, a), 1, 0, -1, 0, 0, 1);
        expect_verdict($sformatf("account_%0d_%0d_second", p, a), 0, 1, -1, 0, 0, 1);
      end

    // each account still holds one packet after the EOP correction
    start = cycle + 2;
    for (int p = 0; p < 4; p++)
      for (int a = 0; a < 32; a++) begin
        post_sop(start + a, p, a, a >> 2, a & 3, (a + 8 * p) % 32, a & 3, 1, 100, a,
                 $sformatf("account_%0d_%0d_packets", p, a));
        post_eop(start + 40 + a, p, a, 100, a, "");
      end
    wait_cycle(start + 80);
    for (int p = 0; p < 4; p++)
      for (int a = 0; a < 32; a++)
        expect_verdict($sformatf("account_%0d_%0d_packets", p, a), 0, 1, -1, 0, 0, 1);

    // and 2 cells, one of them from the correction
    for (int g = 0; g < 4; g++) begin
      write_config(CFG_GUARANTEE + g, 0);
      write_config(CFG_LIMIT + g, 2);
      write_config(CFG_PACKETS + g, 64);
    end
    idle(20);
    start = cycle + 2;
    for (int p = 0; p < 4; p++)
      for (int a = 0; a < 32; a++) begin
        post_sop(start + a, p, 32 + a, a >> 2, a & 3, (a + 8 * p) % 32, a & 3, 1, 100, a,
                 $sformatf("account_%0d_%0d_corrected", p, a));
        post_eop(start + 40 + a, p, 32 + a, 100, a, "");
      end
    wait_cycle(start + 80);
    epoch = label_epoch("account_0_0_first");
    for (int p = 0; p < 4; p++)
      for (int a = 0; a < 32; a++)
        expect_verdict($sformatf("account_%0d_%0d_corrected", p, a), 0, 1, 0, 0, 0, 1);

    // return the cells, then fill each account exactly to its limit
    start = cycle + 2;
    for (int p = 0; p < 4; p++)
      for (int a = 0; a < 32; a++) begin
        post_credit(start + a, p, epoch, 1, a >> 2, a & 3, 2);
        post_depart(start + a, ((a >> 3) + p) % 4, epoch, (a + 8 * p) % 32, a & 3, 2);
        post_sop(start + 40 + a, p, a, a >> 2, a & 3, (a + 8 * p) % 32, a & 3, 1, 300, a,
                 $sformatf("account_%0d_%0d_refilled", p, a));
        post_eop(start + 80 + a, p, a, 300, a, "");
        post_credit(start + 130 + a, p, epoch, 1, a >> 2, a & 3, 2);
        post_depart(start + 130 + a, ((a >> 3) + p) % 4, epoch, (a + 8 * p) % 32, a & 3, 2);
      end
    wait_cycle(start + 180);
    for (int p = 0; p < 4; p++)
      for (int a = 0; a < 32; a++)
        expect_verdict($sformatf("account_%0d_%0d_refilled", p, a), 1, 0, 0, 0, 0, 2);
    for (int g = 0; g < 4; g++) begin
      write_config(CFG_GUARANTEE + g, 16);
      write_config(CFG_LIMIT + g, 1024);
    end
    expect_pools_empty("every_ingress_account");
    case_end("every_ingress_account", errors_before);

    // predictor ways after a core reset
    case_begin("predictor_after_reset");
    errors_before = errors;
    start = cycle + 2;
    for (int w = 0; w < 4; w++) begin
      post_sop(start + 16 * w, 2, w, 1, 0, 4, 0, 0, 0, (w << 7) | 9, "");
      post_eop(start + 16 * w + 1, 2, w, (3 + w) * 256, (w << 7) | 9, "");
    end
    start += 70;
    for (int w = 0; w < 4; w++) begin
      post_sop(start + 2 * w, 2, 10 + w, 1, 0, 4, 0, 0, 0, (w << 7) | 9, $sformatf("trained_way_%0d", w));
      post_eop(start + 2 * w + 1, 2, 10 + w, (3 + w) * 256, (w << 7) | 9, "");
    end
    wait_cycle(start + 30);
    for (int w = 0; w < 4; w++)
      expect_verdict($sformatf("trained_way_%0d", w), 1, 0, -1, 1, 1, 3 + w);
    start = cycle + 2;
    core_reset(start, 2);
    start += 6;
    post_sop(start, 2, 20, 1, 0, 4, 0, 0, 0, (5 << 7) | 9, "new_flow");
    post_eop(start + 1, 2, 20, 7 * 256, (5 << 7) | 9, "");
    for (int w = 0; w < 4; w++) begin
      post_sop(start + 20 + 2 * w, 2, 21 + w, 1, 0, 4, 0, 0, 0, (w << 7) | 9, $sformatf("old_way_%0d", w));
      post_eop(start + 21 + 2 * w, 2, 21 + w, 100, (w << 7) | 9, "");
    end
    post_sop(start + 30, 2, 30, 1, 0, 4, 0, 0, 0, (5 << 7) | 9, "new_flow_again");
    wait_cycle(start + 50);
    expect_verdict("new_flow", 1, 0, 1, 1, 0, 1);
    for (int w = 0; w < 4; w++)
      expect_verdict($sformatf("old_way_%0d", w), 1, 0, -1, 1, 0, 1);
    expect_verdict("new_flow_again", 1, 0, -1, 1, 1, 7);
    case_end("predictor_after_reset", errors_before);
    settle_after_reset();

    // ledger entries, orphans and tag reuse
    case_begin("ledger");
    errors_before = errors;
    start = cycle + 2;
    post_sop(start, 0, 1, 3, 1, 12, 2, 1, 3 * 256, 5, "sop_a");
    post_eop(start + 1, 0, 1, 5 * 256, 5, "eop_a_next_cycle");
    post_sop(start + 2, 0, 2, 4, 0, 13, 1, 1, 2 * 256, 6, "sop_b");
    post_sop(start + 3, 0, 3, 6, 2, 14, 0, 1, 4 * 256, 7, "sop_c");
    post_sop(start + 4, 0, 4, 7, 1, 14, 1, 1, 2 * 256, 7, "sop_d");
    post_eop(start + 5, 0, 2, 2 * 256, 6, "eop_b_after_other_sop");
    post_eop(start + 6, 0, 3, 1 * 256, 7, "eop_c");
    post_eop(start + 7, 0, 1, 5 * 256, 5, "eop_a_again");
    post_eop(start + 8, 0, 40, 9 * 256, 5, "eop_never_used");
    post_sop(start + 9, 0, 1, 2, 3, 15, 3, 1, 256, 8, "sop_a_reused");
    post_eop(start + 10, 0, 1, 256, 8, "eop_a_reused");
    post_eop(start + 11, 0, 4, 2 * 256, 7, "eop_d");
    wait_cycle(start + 30);
    expect_verdict("eop_a_next_cycle", 1, 0, 0, 0, 0, 5);
    expect_verdict("eop_b_after_other_sop", 1, 0, 0, 0, 0, 2);
    expect_verdict("eop_c", 1, 0, 0, 0, 0, 1);
    expect_verdict("eop_a_again", 0, 0, 1, 0, 0, 5);
    expect_verdict("eop_never_used", 0, 0, 1, 0, 0, 9);
    expect_verdict("eop_a_reused", 1, 0, 0, 0, 0, 1);
    expect_verdict("eop_d", 1, 0, 0, 0, 0, 2);
    if (labeled["eop_b_after_other_sop"][2:0] != 3'd4 || labeled["eop_a_next_cycle"][2:0] != 3'd3)
      error("EOP verdict does not carry its SOP's ingress port");
    idle(10);
    expect_stat(0, 12 * 4 + 2, 0, 5, "ledger");
    expect_stat(0, 15 * 4 + 3, 0, 1, "ledger");
    case_end("ledger", errors_before);

    // fill past the guarantee, return credits in order, refill to the limit
    case_begin("guarantee_refill");
    errors_before = errors;
    write_config(CFG_LIMIT + 1, 40);
    idle(20);
    for (int round = 0; round < 2; round++) begin
      start = cycle + 2;
      for (int i = 0; i < 7; i++)
        post_sop(start + i, 1, i, 3, 1, 16 + i, 0, 1, 6 * 256, 20 + i, $sformatf("fill_%0d_%0d", round, i));
      for (int i = 0; i < 7; i++)
        post_eop(start + 8 + i, 1, i, 6 * 256, 20 + i, "");
      wait_cycle(start + 25);
      for (int i = 0; i < 7; i++)
        expect_verdict($sformatf("fill_%0d_%0d", round, i), i < 6, i < 6 ? 0 : 1, i < 2, 0, 0, 6);
      epoch = label_epoch($sformatf("fill_%0d_0", round));
      start = cycle + 2;
      for (int i = 0; i < 6; i++) begin
        post_credit(start + 2 * i, 1, epoch, 0, 3, 1, 2);
        post_credit(start + 2 * i + 1, 1, epoch, 1, 3, 1, 4);
        post_depart(start + i, (16 + i) >> 3, epoch, 16 + i, 0, 6);
      end
      wait_cycle(start + 20);
    end
    case_end("guarantee_refill", errors_before);

    // two credits to one account in consecutive cycles
    case_begin("credit_pair");
    errors_before = errors;
    write_config(CFG_LIMIT + 0, 40);
    idle(20);
    start = cycle + 2;
    post_sop(start, 2, 5, 5, 0, 26, 3, 1, 20 * 256, 3, "pair_fill_a");
    post_sop(start + 1, 2, 6, 5, 0, 26, 3, 1, 20 * 256, 3, "pair_fill_b");
    wait_cycle(start + 20);
    epoch = label_epoch("pair_fill_a");
    start = cycle + 2;
    post_credit(start, 2, epoch, 0, 5, 0, 10);
    post_credit(start + 1, 2, epoch, 0, 5, 0, 10);
    post_sop(start + 3, 2, 7, 5, 0, 27, 3, 1, 20 * 256, 3, "pair_check");
    post_sop(start + 4, 2, 8, 5, 0, 27, 3, 1, 256, 3, "pair_full");
    wait_cycle(start + 25);
    expect_verdict("pair_check", 1, 0, 0, 0, 0, 20);
    expect_verdict("pair_full", 0, 1, 0, 0, 0, 1);
    case_end("credit_pair", errors_before);

    // two statistics updates of one queue from one pipe in consecutive cycles
    case_begin("stat_pair");
    errors_before = errors;
    write_config(CFG_PACKETS + 3, 0);
    idle(20);
    start = cycle + 2;
    post_sop(start, 3, 10, 1, 0, 6, 2, 1, 3 * 256, 4, "");
    post_sop(start + 1, 3, 11, 2, 0, 6, 2, 1, 5 * 256, 4, "");
    post_sop(start + 2, 3, 12, 1, 3, 6, 2, 1, 7 * 256, 4, "stat_dropped_sop");
    post_sop(start + 3, 3, 13, 2, 3, 6, 2, 1, 9 * 256, 4, "");
    post_eop(start + 4, 3, 10, 3 * 256, 4, "");
    post_eop(start + 5, 3, 11, 5 * 256, 4, "");
    post_eop(start + 6, 3, 12, 7 * 256, 4, "");
    post_eop(start + 7, 3, 13, 9 * 256, 4, "");
    wait_cycle(start + 40);
    expect_verdict("stat_dropped_sop", 0, 1, -1, 0, 0, 7);
    expect_stat(3, 6 * 4 + 2, 0, 8, "stat_pair");
    expect_stat(3, 6 * 4 + 2, 1, 16, "stat_pair");
    case_end("stat_pair", errors_before);

    // counter reads back to back while the counter is updated every five cycles
    case_begin("stat_read_under_updates");
    errors_before = errors;
    total = 0;
    reads = 0;
    start = cycle + 2;
    for (int t = 0; t < 48; t++) begin
      post_sop(start + t, 1, t, t % 8, 2, 9, 1, 1, (1 + t % 9) * 256 - 7, 13, "");
      post_eop(start + 60 + 5 * t, 1, t, (1 + t % 9) * 256 - 7, 13, "");
      total += 1 + t % 9;
    end
    wait_cycle(start + 60);
    while (cycle < start + 60 + 5 * 48 + 20) begin
      ahb_read(stat_address(1, 9 * 4 + 1, 0), data);
      reads++;
    end
    $display("  %0d reads while the counter moved", reads);
    expect_stat(1, 9 * 4 + 1, 0, total, "stat_read_under_updates");
    case_end("stat_read_under_updates", errors_before);

    // SOP, EOP, SOP and SOP, SOP on one ingress account
    case_begin("ingress_bypass");
    errors_before = errors;
    write_config(CFG_LIMIT + 2, 30);
    idle(20);
    start = cycle + 2;
    post_sop(start, 0, 20, 2, 2, 1, 1, 1, 4 * 256, 9, "bypass_p");
    post_sop(start + 20, 0, 21, 2, 2, 1, 1, 1, 12 * 256, 9, "bypass_a");
    post_eop(start + 21, 0, 20, 4 * 256, 9, "");
    post_sop(start + 22, 0, 22, 2, 2, 1, 1, 1, 15 * 256, 9, "bypass_b");
    post_sop(start + 23, 0, 23, 2, 2, 1, 1, 1, 14 * 256, 9, "bypass_c");
    post_sop(start + 24, 0, 24, 2, 2, 1, 1, 1, 1 * 256, 9, "bypass_d");
    wait_cycle(start + 45);
    expect_verdict("bypass_a", 1, 0, 1, 0, 0, 12);
    expect_verdict("bypass_b", 0, 1, 0, 0, 0, 15);
    expect_verdict("bypass_c", 1, 0, 0, 0, 0, 14);
    expect_verdict("bypass_d", 0, 1, 0, 0, 0, 1);
    case_end("ingress_bypass", errors_before);

    // batch order on one egress account and on one pool
    case_begin("batch_order");
    errors_before = errors;
    write_config(CFG_EGR_LIMIT + 1, 100);
    write_config(CFG_POOL_SIZE + 2, 100);
    write_config(CFG_ALPHA, 32'h924 | (3'd7 << 6));
    idle(20);
    for (int k = 0; k < 4; k++) begin
      start = cycle + 2;
      order = (start - first_accepted) & 3;
      base = 30 + 2 * k;
      for (int p = 0; p < 4; p++) begin
        post_sop(start, p, base, p, 0, 24 + k, 1, 1, 40 * 256, 12, $sformatf("egress_batch_%0d_%0d", k, p));
        post_eop(start + 2, p, base, 0, 12, "");
        post_sop(start + 20, p, base + 1, p, 1, 8 * p + k, 2, 1, 40 * 256, 12,
                 $sformatf("pool_batch_%0d_%0d", k, p));
        post_eop(start + 22, p, base + 1, 0, 12, "");
      end
      wait_cycle(start + 45);
      for (int p = 0; p < 4; p++) begin
        expect_verdict($sformatf("egress_batch_%0d_%0d", k, p), ((p - order) & 3) < 2,
                       ((p - order) & 3) < 2 ? 0 : 2, 0, 0, 0, 40);
        expect_verdict($sformatf("pool_batch_%0d_%0d", k, p), ((p - order) & 3) < 2,
                       ((p - order) & 3) < 2 ? 0 : 3, 0, 0, 0, 40);
      end
      $display("  batch in cycle %0d starts at pipe %0d", start, order);
      idle(10);
    end
    case_end("batch_order", errors_before);
  endtask

  task automatic run_directed_b();
    int start;
    int errors_before;
    bit epoch;
    int port;
    bit [31:0] held[4];

    // mispredicted jumbo frame dropped by the pool
    case_begin("jumbo_pool_drop");
    errors_before = errors;
    write_config(CFG_POOL_SIZE + 3, 64);
    write_config(CFG_GUARANTEE + 1, 0);
    idle(20);
    start = cycle + 2;
    post_sop(start, 0, 1, 0, 0, 21, 3, 1, 16383, 1, "pool_filler");
    post_sop(start + 3, 1, 1, 4, 1, 20, 3, 0, 0, 14'h1a2b, "jumbo_sop");
    post_eop(start + 5, 1, 1, 36 * 256 - 100, 14'h1a2b, "jumbo_eop");
    wait_cycle(start + 30);
    expect_verdict("pool_filler", 1, 0, 0, 0, 0, 64);
    expect_verdict("jumbo_sop", 0, 3, 0, 1, 0, 1);
    expect_verdict("jumbo_eop", 0, 3, 0, 1, 0, 36);
    idle(10);
    expect_stat(1, 20 * 4 + 3, 1, 36, "jumbo_pool_drop");
    expect_stat(1, 20 * 4 + 3, 0, 0, "jumbo_pool_drop");
    expect_pool(3, 64, "jumbo_pool_drop");
    case_end("jumbo_pool_drop", errors_before);

    // a departure that overtakes the EOP adjustment
    case_begin("departure_overtakes_adjustment");
    errors_before = errors;
    port = 8 * 2 + 3;
    write_config(CFG_PORT_DEFAULT + 8 * 2 + 6, 2);
    write_config(CFG_EGR_LIMIT + 0, 10);
    write_config(CFG_GUARANTEE + 2, 0);
    idle(20);
    start = cycle + 2;
    post_sop(start, 2, 9, 6, 2, port, 0, 0, 0, 14'h0777, "overtaken_sop");
    post_eop(start + 60, 2, 9, 6 * 256, 14'h0777, "overtaken_eop");
    wait_cycle(start + 16);
    expect_verdict("overtaken_sop", 1, 0, 0, 1, 0, 2);
    epoch = label_epoch("overtaken_sop");
    post_depart(cycle + 1, 2, epoch, port, 0, 6);
    post_credit(cycle + 1, 2, epoch, 1, 6, 2, 6);
    idle(4);
    expect_pool(0, -4, "departure before the adjustment");
    wait_cycle(start + 100);
    expect_verdict("overtaken_eop", 1, 0, 0, 1, 0, 6);
    expect_pool(0, 0, "after the adjustment");
    start = cycle + 2;
    post_sop(start, 3, 9, 1, 2, port, 0, 1, 10 * 256, 3, "refill_to_limit");
    post_sop(start + 2, 3, 10, 1, 2, port, 0, 1, 256, 3, "over_limit");
    wait_cycle(start + 20);
    expect_verdict("refill_to_limit", 1, 0, 0, 0, 0, 10);
    expect_verdict("over_limit", 0, 2, 0, 0, 0, 1);
    case_end("departure_overtakes_adjustment", errors_before);

    // credit and SOP on one released-bank word at one edge
    case_begin("credit_sop_same_edge");
    errors_before = errors;
    write_config(CFG_LIMIT + 3, 20);
    idle(20);
    start = cycle + 2;
    post_sop(start, 3, 20, 1, 3, 30, 1, 1, 20 * 256, 2, "edge_fill");
    wait_cycle(start + 18);
    epoch = label_epoch("edge_fill");
    start = cycle + 2;
    post_credit(start, 3, epoch, 0, 1, 3, 5);
    post_sop(start + 1, 3, 21, 1, 3, 30, 1, 1, 256, 2, "edge_before");
    post_sop(start + 2, 3, 22, 1, 3, 30, 1, 1, 5 * 256, 2, "edge_same");
    wait_cycle(start + 20);
    expect_verdict("edge_before", 0, 1, 0, 0, 0, 1);
    expect_verdict("edge_same", 1, 0, 0, 0, 0, 5);
    case_end("credit_sop_same_edge", errors_before);

    // two ways of one set trained with one tag
    case_begin("predictor_two_ways");
    errors_before = errors;
    start = cycle + 2;
    post_sop(start, 1, 30, 0, 2, 4, 2, 0, 0, 14'h0045, "");
    post_sop(start + 1, 1, 31, 1, 2, 4, 2, 0, 0, 14'h00c5, "");
    post_eop(start + 2, 1, 30, 3 * 256, 14'h0045, "");
    post_sop(start + 20, 1, 32, 1, 2, 4, 2, 0, 0, 14'h00c5, "second_miss");
    post_eop(start + 21, 1, 31, 9 * 256, 14'h00c5, "");
    post_eop(start + 22, 1, 32, 4 * 256, 14'h00c5, "");
    post_sop(start + 40, 1, 33, 1, 2, 4, 2, 0, 0, 14'h00c5, "lower_way");
    post_sop(start + 41, 1, 34, 0, 2, 4, 2, 0, 0, 14'h0045, "replaced_flow");
    wait_cycle(start + 60);
    expect_verdict("second_miss", 1, 0, -1, 1, 0, 1);
    expect_verdict("lower_way", 1, 0, -1, 1, 1, 9);
    expect_verdict("replaced_flow", 1, 0, -1, 1, 0, 1);
    case_end("predictor_two_ways", errors_before);

    // training write and lookup of one set at one edge
    case_begin("predictor_same_edge");
    errors_before = errors;
    start = cycle + 2;
    post_sop(start, 0, 40, 5, 1, 2, 0, 0, 0, 14'h2233, "");
    post_eop(start + 1, 0, 40, 11 * 256, 14'h2233, "");
    post_sop(start + 13, 0, 41, 5, 1, 2, 0, 0, 0, 14'h2233, "lookup_before_write");
    post_sop(start + 14, 0, 42, 5, 1, 2, 0, 0, 0, 14'h2233, "lookup_at_write");
    wait_cycle(start + 35);
    expect_verdict("lookup_before_write", -1, -1, -1, 1, 0, 1);
    expect_verdict("lookup_at_write", -1, -1, -1, 1, 1, 11);
    case_end("predictor_same_edge", errors_before);

    // threshold changes under full traffic
    case_begin("threshold_landing");
    errors_before = errors;
    for (int c = 0; c < 4; c++)
      write_config(CFG_POOL_SIZE + c, 8192);
    write_config(CFG_GUARANTEE + 1, 16);
    write_config(CFG_GUARANTEE + 2, 16);
    write_config(CFG_EGR_LIMIT + 0, 2048);
    write_config(CFG_LIMIT + 3, 1024);
    idle(30);
    for (int p = 0; p < 4; p++)
      ahb_read(32'h0300 + 4 * p, held[p]);
    traffic_start();
    idle(300);
    write_config(CFG_EGR_LIMIT + 1, 20);
    idle(150);
    write_config(CFG_LIMIT + 2, 12);
    idle(150);
    write_config(CFG_POOL_SIZE + 3, 150);
    idle(150);
    write_config(CFG_EGR_LIMIT + 1, 2048);
    idle(150);
    write_config(CFG_LIMIT + 2, 1024);
    idle(150);
    write_config(CFG_POOL_SIZE + 3, 8192);
    idle(150);
    traffic_drain();
    for (int p = 0; p < 4; p++)
      expect_pool(p, int'(held[p]), "back to the level before traffic");
    $display("  %0d descriptors fell in landing windows, %0d checks differed between the configurations",
             model.loose_verdicts, model.loose_choices);
    if (model.loose_choices == 0)
      error("no landing window changed an outcome");
    case_end("threshold_landing", errors_before);
  endtask

  task automatic run_registers();
    int errors_before;
    bit [31:0] data;
    bit [31:0] unmapped[10];
    ahb_transfer item;
    unmapped = '{32'h0004, 32'h0154, 32'h01fc, 32'h0280, 32'h0310, 32'h0ffc, 32'h2000, 32'h8000,
                 32'h0001_0000, 32'h8000_0100};

    case_begin("register_reset_values");
    errors_before = errors;
    ahb_expect(32'h0000, ID_VALUE);
    for (int i = 0; i < CFG_WORDS; i++)
      if (config_used(i))
        ahb_expect(config_address(i), config_reset(i));
    for (int p = 0; p < 4; p++)
      ahb_expect(32'h0300 + 4 * p, 0);
    for (int p = 0; p < 4; p++)
      for (int q = 0; q < 128; q++) begin
        ahb_expect(stat_address(p, q, 0), 0);
        ahb_expect(stat_address(p, q, 1), 0);
      end
    case_end("register_reset_values", errors_before);

    case_begin("register_read_back");
    errors_before = errors;
    for (int i = 0; i < CFG_WORDS; i++)
      if (config_used(i)) begin
        write_config(i, 32'hffff_ffff);
        ahb_expect(config_address(i), config_mask(i));
        write_config(i, 32'ha5a5_5a5a ^ (i * 32'h0101_0101));
        ahb_expect(config_address(i), (32'ha5a5_5a5a ^ (i * 32'h0101_0101)) & config_mask(i));
        write_config(i, config_reset(i));
      end
    case_end("register_read_back", errors_before);

    case_begin("ahb_errors");
    errors_before = errors;
    ahb_refused(1, config_address(CFG_LIMIT + 1), 3'b000, "byte write");
    ahb_refused(1, config_address(CFG_LIMIT + 1), 3'b001, "halfword write");
    ahb_refused(1, config_address(CFG_LIMIT + 1), 3'b011, "doubleword write");
    ahb_refused(0, config_address(CFG_LIMIT + 1), 3'b000, "byte read");
    ahb_refused(0, 32'h0300, 3'b001, "halfword read");
    foreach (unmapped[k]) begin
      ahb_refused(0, unmapped[k], 3'b010, "unmapped read");
      ahb_refused(1, unmapped[k], 3'b010, "unmapped write");
    end
    ahb_refused(1, 32'h0000, 3'b010, "write to ID");
    ahb_refused(1, 32'h0304, 3'b010, "write to POOL_OCC");
    ahb_refused(1, stat_address(2, 77, 0), 3'b010, "write to STAT_ADMITTED");
    ahb_refused(1, stat_address(3, 5, 1), 3'b010, "write to STAT_DROPPED");

    // nothing changed
    ahb_expect(32'h0000, ID_VALUE);
    for (int i = 0; i < CFG_WORDS; i++)
      if (config_used(i))
        ahb_expect(config_address(i), config_reset(i));
    ahb_expect(stat_address(2, 77, 0), 0);
    ahb_expect(stat_address(3, 5, 1), 0);
    ahb_expect(32'h0304, 0);

    // IDLE and BUSY are answered at once
    for (int k = 0; k < 2; k++) begin
      item = ahb_post(0, 32'h0110, 0, 3'b010, k == 0 ? 2'b00 : 2'b01);
      ahb_wait(item);
      if (item.error || item.wait_states > 0)
        error($sformatf("%s transfer got %s", k == 0 ? "IDLE" : "BUSY", item.error ? "ERROR" : "wait states"));
    end
    case_end("ahb_errors", errors_before);

    // counters and pool balances read under traffic
    case_begin("registers_under_traffic");
    errors_before = errors;
    write_config(CFG_POOL_SIZE + 2, 32'hf_ffff);
    write_config(CFG_EGR_LIMIT + 2, 32'hf_ffff);
    write_config(CFG_ALPHA, 32'h924 | (3'd7 << 6));
    idle(20);
    traffic_start();
    idle(200);
    for (int k = 0; k < 24; k++) begin
      ahb_read(32'h0300 + 4 * (k % 4), data);
      ahb_read(stat_address(k % 4, (k * 37) % 128, k % 2), data);
    end
    traffic_drain();
    expect_pools_empty("after drain");
    case_end("registers_under_traffic", errors_before);
  endtask

  // Pool cases

  // The length field holds at most 16383 bytes, so c cells are sent as
  // 256c - 1 bytes.
  function automatic int length_of(int cells);
    return cells == 0 ? 0 : 256 * cells - 1;
  endfunction

  function automatic int admitted_cells(int pipe, int queue);
    return 1 + (pipe * 37 + queue * 11) % 64;
  endfunction

  function automatic int dropped_cells(int pipe, int queue);
    return 1 + (pipe * 53 + queue * 29 + 17) % 64;
  endfunction

  // Clean block between cases: a power-on, which also clears the epoch counts
  // of the packets that the cases leave in the buffer
  task automatic reset_between_cases();
    power_on_reset();
  endtask

  // A core reset alone, for a buffer that the manager has emptied
  task automatic core_reset_between_cases();
    int start;
    start = cycle + 2;
    core_reset(start, 2);
    wait_cycle(start + 2);
    settle_after_reset();
  endtask

  // Every target position of a batch after every set of earlier positions on
  // one pool or egress account, with the target exactly at the limit or one
  // cell over it. The other positions go to another pool or account.
  task automatic batch_sweep(bit on_egress, int base, int limit, string name);
    int start;
    int order;
    int batch;
    int room;
    int prior;
    int members;
    int left;
    int part;
    int low;
    int high;
    int pipe;
    int cells[4];
    bit member;
    int out_port;
    int traffic_class;

    // standing cells below the limit
    start = cycle + 2;
    for (int i = 0; i < base / 40; i++)
      post_sop(start + i / 4, i % 4, 60 + i / 4, 7, 3, on_egress ? 5 : 8 * (i % 4) + 3, on_egress ? 0 : 1, 1,
               length_of(40), 500 + i, "");
    idle(30);

    room = limit - base;
    batch = 0;
    for (int target = 1; target < 4; target++)
      for (int subset = 1; subset < (1 << target); subset++)
        for (int over = 0; over < 2; over++) begin
          start = cycle + 2;
          order = (start - first_accepted) & 3;

          // split the earlier commits over the members
          members = $countones(subset);
          low = room - 63 > members ? room - 63 : members;
          high = room - 1 < 64 * members ? room - 1 : 64 * members;
          prior = rand_range(low, high);
          left = prior;
          for (int k = 0; k < 4; k++)
            cells[k] = 5;
          for (int k = 0; k < target; k++)
            if (subset[k]) begin
              members--;
              low = left - 64 * members > 1 ? left - 64 * members : 1;
              high = left - members < 64 ? left - members : 64;
              part = members == 0 ? left : rand_range(low, high);
              cells[k] = part;
              left -= part;
            end
          cells[target] = room - prior + over;

          for (int k = 0; k < 4; k++) begin
            pipe = (order + k) & 3;
            member = k == target || (k < target && subset[k]);
            if (on_egress) begin
              out_port = member ? 5 : 8 * pipe + 6;
              traffic_class = member ? 0 : 2;
            end else begin
              out_port = member ? 8 * pipe + 1 : 8 * pipe + 2;
              traffic_class = member ? 1 : 3;
            end
            post_sop(start, pipe, batch % 48, batch % 7, batch % 3, out_port, traffic_class, 1, length_of(cells[k]),
                     batch, k == target ? $sformatf("%s_%0d", name, batch) : "");
            post_eop(start + 2, pipe, batch % 48, 0, batch, "");
          end
          wait_cycle(start + 16);
          expect_verdict($sformatf("%s_%0d", name, batch), !over, over ? (on_egress ? 2 : 3) : 0, 0, 0, 0,
                         cells[target]);
          batch++;
        end
    $display("  %s: %0d batches with %0d cells of room", name, batch, room);
  endtask

  task automatic run_directed_c();
    int start;
    int errors_before;
    int code;
    int held;
    int queue;
    int mismatches;
    bit first;
    bit second;
    bit epoch;
    bit [31:0] data;
    int alpha_cells[10];
    int low_cells[6];
    int scaled_cells[6];
    alpha_cells = '{12, 20, 9, 30, 17, 25, 5, 40, 3, 14};
    low_cells = '{50, 60, 37, 63, 45, 58};
    scaled_cells = '{30, 25, 18, 31, 51, 50};

    // every alpha code on every pool, two queues filling each pool
    case_begin("alpha_codes");
    errors_before = errors;
    for (int g = 0; g < 4; g++) begin
      write_config(CFG_GUARANTEE + g, 0);
      write_config(CFG_PACKETS + g, 4095);
    end
    for (int c = 0; c < 4; c++) begin
      write_config(CFG_POOL_SIZE + c, 160);
      idle(20);
    end
    for (int k = 0; k < 8; k++) begin
      write_config(CFG_ALPHA, {3'(k + 3), 3'(k + 2), 3'(k + 1), 3'(k)});
      idle(20);
      start = cycle + 2;
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 10; i++) begin
          post_sop(start + 2 * i, p, i, i % 8, i % 3, 8 * p + i % 2, p, 1, length_of(alpha_cells[i]), 200 + i,
                   $sformatf("alpha_%0d_%0d_%0d", k, p, i));
          post_eop(start + 24 + i, p, i, 0, 200 + i, "");
        end
      wait_cycle(start + 40);

      // the first two SOPs of each pool by hand
      for (int p = 0; p < 4; p++) begin
        code = (k + p) & 7;
        first = alpha_cells[0] <= (160 << code) >> 4;
        held = first ? alpha_cells[0] : 0;
        second = held + alpha_cells[1] <= 160 && alpha_cells[1] <= ((160 - held) << code) >> 4;
        expect_verdict($sformatf("alpha_%0d_%0d_0", k, p), first, first ? 0 : 3, 0, 0, 0, alpha_cells[0]);
        expect_verdict($sformatf("alpha_%0d_%0d_1", k, p), second, second ? 0 : 3, 0, 0, 0, alpha_cells[1]);
      end
      $display("  codes %0d to %0d on pools 0 to 3", k, (k + 3) & 7);
      idle(10);
    end
    expect_pools_empty("alpha_codes");
    case_end("alpha_codes", errors_before);
    reset_between_cases();

    // pool balances below zero, where the pool counts as empty
    case_begin("negative_pool");
    errors_before = errors;
    for (int g = 0; g < 4; g++)
      write_config(CFG_GUARANTEE + g, 0);
    write_config(CFG_POOL_SIZE + 2, 100);
    idle(20);
    write_config(CFG_POOL_SIZE + 3, 100);
    write_config(CFG_ALPHA, {3'd3, 3'd4, 3'd4, 3'd4});
    idle(20);

    // six packets on each of pools 2 and 3 that declare one cell
    start = cycle + 2;
    for (int i = 0; i < 6; i++) begin
      post_sop(start + i, 0, i, i, 0, 16 + i, 2, 1, length_of(1), 300 + i, $sformatf("early_2_%0d", i));
      post_sop(start + i, 1, i, i, 0, 24 + i, 3, 1, length_of(1), 310 + i, $sformatf("early_3_%0d", i));
    end
    wait_cycle(start + 24);
    epoch = label_epoch("early_2_0");

    // they depart with 64 cells each before their EOPs
    start = cycle + 2;
    for (int i = 0; i < 6; i++) begin
      post_depart(start + i, 2, epoch, 16 + i, 2, 64);
      post_depart(start + i, 3, epoch, 24 + i, 3, 64);
    end

    // SOPs on empty queues near the threshold
    start += 10;
    for (int i = 0; i < 6; i++) begin
      post_sop(start + 2 * i, 2, i, i, 1, 8 + i, 2, 1, length_of(low_cells[i]), 320 + i, $sformatf("below_2_%0d", i));
      post_sop(start + 2 * i, 3, i, i, 1, i, 3, 1, length_of(scaled_cells[i]), 330 + i, $sformatf("below_3_%0d", i));
    end
    wait_cycle(start + 30);
    for (int i = 0; i < 6; i++) begin
      expect_verdict($sformatf("below_2_%0d", i), 1, 0, 0, 0, 0, low_cells[i]);
      expect_verdict($sformatf("below_3_%0d", i), scaled_cells[i] <= 50, scaled_cells[i] <= 50 ? 0 : 3, 0, 0, 0,
                     scaled_cells[i]);
    end

    // end every packet, which brings both pools back to zero
    start = cycle + 2;
    for (int i = 0; i < 6; i++) begin
      post_eop(start + i, 0, i, length_of(64), 300 + i, "");
      post_eop(start + i, 1, i, length_of(64), 310 + i, "");
      post_eop(start + i, 2, i, 0, 320 + i, "");
      post_eop(start + i, 3, i, 0, 330 + i, "");
    end
    wait_cycle(start + 40);
    expect_pools_empty("negative_pool");
    case_end("negative_pool", errors_before);
    reset_between_cases();

    // earlier commits of a batch deciding a later request
    case_begin("batch_sums");
    errors_before = errors;
    for (int g = 0; g < 4; g++) begin
      write_config(CFG_GUARANTEE + g, 0);
      write_config(CFG_PACKETS + g, 4095);
    end
    write_config(CFG_POOL_SIZE + 1, 120);
    write_config(CFG_ALPHA, 32'h924 | (3'd7 << 3));
    idle(20);
    batch_sweep(0, 0, 120, "pool_alpha_8");
    write_config(CFG_ALPHA, 32'h924);
    idle(20);
    batch_sweep(0, 0, 120, "pool_alpha_1");
    write_config(CFG_POOL_SIZE + 1, 600);
    idle(20);
    batch_sweep(0, 480, 600, "pool_standing");
    reset_between_cases();
    for (int g = 0; g < 4; g++) begin
      write_config(CFG_GUARANTEE + g, 0);
      write_config(CFG_PACKETS + g, 4095);
    end
    write_config(CFG_EGR_LIMIT + 0, 120);
    idle(20);
    batch_sweep(1, 0, 120, "egress");
    write_config(CFG_EGR_LIMIT + 0, 320);
    idle(20);
    batch_sweep(1, 200, 320, "egress_standing");
    case_end("batch_sums", errors_before);
    reset_between_cases();

    // one admitted and one dropped update of every counter word
    case_begin("every_counter_word");
    errors_before = errors;
    for (int g = 0; g < 3; g++) begin
      write_config(CFG_GUARANTEE + g, 65535);
      write_config(CFG_PACKETS + g, 4095);
    end
    write_config(CFG_PACKETS + 3, 0);
    idle(20);
    for (int chunk = 0; chunk < 8; chunk++) begin
      start = cycle + 2;
      for (int p = 0; p < 4; p++)
        for (int j = 0; j < 16; j++) begin
          queue = 16 * chunk + j;
          post_sop(start + j, p, j, j % 8, j % 3, queue >> 2, queue & 3, 1, 0, queue, "");
          post_sop(start + 16 + j, p, 16 + j, j % 8, 3, queue >> 2, queue & 3, 1, 0, queue, "");
          post_eop(start + 32 + j, p, j, length_of(admitted_cells(p, queue)), queue, "");
          post_eop(start + 48 + j, p, 16 + j, length_of(dropped_cells(p, queue)), queue, "");
        end
      wait_cycle(start + 64);
    end
    idle(30);
    for (int p = 0; p < 4; p++) begin
      mismatches = 0;
      for (int q = 0; q < 128; q++) begin
        ahb_read(stat_address(p, q, 0), data);
        if (data !== admitted_cells(p, q)) begin
          error($sformatf("STAT_ADMITTED[%0d][%0d] = %0d, expected %0d", p, q, data, admitted_cells(p, q)));
          mismatches++;
        end
        ahb_read(stat_address(p, q, 1), data);
        if (data !== dropped_cells(p, q)) begin
          error($sformatf("STAT_DROPPED[%0d][%0d] = %0d, expected %0d", p, q, data, dropped_cells(p, q)));
          mismatches++;
        end
      end
      $display("  pipe %0d: 256 counters read, %0d wrong", p, mismatches);
    end

    // the reset clears every word, including those just read
    reset_between_cases();
    for (int p = 0; p < 4; p++)
      for (int q = 0; q < 128; q += 19) begin
        ahb_expect(stat_address(p, q, 0), 0);
        ahb_expect(stat_address(p, q, 1), 0);
      end
    case_end("every_counter_word", errors_before);

    // back-to-back updates of one counter that pass 32,768 cells
    case_begin("counter_bit_15");
    errors_before = errors;
    write_config(CFG_GUARANTEE + 0, 65535);
    write_config(CFG_PACKETS + 0, 4095);
    idle(20);
    for (int round = 0; round < 9; round++) begin
      start = cycle + 2;
      for (int p = 0; p < 4; p++)
        for (int t = 0; t < 64; t++) begin
          post_sop(start + t, p, t, t % 8, 0, 9 + 5 * p, p, 1, 0, 7, "");
          post_eop(start + 64 + t, p, t, length_of(63), 7, "");
        end
      wait_cycle(start + 128);
    end
    idle(30);
    for (int p = 0; p < 4; p++)
      expect_stat(p, (9 + 5 * p) * 4 + p, 0, 9 * 64 * 63, "counter_bit_15");
    case_end("counter_bit_15", errors_before);
    reset_between_cases();

    // a one-cycle reset while EOP adjustments are in flight
    case_begin("reset_drops_adjustments");
    errors_before = errors;
    start = cycle + 2;
    for (int p = 0; p < 4; p++)
      for (int t = 0; t < 40; t++) begin
        post_sop(start + t, p, t, t % 8, t % 4, (8 * p + t) % 32, t % 4, 1, length_of(1), t, "");
        post_eop(start + 40 + t, p, t, length_of(5), t, "");
      end
    core_reset(start + 60, 1);
    wait_cycle(start + 62);
    settle_after_reset();
    expect_pools_empty("after the reset");
    for (int p = 0; p < 4; p++)
      for (int t = 6; t < 12; t++)
        expect_stat(p, ((8 * p + t) % 32) * 4 + t % 4, 0, 0, "after the reset");
    case_end("reset_drops_adjustments", errors_before);

    // Write each register just before a core reset. The partitions keep the
    // last bus values over the reset, so a replayed write would show in the
    // read-back or, for the copies in pipes 1 to 3, in the SOPs that follow.
    // The buffer manager returns every packet before each reset, so that each
    // reset finds the other epoch value free and no hold follows.
    case_begin("config_after_reset");
    errors_before = errors;
    return_scripted();
    for (int i = 0; i < CFG_WORDS; i++)
      if (config_used(i)) begin
        write_config(i, i >= CFG_PORT_DEFAULT ? 5 : 0);
        core_reset_between_cases();
        ahb_expect(config_address(i), config_reset(i));

        // probe the group, class or port of the register on every pipe
        start = cycle + 2;
        for (int p = 0; p < 4; p++) begin
          post_sop(start, p, 0, i & 7, i & 3, 8 * p + 1, i & 3, 1, length_of(10), 1, "");
          post_sop(start + 1, p, 1, 1, i & 3, 8 * p + 2, i & 3, 1, length_of(17), 2, "");
          post_sop(start + 2, p, 2, i & 7, 0, 8 * p + 3, 0, 0, 0, 3, "");
        end
        wait_cycle(start + 20);
        return_scripted();
      end
    reset_between_cases();
    expect_pools_empty("config_after_reset");
    case_end("config_after_reset", errors_before);
  endtask

  // Pool status cases

  // Open packet that holds cells of one pool
  class held_packet;
    int pipe;
    int tag;
    int in_port;
    int out_port;
    int flow;
    int cells;
    string label;
  endclass

  held_packet held_packets[4][$];
  bit held_tag[4][64];
  bit held_port[4][32];
  int status_size[4];
  int status_serial[4];
  string verdict_labels[$];
  int verdict_flags[$];
  int verdict_cells[$];

  function automatic int held_cells(int pool);
    int total;
    total = 0;
    for (int i = 0; i < held_packets[pool].size(); i++)
      total += held_packets[pool][i].cells;
    return total;
  endfunction

  function automatic int free_cells(int pool);
    int free;
    free = status_size[pool] - held_cells(pool);
    return free < 0 ? 0 : free;
  endfunction

  function automatic void forget_held_packets();
    for (int p = 0; p < 4; p++) begin
      held_packets[p].delete();
      for (int t = 0; t < 64; t++)
        held_tag[p][t] = 0;
      for (int o = 0; o < 32; o++)
        held_port[p][o] = 0;
    end
  endfunction

  // Each pool owns the cycles start + 4k + pool of a step, so that no two
  // pools post on one pipe in one cycle. Returns the last cycle used.
  function automatic int move_pool(int pool, int target_free, int start, string name);
    held_packet packet;
    int change;
    int slot;
    int at;
    change = free_cells(pool) - target_free;
    slot = 0;
    at = start;

    // admit packets of up to 64 cells, each on a queue of its own
    while (change > 0) begin
      packet = new;
      packet.cells = change > 64 ? 64 : change;
      packet.pipe = (pool + status_serial[pool]) % 4;
      packet.in_port = status_serial[pool] % 8;
      packet.flow = 1000 + 64 * pool + status_serial[pool] % 64;
      packet.tag = 16 * pool;
      while (packet.tag < 16 * pool + 16 && held_tag[packet.pipe][packet.tag])
        packet.tag++;
      packet.out_port = 0;
      while (packet.out_port < 32 && held_port[pool][packet.out_port])
        packet.out_port++;
      if (packet.tag == 16 * pool + 16 || packet.out_port == 32) begin
        error($sformatf("%s: pool %0d has no free tag or queue left", name, pool));
        return at;
      end
      packet.label = $sformatf("%s_pool%0d_%0d", name, pool, status_serial[pool]);
      status_serial[pool]++;
      at = start + 4 * slot + pool;
      post_sop(at, packet.pipe, packet.tag, packet.in_port, pool, packet.out_port, pool, 1,
               length_of(packet.cells), packet.flow, packet.label);
      held_tag[packet.pipe][packet.tag] = 1;
      held_port[pool][packet.out_port] = 1;
      held_packets[pool].push_back(packet);
      verdict_labels.push_back(packet.label);
      verdict_flags.push_back(-1);
      verdict_cells.push_back(packet.cells);
      change -= packet.cells;
      slot++;
    end

    // end the newest packets with no cells, which returns all they reserved
    while (change < 0) begin
      if (held_packets[pool].size() == 0 || held_packets[pool][$].cells > -change) begin
        error($sformatf("%s: pool %0d cannot give back exactly %0d cells", name, pool, -change));
        return at;
      end
      packet = held_packets[pool].pop_back();
      at = start + 4 * slot + pool;
      post_eop(at, packet.pipe, packet.tag, 0, packet.flow, {packet.label, "_eop"});
      held_tag[packet.pipe][packet.tag] = 0;
      held_port[pool][packet.out_port] = 0;
      verdict_labels.push_back({packet.label, "_eop"});
      verdict_flags.push_back(0);
      verdict_cells.push_back(0);
      change += packet.cells;
      slot++;
    end
    return at;
  endfunction

  // Check every byte of pool_status by hand against the free space that the
  // bench expects, and POOL_OCC against the cells it holds.
  task automatic check_status(string name);
    bit [31:0] value;
    bit [31:0] data;
    bit [7:0] lane;
    int free[4];
    int units;

    // hold still for eight cycles
    value = pool_status;
    for (int k = 0; k < 8; k++) begin
      if (pool_status !== value)
        error($sformatf("%s: pool_status went from %08h to %08h while the pools were idle", name, value,
                        pool_status));
      idle(1);
    end

    for (int p = 0; p < 4; p++) begin
      free[p] = free_cells(p);
      units = free[p] >> 6;
      if (units > 127)
        units = 127;
      lane = value[8 * p +: 8];
      if (lane[7] !== (free[p] < 64))
        error($sformatf("%s: pool %0d with %0d free cells shows pool_status bit 7 = %0d, expected %0d", name, p,
                        free[p], lane[7], free[p] < 64));
      if (lane[6:0] !== 7'(units))
        error($sformatf("%s: pool %0d with %0d free cells shows pool_status bits 6..0 = %0d, expected %0d", name,
                        p, free[p], lane[6:0], units));
    end
    $display("  %s: free %0d, %0d, %0d, %0d cells, pool_status %08h", name, free[0], free[1], free[2], free[3],
             value);

    // read back the balances behind it
    for (int p = 0; p < 4; p++) begin
      ahb_read(32'h0300 + 4 * p, data);
      if (data !== 32'(held_cells(p)))
        error($sformatf("%s: POOL_OCC[%0d] = %0d, expected %0d", name, p, $signed(data), held_cells(p)));
    end
  endtask

  // Move every pool to its target, then check the verdicts and the status
  task automatic status_step(string name, int target[4]);
    int start;
    int last;
    int at;
    start = cycle + 2;
    last = start;
    verdict_labels.delete();
    verdict_flags.delete();
    verdict_cells.delete();
    for (int p = 0; p < 4; p++) begin
      at = move_pool(p, target[p], start, name);
      if (at > last)
        last = at;
    end

    // wait for the adjustments, which act 17 cycles after the EOP and show 3 cycles later
    wait_cycle(last + 30);
    for (int i = 0; i < verdict_labels.size(); i++)
      expect_verdict(verdict_labels[i], 1, 0, verdict_flags[i], 0, 0, verdict_cells[i]);
    check_status(name);
  endtask

  // Space the writes so that no two landing windows overlap, which the
  // model does not follow.
  task automatic set_pool_sizes(int sizes[4]);
    for (int p = 0; p < 4; p++) begin
      write_config(CFG_POOL_SIZE + p, sizes[p]);
      status_size[p] = sizes[p];
      idle(24);
    end
  endtask

  // Each pool walks from empty down to no free space and back. Pool p runs p
  // steps behind pool 0, so the four bytes stand at different points.
  task automatic walk_pools(string name, int sizes[4]);
    int path[11];
    int target[4];
    int index;
    path = '{-1, 65, 64, 63, 1, 0, 1, 63, 64, 65, -1};
    set_pool_sizes(sizes);
    for (int step = 0; step <= 13; step++) begin
      for (int p = 0; p < 4; p++) begin
        index = step - p;
        if (index < 0)
          index = 0;
        if (index > 10)
          index = 10;
        target[p] = path[index] < 0 ? sizes[p] : path[index];
      end
      status_step($sformatf("%s_%0d", name, step), target);
    end
  endtask

  task automatic run_pool_status();
    int start;
    int errors_before;
    int sizes[4];
    int target[4];
    int points[5];
    bit [31:0] value;
    string seen;
    points = '{0, 1, 63, 64, 65};
    for (int p = 0; p < 4; p++)
      status_serial[p] = 0;
    forget_held_packets();

    // walk the pools with admitted and ended packets
    case_begin("pool_status_traffic");
    errors_before = errors;
    sizes = '{200, 270, 340, 410};
    walk_pools("traffic", sizes);
    case_end("pool_status_traffic", errors_before);

    // reset the core with every pool near full
    case_begin("pool_status_core_reset");
    errors_before = errors;
    target = '{0, 1, 63, 64};
    status_step("before_reset", target);
    start = cycle + 2;
    core_reset(start, 2);
    wait_cycle(start);
    seen = "";
    for (int k = 0; k < 12; k++) begin
      if (k == 0 || pool_status !== value)
        seen = {seen, $sformatf(" %08h", pool_status)};
      value = pool_status;
      idle(1);
    end
    $display("  pool_status in cycles %0d to %0d, open while the reset acts:%s", start, start + 11, seen);
    settle_after_reset();
    forget_held_packets();
    for (int p = 0; p < 4; p++) begin
      status_size[p] = 8192;
      ahb_expect(config_address(CFG_POOL_SIZE + p), 8192);
    end
    check_status("after_reset");
    case_end("pool_status_core_reset", errors_before);

    // set the free space of empty pools by their size alone
    case_begin("pool_status_sizes");
    errors_before = errors;
    for (int round = 0; round < 5; round++) begin
      for (int p = 0; p < 4; p++)
        sizes[p] = points[(round + p) % 5];
      set_pool_sizes(sizes);
      check_status($sformatf("sizes_%0d", round));
    end
    case_end("pool_status_sizes", errors_before);

    // walk again after the reset, from other sizes
    case_begin("pool_status_after_reset");
    errors_before = errors;
    sizes = '{65, 128, 500, 1000};
    walk_pools("traffic_after_reset", sizes);
    case_end("pool_status_after_reset", errors_before);
  endtask

  // Epoch cases

  function automatic void expect_epoch(string label, bit value);
    if (!labeled.exists(label))
      error($sformatf("%s: no verdict", label));
    else if (labeled[label][23] !== value)
      error($sformatf("%s: verdict %s, expected epoch %0d", label, decode(labeled[label]), value));
  endfunction

  // Checks of labelled verdicts that have arrived already. They are
  // functions, so that Verilator does not copy a waiting loop into every
  // place that checks a verdict.
  function automatic void check_verdict(string label, int admit, int reason, int flag, int predicted, int hit,
                                        int cells);
    bit [23:0] word;
    if (!labeled.exists(label)) begin
      error($sformatf("no verdict for %s", label));
      return;
    end
    word = labeled[label];
    if ((admit >= 0 && word[15] != admit[0]) || (reason >= 0 && word[14:13] != reason[1:0]) ||
        (flag >= 0 && word[12] != flag[0]) || (predicted >= 0 && word[11] != predicted[0]) ||
        (hit >= 0 && word[10] != hit[0]) || (cells >= 0 && word[9:3] != cells[6:0]))
      error($sformatf("%s: verdict %s, expected admit %0d reason %0d flag %0d predicted %0d hit %0d cells %0d",
                      label, decode(word), admit, reason, flag, predicted, hit, cells));
  endfunction

  // Check admit, reason, flag and epoch of a labelled verdict
  function automatic void check_probe(string label, bit admit, bit flag, bit epoch);
    check_verdict(label, admit, admit ? 0 : 1, flag, -1, -1, -1);
    expect_epoch(label, epoch);
  endfunction

  // Two one-cycle core resets with a packet of epoch 0
  // in the buffer, then its credit and departure with epoch 0. The second
  // reset must keep epoch 1, so both releases are discarded.
  task automatic run_epoch_exact();
    int start;
    int errors_before;
    int first;
    int at;
    case_begin("epoch_exact");
    errors_before = errors;
    start = cycle + 2;
    post_sop(start, 1, 7, 2, 0, 20, 0, 1, length_of(10), 77, "exact_packet");
    post_eop(start + 1, 1, 7, length_of(10), 77, "exact_packet_eop");
    wait_cycle(start + 17);
    check_verdict("exact_packet", 1, 0, 1, 0, 0, 10);
    expect_epoch("exact_packet", 0);
    first = cycle + 2;
    core_reset(first, 1);
    core_reset(first + 20, 1);
    $display("  packet admitted with epoch 0 in cycle %0d, core resets in cycles %0d and %0d", start, first,
             first + 20);
    wait_cycle(first + 21);
    settle_after_reset();
    at = cycle + 2;
    post_credit(at, 1, 0, 1, 2, 0, 10);
    post_depart(at, 2, 0, 20, 0, 10);
    $display("  credit and departure with epoch 0 in cycle %0d", at);
    wait_cycle(at + 4);
    expect_pool(0, 0, "after the releases of epoch 0");
    start = cycle + 2;
    post_sop(start, 1, 8, 2, 0, 20, 0, 1, length_of(16), 78, "exact_first");
    post_sop(start + 1, 1, 9, 2, 0, 20, 0, 1, length_of(10), 79, "exact_second");
    wait_cycle(start + 17);
    check_verdict("exact_first", 1, 0, 1, 0, 0, 16);
    check_verdict("exact_second", 1, 0, 0, 0, 0, 10);
    expect_epoch("exact_first", 1);
    expect_epoch("exact_second", 1);
    expect_pool(0, 26, "after two SOPs");
    case_end("epoch_exact", errors_before);
  endtask

  // A negative packet balance counts as zero in the packet limit
  task automatic run_packet_limit();
    int start;
    int errors_before;
    int balance;
    int credits[4];
    bit admit;
    string label;
    credits = '{1, 2, 5, 3};
    for (int limit = 0; limit < 3; limit++) begin
      case_begin($sformatf("packet_limit_%0d", limit));
      errors_before = errors;
      if (limit > 0)
        power_on_reset();
      for (int g = 0; g < 4; g++) begin
        write_config(CFG_GUARANTEE + g, 16'hffff);
        write_config(CFG_PACKETS + g, limit);
      end
      idle(20);

      // pipe p: n credits with last set and no cells on account {p + 3, p}
      // in successive cycles, then three SOPs in successive cycles
      start = cycle + 2;
      for (int p = 0; p < 4; p++) begin
        for (int j = 0; j < credits[p]; j++)
          post_credit(start + j, p, 0, 1, p + 3, p, 0);
        for (int i = 0; i < 3; i++)
          post_sop(start + 8 + i, p, 10 + i, p + 3, p, 8 * ((p + 1) % 4) + i, i, 1, length_of(1 + 2 * i), 40 + i,
                   $sformatf("limit_%0d_pipe_%0d_sop_%0d", limit, p, i));
      end
      wait_cycle(start + 30);
      for (int p = 0; p < 4; p++) begin
        balance = -credits[p];
        for (int i = 0; i < 3; i++) begin
          admit = (balance < 0 ? 0 : balance) < limit;
          label = $sformatf("limit_%0d_pipe_%0d_sop_%0d", limit, p, i);
          check_verdict(label, admit, admit ? 0 : 1, 1, 0, 0, 1 + 2 * i);
          if (admit)
            balance++;
        end
        $display("  ING_PACKETS %0d, packet balance -%0d: %0d%0d%0d admitted", limit, credits[p],
                 labeled[$sformatf("limit_%0d_pipe_%0d_sop_0", limit, p)][15],
                 labeled[$sformatf("limit_%0d_pipe_%0d_sop_1", limit, p)][15],
                 labeled[$sformatf("limit_%0d_pipe_%0d_sop_2", limit, p)][15]);
      end
      case_end($sformatf("packet_limit_%0d", limit), errors_before);
    end
  endtask

  // An access in the k-th AHB cycle after an AHB reset that outlasts
  // a core reset. kind 0 reads ING_LIMIT[3], 1 writes it, 2 reads ID. The
  // first sequence is the power-on of the run itself.
  task automatic ahb_after_reset_sequence(bit late, int offset, int kind, bit at_power_on);
    int start;
    int rise;
    bit [31:0] value;
    bit [31:0] address;
    string what;
    ahb_transfer item;
    address = kind == 2 ? 32'h0000 : config_address(CFG_LIMIT + 3);
    value = 300 + 16 * offset + 4 * kind + late;
    if (kind == 0)
      what = "read of ING_LIMIT[3]";
    else if (kind == 1)
      what = "write of ING_LIMIT[3]";
    else
      what = "read of ID";
    what = $sformatf("case %s, AHB cycle %0d, %s", late ? "B" : "A", offset, what);
    if (at_power_on) begin
      rise = 12;
    end else begin
      start = cycle + 2;
      core_reset(start, 12);
      rise = start + 12;
      wait_cycle(start + (late ? 4 : 0));
      ahb_reset_hold = 1;
    end
    ahb_rise_delay = offset - 1;
    item = ahb_post(kind == 1, address, value);
    wait_cycle(rise + 40);
    ahb_reset_hold = 0;
    ahb_wait(item);
    ahb_rise_delay = 0;
    if (item.start_ahb != ahb_last_rise + offset)
      error($sformatf("%s: the access started in AHB cycle %0d after the reset, so the case did not run", what,
                      item.start_ahb - ahb_last_rise));
    if (item.error || item.abandoned)
      error($sformatf("%s: ended with ERROR", what));
    else if (kind == 0 && item.rdata !== 32'd1024)
      error($sformatf("%s: returned %08h, expected 1024", what, item.rdata));
    else if (kind == 2 && item.rdata !== ID_VALUE)
      error($sformatf("%s: returned %08h", what, item.rdata));
    if (kind == 1)
      ahb_expect(address, value);
    $display("  %s: %s%s", what, item.error ? "ERROR" : "OKAY",
             kind == 1 ? "" : $sformatf(", %08h", item.rdata));
    idle(10);
  endtask

  // SOPs on every pipe after the resets, which the model checks
  task automatic sops_after_resets(string name);
    int start;
    start = cycle + 2;
    for (int p = 0; p < 4; p++) begin
      post_sop(start + p, p, 1, p, 3, 8 * p + 1, 3, 1, length_of(5), 50 + p, $sformatf("%s_sop_%0d", name, p));
      post_eop(start + p + 1, p, 1, length_of(5), 50 + p, "");
    end
    wait_cycle(start + 20);
    for (int p = 0; p < 4; p++)
      check_probe($sformatf("%s_sop_%0d", name, p), 1, 1, 0);
  endtask

  task automatic run_ahb_after_reset();
    int errors_before;
    case_begin("ahb_after_power_on");
    errors_before = errors;
    ahb_after_reset_sequence(0, 1, 0, 1);
    for (int offset = 1; offset <= 7; offset++)
      for (int kind = 0; kind < 3; kind++)
        if (offset > 1 || kind > 0)
          ahb_after_reset_sequence(0, offset, kind, 0);
    sops_after_resets("after_power_on");
    case_end("ahb_after_power_on", errors_before);
    case_begin("ahb_after_late_reset");
    errors_before = errors;
    for (int offset = 1; offset <= 7; offset++)
      for (int kind = 0; kind < 3; kind++)
        ahb_after_reset_sequence(1, offset, kind, 0);
    sops_after_resets("after_late_reset");
    case_end("ahb_after_late_reset", errors_before);
  endtask

  // Wait until every open packet has ended and every release has left
  task automatic wait_returned(int limit_cycles);
    int limit;
    limit = cycle + limit_cycles;
    while ((open_total() > 0 || releases_waiting() > 0) && cycle < limit)
      @(negedge core_clk);
    if (cycle >= limit)
      error($sformatf("%0d packets open and %0d releases waiting after %0d cycles", open_total(),
                      releases_waiting(), limit_cycles));
    idle(24);
  endtask

  task automatic stop_sops();
    traffic_on = 0;
    draining = 1;
    while (open_total() > 0)
      @(negedge core_clk);
    draining = 0;
  endtask

  // Read back the balances after every cell has been returned: every pool,
  // 8 ingress accounts and 8 egress accounts of each pipe. An ingress
  // account holds no cell when an SOP of ING_GUARANTEE cells is guaranteed
  // and one more cell is not; an egress account when an SOP of EGR_LIMIT
  // cells passes the egress check and one more cell does not. A negative
  // balance lets the second one pass.
  task automatic probe_balances(string name);
    int start;
    int account;
    int queue_port;
    int queue_class;
    int source;
    for (int p = 0; p < 4; p++)
      expect_pool(p, 0, name);

    // ingress accounts {k, (k + p) % 4} of pipe p, queues of class 0
    start = cycle + 2;
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 8; k++) begin
        account = 4 * k + (k + p) % 4;
        post_sop(start + 2 * k, p, 2 * k, k, (k + p) % 4, 8 * ((p + 1) % 4) + k, 0, 1, length_of(16), 3000 + k,
                 $sformatf("%s_ingress_%0d_%0d_full", name, p, account));
        post_sop(start + 2 * k + 1, p, 2 * k + 1, k, (k + p) % 4, 8 * ((p + 1) % 4) + k, 0, 1, length_of(1),
                 3000 + k, $sformatf("%s_ingress_%0d_%0d_over", name, p, account));
      end
    wait_cycle(start + 40);
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 8; k++) begin
        account = 4 * k + (k + p) % 4;
        check_verdict($sformatf("%s_ingress_%0d_%0d_full", name, p, account), 1, 0, 1, 0, 0, 16);
        check_verdict($sformatf("%s_ingress_%0d_%0d_over", name, p, account), 1, 0, 0, 0, 0, 1);
      end

    // egress accounts {k, class 1 + k % 3} of each pipe, from ingress
    // accounts {k, (k + p + 2) % 4} of another pipe
    for (int g = 0; g < 4; g++)
      write_config(CFG_GUARANTEE + g, 0);
    for (int c = 1; c < 4; c++)
      write_config(CFG_EGR_LIMIT + c, 16);
    idle(20);
    start = cycle + 2;
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 8; k++) begin
        source = (p + 1 + k) % 4;
        queue_port = 8 * p + k;
        queue_class = 1 + k % 3;
        post_sop(start + 4 * k, source, 20 + k, k, (k + source + 2) % 4, queue_port, queue_class, 1,
                 length_of(16), 3100 + k, $sformatf("%s_egress_%0d_%0d_full", name, p, 4 * k + queue_class));
        post_sop(start + 4 * k + 2, source, 30 + k, k, (k + source + 2) % 4, queue_port, queue_class, 1,
                 length_of(1), 3100 + k, $sformatf("%s_egress_%0d_%0d_over", name, p, 4 * k + queue_class));
      end
    wait_cycle(start + 50);
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 8; k++) begin
        queue_class = 1 + k % 3;
        check_verdict($sformatf("%s_egress_%0d_%0d_full", name, p, 4 * k + queue_class), 1, 0, 0, 0, 0, 16);
        check_verdict($sformatf("%s_egress_%0d_%0d_over", name, p, 4 * k + queue_class), 0, 2, 0, 0, 0, 1);
      end
    $display("  %s: 4 pools, 32 ingress and 32 egress accounts hold no cell", name);
  endtask

  // Epochs under traffic: descriptors at about 90% of each pipe's rate, every
  // packet returned 400 to 900 cycles after its SOP verdict, and core resets
  // while cells of earlier epochs are still in the buffer.
  //   variant 0: two resets 50 cycles apart after the traffic
  //   variant 1: packets admitted for 150 cycles between the two resets,
  //              then SOPs through the hold that follows the second
  //   variant 2: as 1, with a third reset during that hold
  task automatic run_epoch_traffic(int variant);
    int errors_before;
    int first;
    int second;
    int third;
    string name;
    name = variant == 0 ? "epoch_traffic_quiet" : variant == 1 ? "epoch_traffic_busy" : "epoch_traffic_third";
    case_begin(name);
    errors_before = errors;
    release_min = 400;
    release_max = 900;
    release_sorted = 1;
    early_percent = 100;
    desc_percent = 90;
    for (int n = 0; n < 32; n++)
      write_config(CFG_PORT_DEFAULT + n, 1 + n % 6);
    idle(20);
    traffic_start();
    idle(600);
    third = -1;
    if (variant == 0) begin
      stop_sops();
      first = cycle + 2;
      core_reset(first, 2);
      second = first + 50;
      core_reset(second, 2);
      wait_cycle(second + 2);
    end else begin
      first = cycle + 2;
      core_reset(first, 2);
      wait_cycle(first + 2 + 150);
      stop_sops();
      second = cycle + 50;
      core_reset(second, 2);
      wait_cycle(second + 6);
      desc_percent = 30;
      traffic_on = 1;
      if (variant == 2) begin
        third = second + 100;
        core_reset(third, 2);
      end
      idle(900);
      stop_sops();
    end
    $display("  core resets in cycles %0d, %0d%s", first, second,
             third >= 0 ? $sformatf(" and %0d", third) : "");
    wait_returned(2500);
    $display("  every packet returned by cycle %0d: %0d releases of another epoch and %0d in the hold discarded",
             cycle, model.count_stale, model.count_hold_discard);
    settle_after_reset();
    probe_balances(name);
    case_end(name, errors_before);
  endtask

  // Directed epoch rules. The bench keeps every admitted scripted packet
  // (scripted_held) and returns those of one epoch value at a time, so that
  // the transfer that frees the value comes from a known port in a known
  // cycle. Anchors are packets with tag 40 + k on pipe k, whose queue is on
  // pipe k too, so that their credit and departure use port k.
  localparam int FINAL_LAST_CREDIT = 0;
  localparam int FINAL_DEPART = 1;
  localparam int FINAL_CELL_CREDIT = 2;
  localparam int FINAL_PACKET_CREDIT = 3;
  int plan_credit_at[4];
  int plan_depart_at[4];

  function automatic void plan_start(int start);
    for (int p = 0; p < 4; p++) begin
      plan_credit_at[p] = start;
      plan_depart_at[p] = start;
    end
  endfunction

  // Return every held packet of epoch v but the anchor of pipe k (none when
  // k < 0). Returns the last cycle used.
  function automatic int plan_others(bit v, int k, int last);
    bench_packet packet;
    int port;
    for (int i = scripted_held.size() - 1; i >= 0; i--) begin
      packet = scripted_held[i];
      if (packet.epoch != v || (packet.pipe == k && packet.tag == 40 + k))
        continue;
      post_credit(plan_credit_at[packet.pipe], packet.pipe, v, 1, packet.in_port, packet.group, packet.cells);
      if (plan_credit_at[packet.pipe] > last)
        last = plan_credit_at[packet.pipe];
      plan_credit_at[packet.pipe]++;
      port = packet.out_port >> 3;
      if (packet.cells > 0) begin
        post_depart(plan_depart_at[port], port, v, packet.out_port, packet.traffic_class, packet.cells);
        if (plan_depart_at[port] > last)
          last = plan_depart_at[port];
        plan_depart_at[port]++;
      end
      scripted_held.delete(i);
    end
    return last;
  endfunction

  function automatic void drop_held(int pipe, int tag, bit v);
    for (int i = scripted_held.size() - 1; i >= 0; i--)
      if (scripted_held[i].pipe == pipe && scripted_held[i].tag == tag && scripted_held[i].epoch == v)
        scripted_held.delete(i);
  endfunction

  // The anchor of pipe k in epoch v returns last, ending with a transfer of
  // the given kind in cycle t; before it, the value's packet count is zero
  // and its cell count not (cell credit), or the other way round (packet
  // credit), or both are off (last credit, departure).
  function automatic void plan_final(bit v, int k, int kind, int t);
    bench_packet anchor;
    int c;
    anchor = null;
    foreach (scripted_held[i])
      if (scripted_held[i].epoch == v && scripted_held[i].pipe == k && scripted_held[i].tag == 40 + k)
        anchor = scripted_held[i];
    if (anchor == null) begin
      error($sformatf("no anchor of epoch %0d on pipe %0d", v, k));
      return;
    end
    c = anchor.cells;
    case (kind)
      FINAL_LAST_CREDIT: begin
        post_depart(t - 2, k, v, anchor.out_port, anchor.traffic_class, c);
        post_credit(t, k, v, 1, anchor.in_port, anchor.group, c);
      end
      FINAL_DEPART: begin
        post_credit(t - 2, k, v, 1, anchor.in_port, anchor.group, c);
        post_depart(t, k, v, anchor.out_port, anchor.traffic_class, c);
      end
      FINAL_CELL_CREDIT: begin
        post_credit(t - 3, k, v, 1, anchor.in_port, anchor.group, 0);
        post_depart(t - 2, k, v, anchor.out_port, anchor.traffic_class, c);
        post_credit(t, k, v, 0, anchor.in_port, anchor.group, c);
      end
      default: begin
        post_credit(t - 3, k, v, 0, anchor.in_port, anchor.group, c);
        post_depart(t - 2, k, v, anchor.out_port, anchor.traffic_class, c);
        post_credit(t, k, v, 1, anchor.in_port, anchor.group, 0);
      end
    endcase
    drop_held(k, 40 + k, v);
  endfunction

  // One anchor on each pipe in the current epoch e
  task automatic admit_anchors(string name, bit e);
    int start;
    start = cycle + 2;
    for (int k = 0; k < 4; k++) begin
      post_sop(start, k, 40 + k, k, 2, 8 * k + 5, k, 1, length_of(2 + k), 700 + k, $sformatf("%s_anchor_%0d", name, k));
      post_eop(start + 1, k, 40 + k, length_of(2 + k), 700 + k, "");
    end
    wait_cycle(start + 17);
    for (int k = 0; k < 4; k++) begin
      check_verdict($sformatf("%s_anchor_%0d", name, k), 1, 0, -1, 0, 0, 2 + k);
      expect_epoch($sformatf("%s_anchor_%0d", name, k), e);
    end
  endtask

  // A probe of 3 cells (or 20) on account {7, 3} (or {6, 3}), ended in the next cycle
  function automatic void post_probe(int at, int pipe, int tag, int cells, string label);
    post_sop(at, pipe, tag, cells > 16 ? 6 : 7, 3, 8 * ((pipe + 2) % 4) + 6, 3, 1, length_of(cells), 800 + tag, label);
    post_eop(at + 1, pipe, tag, length_of(cells), 800 + tag, "");
  endfunction

  task automatic read_pools();
    bit [31:0] data;
    for (int p = 0; p < 4; p++)
      ahb_read(32'h0300 + 4 * p, data);
  endtask

  // One hold: anchors in e, a core reset with both values in the buffer, the
  // return of one value or both, and a probe in every cycle around the end.
  //   mode 0: the other value returns, the epoch inverts
  //   mode 1: the current value returns, the epoch stays
  //   mode 2: both return in the same cycle, the epoch inverts
  task automatic hold_round(int round, int mode, int kind, int k, inout bit e, inout bit other_free);
    string name;
    int r;
    int last;
    int t;
    bit e_new;
    bit admit;
    string returned;
    string transfer;
    name = $sformatf("round_%0d", round);
    if (other_free) begin
      // anchors in e, then a reset that finds the other value free
      admit_anchors({name, "_setup"}, e);
      r = cycle + 2;
      core_reset(r, 2);
      post_probe(r + 5, (k + 3) % 4, 20, 3, {name, "_setup_probe"});
      wait_cycle(r + 5 + 17);
      check_probe({name, "_setup_probe"}, 1, 1, ~e);
      e = ~e;
      other_free = 0;
      idle(8);
    end
    admit_anchors(name, e);
    r = cycle + 2;
    core_reset(r, 2);
    post_probe(r + 5, (k + 3) % 4, 20, 3, {name, "_first"});
    post_probe(r + 7, (k + 1) % 4, 21, 20, {name, "_big"});
    plan_start(r + 21);
    last = r + 21;
    if (mode == 0) begin
      last = plan_others(~e, k, last);
      t = last + 4;
      plan_final(~e, k, kind, t);
      e_new = ~e;
    end else if (mode == 1) begin
      last = plan_others(e, k, last);
      t = last + 4;
      plan_final(e, k, kind, t);
      e_new = e;
    end else begin
      last = plan_others(~e, k, last);
      last = plan_others(e, (k + 2) % 4, last);
      t = last + 4;
      plan_final(~e, k, kind, t);
      plan_final(e, (k + 2) % 4, kind == FINAL_DEPART ? FINAL_PACKET_CREDIT : FINAL_CELL_CREDIT, t);
      e_new = ~e;
    end
    for (int s = t - 2; s <= t + 4; s++)
      post_probe(s, s % 2 == 0 ? (k + 1) % 4 : (k + 3) % 4, 8 + s - (t - 2), 3, $sformatf("%s_probe_%0d", name, s - t));

    // in the two cycles before the value is free, credits and departures of
    // no cells on every port carry the value that stays in the buffer, which
    // must not delay the end of the hold
    if (mode < 2)
      for (int p = 0; p < 4; p++)
        for (int s = t + 1; s <= t + 2; s++) begin
          post_credit(s, p, mode == 0 ? e : ~e, 0, 6, 0, 0);
          post_depart(s, p, mode == 0 ? e : ~e, 8 * p + 7, 0, 0);
        end
    wait_cycle(t + 4 + 2);

    // the anchors' ingress accounts hold no cell: the releases in the hold
    // were discarded, so 16 cells are guaranteed and one more is not
    r = cycle + 2;
    for (int p = 0; p < 4; p++) begin
      post_sop(r, p, 24, p, 2, 8 * p + 5, p, 1, length_of(16), 710 + p, $sformatf("%s_account_%0d_full", name, p));
      post_sop(r + 1, p, 25, p, 2, 8 * p + 5, p, 1, length_of(1), 710 + p, $sformatf("%s_account_%0d_over", name, p));
      post_eop(r + 2, p, 24, length_of(16), 710 + p, "");
      post_eop(r + 3, p, 25, length_of(1), 710 + p, "");
    end
    wait_cycle(r + 1 + 17);
    for (int p = 0; p < 4; p++) begin
      check_probe($sformatf("%s_account_%0d_full", name, p), 1, 1, e_new);
      check_probe($sformatf("%s_account_%0d_over", name, p), 1, 0, e_new);
    end
    check_probe({name, "_first"}, 0, 1, e);
    check_probe({name, "_big"}, 0, 0, e);
    for (int s = t - 2; s <= t + 4; s++) begin
      admit = s >= t + 3;
      check_probe($sformatf("%s_probe_%0d", name, s - t), admit, 1, s + 15 >= t + 4 ? e_new : e);
    end
    if (mode == 0)
      returned = "other value";
    else if (mode == 1)
      returned = "current value";
    else
      returned = "both values";
    if (kind == FINAL_LAST_CREDIT)
      transfer = "last credit";
    else if (kind == FINAL_DEPART)
      transfer = "departure";
    else if (kind == FINAL_CELL_CREDIT)
      transfer = "credit of the last cells";
    else
      transfer = "last credit of no cells";
    $display("  %s: reset in cycle %0d, epoch %0d, the last transfer of the %s from port %0d in cycle %0d (%s), epoch %0d from cycle %0d",
             name, r, e, returned, k, t, transfer, e_new, t + 4);
    e = e_new;
    other_free = mode == 2;
    read_pools();
  endtask

  task automatic run_epoch_rules();
    int errors_before;
    int pipe;
    string name;
    int modes[8];
    int kinds[8];
    int ports[8];
    bit e;
    bit other_free;
    int r;
    int last;
    int t;
    int t0;
    int first;
    bit [31:0] data;
    // each pipe gives the freeing transfer as a departure and as a credit
    modes = '{0, 1, 0, 1, 2, 0, 1, 2};
    kinds = '{FINAL_LAST_CREDIT, FINAL_DEPART, FINAL_CELL_CREDIT, FINAL_PACKET_CREDIT, FINAL_DEPART, FINAL_DEPART,
              FINAL_DEPART, FINAL_LAST_CREDIT};
    ports = '{0, 1, 2, 3, 0, 3, 2, 1};
    e = 0;
    other_free = 1;

    case_begin("epoch_holds");
    errors_before = errors;
    for (int round = 0; round < 8; round++)
      hold_round(round, modes[round], kinds[round], ports[round], e, other_free);
    case_end("epoch_holds", errors_before);

    // A credit or departure of no cells that carries the other value in one
    // of the two cycles before the reset ends keeps that value from being
    // free there: the hold starts, the value is free two cycles after the
    // transfer, and a departure in that last hold cycle is discarded. Each
    // pipe carries each value in each of the two cycles once with a credit
    // and once with a departure.
    case_begin("epoch_transfer_carried");
    errors_before = errors;
    for (int i = 0; i < 32; i++) begin
      pipe = (i / 2) % 4;
      name = $sformatf("carried_%0d", i);
      plan_start(cycle + 2);
      last = plan_others(~e, -1, cycle + 2);
      wait_cycle(last + 4);
      admit_anchors(name, e);

      // an admitted verdict of the current value in the last reset cycle,
      // which must not keep the other value from being free after it
      r = cycle + 14;
      core_reset(r, 1);
      post_sop(r - 12, pipe, 30, 3, 1, 8 * pipe + 3, 1, 1, length_of(2), 902, {name, "_verdict"});
      post_eop(r - 11, pipe, 30, length_of(2), 902, "");
      t = i < 16 ? r + 2 : r + 1;
      if (i % 16 < 8)
        post_credit(t, pipe, ~e, 0, 5, 1, 0);
      else
        post_depart(t, pipe, ~e, 8 * pipe + 4, 2, 0);
      post_depart(t + 3, (pipe + 1) % 4, ~e, 8 * ((pipe + 1) % 4) + 4, 2, 7);
      post_probe(t + 3, (pipe + 2) % 4, 20, 3, {name, "_probe"});
      post_credit(r + 30, (pipe + 3) % 4, ~e, 0, 5, 1, 7);
      wait_cycle(t + 3 + 17);
      check_probe({name, "_verdict"}, 1, 1, e);
      check_probe({name, "_probe"}, 1, 1, ~e);
      e = ~e;
      wait_cycle(r + 40);
      name = $sformatf("%s of no cells on port %0d in cycle L + %0d, departure in the last hold cycle",
                       i % 16 < 8 ? "credit" : "departure", pipe, t - r);
      expect_pool(2, 0, name);
    end
    case_end("epoch_transfer_carried", errors_before);

    // An admitted SOP verdict in the last reset cycle carries the current
    // value, so the hold lasts two more cycles although the packet's release
    // came before its verdict.
    case_begin("epoch_verdict_carried");
    errors_before = errors;
    plan_start(cycle + 2);
    last = plan_others(e, -1, cycle + 2);
    wait_cycle(last + 4);
    r = cycle + 20;
    core_reset(r, 1);
    post_sop(r - 12, 0, 30, 3, 1, 3, 1, 1, length_of(2), 900, "verdict_in_last_cycle");
    post_eop(r - 11, 0, 30, length_of(2), 900, "");
    post_credit(r - 1, 0, e, 1, 3, 1, 2);
    post_depart(r - 1, 0, e, 3, 1, 2);
    post_probe(r + 5, 1, 20, 3, "verdict_carried_dropped");
    post_probe(r + 6, 2, 20, 3, "verdict_carried_admitted");
    wait_cycle(r + 6 + 17);
    check_probe("verdict_in_last_cycle", 1, 1, e);
    drop_held(0, 30, e);
    check_probe("verdict_carried_dropped", 0, 1, e);
    check_probe("verdict_carried_admitted", 1, 1, e);

    // The same verdict with no release before it, on each pipe and with each
    // value: the value is not free in the first accepted cycle, although its
    // counts were zero until then, and the hold lasts until the packet has
    // returned.
    for (int i = 0; i < 4; i++) begin
      name = $sformatf("verdict_opens_hold_%0d", i);
      if (i == 2) begin
        // invert the epoch: return the other value, then a core reset
        plan_start(cycle + 2);
        last = plan_others(~e, -1, cycle + 2);
        wait_cycle(last + 4);
        r = cycle + 2;
        core_reset(r, 1);
        post_probe(r + 4, 1, 20, 3, {name, "_inverted"});
        wait_cycle(r + 4 + 17);
        check_probe({name, "_inverted"}, 1, 1, ~e);
        e = ~e;
      end
      plan_start(cycle + 2);
      last = plan_others(e, -1, cycle + 2);
      wait_cycle(last + 4);
      r = cycle + 20;
      core_reset(r, 1);
      post_sop(r - 12, i, 31, 2, 1, 8 * i + 2, 2, 1, length_of(3), 901, name);
      post_eop(r - 11, i, 31, length_of(3), 901, "");
      post_probe(r + 4, (i + 1) % 4, 20, 3, {name, "_first"});
      post_probe(r + 6, (i + 2) % 4, 20, 3, {name, "_third"});
      post_credit(r + 20, i, e, 1, 2, 1, 3);
      post_depart(r + 20, i, e, 8 * i + 2, 2, 3);
      post_probe(r + 22, (i + 3) % 4, 21, 3, {name, "_returned"});
      post_probe(r + 23, (i + 1) % 4, 21, 3, {name, "_free"});
      wait_cycle(r + 23 + 17);
      check_probe(name, 1, 1, e);
      drop_held(i, 31, e);
      check_probe({name, "_first"}, 0, 1, e);
      check_probe({name, "_third"}, 0, 1, e);
      check_probe({name, "_returned"}, 0, 1, e);
      check_probe({name, "_free"}, 1, 1, e);
    end
    case_end("epoch_verdict_carried", errors_before);

    // The other value becomes free while a core reset acts on a hold: the
    // hold waits for the end of the reset, which then inverts the epoch.
    case_begin("epoch_reset_in_hold");
    errors_before = errors;
    plan_start(cycle + 2);
    last = plan_others(~e, -1, cycle + 2);
    wait_cycle(last + 4);
    admit_anchors("in_reset_setup", e);
    r = cycle + 2;
    core_reset(r, 1);
    post_probe(r + 4, 3, 20, 3, "in_reset_setup_probe");
    wait_cycle(r + 4 + 17);
    check_probe("in_reset_setup_probe", 1, 1, ~e);
    e = ~e;
    admit_anchors("in_reset", e);
    r = cycle + 2;
    core_reset(r, 2);
    plan_start(r + 21);
    last = plan_others(~e, 0, r + 21);
    t = last + 4;
    plan_final(~e, 0, FINAL_DEPART, t);
    t0 = t - 3;
    core_reset(t0, 8);
    post_probe(t0 + 11, 1, 20, 3, "in_reset_first");
    post_probe(t0 + 12, 2, 20, 3, "in_reset_second");
    post_depart(t0 + 11, 2, ~e, 17, 0, 6);
    post_credit(t0 + 30, 2, ~e, 0, 5, 1, 6);
    wait_cycle(t0 + 12 + 17);
    check_probe("in_reset_first", 1, 1, ~e);
    check_probe("in_reset_second", 1, 1, ~e);
    wait_cycle(t0 + 34);
    expect_pool(0, -6, "departure in the first cycle after the hold");
    $display("  hold from the reset in cycle %0d, the other value free in cycle %0d during the reset of cycles %0d to %0d",
             r, t + 3, t0, t0 + 7);
    e = ~e;
    case_end("epoch_reset_in_hold", errors_before);

    // The other value becomes free in the cycle in which core_rst_n is low,
    // before the reset acts: the hold ends there, and the reset that follows
    // finds the value of the anchors in the buffer and holds for a cycle.
    case_begin("epoch_hold_ends_before_reset_acts");
    errors_before = errors;
    admit_anchors("before_acts", e);
    r = cycle + 2;
    core_reset(r, 2);
    plan_start(r + 21);
    last = plan_others(~e, 1, r + 21);
    t = last + 4;
    plan_final(~e, 1, FINAL_LAST_CREDIT, t);
    t0 = t + 3;
    core_reset(t0, 1);
    post_depart(t0 + 4, 1, ~e, 10, 1, 5);
    post_probe(t0 + 4, 2, 20, 3, "before_acts_probe");
    post_credit(t0 + 30, 1, ~e, 0, 5, 1, 5);
    wait_cycle(t0 + 4 + 17);
    check_probe("before_acts_probe", 1, 1, ~e);
    e = ~e;
    wait_cycle(t0 + 40);
    expect_pool(1, 0, "departure in the one hold cycle");
    case_end("epoch_hold_ends_before_reset_acts", errors_before);

    // A power-on during a hold sets epoch 0, ends the hold and clears both
    // counts: the next two core resets invert the epoch. The counts after it
    // start in its first accepted cycle, so the departure and credit of
    // value 1 in its last two cycles are not counted.
    case_begin("epoch_power_on_in_hold");
    errors_before = errors;
    admit_anchors("power_on", e);
    r = cycle + 2;
    core_reset(r, 2);
    post_probe(r + 5, 0, 20, 3, "power_on_held");
    first = r + 30;
    core_reset(first, 10);
    post_probe(first + 13, 3, 21, 3, "power_on_first");
    post_depart(first + 11, 1, 1, 9, 1, 16);
    post_credit(first + 12, 0, 1, 1, 4, 1, 5);
    wait_cycle(first);
    ahb_reset_hold = 1;
    wait_cycle(first + 7);
    ahb_reset_hold = 0;
    wait_cycle(first + 13);
    forget_scripted();
    wait_cycle(first + 13 + 17);
    check_probe("power_on_held", 0, 1, e);
    check_probe("power_on_first", 1, 1, 0);
    e = 0;
    settle_after_reset();
    for (int k = 0; k < 2; k++) begin
      admit_anchors($sformatf("after_power_on_%0d", k), e);
      if (k == 1) begin
        plan_start(cycle + 2);
        last = plan_others(~e, -1, cycle + 2);
        wait_cycle(last + 2);
      end
      r = cycle + 2;
      core_reset(r, 2);
      post_probe(r + 5, 1, 20, 3, $sformatf("after_power_on_probe_%0d", k));
      wait_cycle(r + 5 + 17);
      check_probe($sformatf("after_power_on_probe_%0d", k), 1, 1, ~e);
      e = ~e;
    end
    case_end("epoch_power_on_in_hold", errors_before);
    settle_after_reset();
    read_pools();
  endtask

  // Processes

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("print=%d", print_limit));
    rng_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h85eb_ca6b);
    if (rng_state == 0)
      rng_state = 1;
    for (int p = 0; p < 4; p++) begin
      desc_valid[p] = 1'b0;
      desc_data[p] = '0;
      credit_valid[p] = 1'b0;
      credit_data[p] = '0;
      depart_valid[p] = 1'b0;
      depart_data[p] = '0;
      for (int t = 0; t < 64; t++)
        tag_busy[p][t] = 0;
    end
    for (int i = 0; i < TRACE; i++)
      rst_history[i] = 0;
    if (test_name.substr(0, 14) == "ahb_after_reset") begin
      // the power-on of the run is the first case: both resets low for 12
      // cycles of each clock, ahb_rst_n rising 40 core cycles after core_rst_n
      core_reset(0, 12);
      ahb_reset_hold = 1;
    end else begin
      core_reset(0, POWER_ON_CYCLES);
    end
    model = new;
    model.power_on_samples = int'($ceil((2.0 * period_ns + AHB_PERIOD_NS) / period_ns)) + 1;
  end

  // core clock
  initial begin
    #(period_ns / 2.0);
    forever begin
      core_clk = ~core_clk;
      #(period_ns / 2.0);
    end
  end

  // AHB clock, offset from the core clock
  initial begin
    #(AHB_PHASE_NS);
    forever begin
      ahb_clk = ~ahb_clk;
      #(AHB_PERIOD_NS / 2.0);
    end
  end

  // inputs of each core cycle
  initial begin
    #(period_ns / 8.0);
    drive_cycle(0);
    forever begin
      @(posedge core_clk);
      cycle++;
      #(period_ns / 4.0);
      drive_cycle(cycle);
    end
  end

  // outputs of each core cycle, checked LAG cycles later
  initial begin
    forever begin
      @(negedge core_clk);
      monitor_cycle(cycle);
      if (cycle >= LAG)
        check_cycle(cycle - LAG);
      if (cycle > cycle_limit && !finished) begin
        error($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
        finish_run();
      end
    end
  end

  initial
    ahb_engine();

  function automatic void finish_run();
    finished = 1;
    $display("model: %0d SOPs, %0d EOPs (%0d orphans), reasons %0d/%0d/%0d/%0d", model.count_sop,
             model.count_eop, model.count_orphan, model.count_reason[0], model.count_reason[1],
             model.count_reason[2], model.count_reason[3]);
    $display("model: %0d guaranteed, %0d predicted, %0d hits, %0d trainings", model.count_guaranteed,
             model.count_predicted, model.count_hit, model.count_train);
    $display("checked %0d verdicts (%0d in landing windows), %0d status cycles, %0d register reads",
             checked_verdicts, loose_checked, checked_status, model.watches_checked);
    $display("model: epoch %0d power-ons, %0d inversions at a reset end, %0d holds (%0d ended by inversion, %0d by keeping), %0d hold cycles, %0d SOPs dropped and %0d releases discarded by the hold, %0d of another epoch",
             model.count_power_on, model.count_invert, model.count_hold_start, model.count_hold_invert,
             model.count_hold_keep, model.count_hold_cycles, model.count_hold_drop, model.count_hold_discard,
             model.count_stale);
    if (max_sop_latency > 0)
      $display("FIGURE sop_latency_cycles %0d", max_sop_latency);
    if (model.errors > 0)
      $display("model reported %0d errors", model.errors);
    if (errors + model.errors == 0 && checked_verdicts > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // Each test runs in a process of its own, which the main sequence starts
  // by number. Verilator copies every task that a process calls into that
  // process's C++ function, and one function that held every test would take
  // gcc far longer to compile than these pieces.
  int test_id = -1;
  int test_variant = 0;
  bit test_finished = 0;

  function automatic int test_number(string name, output int variant, output int cycles);
    variant = 0;
    case (name)
      "workload": begin cycles = 9000; return 0; end
      "tight": begin cycles = 9000; variant = 1; return 0; end
      "core_reset": begin cycles = 9000; return 1; end
      "ahb_reset": begin cycles = 6000; return 2; end
      "directed_a": begin cycles = 6000; return 3; end
      "directed_b": begin cycles = 8000; return 4; end
      "registers": begin cycles = 60000; return 5; end
      "directed_c": begin cycles = 90000; return 6; end
      "pool_status": begin cycles = 15000; return 7; end
      "epoch_exact": begin cycles = 3000; return 8; end
      "epoch_traffic_quiet": begin cycles = 12000; return 9; end
      "epoch_traffic_busy": begin cycles = 12000; variant = 1; return 9; end
      "epoch_traffic_third": begin cycles = 12000; variant = 2; return 9; end
      "epoch_rules": begin cycles = 20000; return 10; end
      "packet_limit": begin cycles = 4000; return 11; end
      "ahb_after_reset": begin cycles = 20000; return 12; end
      default: begin cycles = 0; return -1; end
    endcase
  endfunction

  // One named test. The watchdog limit grows by the test's own.
  task automatic run_test(string name);
    int id;
    int variant;
    int cycles;
    id = test_number(name, variant, cycles);
    if (id < 0) begin
      error($sformatf("unknown test %s", name));
      return;
    end
    cycle_limit += cycles;
    test_variant = variant;
    test_finished = 0;
    test_id = id;
    wait (test_finished);
    test_id = -1;
    @(negedge core_clk);
  endtask

  // Run each test in a process of its own
  // Called from one task, Verilator would inline every test into one
  // function, whose C++ takes gcc several minutes to compile.
  initial forever begin
    wait (test_id == 0);
    run_workload(test_variant);
    test_finished = 1;
    wait (test_id != 0);
  end

  initial forever begin
    wait (test_id == 1);
    run_core_reset();
    test_finished = 1;
    wait (test_id != 1);
  end

  initial forever begin
    wait (test_id == 2);
    run_ahb_reset();
    test_finished = 1;
    wait (test_id != 2);
  end

  initial forever begin
    wait (test_id == 3);
    run_directed_a();
    test_finished = 1;
    wait (test_id != 3);
  end

  initial forever begin
    wait (test_id == 4);
    run_directed_b();
    test_finished = 1;
    wait (test_id != 4);
  end

  initial forever begin
    wait (test_id == 5);
    run_registers();
    test_finished = 1;
    wait (test_id != 5);
  end

  initial forever begin
    wait (test_id == 6);
    run_directed_c();
    test_finished = 1;
    wait (test_id != 6);
  end

  initial forever begin
    wait (test_id == 7);
    run_pool_status();
    test_finished = 1;
    wait (test_id != 7);
  end

  initial forever begin
    wait (test_id == 8);
    run_epoch_exact();
    test_finished = 1;
    wait (test_id != 8);
  end

  initial forever begin
    wait (test_id == 9);
    run_epoch_traffic(test_variant);
    test_finished = 1;
    wait (test_id != 9);
  end

  initial forever begin
    wait (test_id == 10);
    run_epoch_rules();
    test_finished = 1;
    wait (test_id != 10);
  end

  initial forever begin
    wait (test_id == 11);
    run_packet_limit();
    test_finished = 1;
    wait (test_id != 11);
  end

  initial forever begin
    wait (test_id == 12);
    run_ahb_after_reset();
    test_finished = 1;
    wait (test_id != 12);
  end

  // Back to the settings of a fresh run, after a power-on
  task automatic fresh_block();
    traffic_on = 0;
    draining = 0;
    manager_on = 0;
    early_percent = 25;
    jumbo_percent = 4;
    flow_sets = 128;
    desc_percent = 100;
    release_min = 0;
    release_max = 12;
    release_sorted = 0;
    power_on_reset();
  endtask

  // main sequence: +test names one test or several with commas between them,
  // which run one after the other with a power-on before each but the first
  initial begin
    string names[$];
    int from;
    wait_cycle(POWER_ON_CYCLES + 4);
    settle_after_reset();
    $display("test %s, seed %0d, core clock %0.3f ns", test_name, seed, period_ns);
    cycle_limit = 0;
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    foreach (names[i]) begin
      if (i > 0) begin
        $display("power-on before test %s", names[i]);
        cycle_limit += 200;
        fresh_block();
      end
      run_test(names[i]);
    end

    // let the model catch up
    idle(LAG + LATENCY + 8);
    if (model.watches_open() > 0)
      error($sformatf("%0d register reads were never checked", model.watches_open()));
    for (int p = 0; p < 4; p++)
      if (pending[p].size() > 0)
        error($sformatf("pipe %0d: %0d descriptors got no verdict", p, pending[p].size()));
    if (!finished)
      finish_run();
  end

endmodule
