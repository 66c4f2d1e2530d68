// Filter edges, register map and bus responses

        // Offer a write that the slave must not take
        task automatic offer_refused_write(input logic [15:0] addr, input logic [31:0] data, input logic selected, input logic ready_low);
            @(posedge clk_fabric);
            #(DRIVE_NS);
            ahb_hsel = selected;
            ahb_htrans = TRANS_NONSEQ;
            ahb_haddr = addr;
            ahb_hwrite = 1'b1;
            ahb_hsize = 3'd2;
            hready_hold_low = ready_low;
            @(posedge clk_fabric);
            #(DRIVE_NS);
            drive_bus_idle();
            hready_hold_low = 1'b0;
            ahb_hwdata = data;
            wait_fabric(2);
        endtask

        task automatic check_pipelined(input string what);
            ahb_op_t op;
            logic [31:0] expected [$];
            logic        expect_err [$];
            ahb_ops.delete();
            expected.delete();
            expect_err.delete();

            // Queue writes and reads back to back
            ahb_ops.push_back(make_op(1'b1, ADDR_STEP, 32'h0000A5C3));
            expected.push_back(32'h0);
            expect_err.push_back(1'b0);
            ahb_ops.push_back(make_op(1'b0, ADDR_STEP, 32'h0));
            expected.push_back(32'h0000A5C3);
            expect_err.push_back(1'b0);
            ahb_ops.push_back(make_op(1'b1, ADDR_STEP, 32'h00003C5A));
            expected.push_back(32'h0);
            expect_err.push_back(1'b0);
            ahb_ops.push_back(make_op(1'b0, 16'hC018, 32'h0));
            expected.push_back(32'h0);
            expect_err.push_back(1'b1);
            ahb_ops.push_back(make_op(1'b0, ADDR_STEP, 32'h0));
            expected.push_back(32'h00003C5A);
            expect_err.push_back(1'b0);
            ahb_ops.push_back(make_op(1'b0, ADDR_ID, 32'h0));
            expected.push_back(ID_VALUE);
            expect_err.push_back(1'b0);
            op = make_op(1'b0, ADDR_CTRL, 32'h0);
            op.trans = TRANS_BUSY;
            ahb_ops.push_back(op);
            expected.push_back(32'h0);
            expect_err.push_back(1'b0);
            ahb_ops.push_back(make_op(1'b0, ADDR_CTRL, 32'h0));
            expected.push_back(ctrl_value);
            expect_err.push_back(1'b0);
            ahb_ops.push_back(make_op(1'b1, ADDR_STEP, 32'h0));
            expected.push_back(32'h0);
            expect_err.push_back(1'b0);
            ahb_run();
            for (int k = 0; k < ahb_results.size(); k++) begin
                if (ahb_results[k].error !== expect_err[k])
                    fail($sformatf("%s: transfer %0d to 0x%04h ended %s", what, k, ahb_ops[k].addr,
                                   ahb_results[k].error ? "ERROR" : "OKAY"));
                else if (!ahb_ops[k].write && ahb_ops[k].trans == TRANS_NONSEQ && !expect_err[k]
                         && ahb_results[k].rdata !== expected[k])
                    fail($sformatf("%s: transfer %0d read 0x%04h expected 0x%08h, seen 0x%08h", what, k,
                                   ahb_ops[k].addr, expected[k], ahb_results[k].rdata));
            end
        endtask

        task automatic check_bad_transfers();
            logic [15:0] unmapped [10];
            unmapped = '{16'hC018, 16'hC01C, 16'hC020, 16'hC0FC, 16'hC100, 16'hC800, 16'hD000, 16'hE004, 16'hF000, 16'hFFFC};

            // Size other than a word
            for (int size = 0; size < 8; size++) begin
                if (size == 2)
                    continue;
                expect_error(1'b1, ADDR_STEP, 3'(size), "bad size");
                expect_error(1'b0, ADDR_ID, 3'(size), "bad size");
                expect_error(1'b1, tap_addr(1, 8'd7, TAP_WORDS - 1), 3'(size), "bad size");
                expect_error(1'b0, avg_addr(8'd7, 0), 3'(size), "bad size");
            end

            // Misaligned addresses
            for (int offset = 1; offset < 4; offset++) begin
                expect_error(1'b1, ADDR_STEP + 16'(offset), 3'd2, "misaligned");
                expect_error(1'b0, ADDR_CTRL + 16'(offset), 3'd2, "misaligned");
                expect_error(1'b0, tap_addr(2, 8'd9, 1) + 16'(offset), 3'd2, "misaligned");
                expect_error(1'b1, avg_addr(8'd9, AVG_WORDS - 1) + 16'(offset), 3'd2, "misaligned");
            end

            // Words beyond a state word
            for (int w = TAP_WORDS; w < 8; w++) begin
                expect_error(1'b0, tap_addr(w % LANES, 8'd3, w), 3'd2, "tap word beyond the state word");
                expect_error(1'b1, tap_addr(w % LANES, 8'd3, w), 3'd2, "tap word beyond the state word");
            end
            for (int w = AVG_WORDS; w < 16; w++) begin
                expect_error(1'b0, avg_addr(8'd5, w), 3'd2, "average word beyond the state word");
                if (w % 3 == 0)
                    expect_error(1'b1, avg_addr(8'd5, w), 3'd2, "average word beyond the state word");
            end

            // Addresses outside the map
            foreach (unmapped[k]) begin
                expect_error(1'b0, unmapped[k], 3'd2, "unmapped address");
                expect_error(1'b1, unmapped[k], 3'd2, "unmapped address");
            end
        endtask

        task automatic check_register_fields();
            int k_stored;

            // CTRL fields, unused bits and the window clamp
            write_ok(ADDR_CTRL, 32'hFFFFFFFF);
            expect_read(ADDR_CTRL, 32'h000077C3, "CTRL all ones");
            write_ok(ADDR_CTRL, 32'h00005A63);
            expect_read(ADDR_CTRL, 32'h00005263, "CTRL fields");
            for (int k = 0; k < 16; k++) begin
                k_stored = (k < 1) ? 1 : (k > 12) ? 12 : k;
                write_ok(ADDR_CTRL, 32'(k) << 4);
                expect_read(ADDR_CTRL, 32'(k_stored) << 4, $sformatf("CTRL.window written %0d", k));
            end
            write_ok(ADDR_CTRL, 32'h0000_0010);
            expect_read(ADDR_CTRL, 32'h0000_0010, "CTRL.window 1");
            write_ok(ADDR_CTRL, 32'h0000_00C0);
            expect_read(ADDR_CTRL, 32'h0000_00C0, "CTRL.window 12");
            write_ctrl(CTRL_RESET);
            expect_read(ADDR_CTRL, CTRL_RESET, "CTRL restored");

            // STEP holds 16 bits
            write_ok(ADDR_STEP, 32'hFFFFFFFF);
            expect_read(ADDR_STEP, 32'h0000FFFF, "STEP all ones");
            write_ok(ADDR_STEP, 32'hA5C31234);
            expect_read(ADDR_STEP, 32'h00001234, "STEP fields");
            write_step(32'h0);

            // Read-only registers ignore writes
            write_ok(ADDR_STATUS, 32'hFFFFFFFF);
            expect_read(ADDR_STATUS, {16'h0, cur_state, 8'h08}, "STATUS after a write");
            write_ok(ADDR_ID, 32'h0);
            expect_read(ADDR_ID, ID_VALUE, "ID after a write");
            write_ok(ADDR_BIST_FAIL, 32'hFFFFFFFF);
            expect_read(ADDR_BIST_FAIL, 32'h0, "BIST_FAIL after a write");
            write_ok(ADDR_BIST, 32'hFFFFFFFE);
            expect_read(ADDR_STATUS, {16'h0, cur_state, 8'h08}, "STATUS after a BIST write with bit 0 clear");
            expect_read(ADDR_BIST, 32'h0, "BIST reads 0");
        endtask

        // Staging and snapshot registers of the state words
        task automatic check_state_words();
            tap_word_t word;
            tap_word_t second;
            tap_word_t words [LANES];
            avg_word_t avg;

            // Words not written since reset keep 0
            word = '0;
            word[32*(TAP_WORDS-1) +: 32] = 32'hDEADBEEF;
            commit_begin(1, 8'd20, word);
            write_ok(tap_addr(1, 8'd20, TAP_WORDS - 1), 32'hDEADBEEF);
            commit_end(1, 1'b1);
            expect_taps(1, 8'd20, word, "first commit after reset");

            // Words not written since the last commit keep their value
            word[32*1 +: 32] = 32'h11112222;
            word[32*(TAP_WORDS-1) +: 32] = 32'h33334444;
            write_ok(tap_addr(1, 8'd21, 1), 32'h11112222);
            commit_begin(1, 8'd21, word);
            write_ok(tap_addr(1, 8'd21, TAP_WORDS - 1), 32'h33334444);
            commit_end(1, 1'b1);
            expect_taps(1, 8'd21, word, "commit of two words");

            // Each lane has its own staging register
            word = '0;
            word[32*(TAP_WORDS-1) +: 32] = 32'h55556666;
            commit_begin(2, 8'd20, word);
            write_ok(tap_addr(2, 8'd20, TAP_WORDS - 1), 32'h55556666);
            commit_end(2, 1'b1);
            expect_taps(2, 8'd20, word, "staging of another lane");

            // Staging registers of all lanes filled word by word in turn, beside reads of the same word
            for (int lane = 0; lane < LANES; lane++)
                words[lane] = random_taps(32767);
            for (int w = 0; w < TAP_WORDS - 1; w++)
                for (int lane = 0; lane < LANES; lane++) begin
                    write_ok(tap_addr(lane, 8'd22, w), words[lane][32*w +: 32]);
                    expect_read(tap_addr(1, 8'd20, w), sram_tap[1][8'd20][32*w +: 32], "read between staged writes");
                end
            for (int lane = 0; lane < LANES; lane++) begin
                commit_begin(lane, 8'd22, words[lane]);
                write_ok(tap_addr(lane, 8'd22, TAP_WORDS - 1), words[lane][32*(TAP_WORDS-1) +: 32]);
                commit_end(lane, 1'b1);
            end
            for (int lane = 0; lane < LANES; lane++)
                expect_taps(lane, 8'd22, words[lane], "staging filled in turn");

            // The averages stage the same way
            avg = '0;
            avg[32*(AVG_WORDS-1) +: 32] = 32'h89ABCDEF;
            write_ok(avg_addr(8'd30, AVG_WORDS - 1), 32'h89ABCDEF);
            for (int w = 0; w < AVG_WORDS; w++)
                expect_read(avg_addr(8'd30, w), avg[32*w +: 32], "first average commit after reset");
            avg[32*2 +: 32] = 32'h0F0F1E1E;
            avg[32*(AVG_WORDS-1) +: 32] = 32'h12345678;
            write_ok(avg_addr(8'd31, 2), 32'h0F0F1E1E);
            write_ok(avg_addr(8'd31, AVG_WORDS - 1), 32'h12345678);
            for (int w = 0; w < AVG_WORDS; w++)
                expect_read(avg_addr(8'd31, w), avg[32*w +: 32], "average commit of two words");

            // A commit to the snapshot's state empties it
            word = random_taps(32767);
            second = random_taps(32767);
            write_taps(0, 8'd40, word);
            write_taps(1, 8'd40, second);
            write_taps(0, 8'd41, second ^ {TAPS*4{16'h00FF}});
            expect_read(tap_addr(0, 8'd40, 0), word[31:0], "snapshot word 0");
            write_taps(0, 8'd40, second);
            expect_read(tap_addr(0, 8'd40, 1), second[63:32], "read after a commit to the snapshot's state");

            // A word of another lane or state comes from that word
            expect_read(tap_addr(0, 8'd40, 0), second[31:0], "snapshot word 0 again");
            expect_read(tap_addr(1, 8'd40, 1), second[63:32], "word of another lane");
            write_taps(1, 8'd40, word);
            expect_read(tap_addr(0, 8'd40, 0), second[31:0], "snapshot of lane 0");
            expect_read(tap_addr(1, 8'd40, 2), word[95:64], "word of another lane after its commit");
            expect_read(tap_addr(0, 8'd41, 3), second[127:96] ^ 32'h00FF00FF, "word of another state");
            expect_read(avg_addr(8'd30, 0), 32'h0, "average snapshot word 0");
            expect_read(avg_addr(8'd31, 2), 32'h0F0F1E1E, "average word of another state");
        endtask

        task automatic run_directed();
            block_t block;
            logic [11:0] value;

            // Full scale of both signs
            for (int k = 0; k < 3; k++)
                push_block(1'b1, uniform_block(12'h800));
            for (int k = 0; k < 3; k++)
                push_block(1'b1, uniform_block(12'h7FF));
            for (int k = 0; k < 6; k++)
                push_block(1'b1, uniform_block(k[0] ? 12'h800 : 12'h7FF));

            // Mixed extremes with gaps between neighbours
            for (int k = 0; k < 24; k++) begin
                for (int j = 0; j < LANES * 2; j++) begin
                    value = test_random() % 3 == 0 ? 12'h800 : test_random() % 2 == 0 ? 12'h7FF : 12'(test_random());
                    block[12*j +: 12] = value;
                end
                push_block(test_random() % 4 != 0, block);
            end

            // Long gap, then a lone block
            for (int k = 0; k < 5; k++)
                push_block(1'b0, uniform_block(12'h123));
            push_block(1'b1, uniform_block(12'h001));
            push_block(1'b0, '0);
            push_block(1'b1, uniform_block(12'hFFF));
            while (directed_block.size() > 0)
                wait_edges(1);
            wait_edges(LATENCY + 2);
        endtask

        task automatic test_edges();
            logic [7:0] states [6];
            tap_word_t word;
            max_edges = 40000;

            $display("edges: reset");
            power_on_reset(8'd0);

            // Register values after reset
            $display("edges: register reset values");
            check_register_reset("after reset", 8'd0);
            expect_read(ADDR_BIST_FAIL, 32'h0, "after reset: BIST_FAIL");

            // ERROR responses, and no effect from them
            $display("edges: ERROR responses");
            check_bad_transfers();
            expect_read(ADDR_STEP, 32'h0, "STEP after refused transfers");
            expect_read(ADDR_CTRL, CTRL_RESET, "CTRL after refused transfers");

            // Transfers the slave must not take
            $display("edges: IDLE, BUSY, unselected and not-ready transfers");
            begin
                ahb_op_t op;
                ahb_result_t r;
                op = make_op(1'b1, ADDR_STEP, 32'h00001111);
                op.trans = TRANS_IDLE;
                ahb_single(op, r);
                if (r.error || r.waits != 0)
                    fail("IDLE transfer not ended OKAY without wait states");
                op.trans = TRANS_BUSY;
                ahb_single(op, r);
                if (r.error || r.waits != 0)
                    fail("BUSY transfer not ended OKAY without wait states");
            end
            offer_refused_write(ADDR_STEP, 32'h00002222, 1'b0, 1'b0);
            offer_refused_write(ADDR_STEP, 32'h00003333, 1'b1, 1'b1);
            expect_read(ADDR_STEP, 32'h0, "STEP after transfers not taken");

            // Back-to-back transfers
            $display("edges: pipelined transfers");
            check_pipelined("pipelined");

            // Register fields
            $display("edges: register fields");
            check_register_fields();

            // State words
            $display("edges: staging and snapshot registers");
            check_state_words();

            // Tap sets at the corners of the filter
            $display("edges: tap sets");
            states = '{8'd1, 8'd2, 8'd3, 8'd4, 8'd5, 8'd6};
            for (int lane = 0; lane < LANES; lane++) begin
                write_taps(lane, 8'd1, identity_taps());
                write_taps(lane, 8'd2, uniform_taps(16'h8000));
                write_taps(lane, 8'd3, uniform_taps(16'h7FFF));
                write_taps(lane, 8'd4, random_taps(32767));
                word = '0;
                word[15:0] = 16'd2048;
                word[63:48] = 16'hF800;
                word[64+16 +: 16] = 16'(test_range(-3, 3));
                word[64+32 +: 16] = 16'd4095;
                word[64+48 +: 16] = 16'(test_range(-40, 40));
                write_taps(lane, 8'd5, word);
                word = random_taps(32767);
                word[16*(lane+1) +: 16] = 16'h8000;
                word[16*(lane+3) +: 16] = 16'h7FFF;
                write_taps(lane, 8'd6, word);
            end

            // Directed blocks under each tap set
            foreach (states[k]) begin
                $display("edges: directed blocks, state %0d", states[k]);
                set_tune(states[k]);
                wait_edges(8);
                run_directed();
            end

            // State changes while blocks flow, first new block at T+3
            $display("edges: state changes in a continuous stream");
            stim_mode = STIM_RANDOM;
            valid_percent = 100;
            for (int k = 0; k < 12; k++) begin
                set_tune(states[test_range(0, 5)]);
                wait_edges(test_range(6, 14));
            end

            // The same with gaps
            $display("edges: state changes with gaps");
            valid_percent = 60;
            for (int k = 0; k < 12; k++) begin
                set_tune(states[test_range(0, 5)]);
                wait_edges(test_range(6, 14));
            end

            // Changes on consecutive edges, the last one wins
            $display("edges: state changes on consecutive edges");
            valid_percent = 100;
            load_slack = 4;
            for (int k = 0; k < 6; k++) begin
                set_tune(states[k]);
                set_tune(states[(k + 2) % 6]);
                if (k % 2 == 1)
                    set_tune(states[(k + 4) % 6]);
                wait_edges(16);
            end
            load_slack = 0;

            // Small inputs leave rounding visible
            $display("edges: small inputs");
            set_tune(8'd5);
            stim_mode = STIM_SMALL;
            valid_percent = 80;
            wait_edges(120);
            set_tune(8'd4);
            wait_edges(60);
            drain_blocks(LATENCY + 4);

            // Taps read back
            $display("edges: tap read-back");
            foreach (states[k])
                for (int lane = 0; lane < LANES; lane++)
                    expect_taps(lane, states[k], sram_tap[lane][states[k]], "tap read-back");
        endtask
