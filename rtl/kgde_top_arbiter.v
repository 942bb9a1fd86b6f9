// Fit queues and round-robin arbiter
module kgde_top_arbiter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire [3:0]  push,
    input  wire [27:0] push_bin,
    input  wire        engine_idle,
    output wire [3:0]  queue_full,
    output reg         fit_start,
    output reg  [1:0]  fit_port,
    output reg  [6:0]  fit_bin,
    output reg  [3:0]  fit_queued
);

    wire [111:0] entries;
    reg  [7:0]   head;
    reg  [11:0]  count;
    reg  [1:0]   pointer;
    reg  [5:0]   slot;
    reg  [3:0]   held;
    reg  [27:0]  held_bin;

    wire [3:0]   pending;
    reg  [3:0]   pop;
    reg          grant;
    reg  [1:0]   grant_port;
    reg  [1:0]   candidate;
    integer      k;
    wire         gated_clk;

    // Queue state
    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_state
            assign pending[q]    = (count[3*q +: 3] != 3'd0);
            assign queue_full[q] = (count[3*q +: 3] == 3'd4) | held[q];
        end
    endgenerate

    // Run while a bin is offered, queued or being granted
    kgde_clock_gate u_gate (
        .clk         (clk),
        .enable      ((|push) | (|held) | (|pending) | (|fit_queued) | (slot != 6'd0)),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
    );

    // Grant the first pending port from the pointer on
    always @(*) begin
        grant      = 1'b0;
        grant_port = 2'd0;
        candidate  = 2'd0;
        pop        = 4'd0;
        if (slot == 6'd0 && engine_idle) begin
            for (k = 3; k >= 0; k = k - 1) begin
                candidate = pointer + k[1:0];
                if (pending[candidate]) begin
                    grant      = 1'b1;
                    grant_port = candidate;
                end
            end
        end
        if (grant) begin
            pop[grant_port] = 1'b1;
        end
    end

    // Queue bins per port
    // The last dwell of a sweep can queue two bins into a queue of three, so
    // one bin waits in a holding slot rather than being lost.
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_queue
            wire       offer     = held[q] | push[q];
            wire [6:0] offer_bin = held[q] ? held_bin[7*q +: 7] : push_bin[7*q +: 7];
            wire [1:0] tail      = head[2*q +: 2] + count[3*q +: 2];
            wire       room      = (count[3*q +: 3] != 3'd4) | pop[q];
            reg  [27:0] slots;

            assign entries[28*q +: 28] = slots;

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    slots               <= 28'd0;
                    head[2*q +: 2]      <= 2'd0;
                    count[3*q +: 3]     <= 3'd0;
                    held[q]             <= 1'b0;
                    held_bin[7*q +: 7]  <= 7'd0;
                    fit_queued[q]       <= 1'b0;
                end else begin
                    fit_queued[q] <= offer & room;
                    if (offer && room) begin
                        // Constant slices per entry: a part-select with a variable index as a
                        // target becomes a negative shift in the Yosys netlist, which Verilator
                        // reads wrongly.
                        case (tail)
                        2'd0: slots[6:0] <= offer_bin;
                        2'd1: slots[13:7] <= offer_bin;
                        2'd2: slots[20:14] <= offer_bin;
                        default: slots[27:21] <= offer_bin;
                        endcase
                        held[q]                     <= held[q] & push[q];
                        held_bin[7*q +: 7]          <= push_bin[7*q +: 7];
                        if (!pop[q]) begin
                            count[3*q +: 3] <= count[3*q +: 3] + 3'd1;
                        end
                    end else begin
                        if (push[q]) begin
                            held[q]            <= 1'b1;
                            held_bin[7*q +: 7] <= push_bin[7*q +: 7];
                        end
                        if (pop[q]) begin
                            count[3*q +: 3] <= count[3*q +: 3] - 3'd1;
                        end
                    end
                    if (pop[q]) begin
                        head[2*q +: 2] <= head[2*q +: 2] + 2'd1;
                    end
                end
            end
        end
    endgenerate

    // Record the grant for the trace
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pointer   <= 2'd0;
            slot      <= 6'd0;
            fit_start <= 1'b0;
            fit_port  <= 2'd0;
            fit_bin   <= 7'd0;
        end else begin
            fit_start <= grant;
            if (slot != 6'd0) begin
                slot <= slot - 6'd1;
            end
            if (grant) begin
                pointer  <= grant_port + 2'd1;
                slot     <= 6'd63;
                fit_port <= grant_port;
                fit_bin  <= entries[28*grant_port + 7*head[2*grant_port +: 2] +: 7];
            end
        end
    end

endmodule
