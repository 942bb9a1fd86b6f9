// Port sample registers
module kgde_top_ports (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_mode,
    input  wire       rx_valid,
    input  wire       rx_frame,
    input  wire [9:0] rx_i,
    input  wire [9:0] rx_q,
    output reg        eq_rx_valid,
    output reg        eq_rx_frame,
    output reg  [9:0] eq_rx_i,
    output reg  [9:0] eq_rx_q,
    input  wire       eq_tx_valid,
    input  wire       eq_tx_frame,
    input  wire [9:0] eq_tx_i,
    input  wire [9:0] eq_tx_q,
    output reg        tx_valid,
    output reg        tx_frame,
    output reg  [9:0] tx_i,
    output reg  [9:0] tx_q
);

    wire input_clk;
    wire output_clk;

    // Clock the sample flops only for valid samples
    kgde_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (rx_valid),
        .test_enable (scan_mode),
        .gated_clk   (input_clk)
    );

    kgde_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (eq_tx_valid),
        .test_enable (scan_mode),
        .gated_clk   (output_clk)
    );

    // Keep valid flags on the free-running clock so that they fall
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eq_rx_valid <= 1'b0;
            tx_valid    <= 1'b0;
        end else begin
            eq_rx_valid <= rx_valid;
            tx_valid    <= eq_tx_valid;
        end
    end

    // Input register, edge 0
    always @(posedge input_clk or negedge rst_n) begin
        if (!rst_n) begin
            eq_rx_frame <= 1'b0;
            eq_rx_i     <= 10'd0;
            eq_rx_q     <= 10'd0;
        end else begin
            eq_rx_frame <= rx_frame;
            eq_rx_i     <= rx_i;
            eq_rx_q     <= rx_q;
        end
    end

    // Output register, edge 8
    always @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_frame <= 1'b0;
            tx_i     <= 10'd0;
            tx_q     <= 10'd0;
        end else begin
            tx_frame <= eq_tx_frame;
            tx_i     <= eq_tx_i;
            tx_q     <= eq_tx_q;
        end
    end

endmodule
