// Fit slot runs

int slot_gaps = 0;
int slot_probes [2] = '{0, 0};
int slot_waited = 0;
int slot_spacing_max = 0;
bit slot_running = 1'b0;

// Delay the second correlator's last sample by three cycles
// Its estimate and the third then reach the store while the fit of the first correlator's
// bin reads it.
task automatic slot_gap(int p);
  while (slot_running) begin
    int b;
    @(negedge clk);
    if (NCOR < 2 || !dwell_open || dwell_parity != 1 || !dwell_mask[p] || dwell_tones < 2) continue;
    if (!cor_armed[p][1] || cor_done[p][1] || cor_samples[p][1] != (1 << cor_dwell[p][1]) - 1) continue;
    b = cor_bin[p][1];
    do begin
      @(posedge clk);
      #(0.1);
    end while (traffic_bin[p] != b);
    traffic_on_port[p] = 1'b0;
    clk_wait(3);
    #(0.1);
    traffic_on_port[p] = 1'b1;
    slot_gaps++;
    while (dwell_open) @(negedge clk);
  end
endtask

// Place a marker at fit_start + 66 or + 67
// The port is held silent after the fit so that its next marker reaches the rx pins in the
// first or second cycle in which the new taps must be in use.
task automatic slot_probe(int p);
  while (slot_running) begin
    int m, b, left, hold, offset;
    do @(negedge clk); while (slot_running && !(fit_start && int'(fit_port) == p));
    if (!slot_running) break;
    m = cyc;
    b = int'(fit_bin);
    offset = TAP_DELAY + (slot_probes[0] + slot_probes[1]) % 2;
    @(posedge clk);
    #(0.1);
    left = (128 - traffic_bin[p]) % 128;
    hold = m + offset - (cyc + left);
    if (hold < 0) continue;
    traffic_on_port[p] = 1'b0;
    clk_wait(hold);
    #(0.1);
    traffic_on_port[p] = 1'b1;
    while (traffic_bin[p] != 1) @(negedge clk);
    if (traffic_last_marker[p] - m == TAP_DELAY || traffic_last_marker[p] - m == TAP_DELAY + 1) begin
      slot_probes[traffic_last_marker[p] - m - TAP_DELAY]++;
      $display("[%0t] cycle %0d: marker of port %0d at fit_start + %0d for bin %0d", $time, cyc, p,
               traffic_last_marker[p] - m, b);
    end
  end
endtask

// Measure the spacing of fits granted while a bin waits
// A bin queued less than 64 cycles after the last fit waits for the next slot, which opens
// exactly 64 cycles after that fit.
task automatic slot_spacing();
  int last = -1;
  int queued = 0;
  int since = 0;
  while (slot_running) begin
    @(negedge clk);
    if (fit_start) begin
      if (last >= 0 && queued > 0 && since < last + 64) begin
        slot_waited++;
        if (cyc - last > slot_spacing_max) slot_spacing_max = cyc - last;
        if (cyc - last != 64)
          fail($sformatf("cycle %0d: fit granted %0d cycles after the last with a bin queued since cycle %0d",
                         cyc, cyc - last, since));
      end
      last = cyc;
      queued--;
      since = cyc;
    end
    if (queued == 0 && fit_queued != 0) since = cyc;
    queued += $countones(fit_queued);
  end
endtask

task automatic case_fit_slot();
  int last_bin = (NCOR > 1) ? 80 : 58;
  load_loop("loop_workload.hex");
  watchdog_cycles = cyc + 20000 + 700 * 2 * (last_bin / NCOR);
  start_up();
  set_port(1, 1, 0, 0, 1, 16);
  set_sweep(1, 16, 4);
  traffic_on(1, 40);
  slot_running = 1'b1;
  fork
    slot_gap(1);
    slot_probe(1);
    slot_spacing();
  join_none

  // Sweep port 1 alone
  // Markers can be placed at fit_start + 66 only from about bin 50 on, where the last
  // frame's sample of the bin leaves time for them.
  wait_dwell(0, 2 * (last_bin / NCOR) + 2);
  slot_running = 1'b0;
  settle();
  $display("bench note: %0d dwells with a late second estimate, %0d fits granted while a bin waited (longest spacing %0d cycles), markers at fit_start + 66 and + 67: %0d and %0d",
           slot_gaps, slot_waited, slot_spacing_max, slot_probes[0], slot_probes[1]);
  if (NCOR > 1 && slot_gaps < 10) fail($sformatf("fit slot: only %0d dwells with a late second estimate", slot_gaps));
  if (slot_probes[0] < 2 || slot_probes[1] < 2)
    fail($sformatf("fit slot: markers at fit_start + 66 and + 67 placed %0d and %0d times, expected 2 each",
                   slot_probes[0], slot_probes[1]));
  if (NCOR > 1 && slot_waited < 4) fail($sformatf("fit slot: only %0d fits granted while a bin waited", slot_waited));
endtask
