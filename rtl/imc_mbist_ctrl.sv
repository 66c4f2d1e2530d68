// Memory BIST controller

module imc_mbist_ctrl #(
    parameter int TAPS = 2,
    parameter int AVG_SRAMS = 3
) (
    input  logic                      clk,
    input  logic                      rst_n,

    input  logic                      start_request,

    output logic                      mbist_start,
    input  logic [3:0]                lane_done,
    input  logic [3:0][TAPS-1:0]      lane_fail,
    input  logic                      avg_done,
    input  logic [AVG_SRAMS-1:0]      avg_fail,

    output logic                      bist_active_q,
    output logic                      bist_end,
    output logic                      adapt_hold,
    output logic                      status_done,
    output logic                      status_fail,
    output logic [31:0]               fail_map
);

    logic [1:0]  settle_count;
    logic [3:0]  hold_count;
    logic        all_done;
    logic [31:0] result_map;

    // Collect the results of the four lanes and the average store
    always_comb begin
        result_map = '0;
        for (int lane = 0; lane < 4; lane++) begin
            for (int tap = 0; tap < TAPS; tap++) begin
                result_map[TAPS*lane + tap] = lane_fail[lane][tap];
            end
        end
        for (int sram = 0; sram < AVG_SRAMS; sram++) begin
            result_map[4*TAPS + sram] = avg_fail[sram];
        end
    end

    assign all_done = (&lane_done) & avg_done;

    // Start, wait for the done levels to fall, then for all of them to rise.
    // The lanes and the store drop done one edge after they sample the start,
    // so the levels are ignored for three edges after it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_active_q <= 1'b0;
            mbist_start <= 1'b0;
            settle_count <= '0;
            bist_end <= 1'b0;
            hold_count <= '0;
            status_done <= 1'b0;
            fail_map <= '0;
        end else begin
            mbist_start <= 1'b0;
            bist_end <= 1'b0;
            if (hold_count != 4'd0) begin
                hold_count <= hold_count - 4'd1;
            end
            if (!bist_active_q) begin
                if (start_request) begin
                    bist_active_q <= 1'b1;
                    mbist_start <= 1'b1;
                    settle_count <= 2'd3;
                    status_done <= 1'b0;
                    fail_map <= '0;
                end
            end else if (settle_count != 2'd0) begin
                settle_count <= settle_count - 2'd1;
            end else if (all_done) begin
                bist_active_q <= 1'b0;
                bist_end <= 1'b1;
                hold_count <= 4'd8;
                status_done <= 1'b1;
                fail_map <= result_map;
            end
        end
    end

    assign status_fail = |fail_map;

    // Hold adaptation off for 8 edges after BIST. The lanes filter with the
    // old state's working registers until the load sent at the end of BIST
    // lands, and a window of those blocks must not complete into the old
    // state's averages. After 8 edges the first qualified block falls behind
    // the load's guard.
    assign adapt_hold = bist_active_q || (hold_count != 4'd0);

endmodule
