// Channel traffic and loop model

// Traffic controls
bit     traffic_random = 1'b0;
bit     traffic_on_port       [NPORT];
int     traffic_valid_percent [NPORT];
int     traffic_bin           [NPORT];
int     traffic_period        [NPORT];
int     traffic_early         [NPORT];
int     traffic_late          [NPORT];
int     traffic_double        [NPORT];
int     traffic_late_at       [NPORT];
int     traffic_markers       [NPORT];
int     traffic_last_marker   [NPORT];
longint traffic_samples       [NPORT];
int     traffic_amplitude = 300;

// Loop response, 16384 = 1
int loop_gain_i    [NPORT][256];
int loop_gain_q    [NPORT][256];
int loop_memory_i = 0;
int loop_memory_q = 0;
int loop_neighbour = 1;
int loop_delay     [NPORT];

// Current frame tones
bit tone_set    [NPORT][128];
int tone_i      [NPORT][128];
int tone_q      [NPORT][128];
int tone_frames = 0;

function automatic void traffic_init();
  for (int p = 0; p < NPORT; p++) begin
    traffic_on_port[p] = 1'b0;
    traffic_valid_percent[p] = 100;
    traffic_bin[p] = 0;
    traffic_period[p] = 128;
    traffic_early[p] = 0;
    traffic_late[p] = 0;
    traffic_double[p] = 0;
    traffic_late_at[p] = -1;
    traffic_markers[p] = 0;
    traffic_samples[p] = 0;
    loop_delay[p] = 16;
    for (int k = 0; k < 256; k++) begin
      loop_gain_i[p][k] = NOMINAL;
      loop_gain_q[p][k] = 0;
    end
    for (int b = 0; b < 128; b++) tone_set[p][b] = 1'b0;
  end
endfunction

