// Reset synchronizer
module kgde_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

    wire synced;

    kgde_sync #(.RESET_VALUE(1'b0)) u_sync (
        .clk   (clk),
        .rst_n (rst_n_in),
        .d     (1'b1),
        .q     (synced)
    );

    // Hand the reset to the tester in scan mode
    assign rst_n_out = scan_mode ? rst_n_in : synced;

endmodule
