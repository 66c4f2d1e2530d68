// Resets of each domain, alone and together

        localparam int RESET_KIND_SAMPLE = 0;
        localparam int RESET_KIND_FABRIC = 1;
        localparam int RESET_KIND_BOTH = 2;

        logic [7:0] reset_states [4];

        // Any STEP with every field at 14 or 15 leaves the tap updates at zero
        function automatic logic [31:0] zero_step_value();
            logic [31:0] value;
            value = 32'h0;
            for (int j = 0; j < 4; j++)
                value[4*j +: 4] = test_random() % 2 == 0 ? 4'hE : 4'hF;
            return value;
        endfunction

        task automatic random_start_state();
            logic [31:0] ctrl;
            ctrl = {17'h0, 3'(test_random()), 1'b0, 3'(test_random()), 4'(test_range(1, 3)), 2'b0, 2'(test_random())};
            write_step(zero_step_value());
            write_ctrl(ctrl);
            set_tune(reset_states[test_range(0, 3)]);
            valid_percent = test_range(50, 100);
            stim_mode = STIM_RANDOM;
            wait_edges(test_range(20, 30));
        endtask

        function automatic ahb_op_t random_reset_op(output logic [31:0] expected, output logic checks_data);
            int          pick;
            int          lane;
            int          word;
            logic [7:0]  state;
            pick = test_range(0, 3);
            lane = test_range(0, 3);
            word = test_range(0, TAP_WORDS - 2);
            state = reset_states[test_range(0, 3)];
            expected = 32'h0;
            checks_data = 1'b0;
            case (pick)
                0: begin
                    expected = sram_tap[lane][state][32*word +: 32];
                    checks_data = 1'b1;
                    return make_op(1'b0, tap_addr(lane, state, word), 32'h0);
                end
                1: begin
                    expected = ID_VALUE;
                    checks_data = 1'b1;
                    return make_op(1'b0, ADDR_ID, 32'h0);
                end
                2:
                    return make_op(1'b1, ADDR_STEP, zero_step_value());
                default:
                    return make_op(1'b1, tap_addr(lane, 8'd200, word), test_random());
            endcase
        endfunction

        task automatic check_after_sample_reset(input string what);
            logic [31:0] value;
            expect_read(ADDR_CTRL, CTRL_RESET, {what, ": CTRL"});
            expect_read(ADDR_STATUS, {16'h0, cur_state, 8'h08}, {what, ": STATUS"});
            value = zero_step_value();
            write_step(value);
            expect_read(ADDR_STEP, value, {what, ": STEP written after the reset"});
        endtask

        // Read one known word back to back across a sample reset
        task automatic probe_sample_reset(input int low_edges, input logic [7:0] tune_during, input string what);
            ahb_result_t records [$];
            ahb_result_t r;
            logic        stop;
            logic [15:0] addr;
            logic [31:0] expected;
            int          errors_seen;
            addr = tap_addr(1, 8'd9, 2);
            expected = sram_tap[1][8'd9][95:64];
            stop = 1'b0;
            $display("resets: %s", what);
            fork
                begin
                    while (!stop) begin
                        ahb_single(make_op(1'b0, addr, 32'h0), r);
                        records.push_back(r);
                    end
                end
                begin
                    wait_edges(20);
                    @(posedge clk_sample);
                    rst_sample_next = 1'b0;
                    wait_edges(4);
                    tune_next = tune_during;
                    wait_edges(low_edges - 4);
                    rst_sample_next = 1'b1;
                    wait_edges(60);
                    stop = 1'b1;
                end
            join

            // Judge each transfer by the time it was taken
            errors_seen = 0;
            foreach (records[k]) begin
                if (records[k].error)
                    errors_seen = errors_seen + 1;
                if (records[k].end_ps < sample_fall_ps) begin
                    if (records[k].error || records[k].rdata !== expected)
                        fail($sformatf("%s: read before the reset ended %s with 0x%08h", what,
                                       records[k].error ? "ERROR" : "OKAY", records[k].rdata));
                end else if (records[k].accept_ps >= sample_fall_ps + 60000 && records[k].accept_ps <= sample_rise_ps + 15000) begin
                    if (!records[k].error)
                        fail($sformatf("%s: read taken %0d ps into the sample reset ended OKAY", what,
                                       records[k].accept_ps - sample_fall_ps));
                end else if (records[k].accept_ps >= sample_rise_ps + BRIDGE_RELEASE_LIMIT * 10000) begin
                    if (records[k].error)
                        fail($sformatf("%s: read taken %0d ps after the release ended ERROR", what,
                                       records[k].accept_ps - sample_rise_ps));
                    else if (records[k].rdata !== expected)
                        fail($sformatf("%s: read after the release returned 0x%08h, expected 0x%08h", what,
                                       records[k].rdata, expected));
                end else if (!records[k].error && records[k].rdata !== expected) begin
                    fail($sformatf("%s: read near the reset returned 0x%08h, expected 0x%08h", what,
                                   records[k].rdata, expected));
                end
            end
            if (errors_seen == 0)
                fail($sformatf("%s: no transfer ended ERROR during the sample reset", what));
            check_after_sample_reset(what);
        endtask

        // Take a transfer, then assert rst_fabric_n k cycles into its data phase
        task automatic fabric_reset_in_transfer(input ahb_op_t op, input int k, input ahb_op_t first, output ahb_result_t first_result);
            @(posedge clk_fabric);
            #(DRIVE_NS);
            drive_address(op);
            @(posedge clk_fabric);
            #(DRIVE_NS);
            drive_bus_idle();
            ahb_hwdata = op.wdata;
            repeat (k) begin
                @(posedge clk_fabric);
                #(DRIVE_NS);
            end
            rst_fabric_n = 1'b0;
            fabric_fall_flag = 1'b1;
            drive_bus_idle();
            wait_fabric(FABRIC_RESET_MIN);
            #(DRIVE_NS);
            rst_fabric_n = 1'b1;

            // Offer the first address phase on the cycle after the release
            ahb_ops.delete();
            ahb_ops.push_back(first);
            ahb_start_aligned = 1'b1;
            ahb_run();
            first_result = ahb_results[0];
        endtask

        task automatic reset_trial(input int kind, input int k, input logic [31:0] ctrl_before);
            ahb_op_t     op;
            ahb_op_t     first;
            ahb_result_t r;
            ahb_result_t first_result;
            logic [31:0] expected;
            logic        checks_data;
            logic [31:0] value;
            op = random_reset_op(expected, checks_data);
            value = zero_step_value();
            first = make_op(1'b1, ADDR_STEP, value);
            case (kind)
                RESET_KIND_SAMPLE: begin
                    fork
                        ahb_single(op, r);
                        begin
                            wait_edges(k);
                            pulse_sample_reset(SAMPLE_RESET_MIN);
                        end
                    join
                    if (!r.error && checks_data && r.rdata !== expected)
                        fail($sformatf("sample reset %0d edges into a read of 0x%04h: OKAY with 0x%08h, expected 0x%08h",
                                       k, op.addr, r.rdata, expected));
                    wait_until_ps(sample_rise_ps + BRIDGE_RELEASE_LIMIT * 10000);
                    check_after_sample_reset($sformatf("sample reset %0d edges into a transfer", k));
                end
                RESET_KIND_FABRIC: begin
                    fabric_reset_in_transfer(op, k, first, first_result);
                    if (first_result.error)
                        fail($sformatf("fabric reset %0d cycles into a transfer: first transfer after the release ended ERROR", k));
                    expect_read(ADDR_STEP, value, $sformatf("fabric reset %0d cycles into a transfer: STEP written on the first cycle", k));
                    expect_read(ADDR_CTRL, ctrl_before, $sformatf("fabric reset %0d cycles into a transfer: CTRL kept", k));
                end
                default: begin
                    fabric_fall_flag = 1'b0;
                    fork
                        begin
                            wait (fabric_fall_flag);
                            pulse_sample_reset(SAMPLE_RESET_MIN);
                        end
                        fabric_reset_in_transfer(op, k, make_op(1'b0, ADDR_ID, 32'h0), first_result);
                    join
                    if (!first_result.error)
                        fail($sformatf("both resets %0d cycles into a transfer: transfer while the sample domain is in reset ended OKAY", k));
                    wait_until_ps(sample_rise_ps + BRIDGE_RELEASE_LIMIT * 10000);
                    check_after_sample_reset($sformatf("both resets %0d cycles into a transfer", k));
                end
            endcase
        endtask

        // Reset k edges into a fetch or a commit of one lane; that lane must answer the next access
        task automatic tap_access_reset_trial(input int lane, input int k);
            ahb_op_t     op;
            ahb_result_t r;
            logic [7:0]  state;
            logic [7:0]  next;
            string       access;
            state = reset_states[(lane + k) % 4];
            next = reset_states[(lane + k + 1) % 4];
            if (k % 2 == 0) begin
                op = make_op(1'b0, tap_addr(lane, state, 0), 32'h0);
                access = "fetch";
            end else begin
                op = make_op(1'b1, tap_addr(lane, 8'd200, TAP_WORDS - 1), test_random());
                access = "commit";
            end
            fork
                ahb_single(op, r);
                begin
                    wait_edges(k);
                    pulse_sample_reset(SAMPLE_RESET_MIN);
                end
            join
            if (!r.error && !op.write && r.rdata !== sram_tap[lane][state][31:0])
                fail($sformatf("sample reset %0d edges into a fetch of lane %0d: OKAY with 0x%08h, expected 0x%08h",
                               k, lane, r.rdata, sram_tap[lane][state][31:0]));
            wait_until_ps(sample_rise_ps + BRIDGE_RELEASE_LIMIT * 10000);
            expect_read(tap_addr(lane, next, 0), sram_tap[lane][next][31:0],
                        $sformatf("lane %0d after a sample reset %0d edges into its %s", lane, k, access));
        endtask

        task automatic test_resets();
            ahb_result_t r;
            int          reference_waits;
            int          count;
            logic [31:0] value;
            ahb_result_t first_result;
            max_edges = 30000;
            reset_states = '{8'd0, 8'd3, 8'd5, 8'd9};

            $display("resets: reset");
            power_on_reset(8'd3);

            // Taps and averages of the states in use
            $display("resets: setup");
            foreach (reset_states[k]) begin
                for (int lane = 0; lane < LANES; lane++)
                    write_taps(lane, reset_states[k], random_taps(12000));
                write_avgs(reset_states[k], random_avgs());
            end
            load_slack = BUSY_LOAD_SLACK;
            write_step(32'h0000FFFF);
            write_ctrl(32'h00000013);
            stim_mode = STIM_RANDOM;
            valid_percent = 100;
            wait_edges(40);

            // Sample reset alone, in traffic: tune_state moved to the reset value, changed, and kept
            probe_sample_reset(20, 8'd0, "sample reset, state 3 changed to 0 during reset");
            write_ctrl(32'h00000013);
            wait_edges(40);
            probe_sample_reset(20, 8'd5, "sample reset, state 0 changed to 5 during reset");
            write_step(32'h0000FFFF);
            write_ctrl(32'h00000013);
            wait_edges(40);
            probe_sample_reset(SAMPLE_RESET_MIN, 8'd5, "sample reset at its minimum length, state 5 kept");
            for (int lane = 0; lane < LANES; lane++)
                expect_taps(lane, 8'd3, sram_tap[lane][8'd3], "taps after sample resets");

            // In test mode the synchronizer passes the pin straight through
            $display("resets: sample reset in test mode");
            write_step(32'h0000FFFF);
            write_ctrl(32'h00000013);
            wait_edges(40);
            test_mode = 1'b1;
            wait_edges(4);
            pulse_sample_reset(SAMPLE_RESET_MIN);
            wait_edges(2);
            test_mode = 1'b0;
            wait_until_ps(sample_rise_ps + BRIDGE_RELEASE_LIMIT * 10000);
            check_after_sample_reset("sample reset in test mode");

            // Fabric reset alone, in traffic, with a transfer on the first cycle after it
            $display("resets: fabric reset in traffic");
            write_step(32'h0000FFFF);
            write_ctrl(32'h00000013);
            wait_edges(20);
            value = zero_step_value();
            fabric_reset_in_transfer(make_op(1'b0, ADDR_ID, 32'h0), 2, make_op(1'b1, ADDR_STEP, value), first_result);
            if (first_result.error)
                fail("write on the first cycle after the fabric reset ended ERROR");
            expect_read(ADDR_STEP, value, "STEP written on the first cycle after the fabric reset");
            expect_read(ADDR_CTRL, 32'h00000013, "CTRL kept through the fabric reset");
            fabric_reset_in_transfer(make_op(1'b0, ADDR_ID, 32'h0), 3, make_op(1'b0, ADDR_STEP, 32'h0), first_result);
            if (first_result.error || first_result.rdata !== value)
                fail($sformatf("read on the first cycle after the fabric reset ended %s with 0x%08h, expected 0x%08h",
                               first_result.error ? "ERROR" : "OKAY", first_result.rdata, value));

            // Length of one crossing
            ahb_single(make_op(1'b0, ADDR_ID, 32'h0), r);
            reference_waits = r.waits;
            $display("resets: a register read takes %0d wait states", reference_waits);

            // Minimum-length resets in each cycle of a crossing, from a random start
            count = (reference_waits + 2) * 4 / 3 + 1;
            $display("resets: sample reset in each of %0d edges of a transfer", count);
            for (int k = 0; k < count; k++) begin
                random_start_state();
                reset_trial(RESET_KIND_SAMPLE, k, ctrl_value);
            end
            $display("resets: fabric reset in each of %0d cycles of a transfer", reference_waits + 2);
            for (int k = 0; k < reference_waits + 2; k++) begin
                random_start_state();
                reset_trial(RESET_KIND_FABRIC, k, ctrl_value);
            end
            $display("resets: both resets in each of %0d cycles of a transfer", reference_waits + 2);
            for (int k = 0; k < reference_waits + 2; k++) begin
                random_start_state();
                reset_trial(RESET_KIND_BOTH, k, ctrl_value);
            end

            // Sample reset in each edge of a fetch or a commit, lane by lane, then the same lane again
            $display("resets: sample reset in each of %0d edges of a tap access, in each lane", count);
            for (int lane = 0; lane < LANES; lane++)
                for (int k = 0; k < count; k++)
                    tap_access_reset_trial(lane, k);

            // A sample reset while an update waits behind loads
            $display("resets: sample reset while an update waits");
            delta_begin(8'h0C, 8'h0D);
            wait_edges(80);
            fork
                tune_storm(8'h0C, 8'h0D, 40);
                begin
                    wait_edges(12);
                    pulse_sample_reset(SAMPLE_RESET_MIN);
                end
            join

            // The working registers take an update one edge before the SRAM, so the reset can leave one fewer
            for (int lane = 0; lane < LANES; lane++)
                if (delta_seen[lane] > 0)
                    delta_seen[lane] = delta_seen[lane] - 1;
            wait_until_ps(sample_rise_ps + BRIDGE_RELEASE_LIMIT * 10000);
            wait_edges(40);
            delta_end(8'h0C, "reset while an update waits", 1'b0);
            stim_mode = STIM_RANDOM;

            // Memory contents survive every reset
            $display("resets: taps read back");
            random_start_state();
            foreach (reset_states[k])
                for (int lane = 0; lane < LANES; lane++)
                    expect_taps(lane, reset_states[k], sram_tap[lane][reset_states[k]], "taps after the resets");
            drain_blocks(LATENCY + 4);
        endtask
