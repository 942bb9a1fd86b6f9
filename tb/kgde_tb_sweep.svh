// Sweep, estimate and fit model

// Estimate stores
int store_i              [NPORT][256];
int store_q              [NPORT][256];
bit store_tentative      [NPORT][256];
int store_old_i          [NPORT][256];
int store_old_q          [NPORT][256];
int store_cycle          [NPORT][256];
int store_sweep          [NPORT][256];
bit point_written        [NPORT][256];
bit point_written_before [NPORT][256];
bit bin_queued           [NPORT][128];
int store_writes = 0;
int first_sweep_i        [NPORT][256];
int first_sweep_q        [NPORT][256];
bit first_sweep_set      [NPORT][256];
int repeat_delta = 0;
int repeat_count = 0;

// Correlators
bit     cor_armed        [NPORT][NCOR];
bit     cor_done         [NPORT][NCOR];
int     cor_freq         [NPORT][NCOR];
int     cor_bin          [NPORT][NCOR];
int     cor_point        [NPORT][NCOR];
int     cor_c0           [NPORT][NCOR];
int     cor_delay        [NPORT][NCOR];
int     cor_dwell        [NPORT][NCOR];
int     cor_markers      [NPORT][NCOR];
int     cor_samples      [NPORT][NCOR];
int     cor_ref_i        [NPORT][NCOR];
int     cor_ref_q        [NPORT][NCOR];
bit     cor_accumulating [NPORT][NCOR];
bit     cor_error        [NPORT][NCOR];
bit     cor_error_maybe  [NPORT][NCOR];
bit     cor_late         [NPORT][NCOR];
bit     cor_tentative    [NPORT][NCOR];
longint cor_acc_i        [NPORT][NCOR];
longint cor_acc_q        [NPORT][NCOR];
int     cor_done_cycle   [NPORT][NCOR];
int     cor_est_i        [NPORT][NCOR];
int     cor_est_q        [NPORT][NCOR];
int     est_count = 0;
int     settle_at        [4] = '{0, 0, 0, 0};
int     settle_before = 0;
int     est_error_count = 0;

// Sweep state
typedef struct packed {
  bit       on;
  bit       lost;
  int       j;
  bit [3:0] members;
  bit [3:0] repeat_set;
  logic [3:0][7:0] tries;
  int              completed;
} sweep_state_t;

sweep_state_t sweep;
bit           sweep_stopped = 1'b0;
bit           dwell_open = 1'b0;
bit           dwell_pending = 1'b0;
int           dwell_c0 = 0;
int           dwell_j = 0;
int           dwell_parity = 0;
int           dwell_tones = 0;
int           dwell_timeout = 0;
int           dwell_frames = 0;
bit           dwell_timeout_moved = 1'b0;
int           dwell_end = 0;
bit [3:0]     dwell_mask = '0;
bit [3:0]     dwell_fell = '0;
int           dwell_freq         [NCOR];
int           dwell_bin          [NCOR];
int           dwell_fall_cycle   [NPORT];
int           dwells_seen = 0;
bit           dwell_aborted = 1'b0;
int           timeout_offset = 0;
bit           timeout_offset_set = 1'b0;
int           abort_gap_min = 1000000;
int           end_gap_min = 1000000;
int           dwell_repeats = 0;
int           port_drops = 0;
bit [3:0]     dropped_seen = '0;

// Dwell records
localparam int RECORDS = 16;
int       record_count = 0;
int       record_c0    [RECORDS];
bit [3:0] record_mask  [RECORDS];
int       record_tones [RECORDS];
int       record_freq  [RECORDS][NCOR];
int       record_point [RECORDS][NCOR];

// Fit engine
typedef struct packed {
  int bin;
  int t_pred;
  int t_pulse;
  int waits;
  int base;
  bit optional;
} queue_entry_t;

queue_entry_t fit_queue [NPORT][$];

typedef struct packed {
  int port;
  int bin;
  int due;
  int count;
  logic [15:0][59:0] words;
} tap_write_t;

tap_write_t  writes_due          [$];
int          rr_pointer = 0;
int          last_fit = -1000000;
int          fit_port_held = 0;
int          fit_bin_held = 0;
int          fit_count = 0;
int          fit_count_port      [NPORT];
int          figure_fit_spacing = 0;
int          figure_fit_wait = 0;
int          figure_bin_wait = 0;
int          last_grant_index    [NPORT];
int          tap_writes          [NPORT][128];
int          tap_write_leak      [NPORT][128];
int          fit_spacing_min = 1000000;
int          rr_witness_max = 0;
int          rr_others           [NPORT];
logic [59:0] fit_word            [NPORT][128];
int          fit_word_sweep      [NPORT][128];
bit          fit_word_set        [NPORT][128];
int          fit_trace_bins      [$];
int          fit_trace_ports     [$];
int          fit_trace_cycles    [$];
int          queued_trace_ports  [$];
int          queued_trace_cycles [$];

