// Ring reset under a held sample-domain reset

localparam logic [31:0] HELD_WRITE = 32'h035B_0390;
localparam logic [31:0] HELD_READ_DATA = 32'h5A5A_5A5A;

// Write PORT_CFG 2 and read PORT_STS 2 while rst_n is low, then release rst_n
task automatic held_frames(string what);
  bit [47:0] back;
  int        r0 = ring_cyc;

  // Start well after the third edge and the copy
  while (ring_cyc < r0 + random_range(36, 60)) @(posedge ring_clk);
  $display("[%0t] ring cycle %0d: %s: write and read %0d ring cycles after ring_rst_n rose", $time, ring_cyc,
           what, ring_cyc - r0);
  ring_frame({1'b1, 3'd0, 12'h002, HELD_WRITE}, back);
  shadow_regs[2] = HELD_WRITE & PORT_CFG_MASK;
  ring_frame({1'b0, 3'd0, 12'h00A, HELD_READ_DATA}, back);
  if (back[31:0] !== 32'h0)
    fail($sformatf("%s: PORT_STS 2 read with rst_n low returned %08h, expected 0", what, back[31:0]));

  // Release the sample domain and read the reloaded register
  @(negedge clk);
  rst_n = 1'b1;
  clk_wait(READY_MAX + 8);
  expect_reg(2, HELD_WRITE & PORT_CFG_MASK, $sformatf("%s: write taken with rst_n low, after the reload", what));
endtask

// Ring reset while rst_n holds the sample domain
task automatic case_ring_reset_held();
  watchdog_cycles = cyc + 20000;

  // Fall together, ring_rst_n rises first
  $display("[%0t] cycle %0d: both resets fall, ring_rst_n rises first", $time, cyc);
  @(negedge ring_clk);
  #(2.0);
  rst_n = 1'b0;
  ring_rst_n = 1'b0;
  #(RING_RST_MIN_NS);
  ring_rst_n = 1'b1;
  held_frames("both resets, ring_rst_n first");

  // Pulse ring_rst_n inside a held rst_n
  $display("[%0t] cycle %0d: ring reset inside a held sample-domain reset", $time, cyc);
  ring_write(2, PORT_CFG_RESET);
  clk_wait(20);
  rst_n = 1'b0;
  ring_wait(4);
  @(negedge ring_clk);
  #(2.0);
  pulse_ring_rst(RING_RST_MIN_NS);
  held_frames("ring reset inside rst_n");
  settle();
endtask
