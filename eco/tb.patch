diff --git a/tb/adm_tb.sv b/tb/adm_tb.sv
index 76b5a4e..09dc7a8 100644
--- a/tb/adm_tb.sv
+++ b/tb/adm_tb.sv
@@ -737,7 +737,9 @@ module adm_tb;
     if (model.judge_status) begin
       checked_status++;
       if (trace_status[slot] !== model.status && trace_status[slot] !== model.status_other)
-        error($sformatf("cycle %0d: pool_status %08h, expected %08h", m, trace_status[slot], model.status));
+        error($sformatf("cycle %0d: pool_status %08h, expected %08h%s", m, trace_status[slot], model.status,
+                        model.status_other != model.status ?
+                        $sformatf(" or %08h (landing window)", model.status_other) : ""));
     end
   endfunction
 
@@ -2182,6 +2184,275 @@ module adm_tb;
     case_end("config_after_reset", errors_before);
   endtask
 
+  // Pool status cases
+
+  // Open packet that holds cells of one pool
+  class held_packet;
+    int pipe;
+    int tag;
+    int in_port;
+    int out_port;
+    int flow;
+    int cells;
+    string label;
+  endclass
+
+  held_packet held_packets[4][$];
+  bit held_tag[4][64];
+  bit held_port[4][32];
+  int status_size[4];
+  int status_serial[4];
+  string verdict_labels[$];
+  int verdict_flags[$];
+  int verdict_cells[$];
+
+  function automatic int held_cells(int pool);
+    int total;
+    total = 0;
+    for (int i = 0; i < held_packets[pool].size(); i++)
+      total += held_packets[pool][i].cells;
+    return total;
+  endfunction
+
+  function automatic int free_cells(int pool);
+    int free;
+    free = status_size[pool] - held_cells(pool);
+    return free < 0 ? 0 : free;
+  endfunction
+
+  function automatic void forget_held_packets();
+    for (int p = 0; p < 4; p++) begin
+      held_packets[p].delete();
+      for (int t = 0; t < 64; t++)
+        held_tag[p][t] = 0;
+      for (int o = 0; o < 32; o++)
+        held_port[p][o] = 0;
+    end
+  endfunction
+
+  // Each pool owns the cycles start + 4k + pool of a step, so that no two
+  // pools post on one pipe in one cycle. Returns the last cycle used.
+  function automatic int move_pool(int pool, int target_free, int start, string name);
+    held_packet packet;
+    int change;
+    int slot;
+    int at;
+    change = free_cells(pool) - target_free;
+    slot = 0;
+    at = start;
+
+    // admit packets of up to 64 cells, each on a queue of its own
+    while (change > 0) begin
+      packet = new;
+      packet.cells = change > 64 ? 64 : change;
+      packet.pipe = (pool + status_serial[pool]) % 4;
+      packet.in_port = status_serial[pool] % 8;
+      packet.flow = 1000 + 64 * pool + status_serial[pool] % 64;
+      packet.tag = 16 * pool;
+      while (packet.tag < 16 * pool + 16 && held_tag[packet.pipe][packet.tag])
+        packet.tag++;
+      packet.out_port = 0;
+      while (packet.out_port < 32 && held_port[pool][packet.out_port])
+        packet.out_port++;
+      if (packet.tag == 16 * pool + 16 || packet.out_port == 32) begin
+        error($sformatf("%s: pool %0d has no free tag or queue left", name, pool));
+        return at;
+      end
+      packet.label = $sformatf("%s_pool%0d_%0d", name, pool, status_serial[pool]);
+      status_serial[pool]++;
+      at = start + 4 * slot + pool;
+      post_sop(at, packet.pipe, packet.tag, packet.in_port, pool, packet.out_port, pool, 1,
+               length_of(packet.cells), packet.flow, packet.label);
+      held_tag[packet.pipe][packet.tag] = 1;
+      held_port[pool][packet.out_port] = 1;
+      held_packets[pool].push_back(packet);
+      verdict_labels.push_back(packet.label);
+      verdict_flags.push_back(-1);
+      verdict_cells.push_back(packet.cells);
+      change -= packet.cells;
+      slot++;
+    end
+
+    // end the newest packets with no cells, which returns all they reserved
+    while (change < 0) begin
+      if (held_packets[pool].size() == 0 || held_packets[pool][$].cells > -change) begin
+        error($sformatf("%s: pool %0d cannot give back exactly %0d cells", name, pool, -change));
+        return at;
+      end
+      packet = held_packets[pool].pop_back();
+      at = start + 4 * slot + pool;
+      post_eop(at, packet.pipe, packet.tag, 0, packet.flow, {packet.label, "_eop"});
+      held_tag[packet.pipe][packet.tag] = 0;
+      held_port[pool][packet.out_port] = 0;
+      verdict_labels.push_back({packet.label, "_eop"});
+      verdict_flags.push_back(0);
+      verdict_cells.push_back(0);
+      change += packet.cells;
+      slot++;
+    end
+    return at;
+  endfunction
+
+  // Check every byte of pool_status by hand against the free space that the
+  // bench expects, and POOL_OCC against the cells it holds.
+  task automatic check_status(string name);
+    bit [31:0] value;
+    bit [31:0] data;
+    bit [7:0] lane;
+    int free[4];
+    int units;
+
+    // hold still for eight cycles
+    value = pool_status;
+    for (int k = 0; k < 8; k++) begin
+      if (pool_status !== value)
+        error($sformatf("%s: pool_status went from %08h to %08h while the pools were idle", name, value,
+                        pool_status));
+      idle(1);
+    end
+
+    for (int p = 0; p < 4; p++) begin
+      free[p] = free_cells(p);
+      units = free[p] >> 6;
+      if (units > 127)
+        units = 127;
+      lane = value[8 * p +: 8];
+      if (lane[7] !== (free[p] < 64))
+        error($sformatf("%s: pool %0d with %0d free cells shows pool_status bit 7 = %0d, expected %0d", name, p,
+                        free[p], lane[7], free[p] < 64));
+      if (lane[6:0] !== 7'(units))
+        error($sformatf("%s: pool %0d with %0d free cells shows pool_status bits 6..0 = %0d, expected %0d", name,
+                        p, free[p], lane[6:0], units));
+    end
+    $display("  %s: free %0d, %0d, %0d, %0d cells, pool_status %08h", name, free[0], free[1], free[2], free[3],
+             value);
+
+    // read back the balances behind it
+    for (int p = 0; p < 4; p++) begin
+      ahb_read(32'h0300 + 4 * p, data);
+      if (data !== 32'(held_cells(p)))
+        error($sformatf("%s: POOL_OCC[%0d] = %0d, expected %0d", name, p, $signed(data), held_cells(p)));
+    end
+  endtask
+
+  // Move every pool to its target, then check the verdicts and the status
+  task automatic status_step(string name, int target[4]);
+    int start;
+    int last;
+    int at;
+    start = cycle + 2;
+    last = start;
+    verdict_labels.delete();
+    verdict_flags.delete();
+    verdict_cells.delete();
+    for (int p = 0; p < 4; p++) begin
+      at = move_pool(p, target[p], start, name);
+      if (at > last)
+        last = at;
+    end
+
+    // wait for the adjustments, which act 17 cycles after the EOP and show 3 cycles later
+    wait_cycle(last + 30);
+    for (int i = 0; i < verdict_labels.size(); i++)
+      expect_verdict(verdict_labels[i], 1, 0, verdict_flags[i], 0, 0, verdict_cells[i]);
+    check_status(name);
+  endtask
+
+  // Space the writes so that no two landing windows overlap, which the
+  // model does not follow.
+  task automatic set_pool_sizes(int sizes[4]);
+    for (int p = 0; p < 4; p++) begin
+      write_config(CFG_POOL_SIZE + p, sizes[p]);
+      status_size[p] = sizes[p];
+      idle(24);
+    end
+  endtask
+
+  // Each pool walks from empty down to no free space and back. Pool p runs p
+  // steps behind pool 0, so the four bytes stand at different points.
+  task automatic walk_pools(string name, int sizes[4]);
+    int path[11];
+    int target[4];
+    int index;
+    path = '{-1, 65, 64, 63, 1, 0, 1, 63, 64, 65, -1};
+    set_pool_sizes(sizes);
+    for (int step = 0; step <= 13; step++) begin
+      for (int p = 0; p < 4; p++) begin
+        index = step - p;
+        if (index < 0)
+          index = 0;
+        if (index > 10)
+          index = 10;
+        target[p] = path[index] < 0 ? sizes[p] : path[index];
+      end
+      status_step($sformatf("%s_%0d", name, step), target);
+    end
+  endtask
+
+  task automatic run_pool_status();
+    int start;
+    int errors_before;
+    int sizes[4];
+    int target[4];
+    int points[5];
+    bit [31:0] value;
+    string seen;
+    points = '{0, 1, 63, 64, 65};
+    for (int p = 0; p < 4; p++)
+      status_serial[p] = 0;
+    forget_held_packets();
+
+    // walk the pools with admitted and ended packets
+    case_begin("pool_status_traffic");
+    errors_before = errors;
+    sizes = '{200, 270, 340, 410};
+    walk_pools("traffic", sizes);
+    case_end("pool_status_traffic", errors_before);
+
+    // reset the core with every pool near full
+    case_begin("pool_status_core_reset");
+    errors_before = errors;
+    target = '{0, 1, 63, 64};
+    status_step("before_reset", target);
+    start = cycle + 2;
+    core_reset(start, 2);
+    wait_cycle(start);
+    seen = "";
+    for (int k = 0; k < 12; k++) begin
+      if (k == 0 || pool_status !== value)
+        seen = {seen, $sformatf(" %08h", pool_status)};
+      value = pool_status;
+      idle(1);
+    end
+    $display("  pool_status in cycles %0d to %0d, open while the reset acts:%s", start, start + 11, seen);
+    settle_after_reset();
+    forget_held_packets();
+    for (int p = 0; p < 4; p++) begin
+      status_size[p] = 8192;
+      ahb_expect(config_address(CFG_POOL_SIZE + p), 8192);
+    end
+    check_status("after_reset");
+    case_end("pool_status_core_reset", errors_before);
+
+    // set the free space of empty pools by their size alone
+    case_begin("pool_status_sizes");
+    errors_before = errors;
+    for (int round = 0; round < 5; round++) begin
+      for (int p = 0; p < 4; p++)
+        sizes[p] = points[(round + p) % 5];
+      set_pool_sizes(sizes);
+      check_status($sformatf("sizes_%0d", round));
+    end
+    case_end("pool_status_sizes", errors_before);
+
+    // walk again after the reset, from other sizes
+    case_begin("pool_status_after_reset");
+    errors_before = errors;
+    sizes = '{65, 128, 500, 1000};
+    walk_pools("traffic_after_reset", sizes);
+    case_end("pool_status_after_reset", errors_before);
+  endtask
+
   // Processes
 
   initial begin
@@ -2313,6 +2584,10 @@ module adm_tb;
         cycle_limit = 90000;
         run_directed_c();
       end
+      "pool_status": begin
+        cycle_limit = 15000;
+        run_pool_status();
+      end
       default:
         error($sformatf("unknown test %s", test_name));
     endcase
