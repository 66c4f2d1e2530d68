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
    logic [15:0]      update_next [GROUPS][4];
    logic [TAPS*16-1:0] second_beat [4];
    logic [TAPS*16-1:0] first_next [4];
    logic [TAPS*16-1:0] second_next [4];

    // Forward transform as two butterfly stages, then the steps with
    // rounding half up, group g = 2 * tap + component. Shifting by mu - 1,
    // adding 1 and halving equals adding 2^(mu-1) before the shift by mu.
    always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
            logic signed [13:0] lane_avg [4];
            logic signed [13:0] pair [4];
            logic signed [15:0] image [4];
            for (int lane = 0; lane < 4; lane++) begin
                lane_avg[lane] = 14'(signed'(avg_fields[(lane * TAPS + group / 2) * 2 + group % 2]));
            end
            pair[0] = lane_avg[0] + lane_avg[1];
            pair[1] = lane_avg[0] - lane_avg[1];
            pair[2] = lane_avg[2] + lane_avg[3];
            pair[3] = lane_avg[2] - lane_avg[3];
            image[0] = 16'(pair[0] + pair[2]);
            image[1] = 16'(pair[1] + pair[3]);
            image[2] = 16'(pair[0] - pair[2]);
            image[3] = 16'(pair[1] - pair[3]);
            for (int j = 0; j < 4; j++) begin
                logic [3:0]         step;
                logic signed [15:0] halved;
                step = cfg_step[4*j +: 4];
                halved = (image[j] >>> (step - 4'd1)) + 16'sd1;
                if (step == 4'd0) begin
                    scaled_next[group][j] = 14'(image[j]);
                end else begin
                    scaled_next[group][j] = 14'(halved >>> 1);
                end
            end
        end
    end

    // Inverse transform, divide by 4 with rounding.
    // The sum of four scaled images stays within 17 bits and the result
    // within 15, so the 16-bit saturation never acts and is left out.
    always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
            logic signed [16:0] image [4];
            logic signed [16:0] pair [4];
            for (int j = 0; j < 4; j++) begin
                image[j] = 17'(signed'(scaled[group][j]));
            end
            pair[0] = image[0] + 17'sd2 + image[1];
            pair[1] = image[0] + 17'sd2 - image[1];
            pair[2] = image[2] + image[3];
            pair[3] = image[2] - image[3];
            update_next[group][0] = 16'((pair[0] + pair[2]) >>> 2);
            update_next[group][1] = 16'((pair[1] + pair[3]) >>> 2);
            update_next[group][2] = 16'((pair[0] - pair[2]) >>> 2);
            update_next[group][3] = 16'((pair[1] - pair[3]) >>> 2);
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
            end
            transform_state <= '0;
        end else begin
            scaled <= scaled_next;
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
