diff --git a/design.json b/design.json
index 116e0b2..75bf70b 100644
--- a/design.json
+++ b/design.json
@@ -65,8 +65,8 @@
       "+test=estimates",
       "+test=identity",
       "+test=saturation",
-      "+test=late_ready",
-      "+test=slot_release",
+      "+test=saturated_read",
+      "+test=late_ready,slot_release",
       "+test=realign",
       "+test=stress +seed=2"
     ]
diff --git a/tb/kromeriz_pnc_tb.sv b/tb/kromeriz_pnc_tb.sv
index 2ebd11c..7b25ed6 100644
--- a/tb/kromeriz_pnc_tb.sv
+++ b/tb/kromeriz_pnc_tb.sv
@@ -18,7 +18,8 @@ module kromeriz_pnc_tb;
 
   // register map
   localparam logic [11:0] A_ID = 12'h000, A_CTRL = 12'h004, A_LOADING = 12'h008, A_COUNT = 12'h00C;
-  localparam logic [11:0] A_STATUS = 12'h010, A_SYMCOUNT = 12'h014, A_START0 = 12'h040, A_START1 = 12'h080;
+  localparam logic [11:0] A_STATUS = 12'h010, A_SYMCOUNT = 12'h014, A_SATURATED = 12'h018;
+  localparam logic [11:0] A_START0 = 12'h040, A_START1 = 12'h080;
   localparam logic [31:0] ID_VALUE = 32'h504E_4301;
 
   // status bits
@@ -161,6 +162,7 @@ module kromeriz_pnc_tb;
   logic [23:0] out1_mem [NCASE*MAXSYM*SC];
   logic [31:0] taps_mem [NCASE*MAXSYM*3];
   logic [31:0] plan_mem [NCASE*MAXSYM];
+  logic [15:0] count_mem [NCASE*MAXSYM];
   logic [63:0] est_mem  [NCASE*MAXLOAD*128];
   logic [23:0] cfg_mem  [NCASE*MAXCFG*CFGLINES];
   int nsym [NCASE] = '{default: 0};
@@ -184,6 +186,10 @@ module kromeriz_pnc_tb;
     return plan_mem[c * MAXSYM + s];
   endfunction
 
+  function automatic int saturated_count(int c, int s);
+    return int'(count_mem[c * MAXSYM + s]);
+  endfunction
+
   function automatic logic [23:0] cfg_line(int c, int n, int line);
     return cfg_mem[(c * MAXCFG + n) * CFGLINES + line];
   endfunction
@@ -274,8 +280,10 @@ module kromeriz_pnc_tb;
     foreach (hexbuf[i]) out1_mem[base + i] = hexbuf[i][23:0];
     if (read_hex({dir, "/taps.hex"}) != nsym[c] * 3) ok = 0;
     foreach (hexbuf[i]) taps_mem[c * MAXSYM * 3 + i] = hexbuf[i][31:0];
+    if (read_hex({dir, "/saturated.hex"}) != nsym[c]) ok = 0;
+    foreach (hexbuf[i]) count_mem[c * MAXSYM + i] = hexbuf[i][15:0];
     if (!ok) begin
-      fail($sformatf("%s: symbol, output or tap files do not match the %0d symbols of the plan", dir, nsym[c]));
+      fail($sformatf("%s: symbol, output, tap or count files do not match the %0d symbols of the plan", dir, nsym[c]));
       return 0;
     end
 
@@ -289,17 +297,25 @@ module kromeriz_pnc_tb;
     for (int s = 0; s < nsym[c]; s++) begin
       logic [31:0] p = plan(c, s);
       int mismatches = 0;
