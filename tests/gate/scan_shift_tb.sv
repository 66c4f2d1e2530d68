// Scan shift testbench

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam real HALF_PERIOD_NS = 20.0;

    logic             clk;
    logic             scan_en;
    logic [CHAINS-1:0] scan_in;
    wire  [CHAINS-1:0] scan_out;

    // One 40 ns source drives every clock port in shift mode.
    initial clk = 1'b0;
    always #(HALF_PERIOD_NS) clk = ~clk;

`ifdef SCAN_TOP
    warthog_imc dut (
        .clk_sample    (clk),
        .clk_fabric    (clk),
        .rst_sample_n  (1'b1),
        .rst_fabric_n  (1'b1),
        .test_mode     (1'b1),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .tune_state    (8'h0),
        .adc_valid     (1'b0),
        .adc_i0        (12'h0),
        .adc_q0        (12'h0),
        .adc_i1        (12'h0),
        .adc_q1        (12'h0),
        .adc_i2        (12'h0),
        .adc_q2        (12'h0),
        .adc_i3        (12'h0),
        .adc_q3        (12'h0),
        .dec_valid     (),
        .dec_i0        (),
        .dec_q0        (),
        .dec_i1        (),
        .dec_q1        (),
        .dec_i2        (),
        .dec_q2        (),
        .dec_i3        (),
        .dec_q3        (),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (16'h0),
        .ahb_htrans    (2'b00),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hwdata    (32'h0),
        .ahb_hready    (1'b1),
        .ahb_hrdata    (),
        .ahb_hreadyout (),
        .ahb_hresp     ()
    );
`else
    imc_lane dut (
        .clk_sample   (clk),
        .rst_sample_n (1'b1),
        .test_mode    (1'b1),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .lane_id      (2'd0),
        .bc_valid     (1'b0),
        .bc_i0        (12'h0),
        .bc_q0        (12'h0),
        .bc_i1        (12'h0),
        .bc_q1        (12'h0),
        .bc_i2        (12'h0),
        .bc_q2        (12'h0),
        .bc_i3        (12'h0),
        .bc_q3        (12'h0),
        .lane_valid   (),
        .lane_i       (),
        .lane_q       (),
        .nb_valid     (1'b0),
        .nb_i         ('0),
        .nb_q         ('0),
        .tune_state   (8'h0),
        .tune_load    (1'b0),
        .cfg_adapt    (1'b0),
        .cfg_window   (4'd1),
        .corr_valid   (),
        .corr_beat    (),
        .corr_state   (),
        .corr_data    (),
        .upd_valid    (1'b0),
        .upd_beat     (1'b0),
        .upd_state    (8'h0),
        .upd_data     ('0),
        .mem_req      (1'b0),
        .mem_lane     (2'd0),
        .mem_write    (1'b0),
        .mem_state    (8'h0),
        .mem_word     (3'd0),
        .mem_wdata    (32'h0),
        .mem_ack      (),
        .mem_rdata    (),
        .mbist_start  (1'b0),
        .mbist_done   (),
        .mbist_fail   ()
    );
`endif

    int unsigned       cycles;
    int unsigned       min_compare;
    int unsigned       seed;
    logic [30:0]       lfsr [CHAINS];
    logic [CHAINS-1:0] sent [];
    logic [CHAINS-1:0] seen [];
    int                failures;

    // Advance a 31-bit LFSR (x^31 + x^28 + 1) by one bit
    function automatic logic [30:0] lfsr_step(input logic [30:0] value);
        return {value[29:0], value[30] ^ value[27]};
    endfunction

    initial begin
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 1024;
        if (!$value$plusargs("min_compare=%d", min_compare))
            min_compare = 256;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        sent = new[cycles];
        seen = new[cycles];
        failures = 0;
        for (int k = 0; k < CHAINS; k++)
            lfsr[k] = 31'(seed * 32'h9E3779B1 + k * 32'h7F4A7C15) | 31'h1;

        // Shift a different pseudo-random sequence into every chain
        $display("scan: shifting %0d cycles of 40 ns into %0d chains", cycles, CHAINS);
        scan_en = 1'b1;
        scan_in = '0;
        for (int t = 0; t < int'(cycles); t++) begin
            @(negedge clk);
            seen[t] = scan_out;
            for (int k = 0; k < CHAINS; k++) begin
                lfsr[k] = lfsr_step(lfsr[k]);
                sent[t][k] = lfsr[k][0];
            end
            scan_in = sent[t];
            if (t % 1000 == 999)
                $display("scan: %0d cycles shifted", t + 1);
        end

        // Find the one delay at which each chain's output repeats its input
        for (int k = 0; k < CHAINS; k++) begin
            int match_count;
            int length;
            int first_mismatch;
            match_count = 0;
            length = -1;
            first_mismatch = -1;
            for (int d = 0; d + int'(min_compare) <= int'(cycles); d++) begin
                logic equal;
                equal = 1'b1;
                for (int t = d; t < int'(cycles); t++) begin
                    if (seen[t][k] !== sent[t - d][k]) begin
                        equal = 1'b0;
                        break;
                    end
                end
                if (equal) begin
                    match_count = match_count + 1;
                    if (length < 0)
                        length = d;
                end
            end
            if (match_count == 1)
                $display("scan: chain %0d length %0d, %0d bits compared", k, length, int'(cycles) - length);
            else begin
                $display("scan: ERROR chain %0d: %0d shifts of 0 to %0d match its input", k, match_count, cycles - min_compare);
                failures = failures + 1;
            end
        end

        if (failures == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL");
        $finish;
    end

endmodule
