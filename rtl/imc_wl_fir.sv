// Widely linear FIR filter

module imc_wl_fir #(
    parameter int TAPS = 2
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_enable,

    input  logic                 in_valid,
    input  logic                 in_mark,
    input  logic                 in_guard,
    input  logic [TAPS*12-1:0]   sample_i,
    input  logic [TAPS*12-1:0]   sample_q,

    input  logic [TAPS*64-1:0]   taps,
    input  logic [7:0]           taps_state,
    input  logic                 taps_loaded,

    output logic                 lane_valid,
    output logic [13:0]          lane_i,
    output logic [13:0]          lane_q,
    output logic                 lane_mark,
    output logic                 lane_guard,
    output logic [7:0]           lane_state
);

    localparam int PRODUCTS = 4 * TAPS;
    localparam int PRODUCT_WIDTH = 28;
    localparam int SUM_WIDTH = 29 + (TAPS > 1 ? 1 : 0) + (TAPS > 2 ? 1 : 0);

    function automatic logic [SUM_WIDTH-1:0] extend(input logic [PRODUCT_WIDTH-1:0] product);
        return {{(SUM_WIDTH - PRODUCT_WIDTH){product[PRODUCT_WIDTH-1]}}, product};
    endfunction

    // saturate the rounded sum, which already holds the rounding term 2^11
    function automatic logic [13:0] saturate(input logic [SUM_WIDTH-1:0] total);
        logic [SUM_WIDTH-13:0] shifted;
        shifted = total[SUM_WIDTH-1:12];
        if (!shifted[SUM_WIDTH-13] && shifted[SUM_WIDTH-14:13] != '0) begin
            return 14'h1FFF;
        end
        if (shifted[SUM_WIDTH-13] && shifted[SUM_WIDTH-14:13] != '1) begin
            return 14'h2000;
        end
        return shifted[13:0];
    endfunction

    logic [PRODUCT_WIDTH-1:0] partial_sum [PRODUCTS];
    logic [PRODUCT_WIDTH-1:0] partial_carry [PRODUCTS];
    logic [PRODUCT_WIDTH-1:0] partial_sum_q [PRODUCTS];
    logic [PRODUCT_WIDTH-1:0] partial_carry_q [PRODUCTS];
    logic [PRODUCT_WIDTH-1:0] product_q [PRODUCTS];
    logic [SUM_WIDTH-1:0]     total_i;
    logic [SUM_WIDTH-1:0]     total_q;
    logic [SUM_WIDTH-1:0]     total_i_q;
    logic [SUM_WIDTH-1:0]     total_q_q;
    logic [13:0]              lane_i_q;
    logic [13:0]              lane_q_q;
    logic                     output_enable;
    logic                     output_clk;

    logic                     multiply_valid_q;
    logic                     multiply_mark_q;
    logic                     multiply_guard_q;
    logic                     multiply_loaded_q;
    logic [7:0]               multiply_state_q;
    logic                     product_valid_q;
    logic                     product_mark_q;
    logic                     product_guard_q;
    logic                     product_loaded_q;
    logic [7:0]               product_state_q;
    logic                     total_valid_q;
    logic                     total_mark_q;
    logic                     total_guard_q;
    logic                     total_loaded_q;
    logic [7:0]               total_state_q;
    logic                     lane_valid_q;
    logic                     lane_mark_q;
    logic                     lane_guard_q;
    logic [7:0]               lane_state_q;

    // multiply each sample by its coefficients, first stage
    // Product 4t + j pairs coefficient j of tap t (m_ii, m_iq, m_qi, m_qq) with xI or xQ.
    for (genvar t = 0; t < TAPS; t++) begin : gen_tap
        for (genvar j = 0; j < 4; j++) begin : gen_coefficient
            logic [11:0] sample;

            assign sample = (j == 0 || j == 2) ? sample_i[12*t +: 12] : sample_q[12*t +: 12];

            imc_booth_multiplier #(
                .A_WIDTH   (16),
                .B_WIDTH   (12),
                .OUT_WIDTH (PRODUCT_WIDTH)
            ) u_multiplier (
                .a     (taps[64*t+16*j +: 16]),
                .b     (sample),
                .sum   (partial_sum[4*t+j]),
                .carry (partial_carry[4*t+j])
            );
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < PRODUCTS; k++) begin
                partial_sum_q[k] <= '0;
                partial_carry_q[k] <= '0;
            end
            multiply_valid_q <= 1'b0;
            multiply_mark_q <= 1'b0;
            multiply_guard_q <= 1'b0;
            multiply_loaded_q <= 1'b0;
            multiply_state_q <= 8'd0;
        end else begin
            for (int k = 0; k < PRODUCTS; k++) begin
                partial_sum_q[k] <= partial_sum[k];
                partial_carry_q[k] <= partial_carry[k];
            end
            multiply_valid_q <= in_valid;
            multiply_mark_q <= in_mark;
            multiply_guard_q <= in_guard;
            multiply_loaded_q <= taps_loaded;
            multiply_state_q <= taps_state;
        end
    end

    // add sum and carry into the products, second stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < PRODUCTS; k++) begin
                product_q[k] <= '0;
            end
            product_valid_q <= 1'b0;
            product_mark_q <= 1'b0;
            product_guard_q <= 1'b0;
            product_loaded_q <= 1'b0;
            product_state_q <= 8'd0;
        end else begin
            for (int k = 0; k < PRODUCTS; k++) begin
                product_q[k] <= partial_sum_q[k] + partial_carry_q[k];
            end
            product_valid_q <= multiply_valid_q;
            product_mark_q <= multiply_mark_q;
            product_guard_q <= multiply_guard_q;
            product_loaded_q <= multiply_loaded_q;
            product_state_q <= multiply_state_q;
        end
    end

    // sum over the taps and add the rounding term
    always_comb begin
        total_i = SUM_WIDTH'(2048);
        total_q = SUM_WIDTH'(2048);
        for (int t = 0; t < TAPS; t++) begin
            total_i = total_i + extend(product_q[4*t]) + extend(product_q[4*t+1]);
            total_q = total_q + extend(product_q[4*t+2]) + extend(product_q[4*t+3]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total_i_q <= '0;
            total_q_q <= '0;
            total_valid_q <= 1'b0;
            total_mark_q <= 1'b0;
            total_guard_q <= 1'b0;
            total_loaded_q <= 1'b0;
            total_state_q <= 8'd0;
        end else begin
            total_i_q <= total_i;
            total_q_q <= total_q;
            total_valid_q <= product_valid_q;
            total_mark_q <= product_mark_q;
            total_guard_q <= product_guard_q;
            total_loaded_q <= product_loaded_q;
            total_state_q <= product_state_q;
        end
    end

    // saturate into the output register
    // The output holds its last valid sample while blocks are missing.
    assign output_enable = total_valid_q && total_loaded_q;

    imc_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_enable),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_i_q <= 14'd0;
            lane_q_q <= 14'd0;
        end else begin
            lane_i_q <= saturate(total_i_q);
            lane_q_q <= saturate(total_q_q);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid_q <= 1'b0;
            lane_mark_q <= 1'b0;
            lane_guard_q <= 1'b0;
            lane_state_q <= 8'd0;
        end else begin
            lane_valid_q <= output_enable;
            lane_mark_q <= total_mark_q;
            lane_guard_q <= total_guard_q;
            lane_state_q <= total_state_q;
        end
    end

    assign lane_valid = lane_valid_q;
    assign lane_i = lane_i_q;
    assign lane_q = lane_q_q;
    assign lane_mark = lane_mark_q;
    assign lane_guard = lane_guard_q;
    assign lane_state = lane_state_q;

endmodule
