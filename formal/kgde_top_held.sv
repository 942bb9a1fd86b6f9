// Fit queue holding slot
`include "kgde_params.vh"

module kgde_top_held (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  held,
    input  wire [11:0] count,
    input  wire [3:0]  push,
    input  wire [2:0]  state,
    input  wire [3:0]  dwell_ports,
    input  wire [4*`KGDE_CORRELATORS-1:0] received,
    input  wire [4:0]  guard
);

    localparam C = `KGDE_CORRELATORS;

    localparam IDLE   = 3'd0;
    localparam WAIT   = 3'd3;
    localparam FINISH = 3'd4;

    // Toggle the clock on every step
    // global_clock is left undriven. The .sby script turns the flops on it
    // into flops of the solver's own step.
    wire global_clock;
    reg  phase;

    always @(posedge global_clock) begin
        phase <= !phase;
    end

    always @(*) begin
        assume (clk == phase);
    end

    // Start in reset
    reg starting = 1'b1;

    always @(posedge global_clock) begin
        starting <= 1'b0;
    end

    always @(*) begin
        if (starting) begin
            assume (!rst_n);
        end
    end

    // Holding slot never set
    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_port
            always @(*) begin
                held_clear: assert (!held[q]);
            end

            // Bins queued, in flight and still to be accepted this dwell
            // With one correlator a port accepts one estimate a dwell, and the
            // sweep starts a dwell only below four queued bins.
            wire [2:0] queued    = count[3*q +: 3];
            wire       to_accept = (state == WAIT) && dwell_ports[q] && !received[C*q];

            always @(*) begin
                queue_room: assert ({1'b0, queued} + {3'd0, push[q]} + {3'd0, to_accept} <= 4'd4);
            end

            // Push only while the sweep's clock runs
            // A push left set behind a shut gate would offer its bin on every
            // cycle and overrun the queue.
            always @(*) begin
                if (push[q]) begin
                    push_clocked: assert (state == WAIT || state == FINISH || (state == IDLE && guard != 5'd0));
                end
            end
        end
    endgenerate

endmodule

bind kgde_top kgde_top_held u_held (
    .clk         (clk),
    .rst_n       (rst_n),
    .held        (u_arbiter.held),
    .count       (u_arbiter.count),
    .push        (queue_push),
    .state       (u_sweep.state),
    .dwell_ports (u_sweep.dwell_ports),
    .received    (u_sweep.received),
    .guard       (u_sweep.guard)
);
