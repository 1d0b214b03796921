// Delay line and partial matched filters

module mf_core #(
    parameter PMF_COUNT = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 mix_valid,
    input  wire                 mix_phase,
    input  wire [3:0]           mix_i,
    input  wire [3:0]           mix_q,
    input  wire [63:0]          tap_data,
    input  wire [PMF_COUNT-1:0] tap_load,
    input  wire [PMF_COUNT-1:0] filter_active,
    input  wire [PMF_COUNT-1:0] filter_last_word,
    output wire                 mag_valid,
    output wire [12:0]          mag_total
);

    // Filter k reads its window k - 1 cycles late (filters 0 and 1 together),
    // so that its magnitude meets the running total without delay registers.
    // The line therefore holds P - 2 samples beyond the 128P of a pass.
    localparam LENGTH = 128 * PMF_COUNT + PMF_COUNT - 3;
    localparam LATENCY = PMF_COUNT + 4;

    // shift the delay line
    reg [4*LENGTH-1:0] line_i;
    reg [4*LENGTH-1:0] line_q;

    always @(posedge clk) begin
        line_i <= {line_i[4*LENGTH-5:0], mix_i};
        line_q <= {line_q[4*LENGTH-5:0], mix_q};
    end

    // place the filters along the line
    wire [10*PMF_COUNT-1:0] magnitudes;

    genvar filter;
    genvar chip;
    generate
        for (filter = 0; filter < PMF_COUNT; filter = filter + 1) begin : segment
            localparam SKEW = (filter == 0) ? 0 : filter - 1;

            wire [255:0] window_i;
            wire [255:0] window_q;

            // pick chip c at age 128k + 127 - 2c + skew, age 1 at the line's LSBs
            for (chip = 0; chip < 64; chip = chip + 1) begin : tap
                localparam AGE = 128 * filter + 127 - 2 * chip + SKEW;
                assign window_i[4*chip +: 4] = line_i[4*(AGE-1) +: 4];
                assign window_q[4*chip +: 4] = line_q[4*(AGE-1) +: 4];
            end

            pmf u_pmf (
                .clk       (clk),
                .rst_n     (rst_n),
                .window_i  (window_i),
                .window_q  (window_q),
                .tap_data  (tap_data),
                .tap_load  (tap_load[filter]),
                .active    (filter_active[filter]),
                .last_word (filter_last_word[filter]),
                .magnitude (magnitudes[10*filter +: 10])
            );
        end
    endgenerate

    // sum the magnitudes along the filters
    reg [13*(PMF_COUNT-1)-1:0] totals;

    integer stage;
    always @(posedge clk) begin
        totals[12:0] <= {3'd0, magnitudes[9:0]} + {3'd0, magnitudes[19:10]};
        for (stage = 2; stage < PMF_COUNT; stage = stage + 1)
            totals[13*(stage-1) +: 13] <= totals[13*(stage-2) +: 13] + {3'd0, magnitudes[10*stage +: 10]};
    end

    assign mag_total = totals[13*(PMF_COUNT-2) +: 13];

    // track the phases through the filters
    reg [LATENCY-1:0] phase_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            phase_valid <= {LATENCY{1'b0}};
        else
            phase_valid <= {phase_valid[LATENCY-2:0], mix_valid & mix_phase};
    end

    assign mag_valid = phase_valid[LATENCY-1];

endmodule
