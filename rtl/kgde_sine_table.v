// Sine and cosine table
module kgde_sine_table (
    input  wire [7:0]        index,
    output wire signed [8:0] cosine,
    output wire signed [8:0] sine
);

    // Quarter wave of round(128 cos(2 pi k / 256)), k = 0 to 64
    function [7:0] quarter;
        input [6:0] k;
        begin
            case (k)
            7'd0: quarter = 8'd128;
            7'd1: quarter = 8'd128;
            7'd2: quarter = 8'd128;
            7'd3: quarter = 8'd128;
            7'd4: quarter = 8'd127;
            7'd5: quarter = 8'd127;
            7'd6: quarter = 8'd127;
            7'd7: quarter = 8'd126;
            7'd8: quarter = 8'd126;
            7'd9: quarter = 8'd125;
            7'd10: quarter = 8'd124;
            7'd11: quarter = 8'd123;
            7'd12: quarter = 8'd122;
            7'd13: quarter = 8'd122;
            7'd14: quarter = 8'd121;
            7'd15: quarter = 8'd119;
            7'd16: quarter = 8'd118;
            7'd17: quarter = 8'd117;
            7'd18: quarter = 8'd116;
            7'd19: quarter = 8'd114;
            7'd20: quarter = 8'd113;
            7'd21: quarter = 8'd111;
            7'd22: quarter = 8'd110;
            7'd23: quarter = 8'd108;
            7'd24: quarter = 8'd106;
            7'd25: quarter = 8'd105;
            7'd26: quarter = 8'd103;
            7'd27: quarter = 8'd101;
            7'd28: quarter = 8'd99;
            7'd29: quarter = 8'd97;
            7'd30: quarter = 8'd95;
            7'd31: quarter = 8'd93;
            7'd32: quarter = 8'd91;
            7'd33: quarter = 8'd88;
            7'd34: quarter = 8'd86;
            7'd35: quarter = 8'd84;
            7'd36: quarter = 8'd81;
            7'd37: quarter = 8'd79;
            7'd38: quarter = 8'd76;
            7'd39: quarter = 8'd74;
            7'd40: quarter = 8'd71;
            7'd41: quarter = 8'd68;
            7'd42: quarter = 8'd66;
            7'd43: quarter = 8'd63;
            7'd44: quarter = 8'd60;
            7'd45: quarter = 8'd58;
            7'd46: quarter = 8'd55;
            7'd47: quarter = 8'd52;
            7'd48: quarter = 8'd49;
            7'd49: quarter = 8'd46;
            7'd50: quarter = 8'd43;
            7'd51: quarter = 8'd40;
            7'd52: quarter = 8'd37;
            7'd53: quarter = 8'd34;
            7'd54: quarter = 8'd31;
            7'd55: quarter = 8'd28;
            7'd56: quarter = 8'd25;
            7'd57: quarter = 8'd22;
            7'd58: quarter = 8'd19;
            7'd59: quarter = 8'd16;
            7'd60: quarter = 8'd13;
            7'd61: quarter = 8'd9;
            7'd62: quarter = 8'd6;
            7'd63: quarter = 8'd3;
            7'd64: quarter = 8'd0;
            default: quarter = 8'd0;
            endcase
        end
    endfunction

    // Unfold one quadrant by symmetry
    function signed [8:0] unfold;
        input [7:0] i;
        reg [5:0] r;
        reg [7:0] magnitude;
        begin
            r = i[5:0];
            case (i[7:6])
                2'd0: magnitude = quarter({1'b0, r});
                2'd1: magnitude = quarter(7'd64 - {1'b0, r});
                2'd2: magnitude = quarter({1'b0, r});
                default: magnitude = quarter(7'd64 - {1'b0, r});
            endcase
            if (i[7:6] == 2'd1 || i[7:6] == 2'd2)
                unfold = -$signed({1'b0, magnitude});
            else
                unfold = $signed({1'b0, magnitude});
        end
    endfunction

    wire [7:0] sine_index = index - 8'd64;

    assign cosine = unfold(index);
    assign sine   = unfold(sine_index);

endmodule
