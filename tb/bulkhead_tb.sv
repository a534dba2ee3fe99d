`timescale 1ns / 1ps

module bulkhead_tb;
  import bulkhead_tb_pkg::*;

  // PINS
  logic core_clk = 1'b0;
  logic tag_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic [1:0] tag_kind = 2'd0;
  logic [23:0] tag_data = 24'd0;
  wire llr_clk;
  wire llr_valid;
  wire llr_sof;
  wire [23:0] llr_data;
  wire tdo;

  pullup (tdo);

  bulkhead_chip dut (
    .tag_clk(tag_clk),
    .tag_kind(tag_kind),
    .tag_data(tag_data),
    .llr_clk(llr_clk),
    .llr_valid(llr_valid),
    .llr_sof(llr_sof),
    .llr_data(llr_data),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo)
  );

  // RUN SETTINGS
  localparam int MAXSYM = 16384;
  localparam int SLOTS = 80;
  localparam real TDC_LATENCY = 2000.0;         // LSB from a photon to its link word
  localparam real LOOKAHEAD = 40000.0;
  localparam real TAG_DRIVE_NS = 2.0;           // inside the 0.8 to 4.7 ns input window
  localparam int MAX_REPORTS = 12;
  // ORIGIN lies this long after the first configuration word, so at least
  // 1 us after APPLY, because photons that reach the tracker before it has
  // started are discarded without being counted.
  localparam real PHOTON_LEAD_NS = 2000.0;
  localparam real ORIGIN_AFTER_APPLY_NS = 1000.0;
  localparam int START_CYCLES = 64;             // APPLY to the tracker's start, at most

  string test_name;
  int seed;
  real core_period;
  bit period_ready = 1'b0;
  int errors = 0;
  int checks = 0;
  int reports = 0;
  int jtag_reads = 0;

  // ERROR REPORTING
  task automatic fail(string what, string rule);
    errors++;
    if (reports < 60) begin
      reports++;
      $display("CHECK FAILED run=%s t=%0.1f ns: %s [%s]", test_name, $realtime, what, rule);
    end
  endtask

  task automatic expect_equal(string what, longint seen, longint expected, string rule);
    checks++;
    if (seen != expected)
      fail($sformatf("%s: expected %0d (0x%0h), seen %0d (0x%0h)", what, expected, expected, seen, seen), rule);
  endtask

  task automatic expect_true(bit condition, string what, string rule);
    checks++;
    if (!condition)
      fail(what, rule);
  endtask

  // RANDOM NUMBERS
  function automatic real urand();
    return real'($urandom()) / 4294967296.0;
  endfunction

  function automatic int poisson(real lambda);
    real limit;
    real product;
    int k;
    if (lambda <= 0.0)
      return 0;
    limit = $exp(-lambda);
    product = urand();
    k = 0;
    while (product > limit) begin
      product = product * urand();
      k++;
    end
    return k;
  endfunction

  // CLOCKS
  bit tag_run = 1'b1;
  real tag_phase_ns = 3.3;

  initial begin : core_clock_gen
    real next_edge;
    wait (period_ready);
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + core_period / 2.0;
      #(next_edge - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : tag_clock_gen
    real next_edge;
    wait (period_ready);
    next_edge = tag_phase_ns;
    forever begin
      next_edge = next_edge + TAG_PERIOD_NS / 2.0;
      #(next_edge - $realtime);
      if (tag_run || tag_clk)
        tag_clk = ~tag_clk;
    end
  end

  // TCK stops low when tck_run is cleared
  bit tck_run = 1'b1;

  initial begin : tck_gen
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      if (tck_run || tck)
        tck = ~tck;
    end
  end

  // TDC TIME
  real tdc_offset = 0.0;

  function automatic real tdc_now();
    return tdc_offset + $realtime * LSB_PER_NS;
  endfunction

  function automatic real tdc_to_ns(real t);
    return (t - tdc_offset) / LSB_PER_NS;
  endfunction

  // SESSION MODEL
  // A session runs from one configuration to the next reset. Symbols are
  // numbered as the chip numbers them, from 0 at ORIGIN.
  int session = 0;
  int seg_count;
  longint seg_n0 [8];
  real seg_t0 [8];
  int seg_m [8];
  int seg_w [8];
  int seg_scale [8];
  longint seg_pq [8];
  real seg_p [8];
  bit seg_acq [8];
  real ctl_x [$];
  int ctl_v [$];
  real tab_x [$];
  logic [23:0] tab_v [$];
  longint first_expanded;
  real epoch_base;
  longint origin_reg;

  byte unsigned cnt [];
  byte unsigned sym_sig [];
  byte unsigned sym_data [];
  real sym_t [];

  // PHOTON SOURCE
  localparam int BUILD_POISSON = 0;
  localparam int BUILD_COUNTS = 1;
  localparam int BUILD_PLAN = 2;

  bit gen_on = 1'b0;
  int build_mode = BUILD_POISSON;
  bit bin_exact = 1'b0;
  longint gen_n;
  real gen_t;
  int gen_seg;
  real gen_end_t;
  real drift_per_symbol = 0.0;
  real gap_lo [$];
  real gap_hi [$];

  real sp_t [$];
  real sp_rel [$];
  int sp_gap [$];
  bit sp_fold [$];
  bit sp_sig [$];

  real pl_t [$];
  real pl_rel [$];
  int pl_gap [$];
  bit pl_fold [$];
  longint pl_n [$];

  // LINK DRIVER
  logic [25:0] raw_word [$];
  real raw_after [$];
  real tw_x [$];
  logic [25:0] tw_word [$];
  longint ph_tag [$];
  real ph_rel [$];
  int ph_gap [$];
  int idle_run = 0;
  longint photons_sent = 0;
  longint words_sent = 0;
  bit rollover_on = 1'b1;
  real next_rollover = EPOCH_LSB;
  bit random_idle = 1'b0;
  real link_delay_max = 0.0;
  real gap_entry_delay = 0.0;                   // delay of the newest photon before the first gap
  longint photons_early = 0;
  bit apply_seen = 1'b0;
  real start_bound_ns = 1.0e30;

  // FULL-LOAD STREAM
  // At 96 M photons/s the TDC sends one photon on every tag_clk edge. Each
  // symbol gets exactly as many photons as edges fall in it, sorted by time,
  // so tags never decrease and the word delay stays within a symbol.
  bit stream_on = 1'b0;
  real edge_ns = 0.0;
  real stream_lag = 0.0;
  real stream_share = 0.0;
  int stream_dropped = 0;
  int data_deck [$];
  longint st_tag [$];
  longint st_n [$];
  int st_slot [$];
  bit st_sig [$];

  function automatic logic [25:0] config_word(logic [7:0] addr, logic [15:0] data);
    return {2'd3, addr, data};
  endfunction

  // The tracker can start at most START_CYCLES after the first APPLY, plus
  // the link's own crossing, so photon words before that are not counted.
  real origin_cfg_tdc;

  task automatic note_first_apply();
    real origin_ns;
    apply_seen = 1'b1;
    start_bound_ns = $realtime + TAG_DRIVE_NS + real'(START_CYCLES + 16) * core_period + 4.0 * TAG_PERIOD_NS;
    origin_ns = tdc_to_ns(origin_cfg_tdc);
    checks++;
    if (origin_ns - $realtime < ORIGIN_AFTER_APPLY_NS)
      fail($sformatf("bench: ORIGIN at %0.1f ns is less than 1 us after the APPLY word at %0.1f ns", origin_ns, $realtime),
           "interface, Configuration registers: ORIGIN should lie at least 1 us after the APPLY word");
  endtask

  function automatic int seg_of(longint n);
    int g;
    g = 0;
    for (int i = 1; i < seg_count; i++)
      if (n >= seg_n0[i])
        g = i;
    return g;
  endfunction

  function automatic int seg_slots(int g);
    return seg_m[g] + seg_m[g] / 4;
  endfunction

  function automatic real period_of(longint n);
    int g;
    g = seg_of(n);
    return seg_p[g] * (1.0 + drift_per_symbol * real'(n - seg_n0[g]));
  endfunction

  function automatic real sym_start(longint n);
    int g;
    if (n < gen_n && n < MAXSYM)
      return sym_t[n];
    g = seg_of(n);
    if (g == gen_seg && gen_n > seg_n0[g])
      return gen_t + real'(n - gen_n) * real'(seg_slots(g)) * period_of(gen_n);
    return seg_t0[g] + real'(n - seg_n0[g]) * real'(seg_slots(g)) * seg_p[g];
  endfunction

  function automatic bit in_gap(real t);
    for (int i = 0; i < gap_lo.size(); i++)
      if (t >= gap_lo[i] && t < gap_hi[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void add_photon(real t, real release_at, int gap, bit fold, bit signal);
    sp_t.push_back(t);
    sp_rel.push_back(release_at);
    sp_gap.push_back(gap);
    sp_fold.push_back(fold);
    sp_sig.push_back(signal);
  endfunction

  real pulse_width = 0.20;                      // slots

  // Data slots are dealt from a shuffled deck of all M, so that every
  // acquisition window has pulses in every data slot. With random data a
  // window can miss the last data slot, and the guard search then rightly
  // finds a gap one slot early.
  bit deal_on = 1'b0;                           // random data from the deck

  function automatic int deal_data(int m);
    if (data_deck.size() == 0) begin
      for (int i = 0; i < m; i++)
        data_deck.push_back(i);
      for (int i = m - 1; i > 0; i--) begin
        int j;
        int v;
        j = $urandom % (i + 1);
        v = data_deck[i];
        data_deck[i] = data_deck[j];
        data_deck[j] = v;
      end
    end
    return data_deck.pop_front();
  endfunction

  function automatic real signal_position();
    if (bin_exact)
      return (real'(2 + $urandom % 4) + 0.2 + 0.6 * urand()) / 8.0;
    return 0.5 - pulse_width / 2.0 + pulse_width * urand();
  endfunction

  function automatic real background_position();
    if (bin_exact)
      return (real'($urandom % 8) + 0.2 + 0.6 * urand()) / 8.0;
    return 0.15 + 0.70 * urand();
  endfunction

  // Signal photons per pulse and background per data and guard slot.
  string phase_name = "";
  longint short_until = 0;                      // symbols before it get no pulse in the last data slot
  real flux_ns = 1.0;
  real flux_nbd = 0.02;
  real flux_nbg = 0.02;

  function automatic void flux_for(longint n, output real ns, output real nbd, output real nbg);
    longint k;
    ns = flux_ns;
    nbd = flux_nbd;
    nbg = flux_nbg;
    k = n / 128;
    if (phase_name == "margin") begin
      ns = 3.0;
      nbd = (n < 256) ? 0.0 : 0.01;
      nbg = (n < 256) ? 0.0 : 0.01;
    end else if (phase_name == "fixed") begin
      ns = (k == 0) ? 1.5 : (k == 1) ? 5.0 : 0.0;
      nbd = (k == 0) ? 0.05 : 0.0;
      nbg = nbd;
    end else if (phase_name != "") begin
    end else if (test_name == "config") begin
      ns = ((n / 64) % 2 == 1) ? 2.5 : 0.8;
    end else if (test_name == "exact") begin
      case (k)
        2, 3: begin ns = 1.5; nbd = 0.02; nbg = 0.02; end
        4: begin ns = 3.5; nbd = 0.06; nbg = 0.06; end
        5: begin ns = 0.0; nbd = 0.03; nbg = 0.15; end
        6: begin ns = 0.0; nbd = 0.0; nbg = 0.0; end
        default: begin ns = 1.0; nbd = 0.01; nbg = 0.01; end
      endcase
    end else if (test_name == "overflow") begin
      if (n >= 512) begin
        ns = (n % 3 == 0) ? 1.5 : 0.0;
        nbd = 0.0;
        nbg = 0.0;
      end
    end
  endfunction

  function automatic void build_symbol(longint n, real t0, real p, int m);
    int slots;
    int d;
    int k;
    int s;
    int c;
    real ns;
    real nbd;
    real nbg;
    slots = m + m / 4;
    case (build_mode)
      BUILD_POISSON: begin
        flux_for(n, ns, nbd, nbg);
        d = (n < short_until) ? $urandom % (m - 1) : deal_on ? deal_data(m) : $urandom % m;
        sym_data[n] = byte'(d);
        k = poisson(ns);
        for (int i = 0; i < k; i++) begin
          real t;
          t = t0 + (real'(d) + signal_position()) * p;
          add_photon(t, t, 0, 1'b1, 1'b1);
        end
        k = poisson(nbd * real'(m));
        for (int i = 0; i < k; i++) begin
          real t;
          t = t0 + (real'($urandom % m) + background_position()) * p;
          add_photon(t, t, 0, 1'b1, 1'b0);
        end
        k = poisson(nbg * real'(slots - m));
        for (int i = 0; i < k; i++) begin
          real t;
          t = t0 + (real'(m + $urandom % (slots - m)) + background_position()) * p;
          add_photon(t, t, 0, 1'b1, 1'b0);
        end
      end
      BUILD_COUNTS: begin
        if (urand() < 0.45) begin
          s = $urandom % slots;
          c = 1 + $urandom % 9;
          for (int i = 0; i < c; i++) begin
            real t;
            t = t0 + (real'(s) + (real'($urandom % 8) + 0.2 + 0.6 * urand()) / 8.0) * p;
            add_photon(t, t, 0, 1'b1, 1'b0);
          end
        end
        if (urand() < 0.5) begin
          real t;
          t = t0 + (real'($urandom % slots) + (real'($urandom % 8) + 0.2 + 0.6 * urand()) / 8.0) * p;
          add_photon(t, t, 0, 1'b1, 1'b0);
        end
      end
    endcase

    // planned photons, in every mode
    while (pl_n.size() > 0 && pl_n[0] == n) begin
      add_photon(pl_t[0], pl_rel[0], pl_gap[0], pl_fold[0], 1'b0);
      void'(pl_t.pop_front());
      void'(pl_rel.pop_front());
      void'(pl_gap.pop_front());
      void'(pl_fold.pop_front());
      void'(pl_n.pop_front());
    end
  endfunction

  // Walk one symbol: build its photons, sort them by time and queue them.
  function automatic void generate_symbol();
    int g;
    int m;
    int slots;
    real p;
    real t0;
    int order [$];
    if (gen_seg + 1 < seg_count && gen_n >= seg_n0[gen_seg + 1]) begin
      gen_seg++;
      gen_t = seg_t0[gen_seg];
    end
    g = gen_seg;
    m = seg_m[g];
    slots = seg_slots(g);
    p = seg_p[g] * (1.0 + drift_per_symbol * real'(gen_n - seg_n0[g]));
    t0 = gen_t;
    sym_t[gen_n] = t0;
    sp_t.delete();
    sp_rel.delete();
    sp_gap.delete();
    sp_fold.delete();
    sp_sig.delete();
    build_symbol(gen_n, t0, p, m);
    for (int i = 0; i < sp_t.size(); i++) begin
      int j;
      j = order.size();
      order.push_back(i);
      while (j > 0 && sp_t[order[j - 1]] > sp_t[i]) begin
        order[j] = order[j - 1];
        j--;
      end
      order[j] = i;
    end
    foreach (order[q]) begin
      int i;
      longint tag;
      int s;
      i = order[q];
      tag = longint'($floor(sp_t[i] + 0.5));
      if (in_gap(sp_t[i]) || sp_t[i] >= gen_end_t)
        continue;
      s = int'($floor((real'(tag) - t0) / p));
      if (s < 0 || s >= slots)
        $display("BENCH NOTE photon outside its symbol: symbol %0d slot %0d", gen_n, s);
      ph_tag.push_back(tag);
      ph_rel.push_back((sp_rel[i] > real'(tag)) ? sp_rel[i] : real'(tag));
      ph_gap.push_back(sp_gap[i]);
      if (sp_fold[i] && s >= 0 && s < slots) begin
        if (cnt[gen_n * SLOTS + s] < 255)
          cnt[gen_n * SLOTS + s]++;
        if (sp_sig[i] && sym_sig[gen_n] < 255)
          sym_sig[gen_n]++;
      end
    end
    gen_t = t0 + real'(slots) * p;
    gen_n++;
  endfunction

  function automatic void generate_ahead(real horizon);
    while (gen_on && gen_n < MAXSYM && gen_t < horizon && gen_t < gen_end_t)
      generate_symbol();
  endfunction

  // Photons of the symbol that starts at or before x, one for every tag_clk
  // edge from x to the end of the symbol.
  function automatic void stream_symbol(real x);
    int g;
    int m;
    int slots;
    int d;
    int words;
    real p;
    real t0;
    real t1;
    real tw;
    longint tags [$];
    bit sig [$];
    if (gen_seg + 1 < seg_count && gen_n >= seg_n0[gen_seg + 1]) begin
      gen_seg++;
      gen_t = seg_t0[gen_seg];
    end
    g = gen_seg;
    m = seg_m[g];
    slots = seg_slots(g);
    p = seg_p[g] * (1.0 + drift_per_symbol * real'(gen_n - seg_n0[g]));
    t0 = gen_t;
    t1 = t0 + real'(slots) * p;
    sym_t[gen_n] = t0;

    d = deal_data(m);
    sym_data[gen_n] = byte'(d);
    tw = TAG_PERIOD_NS * LSB_PER_NS;
    words = (x < t1) ? int'($ceil((t1 - x) / tw)) : 0;
    for (int i = 0; i < words; i++) begin
      real t;
      bit signal;
      int j;
      longint tag;
      signal = urand() < stream_share;
      if (signal)
        t = t0 + (real'(d) + signal_position()) * p;
      else
        t = t0 + (real'($urandom % slots) + background_position()) * p;
      tag = longint'($floor(t + 0.5));
      j = tags.size();
      tags.push_back(tag);
      sig.push_back(signal);
      while (j > 0 && tags[j - 1] > tag) begin
        tags[j] = tags[j - 1];
        sig[j] = sig[j - 1];
        j--;
      end
      tags[j] = tag;
      sig[j] = signal;
    end
    foreach (tags[i]) begin
      st_tag.push_back(tags[i]);
      st_n.push_back(gen_n);
      st_slot.push_back(int'($floor((real'(tags[i]) - t0) / p)));
      st_sig.push_back(sig[i]);
    end
    gen_t = t1;
    gen_n++;
  endfunction

  // A photon left over from the last symbol, behind a word that another
  // word displaced, is dropped as a saturated TDC would drop it.
  function automatic void stream_ahead(real x);
    while (gen_on && gen_n < MAXSYM && gen_t < gen_end_t && x >= gen_t) begin
      while (st_tag.size() > 0) begin
        stream_pop();
        stream_dropped++;
      end
      stream_symbol(x);
    end
  endfunction

  function automatic real stream_head();
    if (st_tag.size() > 0)
      return real'(st_tag[0]);
    if (gen_on && gen_t < gen_end_t)
      return gen_t;
    return 1.0e30;
  endfunction

  function automatic void stream_pop();
    void'(st_tag.pop_front());
    void'(st_n.pop_front());
    void'(st_slot.pop_front());
    void'(st_sig.pop_front());
  endfunction

  function automatic void note_photon_sent(longint tag);
    real delay;
    photons_sent++;
    if (edge_ns < start_bound_ns)
      photons_early++;
    delay = tdc_offset + edge_ns * LSB_PER_NS - real'(tag);
    if (delay > link_delay_max)
      link_delay_max = delay;
    if (gap_lo.size() > 0 && real'(tag) < gap_lo[0])
      gap_entry_delay = delay;
  endfunction

  function automatic logic [25:0] link_choose();
    real lat_now;
    real head;
    logic [25:0] w;
    lat_now = tdc_now() - TDC_LATENCY;
    // Inside a function the simulator drops the fraction of a ns from
    // $realtime, which would miscount the edges of a symbol, so the stream
    // uses the edge time that the driver records.
    if (stream_on) begin
      stream_ahead(tdc_offset + edge_ns * LSB_PER_NS - TDC_LATENCY - stream_lag);
      head = stream_head();
    end else begin
      generate_ahead(lat_now + LOOKAHEAD);
      head = (ph_tag.size() > 0) ? real'(ph_tag[0]) : 1.0e30;
    end
    if (raw_word.size() > 0 && raw_after[0] <= $realtime + TAG_PERIOD_NS * 0.9) begin
      w = raw_word.pop_front();
      void'(raw_after.pop_front());
      return w;
    end
    if (raw_word.size() > 0)
      return {2'd0, random_idle ? 24'($urandom) : 24'd0};
    if (rollover_on && next_rollover <= lat_now && head >= next_rollover
        && !(tw_x.size() > 0 && tw_x[0] < next_rollover)) begin
      next_rollover = next_rollover + EPOCH_LSB;
      // the rollover word takes the place of this edge's photon
      if (stream_on && st_tag.size() > 0) begin
        stream_pop();
        stream_dropped++;
      end
      return {2'd2, random_idle ? 24'($urandom) : 24'd0};
    end
    if (tw_x.size() > 0 && tw_x[0] <= lat_now && head >= tw_x[0]) begin
      void'(tw_x.pop_front());
      return tw_word.pop_front();
    end
    if (stream_on) begin
      if (st_tag.size() == 0) begin
        idle_run++;
        return {2'd0, random_idle ? 24'($urandom) : 24'd0};
      end
      w = {2'd1, st_tag[0][23:0]};
      if (st_slot[0] >= 0 && st_slot[0] < seg_slots(seg_of(st_n[0]))) begin
        if (cnt[st_n[0] * SLOTS + st_slot[0]] < 255)
          cnt[st_n[0] * SLOTS + st_slot[0]]++;
        if (st_sig[0] && sym_sig[st_n[0]] < 255)
          sym_sig[st_n[0]]++;
      end else begin
        $display("BENCH NOTE photon outside its symbol: symbol %0d slot %0d", st_n[0], st_slot[0]);
      end
      note_photon_sent(st_tag[0]);
      stream_pop();
      idle_run = 0;
      return w;
    end
    if (ph_tag.size() > 0 && ph_rel[0] <= lat_now && idle_run >= ph_gap[0]) begin
      w = {2'd1, ph_tag[0][23:0]};
      note_photon_sent(ph_tag[0]);
      void'(ph_tag.pop_front());
      void'(ph_rel.pop_front());
      void'(ph_gap.pop_front());
      idle_run = 0;
      return w;
    end
    idle_run++;
    return {2'd0, random_idle ? 24'($urandom) : 24'd0};
  endfunction

  initial begin : link_driver
    logic [25:0] w;
    forever begin
      @(posedge tag_clk);
      edge_ns = $realtime;
      w = link_choose();
      if (w[25:24] != 2'd0)
        words_sent++;
      if (w[25:24] == 2'd3 && w[23:16] == REG_APPLY && !apply_seen && session_open)
        note_first_apply();
      #(TAG_DRIVE_NS);
      tag_kind = w[25:24];
      tag_data = w[23:0];
    end
  end

  // CONFIGURATION WRITER
  task automatic cfg_now(logic [7:0] addr, logic [15:0] data, real after_ns = 0.0);
    raw_word.push_back(config_word(addr, data));
    raw_after.push_back(after_ns);
  endtask

  // Queue a configuration word behind every photon earlier than x (TDC time).
  task automatic cfg_at(real x, logic [7:0] addr, logic [15:0] data);
    int i;
    i = tw_x.size();
    while (i > 0 && tw_x[i - 1] > x)
      i--;
    tw_x.insert(i, x);
    tw_word.insert(i, config_word(addr, data));
  endtask

  task automatic note_control(real x, int value);
    ctl_x.push_back(x);
    ctl_v.push_back(value);
  endtask

  task automatic note_table(real x, logic [23:0] value);
    tab_x.push_back(x);
    tab_v.push_back(value);
  endtask

  task automatic control_at(real x, int value);
    cfg_at(x, REG_CONTROL, 16'(value));
    note_control(x, value);
  endtask

  task automatic table_at(real x, logic [23:0] value);
    cfg_at(x, REG_TABLE_LO, value[15:0]);
    cfg_at(x, REG_TABLE_HI, {8'd0, value[23:16]});
    note_table(x, value);
  endtask

  // Position in the link order of a word that is queued now.
  function automatic real link_position_now();
    if (ph_tag.size() > 0)
      return real'(ph_tag[0]) - 0.5;
    return tdc_now() - TDC_LATENCY;
  endfunction

  function automatic int control_at_time(real t);
    int v;
    v = 0;
    for (int i = 0; i < ctl_x.size(); i++)
      if (ctl_x[i] <= t)
        v = ctl_v[i];
    return v;
  endfunction

  function automatic logic [23:0] table_at_time(real t);
    logic [23:0] v;
    v = 24'd0;
    for (int i = 0; i < tab_x.size(); i++)
      if (tab_x[i] <= t)
        v = tab_v[i];
    return v;
  endfunction

  // LLR LINK MONITOR
  bit mon_on = 1'b0;
  logic cap_valid;
  logic cap_sof;
  logic [23:0] cap_data;
  logic llr_clk_before = 1'b0;
  real core_rise_ns = -1.0;
  logic [191:0] rx_llr [$];
  int rx_nw [$];
  real rx_t0 [$];
  logic [191:0] cur_llr;
  int cur_words = 0;
  real cur_t0;
  longint rx_words_total = 0;
  longint rx_words_session = 0;

  always @(posedge core_clk) begin
    core_rise_ns = $realtime;
    llr_clk_before = llr_clk;
  end

  always @(negedge llr_clk) begin
    cap_valid = llr_valid;
    cap_sof = llr_sof;
    cap_data = llr_data;
  end

  // Outputs may move only at the core_clk edge at which llr_clk rises.
  always @(llr_valid or llr_sof or llr_data) begin
    if (mon_on && rst_n && !($realtime == core_rise_ns && llr_clk_before == 1'b0))
      fail($sformatf("llr_valid/llr_sof/llr_data changed away from a rising edge of llr_clk (valid %0b sof %0b)",
                     llr_valid, llr_sof), "interface, LLR link: outputs change only at the core_clk edge at which llr_clk rises");
  end

  // The LLR outputs are timed as a two-cycle path from core_clk, which holds
  // only if they are stable across every falling edge of llr_clk.
  bit fall_pending = 1'b0;
  logic fall_valid;
  logic fall_sof;
  logic [23:0] fall_data;
  longint fall_edges = 0;

  always @(posedge core_clk) begin
    fall_pending = mon_on && rst_n && test_mode == 1'b0 && llr_clk === 1'b1;
    fall_valid = llr_valid;
    fall_sof = llr_sof;
    fall_data = llr_data;
  end

  always @(negedge core_clk) begin
    if (fall_pending && rst_n) begin
      fall_edges++;
      if ({llr_valid, llr_sof, llr_data} !== {fall_valid, fall_sof, fall_data})
        fail($sformatf("llr_valid/llr_sof/llr_data changed at a falling edge of llr_clk (valid %0b->%0b sof %0b->%0b data 0x%06h->0x%06h)",
                       fall_valid, llr_valid, fall_sof, llr_sof, fall_data, llr_data),
             "interface, LLR link: outputs change only at the core_clk edge at which llr_clk rises");
    end
    fall_pending = 1'b0;
  end

  always @(negedge rst_n) begin
    #1;
    if (mon_on && (llr_valid !== 1'b0))
      fail("llr_valid not 0 during rst_n", "interface, Resets: the LLR link is invalid from rst_n low");
  end

  bit session_open = 1'b0;
  int stray_words = 0;
  int stray_symbols = 0;

  // The first expanded window closes at the earliest at its end.
  function automatic bit window_can_close();
    longint n;
    if (!session_open)
      return 1'b0;
    n = first_expanded + seg_w[seg_of(first_expanded)];
    return $realtime >= tdc_to_ns(sym_start(n));
  endfunction

  function automatic int words_of(longint n);
    return seg_m[seg_of(n)] / 8;
  endfunction

  always @(posedge llr_clk) begin
    if (mon_on && rst_n) begin
      if (!cap_valid) begin
        if (cap_sof || cap_data != 24'd0)
          fail("llr_sof or llr_data not 0 while llr_valid is 0", "interface, LLR link: llr_data and llr_sof are 0 while llr_valid is 0");
      end else begin
        rx_words_total++;
        rx_words_session++;
        if (cap_sof && cur_words == 0 && rx_llr.size() == 0 && !window_can_close()) begin
          // one line a session, every stray symbol counted
          if (stray_symbols == 0)
            fail($sformatf("LLR word (sof) at %0.1f ns before the first expanded window of the session could close", $realtime),
                 "interface, Resets: the LLR link is invalid from rst_n low until the first expanded window");
          else
            errors++;
          stray_symbols++;
          stray_words = 1;
        end else if (stray_words > 0 && !cap_sof) begin
          stray_words++;
        end else if (cap_sof) begin
          stray_words = 0;
          if (cur_words > 0) begin
            rx_llr.push_back(cur_llr);
            rx_nw.push_back(cur_words);
            rx_t0.push_back(cur_t0);
          end
          cur_words = 0;
          cur_llr = '0;
          cur_t0 = $realtime;
        end
        if (stray_words > 0) begin
        end else if (!cap_sof && cur_words == 0) begin
          fail("LLR word without a preceding llr_sof", "interface, LLR link: llr_sof is 1 in word 0 of every symbol");
        end else begin
          if (cur_words < 8)
            cur_llr[cur_words * 24 +: 24] = cap_data;
          cur_words++;
          if (cur_words == words_of(first_expanded + rx_llr.size())) begin
            rx_llr.push_back(cur_llr);
            rx_nw.push_back(cur_words);
            rx_t0.push_back(cur_t0);
            cur_words = 0;
          end
        end
      end
    end
  end

  // JTAG DRIVER
  bit tap_at_reset = 1'b1;
  bit tap_check_capture = 1'b1;
  bit tap_pause = 1'b0;  // split every scan through Pause and Exit2

  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    bit b;
    for (int i = 0; i < 5; i++)
      tap_step(1'b1, 1'b0, b);
    tap_step(1'b0, 1'b0, b);
    tap_at_reset = 1'b0;
  endtask

  task automatic tap_shift_body(bit is_ir, int bits, logic [63:0] din, output logic [63:0] dout);
    bit b;
    dout = '0;
    if (tap_at_reset) begin
      tap_step(1'b0, 1'b0, b);
      tap_at_reset = 1'b0;
    end
    tap_step(1'b1, 1'b0, b);
    if (is_ir)
      tap_step(1'b1, 1'b0, b);
    tap_step(1'b0, 1'b0, b);
    tap_step(1'b0, 1'b0, b);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1 || (tap_pause && i == bits / 2 - 1), din[i], b);
      dout[i] = b;

      // Exit1, Pause twice, Exit2, back to Shift
      if (tap_pause && i == bits / 2 - 1 && i != bits - 1) begin
        tap_step(1'b0, 1'b0, b);
        tap_step(1'b0, 1'b0, b);
        tap_step(1'b1, 1'b0, b);
        tap_step(1'b0, 1'b0, b);
      end
    end
    tap_step(1'b1, 1'b0, b);
    tap_step(1'b0, 1'b0, b);
  endtask

  // The simulator copies a task into every caller, so the long ones run in a
  // process of their own and are called through events.
  event tap_request;
  event tap_done;
  bit tap_req_ir;
  int tap_req_bits;
  logic [63:0] tap_req_din;
  logic [63:0] tap_req_dout;

  initial begin : tap_server
    forever begin
      @(tap_request);
      tap_shift_body(tap_req_ir, tap_req_bits, tap_req_din, tap_req_dout);
      ->tap_done;
    end
  end

  task automatic tap_shift(bit is_ir, int bits, logic [63:0] din, output logic [63:0] dout);
    tap_req_ir = is_ir;
    tap_req_bits = bits;
    tap_req_din = din;
    ->tap_request;
    @(tap_done);
    dout = tap_req_dout;
  endtask

  task automatic tap_ir(logic [3:0] code);
    logic [63:0] captured;
    tap_shift(1'b1, 4, {60'd0, code}, captured);
    checks++;
    if (tap_check_capture && captured[3:0] != 4'b0001)
      fail($sformatf("IR capture 0x%0h, expected 0x1", captured[3:0]), "interface, Test access port: the instruction register captures 0b0001");
  endtask

  task automatic tap_dr(int bits, logic [63:0] din, output logic [63:0] dout);
    tap_shift(1'b0, bits, din, dout);
  endtask

  event read_request;
  event read_done;
  logic [7:0] read_addr;
  logic [15:0] read_value;

  initial begin : read_server
    logic [63:0] d;
    forever begin
      @(read_request);
      tap_ir(IR_REG_SELECT);
      tap_dr(8, {56'd0, read_addr}, d);
      tap_ir(IR_REG_READ);
      tap_dr(16, 64'd0, d);
      read_value = d[15:0];
      jtag_reads++;
      ->read_done;
    end
  end

  task automatic reg_read(logic [7:0] addr, output logic [15:0] value);
    read_addr = addr;
    ->read_request;
    @(read_done);
    value = read_value;
  endtask

  task automatic reg_read32(logic [7:0] addr_lo, output logic [31:0] value);
    logic [15:0] lo;
    logic [15:0] hi;
    reg_read(addr_lo, lo);
    reg_read(addr_lo + 8'd1, hi);
    value = {hi, lo};
  endtask

  task automatic read_idcode(string when);
    logic [63:0] d;
    tap_dr(32, 64'd0, d);
    expect_equal({"IDCODE ", when}, d[31:0], IDCODE_VALUE, "interface, Test access port: Test-Logic-Reset selects IDCODE, 0x1B4D_5001");
  endtask

  task automatic mbist_status(output logic [9:0] value);
    logic [63:0] d;
    tap_ir(IR_MBIST_STATUS);
    tap_dr(10, 64'd0, d);
    value = d[9:0];
  endtask

  task automatic mbist_start();
    logic [63:0] d;
    tap_ir(IR_MBIST_START);
    tap_dr(1, 64'd1, d);
  endtask

  task automatic pulse_trst(real low_ns);
    trst_n = 1'b0;
    #(low_ns);
    trst_n = 1'b1;
    tap_at_reset = 1'b1;
  endtask

  // RESETS
  real rst_rise_ns = 0.0;

  // The chip counts rollover words from READY on, so its epoch 0 is the TDC
  // epoch at the READY bound.
  real reset_epoch = 0.0;

  task automatic pulse_rst(real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    rst_rise_ns = $realtime;
    reset_epoch = $floor((tdc_now() + real'(READY_CYCLES) * core_period * LSB_PER_NS - TDC_LATENCY) / EPOCH_LSB);
  endtask

  always @(negedge rst_n)
    chip_resets++;

  function automatic real ready_bound_ns();
    return rst_rise_ns + real'(READY_CYCLES) * core_period;
  endfunction

  // Drop every queued word and photon, as a TDC does when its link restarts.
  task automatic link_flush();
    raw_word.delete();
    raw_after.delete();
    tw_x.delete();
    tw_word.delete();
    ph_tag.delete();
    ph_rel.delete();
    ph_gap.delete();
    pl_t.delete();
    pl_rel.delete();
    pl_gap.delete();
    pl_fold.delete();
    pl_n.delete();
    st_tag.delete();
    st_n.delete();
    st_slot.delete();
    st_sig.delete();
    data_deck.delete();
    stream_on = 1'b0;
    gen_on = 1'b0;
    session_open = 1'b0;
  endtask

  task automatic wait_until_ns(real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  // SESSION SET-UP
  // The first configuration word reaches the chip at the first tag_clk edge
  // after first_word_ns.
  task automatic session_begin_body(int m, int w, int scale, longint pq, int control, int gain,
                               logic [23:0] table_value, real origin_tdc, real first_word_ns,
                               real origin_shift = 0.0);
    real lat_first;
    logic [15:0] format_value;
    session++;
    for (int i = 0; i < cnt.size(); i++)
      cnt[i] = 0;
    for (int i = 0; i < MAXSYM; i++) begin
      sym_sig[i] = 0;
      sym_data[i] = 0;
    end
    seg_count = 1;
    seg_n0[0] = 0;
    seg_t0[0] = origin_tdc;
    seg_m[0] = m;
    seg_w[0] = w;
    seg_scale[0] = scale;
    seg_pq[0] = pq;
    seg_p[0] = real'(pq) / 1048576.0;
    seg_acq[0] = (control & CTL_ACQUIRE) != 0;
    ctl_x.delete();
    ctl_v.delete();
    tab_x.delete();
    tab_v.delete();
    note_control(-1.0e30, control);
    note_table(-1.0e30, table_value);
    first_expanded = seg_acq[0] ? 4 * w : 0;
    data_deck.delete();
    deal_on = 1'b0;
    gap_lo.delete();
    gap_hi.delete();
    drift_per_symbol = 0.0;

    lat_first = tdc_offset + first_word_ns * LSB_PER_NS - TDC_LATENCY;
    epoch_base = reset_epoch;
    next_rollover = ($floor(lat_first / EPOCH_LSB) + 1.0) * EPOCH_LSB;
    origin_reg = longint'($floor(origin_tdc - origin_shift - epoch_base * EPOCH_LSB + 0.5));
    origin_cfg_tdc = origin_tdc - origin_shift;
    apply_seen = 1'b0;
    start_bound_ns = 1.0e30;
    photons_early = 0;
    link_delay_max = 0.0;
    gap_entry_delay = 0.0;

    rx_llr.delete();
    rx_nw.delete();
    rx_t0.delete();
    cur_words = 0;
    rx_words_session = 0;
    photons_sent = 0;

    format_value = 16'((m == 16) ? 0 : (m == 32) ? 1 : 2);
    format_value |= 16'(((w == 128) ? 0 : (w == 256) ? 1 : 2) << 4);
    format_value |= 16'(scale << 8);
    cfg_now(REG_FORMAT, format_value, first_word_ns);
    cfg_now(REG_PERIOD_LO, pq[15:0], first_word_ns);
    cfg_now(REG_PERIOD_HI, pq[31:16], first_word_ns);
    cfg_now(REG_ORIGIN_LO, origin_reg[15:0], first_word_ns);
    cfg_now(REG_ORIGIN_MID, origin_reg[31:16], first_word_ns);
    cfg_now(REG_ORIGIN_HI, {8'd0, origin_reg[39:32]}, first_word_ns);
    cfg_now(REG_GAIN, 16'(gain), first_word_ns);
    cfg_now(REG_TABLE_LO, table_value[15:0], first_word_ns);
    cfg_now(REG_TABLE_HI, {8'd0, table_value[23:16]}, first_word_ns);
    cfg_now(REG_CONTROL, 16'(control), first_word_ns);
    cfg_now(REG_APPLY, 16'h0001, first_word_ns);

    gen_n = 0;
    gen_t = origin_tdc;
    gen_seg = 0;
    $display("BENCH NOTE session %0d at %0.1f ns: first word after %0.1f ns, symbol 0 at %0.1f ns, M %0d, W %0d, control 0x%02h",
             session, $realtime, first_word_ns, tdc_to_ns(origin_tdc), m, w, control);
    gen_end_t = 1.0e30;
    mon_on = 1'b1;
    session_open = 1'b1;
    stray_words = 0;
    stray_symbols = 0;
  endtask

  event session_request;
  event session_done;
  int sb_m;
  int sb_w;
  int sb_scale;
  longint sb_pq;
  int sb_control;
  int sb_gain;
  logic [23:0] sb_table;
  real sb_origin;
  real sb_first;
  real sb_shift;

  initial begin : session_server
    forever begin
      @(session_request);
      session_begin_body(sb_m, sb_w, sb_scale, sb_pq, sb_control, sb_gain, sb_table, sb_origin, sb_first, sb_shift);
      ->session_done;
    end
  end

  task automatic session_begin(int m, int w, int scale, longint pq, int control, int gain,
                               logic [23:0] table_value, real origin_tdc, real first_word_ns,
                               real origin_shift = 0.0);
    sb_m = m;
    sb_w = w;
    sb_scale = scale;
    sb_pq = pq;
    sb_control = control;
    sb_gain = gain;
    sb_table = table_value;
    sb_origin = origin_tdc;
    sb_first = first_word_ns;
    sb_shift = origin_shift;
    ->session_request;
    @(session_done);
  endtask

  task automatic photons_start();
    gen_on = 1'b1;
  endtask

  // The session grows by one window for each window after which a lock is
  // not yet certain on the bench's verdicts, so the stream keeps its length
  // whichever of the possible windows locks. The control value given is set
  // two windows after the window by which the lock is certain.
  task automatic follow_acquisition(int w, int later_control, output int added);
    int verdict;
    bit lock_here;
    real window_lsb;
    added = 0;
    acq_paths.delete();
    acq_paths.push_back(-1);
    for (int j = 0; j < 12; j++) begin
      wait_until_ns(ns_of_symbol(longint'(j + 1) * w + 2) + 1000.0);
      verdict = acq_verdict(longint'(j) * w, longint'(j + 1) * w, seg_m[0]);
      acq_step(verdict, acq_found_guard, seg_m[0], lock_here);
      if (acq_paths.size() == 0) begin
        if (later_control >= 0)
          control_at(sym_start(longint'(j + 2) * w), later_control);
        break;
      end
      window_lsb = sym_start(longint'(j + 1) * w) - sym_start(longint'(j) * w);
      gen_end_t = gen_end_t + window_lsb;
      added++;
      $display("BENCH NOTE %s: acquisition window %0d leaves the lock uncertain (margin %0.1f, contrast %0.1f photons), one more window is sent",
               test_name, j, acq_margin, acq_contrast);
    end
  endtask

  function automatic real ns_of_symbol(longint n);
    return tdc_to_ns(sym_start(n));
  endfunction

  task automatic wait_symbols(longint count, real timeout_ns, string what);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (rx_llr.size() < count && $realtime < deadline)
      #200;
    checks++;
    if (rx_llr.size() < count)
      fail($sformatf("%s: %0d symbols received on the LLR link by the time-out, expected at least %0d",
                     what, rx_llr.size(), count),
           "interface, LLR link: every symbol number from the first expanded window onwards is sent, in order");
  endtask

  // EXPECTED LLR STREAM
  // Acquisition search of one window on the bench's own counts, which are
  // kept on the sent grid. The search is the same on a grid rotated by whole
  // slots, and a margin within a few photons of the bar is marked unsure,
  // because the chip's grid can split photons near a slot edge differently.
  localparam int ACQ_FAIL = 0;
  localparam int ACQ_UNSURE = 1;
  localparam int ACQ_PASS = 2;
  localparam real ACQ_SLACK = 5.0;

  int acq_found_guard;
  real acq_margin;
  real acq_contrast;

  function automatic int acq_verdict(longint n, longint e, int m);
    longint q [SLOTS];
    longint best;
    longint sum;
    longint left;
    longint right;
    longint left_sum;
    longint right_sum;
    int slots;
    int guard;
    int g;
    real margin;
    longint total;
    real contrast;
    slots = m + m / 4;
    guard = m / 4;
    for (int s = 0; s < slots; s++) begin
      q[s] = 0;
      for (longint k = n; k < e && k < MAXSYM; k++)
        q[s] += cnt[k * SLOTS + s];
    end
    g = 0;
    best = -1;
    for (int s = 0; s < slots; s++) begin
      sum = 0;
      for (int j = 0; j < guard; j++)
        sum += q[(s + j) % slots];
      if (best < 0 || sum < best) begin
        best = sum;
        g = s;
      end
    end
    acq_found_guard = g;
    left = q[(g + slots - 1) % slots] - q[(g + guard - 1) % slots];
    right = q[(g + guard) % slots] - q[g];
    left_sum = q[(g + slots - 1) % slots] + q[(g + guard - 1) % slots];
    right_sum = q[(g + guard) % slots] + q[g];
    // neighbour test: diff^2 > 8 * variance, a bar of sqrt(8) standard deviations
    margin = real'(left) - $sqrt(8.0 * real'(left_sum));
    if (real'(right) - $sqrt(8.0 * real'(right_sum)) < margin)
      margin = real'(right) - $sqrt(8.0 * real'(right_sum));
    acq_margin = margin;

    // contrast of the gap against the rest, five standard deviations
    total = 0;
    for (int s = 0; s < slots; s++)
      total += q[s];
    contrast = real'(total - 5 * best) - 5.0 * $sqrt(real'(total + 15 * best));
    acq_contrast = contrast;
    if (margin > ACQ_SLACK && contrast > ACQ_SLACK && g == m)
      return ACQ_PASS;
    if (margin < -ACQ_SLACK || (left <= 0 || right <= 0) || contrast < -ACQ_SLACK || total <= 5 * best)
      return ACQ_FAIL;
    return ACQ_UNSURE;
  endfunction

  // Window of the search that locks, or -1 without acquisition
  int acq_window = -1;

  longint wl_start [$];
  longint wl_end [$];
  int wl_seg [$];
  bit wl_expand [$];
  logic [23:0] wl_table [$];
  bit wl_fixed [$];
  longint wl_d [$];
  longint wl_gs [$];
  bit wl_pass [$];                              // the window takes a histogram pass
  bit wl_frozen [$];                            // frozen by a late close

  task automatic compute_windows(longint upto);
    logic [23:0] latest;
    logic [24:0] estimate;
    longint n;
    longint stop;
    longint e;
    longint d;
    longint gs;
    longint q;
    longint total [$];
    int m;
    int slots;
    int ctl_close;
    int ctl_open;
    int index;
    bit frozen;
    longint frozen_start;
    logic [23:0] t;
    latest = 24'd0;
    wl_start.delete();
    wl_end.delete();
    wl_seg.delete();
    wl_expand.delete();
    wl_table.delete();
    wl_fixed.delete();
    wl_d.delete();
    wl_gs.delete();
    wl_pass.delete();
    wl_frozen.delete();
    frozen_start = -1;
    for (int g = 0; g < seg_count; g++) begin
      n = seg_n0[g];
      stop = (g + 1 < seg_count) ? seg_n0[g + 1] : upto;
      m = seg_m[g];
      slots = seg_slots(g);
      index = 0;
      while (n < stop) begin
        e = n + seg_w[g];
        d = 0;
        gs = 0;
        for (longint k = n; k < e && k < MAXSYM; k++)
          for (int s = 0; s < slots; s++)
            if (s < m)
              d += cnt[k * SLOTS + s];
            else
              gs += cnt[k * SLOTS + s];
        ctl_close = control_at_time(sym_start(e));
        ctl_open = control_at_time(sym_start(n));
        frozen = (n == frozen_start);

        // A photon that closes a window with a pass and lies W/8 or more
        // symbols into its own window freezes that window. The pacer closes
        // a window near its end, so only a window closed with PACER clear is
        // looked at.
        if (d + gs > 0 && !frozen && (ctl_open & CTL_FREEZE) == 0 && (ctl_close & CTL_PACER) == 0) begin
          q = e;
          while (q < upto && q < MAXSYM) begin
            int c;
            c = 0;
            for (int s = 0; s < seg_slots(seg_of(q)); s++)
              c += cnt[q * SLOTS + s];
            if (c > 0)
              break;
            q++;
          end
          if (q < upto && q < MAXSYM) begin
            int gq;
            longint own;
            gq = seg_of(q);
            own = seg_n0[gq] + (q - seg_n0[gq]) / seg_w[gq] * seg_w[gq];
            if (q - own >= seg_w[gq] / 8)
              frozen_start = own;
          end
        end

        if ((ctl_close & CTL_FIXED) != 0) begin
          t = table_at_time(sym_start(e));
        end else if ((ctl_open & CTL_FREEZE) != 0 || frozen) begin
          t = latest;
        end else begin
          estimate = flux_table(d, gs, m, seg_w[g], seg_scale[g]);
          if (estimate[24])
            latest = estimate[23:0];
          t = latest;
        end
        wl_start.push_back(n);
        wl_end.push_back(e);
        wl_seg.push_back(g);
        wl_expand.push_back(!(seg_acq[g] && (acq_window < 0 || index < acq_window + 2)));
        wl_table.push_back(t);
        wl_fixed.push_back((ctl_close & CTL_FIXED) != 0);
        wl_d.push_back(d);
        wl_gs.push_back(gs);
        wl_pass.push_back(d + gs > 0 && !frozen && (ctl_open & CTL_FREEZE) == 0);
        wl_frozen.push_back(frozen);
        n = e;
        index++;
      end
    end
  endtask

  // LOCK WINDOW
  // Every resolution of the near verdicts is followed at once. A path holds
  // the candidate guard and its confirmation as 2 * g + confirmed (-1 for no
  // candidate) and ends when it locks, so the windows where some path locks
  // on the sent guard are those where the chip may lock. A near window can
  // pass with a guard other than the sent one, and a path that locks there
  // leaves the sent grid, which the stream check then fails.
  int acq_paths [$];
  int acq_possible [$];

  task automatic acq_step(int verdict, int g, int m, output bit lock_here);
    int next [$];
    lock_here = 1'b0;
    foreach (acq_paths[j]) begin
      if (verdict != ACQ_PASS)
        next.push_back(acq_paths[j]);
      if (verdict != ACQ_FAIL) begin
        if (acq_paths[j] == 2 * g + 1)
          lock_here = lock_here | (g == m);
        else if (acq_paths[j] == 2 * g)
          next.push_back(2 * g + 1);
        else
          next.push_back(2 * g);
      end
    end
    acq_paths = next.unique();
  endtask

  // The window after the locking one moves the grid, and the window after
  // that is the first one expanded. The chip's lock window is taken from the
  // arrival of its first symbol and must be one of the possible windows.
  task automatic settle_acquisition(string what);
    int verdict;
    bit lock_here;
    int chip_window;
    int w;
    string list;
    if (!seg_acq[0]) begin
      acq_window = -1;
      return;
    end
    w = seg_w[0];
    acq_window = 0;
    compute_windows((seg_count > 1) ? seg_n0[1] : (gen_n + w - 1) / w * w);
    acq_paths.delete();
    acq_paths.push_back(-1);
    acq_possible.delete();
    for (int i = 0; i < wl_start.size() && wl_seg[i] == 0 && acq_paths.size() > 0; i++) begin
      if (!wl_pass[i])
        continue;
      verdict = acq_verdict(wl_start[i], wl_end[i], seg_m[0]);
      acq_step(verdict, acq_found_guard, seg_m[0], lock_here);
      if (lock_here)
        acq_possible.push_back(i);
      if (verdict != ACQ_PASS)
        $display("BENCH NOTE %s: acquisition window %0d (symbols %0d..%0d) %s the search's tests on the bench's counts (guard found at %0d, margin %0.1f, contrast %0.1f photons)",
                 what, i, wl_start[i], wl_end[i] - 1, (verdict == ACQ_FAIL) ? "fails" : "is near", acq_found_guard, acq_margin, acq_contrast);
    end
    list = "";
    foreach (acq_possible[j])
      list = {list, $sformatf(" %0d", acq_possible[j])};
    if (acq_paths.size() > 0)
      list = {list, " or none"};

    // The first word of a window that takes a pass leaves at least 383 core
    // cycles after its close, so a later lock cannot be read for this one.
    chip_window = -1;
    if (rx_t0.size() > 0)
      for (int j = 0; j < wl_start.size() && wl_seg[j] == 0; j++)
        if (rx_t0[0] >= ns_of_symbol(longint'(j + 3) * w) + 380.0 * core_period)
          chip_window = j;
    if (chip_window < 0) begin
      acq_window = (acq_possible.size() > 0) ? acq_possible[0] : wl_start.size() + 1;
    end else begin
      acq_window = chip_window;
      checks++;
      if (!(chip_window inside {acq_possible}))
        fail($sformatf("%s: the stream shows a lock in window %0d, and a lock is possible on the bench's verdicts only in window(s)%s",
                       what, chip_window, list),
             "specification, Acquisition search: a search locks when it passes and the two previous passing searches had its g and M");
    end
    first_expanded = longint'(acq_window + 2) * w;
    $display("BENCH NOTE %s: a lock is possible in window(s)%s, the search locks in window %0d, so the stream starts at symbol %0d",
             what, list, acq_window, first_expanded);
  endtask

  // Compare every received symbol with the model. With drop_ok a symbol may
  // also arrive with all its events dropped (every slot at entry 0).
  int dropped_symbols;
  longint dropped_events;
  int decoded_right;
  int decoded_checked;
  int dump_symbols = 0;

  task automatic check_stream_body(string what, bit end_check, longint min_symbols, bit drop_ok, bit lag_check);
    int nrx;
    int wi;
    int bad;
    int shown;
    longint n;
    int g;
    int m;
    logic [23:0] t;
    nrx = rx_llr.size();
    settle_acquisition(what);
    compute_windows(first_expanded + nrx + 1);
    wi = 0;
    bad = 0;
    shown = 0;
    dropped_symbols = 0;
    dropped_events = 0;
    decoded_right = 0;
    decoded_checked = 0;
    for (int i = 0; i < nrx; i++) begin
      int mismatch;
      int first_slot;
      int seen_v;
      int want_v;
      int want_c;
      bit all_zero_entry;
      longint events;
      int best;
      n = first_expanded + i;
      while (wi < wl_start.size() && wl_end[wi] <= n)
        wi++;
      if (wi >= wl_start.size()) begin
        fail($sformatf("%s: symbol %0d beyond the model", what, n), "bench");
        break;
      end
      if (!wl_expand[wi]) begin
        fail($sformatf("%s: symbol %0d of a window that is not expanded arrived", what, n),
             "interface, Windows: the acquisition window and the window in which the grid moves are not expanded");
        bad++;
        continue;
      end
      g = wl_seg[wi];
      m = seg_m[g];
      t = wl_table[wi];
      checks++;
      if (rx_nw[i] != m / 8) begin
        bad++;
        if (shown < MAX_REPORTS) begin
          shown++;
          fail($sformatf("%s: symbol %0d (arrived %0.1f ns) has %0d LLR words, expected %0d (M = %0d)",
                         what, n, rx_t0[i], rx_nw[i], m / 8, m),
               "interface, LLR link: each symbol is M/8 words");
        end
        continue;
      end
      mismatch = 0;
      first_slot = -1;
      all_zero_entry = 1'b1;
      events = 0;
      best = -5;
      for (int s = 0; s < m; s++) begin
        int c;
        logic [2:0] raw;
        c = cnt[n * SLOTS + s];
        events += c;
        raw = rx_llr[i][s * 3 +: 3];
        seen_v = raw[2] ? int'(raw) - 8 : int'(raw);
        if (seen_v > best)
          best = seen_v;
        if (seen_v != table_entry(t, 0))
          all_zero_entry = 1'b0;
        if (seen_v != table_entry(t, (c > 7) ? 7 : c)) begin
          mismatch++;
          if (first_slot < 0)
            first_slot = s;
        end
      end
      if (sym_sig[n] > 0) begin
        logic [2:0] raw_d;
        int v_d;
        raw_d = rx_llr[i][sym_data[n] * 3 +: 3];
        v_d = raw_d[2] ? int'(raw_d) - 8 : int'(raw_d);
        decoded_checked++;
        if (v_d == best)
          decoded_right++;
      end
      if (i < dump_symbols) begin
        string line_seen;
        string line_want;
        line_seen = "";
        line_want = "";
        for (int s = 0; s < m; s++) begin
          logic [2:0] raw;
          int c;
          raw = rx_llr[i][s * 3 +: 3];
          c = cnt[n * SLOTS + s];
          line_seen = {line_seen, $sformatf(" %2d", raw[2] ? int'(raw) - 8 : int'(raw))};
          line_want = {line_want, $sformatf(" %2d", table_entry(t, (c > 7) ? 7 : c))};
        end
        $display("BENCH DUMP symbol %0d at %0.1f ns seen%s", n, rx_t0[i], line_seen);
        $display("BENCH DUMP symbol %0d expected     %s", n, line_want);
      end
      if (mismatch > 0 && drop_ok && all_zero_entry && events > 0) begin
        dropped_symbols++;
        dropped_events += events;
        continue;
      end
      if (mismatch > 0) begin
        logic [2:0] raw;
        bad++;
        want_c = cnt[n * SLOTS + first_slot];
        want_v = table_entry(t, (want_c > 7) ? 7 : want_c);
        raw = rx_llr[i][first_slot * 3 +: 3];
        seen_v = raw[2] ? int'(raw) - 8 : int'(raw);
        if (shown < MAX_REPORTS) begin
          shown++;
          fail($sformatf("%s: symbol %0d (window %0d..%0d, arrived %0.1f ns) slot %0d: expected LLR %0d (count %0d, table %s%s, D %0d Gs %0d), seen %0d; %0d of %0d slots differ",
                         what, n, wl_start[wi], wl_end[wi] - 1, rx_t0[i], first_slot, want_v, want_c,
                         table_text(t), wl_fixed[wi] ? " FIXED" : "", wl_d[wi], wl_gs[wi], seen_v, mismatch, m),
               "specification, Flux estimate and LLR table: the LLR of a data slot with c photons is llr[min(c, 7)] of its window's table");
        end
      end
      if (lag_check) begin
        real close_ns;
        real lag_limit;
        close_ns = ns_of_symbol(wl_end[wi]);
        lag_limit = close_ns + real'(PACER_MARGIN_LSB) / LSB_PER_NS + 4400.0
                    + real'(n - wl_start[wi]) * real'(m / 4) * core_period;
        checks++;
        if (rx_t0[i] > lag_limit) begin
          bad++;
          if (shown < MAX_REPORTS) begin
            shown++;
            fail($sformatf("%s: symbol %0d arrived at %0.1f ns, %0.1f ns after its window closed (limit %0.1f ns)",
                           what, n, rx_t0[i], rx_t0[i] - close_ns, lag_limit - close_ns),
                 "interface, Windows: with PACER set, windows close during photon gaps and their symbols are expanded");
          end
        end
      end
    end
    checks++;
    if (nrx < min_symbols)
      fail($sformatf("%s: %0d symbols on the LLR link, expected at least %0d", what, nrx, min_symbols),
           "interface, LLR link: every symbol number from the first expanded window onwards is sent, in order");
    if (end_check) begin
      if (cur_words != 0)
        fail($sformatf("%s: the link stopped inside a symbol (%0d words)", what, cur_words),
             "interface, LLR link: each valid word carries eight slots of one symbol");
      if (nrx > 0 && wi < wl_end.size() && first_expanded + nrx != wl_end[wi])
        fail($sformatf("%s: the LLR stream stopped at symbol %0d, inside window %0d..%0d",
                       what, first_expanded + nrx, wl_start[wi], wl_end[wi] - 1),
             "interface, Windows: a window is released to the expander as a whole");
    end
    $display("BENCH SUMMARY %s: %0d symbols checked, %0d bad, %0d dropped, decoded %0d of %0d with signal",
             what, nrx, bad, dropped_symbols, decoded_right, decoded_checked);
  endtask

  event check_request;
  event check_done;
  string chk_what;
  bit chk_end;
  longint chk_min;
  bit chk_drop;
  bit chk_lag;

  initial begin : check_server
    forever begin
      @(check_request);
      check_stream_body(chk_what, chk_end, chk_min, chk_drop, chk_lag);
      ->check_done;
    end
  end

  task automatic check_stream(string what, bit end_check, longint min_symbols, bit drop_ok, bit lag_check);
    chk_what = what;
    chk_end = end_check;
    chk_min = min_symbols;
    chk_drop = drop_ok;
    chk_lag = lag_check;
    ->check_request;
    @(check_done);
  endtask

  // STATUS HELPERS
  task automatic read_status(output logic [15:0] st);
    reg_read(REG_STATUS, st);
  endtask

  task automatic expect_status(string when, logic [15:0] st, logic [15:0] mask, logic [15:0] value);
    checks++;
    if ((st & mask) != (value & mask))
      fail($sformatf("STATUS %s: 0x%04h, expected 0x%04h under mask 0x%04h", when, st, value, mask),
           "interface, Status registers: STATUS bits");
  endtask

  task automatic expect_register(string name, logic [7:0] addr, longint expected, string rule);
    logic [15:0] v;
    reg_read(addr, v);
    expect_equal(name, v, expected, rule);
  endtask

  task automatic check_track_registers(string when, real true_period, real tolerance_ppm);
    logic [31:0] p;
    logic [15:0] r0;
    logic [15:0] r1;
    logic [15:0] r2;
    longint r;
    real ideal;
    real ppm;
    reg_read32(REG_TRACK_P_LO, p);
    reg_read(REG_TRACK_R_0, r0);
    reg_read(REG_TRACK_R_1, r1);
    reg_read(REG_TRACK_R_2, r2);
    r = {r2[1:0], r1, r0};
    ideal = 1152921504606846976.0 / real'(p);
    checks++;
    if (p == 0 || (real'(r) - ideal) > 1.0 || (ideal - real'(r)) > 1.0)
      fail($sformatf("%s: TRACK_R %0d, TRACK_P 0x%08h gives round(2^60 / Pq) = %0.1f", when, r, p, ideal),
           "specification, Formats: R = round(2^60 / Pq), recomputed at every window close");
    ppm = (real'(p) / 1048576.0 - true_period) / true_period * 1.0e6;
    $display("BENCH SUMMARY %s: TRACK_P %0.6f LSB, true %0.6f LSB (%0.2f ppm), TRACK_R %0d", when,
             real'(p) / 1048576.0, true_period, ppm, r);
    checks++;
    if (ppm > tolerance_ppm || ppm < -tolerance_ppm)
      fail($sformatf("%s: tracked slot period %0.6f LSB is %0.2f ppm from the true %0.6f LSB (bench limit %0.0f ppm)",
                     when, real'(p) / 1048576.0, ppm, true_period, tolerance_ppm),
           "requirements, Function: the delay-locked loop follows Doppler drift");
  endtask

  // Counters of a session, read after the photons stop.
  logic [15:0] r_status;
  logic [31:0] r_photons;
  logic [15:0] r_late;
  logic [15:0] r_drop_events;
  logic [15:0] r_drop_symbols;
  logic [15:0] r_link_drop;
  logic [15:0] r_fill;
  logic [15:0] r_llr_words;

  task automatic read_counters(bit full);
    read_status(r_status);
    reg_read32(REG_PHOTONS_LO, r_photons);
    reg_read(REG_LATE, r_late);
    reg_read(REG_DROP_EVENTS, r_drop_events);
    reg_read(REG_LINK_DROP, r_link_drop);
    if (full) begin
      reg_read(REG_DROP_SYMBOLS, r_drop_symbols);
      reg_read(REG_LLR_WORDS, r_llr_words);
    end
    $display("BENCH SUMMARY counters: STATUS 0x%04h PHOTONS %0d (sent %0d, %0d before the tracker could start) LATE %0d DROP_EVENTS %0d LINK_DROP %0d, link delay up to %0.0f LSB",
             r_status, r_photons, photons_sent, photons_early, r_late, r_drop_events, r_link_drop, link_delay_max);
  endtask

  task automatic expect_clean_counters(string when);
    expect_equal({when, ": photon words sent before the tracker could start"}, photons_early, 0,
                 "interface, Configuration registers: photon words that reach the tracker before it has started are discarded");
    expect_equal({when, ": PHOTONS against photon words sent"}, r_photons, photons_sent,
                 "interface, Status registers: PHOTONS counts photons folded");
    expect_equal({when, ": LATE"}, r_late, 0, "interface, Requests that meet: a photon is late only if its symbol lies in a closed window");
    expect_equal({when, ": DROP_EVENTS"}, r_drop_events, 0, "interface, Requests that meet: event ring full");
    expect_equal({when, ": LINK_DROP"}, r_link_drop, 0, "interface, Status registers: LINK_DROP counts words discarded after READY");
    expect_status(when, r_status, 16'h0071, 16'h0001);
  endtask

  // Switch the pacer on behind the last photon, wait for the windows, then stop it.
  task automatic flush_session(int control, longint needed, real timeout_ns, string what);
    control_at(gen_end_t, control | CTL_PACER);
    wait_symbols(needed, timeout_ns, what);
    if ((control & CTL_PACER) == 0) begin
      cfg_now(REG_CONTROL, 16'(control));
      note_control(link_position_now(), control);
    end
  endtask

  // TESTS
  real steady_from_ns;
  real steady_to_ns;

  // rst_n falls twice. Outputs of the reset synchronizers start at 0 in a
  // two-state simulation, so only the second fall reaches the flops behind
  // clock gates that are off during reset.
  task automatic start_up();
    #(0.001);
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(60);
    mon_on = 1'b1;
    #(140);
    rst_n = 1'b1;
    #(50);
    rst_n = 1'b0;
    #(150);
    trst_n = 1'b1;
    rst_n = 1'b1;
    rst_rise_ns = $realtime;
    reset_epoch = $floor((tdc_now() + real'(READY_CYCLES) * core_period * LSB_PER_NS - TDC_LATENCY) / EPOCH_LSB);
    tap_at_reset = 1'b1;
    macro_checks_on = 1'b1;
  endtask

  // LLR_WORDS read while the stream runs: the count must lie between the words
  // that the receiver has seen before and after the read.
  task automatic check_llr_words_running();
    longint words_first;
    longint words_last;
    logic [15:0] v;
    fork
      wait (rx_words_session >= 2304);
      #(400000);
    join_any
    disable fork;
    words_first = rx_words_session;
    if (words_first < 2304) begin
      expect_true(1'b0, $sformatf("LLR_WORDS while the stream runs: %0d words after 400 us, fewer than 2304", words_first),
                  "interface, Status registers: LLR_WORDS counts LLR words sent");
      return;
    end
    reg_read(REG_LLR_WORDS, v);
    words_last = rx_words_session;
    // The chip counts a word a few cycles before it reaches the pins.
    expect_true(longint'(v) >= (words_first & 16'hFFFF) && longint'(v) <= (words_last & 16'hFFFF) + 8,
                $sformatf("LLR_WORDS while the stream runs: %0d, words seen %0d to %0d during the read", v, words_first, words_last),
                "interface, Status registers: LLR_WORDS counts LLR words sent");
  endtask

  // Full load with acquisition and tracking at the fastest slot rate that a set may load.
  task automatic test_full_load(int m);
    int w;
    int slots;
    int windows;
    real delta;
    real origin_true;
    real symbol_lsb;
    real rate;
    real lost;
    logic [15:0] v;
    longint needed;
    longint from_index;
    longint to_index;
    int control;
    int added;
    // Nearly every photon is signal, so that the margin test of every
    // acquisition window clearly passes and the lock window is known.
    w = (m == 16) ? 128 : 256;
    slots = m + m / 4;
    windows = (m == 16) ? 22 : 5;
    symbol_lsb = real'(slots) * P_FULL;
    flux_ns = (m == 16) ? 3.15 : 12.0;
    flux_nbd = (symbol_lsb / (TAG_PERIOD_NS * LSB_PER_NS) - flux_ns) / real'(slots);
    flux_nbg = flux_nbd;
    tdc_offset = EPOCH_LSB - 45000.0 * LSB_PER_NS;
    start_up();
    delta = real'(2 + $urandom % (slots - 5)) + 0.05 + 0.2 * urand();
    origin_true = tdc_offset + (ready_bound_ns() + PHOTON_LEAD_NS) * LSB_PER_NS;
    control = CTL_ENABLE | CTL_TRACK | CTL_ACQUIRE;
    session_begin(m, w, 3, PQ_FULL, control, 16'hF6, 24'd0, origin_true, ready_bound_ns(), delta * P_FULL);

    // one photon per tag_clk edge, each a signal photon with this share
    stream_share = flux_ns * TAG_PERIOD_NS * LSB_PER_NS / symbol_lsb;
    stream_lag = symbol_lsb;
    stream_on = 1'b1;
    $display("BENCH NOTE %s: M %0d, grid offset %0.3f slots, %0.2f signal photons per pulse (share %0.3f), %0.4f background per slot",
             test_name, m, delta, flux_ns, stream_share, flux_nbd);
    gen_end_t = origin_true + real'(windows * w) * symbol_lsb;

    // At M = 64 the running set is applied again two symbols before a window
    // boundary, where the load must not stall the full-rate link.
    if (m == 64) begin
      cfg_at(sym_start(4 * w - 2), REG_FORMAT, 16'h0312);
      cfg_at(sym_start(4 * w - 2), REG_PERIOD_LO, PQ_FULL[15:0]);
      cfg_at(sym_start(4 * w - 2), REG_PERIOD_HI, PQ_FULL[31:16]);
      cfg_at(sym_start(4 * w - 2), REG_APPLY, 16'h0000);
    end
    photons_start();
    follow_acquisition(w, -1, added);
    needed = longint'((windows - 2) * w);
    // LLR_WORDS read while the stream runs, once the count has bit 11 set, so
    // that a fault in the counter's upper bits shows before it wraps back.
    fork
      check_llr_words_running();
    join_none
    flush_session(control, needed, tdc_to_ns(gen_end_t) - $realtime + 80000.0, test_name);
    #(3000);
    read_counters(1'b1);
    check_stream(test_name, 1'b1, needed, 1'b0, 1'b0);

    from_index = (needed >= 4 * w) ? w : 0;
    // The last window waits for the pacer, so the steady state ends one
    // window earlier.
    to_index = ((rx_llr.size() - w < needed - 2 * w) ? rx_llr.size() - w : needed - 2 * w);
    if (rx_llr.size() > to_index) begin
      steady_from_ns = rx_t0[from_index];
      steady_to_ns = rx_t0[to_index];
      rate = real'((to_index - from_index) * m) * core_period / (steady_to_ns - steady_from_ns);
    end else begin
      rate = 0.0;
    end
    $display("BENCH SUMMARY %s: one photon word per tag_clk edge, %0d photons displaced by other words, link delay up to %0.0f LSB",
             test_name, stream_dropped, link_delay_max);
    reg_read(REG_ACQ_RESULT, v);
    $display("BENCH SUMMARY %s: ACQ_RESULT guard start %0d, peak bin %0d (expected slot after the guard %0d)",
             test_name, v[6:0], v[10:8], int'($floor(delta)));
    lost = real'(photons_sent - photons_early) - real'(r_photons) + real'(r_drop_events) + real'(r_late);
    if (lost < 0.0)
      lost = -lost;
    if (m == 16) begin
      $display("FIGURE llr_slots_per_cycle %0.4f", rate);
      $display("FIGURE photons_lost %0d", longint'(lost));
      $display("FIGURE steady_from_ns %0.0f", steady_from_ns);
      $display("FIGURE steady_to_ns %0.0f", steady_to_ns);
    end else begin
      $display("BENCH SUMMARY %s: llr_slots_per_cycle %0.4f photons_lost %0d", test_name, rate, longint'(lost));
    end
    expect_true(rate >= 3.96, $sformatf("LLR slots per core cycle %0.4f over the steady state (%0.0f to %0.0f ns), goal 3.96",
                                        rate, steady_from_ns, steady_to_ns),
                "requirements, Function: slot throughput is lanes x 115.2 M slots/s, up to the link's 460.8 M");
    expect_true(lost == 0.0, $sformatf("photons lost %0.0f (sent %0d, PHOTONS %0d, DROP_EVENTS %0d, LATE %0d)",
                                      lost, photons_sent, r_photons, r_drop_events, r_late),
                "requirements, Function: the core takes one photon per cycle, sustained");
    expect_equal("photon words sent before the tracker could start", photons_early, 0,
                 "interface, Configuration registers: photon words that reach the tracker before it has started are discarded");
    expect_equal("DROP_SYMBOLS", r_drop_symbols, 0, "interface, Requests that meet: event ring full");
    expect_equal("LINK_DROP", r_link_drop, 0, "interface, Status registers: LINK_DROP");
    expect_status("after full load", r_status, 16'h007D, 16'h000D);
    expect_equal("LLR_WORDS against words seen", r_llr_words, rx_words_session & 16'hFFFF,
                 "interface, Status registers: LLR_WORDS counts LLR words sent");
    expect_true(decoded_checked > 0 && real'(decoded_right) >= 0.95 * real'(decoded_checked),
                $sformatf("decoded symbols: the data slot holds the largest LLR in %0d of %0d symbols with signal",
                          decoded_right, decoded_checked),
                "requirements, Function: the chip is a PPM demapper");
  endtask

  task automatic test_partial();
    int control;
    real origin_true;
    real t_gap;
    longint resume;
    longint stop;
    longint needed;
    real symbol_lsb;
    symbol_lsb = 20.0 * P_FULL;
    flux_ns = 0.25;
    flux_nbd = (10.0e6 * symbol_lsb * 8.0e-12 - flux_ns) / 20.0;
    flux_nbg = flux_nbd;
    tdc_offset = 1000000.0;
    start_up();
    origin_true = tdc_offset + (ready_bound_ns() + PHOTON_LEAD_NS) * LSB_PER_NS;
    control = CTL_ENABLE | CTL_TRACK | CTL_PACER;
    session_begin(16, 128, 3, PQ_FULL, control, 16'h06, 24'd0, origin_true, ready_bound_ns());

    // gaps of 0.5, 1, 2 and 60 symbols, then one of 200 us
    gap_lo.push_back(sym_start(420) + 0.25 * symbol_lsb);
    gap_hi.push_back(sym_start(420) + 0.75 * symbol_lsb);
    gap_lo.push_back(sym_start(440));
    gap_hi.push_back(sym_start(441));
    gap_lo.push_back(sym_start(460));
    gap_hi.push_back(sym_start(462));
    gap_lo.push_back(sym_start(480));
    gap_hi.push_back(sym_start(540));
    t_gap = sym_start(640);
    gap_lo.push_back(t_gap);
    gap_hi.push_back(t_gap + 200000.0 * LSB_PER_NS);
    resume = 640 + longint'($ceil(200000.0 * LSB_PER_NS / symbol_lsb));
    stop = (resume / 128 + 3) * 128;
    gen_end_t = sym_start(stop);
    control_at(sym_start(192), control | CTL_FREEZE);
    photons_start();
    wait_until_ns(tdc_to_ns(sym_start(700)));
    needed = stop;
    wait_symbols(needed, tdc_to_ns(gen_end_t) - $realtime + 12000.0, "partial");
    cfg_now(REG_CONTROL, 16'(control | CTL_FREEZE) & ~16'(CTL_PACER));
    note_control(link_position_now(), (control | CTL_FREEZE) & ~CTL_PACER);
    #(6000);
    read_counters(1'b0);
    check_stream("partial", 1'b1, needed, 1'b0, 1'b1);
    expect_clean_counters("partial");
    expect_status("partial", r_status, 16'h000E, 16'h000E);
  endtask

  task automatic test_idle();
    int control;
    real origin_true;
    logic [15:0] v;
    tdc_offset = EPOCH_LSB - 12000.0 * LSB_PER_NS;
    start_up();
    origin_true = tdc_offset + (ready_bound_ns() + PHOTON_LEAD_NS) * LSB_PER_NS;
    control = CTL_ENABLE | CTL_TRACK | CTL_ACQUIRE;
    session_begin(16, 128, 3, PQ_FULL, control, 16'hF6, 24'd0, origin_true, ready_bound_ns());
    #(25000);
    read_status(v);
    expect_status("idle", v, 16'h03FF, 16'h0003);
    expect_register("WINDOWS idle", REG_WINDOWS, 0, "interface, Windows: no window closes without photons or PACER");
    expect_register("PHOTONS_LO idle", REG_PHOTONS_LO, 0, "interface, Status registers: PHOTONS");
    expect_register("LATE idle", REG_LATE, 0, "interface, Status registers: LATE");
    expect_register("DROP_EVENTS idle", REG_DROP_EVENTS, 0, "interface, Status registers: DROP_EVENTS");
    expect_register("LINK_DROP idle", REG_LINK_DROP, 0, "interface, Status registers: LINK_DROP");
    expect_register("FILL idle", REG_FILL, 0, "interface, Status registers: FILL");
    expect_register("LLR_WORDS idle", REG_LLR_WORDS, 0, "interface, Status registers: LLR_WORDS");
    expect_register("SYMBOL_LO idle", REG_SYMBOL_LO, 0, "interface, Windows: symbols are numbered from 0 at ORIGIN");

    // scans through Pause-IR, Exit2-IR, Pause-DR and Exit2-DR
    tap_pause = 1'b1;
    expect_register("CYCLE reset value", REG_CYCLE, 16'h43D1, "interface, Configuration registers: CYCLE resets to 0x43D1");
    expect_register("FORMAT read back", REG_FORMAT, 16'h0300, "interface, Configuration registers: configuration registers read their contents");
    tap_ir(IR_IDCODE);
    read_idcode("through Pause-DR");
    tap_pause = 1'b0;
    check_track_registers("idle", P_FULL, 0.001);
    expect_equal("LLR words while idle", rx_words_session, 0, "interface, LLR link: the link is invalid until the first expanded window");
    loop_readback();
    gain_in_flight();
    loop_phase_reach();
  endtask

  task automatic test_gain();
    tdc_offset = 3000000.0;
    start_up();
    gain_in_flight();
  endtask

  // LOOP READ-BACK
  // The bench folds and steps every photon of this session itself, so TRACK_P
  // and TRACK_R must read back exactly. KP is 0, so C stays at 0, and photons
  // enter far more than 8 cycles apart, so each one folds against the updates
  // of all earlier ones.
  localparam int LOOP_M = 16;
  localparam int LOOP_SLOTS = 20;
  localparam int LOOP_KI = 12;
  localparam longint LOOP_PQ = 64'h3E85_A3C7;   // 1000.3525 LSB
  localparam int LOOP_CARRY_PHOTONS = 24;
  localparam int LOOP_PHOTON_GAP = 16;          // idle words between photons
  localparam longint C_LIMIT = (64'sd1 <<< 39) - 1;

  typedef struct {
    bit in_range;
    longint k;
    longint symbol;
    longint slot;
    longint error;
    longint start;
    longint pq;
    longint r;
  } loop_fold_t;

  longint loop_n;
  longint loop_b;
  longint loop_c;
  longint loop_pq;
  longint loop_racc;
  int loop_picked;

  function automatic void loop_start(longint origin_chip, longint pq = LOOP_PQ);
    logic [127:0] dividend;
    dividend = 128'd1 << 76;
    loop_n = 0;
    loop_b = origin_chip <<< 16;
    loop_c = 0;
    loop_pq = pq;
    loop_racc = longint'((dividend + 128'(pq / 2)) / 128'(pq));
  endfunction

  function automatic longint loop_reciprocal();
    return (loop_racc + 64'sd32768) >>> 16;
  endfunction

  function automatic loop_fold_t loop_fold(longint t);
    loop_fold_t f;
    longint offset;
    longint absolute;
    logic signed [127:0] scaled;
    logic signed [127:0] reciprocal;
    logic signed [127:0] position;
    offset = (t <<< 16) - loop_b - loop_c;
    offset = {{8{offset[55]}}, offset[55:0]};
    f.pq = loop_pq;
    f.r = loop_reciprocal();
    f.in_range = offset >= -(64'sd1 <<< 39) && offset < (64'sd1 <<< 40);
    scaled = offset >>> 8;
    reciprocal = f.r;
    position = (scaled * reciprocal) >>> 32;
    absolute = longint'(position) >>> 16;
    f.error = (longint'(position) & 64'hFFFF) - 64'sd32768;
    if (absolute >= 0)
      f.k = absolute / LOOP_SLOTS;
    else
      f.k = -((LOOP_SLOTS - 1 - absolute) / LOOP_SLOTS);
    f.slot = absolute - f.k * LOOP_SLOTS;
    f.symbol = (loop_n + f.k) & 64'hFF_FFFF;
    f.start = (loop_b + ((f.k * LOOP_SLOTS * f.pq) >>> 4)) & ((64'sd1 <<< 56) - 1);
    return f;
  endfunction

  function automatic bit loop_steps(loop_fold_t f);
    return f.in_range && f.k >= 0 && f.slot < LOOP_M;
  endfunction

  // The compare with N and the sums take the state of the update cycle,
  // which can differ from the one that the photon folded against.
  function automatic void loop_update(loop_fold_t f, int kp = 0, int ki = LOOP_KI);
    longint u;
    longint period_next;
    logic [23:0] ahead;
    ahead = 24'(f.symbol - loop_n);
    if (ahead != 24'd0 && !ahead[23]) begin
      loop_n = f.symbol;
      loop_b = f.start;
    end
    if (f.slot < LOOP_M) begin
      u = f.error * f.pq;
      if (kp != 0) begin
        loop_c = loop_c + (u >>> (20 + kp));
        if (loop_c > C_LIMIT)
          loop_c = C_LIMIT;
        if (loop_c < -C_LIMIT)
          loop_c = -C_LIMIT;
      end
      if (ki != 0) begin
        period_next = loop_pq + (u >>> (16 + ki));
        if (period_next >= PQ_FULL && period_next <= 64'sh0_FFFF_FFFF) begin
          loop_racc = loop_racc - ((f.error * f.r) >>> ki);
          loop_pq = period_next;
        end
      end
    end
  endfunction

  // Most photons are placed where e x R0 ends in 2^KI - 2 or 2^KI - 1, so that
  // an error of a few units below the shift moves their Racc step by one.
  // While R is a multiple of 4 no e gives those endings, and a plain photon
  // moves R first. The last two photons are then searched until Racc ends in
  // 0x8000, where a Racc one unit lower reads back as an R one lower.
  function automatic bit loop_plan(longint first, ref longint tags [$]);
    loop_fold_t f;
    loop_fold_t g;
    longint t;
    longint u;
    longint low_mask;
    longint saved [4];
    longint racc_after;
    bit found;
    low_mask = (64'sd1 <<< LOOP_KI) - 1;
    t = first;
    loop_picked = 0;
    while (loop_picked < LOOP_CARRY_PHOTONS) begin
      found = 1'b0;
      if (loop_reciprocal() % 4 != 0)
        for (int j = 0; j < 40000 && !found; j++) begin
          t++;
          f = loop_fold(t);
          found = loop_steps(f) && ((f.error * f.r) & low_mask) >= low_mask - 1;
        end
      if (found) begin
        loop_picked++;
      end else begin
        do begin
          t++;
          f = loop_fold(t);
        end while (!loop_steps(f));
      end
      tags.push_back(t);
      loop_update(f);
      t = t + (LOOP_PQ >>> 22);                 // a quarter slot
      if (tags.size() > 4 * LOOP_CARRY_PHOTONS)
        return 1'b0;
    end

    // last two photons
    found = 1'b0;
    for (int i = 0; i < 400 && !found; i++) begin
      do begin
        t = t + 37;
        f = loop_fold(t);
      end while (!loop_steps(f));
      saved = '{loop_n, loop_b, loop_pq, loop_racc};
      loop_update(f);
      for (u = t + 1; u < t + 24000 && !found; u++) begin
        g = loop_fold(u);
        if (loop_steps(g)) begin
          racc_after = loop_racc - ((g.error * g.r) >>> LOOP_KI);
          found = (racc_after & 64'hFFFF) == 64'h8000;
        end
      end
      if (found) begin
        tags.push_back(t);
        tags.push_back(u - 1);
        loop_update(g);
      end else begin
        loop_n = saved[0];
        loop_b = saved[1];
        loop_pq = saved[2];
        loop_racc = saved[3];
      end
    end
    return found;
  endfunction

  task automatic loop_readback();
    real origin_true;
    longint origin_chip;
    longint epoch_lsb;
    longint tags [$];
    logic [31:0] p;
    logic [15:0] r0;
    logic [15:0] r1;
    logic [15:0] r2;
    link_flush();
    pulse_rst(100.0);
    origin_true = $floor(tdc_offset + (ready_bound_ns() + PHOTON_LEAD_NS) * LSB_PER_NS);
    session_begin(LOOP_M, 128, 0, LOOP_PQ, CTL_ENABLE | CTL_TRACK, LOOP_KI << 4, 24'd0, origin_true, ready_bound_ns());

    // chip time is the TDC time less the epochs before READY
    epoch_lsb = longint'(epoch_base) * 64'sd16777216;
    origin_chip = longint'(origin_true) - epoch_lsb;
    loop_start(origin_chip);
    checks++;
    if (!loop_plan(origin_chip + 2 * LOOP_SLOTS * (LOOP_PQ >>> 20), tags))
      fail("bench: no photon sequence found for the loop read-back", "bench");
    checks++;
    if (loop_n >= 120)
      fail($sformatf("bench: loop read-back photons reach symbol %0d", loop_n), "bench");
    $display("BENCH NOTE loop read-back: %0d photons (%0d picked by e x R0) up to symbol %0d, expected Pq 0x%08h Racc 0x%013h R 0x%09h",
             tags.size(), loop_picked, loop_n, loop_pq, loop_racc, loop_reciprocal());
    foreach (tags[i]) begin
      ph_tag.push_back(tags[i] + epoch_lsb);
      ph_rel.push_back(real'(tags[i] + epoch_lsb));
      ph_gap.push_back(LOOP_PHOTON_GAP);
    end
    while (ph_tag.size() > 0)
      #(500);
    #(2000);

    reg_read32(REG_TRACK_P_LO, p);
    expect_equal("loop read-back: TRACK_P", p, loop_pq,
                 "specification, Loop update: Pq = Pq + ((e x Pq0) >> (16 + KI)) for every data-slot photon");
    reg_read(REG_TRACK_R_0, r0);
    reg_read(REG_TRACK_R_1, r1);
    reg_read(REG_TRACK_R_2, r2);
    expect_equal("loop read-back: TRACK_R", {r2[1:0], r1, r0}, loop_reciprocal(),
                 "specification, Loop update: Racc = Racc - ((e x R0) >> KI), R = (Racc + 2^15) >> 16");
    expect_register("loop read-back: SYMBOL_LO", REG_SYMBOL_LO, loop_n,
                    "specification, Loop update: N = n when the photon's symbol is after N");
    reg_read32(REG_PHOTONS_LO, r_photons);
    expect_equal("loop read-back: PHOTONS", r_photons, tags.size(), "interface, Status registers: PHOTONS counts photons folded");
    expect_register("loop read-back: WINDOWS", REG_WINDOWS, 0, "interface, Windows: a window closes when the reference symbol reaches its end");
  endtask

  // PHASE BEYOND HALF ITS RANGE
  // KP is 1 and KI 0, and the bench places every photon in a data slot where
  // its own fold gives e >= 0.45 slot, so that each photon steps C by about a
  // quarter of a slot at a period of 4,095 LSB. Each photon chases its slot as
  // the grid moves later, and every REACH_HOP photons the next goes on to the
  // next data slot, so that N and B move as well. About 4,500 photons take C
  // past 2^22 LSB (2^38 units of 2^-16, where its two top bits first differ)
  // and REACH_PAST more take it on, within its saturation at 2^23 LSB. Every
  // photon must fold in its planned symbol: none is late, none is out of
  // range, and SYMBOL follows the bench's N. Photons enter REACH_GAP idle
  // words apart, far more than 8 cycles, so each one folds against the
  // updates of all earlier ones, and the grid stays inside the first window.
  localparam longint REACH_PQ = 64'hFFF0_0000;  // 4095 LSB
  localparam int REACH_KP = 1;
  localparam longint REACH_ERROR = 29491;       // 0.45 slot, in units of 2^-16 slot
  localparam longint REACH_C = 64'sd1 <<< 38;   // 2^22 LSB, in units of 2^-16 LSB
  localparam int REACH_PAST = 100;
  localparam int REACH_GAP = 12;
  localparam int REACH_HOP = 16;
  localparam int REACH_MAX = 6000;

  int reach_crossing;

  function automatic bit reach_plan(longint first, ref longint tags [$]);
    loop_fold_t f;
    longint t;
    longint step;
    int left;
    t = first;
    reach_crossing = -1;
    left = -1;
    while (left != 0) begin
      f = loop_fold(t);
      while (!(loop_steps(f) && f.error >= REACH_ERROR)) begin
        if (!f.in_range || f.k < 0)
          return 1'b0;
        // forward to the next slot, or to the first point at REACH_ERROR in this one
        if (f.slot >= LOOP_M || f.error >= REACH_ERROR)
          step = (((64'sd32768 - f.error) * f.pq) >>> 36) + 1;
        else
          step = ((REACH_ERROR - f.error) * f.pq) >>> 36;
        t = t + ((step > 0) ? step : 1);
        f = loop_fold(t);
      end
      tags.push_back(t);
      loop_update(f, REACH_KP, 0);
      // every REACH_HOP photons, on to the next slot, so that N and B move too
      if (tags.size() % REACH_HOP == 0) begin
        f = loop_fold(t);
        t = t + (((64'sd32768 - f.error) * f.pq) >>> 36) + 1;
      end
      if (reach_crossing < 0 && loop_c >= REACH_C) begin
        reach_crossing = tags.size();
        left = REACH_PAST;
      end
      if (left > 0)
        left--;
      if (tags.size() >= REACH_MAX)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic loop_phase_reach();
    real origin_true;
    longint origin_chip;
    longint epoch_lsb;
    longint tags [$];
    link_flush();
    pulse_rst(100.0);
    origin_true = $floor(tdc_offset + (ready_bound_ns() + PHOTON_LEAD_NS) * LSB_PER_NS);
    session_begin(LOOP_M, 128, 0, REACH_PQ, CTL_ENABLE | CTL_TRACK, REACH_KP, 24'd0, origin_true, ready_bound_ns());
    epoch_lsb = longint'(epoch_base) * 64'sd16777216;
    origin_chip = longint'(origin_true) - epoch_lsb;
    loop_start(origin_chip, REACH_PQ);
    checks++;
    if (!reach_plan(origin_chip + 2 * LOOP_SLOTS * (REACH_PQ >>> 20), tags))
      fail($sformatf("bench: no photon sequence takes C past 2^22 LSB within %0d photons", REACH_MAX), "bench");
    checks++;
    if (loop_n >= 120)
      fail($sformatf("bench: phase-reach photons reach symbol %0d", loop_n), "bench");
    $display("BENCH NOTE phase reach: %0d photons, C passes 2^22 LSB at photon %0d and ends at %0.1f LSB, N ends at %0d",
             tags.size(), reach_crossing, real'(loop_c) / 65536.0, loop_n);
    foreach (tags[i]) begin
      ph_tag.push_back(tags[i] + epoch_lsb);
      ph_rel.push_back(real'(tags[i] + epoch_lsb));
      ph_gap.push_back(REACH_GAP);
    end
    while (ph_tag.size() > 0)
      #(500);
    #(2000);
    read_counters(1'b0);
    expect_clean_counters("phase reach");
    expect_register("phase reach: SYMBOL_LO", REG_SYMBOL_LO, loop_n,
                    "specification, Fold: off = t x 2^16 - B - C with C signed over its whole range, and N = n when the photon's symbol is after N");
    expect_register("phase reach: WINDOWS", REG_WINDOWS, 0, "interface, Windows: a window closes when the reference symbol reaches its end");
  endtask

  // GAIN IN FLIGHT
  // A GAIN word lands between photons that enter the fold in consecutive
  // cycles. Twelve words with the old value go first: the tracker leaves the
  // cycle after each configuration word free, so the link FIFO fills and the
  // photons behind them enter one per cycle. The bench replays the loop cycle
  // by cycle for every count of photons ahead of the word that could take the
  // new KP or KI, and the read-back must match the interface note's count and
  // no other.
  localparam int GAIN_FILL = 12;
  localparam int GAIN_AHEAD = 7;                // photons ahead of the new GAIN word
  localparam int GAIN_BEHIND = 7;
  localparam int GAIN_PROBES = 6;               // single photons after the burst
  localparam int GAIN_PROBE_GAP = 40;           // idle words before each of them
  localparam int GAIN_OLD = 16'h00C0;           // KP off, KI 12
  localparam int GAIN_NEW = 16'h00E6;           // KP 6, KI 14
  localparam int GAIN_RULE_AHEAD = 5;           // photons ahead of the word on the new gains
  localparam int LOOP_DELAY = 7;                // fold entry to loop update

  longint gain_tags [$];
  int gain_entry [$];                           // entry cycle, the burst's first photon at 0

  // Photon i ahead of the word takes the new KP if it is one of the last
  // kp_ahead, and likewise for KI. Every photon behind takes the new gains.
  function automatic void gain_update(loop_fold_t f, int i, int kp_ahead, int ki_ahead);
    int kp;
    int ki;
    kp = (i >= GAIN_AHEAD - kp_ahead) ? (GAIN_NEW & 15) : (GAIN_OLD & 15);
    ki = (i >= GAIN_AHEAD - ki_ahead) ? (GAIN_NEW >> 4) : (GAIN_OLD >> 4);
    loop_update(f, kp, ki);
  endfunction

  // A photon folds against the updates of every photon that entered 8 or
  // more cycles before it. With plan set, each tag is picked after the one
  // before, in a data slot and off the slot centre, early and late in turn.
  function automatic bit gain_replay(longint origin_chip, int kp_ahead, int ki_ahead, bit plan);
    loop_fold_t folds [$];
    loop_fold_t f;
    longint t;
    int done;
    bit found;
    loop_start(origin_chip);
    t = origin_chip + 2 * LOOP_SLOTS * (LOOP_PQ >>> 20);
    done = 0;
    for (int i = 0; i < gain_entry.size(); i++) begin
      while (done < i && gain_entry[done] + LOOP_DELAY < gain_entry[i]) begin
        gain_update(folds[done], done, kp_ahead, ki_ahead);
        done++;
      end
      if (plan) begin
        found = 1'b0;
        for (int j = 0; j < 4000 && !found; j++) begin
          t = t + 37;
          f = loop_fold(t);
          found = loop_steps(f) && ((i % 2 == 0) ? (f.error <= -8192) : (f.error >= 8192));
        end
        if (!found)
          return 1'b0;
        gain_tags.push_back(t);
      end else begin
        f = loop_fold(gain_tags[i]);
      end
      folds.push_back(f);
    end
    while (done < folds.size()) begin
      gain_update(folds[done], done, kp_ahead, ki_ahead);
      done++;
    end
    return 1'b1;
  endfunction

  task automatic gain_in_flight();
    real origin_true;
    longint origin_chip;
    longint epoch_lsb;
    longint last_tag;
    longint pq_of [GAIN_AHEAD + 1][GAIN_AHEAD + 1];
    longint r_of [GAIN_AHEAD + 1][GAIN_AHEAD + 1];
    longint n_of [GAIN_AHEAD + 1][GAIN_AHEAD + 1];
    longint pq_expected;
    longint r_expected;
    longint n_expected;
    int alike;
    string matching;
    logic [31:0] p;
    logic [15:0] r0;
    logic [15:0] r1;
    logic [15:0] r2;
    link_flush();
    pulse_rst(100.0);
    origin_true = $floor(tdc_offset + (ready_bound_ns() + PHOTON_LEAD_NS) * LSB_PER_NS);
    session_begin(LOOP_M, 128, 0, LOOP_PQ, CTL_ENABLE | CTL_TRACK, GAIN_OLD, 24'd0, origin_true, ready_bound_ns());
    epoch_lsb = longint'(epoch_base) * 64'sd16777216;
    origin_chip = longint'(origin_true) - epoch_lsb;

    // plan
    gain_tags.delete();
    gain_entry.delete();
    for (int i = 0; i < GAIN_AHEAD; i++)
      gain_entry.push_back(i);
    for (int i = 0; i < GAIN_BEHIND; i++)
      gain_entry.push_back(GAIN_AHEAD + 2 + i);
    for (int i = 0; i < GAIN_PROBES; i++)
      gain_entry.push_back(GAIN_AHEAD + 2 + GAIN_BEHIND + 100 * (i + 1));
    checks++;
    if (!gain_replay(origin_chip, GAIN_RULE_AHEAD, GAIN_RULE_AHEAD, 1'b1)) begin
      fail("bench: no photon sequence found for the GAIN case", "bench");
      return;
    end
    last_tag = gain_tags[gain_tags.size() - 1];
    checks++;
    if (loop_n >= 120 || $floor(origin_true / EPOCH_LSB) != $floor(real'(last_tag + epoch_lsb) / EPOCH_LSB))
      fail($sformatf("bench: GAIN case photons reach symbol %0d or cross an epoch", loop_n), "bench");

    // outcomes
    for (int kp_ahead = 0; kp_ahead <= GAIN_AHEAD; kp_ahead++)
      for (int ki_ahead = 0; ki_ahead <= GAIN_AHEAD; ki_ahead++) begin
        void'(gain_replay(origin_chip, kp_ahead, ki_ahead, 1'b0));
        pq_of[kp_ahead][ki_ahead] = loop_pq;
        r_of[kp_ahead][ki_ahead] = loop_reciprocal();
        n_of[kp_ahead][ki_ahead] = loop_n;
      end
    pq_expected = pq_of[GAIN_RULE_AHEAD][GAIN_RULE_AHEAD];
    r_expected = r_of[GAIN_RULE_AHEAD][GAIN_RULE_AHEAD];
    n_expected = n_of[GAIN_RULE_AHEAD][GAIN_RULE_AHEAD];
    alike = 0;
    for (int kp_ahead = 0; kp_ahead <= GAIN_AHEAD; kp_ahead++)
      for (int ki_ahead = 0; ki_ahead <= GAIN_AHEAD; ki_ahead++)
        if (pq_of[kp_ahead][ki_ahead] == pq_expected && r_of[kp_ahead][ki_ahead] == r_expected)
          alike++;
    expect_equal("bench: GAIN case outcomes equal to the expected one", alike, 1, "bench");
    $display("BENCH NOTE GAIN case: %0d photons up to symbol %0d, %0d ahead of the new word on its gains, expected Pq 0x%08h R 0x%09h",
             gain_tags.size(), n_expected, GAIN_RULE_AHEAD, pq_expected, r_expected);

    // burst behind the fill words, then the single photons
    wait_until_ns(tdc_to_ns(real'(gain_tags[GAIN_AHEAD + GAIN_BEHIND - 1] + epoch_lsb) + TDC_LATENCY) + 100.0);
    for (int i = 0; i < GAIN_FILL; i++) begin
      raw_word.push_back(config_word(REG_GAIN, 16'(GAIN_OLD)));
      raw_after.push_back(0.0);
    end
    for (int i = 0; i < GAIN_AHEAD + GAIN_BEHIND; i++) begin
      if (i == GAIN_AHEAD) begin
        raw_word.push_back(config_word(REG_GAIN, 16'(GAIN_NEW)));
        raw_after.push_back(0.0);
      end
      raw_word.push_back({2'd1, 24'(gain_tags[i] + epoch_lsb)});
      raw_after.push_back(0.0);
      photons_sent++;
    end
    // raw words leave the idle count as it is, so the first single photon
    // would follow the burst at once
    idle_run = 0;
    for (int i = GAIN_AHEAD + GAIN_BEHIND; i < gain_tags.size(); i++) begin
      ph_tag.push_back(gain_tags[i] + epoch_lsb);
      ph_rel.push_back(real'(gain_tags[i] + epoch_lsb));
      ph_gap.push_back(GAIN_PROBE_GAP);
    end
    while (raw_word.size() > 0 || ph_tag.size() > 0)
      #(500);
    #(2000);

    // read-back
    reg_read32(REG_TRACK_P_LO, p);
    reg_read(REG_TRACK_R_0, r0);
    reg_read(REG_TRACK_R_1, r1);
    reg_read(REG_TRACK_R_2, r2);
    matching = "";
    for (int kp_ahead = 0; kp_ahead <= GAIN_AHEAD; kp_ahead++)
      for (int ki_ahead = 0; ki_ahead <= GAIN_AHEAD; ki_ahead++)
        if (pq_of[kp_ahead][ki_ahead] == p && r_of[kp_ahead][ki_ahead] == {r2[1:0], r1, r0})
          matching = {matching, $sformatf(" KP %0d KI %0d", kp_ahead, ki_ahead)};
    $display("BENCH NOTE GAIN case: the read-back matches the new gains on these counts of photons ahead of the word:%s",
             (matching == "") ? " none" : matching);
    expect_equal("GAIN case: TRACK_P", p, pq_expected,
                 "interface, Configuration registers: a GAIN word that leaves the link FIFO in cycle w sets the gains of the loop updates from cycle w + 2 on");
    expect_equal("GAIN case: TRACK_R", {r2[1:0], r1, r0}, r_expected,
                 "interface, Configuration registers: a GAIN word that leaves the link FIFO in cycle w sets the gains of the loop updates from cycle w + 2 on");
    expect_register("GAIN case: SYMBOL_LO", REG_SYMBOL_LO, n_expected,
                    "specification, Loop update: N = n when the photon's symbol is after N");
    reg_read32(REG_PHOTONS_LO, r_photons);
    expect_equal("GAIN case: PHOTONS", r_photons, gain_tags.size(), "interface, Status registers: PHOTONS counts photons folded");
    expect_register("GAIN case: LINK_DROP", REG_LINK_DROP, 0, "interface, Status registers: LINK_DROP counts words discarded after READY");
    expect_register("GAIN case: GAIN read back", REG_GAIN, GAIN_NEW, "interface, Configuration registers: configuration registers read their contents");
  endtask

  // PACER STEP
  // One photon 1/64 LSB after a slot boundary in each of several symbols
  // behind a photon gap. With C at 0 the start of every symbol after the gap
  // is the exact sum of the pacer's steps, so a step error of more than 1/64
  // LSB over the gap moves these photons one slot back. This needs an integer
  // ORIGIN and a period whose slot boundaries fall on multiples of 1/64 LSB.
  task automatic plan_boundary_photons(longint n_from, longint n_to, int count);
    int placed;
    int g;
    real p;
    longint n;
    placed = 0;
    g = seg_of(n_from);
    p = seg_p[g];
    n = n_from;
    while (n < n_to && placed < count) begin
      for (int j = 1; j < seg_m[g]; j++) begin
        real boundary;
        boundary = sym_start(n) + real'(j) * p;
        if (boundary - $floor(boundary) == 63.0 / 64.0) begin
          plan_at(n, boundary + 1.0 / 64.0, 0.0, 0, 1'b1);
          placed++;
          n = n + 2;
          break;
        end
      end
      n++;
    end
    expect_equal("bench: photons planned 1/64 LSB after a slot boundary", placed, count, "bench");
  endtask

  task automatic test_exact();
    int control;
    real origin_true;
    logic [23:0] t1;
    logic [23:0] t2;
    logic [15:0] v;
    logic [24:0] last_est;
    longint pq;
    pq = longint'(230.765625 * 1048576.0);
    t1 = counting_table(1'b0);
    t2 = counting_table(1'b1);
    tdc_offset = 3000000.0;
    random_idle = 1'b1;
    start_up();
    origin_true = $floor(tdc_offset + (ready_bound_ns() + PHOTON_LEAD_NS) * LSB_PER_NS);
    control = CTL_ENABLE | CTL_FIXED | CTL_PACER;
    session_begin(32, 128, 5, pq, control, 0, t1, origin_true, ready_bound_ns());
    bin_exact = 1'b1;
    build_mode = BUILD_COUNTS;
    table_at(sym_start(192), t2);

    // a 100-symbol gap for the pacer, then photons just after slot boundaries
    gap_lo.push_back(sym_start(100));
    gap_hi.push_back(sym_start(200));
    plan_boundary_photons(200, 250, 12);
    control_at(sym_start(320), CTL_ENABLE | CTL_PACER);
    gen_end_t = sym_start(256);
    photons_start();
    wait_until_ns(tdc_to_ns(sym_start(250)));
    // switch to Poisson photons for the estimated windows
    build_mode = BUILD_POISSON;
    gen_end_t = sym_start(1024);
    wait_symbols(1024, tdc_to_ns(sym_start(1024)) - $realtime + 20000.0, "exact");
    cfg_now(REG_CONTROL, 16'(CTL_ENABLE));
    note_control(link_position_now(), CTL_ENABLE);
    #(12000);
    read_counters(1'b0);
    check_stream("exact", 1'b1, 1024, 1'b0, 1'b0);
    expect_clean_counters("exact");
    expect_register("WINDOWS after exact", REG_WINDOWS, rx_llr.size() / 128,
                    "interface, Status registers: WINDOWS counts windows closed");
    compute_windows(1024);
    last_est = flux_table(wl_d[7], wl_gs[7], 32, 128, 5);
    reg_read(REG_STAT_TABLE_LO, v);
    expect_equal("TABLE_LO status after the last window", v, last_est[15:0], "interface, Status registers: TABLE is the table of the last window estimated");
    reg_read(REG_STAT_TABLE_HI, v);
    expect_equal("TABLE_HI status after the last window", v, last_est[23:16], "interface, Status registers: TABLE is the table of the last window estimated");
    exact_fixed_window();
    exact_time_wrap();
    exact_pacer_epochs();
  endtask

  // FIXED WINDOW AND THE LATEST TABLE
  // Window 0 is estimated (T0), window 1 is FIXED with five pulse photons a
  // symbol, and window 2 has no photons, so it must take T0 again.
  task automatic exact_fixed_window();
    int control;
    real origin_true;
    logic [15:0] lo;
    logic [15:0] hi;
    logic [24:0] first_est;
    link_flush();
    pulse_rst(100.0);
    origin_true = tdc_offset + (ready_bound_ns() + PHOTON_LEAD_NS) * LSB_PER_NS;
    control = CTL_ENABLE | CTL_PACER;
    session_begin(16, 128, 0, 64'(880) << 20, control, 0, counting_table(1'b0), origin_true, ready_bound_ns());
    phase_name = "fixed";
    build_mode = BUILD_POISSON;
    control_at(sym_start(140), control | CTL_FIXED);
    control_at(sym_start(270), control);
    gen_end_t = sym_start(256);
    photons_start();
    wait_symbols(384, tdc_to_ns(sym_start(384)) - $realtime + 20000.0, "exact: FIXED window");
    cfg_now(REG_CONTROL, 16'(CTL_ENABLE));
    note_control(link_position_now(), CTL_ENABLE);
    #(3000);
    read_counters(1'b0);
    check_stream("exact: window after a FIXED window", 1'b1, 384, 1'b0, 1'b0);
    expect_clean_counters("exact: FIXED window");
    compute_windows(384);
    first_est = flux_table(wl_d[0], wl_gs[0], 16, 128, 0);
    reg_read(REG_STAT_TABLE_LO, lo);
    reg_read(REG_STAT_TABLE_HI, hi);
    expect_equal("exact: TABLE after a FIXED window and an empty one", {hi[7:0], lo}, first_est[23:0],
                 "specification, Flux estimate and LLR table: FIXED windows do not change the latest table");
    phase_name = "";
  endtask

  // 40-BIT TIME WRAP
  // 65,535 rollover words bring the epoch to 0xFFFF, symbol 0 starts at
  // 0xFF_FFFF_D7FF, and the photons cross the wrap of the 40-bit time.
  task automatic exact_time_wrap();
    real origin_true;
    real first_ns;
    real epoch_now;
    logic [15:0] st;
    link_flush();
    rollover_on = 1'b0;
    pulse_rst(100.0);
    for (int i = 0; i < 65535; i++) begin
      raw_word.push_back({2'd2, 24'd0});
      raw_after.push_back(ready_bound_ns() + 20.0);
    end
    while (raw_word.size() > 0)
      #(1000);

    // The first word and ORIGIN lie in one TDC epoch, and the chip's epoch
    // is 0xFFFF there.
    epoch_now = $floor((tdc_now() + 8.0 * TAG_PERIOD_NS * LSB_PER_NS - TDC_LATENCY) / EPOCH_LSB);
    origin_true = epoch_now * EPOCH_LSB + real'(24'hFFD7FF);
    if (origin_true < tdc_now() + 4000.0 * LSB_PER_NS) begin
      epoch_now = epoch_now + 1.0;
      origin_true = origin_true + EPOCH_LSB;
    end
    first_ns = tdc_to_ns(origin_true) - PHOTON_LEAD_NS;
    reset_epoch = epoch_now - 65535.0;
    wait_until_ns(first_ns - 100.0);
    rollover_on = 1'b1;
    session_begin(16, 128, 0, PQ_FULL, CTL_ENABLE | CTL_FIXED | CTL_PACER, 0, counting_table(1'b0), origin_true, first_ns);
    phase_name = "wrap";
    build_mode = BUILD_POISSON;
    bin_exact = 1'b1;
    flux_ns = 1.2;
    flux_nbd = 0.03;
    flux_nbg = 0.03;
    plan_at(2, (epoch_now + 1.0) * EPOCH_LSB + 204.0, 0.0, 0, 1'b1);
    gen_end_t = sym_start(256);
    $display("BENCH NOTE exact: ORIGIN 0x%010h, the 40-bit time wraps in symbol 2", origin_reg);
    photons_start();
    wait_symbols(256, tdc_to_ns(gen_end_t) - $realtime + 20000.0, "exact: time wrap");
    cfg_now(REG_CONTROL, 16'(CTL_ENABLE | CTL_FIXED));
    note_control(link_position_now(), CTL_ENABLE | CTL_FIXED);
    #(3000);
    read_counters(1'b0);
    check_stream("exact: across the 40-bit time wrap", 1'b1, 256, 1'b0, 1'b0);
    expect_clean_counters("exact: time wrap");
    expect_status("exact: RANGE across the time wrap", r_status, 16'h0040, 16'h0000);
    expect_register("exact: WINDOWS across the time wrap", REG_WINDOWS, rx_llr.size() / 128,
                    "interface, Windows: a window closes when the reference symbol reaches its end");
    phase_name = "";
  endtask

  // PACER START AND THE ROLLOVER AT THE WRAP
  // 65,535 rollover words put the 40-bit time above 2^39 LSB. A session with
  // PACER starts there with ORIGIN about 22 us after APPLY, so the reference
  // must stay at symbol 0 until the first photon. CYCLE 0 from symbol 380 on
  // holds the estimate at the newest photon through the gap to the end of
  // epoch 0xFFFF. The rollover word to epoch 0 must then move the estimate
  // to 2^40, and the pacer must close the windows up to it.
  task automatic exact_pacer_epochs();
    real origin_true;
    real first_ns;
    real epoch_now;
    real place;
    real epoch_end;
    real symbol_lsb;
    longint expected_symbol;
    longint seen_symbol;
    logic [15:0] lo;
    logic [15:0] hi;
    logic [15:0] windows;
    link_flush();
    rollover_on = 1'b0;
    pulse_rst(100.0);
    for (int i = 0; i < 65535; i++) begin
      raw_word.push_back({2'd2, 24'd0});
      raw_after.push_back(ready_bound_ns() + 20.0);
    end
    while (raw_word.size() > 0)
      #(1000);

    // The session lies early in one TDC epoch, which the chip counts as 0xFFFF.
    first_ns = $realtime + 2000.0;
    epoch_now = $floor((tdc_offset + first_ns * LSB_PER_NS - TDC_LATENCY) / EPOCH_LSB);
    place = tdc_offset + first_ns * LSB_PER_NS - TDC_LATENCY - epoch_now * EPOCH_LSB;
    if (place > 40000.0 * LSB_PER_NS) begin
      epoch_now = epoch_now + 1.0;
      first_ns = tdc_to_ns(epoch_now * EPOCH_LSB + TDC_LATENCY) + 1000.0;
    end
    reset_epoch = epoch_now - 65535.0;
    origin_true = $floor(tdc_offset + (first_ns + 22000.0) * LSB_PER_NS);
    epoch_end = (epoch_now + 1.0) * EPOCH_LSB;
    symbol_lsb = 20.0 * 880.0;
    wait_until_ns(first_ns - 100.0);
    rollover_on = 1'b1;
    session_begin(16, 128, 0, 64'(880) << 20, CTL_ENABLE | CTL_FIXED | CTL_PACER, 0, counting_table(1'b0), origin_true, first_ns);
    phase_name = "pacer";
    build_mode = BUILD_POISSON;
    bin_exact = 1'b1;
    flux_ns = 0.5;
    flux_nbd = 0.03;
    flux_nbg = 0.03;
    cfg_at(sym_start(380), REG_CYCLE, 16'h0000);
    gen_end_t = sym_start(384);
    $display("BENCH NOTE exact: pacer session in epoch 0xFFFF, ORIGIN 0x%010h, epoch end %0.1f ns", origin_reg, tdc_to_ns(epoch_end));
    photons_start();

    // no estimate before the first photon
    wait_until_ns(first_ns + 4000.0);
    expect_register("exact: SYMBOL_LO with PACER set, before the first photon", REG_SYMBOL_LO, 0,
                    "interface, Windows: the pacer advances no symbol until a photon or rollover word after the start has set its estimate");
    expect_register("exact: WINDOWS with PACER set, before the first photon", REG_WINDOWS, 0,
                    "interface, Windows: the pacer closes no window until a photon or rollover word after the start has set its estimate");
    wait_until_ns(tdc_to_ns(sym_start(384)) + 8000.0);
    expect_register("exact: LATE with PACER set from the start", REG_LATE, 0,
                    "interface, Windows: a window closes when the reference reaches its end, and the pacer's estimate starts at the first photon");
    expect_register("exact: WINDOWS at the last photon before the gap", REG_WINDOWS, 2,
                    "interface, Windows: with CYCLE 0 the estimate stays at the newest photon's tag");

    // the rollover word to epoch 0
    wait_until_ns(tdc_to_ns(epoch_end + TDC_LATENCY) + 40000.0);
    expected_symbol = longint'($ceil((epoch_end - origin_true - real'(PACER_MARGIN_LSB)) / symbol_lsb)) - 1;
    reg_read(REG_SYMBOL_LO, lo);
    reg_read(REG_SYMBOL_HI, hi);
    reg_read(REG_WINDOWS, windows);
    seen_symbol = longint'({hi[7:0], lo});
    checks++;
    if (seen_symbol < expected_symbol - 1 || seen_symbol > expected_symbol + 1)
      fail($sformatf("exact: reference symbol after the rollover word to epoch 0: expected %0d (the start of the new epoch less the pacer margin), seen %0d",
                     expected_symbol, seen_symbol),
           "interface, Windows: a rollover word moves the estimate to the start of the new epoch if the estimate is earlier, modulo 2^44");
    expect_equal("exact: WINDOWS after the rollover word to epoch 0", windows, expected_symbol / 128,
                 "interface, Windows: a rollover word moves the estimate to the start of the new epoch, and the pacer closes the windows up to it");
    read_counters(1'b0);
    check_stream("exact: pacer across epochs 0xFFFF and 0", 1'b1, (expected_symbol - 1) / 128 * 128, 1'b0, 1'b0);
    expect_clean_counters("exact: pacer across epochs 0xFFFF and 0");
    phase_name = "";
  endtask

  task automatic test_config();
    int control;
    real origin_true;
    real x;
    real tb;
    longint pq_new;
    longint origin_new;
    logic [15:0] st;
    logic [15:0] v;
    real gap_start;
    longint first_w1;
    localparam real CONFIG_GAP_SLACK = 160000.0;
    longint near_end;
    tdc_offset = 9000000.0;
    random_idle = 1'b1;
    bin_exact = 1'b1;
    start_up();
    origin_true = tdc_offset + (ready_bound_ns() + PHOTON_LEAD_NS) * LSB_PER_NS;
    control = CTL_ENABLE | CTL_PACER;
    session_begin(16, 128, 4, PQ_FULL, control, 0, 24'd0, origin_true, ready_bound_ns());
    flux_nbd = 0.03;
    flux_nbg = 0.03;

    // window 1: FORMAT and APPLY, then a shadow write that must not count
    first_w1 = 128 + 20 + $urandom % 80;
    x = sym_start(first_w1) + 37.0;
    cfg_at(x, REG_FORMAT, 16'h0610);
    cfg_at(x, REG_APPLY, 16'h0000);
    cfg_at(x + 500.0, REG_FORMAT, 16'h0101);
    seg_t0[1] = sym_start(256);
    seg_count = 2;
    seg_n0[1] = 256;
    seg_m[1] = 16;
    seg_w[1] = 256;
    seg_scale[1] = 6;
    seg_pq[1] = seg_pq[0];
    seg_p[1] = seg_p[0];
    seg_acq[1] = 1'b0;

    // window 256..511: two APPLYs, the second one a few photons before the swap
    x = sym_start(256 + 10 + $urandom % 100);
    cfg_at(x, REG_FORMAT, 16'h0320);
    cfg_at(x, REG_APPLY, 16'h0000);
    near_end = 509;
    x = sym_start(near_end);
    cfg_at(x, REG_FORMAT, 16'h0200);
    cfg_at(x, REG_APPLY, 16'h0000);
    seg_count = 3;
    seg_n0[2] = 512;
    seg_t0[2] = seg_t0[1] + 256.0 * 20.0 * P_FULL;
    seg_m[2] = 16;
    seg_w[2] = 128;
    seg_scale[2] = 2;
    seg_pq[2] = seg_pq[0];
    seg_p[2] = seg_p[0];
    seg_acq[2] = 1'b0;

    // refused sets in window 512..639
    cfg_at(sym_start(530), REG_FORMAT, 16'h0003);
    cfg_at(sym_start(530), REG_APPLY, 16'h0000);
    cfg_at(sym_start(560), REG_FORMAT, 16'h0030);
    cfg_at(sym_start(560), REG_APPLY, 16'h0000);
    cfg_at(sym_start(590), REG_FORMAT, 16'h0200);
    cfg_at(sym_start(590), REG_PERIOD_LO, 16'h3FFF);
    cfg_at(sym_start(590), REG_PERIOD_HI, 16'h0D90);
    cfg_at(sym_start(590), REG_APPLY, 16'h0000);

    // live registers in window 640..767: FIXED with a table, GAIN and CYCLE
    table_at(sym_start(645), counting_table(1'b0));
    control_at(sym_start(650), control | CTL_FIXED);
    cfg_at(sym_start(660), REG_GAIN, 16'h0055);
    cfg_at(sym_start(670), REG_CYCLE, 16'h43D1);

    // M and P change at symbol 768 behind a photon gap that the pacer closes
    pq_new = longint'(230.25 * 1048576.0);
    tb = seg_t0[2] + 256.0 * 20.0 * P_FULL;
    origin_new = longint'($floor(tb - 768.0 * 40.0 * 230.25 - epoch_base * EPOCH_LSB + 0.5));
    x = sym_start(700);
    cfg_at(x, REG_FORMAT, 16'h0501);
    cfg_at(x, REG_PERIOD_LO, pq_new[15:0]);
    cfg_at(x, REG_PERIOD_HI, pq_new[31:16]);
    cfg_at(x, REG_ORIGIN_LO, origin_new[15:0]);
    cfg_at(x, REG_ORIGIN_MID, origin_new[31:16]);
    cfg_at(x, REG_ORIGIN_HI, {8'd0, origin_new[39:32]});
    cfg_at(x, REG_APPLY, 16'h0000);
    // The pacer counts from the newest photon that reached the tracker, so
    // the gap covers its margin plus the bench's own link delay. The pulses
    // before the gap load the link to about 93%, and its queue then holds a
    // photon for up to about 70,000 LSB.
    gap_start = tb - 200.0;
    gap_lo.push_back(gap_start);
    gap_hi.push_back(tb + real'(PACER_MARGIN_LSB) + CONFIG_GAP_SLACK);
    seg_count = 4;
    seg_n0[3] = 768;
    seg_t0[3] = tb;
    seg_m[3] = 32;
    seg_w[3] = 128;
    seg_scale[3] = 5;
    seg_pq[3] = pq_new;
    seg_p[3] = real'(pq_new) / 1048576.0;
    seg_acq[3] = 1'b0;
    control_at(sym_start(800), control);
    gen_end_t = sym_start(1024);
    photons_start();

    // STATUS before and after the refused sets
    wait_until_ns(tdc_to_ns(sym_start(330)));
    read_status(st);
    expect_status("before the refused sets", st, 16'h0010, 16'h0000);
    wait_until_ns(tdc_to_ns(sym_start(600)));
    read_status(st);
    expect_status("after the refused sets", st, 16'h0010, 16'h0010);

    wait_symbols(1024, tdc_to_ns(sym_start(1024)) - $realtime + 20000.0, "config");
    cfg_now(REG_CONTROL, 16'(CTL_ENABLE));
    note_control(link_position_now(), CTL_ENABLE);
    #(12000);
    reg_read(REG_FORMAT, v);
    expect_equal("FORMAT read back", v, 16'h0501, "interface, Configuration registers: configuration registers read their shadow contents");
    read_counters(1'b0);
    check_stream("config", 1'b1, 1024, 1'b0, 1'b0);
    expect_equal("config: PHOTONS against photon words sent", r_photons, photons_sent, "interface, Status registers: PHOTONS");
    expect_equal("config: LATE", r_late, 0, "interface, Windows: a pending set loads at a window boundary");
    $display("BENCH SUMMARY config: the last photon before the gap was sent %0.0f LSB after its tag; the gap ends %0.0f LSB after the pacer margin",
             gap_entry_delay, CONFIG_GAP_SLACK);
    expect_true(gap_entry_delay + 16000.0 < CONFIG_GAP_SLACK,
                $sformatf("bench: the last photon before the gap was sent %0.0f LSB late, against a gap of %0.0f LSB beyond the pacer margin",
                          gap_entry_delay, CONFIG_GAP_SLACK),
                "interface, Windows: the pacer's present is the newest photon's tag plus CYCLE per core cycle");
    config_multi_boundary();
    config_load_behind_photon();
  endtask

  // SET LOAD OVER SEVERAL BOUNDARIES
  // With PACER clear the first photon after the APPLY lies in symbol 285 as
  // the running set folds it, past the boundary at 128 and, at the old
  // length, the one at 256. The set loads at 128, so window 1 holds symbols
  // 128 to 383 at M = 64.
  task automatic config_multi_boundary();
    int control;
    real origin_true;
    real t285;
    longint pq;
    pq = 64'h1000_0000;
    link_flush();
    pulse_rst(100.0);
    origin_true = tdc_offset + (ready_bound_ns() + PHOTON_LEAD_NS) * LSB_PER_NS;
    control = CTL_ENABLE | CTL_FIXED;
    session_begin(32, 128, 0, pq, control, 0, counting_table(1'b0), origin_true, ready_bound_ns());
    build_mode = BUILD_PLAN;
    plan_at(5, sym_start(5) + 3.5 * 256.0, 0.0, 0, 1'b1);
    plan_at(6, sym_start(6) + 10.5 * 256.0, 0.0, 0, 1'b1);
    plan_at(7, sym_start(7) + 20.5 * 256.0, 0.0, 0, 1'b1);
    cfg_at(sym_start(8), REG_FORMAT, 16'h0012);
    cfg_at(sym_start(8), REG_APPLY, 16'h0000);

    // The symbols from 128 on keep the spacing of the new set from the
    // start of symbol 285 as the old set places it.
    t285 = sym_start(285);
    seg_count = 2;
    seg_n0[1] = 128;
    seg_m[1] = 64;
    seg_w[1] = 256;
    seg_scale[1] = 0;
    seg_pq[1] = pq;
    seg_p[1] = 256.0;
    seg_acq[1] = 1'b0;
    seg_t0[1] = t285 - real'(285 - 128) * 80.0 * 256.0;
    plan_at(285, t285 + 12.5 * 256.0, 0.0, 0, 1'b1);
    plan_at(300, sym_start(300) + 40.5 * 256.0, 0.0, 0, 1'b1);
    plan_at(390, sym_start(390) + 50.5 * 256.0, 0.0, 0, 1'b1);
    plan_at(395, sym_start(395) + 63.5 * 256.0, 0.0, 0, 1'b1);
    gen_end_t = sym_start(400);
    photons_start();
    flush_session(control, 640, tdc_to_ns(sym_start(640)) - $realtime + 60000.0, "config: set load over several boundaries");
    #(3000);
    read_counters(1'b0);
    check_stream("config: set load over several boundaries", 1'b1, 640, 1'b0, 1'b0);
    expect_clean_counters("config: set load over several boundaries");
  endtask

  // PHOTONS BEHIND A SET LOAD
  // An M = 32 session with FIXED and a counting table gets a set of M = 64
  // and a shorter period about 105 words before the first photon of window 1,
  // whose update loads it. The next 40 words carry photons in slot 2 and the
  // odd slots 3 to 79 of symbol 128 under the new set, so a photon folded
  // with the old period lands in another slot.
  task automatic config_load_behind_photon();
    int control;
    real origin_true;
    real p_new;
    real release_at;
    real x;
    longint pq_old;
    longint pq_new;
    int slot;
    int index;
    int seen [64];
    int due [64];
    string line_seen;
    string line_due;
    bit differ;
    pq_old = 64'h1F4E_99EC;
    pq_new = 64'h146E_A400;
    p_new = real'(pq_new) / 1048576.0;
    link_flush();
    pulse_rst(100.0);
    origin_true = tdc_offset + (ready_bound_ns() + PHOTON_LEAD_NS) * LSB_PER_NS;
    control = CTL_ENABLE | CTL_FIXED;
    session_begin(32, 128, 0, pq_old, control, 0, counting_table(1'b0), origin_true, ready_bound_ns());
    build_mode = BUILD_PLAN;
    for (int i = 0; i < 4; i++)
      plan_at(2 + i, sym_start(2 + i) + (real'(3 + 5 * i) + 0.5) * seg_p[0], 0.0, 0, 1'b1);

    seg_t0[1] = sym_start(128);
    seg_count = 2;
    seg_n0[1] = 128;
    seg_m[1] = 64;
    seg_w[1] = 128;
    seg_scale[1] = 0;
    seg_pq[1] = pq_new;
    seg_p[1] = p_new;
    seg_acq[1] = 1'b0;

    release_at = seg_t0[1] + 80.0 * p_new + 400.0;
    plan_at(128, seg_t0[1] + 1.5 * p_new, release_at, 0, 1'b1);
    for (int i = 0; i < 40; i++) begin
      slot = (i == 0) ? 2 : 2 * i + 1;
      plan_at(128, seg_t0[1] + (real'(slot) + 0.5) * p_new, release_at, 0, 1'b1);
    end
    x = release_at - 109.0 * TAG_PERIOD_NS * LSB_PER_NS;
    cfg_at(x, REG_FORMAT, 16'h0002);
    cfg_at(x, REG_PERIOD_LO, pq_new[15:0]);
    cfg_at(x, REG_PERIOD_HI, pq_new[31:16]);
    cfg_at(x, REG_APPLY, 16'h0000);
    plan_at(140, seg_t0[1] + 12.0 * 80.0 * p_new + 20.5 * p_new, 0.0, 0, 1'b1);
    gen_end_t = seg_t0[1] + 13.0 * 80.0 * p_new;
    photons_start();
    flush_session(control, 256, tdc_to_ns(gen_end_t) - $realtime + 60000.0, "config: photons behind a set load");
    #(3000);
    read_counters(1'b0);

    // symbol 128 on its own, slot by slot
    index = 128 - int'(first_expanded);
    checks++;
    if (index < 0 || index >= rx_llr.size() || rx_nw[index] != 8) begin
      fail($sformatf("config: photons behind a set load: symbol 128 not received at eight words (%0d symbols received)", rx_llr.size()),
           "interface, Windows: the window that starts at the load is under the new set");
    end else begin
      line_seen = "";
      line_due = "";
      differ = 1'b0;
      for (int s = 0; s < 64; s++) begin
        logic [2:0] raw;
        raw = rx_llr[index][s * 3 +: 3];
        seen[s] = (raw[2] ? int'(raw) - 8 : int'(raw)) + 4;
        due[s] = cnt[128 * SLOTS + s];
        if (seen[s] != due[s])
          differ = 1'b1;
        if (s < 24) begin
          line_seen = {line_seen, $sformatf(" %0d", seen[s])};
          line_due = {line_due, $sformatf(" %0d", due[s])};
        end
      end
      if (differ)
        fail($sformatf("config: photons behind a set load: symbol 128 slots 0 to 23 expected counts%s, seen%s",
                       line_due, line_seen),
             "interface, Windows: a pending set loads at the first boundary that a photon crosses, and every photon from that one on folds under the new set");
    end
    check_stream("config: photons behind a set load", 1'b1, 256, 1'b0, 1'b0);
    expect_clean_counters("config: photons behind a set load");
  endtask

  task automatic test_overflow();
    int control;
    real origin_true;
    real tb;
    longint pq;
    pq = 64'(880) << 20;
    tdc_offset = 2000000.0;
    bin_exact = 1'b1;
    start_up();
    origin_true = tdc_offset + (ready_bound_ns() + PHOTON_LEAD_NS) * LSB_PER_NS;
    control = CTL_ENABLE | CTL_FIXED | CTL_PACER;
    session_begin(16, 512, 0, pq, control, 0, counting_table(1'b0), origin_true, ready_bound_ns());
    flux_ns = 3.0;
    flux_nbd = (96.0e6 * 20.0 * 880.0 * 8.0e-12 - flux_ns) / 16.0;
    flux_nbg = 0.0;
    tb = origin_true + 512.0 * 20.0 * 880.0;
    cfg_at(sym_start(400), REG_FORMAT, 16'h0000);
    cfg_at(sym_start(400), REG_APPLY, 16'h0000);
    seg_count = 2;
    seg_n0[1] = 512;
    seg_t0[1] = tb;
    seg_m[1] = 16;
    seg_w[1] = 128;
    seg_scale[1] = 0;
    seg_pq[1] = pq;
    seg_p[1] = 880.0;
    seg_acq[1] = 1'b0;
    gen_end_t = tb + 256.0 * 20.0 * 880.0;
    photons_start();
    wait_symbols(512 + 256, tdc_to_ns(gen_end_t) - $realtime + 30000.0, "overflow");
    cfg_now(REG_CONTROL, 16'(CTL_ENABLE | CTL_FIXED));
    note_control(link_position_now(), CTL_ENABLE | CTL_FIXED);
    #(6000);
    read_counters(1'b1);
    reg_read(REG_FILL, r_fill);
    check_stream("overflow", 1'b1, 512 + 256, 1'b1, 1'b0);
    expect_true(dropped_symbols > 0, "no symbol lost its events although the ring was overfilled",
                "specification, Window sizes: 6,144 events");
    expect_equal("DROP_SYMBOLS against symbols seen without their events", r_drop_symbols, dropped_symbols,
                 "interface, Requests that meet: a symbol's events are stored only if, at its first event, 64 entries are free");
    expect_equal("DROP_EVENTS against the events of those symbols", r_drop_events, dropped_events,
                 "interface, Requests that meet: all its events are dropped (DROP_SYMBOLS, DROP_EVENTS, OVERFLOW)");
    expect_status("after overflow", r_status, 16'h0020, 16'h0020);
    expect_equal("overflow: PHOTONS against photon words sent", r_photons, photons_sent, "interface, Status registers: PHOTONS");
    expect_equal("overflow: LATE", r_late, 0, "interface, Status registers: LATE");
    expect_equal("overflow: FILL after the drain", r_fill, 0, "interface, Status registers: FILL");
  endtask

  // A short open-loop session with a counting table, checked slot by slot.
  task automatic quick_session(real first_word_ns);
    real origin_true;
    origin_true = tdc_offset + (first_word_ns + PHOTON_LEAD_NS) * LSB_PER_NS;
    session_begin(16, 128, 0, PQ_FULL, CTL_ENABLE | CTL_FIXED | CTL_PACER, 0,
                  counting_table(1'b0), origin_true, first_word_ns);
    build_mode = BUILD_POISSON;
    bin_exact = 1'b1;
    flux_ns = 1.2;
    flux_nbd = 0.03;
    flux_nbg = 0.03;
    gen_end_t = sym_start(256);
    photons_start();
  endtask

  task automatic junk_words(real from_ns, real to_ns, logic [15:0] marker);
    real t;
    t = from_ns;
    while (t < to_ns) begin
      cfg_now(REG_CYCLE, marker, t);
      raw_word.push_back({2'd1, 24'($urandom)});
      raw_after.push_back(t);
      t = t + 2.0 * TAG_PERIOD_NS;
    end
  endtask

  task automatic test_resets();
    logic [15:0] st;
    logic [15:0] v;
    real phase;
    real restart_ns;
    tdc_offset = 5000000.0;
    random_idle = 1'b1;
    start_up();

    // rst_n alone in mid-traffic, words before READY discarded
    quick_session(ready_bound_ns());
    wait_until_ns(tdc_to_ns(sym_start(160)));
    pulse_rst(100.0);
    check_stream("resets: session cut by rst_n", 1'b0, 0, 1'b0, 1'b0);
    link_flush();
    junk_words($realtime, rst_rise_ns + 480.0 * core_period, 16'h005A);
    quick_session(ready_bound_ns());

    // trst_n alone in mid-traffic, then a TAP access at once
    wait_until_ns(tdc_to_ns(sym_start(120)));
    pulse_trst(100.0);
    read_idcode("right after trst_n");
    wait_symbols(256, 40000.0, "resets: session across trst_n");
    reg_read(REG_CYCLE, v);
    expect_equal("CYCLE after words sent before READY", v, 16'h43D1,
                 "interface, Resets: a word that arrives before READY is discarded, configuration words too");
    read_counters(1'b0);
    check_stream("resets: session across trst_n", 1'b0, 256, 1'b0, 1'b0);
    expect_clean_counters("resets: after rst_n and trst_n");

    // tag_clk stopped: the link domain stays in reset alone
    tag_run = 1'b0;
    #(500);
    pulse_rst(100.0);
    check_stream("resets: session cut by rst_n with tag_clk stopped", 1'b0, 0, 1'b0, 1'b0);
    link_flush();
    wait_until_ns(ready_bound_ns() + 500.0);
    read_status(st);
    expect_status("tag_clk stopped after rst_n", st, 16'h03FF, 16'h0000);
    tag_run = 1'b1;
    @(posedge tag_clk);
    restart_ns = $realtime;
    quick_session(restart_ns + 64.0 * TAG_PERIOD_NS);
    wait_symbols(256, 40000.0, "resets: session after tag_clk restarts");

    // rst_n alone at minimum length at a random point
    wait_until_ns($realtime + 200.0 + 4000.0 * urand());
    pulse_rst(100.0);
    check_stream("resets: session after tag_clk restart, cut by rst_n", 1'b0, 256, 1'b0, 1'b0);
    link_flush();
    quick_session(ready_bound_ns());

    // trst_n alone at minimum length inside a register read
    wait_until_ns(tdc_to_ns(sym_start(100)));
    phase = 100.0 + 2000.0 * urand();
    fork
      begin
        #(phase);
        pulse_trst(100.0);
      end
    join_none
    tap_check_capture = 1'b0;
    reg_read(REG_PHOTONS_LO, v);
    tap_check_capture = 1'b1;
    wait_until_ns($realtime + 200.0);
    tap_reset();
    read_idcode("after trst_n inside a read");
    wait_symbols(256, 40000.0, "resets: session across trst_n in a read");
    check_stream("resets: session across trst_n in a read", 1'b0, 256, 1'b0, 1'b0);

    // rst_n and trst_n together at minimum length
    phase = 60.0 * urand();
    fork
      pulse_rst(100.0);
      begin
        #(phase);
        pulse_trst(100.0);
      end
    join
    check_stream("resets: session cut by rst_n and trst_n", 1'b0, 0, 1'b0, 1'b0);
    link_flush();
    read_idcode("after rst_n and trst_n together");
    quick_session(ready_bound_ns());
    wait_symbols(256, 40000.0, "resets: session after rst_n and trst_n");
    check_stream("resets: session after rst_n and trst_n", 1'b0, 256, 1'b0, 1'b0);

    // rst_n across the link FIFO write, swept against both clocks
    for (int i = 0; i < 5; i++) begin
      link_flush();
      junk_words($realtime, $realtime + 400.0, 16'h00A5);
      #(200);
      @(posedge tag_clk);
      #(-0.8 + 0.4 * real'(i) + 0.8);
      pulse_rst(100.0 + 1.9 * real'(i));
      link_flush();
      junk_words($realtime, rst_rise_ns + 480.0 * core_period, 16'h005A);
      cfg_now(REG_TABLE_LO, 16'h0100 + 16'(i), ready_bound_ns());
      wait_until_ns(ready_bound_ns() + 200.0);
      reg_read(REG_TABLE_LO, v);
      expect_equal($sformatf("sweep %0d: word at the first tag_clk edge after the READY bound", i), v, 16'h0100 + i,
                   "interface, Resets: READY rises at most 560 core cycles after rst_n rises");
      reg_read(REG_CYCLE, v);
      expect_equal($sformatf("sweep %0d: CYCLE after words around the reset", i), v, 16'h43D1,
                   "interface, Resets: a word that arrives before READY is discarded");
    end
    link_flush();
    quick_session($realtime + 100.0);
    wait_symbols(256, 40000.0, "resets: session after the sweep");
    read_counters(1'b0);
    check_stream("resets: session after the sweep", 1'b0, 256, 1'b0, 1'b0);
    expect_clean_counters("resets: after the sweep");
  endtask

  task automatic test_mbist();
    logic [15:0] st;
    logic [9:0] ms;
    logic [63:0] d;
    real t_start;
    real march_ns;
    logic [15:0] cycle_before;
    logic [31:0] photons_after;
    march_ns = real'(MBIST_CYCLES) * core_period;
    tdc_offset = 4000000.0;
    start_up();

    // TAP: IDCODE after Test-Logic-Reset, BYPASS and unlisted codes
    read_idcode("after trst_n");
    tap_ir(IR_BYPASS);
    tap_dr(16, 64'h0000_0000_0000_B5A3, d);
    expect_equal("BYPASS shifts through one flop", d[15:0], 16'h6B46, "interface, Test access port: BYPASS is 1 bit");
    tap_ir(4'h7);
    tap_dr(8, 64'h0000_0000_0000_00C3, d);
    expect_equal("unlisted code 0x7 selects BYPASS", d[7:0], 8'h86, "interface, Test access port: every code that the table does not list selects BYPASS");
    tap_ir(4'h0);
    tap_dr(8, 64'h0000_0000_0000_0055, d);
    expect_equal("unlisted code 0x0 selects BYPASS", d[7:0], 8'hAA, "interface, Test access port: every code that the table does not list selects BYPASS");
    tap_ir(IR_IDCODE);
    read_idcode("selected by instruction");
    checks++;
    if (tdo !== 1'b1)
      fail("tdo driven outside Shift-IR and Shift-DR", "interface, Pins: tdo is high impedance outside Shift-IR and Shift-DR");

    // configuration kept over a run
    wait_until_ns(ready_bound_ns());
    cfg_now(REG_TABLE_LO, 16'h1357, ready_bound_ns());
    #(500);

    // run with tag_clk stopped, trst_n and a second start during the March
    tag_run = 1'b0;
    #(200);
    mbist_start();
    t_start = $realtime;
    read_status(st);
    expect_status("during MBIST", st, 16'h0380, 16'h0080);
    pulse_trst(100.0);
    read_idcode("after trst_n during MBIST");
    mbist_start();
    mbist_status(ms);
    expect_equal("MBIST_STATUS during the run after trst_n", ms[0], 0, "interface, Memory BIST: trst_n does not affect a run");
    wait_until_ns(t_start + 0.85 * march_ns);
    read_status(st);
    expect_status("MBIST still running before 10,246 cycles", st, 16'h0180, 16'h0080);
    wait_until_ns(t_start + march_ns + 2000.0);
    mbist_status(ms);
    expect_equal("MBIST_STATUS 2 us after 10,246 cycles", ms, 10'h001, "interface, Memory BIST: MBIST_BUSY is high for 10,246 cycles; a new MBIST_START during a run is ignored");
    while (ms[0] == 1'b0 && $realtime < t_start + 3.0 * march_ns)
      mbist_status(ms);
    $display("BENCH SUMMARY mbist: MBIST_STATUS 0x%03h at %0.1f us after MBIST_START (10,246 cycles are %0.1f us)",
             ms, ($realtime - t_start) / 1000.0, march_ns / 1000.0);
    expect_equal("MBIST_STATUS at the end of the run", ms, 10'h001, "interface, Memory BIST: MBIST_DONE set, MBIST_FAIL and MBIST_MAP 0 on good macros");
    expect_equal("macros with a BIST_EN monitor", macro_monitors, 8, "bench");
    expect_equal("MBIST_MAP bits of the monitored macros", monitor_map, 8'hFF, "bench");
    expect_equal("BIST_EN changes seen at the macro ports in one run", bist_en_edges, 32,
                 "interface, Memory BIST: a run tests all eight macros through their BIST ports");
    read_status(st);
    expect_status("after MBIST", st, 16'h0386, 16'h0100);
    expect_register("MBIST_MAP", REG_MBIST_MAP, 0, "interface, Memory BIST: MBIST_MAP gives the failing macros");
    expect_register("TABLE_LO kept over MBIST", REG_TABLE_LO, 16'h1357, "interface, Memory BIST: the configuration registers keep their values");

    // traffic after the run, tag_clk back
    tag_run = 1'b1;
    #(1000);
    read_status(st);
    expect_status("after MBIST with tag_clk running again", st, 16'h0387, 16'h0101);
    quick_session($realtime + 50.0);
    wait_symbols(256, 40000.0, "mbist: session after the run");
    read_counters(1'b0);
    check_stream("mbist: session after the run", 1'b0, 256, 1'b0, 1'b0);
    expect_clean_counters("mbist: after the run");

    // link words during a run with tag_clk running
    reg_read(REG_CYCLE, cycle_before);
    link_flush();
    mbist_start();
    t_start = $realtime;
    junk_words($realtime + 200.0, $realtime + 6000.0, 16'h3C3C);
    wait_until_ns(t_start + march_ns + 2000.0);
    mbist_status(ms);
    expect_equal("MBIST_STATUS after a run with link words", ms, 10'h001, "interface, Memory BIST: MBIST_DONE is set at the end of the run");
    expect_register("CYCLE after configuration words during MBIST", REG_CYCLE, cycle_before,
                    "interface, Memory BIST: while the run lasts the link receiver discards every word");
    expect_register("LINK_DROP after words during MBIST", REG_LINK_DROP, 0,
                    "interface, Memory BIST: while the run lasts the link receiver discards every word, so none overflows the FIFO");
    reg_read32(REG_PHOTONS_LO, photons_after);
    expect_equal("PHOTONS after photon words during MBIST", photons_after, r_photons,
                 "interface, Memory BIST: while the run lasts the link receiver discards every word");

    // rst_n alone after MBIST, then traffic
    pulse_rst(100.0);
    check_stream("mbist: session cut by rst_n", 1'b0, 0, 1'b0, 1'b0);
    link_flush();
    quick_session(ready_bound_ns());
    wait_symbols(256, 40000.0, "mbist: session after rst_n");
    read_counters(1'b0);
    check_stream("mbist: session after rst_n", 1'b0, 256, 1'b0, 1'b0);
    expect_clean_counters("mbist: after rst_n");
    expect_status("MBIST bits after rst_n", r_status, 16'h0380, 16'h0000);

    // rst_n during a run ends it with MBIST_DONE at 0
    link_flush();
    mbist_start();
    #(8000);
    pulse_rst(100.0);
    check_stream("mbist: session cut by rst_n", 1'b0, 0, 1'b0, 1'b0);
    mbist_status(ms);
    expect_equal("MBIST_STATUS after rst_n during a run", ms, 10'h000, "interface, Memory BIST: rst_n during a run ends it and leaves MBIST_DONE at 0");
    quick_session(ready_bound_ns());
    gen_end_t = sym_start(512);
    wait_symbols(256, 40000.0, "mbist: session after rst_n during a run");
    read_status(st);
    expect_status("after rst_n during a run", st, 16'h0380, 16'h0000);
    check_stream("mbist: session after rst_n during a run", 1'b0, 256, 1'b0, 1'b0);

    // MBIST_START in mid-traffic
    wait_until_ns(tdc_to_ns(sym_start(330)));
    mbist_start();
    mbist_quiet_check("mbist: run in mid-traffic", march_ns);
    mbist_status(ms);
    expect_equal("MBIST_STATUS after a run in mid-traffic", ms, 10'h001, "interface, Memory BIST: MBIST_DONE is set at the end of the run");
    check_stream("mbist: session cut by MBIST_START", 1'b0, 256, 1'b0, 1'b0);
    link_flush();

    // MBIST_START while the expander sends empty windows, then traffic
    mbist_empty_windows("mbist", $realtime + 50.0, march_ns);

    // stuck read bit in one macro, then a clean run
    link_flush();
    mbist_stuck_bit(march_ns);

    mbist_reset_tck_stopped(march_ns);
    mbist_during_expansion(march_ns);
  endtask

  // rst_n during a run while TCK has stopped since MBIST_START
  task automatic mbist_reset_tck_stopped(real march_ns);
    logic [15:0] st;
    logic [9:0] ms;
    int wait_cycles;
    link_flush();
    mbist_start();
    tck_run = 1'b0;
    wait_cycles = 50 + $urandom % 8950;
    #(real'(wait_cycles) * core_period);
    pulse_rst(150.0);
    $display("BENCH NOTE mbist: rst_n %0d core cycles into a run with TCK stopped", wait_cycles);
    cfg_now(REG_TABLE_LO, 16'h2468, ready_bound_ns());
    wait_until_ns(ready_bound_ns() + 1000.0);
    tck_run = 1'b1;
    read_status(st);
    expect_status("after rst_n during a run with TCK stopped", st, 16'h0381, 16'h0001);
    expect_register("TABLE_LO sent 560 cycles after rst_n during a run with TCK stopped", REG_TABLE_LO, 16'h2468,
                    "interface, Resets: READY rises at most 560 core cycles after rst_n rises");
    wait_until_ns(rst_rise_ns + march_ns + 2000.0);
    mbist_status(ms);
    expect_equal("MBIST_STATUS a run's length after rst_n during a run with TCK stopped", ms, 10'h000,
                 "interface, Memory BIST: rst_n during a run ends it and leaves MBIST_DONE at 0, and no run starts after the release");
    expect_register("CYCLE read with TCK running again", REG_CYCLE, 16'h43D1,
                    "interface, Test access port: register reads through REG_SELECT and REG_READ");
  endtask

  // MBIST_START while the expander sends a window. The run is cut into the
  // first reads of window 1's events, where a read that the run's start cuts
  // off returns the bank's previous word. The traffic is shifted against the
  // start one core cycle at a time over ten attempts, and every attempt but
  // the one with the full run is ended by rst_n during its run. Offsets -48
  // and -43 cut such a read in this run (test=mbist_late sweeps them).
  localparam int LATE_FIRST_OFFSET = -50;
  localparam int LATE_FULL_RUN = 2;             // attempt that runs to the end
  int start_offset = 0;
  int late_attempts = 10;

  task automatic mbist_late_attempt(int offset, bit full_run, real march_ns);
    logic [9:0] ms;
    logic [15:0] v;
    real origin_true;
    real first_ns;
    real call_ns;
    link_flush();
    pulse_rst(100.0);
    void'($urandom(32'd4099));
    first_ns = $ceil((ready_bound_ns() + 100.0) / 1000.0) * 1000.0;
    origin_true = tdc_offset + (first_ns + PHOTON_LEAD_NS + real'(offset) * core_period) * LSB_PER_NS;
    session_begin(16, 128, 0, PQ_FULL, CTL_ENABLE | CTL_FIXED | CTL_PACER, 0, counting_table(1'b0), origin_true, first_ns);
    build_mode = BUILD_POISSON;
    bin_exact = 1'b1;
    flux_ns = 2.5;
    flux_nbd = 0.04;
    flux_nbg = 0.04;
    gen_end_t = sym_start(384);
    photons_start();

    // Update-DR about 16 TCK periods after the call
    call_ns = first_ns + PHOTON_LEAD_NS + 256.0 * 20.0 * P_FULL / LSB_PER_NS + 390.0 * core_period - 1600.0;
    wait_until_ns(call_ns);
    mbist_start();
    if (full_run) begin
      mbist_quiet_check("mbist: run at the start of a window's expansion", march_ns);
      mbist_status(ms);
      expect_equal("MBIST_STATUS after a run at the start of a window's expansion", ms, 10'h001,
                   "interface, Memory BIST: MBIST_DONE is set at the end of the run");
    end
    reg_read(REG_LATE, v);
    $display("BENCH NOTE mbist: LATE %0d after MBIST_START with the traffic %0d core cycles later", v, offset);
    expect_equal($sformatf("LATE after MBIST_START at the start of a window's expansion (traffic offset %0d cycles)", offset), v, 0,
                 "interface, Status registers: LATE counts photons dropped because their symbol was already closed");
  endtask

  task automatic mbist_during_expansion(real march_ns);
    for (int i = 0; i < late_attempts; i++)
      mbist_late_attempt(LATE_FIRST_OFFSET + start_offset + i, i == LATE_FULL_RUN, march_ns);
  endtask

  task automatic test_mbist_late();
    tdc_offset = 4000000.0;
    start_up();
    for (int i = -120; i < 120; i++)
      mbist_late_attempt(start_offset + i, 1'b0, 0.0);
    link_flush();
    pulse_rst(100.0);
  endtask

  // One bit of one macro's read data is held at a random value for a whole
  // run, which must fail that macro alone.
  task automatic mbist_stuck_bit(real march_ns);
    logic [15:0] st;
    logic [9:0] ms;
    real t_start;
    int target;
    target = $urandom_range(7);
    stuck_bit = $urandom_range(31);
    stuck_port = 1'($urandom_range(1));
    stuck_value = 1'($urandom_range(1));
    stuck_macro = target;
    $display("BENCH NOTE mbist: %s_DOUT[%0d] of %s stuck at %0d", stuck_port ? "B" : "A", stuck_bit, macro_name(target), stuck_value);
    mbist_start();
    t_start = $realtime;
    wait_until_ns(t_start + march_ns + 2000.0);
    mbist_status(ms);
    $display("BENCH NOTE mbist: MBIST_STATUS 0x%03h with the stuck bit", ms);
    expect_equal($sformatf("MBIST_STATUS with a stuck bit in %s", macro_name(target)), ms, {8'd1 << target, 2'b11},
                 "interface, Memory BIST: MBIST_FAIL and MBIST_MAP give the result, and MBIST_MAP gives the failing macros");
    read_status(st);
    expect_status("after MBIST with a stuck bit", st, 16'h0380, 16'h0300);
    expect_register("MBIST_MAP with a stuck bit", REG_MBIST_MAP, 1 << target, "interface, Memory BIST: MBIST_MAP gives the failing macros");
    stuck_macro = -1;

    mbist_start();
    t_start = $realtime;
    wait_until_ns(t_start + march_ns + 2000.0);
    mbist_status(ms);
    expect_equal("MBIST_STATUS of a clean run after a failed one", ms, 10'h001, "interface, Memory BIST: MBIST_DONE set, MBIST_FAIL and MBIST_MAP 0 on good macros");
    read_status(st);
    expect_status("after a clean run", st, 16'h0380, 16'h0100);
  endtask

  // The LLR link may finish the symbol in flight when MBIST_START updates,
  // but it must start no other symbol, be quiet from 2 us later to the end
  // of the run, and not stop inside a symbol.
  localparam int MBIST_SOF_CYCLES = 20;          // last llr_sof after Update-DR

  task automatic mbist_quiet_check(string what, real march_ns);
    real t_update;
    real rollover_before;
    longint words_quiet;
    t_update = $realtime;
    rollover_before = next_rollover;
    wait_until_ns(t_update + 2000.0);
    words_quiet = rx_words_total;
    wait_until_ns(t_update + march_ns + 2000.0);
    expect_equal({what, ": LLR words from 2 us after MBIST_START to the end of the run"}, rx_words_total - words_quiet, 0,
                 "interface, Memory BIST: while the run lasts the functional units are held idle");
    expect_equal({what, ": LLR words of a symbol cut by the run"}, cur_words, 0,
                 "interface, LLR link: each valid word carries eight slots of one symbol, and a symbol is M/8 words");

    // The decoder samples a word one llr_clk period after it leaves the chip.
    if (rx_t0.size() > 0) begin
      $display("BENCH NOTE %s: last llr_sof sampled %0.1f core cycles after MBIST_START", what, (rx_t0[$] - t_update) / core_period);
      checks++;
      if (rx_t0[$] - 2.0 * core_period > t_update + real'(MBIST_SOF_CYCLES) * core_period)
        fail($sformatf("%s: llr_sof sent %0.1f core cycles after MBIST_START", what, (rx_t0[$] - 2.0 * core_period - t_update) / core_period),
             "interface, Memory BIST: no word with llr_sof set leaves the chip later than 20 core cycles after the TCK edge that ends Update-DR");
    end

    // The link discards rollover words until the clear after the run has
    // ended, so the chip's epoch falls behind the TDC's by those rollovers.
    wait_until_ns(t_update + real'(MBIST_CYCLES + READY_CYCLES) * core_period);
    reset_epoch = reset_epoch + $floor((next_rollover - rollover_before) / EPOCH_LSB + 0.5);
  endtask

  // MBIST_START while the expander holds empty windows, whose events it
  // need not read. Three windows close at once behind a photon gap.
  task automatic mbist_empty_windows(string what, real first_word_ns, real march_ns);
    logic [9:0] ms;
    real origin_true;
    origin_true = tdc_offset + (first_word_ns + PHOTON_LEAD_NS) * LSB_PER_NS;
    session_begin(64, 256, 0, PQ_FULL, CTL_ENABLE | CTL_FIXED, 0, counting_table(1'b0), origin_true, first_word_ns);
    build_mode = BUILD_PLAN;
    plan_at(3 * 256 + 5, sym_start(3 * 256 + 5) + 10.5 * P_FULL, 0.0, 0, 1'b1);
    gen_end_t = sym_start(3 * 256 + 6);
    photons_start();
    while (photons_sent < 1)
      @(posedge tag_clk);
    #(3000);
    mbist_start();
    mbist_quiet_check({what, ": run during empty windows"}, march_ns);
    mbist_status(ms);
    expect_equal({what, ": MBIST_STATUS after a run during empty windows"}, ms, 10'h001, "interface, Memory BIST: MBIST_DONE is set at the end of the run");
    check_stream({what, ": empty windows cut by MBIST_START"}, 1'b0, 1, 1'b0, 1'b0);
    link_flush();
    quick_session($realtime + 50.0);
    wait_symbols(256, 40000.0, {what, ": session after a run during empty windows"});
    check_stream({what, ": session after a run during empty windows"}, 1'b0, 256, 1'b0, 1'b0);
  endtask

  task automatic test_mbist_expand();
    tdc_offset = 4000000.0;
    start_up();
    mbist_empty_windows("mbist_expand", ready_bound_ns(), real'(MBIST_CYCLES) * core_period);
  endtask

  // Part of bin b that the pulses cover, for pulses over 1.6 bins from lo
  function automatic real bin_overlap(int b, real lo);
    real a;
    real z;
    a = (lo > real'(b)) ? lo : real'(b);
    z = (lo + 1.6 < real'(b + 1)) ? lo + 1.6 : real'(b + 1);
    return (z > a) ? z - a : 0.0;
  endfunction

  task automatic test_acquire();
    int control;
    real delta;
    real origin_true;
    real symbol_lsb;
    logic [15:0] v;
    longint pq;
    int g;
    int h;
    int added;
    real pulse_lo;
    real best_overlap;
    pq = 64'(230) << 20;
    symbol_lsb = 40.0 * 230.0;
    flux_ns = 4.2;
    flux_nbd = (60.0e6 * symbol_lsb * 8.0e-12 - flux_ns) / 40.0;
    flux_nbg = flux_nbd;
    tdc_offset = 7000000.0;
    start_up();
    wait_until_ns(ready_bound_ns());
    expect_register("ACQ_RESULT after rst_n, before any acquisition", REG_ACQ_RESULT, 0,
                    "interface, Resets: rst_n resets all registers, and ACQ_RESULT resets to 0");
    delta = real'(2 + $urandom % 36) + 0.05 + 0.1 * urand();
    origin_true = tdc_offset + ($realtime + 50.0 + PHOTON_LEAD_NS) * LSB_PER_NS;

    // The loop stays off until the grid has moved, so that the pulses keep
    // their place in the initial grid and the peak bin is known.
    control = CTL_ENABLE | CTL_ACQUIRE;
    session_begin(32, 256, 3, pq, control, 16'hF6, 24'd0, origin_true, $realtime + 50.0, delta * 230.0);
    deal_on = 1'b1;
    drift_per_symbol = 4.0e-6 / 768.0;
    $display("BENCH NOTE acquire: grid offset %0.3f slots, drift of 4 ppm per 768 symbols", delta);
    gen_end_t = sym_start(1280);
    control = CTL_ENABLE | CTL_TRACK | CTL_ACQUIRE;
    photons_start();
    follow_acquisition(256, control, added);
    flush_session(control, 768, tdc_to_ns(gen_end_t) - $realtime + 40000.0, "acquire");
    #(3000);
    read_counters(1'b0);
    check_stream("acquire", 1'b1, 768, 1'b0, 1'b0);
    expect_clean_counters("acquire");
    expect_status("acquire", r_status, 16'h000E, 16'h000E);
    reg_read(REG_ACQ_RESULT, v);
    g = v[6:0];
    h = v[10:8];
    $display("BENCH SUMMARY acquire: ACQ_RESULT guard start %0d, peak bin %0d", g, h);
    expect_equal("ACQ_RESULT: slot after the guard gap", (g + 8) % 40, int'($floor(delta)),
                 "specification, Acquisition search: the slot after the guard gap becomes slot 0");
    // pulses 0.45 to 0.75 of a slot into the initial grid
    pulse_lo = 8.0 * (0.40 + delta - $floor(delta));
    best_overlap = 0.0;
    for (int b = 0; b < 8; b++)
      best_overlap = (bin_overlap(b, pulse_lo) > best_overlap) ? bin_overlap(b, pulse_lo) : best_overlap;
    expect_true(bin_overlap(h, pulse_lo) >= best_overlap - 0.3,
                $sformatf("ACQ_RESULT peak bin %0d for pulses over bins %0.2f to %0.2f of the initial grid", h, pulse_lo, pulse_lo + 1.6),
                "specification, Acquisition search: the peak bin h is the b with the largest Z[b]");
    reg_read(REG_LLR_WORDS, v);
    expect_equal("LLR_WORDS against words seen", v, rx_words_session & 16'hFFFF,
                 "interface, Status registers: LLR_WORDS counts LLR words sent");
    check_track_registers("acquire", period_of(1279 + 256 * added), 60.0);
    acquire_contrast();
    acquire_confirm();
    acquire_bound();
    acquire_margin();
    acquire_rate_hold();
    acquire_tracking();
  endtask

  // ACQUISITION MARGIN
  // Window 0 has no pulse in the last data slot and two photons in the last
  // guard slot, so the smallest guard sum starts one slot early and the
  // margin test must fail. Windows 1 to 3 are clean and must lock on the
  // sent grid.
  task automatic acquire_margin();
    int control;
    real delta;
    real origin_true;
    logic [15:0] v;
    logic [15:0] st;
    link_flush();
    pulse_rst(100.0);

    // the acquisition before this rst_n left a result other than 0
    wait_until_ns(rst_rise_ns + 200.0);
    expect_register("ACQ_RESULT after rst_n that follows an acquisition", REG_ACQ_RESULT, 0,
                    "interface, Resets: rst_n resets all registers, and ACQ_RESULT resets to 0");
    origin_true = tdc_offset + ($realtime + 50.0 + PHOTON_LEAD_NS) * LSB_PER_NS;
    delta = real'(3 + $urandom % 12) + 0.05 + 0.1 * urand();
    control = CTL_ENABLE | CTL_ACQUIRE;
    session_begin(16, 256, 3, PQ_FULL, control, 0, 24'd0, origin_true, $realtime + 50.0, delta * P_FULL);
    phase_name = "margin";
    short_until = 256;
    first_expanded = 5 * 256;
    build_mode = BUILD_POISSON;
    plan_entry(100, 19, 0.5, 0.0, 0, 1'b1);
    plan_entry(180, 19, 0.5, 0.0, 0, 1'b1);
    gen_end_t = sym_start(7 * 256);
    $display("BENCH NOTE acquire margin: grid offset %0.3f slots, window 0 without pulses in slot 15", delta);
    photons_start();

    // window 0's search has ended, window 1's has not
    wait_until_ns(tdc_to_ns(sym_start(370)));
    read_status(st);
    expect_status("acquire margin: after a search that fails its margin", st, 16'h000C, 16'h0000);
    reg_read(REG_ACQ_RESULT, v);
    expect_equal("acquire margin: ACQ_RESULT after a search that fails its margin", v, 0,
                 "specification, Acquisition search: a search that fails its margin test leaves ACQ_RESULT and LOCKED as they are");

    flush_session(control, 512, tdc_to_ns(gen_end_t) - $realtime + 40000.0, "acquire margin");
    #(3000);
    read_counters(1'b0);
    check_stream("acquire margin", 1'b1, 512, 1'b0, 1'b0);
    expect_clean_counters("acquire margin");
    expect_status("acquire margin: after the clean windows", r_status, 16'h000C, 16'h000C);
    reg_read(REG_ACQ_RESULT, v);
    expect_equal("acquire margin: ACQ_RESULT slot after the guard gap", (v[6:0] + 4) % 20, int'($floor(delta)),
                 "specification, Acquisition search: the slot after the guard gap becomes slot 0");
    phase_name = "";
    short_until = 0;
  endtask

  // PLANNED ACQUISITION WINDOWS
  // Slot sums of one window at M = 16, two photons a symbol from its first
  // symbol on, each at the centre of bin 3 of its slot.
  localparam real ACQ_PLAN_P = 1200.0;

  task automatic plan_acquisition_window(longint first, int counts [20]);
    int j;
    j = 0;
    for (int slot = 0; slot < 20; slot++)
      for (int i = 0; i < counts[slot]; i++) begin
        plan_at(first + j / 2, sym_start(first + j / 2) + (real'(slot) + bin_centre(3)) * ACQ_PLAN_P, 0.0, 0, 1'b1);
        j++;
      end
  endtask

  task automatic acquisition_session();
    real origin_true;
    link_flush();
    pulse_rst(100.0);
    origin_true = tdc_offset + (ready_bound_ns() + PHOTON_LEAD_NS) * LSB_PER_NS;
    session_begin(16, 128, 3, 64'(1200) << 20, CTL_ENABLE | CTL_ACQUIRE, 0, 24'd0, origin_true, ready_bound_ns());
    first_expanded = 4 * 128;
    build_mode = BUILD_PLAN;
  endtask

  // STATUS and ACQ_RESULT after the search of window k, which the first
  // photon of window k + 1 closes.
  task automatic expect_search_result(string what, longint k, bit locked, logic [15:0] result, string rule);
    logic [15:0] st;
    logic [15:0] v;
    wait_until_ns(ns_of_symbol((k + 1) * 128) + 6000.0);
    read_status(st);
    checks++;
    if (st[2] != locked || (!locked && st[3]))
      fail($sformatf("%s: LOCKED %0d and LLR_ON %0d after the search of window %0d, expected LOCKED %0d (STATUS 0x%04h)",
                     what, st[2], st[3], k, locked, st), rule);
    reg_read(REG_ACQ_RESULT, v);
    expect_equal($sformatf("%s: ACQ_RESULT after the search of window %0d", what, k), v, result, rule);
  endtask

  // ACQUISITION CONTRAST
  // Windows 0 and 1 have their smallest guard sum (1) at slots 4 to 7 of the
  // sent data, with 12 photons in slots 3 and 8 beside it and one in every
  // other slot from 9 to 1, so the true gap at 16 to 19 sums to 2. The
  // margin test passes there (L = R = 12, 144 > 96), but T = 32 gives
  // X = 27 against 5 sqrt(47), so no search may pass and nothing may lock.
  task automatic acquire_contrast();
    int counts [20];
    acquisition_session();
    counts = '{0, 1, 0, 12, 0, 1, 0, 0, 12, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1};
    plan_acquisition_window(0, counts);
    plan_acquisition_window(128, counts);
    plan_at(256, sym_start(256) + bin_centre(3) * ACQ_PLAN_P, 0.0, 0, 1'b1);
    gen_end_t = sym_start(257);
    $display("BENCH NOTE acquire contrast: two windows whose smallest guard sum lies in the data, at low contrast");
    photons_start();
    for (longint k = 0; k < 2; k++)
      expect_search_result("acquire contrast", k, 1'b0, 16'h0000,
                           "specification, Acquisition search: a search passes only when its margin and contrast tests both hold");
  endtask

  // ACQUISITION CONFIRMED
  // Clean windows with 12 photons in every data slot and the gap at slots
  // 16 to 19 (g = 16) or 1 to 4 (g = 1), in the order 16, 1, 1, 16, 1, 1,
  // then the low-contrast window of the case above (a failed search), then
  // 1 again. Only that last window finds the candidate confirmed, so it alone
  // locks, with g = 1 and peak bin 3.
  task automatic acquire_confirm();
    int counts [20];
    int sent [8];
    string rule [8];
    acquisition_session();
    sent = '{16, 1, 1, 16, 1, 1, -1, 1};
    rule[0] = "specification, Acquisition search: the first passing search makes a candidate and does not lock";
    rule[1] = "specification, Acquisition search: a passing search whose g differs from the candidate's does not lock";
    rule[2] = "specification, Acquisition search: a second agreeing passing search confirms the candidate and does not lock";
    rule[3] = "specification, Acquisition search: a passing search whose g differs from the candidate's does not lock and clears the confirmation";
    rule[4] = "specification, Acquisition search: a passing search whose g differs from the candidate's does not lock";
    rule[5] = "specification, Acquisition search: a second agreeing passing search confirms the candidate and does not lock";
    rule[6] = "specification, Acquisition search: a search passes only when its margin and contrast tests both hold";
    rule[7] = "specification, Acquisition search: the third agreeing passing search locks, a failed search between them leaves the confirmation, and ACQ_RESULT takes its g and h";
    for (int k = 0; k < 8; k++) begin
      if (sent[k] < 0)
        counts = '{0, 1, 0, 12, 0, 1, 0, 0, 12, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1};
      else
        for (int slot = 0; slot < 20; slot++)
          counts[slot] = ((slot - sent[k] + 20) % 20 < 4) ? 0 : 12;
      plan_acquisition_window(longint'(k) * 128, counts);
    end
    plan_at(1024, sym_start(1024) + bin_centre(3) * ACQ_PLAN_P, 0.0, 0, 1'b1);
    gen_end_t = sym_start(1025);
    $display("BENCH NOTE acquire confirm: clean windows with the gap at slot 16, 1, 1, 16, 1, 1, a failing window, then 1");
    photons_start();
    for (longint k = 0; k < 7; k++)
      expect_search_result("acquire confirm", k, 1'b0, 16'h0000, rule[k]);
    expect_search_result("acquire confirm", 7, 1'b1, 16'h0301, rule[7]);
  endtask

  // NEIGHBOUR BOUND
  // Three clean windows with the gap at slots 16 to 19 (no photon), 9 photons
  // in slots 15 and 0 beside it and 12 in every other data slot. Each side
  // has L = R = 9 over a variance of 9, so L^2 = 81 lies between 8 and 9
  // times the variance: the neighbour test passes, the contrast test passes
  // (T = 186, Gs = 0), and the third window locks with g = 16 and peak bin 3.
  task automatic acquire_bound();
    int counts [20];
    acquisition_session();
    for (int slot = 0; slot < 20; slot++)
      counts[slot] = (slot >= 16) ? 0 : ((slot == 0 || slot == 15) ? 9 : 12);
    for (int k = 0; k < 3; k++)
      plan_acquisition_window(longint'(k) * 128, counts);
    plan_at(384, sym_start(384) + bin_centre(3) * ACQ_PLAN_P, 0.0, 0, 1'b1);
    gen_end_t = sym_start(385);
    $display("BENCH NOTE acquire bound: three windows whose neighbour differences square to 9 times their variance");
    photons_start();
    for (longint k = 0; k < 2; k++)
      expect_search_result("acquire bound", k, 1'b0, 16'h0000,
                           "specification, Acquisition search: a passing search locks only on the third that agrees");
    expect_search_result("acquire bound", 2, 1'b1, 16'h0310,
                         "specification, Acquisition search: the neighbour test passes when each side's squared difference exceeds 8 times its variance");
  endtask

  // RATE HELD DURING THE SEARCH
  // Twenty photons at 0.95 of slot 3 of the chip's grid, with TRACK and
  // ACQUIRE set and the window still open. Their early-late errors all agree,
  // so a rate step taken before the grid move would show in TRACK_P.
  task automatic acquire_rate_hold();
    int control;
    real origin_true;
    logic [31:0] p;
    logic [15:0] st;
    link_flush();
    pulse_rst(100.0);
    origin_true = tdc_offset + (ready_bound_ns() + PHOTON_LEAD_NS) * LSB_PER_NS;
    control = CTL_ENABLE | CTL_TRACK | CTL_ACQUIRE;
    session_begin(16, 128, 3, PQ_FULL, control, 16'h00C6, 24'd0, origin_true, ready_bound_ns());
    build_mode = BUILD_PLAN;
    for (int k = 1; k <= 20; k++)
      plan_entry(k, 3, 0.95, 0.0, 12, 1'b1);
    gen_end_t = sym_start(21);
    photons_start();
    wait_until_ns(tdc_to_ns(sym_start(60)));
    read_status(st);
    expect_status("acquire rate hold: window 0 still open", st, 16'h0004, 16'h0000);
    reg_read32(REG_TRACK_P_LO, p);
    expect_equal("acquire rate hold: TRACK_P while the search runs", p, PQ_FULL,
                 "specification, Loop update: a photon that updates while the acquisition search runs steps C alone");
  endtask

  // ACQUISITION WITH TRACK AT FULL LOAD
  // The integration notes' start-up gains (KP 6, KI 12) with the pulses
  // first near a slot edge of the chip's grid, 90% of the photons signal.
  int track_case = 7;
  int track_window = 128;

  task automatic acquire_tracking();
    int control;
    int windows;
    real delta;
    real origin_true;
    real symbol_lsb;
    longint needed;
    link_flush();
    pulse_rst(100.0);
    symbol_lsb = 20.0 * P_FULL;
    windows = 7;
    void'($urandom(32'd7919 * track_case + 32'd1));
    origin_true = tdc_offset + (ready_bound_ns() + PHOTON_LEAD_NS) * LSB_PER_NS;
    delta = real'(2 + track_case % 15) + 0.45;
    control = CTL_ENABLE | CTL_TRACK | CTL_ACQUIRE | CTL_PACER;
    session_begin(16, track_window, 3, PQ_FULL, control, 16'h00C6, 24'd0, origin_true, ready_bound_ns(), delta * P_FULL);
    stream_share = 0.9;
    pulse_width = 0.02;
    stream_lag = symbol_lsb;
    stream_on = 1'b1;
    gen_end_t = origin_true + real'(windows * track_window) * symbol_lsb;
    $display("BENCH NOTE acquire tracking: case %0d, grid offset %0.3f slots, signal share %0.2f", track_case, delta, stream_share);
    photons_start();
    needed = longint'((windows - 3) * track_window);
    flush_session(control, needed, tdc_to_ns(gen_end_t) - $realtime + 40000.0, "acquire tracking");
    cfg_now(REG_CONTROL, 16'(control & ~CTL_PACER));
    note_control(link_position_now(), control & ~CTL_PACER);
    #(6000);
    read_counters(1'b0);
    check_stream("acquire tracking", 1'b1, needed, 1'b0, 1'b0);
    expect_true(decoded_checked > 0 && real'(decoded_right) >= 0.95 * real'(decoded_checked),
                $sformatf("acquire tracking: the sent data slot holds the largest LLR in %0d of %0d symbols with signal",
                          decoded_right, decoded_checked),
                "interface, Windows: after the grid move the output is on the sent slot grid");
    expect_equal("acquire tracking: LINK_DROP", r_link_drop, 0, "interface, Status registers: LINK_DROP");
    expect_status("acquire tracking", r_status, 16'h000C, 16'h000C);
    check_track_registers("acquire tracking", P_FULL, 1000.0);
    stream_on = 1'b0;
    pulse_width = 0.20;
  endtask

  task automatic test_gap();
    int control;
    real origin_true;
    real symbol_lsb;
    symbol_lsb = 20.0 * P_FULL;
    flux_ns = 1.5;
    flux_nbd = (50.0e6 * symbol_lsb * 8.0e-12 - flux_ns) / 20.0;
    flux_nbg = flux_nbd;
    tdc_offset = 6000000.0;
    start_up();
    origin_true = tdc_offset + (ready_bound_ns() + PHOTON_LEAD_NS) * LSB_PER_NS;
    control = CTL_ENABLE | CTL_TRACK | CTL_PACER;
    session_begin(16, 256, 3, PQ_FULL, control, 16'h06, 24'd0, origin_true, ready_bound_ns());
    gap_lo.push_back(sym_start(700));
    gap_hi.push_back(sym_start(700) + 40000.0 * LSB_PER_NS);
    gen_end_t = sym_start(2304);
    photons_start();
    wait_symbols(2304, tdc_to_ns(gen_end_t) - $realtime + 15000.0, "gap");
    cfg_now(REG_CONTROL, 16'(CTL_ENABLE | CTL_TRACK));
    note_control(link_position_now(), CTL_ENABLE | CTL_TRACK);
    #(6000);
    read_counters(1'b0);
    check_stream("gap", 1'b1, 2304, 1'b0, 1'b1);
    expect_clean_counters("gap");
    gap_quick_closes();
    gap_skipped_windows();
  endtask

  // TWO CLOSES WITHIN ONE PASS
  // With PACER clear a photon in the last symbol of window k + 1 closes
  // window k, and D words later a photon in the first symbol of window k + 2
  // closes window k + 1. A burst of 24 photons in consecutive words follows.
  // The late photon freezes window k + 1, so the second close needs no pass
  // and the link FIFO never fills.
  task automatic gap_quick_closes();
    int control;
    int spacing [3];
    real origin_true;
    real release_at;
    longint a;
    link_flush();
    pulse_rst(100.0);
    origin_true = tdc_offset + (ready_bound_ns() + PHOTON_LEAD_NS) * LSB_PER_NS;
    control = CTL_ENABLE | CTL_FIXED;
    session_begin(16, 128, 0, PQ_FULL, control, 0, counting_table(1'b0), origin_true, ready_bound_ns());
    build_mode = BUILD_PLAN;
    bin_exact = 1'b1;
    spacing = '{1, 120, 300};
    for (int j = 0; j < 3; j++) begin
      a = 384 * j;
      for (int i = 0; i < 4; i++)
        plan_entry(a + 1 + i, 5 + i, bin_centre(3), 0.0, 12, 1'b1);
      release_at = sym_start(a + 256) + (13.0 + bin_centre(7)) * P_FULL + 400.0;
      plan_entry(a + 255, 3, bin_centre(2), release_at, 0, 1'b1);
      plan_entry(a + 256, 1, bin_centre(1), release_at, spacing[j] - 1, 1'b1);
      for (int i = 0; i < 24; i++)
        plan_entry(a + 256, 2 + i / 2, bin_centre(2 * (i % 2) + 1 + (i % 4) / 2), release_at, 0, 1'b1);
    end
    plan_entry(3 * 384 + 2, 4, bin_centre(4), 0.0, 0, 1'b1);
    gen_end_t = sym_start(3 * 384 + 3);
    photons_start();
    flush_session(control, 3 * 384 + 128, tdc_to_ns(sym_start(3 * 384 + 128)) - $realtime + 20000.0, "gap: two closes within one pass");
    #(3000);
    read_counters(1'b0);
    check_stream("gap: two closes within one pass", 1'b1, 3 * 384 + 128, 1'b0, 1'b0);
    expect_clean_counters("gap: two closes within one pass");
  endtask

  // EMPTY WINDOWS BEHIND A PASS
  // With PACER clear one photon closes window 0, which takes a pass, and the
  // eight empty windows after it. Their closes share one entry in the
  // estimator's queue and one in the event buffer's window queue, so the
  // tracker never waits for the pass and the 40-word burst behind the photon
  // is neither dropped nor late. TABLE changes in window 9, so a wrong repeat
  // count gives window 8 or 9 the wrong table.
  task automatic gap_skipped_windows();
    int control;
    real origin_true;
    real release_at;
    longint a;
    link_flush();
    pulse_rst(100.0);
    origin_true = tdc_offset + (ready_bound_ns() + PHOTON_LEAD_NS) * LSB_PER_NS;
    control = CTL_ENABLE | CTL_FIXED;
    session_begin(16, 128, 0, PQ_FULL, control, 0, counting_table(1'b0), origin_true, ready_bound_ns());
    build_mode = BUILD_PLAN;
    bin_exact = 1'b1;
    for (int i = 0; i < 4; i++)
      plan_entry(1 + i, 5 + i, bin_centre(3), 0.0, 12, 1'b1);

    a = 9 * 128;
    release_at = sym_start(a + 3) + (12.0 + bin_centre(7)) * P_FULL + 400.0;
    plan_entry(a + 2, 1, bin_centre(1), release_at, 0, 1'b1);
    for (int i = 0; i < 40; i++)
      plan_entry(a + 2 + i / 20, 2 + (i % 20) / 2, bin_centre(2 * (i % 2) + 1), release_at, 0, 1'b1);
    table_at(sym_start(a + 40), counting_table(1'b1));
    plan_entry(10 * 128 + 2, 4, bin_centre(4), 0.0, 0, 1'b1);
    gen_end_t = sym_start(10 * 128 + 3);
    photons_start();
    // The eight empty windows leave together after the photon, about 4.4 us
    // each, so the stream runs that far behind the tags.
    flush_session(control, 11 * 128, tdc_to_ns(sym_start(11 * 128)) - $realtime + 60000.0, "gap: empty windows behind a pass");
    #(50000);
    read_counters(1'b0);
    check_stream("gap: empty windows behind a pass", 1'b1, 11 * 128, 1'b0, 1'b0);
    expect_clean_counters("gap: empty windows behind a pass");
  endtask

  // HISTOGRAM PLANS
  // Each window holds exactly D = 4 Gs + Ds photons in data slots and Gs in
  // guard slots. With scale 7 one count more or less anywhere in the window
  // changes llr[0], which every empty slot shows.
  task automatic plan_entry(longint n, int s, real position, real release_at, int gap, bit fold);
    plan_at(n, sym_start(n) + (real'(s) + position) * P_FULL, release_at, gap, fold);
  endtask

  task automatic plan_at(longint n, real t, real release_at, int gap, bit fold);
    int i;
    i = pl_t.size();
    while (i > 0 && pl_t[i - 1] > t)
      i--;
    pl_t.insert(i, t);
    pl_rel.insert(i, (release_at > t) ? release_at : t);
    pl_gap.insert(i, gap);
    pl_fold.insert(i, fold);
    pl_n.insert(i, n);
  endtask

  function automatic real bin_centre(int b);
    return (real'(b) + 0.5) / 8.0;
  endfunction

  task automatic plan_window_body(longint k, bit burst_at_end, bit late_at_end, int gs_target, int ds_target);
    longint a;
    int d;
    int gs;
    real t_next;
    real t;
    real rel;
    a = 128 * k;
    d = 0;
    gs = 0;
    plan_entry(a, 0, bin_centre(0), 0.0, 0, 1'b1);
    d++;
    for (int i = 0; i < 6; i++)
      plan_entry(a + 10, 5, bin_centre(2), 0.0, 0, 1'b1);
    d += 6;
    for (int i = 0; i < 5; i++)
      plan_entry(a + 20, 7, bin_centre(2 + i % 2) + 0.001 * real'(i), 0.0, 0, 1'b1);
    d += 5;
    for (int i = 0; i < 4; i++)
      plan_entry(a + 30, 9, bin_centre(4), 0.0, 1, 1'b1);
    d += 4;
    for (int i = 0; i < 4; i++)
      plan_entry(a + 40, 3, bin_centre(6), 0.0, 2, 1'b1);
    d += 4;
    rel = sym_start(a + 53) + (11.0 + bin_centre(1)) * P_FULL;
    for (int i = 0; i < 4; i++)
      plan_entry(a + 50 + i, 11, bin_centre(1), rel, 0, 1'b1);
    d += 4;
    for (int i = 0; i < 5; i++)
      plan_entry(a + 60, 17, bin_centre(5), 0.0, 0, 1'b1);
    gs += 5;
    if (burst_at_end) begin
      t_next = sym_start(a + 128) + bin_centre(0) * P_FULL;
      for (int b = 0; b < 6; b++)
        plan_entry(a + 127, 0, bin_centre(b), t_next, 0, 1'b1);
      plan_entry(a + 127, 0, bin_centre(0) + 0.01, t_next, 0, 1'b1);
      d += 7;
    end
    if (late_at_end) begin
      t = sym_start(a + 127) + (8.0 + bin_centre(3)) * P_FULL;
      plan_entry(a + 127, 8, bin_centre(3), t + 1500.0 * LSB_PER_NS, 0, 1'b0);
    end
    while (d < 4 * gs_target + ds_target) begin
      plan_entry(a + 1 + $urandom % 126, $urandom % 16, (real'($urandom % 8) + 0.2 + 0.6 * urand()) / 8.0, 0.0, 0, 1'b1);
      d++;
    end
    while (gs < gs_target) begin
      plan_entry(a + 1 + $urandom % 126, 16 + $urandom % 4, (real'($urandom % 8) + 0.2 + 0.6 * urand()) / 8.0, 0.0, 0, 1'b1);
      gs++;
    end
  endtask

  event plan_request;
  event plan_done;
  longint pw_k;
  bit pw_burst;
  bit pw_late;
  int pw_gs;
  int pw_ds;

  initial begin : plan_server
    forever begin
      @(plan_request);
      plan_window_body(pw_k, pw_burst, pw_late, pw_gs, pw_ds);
      ->plan_done;
    end
  end

  task automatic plan_window(longint k, bit burst_at_end, bit late_at_end, int gs_target, int ds_target);
    pw_k = k;
    pw_burst = burst_at_end;
    pw_late = late_at_end;
    pw_gs = gs_target;
    pw_ds = ds_target;
    ->plan_request;
    @(plan_done);
  endtask

  // RESET ACROSS THE TABLE
  // The table of a window takes up to 60 cycles after its pass. Each session
  // below plans window 0 exactly, puts one photon in window 1 and closes
  // window 1 with one more photon. rst_n falls one core cycle later in each
  // session, so that the sessions together cut every cycle of window 1's
  // table, and the next session's window 0 must estimate exactly. At scale 0
  // llr[1] and llr[2] of these windows depend on A as well as on Ns.
  localparam int SWEEP_FROM = 344;               // core cycles from the send, before the earliest table
  localparam int SWEEP_CYCLES = 64;

  // Wait for a tag_clk edge that falls this far into a core_clk cycle.
  task automatic wait_tag_phase(real lo_ns, real hi_ns);
    real phase;
    forever begin
      @(posedge tag_clk);
      phase = $realtime - core_rise_ns;
      if (phase >= lo_ns && phase < hi_ns)
        break;
    end
  endtask

  task automatic table_sweep();
    real origin_true;
    real t_send;
    longint tag;
    for (int i = 0; i < SWEEP_CYCLES; i++) begin
      link_flush();
      origin_true = tdc_offset + (ready_bound_ns() + PHOTON_LEAD_NS) * LSB_PER_NS;
      session_begin(16, 128, 0, PQ_FULL, CTL_ENABLE, 0, 24'd0, origin_true, ready_bound_ns());
      build_mode = BUILD_PLAN;
      plan_window(0, 1'b0, 1'b0, 70 + i % 3, 60);
      plan_entry(128, 5, bin_centre(4), 0.0, 0, 1'b1);
      gen_end_t = sym_start(129);
      photons_start();

      // The photon that closes window 1 leaves at a tag_clk edge of one
      // phase against core_clk, so that its crossing takes the same number of
      // core cycles in every session.
      wait_until_ns(tdc_to_ns(sym_start(300) + TDC_LATENCY));
      wait_tag_phase(1.5, 3.3);
      #1;
      tag = longint'($floor(tdc_now() - TDC_LATENCY));
      raw_word.push_back({2'd1, tag[23:0]});
      raw_after.push_back($realtime);
      @(posedge tag_clk);
      t_send = $realtime;
      wait_until_ns(t_send + real'(SWEEP_FROM + i) * core_period);
      pulse_rst(100.0);
      check_stream($sformatf("histogram: window 0 before rst_n %0d cycles after the photon that closes window 1", SWEEP_FROM + i),
                   1'b0, 128, 1'b0, 1'b0);
    end
  endtask

  task automatic test_histogram();
    int control;
    real origin_true;
    logic [15:0] v;
    longint planned;
    tdc_offset = 8000000.0;
    bin_exact = 1'b1;
    start_up();
    origin_true = tdc_offset + (ready_bound_ns() + PHOTON_LEAD_NS) * LSB_PER_NS;
    control = CTL_ENABLE | CTL_PACER;
    session_begin(16, 128, 7, PQ_FULL, control, 0, 24'd0, origin_true, ready_bound_ns());
    build_mode = BUILD_PLAN;
    for (int k = 0; k < 6; k++)
      plan_window(k, k != 3, k == 3, 48 + k % 3, (k % 2 == 0) ? 2 : 3);
    plan_entry(768, 0, bin_centre(0), 0.0, 0, 1'b1);
    planned = pl_t.size();
    gen_end_t = sym_start(770);
    photons_start();
    wait_until_ns(tdc_to_ns(sym_start(4 * 128 + 60)));
    reg_read(REG_LATE, v);
    expect_equal("LATE after a photon held past its window's close", v, 1,
                 "interface, Requests that meet: a photon whose symbol lies in a closed window is counted in LATE");
    while (photons_sent < planned)
      @(posedge tag_clk);

    // rst_n during the estimator pass of the window that the last photon closed
    #(80.0 * core_period);
    pulse_rst(100.0);
    check_stream("histogram: session cut during an estimator pass", 1'b0, 512, 1'b0, 1'b0);
    table_sweep();
    link_flush();
    origin_true = tdc_offset + (ready_bound_ns() + PHOTON_LEAD_NS) * LSB_PER_NS;
    session_begin(16, 128, 7, PQ_FULL, control, 0, 24'd0, origin_true, ready_bound_ns());
    build_mode = BUILD_PLAN;
    for (int k = 0; k < 3; k++)
      plan_window(k, k != 2, 1'b0, 49 + k, (k % 2 == 0) ? 3 : 2);
    gen_end_t = sym_start(384);
    photons_start();
    wait_symbols(384, 30000.0, "histogram: session after rst_n");
    cfg_now(REG_CONTROL, 16'(CTL_ENABLE));
    note_control(link_position_now(), CTL_ENABLE);
    #(3000);
    read_counters(1'b0);
    check_stream("histogram: session after rst_n", 1'b1, 384, 1'b0, 1'b0);
    expect_clean_counters("histogram: after rst_n");
  endtask

  // WATCHDOG
  real watchdog_ns = 4000000.0;

  initial begin : watchdog
    wait (period_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog: run not finished after %0.0f us", watchdog_ns / 1000.0), "bench");
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin : main
    cnt = new[MAXSYM * SLOTS];
    sym_sig = new[MAXSYM];
    sym_data = new[MAXSYM];
    sym_t = new[MAXSYM];
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("dump=%d", dump_symbols));
    void'($value$plusargs("track_case=%d", track_case));
    void'($value$plusargs("track_window=%d", track_window));
    void'($value$plusargs("start_offset=%d", start_offset));
    void'($value$plusargs("late_attempts=%d", late_attempts));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.6806;
    void'($urandom(seed));
    tag_phase_ns = 1.0 + 7.0 * urand();
    period_ready = 1'b1;
    $display("BENCH START run %s seed %0d core_clk %0.4f ns", test_name, seed, core_period);

    case (test_name)
      "workload": test_full_load(16);
      "full_m64": test_full_load(64);
      "partial": test_partial();
      "idle": test_idle();
      "exact": test_exact();
      "config": test_config();
      "overflow": test_overflow();
      "resets": test_resets();
      "mbist": test_mbist();
      "acquire": test_acquire();
      "gap": test_gap();
      "histogram": test_histogram();
      "mbist_expand": test_mbist_expand();
      "mbist_late": test_mbist_late();
      "acquire_tracking": begin
        tdc_offset = 7000000.0;
        start_up();
        acquire_tracking();
      end
      "gain": test_gain();
      default: fail({"unknown test ", test_name}, "bench");
    endcase

    expect_equal("BIST_EN changes with a macro port selected in the cycle before or after", bist_en_faults, 0,
                 "design review, DR-6: MEN and BIST_MEN low in the cycle on each side of a BIST_EN change");
    checks++;
    if (fall_edges == 0)
      fail("no falling edge of llr_clk was checked", "interface, LLR link: outputs change only at the core_clk edge at which llr_clk rises");
    $display("BENCH SUMMARY run %s: %0d checks, %0d failed, %0d photon words sent, %0d LLR words seen, %0d register reads, %0d falling edges of llr_clk checked, %0.1f us",
             test_name, checks, errors, photons_sent, rx_words_total, jtag_reads, fall_edges, $realtime / 1000.0);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
