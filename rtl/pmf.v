// Partial matched filter

module pmf (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [255:0] window_i,
    input  wire [255:0] window_q,
    input  wire [63:0]  tap_data,
    input  wire         tap_load,
    input  wire         active,
    input  wire         last_word,
    output reg  [9:0]   magnitude
);

    reg [63:0] taps;
    reg        enabled;
    reg        last_chip_masked;

    // load the taps of a pass
    always @(posedge clk) begin
        if (tap_load)
            taps <= tap_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled <= 1'b0;
            last_chip_masked <= 1'b0;
        end else if (tap_load) begin
            enabled <= active;
            last_chip_masked <= last_word;
        end
    end

    // A product is the sample XOR the chip, one short of the negated sample
    // for a chip of -1. The missing ones enter the 63 adders as carry-ins,
    // so tap 63 is negated in full.
    wire [511:0] window = {window_q, window_i};
    wire [19:0]  sums;

    genvar axis;
    genvar tap;
    genvar node;
    generate
        for (axis = 0; axis < 2; axis = axis + 1) begin : component
            wire [255:0] products;

            // form the chip products
            for (tap = 0; tap < 63; tap = tap + 1) begin : chip
                assign products[4*tap +: 4] = window[256*axis + 4*tap +: 4] ^ {4{taps[tap]}};
            end

            wire [3:0] last_sample = window[256*axis + 252 +: 4];
            wire [3:0] last_signed = taps[63] ? 4'd0 - last_sample : last_sample;
            assign products[252 +: 4] = last_chip_masked ? 4'd0 : last_signed;

            // add levels 1 and 2
            wire [159:0] level1;
            for (node = 0; node < 32; node = node + 1) begin : add1
                wire [4:0] left = {products[8*node + 3], products[8*node +: 4]};
                wire [4:0] right = {products[8*node + 7], products[8*node + 4 +: 4]};
                assign level1[5*node +: 5] = left + right + {4'd0, taps[2*node]};
            end

            wire [95:0] level2;
            for (node = 0; node < 16; node = node + 1) begin : add2
                wire [5:0] left = {level1[10*node + 4], level1[10*node +: 5]};
                wire [5:0] right = {level1[10*node + 9], level1[10*node + 5 +: 5]};
                assign level2[6*node +: 6] = left + right + {5'd0, taps[4*node + 1]};
            end

            reg [95:0] stage1;
            always @(posedge clk) begin
                stage1 <= level2;
            end

            // add levels 3 and 4
            wire [55:0] level3;
            for (node = 0; node < 8; node = node + 1) begin : add3
                wire [6:0] left = {stage1[12*node + 5], stage1[12*node +: 6]};
                wire [6:0] right = {stage1[12*node + 11], stage1[12*node + 6 +: 6]};
                assign level3[7*node +: 7] = left + right + {6'd0, taps[8*node + 3]};
            end

            wire [31:0] level4;
            for (node = 0; node < 4; node = node + 1) begin : add4
                wire [7:0] left = {level3[14*node + 6], level3[14*node +: 7]};
                wire [7:0] right = {level3[14*node + 13], level3[14*node + 7 +: 7]};
                assign level4[8*node +: 8] = left + right + {7'd0, taps[16*node + 7]};
            end

            reg [31:0] stage2;
            always @(posedge clk) begin
                stage2 <= level4;
            end

            // add levels 5 and 6
            wire [17:0] level5;
            for (node = 0; node < 2; node = node + 1) begin : add5
                wire [8:0] left = {stage2[16*node + 7], stage2[16*node +: 8]};
                wire [8:0] right = {stage2[16*node + 15], stage2[16*node + 8 +: 8]};
                assign level5[9*node +: 9] = left + right + {8'd0, taps[32*node + 15]};
            end

            wire [9:0] left6 = {level5[8], level5[8:0]};
            wire [9:0] right6 = {level5[17], level5[17:9]};
            wire [9:0] level6 = left6 + right6 + {9'd0, taps[31]};

            reg [9:0] stage3;
            always @(posedge clk) begin
                stage3 <= level6;
            end

            assign sums[10*axis +: 10] = stage3;
        end
    endgenerate

    // Magnitude: max(M, M - M/8 + m/2), with M the larger and m the smaller
    // of |I| and |Q|, over two cycles. The blend exceeds M exactly when
    // m/2 exceeds M/8, so that compare runs beside the add.
    wire [9:0] sum_i = sums[9:0];
    wire [9:0] sum_q = sums[19:10];
    wire [9:0] abs_i = sum_i[9] ? 10'd0 - sum_i : sum_i;
    wire [9:0] abs_q = sum_q[9] ? 10'd0 - sum_q : sum_q;
    wire       i_larger = abs_i >= abs_q;

    reg [9:0] larger;
    reg [8:0] smaller_half;

    always @(posedge clk) begin
        larger       <= enabled ? (i_larger ? abs_i : abs_q) : 10'd0;
        smaller_half <= enabled ? (i_larger ? abs_q[9:1] : abs_i[9:1]) : 9'd0;
    end

    wire [9:0] blend = larger - {3'd0, larger[9:3]} + {1'b0, smaller_half};

    always @(posedge clk) begin
        magnitude <= (smaller_half > {2'd0, larger[9:3]}) ? blend : larger;
    end

endmodule
