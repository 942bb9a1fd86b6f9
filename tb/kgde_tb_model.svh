// Sample path model

bit model_started = 1'b0;
int model_first = 0;

// Pin logs
bit       log_rx_valid   [NPORT][LOG_DEPTH];
bit       log_rx_frame   [NPORT][LOG_DEPTH];
int       log_rx_i       [NPORT][LOG_DEPTH];
int       log_rx_q       [NPORT][LOG_DEPTH];
bit       log_tx_valid   [NPORT][LOG_DEPTH];
bit       log_tx_frame   [NPORT][LOG_DEPTH];
int       log_tx_i       [NPORT][LOG_DEPTH];
int       log_tx_q       [NPORT][LOG_DEPTH];
bit [3:0] log_pilot_on   [LOG_DEPTH];
int       log_pilot_i    [LOG_DEPTH];
int       log_pilot_q    [LOG_DEPTH];
bit       log_fit_start  [LOG_DEPTH];
int       log_fit_port   [LOG_DEPTH];
int       log_fit_bin    [LOG_DEPTH];
bit [3:0] log_fit_queued [LOG_DEPTH];
bit       log_scan_mode  [LOG_DEPTH];

// Pilot enables for the loop
localparam int PILOT_LOG_DEPTH = 4096;
bit [3:0] pilot_log [PILOT_LOG_DEPTH];

// Clk-side configuration history
typedef struct packed {
  int lo;
  int hi;
  logic [4:0][31:0] regs;
} cfg_entry_t;

cfg_entry_t cfg_hist [$];
logic [4:0][31:0] shadow_regs;

function automatic logic [4:0][31:0] reset_regs();
  logic [4:0][31:0] r;
  for (int p = 0; p < NPORT; p++) r[p] = PORT_CFG_RESET;
  r[4] = SWEEP_CFG_RESET;
  return r;
endfunction

function automatic void cfg_change(logic [4:0][31:0] regs, int lo, int hi);
  cfg_entry_t e;
  int         n = cfg_hist.size();
  e.lo = lo;
  e.hi = hi;
  e.regs = regs;
  while (n > 0 && cfg_hist[n - 1].lo > lo) n--;
  cfg_hist.insert(n, e);
  while (cfg_hist.size() > 16) void'(cfg_hist.pop_front());
endfunction

function automatic bit leak_listed(int v);
  foreach (leaks[n]) if (leaks[n] == v) return 1'b1;
  return 1'b0;
endfunction

// Get the latest configuration
function automatic logic [4:0][31:0] cfg_latest();
  if (cfg_hist.size() == 0) return reset_regs();
  return cfg_hist[cfg_hist.size() - 1].regs;
endfunction

// List leaks a write may use
int leaks [$];

