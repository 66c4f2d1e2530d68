// Vector cases from the reference model

        function automatic logic line_blank(input string line);
            for (int k = 0; k < line.len(); k++)
                if (line[k] != " " && line[k] != "\t" && line[k] != "\n" && line[k] != "\r")
                    return 1'b0;
            return 1'b1;
        endfunction

        function automatic int open_case_file(input string path);
            int fd;
            fd = $fopen(path, "r");
            if (fd == 0) begin
                fail($sformatf("cannot open %s", path));
                finish_run();
            end
            return fd;
        endfunction

        // Read the address and data pairs of setup.hex or final.hex
        task automatic read_access_file(input string path, input logic final_file);
            int          fd;
            int          count;
            int          number;
            string       line;
            logic [31:0] a;
            logic [31:0] d;
            fd = open_case_file(path);
            number = 0;
            while ($fgets(line, fd) > 0) begin
                number = number + 1;
                if (line_blank(line))
                    continue;
                count = $sscanf(line, "%h %h", a, d);
                if (count != 2 || a > 32'hFFFF) begin
                    fail($sformatf("%s line %0d not understood: %s", path, number, line));
                    continue;
                end
                if (final_file) begin
                    final_addr.push_back(a[15:0]);
                    final_data.push_back(d);
                end else begin
                    setup_addr.push_back(a[15:0]);
                    setup_data.push_back(d);
                end
            end
            $fclose(fd);
        endtask

        task automatic read_stimulus_file(input string path);
            int          fd;
            int          count;
            int          number;
            string       line;
            logic [31:0] f [10];
            block_t      block;
            case_tune.delete();
            case_valid.delete();
            case_block.delete();
            fd = open_case_file(path);
            number = 0;
            while ($fgets(line, fd) > 0) begin
                number = number + 1;
                if (line_blank(line))
                    continue;
                count = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h",
                                f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8], f[9]);
                if (count != 10 || f[0] > 32'hFF || f[1] > 32'h1) begin
                    fail($sformatf("%s line %0d not understood: %s", path, number, line));
                    continue;
                end
                for (int k = 0; k < 8; k++) begin
                    if (f[k+2] > 32'hFFF)
                        fail($sformatf("%s line %0d: sample %0d wider than 12 bits", path, number, k));
                    block[12*k +: 12] = f[k+2][11:0];
                end
                case_tune.push_back(f[0][7:0]);
                case_valid.push_back(f[1][0]);
                case_block.push_back(block);
            end
            $fclose(fd);
        endtask

        task automatic read_expected_file(input string path);
            int          fd;
            int          count;
            int          number;
            string       line;
            logic [31:0] f [9];
            output_t     out;
            exp_valid.delete();
            exp_out.delete();
            fd = open_case_file(path);
            number = 0;
            while ($fgets(line, fd) > 0) begin
                number = number + 1;
                if (line_blank(line))
                    continue;
                count = $sscanf(line, "%h %h %h %h %h %h %h %h %h",
                                f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8]);
                if (count != 9 || f[0] > 32'h1) begin
                    fail($sformatf("%s line %0d not understood: %s", path, number, line));
                    continue;
                end
                for (int k = 0; k < 8; k++) begin
                    if (f[k+1] > 32'h3FFF)
                        fail($sformatf("%s line %0d: sample %0d wider than 14 bits", path, number, k));
                    out[14*k +: 14] = f[k+1][13:0];
                end
                exp_valid.push_back(f[0][0]);
                exp_out.push_back(out);
            end
            $fclose(fd);
        endtask

        task automatic run_case(input string name);
            string dir;
            real   per_cycle;
            dir = {"tests/cases/", name, "/"};

            // Load the case
            read_access_file({dir, "setup.hex"}, 1'b0);
            read_stimulus_file({dir, "stimulus.hex"});
            read_expected_file({dir, "expected.hex"});
            read_access_file({dir, "final.hex"}, 1'b1);
            case_lines = case_tune.size();
            case_expected_lines = exp_valid.size();
            $display("%s: %0d setup writes, %0d cycles, %0d final reads", name, setup_addr.size(), case_lines, final_addr.size());
            if (case_lines == 0)
                fail("stimulus.hex holds no cycle");
            if (case_expected_lines != case_lines)
                fail($sformatf("expected.hex holds %0d lines for %0d stimulus lines", case_expected_lines, case_lines));
            if (case_expected_lines > case_lines)
                case_expected_lines = case_lines;
            if (error_count > 0)
                finish_run();
            max_edges = 600 + 24 * (setup_addr.size() + final_addr.size()) + case_lines;

            // Reset with tune_state at line 0 from the start
            power_on_reset(case_tune[0]);

            // Write the setup with adc_valid low
            $display("%s: setup", name);
            foreach (setup_addr[k])
                write_ok(setup_addr[k], setup_data[k]);
            wait_edges(32);

            // Run the stimulus
            $display("%s: run from edge %0d", name, edge_count + 2);
            @(posedge clk_sample);
            case_start_request = 1'b1;
            wait_edges(2);
            while (edge_count < case_start + case_lines + 64) begin
                wait_edges(1);
                if ((edge_count - case_start) % 2000 == 0 && edge_count - case_start < case_lines)
                    $display("%s: cycle %0d of %0d", name, edge_count - case_start, case_lines);
            end

            // Read the final state
            $display("%s: final reads", name);
            foreach (final_addr[k])
                expect_read(final_addr[k], final_data[k], $sformatf("%s final line %0d", name, k + 1));

            // Throughput and latency, measured at the ports
            if (latency_max < 0) begin
                fail("no valid output seen");
            end else begin
                if (latency_min != latency_max)
                    fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
                if (latency_max > LATENCY_LIMIT)
                    fail($sformatf("latency %0d cycles over the limit of %0d", latency_max, LATENCY_LIMIT));
                if (latency_fifo.size() != 0)
                    fail($sformatf("%0d valid blocks never reached dec_valid", latency_fifo.size()));
                per_cycle = 4.0 * sustained_valid / (sustained_last - sustained_first + 1);
                $display("%s: %0d valid outputs from edge %0d to %0d, latency %0d cycles",
                         name, sustained_valid, sustained_first, sustained_last, latency_max);
                if (name == "workload") begin
                    $display("FIGURE samples_per_cycle %0.3f", per_cycle);
                    $display("FIGURE latency_cycles %0d", latency_max);
                    $display("FIGURE cycles %0d", case_lines);
                    $display("FIGURE sustained_from_ns %0.1f", (sustained_first - latency_max - 0.5) * sample_period_ns);
                    $display("FIGURE sustained_to_ns %0.1f", (sustained_last - 0.5) * sample_period_ns);
                end
            end
        endtask
