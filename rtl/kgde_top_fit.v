// Tap fit engine
module kgde_top_fit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire        start,
    input  wire [1:0]  start_port,
    input  wire [6:0]  start_bin,
    output wire        idle,
    output wire        read,
    output wire [1:0]  read_port,
    output reg  [7:0]  read_address,
    input  wire        read_accept,
    input  wire        read_return,
    input  wire [31:0] read_data,
    output reg  [3:0]  tap_wr,
    output reg  [6:0]  tap_bin,
    output reg  [59:0] tap_data
);

    localparam IDLE     = 4'd0;
    localparam READ     = 4'd1;
    localparam SQUARE   = 4'd2;
    localparam LOAD     = 4'd3;
    localparam DIVIDE_I = 4'd4;
    localparam POST_I   = 4'd5;
    localparam DIVIDE_Q = 4'd6;
    localparam POST_Q   = 4'd7;
    localparam WRITE    = 4'd8;
    localparam DONE     = 4'd9;

    reg  [3:0]  phase;
    reg  [4:0]  count;
    reg  [1:0]  port;
    reg  [6:0]  bin;
    reg  [2:0]  issued;
    reg  [2:0]  returned;

    // Sums, index 0 lower edge, 1 centre, 2 upper edge
    reg  [16:0] sum_i [0:2];
    reg  [16:0] sum_q [0:2];
    reg  [34:0] divisor [0:2];

    reg  [16:0] square_operand;
    reg  [1:0]  square_tag;
    reg         square_valid;
    reg  [22:0] partial_low;
    reg  [22:0] partial_middle;
    reg  [21:0] partial_high;
    reg  [1:0]  partial_tag;
    reg         partial_valid;
    reg  [33:0] square_sum;
    reg  [1:0]  square_sum_tag;
    reg         square_sum_valid;

    reg  signed [21:0] h0_i;
    reg  signed [21:0] h0_q;
    reg  signed [21:0] h1_i;
    reg  signed [21:0] h1_q;
    reg  signed [21:0] h2_i;
    reg  signed [21:0] h2_q;

    wire        gated_clk;
    wire [16:0] quotient [0:2];

    // Issue the first read in the cycle of the start
    wire        start_read = start & idle;
    wire [6:0]  read_bin   = start_read ? start_bin : bin;

    assign idle      = (phase == IDLE) || (phase == DONE);
    assign read      = start_read || ((phase == READ) && (issued != 3'd4));
    assign read_port = start_read ? start_port : port;

    kgde_clock_gate u_gate (
        .clk         (clk),
        .enable      (start | ~(phase == IDLE)),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
    );

    // Read order L, P0, P1, U
    always @(*) begin
        case (issued[1:0])
        2'd0: read_address = (read_bin == 7'd0) ? 8'd0 : {read_bin, 1'b0} - 8'd1;
        2'd1: read_address = {read_bin, 1'b0};
        2'd2: read_address = {read_bin, 1'b1};
        default: read_address = (read_bin == 7'd127) ? 8'd255 : {read_bin, 1'b0} + 8'd2;
        endcase
    end

    // Sign-extended estimate halves
    wire [16:0] word_i = {read_data[15], read_data[15:0]};
    wire [16:0] word_q = {read_data[31], read_data[31:16]};

    // Squarer operand selection
    reg  [16:0] square_source;
    always @(*) begin
        case (count[2:0])
        3'd0: square_source = sum_i[0];
        3'd1: square_source = sum_q[0];
        3'd2: square_source = sum_i[1];
        3'd3: square_source = sum_q[1];
        3'd4: square_source = sum_i[2];
        default: square_source = sum_q[2];
        endcase
    end

    wire [16:0] square_magnitude = square_source[16] ? (17'd0 - square_source) : square_source;
    wire [33:0] square = {11'd0, partial_low} + {5'd0, partial_middle, 6'd0} + {partial_high, 12'd0};

    // Dividers, one per sum
    wire        divider_load = (phase == LOAD) || (phase == POST_I && count == 5'd2);
    wire        divider_step = (phase == DIVIDE_I) || (phase == DIVIDE_Q);
    wire        dividing_q   = (phase == POST_I);

    genvar x;
    generate
        for (x = 0; x < 3; x = x + 1) begin : g_divider
            wire [16:0] numerator_i = sum_i[x][16] ? (17'd0 - sum_i[x]) : sum_i[x];
            wire [16:0] numerator_q = sum_q[x][16] ? (17'd0 - sum_q[x]) : sum_q[x];
            kgde_top_divider u_divider (
                .clk       (gated_clk),
                .rst_n     (rst_n),
                .load      (divider_load),
                .step      (divider_step),
                .magnitude (dividing_q ? numerator_q : numerator_i),
                .divisor   (divisor[x]),
                .quotient  (quotient[x])
            );
        end
    endgenerate

    // Select one v term, upper edge first
    wire [1:0]  term_index = (count[1:0] == 2'd0) ? 2'd2 : (count[1:0] == 2'd1) ? 2'd0 : 2'd1;
    wire        term_is_q  = (phase == POST_Q);
    wire        term_sign  = term_is_q ? sum_q[term_index][16] : sum_i[term_index][16];
    wire        term_zero  = term_is_q && (divisor[term_index] == 35'd0);
    wire        term_negative = term_is_q ? ~term_sign : term_sign;
    wire signed [21:0] term_magnitude = term_zero ? 22'sd0 : $signed({5'd0, quotient[term_index]});
    wire signed [21:0] term = term_negative ? -term_magnitude : term_magnitude;

    reg  signed [21:0] held_term;
    reg  [17:0]        held_weight;
    reg                held_valid;
    wire signed [21:0] held_double = held_term <<< 1;

    // Coefficient of the term in each sum, -2 to 2
    function signed [2:0] weight;
        input [2:0] target;
        input [2:0] slot;
        input       odd;
        begin
            weight = 3'sd0;
            case (target)
            3'd0: case (slot)
                  3'd0: weight = 3'sd1;
                  3'd1: weight = 3'sd1;
                  3'd2: weight = 3'sd2;
                  3'd3: weight = 3'sd1;
                  3'd4: weight = -3'sd1;
                  default: weight = 3'sd0;
                  endcase
            3'd1: case (slot)
                  3'd0: weight = -3'sd1;
                  3'd1: weight = 3'sd1;
                  3'd2: weight = 3'sd0;
                  3'd3: weight = 3'sd1;
                  3'd4: weight = 3'sd1;
                  default: weight = 3'sd2;
                  endcase
            3'd2: case (slot)
                  3'd3: weight = odd ? 3'sd2 : -3'sd2;
                  3'd4: weight = odd ? -3'sd2 : 3'sd2;
                  default: weight = 3'sd0;
                  endcase
            3'd3: case (slot)
                  3'd0: weight = odd ? -3'sd2 : 3'sd2;
                  3'd1: weight = odd ? 3'sd2 : -3'sd2;
                  default: weight = 3'sd0;
                  endcase
            3'd4: case (slot)
                  3'd0: weight = -3'sd1;
                  3'd1: weight = -3'sd1;
                  3'd2: weight = 3'sd2;
                  3'd3: weight = 3'sd1;
                  3'd4: weight = -3'sd1;
                  default: weight = 3'sd0;
                  endcase
            default: case (slot)
                  3'd0: weight = -3'sd1;
                  3'd1: weight = 3'sd1;
                  3'd2: weight = 3'sd0;
                  3'd3: weight = -3'sd1;
                  3'd4: weight = -3'sd1;
                  default: weight = 3'sd2;
                  endcase
            endcase
        end
    endfunction

    function signed [21:0] scaled;
        input signed [2:0]  w;
        input signed [21:0] single;
        input signed [21:0] double;
        begin
            case (w)
            3'sd1: scaled = single;
            3'sd2: scaled = double;
            -3'sd1: scaled = -single;
            -3'sd2: scaled = -double;
            default: scaled = 22'sd0;
            endcase
        end
    endfunction

    wire [2:0] term_slot = {1'b0, count[1:0]} + (term_is_q ? 3'd3 : 3'd0);
    wire       odd_bin   = bin[0];

    wire signed [21:0] addend [0:5];
    wire [17:0]        term_weight;

    genvar t;
    generate
        for (t = 0; t < 6; t = t + 1) begin : g_addend
            assign term_weight[3*t +: 3] = weight(t, term_slot, odd_bin);
            assign addend[t] = scaled(held_weight[3*t +: 3], held_term, held_double);
        end
    endgenerate

    // Round and saturate to 10 bits
    function [9:0] saturate;
        input signed [21:0] value;
        input [3:0]         shift;
        reg signed [21:0]   shifted_value;
        begin
            shifted_value = value >>> shift;
            if (shifted_value > 22'sd511) begin
                saturate = 10'h1FF;
            end else if (shifted_value < -22'sd512) begin
                saturate = 10'h200;
            end else begin
                saturate = shifted_value[9:0];
            end
        end
    endfunction

    // Step through the fit
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase    <= IDLE;
            count    <= 5'd0;
            port     <= 2'd0;
            bin      <= 7'd0;
            issued   <= 3'd0;
            returned <= 3'd0;
        end else begin
            if (read_return) begin
                returned <= returned + 3'd1;
            end
            case (phase)
            IDLE, DONE: begin
                if (start) begin
                    phase    <= READ;
                    count    <= 5'd0;
                    port     <= start_port;
                    bin      <= start_bin;
                    issued   <= {2'd0, read_accept};
                    returned <= 3'd0;
                end else begin
                    phase <= IDLE;
                end
            end
            // Square from a fixed cycle, 7 cycles into READ
            // A port's store takes at most CORRELATORS (3) estimate writes during the reads,
            // each of which holds one read back a cycle. The first sum is then complete when
            // the squares start, and the later sums before the squarer reaches them, so
            // tap_wr keeps its cycle.
            READ: begin
                count <= count + 5'd1;
                if (read && read_accept) begin
                    issued <= issued + 3'd1;
                end
                if (count == 5'd6) begin
                    phase <= SQUARE;
                    count <= 5'd0;
                end
            end
            SQUARE: begin
                count <= count + 5'd1;
                if (count == 5'd8) begin
                    phase <= LOAD;
                end
            end
            LOAD: begin
                phase <= DIVIDE_I;
                count <= 5'd0;
            end
            DIVIDE_I, DIVIDE_Q: begin
                count <= count + 5'd1;
                if (count == 5'd17) begin
                    phase <= (phase == DIVIDE_I) ? POST_I : POST_Q;
                    count <= 5'd0;
                end
            end
            POST_I: begin
                count <= count + 5'd1;
                if (count == 5'd2) begin
                    phase <= DIVIDE_Q;
                    count <= 5'd0;
                end
            end
            POST_Q: begin
                count <= count + 5'd1;
                if (count == 5'd3) begin
                    phase <= WRITE;
                end
            end
            WRITE: begin
                phase <= DONE;
            end
            default: begin
                phase <= IDLE;
            end
            endcase
        end
    end

    // Add neighbouring points as they return, into READ and SQUARE
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_i[0] <= 17'd0;
            sum_i[1] <= 17'd0;
            sum_i[2] <= 17'd0;
            sum_q[0] <= 17'd0;
            sum_q[1] <= 17'd0;
            sum_q[2] <= 17'd0;
        end else if (read_return) begin
            case (returned[1:0])
            2'd0: begin
                sum_i[0] <= word_i;
                sum_q[0] <= word_q;
            end
            2'd1: begin
                sum_i[0] <= sum_i[0] + word_i;
                sum_q[0] <= sum_q[0] + word_q;
                sum_i[1] <= word_i;
                sum_q[1] <= word_q;
            end
            2'd2: begin
                sum_i[1] <= sum_i[1] + word_i;
                sum_q[1] <= sum_q[1] + word_q;
                sum_i[2] <= word_i;
                sum_q[2] <= word_q;
            end
            default: begin
                sum_i[2] <= sum_i[2] + word_i;
                sum_q[2] <= sum_q[2] + word_q;
            end
            endcase
        end
    end

    // Squares: three partial products, their sum, then 2M accumulated
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            square_operand <= 17'd0;
            square_tag     <= 2'd0;
            square_valid   <= 1'b0;
            partial_low    <= 23'd0;
            partial_middle <= 23'd0;
            partial_high   <= 22'd0;
            partial_tag    <= 2'd0;
            partial_valid  <= 1'b0;
            square_sum       <= 34'd0;
            square_sum_tag   <= 2'd0;
            square_sum_valid <= 1'b0;
            divisor[0]     <= 35'd0;
            divisor[1]     <= 35'd0;
            divisor[2]     <= 35'd0;
        end else begin
            square_valid   <= (phase == SQUARE) && (count < 5'd6);
            square_operand <= square_magnitude;
            square_tag     <= count[2:1];
            partial_valid  <= square_valid;
            partial_low    <= square_operand * square_operand[5:0];
            partial_middle <= square_operand * square_operand[11:6];
            partial_high   <= square_operand * square_operand[16:12];
            partial_tag    <= square_tag;
            square_sum       <= square;
            square_sum_tag   <= partial_tag;
            square_sum_valid <= partial_valid;
            if (phase == READ) begin
                divisor[0] <= 35'd0;
                divisor[1] <= 35'd0;
                divisor[2] <= 35'd0;
            end else if (square_sum_valid) begin
                divisor[square_sum_tag] <= divisor[square_sum_tag] + {square_sum, 1'b0};
            end
        end
    end

    // Hold one term a cycle before it is weighted
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_term  <= 22'sd0;
            held_weight <= 18'd0;
            held_valid <= 1'b0;
        end else begin
            held_term  <= term;
            held_weight <= term_weight;
            held_valid <= (phase == POST_I || phase == POST_Q) && count < 5'd3;
        end
    end

    // Accumulate taps from rounding offsets
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            h0_i <= 22'sd0;
            h0_q <= 22'sd0;
            h1_i <= 22'sd0;
            h1_q <= 22'sd0;
            h2_i <= 22'sd0;
            h2_q <= 22'sd0;
        end else if (phase == READ) begin
            h0_i <= 22'sd128;
            h0_q <= 22'sd128;
            h1_i <= 22'sd8;
            h1_q <= 22'sd8;
            h2_i <= 22'sd8;
            h2_q <= 22'sd8;
        end else if (held_valid) begin
            h0_i <= h0_i + addend[0];
            h0_q <= h0_q + addend[1];
            h1_i <= h1_i + addend[2];
            h1_q <= h1_q + addend[3];
            h2_i <= h2_i + addend[4];
            h2_q <= h2_q + addend[5];
        end
    end

    // Pack the tap word
    wire [59:0] tap_word = {saturate(h2_q, 4'd4), saturate(h2_i, 4'd4), saturate(h1_q, 4'd4), saturate(h1_i, 4'd4), saturate(h0_q, 4'd8), saturate(h0_i, 4'd8)};

    // Write taps to the port's partition
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_wr   <= 4'd0;
            tap_bin  <= 7'd0;
            tap_data <= 60'd0;
        end else begin
            tap_wr <= 4'd0;
            if (phase == WRITE) begin
                tap_wr[port] <= 1'b1;
                tap_bin      <= bin;
                tap_data     <= tap_word;
            end
        end
    end

endmodule
