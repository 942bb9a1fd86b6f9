// Equalizer history store
module kgde_eq_history (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        init_write,
    input  wire [7:0]  init_address,
    input  wire        accept,
    input  wire [6:0]  bin,
    input  wire [19:0] sample,
    output reg  [19:0] sample_s3,
    output wire [19:0] previous_s3,
    output wire [19:0] older_s3
);

    reg        valid_s2;
    reg [19:0] sample_s2;
    reg        valid_s3;
    reg [6:0]  bin_s2;
    reg [6:0]  bin_s3;
    reg        near_s2;
    reg        far_s2;
    // One copy of the forwarding select for each group of five output bits, and
    // one for the write-back copy: a single select register fanned out to 60 mux
    // bits bound the partition's setup through its buffer tree. keep holds the
    // copies apart through synthesis.
    wire [7:0] forward_out_s3;
    (* keep *) reg       forward_s3;
    wire [19:0] history_previous_s3;
    wire [19:0] forward_previous_select;
    wire [19:0] forward_older_select;
    reg [19:0] forward_previous_s3;
    reg [19:0] forward_older_s3;
    reg [19:0] read_previous_s3;
    reg [19:0] read_older_s3;
    reg [19:0] sample_s4;
    reg [19:0] previous_s4;

    wire [31:0] read_data_h0;
    wire [31:0] read_data_h1;
    wire        near_hit;
    wire        far_hit;
    wire        read_enable;
    wire        write_enable;
    wire [7:0]  write_address;
    wire [31:0] write_data_h0;
    wire [31:0] write_data_h1;

    // Compare with the two write-backs in flight
    assign near_hit = valid_s2 & (bin_s2 == bin);
    assign far_hit = valid_s3 & (bin_s3 == bin);

    // Skip the read when the write data stand in for it
    assign read_enable = accept & ~near_hit & ~far_hit;

    // Write back x[n] and x[n-1] two cycles after the read
    assign write_enable = init_write | valid_s3;
    assign write_address = init_write ? init_address : {1'b0, bin_s3};
    assign write_data_h0 = init_write ? 32'd0 : {12'd0, sample_s3};
    assign write_data_h1 = init_write ? 32'd0 : {12'd0, history_previous_s3};

    kgde_sram_2p u_h0 (
        .clk              (clk),
        .read_enable      (read_enable),
        .read_address     ({1'b0, bin}),
        .read_data        (read_data_h0),
        .write_enable     (write_enable),
        .write_address    (write_address),
        .write_data       (write_data_h0),
        .port_b_read      (1'b0),
        .port_b_read_data ()
    );

    kgde_sram_2p u_h1 (
        .clk              (clk),
        .read_enable      (read_enable),
        .read_address     ({1'b0, bin}),
        .read_data        (read_data_h1),
        .write_enable     (write_enable),
        .write_address    (write_address),
        .write_data       (write_data_h1),
        .port_b_read      (1'b0),
        .port_b_read_data ()
    );

    // Select forwarded history after the capture register: the outputs to the
    // FIR take their select from the copy of their group of five bits, the
    // write-back and forwarding registers from their own copy
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : select_copy
            (* keep *) reg forward_copy_s3;
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) forward_copy_s3 <= 1'b0;
                else forward_copy_s3 <= near_s2 | far_s2;
            end
            assign forward_out_s3[g] = forward_copy_s3;
        end
        for (g = 0; g < 4; g = g + 1) begin : select_group
            assign forward_previous_select[5*g +: 5] = {5{forward_out_s3[g]}};
            assign forward_older_select[5*g +: 5] = {5{forward_out_s3[4+g]}};
        end
    endgenerate
    assign previous_s3 = (forward_previous_select & forward_previous_s3) | (~forward_previous_select & read_previous_s3);
    assign older_s3 = (forward_older_select & forward_older_s3) | (~forward_older_select & read_older_s3);
    assign history_previous_s3 = forward_s3 ? forward_previous_s3 : read_previous_s3;

    // Pipeline control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_s2 <= 1'b0;
            valid_s3 <= 1'b0;
            near_s2 <= 1'b0;
            far_s2 <= 1'b0;
            forward_s3 <= 1'b0;
        end else begin
            valid_s2 <= accept;
            valid_s3 <= valid_s2;
            near_s2 <= accept & near_hit;
            far_s2 <= accept & far_hit;
            forward_s3 <= near_s2 | far_s2;
        end
    end

    // Pipeline data
    always @(posedge clk) begin
        sample_s2 <= sample;
        bin_s2 <= bin;
        sample_s3 <= sample_s2;
        bin_s3 <= bin_s2;
        read_previous_s3 <= read_data_h0[19:0];
        read_older_s3 <= read_data_h1[19:0];
        forward_previous_s3 <= near_s2 ? sample_s3 : sample_s4;
        forward_older_s3 <= near_s2 ? history_previous_s3 : previous_s4;
        sample_s4 <= sample_s3;
        previous_s4 <= history_previous_s3;
    end

endmodule
