// Tuning-state register and load requests

module imc_tune (
    input  logic       clk,
    input  logic       rst_n,

    input  logic [7:0] tune_state_in,
    input  logic       bist_busy,
    input  logic       bist_end,

    output logic       tune_load,
    output logic [7:0] tune_state,

    output logic       taps_loaded,
    output logic [7:0] loaded_state
);

    logic [7:0] sampled_state;
    logic       sampled_once;
    logic       load_after_reset;
    logic       load_now;

    // Load on a change, after reset release and at the end of BIST, and hold
    // changes while BIST runs
    assign load_now = sampled_once && !bist_busy
                      && (load_after_reset || bist_end || (sampled_state != tune_state));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sampled_state <= '0;
            sampled_once <= 1'b0;
            load_after_reset <= 1'b1;
            tune_load <= 1'b0;
            tune_state <= '0;
            taps_loaded <= 1'b0;
        end else begin
            sampled_state <= tune_state_in;
            sampled_once <= 1'b1;
            tune_load <= load_now;
            if (load_now) begin
                tune_state <= sampled_state;
                load_after_reset <= 1'b0;
                taps_loaded <= 1'b1;
            end
        end
    end

    assign loaded_state = tune_state;

endmodule
