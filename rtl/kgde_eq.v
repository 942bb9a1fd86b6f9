// Equalizer partition
`include "kgde_params.vh"

module kgde_eq (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [5:0]  scan_in,
    output wire [5:0]  scan_out,
    input  wire        rx_valid,
    input  wire        rx_frame,
    input  wire [9:0]  rx_i,
    input  wire [9:0]  rx_q,
    output wire        tx_valid,
    output wire        tx_frame,
    output wire [9:0]  tx_i,
    output wire [9:0]  tx_q,
    input  wire        tap_wr,
    input  wire [6:0]  tap_bin,
    input  wire [59:0] tap_data,
    input  wire        pref_load,
    input  wire [1:0]  pref_sel,
    input  wire [15:0] pref_freq,
    input  wire        pref_start,
    input  wire        pref_abort,
    output wire        est_valid,
    output wire        est_error,
    output wire [1:0]  est_sel,
    output wire [15:0] est_i,
    output wire [15:0] est_q,
    input  wire        cfg_enable,
    input  wire        cfg_bypass,
    input  wire [3:0]  cfg_leak,
    input  wire [3:0]  cfg_dwell,
    input  wire [9:0]  cfg_loop_delay,
    output wire        sts_ready,
    output wire        sts_active,
    output wire        sts_frame_error
);

    localparam CORRELATORS = `KGDE_CORRELATORS;

    // Chains are stitched after synthesis
    assign scan_out = {`KGDE_EQ_SCAN_CHAINS{1'b0}};

    // Port registers on the free-running clock
    reg        in_valid;
    reg        in_frame;
    reg [19:0] in_sample;
    reg        in_tap_write;
    reg [6:0]  in_tap_bin;
    reg [59:0] in_tap_data;
    reg        in_load;
    reg [1:0]  in_select;
    reg [15:0] in_frequency;
    reg        in_start;
    reg        in_abort;
    reg        in_enable;
    reg        in_bypass;
    reg [3:0]  in_leak;
    reg [3:0]  in_dwell;
    reg [9:0]  in_loop_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_frame <= 1'b0;
            in_tap_write <= 1'b0;
            in_load <= 1'b0;
            in_start <= 1'b0;
            in_abort <= 1'b0;
            in_enable <= 1'b0;
            in_bypass <= 1'b0;
            in_leak <= 4'd0;
            in_dwell <= 4'd0;
            in_loop_delay <= 10'd0;
        end else begin
            in_valid <= rx_valid;
            in_frame <= rx_frame;
            in_tap_write <= tap_wr;
            in_load <= pref_load;
            in_start <= pref_start;
            in_abort <= pref_abort;
            in_enable <= cfg_enable;
            in_bypass <= cfg_bypass;
            in_leak <= cfg_leak;
            in_dwell <= cfg_dwell;
            in_loop_delay <= cfg_loop_delay;
        end
    end

    always @(posedge clk) begin
        in_sample <= {rx_q, rx_i};
        in_tap_bin <= tap_bin;
        in_tap_data <= tap_data;
        in_select <= pref_sel;
        in_frequency <= pref_freq;
    end

    // Note the cycle in which the port is disabled
    reg was_enabled;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            was_enabled <= 1'b0;
        else
            was_enabled <= in_enable;
    end

    // Accept what was at the pins while sts_ready was high
    // Disabling the port aborts as pref_abort does, so that no dwell or loaded point outlives it.
    wire ready;
    wire accepting;
    wire command = in_enable & accepting;
    wire disabling = was_enabled & ~in_enable & accepting;
    wire tap_write = in_tap_write & command;
    wire load = in_load & command;
    wire start = in_start & command;
    wire abort = (in_abort & command) | disabling;

    // Open the root gate for any work in flight
    wire                   accept;
    wire                   fir_busy;
    wire                   taps_busy;
    wire [CORRELATORS-1:0] correlator_busy;
    wire [CORRELATORS-1:0] armed;
    wire                   root_enable = ~accepting | accept | tap_write | load | start | abort | fir_busy | taps_busy | (|correlator_busy) | est_valid;
    wire                   oscillator_enable = start | (|armed);
    wire                   root_clk;
    wire                   oscillator_clk;

    kgde_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (root_enable),
        .test_enable (scan_mode),
        .gated_clk   (root_clk)
    );

    kgde_clock_gate u_oscillator_gate (
        .clk         (clk),
        .enable      (oscillator_enable),
        .test_enable (scan_mode),
        .gated_clk   (oscillator_clk)
    );

    // Bin sequencer
    wire       marker;
    wire [6:0] bin;
    wire       frame_error;

    kgde_eq_sequencer u_sequencer (
        .clk             (root_clk),
        .rst_n           (rst_n),
        .ready           (accepting),
        .in_valid        (in_valid),
        .in_frame        (in_frame),
        .accept          (accept),
        .marker          (marker),
        .bin             (bin),
        .frame_error     (frame_error),
        .sts_frame_error (sts_frame_error)
    );

    // History and tap stores
    wire        init_write;
    wire [7:0]  init_address;
    wire [19:0] sample_s3;
    wire [19:0] previous_s3;
    wire [19:0] older_s3;
    wire [59:0] taps_s3;

    kgde_eq_history u_history (
        .clk          (root_clk),
        .rst_n        (rst_n),
        .init_write   (init_write),
        .init_address (init_address),
        .accept       (accept),
        .bin          (bin),
        .sample       (in_sample),
        .sample_s3    (sample_s3),
        .previous_s3  (previous_s3),
        .older_s3     (older_s3)
    );

    kgde_eq_taps u_taps (
        .clk           (root_clk),
        .rst_n         (rst_n),
        .init_write    (init_write),
        .init_address  (init_address),
        .accept        (accept),
        .marker        (marker),
        .bin           (bin),
        .write_request (tap_write),
        .write_bin     (in_tap_bin),
        .write_data    (in_tap_data),
        .leak          (in_leak),
        .taps_s3       (taps_s3),
        .busy          (taps_busy)
    );

    // FIR
    kgde_eq_fir u_fir (
        .clk         (root_clk),
        .rst_n       (rst_n),
        .accept      (accept),
        .frame       (in_frame),
        .bypass      (in_bypass),
        .sample_s3   (sample_s3),
        .previous_s3 (previous_s3),
        .older_s3    (older_s3),
        .taps_s3     (taps_s3),
        .busy        (fir_busy),
        .tx_valid    (tx_valid),
        .tx_frame    (tx_frame),
        .tx_i        (tx_i),
        .tx_q        (tx_q)
    );

    // Correlators
    wire [CORRELATORS-1:0]    armed_next;
    wire [CORRELATORS-1:0]    estimate_ready;
    wire [CORRELATORS-1:0]    estimate_error;
    wire [CORRELATORS-1:0]    acknowledge;
    wire [16*CORRELATORS-1:0] estimate_i;
    wire [16*CORRELATORS-1:0] estimate_q;

    genvar g;
    generate
        for (g = 0; g < CORRELATORS; g = g + 1) begin : correlator
            kgde_eq_correlator u_correlator (
                .clk            (root_clk),
                .oscillator_clk (oscillator_clk),
                .rst_n          (rst_n),
                .load           (load & (in_select == g)),
                .load_frequency (in_frequency),
                .start          (start),
                .abort          (abort),
                .loop_delay     (in_loop_delay),
                .dwell          (in_dwell),
                .accept         (accept),
                .marker         (marker),
                .bin            (bin),
                .frame_error    (frame_error),
                .sample_s3      (sample_s3),
                .acknowledge    (acknowledge[g]),
                .armed          (armed[g]),
                .armed_next     (armed_next[g]),
                .busy           (correlator_busy[g]),
                .ready          (estimate_ready[g]),
                .error          (estimate_error[g]),
                .estimate_i     (estimate_i[16*g +: 16]),
                .estimate_q     (estimate_q[16*g +: 16])
            );
        end
    endgenerate

    // Initialization, estimates and status
    kgde_eq_control u_control (
        .clk            (root_clk),
        .rst_n          (rst_n),
        .armed_next     (armed_next),
        .estimate_ready (estimate_ready),
        .estimate_error (estimate_error),
        .estimate_i     (estimate_i),
        .estimate_q     (estimate_q),
        .acknowledge    (acknowledge),
        .init_write     (init_write),
        .init_address   (init_address),
        .sts_ready      (ready),
        .accepting      (accepting),
        .sts_active     (sts_active),
        .est_valid      (est_valid),
        .est_error      (est_error),
        .est_sel        (est_sel),
        .est_i          (est_i),
        .est_q          (est_q)
    );

    assign sts_ready = ready;

endmodule
