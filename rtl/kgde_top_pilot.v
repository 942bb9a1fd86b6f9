// Pilot tone generator
`include "kgde_params.vh"

module kgde_top_pilot (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire        load,
    input  wire [1:0]  load_sel,
    input  wire [15:0] load_freq,
    input  wire        go,
    input  wire [3:0]  go_ports,
    input  wire        stop,
    output reg  [9:0]  pilot_i,
    output reg  [9:0]  pilot_q,
    output reg  [3:0]  pilot_on
);

    localparam C = `KGDE_CORRELATORS;

    reg  [16*C-1:0] freq;
    reg  [C-1:0]    active;
    reg  [16*C-1:0] phase;
    reg             running;
    reg  [3:0]      ports;
    reg  [9*C-1:0]  cosine;
    reg  [9*C-1:0]  sine;
    reg             table_on;
    reg             output_on;
    wire [9*C-1:0]  table_cosine;
    wire [9*C-1:0]  table_sine;
    wire            gated_clk;
    wire            phase_on;
    reg  [9:0]      sum_cosine;
    reg  [9:0]      sum_sine;
    reg  [16*C-1:0] phase_next;
    reg  [16*C-1:0] freq_next;
    reg  [C-1:0]    load_select;
    reg  [9*C-1:0]  cosine_next;
    reg  [9*C-1:0]  sine_next;
    integer         k;
    integer         m;

    assign phase_on = go | running;

    // Run only while a dwell is loaded, running or draining
    kgde_clock_gate u_gate (
        .clk         (clk),
        .enable      (load | go | stop | running | table_on | output_on),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
    );

    // Advance phases, zero between dwells
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            freq    <= {16*C{1'b0}};
            active  <= {C{1'b0}};
            phase   <= {16*C{1'b0}};
            running <= 1'b0;
            ports   <= 4'd0;
        end else begin
            if (load) begin
                freq   <= freq_next;
                active <= active | load_select;
            end
            if (go) begin
                ports <= go_ports;
            end
            if (stop) begin
                running <= 1'b0;
                phase   <= {16*C{1'b0}};
                active  <= {C{1'b0}};
            end else if (phase_on) begin
                running <= 1'b1;
                phase   <= phase_next;
            end
        end
    end

    // Phase steps and table lookup
    genvar i;
    generate
        for (i = 0; i < C; i = i + 1) begin : g_table
            kgde_sine_table u_table (
                .index  (phase[16*i+8 +: 8]),
                .cosine (table_cosine[9*i +: 9]),
                .sine   (table_sine[9*i +: 9])
            );
        end
    endgenerate

    always @(*) begin
        for (k = 0; k < C; k = k + 1) begin
            load_select[k]         = (load_sel == k[1:0]);
            freq_next[16*k +: 16]  = load_select[k] ? load_freq : freq[16*k +: 16];
            phase_next[16*k +: 16] = phase[16*k +: 16] + freq[16*k +: 16];
            cosine_next[9*k +: 9]  = active[k] ? table_cosine[9*k +: 9] : 9'd0;
            sine_next[9*k +: 9]    = active[k] ? table_sine[9*k +: 9] : 9'd0;
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            cosine   <= {9*C{1'b0}};
            sine     <= {9*C{1'b0}};
            table_on <= 1'b0;
        end else begin
            table_on <= phase_on & ~stop;
            cosine   <= cosine_next;
            sine     <= sine_next;
        end
    end

    // Sum the tones
    always @(*) begin
        sum_cosine = 10'd0;
        sum_sine   = 10'd0;
        for (m = 0; m < C; m = m + 1) begin
            sum_cosine = sum_cosine + {cosine[9*m+8], cosine[9*m +: 9]};
            sum_sine   = sum_sine + {sine[9*m+8], sine[9*m +: 9]};
        end
    end

    // Drive outputs, zero while off
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pilot_i   <= 10'd0;
            pilot_q   <= 10'd0;
            pilot_on  <= 4'd0;
            output_on <= 1'b0;
        end else begin
            output_on <= table_on;
            if (table_on) begin
                pilot_i  <= sum_cosine;
                pilot_q  <= sum_sine;
                pilot_on <= ports;
            end else begin
                pilot_i  <= 10'd0;
                pilot_q  <= 10'd0;
                pilot_on <= 4'd0;
            end
        end
    end

endmodule
