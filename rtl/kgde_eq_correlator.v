// Pilot correlator
module kgde_eq_correlator (
    input  wire        clk,
    input  wire        oscillator_clk,
    input  wire        rst_n,
    input  wire        load,
    input  wire [15:0] load_frequency,
    input  wire        start,
    input  wire        abort,
    input  wire [9:0]  loop_delay,
    input  wire [3:0]  dwell,
    input  wire        accept,
    input  wire        marker,
    input  wire [6:0]  bin,
    input  wire        frame_error,
    input  wire [19:0] sample_s3,
    input  wire        acknowledge,
    output reg         armed,
    output wire        armed_next,
    output wire        busy,
    output wire        ready,
    output reg         error,
    output wire [15:0] estimate_i,
    output wire [15:0] estimate_q
);

    localparam IDLE = 3'd0;
    localparam SHIFT = 3'd1;
    localparam ROUND = 3'd2;
    localparam HOLD = 3'd3;
    localparam DONE = 3'd4;

    // Dwell state
    reg [15:0] frequency;
    reg [6:0]  correlator_bin;
    reg        loaded;
    reg [1:0]  markers;
    reg [3:0]  dwell_log;
    reg [14:0] count;
    reg [7:0]  frame_phase;
    reg [2:0]  state;

    // Oscillator
    reg [10:0] delay;
    reg        reached;
    reg [15:0] phase;

    // Product pipeline
    reg               take_a;
    reg               take_b;
    reg               take_c;
    reg               take_d;
    reg               last_a;
    reg               last_b;
    reg               last_c;
    reg               last_d;
    reg signed [8:0]  reference_i_b;
    reg signed [8:0]  reference_q_b;
    reg signed [16:0] real_low_c;
    reg signed [14:0] real_high_c;
    reg signed [16:0] imag_low_c;
    reg signed [14:0] imag_high_c;
    reg signed [18:0] term_i_d;
    reg signed [18:0] term_q_d;
    reg signed [33:0] accumulator_i;
    reg signed [33:0] accumulator_q;

    // Arm on start, end on the last sample or an abort; an abort wins over a start and unloads
    wire        loading = load & ~armed;
    wire        arming = start & ~abort & (loaded | loading);
    wire        counted = armed & marker & reached;
    wire        settled = (markers == 2'd3) | (counted & markers == 2'd2);
    wire        take = armed & accept & (bin == correlator_bin) & settled & ~abort & ~arming;
    wire [3:0]  dwell_start = (dwell == 4'd0) ? 4'd1 : dwell;
    wire [14:0] last_count = 15'h7fff >> (4'd15 - dwell_log);
    wire        last = take & (count == last_count);

    assign armed_next = arming | (armed & ~abort & ~last);
    assign busy = take_a | take_b | take_c | take_d | (state != IDLE);
    assign ready = (state == DONE);
    assign estimate_i = accumulator_i[15:0];
    assign estimate_q = accumulator_q[15:0];

    // Dwell control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frequency <= 16'd0;
            correlator_bin <= 7'd0;
            loaded <= 1'b0;
            armed <= 1'b0;
            markers <= 2'd0;
            dwell_log <= 4'd1;
            count <= 15'd0;
            error <= 1'b0;
        end else begin
            armed <= armed_next;

            // Load the point and derive its bin
            if (loading) begin
                frequency <= load_frequency;
                correlator_bin <= load_frequency[14:8] + 7'd64 + {6'd0, load_frequency[7] & load_frequency[6]};
                loaded <= 1'b1;
            end

            if (abort || last)
                loaded <= 1'b0;

            if (arming) begin
                markers <= 2'd0;
                dwell_log <= dwell_start;
                count <= 15'd0;
                error <= 1'b0;
            end else begin
                // Count settling markers
                if (counted && markers != 2'd3)
                    markers <= markers + 2'd1;

                // Note frame errors from the first settling marker on
                if (armed && frame_error && (markers != 2'd0 || counted))
                    error <= 1'b1;

                // Count accumulated samples
                if (take)
                    count <= count + 15'd1;
            end
        end
    end

    // Keep the reference phase of the current frame
    always @(posedge clk) begin
        if (counted && markers[1])
            frame_phase <= phase[15:8];
    end

    // Run the loop delay count and the phase from start
    // The count starts at A + 1, so the phase is zero A + 3 cycles after the start register,
    // which is c0 + A at the top's rx pins.
    always @(posedge oscillator_clk or negedge rst_n) begin
        if (!rst_n) begin
            delay <= 11'd0;
            reached <= 1'b0;
            phase <= 16'd0;
        end else if (arming) begin
            delay <= ((loop_delay < 10'd16) ? 11'd16 : {1'b0, loop_delay}) + 11'd1;
            reached <= 1'b0;
            phase <= 16'd0;
        end else if (!reached) begin
            if (delay == 11'd0)
                reached <= 1'b1;
            else
                delay <= delay - 11'd1;
        end else begin
            phase <= phase + frequency;
        end
    end

    // Reference of the sample's own frame
    wire signed [8:0] cosine;
    wire signed [8:0] sine;

    kgde_sine_table u_table (
        .index  (frame_phase),
        .cosine (cosine),
        .sine   (sine)
    );

    // Booth partial products of multiplier groups first to last, weighted from the first
    function signed [16:0] booth;
        input signed [9:0] multiplicand;
        input [9:0]        multiplier;
        input integer      first_group;
        input integer      last_group;
        integer            j;
        reg [2:0]          group;
        reg signed [10:0]  magnitude;
        reg signed [11:0]  partial;
        begin
            booth = 17'sd0;
            for (j = first_group; j <= last_group; j = j + 1) begin
                group = {multiplier[2*j+1], multiplier[2*j], (j == 0) ? 1'b0 : multiplier[2*j-1]};
                case (group)
                    3'b001, 3'b010, 3'b101, 3'b110: magnitude = {multiplicand[9], multiplicand};
                    3'b011, 3'b100: magnitude = {multiplicand, 1'b0};
                    default: magnitude = 11'sd0;
                endcase
                partial = group[2] ? ~{magnitude[10], magnitude} : {magnitude[10], magnitude};
                booth = booth + (partial <<< (2 * (j - first_group))) + $signed({16'd0, group[2]} << (2 * (j - first_group)));
            end
        end
    endfunction

    // Multiply by the conjugate reference, split after the third Booth group
    // The reference is the Booth multiplier, so that the recoding runs from its own register
    // while the sample fans out from the history stage.
    wire signed [9:0] x_i = sample_s3[9:0];
    wire signed [9:0] x_q = sample_s3[19:10];
    wire [9:0] r_i = {reference_i_b[8], reference_i_b};
    wire [9:0] r_q = {reference_q_b[8], reference_q_b};
    wire signed [16:0] real_low = booth(x_i, r_i, 0, 2) + booth(x_q, r_q, 0, 2);
    wire signed [14:0] real_high = booth(x_i, r_i, 3, 4) + booth(x_q, r_q, 3, 4);
    wire signed [16:0] imag_low = booth(x_q, r_i, 0, 2) - booth(x_i, r_q, 0, 2);
    wire signed [14:0] imag_high = booth(x_q, r_i, 3, 4) - booth(x_i, r_q, 3, 4);

    // Join the halves
    wire signed [18:0] term_i = real_low_c + (real_high_c <<< 6);
    wire signed [18:0] term_q = imag_low_c + (imag_high_c <<< 6);

    // Saturate the scaled estimate
    wire               overflow_i = (accumulator_i[33:15] != {19{accumulator_i[33]}});
    wire               overflow_q = (accumulator_q[33:15] != {19{accumulator_q[33]}});
    wire signed [15:0] saturated_i = overflow_i ? {accumulator_i[33], {15{~accumulator_i[33]}}} : accumulator_i[15:0];
    wire signed [15:0] saturated_q = overflow_q ? {accumulator_q[33], {15{~accumulator_q[33]}}} : accumulator_q[15:0];

    // Product pipeline control and accumulator
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_a <= 1'b0;
            take_b <= 1'b0;
            take_c <= 1'b0;
            take_d <= 1'b0;
            last_a <= 1'b0;
            last_b <= 1'b0;
            last_c <= 1'b0;
            last_d <= 1'b0;
            state <= IDLE;
            accumulator_i <= 34'sd0;
            accumulator_q <= 34'sd0;
        end else begin
            take_a <= take;
            last_a <= last;
            take_b <= take_a & ~arming;
            last_b <= last_a & ~arming;
            take_c <= take_b & ~arming;
            last_c <= last_b & ~arming;
            take_d <= take_c & ~arming;
            last_d <= last_c & ~arming;

            // Start from the rounding offset, accumulate and scale
            // The hold state sets the estimate nine cycles after the last sample.
            if (arming) begin
                accumulator_i <= 34'sd1 << (dwell_start - 4'd1);
                accumulator_q <= 34'sd1 << (dwell_start - 4'd1);
                state <= IDLE;
            end else begin
                case (state)
                    IDLE: begin
                        if (take_d) begin
                            accumulator_i <= accumulator_i + term_i_d;
                            accumulator_q <= accumulator_q + term_q_d;
                        end
                        if (last_d)
                            state <= SHIFT;
                    end
                    SHIFT: begin
                        accumulator_i <= accumulator_i >>> dwell_log;
                        accumulator_q <= accumulator_q >>> dwell_log;
                        state <= ROUND;
                    end
                    ROUND: begin
                        accumulator_i <= saturated_i;
                        accumulator_q <= saturated_q;
                        state <= HOLD;
                    end
                    HOLD: begin
                        state <= DONE;
                    end
                    default: begin
                        if (acknowledge)
                            state <= IDLE;
                    end
                endcase
            end
        end
    end

    // Product pipeline data
    always @(posedge clk) begin
        reference_i_b <= cosine;
        reference_q_b <= sine;
        real_low_c <= real_low;
        real_high_c <= real_high;
        imag_low_c <= imag_low;
        imag_high_c <= imag_high;
        term_i_d <= term_i;
        term_q_d <= term_q;
    end

endmodule