function automatic void store_reset();
  for (int p = 0; p < NPORT; p++) begin
    for (int k = 0; k < 256; k++) begin
      store_i[p][k] = NOMINAL;
      store_q[p][k] = 0;
      store_tentative[p][k] = 1'b0;
      store_cycle[p][k] = -1;
      store_sweep[p][k] = -1;
      point_written[p][k] = 1'b0;
    end
    for (int k = 0; k < 256; k++) first_sweep_set[p][k] = 1'b0;
    for (int b = 0; b < 128; b++) begin
      bin_queued[p][b] = 1'b0;
      fit_word_set[p][b] = 1'b0;
    end
  end
endfunction

function automatic void sweep_reset();
  store_reset();
  for (int p = 0; p < NPORT; p++) begin
    for (int i = 0; i < NCOR; i++) begin
      cor_armed[p][i] = 1'b0;
      cor_done[p][i] = 1'b0;
    end
    fit_queue[p].delete();
    rr_others[p] = 0;
    writes_due.delete();
    last_grant_index[p] = 0;
    for (int b = 0; b < 128; b++) tap_writes[p][b] = 0;
  end
  sweep = '0;
  dwell_open = 1'b0;
  dwell_pending = 1'b0;
  dwell_mask = '0;
  dwell_fell = '0;
  record_count = 0;
  rr_pointer = 0;
  last_fit = -1000000;
  fit_port_held = 0;
  fit_bin_held = 0;
endfunction

// Queue a complete bin
function automatic void queue_check(int p, int b, int c, bit tent);
  queue_entry_t e;
  if (b < 0 || b > 127 || bin_queued[p][b]) return;
  if (!point_written[p][2 * b] || !point_written[p][2 * b + 1]) return;
  if (b < 127 && !point_written[p][2 * b + 2]) return;
  bin_queued[p][b] = 1'b1;
  e.bin = b;
  e.t_pred = c;
  e.t_pulse = -1;
  e.waits = 0;
  e.base = 0;
  e.optional = tent;
  fit_queue[p].push_back(e);
endfunction

function automatic void store_write(int p, int k, int vi, int vq, int c, bit tent);
  if (tent) begin
    store_old_i[p][k] = store_i[p][k];
    store_old_q[p][k] = store_q[p][k];
  end
  store_tentative[p][k] = tent;
  store_i[p][k] = vi;
  store_q[p][k] = vq;
  store_cycle[p][k] = c;
  store_sweep[p][k] = sweep.completed;
  store_writes++;
  if (sweep.completed == 0) begin
    first_sweep_i[p][k] = vi;
    first_sweep_q[p][k] = vq;
    first_sweep_set[p][k] = 1'b1;
  end else if (first_sweep_set[p][k]) begin
    int dd = (vi > first_sweep_i[p][k]) ? vi - first_sweep_i[p][k] : first_sweep_i[p][k] - vi;
    int dq = (vq > first_sweep_q[p][k]) ? vq - first_sweep_q[p][k] : first_sweep_q[p][k] - vq;
    if (dq > dd) dd = dq;
    if (dd > repeat_delta) repeat_delta = dd;
    repeat_count++;
  end
  point_written_before[p][k] = point_written[p][k];
  point_written[p][k] = 1'b1;
  if (k % 2 == 0) queue_check(p, k / 2 - 1, c, tent);
  queue_check(p, k / 2, c, tent);
endfunction

// Correlate one sample
function automatic void correlate(int p, int m, bit rx_f, int bin, bit frame_error, int xi, int xq);
  longint ph;
  int     idx;
  for (int i = 0; i < NCOR; i++) begin
    bit settle;
    if (!cor_armed[p][i] || cor_done[p][i]) continue;
    settle = rx_f && (m >= cor_c0[p][i] + cor_delay[p][i]);
    if (frame_error) begin
      if (cor_markers[p][i] >= 1) cor_error[p][i] = 1'b1;
      else if (settle) cor_error_maybe[p][i] = 1'b1;
    end
    if (i == 0 && rx_f && m == cor_c0[p][i] + cor_delay[p][i] - 1) settle_before++;
    if (settle) begin
      if (cor_markers[p][i] == 0 && i == 0 && m - cor_c0[p][i] - cor_delay[p][i] < 4)
        settle_at[m - cor_c0[p][i] - cor_delay[p][i]]++;
      cor_markers[p][i]++;
      if (cor_markers[p][i] >= 3) begin
        int since = m - cor_c0[p][i] - cor_delay[p][i];
        ph = (longint'(since) * longint'(cor_freq[p][i])) & 64'hFFFF;
        idx = int'(ph >>> 8);
        cor_ref_i[p][i] = cos_tab[idx];
        cor_ref_q[p][i] = sin_tab[idx];
        cor_accumulating[p][i] = 1'b1;
      end
    end
    if (cor_accumulating[p][i] && bin == cor_bin[p][i]) begin
      cor_acc_i[p][i] += longint'(xi) * cor_ref_i[p][i] + longint'(xq) * cor_ref_q[p][i];
      cor_acc_q[p][i] += longint'(xq) * cor_ref_i[p][i] - longint'(xi) * cor_ref_q[p][i];
      cor_samples[p][i]++;
      if (cor_samples[p][i] == (1 << cor_dwell[p][i])) begin
        longint half = 64'sd1 <<< (cor_dwell[p][i] - 1);
        cor_done[p][i] = 1'b1;
        cor_done_cycle[p][i] = m;
        cor_est_i[p][i] = sat((cor_acc_i[p][i] + half) >>> cor_dwell[p][i], 16);
        cor_est_q[p][i] = sat((cor_acc_q[p][i] + half) >>> cor_dwell[p][i], 16);
        est_done(p, i, m);
      end
    end
  end
