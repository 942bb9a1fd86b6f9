// Clock gate cell for proofs
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    // Hold the enable while the clock is high
    always_latch begin
        if (!CLK) begin
            enable <= GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
