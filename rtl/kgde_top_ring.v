// Register ring node
module kgde_top_ring (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        link_rst_n,
    input  wire        sample_rst_n,
    input  wire        ring_in,
    input  wire        ring_frame_in,
    output wire        ring_out,
    output wire        ring_frame_out,
    output reg  [79:0] shadow_port,
    output reg  [12:0] shadow_sweep,
    input  wire [79:0] config_port,
    input  wire [12:0] config_sweep,
    output reg         load_request,
    input  wire        load_ack,
    output reg         read_request,
    output reg  [11:0] read_address,
    input  wire        read_ack,
    input  wire [31:0] read_data,
    output reg         copy_request,
    input  wire        copy_ack,
    input  wire        reload_request
);

    localparam PORT_RESET  = {10'd16, 4'd2, 4'd4, 1'b0, 1'b0};
    localparam SWEEP_RESET = {4'd4, 8'h40, 1'b0};

    reg  [15:0] data_delay;
    reg  [15:0] frame_delay;
    reg  [5:0]  in_count;
    reg  [5:0]  out_count;
    reg  [15:0] header;
    reg  [31:0] payload;
    reg         act;
    reg         taken;
    reg         taken_write;
    reg         out_read;
    reg  [31:0] reply;
    reg         reply_open;
    reg         reply_taken;
    reg         write_pending;
    reg  [11:0] write_address;
    reg         load_pending;
    reg         copy_pending;
    reg         copy_issued;
    reg         copy_done;
    reg         reload_seen;

    wire        load_ack_sync;
    wire        read_ack_sync;
    wire        copy_ack_sync;
    wire        reload_sync;
    wire        sample_reset;

    // Handshake synchronizers
    kgde_sync u_load_ack_sync (
        .clk   (ring_clk),
        .rst_n (link_rst_n),
        .d     (load_ack),
        .q     (load_ack_sync)
    );

    kgde_sync u_read_ack_sync (
        .clk   (ring_clk),
        .rst_n (link_rst_n),
        .d     (read_ack),
        .q     (read_ack_sync)
    );

    kgde_sync u_copy_ack_sync (
        .clk   (ring_clk),
        .rst_n (link_rst_n),
        .d     (copy_ack),
        .q     (copy_ack_sync)
    );

    kgde_sync u_reload_sync (
        .clk   (ring_clk),
        .rst_n (link_rst_n),
        .d     (reload_request),
        .q     (reload_sync)
    );

    // See the sample-domain reset on ring_clk
    kgde_sync u_sample_reset_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (~sample_rst_n),
        .q     (sample_reset)
    );

    wire load_busy  = (load_request != load_ack_sync);
    wire read_busy  = (read_request != read_ack_sync);
    wire copy_busy  = (copy_request != copy_ack_sync);

    // Locate bits in the frame
    wire in_bit      = frame_delay[0];
    wire at_hop      = in_bit && (in_count == 6'd3);
    wire at_address  = in_bit && (in_count == 6'd15);
    wire at_last     = in_bit && (in_count == 6'd47);
    wire out_bit     = frame_delay[14];
    wire out_start   = out_bit && (out_count == 6'd0);
    wire out_payload = out_bit && (out_count >= 6'd16) && out_read;

    wire [2:0]  hop       = {data_delay[2], data_delay[1], data_delay[0]};
    wire [2:0]  hop_next  = hop - 3'd1;
    wire [11:0] address   = {header[10:0], data_delay[0]};
    wire [31:0] word      = {payload[30:0], data_delay[0]};

    // Port fields of a write
    wire [19:0] port_fields = {payload[25:16], payload[11:8], payload[7:4], payload[1:0]};

    // Fixed 16-cycle delay line
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            data_delay  <= 16'd0;
            frame_delay <= 16'd0;
        end else begin
            frame_delay <= {frame_delay[14:0], ring_frame_in};
            data_delay  <= {data_delay[14:0], ring_in};
            if (at_hop) begin
                data_delay[3:1] <= hop_next;
            end
            if (out_payload) begin
                data_delay[15] <= reply[31];
            end
        end
    end

    assign ring_out       = data_delay[15];
    assign ring_frame_out = frame_delay[15];

    // Capture header and data
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            in_count    <= 6'd0;
            out_count   <= 6'd0;
            header      <= 16'd0;
            payload     <= 32'd0;
            act         <= 1'b0;
            taken       <= 1'b0;
            taken_write <= 1'b0;
            out_read    <= 1'b0;
        end else begin
            in_count  <= in_bit ? in_count + 6'd1 : 6'd0;
            out_count <= out_bit ? out_count + 6'd1 : 6'd0;
            if (in_bit && in_count < 6'd16) begin
                header <= {header[14:0], data_delay[0]};
            end
            if (in_bit && in_count >= 6'd16 && in_count < 6'd48) begin
                payload <= word;
            end
            if (in_bit && in_count == 6'd0) begin
                act <= ~copy_pending;
            end
            if (at_hop) begin
                taken       <= act && (hop == 3'd0);
                taken_write <= data_delay[3];
            end
            if (out_start) begin
                out_read <= taken && !taken_write;
            end
        end
    end

    // Request reads, reply zero unless answered in time
    // The answer is taken a cycle after the acknowledge is seen. An rst_n
    // that clears the handshake flops at slightly different instants can
    // then only cancel a take, never make one.
    always @(posedge ring_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            read_request <= 1'b0;
            read_address <= 12'd0;
            reply_open   <= 1'b0;
            reply_taken  <= 1'b0;
        end else begin
            reply_taken <= 1'b0;
            if (at_address && taken && !taken_write) begin
                reply_open <= 1'b0;
                if (!read_busy) begin
                    read_request <= ~read_request;
                    read_address <= address;
                    reply_open   <= 1'b1;
                end
            end else if (out_payload) begin
                reply_open <= 1'b0;
            end else if (reply_open && !read_busy) begin
                reply_open  <= 1'b0;
                reply_taken <= 1'b1;
            end
        end
    end

    // Keep the reply through a link reset, so that an rst_n pulse during
    // the frame's payload returns the whole word and not a cut one
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            reply <= 32'd0;
        end else if (at_address && taken && !taken_write) begin
            reply <= 32'd0;
        end else if (out_payload) begin
            reply <= {reply[30:0], 1'b0};
        end else if (reply_taken) begin
            reply <= read_data;
        end
    end

    // Update shadow registers
    // A write waits while a load is in flight, so that the sample domain
    // never copies a shadow that is changing.
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            shadow_port   <= {4{PORT_RESET}};
            shadow_sweep  <= SWEEP_RESET;
            write_pending <= 1'b0;
            write_address <= 12'd0;
            copy_pending  <= 1'b1;
        end else begin
            if (at_last && taken && taken_write) begin
                write_pending <= 1'b1;
                write_address <= header[11:0];
            end
            if (write_pending && !load_busy) begin
                write_pending <= 1'b0;
                // Constant slices per port: a part-select with a variable index as a
                // target becomes a negative shift in the Yosys netlist, which Verilator
                // reads wrongly.
                if (write_address[11:2] == 10'd0) begin
                    case (write_address[1:0])
                    2'd0: shadow_port[19:0] <= port_fields;
                    2'd1: shadow_port[39:20] <= port_fields;
                    2'd2: shadow_port[59:40] <= port_fields;
                    default: shadow_port[79:60] <= port_fields;
                    endcase
                end
                if (write_address == 12'd4) begin
                    shadow_sweep <= {payload[19:16], payload[15:8], payload[0]};
                end
            end
            if (copy_done) begin
                shadow_port  <= config_port;
                shadow_sweep <= config_sweep;
                copy_pending <= 1'b0;
            end

            // Drop the copy while rst_n holds the clk side, whose registers then
            // hold the reset values that the shadows already have. A copy after
            // the reload would overwrite writes taken in the meantime.
            if (sample_reset) begin
                copy_pending <= 1'b0;
            end
        end
    end

    // Run load, copy and reload handshakes
    // The copy is taken a cycle after its acknowledge is seen, like a read.
    wire write_mapped = (write_address <= 12'd4);

    always @(posedge ring_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            load_request <= 1'b0;
            load_pending <= 1'b0;
            copy_request <= 1'b0;
            copy_issued  <= 1'b0;
            copy_done    <= 1'b0;
            reload_seen  <= 1'b0;
        end else begin
            if (reload_sync != reload_seen) begin
                reload_seen  <= reload_sync;
                load_pending <= 1'b1;
            end
            if (write_pending && !load_busy && write_mapped) begin
                load_pending <= 1'b1;
            end
            if (load_pending && !load_busy && !write_pending && !copy_pending) begin
                load_request <= ~load_request;
                load_pending <= 1'b0;
            end
            if (copy_pending && !copy_issued && !copy_done && !copy_busy) begin
                copy_request <= ~copy_request;
                copy_issued  <= 1'b1;
            end
            copy_done <= copy_issued && !copy_busy;
            if (copy_issued && !copy_busy) begin
                copy_issued <= 1'b0;
            end
        end
    end

endmodule