endfunction

function automatic void est_done(int p, int i, int m);
  bit tent = 1'b0;
  est_count++;
  if (cor_error[p][i]) est_error_count++;
  if (m > dwell_timeout + TIMEOUT_SLACK) begin
    cor_late[p][i] = 1'b1;
    return;
  end
  if (m >= dwell_timeout - 3 * TIMEOUT_SLACK) tent = 1'b1;
  cor_tentative[p][i] = tent;
  if (cor_error[p][i]) return;
  store_write(p, cor_point[p][i], cor_est_i[p][i], cor_est_q[p][i], m, tent || cor_error_maybe[p][i]);
endfunction

// List a port's dwell outcomes
// Bit 0 is done, bit 1 error, bit 2 timeout; several bits mean the pins must decide.
function automatic int outcome_set(int p);
  bit all_done = 1'b1;
  bit err = 1'b0;
  bit amb = 1'b0;
  bit tent = 1'b0;
  bit late = 1'b0;
  int s;
  for (int i = 0; i < dwell_tones; i++) begin
    if (!cor_done[p][i]) all_done = 1'b0;
    err |= cor_error[p][i];
    amb |= cor_error_maybe[p][i];
    tent |= cor_tentative[p][i];
    late |= cor_late[p][i];
  end
  if (!all_done || late) return 4;
  s = err ? 2 : (amb ? 3 : 1);
  if (tent) s |= 4;
  return s;
endfunction

function automatic bit [3:0] eligible_ports(int m);
  bit [3:0] r = '0;
  for (int p = 0; p < NPORT; p++) r[p] = cfg_enable(m, p) && !model_in_reset && m - reset_rise >= READY_MIN;
  return r;
endfunction

