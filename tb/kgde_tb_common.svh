// Bench constants and arithmetic

localparam int NPORT = 4;
localparam int NCOR = `KGDE_CORRELATORS;
localparam int NGROUP = (128 + NCOR - 1) / NCOR;
localparam int NDWELL = 2 * NGROUP;
localparam int LAG = 12;
localparam int LATENCY = 8;
localparam int OUT_CYCLES = LATENCY + 1;

// Markers at the rx pins from fit_start + 66 see the write (tap_wr 62 cycles on, made 4 later)
localparam int TAP_DELAY = 66;
localparam int LOG_DEPTH = 64;
localparam int LOG_MASK = LOG_DEPTH - 1;
localparam int RING_LOG_DEPTH = 256;
localparam int RING_LOG_MASK = RING_LOG_DEPTH - 1;
localparam int TAPS_MAX = 16;
localparam int READY_MIN = 256;
localparam int READY_MAX = 272;
localparam int QUEUE_LATENCY_MAX = 128;
localparam int TIMEOUT_SLACK = 8;
localparam int NOMINAL = 16384;

localparam logic [31:0] PORT_CFG_RESET = 32'h0010_0240;
localparam logic [31:0] PORT_CFG_MASK = 32'h03FF_0FF3;
localparam logic [31:0] SWEEP_CFG_RESET = 32'h0004_4000;
localparam logic [31:0] SWEEP_CFG_MASK = 32'h000F_FF01;
localparam logic [59:0] IDENTITY_TAPS = 60'd256;

// Failure reporting
int    fail_count = 0;
int    fail_limit = 1;
bit    verbose = 1'b0;
string test_name = "workload";

function automatic void fail(string msg);
  $display("BENCH FAIL %s: %s", test_name, msg);
  fail_count++;
  if (fail_count >= fail_limit) $fatal(1, "BENCH FAIL %s", msg);
endfunction

// Random numbers
longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

function automatic int unsigned random32();
  random_state = random_state ^ (random_state >> 12);
  random_state = random_state ^ (random_state << 25);
  random_state = random_state ^ (random_state >> 27);
  return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
endfunction

function automatic int random_range(int lo, int hi);
  return lo + int'(random32() % 32'(hi - lo + 1));
endfunction

// Sine table
int cos_tab [256];
int sin_tab [256];

function automatic void build_tables();
  for (int i = 0; i < 256; i++)
    cos_tab[i] = $rtoi($floor(128.0 * $cos(2.0 * 3.14159265358979323846 * i / 256.0) + 0.5));
  for (int i = 0; i < 256; i++)
    sin_tab[i] = cos_tab[(i - 64) & 255];
endfunction

// Integer helpers
function automatic int sat(longint x, int bits);
  longint hi = (64'sd1 <<< (bits - 1)) - 1;
  longint lo = -(64'sd1 <<< (bits - 1));
  if (x > hi) return int'(hi);
  if (x < lo) return int'(lo);
  return int'(x);
endfunction

function automatic int signed10(logic [9:0] v);
  return int'($signed(v));
endfunction

function automatic int coef(logic [59:0] w, int n);
  return signed10(w[10*n +: 10]);
endfunction

function automatic logic [59:0] pack_taps(int c0, int c1, int c2, int c3, int c4, int c5);
  return {10'(c5), 10'(c4), 10'(c3), 10'(c2), 10'(c1), 10'(c0)};
endfunction

// Filter one sample to {y_q, y_i}
function automatic logic [19:0] fir_out(logic [59:0] w, int x0i, int x0q, int x1i, int x1q,
                                        int x2i, int x2q);
  longint h0i = longint'(coef(w, 0)), h0q = longint'(coef(w, 1));
  longint h1i = longint'(coef(w, 2)), h1q = longint'(coef(w, 3));
  longint h2i = longint'(coef(w, 4)), h2q = longint'(coef(w, 5));
  longint acc_i = 16 * (h0i * x0i - h0q * x0q) + (h1i * x1i - h1q * x1q) + (h2i * x2i - h2q * x2q);
  longint acc_q = 16 * (h0i * x0q + h0q * x0i) + (h1i * x1q + h1q * x1i) + (h2i * x2q + h2q * x2i);
  int yi = sat((acc_i + 2048) >>> 12, 10);
  int yq = sat((acc_q + 2048) >>> 12, 10);
  return {10'(yq), 10'(yi)};
endfunction

// Step taps toward a fit
function automatic int step_coef(int old_value, int fit_value, int leak);
  int d = fit_value - old_value;
  int ad = (d < 0) ? -d : d;
  int s;
  if (d == 0) return old_value;
  s = (leak == 0) ? ad : ((ad + (1 << (leak - 1))) >> leak);
  if (s == 0) s = 1;
  return (d > 0) ? old_value + s : old_value - s;
endfunction

function automatic logic [59:0] step_taps(logic [59:0] old_word, logic [59:0] fit_word, int leak);
  logic [59:0] r;
  for (int n = 0; n < 6; n++)
    r[10*n +: 10] = 10'(step_coef(coef(old_word, n), coef(fit_word, n), leak));
  return r;
endfunction

// Invert a point sum
function automatic void invert(longint si, longint sq, output longint vi, output longint vq);
  longint m = si * si + sq * sq;
  longint ai = (si < 0) ? -si : si;
  longint aq = (sq < 0) ? -sq : sq;
  longint qi, qq;
  if (m == 0) begin
    vi = 131071;
    vq = 0;
    return;
  end
  qi = ((ai <<< 30) + m) / (2 * m);
  qq = ((aq <<< 30) + m) / (2 * m);
  if (qi > 131071) qi = 131071;
  if (qq > 131071) qq = 131071;
  vi = (si < 0) ? -qi : ((si > 0) ? qi : 0);
  vq = (sq < 0) ? qq : ((sq > 0) ? -qq : 0);
endfunction

// Fit one bin
function automatic logic [59:0] fit_taps(int b, int p0i, int p0q, int p1i, int p1q, int li, int lq,
                                         int ui, int uq);
  longint vlo_i, vlo_q, vc_i, vc_q, vhi_i, vhi_q;
  longint d_i, d_q, g1_i, g1_q, a2_i, a2_q, b2_i, b2_q;
  longint hh0_i, hh0_q, hh1_i, hh1_q, hh2_i, hh2_q;
  longint s = (b % 2 == 0) ? 1 : -1;
  invert(longint'(li) + longint'(p0i), longint'(lq) + longint'(p0q), vlo_i, vlo_q);
  invert(longint'(p0i) + longint'(p1i), longint'(p0q) + longint'(p1q), vc_i, vc_q);
  invert(longint'(p1i) + longint'(ui), longint'(p1q) + longint'(uq), vhi_i, vhi_q);
  d_i = vhi_i - vlo_i;
  d_q = vhi_q - vlo_q;
  g1_i = -d_q;
  g1_q = d_i;
  a2_i = vhi_i + vlo_i;
  a2_q = vhi_q + vlo_q;
  b2_i = 2 * vc_i - g1_i;
  b2_q = 2 * vc_q - g1_q;
  hh0_i = a2_i + b2_i;
  hh0_q = a2_q + b2_q;
  hh2_i = b2_i - a2_i;
  hh2_q = b2_q - a2_q;
  hh1_i = 2 * s * g1_i;
  hh1_q = 2 * s * g1_q;
  return pack_taps(sat((hh0_i + 128) >>> 8, 10), sat((hh0_q + 128) >>> 8, 10),
                   sat((hh1_i + 8) >>> 4, 10), sat((hh1_q + 8) >>> 4, 10),
                   sat((hh2_i + 8) >>> 4, 10), sat((hh2_q + 8) >>> 4, 10));
endfunction

// Point helpers
function automatic int point_freq(int b, int p);
  return 256 * (b - 64) - 64 + 128 * p;
endfunction

function automatic int freq_bin(int f);
  return ((f + 16448) >>> 8) & 127;
endfunction

function automatic string taps_str(logic [59:0] w);
  return $sformatf("h0=(%0d,%0d) h1=(%0d,%0d) h2=(%0d,%0d)", coef(w, 0), coef(w, 1), coef(w, 2),
                   coef(w, 3), coef(w, 4), coef(w, 5));
endfunction
