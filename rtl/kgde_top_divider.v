// Restoring divider, saturating quotient
module kgde_top_divider (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        load,
    input  wire        step,
    input  wire [16:0] magnitude,
    input  wire [34:0] divisor,
    output wire [16:0] quotient
);

    reg  [35:0] remainder;
    reg  [17:0] low;

    wire [29:0] top_bits   = {magnitude, 13'd0} + {13'd0, divisor[34:18]};
    wire [35:0] shifted    = {remainder[34:0], low[17]};
    wire [36:0] difference = {1'b0, shifted} - {2'b0, divisor};
    wire        fits       = ~difference[36];

    // Bit 17 of the quotient is the saturation test
    assign quotient = low[17] ? 17'h1FFFF : low[16:0];

    // The numerator is magnitude * 2^30 + divisor / 2: its bits above 17
    // come from the sum, and its low 17 bits are divisor[17:1].
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder <= 36'd0;
            low       <= 18'd0;
        end else if (load) begin
            remainder <= {7'd0, top_bits[29:1]};
            low       <= {top_bits[0], divisor[17:1]};
        end else if (step) begin
            remainder <= fits ? difference[35:0] : shifted;
            low       <= {low[16:0], fits};
        end
    end

endmodule
