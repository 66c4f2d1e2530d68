// Top unit test with stand-in lanes: AHB-Lite port, registers, BIST, sample path

`timescale 1ns / 1ps

module tb_top;

    localparam int TAPS = 2;

    logic        clk_sample = 1'b0;
    logic        clk_fabric = 1'b0;
    logic        rst_sample_n = 1'b0;
    logic        rst_fabric_n = 1'b0;
    logic [7:0]  scan_out;
    logic [7:0]  tune_state = 8'd9;
    logic        adc_valid = 1'b0;
    logic [11:0] adc_i [4] = '{default: '0};
    logic [11:0] adc_q [4] = '{default: '0};
    logic        dec_valid;
    logic [13:0] dec_i [4];
    logic [13:0] dec_q [4];
    logic        ahb_hsel = 1'b0;
    logic [15:0] ahb_haddr = '0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize = 3'd2;
    logic [31:0] ahb_hwdata = '0;
    logic [31:0] ahb_hrdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;

    warthog_imc #(
        .TAPS (TAPS)
    ) dut (
        .clk_sample    (clk_sample),
        .clk_fabric    (clk_fabric),
        .rst_sample_n  (rst_sample_n),
        .rst_fabric_n  (rst_fabric_n),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out),
        .tune_state    (tune_state),
        .adc_valid     (adc_valid),
        .adc_i0        (adc_i[0]),
        .adc_q0        (adc_q[0]),
        .adc_i1        (adc_i[1]),
        .adc_q1        (adc_q[1]),
        .adc_i2        (adc_i[2]),
        .adc_q2        (adc_q[2]),
        .adc_i3        (adc_i[3]),
        .adc_q3        (adc_q[3]),
        .dec_valid     (dec_valid),
        .dec_i0        (dec_i[0]),
        .dec_q0        (dec_q[0]),
        .dec_i1        (dec_i[1]),
        .dec_q1        (dec_q[1]),
        .dec_i2        (dec_i[2]),
        .dec_q2        (dec_q[2]),
        .dec_i3        (dec_i[3]),
        .dec_q3        (dec_q[3]),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp)
    );

    always #3.75 clk_sample = ~clk_sample;
    initial begin
        #1.7;
        forever #5 clk_fabric = ~clk_fabric;
    end

    int errors = 0;
    int longest_data_phase = 0;
    int sample_edge = 0;

    localparam logic [15:0] CTRL = 16'hC000;
    localparam logic [15:0] STEP = 16'hC004;
    localparam logic [15:0] STATUS = 16'hC008;
    localparam logic [15:0] BIST = 16'hC00C;
    localparam logic [15:0] BIST_FAIL = 16'hC010;
    localparam logic [15:0] ID = 16'hC014;

    always @(posedge clk_sample) sample_edge <= sample_edge + 1;

    // AHB-Lite master: a list of transfers, pipelined back to back
    typedef struct {
        logic        write;
        logic [15:0] addr;
        logic [2:0]  size;
        logic [31:0] wdata;
        logic [31:0] rdata;
        logic        resp;
        int          cycles;
    } transfer_t;

    // Start at once, from just after an edge
    task automatic ahb_drive(ref transfer_t list [$]);
        int next;
        int data;
        int cycles;
        next = 0;
        data = -1;
        cycles = 0;
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = list[0].addr;
        ahb_hwrite = list[0].write;
        ahb_hsize = list[0].size;
        next = 1;
        forever begin
            logic ready;
            logic resp;
            @(posedge clk_fabric);
            ready = ahb_hreadyout;
            resp = ahb_hresp;
            cycles++;
            if (data >= 0 && !ready && resp) begin
                #1;
                if (!ahb_hreadyout || !ahb_hresp) begin
                    $display("ERROR: ERROR response of %h is not two cycles", list[data].addr);
                    errors++;
                end
                continue;
            end
            if (!ready) begin
                if (cycles > 200) begin
                    $display("ERROR: data phase of %h hung", list[data].addr);
                    errors++;
                    break;
                end
                continue;
            end
            if (data >= 0) begin
                list[data].rdata = ahb_hrdata;
                list[data].resp = resp;
                list[data].cycles = cycles;
                if (cycles > longest_data_phase) longest_data_phase = cycles;
            end
            if (next > list.size()) break;
            data = (next - 1 < list.size()) ? next - 1 : -1;
            cycles = 0;
            #1;
            if (data >= 0) ahb_hwdata = list[data].wdata;
            if (next < list.size()) begin
                ahb_haddr = list[next].addr;
                ahb_hwrite = list[next].write;
                ahb_hsize = list[next].size;
            end else begin
                ahb_htrans = 2'b00;
                ahb_hsel = 1'b0;
            end
            next++;
            if (data < 0) break;
        end
        #1;
        ahb_htrans = 2'b00;
        ahb_hsel = 1'b0;
    endtask

    task automatic ahb_run(ref transfer_t list [$]);
        @(posedge clk_fabric);
        #1;
        ahb_drive(list);
    endtask

    task automatic ahb_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output logic resp);
        transfer_t list [$];
        transfer_t item;
        item.write = write;
        item.addr = addr;
        item.size = size;
        item.wdata = wdata;
        list.push_back(item);
        ahb_run(list);
        rdata = list[0].rdata;
        resp = list[0].resp;
    endtask

    task automatic expect_read(input logic [15:0] addr, input logic [31:0] want, input string what);
        logic [31:0] rdata;
        logic        resp;
        ahb_access(1'b0, addr, '0, 3'd2, rdata, resp);
        if (resp || rdata !== want) begin
            $display("ERROR %s: read %h gave %h resp %b, expected %h OKAY", what, addr, rdata, resp, want);
            errors++;
        end
    endtask

    task automatic expect_write(input logic [15:0] addr, input logic [31:0] wdata, input string what);
        logic [31:0] rdata;
        logic        resp;
        ahb_access(1'b1, addr, wdata, 3'd2, rdata, resp);
        if (resp) begin
            $display("ERROR %s: write %h ended ERROR", what, addr);
            errors++;
        end
    endtask

    task automatic expect_error(input logic write, input logic [15:0] addr, input logic [2:0] size,
                                input string what);
        logic [31:0] rdata;
        logic        resp;
        ahb_access(write, addr, 32'h1234_5678, size, rdata, resp);
        if (!resp) begin
            $display("ERROR %s: access %h size %0d ended OKAY, expected ERROR", what, addr, size);
            errors++;
        end
    endtask

    // Sample path: each valid block appears on dec_ exactly 6 edges after capture
    int block_edge [$];
    logic [11:0] block_i [$];
    int blocks_checked = 0;

    always @(posedge clk_sample) begin
        if (adc_valid) begin
            block_edge.push_back(sample_edge + 1);
            block_i.push_back(adc_i[0]);
        end
        if (dec_valid) begin
            if (block_edge.size() == 0) begin
                $display("ERROR: dec_valid with no block in flight");
                errors++;
            end else begin
                int edge_in;
                logic [11:0] sample_in;
                edge_in = block_edge.pop_front();
                sample_in = block_i.pop_front();
                if (sample_edge - edge_in != 6 || dec_i[0] != {sample_in, 2'b00}) begin
                    $display("ERROR: block of edge %0d out after %0d edges with %h, expected 6 and %h",
                             edge_in, sample_edge - edge_in, dec_i[0], {sample_in, 2'b00});
                    errors++;
                end
                blocks_checked++;
            end
        end
    end

    // Drop blocks that the stand-in lanes did not pass on before their load
    task automatic flush_blocks();
        block_edge.delete();
        block_i.delete();
    endtask

    task automatic wait_bist_done(input string what);
        logic [31:0] status;
        logic        resp;
        int          polls;
        polls = 0;
        status = 32'h1;
        while (status[0] && polls < 400) begin
            ahb_access(1'b0, STATUS, '0, 3'd2, status, resp);
            polls++;
        end
        if (status[0] || !status[1] || status[2]) begin
            $display("ERROR %s: STATUS %h after BIST", what, status);
            errors++;
        end
    endtask

    // Release the sample pin a set time after the fabric reset
    event    fabric_released;
    realtime pin_delay = 0.0;

    initial begin
        forever begin
            @(fabric_released);
            #(pin_delay);
            rst_sample_n = 1'b1;
        end
    end

    initial begin
        logic [31:0] rdata;
        logic        resp;
        transfer_t   list [$];
        transfer_t   item;
        realtime     release_time;

        $display("tb_top: both resets");
        #53;
        rst_sample_n = 1'b1;
        #40;
        @(posedge clk_fabric);
        #0.3;
        rst_fabric_n = 1'b1;

        $display("tb_top: transfer in the first address phase after the fabric release");
        item.write = 1'b0;
        item.addr = ID;
        item.size = 3'd2;
        item.wdata = '0;
        list.push_back(item);
        ahb_drive(list);
        if (list[0].resp || list[0].rdata !== 32'h494D_0002) begin
            $display("ERROR first access: read %h gave %h resp %b", ID, list[0].rdata, list[0].resp);
            errors++;
        end
        $display("  first access took %0d fabric cycles", list[0].cycles);

        $display("tb_top: register reset values and fields");
        expect_read(CTRL, 32'h0000_0010, "CTRL reset");
        expect_read(STEP, 32'h0, "STEP reset");
        expect_read(BIST, 32'h0, "BIST reads 0");
        expect_read(BIST_FAIL, 32'h0, "BIST_FAIL reset");
        expect_write(CTRL, 32'hFFFF_FF0F, "CTRL window 0");
        expect_read(CTRL, 32'h0000_7713, "CTRL clamp to 1");
        expect_write(CTRL, 32'h0000_00F0, "CTRL window 15");
        expect_read(CTRL, 32'h0000_00C0, "CTRL clamp to 12");
        expect_write(CTRL, 32'h0000_0050, "CTRL window 5");
        expect_read(CTRL, 32'h0000_0050, "CTRL window 5");
        expect_write(STEP, 32'hDEAD_4321, "STEP");
        expect_read(STEP, 32'h0000_4321, "STEP");
        expect_write(ID, 32'h0, "write to ID");
        expect_read(ID, 32'h494D_0002, "ID unchanged");
        expect_read(STATUS, {16'h0, 8'd9, 8'h08}, "STATUS loaded state 9");

        $display("tb_top: ERROR cases");
        expect_error(1'b0, ID, 3'd0, "byte read");
        expect_error(1'b1, CTRL, 3'd1, "halfword write");
        expect_error(1'b0, 16'hC002, 3'd2, "misaligned");
        expect_error(1'b0, 16'hC018, 3'd2, "past the registers");
        expect_error(1'b1, 16'hC100, 3'd2, "outside the map");
        expect_error(1'b0, 16'hFFFC, 3'd2, "top of the map");
        expect_error(1'b0, 16'h0010, 3'd2, "tap word 4");
        expect_error(1'b1, 16'h7FFC, 3'd2, "tap word 7");
        expect_error(1'b0, 16'h8018, 3'd2, "average word 6");
        expect_error(1'b1, 16'hBFFC, 3'd2, "average word 15");
        expect_read(CTRL, 32'h0000_0050, "CTRL after ERROR writes");

        $display("tb_top: average and tap words");
        for (int w = 0; w < 6; w++) begin
            expect_write(16'h8000 | (16'd7 << 6) | 16'(w * 4), 32'h1000_0001 * (w + 1), "average write");
        end
        for (int w = 0; w < 6; w++) begin
            expect_read(16'h8000 | (16'd7 << 6) | 16'(w * 4), 32'h1000_0001 * (w + 1), "average read");
        end
        for (int w = 0; w < 4; w++) begin
            expect_write(16'(2 << 13) | (16'd3 << 5) | 16'(w * 4), 32'hA000_0000 + w, "tap write");
        end
        for (int w = 0; w < 4; w++) begin
            expect_read(16'(2 << 13) | (16'd3 << 5) | 16'(w * 4), 32'hA000_0000 + w, "tap read");
        end

        $display("tb_top: longest data phase, back-to-back tap and average reads");
        list.delete();
        for (int round = 0; round < 16; round++) begin
            item.write = 1'(round % 3 == 2);
            item.addr = (round % 2 == 0) ? 16'(1 << 13) : 16'h8000;
            item.size = 3'd2;
            item.wdata = 32'h0;
            list.push_back(item);
        end
        longest_data_phase = 0;
        ahb_run(list);
        foreach (list[index]) begin
            if (list[index].resp) begin
                $display("ERROR: back-to-back access %0d ended ERROR", index);
                errors++;
            end
        end
        $display("  longest data phase %0d fabric cycles, lane answer %0d edges after its request",
                 longest_data_phase, 9);
        if (longest_data_phase > 24) begin
            $display("ERROR: data phase over 24 cycles");
            errors++;
        end

        $display("tb_top: sample path latency");
        for (int block = 0; block < 40; block++) begin
            @(posedge clk_sample);
            #0.5;
            adc_valid = (block % 7 != 3);
            for (int lane = 0; lane < 4; lane++) begin
                adc_i[lane] = 12'(block * 37 + lane);
                adc_q[lane] = 12'(block * 11 - lane);
            end
        end
        @(posedge clk_sample);
        #0.5;
        adc_valid = 1'b0;
        repeat (10) @(posedge clk_sample);
        if (blocks_checked < 30) begin
            $display("ERROR: only %0d blocks came out", blocks_checked);
            errors++;
        end

        $display("tb_top: tune_load after a change of tune_state");
        @(posedge clk_sample);
        #0.5;
        tune_state = 8'd77;
        @(posedge clk_sample);
        #0.5;
        if (dut.tune_load) begin
            $display("ERROR: tune_load one edge early");
            errors++;
        end
        @(posedge clk_sample);
        #0.5;
        if (!dut.tune_load || dut.tune_loaded_state != 8'd77) begin
            $display("ERROR: no tune_load with state 77 one edge after the sampled change");
            errors++;
        end
        @(posedge clk_sample);
        #0.5;
        if (dut.tune_load) begin
            $display("ERROR: tune_load longer than one cycle");
            errors++;
        end
        expect_read(STATUS, {16'h0, 8'd77, 8'h08}, "STATUS loaded state 77");

        $display("tb_top: adaptation at a window of 2 cycles");
        expect_write(CTRL, 32'h0000_0013, "CTRL adapt and update");
        repeat (200) @(posedge clk_sample);
        if (dut.u_lane0.upd_count < 50 || dut.u_lane3.upd_count != dut.u_lane0.upd_count) begin
            $display("ERROR: %0d updates reached lane 0, %0d lane 3", dut.u_lane0.upd_count,
                     dut.u_lane3.upd_count);
            errors++;
        end
        ahb_access(1'b0, 16'h8000 | (16'd77 << 6), '0, 3'd2, rdata, resp);
        if (resp || rdata == 32'h0) begin
            $display("ERROR: average of state 77 reads %h resp %b during adaptation", rdata, resp);
            errors++;
        end

        $display("tb_top: BIST during adaptation");
        expect_write(BIST, 32'h1, "BIST start");
        ahb_access(1'b0, STATUS, '0, 3'd2, rdata, resp);
        if (resp || !rdata[0] || rdata[1]) begin
            $display("ERROR: STATUS %h right after the BIST start", rdata);
            errors++;
        end
        expect_error(1'b0, 16'h0000, 3'd2, "tap read while BIST busy");
        expect_error(1'b1, 16'h8000, 3'd2, "average write while BIST busy");
        expect_write(BIST, 32'h1, "BIST start while busy");
        expect_read(CTRL, 32'h0000_0013, "register read while BIST busy");
        wait_bist_done("BIST");
        expect_read(BIST_FAIL, 32'h0, "BIST_FAIL after BIST");
        expect_write(CTRL, 32'h0000_0010, "CTRL adapt off");
        repeat (30) @(posedge clk_sample);
        for (int w = 0; w < 6; w++) begin
            expect_read(16'h8000 | (16'd7 << 6) | 16'(w * 4), 32'h0, "average zero after BIST");
        end

        $display("tb_top: sample reset alone");
        rst_sample_n = 1'b0;
        repeat (16) @(posedge clk_sample);
        expect_error(1'b0, ID, 3'd2, "read during sample reset");
        expect_error(1'b1, CTRL, 3'd2, "write during sample reset");
        #0.9;
        rst_sample_n = 1'b1;
        release_time = $realtime;
        ahb_access(1'b0, ID, '0, 3'd2, rdata, resp);
        $display("  first read after the sample release ended %s", resp ? "ERROR" : "OKAY");
        while (resp && $realtime - release_time < 200.0) begin
            ahb_access(1'b0, ID, '0, 3'd2, rdata, resp);
        end
        if (resp || rdata != 32'h494D_0002) begin
            $display("ERROR: no OKAY read after the sample release");
            errors++;
        end
        $display("  OKAY %0.1f ns after the pin release", $realtime - release_time);
        expect_read(CTRL, 32'h0000_0010, "CTRL reset by the sample reset");

        $display("tb_top: sample reset in a transfer");
        fork
            begin
                ahb_access(1'b0, 16'(1 << 13), '0, 3'd2, rdata, resp);
                $display("  read in the sample reset ended %s", resp ? "ERROR" : "OKAY");
            end
            begin
                repeat (3) @(posedge clk_fabric);
                #2.1;
                rst_sample_n = 1'b0;
                repeat (16) @(posedge clk_sample);
                #0.4;
                rst_sample_n = 1'b1;
            end
        join
        repeat (10) @(posedge clk_fabric);
        expect_read(ID, 32'h494D_0002, "read after the reset in a transfer");

        $display("tb_top: fabric reset alone, in a transfer");
        fork
            begin
                item.write = 1'b1;
                item.addr = CTRL;
                item.size = 3'd2;
                item.wdata = 32'h0000_0070;
                list.delete();
                list.push_back(item);
                fork
                    ahb_run(list);
                join_none
                repeat (4) @(posedge clk_fabric);
                #2.3;
                disable fork;
                rst_fabric_n = 1'b0;
                ahb_hsel = 1'b0;
                ahb_htrans = 2'b00;
                #0.1;
                if (!ahb_hreadyout || ahb_hresp) begin
                    $display("ERROR: hreadyout %b hresp %b in fabric reset", ahb_hreadyout, ahb_hresp);
                    errors++;
                end
                repeat (4) @(posedge clk_fabric);
                #0.3;
                rst_fabric_n = 1'b1;
            end
        join
        expect_read(CTRL, 32'h0000_0070, "write in the fabric reset completed on the sample side");

        $display("tb_top: sample path after the resets");
        flush_blocks();
        blocks_checked = 0;
        for (int block = 0; block < 20; block++) begin
            @(posedge clk_sample);
            #0.5;
            adc_valid = 1'b1;
            adc_i[0] = 12'(block * 101);
        end
        @(posedge clk_sample);
        #0.5;
        adc_valid = 1'b0;
        repeat (10) @(posedge clk_sample);
        if (blocks_checked != 20) begin
            $display("ERROR: %0d of 20 blocks after the resets", blocks_checked);
            errors++;
        end

        $display("tb_top: read on the bus while a fabric reset drops a write");
        expect_write(CTRL, 32'h0000_0010, "CTRL before the dropped write");
        @(posedge clk_fabric);
        #1;
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_haddr = CTRL;
        @(posedge clk_fabric);
        #1;
        ahb_hwdata = 32'h0000_0030;
        ahb_hwrite = 1'b0;
        ahb_haddr = STEP;

        // Assert the reset once the sample side has taken the request's first sample
        @(posedge dut.u_cdc_bridge.request_q);
        @(posedge clk_sample);
        #0.5;
        rst_fabric_n = 1'b0;
        repeat (5) @(posedge clk_fabric);
        #0.3;
        rst_fabric_n = 1'b1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        repeat (30) @(posedge clk_fabric);
        expect_read(CTRL, 32'h0000_0030, "write dropped by the fabric reset completed as itself");

        $display("tb_top: write in the first address phase, sample pin released 0 to 12 ns after the fabric");
        for (int offset = 0; offset <= 24; offset += 2) begin
            rst_fabric_n = 1'b0;
            rst_sample_n = 1'b0;
            repeat (20) @(posedge clk_sample);
            @(posedge clk_fabric);
            #0.3;
            rst_fabric_n = 1'b1;
            item.write = 1'b1;
            item.addr = STEP;
            item.size = 3'd2;
            item.wdata = 32'h0000_64E8;
            list.delete();
            list.push_back(item);
            pin_delay = offset * 0.5;
            -> fabric_released;
            ahb_drive(list);
            if (!list[0].resp) begin
                $display("ERROR: write with the pin %0.1f ns after the fabric release ended OKAY", pin_delay);
                errors++;
            end
            repeat (10) @(posedge clk_fabric);
            expect_read(STEP, 32'h0, $sformatf("STEP after an ERROR write, pin %0.1f ns late", pin_delay));
        end

        $display("tb_top: %0d blocks checked, longest data phase %0d cycles", blocks_checked, longest_data_phase);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #3ms;
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
