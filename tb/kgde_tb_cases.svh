// Runs

bit [47:0] frame_back;
real       workload_start_ns = 0.0;
real       workload_end_ns = 0.0;

function automatic void print_workload_figures();
  real lowest = 1.0e9;
  int edges, worst;
  int latency     [NPORT];
  int latency_max = 0;
  int latency_min = 1000;
  for (int p = 0; p < NPORT; p++) begin
    real r = real'(window_samples[p]) / real'(window_end - window_start);
    if (r < lowest) lowest = r;
    latency[p] = (samples_out[p] > 0) ? LATENCY : 0;
    if (latency[p] > latency_max) latency_max = latency[p];
    if (latency[p] < latency_min) latency_min = latency[p];
  end
  $display("FIGURE port_samples_per_cycle %0.4f", lowest);
  $display("FIGURE latency_cycles %0d", latency_max);
  $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
  $display("FIGURE fit_cycles_per_bin %0d", figure_fit_spacing);
  $display("FIGURE fit_wait_max %0d", figure_fit_wait);
  $display("FIGURE workload_start_ns %0.1f", workload_start_ns);
  $display("FIGURE workload_end_ns %0.1f", workload_end_ns);
  worst = 0;
  for (int p = 0; p < NPORT; p++) begin
    int w = edge_mismatch(p, edges);
    if (w > worst) worst = w;
  end
  $display("bench note: largest equalized-response step across a bin edge %0d / 65536", worst);
  $display("bench note: longest wait of one bin %0d fits (a port's second bin waits behind the other ports)",
           figure_bin_wait);
  $display("bench note: largest estimate change from sweep to sweep %0d over %0d points", repeat_delta, repeat_count);
endfunction

// Find the dwell that completes a bin
function automatic int last_dwell(int b);
  int upper = 2 * ((b + 1) / NCOR);
  int own = 2 * (b / NCOR) + 1;
  return (upper > own) ? upper : own;
endfunction

// Leak plan: 4 p + n for bins p + 4 n to p + 4 n + 3
function automatic int leak_plan(int p, int b);
  int n = (b - p) / 4;
  if (b < p) return 4 * p;
  return 4 * p + ((n > 3) ? 3 : n);
endfunction

int leak_requests     [$];
bit leak_scheduler_on = 1'b0;
int  workload_delays [NPORT] = '{19, 47, 16, 83};

// Change leaks after the fits seen
always @(negedge clk) begin
  if (leak_scheduler_on && fit_start) begin
    int p, b;
    p = int'(fit_port);
    b = int'(fit_bin);
    if (b == 127) leak_requests.push_back(p * 16 + 4 * p);
    else if (b >= p + 3 && (b - p - 3) % 4 == 0 && (b - p - 3) / 4 < 3)
      leak_requests.push_back(p * 16 + leak_plan(p, b + 1));
  end
end

task automatic leak_scheduler();
  while (leak_scheduler_on) begin
    if (leak_requests.size() > 0) begin
      int r = leak_requests.pop_front();
      int p = r / 16;
      if (verbose) $display("cycle %0d: leak of port %0d to %0d", cyc, p, r % 16);
      set_port(p, 1, 0, r % 16, 1, workload_delays[p]);
    end else begin
      clk_wait(8);
    end
  end
endtask

// Compare taps with fits per leak
function automatic void leak_summary();
  int written [16];
  int at_fit  [16];
  int coefs   [16];
  for (int l = 0; l < 16; l++) begin
    written[l] = 0;
    at_fit[l] = 0;
    coefs[l] = 0;
  end
  for (int p = 0; p < NPORT; p++) begin
    for (int b = 0; b < 128; b++) begin
      logic [59:0] w;
      int          l = tap_write_leak[p][b];
      if (tap_writes[p][b] < 2 || l < 0 || !taps_single(p, b, w)) continue;
      if (taps_fit_cycle[p][b] >= 0) continue;
      written[l]++;
      for (int n = 0; n < 6; n++) begin
        coefs[l]++;
        if (coef(w, n) == coef(fit_word[p][b], n)) at_fit[l]++;
      end
      if (l == 0 && w != fit_word[p][b])
        fail($sformatf("leak 0: taps of port %0d bin %0d are %s, fit %s", p, b, taps_str(w),
                       taps_str(fit_word[p][b])));
    end
  end
  for (int l = 0; l < 16; l++)
    $display("bench note: leak %0d: %0d bins written twice, %0d of %0d coefficients at the fit",
             l, written[l], at_fit[l], coefs[l]);
  for (int l = 0; l < 16; l++)
    if (written[l] == 0) fail($sformatf("leak %0d: no bin written twice", l));
endfunction

