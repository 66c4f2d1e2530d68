// Output registers and neighbour outputs

module imc_reassembly #(
    parameter int TAPS = 2,
    parameter int NB_WIDTH = (TAPS > 1) ? (TAPS - 1) * 14 : 14
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         scan_en,

    input  logic [3:0]                   lane_valid,
    input  logic [3:0][13:0]             lane_i,
    input  logic [3:0][13:0]             lane_q,

    output logic                         dec_valid,
    output logic [3:0][13:0]             dec_i,
    output logic [3:0][13:0]             dec_q,

    output logic [3:0]                   nb_valid,
    output logic [3:0][NB_WIDTH-1:0]     nb_i,
    output logic [3:0][NB_WIDTH-1:0]     nb_q
);

    // Lanes from FIRST_HELD up feed an earlier lane of the next block.
    // The held outputs reset to zero, which the lanes take as the neighbours
    // of the first valid block.
    localparam int FIRST_HELD = 5 - TAPS;

    logic       output_clk [4];
    logic [13:0] out_i [4];
    logic [13:0] out_q [4];
    logic [13:0] held_i [4];
    logic [13:0] held_q [4];
    logic        reset_seen = 1'b0;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane

        // Gate each lane's registers on its lane_valid
        // The gate is open in reset too. A reset that is low from power-up has no
        // falling edge in a two-state simulation, so the clear acts only on a clock
        // edge, and the dec_ and nb_ ports show these registers before the first
        // valid block.
        imc_clock_gate u_gate (
            .clk         (clk),
            .enable      (lane_valid[lane] || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (output_clk[lane])
        );

        // Output register, edge 6
        always_ff @(posedge output_clk[lane] or negedge rst_n) begin
            if (!rst_n) begin
                out_i[lane] <= '0;
                out_q[lane] <= '0;
            end else begin
                out_i[lane] <= lane_i[lane];
                out_q[lane] <= lane_q[lane];
            end
        end

        // Hold the previous valid block for the lags that reach back
        if (lane >= FIRST_HELD) begin : g_held
            always_ff @(posedge output_clk[lane] or negedge rst_n) begin
                if (!rst_n) begin
                    held_i[lane] <= '0;
                    held_q[lane] <= '0;
                end else begin
                    held_i[lane] <= out_i[lane];
                    held_q[lane] <= out_q[lane];
                end
            end
        end else begin : g_not_held
            assign held_i[lane] = '0;
            assign held_q[lane] = '0;
        end

    end

    // Drive the outputs and route lag j of lane p from lane p - j
    always_comb begin
        nb_i = '0;
        nb_q = '0;
        for (int lane = 0; lane < 4; lane++) begin
            dec_i[lane] = out_i[lane];
            dec_q[lane] = out_q[lane];
            for (int lag = 1; lag < TAPS; lag++) begin
                if (lane >= lag) begin
                    nb_i[lane][14*(lag-1) +: 14] = out_i[lane - lag];
                    nb_q[lane][14*(lag-1) +: 14] = out_q[lane - lag];
                end else begin
                    nb_i[lane][14*(lag-1) +: 14] = held_i[lane - lag + 4];
                    nb_q[lane][14*(lag-1) +: 14] = held_q[lane - lag + 4];
                end
            end
        end
    end

    // Valid flags, edge 6: the neighbours are valid with their block
    // Only simulation reads the initializer of reset_seen, so the check stays off from a
    // random start until the domain reset has acted once.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_valid <= 1'b0;
            nb_valid <= '0;
            reset_seen <= 1'b1;
        end else begin
            dec_valid <= lane_valid[0];
            nb_valid <= lane_valid;
            if (reset_seen) begin
                assert (lane_valid == {4{lane_valid[0]}})
                    else $error("lanes disagree on lane_valid");
            end
        end
    end

endmodule
