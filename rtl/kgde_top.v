// Kyoto-GDE subsystem
`include "kgde_params.vh"

module kgde_top (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rx0_valid,
    input  wire        rx0_frame,
    input  wire [9:0]  rx0_i,
    input  wire [9:0]  rx0_q,
    input  wire        rx1_valid,
    input  wire        rx1_frame,
    input  wire [9:0]  rx1_i,
    input  wire [9:0]  rx1_q,
    input  wire        rx2_valid,
    input  wire        rx2_frame,
    input  wire [9:0]  rx2_i,
    input  wire [9:0]  rx2_q,
    input  wire        rx3_valid,
    input  wire        rx3_frame,
    input  wire [9:0]  rx3_i,
    input  wire [9:0]  rx3_q,
    output wire        tx0_valid,
    output wire        tx0_frame,
    output wire [9:0]  tx0_i,
    output wire [9:0]  tx0_q,
    output wire        tx1_valid,
    output wire        tx1_frame,
    output wire [9:0]  tx1_i,
    output wire [9:0]  tx1_q,
    output wire        tx2_valid,
    output wire        tx2_frame,
    output wire [9:0]  tx2_i,
    output wire [9:0]  tx2_q,
    output wire        tx3_valid,
    output wire        tx3_frame,
    output wire [9:0]  tx3_i,
    output wire [9:0]  tx3_q,
    output wire [9:0]  pilot_i,
    output wire [9:0]  pilot_q,
    output wire [3:0]  pilot_on,
    output wire        fit_start,
    output wire [1:0]  fit_port,
    output wire [6:0]  fit_bin,
    output wire [3:0]  fit_queued,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in,
    input  wire        ring_frame_in,
    output wire        ring_out,
    output wire        ring_frame_out,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [`KGDE_TOP_SCAN_CHAINS-1:0] scan_in,
    output wire [`KGDE_TOP_SCAN_CHAINS-1:0] scan_out
);

    localparam EQ_CHAINS = `KGDE_EQ_SCAN_CHAINS;

    // Synchronize the resets
    // The handshake flops of the ring node clear when either domain resets,
    // so that the toggles on both sides stay paired.
    wire rst_clk_n;
    wire link_clk_n;
    wire rst_ring_n;
    wire link_ring_n;
    wire both_rst_n = rst_n & ring_rst_n;

    kgde_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_clk_n)
    );

    kgde_reset_sync u_link_reset_sync (
        .clk       (clk),
        .rst_n_in  (both_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (link_clk_n)
    );

    kgde_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_ring_n)
    );

    kgde_reset_sync u_ring_link_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (both_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (link_ring_n)
    );

    // Port pins, packed
    wire [3:0]  pin_rx_valid = {rx3_valid, rx2_valid, rx1_valid, rx0_valid};
    wire [3:0]  pin_rx_frame = {rx3_frame, rx2_frame, rx1_frame, rx0_frame};
    wire [39:0] pin_rx_i     = {rx3_i, rx2_i, rx1_i, rx0_i};
    wire [39:0] pin_rx_q     = {rx3_q, rx2_q, rx1_q, rx0_q};
    wire [3:0]  pin_tx_valid;
    wire [3:0]  pin_tx_frame;
    wire [39:0] pin_tx_i;
    wire [39:0] pin_tx_q;

    assign {tx3_valid, tx2_valid, tx1_valid, tx0_valid} = pin_tx_valid;
    assign {tx3_frame, tx2_frame, tx1_frame, tx0_frame} = pin_tx_frame;
    assign {tx3_i, tx2_i, tx1_i, tx0_i}                 = pin_tx_i;
    assign {tx3_q, tx2_q, tx1_q, tx0_q}                 = pin_tx_q;

    // Partition boundary
    wire [3:0]   eq_rx_valid;
    wire [3:0]   eq_rx_frame;
    wire [39:0]  eq_rx_i;
    wire [39:0]  eq_rx_q;
    wire [3:0]   eq_tx_valid;
    wire [3:0]   eq_tx_frame;
    wire [39:0]  eq_tx_i;
    wire [39:0]  eq_tx_q;
    wire [3:0]   eq_est_valid;
    wire [3:0]   eq_est_error;
    wire [7:0]   eq_est_sel;
    wire [63:0]  eq_est_i;
    wire [63:0]  eq_est_q;
    wire [3:0]   eq_sts_ready;
    wire [3:0]   eq_sts_active;
    wire [3:0]   eq_sts_frame_error;

    wire [3:0]   tap_wr;
    wire [6:0]   tap_bin;
    wire [59:0]  tap_data;
    wire         pref_load;
    wire [1:0]   pref_sel;
    wire [15:0]  pref_freq;
    wire [3:0]   pref_start;
    wire [3:0]   pref_abort;

    // Configuration and status
    wire [79:0]  shadow_port;
    wire [12:0]  shadow_sweep;
    wire [79:0]  config_port;
    wire [12:0]  config_sweep;
    wire [39:0]  loop_delay;

    // Register partition outputs at the spine
    reg  [3:0]   est_valid;
    reg  [3:0]   est_error;
    reg  [7:0]   est_sel;
    reg  [63:0]  est_i;
    reg  [63:0]  est_q;
    reg  [3:0]   sts_ready;
    reg  [3:0]   sts_active;
    reg  [3:0]   sts_frame_error;

    always @(posedge clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            est_valid       <= 4'd0;
            sts_ready       <= 4'd0;
            sts_active      <= 4'd0;
            sts_frame_error <= 4'd0;
        end else begin
            est_valid       <= eq_est_valid;
            sts_ready       <= eq_sts_ready;
            sts_active      <= eq_sts_active;
            sts_frame_error <= eq_sts_frame_error;
        end
    end

    // Clock the estimate registers only for a valid estimate
    wire estimate_clk;

    kgde_clock_gate u_estimate_gate (
        .clk         (clk),
        .enable      (|eq_est_valid),
        .test_enable (scan_mode),
        .gated_clk   (estimate_clk)
    );

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_estimate
            always @(posedge estimate_clk or negedge rst_clk_n) begin
                if (!rst_clk_n) begin
                    est_error[q]         <= 1'b0;
                    est_sel[2*q +: 2]    <= 2'd0;
                    est_i[16*q +: 16]    <= 16'd0;
                    est_q[16*q +: 16]    <= 16'd0;
                end else if (eq_est_valid[q]) begin
                    est_error[q]         <= eq_est_error[q];
                    est_sel[2*q +: 2]    <= eq_est_sel[2*q +: 2];
                    est_i[16*q +: 16]    <= eq_est_i[16*q +: 16];
                    est_q[16*q +: 16]    <= eq_est_q[16*q +: 16];
                end
            end
        end
    endgenerate

    // Sample ports and partitions
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_port
            kgde_top_ports u_ports (
                .clk         (clk),
                .rst_n       (rst_clk_n),
                .scan_mode   (scan_mode),
                .rx_valid    (pin_rx_valid[q]),
                .rx_frame    (pin_rx_frame[q]),
                .rx_i        (pin_rx_i[10*q +: 10]),
                .rx_q        (pin_rx_q[10*q +: 10]),
                .eq_rx_valid (eq_rx_valid[q]),
                .eq_rx_frame (eq_rx_frame[q]),
                .eq_rx_i     (eq_rx_i[10*q +: 10]),
                .eq_rx_q     (eq_rx_q[10*q +: 10]),
                .eq_tx_valid (eq_tx_valid[q]),
                .eq_tx_frame (eq_tx_frame[q]),
                .eq_tx_i     (eq_tx_i[10*q +: 10]),
                .eq_tx_q     (eq_tx_q[10*q +: 10]),
                .tx_valid    (pin_tx_valid[q]),
                .tx_frame    (pin_tx_frame[q]),
                .tx_i        (pin_tx_i[10*q +: 10]),
                .tx_q        (pin_tx_q[10*q +: 10])
            );
        end
    endgenerate

    kgde_eq u_eq0 (
        .clk             (clk),
        .rst_n           (rst_clk_n),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[0*EQ_CHAINS +: EQ_CHAINS]),
        .scan_out        (scan_out[0*EQ_CHAINS +: EQ_CHAINS]),
        .rx_valid        (eq_rx_valid[0]),
        .rx_frame        (eq_rx_frame[0]),
        .rx_i            (eq_rx_i[9:0]),
        .rx_q            (eq_rx_q[9:0]),
        .tx_valid        (eq_tx_valid[0]),
        .tx_frame        (eq_tx_frame[0]),
        .tx_i            (eq_tx_i[9:0]),
        .tx_q            (eq_tx_q[9:0]),
        .tap_wr          (tap_wr[0]),
        .tap_bin         (tap_bin),
        .tap_data        (tap_data),
        .pref_load       (pref_load),
        .pref_sel        (pref_sel),
        .pref_freq       (pref_freq),
        .pref_start      (pref_start[0]),
        .pref_abort      (pref_abort[0]),
        .est_valid       (eq_est_valid[0]),
        .est_error       (eq_est_error[0]),
        .est_sel         (eq_est_sel[1:0]),
        .est_i           (eq_est_i[15:0]),
        .est_q           (eq_est_q[15:0]),
        .cfg_enable      (config_port[0]),
        .cfg_bypass      (config_port[1]),
        .cfg_leak        (config_port[5:2]),
        .cfg_dwell       (config_port[9:6]),
        .cfg_loop_delay  (loop_delay[9:0]),
        .sts_ready       (eq_sts_ready[0]),
        .sts_active      (eq_sts_active[0]),
        .sts_frame_error (eq_sts_frame_error[0])
    );

    kgde_eq u_eq1 (
        .clk             (clk),
        .rst_n           (rst_clk_n),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[1*EQ_CHAINS +: EQ_CHAINS]),
        .scan_out        (scan_out[1*EQ_CHAINS +: EQ_CHAINS]),
        .rx_valid        (eq_rx_valid[1]),
        .rx_frame        (eq_rx_frame[1]),
        .rx_i            (eq_rx_i[19:10]),
        .rx_q            (eq_rx_q[19:10]),
        .tx_valid        (eq_tx_valid[1]),
        .tx_frame        (eq_tx_frame[1]),
        .tx_i            (eq_tx_i[19:10]),
        .tx_q            (eq_tx_q[19:10]),
        .tap_wr          (tap_wr[1]),
        .tap_bin         (tap_bin),
        .tap_data        (tap_data),
        .pref_load       (pref_load),
        .pref_sel        (pref_sel),
        .pref_freq       (pref_freq),
        .pref_start      (pref_start[1]),
        .pref_abort      (pref_abort[1]),
        .est_valid       (eq_est_valid[1]),
        .est_error       (eq_est_error[1]),
        .est_sel         (eq_est_sel[3:2]),
        .est_i           (eq_est_i[31:16]),
        .est_q           (eq_est_q[31:16]),
        .cfg_enable      (config_port[20]),
        .cfg_bypass      (config_port[21]),
        .cfg_leak        (config_port[25:22]),
        .cfg_dwell       (config_port[29:26]),
        .cfg_loop_delay  (loop_delay[19:10]),
        .sts_ready       (eq_sts_ready[1]),
        .sts_active      (eq_sts_active[1]),
        .sts_frame_error (eq_sts_frame_error[1])
    );

    kgde_eq u_eq2 (
        .clk             (clk),
        .rst_n           (rst_clk_n),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[2*EQ_CHAINS +: EQ_CHAINS]),
        .scan_out        (scan_out[2*EQ_CHAINS +: EQ_CHAINS]),
        .rx_valid        (eq_rx_valid[2]),
        .rx_frame        (eq_rx_frame[2]),
        .rx_i            (eq_rx_i[29:20]),
        .rx_q            (eq_rx_q[29:20]),
        .tx_valid        (eq_tx_valid[2]),
        .tx_frame        (eq_tx_frame[2]),
        .tx_i            (eq_tx_i[29:20]),
        .tx_q            (eq_tx_q[29:20]),
        .tap_wr          (tap_wr[2]),
        .tap_bin         (tap_bin),
        .tap_data        (tap_data),
        .pref_load       (pref_load),
        .pref_sel        (pref_sel),
        .pref_freq       (pref_freq),
        .pref_start      (pref_start[2]),
        .pref_abort      (pref_abort[2]),
        .est_valid       (eq_est_valid[2]),
        .est_error       (eq_est_error[2]),
        .est_sel         (eq_est_sel[5:4]),
        .est_i           (eq_est_i[47:32]),
        .est_q           (eq_est_q[47:32]),
        .cfg_enable      (config_port[40]),
        .cfg_bypass      (config_port[41]),
        .cfg_leak        (config_port[45:42]),
        .cfg_dwell       (config_port[49:46]),
        .cfg_loop_delay  (loop_delay[29:20]),
        .sts_ready       (eq_sts_ready[2]),
        .sts_active      (eq_sts_active[2]),
        .sts_frame_error (eq_sts_frame_error[2])
    );

    kgde_eq u_eq3 (
        .clk             (clk),
        .rst_n           (rst_clk_n),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[3*EQ_CHAINS +: EQ_CHAINS]),
        .scan_out        (scan_out[3*EQ_CHAINS +: EQ_CHAINS]),
        .rx_valid        (eq_rx_valid[3]),
        .rx_frame        (eq_rx_frame[3]),
        .rx_i            (eq_rx_i[39:30]),
        .rx_q            (eq_rx_q[39:30]),
        .tx_valid        (eq_tx_valid[3]),
        .tx_frame        (eq_tx_frame[3]),
        .tx_i            (eq_tx_i[39:30]),
        .tx_q            (eq_tx_q[39:30]),
        .tap_wr          (tap_wr[3]),
        .tap_bin         (tap_bin),
        .tap_data        (tap_data),
        .pref_load       (pref_load),
        .pref_sel        (pref_sel),
        .pref_freq       (pref_freq),
        .pref_start      (pref_start[3]),
        .pref_abort      (pref_abort[3]),
        .est_valid       (eq_est_valid[3]),
        .est_error       (eq_est_error[3]),
        .est_sel         (eq_est_sel[7:6]),
        .est_i           (eq_est_i[63:48]),
        .est_q           (eq_est_q[63:48]),
        .cfg_enable      (config_port[60]),
        .cfg_bypass      (config_port[61]),
        .cfg_leak        (config_port[65:62]),
        .cfg_dwell       (config_port[69:66]),
        .cfg_loop_delay  (loop_delay[39:30]),
        .sts_ready       (eq_sts_ready[3]),
        .sts_active      (eq_sts_active[3]),
        .sts_frame_error (eq_sts_frame_error[3])
    );

    // Tie off the top's own chains
    assign scan_out[`KGDE_TOP_SCAN_CHAINS-1:4*EQ_CHAINS] = {(`KGDE_TOP_SCAN_CHAINS-4*EQ_CHAINS){1'b0}};

    // Sweep
    wire         stores_ready;
    wire         pilot_go;
    wire         pilot_stop;
    wire [3:0]   store_write;
    wire [31:0]  store_write_address;
    wire [127:0] store_write_data;
    wire [3:0]   queue_push;
    wire [27:0]  queue_bin;
    wire [3:0]   queue_full;
    wire         running;
    wire [7:0]   dwell;
    wire [15:0]  sweeps;
    wire [3:0]   dropped;
    wire [3:0]   port_enable = {config_port[60], config_port[40], config_port[20], config_port[0]};

    kgde_top_sweep u_sweep (
        .clk           (clk),
        .rst_n         (rst_clk_n),
        .scan_mode     (scan_mode),
        .run           (config_sweep[0]),
        .timeout       (config_sweep[8:1]),
        .tries         (config_sweep[12:9]),
        .port_enable   (port_enable),
        .port_ready    (sts_ready & {4{stores_ready}}),
        .est_valid     (est_valid),
        .est_error     (est_error),
        .est_sel       (est_sel),
        .est_i         (est_i),
        .est_q         (est_q),
        .queue_full    (queue_full),
        .pref_load     (pref_load),
        .pref_sel      (pref_sel),
        .pref_freq     (pref_freq),
        .pref_start    (pref_start),
        .pref_abort    (pref_abort),
        .pilot_go      (pilot_go),
        .pilot_stop    (pilot_stop),
        .store_write   (store_write),
        .store_address (store_write_address),
        .store_data    (store_write_data),
        .queue_push    (queue_push),
        .queue_bin     (queue_bin),
        .running       (running),
        .dwell         (dwell),
        .sweeps        (sweeps),
        .dropped       (dropped)
    );

    // Pilot
    kgde_top_pilot u_pilot (
        .clk       (clk),
        .rst_n     (rst_clk_n),
        .scan_mode (scan_mode),
        .load      (pref_load),
        .load_sel  (pref_sel),
        .load_freq (pref_freq),
        .go        (pilot_go),
        .go_ports  (pref_start),
        .stop      (pilot_stop),
        .pilot_i   (pilot_i),
        .pilot_q   (pilot_q),
        .pilot_on  (pilot_on)
    );

    // Fit queues and engine
    wire         engine_idle;
    wire         fit_read;
    wire [1:0]   fit_read_port;
    wire [7:0]   fit_read_address;
    wire         fit_accept;
    wire         fit_return;
    wire [31:0]  fit_data;

    kgde_top_arbiter u_arbiter (
        .clk         (clk),
        .rst_n       (rst_clk_n),
        .scan_mode   (scan_mode),
        .push        (queue_push),
        .push_bin    (queue_bin),
        .engine_idle (engine_idle),
        .queue_full  (queue_full),
        .fit_start   (fit_start),
        .fit_port    (fit_port),
        .fit_bin     (fit_bin),
        .fit_queued  (fit_queued)
    );

    kgde_top_fit u_fit (
        .clk          (clk),
        .rst_n        (rst_clk_n),
        .scan_mode    (scan_mode),
        .start        (fit_start),
        .start_port   (fit_port),
        .start_bin    (fit_bin),
        .idle         (engine_idle),
        .read         (fit_read),
        .read_port    (fit_read_port),
        .read_address (fit_read_address),
        .read_accept  (fit_accept),
        .read_return  (fit_return),
        .read_data    (fit_data),
        .tap_wr       (tap_wr),
        .tap_bin      (tap_bin),
        .tap_data     (tap_data)
    );

    // Estimate stores
    wire         ring_store_read;
    wire [1:0]   ring_store_port;
    wire [7:0]   ring_store_address;
    wire         ring_store_accept;
    wire         ring_store_return;
    wire [31:0]  ring_store_data;

    kgde_top_estimates u_estimates (
        .clk           (clk),
        .rst_n         (rst_clk_n),
        .scan_mode     (scan_mode),
        .write         (store_write),
        .write_address (store_write_address),
        .write_data    (store_write_data),
        .fit_read      (fit_read),
        .fit_port      (fit_read_port),
        .fit_address   (fit_read_address),
        .fit_accept    (fit_accept),
        .fit_return    (fit_return),
        .fit_data      (fit_data),
        .ring_read     (ring_store_read),
        .ring_port     (ring_store_port),
        .ring_address  (ring_store_address),
        .ring_accept   (ring_store_accept),
        .ring_return   (ring_store_return),
        .ring_data     (ring_store_data),
        .ready         (stores_ready)
    );

    // Register ring
    wire         load_request;
    wire         load_ack;
    wire         read_request;
    wire [11:0]  read_address;
    wire         read_ack;
    wire [31:0]  read_data;
    wire         copy_request;
    wire         copy_ack;
    wire         reload_request;

    kgde_top_ring u_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (rst_ring_n),
        .link_rst_n     (link_ring_n),
        .sample_rst_n   (rst_clk_n),
        .ring_in        (ring_in),
        .ring_frame_in  (ring_frame_in),
        .ring_out       (ring_out),
        .ring_frame_out (ring_frame_out),
        .shadow_port    (shadow_port),
        .shadow_sweep   (shadow_sweep),
        .config_port    (config_port),
        .config_sweep   (config_sweep),
        .load_request   (load_request),
        .load_ack       (load_ack),
        .read_request   (read_request),
        .read_address   (read_address),
        .read_ack       (read_ack),
        .read_data      (read_data),
        .copy_request   (copy_request),
        .copy_ack       (copy_ack),
        .reload_request (reload_request)
    );

    kgde_top_registers u_registers (
        .clk             (clk),
        .rst_n           (rst_clk_n),
        .scan_mode       (scan_mode),
        .link_rst_n      (link_clk_n),
        .shadow_port     (shadow_port),
        .shadow_sweep    (shadow_sweep),
        .config_port     (config_port),
        .config_sweep    (config_sweep),
        .loop_delay      (loop_delay),
        .load_request    (load_request),
        .load_ack        (load_ack),
        .read_request    (read_request),
        .read_address    (read_address),
        .read_ack        (read_ack),
        .read_data       (read_data),
        .copy_request    (copy_request),
        .copy_ack        (copy_ack),
        .reload_request  (reload_request),
        .store_read      (ring_store_read),
        .store_port      (ring_store_port),
        .store_address   (ring_store_address),
        .store_accept    (ring_store_accept),
        .store_return    (ring_store_return),
        .store_data      (ring_store_data),
        .sts_ready       (sts_ready),
        .sts_active      (sts_active),
        .sts_frame_error (sts_frame_error),
        .dropped         (dropped),
        .running         (running),
        .dwell           (dwell),
        .sweeps          (sweeps)
    );

endmodule