// Load a loop response
function automatic void load_loop(string name);
  logic [31:0] words [0:1023];
  string path = {"tests/cases/", name};
  for (int n = 0; n < 1024; n++) words[n] = 32'hFFFF_FFFF;
  $readmemh(path, words);
  if (words[1023] === 32'hFFFF_FFFF || $isunknown(words[1023])) begin
    fail($sformatf("cannot read %s", path));
    return;
  end
  for (int p = 0; p < NPORT; p++)
    for (int k = 0; k < 256; k++) begin
      loop_gain_i[p][k] = int'($signed(words[256 * p + k][15:0]));
      loop_gain_q[p][k] = int'($signed(words[256 * p + k][31:16]));
    end
  $display("[%0t] loop response %s loaded", $time, name);
endfunction

// Find the dwell at a cycle
function automatic int dwell_at(int p, int t);
  if (t < 0) return -1;
  if (!pilot_log[t % PILOT_LOG_DEPTH][p]) return -1;
  for (int n = record_count - 1; n >= 0 && n >= record_count - RECORDS; n--)
    if (record_c0[n % RECORDS] <= t && record_mask[n % RECORDS][p]) return n % RECORDS;
  return -1;
endfunction

// Add one pilot sample's tones
longint tone_acc_i [128];
longint tone_acc_q [128];
bit     tone_hit   [128];

function automatic void add_tones(int p, int t, longint wi, longint wq);
  int d = dwell_at(p, t);
  longint ph;
  int ci, si, k, f, centre, offset, w;
  longint gi, gq, tone_i_value, tone_q_value;
  if (d < 0) return;
  for (int n = 0; n < record_tones[d]; n++) begin
    f = record_freq[d][n];
    k = record_point[d][n];
    ph = (longint'(t) - longint'(record_c0[d])) * longint'(f) & 64'hFFFF;
    ci = cos_tab[int'(ph >>> 8)];
    si = sin_tab[int'(ph >>> 8)];
    // Scale gain by the term
    gi = (longint'(loop_gain_i[p][k]) * wi - longint'(loop_gain_q[p][k]) * wq) >>> 14;
    gq = (longint'(loop_gain_i[p][k]) * wq + longint'(loop_gain_q[p][k]) * wi) >>> 14;
    tone_i_value = gi * ci - gq * si;
    tone_q_value = gi * si + gq * ci;
    for (int b = 0; b < 128; b++) begin
      centre = 256 * (b - 64);
      offset = f - centre;
      if (offset <= -256 || offset >= 256) continue;
      w = (offset > -128 && offset < 128) ? 4 : loop_neighbour;
      tone_acc_i[b] += w * tone_i_value;
      tone_acc_q[b] += w * tone_q_value;
      tone_hit[b] = 1'b1;
    end
  end
endfunction

// Build a frame's tone bins
function automatic void frame_tones(int p, int t);
  int tb = t - loop_delay[p];
  for (int b = 0; b < 128; b++) begin
    tone_acc_i[b] = 0;
    tone_acc_q[b] = 0;
    tone_hit[b] = 1'b0;
  end
  add_tones(p, tb, 16384, 0);
  if (loop_memory_i != 0 || loop_memory_q != 0) add_tones(p, tb - 256, longint'(loop_memory_i), longint'(loop_memory_q));
  for (int b = 0; b < 128; b++) begin
    tone_set[p][b] = tone_hit[b];
    tone_i[p][b] = sat((tone_acc_i[b] + (64'sd1 <<< 15)) >>> 16, 10);
    tone_q[p][b] = sat((tone_acc_q[b] + (64'sd1 <<< 15)) >>> 16, 10);
    if (tone_hit[b]) tone_frames++;
  end
endfunction

function automatic int random_sample();
  if (random32() % 8 == 0) return random_range(-512, 511);
  return random_range(-traffic_amplitude, traffic_amplitude);
endfunction

// Drive one cycle
function automatic void drive(int t);
  int slot = t & LOG_MASK;
  scan_in = 31'(random32());
  for (int p = 0; p < NPORT; p++) begin
    bit v = 1'b0;
    bit f = 1'b0;
    int xi = random_sample();
    int xq = random_sample();
    if (traffic_random) begin
      v = 1'(random32() % 2);
      f = 1'(random32() % 2);
    end else if (traffic_on_port[p] && random_range(0, 99) < traffic_valid_percent[p]) begin
      int b;
      v = 1'b1;
      // Place the marker
      if (traffic_bin[p] == 0) begin
        f = 1'b1;
        if (traffic_late[p] > 0) begin
          f = 1'b0;
          traffic_late_at[p] = traffic_late[p];
          traffic_late[p] = 0;
        end
      end else if (traffic_early[p] > 0 && traffic_bin[p] == traffic_early[p]) begin
        f = 1'b1;
        traffic_early[p] = 0;
        traffic_bin[p] = 0;
      end else if (traffic_late_at[p] > 0 && traffic_bin[p] == traffic_late_at[p]) begin
        f = 1'b1;
        traffic_late_at[p] = -1;
        traffic_bin[p] = 0;
      end else if (traffic_double[p] > 0 && traffic_bin[p] == 1) begin
        f = 1'b1;
        traffic_double[p]--;
        traffic_bin[p] = 0;
      end
      if (traffic_bin[p] == 0) frame_tones(p, t);
      if (f) begin
        traffic_markers[p]++;
        traffic_last_marker[p] = t;
      end
      b = traffic_bin[p];
      if (tone_set[p][b]) begin
        xi = tone_i[p][b];
        xq = tone_q[p][b];
      end
      traffic_bin[p] = (traffic_bin[p] + 1) % traffic_period[p];
      traffic_samples[p]++;
    end
    rx_valid[p] = v;
    rx_frame[p] = f;
    rx_i[p] = 10'(xi);
    rx_q[p] = 10'(xq);
    log_rx_valid[p][slot] = v;
    log_rx_frame[p][slot] = f;
    log_rx_i[p][slot] = xi;
    log_rx_q[p][slot] = xq;
  end
endfunction
