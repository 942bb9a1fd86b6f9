// Estimate stores
module kgde_top_estimates (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_mode,
    input  wire [3:0]   write,
    input  wire [31:0]  write_address,
    input  wire [127:0] write_data,
    input  wire         fit_read,
    input  wire [1:0]   fit_port,
    input  wire [7:0]   fit_address,
    output wire         fit_accept,
    output reg          fit_return,
    output reg  [31:0]  fit_data,
    input  wire         ring_read,
    input  wire [1:0]   ring_port,
    input  wire [7:0]   ring_address,
    output wire         ring_accept,
    output reg          ring_return,
    output reg  [31:0]  ring_data,
    output wire         ready
);

    localparam NOMINAL = 32'h0000_4000;

    reg  [8:0]   fill_address;
    wire         filling = ~fill_address[8];

    wire [3:0]   select_fit;
    wire [3:0]   select_ring;
    reg  [3:0]   macro_enable;
    reg  [3:0]   macro_write;
    reg  [31:0]  macro_address;
    reg  [127:0] macro_data;
    reg  [3:0]   macro_fit;
    reg  [3:0]   macro_ring;
    reg  [3:0]   read_fit;
    reg  [3:0]   read_ring;
    reg  [3:0]   captured_fit;
    reg  [3:0]   captured_ring;
    reg  [127:0] captured;
    wire [127:0] read_data;
    integer      p;
    wire         gated_clk;

    assign ready = ~filling;

    // Run while filling, for a request, and until its read data are returned
    kgde_clock_gate u_gate (
        .clk         (clk),
        .enable      (filling | (|write) | fit_accept | ring_accept | (|macro_enable) |
                      (|read_fit) | (|read_ring) | (|captured_fit) | (|captured_ring)),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
    );

    // Fill with the nominal response
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_address <= 9'd0;
        end else if (filling) begin
            fill_address <= fill_address + 9'd1;
        end
    end

    assign fit_accept  = |select_fit;
    assign ring_accept = |select_ring;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_store
            // Write, then fit read, then ring read
            assign select_fit[q]  = !filling && !write[q] && fit_read && fit_port == q;
            assign select_ring[q] = !filling && !write[q] && !select_fit[q] && ring_read && ring_port == q;

            // Register the macro request
            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    macro_enable[q]         <= 1'b0;
                    macro_write[q]          <= 1'b0;
                    macro_fit[q]            <= 1'b0;
                    macro_ring[q]           <= 1'b0;
                    macro_address[8*q +: 8] <= 8'd0;
                    macro_data[32*q +: 32]  <= 32'd0;
                end else begin
                    macro_enable[q] <= filling | write[q] | select_fit[q] | select_ring[q];
                    macro_write[q]  <= filling | write[q];
                    macro_fit[q]    <= select_fit[q];
                    macro_ring[q]   <= select_ring[q];
                    if (filling) begin
                        macro_address[8*q +: 8] <= fill_address[7:0];
                        macro_data[32*q +: 32]  <= NOMINAL;
                    end else if (write[q]) begin
                        macro_address[8*q +: 8] <= write_address[8*q +: 8];
                        macro_data[32*q +: 32]  <= write_data[32*q +: 32];
                    end else if (select_fit[q]) begin
                        macro_address[8*q +: 8] <= fit_address;
                    end else if (select_ring[q]) begin
                        macro_address[8*q +: 8] <= ring_address;
                    end
                end
            end

            kgde_sram_1p u_store (
                .clk        (clk),
                .enable     (macro_enable[q]),
                .write      (macro_write[q]),
                .address    (macro_address[8*q +: 8]),
                .write_data (macro_data[32*q +: 32]),
                .read_data  (read_data[32*q +: 32])
            );

            // Capture read data at the macro
            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_fit[q]          <= 1'b0;
                    read_ring[q]         <= 1'b0;
                    captured_fit[q]      <= 1'b0;
                    captured_ring[q]     <= 1'b0;
                    captured[32*q +: 32] <= 32'd0;
                end else begin
                    read_fit[q]      <= macro_fit[q];
                    read_ring[q]     <= macro_ring[q];
                    captured_fit[q]  <= read_fit[q];
                    captured_ring[q] <= read_ring[q];
                    if (read_fit[q] | read_ring[q]) begin
                        captured[32*q +: 32] <= read_data[32*q +: 32];
                    end
                end
            end
        end
    endgenerate

    // Return data to the requester
    always @(*) begin
        fit_return  = |captured_fit;
        ring_return = |captured_ring;
        fit_data    = 32'd0;
        ring_data   = 32'd0;
        for (p = 0; p < 4; p = p + 1) begin
            if (captured_fit[p]) begin
                fit_data = captured[32*p +: 32];
            end
            if (captured_ring[p]) begin
                ring_data = captured[32*p +: 32];
            end
        end
    end

endmodule
