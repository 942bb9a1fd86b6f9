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

    localparam IDLE = 2'd0;
    localparam SHIFT = 2'd1;
    localparam ROUND = 2'd2;
    localparam DONE = 2'd3;

    // Dwell state
    reg [15:0] frequency;
    reg [6:0]  correlator_bin;
    reg        loaded;
    reg [1:0]  markers;
    reg [3:0]  shift;
    reg [14:0] count;
    reg [15:0] frame_phase;
    reg [1:0]  state;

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
    reg signed [14:0] low_c [0:3];
    reg signed [13:0] high_c [0:3];
    reg signed [18:0] term_i_d;
    reg signed [18:0] term_q_d;
    reg signed [33:0] accumulator_i;
    reg signed [33:0] accumulator_q;

    integer k;

    // Arm on start, end on the last sample or an abort
    wire       arming = start & (loaded | load);
    wire       counted = armed & marker & reached;
    wire       settled = (markers == 2'd3) | (counted & markers == 2'd2);
    wire       take = armed & accept & (bin == correlator_bin) & settled & ~abort & ~arming;
    wire [14:0] last_count = 15'h7fff >> (4'd14 - shift);
    wire       last = take & (count == last_count);

    assign armed_next = arming | (armed & ~abort & ~last);
    assign busy = take_a | take_b | take_c | take_d | (state != IDLE);
    assign ready = (state == DONE);
    assign estimate_i = accumulator_i[15:0];
    assign estimate_q = accumulator_q[15:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frequency <= 16'd0;
            correlator_bin <= 7'd0;
            loaded <= 1'b0;
            armed <= 1'b0;
            markers <= 2'd0;
            shift <= 4'd0;
            count <= 15'd0;
            error <= 1'b0;
        end else begin
            armed <= armed_next;

            // Load the point and derive its bin
            if (load) begin
                frequency <= load_frequency;
                correlator_bin <= load_frequency[14:8] + 7'd64 + {6'd0, load_frequency[7] & load_frequency[6]};
                loaded <= 1'b1;
            end

            if (arming) begin
                loaded <= 1'b0;
                markers <= 2'd0;
                shift <= (dwell == 4'd0) ? 4'd0 : dwell - 4'd1;
                count <= 15'd0;
                error <= 1'b0;
            end else begin
                // Count settling markers
                if (counted && markers != 2'd3)
                    markers <= markers + 2'd1;

                // Note frame errors from the first settling marker on
                if (armed && frame_error && (markers != 2'd0 || counted))
                    error <= 1'b1;

                if (take)
                    count <= count + 15'd1;
            end
        end
    end

    // Keep the reference phase of the current frame
    always @(posedge clk) begin
        if (counted && markers[1])
            frame_phase <= phase;
    end

    // Run the loop delay count and the phase from start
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
        .index  (frame_phase[15:8]),
        .cosine (cosine),
        .sine   (sine)
    );

    // Split each product on the reference bits
    wire signed [9:0] x_i = sample_s3[9:0];
    wire signed [9:0] x_q = sample_s3[19:10];
    reg  signed [9:0] operand [0:3];
    reg  signed [8:0] reference [0:3];
    reg  signed [14:0] low [0:3];
    reg  signed [13:0] high [0:3];

    always @(*) begin
        operand[0] = x_i;
        reference[0] = reference_i_b;
        operand[1] = x_q;
        reference[1] = reference_q_b;
        operand[2] = x_q;
        reference[2] = reference_i_b;
        operand[3] = x_i;
        reference[3] = reference_q_b;
        for (k = 0; k < 4; k = k + 1) begin
            low[k] = operand[k] * $signed({1'b0, reference[k][4:0]});
            high[k] = operand[k] * $signed(reference[k][8:5]);
        end
    end

    // Multiply by the conjugate reference
    reg signed [17:0] product [0:3];

    always @(*) begin
        for (k = 0; k < 4; k = k + 1)
            product[k] = low_c[k] + (high_c[k] <<< 5);
    end

    wire signed [18:0] term_i = product[0] + product[1];
    wire signed [18:0] term_q = product[2] - product[3];

    // Round and saturate the estimate
    wire signed [33:0] halved_i = (accumulator_i + 34'sd1) >>> 1;
    wire signed [33:0] halved_q = (accumulator_q + 34'sd1) >>> 1;
    wire               overflow_i = (halved_i[33:15] != {19{halved_i[33]}});
    wire               overflow_q = (halved_q[33:15] != {19{halved_q[33]}});
    wire signed [15:0] saturated_i = overflow_i ? {halved_i[33], {15{~halved_i[33]}}} : halved_i[15:0];
    wire signed [15:0] saturated_q = overflow_q ? {halved_q[33], {15{~halved_q[33]}}} : halved_q[15:0];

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

            // Accumulate, then scale by the dwell in place
            if (arming) begin
                accumulator_i <= 34'sd0;
                accumulator_q <= 34'sd0;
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
                        accumulator_i <= accumulator_i >>> shift;
                        accumulator_q <= accumulator_q >>> shift;
                        state <= ROUND;
                    end
                    ROUND: begin
                        accumulator_i <= saturated_i;
                        accumulator_q <= saturated_q;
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

    always @(posedge clk) begin
        reference_i_b <= cosine;
        reference_q_b <= sine;
        for (k = 0; k < 4; k = k + 1) begin
            low_c[k] <= low[k];
            high_c[k] <= high[k];
        end
        term_i_d <= term_i;
        term_q_d <= term_q;
    end

endmodule