+      int count = 0;
       bit saturated = 0;
       if (p[23:16] != 8'hFF && int'(p[23:16]) >= nload[c]) ok = 0;
       if (int'(p[15:8]) >= ncfg[c]) ok = 0;
       if (p[7:4] != 0) ok = 0;
       for (int layer = 0; layer < 2; layer++)
-        for (int k = 0; k < SC; k++)
-          if (sweep_point(c, s, layer, k, saturated) != out_word(c, s, layer, k)) mismatches++;
+        for (int k = 0; k < SC; k++) begin
+          bit clipped = 0;
+          if (sweep_point(c, s, layer, k, clipped) != out_word(c, s, layer, k)) mismatches++;
+          saturated |= clipped;
+          count += int'(clipped);
+        end
       if (mismatches != 0)
         fail($sformatf("%s: symbol %0d: %0d outputs disagree with the sweep of taps.hex", dir, s, mismatches));
       if (saturated != p[1])
         fail($sformatf("%s: symbol %0d: saturation flag %0d, but the sweep saturates: %0d", dir, s, p[1], saturated));
+      if (count != saturated_count(c, s))
+        fail($sformatf("%s: symbol %0d: saturated.hex counts %0d subcarriers, the sweep %0d", dir, s,
+                       saturated_count(c, s), count));
       if (p[23:16] == 8'hFF)
         for (int k = 0; k < SC; k++)
           if (out_word(c, s, 0, k) != sym_word(c, s, 0, k) || out_word(c, s, 1, k) != sym_word(c, s, 1, k)) begin
@@ -404,6 +420,7 @@ module kromeriz_pnc_tb;
   logic [LANES*24-1:0] dm_prev_data = '0;
   int beat = 0;
   int syms_out = 0;
+  int last_count = 0;
   int syms_checked = 0;
   int beat_errors = 0;
   bit in_sweep = 0;
@@ -411,6 +428,15 @@ module kromeriz_pnc_tb;
   longint sweep_cycles_max = 0;
   bit sweep_exact = 0;
 
+  // completed symbols, as SATURATED and SYMBOL_COUNT give them
+  typedef struct {
+    int symbols;
+    int count;
+    realtime at;
+  } done_t;
+
+  done_t done_q[$];
+
   // one window over back-to-back sweeps, from the first beat of the first symbol to the last beat of the last
   bit window_armed = 0, window_open = 0;
   longint window_cycles = 0, window_ready = 0, window_beats = 0;
@@ -542,6 +568,8 @@ module kromeriz_pnc_tb;
       void'(exp_q.pop_front());
       beat = 0;
       syms_out++;
+      last_count = e.identity ? 0 : saturated_count(e.c, e.s);
+      done_q.push_back('{syms_out, last_count, last_clk_edge});
       syms_checked++;
       in_sweep = 0;
       if (sweep_cycles_now > sweep_cycles_max) sweep_cycles_max = sweep_cycles_now;
@@ -662,6 +690,7 @@ module kromeriz_pnc_tb;
       in_sweep = 0;
       window_open = 0;
       syms_out = 0;
+      last_count = 0;
       bound_key = -1;
       if (est_q.size() != 0 && est_pos != 0) est_q[0].complete = 0;
       core_resets++;
@@ -688,6 +717,7 @@ module kromeriz_pnc_tb;
     bit ready;
     logic [1:0] trans;
     logic [2:0] size;
+    realtime at;
   } ahb_op_t;
 
   ahb_op_t ahb_ops[$];
@@ -703,11 +733,28 @@ module kromeriz_pnc_tb;
     o.ready = 1;
     o.trans = 2'b10;
     o.size = 3'b010;
+    o.at = 0;
     return o;
   endfunction
 
+  // a second master thread waits for the bus, and the reader of saturated_read lets it in between bursts
+  bit ahb_busy = 0;
+  int ahb_waiting = 0;
+
   task automatic ahb_run();
-    int n = ahb_ops.size();
+    ahb_drive(ahb_ops);
+  endtask
+
+  // at is the hclk edge that samples the address phase
+  task automatic ahb_drive(ref ahb_op_t ops[$]);
+    int n;
+    if (ahb_busy) begin
+      ahb_waiting++;
+      while (ahb_busy) @(negedge hclk);
+      ahb_waiting--;
+    end
+    ahb_busy = 1;
+    n = ops.size();
     for (int i = 0; i <= n; i++) begin
       @(negedge hclk);
       if (i == 0 && ahb_release_reset) begin
@@ -715,16 +762,17 @@ module kromeriz_pnc_tb;
         ahb_release_reset = 0;
       end
       if (i > 0) begin
-        if (ahb_ops[i-1].write) hwdata = ahb_ops[i-1].wdata;
-        else ahb_ops[i-1].rdata = hrdata;
+        if (ops[i-1].write) hwdata = ops[i-1].wdata;
+        else ops[i-1].rdata = hrdata;
       end
       if (i < n) begin
-        hsel = ahb_ops[i].sel;
-        htrans = ahb_ops[i].trans;
-        hready = ahb_ops[i].ready;
-        hwrite = ahb_ops[i].write;
-        haddr = ahb_ops[i].addr;
-        hsize = ahb_ops[i].size;
+        hsel = ops[i].sel;
+        htrans = ops[i].trans;
+        hready = ops[i].ready;
+        hwrite = ops[i].write;
+        haddr = ops[i].addr;
+        hsize = ops[i].size;
+        ops[i].at = $realtime + hclk_period / 2.0;
       end else begin
         hsel = 0;
         htrans = 2'b00;
@@ -733,6 +781,7 @@ module kromeriz_pnc_tb;
         haddr = 12'(rand32());
       end
     end
+    ahb_busy = 0;
   endtask
 
   task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
@@ -787,6 +836,96 @@ module kromeriz_pnc_tb;
     expect_read(A_SYMCOUNT, syms_out, what);
   endtask
 
+  // SATURATED and SYMBOL_COUNT once they have settled
+  task automatic expect_saturated(string what);
+    logic [31:0] pair, symbols;
+    ahb_ops.delete();
+    ahb_ops.push_back(ahb_op(0, A_SATURATED));
+    ahb_ops.push_back(ahb_op(0, A_SYMCOUNT));
+    ahb_run();
+    pair = ahb_ops[0].rdata;
+    symbols = ahb_ops[1].rdata;
+    if (pair !== {16'(syms_out), 3'b0, 13'(last_count)})
+      fail($sformatf("%s: SATURATED %h (SYMBOL %0d, COUNT %0d), expected SYMBOL %0d, COUNT %0d", what, pair,
+                     pair[31:16], pair[12:0], syms_out % 65536, last_count));
+    if (symbols !== syms_out) fail($sformatf("%s: SYMBOL_COUNT %0d, expected %0d", what, symbols, syms_out));
+    if (pair[31:16] !== symbols[15:0])
+      fail($sformatf("%s: SATURATED.SYMBOL %0d does not pair with SYMBOL_COUNT %0d", what, pair[31:16], symbols));
+  endtask
+
+  // E-1 SATURATED after each of the next symbols
+  task automatic follow_symbols(int count, string what);
+    for (int i = 0; i < count; i++) begin
+      int checked = syms_checked;
+      longint limit = cyc + 60000;
+      while (syms_checked == checked) begin
+        if (cyc > limit) begin
+          fail($sformatf("%s: symbol %0d never left", what, i));
+          finish_run();
+        end
+        @(negedge clk);
+      end
+      status_settle();
+      expect_saturated($sformatf("%s, symbol %0d", what, i));
+    end
+  endtask
+
+  // What SATURATED and SYMBOL_COUNT may show over a stretch of reads, in order. A view must not be read
+  // before its from time, and once its by time has passed no earlier view may be read.
+  localparam real NEVER = 1.0e12;
+  localparam int FOLLOW_HCLK = 15;
+
+  typedef struct {
+    logic [31:0] pair;
+    logic [31:0] symbols;
+    realtime from;
+    realtime by;
+    realtime seen;
+  } view_t;
+
+  view_t views[$];
+
+  function automatic void add_view(int symbols, int count, realtime from, realtime by);
+    views.push_back('{{16'(symbols), 3'b0, 13'(count)}, 32'(symbols), from, by, -1.0});
+  endfunction
+
+  function automatic void check_reads(ref ahb_op_t ops[$], input string what);
+    int at = 0;
+    int bad = 0;
+    foreach (ops[i]) begin
+      int found = -1;
+      if (ops[i].write || (ops[i].addr != A_SATURATED && ops[i].addr != A_SYMCOUNT)) continue;
+      for (int j = at; j < views.size() && found < 0; j++)
+        if ((ops[i].addr == A_SATURATED ? ops[i].rdata === views[j].pair : ops[i].rdata === views[j].symbols) &&
+            ops[i].at >= views[j].from)
+          found = j;
+      if (found < 0) begin
+        bad++;
+        if (bad <= 4)
+          fail($sformatf("%s: read %0d of %03h at %0.1f ns gave %h, not a value the core can show then (view %0d is %h, %0d)",
+                         what, i, ops[i].addr, ops[i].at, ops[i].rdata, at, views[at].pair, views[at].symbols));
+        continue;
+      end
+      for (int j = found + 1; j < views.size(); j++)
+        if (ops[i].at >= views[j].by) begin
+          bad++;
+          if (bad <= 4)
+            fail($sformatf("%s: read %0d of %03h at %0.1f ns gave %h, %0.1f hclk cycles after it should show %h, %0d",
+                           what, i, ops[i].addr, ops[i].at, ops[i].rdata, (ops[i].at - views[j].by) / hclk_period,
+                           views[j].pair, views[j].symbols));
+        end
+      if (views[found].seen < 0) views[found].seen = ops[i].at;
+      at = found;
+    end
+  endfunction
+
+  // back-to-back reads, alternating with SYMBOL_COUNT where both is set
+  task automatic read_burst(int count, bit both);
+    ahb_ops.delete();
+    for (int i = 0; i < count; i++) ahb_ops.push_back(ahb_op(0, both && i % 2 == 1 ? A_SYMCOUNT : A_SATURATED));
+    ahb_run();
+  endtask
+
   // a two-flop crossing each way keeps COMMIT set for the first read after the write
   task automatic commit();
     logic [31:0] ctrl;
@@ -935,6 +1074,8 @@ module kromeriz_pnc_tb;
   endtask
 
   task automatic init();
+    watchdog_cycles = cyc + 200000;
+    committed_key = -1;
     rst_n = 0;
     hresetn = 0;
     rng = seed == 0 ? 32'h2545_F491 : 32'(seed) * 32'h9E37_79B9;
@@ -948,7 +1089,7 @@ module kromeriz_pnc_tb;
   endtask
 
   // the binding of each symbol follows the plan: configuration, commit, load, then the symbols of that load
-  task automatic run_case(int c, bit serial = 0, int max_lag = 0);
+  task automatic run_case(int c, bit serial = 0, int max_lag = 0, bit saturated = 0);
     logic [6:0] want;
     need_case(c);
     for (int s = 0; s < nsym[c]; s++) begin
@@ -969,6 +1110,7 @@ module kromeriz_pnc_tb;
       if (serial) begin
         wait_outputs($sformatf("%s symbol %0d", case_name[c], s));
         check_status(plan_status(p[7:0]), $sformatf("%s symbol %0d", case_name[c], s));
+        if (saturated) expect_saturated($sformatf("%s symbol %0d", case_name[c], s));
         clear_status();
       end
     end
@@ -998,6 +1140,7 @@ module kromeriz_pnc_tb;
     sweep_exact = 1;
     run_case(NOMINAL);
     run_case(NOMINAL);
+    follow_symbols(2 * nsym[NOMINAL], "workload");
     wait_outputs("workload");
     $display("FIGURE sweep_cycles %0d", sweep_cycles_max);
     $display("FIGURE lanes %0d", $bits(dm_data) / 24);
@@ -1040,7 +1183,7 @@ module kromeriz_pnc_tb;
 
   // DR-1, DR-7 core reset in mid-traffic
   task automatic test_core_reset();
-    logic [31:0] status_before, got;
+    logic [31:0] status_before, saturated_before, got;
     longint release_cyc;
     longint taken [3] = '{-1, -1, -1};
     longint total_at_release [2];
@@ -1049,6 +1192,7 @@ module kromeriz_pnc_tb;
     int switch_load, switch_cfg;
     need_case(NOMINAL);
     need_case(SWITCH);
+    need_case(SATURATION);
     switch_load = int'(plan(SWITCH, 2)[23:16]);
     switch_cfg = int'(plan(SWITCH, 2)[15:8]);
     init();
@@ -1071,6 +1215,8 @@ module kromeriz_pnc_tb;
                      fft_valid, est_valid, dm_valid, beat));
     ahb_read(A_STATUS, status_before);
     expect_read(A_SYMCOUNT, 1, "SYMBOL_COUNT before the core reset");
+    expect_saturated("before the core reset");
+    saturated_before = {16'd1, 3'b0, 13'(last_count)};
     reset_handshakes = '{0, 0, 0, 0};
     core_reset_assert();
 
@@ -1078,6 +1224,8 @@ module kromeriz_pnc_tb;
     repeat (4) @(negedge clk);
     expect_read(A_ID, ID_VALUE, "ID during core reset");
     expect_read(A_STATUS, status_before, "STATUS during core reset");
+    expect_read(A_SATURATED, saturated_before, "SATURATED during core reset");
+    expect_read(A_SYMCOUNT, 1, "SYMBOL_COUNT during core reset");
     ahb_write(A_LOADING, 32'h00AB_CDEF);
     expect_read(A_LOADING, 32'h00AB_CDEF, "LOADING during core reset");
     write_config(SWITCH, switch_cfg);
@@ -1109,6 +1257,7 @@ module kromeriz_pnc_tb;
     commit_wait();
     status_settle();
     expect_read(A_SYMCOUNT, 0, "SYMBOL_COUNT after the core reset");
+    expect_read(A_SATURATED, 0, "SATURATED after the core reset");
 
     // the tail of the cut load is rejected, the next complete load is used
     wait_est_idle("tail of the cut load");
@@ -1123,6 +1272,7 @@ module kromeriz_pnc_tb;
                  plan_status(plan(SWITCH, 2)[7:0] | plan(SWITCH, 3)[7:0]), "after the core reset",
                  case_status(NOMINAL));
     check_symbol_count("after the core reset");
+    expect_saturated("after the core reset");
     ahb_read(A_LOADING, got);
     if (got !== {8'h00, cfg_line(SWITCH, switch_cfg, 0)}) fail("LOADING lost during the core reset");
 
@@ -1146,6 +1296,53 @@ module kromeriz_pnc_tb;
       expect_symbol(c, s);
       wait_outputs($sformatf("commit during a core reset, phase %0d", phase));
     end
+
+    saturated_core_reset();
+  endtask
+
+  // E-2 a core reset with back-to-back reads from its start to past the core's first status after it
+  task automatic core_reset_reads(string what);
+    realtime released;
+    core_reset_assert();
+    fork
+      begin
+        repeat (40) @(negedge clk);
+        core_reset_release();
+        released = $realtime;
+      end
+      read_burst(90, 1);
+    join
+    add_view(0, 0, released + 63 * clk_period, released + 65 * clk_period + FOLLOW_HCLK * hclk_period);
+    check_reads(ahb_ops, what);
+    $display("%s: zero read %0.1f clk cycles after rst_n rose", what, (views[views.size() - 1].seen - released) / clk_period);
+  endtask
+
+  task automatic saturated_core_reset();
+    int checked = syms_checked;
+    done_t done;
+
+    // reset in mid-sweep: the pair from before it, then zero
+    run_case(SATURATION);
+    while (!(syms_checked == checked + 1 && beat >= BEATS / 4)) @(negedge clk);
+    status_settle();
+    expect_saturated("before a core reset in mid-sweep");
+    views.delete();
+    add_view(syms_out, last_count, 0, NEVER);
+    core_reset_reads("core reset in mid-sweep");
+
+    // reset just after a symbol completed, whose pair can still arrive during the reset
+    checked = syms_checked;
+    run_case(SATURATION);
+    follow_symbols(1, "after a core reset in mid-sweep");
+    views.delete();
+    add_view(syms_out, last_count, 0, NEVER);
+    while (syms_checked == checked + 1) @(negedge clk);
+    done = done_q[$];
+    add_view(done.symbols, done.count, done.at, NEVER);
+    core_reset_reads("core reset after a completed symbol");
+
+    run_case(SATURATION);
+    follow_symbols(2, "after a core reset at a completed symbol");
   endtask
 
   task automatic commit_wait();
@@ -1183,7 +1380,9 @@ module kromeriz_pnc_tb;
     ahb_ops.push_back(ahb_op(0, A_START1 + 12'h03C));
     ahb_ops.push_back(ahb_op(0, A_CTRL));
     ahb_ops.push_back(ahb_op(0, A_ID));
+    for (int i = 0; i < 40; i++) ahb_ops.push_back(ahb_op(0, i % 2 == 0 ? A_SATURATED : A_SYMCOUNT));
     ahb_run();
+    fabric_reset_views("fabric reset");
     if (ahb_ops[1].rdata !== 32'h0012_3456) fail($sformatf("write in the first cycle after hresetn lost: %h", ahb_ops[1].rdata));
     for (int i = 2; i < 6; i++)
       if (ahb_ops[i].rdata !== 0) fail($sformatf("register %03h is %h after hresetn", ahb_ops[i].addr, ahb_ops[i].rdata));
@@ -1202,6 +1401,38 @@ module kromeriz_pnc_tb;
     wait_outputs("after the fabric reset");
     check_status(plan_status(plan(NOMINAL, 2)[7:0]), "symbol after the fabric reset");
     check_symbol_count("end of fabric reset");
+    expect_saturated("end of fabric reset");
+
+    saturated_fabric_reset();
+  endtask
+
+  // E-2 zero for the first 16 hclk cycles after hresetn rises, then the core's pair. The cycles count from
+  // the edge before the bench raises hresetn, where a fabric would release it, and a read counts in its data
+  // phase, so the 16th read after the release may already show the pair.
+  function automatic void fabric_reset_views(string what);
+    realtime released = ahb_ops[0].at - hclk_period;
+    views.delete();
+    add_view(0, 0, released, released);
+    add_view(syms_out, last_count, released + 16 * hclk_period, released + (16 + FOLLOW_HCLK) * hclk_period);
+    check_reads(ahb_ops, what);
+    $display("%s: pair read %0.1f hclk cycles after hresetn rose", what, (views[1].seen - released) / hclk_period);
+  endfunction
+
+  task automatic saturated_fabric_reset();
+    int checked = syms_checked;
+    run_case(SATURATION);
+    while (!(syms_checked == checked + 1 && beat >= BEATS / 4)) @(negedge clk);
+    status_settle();
+    expect_saturated("before a fabric reset in mid-sweep");
+    @(negedge hclk);
+    hresetn = 0;
+    repeat (6) @(negedge hclk);
+    ahb_release_reset = 1;
+    read_burst(60, 1);
+    fabric_reset_views("fabric reset in mid-sweep");
+    wait_outputs("after a fabric reset in mid-sweep");
+    status_settle();
+    expect_saturated("after a fabric reset in mid-sweep");
   endtask
 
   task automatic ahb_ignored(string what, bit sel, logic [1:0] trans, bit ready);
@@ -1216,7 +1447,7 @@ module kromeriz_pnc_tb;
 
   task automatic test_registers();
     logic [31:0] got, want;
-    logic [11:0] unmapped [12] = '{12'h018, 12'h01C, 12'h020, 12'h03C, 12'h0C0, 12'h0FC, 12'h100, 12'h408,
+    logic [11:0] unmapped [12] = '{12'h024, 12'h01C, 12'h020, 12'h03C, 12'h0C0, 12'h0FC, 12'h100, 12'h408,
                                    12'h440, 12'h808, 12'h8C0, 12'hFFC};
     logic [6:0] st;
     need_case(NOMINAL);
@@ -1237,6 +1468,7 @@ module kromeriz_pnc_tb;
     expect_read(A_COUNT, 0, "CHUNK_COUNT reset");
     expect_read(A_STATUS, 0, "STATUS reset");
     expect_read(A_SYMCOUNT, 0, "SYMBOL_COUNT reset");
+    expect_read(A_SATURATED, 0, "SATURATED reset");
     for (int i = 0; i < 16; i++) begin
       expect_read(A_START0 + 12'(4 * i), 0, "CHUNK_START0 reset");
       expect_read(A_START1 + 12'(4 * i), 0, "CHUNK_START1 reset");
@@ -1254,6 +1486,7 @@ module kromeriz_pnc_tb;
     ahb_ops.push_back(ahb_op(1, A_STATUS, '1));
     ahb_ops.push_back(ahb_op(1, A_ID, 32'h0));
     ahb_ops.push_back(ahb_op(1, A_SYMCOUNT, '1));
+    ahb_ops.push_back(ahb_op(1, A_SATURATED, '1));
     ahb_run();
     expect_read(A_LOADING, 32'h00FF_FFFF, "LOADING ones");
     expect_read(A_COUNT, 32'h0000_1F1F, "CHUNK_COUNT ones");
@@ -1265,6 +1498,7 @@ module kromeriz_pnc_tb;
     expect_read(A_STATUS, 0, "STATUS after writing ones while clear");
     expect_read(A_ID, ID_VALUE, "ID is read-only");
     expect_read(A_SYMCOUNT, 0, "SYMBOL_COUNT is read-only");
+    expect_read(A_SATURATED, 0, "SATURATED is read-only");
 
     // distinct values show any aliasing
     ahb_ops.delete();
@@ -1517,8 +1751,68 @@ module kromeriz_pnc_tb;
   task automatic test_saturation();
     need_case(SATURATION);
     init();
-    run_case(SATURATION, 1);
+    run_case(SATURATION, 1, 0, 1);
     check_symbol_count("saturation");
+    expect_saturated("saturation");
+  endtask
+
+  // the reader keeps the bus from the last beats of a symbol until its pair must have arrived
+  function automatic bit symbol_ending();
+    if (exp_q.size() != 0 && beat >= BEATS - 200) return 1;
+    return done_q.size() != 0 && $realtime < done_q[$].at + 2 * FOLLOW_HCLK * hclk_period;
+  endfunction
+
+  // E-3 back-to-back reads of SATURATED while symbols of different counts complete
+  task automatic test_saturated_read();
+    ahb_op_t reads[$];
+    bit reading = 1;
+    int first;
+    real lag, lag_min = NEVER, lag_max = 0;
+    need_case(SATURATION);
+    need_case(STRESS);
+    init();
+    first = done_q.size();
+    fork
+      begin
+        run_case(SATURATION);
+        run_case(STRESS);
+        run_case(SATURATION);
+        wait_outputs("saturated_read");
+        repeat (2 * FOLLOW_HCLK) @(negedge hclk);
+        reading = 0;
+      end
+      while (reading) begin
+        ahb_op_t burst[$];
+        while (ahb_busy || (ahb_waiting != 0 && !symbol_ending())) @(negedge hclk);
+        for (int i = 0; i < 32; i++) burst.push_back(ahb_op(0, A_SATURATED));
+        ahb_drive(burst);
+        foreach (burst[i]) reads.push_back(burst[i]);
+      end
+    join
+
+    views.delete();
+    add_view(0, 0, 0, NEVER);
+    for (int i = first; i < done_q.size(); i++)
+      add_view(done_q[i].symbols, done_q[i].count, done_q[i].at, done_q[i].at + FOLLOW_HCLK * hclk_period);
+    check_reads(reads, "saturated_read");
+    for (int j = 1; j < views.size(); j++) begin
+      if (views[j].seen < 0) begin
+        fail($sformatf("saturated_read: SYMBOL %0d, COUNT %0d never read", views[j].pair[31:16], views[j].pair[12:0]));
+        continue;
+      end
+      lag = (views[j].seen - views[j].from) / hclk_period;
+      if (views[j].seen > views[j].by + hclk_period)
+        fail($sformatf("saturated_read: SYMBOL %0d first read %0.1f hclk cycles after its last beat, the reads left a gap",
+                       views[j].pair[31:16], lag));
+      if (lag < lag_min) lag_min = lag;
+      if (lag > lag_max) lag_max = lag;
+    end
+    $display("saturated_read: %0d reads over %0d symbols, first read of each pair %0.1f to %0.1f hclk cycles after its last beat",
+             reads.size(), views.size() - 1, lag_min, lag_max);
+    if (views.size() != 2 * nsym[SATURATION] + nsym[STRESS] + 1) fail("saturated_read: symbols missing");
+    check_status(case_status(SATURATION) | case_status(STRESS), "saturated_read");
+    check_symbol_count("saturated_read");
+    expect_saturated("saturated_read");
   endtask
 
   // DR-10 a demapper that answers dm_valid
@@ -1727,26 +2021,37 @@ module kromeriz_pnc_tb;
     clear_status();
   endtask
 
+  task automatic run_test(string name);
+    case (name)
+      "workload":       test_workload();
+      "backpressure":   test_backpressure(NOMINAL);
+      "stress":         test_backpressure(STRESS);
+      "core_reset":     test_core_reset();
+      "fabric_reset":   test_fabric_reset();
+      "registers":      test_registers();
+      "estimates":      test_estimates();
+      "identity":       test_identity();
+      "saturation":     test_saturation();
+      "saturated_read": test_saturated_read();
+      "late_ready":     test_late_ready();
+      "slot_release":   test_slot_release();
+      "realign":        test_realign();
+      default:          fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // +test takes a comma-separated list, run in order from a reset each, because sign-off allows twelve runs
   initial begin
+    int start = 0;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("cases=%s", case_root));
     $display("test %s, seed %0d, clk period %0.3f ns, %0d lanes", test_name, seed, clk_period, LANES);
-    case (test_name)
-      "workload":     test_workload();
-      "backpressure": test_backpressure(NOMINAL);
-      "stress":       test_backpressure(STRESS);
-      "core_reset":   test_core_reset();
-      "fabric_reset": test_fabric_reset();
-      "registers":    test_registers();
-      "estimates":    test_estimates();
-      "identity":     test_identity();
-      "saturation":   test_saturation();
-      "late_ready":   test_late_ready();
-      "slot_release": test_slot_release();
-      "realign":      test_realign();
-      default:        fail($sformatf("unknown test %s", test_name));
-    endcase
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        run_test(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
     finish_run();
   end
 
