// March C- collar for one SRAM

module imc_mbist_collar (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    output logic        bist_en,
    output logic        bist_men,
    output logic        bist_wen,
    output logic        bist_ren,
    output logic [7:0]  bist_addr,
    output logic [63:0] bist_din,
    input  logic [63:0] sram_dout,
    output logic        running,
    output logic        done,
    output logic        fail
);

    localparam logic [1:0] PHASE_IDLE = 2'd0;
    localparam logic [1:0] PHASE_ENTER = 2'd1;
    localparam logic [1:0] PHASE_MARCH = 2'd2;
    localparam logic [1:0] PHASE_EXIT = 2'd3;

    localparam logic [2:0] LAST_ELEMENT = 3'd5;

    logic [1:0]  phase_q;
    logic [1:0]  step_q;
    logic [2:0]  element_q;
    logic [7:0]  address_q;
    logic        second_q;
    logic        bist_active_q;
    logic        done_q;
    logic        fail_q;
    logic        read_sampled_q;
    logic        expect_sampled_q;
    logic        read_data_q;
    logic        expect_data_q;
    logic [63:0] dout_q;

    logic        march;
    logic        paired;
    logic        descending;
    logic        operation_read;
    logic        operation_value;
    logic        address_last;
    logic [7:0]  address_first;

    // decode the operation of the current March step
    // Elements 1 to 4 read then write each word, element 0 only writes and element 5 only reads.
    assign march = (phase_q == PHASE_MARCH);
    assign paired = (element_q != 3'd0) && (element_q != LAST_ELEMENT);
    assign descending = (element_q == 3'd3) || (element_q == 3'd4);
    assign operation_read = (element_q == LAST_ELEMENT) || (paired && !second_q);
    assign operation_value = operation_read ? (element_q == 3'd2) || (element_q == 3'd4) : (element_q == 3'd1) || (element_q == 3'd3);
    assign address_last = descending ? (address_q == 8'd0) : (address_q == 8'd255);
    assign address_first = (element_q == 3'd2 || element_q == 3'd3) ? 8'd255 : 8'd0;

    // drive the BIST port
    assign bist_en = bist_active_q;
    assign bist_men = march;
    assign bist_wen = march && !operation_read;
    assign bist_ren = march && operation_read;
    assign bist_addr = address_q;
    assign bist_din = {64{operation_value}};

    assign running = !done_q;
    assign done = done_q;
    assign fail = fail_q;

    // step through entry, the six elements and exit
    // Entry and exit keep the enables low on the edge before, at and after the one at which
    // the macro first samples a new A_BIST_EN, as the SRAM wrapper checks.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q <= PHASE_IDLE;
            step_q <= 2'd0;
            element_q <= 3'd0;
            address_q <= 8'd0;
            second_q <= 1'b0;
            bist_active_q <= 1'b0;
            done_q <= 1'b1;
        end else begin
            case (phase_q)
                PHASE_IDLE: begin
                    if (start) begin
                        phase_q <= PHASE_ENTER;
                        step_q <= 2'd0;
                        done_q <= 1'b0;
                    end
                end
                PHASE_ENTER: begin
                    step_q <= step_q + 2'd1;
                    if (step_q == 2'd0) begin
                        bist_active_q <= 1'b1;
                    end
                    if (step_q == 2'd2) begin
                        phase_q <= PHASE_MARCH;
                        element_q <= 3'd0;
                        address_q <= 8'd0;
                        second_q <= 1'b0;
                    end
                end
                PHASE_MARCH: begin
                    if (paired && !second_q) begin
                        second_q <= 1'b1;
                    end else if (!address_last) begin
                        second_q <= 1'b0;
                        address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
                    end else if (element_q != LAST_ELEMENT) begin
                        second_q <= 1'b0;
                        element_q <= element_q + 3'd1;
                        address_q <= address_first;
                    end else begin
                        phase_q <= PHASE_EXIT;
                        step_q <= 2'd0;
                    end
                end
                default: begin
                    step_q <= step_q + 2'd1;
                    if (step_q == 2'd0) begin
                        bist_active_q <= 1'b0;
                    end
                    if (step_q == 2'd2) begin
                        phase_q <= PHASE_IDLE;
                        done_q <= 1'b1;
                    end
                end
            endcase
        end
    end

    // follow each read to its data register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_sampled_q <= 1'b0;
            expect_sampled_q <= 1'b0;
            read_data_q <= 1'b0;
            expect_data_q <= 1'b0;
        end else begin
            read_sampled_q <= march && operation_read;
            expect_sampled_q <= operation_value;
            read_data_q <= read_sampled_q;
            expect_data_q <= expect_sampled_q;
        end
    end

    // register the read data before the compare
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dout_q <= '0;
        end else if (read_sampled_q) begin
            dout_q <= sram_dout;
        end
    end

    // compare and hold the result
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_q <= 1'b0;
        end else if (phase_q == PHASE_IDLE && start) begin
            fail_q <= 1'b0;
        end else if (read_data_q && dout_q != {64{expect_data_q}}) begin
            fail_q <= 1'b1;
        end
    end

endmodule
