// Kyoto-GDE top-level testbench
`timescale 1ns/1ps
`include "kgde_params.vh"

module kgde_tb;

  // Clock and reset delays are run-time values, so Verilator cannot prove them nonzero
  // verilator lint_off ZERODLY

  `include "kgde_tb_common.svh"

  // Pins
  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       ring_rst_n = 1'b1;
  logic [3:0] rx_valid = '0;
  logic [3:0] rx_frame = '0;
  logic [3:0][9:0] rx_i = '0;
  logic [3:0][9:0] rx_q = '0;
  wire  [3:0] tx_valid;
  wire  [3:0] tx_frame;
  wire  [3:0][9:0] tx_i;
  wire  [3:0][9:0] tx_q;
  wire  [9:0] pilot_i;
  wire  [9:0] pilot_q;
  wire  [3:0] pilot_on;
  wire        fit_start;
  wire  [1:0] fit_port;
  wire  [6:0] fit_bin;
  wire  [3:0] fit_queued;
  logic        ring_in = 1'b0;
  logic        ring_frame_in = 1'b0;
  wire         ring_out;
  wire         ring_frame_out;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [30:0] scan_in = '0;
  wire  [30:0] scan_out;

  kgde_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx0_valid      (rx_valid[0]),
    .rx0_frame      (rx_frame[0]),
    .rx0_i          (rx_i[0]),
    .rx0_q          (rx_q[0]),
    .rx1_valid      (rx_valid[1]),
    .rx1_frame      (rx_frame[1]),
    .rx1_i          (rx_i[1]),
    .rx1_q          (rx_q[1]),
    .rx2_valid      (rx_valid[2]),
    .rx2_frame      (rx_frame[2]),
    .rx2_i          (rx_i[2]),
    .rx2_q          (rx_q[2]),
    .rx3_valid      (rx_valid[3]),
    .rx3_frame      (rx_frame[3]),
    .rx3_i          (rx_i[3]),
    .rx3_q          (rx_q[3]),
    .tx0_valid      (tx_valid[0]),
    .tx0_frame      (tx_frame[0]),
    .tx0_i          (tx_i[0]),
    .tx0_q          (tx_q[0]),
    .tx1_valid      (tx_valid[1]),
    .tx1_frame      (tx_frame[1]),
    .tx1_i          (tx_i[1]),
    .tx1_q          (tx_q[1]),
    .tx2_valid      (tx_valid[2]),
    .tx2_frame      (tx_frame[2]),
    .tx2_i          (tx_i[2]),
    .tx2_q          (tx_q[2]),
    .tx3_valid      (tx_valid[3]),
    .tx3_frame      (tx_frame[3]),
    .tx3_i          (tx_i[3]),
    .tx3_q          (tx_q[3]),
    .pilot_i        (pilot_i),
    .pilot_q        (pilot_q),
    .pilot_on       (pilot_on),
    .fit_start      (fit_start),
    .fit_port       (fit_port),
    .fit_bin        (fit_bin),
    .fit_queued     (fit_queued),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_frame_in  (ring_frame_in),
    .ring_out       (ring_out),
    .ring_frame_out (ring_frame_out),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  real period_ns = 7.27;
  real ring_phase_ns = 0.0;
  int  cyc = 0;
  int  ring_cyc = 0;
  bit  clocks_on = 1'b0;
  bit  pin_trace = 1'b0;
  bit  clk_hold = 1'b0;

  // Stop clk low while clk_hold is set
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.27;
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      if (!clk_hold || clk) clk = ~clk;
    end
  end

  initial begin
    wait (clocks_on);
    #(ring_phase_ns);
    forever begin
      #20.0 ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) cyc <= cyc + 1;
  always @(posedge ring_clk) ring_cyc <= ring_cyc + 1;

  // Record reset activity per cycle
  bit reset_hit = 1'b0;
  bit ring_reset_hit = 1'b0;
  bit log_reset      [LOG_DEPTH];
  bit ring_reset_log [RING_LOG_DEPTH];
  bit reset_seen = 1'b0;

  always @(negedge rst_n) reset_hit = 1'b1;
  always @(negedge ring_rst_n) ring_reset_hit = 1'b1;

  always @(posedge clk) begin
    log_reset[cyc & LOG_MASK] = reset_hit || !rst_n;
    reset_hit = !rst_n;
  end

  always @(posedge ring_clk) begin
    ring_reset_log[ring_cyc & RING_LOG_MASK] = ring_reset_hit || !ring_rst_n;
    ring_reset_hit = !ring_rst_n;
  end

  `include "kgde_tb_model.svh"
  `include "kgde_tb_sweep.svh"
  `include "kgde_tb_loop.svh"
  `include "kgde_tb_ring.svh"

  // Sample, drive, then step the model
  // The model runs LAG cycles behind the pins so that each step sees its sample's output
  always @(negedge clk) begin
    int t;
    t = cyc;
    observe(t);
    drive(t);
    if (model_started && t - LAG >= model_first) model_step(t - LAG);
    if (!model_started && reset_seen) begin
      model_started = 1'b1;
      model_first = t;
    end
    watchdog(t);
    if (pin_trace && model_started)
      $display("PINS %0d %h %h %h %h %h %h %h %h %h %h %h %h %h %b %h %h %b %b%b", t, tx_valid, tx_frame,
               tx_i[0], tx_q[0], tx_i[1], tx_q[1], tx_i[2], tx_q[2], tx_i[3], tx_q[3], pilot_i, pilot_q,
               pilot_on, fit_start, fit_port, fit_bin, fit_queued, ring_frame_out, ring_out);
  end

  always @(negedge rst_n) reset_seen = 1'b1;

  `include "kgde_tb_tests.svh"

endmodule
