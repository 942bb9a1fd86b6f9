// Equalizer three-tap FIR
module kgde_eq_fir (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        accept,
    input  wire        frame,
    input  wire        bypass,
    input  wire [19:0] sample_s3,
    input  wire [19:0] previous_s3,
    input  wire [19:0] older_s3,
    input  wire [59:0] taps_s3,
    output wire        busy,
    output reg         tx_valid,
    output reg         tx_frame,
    output reg  [9:0]  tx_i,
    output reg  [9:0]  tx_q
);

    integer k;
    integer j;
    integer n;

    // Sample control
    reg        valid_s2;
    reg        valid_s3;
    reg        valid_s4;
    reg        valid_s5;
    reg        valid_s6;
    reg        frame_s2;
    reg        frame_s3;
    reg        frame_s4;
    reg        frame_s5;
    reg        frame_s6;
    reg        bypass_s2;
    reg        bypass_s3;
    reg        bypass_s4;
    reg        bypass_s5;
    reg        bypass_s6;
    reg [19:0] sample_s4;
    reg [19:0] sample_s5;
    reg [19:0] sample_s6;

    // Complex terms split after the third Booth group of the sample
    reg signed [16:0] real_low_s4 [0:2];
    reg signed [14:0] real_high_s4 [0:2];
    reg signed [16:0] imag_low_s4 [0:2];
    reg signed [14:0] imag_high_s4 [0:2];
    reg signed [20:0] real_s5 [0:2];
    reg signed [20:0] imag_s5 [0:2];
    reg signed [26:0] sum_i_s6;
    reg signed [26:0] sum_q_s6;

    wire [59:0] x_s3 = {older_s3, previous_s3, sample_s3};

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

    // Reduce the partial products of each tap in two halves
    // The taps are the Booth multipliers, so that the recoding runs from the tap capture register
    // while the history passes its forwarding mux.
    reg signed [9:0]  h_i;
    reg signed [9:0]  h_q;
    reg [9:0]         x_i;
    reg [9:0]         x_q;
    reg signed [16:0] real_low [0:2];
    reg signed [14:0] real_high [0:2];
    reg signed [16:0] imag_low [0:2];
    reg signed [14:0] imag_high [0:2];

    always @(*) begin
        for (k = 0; k < 3; k = k + 1) begin
            h_i = taps_s3[20*k +: 10];
            h_q = taps_s3[20*k+10 +: 10];
            x_i = x_s3[20*k +: 10];
            x_q = x_s3[20*k+10 +: 10];
            real_low[k] = booth(x_i, h_i, 0, 2) - booth(x_q, h_q, 0, 2);
            real_high[k] = booth(x_i, h_i, 3, 4) - booth(x_q, h_q, 3, 4);
            imag_low[k] = booth(x_q, h_i, 0, 2) + booth(x_i, h_q, 0, 2);
            imag_high[k] = booth(x_q, h_i, 3, 4) + booth(x_i, h_q, 3, 4);
        end
    end

    // Join the halves
    reg signed [20:0] real_term [0:2];
    reg signed [20:0] imag_term [0:2];

    always @(*) begin
        for (j = 0; j < 3; j = j + 1) begin
            real_term[j] = real_low_s4[j] + (real_high_s4[j] <<< 6);
            imag_term[j] = imag_low_s4[j] + (imag_high_s4[j] <<< 6);
        end
    end

    // Sum the taps with the rounding offset
    wire signed [26:0] sum_i = (real_s5[0] <<< 4) + real_s5[1] + real_s5[2] + 27'sd2048;
    wire signed [26:0] sum_q = (imag_s5[0] <<< 4) + imag_s5[1] + imag_s5[2] + 27'sd2048;

    // Saturate to ten bits
    wire signed [14:0] shifted_i = sum_i_s6[26:12];
    wire signed [14:0] shifted_q = sum_q_s6[26:12];
    wire [9:0] saturated_i = (shifted_i > 15'sd511) ? 10'h1ff : (shifted_i < -15'sd512) ? 10'h200 : shifted_i[9:0];
    wire [9:0] saturated_q = (shifted_q > 15'sd511) ? 10'h1ff : (shifted_q < -15'sd512) ? 10'h200 : shifted_q[9:0];

    assign busy = valid_s2 | valid_s3 | valid_s4 | valid_s5 | valid_s6 | tx_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_s2 <= 1'b0;
            valid_s3 <= 1'b0;
            valid_s4 <= 1'b0;
            valid_s5 <= 1'b0;
            valid_s6 <= 1'b0;
            tx_valid <= 1'b0;
            tx_frame <= 1'b0;
            tx_i <= 10'd0;
            tx_q <= 10'd0;
        end else begin
            valid_s2 <= accept;
            valid_s3 <= valid_s2;
            valid_s4 <= valid_s3;
            valid_s5 <= valid_s4;
            valid_s6 <= valid_s5;
            tx_valid <= valid_s6;
            if (valid_s6) begin
                tx_frame <= frame_s6;
                tx_i <= bypass_s6 ? sample_s6[9:0] : saturated_i;
                tx_q <= bypass_s6 ? sample_s6[19:10] : saturated_q;
            end
        end
    end

    always @(posedge clk) begin
        frame_s2 <= frame;
        bypass_s2 <= bypass;
        frame_s3 <= frame_s2;
        bypass_s3 <= bypass_s2;
        frame_s4 <= frame_s3;
        bypass_s4 <= bypass_s3;
        sample_s4 <= sample_s3;
        for (n = 0; n < 3; n = n + 1) begin
            real_low_s4[n] <= real_low[n];
            real_high_s4[n] <= real_high[n];
            imag_low_s4[n] <= imag_low[n];
            imag_high_s4[n] <= imag_high[n];
        end
        frame_s5 <= frame_s4;
        bypass_s5 <= bypass_s4;
        sample_s5 <= sample_s4;
        for (n = 0; n < 3; n = n + 1) begin
            real_s5[n] <= real_term[n];
            imag_s5[n] <= imag_term[n];
        end
        frame_s6 <= frame_s5;
        bypass_s6 <= bypass_s5;
        sample_s6 <= sample_s5;
        sum_i_s6 <= sum_i;
        sum_q_s6 <= sum_q;
    end

endmodule
