// Timeout runs

// Lower the timeout of a running dwell
// Port 0 goes silent once its dwell starts, and the new timeout has passed when it loads.
task automatic lower_timeout(int start_frames, int new_frames, int after);
  int       c0;
  int       written;
  int       drops = port_drops;
  wait_rise_with(0, c0);
  traffic_on_port[0] = 1'b0;
  clk_wait(after);
  $display("[%0t] cycle %0d: timeout %0d to %0d, %0d cycles into the dwell from cycle %0d", $time, cyc,
           start_frames, new_frames, cyc - c0, c0);
  written = cyc;
  fork
    set_sweep(1, new_frames, 4);
  join_none

  // Wait for the end, at most past the timeout in force at pref_start
  while (pilot_on[0] && cyc < c0 + 128 * start_frames + 64) @(negedge clk);
  $display("[%0t] cycle %0d: dwell ended %0d cycles after its start, %0d after the write began", $time,
           cyc, cyc - c0, cyc - written);
  if (pilot_on[0])
    fail($sformatf("dwell from cycle %0d still on %0d cycles after timeout %0d was lowered to %0d", c0,
                   cyc - written, start_frames, new_frames));
  else if (cyc - written > int'(48.0 * 40.0 / period_ns) + 128)
    fail($sformatf("dwell from cycle %0d ended %0d cycles after a timeout already passed was written", c0,
                   cyc - written));

  // Check the drop in the sweep model
  // PORT_STS is not read here: with the only port dropped, the rest of the sweep runs at two cycles
  // a dwell, and at CORRELATORS = 3 the next sweep clears the bit before a ring read returns.
  for (int i = 0; i < 4000 && port_drops == drops; i++) @(negedge clk);
  if (port_drops == drops) fail($sformatf("port 0 not dropped after its dwell from cycle %0d timed out", c0));

  // Restore traffic and the timeout
  traffic_on_port[0] = 1'b1;
  set_sweep(1, start_frames, 4);
endtask

task automatic case_timeout_lowered();
  load_loop("loop_workload.hex");
  watchdog_cycles = cyc + 30000;
  start_up();
  set_port(0, 1, 0, 0, 1, 20);
  set_sweep(1, 32, 4);
  traffic_on(0, 9);
  wait_dwell(0, 2);

  // Lower to 8 frames, then to 0, taken as 1
  lower_timeout(32, 8, 1500);
  lower_timeout(32, 0, 300);
  wait_dwell(sweep.completed, sweep.j + 2);
  settle();
endtask
