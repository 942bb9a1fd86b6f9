// Sweep sequencer
`include "kgde_params.vh"

module kgde_top_sweep (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire        run,
    input  wire [7:0]  timeout,
    input  wire [3:0]  tries,
    input  wire [3:0]  port_enable,
    input  wire [3:0]  port_ready,
    input  wire [3:0]  est_valid,
    input  wire [3:0]  est_error,
    input  wire [7:0]  est_sel,
    input  wire [63:0] est_i,
    input  wire [63:0] est_q,
    input  wire [3:0]  queue_full,
    output reg         pref_load,
    output reg  [1:0]  pref_sel,
    output reg  [15:0] pref_freq,
    output reg  [3:0]  pref_start,
    output reg  [3:0]  pref_abort,
    output reg         pilot_go,
    output reg         pilot_stop,
    output reg  [3:0]  store_write,
    output reg  [31:0] store_address,
    output reg  [127:0] store_data,
    output reg  [3:0]  queue_push,
    output reg  [27:0] queue_bin,
    output reg         running,
    output reg  [7:0]  dwell,
    output reg  [15:0] sweeps,
    output reg  [3:0]  dropped
);

    localparam C          = `KGDE_CORRELATORS;
    localparam LAST_DWELL = 2 * ((128 + C - 1) / C) - 1;

    localparam IDLE   = 3'd0;
    localparam LOAD   = 3'd1;
    localparam QUEUE  = 3'd2;
    localparam WAIT   = 3'd3;
    localparam FINISH = 3'd4;

    reg  [2:0]     state;
    reg  [1:0]     load_index;
    reg  [3:0]     active_ports;
    reg  [3:0]     dwell_ports;
    reg  [15:0]    tries_used;
    reg  [4*C-1:0] received;
    reg  [3:0]     error_seen;
    reg  [6:0]     timer_cycle;
    reg  [7:0]     timer_frame;
    reg  [4:0]     guard;
    reg  [3:0]     previous_written0;
    reg  [3:0]     previous_written1;
    reg  [4*C-1:0] written0;
    reg  [4*C-1:0] written1;

    // Dwell geometry
    wire [6:0]  group       = dwell[7:1];
    wire        parity      = dwell[0];
    wire [8:0]  first_bin   = C * group;
    wire [8:0]  bins_left   = 9'd128 - first_bin;
    wire [1:0]  bin_count   = (bins_left < C) ? bins_left[1:0] : C;
    wire [7:0]  load_bin    = first_bin[7:0] + {6'd0, load_index};
    wire [7:0]  load_offset = load_bin - (parity ? 8'd64 : 8'd65);
    wire [15:0] load_freq   = {load_offset, parity ? 8'h40 : 8'hC0};

    wire [7:0]  timeout_frames = (timeout == 8'd0) ? 8'd1 : timeout;
    wire [3:0]  tries_limit    = (tries == 4'd0) ? 4'd1 : tries;
    wire [3:0]  eligible       = port_enable & port_ready;

    // Accept estimates of this dwell
    reg  [3:0]     accept;
    reg  [3:0]     complete;
    reg  [3:0]     push;
    reg  [27:0]    push_bin;
    reg  [4*C-1:0] received_next;
    reg  [4*C-1:0] written0_next;
    reg  [4*C-1:0] written1_next;
    integer        sel;
    reg  [7:0]     bin;
    reg            next_written;
    integer        p;
    integer        i;
    integer        r;

    always @(*) begin
        received_next = received;
        written0_next = written0;
        written1_next = written1;
        accept        = 4'd0;
        push          = 4'd0;
        push_bin      = 28'd0;
        sel           = 0;
        bin           = 8'd0;
        next_written  = 1'b0;
        for (p = 0; p < 4; p = p + 1) begin
            sel = {30'd0, est_sel[2*p +: 2]};
            bin = first_bin[7:0] + {6'd0, est_sel[2*p +: 2]};
            if (state == WAIT && est_valid[p] && dwell_ports[p] && sel < bin_count && !received[C*p + sel]) begin
                accept[p]                = 1'b1;
                received_next[C*p + sel] = 1'b1;
            end
            if (accept[p] && !est_error[p]) begin
                if (!parity) begin
                    written0_next[C*p + sel] = 1'b1;
                    if (sel == 0) begin
                        if (group != 7'd0 && previous_written0[p] && previous_written1[p] && !written0[C*p]) begin
                            push[p] = 1'b1;
                        end
                    end else begin
                        if (written0[C*p + sel - 1] && written1[C*p + sel - 1] && !written0[C*p + sel]) begin
                            push[p] = 1'b1;
                        end
                    end
                    push_bin[7*p +: 7] = bin[6:0] - 7'd1;
                end else begin
                    written1_next[C*p + sel] = 1'b1;
                    if (bin == 8'd127) begin
                        next_written = 1'b1;
                    end else if (sel + 1 < C) begin
                        next_written = written0[C*p + sel + 1];
                    end else begin
                        next_written = 1'b0;
                    end
                    if (written0[C*p + sel] && next_written && !written1[C*p + sel]) begin
                        push[p] = 1'b1;
                    end
                    push_bin[7*p +: 7] = bin[6:0];
                end
            end
        end
        complete = 4'd0;
        for (p = 0; p < 4; p = p + 1) begin
            complete[p] = 1'b1;
            for (i = 0; i < C; i = i + 1) begin
                if (i < bin_count && !received[C*p + i]) begin
                    complete[p] = 1'b0;
                end
            end
        end
    end

    // Judge the dwell
    reg [3:0]  timed_out;
    reg [3:0]  errored;
    reg [3:0]  exhausted;
    reg [3:0]  drop;
    reg [15:0] tries_next;

    always @(*) begin
        timed_out  = dwell_ports & ~complete;
        errored    = dwell_ports & complete & error_seen;
        tries_next = tries_used;
        exhausted  = 4'd0;
        for (r = 0; r < 4; r = r + 1) begin
            if (errored[r]) begin
                tries_next[4*r +: 4] = tries_used[4*r +: 4] + 4'd1;
                if (tries_next[4*r +: 4] >= tries_limit) begin
                    exhausted[r] = 1'b1;
                end
            end
        end
        drop = timed_out | exhausted;
    end

    // Run while a sweep is on, and through the guard after one stops
    // Every pulse that is set when the sequencer returns to IDLE also starts
    // the guard, so the gate stays open until the pulse has fallen.
    wire gated_clk;

    kgde_clock_gate u_gate (
        .clk         (clk),
        .enable      (run | (state != IDLE) | (guard != 5'd0)),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
    );

    wire timer_expired = (timer_frame >= timeout_frames);
    wire queue_blocked = |(queue_full & dwell_ports);
    wire last_load     = ({1'b0, load_index} + 3'd1 >= {1'b0, bin_count});

    // Write estimates and queue bins
    reg [3:0] last_written0;
    reg [3:0] last_written1;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_port
            always @(*) begin
                last_written0[q] = written0[C*q + C - 1];
                last_written1[q] = written1[C*q + C - 1];
            end

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    store_write[q]          <= 1'b0;
                    store_address[8*q +: 8] <= 8'd0;
                    store_data[32*q +: 32]  <= 32'd0;
                    queue_push[q]           <= 1'b0;
                    queue_bin[7*q +: 7]     <= 7'd0;
                end else begin
                    store_write[q] <= accept[q] & ~est_error[q];
                    queue_push[q]  <= push[q];
                    if (accept[q]) begin
                        store_address[8*q +: 8] <= {first_bin[6:0] + {5'd0, est_sel[2*q +: 2]}, parity};
                        store_data[32*q +: 32]  <= {est_q[16*q +: 16], est_i[16*q +: 16]};
                    end
                    if (push[q]) begin
                        queue_bin[7*q +: 7] <= push_bin[7*q +: 7];
                    end
                end
            end
        end
    endgenerate

    // Step through the dwells
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state             <= IDLE;
            load_index        <= 2'd0;
            active_ports      <= 4'd0;
            dwell_ports       <= 4'd0;
            tries_used        <= 16'd0;
            received          <= {4*C{1'b0}};
            error_seen        <= 4'd0;
            timer_cycle       <= 7'd0;
            timer_frame       <= 8'd0;
            guard             <= 5'd0;
            previous_written0 <= 4'd0;
            previous_written1 <= 4'd0;
            written0          <= {4*C{1'b0}};
            written1          <= {4*C{1'b0}};
            pref_load         <= 1'b0;
            pref_sel          <= 2'd0;
            pref_freq         <= 16'd0;
            pref_start        <= 4'd0;
            pref_abort        <= 4'd0;
            pilot_go          <= 1'b0;
            pilot_stop        <= 1'b0;
            running           <= 1'b0;
            dwell             <= 8'd0;
            sweeps            <= 16'd0;
            dropped           <= 4'd0;
        end else begin
            pref_load  <= 1'b0;
            pref_start <= 4'd0;
            pref_abort <= 4'd0;
            pilot_go   <= 1'b0;
            pilot_stop <= 1'b0;
            received   <= received_next;
            written0   <= written0_next;
            written1   <= written1_next;
            error_seen <= error_seen | (accept & est_error);
            if (guard != 5'd0) begin
                guard <= guard - 5'd1;
            end

            case (state)
            IDLE: begin
                if (run && eligible != 4'd0) begin
                    state             <= LOAD;
                    running           <= 1'b1;
                    dwell             <= 8'd0;
                    active_ports      <= eligible;
                    dwell_ports       <= eligible;
                    dropped           <= 4'd0;
                    tries_used        <= 16'd0;
                    load_index        <= 2'd0;
                    previous_written0 <= 4'd0;
                    previous_written1 <= 4'd0;
                    written0          <= {4*C{1'b0}};
                    written1          <= {4*C{1'b0}};
                end
            end

            LOAD: begin
                if (!run) begin
                    state   <= IDLE;
                    running <= 1'b0;
                end else if (dwell_ports == 4'd0) begin
                    state <= FINISH;
                end else if (guard == 5'd0) begin
                    pref_load  <= 1'b1;
                    pref_sel   <= load_index;
                    pref_freq  <= load_freq;
                    load_index <= load_index + 2'd1;
                    if (last_load) begin
                        state <= QUEUE;
                    end
                end
            end

            QUEUE: begin
                if (!run) begin
                    state   <= IDLE;
                    running <= 1'b0;
                end else if (!queue_blocked) begin
                    state       <= WAIT;
                    pref_start  <= dwell_ports;
                    pilot_go    <= 1'b1;
                    received    <= {4*C{1'b0}};
                    error_seen  <= 4'd0;
                    timer_cycle <= 7'd0;
                    timer_frame <= 8'd0;
                end
            end

            WAIT: begin
                timer_cycle <= timer_cycle + 7'd1;
                if (timer_cycle == 7'd127) begin
                    timer_frame <= timer_frame + 8'd1;
                end
                if (!run) begin
                    state      <= IDLE;
                    running    <= 1'b0;
                    pilot_stop <= 1'b1;
                    pref_abort <= dwell_ports;
                    guard      <= 5'd16;
                end else if ((complete & dwell_ports) == dwell_ports || timer_expired) begin
                    state      <= FINISH;
                    pilot_stop <= 1'b1;
                end
            end

            default: begin
                load_index   <= 2'd0;
                pref_abort   <= drop;
                dropped      <= dropped | drop;
                active_ports <= active_ports & ~drop;
                tries_used   <= tries_next;
                if (drop != 4'd0) begin
                    guard <= 5'd16;
                end
                if ((errored & ~exhausted) != 4'd0) begin
                    state       <= LOAD;
                    dwell_ports <= errored & ~exhausted;
                end else if (dwell == LAST_DWELL) begin
                    state   <= IDLE;
                    running <= 1'b0;
                    sweeps  <= sweeps + 16'd1;
                end else begin
                    state       <= LOAD;
                    dwell       <= dwell + 8'd1;
                    dwell_ports <= active_ports & ~drop;
                    tries_used  <= 16'd0;
                    if (parity) begin
                        previous_written0 <= last_written0;
                        previous_written1 <= last_written1;
                        written0          <= {4*C{1'b0}};
                        written1 <= {4*C{1'b0}};
                    end
                end
            end
            endcase
        end
    end

endmodule