function automatic void cfg_leaks(int m, int p);
  logic [4:0][31:0] cur, prev;
  bit unsure;
  int v;
  leaks.delete();
  cfg_lookup(m, cur, prev, unsure);
  leaks.push_back(int'(cur[p][7:4]));
  if (unsure && prev[p][7:4] != cur[p][7:4]) leaks.push_back(int'(prev[p][7:4]));
  foreach (cfg_hist[n]) begin
    if (cfg_hist[n].lo > m && cfg_hist[n].lo <= m + 8) begin
      v = int'(cfg_hist[n].regs[p][7:4]);
      if (!leak_listed(v)) leaks.push_back(v);
    end
  end
endfunction

// Look up the configuration at a cycle
function automatic void cfg_lookup(int m, output logic [4:0][31:0] cur,
                                   output logic [4:0][31:0] prev, output bit unsure);
  cur = reset_regs();
  prev = cur;
  unsure = 1'b0;
  for (int n = 0; n < cfg_hist.size(); n++) begin
    if (cfg_hist[n].lo <= m) begin
      prev = cur;
      cur = cfg_hist[n].regs;
      unsure = (m < cfg_hist[n].hi);
    end
  end
endfunction

function automatic logic [31:0] cfg_reg(int m, int r);
  logic [4:0][31:0] cur, prev;
  bit unsure;
  cfg_lookup(m, cur, prev, unsure);
  return cur[r];
endfunction

function automatic bit cfg_enable(int m, int p);
  return cfg_reg(m, p)[0];
endfunction

function automatic int cfg_dwell_d(int m, int p);
  int d = int'(cfg_reg(m, p)[11:8]);
  return (d < 1) ? 1 : d;
endfunction

function automatic int cfg_loop_delay(int m, int p);
  int a = int'(cfg_reg(m, p)[25:16]);
  return (a < 16) ? 16 : a;
endfunction

function automatic bit cfg_run(int m);
  return cfg_reg(m, 4)[0];
endfunction

function automatic int cfg_timeout(int m);
  int v = int'(cfg_reg(m, 4)[15:8]);
  return (v < 1) ? 1 : v;
endfunction

function automatic int cfg_tries(int m);
  int v = int'(cfg_reg(m, 4)[19:16]);
  return (v < 1) ? 1 : v;
endfunction

// Reset and readiness
bit model_in_reset = 1'b1;
int reset_rise = 0;
int ready_min = READY_MIN;
int ready_state    [NPORT];
int ready_cycle    [NPORT];

function automatic bit port_ready(int p, int m);
  return !model_in_reset && (ready_state[p] == 2 || m - reset_rise >= READY_MAX);
endfunction

// Sample path state
int          bin_count          [NPORT];
bit          bin_fresh          [NPORT];
int          frame_errors       [NPORT];
int          frame_errors_maybe [NPORT];
int          history1_i         [NPORT][128];
int          history1_q         [NPORT][128];
int          history2_i         [NPORT][128];
int          history2_q         [NPORT][128];
logic [59:0] taps_active        [NPORT][128][TAPS_MAX];
logic [59:0] taps_next          [NPORT][128][TAPS_MAX];
bit          taps_pending       [NPORT][128][TAPS_MAX];
int          taps_count         [NPORT][128];
int          taps_fit_cycle     [NPORT][128];
bit          held_frame         [NPORT];
int          held_i             [NPORT];
int          held_q             [NPORT];
longint      samples_out        [NPORT];
longint      samples_checked = 0;
int          taps_peak = 1;

// Figure window
int     window_start = 2000000000;
int     window_end = 2000000000;
longint window_samples [NPORT];

function automatic void taps_reset_port(int p);
  for (int b = 0; b < 128; b++) begin
    taps_count[p][b] = 1;
    taps_active[p][b][0] = IDENTITY_TAPS;
    taps_next[p][b][0] = IDENTITY_TAPS;
    taps_pending[p][b][0] = 1'b0;
    taps_fit_cycle[p][b] = -1;
  end
endfunction

// Add a tap hypothesis
// Every tap word the pins cannot yet rule out is kept; an output that matches none fails.
bit taps_overflow = 1'b0;

function automatic void taps_push(ref logic [59:0] actives [TAPS_MAX], ref logic [59:0] nexts [TAPS_MAX],
                                 ref bit pendings [TAPS_MAX], ref int n, input logic [59:0] a,
                                 input bit pending, input logic [59:0] next_word, ref bit overflow);
  for (int h = 0; h < n; h++)
    if (actives[h] == a && pendings[h] == pending && (!pending || nexts[h] == next_word)) return;
  if (n >= TAPS_MAX) begin
    overflow = 1'b1;
    return;
  end
  actives[n] = a;
  pendings[n] = pending;
  nexts[n] = next_word;
  n++;
endfunction

// Swap banks at a marker
function automatic void taps_marker(int p);
  for (int b = 0; b < 128; b++) begin
    if (taps_fit_cycle[p][b] < 0) continue;
    for (int h = 0; h < taps_count[p][b]; h++) begin
      if (taps_pending[p][b][h]) begin
        taps_active[p][b][h] = taps_next[p][b][h];
        taps_pending[p][b][h] = 1'b0;
      end
    end
    taps_dedupe(p, b);
    taps_fit_cycle[p][b] = -1;
  end
endfunction

function automatic void taps_dedupe(int p, int b);
  logic [59:0] actives  [TAPS_MAX];
  logic [59:0] nexts    [TAPS_MAX];
  bit          pendings [TAPS_MAX];
  int          n = 0;
  bit          overflow = 1'b0;
  for (int h = 0; h < taps_count[p][b]; h++)
    taps_push(actives, nexts, pendings, n, taps_active[p][b][h], taps_pending[p][b][h],
              taps_next[p][b][h], overflow);
  taps_count[p][b] = n;
  for (int h = 0; h < n; h++) begin
    taps_active[p][b][h] = actives[h];
    taps_next[p][b][h] = nexts[h];
    taps_pending[p][b][h] = pendings[h];
  end
endfunction

// Write a fit
function automatic void taps_write(int p, int b, int m, logic [59:0] fits [$], int leaks [$],
                                  bit maybe_none);
  logic [59:0] actives  [TAPS_MAX];
  logic [59:0] nexts    [TAPS_MAX];
  bit          pendings [TAPS_MAX];
  int          n = 0;
  bit          overflow = 1'b0;
  for (int h = 0; h < taps_count[p][b]; h++) begin
    if (maybe_none)
      taps_push(actives, nexts, pendings, n, taps_active[p][b][h], taps_pending[p][b][h], taps_next[p][b][h], overflow);
    foreach (fits[f])
      foreach (leaks[l])
        taps_push(actives, nexts, pendings, n, taps_active[p][b][h], 1'b1,
                 step_taps(taps_active[p][b][h], fits[f], leaks[l]), overflow);
  end
  taps_count[p][b] = n;
  for (int h = 0; h < n; h++) begin
    taps_active[p][b][h] = actives[h];
    taps_next[p][b][h] = nexts[h];
    taps_pending[p][b][h] = pendings[h];
  end
  taps_fit_cycle[p][b] = m;
  if (n > taps_peak) taps_peak = n;
  if (overflow) fail($sformatf("cycle %0d: more than %0d tap hypotheses on port %0d bin %0d", m, TAPS_MAX, p, b));
endfunction

// Get the single active word
function automatic bit taps_single(int p, int b, output logic [59:0] w);
  w = taps_active[p][b][0];
  for (int h = 1; h < taps_count[p][b]; h++)
    if (taps_active[p][b][h] != w) return 1'b0;
  return 1'b1;
endfunction

function automatic void model_reset();
  for (int p = 0; p < NPORT; p++) begin
    bin_count[p] = 0;
    bin_fresh[p] = 1'b1;
    frame_errors[p] = 0;
    frame_errors_maybe[p] = 0;
    for (int b = 0; b < 128; b++) begin
      history1_i[p][b] = 0;
      history1_q[p][b] = 0;
      history2_i[p][b] = 0;
      history2_q[p][b] = 0;
    end
    taps_reset_port(p);
    held_frame[p] = 1'b0;
    held_i[p] = 0;
    held_q[p] = 0;
    ready_state[p] = 0;
  end
  sweep_reset();
endfunction

// Check one port and cycle
function automatic void port_step(int p, int m);
  int k = m + OUT_CYCLES;
  int slot = m & LOG_MASK;
  int out_slot = k & LOG_MASK;
  bit out_assert = log_reset[out_slot] && !log_reset[(k - 1) & LOG_MASK];
  bit out_reset = log_reset[out_slot] && log_reset[(k - 1) & LOG_MASK];
  bit lost = 1'b0;
  bit rx_v = log_rx_valid[p][slot];
  bit rx_f = log_rx_frame[p][slot];
  int xi = log_rx_i[p][slot];
  int xq = log_rx_q[p][slot];
  bit tx_v = log_tx_valid[p][out_slot];
  bit tx_f = log_tx_frame[p][out_slot];
  int out_i = log_tx_i[p][out_slot];
  int out_q = log_tx_q[p][out_slot];
  bit accept;
  int d;
  for (int n = m; n < k; n++) if (log_reset[n & LOG_MASK]) lost = 1'b1;
  accept = rx_v && !lost && !out_reset && !out_assert && !model_in_reset;

  // Decide readiness
  if (accept && ready_state[p] != 2) begin
    d = m - reset_rise;
    if (d < ready_min) begin
      accept = 1'b0;
    end else if (d >= READY_MAX) begin
      ready_state[p] = 2;
      ready_cycle[p] = m;
    end else if (tx_v) begin
      ready_state[p] = 2;
      ready_cycle[p] = m;
    end else begin
      accept = 1'b0;
    end
  end

  if (out_assert) begin
    held_frame[p] = 1'b0;
    held_i[p] = 0;
    held_q[p] = 0;
  end else if (out_reset) begin
    if (tx_v || tx_f || out_i != 0 || out_q != 0)
      fail($sformatf("port %0d cycle %0d: tx pins not cleared in reset (valid %0d frame %0d (%0d,%0d))",
                     p, k, tx_v, tx_f, out_i, out_q));
  end else if (!accept) begin
    if (tx_v)
      fail($sformatf("port %0d cycle %0d: tx_valid high, expected low (rx cycle %0d valid %0d)",
                     p, k, m, rx_v));
    else if (tx_f != held_frame[p] || out_i != held_i[p] || out_q != held_q[p])
      fail($sformatf("port %0d cycle %0d: tx pins did not hold while tx_valid low: seen frame %0d (%0d,%0d), held frame %0d (%0d,%0d)",
                     p, k, tx_f, out_i, out_q, held_frame[p], held_i[p], held_q[p]));
  end else begin
    accepted_sample(p, m, k, rx_f, xi, xq, tx_v, tx_f, out_i, out_q);
  end
endfunction

function automatic void accepted_sample(int p, int m, int k, bit rx_f, int xi, int xq, bit tx_v,
                                        bit tx_f, int out_i, int out_q);
  int bin;
  bit frame_error = 1'b0;
  int x1i, x1q, x2i, x2q;
  logic [4:0][31:0] cur, prev;
  bit unsure;
  bit bypass_now, bypass_maybe;
  logic [19:0] y;
  bit          bypass_match;
  int          keep;
  string       candidates = "";

  // Count bins and frame errors
  if (rx_f) begin
    if (bin_count[p] != 0) frame_error = 1'b1;
    bin = 0;
    bin_count[p] = 1;
  end else begin
    if (bin_count[p] == 0) begin
      if (bin_fresh[p]) frame_errors_maybe[p]++;
      else frame_error = 1'b1;
    end
    bin = bin_count[p];
    bin_count[p] = (bin_count[p] + 1) & 127;
  end
  bin_fresh[p] = 1'b0;
  if (frame_error) frame_errors[p] = (frame_errors[p] + 1) & 32'hFFFF;

  // Swap banks
  if (rx_f) taps_marker(p);

  // Update the history
  x1i = history1_i[p][bin];
  x1q = history1_q[p][bin];
  x2i = history2_i[p][bin];
  x2q = history2_q[p][bin];
  history2_i[p][bin] = x1i;
  history2_q[p][bin] = x1q;
  history1_i[p][bin] = xi;
  history1_q[p][bin] = xq;

  // Compare the output
  cfg_lookup(m, cur, prev, unsure);
  bypass_now = cur[p][1];
  bypass_maybe = unsure && (prev[p][1] != bypass_now);
  bypass_match = (out_i == xi && out_q == xq) && (bypass_now || bypass_maybe);
  if (!tx_v || tx_f != rx_f) begin
    fail($sformatf("port %0d cycle %0d: sample of rx cycle %0d (bin %0d, frame %0d) expected at the tx pins, seen valid %0d frame %0d%s",
                   p, k, m, bin, rx_f, tx_v, tx_f, latency_hint(p, m)));
  end else if (bypass_now && !bypass_maybe) begin
    if (!bypass_match)
      fail($sformatf("port %0d cycle %0d: bypass output of rx cycle %0d bin %0d expected (%0d,%0d), seen (%0d,%0d)",
                     p, k, m, bin, xi, xq, out_i, out_q));
  end else if (!bypass_match) begin
    keep = 0;
    for (int h = 0; h < taps_count[p][bin]; h++) begin
      y = fir_out(taps_active[p][bin][h], xi, xq, x1i, x1q, x2i, x2q);
      if (signed10(y[9:0]) == out_i && signed10(y[19:10]) == out_q) begin
        taps_active[p][bin][keep] = taps_active[p][bin][h];
        taps_next[p][bin][keep] = taps_next[p][bin][h];
        taps_pending[p][bin][keep] = taps_pending[p][bin][h];
        keep++;
      end else if (candidates.len() < 200) begin
        candidates = {candidates, $sformatf(" (%0d,%0d) (%s)", signed10(y[9:0]), signed10(y[19:10]),
                                taps_str(taps_active[p][bin][h]))};
      end
    end
    if (keep == 0)
      fail($sformatf("port %0d cycle %0d: output of rx cycle %0d bin %0d x=(%0d,%0d) x1=(%0d,%0d) x2=(%0d,%0d) expected%s, seen (%0d,%0d)",
                     p, k, m, bin, xi, xq, x1i, x1q, x2i, x2q, candidates, out_i, out_q));
    else
      taps_count[p][bin] = keep;
  end
  held_frame[p] = tx_f;
  held_i[p] = out_i;
  held_q[p] = out_q;
  samples_out[p]++;
  samples_checked++;
  if (m >= window_start && m < window_end) window_samples[p]++;

  // Feed the correlators
  correlate(p, m, rx_f, bin, frame_error, xi, xq);
endfunction

function automatic string latency_hint(int p, int m);
  for (int n = 1; n <= 2; n++)
    if (log_tx_valid[p][(m + OUT_CYCLES + n) & LOG_MASK] && !log_tx_valid[p][(m + OUT_CYCLES) & LOG_MASK])
      return $sformatf(" (a sample appears %0d edges after the input register)", LATENCY + n);
  for (int n = 1; n <= 3; n++)
    if (log_tx_valid[p][(m + OUT_CYCLES - n) & LOG_MASK] && !log_tx_valid[p][(m + OUT_CYCLES) & LOG_MASK])
      return $sformatf(" (a sample appeared %0d edges after the input register)", LATENCY - n);
  return "";
endfunction

// Step the model
function automatic void model_step(int m);
  int slot = m & LOG_MASK;
  if (log_reset[slot]) begin
    if (!model_in_reset) begin
      model_in_reset = 1'b1;
    end
    model_reset();
  end else if (model_in_reset) begin
    model_in_reset = 1'b0;
    reset_rise = m - 1;

    // Allow for the synchronizer that scan mode bypasses
    ready_min = log_scan_mode[slot] ? READY_MIN - 2 : READY_MIN;
  end
  apply_writes(m);
  for (int p = 0; p < NPORT; p++) port_step(p, m);
  sweep_step(m);
endfunction

// Log the pins
function automatic void observe(int t);
  int slot = t & LOG_MASK;
  for (int p = 0; p < NPORT; p++) begin
    log_tx_valid[p][slot] = tx_valid[p];
    log_tx_frame[p][slot] = tx_frame[p];
    log_tx_i[p][slot] = signed10(tx_i[p]);
    log_tx_q[p][slot] = signed10(tx_q[p]);
  end
  log_pilot_on[slot] = pilot_on;
  log_pilot_i[slot] = signed10(pilot_i);
  log_pilot_q[slot] = signed10(pilot_q);
  log_fit_start[slot] = fit_start;
  log_fit_port[slot] = int'(fit_port);
  log_fit_bin[slot] = int'(fit_bin);
  log_fit_queued[slot] = fit_queued;
  log_scan_mode[slot] = scan_mode;
  pilot_log[t % PILOT_LOG_DEPTH] = pilot_on;
endfunction
