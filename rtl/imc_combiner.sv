// Cross-lane combiner

module imc_combiner #(
    parameter int TAPS = 2
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,

    input  logic                        avg_valid,
    input  logic [7:0]                  avg_state,
    input  logic [8*TAPS-1:0][11:0]     avg_fields,

    input  logic [15:0]                 cfg_step,
    input  logic                        cfg_update,

    output logic                        upd_valid,
    output logic                        upd_beat,
    output logic [7:0]                  upd_state,
    output logic [3:0][TAPS*16-1:0]     upd_data
);

    // Per tap and component: four images, then four lane updates
    localparam int GROUPS = 2 * TAPS;

    logic             transform_clk;
    logic             output_clk;
    logic             transform_valid;
    logic [7:0]       transform_state;
    logic [13:0]      scaled [GROUPS][4];
    logic [13:0]      scaled_next [GROUPS][4];
    logic [3:0]       round_up [GROUPS];
    logic [3:0]       round_up_next [GROUPS];
    logic [15:0]      update_next [GROUPS][4];
    logic [TAPS*16-1:0] second_beat [4];
    logic [TAPS*16-1:0] first_next [4];
    logic [TAPS*16-1:0] second_next [4];

    // Forward transform as two butterfly stages, then the step shift, group g = 2 * tap + component.
    // The transform register holds h_j >> mu_j and the bit below it, so that the rounding,
    // (h_j + 2^(mu_j-1)) >> mu_j = (h_j >> mu_j) + h_j[mu_j-1], is added in the inverse transform.
    always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
            logic signed [13:0] lane_avg [4];
            logic signed [13:0] pair [4];
            logic signed [13:0] image [4];
            for (int lane = 0; lane < 4; lane++) begin
                lane_avg[lane] = 14'(signed'(avg_fields[(lane * TAPS + group / 2) * 2 + group % 2]));
            end
            pair[0] = lane_avg[0] + lane_avg[1];
            pair[1] = lane_avg[0] - lane_avg[1];
            pair[2] = lane_avg[2] + lane_avg[3];
            pair[3] = lane_avg[2] - lane_avg[3];
            image[0] = pair[0] + pair[2];
            image[1] = pair[1] + pair[3];
            image[2] = pair[0] - pair[2];
            image[3] = pair[1] - pair[3];
            for (int j = 0; j < 4; j++) begin
                logic [3:0]         step;
                logic signed [14:0] extended;
                step = cfg_step[4*j +: 4];
                extended = signed'({image[j], 1'b0}) >>> step;
                scaled_next[group][j] = extended[14:1];
                round_up_next[group][j] = extended[0];
            end
        end
    end

    // Carry word of a carry-save addition of three words
    function automatic logic [16:0] majority(input logic [16:0] first, input logic [16:0] second, input logic [16:0] third);
        return (first & second) | (first & third) | (second & third);
    endfunction

    // Inverse transform, divide by 4 with rounding, one carry-save tree per lane.
    // H(p, j) is -1 where p AND j has one bit set. A negative term enters as its complement, and the
    // constant word collects the ones that complement leaves out, the rounding bits and the 2 of the division.
    // The sum of four scaled images stays within 17 bits and the result
    // within 15, so the 16-bit saturation never acts and is left out.
    always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
            for (int lane = 0; lane < 4; lane++) begin
                logic [16:0] term [4];
                logic [16:0] correction;
                logic [16:0] sum [3];
                logic [16:0] carry [3];
                logic [16:0] total;
                correction = 17'd2;
                for (int j = 0; j < 4; j++) begin
                    if ((lane & j) == 1 || (lane & j) == 2) begin
                        term[j] = ~17'(signed'(scaled[group][j]));
                        correction = correction + 17'd1 - 17'(round_up[group][j]);
                    end else begin
                        term[j] = 17'(signed'(scaled[group][j]));
                        correction = correction + 17'(round_up[group][j]);
                    end
                end
                sum[0] = term[0] ^ term[1] ^ term[2];
                carry[0] = majority(term[0], term[1], term[2]) << 1;
                sum[1] = sum[0] ^ carry[0] ^ term[3];
                carry[1] = majority(sum[0], carry[0], term[3]) << 1;
                sum[2] = sum[1] ^ carry[1] ^ correction;
                carry[2] = majority(sum[1], carry[1], correction) << 1;
                total = sum[2] + carry[2];
                update_next[group][lane] = 16'(signed'(total[16:2]));
            end
        end
    end

    // Arrange c' and d' into the lane buses
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            for (int tap = 0; tap < TAPS; tap++) begin
                first_next[lane][16*tap +: 16] = update_next[2*tap][lane];
                second_next[lane][16*tap +: 16] = update_next[2*tap + 1][lane];
            end
        end
    end

    // Gate the wide registers on their valid
    imc_clock_gate u_gate_transform (
        .clk         (clk),
        .enable      (avg_valid),
        .test_enable (scan_en),
        .gated_clk   (transform_clk)
    );

    imc_clock_gate u_gate_output (
        .clk         (clk),
        .enable      (transform_valid || (upd_valid && !upd_beat)),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    // Transform register, edge 17
    always_ff @(posedge transform_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int group = 0; group < GROUPS; group++) begin
                for (int j = 0; j < 4; j++) begin
                    scaled[group][j] <= '0;
                end
                round_up[group] <= '0;
            end
            transform_state <= '0;
        end else begin
            for (int group = 0; group < GROUPS; group++) begin
                for (int j = 0; j < 4; j++) begin
                    scaled[group][j] <= scaled_next[group][j];
                end
                round_up[group] <= round_up_next[group];
            end
            transform_state <= avg_state;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transform_valid <= 1'b0;
        end else begin
            transform_valid <= avg_valid;
        end
    end

    // Output register, edge 18 (beat 0) and 19 (beat 1)
    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int lane = 0; lane < 4; lane++) begin
                upd_data[lane] <= '0;
                second_beat[lane] <= '0;
            end
            upd_state <= '0;
        end else if (transform_valid) begin
            for (int lane = 0; lane < 4; lane++) begin
                upd_data[lane] <= first_next[lane];
                second_beat[lane] <= second_next[lane];
            end
            upd_state <= transform_state;
        end else begin
            for (int lane = 0; lane < 4; lane++) begin
                upd_data[lane] <= second_beat[lane];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            upd_valid <= 1'b0;
            upd_beat <= 1'b0;
        end else if (transform_valid) begin
            upd_valid <= cfg_update;
            upd_beat <= 1'b0;
        end else if (upd_valid && !upd_beat) begin
            upd_beat <= 1'b1;
        end else begin
            upd_valid <= 1'b0;
            upd_beat <= 1'b0;
        end
    end

endmodule
