// Partition input and hold registers

module imc_lane_input #(
    parameter int TAPS = 2
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_enable,
    input  logic [1:0]           lane_id,

    input  logic                 bc_valid,
    input  logic [11:0]          bc_i0,
    input  logic [11:0]          bc_q0,
    input  logic [11:0]          bc_i1,
    input  logic [11:0]          bc_q1,
    input  logic [11:0]          bc_i2,
    input  logic [11:0]          bc_q2,
    input  logic [11:0]          bc_i3,
    input  logic [11:0]          bc_q3,

    output logic                 in_valid,
    output logic [TAPS*12-1:0]   sample_i,
    output logic [TAPS*12-1:0]   sample_q
);

    // Tap t of lane p reaches back to lane p - t + 4 of the previous block, so only
    // lanes 5 - TAPS to 3 are ever read from the hold register.
    localparam int HOLD_FIRST = 5 - TAPS;

    logic        input_clk;
    logic        in_valid_q;
    logic [11:0] current_i_q [4];
    logic [11:0] current_q_q [4];
    logic [11:0] hold_i_q [4];
    logic [11:0] hold_q_q [4];

    // register the broadcast block and keep the previous one
    imc_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (bc_valid),
        .test_enable (test_enable),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int lane = 0; lane < 4; lane++) begin
                current_i_q[lane] <= 12'd0;
                current_q_q[lane] <= 12'd0;
            end
            for (int lane = HOLD_FIRST; lane < 4; lane++) begin
                hold_i_q[lane] <= 12'd0;
                hold_q_q[lane] <= 12'd0;
            end
        end else begin
            current_i_q[0] <= bc_i0;
            current_q_q[0] <= bc_q0;
            current_i_q[1] <= bc_i1;
            current_q_q[1] <= bc_q1;
            current_i_q[2] <= bc_i2;
            current_q_q[2] <= bc_q2;
            current_i_q[3] <= bc_i3;
            current_q_q[3] <= bc_q3;
            for (int lane = HOLD_FIRST; lane < 4; lane++) begin
                hold_i_q[lane] <= current_i_q[lane];
                hold_q_q[lane] <= current_q_q[lane];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid_q <= 1'b0;
        end else begin
            in_valid_q <= bc_valid;
        end
    end

    assign in_valid = in_valid_q;

    // select x(4m + p - t) for each tap
    for (genvar t = 0; t < TAPS; t++) begin : gen_tap
        logic [11:0] candidate_i [4];
        logic [11:0] candidate_q [4];

        for (genvar p = 0; p < 4; p++) begin : gen_lane
            if (p >= t) begin : gen_current
                assign candidate_i[p] = current_i_q[p-t];
                assign candidate_q[p] = current_q_q[p-t];
            end else begin : gen_previous
                assign candidate_i[p] = hold_i_q[p-t+4];
                assign candidate_q[p] = hold_q_q[p-t+4];
            end
        end

        assign sample_i[12*t +: 12] = candidate_i[lane_id];
        assign sample_q[12*t +: 12] = candidate_q[lane_id];
    end

endmodule
