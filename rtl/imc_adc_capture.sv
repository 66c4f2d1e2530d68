// Converter capture and broadcast spine

module imc_adc_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        adc_valid,
    input  logic [11:0] adc_i0,
    input  logic [11:0] adc_q0,
    input  logic [11:0] adc_i1,
    input  logic [11:0] adc_q1,
    input  logic [11:0] adc_i2,
    input  logic [11:0] adc_q2,
    input  logic [11:0] adc_i3,
    input  logic [11:0] adc_q3,

    output logic        bc_valid,
    output logic [11:0] bc_i0,
    output logic [11:0] bc_q0,
    output logic [11:0] bc_i1,
    output logic [11:0] bc_q1,
    output logic [11:0] bc_i2,
    output logic [11:0] bc_q2,
    output logic [11:0] bc_i3,
    output logic [11:0] bc_q3
);

    logic capture_clk;

    // Gate the sample registers on adc_valid
    imc_clock_gate u_gate (
        .clk         (clk),
        .enable      (adc_valid),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    // Sample registers, edge 0
    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            bc_i0 <= '0;
            bc_q0 <= '0;
            bc_i1 <= '0;
            bc_q1 <= '0;
            bc_i2 <= '0;
            bc_q2 <= '0;
            bc_i3 <= '0;
            bc_q3 <= '0;
        end else begin
            bc_i0 <= adc_i0;
            bc_q0 <= adc_q0;
            bc_i1 <= adc_i1;
            bc_q1 <= adc_q1;
            bc_i2 <= adc_i2;
            bc_q2 <= adc_q2;
            bc_i3 <= adc_i3;
            bc_q3 <= adc_q3;
        end
    end

    // Block valid
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bc_valid <= 1'b0;
        end else begin
            bc_valid <= adc_valid;
        end
    end

endmodule
