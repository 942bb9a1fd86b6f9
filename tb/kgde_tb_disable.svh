// Port disable runs

// Disable port 1 inside a dwell and check the first dwell of the next sweep
// Traffic stops before each disable, so the dwell can never end with its own last sample.
task automatic case_disable();
  int c0;
  int delay = 24;
  load_loop("loop_workload.hex");
  watchdog_cycles = 40000;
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
  settle();
endtask
