// Sample-domain registers
module kgde_top_registers (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        link_rst_n,
    input  wire        scan_mode,
    input  wire [79:0] shadow_port,
    input  wire [12:0] shadow_sweep,
    output reg  [79:0] config_port,
    output reg  [12:0] config_sweep,
    output reg  [39:0] loop_delay,
    input  wire        load_request,
    output reg         load_ack,
    input  wire        read_request,
    input  wire [11:0] read_address,
    output reg         read_ack,
    output reg  [31:0] read_data,
    input  wire        copy_request,
    output reg         copy_ack,
    output reg         reload_request,
    output wire        store_read,
    output wire [1:0]  store_port,
    output wire [7:0]  store_address,
    input  wire        store_accept,
    input  wire        store_return,
    input  wire [31:0] store_data,
    input  wire [3:0]  sts_ready,
    input  wire [3:0]  sts_active,
    input  wire [3:0]  sts_frame_error,
    input  wire [3:0]  dropped,
    input  wire        running,
    input  wire [7:0]  dwell,
    input  wire [15:0] sweeps
);

    localparam PORT_RESET  = {10'd16, 4'd2, 4'd4, 1'b0, 1'b0};
    localparam SWEEP_RESET = {4'd4, 8'h40, 1'b0};

    wire        load_sync;
    wire        read_sync;
    wire        copy_sync;
    reg         reload_wanted;
    reg         link_up;
    reg  [63:0] frame_errors;
    reg         read_waiting;
    reg         read_issued;
    reg         config_loaded;
    reg         loading;
    wire        gated_clk;

    // Handshake synchronizers
    kgde_sync u_load_sync (
        .clk   (clk),
        .rst_n (link_rst_n),
        .d     (load_request),
        .q     (load_sync)
    );

    kgde_sync u_read_sync (
        .clk   (clk),
        .rst_n (link_rst_n),
        .d     (read_request),
        .q     (read_sync)
    );

    kgde_sync u_copy_sync (
        .clk   (clk),
        .rst_n (link_rst_n),
        .d     (copy_request),
        .q     (copy_sync)
    );

    // Run for a load and the clamp after it, a frame error or a read
    kgde_clock_gate u_gate (
        .clk         (clk),
        .enable      (loading | config_loaded | (|sts_frame_error) | read_waiting),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_loaded <= 1'b0;
        end else begin
            config_loaded <= loading;
        end
    end

    // Load all shadows together
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            config_port  <= {4{PORT_RESET}};
            config_sweep <= SWEEP_RESET;
        end else if (loading) begin
            config_port  <= shadow_port;
            config_sweep <= shadow_sweep;
        end
    end

    // Clamp the loop delay to 16
    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_port
            wire [9:0] requested = config_port[20*q+10 +: 10];

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    loop_delay[10*q +: 10] <= 10'd16;
                end else begin
                    loop_delay[10*q +: 10] <= (requested < 10'd16) ? 10'd16 : requested;
                end
            end

            // Count frame errors
            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    frame_errors[16*q +: 16] <= 16'd0;
                end else if (sts_frame_error[q]) begin
                    frame_errors[16*q +: 16] <= frame_errors[16*q +: 16] + 16'd1;
                end
            end
        end
    endgenerate

    // Request one reload after reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reload_wanted <= 1'b1;
        end else if (link_up) begin
            reload_wanted <= 1'b0;
        end
    end

    // Assemble register words
    function [31:0] port_word;
        input [19:0] fields;
        begin
            port_word = {6'd0, fields[19:10], 4'd0, fields[9:6], fields[5:2], 2'd0, fields[1:0]};
        end
    endfunction

    reg [31:0] register_word;
    always @(*) begin
        register_word = 32'd0;
        if (read_address[11:4] == 8'd0) begin
            case (read_address[3:0])
            4'h0, 4'h1, 4'h2, 4'h3: register_word = port_word(config_port[20*read_address[1:0] +: 20]);
            4'h4: register_word = {12'd0, config_sweep[12:9], config_sweep[8:1], 7'd0, config_sweep[0]};
            4'h8, 4'h9, 4'hA, 4'hB: register_word = {frame_errors[16*read_address[1:0] +: 16], 13'd0,
                                                     dropped[read_address[1:0]], sts_active[read_address[1:0]], sts_ready[read_address[1:0]]};
            4'hC: register_word = {sweeps, dwell, 7'd0, running};
            default: register_word = 32'd0;
            endcase
        end
    end

    wire estimate_address = (read_address[11:8] != 4'd0) && (read_address[11:8] <= 4'd4);

    assign store_read    = read_waiting && estimate_address && !read_issued;
    assign store_port    = read_address[9:8] - 2'd1;
    assign store_address = read_address[7:0];

    // Hold the read reply
    // The reply has no reset. The ring side takes it only after the acknowledge,
    // and an rst_n clear arriving while it is taken could cut the word.
    always @(posedge gated_clk) begin
        if (read_waiting) begin
            if (!estimate_address) begin
                read_data <= register_word;
            end else if (store_return) begin
                read_data <= store_data;
            end
        end
    end

    // Acknowledge handshakes and answer reads
    always @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            loading        <= 1'b0;
            load_ack       <= 1'b0;
            read_ack       <= 1'b0;
            read_waiting   <= 1'b0;
            read_issued    <= 1'b0;
            copy_ack       <= 1'b0;
            reload_request <= 1'b0;
            link_up        <= 1'b0;
        end else begin
            copy_ack <= copy_sync;
            link_up  <= 1'b1;

            // Register the load a cycle before it is made. A ring reset clears the
            // handshake flops at slightly different instants, and can then only
            // cancel a load, never start one.
            loading <= (load_sync != load_ack) && !loading;
            if (loading) begin
                load_ack <= load_sync;
            end

            // Toggle the reload request only in the first cycle after the link reset
            // ends, since two quick toggles could pass the ring side unseen.
            if (reload_wanted && !link_up) begin
                reload_request <= ~reload_request;
            end
            if (read_sync != read_ack && !read_waiting) begin
                read_waiting <= 1'b1;
            end
            if (read_waiting) begin
                if (!estimate_address) begin
                    read_ack     <= read_sync;
                    read_waiting <= 1'b0;
                end else if (store_return) begin
                    read_ack     <= read_sync;
                    read_waiting <= 1'b0;
                    read_issued  <= 1'b0;
                end else if (store_accept) begin
                    read_issued <= 1'b1;
                end
            end
        end
    end

endmodule
