// Equalizer control
`include "kgde_params.vh"

module kgde_eq_control (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire [`KGDE_CORRELATORS-1:0] armed_next,
    input  wire [`KGDE_CORRELATORS-1:0] estimate_ready,
    input  wire [`KGDE_CORRELATORS-1:0] estimate_error,
    input  wire [16*`KGDE_CORRELATORS-1:0] estimate_i,
    input  wire [16*`KGDE_CORRELATORS-1:0] estimate_q,
    output reg  [`KGDE_CORRELATORS-1:0] acknowledge,
    output wire                      init_write,
    output reg  [7:0]                init_address,
    output reg                       sts_ready,
    output reg                       accepting,
    output reg                       sts_active,
    output reg                       est_valid,
    output reg                       est_error,
    output reg  [1:0]                est_sel,
    output reg  [15:0]               est_i,
    output reg  [15:0]               est_q
);

    localparam CORRELATORS = `KGDE_CORRELATORS;

    integer c;

    // Pick the lowest ready correlator
    reg        found;
    reg [1:0]  selected;

    always @(*) begin
        found = 1'b0;
        selected = 2'd0;
        acknowledge = {CORRELATORS{1'b0}};
        for (c = CORRELATORS - 1; c >= 0; c = c - 1) begin
            if (estimate_ready[c]) begin
                found = 1'b1;
                selected = c[1:0];
            end
        end
        for (c = 0; c < CORRELATORS; c = c + 1) begin
            if (found && selected == c)
                acknowledge[c] = 1'b1;
        end
    end

    // Clear both stores one address a cycle after reset
    assign init_write = ~sts_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_address <= 8'd0;
            sts_ready <= 1'b0;
            accepting <= 1'b0;
            sts_active <= 1'b0;
            est_valid <= 1'b0;
            est_error <= 1'b0;
            est_sel <= 2'd0;
            est_i <= 16'd0;
            est_q <= 16'd0;
        end else begin
            if (!sts_ready) begin
                init_address <= init_address + 8'd1;
                if (init_address == 8'hff)
                    sts_ready <= 1'b1;
            end

            // Accept from the cycle after the one in which sts_ready rose
            accepting <= sts_ready;

            sts_active <= |armed_next;

            est_valid <= found;
            if (found) begin
                est_error <= estimate_error[selected];
                est_sel <= selected;
                est_i <= estimate_i[16*selected +: 16];
                est_q <= estimate_q[16*selected +: 16];
            end
        end
    end

endmodule
