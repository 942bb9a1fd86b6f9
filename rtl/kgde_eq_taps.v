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

    localparam DEPTH = 4;

    // Bank registers
    reg [127:0] active;
    reg [127:0] pending;

    // Write queue
    reg [DEPTH-1:0] entry_valid;
    reg [DEPTH-1:0] entry_busy;
    reg [6:0]       entry_bin [0:DEPTH-1];
    reg [59:0]      entry_fit [0:DEPTH-1];

    // Read-modify-write pipeline
    reg        op_valid_s2;
    reg        op_valid_s3;
    reg        op_valid_s4;
    reg        op_valid_s5;
    reg [1:0]  op_entry_s2;
    reg [1:0]  op_entry_s3;
    reg [1:0]  op_entry_s4;
    reg [1:0]  op_entry_s5;
    reg        op_pending_s2;
    reg        op_pending_s3;
    reg        op_pending_s4;
    reg        op_pending_s5;
    reg [7:0]  op_address_s2;
    reg [7:0]  op_address_s3;
    reg [7:0]  op_address_s4;
    reg [7:0]  op_address_s5;
    reg [29:0] read_low_s3;
    reg [29:0] read_high_s3;
    reg [59:0] old_s4;
    reg [5:0]  negative_s4;
    reg [59:0] magnitude_s4;
    reg [59:0] new_s5;

    wire [31:0] read_data_t0;
    wire [31:0] read_data_t1;

    integer e;
    integer k;
    integer j;

    // Find a queue entry for a snoop or a free read slot
    reg             snoop_hit;
    reg [1:0]       snoop_entry;
    reg             idle_hit;
    reg [1:0]       idle_entry;
    reg             write_match;
    reg [1:0]       write_match_entry;
    reg             free_hit;
    reg [1:0]       free_entry;

    always @(*) begin
        snoop_hit = 1'b0;
        snoop_entry = 2'd0;
        idle_hit = 1'b0;
        idle_entry = 2'd0;
        write_match = 1'b0;
        write_match_entry = 2'd0;
        free_hit = 1'b0;
        free_entry = 2'd0;
        for (e = DEPTH - 1; e >= 0; e = e - 1) begin
            if (entry_valid[e] && !entry_busy[e] && entry_bin[e] == bin) begin
                snoop_hit = 1'b1;
                snoop_entry = e[1:0];
            end
            if (entry_valid[e] && !entry_busy[e]) begin
                idle_hit = 1'b1;
                idle_entry = e[1:0];
            end
            if (entry_valid[e] && entry_bin[e] == write_bin) begin
                write_match = 1'b1;
                write_match_entry = e[1:0];
            end
            if (!entry_valid[e]) begin
                free_hit = 1'b1;
                free_entry = e[1:0];
            end
        end
    end

    // Share port A between the FIR and queued writes
    // The wrapper's port B only writes, so a tap write reads its active word on port A in a
    // cycle without a sample, or takes it from the FIR's own read of the bin.
    wire       snoop_issue = accept & snoop_hit;
    wire       idle_issue = ~accept & ~init_write & idle_hit;
    wire       issue = snoop_issue | idle_issue;
    wire [1:0] issue_entry = accept ? snoop_entry : idle_entry;
    wire [6:0] lookup_bin = accept ? bin : entry_bin[idle_entry];
    wire       lookup_active = active[lookup_bin];
    wire       lookup_pending = pending[lookup_bin];

    // Read the new bank for the marker sample itself
    wire       read_bank = lookup_active ^ (marker & lookup_pending);
    wire [7:0] read_address = {read_bank, lookup_bin};
    wire       read_enable = accept | idle_issue;

    // Drop an operation whose bank a marker flips or whose fit is replaced
    wire       overflow = write_request & ~write_match & ~free_hit;
    wire       store = write_request & ~overflow;
    wire       replace = write_request & write_match;
    wire       kill_s2 = op_valid_s2 & ((marker & op_pending_s2) | (replace & write_match_entry == op_entry_s2));
    wire       kill_s3 = op_valid_s3 & ((marker & op_pending_s3) | (replace & write_match_entry == op_entry_s3));
    wire       kill_s4 = op_valid_s4 & ((marker & op_pending_s4) | (replace & write_match_entry == op_entry_s4));
    wire       kill_s5 = op_valid_s5 & ((marker & op_pending_s5) | (replace & write_match_entry == op_entry_s5));
    wire       complete = op_valid_s5 & ~kill_s5;

    // Initialize to identity taps, then write the stepped word to the shadow bank
    wire       write_enable = init_write | complete;
    wire [7:0] write_address = init_write ? init_address : op_address_s5;
    wire [31:0] write_data_t0 = init_write ? 32'h0000_0100 : {2'b00, new_s5[29:0]};
    wire [31:0] write_data_t1 = init_write ? 32'd0 : {2'b00, new_s5[59:30]};

    kgde_sram_2p u_t0 (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data_t0),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data_t0)
    );

    kgde_sram_2p u_t1 (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data_t1),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data_t1)
    );

    assign taps_s3 = {read_high_s3, read_low_s3};
    assign busy = |entry_valid | op_valid_s2 | op_valid_s3 | op_valid_s4 | op_valid_s5;

    // Difference to the fit
    wire [59:0] fit_s3 = entry_fit[op_entry_s3];
    reg  [5:0]  negative;
    reg  [59:0] magnitude;
    reg  signed [10:0] difference;

    always @(*) begin
        for (k = 0; k < 6; k = k + 1) begin
            difference = $signed({fit_s3[10*k+9], fit_s3[10*k +: 10]}) - $signed({taps_s3[10*k+9], taps_s3[10*k +: 10]});
            negative[k] = difference[10];
            magnitude[10*k +: 10] = difference[10] ? -difference[9:0] : difference[9:0];
        end
    end

    // Step toward the fit
    reg [59:0] stepped;
    reg [9:0]  shifted;
    reg [9:0]  step;

    always @(*) begin
        for (j = 0; j < 6; j = j + 1) begin
            shifted = magnitude_s4[10*j +: 10] >> (leak - 4'd1);
            if (leak == 4'd0)
                step = magnitude_s4[10*j +: 10];
            else
                step = ({1'b0, shifted} + 11'd1) >> 1;
            if (step == 10'd0)
                step = 10'd1;
            if (magnitude_s4[10*j +: 10] == 10'd0)
                stepped[10*j +: 10] = old_s4[10*j +: 10];
            else if (negative_s4[j])
                stepped[10*j +: 10] = old_s4[10*j +: 10] - step;
            else
                stepped[10*j +: 10] = old_s4[10*j +: 10] + step;
        end
    end

    // Bank swap at the marker, pending set by a finished write
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 128'd0;
            pending <= 128'd0;
        end else begin
            if (marker) begin
                active <= active ^ pending;
                pending <= 128'd0;
            end
            if (complete)
                pending[op_address_s5[6:0]] <= 1'b1;
        end
    end

    // Queue entries
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= {DEPTH{1'b0}};
            entry_busy <= {DEPTH{1'b0}};
        end else begin
            for (e = 0; e < DEPTH; e = e + 1) begin
                if ((kill_s2 && op_entry_s2 == e) || (kill_s3 && op_entry_s3 == e) || (kill_s4 && op_entry_s4 == e) || (kill_s5 && op_entry_s5 == e))
                    entry_busy[e] <= 1'b0;
                if (complete && op_entry_s5 == e) begin
                    entry_valid[e] <= 1'b0;
                    entry_busy[e] <= 1'b0;
                end
                if (store && (write_match ? write_match_entry == e : free_entry == e)) begin
                    entry_valid[e] <= 1'b1;
                    entry_busy[e] <= 1'b0;
                end
                if (issue && issue_entry == e)
                    entry_busy[e] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        for (e = 0; e < DEPTH; e = e + 1) begin
            if (store && (write_match ? write_match_entry == e : free_entry == e)) begin
                entry_bin[e] <= write_bin;
                entry_fit[e] <= write_data;
            end
        end
    end

    // Operation control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid_s2 <= 1'b0;
            op_valid_s3 <= 1'b0;
            op_valid_s4 <= 1'b0;
            op_valid_s5 <= 1'b0;
        end else begin
            op_valid_s2 <= issue;
            op_valid_s3 <= op_valid_s2 & ~kill_s2;
            op_valid_s4 <= op_valid_s3 & ~kill_s3;
            op_valid_s5 <= op_valid_s4 & ~kill_s4;
        end
    end

    // Operation data; capture the read data at the macro pins
    always @(posedge clk) begin
        op_entry_s2 <= issue_entry;
        op_pending_s2 <= lookup_pending & ~marker;
        op_address_s2 <= {~read_bank, lookup_bin};
        op_entry_s3 <= op_entry_s2;
        op_pending_s3 <= op_pending_s2;
        op_address_s3 <= op_address_s2;
        read_low_s3 <= read_data_t0[29:0];
        read_high_s3 <= read_data_t1[29:0];
        op_entry_s4 <= op_entry_s3;
        op_pending_s4 <= op_pending_s3;
        op_address_s4 <= op_address_s3;
        old_s4 <= taps_s3;
        negative_s4 <= negative;
        magnitude_s4 <= magnitude;
        op_entry_s5 <= op_entry_s4;
        op_pending_s5 <= op_pending_s4;
        op_address_s5 <= op_address_s4;
        new_s5 <= stepped;
    end

endmodule