// Pin waits
task automatic wait_rise(output int c0, output bit [3:0] mask);
  bit [3:0] prev = pilot_on;
  forever begin
    @(negedge clk);
    if (pilot_on != 0 && prev == 0) begin
      c0 = cyc;
      mask = pilot_on;
      return;
    end
    prev = pilot_on;
  end
endtask

task automatic wait_rise_with(int p, output int c0);
  bit [3:0] mask;
  do wait_rise(c0, mask); while (!mask[p]);
endtask

task automatic wait_fall();
  @(negedge clk);
  while (pilot_on != 0) @(negedge clk);
endtask

// Silence a port
task automatic gap(int p, int n);
  traffic_on_port[p] = 1'b0;
  clk_wait(n);
  traffic_on_port[p] = 1'b1;
endtask

// Find the next marker of a full-rate port
function automatic int next_marker(int p, int t);
  return t + 1 + ((128 - traffic_bin[p]) % 128);
endfunction

// Take the configuration from the registers
task automatic cfg_resync(string what);
  logic [31:0] v;
  logic [4:0][31:0] regs;
  for (int a = 0; a < 5; a++) begin
    ring_read(a, v);
    regs[a] = v;
  end
  cfg_change(regs, cyc, cyc);
  shadow_regs = regs;
  if (verbose) $display("cycle %0d: %s: configuration %p", cyc, what, regs);
endtask

task automatic expect_config(logic [4:0][31:0] want, string what);
  for (int a = 0; a < 5; a++) expect_reg(a, want[a], what);
endtask

// Compare frame error counts
// The first sample after reset without a marker may or may not count as an error.
function automatic bit errors_match(int p, logic [31:0] v);
  int n = int'(v[31:16]);
  return n >= (frame_errors[p] & 32'hFFFF) && n <= ((frame_errors[p] + frame_errors_maybe[p]) & 32'hFFFF);
endfunction

