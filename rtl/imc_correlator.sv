// Image correlator

module imc_correlator #(
    parameter int TAPS = 2,
    parameter int NB_WIDTH = (TAPS > 1) ? (TAPS - 1) * 14 : 14
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_enable,

    input  logic                   own_valid,
    input  logic [13:0]            own_i,
    input  logic [13:0]            own_q,
    input  logic                   own_mark,
    input  logic                   own_guard,
    input  logic [7:0]             own_state,

    input  logic                   nb_valid,
    input  logic [NB_WIDTH-1:0]    nb_i,
    input  logic [NB_WIDTH-1:0]    nb_q,

    input  logic                   cfg_adapt,
    input  logic [3:0]             cfg_window,

    output logic                   corr_valid,
    output logic                   corr_beat,
    output logic [7:0]             corr_state,
    output logic [TAPS*16-1:0]     corr_data
);

    localparam int TERM_WIDTH = 29;
    localparam int ACC_WIDTH = 41;

    function automatic logic [ACC_WIDTH-1:0] extend(input logic [TERM_WIDTH-1:0] term);
        return {{(ACC_WIDTH - TERM_WIDTH){term[TERM_WIDTH-1]}}, term};
    endfunction

    // C = sat16((S + 2^(K+11)) >> (K+12)), with the rounding term already in the total
    function automatic logic [15:0] scale(input logic [ACC_WIDTH-1:0] total, input logic [3:0] window);
        logic signed [ACC_WIDTH-1:0] value;
        logic signed [ACC_WIDTH-1:0] shifted;
        value = total;
        shifted = (value >>> 12) >>> window;
        if (shifted > 32767) begin
            return 16'h7FFF;
        end
        if (shifted < -32768) begin
            return 16'h8000;
        end
        return shifted[15:0];
    endfunction

    logic                     delay_valid_q;
    logic [13:0]              delay_i_q;
    logic [13:0]              delay_q_q;
    logic                     delay_mark_q;
    logic                     delay_guard_q;
    logic [7:0]               delay_state_q;

    logic                     input_valid_q;
    logic [13:0]              input_i_q;
    logic [13:0]              input_q_q;
    logic                     input_mark_q;
    logic                     input_guard_q;
    logic [7:0]               input_state_q;
    logic                     input_nb_valid_q;
    logic                     input_adapt_q;
    logic [3:0]               input_window_q;
    logic [13:0]              lag_i [TAPS];
    logic [13:0]              lag_q [TAPS];
    logic [13:0]              nb_i_q [TAPS];
    logic [13:0]              nb_q_q [TAPS];

    logic [TERM_WIDTH-1:0]    ii_sum_q [TAPS];
    logic [TERM_WIDTH-1:0]    ii_carry_q [TAPS];
    logic [TERM_WIDTH-1:0]    qq_sum_q [TAPS];
    logic [TERM_WIDTH-1:0]    qq_carry_q [TAPS];
    logic [TERM_WIDTH-1:0]    iq_sum_q [TAPS];
    logic [TERM_WIDTH-1:0]    iq_carry_q [TAPS];
    logic [TERM_WIDTH-1:0]    qi_sum_q [TAPS];
    logic [TERM_WIDTH-1:0]    qi_carry_q [TAPS];
    logic                     product_qualified_q;
    logic                     product_discard_q;
    logic [7:0]               product_state_q;
    logic [3:0]               product_window_q;

    logic [TERM_WIDTH-1:0]    c_term_q [TAPS];
    logic [TERM_WIDTH-1:0]    d_term_q [TAPS];
    logic                     term_qualified_q;
    logic                     term_discard_q;
    logic [7:0]               term_state_q;
    logic [3:0]               term_window_q;

    logic [ACC_WIDTH-1:0]     c_total_q [TAPS];
    logic [ACC_WIDTH-1:0]     d_total_q [TAPS];
    logic [11:0]              count_q;
    logic [3:0]               window_k_q;
    logic [11:0]              window_mask_q;
    logic [7:0]               window_state_q;
    logic                     window_start;
    logic                     window_end;
    logic                     end_q;
    logic [7:0]               end_state_q;
    logic [3:0]               end_window_q;
    logic                     total_clk;
    logic [ACC_WIDTH-1:0]     rounding;

    logic                     corr_valid_q;
    logic                     corr_beat_q;
    logic [7:0]               corr_state_q;
    logic [TAPS*16-1:0]       corr_data_q;
    logic [TAPS*16-1:0]       d_hold_q;
    logic                     beat1_due_q;
    logic                     corr_enable;
    logic                     corr_clk;

    // delay the own output to meet the neighbour outputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid_q <= 1'b0;
            delay_i_q <= 14'd0;
            delay_q_q <= 14'd0;
            delay_mark_q <= 1'b0;
            delay_guard_q <= 1'b0;
            delay_state_q <= 8'd0;
        end else begin
            delay_valid_q <= own_valid;
            delay_i_q <= own_i;
            delay_q_q <= own_q;
            delay_mark_q <= own_mark;
            delay_guard_q <= own_guard;
            delay_state_q <= own_state;
        end
    end

    // register the correlator inputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid_q <= 1'b0;
            input_i_q <= 14'd0;
            input_q_q <= 14'd0;
            input_mark_q <= 1'b0;
            input_guard_q <= 1'b0;
            input_state_q <= 8'd0;
            input_nb_valid_q <= 1'b0;
            input_adapt_q <= 1'b0;
            input_window_q <= 4'd0;
            for (int j = 1; j < TAPS; j++) begin
                nb_i_q[j] <= 14'd0;
                nb_q_q[j] <= 14'd0;
            end
        end else begin
            input_valid_q <= delay_valid_q;
            input_i_q <= delay_i_q;
            input_q_q <= delay_q_q;
            input_mark_q <= delay_mark_q;
            input_guard_q <= delay_guard_q;
            input_state_q <= delay_state_q;
            input_nb_valid_q <= nb_valid;
            input_adapt_q <= cfg_adapt;
            input_window_q <= cfg_window;
            for (int j = 1; j < TAPS; j++) begin
                nb_i_q[j] <= nb_i[14*(j-1) +: 14];
                nb_q_q[j] <= nb_q[14*(j-1) +: 14];
            end
        end
    end

    // multiply against each lag
    // At lag 0 both cross products equal yI * yQ, so one multiplier serves both.
    assign lag_i[0] = input_i_q;
    assign lag_q[0] = input_q_q;

    for (genvar t = 0; t < TAPS; t++) begin : gen_lag
        logic [TERM_WIDTH-1:0] ii_sum;
        logic [TERM_WIDTH-1:0] ii_carry;
        logic [TERM_WIDTH-1:0] qq_sum;
        logic [TERM_WIDTH-1:0] qq_carry;
        logic [TERM_WIDTH-1:0] iq_sum;
        logic [TERM_WIDTH-1:0] iq_carry;
        logic [TERM_WIDTH-1:0] qi_sum;
        logic [TERM_WIDTH-1:0] qi_carry;

        if (t > 0) begin : gen_neighbour
            assign lag_i[t] = nb_i_q[t];
            assign lag_q[t] = nb_q_q[t];
        end

        imc_booth_multiplier #(
            .A_WIDTH   (14),
            .B_WIDTH   (14),
            .OUT_WIDTH (TERM_WIDTH)
        ) u_ii (
            .a     (input_i_q),
            .b     (lag_i[t]),
            .sum   (ii_sum),
            .carry (ii_carry)
        );

        imc_booth_multiplier #(
            .A_WIDTH   (14),
            .B_WIDTH   (14),
            .OUT_WIDTH (TERM_WIDTH)
        ) u_qq (
            .a     (input_q_q),
            .b     (lag_q[t]),
            .sum   (qq_sum),
            .carry (qq_carry)
        );

        imc_booth_multiplier #(
            .A_WIDTH   (14),
            .B_WIDTH   (14),
            .OUT_WIDTH (TERM_WIDTH)
        ) u_iq (
            .a     (input_i_q),
            .b     (lag_q[t]),
            .sum   (iq_sum),
            .carry (iq_carry)
        );

        if (t > 0) begin : gen_cross
            imc_booth_multiplier #(
                .A_WIDTH   (14),
                .B_WIDTH   (14),
                .OUT_WIDTH (TERM_WIDTH)
            ) u_qi (
                .a     (input_q_q),
                .b     (lag_i[t]),
                .sum   (qi_sum),
                .carry (qi_carry)
            );
        end else begin : gen_shared
            assign qi_sum = iq_sum;
            assign qi_carry = iq_carry;
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                ii_sum_q[t] <= '0;
                ii_carry_q[t] <= '0;
                qq_sum_q[t] <= '0;
                qq_carry_q[t] <= '0;
                iq_sum_q[t] <= '0;
                iq_carry_q[t] <= '0;
                qi_sum_q[t] <= '0;
                qi_carry_q[t] <= '0;
            end else begin
                ii_sum_q[t] <= ii_sum;
                ii_carry_q[t] <= ii_carry;
                qq_sum_q[t] <= qq_sum;
                qq_carry_q[t] <= qq_carry;
                iq_sum_q[t] <= iq_sum;
                iq_carry_q[t] <= iq_carry;
                qi_sum_q[t] <= qi_sum;
                qi_carry_q[t] <= qi_carry;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_qualified_q <= 1'b0;
            product_discard_q <= 1'b0;
            product_state_q <= 8'd0;
            product_window_q <= 4'd0;
        end else begin
            product_qualified_q <= input_valid_q && input_nb_valid_q && input_adapt_q && !input_guard_q;
            product_discard_q <= input_mark_q || (input_valid_q && !input_adapt_q);
            product_state_q <= input_state_q;
            product_window_q <= input_window_q;
        end
    end

    // form c_t and d_t
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int t = 0; t < TAPS; t++) begin
                c_term_q[t] <= '0;
                d_term_q[t] <= '0;
            end
            term_qualified_q <= 1'b0;
            term_discard_q <= 1'b0;
            term_state_q <= 8'd0;
            term_window_q <= 4'd0;
        end else begin
            for (int t = 0; t < TAPS; t++) begin
                c_term_q[t] <= ii_sum_q[t] + ii_carry_q[t] - qq_sum_q[t] - qq_carry_q[t];
                d_term_q[t] <= iq_sum_q[t] + iq_carry_q[t] + qi_sum_q[t] + qi_carry_q[t];
            end
            term_qualified_q <= product_qualified_q;
            term_discard_q <= product_discard_q;
            term_state_q <= product_state_q;
            term_window_q <= product_window_q;
        end
    end

    // accumulate the window
    // A marked cycle or a block with adaptation off drops the window in progress. Neither is
    // ever qualified, so the next qualified block opens a new window. A window keeps the
    // length K and the state of its first block, and its totals start at the rounding term
    // 2^(K+11), so that neither the length compare nor the rounding lies on the adder path.
    assign window_start = (count_q == 12'd0);
    assign window_end = term_qualified_q && (window_start ? (term_window_q == 4'd0) : (count_q >= window_mask_q));
    assign rounding = ACC_WIDTH'(1) << (term_window_q + 5'd11);

    imc_clock_gate u_total_gate (
        .clk         (clk),
        .enable      (term_qualified_q),
        .test_enable (test_enable),
        .gated_clk   (total_clk)
    );

    always_ff @(posedge total_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int t = 0; t < TAPS; t++) begin
                c_total_q[t] <= '0;
                d_total_q[t] <= '0;
            end
            window_k_q <= 4'd0;
            window_mask_q <= 12'd0;
            window_state_q <= 8'd0;
        end else begin
            for (int t = 0; t < TAPS; t++) begin
                c_total_q[t] <= (window_start ? rounding : c_total_q[t]) + extend(c_term_q[t]);
                d_total_q[t] <= (window_start ? rounding : d_total_q[t]) + extend(d_term_q[t]);
            end
            if (window_start) begin
                window_k_q <= term_window_q;
                window_mask_q <= (term_window_q >= 4'd12) ? 12'hFFF : 12'((13'd1 << term_window_q) - 13'd1);
                window_state_q <= term_state_q;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q <= 12'd0;
            end_q <= 1'b0;
            end_state_q <= 8'd0;
            end_window_q <= 4'd0;
        end else begin
            if (term_discard_q) begin
                count_q <= 12'd0;
            end else if (term_qualified_q) begin
                count_q <= window_end ? 12'd0 : count_q + 12'd1;
            end
            end_q <= window_end;
            if (window_end) begin
                end_state_q <= window_start ? term_state_q : window_state_q;
                end_window_q <= window_start ? term_window_q : window_k_q;
            end
        end
    end

    // scale into the correlation register and send two beats
    assign corr_enable = end_q || beat1_due_q;

    imc_clock_gate u_corr_gate (
        .clk         (clk),
        .enable      (corr_enable),
        .test_enable (test_enable),
        .gated_clk   (corr_clk)
    );

    always_ff @(posedge corr_clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_data_q <= '0;
            d_hold_q <= '0;
        end else begin
            for (int t = 0; t < TAPS; t++) begin
                corr_data_q[16*t +: 16] <= end_q ? scale(c_total_q[t], end_window_q) : d_hold_q[16*t +: 16];
                if (end_q) begin
                    d_hold_q[16*t +: 16] <= scale(d_total_q[t], end_window_q);
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_valid_q <= 1'b0;
            corr_beat_q <= 1'b0;
            corr_state_q <= 8'd0;
            beat1_due_q <= 1'b0;
        end else begin
            corr_valid_q <= corr_enable;
            corr_beat_q <= !end_q && beat1_due_q;
            beat1_due_q <= end_q;
            if (end_q) begin
                corr_state_q <= end_state_q;
            end
        end
    end

    assign corr_valid = corr_valid_q;
    assign corr_beat = corr_beat_q;
    assign corr_state = corr_state_q;
    assign corr_data = corr_data_q;

    // check the load guard
    // Every block of a window must have been filtered with the taps of the window's state.
    // Only simulation reads the initializer of reset_seen, so the check stays off from a
    // random start until the domain reset has acted once.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end else if (reset_seen) begin
            assert (!(term_qualified_q && term_discard_q))
                else $error("correlator: qualified block on a discard");
            if (term_qualified_q && !window_start) begin
                assert (term_state_q == window_state_q)
                    else $error("correlator: block filtered in state %0d joins a window of state %0d", term_state_q, window_state_q);
            end
        end
    end

endmodule
