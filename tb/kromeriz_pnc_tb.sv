`timescale 1ns / 1ps

module kromeriz_pnc_tb;

  // must equal the default LANES of kromeriz_pnc, which the bench cannot override
  parameter int LANES = 1;

  localparam int SC = 3168;
  localparam int BEATS = SC * 2 / LANES;
  localparam int NCASE = 7;
  localparam int MAXSYM = 8;
  localparam int MAXLOAD = 4;
  localparam int MAXCFG = 4;
  localparam int CFGLINES = 35;

  localparam int NOMINAL = 0, SWITCH = 1, SATURATION = 2, SINGULAR = 3, NOEST = 4, RANGE = 5, STRESS = 6;
  string case_name[NCASE] = '{"nominal", "switch", "saturation", "singular", "noest", "range", "stress"};

  // register map
  localparam logic [11:0] A_ID = 12'h000, A_CTRL = 12'h004, A_LOADING = 12'h008, A_COUNT = 12'h00C;
  localparam logic [11:0] A_STATUS = 12'h010, A_SYMCOUNT = 12'h014, A_SATURATED = 12'h018;
  localparam logic [11:0] A_START0 = 12'h040, A_START1 = 12'h080;
  localparam logic [31:0] ID_VALUE = 32'h504E_4301;

  // status bits
  localparam int SINGULAR_BIT = 0, SATURATION_BIT = 1, EST_FRAMING_BIT = 2, CHUNK_RANGE_BIT = 3;
  localparam int FFT_FRAMING_BIT = 4, LAYER_ALIGN_BIT = 5, NO_ESTIMATE_BIT = 6;
  localparam logic [6:0] PLAN_BITS = 7'b100_1011;

  // demapper ready modes
  localparam int DM_ALWAYS = 0, DM_RANDOM = 1, DM_OFF = 2, DM_LATE = 3, DM_ONESHOT = 4, DM_TAIL = 5;

  // ports
  logic clk = 0, hclk = 0;
  logic rst_n = 0, hresetn = 0;

  logic [1:0]       fft_valid = '0, fft_first = '0;
  wire  [1:0]       fft_ready;
  logic [1:0][3:0]  fft_symbol = '0;
  logic [1:0][11:0] fft_re = '0, fft_im = '0;

  logic        est_valid = 0, est_last = 0;
  wire         est_ready;
  logic [63:0] est_data = '0;

  wire                dm_valid, dm_first, dm_last;
  logic               dm_ready = 0;
  wire [LANES*24-1:0] dm_data;

  logic        hsel = 0, hwrite = 0, hready = 1;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  wire  [31:0] hrdata;
  wire         hreadyout, hresp;

  logic       scan_en = 0, test_mode = 0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  kromeriz_pnc dut (
    .clk         (clk),
    .hclk        (hclk),
    .rst_n       (rst_n),
    .hresetn     (hresetn),
    .fft0_valid  (fft_valid[0]),
    .fft0_ready  (fft_ready[0]),
    .fft0_first  (fft_first[0]),
    .fft0_symbol (fft_symbol[0]),
    .fft0_re     (fft_re[0]),
    .fft0_im     (fft_im[0]),
    .fft1_valid  (fft_valid[1]),
    .fft1_ready  (fft_ready[1]),
    .fft1_first  (fft_first[1]),
    .fft1_symbol (fft_symbol[1]),
    .fft1_re     (fft_re[1]),
    .fft1_im     (fft_im[1]),
    .est_valid   (est_valid),
    .est_ready   (est_ready),
    .est_last    (est_last),
    .est_data    (est_data),
    .dm_valid    (dm_valid),
    .dm_ready    (dm_ready),
    .dm_first    (dm_first),
    .dm_last     (dm_last),
    .dm_data     (dm_data),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run control
  string test_name = "workload";
  string case_root = "tests/cases";
  real clk_period = 0.889;
  int clk_period_ps = 889;
  real hclk_period = 2.5;
  int seed = 1;
  longint watchdog_cycles = 200000;
  int errors = 0;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 25) $display("BENCH FAIL at %0.3f ns: %s", $realtime, msg);
    else if (errors == 26) $display("BENCH FAIL further failures not printed");
  endfunction

  // xorshift, so a run repeats whatever seeds the simulator uses
  int unsigned rng = 32'h2545_F491;

  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int rand_below(int n);
    return int'(rand32() % n);
  endfunction

  // clocks
  initial begin
    int period_ps, high_ps;
    void'($value$plusargs("period_ns=%f", clk_period));
    period_ps = int'(clk_period * 1000.0);
    clk_period_ps = period_ps;
    high_ps = period_ps / 2;
    #0.05;
    forever begin
      clk = 1;
      #(high_ps / 1000.0);
      clk = 0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  initial begin
    #0.37;
    forever begin
      hclk = 1;
      #(hclk_period / 2.0);
      hclk = 0;
      #(hclk_period / 2.0);
    end
  end

  // vectors
  logic [23:0] sym0_mem [NCASE*MAXSYM*SC];
  logic [23:0] sym1_mem [NCASE*MAXSYM*SC];
  logic [23:0] out0_mem [NCASE*MAXSYM*SC];
  logic [23:0] out1_mem [NCASE*MAXSYM*SC];
  logic [31:0] taps_mem [NCASE*MAXSYM*3];
  logic [31:0] plan_mem [NCASE*MAXSYM];
  logic [15:0] count_mem [NCASE*MAXSYM];
  logic [63:0] est_mem  [NCASE*MAXLOAD*128];
  logic [23:0] cfg_mem  [NCASE*MAXCFG*CFGLINES];
  int nsym [NCASE] = '{default: 0};
  int nload [NCASE] = '{default: 0};
  int ncfg [NCASE] = '{default: 0};
  bit case_ok [NCASE] = '{default: 0};
  bit case_tried [NCASE] = '{default: 0};
  logic [63:0] hexbuf [$];

  function automatic logic [23:0] sym_word(int c, int s, int layer, int k);
    int i = (c * MAXSYM + s) * SC + k;
    return layer == 0 ? sym0_mem[i] : sym1_mem[i];
  endfunction

  function automatic logic [23:0] out_word(int c, int s, int layer, int k);
    int i = (c * MAXSYM + s) * SC + k;
    return layer == 0 ? out0_mem[i] : out1_mem[i];
  endfunction

  function automatic logic [31:0] plan(int c, int s);
    return plan_mem[c * MAXSYM + s];
  endfunction

  function automatic int saturated_count(int c, int s);
    return int'(count_mem[c * MAXSYM + s]);
  endfunction

  function automatic logic [23:0] cfg_line(int c, int n, int line);
    return cfg_mem[(c * MAXCFG + n) * CFGLINES + line];
  endfunction

  function automatic int read_hex(string path);
    int fd, n;
    string line;
    logic [63:0] value;
    hexbuf.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open vector file %s", path));
      return -1;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      n = $sscanf(line, "%h", value);
      if (n == 1) hexbuf.push_back(value);
    end
    $fclose(fd);
    return hexbuf.size();
  endfunction

  function automatic longint round14(longint x);
    longint a = x < 0 ? -x : x;
    a = (a + 8192) >>> 14;
    return x < 0 ? -a : a;
  endfunction

  function automatic logic [11:0] sat12(longint x, inout bit saturated);
    if (x > 2047) begin saturated = 1; return 12'h7FF; end
    if (x < -2048) begin saturated = 1; return 12'h800; end
    return x[11:0];
  endfunction

  // sweep of one subcarrier from the taps of the case, for the consistency check of the vectors
  function automatic logic [23:0] sweep_point(int c, int s, int layer, int k, inout bit saturated);
    longint sum_re = 0, sum_im = 0;
    for (int d = -1; d <= 1; d++) begin
      logic [31:0] tap = taps_mem[(c * MAXSYM + s) * 3 + d + 1];
      logic [23:0] y = sym_word(c, s, layer, (k + d + SC) % SC);
      longint tr = longint'($signed(tap[15:0]));
      longint ti = longint'($signed(tap[31:16]));
      longint yr = longint'($signed(y[11:0]));
      longint yi = longint'($signed(y[23:12]));
      sum_re += tr * yr + ti * yi;
      sum_im += tr * yi - ti * yr;
    end
    return {sat12(round14(sum_im), saturated), sat12(round14(sum_re), saturated)};
  endfunction

  function automatic bit load_case(int c);
    string dir = {case_root, "/", case_name[c]};
    int n, base;
    bit ok = 1;
    n = read_hex({dir, "/plan.hex"});
    if (n < 1 || n > MAXSYM) begin
      fail($sformatf("%s: plan has %0d symbols", dir, n));
      return 0;
    end
    nsym[c] = n;
    foreach (hexbuf[i]) plan_mem[c * MAXSYM + i] = hexbuf[i][31:0];

    n = read_hex({dir, "/est.hex"});
    if (n < 0 || n % 128 != 0 || n / 128 > MAXLOAD) begin
      fail($sformatf("%s: est.hex has %0d words", dir, n));
      return 0;
    end
    nload[c] = n / 128;
    foreach (hexbuf[i]) est_mem[c * MAXLOAD * 128 + i] = hexbuf[i];

    n = read_hex({dir, "/config.hex"});
    if (n < CFGLINES || n % CFGLINES != 0 || n / CFGLINES > MAXCFG) begin
      fail($sformatf("%s: config.hex has %0d lines", dir, n));
      return 0;
    end
    ncfg[c] = n / CFGLINES;
    foreach (hexbuf[i]) cfg_mem[c * MAXCFG * CFGLINES + i] = hexbuf[i][23:0];

    base = c * MAXSYM * SC;
    if (read_hex({dir, "/sym_l0.hex"}) != nsym[c] * SC) ok = 0;
    foreach (hexbuf[i]) sym0_mem[base + i] = hexbuf[i][23:0];
    if (read_hex({dir, "/sym_l1.hex"}) != nsym[c] * SC) ok = 0;
    foreach (hexbuf[i]) sym1_mem[base + i] = hexbuf[i][23:0];
    if (read_hex({dir, "/out_l0.hex"}) != nsym[c] * SC) ok = 0;
    foreach (hexbuf[i]) out0_mem[base + i] = hexbuf[i][23:0];
    if (read_hex({dir, "/out_l1.hex"}) != nsym[c] * SC) ok = 0;
    foreach (hexbuf[i]) out1_mem[base + i] = hexbuf[i][23:0];
    if (read_hex({dir, "/taps.hex"}) != nsym[c] * 3) ok = 0;
    foreach (hexbuf[i]) taps_mem[c * MAXSYM * 3 + i] = hexbuf[i][31:0];
    if (read_hex({dir, "/saturated.hex"}) != nsym[c]) ok = 0;
    foreach (hexbuf[i]) count_mem[c * MAXSYM + i] = hexbuf[i][15:0];
    if (!ok) begin
      fail($sformatf("%s: symbol, output, tap or count files do not match the %0d symbols of the plan", dir, nsym[c]));
      return 0;
    end

    for (int i = 0; i < ncfg[c]; i++)
      if (cfg_line(c, i, 1) > 31 || cfg_line(c, i, 2) > 31) begin
        fail($sformatf("%s: configuration %0d has a chunk count that CHUNK_COUNT cannot hold", dir, i));
        ok = 0;
      end

    // the outputs must follow from the taps by the sweep rule
    for (int s = 0; s < nsym[c]; s++) begin
      logic [31:0] p = plan(c, s);
      int mismatches = 0;
      int count = 0;
      bit saturated = 0;
      if (p[23:16] != 8'hFF && int'(p[23:16]) >= nload[c]) ok = 0;
      if (int'(p[15:8]) >= ncfg[c]) ok = 0;
      if (p[7:4] != 0) ok = 0;
      for (int layer = 0; layer < 2; layer++)
        for (int k = 0; k < SC; k++) begin
          bit clipped = 0;
          if (sweep_point(c, s, layer, k, clipped) != out_word(c, s, layer, k)) mismatches++;
          saturated |= clipped;
          count += int'(clipped);
        end
      if (mismatches != 0)
        fail($sformatf("%s: symbol %0d: %0d outputs disagree with the sweep of taps.hex", dir, s, mismatches));
      if (saturated != p[1])
        fail($sformatf("%s: symbol %0d: saturation flag %0d, but the sweep saturates: %0d", dir, s, p[1], saturated));
      if (count != saturated_count(c, s))
        fail($sformatf("%s: symbol %0d: saturated.hex counts %0d subcarriers, the sweep %0d", dir, s,
                       saturated_count(c, s), count));
      if (p[23:16] == 8'hFF)
        for (int k = 0; k < SC; k++)
          if (out_word(c, s, 0, k) != sym_word(c, s, 0, k) || out_word(c, s, 1, k) != sym_word(c, s, 1, k)) begin
            fail($sformatf("%s: symbol %0d has no estimate, but its output differs from its input at %0d", dir, s, k));
            break;
          end
      if ((p[23:16] == 8'hFF || p[0]) &&
          (taps_mem[(c * MAXSYM + s) * 3] != 0 || taps_mem[(c * MAXSYM + s) * 3 + 1] != 32'h0000_4000 ||
           taps_mem[(c * MAXSYM + s) * 3 + 2] != 0))
        fail($sformatf("%s: symbol %0d has no estimate or is singular, but its taps are not identity", dir, s));
    end
    if (!ok) fail($sformatf("%s: plan refers to a missing load or configuration", dir));
    return ok;
  endfunction

  task automatic need_case(int c);
    if (!case_tried[c]) begin
      case_tried[c] = 1;
      case_ok[c] = load_case(c);
    end
    if (!case_ok[c]) begin
      fail($sformatf("case %s is not usable, test stopped", case_name[c]));
      finish_run();
    end
  endtask

  // core clock bookkeeping, sampled at the falling edge

  longint cyc = 0;
  int rst_edges = 0;
  bit checks_on = 0;
  bit reset_flushed = 0;
  int reset_handshakes [4] = '{default: 0};
  int core_resets = 0;
  realtime last_clk_edge = 0;

  always @(posedge clk) begin
    last_clk_edge = $realtime;
    rst_edges = rst_n ? 0 : rst_edges + 1;
  end

  // outputs of the core domain change only at clk edges
  always @(fft_ready or est_ready or dm_valid or dm_first or dm_last)
    if (checks_on && $realtime != last_clk_edge)
      fail($sformatf("ready/valid output changed between clk edges (fft_ready=%b est_ready=%b dm_valid=%b)",
                     fft_ready, est_ready, dm_valid));

  // fft ingress driver
  typedef struct {
    int c, s;
    int start, count;
    bit first;
    int number;
    int min_loads;
    longint min_other;
    bit gap;
    int index;
  } fft_seg_t;

  fft_seg_t fft_q[2][$];
  int fft_pos[2] = '{0, 0};
  bit fft_hs[2] = '{0, 0};
  longint fft_total[2] = '{0, 0};
  int fft_firsts[2] = '{0, 0};
  int fft_firsts_pushed[2] = '{0, 0};
  int fft_segs_done[2] = '{0, 0};
  int fft_segs_pushed[2] = '{0, 0};
  longint fft_first_xfer_cyc[2] = '{0, 0};
  longint fft_last_xfer_cyc[2] = '{0, 0};
  int fft_gap_pct = 0;
  bit fft_quiet[2] = '{0, 0};
  bit fft_lockstep = 0;
  int fft_skew = 0;
  longint fft_base[2] = '{0, 0};
  longint input_moved_cyc = 0;

  // estimate driver
  typedef struct {
    int c, load;
    int count;
    int last_at;
    bit complete;
    bit zero;
  } est_seg_t;

  est_seg_t est_q[$];
  int est_pos = 0;
  bit est_hs = 0;
  longint est_total = 0;
  int est_segs_done = 0;
  int est_segs_pushed = 0;
  int est_loads = 0;
  int est_gap_pct = 0;
  longint est_first_xfer_cyc = 0;

  // demapper and scoreboard
  typedef struct {
    int c, s;
    bit identity;
    bit optional;
  } exp_t;

  exp_t exp_q[$];
  int dm_mode = DM_ALWAYS;
  int dm_ready_pct = 100;
  bit dm_rr = 0;
  bit dm_hold_pending = 0;
  logic dm_prev_first = 0, dm_prev_last = 0;
  logic [LANES*24-1:0] dm_prev_data = '0;
  int beat = 0;
  int syms_out = 0;
  int last_count = 0;
  int syms_checked = 0;
  int syms_skipped = 0;
  int beat_errors = 0;
  bit in_sweep = 0;
  longint sweep_cycles_now = 0;
  longint sweep_cycles_max = 0;
  bit sweep_exact = 0;

  // completed symbols, as SATURATED and SYMBOL_COUNT give them
  typedef struct {
    int symbols;
    int count;
    realtime at;
  } done_t;

  done_t done_q[$];

  // one window over back-to-back sweeps, from the first beat of the first symbol to the last beat of the last
  bit window_armed = 0, window_open = 0;
  longint window_cycles = 0, window_ready = 0, window_beats = 0;
  longint window_cycles_done = 0, window_ready_done = 0, window_beats_done = 0;
  int window_symbols = 0;
  longint boundary_idle = 0;
  realtime first_beat_time [$];
  realtime last_beat_time [$];
  int tail_count = 0;
  bit tail_active = 0;
  int tail_fft_waiting = 0;
  int tail_fft_moved = 0;
  longint tail_fft_total = 0;

  function automatic int pending_subcarriers(int layer);
    int n = 0;
    foreach (fft_q[layer][i]) n += fft_q[layer][i].count;
    return n - fft_pos[layer];
  endfunction

  function automatic void fft_taken(int layer);
    fft_total[layer]++;
    input_moved_cyc = cyc;
    if (fft_first[layer]) begin
      fft_firsts[layer]++;
      fft_first_xfer_cyc[layer] = cyc;
    end
    if (fft_q[layer][0].start + fft_pos[layer] == SC - 1) fft_last_xfer_cyc[layer] = cyc;
    fft_pos[layer]++;
    if (fft_pos[layer] >= fft_q[layer][0].count) begin
      void'(fft_q[layer].pop_front());
      fft_pos[layer] = 0;
      fft_segs_done[layer]++;
    end
  endfunction

  function automatic void fft_offer(int layer);
    fft_seg_t seg = fft_q[layer][0];
    logic [23:0] w = sym_word(seg.c, seg.s, layer, seg.start + fft_pos[layer]);
    fft_valid[layer] = 1;
    fft_first[layer] = seg.first && fft_pos[layer] == 0;
    fft_symbol[layer] = fft_first[layer] ? 4'(seg.number) : 4'(rand32());
    fft_re[layer] = w[11:0];
    fft_im[layer] = w[23:12];
  endfunction

  function automatic void fft_idle(int layer);
    logic [31:0] junk = rand32();
    fft_valid[layer] = 0;
    fft_first[layer] = junk[31] & ~fft_quiet[layer];
    fft_symbol[layer] = junk[27:24];
    fft_re[layer] = junk[11:0];
    fft_im[layer] = junk[23:12];
  endfunction

  function automatic void fft_step(int layer);
    bit hold, offer;
    if (fft_hs[layer]) fft_taken(layer);
    hold = fft_valid[layer] && !fft_hs[layer];
    offer = hold;
    if (!hold && fft_q[layer].size() != 0) begin
      fft_seg_t seg = fft_q[layer][0];
      offer = 1;
      if (fft_pos[layer] == 0 && (est_loads < seg.min_loads || fft_total[1-layer] < seg.min_other)) offer = 0;
      if (fft_gap_pct != 0 && rand_below(100) < fft_gap_pct) offer = 0;
      if (fft_skew != 0 && (fft_total[layer] - fft_base[layer]) - (fft_total[1-layer] - fft_base[1-layer]) > fft_skew)
        offer = 0;
    end
    if (offer && !hold) fft_offer(layer);
    else if (!offer) fft_idle(layer);
    fft_hs[layer] = fft_valid[layer] && fft_ready[layer] === 1'b1;
  endfunction

  // An FFT that moves both layers together offers subcarrier i of both only in a cycle in which both
  // readies are high, so each pair transfers on one edge. A gap segment leaves its layer idle for that
  // many pairs, as a symbol cut short does.
  function automatic void fft_pair_step();
    bit pair;
    for (int layer = 0; layer < 2; layer++)
      if (fft_hs[layer]) fft_taken(layer);
    pair = fft_ready === 2'b11 && (fft_q[0].size() != 0 || fft_q[1].size() != 0);
    if (pair && fft_gap_pct != 0 && rand_below(100) < fft_gap_pct) pair = 0;
    for (int layer = 0; layer < 2; layer++) begin
      if (pair && fft_q[layer].size() != 0 && !fft_q[layer][0].gap) begin
        fft_offer(layer);
      end else begin
        if (pair && fft_q[layer].size() != 0) begin
          fft_pos[layer]++;
          if (fft_pos[layer] >= fft_q[layer][0].count) begin
            void'(fft_q[layer].pop_front());
            fft_pos[layer] = 0;
            fft_segs_done[layer]++;
          end
        end
        fft_idle(layer);
      end
      fft_hs[layer] = fft_valid[layer] && fft_ready[layer] === 1'b1;
    end
  endfunction

  function automatic void est_step();
    bit hold, offer;
    if (est_hs) begin
      input_moved_cyc = cyc;
      if (est_pos == 0) est_first_xfer_cyc = cyc;
      est_total++;
      est_pos++;
      if (est_pos >= est_q[0].count) begin
        if (est_q[0].complete) est_loads++;
        void'(est_q.pop_front());
        est_pos = 0;
        est_segs_done++;
      end
    end
    hold = est_valid && !est_hs;
    offer = hold;
    if (!hold && est_q.size() != 0) offer = !(est_gap_pct != 0 && rand_below(100) < est_gap_pct);
    if (offer && !hold) begin
      est_seg_t seg = est_q[0];
      est_valid = 1;
      est_last = est_pos == seg.last_at;
      est_data = seg.zero ? '0 : est_mem[(seg.c * MAXLOAD + seg.load) * 128 + est_pos % 128];
    end else if (!offer) begin
      est_valid = 0;
      est_last = rand32() % 2 == 1;
      est_data = {rand32(), rand32()};
    end
    est_hs = est_valid && est_ready === 1'b1;
  endfunction

  function automatic string identity_note(bit identity);
    string note = "";
    if (identity) note = ", output equals input";
    return note;
  endfunction

  function automatic logic [LANES*24-1:0] first_beat(exp_t e);
    logic [LANES*24-1:0] w;
    for (int lane = 0; lane < LANES; lane++)
      w[lane*24 +: 24] = e.identity ? sym_word(e.c, e.s, lane, 0) : out_word(e.c, e.s, lane, 0);
    return w;
  endfunction

  function automatic void score_beat();
    exp_t e;
    int layer, k;
    logic [23:0] want, got;
    if (exp_q.size() == 0) begin
      fail($sformatf("beat outside symbols: dm_first=%b dm_last=%b data=%h", dm_first, dm_last, dm_data));
      return;
    end

    // a symbol that the documents allow to be lost is passed over when the first beat is not its own
    while (beat == 0 && exp_q.size() > 1 && exp_q[0].optional && dm_data !== first_beat(exp_q[0])) begin
      $display("%0.3f ns: the symbol with the data of %s %0d did not come out, which is allowed here", $realtime,
               case_name[exp_q[0].c], exp_q[0].s);
      syms_skipped++;
      void'(exp_q.pop_front());
    end
    e = exp_q[0];
    if (dm_first !== (beat == 0) || dm_last !== (beat == BEATS - 1)) begin
      beat_errors++;
      fail($sformatf("output symbol %0d (%s %0d) beat %0d: dm_first=%b dm_last=%b", syms_checked,
                     case_name[e.c], e.s, beat, dm_first, dm_last));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      layer = LANES == 2 ? lane : beat % 2;
      k = LANES == 2 ? beat : beat / 2;
      want = e.identity ? sym_word(e.c, e.s, layer, k) : out_word(e.c, e.s, layer, k);
      got = dm_data[lane*24 +: 24];
      if (got !== want) begin
        beat_errors++;
        if (beat_errors <= 12)
          fail($sformatf("output symbol %0d (%s %0d%s) layer %0d subcarrier %0d: expected %h, seen %h",
                         syms_checked, case_name[e.c], e.s, identity_note(e.identity), layer, k, want, got));
      end
    end
    if (beat == 0) first_beat_time.push_back($realtime);
    beat++;
    if (beat == BEATS) begin
      last_beat_time.push_back($realtime);
      void'(exp_q.pop_front());
      beat = 0;
      syms_out++;
      last_count = e.identity ? 0 : saturated_count(e.c, e.s);
      done_q.push_back('{syms_out, last_count, last_clk_edge});
      syms_checked++;
      in_sweep = 0;
      if (sweep_cycles_now > sweep_cycles_max) sweep_cycles_max = sweep_cycles_now;
      if (window_open) begin
        window_cycles_done = window_cycles;
        window_ready_done = window_ready;
        window_beats_done = window_beats;
        window_symbols++;
      end
      if (sweep_exact && sweep_cycles_now != longint'(BEATS))
        fail($sformatf("symbol left in %0d cycles with the demapper always ready, expected %0d",
                       sweep_cycles_now, BEATS));
    end
  endfunction

  function automatic void dm_step();
    bit xfer = dm_valid === 1'b1 && dm_rr;
    bit next;
    longint written;
    if (checks_on && $isunknown({dm_valid, dm_first, dm_last}))
      fail("dm_valid, dm_first or dm_last unknown");
    if (dm_hold_pending && rst_n &&
        (dm_valid !== 1'b1 || dm_first !== dm_prev_first || dm_last !== dm_prev_last || dm_data !== dm_prev_data))
      fail("demapper output changed before the beat was taken");
    if (xfer && beat == 0) begin
      in_sweep = 1;
      sweep_cycles_now = 0;
      if (window_open && boundary_idle != 0) begin
        written = fft_last_xfer_cyc[0] > fft_last_xfer_cyc[1] ? fft_last_xfer_cyc[0] : fft_last_xfer_cyc[1];
        fail($sformatf("output symbol %0d started %0d ready cycles after the last beat of the one before, %0d cycles after the FFT's latest symbol was written",
                       syms_checked, boundary_idle, cyc - written));
      end
      if (window_armed) window_open = 1;
      boundary_idle = 0;
    end
    if (in_sweep) sweep_cycles_now++;

    // a ready cycle without a beat inside the window is a bubble
    if (window_open) begin
      window_cycles++;
      window_ready += dm_rr;
      window_beats += xfer;
      if (dm_rr && !xfer) begin
        if (in_sweep) fail($sformatf("output symbol %0d beat %0d: ready cycle without a beat", syms_checked, beat));
        else boundary_idle++;
      end
    end
    if (xfer) score_beat();
    dm_hold_pending = dm_valid === 1'b1 && !xfer;
    dm_prev_first = dm_first;
    dm_prev_last = dm_last;
    dm_prev_data = dm_data;

    case (dm_mode)
      DM_ALWAYS:  next = 1;
      DM_RANDOM:  next = rand_below(100) < dm_ready_pct;
      DM_OFF:     next = 0;
      DM_LATE:    next = dm_valid === 1'b1;
      DM_ONESHOT: next = dm_valid === 1'b1 && !dm_rr;
      DM_TAIL: begin
        if (exp_q.size() != 0 && beat >= BEATS - 12) begin
          if (!tail_active) begin
            tail_active = 1;
            tail_count = 0;
            tail_fft_total = fft_total[0] + fft_total[1];
            if ((fft_valid[0] && !fft_ready[0]) || (fft_valid[1] && !fft_ready[1])) tail_fft_waiting++;
          end
          tail_count++;
          next = tail_count > 40 && tail_count % 4 == 0;
        end else begin
          if (tail_active && fft_total[0] + fft_total[1] != tail_fft_total) tail_fft_moved++;
          tail_active = 0;
          next = 1;
        end
      end
      default: next = 1;
    endcase
    dm_ready = next;
    dm_rr = next;
  endfunction

  // bench state that follows the design's binding
  int bound_key = -1;
  int committed_key = -1;
  int next_number = 0;

  always @(negedge clk) begin
    cyc++;
    if (cyc > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: %0d clk cycles without the test ending", cyc);
      $finish;
    end

    // reset acts at the second edge after rst_n falls
    if (!rst_n && rst_edges >= 2) begin
      checks_on = 1;
      if (fft_ready !== 2'b00 || est_ready !== 1'b0 || dm_valid !== 1'b0)
        fail($sformatf("core reset in effect for %0d edges, but fft_ready=%b est_ready=%b dm_valid=%b",
                       rst_edges, fft_ready, est_ready, dm_valid));
    end
    if (!rst_n && rst_edges >= 1 && rst_edges <= 3) begin
      automatic int hs = int'(fft_hs[0]) + int'(fft_hs[1]) + int'(est_hs) + int'(dm_valid === 1'b1 && dm_rr);
      reset_handshakes[rst_edges] += hs;
    end
    if (checks_on && $isunknown({fft_ready, est_ready}))
      fail("fft_ready or est_ready unknown");

    if (fft_lockstep) begin
      fft_pair_step();
    end else begin
      fft_step(0);
      fft_step(1);
    end
    est_step();
    dm_step();

    // the reset has taken effect: everything in flight is gone
    if (!rst_n && rst_edges >= 2 && !reset_flushed) begin
      reset_flushed = 1;
      exp_q.delete();
      beat = 0;
      in_sweep = 0;
      window_open = 0;
      syms_out = 0;
      last_count = 0;
      bound_key = -1;
      if (est_q.size() != 0 && est_pos != 0) est_q[0].complete = 0;
      core_resets++;
    end
    if (rst_n) reset_flushed = 0;
  end

  // the slave never waits and never errors
  bit ahb_checks_on = 0;

  always @(negedge hclk)
    if (ahb_checks_on && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("hreadyout=%b hresp=%b", hreadyout, hresp));

  // AHB-Lite master: address and write data change at the falling edge of hclk,
  // read data is taken in the middle of its data phase

  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit sel;
    bit ready;
    logic [1:0] trans;
    logic [2:0] size;
    realtime at;
  } ahb_op_t;

  ahb_op_t ahb_ops[$];
  bit ahb_release_reset = 0;

  function automatic ahb_op_t ahb_op(bit write, logic [11:0] addr, logic [31:0] wdata = 0);
    ahb_op_t o;
    o.write = write;
    o.addr = addr;
    o.wdata = wdata;
    o.rdata = 32'hBAD0_BAD0;
    o.sel = 1;
    o.ready = 1;
    o.trans = 2'b10;
    o.size = 3'b010;
    o.at = 0;
    return o;
  endfunction

  // a second master thread waits for the bus, and the reader of saturated_read lets it in between bursts
  bit ahb_busy = 0;
  int ahb_waiting = 0;

  task automatic ahb_run();
    ahb_drive(ahb_ops);
  endtask

  // at is the hclk edge that samples the address phase
  task automatic ahb_drive(ref ahb_op_t ops[$]);
    int n;
    if (ahb_busy) begin
      ahb_waiting++;
      while (ahb_busy) @(negedge hclk);
      ahb_waiting--;
    end
    ahb_busy = 1;
    n = ops.size();
    for (int i = 0; i <= n; i++) begin
      @(negedge hclk);
      if (i == 0 && ahb_release_reset) begin
        hresetn = 1;
        ahb_release_reset = 0;
      end
      if (i > 0) begin
        if (ops[i-1].write) hwdata = ops[i-1].wdata;
        else ops[i-1].rdata = hrdata;
      end
      if (i < n) begin
        hsel = ops[i].sel;
        htrans = ops[i].trans;
        hready = ops[i].ready;
        hwrite = ops[i].write;
        haddr = ops[i].addr;
        hsize = ops[i].size;
        ops[i].at = $realtime + hclk_period / 2.0;
      end else begin
        hsel = 0;
        htrans = 2'b00;
        hready = 1;
        hwrite = 0;
        haddr = 12'(rand32());
      end
    end
    ahb_busy = 0;
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1, addr, data));
    ahb_run();
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(0, addr));
    ahb_run();
    data = ahb_ops[0].rdata;
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] want, string what);
    logic [31:0] got;
    ahb_read(addr, got);
    if (got !== want) fail($sformatf("%s: read %03h gave %h, expected %h", what, addr, got, want));
  endtask

  task automatic status_settle();
    repeat (40) @(negedge hclk);
  endtask

  function automatic logic [6:0] plan_status(logic [7:0] flags);
    logic [6:0] s = '0;
    s[SINGULAR_BIT] = flags[0];
    s[SATURATION_BIT] = flags[1];
    s[CHUNK_RANGE_BIT] = flags[2];
    s[NO_ESTIMATE_BIT] = flags[3];
    return s;
  endfunction

  task automatic check_status(logic [6:0] want, string what, logic [6:0] either = '0);
    logic [31:0] got;
    status_settle();
    ahb_read(A_STATUS, got);
    if (got[31:7] !== 0 || (got[6:0] & ~either) !== (want & ~either))
      fail($sformatf("%s: STATUS %h, expected %h", what, got, want));
  endtask

  task automatic clear_status();
    logic [31:0] got;
    ahb_write(A_STATUS, 32'h7F);
    ahb_read(A_STATUS, got);
    if (got !== 0) fail($sformatf("STATUS %h after writing ones to clear it", got));
  endtask

  task automatic check_symbol_count(string what);
    status_settle();
    expect_read(A_SYMCOUNT, syms_out, what);
  endtask

  // SATURATED and SYMBOL_COUNT once they have settled
  task automatic expect_saturated(string what);
    logic [31:0] pair, symbols;
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(0, A_SATURATED));
    ahb_ops.push_back(ahb_op(0, A_SYMCOUNT));
    ahb_run();
    pair = ahb_ops[0].rdata;
    symbols = ahb_ops[1].rdata;
    if (pair !== {16'(syms_out), 3'b0, 13'(last_count)})
      fail($sformatf("%s: SATURATED %h (SYMBOL %0d, COUNT %0d), expected SYMBOL %0d, COUNT %0d", what, pair,
                     pair[31:16], pair[12:0], syms_out % 65536, last_count));
    if (symbols !== syms_out) fail($sformatf("%s: SYMBOL_COUNT %0d, expected %0d", what, symbols, syms_out));
    if (pair[31:16] !== symbols[15:0])
      fail($sformatf("%s: SATURATED.SYMBOL %0d does not pair with SYMBOL_COUNT %0d", what, pair[31:16], symbols));
  endtask

  // E-1 SATURATED after each of the next symbols
  task automatic follow_symbols(int count, string what);
    for (int i = 0; i < count; i++) begin
      int checked = syms_checked;
      longint limit = cyc + 60000;
      while (syms_checked == checked) begin
        if (cyc > limit) begin
          fail($sformatf("%s: symbol %0d never left", what, i));
          finish_run();
        end
        @(negedge clk);
      end
      status_settle();
      expect_saturated($sformatf("%s, symbol %0d", what, i));
    end
  endtask

  // What SATURATED and SYMBOL_COUNT may show over a stretch of reads, in order. A view must not be read
  // before its from time, and once its by time has passed no earlier view may be read.
  localparam real NEVER = 1.0e12;
  localparam int FOLLOW_HCLK = 15;

  typedef struct {
    logic [31:0] pair;
    logic [31:0] symbols;
    realtime from;
    realtime by;
    realtime seen;
  } view_t;

  view_t views[$];

  function automatic void add_view(int symbols, int count, realtime from, realtime by);
    views.push_back('{{16'(symbols), 3'b0, 13'(count)}, 32'(symbols), from, by, -1.0});
  endfunction

  function automatic void check_reads(ref ahb_op_t ops[$], input string what);
    int at = 0;
    int bad = 0;
    foreach (ops[i]) begin
      int found = -1;
      if (ops[i].write || (ops[i].addr != A_SATURATED && ops[i].addr != A_SYMCOUNT)) continue;
      for (int j = at; j < views.size() && found < 0; j++)
        if ((ops[i].addr == A_SATURATED ? ops[i].rdata === views[j].pair : ops[i].rdata === views[j].symbols) &&
            ops[i].at >= views[j].from)
          found = j;
      if (found < 0) begin
        bad++;
        if (bad <= 4)
          fail($sformatf("%s: read %0d of %03h at %0.1f ns gave %h, not a value the core can show then (view %0d is %h, %0d)",
                         what, i, ops[i].addr, ops[i].at, ops[i].rdata, at, views[at].pair, views[at].symbols));
        continue;
      end
      for (int j = found + 1; j < views.size(); j++)
        if (ops[i].at >= views[j].by) begin
          bad++;
          if (bad <= 4)
            fail($sformatf("%s: read %0d of %03h at %0.1f ns gave %h, %0.1f hclk cycles after it should show %h, %0d",
                           what, i, ops[i].addr, ops[i].at, ops[i].rdata, (ops[i].at - views[j].by) / hclk_period,
                           views[j].pair, views[j].symbols));
        end
      if (views[found].seen < 0) views[found].seen = ops[i].at;
      at = found;
    end
  endfunction

  // back-to-back reads, alternating with SYMBOL_COUNT where both is set
  task automatic read_burst(int count, bit both);
    ahb_ops.delete();
    for (int i = 0; i < count; i++) ahb_ops.push_back(ahb_op(0, both && i % 2 == 1 ? A_SYMCOUNT : A_SATURATED));
    ahb_run();
  endtask

  // a two-flop crossing each way keeps COMMIT set for the first read after the write
  task automatic commit();
    logic [31:0] ctrl;
    int polls = 0;
    ahb_write(A_CTRL, 1);
    ahb_read(A_CTRL, ctrl);
    if (ctrl !== 1) fail($sformatf("CTRL reads %h right after a commit", ctrl));
    do begin
      ahb_read(A_CTRL, ctrl);
      polls++;
    end while (ctrl[0] === 1'b1 && polls < 400);
    if (ctrl !== 0) fail($sformatf("CTRL.COMMIT still %h after %0d reads", ctrl, polls));
  endtask

  task automatic write_config(int c, int n);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1, A_LOADING, {8'h00, cfg_line(c, n, 0)}));
    ahb_ops.push_back(ahb_op(1, A_COUNT, {19'b0, cfg_line(c, n, 2)[4:0], 3'b0, cfg_line(c, n, 1)[4:0]}));
    for (int i = 0; i < 16; i++) begin
      ahb_ops.push_back(ahb_op(1, A_START0 + 12'(4 * i), {20'b0, cfg_line(c, n, 3 + i)[11:0]}));
      ahb_ops.push_back(ahb_op(1, A_START1 + 12'(4 * i), {20'b0, cfg_line(c, n, 19 + i)[11:0]}));
    end
    ahb_run();
  endtask

  task automatic configure(int c, int n);
    write_config(c, n);
    commit();
    committed_key = c * 16 + n;
  endtask

  // stimulus helpers

  task automatic push_est(int c, int load, int count, int last_at, bit zero = 0);
    est_seg_t seg;
    seg.c = c;
    seg.load = load;
    seg.count = count;
    seg.last_at = last_at;
    seg.complete = count == 128 && last_at == 127;
    seg.zero = zero;
    est_q.push_back(seg);
    est_segs_pushed++;
  endtask

  task automatic wait_est_idle(string what);
    longint limit = cyc + 30000;
    while (est_segs_done < est_segs_pushed || est_valid) begin
      if (cyc > limit) begin
        fail($sformatf("%s: estimate words not taken (est_ready=%b)", what, est_ready));
        finish_run();
      end
      @(negedge clk);
    end
  endtask

  task automatic send_load(int c, int load, bit zero = 0);
    push_est(c, load, 128, 127, zero);
    wait_est_idle($sformatf("load %0d of %s", load, case_name[c]));
    bound_key = (c * 16 + load) * 16 + committed_key;
  endtask

  function automatic int take_number();
    int n = next_number;
    next_number = (next_number + 1) % 16;
    return n;
  endfunction

  task automatic push_fft(int layer, int c, int s, int start, int count, bit first, int number,
                          int min_loads = 0, longint min_other = 0);
    fft_seg_t seg;
    seg.c = c;
    seg.s = s;
    seg.start = start;
    seg.count = count;
    seg.first = first;
    seg.number = number;
    seg.min_loads = min_loads;
    seg.min_other = min_other;
    seg.gap = 0;
    seg.index = s;
    fft_q[layer].push_back(seg);
    fft_segs_pushed[layer]++;
    if (first) fft_firsts_pushed[layer]++;
  endtask

  // layer 1 may start a given number of subcarriers after layer 0
  task automatic send_symbol(int c, int s, int number, int min_loads = 0, int lag = 0);
    longint layer0_start = fft_total[0] + longint'(pending_subcarriers(0));
    push_fft(0, c, s, 0, SC, 1, number, min_loads);
    push_fft(1, c, s, 0, SC, 1, number, min_loads, lag > 0 ? layer0_start + longint'(lag) : 0);
  endtask

  task automatic expect_symbol(int c, int s, bit identity = 0, bit optional = 0);
    exp_t e;
    e.c = c;
    e.s = s;
    e.identity = identity;
    e.optional = optional;
    exp_q.push_back(e);
  endtask

  task automatic wait_fft_idle(string what);
    longint limit = cyc + 60000;
    while (fft_segs_done[0] < fft_segs_pushed[0] || fft_segs_done[1] < fft_segs_pushed[1]) begin
      if (cyc > limit) begin
        fail($sformatf("%s: ingress stalled, fft_ready=%b, %0d and %0d segments left", what, fft_ready,
                       fft_segs_pushed[0] - fft_segs_done[0], fft_segs_pushed[1] - fft_segs_done[1]));
        finish_run();
      end
      @(negedge clk);
    end
  endtask

  // wait until both layers have transferred the first subcarrier of the latest symbol pushed
  task automatic wait_started(string what);
    longint limit = cyc + 40000;
    while (fft_firsts[0] < fft_firsts_pushed[0] || fft_firsts[1] < fft_firsts_pushed[1]) begin
      if (cyc > limit) begin
        fail($sformatf("%s: symbol never started, fft_ready=%b", what, fft_ready));
        finish_run();
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_outputs(string what);
    longint limit = cyc + 60000;
    while (exp_q.size() != 0) begin
      if (cyc > limit) begin
        fail($sformatf("%s: %0d symbols never left (beat %0d of the next, dm_valid=%b)", what, exp_q.size(),
                       beat, dm_valid));
        finish_run();
      end
      @(negedge clk);
    end
  endtask

  task automatic core_reset_assert();
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1;
  endtask

  task automatic init();
    watchdog_cycles = cyc + 200000;
    committed_key = -1;
    rst_n = 0;
    hresetn = 0;
    rng = seed == 0 ? 32'h2545_F491 : 32'(seed) * 32'h9E37_79B9;
    repeat (6) @(negedge hclk);

    // Each test in a comma list starts from the bench's defaults. They are set once the core reset
    // has acted, so a beat that the test before left waiting is never taken.
    dm_mode = DM_ALWAYS;
    dm_ready_pct = 100;
    fft_gap_pct = 0;
    est_gap_pct = 0;
    fft_lockstep = 0;
    fft_skew = 0;
    fft_quiet = '{0, 0};
    sweep_exact = 0;
    window_armed = 0;
    window_open = 0;

    hresetn = 1;
    @(negedge hclk);
    ahb_checks_on = 1;
    repeat (4) @(negedge clk);
    core_reset_release();
    repeat (8) @(negedge clk);
  endtask

  // the binding of each symbol follows the plan: configuration, commit, load, then the symbols of that load
  task automatic run_case(int c, bit serial = 0, int max_lag = 0, bit saturated = 0);
    logic [6:0] want;
    need_case(c);
    for (int s = 0; s < nsym[c]; s++) begin
      logic [31:0] p = plan(c, s);
      int load = int'(p[23:16]);
      int n = int'(p[15:8]);
      int key = (c * 16 + load) * 16 + c * 16 + n;
      if (load != 255 && key != bound_key) begin
        wait_started($sformatf("%s symbol %0d", case_name[c], s - 1));
        if (committed_key != c * 16 + n) configure(c, n);
        send_load(c, load);
      end else if (load == 255) begin
        if (bound_key != -1) fail($sformatf("%s symbol %0d needs a core with no estimate load", case_name[c], s));
        if (committed_key != c * 16 + n) configure(c, n);
      end
      send_symbol(c, s, take_number(), 0, max_lag > 0 ? rand_below(max_lag) : 0);
      expect_symbol(c, s);
      if (serial) begin
        wait_outputs($sformatf("%s symbol %0d", case_name[c], s));
        check_status(plan_status(p[7:0]), $sformatf("%s symbol %0d", case_name[c], s));
        if (saturated) expect_saturated($sformatf("%s symbol %0d", case_name[c], s));
        clear_status();
      end
    end
  endtask

  function automatic logic [6:0] case_status(int c);
    logic [6:0] s = '0;
    for (int i = 0; i < nsym[c]; i++) s |= plan_status(plan(c, i)[7:0]);
    return s;
  endfunction

  task automatic finish_run();
    if (exp_q.size() != 0) fail($sformatf("%0d expected symbols never left", exp_q.size()));
    if (fft_q[0].size() != 0 || fft_q[1].size() != 0 || est_q.size() != 0) fail("stimulus left unsent");
    $display("%s: %0d symbols checked, %0d core resets, %0d clk cycles", test_name, syms_checked, core_resets, cyc);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // tests

  // DR-5 sustained symbols at full FFT rate, demapper always ready
  task automatic test_workload();
    need_case(NOMINAL);
    init();
    sweep_exact = 1;
    run_case(NOMINAL);
    run_case(NOMINAL);
    follow_symbols(2 * nsym[NOMINAL], "workload");
    wait_outputs("workload");
    $display("FIGURE sweep_cycles %0d", sweep_cycles_max);
    $display("FIGURE lanes %0d", $bits(dm_data) / 24);
    if (first_beat_time.size() >= 2)
      $display("FIGURE activity_from_ns %0d", longint'(first_beat_time[1]));
    if (last_beat_time.size() >= 2)
      $display("FIGURE activity_to_ns %0d", longint'(last_beat_time[last_beat_time.size() - 2]));
    check_status(case_status(NOMINAL), "after the workload");
    check_symbol_count("after the workload");
  endtask

  // DR-3 random backpressure
  task automatic test_backpressure(int c);
    longint share, rate;
    need_case(c);
    init();
    dm_mode = DM_RANDOM;
    dm_ready_pct = 75;
    fft_gap_pct = 8;
    est_gap_pct = 20;
    window_armed = 1;
    run_case(c, 0, c == STRESS ? 1500 : 0);
    wait_outputs("backpressure");
    if (window_symbols != nsym[c]) begin
      fail($sformatf("%0d of the %0d symbols were swept in one window", window_symbols, nsym[c]));
      finish_run();
    end

    // per mille, rounded half up
    share = (window_ready_done * 1000 + window_cycles_done / 2) / window_cycles_done;
    rate = (window_beats_done * 1000 + window_cycles_done / 2) / window_cycles_done;
    $display("%s: %0d symbols swept back to back in %0d cycles, %0d beats, registered ready high in %0d cycles",
             test_name, window_symbols, window_cycles_done, window_beats_done, window_ready_done);
    $display("FIGURE ready_share_pct %0d.%0d", share / 10, share % 10);
    $display("FIGURE sweep_rate_pct %0d.%0d", rate / 10, rate % 10);

    check_status(case_status(c), "after backpressure");
    check_symbol_count("after backpressure");
  endtask

  // DR-1, DR-7 core reset in mid-traffic
  task automatic test_core_reset();
    logic [31:0] status_before, saturated_before, got;
    longint release_cyc;
    longint taken [3] = '{-1, -1, -1};
    longint total_at_release [2];
    longint est_at_release;
    int loads_before;
    int switch_load, switch_cfg;
    need_case(NOMINAL);
    need_case(SWITCH);
    need_case(SATURATION);
    switch_load = int'(plan(SWITCH, 2)[23:16]);
    switch_cfg = int'(plan(SWITCH, 2)[15:8]);
    init();
    configure(NOMINAL, 0);
    send_load(NOMINAL, 0);
    for (int s = 0; s < 3; s++) begin
      send_symbol(NOMINAL, s, take_number());
      expect_symbol(NOMINAL, s);
    end

    // a load in progress, the third symbol filling and the second mid-sweep with ready withheld
    // one lane sweeps for twice as long, so the third symbol fills early in the second sweep
    while (!(syms_out == 1 && beat >= (LANES == 2 ? BEATS / 2 : BEATS / 8))) @(negedge clk);
    push_est(NOMINAL, 0, 128, 127);
    while (est_pos < 40 && est_segs_done < est_segs_pushed) @(negedge clk);
    dm_mode = DM_OFF;
    repeat (6) @(negedge clk);
    if (!(fft_valid == 2'b11 && est_valid && dm_valid && beat > 0))
      fail($sformatf("core reset setup not reached: fft_valid=%b est_valid=%b dm_valid=%b beat=%0d",
                     fft_valid, est_valid, dm_valid, beat));
    ahb_read(A_STATUS, status_before);
    expect_read(A_SYMCOUNT, 1, "SYMBOL_COUNT before the core reset");
    expect_saturated("before the core reset");
    saturated_before = {16'd1, 3'b0, 13'(last_count)};
    reset_handshakes = '{0, 0, 0, 0};
    core_reset_assert();

    // the fabric side keeps working while the core is in reset
    repeat (4) @(negedge clk);
    expect_read(A_ID, ID_VALUE, "ID during core reset");
    expect_read(A_STATUS, status_before, "STATUS during core reset");
    expect_read(A_SATURATED, saturated_before, "SATURATED during core reset");
    expect_read(A_SYMCOUNT, 1, "SYMBOL_COUNT during core reset");
    ahb_write(A_LOADING, 32'h00AB_CDEF);
    expect_read(A_LOADING, 32'h00AB_CDEF, "LOADING during core reset");
    write_config(SWITCH, switch_cfg);
    ahb_write(A_CTRL, 1);
    committed_key = SWITCH * 16 + switch_cfg;
    repeat (30) @(negedge clk);
    dm_mode = DM_ALWAYS;
    core_reset_release();
    release_cyc = cyc;
    total_at_release[0] = fft_total[0];
    total_at_release[1] = fft_total[1];
    est_at_release = est_total;
    $display("core reset: %0d and %0d transfers at the first and second edge, %0d at the third",
             reset_handshakes[1], reset_handshakes[2], reset_handshakes[3]);
    if (reset_handshakes[3] != 0) fail("a transfer completed after the reset took effect");
    if (fft_valid != 2'b11 || !est_valid) fail("inputs were not held through the core reset");

    // the held inputs are taken once the core has its configuration again
    while ((taken[0] < 0 || taken[1] < 0 || taken[2] < 0) && cyc < release_cyc + 2000) begin
      @(negedge clk);
      if (taken[0] < 0 && fft_total[0] != total_at_release[0]) taken[0] = cyc - release_cyc;
      if (taken[1] < 0 && fft_total[1] != total_at_release[1]) taken[1] = cyc - release_cyc;
      if (taken[2] < 0 && est_total != est_at_release) taken[2] = cyc - release_cyc;
    end
    $display("core reset: first transfers %0d, %0d and %0d cycles after rst_n rose (layer 0, layer 1, estimate)",
             taken[0], taken[1], taken[2]);
    if (taken[0] < 0 || taken[0] > 200 || taken[1] < 0 || taken[1] > 200 || taken[2] < 0 || taken[2] > 200)
      fail("held inputs not taken within 200 clk cycles of the core reset ending");
    commit_wait();
    status_settle();
    expect_read(A_SYMCOUNT, 0, "SYMBOL_COUNT after the core reset");
    expect_read(A_SATURATED, 0, "SATURATED after the core reset");

    // the tail of the cut load is rejected, the next complete load is used
    wait_est_idle("tail of the cut load");
    loads_before = est_loads;
    push_est(SWITCH, switch_load, 128, 127);
    send_symbol(SWITCH, 2, take_number(), loads_before + 1);
    send_symbol(SWITCH, 3, take_number(), loads_before + 1);
    expect_symbol(SWITCH, 2);
    expect_symbol(SWITCH, 3);
    wait_outputs("after the core reset");
    check_status(status_before[6:0] | (7'b1 << EST_FRAMING_BIT) | (7'b1 << FFT_FRAMING_BIT) |
                 plan_status(plan(SWITCH, 2)[7:0] | plan(SWITCH, 3)[7:0]), "after the core reset",
                 case_status(NOMINAL));
    check_symbol_count("after the core reset");
    expect_saturated("after the core reset");
    ahb_read(A_LOADING, got);
    if (got !== {8'h00, cfg_line(SWITCH, switch_cfg, 0)}) fail("LOADING lost during the core reset");

    // a commit written while the core is in reset is taken when it leaves reset, at any hclk phase;
    // the configurations alternate, so a lost commit leaves the other one in use
    for (int phase = 0; phase < 4; phase++) begin
      int c = phase % 2 == 0 ? NOMINAL : SWITCH;
      int s = phase % 2 == 0 ? 0 : 2;
      int n = int'(plan(c, s)[15:8]);
      core_reset_assert();
      repeat (8) @(negedge clk);
      write_config(c, n);
      repeat (phase) @(negedge hclk);
      ahb_write(A_CTRL, 1);
      committed_key = c * 16 + n;
      repeat (12) @(negedge clk);
      core_reset_release();
      commit_wait();
      send_load(c, int'(plan(c, s)[23:16]));
      send_symbol(c, s, take_number());
      expect_symbol(c, s);
      wait_outputs($sformatf("commit during a core reset, phase %0d", phase));
    end

    saturated_core_reset();
  endtask

  // E-2 a core reset with back-to-back reads from its start to past the core's first status after it
  task automatic core_reset_reads(string what);
    realtime released;
    core_reset_assert();
    fork
      begin
        repeat (40) @(negedge clk);
        core_reset_release();
        released = $realtime;
      end
      read_burst(90, 1);
    join
    add_view(0, 0, released + 63 * clk_period, released + 65 * clk_period + FOLLOW_HCLK * hclk_period);
    check_reads(ahb_ops, what);
    $display("%s: zero read %0.1f clk cycles after rst_n rose", what, (views[views.size() - 1].seen - released) / clk_period);
  endtask

  task automatic saturated_core_reset();
    int checked = syms_checked;
    done_t done;

    // reset in mid-sweep: the pair from before it, then zero
    run_case(SATURATION);
    while (!(syms_checked == checked + 1 && beat >= BEATS / 4)) @(negedge clk);
    status_settle();
    expect_saturated("before a core reset in mid-sweep");
    views.delete();
    add_view(syms_out, last_count, 0, NEVER);
    core_reset_reads("core reset in mid-sweep");

    // reset just after a symbol completed, whose pair can still arrive during the reset
    checked = syms_checked;
    run_case(SATURATION);
    follow_symbols(1, "after a core reset in mid-sweep");
    views.delete();
    add_view(syms_out, last_count, 0, NEVER);
    while (syms_checked == checked + 1) @(negedge clk);
    done = done_q[$];
    add_view(done.symbols, done.count, done.at, NEVER);
    core_reset_reads("core reset after a completed symbol");

    run_case(SATURATION);
    follow_symbols(2, "after a core reset at a completed symbol");
  endtask

  task automatic commit_wait();
    logic [31:0] ctrl;
    int polls = 0;
    do begin
      ahb_read(A_CTRL, ctrl);
      polls++;
    end while (ctrl[0] === 1'b1 && polls < 400);
    if (ctrl !== 0) fail($sformatf("CTRL.COMMIT still %h after %0d reads", ctrl, polls));
  endtask

  // DR-2 fabric reset alone in mid-traffic
  task automatic test_fabric_reset();
    need_case(NOMINAL);
    init();
    configure(NOMINAL, 0);
    send_load(NOMINAL, 0);
    for (int s = 0; s < 4; s++) begin
      send_symbol(NOMINAL, s, take_number());
      expect_symbol(NOMINAL, s);
    end
    while (!(syms_out == 1 && beat >= 1000)) @(negedge clk);
    @(negedge hclk);
    hresetn = 0;
    repeat (6) @(negedge hclk);

    // a write in the first cycle after the reset
    ahb_release_reset = 1;
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1, A_LOADING, 32'h0012_3456));
    ahb_ops.push_back(ahb_op(0, A_LOADING));
    ahb_ops.push_back(ahb_op(0, A_COUNT));
    ahb_ops.push_back(ahb_op(0, A_START0 + 12'h00C));
    ahb_ops.push_back(ahb_op(0, A_START1 + 12'h03C));
    ahb_ops.push_back(ahb_op(0, A_CTRL));
    ahb_ops.push_back(ahb_op(0, A_ID));
    for (int i = 0; i < 40; i++) ahb_ops.push_back(ahb_op(0, i % 2 == 0 ? A_SATURATED : A_SYMCOUNT));
    ahb_run();
    fabric_reset_views("fabric reset");
    if (ahb_ops[1].rdata !== 32'h0012_3456) fail($sformatf("write in the first cycle after hresetn lost: %h", ahb_ops[1].rdata));
    for (int i = 2; i < 6; i++)
      if (ahb_ops[i].rdata !== 0) fail($sformatf("register %03h is %h after hresetn", ahb_ops[i].addr, ahb_ops[i].rdata));
    if (ahb_ops[6].rdata !== ID_VALUE) fail("ID after hresetn");

    wait_outputs("fabric reset");
    check_symbol_count("after the fabric reset");
    if (case_status(NOMINAL) == 0) check_status(0, "after the fabric reset");
    clear_status();

    // the configuration path works after the fabric reset
    configure(NOMINAL, 0);
    send_load(NOMINAL, 0);
    send_symbol(NOMINAL, 2, take_number());
    expect_symbol(NOMINAL, 2);
    wait_outputs("after the fabric reset");
    check_status(plan_status(plan(NOMINAL, 2)[7:0]), "symbol after the fabric reset");
    check_symbol_count("end of fabric reset");
    expect_saturated("end of fabric reset");

    saturated_fabric_reset();
  endtask

  // E-2 zero for the first 16 hclk cycles after hresetn rises, then the core's pair. The cycles count from
  // the edge before the bench raises hresetn, where a fabric would release it, and a read counts in its data
  // phase, so the 16th read after the release may already show the pair.
  function automatic void fabric_reset_views(string what);
    realtime released = ahb_ops[0].at - hclk_period;
    views.delete();
    add_view(0, 0, released, released);
    add_view(syms_out, last_count, released + 16 * hclk_period, released + (16 + FOLLOW_HCLK) * hclk_period);
    check_reads(ahb_ops, what);
    $display("%s: pair read %0.1f hclk cycles after hresetn rose", what, (views[1].seen - released) / hclk_period);
  endfunction

  task automatic saturated_fabric_reset();
    int checked = syms_checked;
    run_case(SATURATION);
    while (!(syms_checked == checked + 1 && beat >= BEATS / 4)) @(negedge clk);
    status_settle();
    expect_saturated("before a fabric reset in mid-sweep");
    @(negedge hclk);
    hresetn = 0;
    repeat (6) @(negedge hclk);
    ahb_release_reset = 1;
    read_burst(60, 1);
    fabric_reset_views("fabric reset in mid-sweep");
    wait_outputs("after a fabric reset in mid-sweep");
    status_settle();
    expect_saturated("after a fabric reset in mid-sweep");
  endtask

  task automatic ahb_ignored(string what, bit sel, logic [1:0] trans, bit ready);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1, A_LOADING, 32'h00EE_EEEE));
    ahb_ops[0].sel = sel;
    ahb_ops[0].trans = trans;
    ahb_ops[0].ready = ready;
    ahb_run();
    expect_read(A_LOADING, 32'h0000_0123, what);
  endtask

  task automatic test_registers();
    logic [31:0] got, want;
    logic [11:0] unmapped [12] = '{12'h024, 12'h01C, 12'h020, 12'h03C, 12'h0C0, 12'h0FC, 12'h100, 12'h408,
                                   12'h440, 12'h808, 12'h8C0, 12'hFFC};
    logic [6:0] st;
    need_case(NOMINAL);
    init();

    // nothing is taken before the first commit
    send_symbol(NOMINAL, 0, take_number());
    expect_symbol(NOMINAL, 0, 1);
    push_est(NOMINAL, 0, 128, 127);
    repeat (300) @(negedge clk);
    if (fft_total[0] != 0 || fft_total[1] != 0 || est_total != 0)
      fail("subcarriers or estimate words taken before any configuration was committed");

    // reset values
    expect_read(A_ID, ID_VALUE, "ID");
    expect_read(A_CTRL, 0, "CTRL reset");
    expect_read(A_LOADING, 0, "LOADING reset");
    expect_read(A_COUNT, 0, "CHUNK_COUNT reset");
    expect_read(A_STATUS, 0, "STATUS reset");
    expect_read(A_SYMCOUNT, 0, "SYMBOL_COUNT reset");
    expect_read(A_SATURATED, 0, "SATURATED reset");
    for (int i = 0; i < 16; i++) begin
      expect_read(A_START0 + 12'(4 * i), 0, "CHUNK_START0 reset");
      expect_read(A_START1 + 12'(4 * i), 0, "CHUNK_START1 reset");
    end

    // writable bits
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1, A_LOADING, '1));
    ahb_ops.push_back(ahb_op(1, A_COUNT, '1));
    for (int i = 0; i < 16; i++) begin
      ahb_ops.push_back(ahb_op(1, A_START0 + 12'(4 * i), '1));
      ahb_ops.push_back(ahb_op(1, A_START1 + 12'(4 * i), '1));
    end
    ahb_ops.push_back(ahb_op(1, A_CTRL, 32'hFFFF_FFFE));
    ahb_ops.push_back(ahb_op(1, A_STATUS, '1));
    ahb_ops.push_back(ahb_op(1, A_ID, 32'h0));
    ahb_ops.push_back(ahb_op(1, A_SYMCOUNT, '1));
    ahb_ops.push_back(ahb_op(1, A_SATURATED, '1));
    ahb_run();
    expect_read(A_LOADING, 32'h00FF_FFFF, "LOADING ones");
    expect_read(A_COUNT, 32'h0000_1F1F, "CHUNK_COUNT ones");
    for (int i = 0; i < 16; i++) begin
      expect_read(A_START0 + 12'(4 * i), 32'h0000_0FFF, "CHUNK_START0 ones");
      expect_read(A_START1 + 12'(4 * i), 32'h0000_0FFF, "CHUNK_START1 ones");
    end
    expect_read(A_CTRL, 0, "CTRL after writing zero to COMMIT");
    expect_read(A_STATUS, 0, "STATUS after writing ones while clear");
    expect_read(A_ID, ID_VALUE, "ID is read-only");
    expect_read(A_SYMCOUNT, 0, "SYMBOL_COUNT is read-only");
    expect_read(A_SATURATED, 0, "SATURATED is read-only");

    // distinct values show any aliasing
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1, A_LOADING, 32'hA5A5_A5A5));
    ahb_ops.push_back(ahb_op(1, A_COUNT, 32'h5A5A_5A5A));
    for (int i = 0; i < 16; i++) begin
      ahb_ops.push_back(ahb_op(1, A_START0 + 12'(4 * i), {20'hFFFFF, 12'(12'h101 * (i + 1))}));
      ahb_ops.push_back(ahb_op(1, A_START1 + 12'(4 * i), {20'hFFFFF, 12'(12'hFFF - 12'h0F3 * i)}));
    end
    foreach (unmapped[i]) ahb_ops.push_back(ahb_op(1, unmapped[i], '1));
    foreach (unmapped[i]) ahb_ops.push_back(ahb_op(0, unmapped[i]));
    ahb_run();
    foreach (unmapped[i]) begin
      got = ahb_ops[34 + $size(unmapped) + i].rdata;
      if (got !== 0) fail($sformatf("unmapped address %03h reads %h", unmapped[i], got));
    end
    expect_read(A_LOADING, 32'h00A5_A5A5, "LOADING pattern");
    expect_read(A_COUNT, 32'h0000_1A1A, "CHUNK_COUNT pattern");
    for (int i = 0; i < 16; i++) begin
      expect_read(A_START0 + 12'(4 * i), {20'b0, 12'(12'h101 * (i + 1))}, "CHUNK_START0 pattern");
      expect_read(A_START1 + 12'(4 * i), {20'b0, 12'(12'hFFF - 12'h0F3 * i)}, "CHUNK_START1 pattern");
    end
    expect_read(A_STATUS, 0, "STATUS after unmapped writes");
    expect_read(A_CTRL, 0, "CTRL after unmapped writes");

    // address phases that are not transfers
    ahb_write(A_LOADING, 32'h0000_0123);
    ahb_ignored("write with hsel low", 0, 2'b10, 1);
    ahb_ignored("write with htrans IDLE", 1, 2'b00, 1);
    ahb_ignored("write with htrans BUSY", 1, 2'b01, 1);
    ahb_ignored("write with hready low", 1, 2'b10, 0);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1, A_LOADING, 32'h0077_6655));
    ahb_ops[0].trans = 2'b11;
    ahb_ops[0].size = 3'b000;
    ahb_ops.push_back(ahb_op(0, A_LOADING));
    ahb_ops.push_back(ahb_op(1, A_START1 + 12'h014, 32'h0000_0ABC));
    ahb_ops.push_back(ahb_op(1, A_COUNT, 32'h0000_0304));
    ahb_ops.push_back(ahb_op(0, A_START1 + 12'h014));
    ahb_ops.push_back(ahb_op(0, A_COUNT));
    ahb_run();
    if (ahb_ops[1].rdata !== 32'h0077_6655) fail($sformatf("byte-size SEQ write or read after write: %h", ahb_ops[1].rdata));
    if (ahb_ops[4].rdata !== 32'h0000_0ABC || ahb_ops[5].rdata !== 32'h0000_0304)
      fail($sformatf("back-to-back reads after writes: %h %h", ahb_ops[4].rdata, ahb_ops[5].rdata));

    // a second commit while the first is in flight is ignored
    write_config(NOMINAL, 0);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1, A_CTRL, 1));
    ahb_ops.push_back(ahb_op(1, A_COUNT, 0));
    ahb_ops.push_back(ahb_op(1, A_CTRL, 1));
    ahb_ops.push_back(ahb_op(0, A_CTRL));
    ahb_run();
    committed_key = NOMINAL * 16;
    commit_wait();
    expect_read(A_COUNT, 0, "CHUNK_COUNT written during the commit");

    // the symbol offered since the start has no estimate, the next one uses the load
    send_symbol(NOMINAL, 1, take_number(), 1);
    expect_symbol(NOMINAL, 1);
    push_fft(1, NOMINAL, 2, 5, 3, 0, 0);
    push_est(NOMINAL, 0, 20, 19);
    wait_outputs("registers");
    wait_est_idle("registers");
    st = plan_status(plan(NOMINAL, 1)[7:0]) | (7'b1 << NO_ESTIMATE_BIT) | (7'b1 << FFT_FRAMING_BIT) |
         (7'b1 << EST_FRAMING_BIT);
    check_status(st, "STATUS after events");

    // write one to clear
    ahb_write(A_STATUS, 0);
    expect_read(A_STATUS, {25'b0, st}, "STATUS after writing zero");
    ahb_write(A_STATUS, 1 << FFT_FRAMING_BIT);
    st[FFT_FRAMING_BIT] = 0;
    expect_read(A_STATUS, {25'b0, st}, "STATUS after clearing FFT_FRAMING");
    ahb_write(A_STATUS, 32'hFFFF_FF80);
    expect_read(A_STATUS, {25'b0, st}, "STATUS after writing unnamed bits");
    ahb_write(A_STATUS, 1 << NO_ESTIMATE_BIT);
    st[NO_ESTIMATE_BIT] = 0;
    expect_read(A_STATUS, {25'b0, st}, "STATUS after clearing NO_ESTIMATE");
    ahb_write(A_STATUS, 32'hFFFF_FFFF);
    expect_read(A_STATUS, 0, "STATUS after clearing all");
    ahb_write(A_SYMCOUNT, 0);
    check_symbol_count("SYMBOL_COUNT");
  endtask

  // estimate load framing, switching and hold-off
  task automatic test_estimates();
    int load_a, cfg_a, load_b, cfg_b;
    longint words_before;
    int loads_before;
    logic [6:0] st;
    need_case(SWITCH);
    load_a = int'(plan(SWITCH, 0)[23:16]);
    cfg_a = int'(plan(SWITCH, 0)[15:8]);
    load_b = int'(plan(SWITCH, 2)[23:16]);
    cfg_b = int'(plan(SWITCH, 2)[15:8]);
    if (nsym[SWITCH] != 4 || plan(SWITCH, 1)[23:8] != plan(SWITCH, 0)[23:8] ||
        plan(SWITCH, 3)[23:8] != plan(SWITCH, 2)[23:8] || load_a == load_b || cfg_a == cfg_b) begin
      fail("switch case does not have two symbols on each of two loads and configurations");
      finish_run();
    end
    init();

    // chunk positions follow the load: the second configuration is committed before the first symbols
    configure(SWITCH, cfg_a);
    send_load(SWITCH, load_a);
    configure(SWITCH, cfg_b);
    send_symbol(SWITCH, 0, take_number());
    send_symbol(SWITCH, 1, take_number());
    expect_symbol(SWITCH, 0);
    expect_symbol(SWITCH, 1);
    wait_started("switch symbol 1");
    send_load(SWITCH, load_b);
    send_symbol(SWITCH, 2, take_number());
    send_symbol(SWITCH, 3, take_number());
    expect_symbol(SWITCH, 2);
    expect_symbol(SWITCH, 3);
    wait_outputs("load switch");
    check_status(case_status(SWITCH), "load switch");
    clear_status();

    // DR-8 short load with an early est_last: the previous load stays in use
    push_est(SWITCH, load_a, 60, 59);
    wait_est_idle("short load");
    send_symbol(SWITCH, 2, take_number());
    expect_symbol(SWITCH, 2);
    wait_outputs("after a short load");
    check_status(plan_status(plan(SWITCH, 2)[7:0]) | (7'b1 << EST_FRAMING_BIT), "after a short load");
    clear_status();

    // over-long load: discarded up to its est_last
    push_est(SWITCH, load_a, 141, 140);
    wait_est_idle("over-long load");
    send_symbol(SWITCH, 3, take_number());
    expect_symbol(SWITCH, 3);
    wait_outputs("after an over-long load");
    check_status(plan_status(plan(SWITCH, 3)[7:0]) | (7'b1 << EST_FRAMING_BIT), "after an over-long load");
    clear_status();
    configure(SWITCH, cfg_a);
    send_load(SWITCH, load_a);
    send_symbol(SWITCH, 1, take_number());
    expect_symbol(SWITCH, 1);
    wait_outputs("after recovering from an over-long load");
    check_status(plan_status(plan(SWITCH, 1)[7:0]), "load after an over-long load");
    clear_status();

    // DR-8 core reset in the middle of a load, its tail is rejected, the first complete load after it is used
    configure(SWITCH, cfg_b);
    loads_before = est_loads;
    push_est(SWITCH, load_b, 128, 127);
    while (est_pos < 70) @(negedge clk);
    core_reset_assert();
    repeat (100) @(negedge clk);
    core_reset_release();
    wait_est_idle("tail of a load cut by a core reset");
    if (est_loads != loads_before) fail("bench: the load cut by the reset was counted");
    send_load(SWITCH, load_b);
    send_symbol(SWITCH, 2, take_number());
    send_symbol(SWITCH, 3, take_number());
    expect_symbol(SWITCH, 2);
    expect_symbol(SWITCH, 3);
    wait_outputs("after a core reset mid-load");
    check_status(plan_status(plan(SWITCH, 2)[7:0] | plan(SWITCH, 3)[7:0]) | (7'b1 << EST_FRAMING_BIT),
                 "after a core reset mid-load");
    check_symbol_count("after a core reset mid-load");
    clear_status();

    // a load cannot overwrite a half that a filling slot still needs
    configure(SWITCH, cfg_a);
    send_load(SWITCH, load_a);
    send_symbol(SWITCH, 0, take_number());
    expect_symbol(SWITCH, 0);
    wait_started("hold-off symbol");
    configure(SWITCH, cfg_b);
    send_load(SWITCH, load_b);
    if (fft_segs_done[0] == fft_segs_pushed[0] && fft_segs_done[1] == fft_segs_pushed[1])
      fail("bench: the second load was not complete while the first symbol was filling");
    configure(SWITCH, cfg_a);
    words_before = est_total;
    loads_before = est_loads;
    push_est(SWITCH, load_a, 128, 127);
    send_symbol(SWITCH, 2, take_number());
    expect_symbol(SWITCH, 2);
    send_symbol(SWITCH, 1, take_number(), loads_before + 1);
    expect_symbol(SWITCH, 1);
    while (fft_segs_done[0] < fft_segs_pushed[0] - 2 || fft_segs_done[1] < fft_segs_pushed[1] - 2) begin
      if (est_total != words_before) begin
        fail("an estimate word was taken while both halves were in use");
        break;
      end
      @(negedge clk);
    end
    wait_est_idle("held-off load");
    if (fft_firsts[0] < fft_firsts_pushed[0] - 1 || fft_firsts[1] < fft_firsts_pushed[1] - 1)
      fail("bench: the held-off load completed before the symbol that must not use it started");
    wait_outputs("hold-off");
    check_status(plan_status(plan(SWITCH, 0)[7:0] | plan(SWITCH, 1)[7:0] | plan(SWITCH, 2)[7:0]), "hold-off");
    check_symbol_count("end of estimates");
  endtask

  // DR-9 zero chunks, singular Gram, no estimate, chunk range
  task automatic test_identity();
    need_case(NOEST);
    need_case(SINGULAR);
    need_case(RANGE);
    need_case(NOMINAL);
    init();
    run_case(NOEST, 1);
    run_case(SINGULAR, 1);
    zero_diagonal();
    run_case(RANGE, 1);
    chunks_all_skipped();
    check_symbol_count("identity");
  endtask

  // all-zero estimate words and no loading leave a zero diagonal
  task automatic zero_diagonal();
    write_config(NOMINAL, 0);
    ahb_write(A_LOADING, 0);
    commit();
    committed_key = -3;
    send_load(NOMINAL, 0, 1);
    send_symbol(NOMINAL, 2, take_number());
    expect_symbol(NOMINAL, 2, 1);
    wait_outputs("zero diagonal");
    check_status(7'b1 << SINGULAR_BIT, "zero diagonal");
    clear_status();
  endtask

  // every chunk within the counts starts above 3164, so none is accumulated
  task automatic chunks_all_skipped();
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1, A_LOADING, 32'h0000_0400));
    ahb_ops.push_back(ahb_op(1, A_COUNT, 32'h0000_1002));
    for (int i = 0; i < 16; i++) begin
      ahb_ops.push_back(ahb_op(1, A_START0 + 12'(4 * i), i == 0 ? 32'h0FFF : i == 1 ? 32'd3165 : 32'd0));
      ahb_ops.push_back(ahb_op(1, A_START1 + 12'(4 * i), 32'(3165 + 61 * i)));
    end
    ahb_run();
    commit();
    committed_key = -2;
    send_load(NOMINAL, 0);
    send_symbol(NOMINAL, 1, take_number());
    expect_symbol(NOMINAL, 1, 1);
    wait_outputs("chunks all out of range");
    check_status((7'b1 << SINGULAR_BIT) | (7'b1 << CHUNK_RANGE_BIT), "chunks all out of range");
    clear_status();
  endtask

  task automatic test_saturation();
    need_case(SATURATION);
    init();
    run_case(SATURATION, 1, 0, 1);
    check_symbol_count("saturation");
    expect_saturated("saturation");
  endtask

  // the reader keeps the bus from the last beats of a symbol until its pair must have arrived
  function automatic bit symbol_ending();
    if (exp_q.size() != 0 && beat >= BEATS - 200) return 1;
    return done_q.size() != 0 && $realtime < done_q[$].at + 2 * FOLLOW_HCLK * hclk_period;
  endfunction

  // E-3 back-to-back reads of SATURATED while symbols of different counts complete
  task automatic test_saturated_read();
    ahb_op_t reads[$];
    bit reading = 1;
    int first;
    real lag, lag_min = NEVER, lag_max = 0;
    need_case(SATURATION);
    need_case(STRESS);
    init();
    first = done_q.size();
    fork
      begin
        run_case(SATURATION);
        run_case(STRESS);
        run_case(SATURATION);
        wait_outputs("saturated_read");
        repeat (2 * FOLLOW_HCLK) @(negedge hclk);
        reading = 0;
      end
      while (reading) begin
        ahb_op_t burst[$];
        while (ahb_busy || (ahb_waiting != 0 && !symbol_ending())) @(negedge hclk);
        for (int i = 0; i < 32; i++) burst.push_back(ahb_op(0, A_SATURATED));
        ahb_drive(burst);
        foreach (burst[i]) reads.push_back(burst[i]);
      end
    join

    views.delete();
    add_view(0, 0, 0, NEVER);
    for (int i = first; i < done_q.size(); i++)
      add_view(done_q[i].symbols, done_q[i].count, done_q[i].at, done_q[i].at + FOLLOW_HCLK * hclk_period);
    check_reads(reads, "saturated_read");
    for (int j = 1; j < views.size(); j++) begin
      if (views[j].seen < 0) begin
        fail($sformatf("saturated_read: SYMBOL %0d, COUNT %0d never read", views[j].pair[31:16], views[j].pair[12:0]));
        continue;
      end
      lag = (views[j].seen - views[j].from) / hclk_period;
      if (views[j].seen > views[j].by + hclk_period)
        fail($sformatf("saturated_read: SYMBOL %0d first read %0.1f hclk cycles after its last beat, the reads left a gap",
                       views[j].pair[31:16], lag));
      if (lag < lag_min) lag_min = lag;
      if (lag > lag_max) lag_max = lag;
    end
    $display("saturated_read: %0d reads over %0d symbols, first read of each pair %0.1f to %0.1f hclk cycles after its last beat",
             reads.size(), views.size() - 1, lag_min, lag_max);
    if (views.size() != 2 * nsym[SATURATION] + nsym[STRESS] + 1) fail("saturated_read: symbols missing");
    check_status(case_status(SATURATION) | case_status(STRESS), "saturated_read");
    check_symbol_count("saturated_read");
    expect_saturated("saturated_read");
  endtask

  // DR-10 a demapper that answers dm_valid
  task automatic test_late_ready();
    need_case(NOMINAL);
    init();
    dm_mode = DM_LATE;
    run_case(NOMINAL);
    while (syms_out < 2 && exp_q.size() != 0) @(negedge clk);
    dm_mode = DM_ONESHOT;
    wait_outputs("late ready");
    check_status(case_status(NOMINAL), "late ready");
    check_symbol_count("late ready");

    // a demapper that stops just before the end of a symbol; a stop covers three symbols,
    // so the second one holds a symbol of the other slot
    dm_mode = DM_ALWAYS;
    solved_behind_held_beats(1, 3);
    solved_behind_held_beats(0, 3);
    check_status(case_status(NOMINAL), "symbols behind held beats");
    check_symbol_count("symbols behind held beats");
  endtask

  // DR-4 the next symbol waits for the slot while the last beats are held
  task automatic test_slot_release();
    need_case(NOMINAL);
    init();
    dm_mode = DM_TAIL;
    run_case(NOMINAL);
    send_symbol(NOMINAL, 0, take_number());
    expect_symbol(NOMINAL, 0);
    wait_outputs("slot release");
    $display("slot release: %0d sweep ends with the FFT waiting, %0d with ingress moving while the last beats were held",
             tail_fft_waiting, tail_fft_moved);
    if (tail_fft_waiting == 0) fail("the FFT never waited for a slot while the last beats were held");
    check_status(case_status(NOMINAL), "slot release");
    check_symbol_count("slot release");

    // the held beats still need the taps of their slot when the slot has filled and solved again
    dm_mode = DM_ALWAYS;
    solved_behind_held_beats(1, 9);
    solved_behind_held_beats(0, 9);
    check_status(case_status(NOMINAL), "symbols behind held beats");
    check_symbol_count("symbols behind held beats");
  endtask

  // both slots fill and solve while the demapper holds the last beats of the symbol ahead of them;
  // they must still leave in the order in which they became full
  task automatic solved_behind_held_beats(int s, int beats_left);
    string what = $sformatf("symbols solved behind %0d held beats", beats_left);
    send_symbol(NOMINAL, s, take_number());
    expect_symbol(NOMINAL, s);
    while (!(exp_q.size() == 1 && beat >= BEATS - beats_left)) @(negedge clk);
    dm_mode = DM_OFF;
    for (int i = 1; i <= 2; i++) begin
      send_symbol(NOMINAL, (s + i) % 4, take_number());
      expect_symbol(NOMINAL, (s + i) % 4);
    end
    wait_fft_idle(what);
    repeat (3000) @(negedge clk);
    if (exp_q.size() != 3 || beat == 0 || dm_valid !== 1'b1)
      fail($sformatf("%s: the held symbol did not wait at beat %0d (dm_valid=%b)", what, beat, dm_valid));
    dm_mode = DM_ALWAYS;
    wait_outputs(what);
  endtask

  // layers at different symbols when the core reset hits; newer is true when the lagging layer resumes first
  task automatic realign_after_reset(bit newer);
    int n = next_number;
    int loads_before;
    longint other;
    for (int i = 0; i < 5; i++) void'(take_number());
    push_fft(0, NOMINAL, n % 4, 0, SC, 1, n);
    push_fft(0, NOMINAL, (n + 1) % 4, 0, 600, 1, (n + 1) % 16);
    push_fft(1, NOMINAL, n % 4, 0, 2000, 1, n);
    wait_fft_idle("before the realignment reset");
    core_reset_assert();
    repeat (60) @(negedge clk);
    core_reset_release();
    loads_before = est_loads;
    send_load(NOMINAL, 0);
    other = newer ? 0 : fft_total[0] + 3000;
    push_fft(0, NOMINAL, (n + 1) % 4, 600, SC - 600, 0, 0, loads_before + 1);
    push_fft(1, NOMINAL, n % 4, 2000, SC - 2000, 0, 0, loads_before + 1, other);
    push_fft(1, NOMINAL, (n + 1) % 4, 0, SC, 1, (n + 1) % 16);
    for (int m = n + 2; m <= n + 4; m++) begin
      push_fft(0, NOMINAL, m % 4, 0, SC, 1, m % 16);
      push_fft(1, NOMINAL, m % 4, 0, SC, 1, m % 16);
      expect_symbol(NOMINAL, m % 4);
    end
    wait_outputs(newer ? "realignment to a newer symbol" : "realignment with an older symbol");
    check_status(case_status(NOMINAL) | (7'b1 << LAYER_ALIGN_BIT) | (7'b1 << FFT_FRAMING_BIT),
                 newer ? "realignment to a newer symbol" : "realignment with an older symbol");
    check_symbol_count("realignment");
    clear_status();
  endtask

  task automatic test_realign();
    int n;
    need_case(NOMINAL);
    init();

    // layers skewed by part of a symbol
    configure(NOMINAL, 0);
    send_load(NOMINAL, 0);
    for (int s = 0; s < 3; s++) begin
      send_symbol(NOMINAL, s, take_number(), 0, 700 + 400 * s);
      expect_symbol(NOMINAL, s);
    end
    wait_outputs("skewed layers");
    check_status(case_status(NOMINAL), "skewed layers");
    clear_status();

    // stray subcarriers on each layer alone
    for (int layer = 0; layer < 2; layer++) begin
      push_fft(layer, NOMINAL, 1, 100 + 7 * layer, 4, 0, 0);
      wait_fft_idle("stray subcarriers");
      check_status(7'b1 << FFT_FRAMING_BIT, $sformatf("stray subcarriers on layer %0d", layer));
      clear_status();
    end

    // framing: a stray subcarrier, then a first in mid-symbol on layer 1
    n = take_number();
    push_fft(0, NOMINAL, 1, 100, 4, 0, 0);
    push_fft(0, NOMINAL, 3, 0, SC, 1, n);
    push_fft(1, NOMINAL, 2, 0, 1000, 1, n);
    push_fft(1, NOMINAL, 3, 0, SC, 1, n);
    expect_symbol(NOMINAL, 3);
    wait_outputs("framing");
    check_status(case_status(NOMINAL) | (7'b1 << FFT_FRAMING_BIT), "framing");
    clear_status();

    realign_after_reset(1);
    realign_after_reset(0);

    skipped_symbol(0);
    skipped_symbol(1);

    newer_meets_last(1, 1);
    newer_meets_last(0, 1);
    newer_meets_last(1, 0);
    wait_outputs("newer symbols at a last subcarrier");
    check_symbol_count("newer symbols at a last subcarrier");
  endtask

  // The leading layer has all but its last subcarrier of symbol n in the slot when the other layer
  // starts n+1 there. Paused, the last one waits at the port; otherwise it transfers on the edge of
  // the other layer's first. Either way symbol n is dropped and both layers meet at n+1.
  task automatic newer_meets_last(int lead, bit paused);
    int late = 1 - lead;
    int n = next_number;
    longint lead_base = fft_total[lead] + longint'(pending_subcarriers(lead));
    longint late_base = fft_total[late] + longint'(pending_subcarriers(late));
    longint late_start;
    longint limit = cyc + 40000;
    string what = $sformatf("layer %0d starts a newer symbol at the %s last subcarrier of layer %0d",
                            late, paused ? "held" : "moving", lead);
    for (int i = 0; i < 2; i++) void'(take_number());

    // the bench steps layer 0 first, so layer 0 sees the count of layer 1 one cycle later
    late_start = lead_base + SC - 1 - longint'(!paused && late == 0);
    if (paused) begin
      push_fft(lead, NOMINAL, n % 4, 0, SC - 1, 1, n);
      push_fft(lead, NOMINAL, n % 4, SC - 1, 1, 0, 0, 0, late_base + 20);
    end else begin
      push_fft(lead, NOMINAL, n % 4, 0, SC, 1, n);
    end
    push_fft(late, NOMINAL, (n + 1) % 4, 0, SC, 1, (n + 1) % 16, 0, late_start);
    push_fft(lead, NOMINAL, (n + 1) % 4, 0, SC, 1, (n + 1) % 16);
    expect_symbol(NOMINAL, (n + 1) % 4);

    // an idle port that raises first would hide a held last subcarrier
    fft_quiet[lead] = 1;
    while (fft_firsts[late] < fft_firsts_pushed[late]) begin
      if (cyc > limit) begin
        fail($sformatf("%s: symbol never started, fft_ready=%b", what, fft_ready));
        finish_run();
      end
      @(negedge clk);
    end
    if (paused ? fft_total[lead] != lead_base + SC - 1 : fft_first_xfer_cyc[late] != fft_last_xfer_cyc[lead])
      fail($sformatf("%s: bench timing missed, layer %0d at %0d of %0d", what, lead,
                     fft_total[lead] - lead_base, SC));
    fft_quiet[lead] = 0;
    check_status(case_status(NOMINAL) | (7'b1 << LAYER_ALIGN_BIT), what);
    clear_status();
  endtask

  // the lagging layer skips a symbol while the leading one writes the next slot: the leading layer's
  // symbols in both slots are dropped, then the lagging layer's in-progress symbol, and both meet at n+2
  task automatic skipped_symbol(int ahead);
    int lag = 1 - ahead;
    int n = next_number;
    longint base = fft_total[ahead] + longint'(pending_subcarriers(ahead));
    string what = $sformatf("layer %0d skips a symbol", lag);
    for (int i = 0; i < 4; i++) void'(take_number());
    for (int m = n; m < n + 4; m++) push_fft(ahead, NOMINAL, m % 4, 0, SC, 1, m % 16);
    push_fft(lag, NOMINAL, (n + 1) % 4, 0, SC, 1, (n + 1) % 16, 0, base + SC + 1000);
    for (int m = n + 2; m < n + 4; m++) begin
      push_fft(lag, NOMINAL, m % 4, 0, SC, 1, m % 16);
      expect_symbol(NOMINAL, m % 4);
    end
    wait_outputs(what);
    check_status(case_status(NOMINAL) | (7'b1 << LAYER_ALIGN_BIT), what);
    check_symbol_count(what);
    clear_status();
  endtask

  // error bursts on one layer

  // A slot is needed again two symbol periods after it starts filling, so an FFT kept waiting that long
  // with data to send has met a stalled ingress.
  localparam longint STALL_CYCLES = 20024;

  localparam int NO_FIRST = 0, EXTRA_FIRST = 1, CUT_SHORT = 2;
  string burst_name[3] = '{"without a first flag", "with a second first flag at subcarrier 1200",
                           "cut short after 2000 subcarriers"};

  // m is the symbol's place in the test, which picks its data and its number
  task automatic push_part(int layer, int m, int number, int start, int count, bit first, bit gap = 0);
    fft_seg_t seg;
    seg.c = NOMINAL;
    seg.s = m % 4;
    seg.start = start;
    seg.count = count;
    seg.first = first;
    seg.number = number;
    seg.min_loads = 0;
    seg.min_other = 0;
    seg.gap = gap;
    seg.index = m;
    fft_q[layer].push_back(seg);
    fft_segs_pushed[layer]++;
    if (first) fft_firsts_pushed[layer]++;
  endtask

  function automatic string fft_place(int layer);
    if (fft_q[layer].size() == 0) return $sformatf("layer %0d done", layer);
    return $sformatf("layer %0d at symbol %0d subcarrier %0d", layer, fft_q[layer][0].index,
                     fft_q[layer][0].start + fft_pos[layer]);
  endfunction

  // the rest of a test that cannot finish is dropped, and the next test starts from its own resets
  task automatic drop_stimulus();
    dm_mode = DM_OFF;
    for (int layer = 0; layer < 2; layer++) begin
      fft_q[layer].delete();
      fft_pos[layer] = 0;
      fft_hs[layer] = 0;
      fft_valid[layer] = 0;
    end
    fft_segs_done = fft_segs_pushed;
    fft_firsts_pushed = fft_firsts;
    est_q.delete();
    est_pos = 0;
    est_hs = 0;
    est_valid = 0;
    est_segs_done = est_segs_pushed;
    exp_q.delete();
    beat = 0;
    in_sweep = 0;
  endtask

  // inputs must keep moving while the bench has data for them, then every expected symbol must leave
  task automatic wait_flow(string what, output bit ok);
    longint limit;
    ok = 0;
    input_moved_cyc = cyc;
    while (fft_segs_done[0] < fft_segs_pushed[0] || fft_segs_done[1] < fft_segs_pushed[1] ||
           est_segs_done < est_segs_pushed) begin
      if (cyc - input_moved_cyc > STALL_CYCLES) begin
        fail($sformatf("%s: nothing taken for %0d cycles with data waiting, fft_ready=%b est_ready=%b, %s, %s, %0d symbols out",
                       what, cyc - input_moved_cyc, fft_ready, est_ready, fft_place(0), fft_place(1), syms_out));
        drop_stimulus();
        return;
      end
      @(negedge clk);
    end
    limit = cyc + 60000;
    while (exp_q.size() != 0) begin
      if (cyc > limit) begin
        fail($sformatf("%s: %0d symbols never left after the inputs were taken (beat %0d of the next, dm_valid=%b)",
                       what, exp_q.size(), beat, dm_valid));
        drop_stimulus();
        return;
      end
      @(negedge clk);
    end
    ok = 1;
  endtask

  // the bench tells a lost symbol from a later one by the first beat
  task automatic check_first_beats();
    for (int a = 0; a < 4; a++)
      for (int b = a + 1; b < 4; b++)
        if (out_word(NOMINAL, a, 0, 0) == out_word(NOMINAL, b, 0, 0)) begin
          fail($sformatf("nominal symbols %0d and %0d have the same first output", a, b));
          finish_run();
        end
  endtask

  task automatic burst_end(string what, bit ok, int skipped_before, longint start);
    $display("%s: %0d symbols out, %0d of the two that may be lost were lost, %0d clk cycles", what, syms_out,
             syms_skipped - skipped_before, cyc - start);
    if (!ok) return;
    check_status(case_status(NOMINAL) | (7'b1 << FFT_FRAMING_BIT) | (7'b1 << LAYER_ALIGN_BIT), what);
    check_symbol_count(what);
  endtask

  // symbol 2 of one layer is broken while the FFT moves both layers together; symbols 3 and 4 may be lost
  task automatic lockstep_burst(int layer, int kind, int ready_pct);
    string what = $sformatf("layer %0d symbol 2 %s, demapper ready %0d%%", layer, burst_name[kind], ready_pct);
    int skipped = syms_skipped;
    longint start = cyc;
    bit ok;
    init();
    dm_mode = ready_pct < 100 ? DM_RANDOM : DM_ALWAYS;
    dm_ready_pct = ready_pct;
    configure(NOMINAL, 0);
    send_load(NOMINAL, 0);
    fft_lockstep = 1;
    for (int m = 0; m < 11; m++) begin
      int number;
      number = take_number();
      for (int l = 0; l < 2; l++) begin
        if (l != layer || m != 2) begin
          push_part(l, m, number, 0, SC, 1);
        end else if (kind == NO_FIRST) begin
          push_part(l, m, number, 0, SC, 0);
        end else if (kind == EXTRA_FIRST) begin
          push_part(l, m, number, 0, 1200, 1);
          push_part(l, m, number, 1200, SC - 1200, 1);
        end else begin
          push_part(l, m, number, 0, 2000, 1);
          push_part(l, m, number, 2000, SC - 2000, 0, 1);
        end
      end
      if (m != 2) expect_symbol(NOMINAL, m % 4, 0, m == 3 || m == 4);
    end
    wait_flow(what, ok);
    burst_end(what, ok, skipped, start);
  endtask

  task automatic test_realign_burst(int kind);
    need_case(NOMINAL);
    check_first_beats();
    for (int layer = 1; layer >= 0; layer--) begin
      lockstep_burst(layer, kind, 100);
      lockstep_burst(layer, kind, 70);
    end
  endtask

  // One layer loses symbols 1 to lost, without a first flag. Each layer moves on its own, with pauses,
  // but never offers a subcarrier more than one symbol ahead of the one the other layer offers next.
  task automatic push_lost(int layer, int lost);
    fft_base = fft_total;
    fft_skew = SC;
    fft_gap_pct = 10;
    for (int m = 0; m < lost + 5; m++) begin
      int number;
      number = take_number();
      for (int l = 0; l < 2; l++) push_part(l, m, number, 0, SC, l != layer || m == 0 || m > lost);
      if (m == 0 || m > lost) expect_symbol(NOMINAL, m % 4, 0, m == lost + 1 || m == lost + 2);
    end
  endtask

  task automatic lost_burst(int layer, int lost, int ready_pct);
    string what = $sformatf("layer %0d loses %0d symbols, demapper ready %0d%%", layer, lost, ready_pct);
    int skipped = syms_skipped;
    longint start = cyc;
    bit ok;
    init();
    dm_mode = ready_pct < 100 ? DM_RANDOM : DM_ALWAYS;
    dm_ready_pct = ready_pct;
    configure(NOMINAL, 0);
    send_load(NOMINAL, 0);
    push_lost(layer, lost);
    wait_flow(what, ok);
    burst_end(what, ok, skipped, start);
  endtask

  task automatic test_lost_symbols();
    int lost = 4;
    void'($value$plusargs("lost=%d", lost));
    need_case(NOMINAL);
    check_first_beats();
    for (int layer = 1; layer >= 0; layer--) begin
      lost_burst(layer, lost, 100);
      lost_burst(layer, lost, 70);
    end
  endtask

  // A lost-symbol burst drops a slot that holds only the other layer's symbol, after the slot has bound an
  // estimate half and before its Gram pass, so the slot's reference to that half is released at once.
  // The first burst's slots are bound to the second half and the second burst's to the first, and no
  // reset comes between them. After each burst two loads must be taken, which needs both halves free,
  // and a symbol after them must come out.
  localparam int FLUSH_LOST = 4;

  task automatic flush_round(int layer, int half);
    string what = $sformatf("layer %0d loses %0d symbols with the slots bound to estimate half %0d", layer,
                            FLUSH_LOST, half);
    int skipped = syms_skipped;
    longint start = cyc;
    bit ok;
    int n;
    send_load(NOMINAL, 0);
    push_lost(layer, FLUSH_LOST);
    wait_flow(what, ok);
    burst_end(what, ok, skipped, start);
    if (!ok) finish_run();
    clear_status();
    fft_skew = 0;
    fft_gap_pct = 0;
    for (int i = 0; i < 2; i++) send_load(NOMINAL, 0);
    n = take_number();
    send_symbol(NOMINAL, n % 4, n);
    expect_symbol(NOMINAL, n % 4);
    wait_outputs($sformatf("%s, then two loads", what));
    check_status(case_status(NOMINAL), $sformatf("%s, then two loads", what));
    check_symbol_count($sformatf("%s, then two loads", what));
    clear_status();
  endtask

  task automatic test_flush_half();
    need_case(NOMINAL);
    check_first_beats();
    init();
    configure(NOMINAL, 0);
    // this load takes the first half, so the first round's load takes the second
    send_load(NOMINAL, 0);
    flush_round(1, 1);
    flush_round(0, 0);
  endtask

  // starts in one cycle at different slots

  // One symbol period of the FFT moving both layers together. A layer given a number below zero is idle
  // for the period, and a symbol's data follows its number.
  task automatic push_period(int number0, int number1);
    int number [2];
    number = '{number0, number1};
    for (int l = 0; l < 2; l++)
      if (number[l] < 0) push_part(l, 0, 0, 0, SC, 0, 1);
      else push_part(l, number[l], number[l] % 16, 0, SC, 1);
  endtask

  task automatic split_end(string what, longint start);
    bit ok;
    wait_flow(what, ok);
    $display("%s: %0d symbols out, %0d clk cycles", what, syms_out, cyc - start);
    if (!ok) return;
    check_status(case_status(NOMINAL) | (7'b1 << LAYER_ALIGN_BIT), what);
    check_symbol_count(what);
  endtask

  // Layer 1 runs a symbol ahead of layer 0 and skips n+1. Its n+3 realigns the slot that holds layer 0's
  // n+1 in the cycle in which layer 0 starts n+2 beside layer 1's n+2 in the other slot, which is kept.
  task automatic split_realign();
    string what = "layer 1 a symbol ahead realigns one slot while layer 0 joins the other";
    int n = next_number;
    longint start = cyc;
    for (int i = 0; i < 6; i++) void'(take_number());
    init();
    configure(NOMINAL, 0);
    send_load(NOMINAL, 0);
    fft_lockstep = 1;

    push_period(-1, n);
    push_period(n + 1, n + 2);
    for (int m = n + 2; m <= n + 5; m++) begin
      push_period(m, m < n + 5 ? m + 1 : -1);
      expect_symbol(NOMINAL, m % 4);
    end
    split_end(what, start);
  endtask

  // Layer 0 sends n twice while layer 1, a symbol behind, sends its n once. Layer 1's n joins the first
  // copy in the cycle in which the second copy takes the other slot, and that pair comes out. Layer 1's
  // n+1 would realign the second copy, so it is discarded instead, and the layers meet again at n+2.
  task automatic split_join();
    string what = "layer 1 joins layer 0's first copy of a repeated symbol";
    int n = next_number;
    longint start = cyc;
    for (int i = 0; i < 4; i++) void'(take_number());
    init();
    configure(NOMINAL, 0);
    send_load(NOMINAL, 0);
    fft_lockstep = 1;

    push_period(n, -1);
    push_period(n, n);
    expect_symbol(NOMINAL, n % 4);
    for (int m = n + 1; m <= n + 3; m++) begin
      push_period(m, m);
      if (m != n + 1) expect_symbol(NOMINAL, m % 4);
    end
    split_end(what, start);
  endtask

  task automatic test_realign_split();
    need_case(NOMINAL);
    check_first_beats();
    split_realign();
    split_join();
  endtask

  // fabric reset at a held commit

  // hclk edges since time zero, so that trials can start where both clocks repeat their phase
  longint hclk_edges = 0;
  realtime trial_base = 0;

  always @(posedge hclk) hclk_edges++;

  function automatic int phase_edges();
    int a = clk_period_ps;
    int b = int'(hclk_period * 1000.0);
    while (b != 0) begin
      int t = a % b;
      a = b;
      b = t;
    end
    return clk_period_ps / a;
  endfunction

  function automatic realtime edge_time(int e);
    return trial_base + e * hclk_period;
  endfunction

  task automatic wait_until(realtime t);
    if (t < $realtime) begin
      fail($sformatf("bench timing missed: %0.3f ns is past", t));
      finish_run();
    end
    #(t - $realtime);
  endtask

  // The core reset makes the fabric send the old configuration again, and the core answers that
  // transfer only after the reset, so the commit written during it is held until then. The trial
  // starts at an hclk edge where both clocks repeat their phase, so the held commit starts at the same
  // edge, counted from there, in every trial. CHUNK_COUNT can be written at a given edge (the data
  // phase ends there), and hresetn can fall at a given time.
  localparam int COMMIT_EDGE = 6, RELEASE_EDGE = 20;

  task automatic held_commit(int cfg_old, int cfg_new, int count_edge, int drop_edge = -1, real drop_offset = 0);
    init();
    configure(SWITCH, cfg_old);
    write_config(SWITCH, cfg_new);
    @(negedge hclk);
    while (hclk_edges % phase_edges() != 0) @(negedge hclk);
    trial_base = $realtime - hclk_period / 2.0;

    core_reset_assert();
    wait_until(edge_time(COMMIT_EDGE - 2) + 0.5);
    ahb_write(A_CTRL, 1);
    wait_until(edge_time(RELEASE_EDGE));
    core_reset_release();

    if (count_edge >= 0) begin
      wait_until(edge_time(count_edge - 2) + 0.5);
      ahb_write(A_COUNT, 32'h0000_1011);
    end
    if (drop_edge >= 0) begin
      wait_until(edge_time(drop_edge) + drop_offset);
      hresetn = 0;
      wait_until(edge_time(drop_edge + 6));

      // the first transfer after the release is a write
      ahb_release_reset = 1;
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(1, A_LOADING, 32'h0012_3456));
      ahb_ops.push_back(ahb_op(0, A_LOADING));
      ahb_run();
      if (ahb_ops[1].rdata !== 32'h0012_3456)
        fail($sformatf("write in the first cycle after hresetn rose lost: LOADING %h", ahb_ops[1].rdata));
    end
    repeat (100) @(negedge hclk);
  endtask

  // whether the held commit copied a CHUNK_COUNT written at that edge: a count of 17 sets CHUNK_RANGE
  task automatic commit_copies(int count_edge, int cfg_old, int cfg_new, int load, output bit copied);
    logic [31:0] st;
    bit ok;
    held_commit(cfg_old, cfg_new, count_edge);
    dm_mode = DM_OFF;
    push_est(SWITCH, load, 128, 127);
    push_fft(0, SWITCH, 2, 0, SC, 1, 0, est_loads + 1);
    push_fft(1, SWITCH, 2, 0, SC, 1, 0, est_loads + 1);
    wait_flow($sformatf("CHUNK_COUNT written at edge %0d", count_edge), ok);
    repeat (2600) @(negedge clk);
    status_settle();
    ahb_read(A_STATUS, st);
    copied = st[CHUNK_RANGE_BIT];
    $display("reset_commit: CHUNK_COUNT written at edge %0d is %0s", count_edge, copied ? "copied" : "not copied");
  endtask

  task automatic test_reset_commit();
    int cfg_old, cfg_new, load, low, high, middle, start_edge;
    bit copied;
    need_case(SWITCH);
    cfg_old = int'(plan(SWITCH, 0)[15:8]);
    cfg_new = int'(plan(SWITCH, 2)[15:8]);
    load = int'(plan(SWITCH, 2)[23:16]);

    // find the edge at which the held commit starts: a write whose data phase ends before it is copied
    low = RELEASE_EDGE + 3;
    high = low + 48;
    commit_copies(low, cfg_old, cfg_new, load, copied);
    if (!copied) fail($sformatf("reset_commit: the commit was not held past edge %0d", low));
    commit_copies(high, cfg_old, cfg_new, load, copied);
    if (copied) fail($sformatf("reset_commit: the held commit had not started by edge %0d", high));
    if (errors != 0) finish_run();
    while (high - low > 1) begin
      middle = (low + high) / 2;
      commit_copies(middle, cfg_old, cfg_new, load, copied);
      if (copied) low = middle;
      else high = middle;
    end
    start_edge = high;
    $display("reset_commit: the held commit starts at hclk edge %0d, %0d edges after the core reset was released",
             start_edge, start_edge - RELEASE_EDGE);

    // hresetn falls 100 ps before and 100 ps after that edge; the core must end with the new configuration
    for (int after = 0; after < 2; after++) begin
      string what = $sformatf("hresetn falling 100 ps %0s the edge of a held commit", after ? "after" : "before");
      bit ok;
      held_commit(cfg_old, cfg_new, -1, start_edge, after ? 0.1 : -0.1);
      push_est(SWITCH, load, 128, 127);
      for (int s = 2; s < 4; s++) begin
        push_fft(0, SWITCH, s, 0, SC, 1, s, est_loads + 1);
        push_fft(1, SWITCH, s, 0, SC, 1, s, est_loads + 1);
        expect_symbol(SWITCH, s);
      end
      wait_flow(what, ok);
      if (ok) check_status(plan_status(plan(SWITCH, 2)[7:0] | plan(SWITCH, 3)[7:0]), what);
      $display("reset_commit: %s, %0d symbols of the new configuration out", what, syms_out);
    end
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":       test_workload();
      "backpressure":   test_backpressure(NOMINAL);
      "stress":         test_backpressure(STRESS);
      "core_reset":     test_core_reset();
      "fabric_reset":   test_fabric_reset();
      "registers":      test_registers();
      "estimates":      test_estimates();
      "identity":       test_identity();
      "saturation":     test_saturation();
      "saturated_read": test_saturated_read();
      "late_ready":     test_late_ready();
      "slot_release":   test_slot_release();
      "realign":        test_realign();
      "realign_no_first":    test_realign_burst(NO_FIRST);
      "realign_extra_first": test_realign_burst(EXTRA_FIRST);
      "realign_cut_short":   test_realign_burst(CUT_SHORT);
      "lost_symbols":   test_lost_symbols();
      "realign_split":  test_realign_split();
      "flush_half":     test_flush_half();
      "reset_commit":   test_reset_commit();
      default:          fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test takes a comma-separated list, run in order from a reset each, because sign-off allows twelve runs
  initial begin
    int start = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    $display("test %s, seed %0d, clk period %0.3f ns, %0d lanes", test_name, seed, clk_period, LANES);
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(start, i - 1));
        start = i + 1;
      end
    finish_run();
  end

endmodule
