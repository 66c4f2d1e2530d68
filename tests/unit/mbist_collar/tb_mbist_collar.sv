// BIST collar unit test

`timescale 1ns/1ps

module tb_mbist_collar;

    typedef struct {
        int         edge_number;
        logic       write;
        int         address;
        logic       value;
    } operation_t;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        start = 1'b0;
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [7:0]  bist_addr;
    logic [63:0] bist_din;
    logic [63:0] dout;
    logic        running;
    logic        done;
    logic        fail;

    int          edge_now = 0;
    int          errors = 0;
    int          start_edge = 0;
    int          rise_edge;
    int          fall_edge;
    int          done_edge;
    operation_t  seen [$];
    operation_t  expected [$];

    always #5 clk = ~clk;

    imc_mbist_collar u_collar (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (start),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .sram_dout (dout),
        .running   (running),
        .done      (done),
        .fail      (fail)
    );

    imc_sram_256x64 u_sram (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (1'b0),
        .wen       (1'b0),
        .ren       (1'b0),
        .addr      (8'd0),
        .din       (64'd0),
        .dout      (dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    // record the operations the macro samples and the edges of A_BIST_EN and done
    always @(posedge clk) begin
        edge_now++;
        if (bist_men) begin
            seen.push_back('{edge_now, bist_wen, int'(bist_addr), bist_wen ? bist_din[0] : 1'b0});
            if (bist_wen && bist_din != {64{bist_din[0]}}) begin
                errors++;
                $display("  FAIL: write data not uniform at edge %0d", edge_now);
            end
        end
    end

    always @(negedge clk) begin
        if (bist_en && rise_edge < 0) rise_edge = edge_now;
        if (!bist_en && rise_edge >= 0 && fall_edge < 0) fall_edge = edge_now;
        if (done && start_edge > 0 && edge_now >= start_edge && done_edge < 0) done_edge = edge_now;
    end

    task automatic check(input bit condition, input string what);
        if (!condition) begin
            errors++;
            $display("  FAIL: %s", what);
        end
    endtask

    // build the March C- sequence
    task automatic add_element(input bit up, input int kind);
        for (int step = 0; step < 256; step++) begin
            int address;
            address = up ? step : 255 - step;
            case (kind)
                0: expected.push_back('{0, 1'b1, address, 1'b0});
                1: begin expected.push_back('{0, 1'b0, address, 1'b0}); expected.push_back('{0, 1'b1, address, 1'b1}); end
                2: begin expected.push_back('{0, 1'b0, address, 1'b0}); expected.push_back('{0, 1'b1, address, 1'b0}); end
                default: expected.push_back('{0, 1'b0, address, 1'b0});
            endcase
        end
    endtask

    task automatic run_bist(input bit stuck);
        seen.delete();
        rise_edge = -1;
        fall_edge = -1;
        done_edge = -1;
        @(negedge clk);
        start = 1'b1;
        start_edge = edge_now + 1;
        @(negedge clk);
        start = 1'b0;
        check(!done && running, "done not low and running not high after the start edge");
        if (stuck) begin
            repeat (700) @(negedge clk);
            force u_sram.dout[41] = 1'b0;
        end
        while (!done) @(negedge clk);
        release u_sram.dout[41];
        repeat (4) @(negedge clk);
    endtask

    initial begin
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        check(done && !running && !fail && !bist_en, "reset values wrong");
        add_element(1'b1, 0);
        add_element(1'b1, 1);
        add_element(1'b1, 2);
        add_element(1'b0, 1);
        add_element(1'b0, 2);
        add_element(1'b1, 3);

        $display("test: March C- sequence and entry and exit cycles");
        for (int address = 0; address < 256; address++) begin
            u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = {$urandom, $urandom};
        end
        run_bist(1'b0);
        check(rise_edge == start_edge + 1, $sformatf("bist_active_q rose at edge %0d, start at %0d", rise_edge, start_edge));
        check(seen.size() == expected.size(), $sformatf("%0d operations, expected %0d", seen.size(), expected.size()));
        check(seen.size() > 0 && seen[0].edge_number == start_edge + 4, "first operation not sampled 4 edges after the start");
        for (int i = 0; i < seen.size() && i < expected.size(); i++) begin
            if (seen[i].write != expected[i].write || seen[i].address != expected[i].address || seen[i].value != expected[i].value
                || seen[i].edge_number != seen[0].edge_number + i) begin
                check(1'b0, $sformatf("operation %0d differs from March C-", i));
                break;
            end
        end
        check(fall_edge == seen[seen.size() - 1].edge_number + 1, "bist_active_q did not fall one edge after the last operation");
        check(done_edge == seen[seen.size() - 1].edge_number + 3, "done did not rise three edges after the last operation");
        check(!fail, "fail set on a good SRAM");
        for (int address = 0; address < 256; address++) begin
            check(u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] == 64'd0, $sformatf("word %0d not zero after BIST", address));
        end
        $display("  %0d operations, done %0d edges after the start", seen.size(), done_edge - start_edge);

        $display("test: stuck data bit");
        run_bist(1'b1);
        check(fail, "stuck bit not detected");

        $display("test: fail cleared by the next start");
        run_bist(1'b0);
        check(!fail, "fail not cleared by a good run");

        if (errors == 0) begin
            $display("PASS: BIST collar");
        end else begin
            $display("FAIL: BIST collar, %0d errors", errors);
        end
        $finish;
    end

endmodule
