// Equalizer tap store
module kgde_eq_taps (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        init_write,
    input  wire [7:0]  init_address,
    input  wire        accept,
    input  wire        marker,
    input  wire [6:0]  bin,
    input  wire        write_request,
    input  wire [6:0]  write_bin,
    input  wire [59:0] write_data,
    input  wire [3:0]  leak,
    output wire [59:0] taps_s3,
    output wire        busy
);

    integer k;
    integer j;

    // Bank registers
    reg [127:0] active;
    reg [127:0] pending;

    // Read-modify-write pipeline
    reg        update_s2;
    reg        update_s3;
    reg        update_s4;
    reg        update_s5;
    reg [6:0]  update_bin;
    reg [59:0] update_fit;
    reg        update_bank;
    reg        update_pending;
    reg [59:0] update_word;
    reg [59:0] step_old;
    reg [59:0] step_addend;
    reg [5:0]  step_carry;
    reg [59:0] bank0_new;
    reg [59:0] stepped;

    // FIR read data
    reg [29:0] read_low_s3;
    reg [29:0] read_high_s3;

    wire [31:0] read_data_t0;
    wire [31:0] read_data_t1;
    wire [31:0] update_data_t0;
    wire [31:0] update_data_t1;

    // Read the new bank for the marker sample itself, which is always bin 0
    wire       read_bank = active[bin] ^ (marker & pending[0]);
    wire [7:0] read_address = {read_bank, bin};

    // Follow the written bin's active bank through markers while the update is in flight
    wire       request_bank = active[write_bin] ^ (marker & pending[write_bin]);
    wire       swap = marker & update_pending;
    wire       final_bank = update_bank ^ swap;

    // Read bank 0 and then bank 1 on port B, and write the shadow bank four cycles after the request
    // Both banks are read and stepped because a marker may swap the bin up to the write cycle,
    // and the word stepped is the one that is active after that marker. Bank 1 finishes its
    // step in the write cycle itself.
    wire        port_b_read = write_request | update_s2;
    wire        write_enable = init_write | update_s5;
    wire [7:0]  update_read_address = update_s2 ? {1'b1, update_bin} : {1'b0, write_bin};
    wire [7:0]  update_write_address = {~final_bank, update_bin};
    wire [59:0] update_new = final_bank ? stepped : bank0_new;
    wire [7:0]  port_b_address = init_write ? init_address : update_s5 ? update_write_address : update_read_address;

    // Initialize both banks to identity taps
    wire [31:0] write_data_t0 = init_write ? 32'h0000_0100 : {2'b00, update_new[29:0]};
    wire [31:0] write_data_t1 = init_write ? 32'd0 : {2'b00, update_new[59:30]};

    kgde_sram_2p u_t0 (
        .clk              (clk),
        .read_enable      (accept),
        .read_address     (read_address),
        .read_data        (read_data_t0),
        .write_enable     (write_enable),
        .write_address    (port_b_address),
        .write_data       (write_data_t0),
        .port_b_read      (port_b_read),
        .port_b_read_data (update_data_t0)
    );

    kgde_sram_2p u_t1 (
        .clk              (clk),
        .read_enable      (accept),
        .read_address     (read_address),
        .read_data        (read_data_t1),
        .write_enable     (write_enable),
        .write_address    (port_b_address),
        .write_data       (write_data_t1),
        .port_b_read      (port_b_read),
        .port_b_read_data (update_data_t1)
    );

    assign taps_s3 = {read_high_s3, read_low_s3};
    assign busy = update_s2 | update_s3 | update_s4 | update_s5;

    // Find each coefficient's step toward the fit as an addend and a carry
    // The rounded step (|d| >> L) + |d|[L-1], at least 1, is added as its two parts; a
    // negative step is added as the inverted half with the inverted rounding bit as carry.
    reg [59:0]        addend;
    reg [5:0]         carry;
    reg signed [10:0] difference;
    reg [9:0]         magnitude;
    reg [9:0]         shifted;
    reg [9:0]         half;
    reg               round_bit;

    always @(*) begin
        for (k = 0; k < 6; k = k + 1) begin
            difference = $signed({update_fit[10*k+9], update_fit[10*k +: 10]}) - $signed({update_word[10*k+9], update_word[10*k +: 10]});
            magnitude = difference[10] ? -difference[9:0] : difference[9:0];
            shifted = magnitude >> (leak - 4'd1);
            if (leak == 4'd0) begin
                half = magnitude;
                round_bit = 1'b0;
            end else begin
                half = shifted >> 1;
                round_bit = shifted[0] | (half == 10'd0);
            end
            if (magnitude == 10'd0)
                round_bit = 1'b0;
            addend[10*k +: 10] = difference[10] ? ~half : half;
            carry[k] = difference[10] ^ round_bit;
        end
    end

    // Add the step to the old coefficient
    always @(*) begin
        for (j = 0; j < 6; j = j + 1)
            stepped[10*j +: 10] = step_old[10*j +: 10] + step_addend[10*j +: 10] + {9'd0, step_carry[j]};
    end

    // Bank swap at the marker, pending set by the write
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 128'd0;
            pending <= 128'd0;
        end else begin
            if (marker) begin
                active <= active ^ pending;
                pending <= 128'd0;
            end
            if (update_s5)
                pending[update_bin] <= 1'b1;
        end
    end

    // Update control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_s2 <= 1'b0;
            update_s3 <= 1'b0;
            update_s4 <= 1'b0;
            update_s5 <= 1'b0;
            update_bank <= 1'b0;
            update_pending <= 1'b0;
        end else begin
            update_s2 <= write_request;
            update_s3 <= update_s2;
            update_s4 <= update_s3;
            update_s5 <= update_s4;

            // Take the bin's bank state after this cycle's marker
            if (write_request) begin
                update_bank <= request_bank;
                update_pending <= pending[write_bin] & ~marker;
            end else if (swap) begin
                update_bank <= ~update_bank;
                update_pending <= 1'b0;
            end
        end
    end

    // Update data
    always @(posedge clk) begin
        if (write_request) begin
            update_bin <= write_bin;
            update_fit <= write_data;
        end

        // Capture each bank's word at the macro pins, then step it
        update_word <= {update_data_t1[29:0], update_data_t0[29:0]};
        step_old <= update_word;
        step_addend <= addend;
        step_carry <= carry;
        bank0_new <= stepped;
    end

    // Capture the FIR's read data at the macro pins
    always @(posedge clk) begin
        read_low_s3 <= read_data_t0[29:0];
        read_high_s3 <= read_data_t1[29:0];
    end

endmodule