function automatic sweep_state_t sweep_next(sweep_state_t s, int outcome [NPORT], int m);
  sweep_state_t n = s;
  int           tries_max = cfg_tries(m);
  for (int p = 0; p < NPORT; p++) begin
    if (!dwell_mask[p]) continue;
    case (outcome[p])
      1: n.repeat_set[p] = 1'b0;
      2: begin
        n.tries[p] = n.tries[p] + 1;
        if (int'(n.tries[p]) >= tries_max) begin
          n.members[p] = 1'b0;
          n.repeat_set[p] = 1'b0;
        end else begin
          n.repeat_set[p] = 1'b1;
        end
      end
      default: begin
        n.members[p] = 1'b0;
        n.repeat_set[p] = 1'b0;
      end
    endcase
  end
  if (n.repeat_set == 0) begin
    n.j++;
    n.tries = '0;
    if (n.j >= NDWELL) begin
      n.completed++;
      n.j = 0;
      n.on = 1'b0;
    end
  end
  return n;
endfunction

function automatic bit [3:0] sweep_mask(sweep_state_t s);
  return (s.repeat_set != 0) ? s.repeat_set : s.members;
endfunction

// Match logged pilot samples
function automatic bit pilot_matches(int m, int j);
  longint ph;
  int     g = j >> 1;
  int     par = j & 1;
  for (int n = 1; n < LAG - 2; n++) begin
    int pi = 0;
    int pq = 0;
    if (log_pilot_on[(m + n) & LOG_MASK] == 0) return 1'b1;
    for (int i = 0; i < NCOR; i++) begin
      if (NCOR * g + i >= 128) continue;
      ph = (longint'(n) * point_freq(NCOR * g + i, par)) & 64'hFFFF;
      pi += cos_tab[int'(ph >>> 8)];
      pq += sin_tab[int'(ph >>> 8)];
    end
    if (log_pilot_i[(m + n) & LOG_MASK] != pi || log_pilot_q[(m + n) & LOG_MASK] != pq) return 1'b0;
  end
  return 1'b1;
endfunction

// Close the last dwell
function automatic bit finalize_dwell(int m, bit [3:0] enables);
  int           sets    [NPORT];
  int           outcome [NPORT];
  int           combos = 1;
  sweep_state_t n;
  sweep_state_t first;
  bit           found = 1'b0;
  if (!dwell_pending) return 1'b1;
  for (int p = 0; p < NPORT; p++) begin
    sets[p] = dwell_mask[p] ? outcome_set(p) : 1;
    combos *= $countones(sets[p][2:0]);
  end
  // Pick an outcome the pins agree with
  for (int pass = 0; pass < 2 && !found; pass++) begin
    for (int c = 0; c < combos && !found; c++) begin
      int r = c;
      for (int p = 0; p < NPORT; p++) begin
        int opts [$];
        for (int o = 0; o < 3; o++) if (sets[p][o]) opts.push_back(o + 1);
        outcome[p] = opts[r % opts.size()];
        r = r / opts.size();
      end
      n = sweep_next(sweep, outcome, m);
      if (c == 0 && pass == 0) first = n;
      if (enables == 0) found = 1'b1;
      else if (pass == 0) found = n.on && sweep_mask(n) == enables && pilot_matches(m, n.j);
      else found = !n.on || sweep_mask(n) == 0;
      if (found) begin
        for (int p = 0; p < NPORT; p++) begin
          if (!dwell_mask[p]) continue;
          if (outcome[p] == 2) dwell_repeats++;
          if (sets[p] == 3)
            $display("bench note: cycle %0d: port %0d frame error at the first settling marker of dwell %0d taken as %s",
                     m, p, dwell_j, (outcome[p] == 2) ? "an error" : "no error");
          if (outcome[p] == 3 || (outcome[p] == 2 && !n.members[p] && sweep.members[p])) begin
            port_drops++;
            dropped_seen[p] = 1'b1;
          end
          resolve_tentative(p, outcome[p]);
        end
        sweep = n;
        if (sweep.on && sweep.members == 0) sweep.lost = 1'b1;
      end
    end
  end
  if (!found) sweep = first;
  dwell_pending = 1'b0;
  return found;
endfunction

// Settle tentative estimates
function automatic void resolve_tentative(int p, int outcome);
  int last = -1;
  for (int i = 0; i < dwell_tones; i++)
    if (cor_done[p][i] && cor_done_cycle[p][i] > last) last = cor_done_cycle[p][i];
  for (int i = 0; i < dwell_tones; i++) begin
    int k = cor_point[p][i];
    if (!cor_done[p][i] || !store_tentative[p][k] || store_cycle[p][k] != cor_done_cycle[p][i]) continue;

    // Keep timeout estimates open
    // The port's last estimate missed the timeout, but one before it may have been stored.
    if (outcome == 3 && cor_tentative[p][i] && !cor_error_maybe[p][i] && cor_done_cycle[p][i] < last) continue;
    if (outcome != 1) begin
      store_i[p][k] = store_old_i[p][k];
      store_q[p][k] = store_old_q[p][k];
      point_written[p][k] = point_written_before[p][k];
      for (int b = k / 2 - ((k % 2 == 0) ? 1 : 0); b <= k / 2; b++) begin
        for (int n = 0; n < fit_queue[p].size(); n++) begin
          if (fit_queue[p][n].bin == b && fit_queue[p][n].optional && fit_queue[p][n].t_pulse < 0) begin
            fit_queue[p].delete(n);
            bin_queued[p][b] = 1'b0;
            break;
          end
        end
      end
    end
    store_tentative[p][k] = 1'b0;
  end
endfunction

function automatic void start_sweep(int m);
  sweep.on = 1'b1;
  sweep.lost = 1'b0;
  sweep.j = 0;
  sweep.repeat_set = '0;
  sweep.tries = '0;
  sweep.members = eligible_ports(m);
  for (int p = 0; p < NPORT; p++) begin
    for (int k = 0; k < 256; k++) point_written[p][k] = 1'b0;
    for (int b = 0; b < 128; b++) bin_queued[p][b] = 1'b0;
  end
  dropped_seen = '0;
  $display("[%0t] cycle %0d: sweep %0d starts, ports %b", $time, m, sweep.completed, sweep.members);
endfunction

function automatic void dwell_rise(int m, bit [3:0] enables);
  bit [3:0] expect_mask;
  int       g;
  bit       ok;
  int       held;
  ok = finalize_dwell(m, enables);

  // Accept a restarted sweep
  if (!ok && sweep_stopped && eligible_ports(m) == enables && pilot_matches(m, 0)) begin
    $display("bench note: cycle %0d: sweep restarts from dwell 0 after SWEEP_CFG.run was cleared", m);
    sweep.on = 1'b0;
    ok = 1'b1;
  end
  if (!ok) fail($sformatf("cycle %0d: dwell started for ports %b, not a possible outcome of dwell %0d (ports %b)",
                          m, enables, dwell_j, dwell_mask));
  sweep_stopped = 1'b0;
  if (!sweep.on || sweep.lost) begin
    if (!cfg_run(m - 8) && !cfg_run(m))
      fail($sformatf("cycle %0d: dwell started with SWEEP_CFG.run = 0", m));
    start_sweep(m);
  end
  expect_mask = sweep_mask(sweep);
  if (expect_mask != enables)
    fail($sformatf("cycle %0d: dwell %0d of sweep %0d started for ports %b, expected %b", m, sweep.j,
                   sweep.completed, enables, expect_mask));

  // Space dwells after an abort
  // Estimates are ignored for 16 cycles after pref_abort before the next points load.
  if (dwells_seen > 0 && !dwell_open) begin
    if (dwell_aborted && m - dwell_end < abort_gap_min) abort_gap_min = m - dwell_end;
    if (!dwell_aborted && m - dwell_end < end_gap_min) end_gap_min = m - dwell_end;
  end
  dwell_aborted = 1'b0;

  // Open the dwell
  g = sweep.j >> 1;
  dwell_j = sweep.j;
  dwell_parity = sweep.j & 1;
  dwell_c0 = m;
  dwell_mask = enables;
  dwell_fell = '0;
  dwell_open = 1'b1;
  dwell_pending = 1'b1;
  dwell_tones = 0;
  for (int i = 0; i < NCOR; i++) begin
    int b = NCOR * g + i;
    if (b < 128) begin
      dwell_bin[i] = b;
      dwell_freq[i] = point_freq(b, dwell_parity);
      dwell_tones++;
    end
  end
  dwell_timeout = m - 2 + 128 * cfg_timeout(m);
  dwell_frames = cfg_timeout(m);
  dwell_timeout_moved = 1'b0;
  dwells_seen++;
  if (dwells_seen <= 3 || dwells_seen % 32 == 0)
    $display("[%0t] cycle %0d: dwell %0d (sweep %0d) ports %b", $time, m, dwell_j, sweep.completed, enables);

  // Record the dwell
  record_c0[record_count % RECORDS] = m;
  record_mask[record_count % RECORDS] = enables;
  record_tones[record_count % RECORDS] = dwell_tones;
  for (int i = 0; i < dwell_tones; i++) begin
    record_freq[record_count % RECORDS][i] = dwell_freq[i];
    record_point[record_count % RECORDS][i] = 2 * dwell_bin[i] + dwell_parity;
  end
  record_count++;

  // Arm the correlators
  for (int p = 0; p < NPORT; p++) begin
    for (int i = 0; i < NCOR; i++) begin
      cor_armed[p][i] = enables[p] && (i < dwell_tones);
      cor_done[p][i] = 1'b0;
      if (!cor_armed[p][i]) continue;
      cor_freq[p][i] = dwell_freq[i];
      cor_bin[p][i] = freq_bin(dwell_freq[i]);
      if (cor_bin[p][i] != dwell_bin[i]) fail("bench: correlator bin formula disagrees with the point");
      cor_point[p][i] = 2 * dwell_bin[i] + dwell_parity;
      cor_c0[p][i] = m;
      cor_delay[p][i] = cfg_loop_delay(m, p);
      cor_dwell[p][i] = cfg_dwell_d(m, p);
      cor_markers[p][i] = 0;
      cor_samples[p][i] = 0;
      cor_accumulating[p][i] = 1'b0;
      cor_error[p][i] = 1'b0;
      cor_error_maybe[p][i] = 1'b0;
      cor_late[p][i] = 1'b0;
      cor_tentative[p][i] = 1'b0;
      cor_acc_i[p][i] = 0;
      cor_acc_q[p][i] = 0;
    end
    dwell_fall_cycle[p] = -1;
  end

  // Check the queue limit
  for (int p = 0; p < NPORT; p++) begin
    if (!enables[p]) continue;
    held = 0;
    foreach (fit_queue[p][e]) if (fit_queue[p][e].t_pulse >= 0 && fit_queue[p][e].t_pulse <= m - 8) held++;
    if (held >= 4)
      fail($sformatf("cycle %0d: dwell started while the fit queue of port %0d held %0d bins", m, p, held));
  end
endfunction

function automatic void dwell_fall(int p, int m);
  bit all_done = 1'b1;
  dwell_fell[p] = 1'b1;
  dwell_fall_cycle[p] = m;
  for (int i = 0; i < dwell_tones; i++)
    if (!cor_done[p][i] || cor_done_cycle[p][i] >= m - 1) all_done = 1'b0;
  if (!all_done && m < dwell_timeout - TIMEOUT_SLACK && cfg_run(m))
    fail($sformatf("cycle %0d: pilot_on[%0d] fell before the dwell's estimates (dwell %0d from cycle %0d, timeout at %0d)",
                   m, p, dwell_j, dwell_c0, dwell_timeout));
  for (int i = 0; i < NCOR; i++) if (!cor_done[p][i]) cor_armed[p][i] = 1'b0;
  if (!all_done && cfg_run(m)) dwell_aborted = 1'b1;
  if ((dwell_fell & dwell_mask) == dwell_mask) begin
    dwell_open = 1'b0;
    dwell_end = m;

    // Keep the timeout to one offset from its nominal cycle
    if (dwell_aborted && !dwell_timeout_moved) begin
      int offset = m - (dwell_timeout + 2);
      if (timeout_offset_set && offset != timeout_offset)
        fail($sformatf("cycle %0d: dwell %0d timed out %0d cycles after its nominal end, earlier timeouts %0d",
                       m, dwell_j, offset, timeout_offset));
      if (offset < -2 || offset > 6)
        fail($sformatf("cycle %0d: dwell %0d from cycle %0d timed out at %0d, expected near %0d", m, dwell_j,
                       dwell_c0, m, dwell_timeout + 2));
      timeout_offset = offset;
      timeout_offset_set = 1'b1;
    end
  end
endfunction

function automatic void pilot_expect(int n, output int pi, output int pq);
  longint ph;
  pi = 0;
  pq = 0;
  for (int i = 0; i < dwell_tones; i++) begin
    ph = (longint'(n) * dwell_freq[i]) & 64'hFFFF;
    pi += cos_tab[int'(ph >>> 8)];
    pq += sin_tab[int'(ph >>> 8)];
  end
endfunction

function automatic void pilot_check(int m);
  bit [3:0] enables = log_pilot_on[m & LOG_MASK];
  bit [3:0] prev = log_pilot_on[(m - 1) & LOG_MASK];
  int       pi = 0;
  int       pq = 0;
  if (enables != 0 && prev == 0) dwell_rise(m, enables);
  else if ((enables & ~prev) != 0)
    fail($sformatf("cycle %0d: pilot_on rose to %b during a dwell (was %b)", m, enables, prev));
  for (int p = 0; p < NPORT; p++) if (prev[p] && !enables[p]) dwell_fall(p, m);
  if (enables != 0) pilot_expect(m - dwell_c0, pi, pq);
  if (log_pilot_i[m & LOG_MASK] != pi || log_pilot_q[m & LOG_MASK] != pq)
    fail($sformatf("cycle %0d: pilot (%0d,%0d), expected (%0d,%0d) (pilot_on %b, dwell %0d sample %0d)",
                   m, log_pilot_i[m & LOG_MASK], log_pilot_q[m & LOG_MASK], pi, pq, enables, dwell_j, m - dwell_c0));
endfunction

function automatic void dwell_watch(int m);
  int t_all = -1;
  bit all_done = 1'b1;
  logic [4:0][31:0] cur, prev;
  bit unsure;
  int frames;
  if (!dwell_open) return;

  // Follow a timeout written during the dwell
  // The new timeout counts from the dwell's start, and one already passed ends the dwell once
  // the write has loaded, so the end moves on with the load's window.
  cfg_lookup(m, cur, prev, unsure);
  frames = (cur[4][15:8] == 0) ? 1 : int'(cur[4][15:8]);
  if (frames != dwell_frames) begin
    int live = dwell_c0 - 2 + 128 * frames;
    dwell_timeout = (live > m) ? live : m;
    dwell_timeout_moved = 1'b1;
    if (!unsure) dwell_frames = frames;
  end
  if (m > dwell_timeout + 48)
    fail($sformatf("cycle %0d: dwell %0d from cycle %0d still open past its timeout at %0d (pilot_on %b)",
                   m, dwell_j, dwell_c0, dwell_timeout, log_pilot_on[m & LOG_MASK]));
  for (int p = 0; p < NPORT; p++) begin
    if (!dwell_mask[p]) continue;
    for (int i = 0; i < dwell_tones; i++) begin
      if (!cor_done[p][i] || cor_late[p][i]) all_done = 1'b0;
      else if (cor_done_cycle[p][i] > t_all) t_all = cor_done_cycle[p][i];
    end
  end
  if (all_done && m > t_all + 64)
    fail($sformatf("cycle %0d: dwell %0d still open 64 cycles after its last estimate (cycle %0d)",
                   m, dwell_j, t_all));
endfunction

// Check the fit trace
function automatic void fit_check(int m);
  int       slot = m & LOG_MASK;
  bit [3:0] queued_now = log_fit_queued[slot];
  for (int p = 0; p < NPORT; p++) begin
    int e = -1;
    if (queued_now[p]) begin
      foreach (fit_queue[p][n]) if (e < 0 && fit_queue[p][n].t_pulse < 0) e = n;
      if (e < 0) begin
        fail($sformatf("cycle %0d: fit_queued[%0d] with no bin of port %0d due", m, p, p));
      end else begin
        fit_queue[p][e].t_pulse = m;
        fit_queue[p][e].base = fit_count;
        if (verbose) $display("cycle %0d: queued port %0d bin %0d (due since %0d)", m, p, fit_queue[p][e].bin, fit_queue[p][e].t_pred);
        queued_trace_ports.push_back(p);
        queued_trace_cycles.push_back(m);
        if (queued_trace_ports.size() > 64) begin
          void'(queued_trace_ports.pop_front());
          void'(queued_trace_cycles.pop_front());
        end
      end
    end
    // Flag bins never queued
    for (int n = 0; n < fit_queue[p].size(); n++) begin
      if (fit_queue[p][n].t_pulse < 0 && m - fit_queue[p][n].t_pred > QUEUE_LATENCY_MAX) begin
        if (!fit_queue[p][n].optional)
          fail($sformatf("cycle %0d: bin %0d of port %0d complete since cycle %0d but not queued",
                         m, fit_queue[p][n].bin, p, fit_queue[p][n].t_pred));
        fit_queue[p].delete(n);
        n--;
      end
    end
    if (fit_queue[p].size() > 4) begin
      int pulsed = 0;
      foreach (fit_queue[p][n]) if (fit_queue[p][n].t_pulse >= 0) pulsed++;
      if (pulsed > 4) fail($sformatf("cycle %0d: fit queue of port %0d holds %0d bins", m, p, pulsed));
    end
  end
  if (log_fit_start[slot]) fit_grant(m, log_fit_port[slot], log_fit_bin[slot]);
  else if (log_fit_port[slot] != fit_port_held || log_fit_bin[slot] != fit_bin_held)
    fail($sformatf("cycle %0d: fit_port/fit_bin changed to %0d/%0d without fit_start (held %0d/%0d)",
                   m, log_fit_port[slot], log_fit_bin[slot], fit_port_held, fit_bin_held));
endfunction

function automatic void fit_grant(int m, int q, int b);
  bit [3:0] certain = '0;
  bit [3:0] maybe = '0;
  int       head = -1;
  int       earliest = m;
  int       spacing;
  for (int p = 0; p < NPORT; p++) begin
    foreach (fit_queue[p][n]) begin
      if (fit_queue[p][n].t_pulse >= 0 && fit_queue[p][n].t_pulse < m) certain[p] = 1'b1;
      if (fit_queue[p][n].t_pulse == m) maybe[p] = 1'b1;
      if (fit_queue[p][n].t_pulse >= 0 && fit_queue[p][n].t_pulse < earliest) earliest = fit_queue[p][n].t_pulse;
    end
  end
  if (m - last_fit < 64)
    fail($sformatf("cycle %0d: fit_start %0d cycles after the previous one", m, m - last_fit));
  if (m - last_fit < fit_spacing_min) fit_spacing_min = m - last_fit;
  if (!certain[q] && !maybe[q])
    fail($sformatf("cycle %0d: fit granted to port %0d bin %0d with nothing queued (queued ports %b)",
                   m, q, b, certain));
  for (int r = rr_pointer; r != q; r = (r + 1) % NPORT) begin
    if (certain[r]) begin
      fail($sformatf("cycle %0d: round robin granted port %0d while port %0d waited (pointer at %0d, queued %b)",
                     m, q, r, rr_pointer, certain));
      break;
    end
  end

  // Count grants past a waiting port
  for (int p = 0; p < NPORT; p++) begin
    if (p == q) rr_others[p] = 0;
    else if (certain[p]) begin
      rr_others[p]++;
      if (rr_others[p] > rr_witness_max) rr_witness_max = rr_others[p];
      if (rr_others[p] >= 4)
        fail($sformatf("cycle %0d: port %0d has seen 4 grants to other ports while queued", m, p));
    end else rr_others[p] = 0;
  end

  // Check the served bin
  foreach (fit_queue[q][n]) if (head < 0 && fit_queue[q][n].t_pulse >= 0) head = n;
  if (head >= 0 && fit_queue[q][head].bin != b)
    fail($sformatf("cycle %0d: fit of port %0d bin %0d, expected bin %0d (queue order)", m, q, b,
                   fit_queue[q][head].bin));
  for (int p = 0; p < NPORT; p++)
    foreach (fit_queue[p][n])
      if (fit_queue[p][n].t_pulse >= 0 && fit_queue[p][n].t_pulse < m) fit_queue[p][n].waits++;
  if (head >= 0) begin
    int w = fit_queue[q][head].waits + ((fit_queue[q][head].t_pulse == m) ? 1 : 0);
    int base = (fit_queue[q][head].base > last_grant_index[q]) ? fit_queue[q][head].base : last_grant_index[q];
    int port_wait = fit_count + 1 - base;
    if (w > figure_bin_wait) figure_bin_wait = w;
    if (port_wait > figure_fit_wait) figure_fit_wait = port_wait;
    if (port_wait > 4) begin
      $display("cycle %0d: bin %0d of port %0d served on fit %0d after its fit_queued in cycle %0d; recent grants:",
               m, b, q, w, fit_queue[q][head].t_pulse);
      foreach (fit_trace_ports[n])
        if (fit_trace_cycles[n] >= fit_queue[q][head].t_pulse - 300)
          $display("  cycle %0d: port %0d bin %0d", fit_trace_cycles[n], fit_trace_ports[n], fit_trace_bins[n]);
      foreach (queued_trace_ports[n])
        if (queued_trace_cycles[n] >= fit_queue[q][head].t_pulse - 300)
          $display("  cycle %0d: fit_queued[%0d]", queued_trace_cycles[n], queued_trace_ports[n]);
    end
    fit_queue[q].delete(head);
  end
  spacing = m - ((last_fit > earliest) ? last_fit : earliest);
  if (earliest < m && spacing > figure_fit_spacing) figure_fit_spacing = spacing;
  if (earliest < m && spacing > 64)
    fail($sformatf("cycle %0d: fit granted %0d cycles after a bin waited and the previous fit was at least 64 cycles old",
                   m, spacing));

  fit_trace_ports.push_back(q);
  fit_trace_bins.push_back(b);
  fit_trace_cycles.push_back(m);
  if (fit_trace_ports.size() > 64) begin
    void'(fit_trace_ports.pop_front());
    void'(fit_trace_bins.pop_front());
    void'(fit_trace_cycles.pop_front());
  end
  if (verbose) $display("cycle %0d: fit port %0d bin %0d", m, q, b);
  last_fit = m;
  rr_pointer = (q + 1) % NPORT;
  fit_port_held = q;
  fit_bin_held = b;
  fit_count++;
  fit_count_port[q]++;
  last_grant_index[q] = fit_count;
  fit_apply(q, b, m);
endfunction

function automatic void fit_apply(int p, int b, int m);
  tap_write_t  w;
  logic [59:0] fits [$];
  int          ai   [4][$];
  int          aq   [4][$];
  int          k    [4];
  k[0] = 2 * b;
  k[1] = 2 * b + 1;
  k[2] = (b == 0) ? 0 : 2 * b - 1;
  k[3] = (b == 127) ? 255 : 2 * b + 2;
  // Gather point values
  for (int n = 0; n < 4; n++) begin
    ai[n].push_back(store_i[p][k[n]]);
    aq[n].push_back(store_q[p][k[n]]);
    if (store_tentative[p][k[n]]) begin
      ai[n].push_back(store_old_i[p][k[n]]);
      aq[n].push_back(store_old_q[p][k[n]]);
    end
  end
  foreach (ai[0][n0])
    foreach (ai[1][n1])
      foreach (ai[2][n2])
        foreach (ai[3][n3]) begin
          logic [59:0] w = fit_taps(b, ai[0][n0], aq[0][n0], ai[1][n1], aq[1][n1], ai[2][n2],
                                    aq[2][n2], ai[3][n3], aq[3][n3]);
          bit seen = 1'b0;
          foreach (fits[f]) if (fits[f] == w) seen = 1'b1;
          if (!seen) fits.push_back(w);
        end
  fit_word[p][b] = fits[0];
  fit_word_sweep[p][b] = sweep.completed;
  fit_word_set[p][b] = 1'b1;

  // Schedule the write for its fixed cycle
  w.port = p;
  w.bin = b;
  w.due = m + TAP_DELAY;
  w.count = (fits.size() > 16) ? 16 : fits.size();
  for (int n = 0; n < w.count; n++) w.words[n] = fits[n];
  writes_due.push_back(w);
endfunction

// Make the tap writes due in cycle m
function automatic void apply_writes(int m);
  logic [4:0][31:0] cur, prev;
  bit unsure, en, maybe_none;
  while (writes_due.size() > 0 && writes_due[0].due <= m) begin
    tap_write_t  w = writes_due.pop_front();
    logic [59:0] fits [$];
    int          p = w.port;
    int          b = w.bin;
    for (int n = 0; n < w.count; n++) fits.push_back(w.words[n]);
    cfg_leaks(m, p);
    cfg_lookup(m, cur, prev, unsure);
    en = cur[p][0];
    maybe_none = unsure && (prev[p][0] != en);
    if (!en && !maybe_none) continue;
    if (verbose) $display("cycle %0d: tap write port %0d bin %0d fit %s, %0d fit words, leaks %p", m, p, b,
                          taps_str(fits[0]), fits.size(), leaks);
    taps_write(p, b, m, fits, leaks, maybe_none || !en);
    tap_writes[p][b]++;
    tap_write_leak[p][b] = (leaks.size() == 1) ? leaks[0] : -1;
  end
endfunction

function automatic void sweep_step(int m);
  int slot = m & LOG_MASK;
  if (!cfg_run(m)) sweep_stopped = 1'b1;
  if (log_reset[slot]) begin
    if (log_reset[(m - 1) & LOG_MASK]) begin
      if (log_pilot_on[slot] != 0 || log_pilot_i[slot] != 0 || log_pilot_q[slot] != 0 || log_fit_start[slot] || log_fit_port[slot] != 0 ||
          log_fit_bin[slot] != 0 || log_fit_queued[slot] != 0)
        fail($sformatf("cycle %0d: pilot or fit pins not cleared in reset", m));
    end
    return;
  end
  pilot_check(m);
  fit_check(m);
  dwell_watch(m);
endfunction

// Compare responses at bin edges
function automatic int edge_mismatch(int p, output int edges);
  int worst = 0;
  edges = 0;
  for (int b = 0; b < 127; b++) begin
    logic [59:0] lo_w, hi_w;
    longint ri        [2];
    longint rq        [2];
    bit     saturated = 1'b0;
    if (!fit_word_set[p][b] || !fit_word_set[p][b + 1]) continue;
    if (fit_word_sweep[p][b] != fit_word_sweep[p][b + 1]) continue;
    lo_w = fit_word[p][b];
    hi_w = fit_word[p][b + 1];
    for (int n = 0; n < 6; n++)
      if (coef(lo_w, n) inside {511, -512} || coef(hi_w, n) inside {511, -512}) saturated = 1'b1;
    if (saturated) continue;
    for (int s = 0; s < 2; s++) begin
      logic [59:0] w = (s != 0) ? hi_w : lo_w;
      longint h0i = longint'(coef(w, 0)), h0q = longint'(coef(w, 1));
      longint h1i = longint'(coef(w, 2)), h1q = longint'(coef(w, 3));
      longint h2i = longint'(coef(w, 4)), h2q = longint'(coef(w, 5));
      // Rotate h1 to the edge
      if (b % 2 == 0) begin
        ri[s] = 256 * h0i + 16 * h1q - 16 * h2i;
        rq[s] = 256 * h0q - 16 * h1i - 16 * h2q;
      end else begin
        ri[s] = 256 * h0i - 16 * h1q - 16 * h2i;
        rq[s] = 256 * h0q + 16 * h1i - 16 * h2q;
      end
    end
    edges++;
    if (ri[0] - ri[1] > longint'(worst) || ri[1] - ri[0] > longint'(worst))
      worst = int'((ri[0] > ri[1]) ? ri[0] - ri[1] : ri[1] - ri[0]);
    if (rq[0] - rq[1] > longint'(worst) || rq[1] - rq[0] > longint'(worst))
      worst = int'((rq[0] > rq[1]) ? rq[0] - rq[1] : rq[1] - rq[0]);
  end
  return worst;
endfunction