function automatic logic [31:0] port_sts_value(int p, bit active, bit dropped);
  return 32'h1 | (32'(active) << 1) | (32'(dropped) << 2) | (32'(frame_errors[p] & 32'hFFFF) << 16);
endfunction

// Minimum-length resets
task automatic pulse_rst(real ns);
  rst_n = 1'b0;
  #(ns);
  rst_n = 1'b1;
endtask

task automatic pulse_ring_rst(real ns);
  ring_rst_n = 1'b0;
  #(ns);
  ring_rst_n = 1'b1;
endtask

task automatic pulse_both(real ns);
  rst_n = 1'b0;
  ring_rst_n = 1'b0;
  #(ns);
  rst_n = 1'b1;
  ring_rst_n = 1'b1;
endtask

localparam real RST_MIN_NS = 120.2;
localparam real RING_RST_MIN_NS = 160.2;

// Workload run
task automatic case_workload();
  int phases [NPORT] = '{0, 37, 77, 101};
  int edges, worst;
  load_loop("loop_workload.hex");
  watchdog_cycles = 30000 + 800 * (NDWELL + last_dwell(19));
  start_up();
  for (int p = 0; p < NPORT; p++) set_port(p, 1, 0, leak_plan(p, 0), 1, workload_delays[p]);
  for (int p = 0; p < NPORT; p++) traffic_on(p, phases[p]);
  clk_wait(300);

  // Check nominal estimates
  for (int p = 0; p < NPORT; p++) begin
    check_estimate(p, 0, "before the first sweep");
    check_estimate(p, 2 * random_range(0, 127) + 1, "before the first sweep");
    check_estimate(p, 255, "before the first sweep");
  end

  // Run sweeps through the window
  set_sweep(1, 64, 4);
  workload_start_ns = $realtime;
  window_start = cyc;
  est_reader_on = 1'b1;
  leak_scheduler_on = 1'b1;
  fork
    estimate_reader(3000);
    leak_scheduler();
  join_none
  wait_dwell(1, last_dwell(19) + 1);

  // Read the sweep status mid-dwell
  begin
    int          c0;
    bit [3:0]    mask;
    logic [31:0] v;
    int j, done;
    wait_rise(c0, mask);
    clk_wait(LAG + 4);
    j = sweep.j;
    done = sweep.completed;
    ring_read('h00C, v);
    if (v != {16'(done), 8'(j), 8'h01})
      fail($sformatf("SWEEP_STS read in the dwell from cycle %0d reads %08h, expected %0d sweeps, dwell %0d, running",
                     c0, v, done, j));
  end
  window_end = cyc;
  workload_end_ns = $realtime;
  est_reader_on = 1'b0;
  leak_scheduler_on = 1'b0;
  while (ring_busy) ring_wait(1);
  clk_wait(600);
  settle();
  if (sweep.completed < 1) fail("workload: first sweep did not complete");
  if (fit_count < 4 * 140) fail($sformatf("workload: only %0d fits", fit_count));
  for (int p = 0; p < NPORT; p++) begin
    worst = edge_mismatch(p, edges);
    if (edges < 100) fail($sformatf("workload: only %0d fitted bin edges on port %0d", edges, p));
    if (worst > 288)
      fail($sformatf("workload: port %0d equalized response differs by %0d / 65536 across a bin edge (bound 288)",
                     p, worst));
  end
  leak_summary();
  print_workload_figures();
endtask


// Idle run
real idle_start_ns = 0.0;
real idle_end_ns = 0.0;

task automatic case_idle();
  int       c0;
  bit [3:0] mask;
  load_loop("loop_flat.hex");
  watchdog_cycles = 22000;
  start_up();
  for (int p = 0; p < NPORT; p++) set_port(p, 1, 0, 2, 1, 20);
  set_sweep(0, 8, 4);
  clk_wait(100);

  // Measure the idle window
  $display("[%0t] cycle %0d: idle window", $time, cyc);
  idle_start_ns = $realtime;
  clk_wait(4000);
  idle_end_ns = $realtime;
  for (int p = 0; p < NPORT; p++) expect_reg('h008 + p, 32'h1, "idle");
  expect_reg('h00C, 32'h0, "idle");

  // Stop traffic mid-dwell
  for (int p = 0; p < NPORT; p++) traffic_on(p, 31 * p);
  set_sweep(1, 8, 4);
  wait_rise(c0, mask);
  wait_rise(c0, mask);
  clk_wait(120);
  $display("[%0t] cycle %0d: traffic stops mid-dwell", $time, cyc);
  for (int p = 0; p < NPORT; p++) traffic_on_port[p] = 1'b0;
  wait_fall();
  $display("[%0t] cycle %0d: dwell timed out after %0d cycles", $time, cyc, cyc - c0);
  if (cyc - c0 < 128 * 8 - 16) fail("idle: dwell without traffic ended before its timeout");
  set_sweep(0, 8, 4);
  while (pilot_on != 0) @(negedge clk);
  clk_wait(300);
  $display("[%0t] cycle %0d: idle after the stopped sweep", $time, cyc);
  clk_wait(3000);
  if (pilot_on != 0) fail("idle: pilot still on");
  begin
    logic [31:0] v;
    ring_read('h00C, v);
    if (v[0] != 1'b0 || v[31:16] != 16'h0)
      fail($sformatf("idle: SWEEP_STS reads %08h after the sweep stopped, expected not running, no sweeps", v));
  end
  for (int p = 0; p < NPORT; p++) begin
    logic [31:0] v;
    ring_read('h008 + p, v);
    if (v[1:0] != 2'b01 || !errors_match(p, v))
      fail($sformatf("idle: PORT_STS %0d reads %08h, expected ready, not active, %0d frame errors", p,
                     v, frame_errors[p]));
  end
  settle();
  $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
  $display("FIGURE idle_end_ns %0.1f", idle_end_ns);
endtask

// Reset run
task automatic case_reset();
  logic [4:0][31:0] want;
  logic [31:0] v;
  bit [47:0]   back;
  int phases [NPORT] = '{3, 50, 90, 120};
  load_loop("loop_workload.hex");
  watchdog_cycles = 40000;
  start_up();
  for (int p = 0; p < NPORT; p++) set_port(p, 1, int'(p == 2), 0, 1, 20 + 7 * p);
  set_sweep(1, 16, 4);
  for (int p = 0; p < NPORT; p++) traffic_on(p, phases[p]);
  wait_dwell(0, 6);
  want = cfg_latest();
  expect_config(want, "before the resets");

  // Reset the ring domain alone
  $display("[%0t] cycle %0d: ring reset alone", $time, cyc);
  @(negedge ring_clk);
  #(3.0);
  pulse_ring_rst(RING_RST_MIN_NS);
  ring_any_hop = 1'b1;
  ring_frame({1'b1, 3'd0, 12'h000, port_cfg_value(1, 1, 9, 3, 300)}, back);
  ring_any_hop = 1'b0;
  if (back[31:0] != port_cfg_value(1, 1, 9, 3, 300))
    fail($sformatf("frame during the ring copy came out changed: %h", back));
  ring_wait(8);
  expect_config(want, "after the ring reset and a frame during its copy");

  // Write one register
  want[3][7:4] = 4'd1;
  ring_write(3, want[3]);
  expect_config(want, "one write after the ring reset");
  clk_wait(1500);

  // Reset the sample domain alone
  $display("[%0t] cycle %0d: sample-domain reset alone", $time, cyc);
  @(negedge clk);
  #(1.3);
  pulse_rst(RST_MIN_NS);
  ring_read(1, v);
  if (v != 32'h0 && v != PORT_CFG_RESET && v != want[1])
    fail($sformatf("read right after the sample-domain reset: %08h", v));
  clk_wait(READY_MAX + 40);
  expect_config(want, "configuration after the reload");
  for (int p = 0; p < NPORT; p++) check_estimate(p, 200 + p, "estimates after reset");
  wait_dwell(0, 5);

  // Read while the sample domain is in reset
  $display("[%0t] cycle %0d: read in reset", $time, cyc);
  rst_n = 1'b0;
  ring_read(1, v);
  if (v != 32'h0) fail($sformatf("PORT_CFG read with the sample domain in reset returned %08h", v));
  ring_read('h009, v);
  if (v != 32'h0) fail($sformatf("PORT_STS read with the sample domain in reset returned %08h", v));
  rst_n = 1'b1;
  clk_wait(READY_MAX + 40);
  expect_config(want, "configuration after a long reset");

  // Reset through the bypassed synchronizers
  $display("[%0t] cycle %0d: reset in scan mode", $time, cyc);
  scan_mode = 1'b1;
  clk_wait(200);
  @(negedge clk);
  pulse_rst(RST_MIN_NS);
  clk_wait(READY_MAX + 40);
  expect_config(want, "configuration after a reset in scan mode");
  wait_dwell(0, 2);
  scan_mode = 1'b0;

  // Reset both domains
  $display("[%0t] cycle %0d: both resets", $time, cyc);
  @(negedge clk);
  pulse_both(RING_RST_MIN_NS);
  ring_wait(24);
  clk_wait(READY_MAX + 40);
  expect_config(reset_regs(), "after both resets");
  clk_wait(800);
  if (pilot_on != 0) fail("pilot on after both resets");

  // Write during the ring copy
  $display("[%0t] cycle %0d: ring reset, write in its first cycle", $time, cyc);
  @(negedge ring_clk);
  pulse_ring_rst(RING_RST_MIN_NS);
  ring_any_hop = 1'b1;
  ring_frame({1'b1, 3'd0, 12'h004, sweep_cfg_value(1, 16, 4)}, back);
  ring_any_hop = 1'b0;
  ring_wait(8);
  expect_config(reset_regs(), "write during the ring copy");

  // Reach ready without traffic
  for (int p = 0; p < NPORT; p++) traffic_on_port[p] = 1'b0;
  clk_wait(40);
  @(negedge clk);
  pulse_rst(RST_MIN_NS);
  clk_wait(READY_MAX);
  for (int p = 0; p < NPORT; p++) expect_reg('h008 + p, 32'h1, "ready after a reset without traffic");
  settle();
endtask

// Reset transfer run
task automatic case_reset_cdc();
  logic [31:0] v, first;
  logic [4:0][31:0] cur;
  bit [47:0] back;
  int phases [NPORT] = '{7, 40, 80, 110};
  int ring_new [2] = '{0, 0};
  int cdc_first [3] = '{-1, -6, 4};
  int cdc_last [3] = '{10, 54, 30};
  load_loop("loop_workload.hex");
  watchdog_cycles = 200000;
  start_up();
  for (int p = 0; p < NPORT; p++) set_port(p, 1, 0, 0, 1, 20);
  set_sweep(1, 16, 4);
  for (int p = 0; p < NPORT; p++) traffic_on(p, phases[p]);
  wait_dwell(0, 4);

  // Step ring resets by ring cycles, sample-domain resets by clk cycles, then ring resets by clk cycles
  // Kind 2 places ring_rst_n in each clk cycle around the clk side's load and acknowledge,
  // which ring-cycle steps hit at only two clk phases.
  for (int kind = 0; kind < 3; kind++) begin
    for (int d = cdc_first[kind]; d <= cdc_last[kind]; d += (kind == 1 && d >= 36) ? 6 : 1) begin
      int target = (kind == 1) ? 1 : 0;
      logic [31:0] old_value, new_value;
      int lo;
      cur = cfg_latest();
      old_value = cur[target];
      new_value = old_value;
      if (kind != 1) new_value[1] = ~old_value[1];
      else new_value[11:8] = (old_value[11:8] == 4'd1) ? 4'd2 : 4'd1;

      // Reset d cycles after the write
      // Leave the model unsure of the written value until it is read back.
      shadow_regs[target] = new_value;
      lo = cyc + int'((47.0 * 40.0) / period_ns);
      cfg_change(shadow_regs, lo, 1000000000);
      fork
        ring_frame({1'b1, 3'd0, 12'(target), new_value}, back);
        begin
          int t0 = cyc;
          while (ring_last_bit_cycle < t0) @(negedge clk);
          if (kind == 0) begin
            repeat (d + 1) @(negedge ring_clk);
            #(2.0);
            pulse_ring_rst(RING_RST_MIN_NS);
          end else if (kind == 1) begin
            repeat (d + 6) @(negedge clk);
            #(0.7);
            pulse_rst(RST_MIN_NS);
          end else begin
            repeat (d + 6) @(negedge clk);
            #(0.7);
            pulse_ring_rst(RING_RST_MIN_NS);
          end
        end
      join
      ring_wait(24);

      // Compare clk side and shadow
      ring_read(target, first);
      if (kind == 1 && first != new_value)
        fail($sformatf("reset %0d cycles after the write: PORT_CFG %0d reads %08h, expected %08h after the reload",
                       d, target, first, new_value));
      if (kind != 1 && first != new_value && first != old_value)
        fail($sformatf("ring reset %0d %s cycles after the write: PORT_CFG %0d reads %08h, expected %08h or %08h",
                       d, (kind == 0) ? "ring" : "clk", target, first, old_value, new_value));
      cur = cfg_latest();
      cur[target] = first;
      cfg_change(cur, cyc, cyc);
      shadow_regs = cur;
      if (kind == 0 || d % ((kind == 1) ? 6 : 3) == 0) begin
        ring_write(3, cur[3]);
        ring_read(target, v);
        if (v != first)
          fail($sformatf("reset %0d cycles after the write: PORT_CFG %0d changed from %08h to %08h on a later write",
                         d, target, first, v));
      end
      if (verbose) $display("cycle %0d: %s reset at +%0d: %s", cyc, (kind == 1) ? "sample" : "ring", d,
                            (first == new_value) ? "new value" : "old value");
      if (kind != 1 && first == new_value) ring_new[kind / 2]++;
    end
  end
  $display("bench note: ring resets after a write: %0d of %0d by ring cycles and %0d of %0d by clk cycles kept the new value",
           ring_new[0], cdc_last[0] - cdc_first[0] + 1, ring_new[1], cdc_last[2] - cdc_first[2] + 1);
  if (ring_new[1] == 0 || ring_new[1] > cdc_last[2] - cdc_first[2])
    fail("ring resets by clk cycles did not reach both sides of the write's load");

  // Pulse ring_rst_n in each clk cycle of a read's request and answer
  // Read SWEEP_CFG and then PORT_CFG 1, so that a reply left over from the cut read shows.
  $display("[%0t] cycle %0d: ring reset in each clk cycle of a read", $time, cyc);
  cur = cfg_latest();
  for (int d = 0; d <= 26; d++) begin
    read_with_reset(4, d, 2, v);
    ring_wait(8);
    expect_reg(1, cur[1], $sformatf("read after a ring reset %0d clk cycles into a read of SWEEP_CFG", d));
  end
  expect_config(cur, "after ring resets in reads");
  wait_dwell(0, sweep.j + 2);
  settle();
endtask

// Fairness run
task automatic case_fairness();
  load_loop("loop_corner.hex");
  loop_neighbour = 0;
  watchdog_cycles = 16000;
  start_up();
  for (int p = 0; p < NPORT; p++) set_port(p, 1, 0, 0, 1, 24);
  set_sweep(1, 16, 4);
  for (int p = 0; p < NPORT; p++) traffic_on(p, 5);
  wait_dwell(0, 8);
  settle();
  if (figure_fit_wait != 4)
    fail($sformatf("fairness: with four ports queued at once the last was served on fit %0d, expected 4",
                   figure_fit_wait));

  // Stagger ports 0 and 2
  $display("[%0t] cycle %0d: port 0 staggered", $time, cyc);
  gap(0, 45);
  wait_dwell(0, 12);
  gap(2, 70);
  wait_dwell(0, 16);
  settle();
  if (rr_witness_max >= 4) fail("fairness: a port saw four grants to others");
endtask

// Frame marker run
task automatic case_frames();
  int          c0;
  int          reps;
  logic [31:0] v;
  load_loop("loop_workload.hex");
  watchdog_cycles = 40000;
  start_up();
  for (int p = 0; p < NPORT; p++) set_port(p, 1, 0, 0, 1, 24);
  set_sweep(1, 16, 3);
  traffic_period[3] = 127;
  for (int p = 0; p < NPORT; p++) traffic_on(p, 20 * p);
  while (!dropped_seen[3]) clk_wait(32);
  clk_wait(200);
  ring_read('h00B, v);
  if (!v[2]) fail($sformatf("port 3 with a frame error in every dwell not dropped: PORT_STS %08h", v));
  wait_dwell(0, 3);

  // Misplace markers inside dwells
  for (int k = 0; k < 6; k++) begin
    int p = k % 3;
    wait_rise_with(p, c0);
    clk_wait(24 + 200 + 17 * k);
    reps = dwell_repeats;
    case (k / 3)
      0: case (p)
           0: traffic_early[p] = 50 + k;
           1: traffic_late[p] = 9 + k;
           default: traffic_double[p] = 1;
         endcase
      default: case (p)
           0: traffic_double[p] = 1;
           1: traffic_early[p] = 100;
           default: traffic_late[p] = 3;
         endcase
    endcase
    $display("[%0t] cycle %0d: marker error on port %0d", $time, cyc, p);
    wait_fall();
    clk_wait(LAG + 200);
    if (dwell_repeats == reps) fail($sformatf("marker error on port %0d: dwell not repeated", p));
  end

  // Misplace markers between dwells
  wait_fall();
  traffic_double[1] = 2;
  traffic_early[2] = 64;
  wait_dwell(0, sweep.j + 3);
  traffic_on_port[3] = 1'b0;
  clk_wait(600);
  for (int p = 0; p < NPORT; p++) begin
    ring_read('h008 + p, v);
    if (!errors_match(p, v) || v[2] != (p == 3))
      fail($sformatf("PORT_STS %0d reads %08h: %0d frame errors, dropped %0d expected", p, v,
                     frame_errors[p], p == 3));
  end
  settle();
endtask

// Fault run
task automatic case_faults();
  int c0;
  int deltas2 [5] = '{-40, -12, -3, 0, 3};
  int deltas3 [4] = '{-11, -10, -9, -8};
  int          timeout = 12;
  logic [31:0] v;
  load_loop("loop_workload.hex");
  watchdog_cycles = cyc + 60000;
  start_up();
  for (int p = 0; p < NPORT; p++) set_port(p, 1, 0, 0, 1, 24);
  set_sweep(1, timeout, 4);
  for (int p = 0; p < NPORT; p++) traffic_on(p, 33 * p);
  wait_dwell(0, 3);

  // Stop port 1 mid-dwell
  wait_rise_with(1, c0);
  clk_wait(150);
  traffic_on_port[1] = 1'b0;
  $display("[%0t] cycle %0d: port 1 stops mid-dwell", $time, cyc);
  while (!dropped_seen[1]) clk_wait(32);
  ring_read('h009, v);
  if (!v[2]) fail($sformatf("port 1 stopped mid-dwell not dropped: PORT_STS %08h", v));
  wait_dwell(0, sweep.j + 2);
  traffic_on_port[1] = 1'b1;

  // Restart the sweep, which clears the drop
  $display("[%0t] cycle %0d: sweep restarted after port 1 was dropped", $time, cyc);
  set_sweep(0, timeout, 4);
  wait_fall();
  clk_wait(300);
  set_sweep(1, timeout, 4);
  wait_rise_with(1, c0);
  ring_read('h009, v);
  if (v[2] || !v[0]) fail($sformatf("PORT_STS 1 reads %08h in the first dwell of a new sweep, expected ready and not dropped", v));

  // End dwells at the timeout
  for (int port = 2; port <= 3; port++) begin
    int count = (port == 2) ? 5 : 4;
    for (int n = 0; n < count && !dropped_seen[port]; n++) begin
      int delta = (port == 2) ? deltas2[n] : deltas3[n];
      int m1, last, target, g;
      wait_rise_with(port, c0);
      clk_wait(20);
      #(0.1);
      m1 = next_marker(port, cyc - 1);
      while (m1 < c0 + 24) m1 += 128;
      last = m1 + 3 * 128 + dwell_bin[NCOR - 1];
      target = c0 - 2 + 128 * timeout + delta;
      g = target - last;
      $display("[%0t] cycle %0d: port %0d dwell to end %0d cycles from its timeout", $time, cyc, port, delta);
      if (g > 0) begin
        fork
          automatic int q = port;
          automatic int len = g;
          gap(q, len);
        join_none
      end

      // Check active bits while only this port's dwell runs
      while (cyc < c0 + 800) clk_wait(8);
      ring_read('h008 + port, v);
      if (v[1] != 1'b1) fail($sformatf("PORT_STS %0d not active in its dwell: %08h", port, v));
      ring_read('h008, v);
      if (v[1] != 1'b0) fail($sformatf("PORT_STS 0 active after its estimate: %08h", v));
      wait_fall();
      clk_wait(LAG + 40);
      if (dropped_seen[port]) begin
        int       c1;
        bit [3:0] mask;
        wait_rise(c1, mask);
        clk_wait(LAG + 4);
        for (int i = 0; i < dwell_tones; i++)
          check_estimate(port, 2 * dwell_bin[i] + dwell_parity, "next dwell's point after an abort");
      end
      for (int i = 0; i < NCOR; i++)
        check_estimate(port, cor_point[port][i], "point of the dwell at the timeout");
    end
  end
  wait_dwell(0, sweep.j + 2);
  settle();
  if (abort_gap_min < 16)
    fail($sformatf("a dwell started %0d cycles after an abort, within the 16 cycles of ignored estimates",
                   abort_gap_min));
endtask

// Review run
task automatic case_review();
  int       c0;
  bit [3:0] mask;
  int       delay = 200;
  int gaps [3] = '{300, 430, 700};
  load_loop("loop_workload.hex");
  loop_memory_i = 7000;
  loop_memory_q = -3000;
  loop_neighbour = 4;
  watchdog_cycles = 40000;
  start_up();
  for (int p = 0; p < NPORT; p++) set_port(p, 1, 0, 1, 1, delay);
  set_sweep(1, 16, 4);
  for (int p = 0; p < NPORT; p++) traffic_on(p, 29 * p + 3);

  // Place markers at the loop delay
  for (int n = 0; n < 12; n++) begin
    wait_rise(c0, mask);
    @(posedge clk);
    #(0.1);
    for (int p = 0; p < NPORT; p++) begin
      int offset = ((n + p) % 4) - 1;
      int want = c0 + delay + offset;
      int next = next_marker(p, cyc - 1);
      if (mask[p] && want > next) begin
        fork
          automatic int q = p;
          automatic int len = want - next;
          gap(q, len);
        join_none
      end
    end
  end
  wait_fall();
  $display("bench note: first settling marker at the loop delay %0d times, one cycle after %0d times, with a marker one cycle before it %0d times",
           settle_at[0], settle_at[1], settle_before);
  if (settle_at[0] == 0 || settle_before == 0) fail("review: marker placement around the loop delay not reached");

  // Start dwells on a silent port
  foreach (gaps[n]) begin
    bit done = 1'b0;
    while (!done) begin
      @(negedge clk);
      done = dwell_open && dwell_mask[0] && cor_done[0][0] && cor_done[0][NCOR - 1];
    end
    traffic_on_port[0] = 1'b0;
    wait_rise_with(0, c0);
    clk_wait(gaps[n]);
    traffic_on_port[0] = 1'b1;
    $display("[%0t] cycle %0d: port 0 back %0d cycles into the dwell", $time, cyc, cyc - c0);
  end

  // Bypass ports 1 and 3 over fitted taps
  set_port(1, 1, 1, 1, 1, delay);
  set_port(3, 1, 1, 1, 1, delay);
  wait_dwell(0, sweep.j + 2);
  set_port(1, 1, 0, 1, 1, delay);
  set_port(3, 1, 0, 1, 1, delay);
  wait_dwell(0, sweep.j + 1);
  settle();
endtask

// Register ring run
task automatic case_ring();
  int words [3] = '{0, 127, 255};
  int unmapped [6] = '{'h005, 'h007, 'h00D, 'h010, 'h0FF, 'h500};
  logic [31:0] v;
  int          c0;
  bit [3:0]    mask;
  longint      samples;
  load_loop("loop_workload.hex");
  watchdog_cycles = 120000;
  start_up();

  // Check reset values
  expect_config(reset_regs(), "reset values");
  for (int p = 0; p < NPORT; p++) expect_reg('h008 + p, 32'h1, "ready without traffic");
  expect_reg('h00C, 32'h0, "sweep status after reset");
  for (int p = 0; p < NPORT; p++)
    foreach (words[n]) check_estimate(p, words[n], "before any sweep");

  // Read with the clk domain stopped
  // A read that the clk side does not answer returns 0, and so does a read while the first is
  // still open. Once clk runs again, the next read must return its own register.
  $display("[%0t] cycle %0d: reads with clk stopped", $time, cyc);
  @(negedge clk);
  clk_hold = 1'b1;
  expect_reg(0, 32'h0, "read with clk stopped");
  expect_reg(4, 32'h0, "second read with clk stopped");
  clk_hold = 1'b0;
  clk_wait(20);
  expect_reg('h008, 32'h1, "first read after clk restarts");
  expect_reg(4, SWEEP_CFG_RESET, "second read after clk restarts");

  // Write read-only addresses
  foreach (unmapped[n]) expect_reg(unmapped[n], 32'h0, "unmapped address");
  ring_frame({1'b1, 3'd0, 12'h008, 32'hFFFF_FFFF}, frame_back);
  ring_frame({1'b1, 3'd0, 12'h00C, 32'hFFFF_FFFF}, frame_back);
  ring_frame({1'b1, 3'd0, 12'h100, 32'h1234_5678}, frame_back);
  ring_frame({1'b1, 3'd0, 12'h010, 32'hFFFF_FFFF}, frame_back);
  ring_frame({1'b1, 3'd0, 12'h4FF, 32'h0000_0001}, frame_back);
  expect_config(reset_regs(), "after writes to read-only and unmapped addresses");
  expect_reg('h008, 32'h1, "PORT_STS after a write to it");
  check_estimate(0, 0, "estimate word after a write to it");
  check_estimate(3, 255, "estimate word after a write to it");

  // Check unused bits
  ring_write(0, 32'hFFFF_FFFE);
  expect_reg(0, 32'hFFFF_FFFE & PORT_CFG_MASK, "unused bits");
  ring_write(4, 32'hFFFF_FFFE);
  expect_reg(4, 32'hFFFF_FFFE & SWEEP_CFG_MASK, "unused bits");
  ring_write(0, PORT_CFG_RESET);
  ring_write(4, SWEEP_CFG_RESET);

  // Pass frames for other nodes
  for (int h = 1; h < 8; h++) begin
    if (h % 2 != 0) ring_write(1, port_cfg_value(1, 1, h, h, 100 + h), h);
    else ring_read(1, v, h);
  end
  expect_config(reset_regs(), "after frames for other nodes");

  // Check taken-as values, with port 2 left out of sweeps
  for (int p = 0; p < NPORT; p++) set_port(p, int'(p != 2), 0, 0, 2, 15);
  traffic_period[1] = 127;
  for (int p = 0; p < NPORT; p++) traffic_on(p, 40 * p);
  set_sweep(1, 20, 0);
  for (int p = 0; p < NPORT; p++) begin
    int t0;
    wait_rise(c0, mask);
    clk_wait(20);
    t0 = cyc;
    ring_read('h008 + p, v);
    if (v[1] != mask[p] || v[2] != (p == 1 && !mask[1]))
      fail($sformatf("PORT_STS %0d read from cycle %0d to %0d in a dwell from cycle %0d for ports %b: %08h",
                     p, t0, cyc, c0, mask, v));
  end
  wait_rise(c0, mask);
  clk_wait(20);
  ring_read('h00C, v);
  if (v[0] != 1'b1 || v[15:8] != 8'(sweep.j) || v[31:16] != 16'(sweep.completed))
    fail($sformatf("SWEEP_STS mid-dwell reads %08h, expected running, dwell %0d, %0d sweeps", v, sweep.j,
                   sweep.completed));

  // Check timeout 0
  set_sweep(0, 0, 4);
  wait_fall();
  clk_wait(300);
  set_sweep(1, 0, 4);
  wait_rise(c0, mask);
  wait_fall();
  if (cyc - c0 < 120 || cyc - c0 > 140)
    fail($sformatf("dwell with SWEEP_CFG.timeout 0 lasted %0d cycles, expected 128", cyc - c0));
  set_sweep(0, 20, 4);
  traffic_on_port[1] = 1'b0;
  clk_wait(400);
  for (int p = 0; p < NPORT; p++) begin
    ring_read('h008 + p, v);
    if (!errors_match(p, v))
      fail($sformatf("PORT_STS %0d reads %0d frame errors, expected %0d", p, v[31:16], frame_errors[p]));
  end

  // Wrap port 2's frame-error count
  // A marker on every sample is a frame error on every sample but the first.
  $display("[%0t] cycle %0d: a marker on every sample of port 2", $time, cyc);
  for (int p = 0; p < NPORT; p++) traffic_on_port[p] = 1'b0;
  samples = traffic_samples[2];
  traffic_period[2] = 1;
  traffic_on(2, 0);
  clk_wait(65536 + 64);
  traffic_on_port[2] = 1'b0;
  clk_wait(100);
  ring_read('h00A, v);
  if (traffic_samples[2] - samples < 65537 || !errors_match(2, v))
    fail($sformatf("PORT_STS 2 reads %0d frame errors after %0d markers in a row, expected %0d", v[31:16],
                   traffic_samples[2] - samples, frame_errors[2]));
  settle();
endtask

`include "kgde_tb_edges.svh"
`include "kgde_tb_held.svh"
`include "kgde_tb_disable.svh"
`include "kgde_tb_fit.svh"
`include "kgde_tb_timeout.svh"

task automatic run_case(string name);
  case (name)
    "workload": case_workload();
    "idle": case_idle();
    "reset": case_reset();
    "reset_cdc": case_reset_cdc();
    "fairness": begin case_fairness(); case_fit_slot(); end
    "frames": case_frames();
    "faults": case_faults();
    "review": begin case_review(); case_timeout_lowered(); end
    "ring": case_ring();
    "taps": case_taps();
    "reset_min": begin case_reset_min(); case_ring_reset_held(); end
    "ring_reset_held": case_ring_reset_held();
    "ring_edges": case_ring_edges();
    "disable": begin case_disable(); case_faults(); end
    "fit_slot": case_fit_slot();
    "timeout_lowered": case_timeout_lowered();
    default: fail($sformatf("unknown test %s", name));
  endcase
endtask
