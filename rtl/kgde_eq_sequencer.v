// Equalizer bin sequencer
module kgde_eq_sequencer (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       ready,
    input  wire       in_valid,
    input  wire       in_frame,
    output wire       accept,
    output wire       marker,
    output wire [6:0] bin,
    output wire       frame_error,
    output reg        sts_frame_error
);

    reg [6:0] count;
    reg       error_s2;

    // Number the accepted sample
    assign accept = in_valid & ready;
    assign marker = accept & in_frame;
    assign bin = in_frame ? 7'd0 : count;

    // Flag an early marker or a missing one
    assign frame_error = accept & (in_frame ? (count != 7'd0) : (count == 7'd0));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 7'd0;
            error_s2 <= 1'b0;
            sts_frame_error <= 1'b0;
        end else begin
            error_s2 <= frame_error;
            sts_frame_error <= error_s2;
            if (accept)
                count <= bin + 7'd1;
        end
    end

endmodule
