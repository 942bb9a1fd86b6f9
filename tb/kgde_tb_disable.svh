// Port disable runs

// Disable port 1 inside a dwell and check the first dwell of the next sweep
// Traffic stops before each disable, so the dwell can never end with its own last sample.
task automatic case_disable();
  int c0;
  int delay = 24;
  load_loop("loop_workload.hex");
  watchdog_cycles = cyc + 40000;
  start_up();
  set_port(1, 1, 0, 0, 2, delay);
  set_sweep(1, 12, 4);
  traffic_on(1, 9);
  wait_dwell(0, 3);

  // Disable the port in a dwell and let it time out
  wait_rise_with(1, c0);
  clk_wait(200);
  traffic_on_port[1] = 1'b0;
  set_port(1, 0, 0, 0, 2, delay);
  $display("[%0t] cycle %0d: port 1 disabled %0d cycles into dwell %0d", $time, cyc, cyc - c0, sweep.j);
  wait_fall();
  clk_wait(300);

  // Enable it again and check the first dwell's points
  set_port(1, 1, 0, 0, 2, delay);
  traffic_on_port[1] = 1'b1;
  wait_rise_with(1, c0);
  wait_fall();
  clk_wait(LAG + 40);
  for (int i = 0; i < NCOR; i++) check_estimate(1, 2 * i, "first dwell after a disable in a dwell");

  // Disable the port and stop the sweep in a dwell
  wait_rise_with(1, c0);
  clk_wait(200);
  traffic_on_port[1] = 1'b0;
  set_port(1, 0, 0, 0, 2, delay);
  set_sweep(0, 12, 4);
  $display("[%0t] cycle %0d: port 1 disabled and the sweep stopped %0d cycles into dwell %0d", $time, cyc,
           cyc - c0, sweep.j);
  wait_fall();
  clk_wait(300);

  // Enable both again and check the first dwell's points
  set_sweep(1, 12, 4);
  set_port(1, 1, 0, 0, 2, delay);
  traffic_on_port[1] = 1'b1;
  wait_rise_with(1, c0);
  wait_fall();
  clk_wait(LAG + 40);
  for (int i = 0; i < NCOR; i++)
    check_estimate(1, 2 * i, "first dwell after a disable and a run stop in a dwell");
  disable_at_last_sample(delay);
  settle();
endtask

// Time the clk-side load of a ring write
// PORT_CFG changes at the fourth clk edge after the ring edge 140 ns past the write's last bit.
real last_clk_rise_ns = 0.0;

always @(posedge clk) last_clk_rise_ns = $realtime;

function automatic int load_cycle(real last_bit_ns);
  int edges = int'($ceil((last_bit_ns + 140.0 - last_clk_rise_ns) / period_ns));
  return cyc + edges + 3;
endfunction

// Disable port 1 in the cycle that its correlator would take its last sample
// A sample driven two cycles before the load meets the partition's registered disable, so it is
// not taken and the dwell times out with no estimate and drops the port.
localparam int DISABLE_SAMPLE_LEAD = 2;

task automatic disable_at_last_sample(int delay);
  int          c0, b, k, load, resume;
  real         first_bit_ns;
  logic [31:0] v;

  // Wait for one sample left in a dwell
  wait_rise_with(1, c0);
  clk_wait(LAG + 2);
  b = dwell_bin[0];
  k = cor_point[1][0];
  while (!(cor_accumulating[1][0] && cor_samples[1][0] == (1 << cor_dwell[1][0]) - 1)) @(negedge clk);

  // Hold the sample back and disable the port
  // The model is told here that the dwell gives no estimate, since it does not follow enables.
  traffic_on_port[1] = 1'b0;
  for (int i = 0; i < NCOR; i++) cor_armed[1][i] = 1'b0;
  fork
    set_port(1, 0, 0, 0, 2, delay);
  join_none

  // Send the sample so that it meets the disable
  wait (ring_bit == 1);
  first_bit_ns = $realtime;
  @(posedge clk);
  load = load_cycle(first_bit_ns + 47 * 40.0);
  resume = load - DISABLE_SAMPLE_LEAD - (b - traffic_bin[1] + 128) % 128;
  while (cyc < resume) @(posedge clk);
  traffic_on_port[1] = 1'b1;
  $display("[%0t] cycle %0d: port 1 disabled in cycle %0d with the last sample of bin %0d", $time, cyc, load, b);

  // Check the timeout and the store
  wait_fall();
  clk_wait(LAG + 40);
  ring_read('h009, v);
  if (!v[2]) fail($sformatf("port 1 disabled at its last sample not dropped: PORT_STS %08h", v));
  check_estimate(1, k, "point of a dwell disabled at its last sample");
endtask
