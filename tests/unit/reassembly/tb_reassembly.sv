// Capture and reassembly unit test: latency, held data, neighbour outputs

`timescale 1ns / 1ps

module tb_reassembly;

    localparam int TAPS = 2;
    localparam int NB_WIDTH = (TAPS - 1) * 14;

    logic                     clk = 1'b0;
    logic                     rst_n = 1'b0;
    logic                     adc_valid = 1'b0;
    logic [11:0]              adc_i [4] = '{default: '0};
    logic [11:0]              adc_q [4] = '{default: '0};
    logic                     bc_valid;
    logic [11:0]              bc_i [4];
    logic [11:0]              bc_q [4];
    logic [3:0]               lane_valid;
    logic [3:0][13:0]         lane_i;
    logic [3:0][13:0]         lane_q;
    logic                     dec_valid;
    logic [3:0][13:0]         dec_i;
    logic [3:0][13:0]         dec_q;
    logic [3:0]               nb_valid;
    logic [3:0][NB_WIDTH-1:0] nb_i;
    logic [3:0][NB_WIDTH-1:0] nb_q;
    int                       errors = 0;
    int                       edge_count = 0;
    int                       checked = 0;

    imc_adc_capture u_capture (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .adc_valid (adc_valid),
        .adc_i0    (adc_i[0]),
        .adc_q0    (adc_q[0]),
        .adc_i1    (adc_i[1]),
        .adc_q1    (adc_q[1]),
        .adc_i2    (adc_i[2]),
        .adc_q2    (adc_q[2]),
        .adc_i3    (adc_i[3]),
        .adc_q3    (adc_q[3]),
        .bc_valid  (bc_valid),
        .bc_i0     (bc_i[0]),
        .bc_q0     (bc_q[0]),
        .bc_i1     (bc_i[1]),
        .bc_q1     (bc_q[1]),
        .bc_i2     (bc_i[2]),
        .bc_q2     (bc_q[2]),
        .bc_i3     (bc_i[3]),
        .bc_q3     (bc_q[3])
    );

    imc_reassembly #(
        .TAPS (TAPS)
    ) u_reassembly (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .lane_valid (lane_valid),
        .lane_i     (lane_i),
        .lane_q     (lane_q),
        .dec_valid  (dec_valid),
        .dec_i      (dec_i),
        .dec_q      (dec_q),
        .nb_valid   (nb_valid),
        .nb_i       (nb_i),
        .nb_q       (nb_q)
    );

    always #3.75 clk = ~clk;

    // Lanes: identity filter from the broadcast, edges 1 to 5
    logic        pipe_valid [4];
    logic [13:0] pipe_i [4][4];
    logic [13:0] pipe_q [4][4];

    always_ff @(posedge clk) begin
        edge_count <= edge_count + 1;
        pipe_valid[0] <= bc_valid;
        for (int lane = 0; lane < 4; lane++) begin
            pipe_i[0][lane] <= {bc_i[lane], 2'b00};
            pipe_q[0][lane] <= {bc_q[lane], 2'b00};
        end
        for (int stage = 1; stage < 4; stage++) begin
            pipe_valid[stage] <= pipe_valid[stage-1];
            pipe_i[stage] <= pipe_i[stage-1];
            pipe_q[stage] <= pipe_q[stage-1];
        end
        for (int lane = 0; lane < 4; lane++) begin
            lane_valid[lane] <= pipe_valid[3];
            lane_i[lane] <= pipe_i[3][lane];
            lane_q[lane] <= pipe_q[3][lane];
        end
    end

    // Expected blocks, by capture edge
    int          sent_edge [$];
    logic [3:0][11:0] sent_i [$];
    logic [3:0][11:0] sent_q [$];
    logic [11:0] previous_i [4];
    logic [11:0] previous_q [4];
    logic [11:0] last_i [4];
    bit          have_previous = 1'b0;

    always @(posedge clk) begin
        if (rst_n && adc_valid) begin
            logic [3:0][11:0] block_i;
            logic [3:0][11:0] block_q;
            for (int lane = 0; lane < 4; lane++) begin
                block_i[lane] = adc_i[lane];
                block_q[lane] = adc_q[lane];
            end
            sent_edge.push_back(edge_count + 1);
            sent_i.push_back(block_i);
            sent_q.push_back(block_q);
        end
        if (rst_n && dec_valid) begin
            int               capture;
            logic [3:0][11:0] block_i;
            logic [3:0][11:0] block_q;
            capture = sent_edge.pop_front();
            block_i = sent_i.pop_front();
            block_q = sent_q.pop_front();
            if (edge_count - capture != 6) begin
                $display("ERROR: block of edge %0d out after %0d edges", capture, edge_count - capture);
                errors++;
            end
            for (int lane = 0; lane < 4; lane++) begin
                if (dec_i[lane] != {block_i[lane], 2'b00} || dec_q[lane] != {block_q[lane], 2'b00}) begin
                    $display("ERROR: lane %0d output %h %h, expected %h %h", lane, dec_i[lane], dec_q[lane],
                             {block_i[lane], 2'b00}, {block_q[lane], 2'b00});
                    errors++;
                end
            end
            for (int lane = 1; lane < 4; lane++) begin
                if (!nb_valid[lane] || nb_i[lane] != dec_i[lane-1] || nb_q[lane] != dec_q[lane-1]) begin
                    $display("ERROR: neighbour of lane %0d is not lane %0d of this block", lane, lane - 1);
                    errors++;
                end
            end
            begin
                logic [13:0] want_i;
                logic [13:0] want_q;
                want_i = have_previous ? {previous_i[3], 2'b00} : 14'd0;
                want_q = have_previous ? {previous_q[3], 2'b00} : 14'd0;
                if (!nb_valid[0] || nb_i[0] != want_i || nb_q[0] != want_q) begin
                    $display("ERROR: neighbour of lane 0: valid %b data %h %h, expected 1 %h %h", nb_valid[0],
                             nb_i[0], nb_q[0], want_i, want_q);
                    errors++;
                end
            end
            for (int lane = 0; lane < 4; lane++) begin
                previous_i[lane] = block_i[lane];
                previous_q[lane] = block_q[lane];
            end
            have_previous = 1'b1;
            checked++;
        end else if (rst_n) begin
            if (nb_valid != 4'b0) begin
                $display("ERROR: nb_valid without a valid block");
                errors++;
            end
            if (have_previous && dec_i[0] != {previous_i[0], 2'b00}) begin
                $display("ERROR: output not held in a gap");
                errors++;
            end
        end
    end

    task automatic run_blocks(input int count, input int gap_every);
        for (int block = 0; block < count; block++) begin
            @(posedge clk);
            #0.5;
            adc_valid = (gap_every == 0) || (block % gap_every != gap_every - 1);
            for (int lane = 0; lane < 4; lane++) begin
                adc_i[lane] = 12'($urandom);
                adc_q[lane] = 12'($urandom);
            end
        end
        @(posedge clk);
        #0.5;
        adc_valid = 1'b0;
        repeat (8) @(posedge clk);
    endtask

    initial begin
        $display("tb_reassembly: reset values");
        repeat (3) @(posedge clk);
        #0.5;
        rst_n = 1'b1;
        if (dec_valid || dec_i != '0 || dec_q != '0 || nb_valid != '0) begin
            $display("ERROR: outputs not zero after reset");
            errors++;
        end

        $display("tb_reassembly: a stream with gaps");
        run_blocks(200, 5);
        $display("tb_reassembly: a stream without gaps");
        run_blocks(200, 0);

        $display("tb_reassembly: reset clears the held block");
        @(posedge clk);
        #0.5;
        rst_n = 1'b0;
        have_previous = 1'b0;
        sent_edge.delete();
        sent_i.delete();
        sent_q.delete();
        repeat (8) @(posedge clk);
        #0.5;
        rst_n = 1'b1;
        run_blocks(50, 3);

        $display("tb_reassembly: %0d blocks checked", checked);
        if (errors == 0 && checked > 350) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
