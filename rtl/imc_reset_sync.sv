// Sample reset synchronizer

module imc_reset_sync (
    input  logic clk,
    input  logic rst_pin_n,
    input  logic test_mode,
    output logic rst_n
);

    logic synced_n;

    // Synchronize assertion and release alike, so the domain reset always
    // changes right after a clock edge. The clock runs during reset.
    imc_sync #(
        .RESET_VALUE (1'b0)
    ) u_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (rst_pin_n),
        .q     (synced_n)
    );

    // Bypass in test mode
    assign rst_n = test_mode ? rst_pin_n : synced_n;

endmodule
