// Lane partition, stand-in for tests of the top

module imc_lane #(
    parameter int TAPS = 2,
    parameter int NB_WIDTH = (TAPS > 1) ? (TAPS - 1) * 14 : 14,
    parameter int ACK_DELAY = 9,
    parameter int BIST_CYCLES = 40
) (
    input  logic                   clk_sample,
    input  logic                   rst_sample_n,
    input  logic                   test_mode,
    input  logic                   scan_en,
    input  logic [7:0]             scan_in,
    output logic [7:0]             scan_out,

    input  logic [1:0]             lane_id,

    input  logic                   bc_valid,
    input  logic [11:0]            bc_i0,
    input  logic [11:0]            bc_q0,
    input  logic [11:0]            bc_i1,
    input  logic [11:0]            bc_q1,
    input  logic [11:0]            bc_i2,
    input  logic [11:0]            bc_q2,
    input  logic [11:0]            bc_i3,
    input  logic [11:0]            bc_q3,

    output logic                   lane_valid,
    output logic [13:0]            lane_i,
    output logic [13:0]            lane_q,

    input  logic                   nb_valid,
    input  logic [NB_WIDTH-1:0]    nb_i,
    input  logic [NB_WIDTH-1:0]    nb_q,

    input  logic [7:0]             tune_state,
    input  logic                   tune_load,

    input  logic                   cfg_adapt,
    input  logic [3:0]             cfg_window,

    output logic                   corr_valid,
    output logic                   corr_beat,
    output logic [7:0]             corr_state,
    output logic [TAPS*16-1:0]     corr_data,

    input  logic                   upd_valid,
    input  logic                   upd_beat,
    input  logic [7:0]             upd_state,
    input  logic [TAPS*16-1:0]     upd_data,

    input  logic                   mem_req,
    input  logic [1:0]             mem_lane,
    input  logic                   mem_write,
    input  logic [7:0]             mem_state,
    input  logic [2:0]             mem_word,
    input  logic [31:0]            mem_wdata,
    output logic                   mem_ack,
    output logic [31:0]            mem_rdata,

    input  logic                   mbist_start,
    output logic                   mbist_done,
    output logic [TAPS-1:0]        mbist_fail
);

    logic [11:0]             own_i;
    logic [11:0]             own_q;
    logic [3:0]              valid_pipe;
    logic [13:0]             i_pipe [4];
    logic [13:0]             q_pipe [4];
    logic                    loaded;
    logic [7:0]              current_state;
    logic [ACK_DELAY:0]      ack_pipe;
    logic [31:0]             words [256][2*TAPS];
    logic [31:0]             read_word;
    logic [15:0]             bist_count;
    logic [15:0]             window_count;
    logic [15:0]             corr_seed;
    logic [31:0]             upd_count;
    logic [31:0]             nb_count;

    assign scan_out = scan_in;

    // Select this lane's sample
    always_comb begin
        case (lane_id)
            2'd0: begin
                own_i = bc_i0;
                own_q = bc_q0;
            end
            2'd1: begin
                own_i = bc_i1;
                own_q = bc_q1;
            end
            2'd2: begin
                own_i = bc_i2;
                own_q = bc_q2;
            end
            default: begin
                own_i = bc_i3;
                own_q = bc_q3;
            end
        endcase
    end

    // Identity filter over edges 1 to 5: y = 4 x
    always_ff @(posedge clk_sample or negedge rst_sample_n) begin
        if (!rst_sample_n) begin
            valid_pipe <= '0;
            for (int stage = 0; stage < 4; stage++) begin
                i_pipe[stage] <= '0;
                q_pipe[stage] <= '0;
            end
            lane_valid <= 1'b0;
            lane_i <= '0;
            lane_q <= '0;
            loaded <= 1'b0;
            current_state <= '0;
        end else begin
            if (tune_load) begin
                loaded <= 1'b1;
                current_state <= tune_state;
            end
            valid_pipe <= {valid_pipe[2:0], bc_valid && loaded};
            i_pipe[0] <= {own_i, 2'b00};
            q_pipe[0] <= {own_q, 2'b00};
            for (int stage = 1; stage < 4; stage++) begin
                i_pipe[stage] <= i_pipe[stage-1];
                q_pipe[stage] <= q_pipe[stage-1];
            end
            lane_valid <= valid_pipe[3];
            lane_i <= i_pipe[3];
            lane_q <= q_pipe[3];
        end
    end

    // Correlation beats every 2^K cycles while adaptation is on
    always_ff @(posedge clk_sample or negedge rst_sample_n) begin
        if (!rst_sample_n) begin
            window_count <= '0;
            corr_seed <= '0;
            corr_valid <= 1'b0;
            corr_beat <= 1'b0;
            corr_state <= '0;
            corr_data <= '0;
        end else begin
            corr_valid <= 1'b0;
            corr_beat <= 1'b0;
            if (corr_valid && !corr_beat) begin
                corr_valid <= 1'b1;
                corr_beat <= 1'b1;
                for (int tap = 0; tap < TAPS; tap++) begin
                    corr_data[16*tap +: 16] <= corr_seed + 16'(100 * tap) + 16'(1000 * lane_id) + 16'd7;
                end
            end else if (cfg_adapt && loaded) begin
                window_count <= window_count + 16'd1;
                if (window_count + 16'd1 >= (16'd1 << cfg_window)) begin
                    window_count <= '0;
                    corr_seed <= corr_seed + 16'd13;
                    corr_valid <= 1'b1;
                    corr_state <= current_state;
                    for (int tap = 0; tap < TAPS; tap++) begin
                        corr_data[16*tap +: 16] <= corr_seed + 16'(100 * tap) + 16'(1000 * lane_id);
                    end
                end
            end else begin
                window_count <= '0;
            end
        end
    end

    // Count updates and valid neighbour blocks for the test
    always_ff @(posedge clk_sample or negedge rst_sample_n) begin
        if (!rst_sample_n) begin
            upd_count <= '0;
            nb_count <= '0;
        end else begin
            if (upd_valid && upd_beat) begin
                upd_count <= upd_count + 32'd1;
            end
            if (nb_valid) begin
                nb_count <= nb_count + 32'd1;
            end
        end
    end

    // Software port: a word store that answers ACK_DELAY edges after the request
    assign read_word = words[mem_state][mem_word];

    always_ff @(posedge clk_sample or negedge rst_sample_n) begin
        if (!rst_sample_n) begin
            ack_pipe <= '0;
            mem_ack <= 1'b0;
            mem_rdata <= '0;
        end else begin
            ack_pipe <= {ack_pipe[ACK_DELAY-1:0], mem_req && mem_lane == lane_id};
            mem_ack <= ack_pipe[ACK_DELAY-1];
            mem_rdata <= '0;
            if (ack_pipe[ACK_DELAY-1]) begin
                if (mem_write) begin
                    words[mem_state][mem_word] <= mem_wdata;
                end else begin
                    mem_rdata <= read_word;
                end
            end
        end
    end

    // BIST: done low for BIST_CYCLES after a start
    always_ff @(posedge clk_sample or negedge rst_sample_n) begin
        if (!rst_sample_n) begin
            bist_count <= '0;
            mbist_done <= 1'b1;
            mbist_fail <= '0;
        end else begin
            if (mbist_start) begin
                bist_count <= 16'(BIST_CYCLES);
                mbist_done <= 1'b0;
                mbist_fail <= '0;
            end else if (bist_count != 16'd0) begin
                bist_count <= bist_count - 16'd1;
                if (bist_count == 16'd1) begin
                    mbist_done <= 1'b1;
                end
            end
        end
    end

endmodule
