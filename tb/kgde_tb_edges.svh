// Edge-case runs

// Silence a port around its next tap writes
// The port resumes with a marker at the rx pins about 64 to 72 cycles after fit_start, on
// both sides of the first marker that the write counts for, while its write is made with no
// sample arriving.
int gap_writes = 0;

task automatic write_in_gap(int p);
  int resume [5] = '{72, 64, 65, 66, 67};
  foreach (resume[n]) begin
    int m, b;
    do @(negedge clk); while (!(fit_start && int'(fit_port) == p));
    m = cyc;
    b = int'(fit_bin);
    traffic_on_port[p] = 1'b0;
    while (cyc < m + resume[n]) @(negedge clk);
    if (traffic_bin[p] != 0) traffic_early[p] = traffic_bin[p];
    traffic_on_port[p] = 1'b1;
    gap_writes++;
    $display("[%0t] cycle %0d: port %0d resumes with a marker %0d cycles after the fit of bin %0d", $time, cyc,
             p, cyc - m, b);
  end
endtask

// Tap run
task automatic case_taps();
  int c0;
  int delays [NPORT] = '{20, 24, 28, 120};
  load_loop("loop_workload.hex");

  // Saturate the first estimates of ports 1 and 2
  // Gains above 2 are outside the hex format, so they are set here.
  for (int k = 0; k < 4; k++) begin
    loop_gain_i[1][k] = 60000;
    loop_gain_q[1][k] = 2000;
    loop_gain_i[2][k] = -60000;
    loop_gain_q[2][k] = -1000;
  end
  for (int k = 4; k < 8; k++) begin
    loop_gain_i[1][k] = 3000;
    loop_gain_q[1][k] = 58000;
    loop_gain_i[2][k] = -2000;
    loop_gain_q[2][k] = -61000;
  end
  watchdog_cycles = 30000;
  start_up();

  // Leave a third of port 0's cycles empty
  traffic_valid_percent[0] = 65;
  for (int p = 0; p < NPORT; p++) set_port(p, 1, 0, 0, 1, delays[p]);
  set_sweep(1, 16, 4);
  for (int p = 0; p < NPORT; p++) traffic_on(p, 17 * p + 5);

  // Change port 3's dwell inside its dwells
  wait_rise_with(3, c0);
  $display("[%0t] cycle %0d: dwell of port 3 to 4 frames inside a dwell from cycle %0d", $time, cyc, c0);
  set_port(3, 1, 0, 0, 2, delays[3]);
  wait_rise_with(3, c0);
  $display("[%0t] cycle %0d: dwell of port 3 back to 2 frames inside a dwell from cycle %0d", $time, cyc, c0);
  set_port(3, 1, 0, 0, 1, delays[3]);

  // Write taps while port 3 is silent
  write_in_gap(3);
  settle();

  // Read the saturated estimates
  for (int k = 0; k < 8; k++) begin
    if (store_sweep[1][k] < 0 || store_sweep[2][k] < 0)
      fail($sformatf("taps: point %0d of ports 1 and 2 not measured", k));
    check_estimate(1, k, "saturated estimate");
    check_estimate(2, k, "saturated estimate");
  end
endtask

// Check a frame that left with only hop changed
function automatic void expect_passed(bit [47:0] sent, bit [47:0] back, string what);
  bit [47:0] want = sent;
  want[46:44] = sent[46:44] - 3'd1;
  if (back != want)
    fail($sformatf("%s: frame %h came back as %h, expected %h (hop decremented, the rest unchanged)",
                   what, sent, back, want));
endfunction

// Send a frame from a given rising ring_clk edge after a ring reset
// The reset must start just after a falling ring_clk edge and last 4 cycles, so that bit 0 is
// driven before the edge and, for edge 1, before the reset ends at the pin. Edge 3 is the
// first that the node's reset synchronizer lets through.
task automatic frame_after_ring_reset(bit [47:0] sent, int edge_number, output bit [47:0] back);
  repeat (2 + edge_number) @(posedge ring_clk);
  #(1.0);
  ring_any_hop = 1'b1;
  ring_frame(sent, back);
  ring_any_hop = 1'b0;
endtask

// Read while a reset pulses d cycles after the read's address
// Kind 0 pulses rst_n d clk cycles on, kind 1 ring_rst_n d ring cycles on and kind 2
// ring_rst_n d clk cycles on.
task automatic read_with_reset(int addr, int d, int kind, output logic [31:0] v);
  fork
    ring_read(addr, v);
    begin
      @(posedge ring_clk);
      while (ring_cyc < ring_start + 16) @(posedge ring_clk);
      if (kind == 1) begin
        repeat (d) @(posedge ring_clk);
        @(negedge ring_clk);
        #(2.0);
        pulse_ring_rst(RING_RST_MIN_NS);
      end else begin
        repeat (d) @(posedge clk);
        #(0.7);
        if (kind == 2) pulse_ring_rst(RING_RST_MIN_NS);
        else pulse_rst(RST_MIN_NS);
      end
    end
  join
endtask

// Minimum-length reset run
task automatic case_reset_min();
  logic [4:0][31:0] want;
  logic [31:0]      v, value;
  bit [47:0]        sent, back;
  int phases [NPORT] = '{11, 60, 95, 2};
  int               zeros, olds, resets;
  load_loop("loop_workload.hex");
  watchdog_cycles = 120000;

  // Power up from random pins into both resets at their minimum lengths
  $display("[%0t] cycle %0d: both resets at their minimum lengths from random pins", $time, cyc);
  traffic_random = 1'b1;
  ring_random = 1'b1;
  clk_wait(80);
  @(negedge ring_clk);
  #(2.0);
  sent = {1'b0, 3'd0, 12'h000, 32'h5A5A_0F0F};
  fork
    pulse_rst(RST_MIN_NS);
    pulse_ring_rst(RING_RST_MIN_NS);
    begin
      clk_wait(2);
      traffic_random = 1'b0;
      ring_random = 1'b0;
      ring_checking = 1'b1;
    end
    frame_after_ring_reset(sent, 3, back);
  join
  expect_passed(sent, back, "read in the node's first ring cycle after power-up resets");
  for (int p = 0; p < NPORT; p++) traffic_on(p, phases[p]);
  clk_wait(READY_MAX + 8);
  expect_config(reset_regs(), "after power-up resets at their minimum lengths");
  for (int p = 0; p < NPORT; p++) begin
    ring_read('h008 + p, v);
    if (v[2:0] != 3'b001 || !errors_match(p, v))
      fail($sformatf("PORT_STS %0d reads %08h after minimum-length resets, expected ready and %0d frame errors", p,
                     v, frame_errors[p]));
  end

  // Reset the sample domain alone from random sample pins
  for (int p = 0; p < NPORT; p++) set_port(p, 1, int'(p == 1), 3, 1, 30 + 10 * p);
  set_sweep(0, 16, 4);
  want = cfg_latest();
  clk_wait(100);
  $display("[%0t] cycle %0d: sample-domain reset at its minimum length from random pins, write in the first ring cycle after it",
           $time, cyc);
  traffic_random = 1'b1;
  clk_wait(40);
  @(negedge ring_clk);
  #(1.0);
  fork
    pulse_rst(RST_MIN_NS);
    begin
      clk_wait(2);
      traffic_random = 1'b0;
    end
    begin
      repeat (2) @(posedge ring_clk);
      #(1.0);
      want[2] = port_cfg_value(1, 0, 5, 2, 70);
      ring_write(2, want[2]);
    end
  join
  clk_wait(READY_MAX + 40);
  expect_config(want, "write in the first ring cycle after a sample-domain reset");
  for (int p = 0; p < NPORT; p++) check_estimate(p, 3 * p, "estimate after a minimum-length reset");

  // Reset the ring domain alone from random ring pins
  $display("[%0t] cycle %0d: ring reset at its minimum length from random ring pins, read in the node's first cycle",
           $time, cyc);
  ring_random = 1'b1;
  ring_wait(20);
  @(negedge ring_clk);
  #(2.0);
  sent = {1'b0, 3'd0, 12'h002, 32'hC3C3_1234};
  fork
    pulse_ring_rst(RING_RST_MIN_NS);
    begin
      ring_wait(1);
      ring_random = 1'b0;
    end
    frame_after_ring_reset(sent, 3, back);
  join
  expect_passed(sent, back, "read in the node's first ring cycle after a ring reset");
  ring_wait(8);
  expect_config(want, "ring reset from random ring pins");

  // Reset both domains in a sweep
  set_sweep(1, 16, 4);
  wait_dwell(0, 2);
  $display("[%0t] cycle %0d: both resets at their minimum lengths in a sweep", $time, cyc);
  @(negedge ring_clk);
  #(2.0);
  sent = {1'b1, 3'd0, 12'h004, sweep_cfg_value(1, 9, 2)};
  fork
    pulse_rst(RST_MIN_NS);
    pulse_ring_rst(RING_RST_MIN_NS);
    frame_after_ring_reset(sent, 3, back);
  join
  expect_passed(sent, back, "write in the node's first ring cycle after both resets");
  clk_wait(READY_MAX + 40);
  expect_config(reset_regs(), "after both resets in a sweep");

  // Pulse rst_n in each clk cycle of a read transfer
  set_port(1, 1, 1, 7, 3, 400);
  want = cfg_latest();
  value = want[1];
  zeros = 0;
  olds = 0;
  resets = 0;
  $display("[%0t] cycle %0d: sample-domain reset in each cycle of a read", $time, cyc);
  for (int d = -4; d < 60; d++) begin
    read_with_reset(1, d, 0, v);
    if (v == 32'h0) zeros++;
    else if (v == value) olds++;
    else if (v == PORT_CFG_RESET) resets++;
    else fail($sformatf("read with a sample-domain reset %0d cycles after its address: PORT_CFG 1 reads %08h, expected 0, %08h or %08h",
                        d, v, value, PORT_CFG_RESET));
  end
  $display("bench note: reads across a sample-domain reset: %0d zero, %0d the value, %0d the reset value", zeros,
           olds, resets);
  clk_wait(READY_MAX);
  expect_config(want, "after resets in reads");

  // Pulse ring_rst_n in each ring cycle of a read transfer
  $display("[%0t] cycle %0d: ring reset in each cycle of a read", $time, cyc);
  for (int d = -1; d < 12; d++) begin
    read_with_reset(1, d, 1, v);
    ring_wait(8);
    expect_reg(1, value, $sformatf("read after a ring reset %0d cycles into the previous read", d));
  end
  expect_config(want, "after ring resets in reads");
  settle();
endtask

// Ring node run
task automatic case_ring_edges();
  logic [4:0][31:0] want;
  logic [31:0]      v;
  bit [47:0]        sent, back;
  int cuts [2] = '{150, 200};
  int first_taken;
  load_loop("loop_workload.hex");
  watchdog_cycles = 40000;
  start_up();
  set_port(1, 1, 1, 7, 3, 400);
  want = cfg_latest();

  // Pass frames from the third and fourth ring cycles after a ring reset,
  // the first that the node's reset synchronizer lets through
  for (int edge_number = 3; edge_number <= 4; edge_number++) begin
    $display("[%0t] cycle %0d: frame from rising edge %0d after a ring reset", $time, cyc, edge_number);
    @(negedge ring_clk);
    #(2.0);
    sent = {1'b1, 3'd5, 12'hFFF, 32'hFA5A_0F0F};
    fork
      pulse_ring_rst(RING_RST_MIN_NS);
      frame_after_ring_reset(sent, edge_number, back);
    join
    expect_passed(sent, back, $sformatf("frame for another node from edge %0d after a ring reset", edge_number));
    ring_wait(30);
    expect_config(want, "after a ring reset");
  end

  // Write from each rising edge 3 to 20 after a ring reset
  // A write during the copy is passed on, and one after it is taken with the running values of
  // every other register. The copy takes at most 16 ring cycles, so edges 19 and 20 are taken.
  first_taken = 0;
  for (int edge_number = 3; edge_number <= 20; edge_number++) begin
    logic [31:0] old_value = want[2];
    logic [31:0] new_value = old_value;
    new_value[7:4] = old_value[7:4] + 4'd1;
    @(negedge ring_clk);
    #(2.0);
    sent = {1'b1, 3'd0, 12'h002, new_value};
    fork
      pulse_ring_rst(RING_RST_MIN_NS);
      frame_after_ring_reset(sent, edge_number, back);
    join
    expect_passed(sent, back, $sformatf("write from edge %0d after a ring reset", edge_number));
    ring_wait(8);
    ring_read(2, v);
    if (v == new_value) begin
      if (first_taken == 0) first_taken = edge_number;
      want[2] = new_value;
      shadow_regs = want;
      cfg_change(want, cyc, cyc);
    end else if (v != old_value) begin
      fail($sformatf("write from edge %0d after a ring reset: PORT_CFG 2 reads %08h, expected %08h or %08h",
                     edge_number, v, old_value, new_value));
    end else if (first_taken != 0 || edge_number >= 19) begin
      fail($sformatf("write from edge %0d after a ring reset was not taken (first taken from edge %0d)",
                     edge_number, first_taken));
    end
    expect_reg(1, want[1], $sformatf("PORT_CFG 1 after a write from edge %0d after a ring reset", edge_number));
  end
  $display("bench note: writes after a ring reset are taken from rising edge %0d", first_taken);
  expect_config(want, "after writes from each edge after a ring reset");

  // Cut a read's reply with a sample-domain reset
  foreach (cuts[n]) begin
    int d = cuts[n];
    read_with_reset(1, d, 0, v);
    if (v != 32'h0 && v != want[1])
      fail($sformatf("read with a sample-domain reset %0d cycles after its address: PORT_CFG 1 reads %08h, expected 0 or %08h",
                     d, v, want[1]));
  end
  clk_wait(READY_MAX + 40);
  expect_config(want, "after resets in replies");
  settle();
endtask
