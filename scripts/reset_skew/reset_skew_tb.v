// Handshake reset skew testbench
`timescale 1ns/1ps

module reset_skew_tb;

    localparam real PERIOD = 7.27;
    localparam real RING_PERIOD = 40.0;
    localparam [19:0] PORT_RUNNING = 20'h4b0d5;
    localparam [12:0] SWEEP_RUNNING = 13'h0441;
    localparam [19:0] PORT_RESET = 20'h04090;

    reg         clk = 1'b0;
    reg         rst_n = 1'b1;
    reg         rx0_valid = 1'b0;
    reg         rx0_frame = 1'b0;
    reg  [9:0]  rx0_i = 10'd0;
    reg  [9:0]  rx0_q = 10'd0;
    reg         rx1_valid = 1'b0;
    reg         rx1_frame = 1'b0;
    reg  [9:0]  rx1_i = 10'd0;
    reg  [9:0]  rx1_q = 10'd0;
    reg         rx2_valid = 1'b0;
    reg         rx2_frame = 1'b0;
    reg  [9:0]  rx2_i = 10'd0;
    reg  [9:0]  rx2_q = 10'd0;
    reg         rx3_valid = 1'b0;
    reg         rx3_frame = 1'b0;
    reg  [9:0]  rx3_i = 10'd0;
    reg  [9:0]  rx3_q = 10'd0;
    wire        tx0_valid;
    wire        tx0_frame;
    wire [9:0]  tx0_i;
    wire [9:0]  tx0_q;
    wire        tx1_valid;
    wire        tx1_frame;
    wire [9:0]  tx1_i;
    wire [9:0]  tx1_q;
    wire        tx2_valid;
    wire        tx2_frame;
    wire [9:0]  tx2_i;
    wire [9:0]  tx2_q;
    wire        tx3_valid;
    wire        tx3_frame;
    wire [9:0]  tx3_i;
    wire [9:0]  tx3_q;
    wire [9:0]  pilot_i;
    wire [9:0]  pilot_q;
    wire [3:0]  pilot_on;
    wire        fit_start;
    wire [1:0]  fit_port;
    wire [6:0]  fit_bin;
    wire [3:0]  fit_queued;
    reg         ring_clk = 1'b0;
    reg         ring_rst_n = 1'b1;
    reg         ring_in = 1'b0;
    reg         ring_frame_in = 1'b0;
    wire        ring_out;
    wire        ring_frame_out;
    reg         scan_en = 1'b0;
    reg         scan_mode = 1'b0;
    reg  [30:0] scan_in = 31'd0;
    wire [30:0] scan_out;

    kgde_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .rx0_valid      (rx0_valid),
        .rx0_frame      (rx0_frame),
        .rx0_i          (rx0_i),
        .rx0_q          (rx0_q),
        .rx1_valid      (rx1_valid),
        .rx1_frame      (rx1_frame),
        .rx1_i          (rx1_i),
        .rx1_q          (rx1_q),
        .rx2_valid      (rx2_valid),
        .rx2_frame      (rx2_frame),
        .rx2_i          (rx2_i),
        .rx2_q          (rx2_q),
        .rx3_valid      (rx3_valid),
        .rx3_frame      (rx3_frame),
        .rx3_i          (rx3_i),
        .rx3_q          (rx3_q),
        .tx0_valid      (tx0_valid),
        .tx0_frame      (tx0_frame),
        .tx0_i          (tx0_i),
        .tx0_q          (tx0_q),
        .tx1_valid      (tx1_valid),
        .tx1_frame      (tx1_frame),
        .tx1_i          (tx1_i),
        .tx1_q          (tx1_q),
        .tx2_valid      (tx2_valid),
        .tx2_frame      (tx2_frame),
        .tx2_i          (tx2_i),
        .tx2_q          (tx2_q),
        .tx3_valid      (tx3_valid),
        .tx3_frame      (tx3_frame),
        .tx3_i          (tx3_i),
        .tx3_q          (tx3_q),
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

    always #(PERIOD / 2) clk = ~clk;
    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

    integer trials = 0;
    integer misses = 0;
    reg [47:0] back;

    // Send one frame and collect it as it leaves
    task frame;
        input  [47:0] word;
        output [47:0] out;
        integer n, got;
        begin
            out = 48'd0;
            got = 0;
            for (n = 0; n < 48; n = n + 1) begin
                @(negedge ring_clk);
                if (ring_frame_out) begin
                    out = {out[46:0], ring_out};
                    got = got + 1;
                end
                ring_frame_in = 1'b1;
                ring_in = word[47 - n];
            end
            while (got < 48) begin
                @(negedge ring_clk);
                ring_frame_in = 1'b0;
                ring_in = 1'b0;
                if (ring_frame_out) begin
                    out = {out[46:0], ring_out};
                    got = got + 1;
                end
            end
            repeat (4) @(negedge ring_clk);
        end
    endtask

    // Reset both domains, then write the running configuration
    task start;
        begin
            rst_n = 1'b0;
            ring_rst_n = 1'b0;
            #200.0;
            rst_n = 1'b1;
            #50.0;
            ring_rst_n = 1'b1;
            repeat (40) @(posedge ring_clk);
            frame({1'b1, 3'd0, 12'h000, 32'h012C_0351}, back);
            repeat (10) @(posedge ring_clk);
            frame({1'b1, 3'd0, 12'h004, 32'h0002_2001}, back);
            repeat (10) @(posedge ring_clk);
        end
    endtask

    // Clear one handshake flop ahead of its reset net
    task clear_early;
        input integer leaf;
        begin
            case (leaf)
            0: force dut.u_registers.u_load_sync.stage2 = 1'b0;
            1: force dut.u_registers.load_ack = 1'b0;
            2: force dut.u_ring.read_request = 1'b0;
            3: force dut.u_ring.u_read_ack_sync.stage2 = 1'b0;
            4: force dut.u_ring.copy_request = 1'b0;
            default: force dut.u_ring.u_copy_ack_sync.stage2 = 1'b0;
            endcase
        end
    endtask

    task release_early;
        input integer leaf;
        begin
            case (leaf)
            0: release dut.u_registers.u_load_sync.stage2;
            1: release dut.u_registers.load_ack;
            2: release dut.u_ring.read_request;
            3: release dut.u_ring.u_read_ack_sync.stage2;
            4: release dut.u_ring.copy_request;
            default: release dut.u_ring.u_copy_ack_sync.stage2;
            endcase
        end
    endtask

    function [8*40-1:0] name_of;
        input integer leaf;
        begin
            case (leaf)
            0: name_of = "u_registers.u_load_sync.stage2";
            1: name_of = "u_registers.load_ack";
            2: name_of = "u_ring.read_request";
            3: name_of = "u_ring.u_read_ack_sync.stage2";
            4: name_of = "u_ring.copy_request";
            default: name_of = "u_ring.u_copy_ack_sync.stage2";
            endcase
        end
    endfunction

    // Assert a reset elapsed ps after an edge
    // One flop clears lead ps before the next edge, and the rest of the reset
    // nets skew ps after that flop.
    task assert_skewed;
        input integer leaf;
        input integer lead;
        input integer skew;
        input         ring_side;
        input integer elapsed;
        begin
            if (ring_side) begin
                force dut.rst_clk_n = 1'b1;
                force dut.link_clk_n = 1'b1;
                force dut.link_ring_n = 1'b1;
            end else begin
                force dut.link_clk_n = 1'b1;
            end
            #(((ring_side ? RING_PERIOD : PERIOD) * 1000.0 - lead - elapsed) / 1000.0);
            clear_early(leaf);
            if (ring_side) rst_n = 1'b0;
            else ring_rst_n = 1'b0;
            #(skew / 1000.0);
            release dut.rst_clk_n;
            release dut.link_clk_n;
            release dut.link_ring_n;
            #0.01;
            release_early(leaf);
        end
    endtask

    task report;
        input ok;
        input integer leaf;
        input integer lead;
        input integer skew;
        input string  seen;
        begin
            trials = trials + 1;
            if (!ok) misses = misses + 1;
            $display("trial %0d: %0s early by %0d ps, %0d ps before the edge: %0s%0s", trials, name_of(leaf), skew,
                     lead, ok ? "" : "MISS ", seen);
        end
    endtask

    // Ring reset alone after a load: the running configuration stays
    task clk_trial;
        input integer leaf;
        input integer lead;
        input integer skew;
        begin
            start;
            if (dut.u_registers.load_ack !== 1'b1 || dut.config_port[19:0] !== PORT_RUNNING)
                $display("setup: load_ack %b, PORT_CFG 0 fields %h before the ring reset", dut.u_registers.load_ack,
                         dut.config_port[19:0]);
            @(posedge clk);
            assert_skewed(leaf, lead, skew, 1'b0, 0);
            #200.0;
            ring_rst_n = 1'b1;
            repeat (30) @(posedge ring_clk);
            report(dut.config_port[19:0] === PORT_RUNNING && dut.config_sweep === SWEEP_RUNNING, leaf, lead, skew,
                   $sformatf("ring reset, PORT_CFG 0 fields %h, SWEEP_CFG fields %h", dut.config_port[19:0],
                             dut.config_sweep));
        end
    endtask

    // rst_n alone cuts a read of an estimate word before its answer: the reply is 0
    task read_trial;
        input integer leaf;
        input integer lead;
        input integer skew;
        begin
            start;
            frame({1'b0, 3'd0, 12'h001, 32'h0}, back);
            fork
                frame({1'b0, 3'd0, 12'h105, 32'hA5A5_A5A5}, back);
                begin
                    @(posedge ring_clk);
                    #0.01;
                    while (!dut.u_ring.reply_open) begin
                        @(posedge ring_clk);
                        #0.01;
                    end
                    assert_skewed(leaf, lead, skew, 1'b1, 10);
                end
            join
            report(back[31:0] === 32'h0, leaf, lead, skew, $sformatf("read cut by rst_n returns %h", back[31:0]));
            #200.0;
            rst_n = 1'b1;
        end
    endtask

    // rst_n alone cuts the copy after a ring reset: no copy is taken
    task copy_trial;
        input integer leaf;
        input integer lead;
        input integer skew;
        begin
            start;
            ring_rst_n = 1'b0;
            #200.0;
            ring_rst_n = 1'b1;
            @(posedge ring_clk);
            #0.01;
            while (!dut.u_ring.copy_issued) begin
                @(posedge ring_clk);
                #0.01;
            end
            assert_skewed(leaf, lead, skew, 1'b1, 10);
            repeat (10) @(posedge ring_clk);
            report(dut.shadow_port[19:0] === PORT_RESET, leaf, lead, skew,
                   $sformatf("copy cut by rst_n, PORT_CFG 0 shadow fields %h", dut.shadow_port[19:0]));
            rst_n = 1'b1;
        end
    endtask

    // Sweep the early flop, the lead before the edge and the skew
    integer leaf, lead, skew;
    initial begin
        $display("reset_skew: ring reset at the load handshake, rst_n at the read and copy handshakes");
        for (leaf = 0; leaf < 6; leaf = leaf + 1) begin
            for (lead = 50; lead <= 100; lead = lead + 25) begin
                for (skew = 150; skew <= 300; skew = skew + 75) begin
                    if (leaf < 2) clk_trial(leaf, lead, skew);
                    else if (leaf < 4) read_trial(leaf, lead, skew);
                    else copy_trial(leaf, lead, skew);
                end
            end
        end
        $display("reset_skew: %0d trials, %0d misses", trials, misses);
        if (misses != 0) $fatal(1, "reset_skew: %0d misses", misses);
        $finish;
    end

endmodule
