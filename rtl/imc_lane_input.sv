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

    input  logic                 tune_load,

    output logic                 in_valid,
    output logic                 in_mark,
    output logic                 in_guard,
    output logic [TAPS*12-1:0]   sample_i,
    output logic [TAPS*12-1:0]   sample_q
);

    // Blocks whose edge 1 falls on the load request or in the 7 edges after it are not qualified.
    localparam logic [2:0] GUARD_AFTER = 3'd7;

    logic [11:0] port_i [4];
    logic [11:0] port_q [4];
    logic        input_clk;
    logic        in_valid_q;
    logic        in_mark_q;
    logic        in_guard_q;
    logic [2:0]  guard_count_q;

    assign port_i[0] = bc_i0;
    assign port_q[0] = bc_q0;
    assign port_i[1] = bc_i1;
    assign port_q[1] = bc_q1;
    assign port_i[2] = bc_i2;
    assign port_q[2] = bc_q2;
    assign port_i[3] = bc_i3;
    assign port_q[3] = bc_q3;

    // gate the sample registers on the block valid
    // The gate is open in reset too. A reset that is low from power-up has no falling edge in
    // a two-state simulation, so the clear acts only on a clock edge, and the first valid
    // block reads the hold registers as its previous block.
    imc_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (bc_valid || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (input_clk)
    );

    // select x(4m + p - t) at the port for each tap
    // The selection sits in front of the input register, so the multipliers start at a
    // register. Tap t of lane p < t reaches lane p - t + 4 of the previous valid block,
    // which its hold register keeps from that block's own selection.
    for (genvar t = 0; t < TAPS; t++) begin : gen_tap
        logic [1:0]  source_lane;
        logic [11:0] selected_i;
        logic [11:0] selected_q;
        logic [11:0] operand_i_q;
        logic [11:0] operand_q_q;

        assign source_lane = lane_id - 2'(t);
        assign selected_i = port_i[source_lane];
        assign selected_q = port_q[source_lane];

        if (t == 0) begin : gen_current
            always_ff @(posedge input_clk or negedge rst_n) begin
                if (!rst_n) begin
                    operand_i_q <= 12'd0;
                    operand_q_q <= 12'd0;
                end else begin
                    operand_i_q <= selected_i;
                    operand_q_q <= selected_q;
                end
            end
        end else begin : gen_reach_back
            logic        reach_back;
            logic [11:0] hold_i_q;
            logic [11:0] hold_q_q;

            assign reach_back = (lane_id < 2'(t));

            always_ff @(posedge input_clk or negedge rst_n) begin
                if (!rst_n) begin
                    operand_i_q <= 12'd0;
                    operand_q_q <= 12'd0;
                    hold_i_q <= 12'd0;
                    hold_q_q <= 12'd0;
                end else begin
                    operand_i_q <= reach_back ? hold_i_q : selected_i;
                    operand_q_q <= reach_back ? hold_q_q : selected_q;
                    hold_i_q <= selected_i;
                    hold_q_q <= selected_q;
                end
            end
        end

        assign sample_i[12*t +: 12] = operand_i_q;
        assign sample_q[12*t +: 12] = operand_q_q;
    end

    // mark the load request and guard the blocks after it
    // Both follow every cycle, valid or not, so that all four lanes discard and
    // reopen their windows on the same edges.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid_q <= 1'b0;
            in_mark_q <= 1'b0;
            in_guard_q <= 1'b0;
            guard_count_q <= 3'd0;
        end else begin
            in_valid_q <= bc_valid;
            in_mark_q <= tune_load;
            in_guard_q <= tune_load || (guard_count_q != 3'd0);
            if (tune_load) begin
                guard_count_q <= GUARD_AFTER;
            end else if (guard_count_q != 3'd0) begin
                guard_count_q <= guard_count_q - 3'd1;
            end
        end
    end

    assign in_valid = in_valid_q;
    assign in_mark = in_mark_q;
    assign in_guard = in_guard_q;

endmodule
