// Tap store

module imc_tap_store #(
    parameter int TAPS = 2
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_enable,
    input  logic [1:0]             lane_id,

    input  logic [7:0]             tune_state,
    input  logic                   tune_load,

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
    output logic [TAPS-1:0]        mbist_fail,

    output logic [TAPS*64-1:0]     taps,
    output logic [7:0]             taps_state,
    output logic                   taps_loaded
);

    localparam int WORD_WIDTH = TAPS * 64;
    localparam int DELTA_WIDTH = TAPS * 16;
    localparam int BUS_WORDS = 2 * TAPS;
    localparam logic [2:0] LAST_WORD = 3'(BUS_WORDS - 1);

    localparam logic [1:0] CMD_LOAD = 2'd0;
    localparam logic [1:0] CMD_READ = 2'd1;
    localparam logic [1:0] CMD_UPDATE = 2'd2;
    localparam logic [1:0] CMD_COMMIT = 2'd3;

    function automatic logic [15:0] saturate16(input logic [16:0] value);
        if (value[16] != value[15]) begin
            return value[16] ? 16'h8000 : 16'h7FFF;
        end
        return value[15:0];
    endfunction

    function automatic logic [15:0] add16(input logic [15:0] x, input logic [15:0] y);
        return saturate16({x[15], x} + {y[15], y});
    endfunction

    function automatic logic [15:0] subtract16(input logic [15:0] x, input logic [15:0] y);
        return saturate16({x[15], x} - {y[15], y});
    endfunction

    function automatic logic [31:0] select_word(input logic [WORD_WIDTH-1:0] word, input logic [2:0] index);
        logic [31:0] result;
        result = '0;
        for (int w = 0; w < BUS_WORDS; w++) begin
            if (index == 3'(w)) begin
                result = word[32*w +: 32];
            end
        end
        return result;
    endfunction

    // update beats
    logic                     beat0_enable;
    logic                     beat0_clk;
    logic [DELTA_WIDTH-1:0]   beat0_c_q;
    logic                     beat1_enable;
    logic                     beat1_clk;
    logic [DELTA_WIDTH-1:0]   beat1_d_q;

    // load request
    logic                     load_wait_q;
    logic [7:0]               load_state_q;
    logic                     load_request;
    logic [7:0]               load_state;

    // software request
    logic                     sw_hit_lane;
    logic                     sw_valid_q;
    logic                     sw_issued_q;
    logic                     sw_write_q;
    logic [7:0]               sw_state_q;
    logic [2:0]               sw_word_q;
    logic                     sw_snapshot_hit;
    logic                     sw_need_command;
    logic                     sw_answer_now;
    logic                     sw_commit_blocked;
    logic                     commit_arrival;
    logic                     commit_behind_q;

    // staging and snapshot
    logic [WORD_WIDTH-1:0]    staging;
    logic [WORD_WIDTH-1:0]    snapshot_q;
    logic                     snapshot_valid_q;
    logic [7:0]               snapshot_state_q;
    logic                     snapshot_enable;
    logic                     snapshot_clk;

    // pending update
    logic                     pend_full_q;
    logic [7:0]               pend_state_q;
    logic [DELTA_WIDTH-1:0]   pend_c_q;
    logic [DELTA_WIDTH-1:0]   pend_d_q;
    logic                     pend_enable;
    logic                     pend_clk;
    logic                     pend_merge;
    logic                     merge_due_q;
    logic                     pend_take_port;
    logic                     pend_issue;
    logic                     command_merge;
    logic [DELTA_WIDTH-1:0]   merge_base_c;
    logic [DELTA_WIDTH-1:0]   merge_base_d;
    logic [DELTA_WIDTH-1:0]   pend_c_merged;
    logic [DELTA_WIDTH-1:0]   pend_d_merged;
    logic [DELTA_WIDTH-1:0]   pend_c_now;
    logic [DELTA_WIDTH-1:0]   pend_d_now;
    logic                     pend_take_later;

    // later update
    logic                     later_full_q;
    logic [7:0]               later_state_q;
    logic [DELTA_WIDTH-1:0]   later_c_q;
    logic [DELTA_WIDTH-1:0]   later_d_q;
    logic [DELTA_WIDTH-1:0]   later_c_now;
    logic [DELTA_WIDTH-1:0]   later_d_now;
    logic                     later_take;
    logic                     later_merge;
    logic                     later_due_q;
    logic                     later_enable;
    logic                     later_clk;
    logic                     update_lost;

    // issue
    logic                     bist_block;
    logic                     port_update;
    logic                     update_request;
    logic                     issue_slot;
    logic                     pick_load;
    logic                     pick_sw;
    logic                     pick_update;
    logic                     issue;
    logic                     last_load_q;

    // command register
    logic                     cmd_valid_q;
    logic [1:0]               cmd_type_q;
    logic [7:0]               cmd_state_q;
    logic [DELTA_WIDTH-1:0]   cmd_c_q;
    logic [DELTA_WIDTH-1:0]   cmd_d_q;
    logic                     cmd_merge_q;
    logic [1:0]               cmd_type;
    logic [7:0]               cmd_state;
    logic                     cmd_delta_enable;
    logic                     cmd_delta_clk;

    // read stage
    logic                     rd_valid_q;
    logic [1:0]               rd_type_q;
    logic [7:0]               rd_state_q;
    logic                     rd_bypass_q;
    logic [DELTA_WIDTH-1:0]   rd_c_q;
    logic [DELTA_WIDTH-1:0]   rd_d_q;
    logic                     rd_delta_enable;
    logic                     rd_delta_clk;

    // data stage
    logic                     dat_valid_q;
    logic [1:0]               dat_type_q;
    logic [7:0]               dat_state_q;
    logic                     dat_bypass_q;
    logic [WORD_WIDTH-1:0]    dat_word_q;
    logic                     dat_enable;
    logic                     dat_clk;
    logic [WORD_WIDTH-1:0]    dat_base;
    logic [WORD_WIDTH-1:0]    dat_updated;
    logic [WORD_WIDTH-1:0]    dat_result;
    logic                     dat_writes;

    // write stage
    logic                     wr_valid_q;
    logic [7:0]               wr_state_q;
    logic [WORD_WIDTH-1:0]    wr_data_q;
    logic                     wr_enable;
    logic                     wr_clk;

    // working registers
    logic [WORD_WIDTH-1:0]    work_taps_q;
    logic [7:0]               work_state_q;
    logic                     work_loaded_q;
    logic                     land_load;
    logic                     land_load_direct;
    logic                     land_load_bypass;
    logic                     land_write;
    logic                     work_enable;
    logic                     work_clk;
    logic [WORD_WIDTH-1:0]    work_next;

    // software answer
    logic                     mem_ack_q;
    logic [31:0]              mem_rdata_q;
    logic                     answer_pipe;

    // BIST sequence
    logic                     bist_begin;
    logic                     bist_busy_q;
    logic                     bist_run_q;
    logic [1:0]               drain_q;
    logic                     collar_start_q;
    logic                     mbist_done_q;
    logic                     bist_finish;

    // SRAM ports
    logic                     sram_men;
    logic                     sram_wen;
    logic                     sram_ren;
    logic [7:0]               sram_addr;
    logic [WORD_WIDTH-1:0]    sram_dout;

    assign bist_block = bist_busy_q || mbist_start;

    // register the update beats
    assign beat0_enable = upd_valid && !upd_beat;
    assign beat1_enable = upd_valid && upd_beat;

    imc_clock_gate u_beat0_gate (
        .clk         (clk),
        .enable      (beat0_enable),
        .test_enable (test_enable),
        .gated_clk   (beat0_clk)
    );

    always_ff @(posedge beat0_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat0_c_q <= '0;
        end else begin
            beat0_c_q <= upd_data;
        end
    end

    imc_clock_gate u_beat1_gate (
        .clk         (clk),
        .enable      (beat1_enable),
        .test_enable (test_enable),
        .gated_clk   (beat1_clk)
    );

    always_ff @(posedge beat1_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat1_d_q <= '0;
        end else begin
            beat1_d_q <= upd_data;
        end
    end

    // hold the newest load request
    // A request still waiting when BIST starts is dropped, since the end of BIST loads the
    // present state.
    assign load_request = tune_load || load_wait_q;
    assign load_state = tune_load ? tune_state : load_state_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_wait_q <= 1'b0;
            load_state_q <= 8'd0;
        end else begin
            load_wait_q <= load_request && !pick_load && !bist_begin;
            if (tune_load) begin
                load_state_q <= tune_state;
            end
        end
    end

    // take a software request for this lane
    assign sw_hit_lane = mem_req && (mem_lane == lane_id);
    assign sw_snapshot_hit = snapshot_valid_q && (snapshot_state_q == sw_state_q) && (sw_word_q != 3'd0);
    assign sw_need_command = sw_valid_q && !sw_issued_q && (sw_write_q ? (sw_word_q == LAST_WORD) : !sw_snapshot_hit);
    assign sw_answer_now = sw_valid_q && !sw_issued_q && !sw_need_command;
    assign sw_commit_blocked = sw_write_q && commit_behind_q;
    assign answer_pipe = dat_valid_q && (dat_type_q == CMD_READ || dat_type_q == CMD_COMMIT);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sw_valid_q <= 1'b0;
            sw_issued_q <= 1'b0;
            sw_write_q <= 1'b0;
            sw_state_q <= 8'd0;
            sw_word_q <= 3'd0;
        end else begin
            if (sw_hit_lane) begin
                sw_valid_q <= 1'b1;
                sw_write_q <= mem_write;
                sw_state_q <= mem_state;
                sw_word_q <= mem_word;
            end else if (sw_answer_now || answer_pipe) begin
                sw_valid_q <= 1'b0;
            end
            if (pick_sw) begin
                sw_issued_q <= 1'b1;
            end else if (answer_pipe) begin
                sw_issued_q <= 1'b0;
            end
        end
    end

    // note an update waiting ahead of a commit
    // Only an update of the commit's state that is in the pending register after the
    // commit's own edge goes first. Later ones wait behind the commit, so a stream of
    // updates that each wait one edge cannot hold the commit back.
    assign commit_arrival = sw_hit_lane && mem_write && (mem_word == LAST_WORD) && !bist_begin;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_behind_q <= 1'b0;
        end else if (commit_arrival) begin
            if (pend_take_port) begin
                commit_behind_q <= (upd_state == mem_state);
            end else if (pend_take_later) begin
                commit_behind_q <= (later_state_q == mem_state);
            end else begin
                commit_behind_q <= pend_full_q && !pick_update && (pend_state_q == mem_state);
            end
        end else if (pick_update || bist_begin) begin
            commit_behind_q <= 1'b0;
        end
    end

    // collect software writes in the staging register
    // The gates are open in reset too. A reset that is low from power-up has no falling edge
    // in a two-state simulation, so the clear acts only on a clock edge, and a commit writes
    // the words not written since reset.
    for (genvar w = 0; w < BUS_WORDS; w++) begin : gen_staging
        logic        staging_enable;
        logic        staging_clk;
        logic [31:0] staging_q;

        assign staging_enable = (sw_hit_lane && mem_write && (mem_word == 3'(w))) || !rst_n;

        imc_clock_gate u_staging_gate (
            .clk         (clk),
            .enable      (staging_enable),
            .test_enable (test_enable),
            .gated_clk   (staging_clk)
        );

        always_ff @(posedge staging_clk or negedge rst_n) begin
            if (!rst_n) begin
                staging_q <= '0;
            end else begin
                staging_q <= mem_wdata;
            end
        end

        assign staging[32*w +: 32] = staging_q;
    end

    // choose the command for the next edge
    // No command issues one or three edges after another, so reads and writes interleave. The
    // free edge right after a load, which sees that load in the read stage, goes to a waiting
    // update ahead of the next load, so loads on every edge cannot hold an update back.
    assign port_update = upd_valid && upd_beat && !bist_block;
    assign update_request = pend_full_q || port_update;
    assign issue_slot = !cmd_valid_q && !dat_valid_q && !bist_block;
    assign pick_load = issue_slot && load_request && !(last_load_q && sw_need_command) && !(land_load && update_request);
    assign pick_sw = issue_slot && !pick_load && sw_need_command && !sw_commit_blocked;
    assign pick_update = issue_slot && !pick_load && !pick_sw && update_request;
    assign issue = pick_load || pick_sw || pick_update;

    always_comb begin
        if (pick_load) begin
            cmd_type = CMD_LOAD;
            cmd_state = load_state;
        end else if (pick_sw) begin
            cmd_type = sw_write_q ? CMD_COMMIT : CMD_READ;
            cmd_state = sw_state_q;
        end else begin
            cmd_type = CMD_UPDATE;
            cmd_state = pend_full_q ? pend_state_q : upd_state;
        end
    end

    // load the command register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_valid_q <= 1'b0;
            cmd_type_q <= CMD_LOAD;
            cmd_state_q <= 8'd0;
            last_load_q <= 1'b0;
        end else begin
            cmd_valid_q <= issue;
            if (issue) begin
                cmd_type_q <= cmd_type;
                cmd_state_q <= cmd_state;
                last_load_q <= pick_load;
            end
        end
    end

    assign cmd_delta_enable = pick_update;

    imc_clock_gate u_cmd_delta_gate (
        .clk         (clk),
        .enable      (cmd_delta_enable),
        .test_enable (test_enable),
        .gated_clk   (cmd_delta_clk)
    );

    // An update of the pending state that arrives while the pending one issues leaves merged
    // with it. Its d' is added into the pending delta on the way to the read stage, where the
    // pending and beat 1 registers still hold both deltas, so that no adder sits on upd_data.
    always_ff @(posedge cmd_delta_clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_c_q <= '0;
            cmd_d_q <= '0;
            cmd_merge_q <= 1'b0;
        end else if (!pend_full_q) begin
            cmd_c_q <= beat0_c_q;
            cmd_d_q <= upd_data;
            cmd_merge_q <= 1'b0;
        end else if (command_merge) begin
            cmd_c_q <= pend_c_merged;
            cmd_d_q <= upd_data;
            cmd_merge_q <= 1'b1;
        end else begin
            cmd_c_q <= pend_c_now;
            cmd_d_q <= pend_d_now;
            cmd_merge_q <= 1'b0;
        end
    end

    // follow the command through the read
    // A command two edges behind a write of the same word takes that write's data later.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid_q <= 1'b0;
            rd_type_q <= CMD_LOAD;
            rd_state_q <= 8'd0;
            rd_bypass_q <= 1'b0;
        end else begin
            rd_valid_q <= cmd_valid_q;
            if (cmd_valid_q) begin
                rd_type_q <= cmd_type_q;
                rd_state_q <= cmd_state_q;
                rd_bypass_q <= dat_valid_q && dat_type_q[1] && (dat_state_q == cmd_state_q);
            end
        end
    end

    assign rd_delta_enable = cmd_valid_q && (cmd_type_q == CMD_UPDATE);

    imc_clock_gate u_rd_delta_gate (
        .clk         (clk),
        .enable      (rd_delta_enable),
        .test_enable (test_enable),
        .gated_clk   (rd_delta_clk)
    );

    always_ff @(posedge rd_delta_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_c_q <= '0;
            rd_d_q <= '0;
        end else begin
            rd_c_q <= cmd_c_q;
            rd_d_q <= cmd_merge_q ? pend_d_merged : cmd_d_q;
        end
    end

    // register the SRAM read data
    // A_DOUT arrives late in the cycle, so it goes into this register with no logic before it.
    assign dat_enable = rd_valid_q && (rd_type_q != CMD_COMMIT);

    imc_clock_gate u_dat_gate (
        .clk         (clk),
        .enable      (dat_enable),
        .test_enable (test_enable),
        .gated_clk   (dat_clk)
    );

    always_ff @(posedge dat_clk or negedge rst_n) begin
        if (!rst_n) begin
            dat_word_q <= '0;
        end else begin
            dat_word_q <= sram_dout;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dat_valid_q <= 1'b0;
            dat_type_q <= CMD_LOAD;
            dat_state_q <= 8'd0;
            dat_bypass_q <= 1'b0;
        end else begin
            dat_valid_q <= rd_valid_q;
            if (rd_valid_q) begin
                dat_type_q <= rd_type_q;
                dat_state_q <= rd_state_q;
                dat_bypass_q <= rd_bypass_q;
            end
        end
    end

    // apply the bypass and the update
    // The write data register still holds the earlier command's result here, because no
    // command can issue one edge after this one.
    assign dat_base = dat_bypass_q ? wr_data_q : dat_word_q;
    assign dat_writes = dat_valid_q && dat_type_q[1];

    for (genvar t = 0; t < TAPS; t++) begin : gen_update
        logic [15:0] c;
        logic [15:0] d;

        assign c = rd_c_q[16*t +: 16];
        assign d = rd_d_q[16*t +: 16];
        assign dat_updated[64*t +: 16] = subtract16(dat_base[64*t +: 16], c);
        assign dat_updated[64*t+16 +: 16] = subtract16(dat_base[64*t+16 +: 16], d);
        assign dat_updated[64*t+32 +: 16] = subtract16(dat_base[64*t+32 +: 16], d);
        assign dat_updated[64*t+48 +: 16] = add16(dat_base[64*t+48 +: 16], c);
    end

    assign dat_result = (dat_type_q == CMD_COMMIT) ? staging : dat_updated;

    // load the write data register
    assign wr_enable = dat_writes;

    imc_clock_gate u_wr_gate (
        .clk         (clk),
        .enable      (wr_enable),
        .test_enable (test_enable),
        .gated_clk   (wr_clk)
    );

    always_ff @(posedge wr_clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_data_q <= '0;
        end else begin
            wr_data_q <= dat_result;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid_q <= 1'b0;
            wr_state_q <= 8'd0;
        end else begin
            wr_valid_q <= dat_writes;
            if (dat_writes) begin
                wr_state_q <= dat_state_q;
            end
        end
    end

    // update the working registers
    // A load takes the SRAM data two edges after issue, through one AND-OR level only.
    assign land_load = rd_valid_q && (rd_type_q == CMD_LOAD);
    assign land_load_direct = land_load && !rd_bypass_q;
    assign land_load_bypass = land_load && rd_bypass_q;
    assign land_write = dat_writes && (dat_state_q == work_state_q);
    assign work_enable = land_load || land_write;
    assign work_next = ({WORD_WIDTH{land_load_direct}} & sram_dout)
                     | ({WORD_WIDTH{land_load_bypass}} & wr_data_q)
                     | ({WORD_WIDTH{!land_load}} & dat_result);

    imc_clock_gate u_work_gate (
        .clk         (clk),
        .enable      (work_enable),
        .test_enable (test_enable),
        .gated_clk   (work_clk)
    );

    always_ff @(posedge work_clk or negedge rst_n) begin
        if (!rst_n) begin
            work_taps_q <= '0;
        end else begin
            work_taps_q <= work_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            work_state_q <= 8'd0;
            work_loaded_q <= 1'b0;
        end else if (land_load) begin
            work_state_q <= rd_state_q;
            work_loaded_q <= 1'b1;
        end
    end

    assign taps = work_taps_q;
    assign taps_state = work_state_q;
    assign taps_loaded = work_loaded_q;

    // fill the snapshot on a fetch
    assign snapshot_enable = dat_valid_q && (dat_type_q == CMD_READ);

    imc_clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (snapshot_enable),
        .test_enable (test_enable),
        .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_q <= '0;
        end else begin
            snapshot_q <= dat_base;
        end
    end

    // track what the snapshot holds
    // A read of another lane empties it, so the four lanes act as one snapshot of a lane and state.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_valid_q <= 1'b0;
            snapshot_state_q <= 8'd0;
        end else begin
            if (bist_begin) begin
                snapshot_valid_q <= 1'b0;
            end else if (mem_req && !mem_write && (mem_lane != lane_id)) begin
                snapshot_valid_q <= 1'b0;
            end else if (snapshot_enable) begin
                snapshot_valid_q <= 1'b1;
                snapshot_state_q <= dat_state_q;
            end else if (dat_valid_q && dat_type_q == CMD_COMMIT && dat_state_q == snapshot_state_q) begin
                snapshot_valid_q <= 1'b0;
            end
        end
    end

    // answer the software request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_ack_q <= 1'b0;
            mem_rdata_q <= 32'd0;
        end else begin
            mem_ack_q <= sw_answer_now || answer_pipe;
            if (sw_answer_now && !sw_write_q) begin
                mem_rdata_q <= select_word(snapshot_q, sw_word_q);
            end else if (answer_pipe && dat_type_q == CMD_READ) begin
                mem_rdata_q <= select_word(dat_base, sw_word_q);
            end else begin
                mem_rdata_q <= 32'd0;
            end
        end
    end

    assign mem_ack = mem_ack_q;
    assign mem_rdata = mem_rdata_q;

    // hold displaced updates
    // The pending register holds the oldest waiting update, and the later register the one
    // behind it, which is of another state or of the pending state behind a commit. A later
    // update of a held state that cannot issue is added into the register of its state one
    // edge after it arrives, from the beat registers, through the one set of adders.
    assign pend_issue = pick_update && pend_full_q;
    assign pend_take_later = pend_issue && later_full_q;
    assign command_merge = port_update && pend_full_q && !later_full_q && !commit_behind_q && (upd_state == pend_state_q);
    assign pend_merge = port_update && pend_full_q && !pick_update && !commit_behind_q && (upd_state == pend_state_q);
    assign pend_take_port = port_update && (pend_full_q ? (pend_issue && !later_full_q && !command_merge) : !pick_update);
    assign later_take = port_update && pend_full_q && (pick_update ? (later_full_q && (upd_state != later_state_q))
                                                                   : (!pend_merge && !later_full_q));
    assign later_merge = port_update && pend_full_q && !pick_update && !pend_merge && later_full_q && (upd_state == later_state_q);
    assign update_lost = port_update && pend_full_q && !pick_update && !pend_merge && later_full_q && (upd_state != later_state_q);
    assign pend_enable = pend_take_port || pend_take_later || merge_due_q;
    assign later_enable = later_take || later_due_q;

    // add the waiting delta to the one in the beat registers
    assign merge_base_c = later_due_q ? later_c_q : pend_c_q;
    assign merge_base_d = later_due_q ? later_d_q : pend_d_q;

    for (genvar t = 0; t < TAPS; t++) begin : gen_merge
        assign pend_c_merged[16*t +: 16] = add16(merge_base_c[16*t +: 16], beat0_c_q[16*t +: 16]);
        assign pend_d_merged[16*t +: 16] = add16(merge_base_d[16*t +: 16], beat1_d_q[16*t +: 16]);
    end

    assign pend_c_now = merge_due_q ? pend_c_merged : pend_c_q;
    assign pend_d_now = merge_due_q ? pend_d_merged : pend_d_q;
    assign later_c_now = later_due_q ? pend_c_merged : later_c_q;
    assign later_d_now = later_due_q ? pend_d_merged : later_d_q;

    // load the pending register
    imc_clock_gate u_pend_gate (
        .clk         (clk),
        .enable      (pend_enable),
        .test_enable (test_enable),
        .gated_clk   (pend_clk)
    );

    always_ff @(posedge pend_clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_c_q <= '0;
            pend_d_q <= '0;
        end else begin
            if (pend_take_port) begin
                pend_c_q <= beat0_c_q;
                pend_d_q <= upd_data;
            end else if (pend_take_later) begin
                pend_c_q <= later_c_now;
                pend_d_q <= later_d_now;
            end else begin
                pend_c_q <= pend_c_merged;
                pend_d_q <= pend_d_merged;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_full_q <= 1'b0;
            pend_state_q <= 8'd0;
            merge_due_q <= 1'b0;
            later_due_q <= 1'b0;
        end else begin
            merge_due_q <= (pend_merge || (pend_take_later && port_update && (upd_state == later_state_q))) && !bist_begin;
            later_due_q <= later_merge && !bist_begin;
            if (bist_begin) begin
                pend_full_q <= 1'b0;
            end else if (pend_take_port) begin
                pend_full_q <= 1'b1;
                pend_state_q <= upd_state;
            end else if (pend_take_later) begin
                pend_state_q <= later_state_q;
            end else if (pend_issue) begin
                pend_full_q <= 1'b0;
            end
        end
    end

    // load the later register
    // It moves to the pending register when the pending update issues. An update of another
    // state that arrives on that edge takes its place.
    imc_clock_gate u_later_gate (
        .clk         (clk),
        .enable      (later_enable),
        .test_enable (test_enable),
        .gated_clk   (later_clk)
    );

    always_ff @(posedge later_clk or negedge rst_n) begin
        if (!rst_n) begin
            later_c_q <= '0;
            later_d_q <= '0;
        end else if (later_take) begin
            later_c_q <= beat0_c_q;
            later_d_q <= upd_data;
        end else begin
            later_c_q <= pend_c_merged;
            later_d_q <= pend_d_merged;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            later_full_q <= 1'b0;
            later_state_q <= 8'd0;
        end else if (bist_begin) begin
            later_full_q <= 1'b0;
        end else if (later_take) begin
            later_full_q <= 1'b1;
            later_state_q <= upd_state;
        end else if (pend_take_later) begin
            later_full_q <= 1'b0;
        end
    end

    // enter BIST, drain and run the collars
    // Commands stop at the start edge and the last one writes three edges later, so the
    // collars start on the fourth edge.
    assign bist_begin = mbist_start && !bist_busy_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_busy_q <= 1'b0;
            bist_run_q <= 1'b0;
            drain_q <= 2'd0;
            collar_start_q <= 1'b0;
            mbist_done_q <= 1'b1;
        end else begin
            collar_start_q <= (drain_q == 2'd1);
            if (bist_begin) begin
                bist_busy_q <= 1'b1;
                drain_q <= 2'd3;
                mbist_done_q <= 1'b0;
            end else if (drain_q != 2'd0) begin
                drain_q <= drain_q - 2'd1;
            end
            if (collar_start_q) begin
                bist_run_q <= 1'b1;
            end else if (bist_finish) begin
                bist_run_q <= 1'b0;
                bist_busy_q <= 1'b0;
                mbist_done_q <= 1'b1;
            end
        end
    end

    assign mbist_done = mbist_done_q;

    // drive the SRAM command port
    // The schedule never puts a read on the edge of a write.
    assign sram_men = wr_valid_q || (cmd_valid_q && cmd_type_q != CMD_COMMIT);
    assign sram_wen = wr_valid_q;
    assign sram_ren = cmd_valid_q && (cmd_type_q != CMD_COMMIT);
    assign sram_addr = wr_valid_q ? wr_state_q : cmd_state_q;

    // tap SRAMs and their collars
    // Tap 1 is instantiated at every TAPS so that its instance names stay fixed, and it is
    // left idle when TAPS is 1.
    localparam int SRAMS = (TAPS > 2) ? TAPS : 2;

    logic [SRAMS-1:0]         collar_start;
    logic [SRAMS-1:0]         collar_running;
    logic [SRAMS-1:0]         collar_done;
    logic [SRAMS-1:0]         collar_fail;
    logic [SRAMS-1:0]         bist_en;
    logic [SRAMS-1:0]         bist_men;
    logic [SRAMS-1:0]         bist_wen;
    logic [SRAMS-1:0]         bist_ren;
    logic [7:0]               bist_addr [SRAMS];
    logic [63:0]              bist_din [SRAMS];
    logic [63:0]              tap_dout [SRAMS];
    logic [63:0]              tap_din [SRAMS];
    logic [SRAMS-1:0]         tap_men;

    for (genvar t = 0; t < SRAMS; t++) begin : gen_port
        if (t < TAPS) begin : gen_used
            assign tap_men[t] = sram_men;
            assign tap_din[t] = wr_data_q[64*t +: 64];
            assign sram_dout[64*t +: 64] = tap_dout[t];
            assign collar_start[t] = collar_start_q;
            assign mbist_fail[t] = collar_fail[t];
        end else begin : gen_idle
            assign tap_men[t] = 1'b0;
            assign tap_din[t] = 64'd0;
            assign collar_start[t] = 1'b0;
        end
    end

    assign bist_finish = bist_run_q && (&collar_done) && !(|collar_running);

    imc_sram_256x64 u_sram_tap0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (tap_men[0]),
        .wen       (sram_wen),
        .ren       (sram_ren),
        .addr      (sram_addr),
        .din       (tap_din[0]),
        .dout      (tap_dout[0]),
        .bist_en   (bist_en[0]),
        .bist_men  (bist_men[0]),
        .bist_wen  (bist_wen[0]),
        .bist_ren  (bist_ren[0]),
        .bist_addr (bist_addr[0]),
        .bist_din  (bist_din[0])
    );

    imc_mbist_collar u_collar_tap0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (collar_start[0]),
        .bist_en   (bist_en[0]),
        .bist_men  (bist_men[0]),
        .bist_wen  (bist_wen[0]),
        .bist_ren  (bist_ren[0]),
        .bist_addr (bist_addr[0]),
        .bist_din  (bist_din[0]),
        .sram_dout (tap_dout[0]),
        .running   (collar_running[0]),
        .done      (collar_done[0]),
        .fail      (collar_fail[0])
    );

    imc_sram_256x64 u_sram_tap1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (tap_men[1]),
        .wen       (sram_wen),
        .ren       (sram_ren),
        .addr      (sram_addr),
        .din       (tap_din[1]),
        .dout      (tap_dout[1]),
        .bist_en   (bist_en[1]),
        .bist_men  (bist_men[1]),
        .bist_wen  (bist_wen[1]),
        .bist_ren  (bist_ren[1]),
        .bist_addr (bist_addr[1]),
        .bist_din  (bist_din[1])
    );

    imc_mbist_collar u_collar_tap1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (collar_start[1]),
        .bist_en   (bist_en[1]),
        .bist_men  (bist_men[1]),
        .bist_wen  (bist_wen[1]),
        .bist_ren  (bist_ren[1]),
        .bist_addr (bist_addr[1]),
        .bist_din  (bist_din[1]),
        .sram_dout (tap_dout[1]),
        .running   (collar_running[1]),
        .done      (collar_done[1]),
        .fail      (collar_fail[1])
    );

    if (TAPS > 2) begin : gen_tap2
        imc_sram_256x64 u_sram_tap2 (
            .clk       (clk),
            .rst_n     (rst_n),
            .men       (tap_men[2]),
            .wen       (sram_wen),
            .ren       (sram_ren),
            .addr      (sram_addr),
            .din       (tap_din[2]),
            .dout      (tap_dout[2]),
            .bist_en   (bist_en[2]),
            .bist_men  (bist_men[2]),
            .bist_wen  (bist_wen[2]),
            .bist_ren  (bist_ren[2]),
            .bist_addr (bist_addr[2]),
            .bist_din  (bist_din[2])
        );

        imc_mbist_collar u_collar_tap2 (
            .clk       (clk),
            .rst_n     (rst_n),
            .start     (collar_start[2]),
            .bist_en   (bist_en[2]),
            .bist_men  (bist_men[2]),
            .bist_wen  (bist_wen[2]),
            .bist_ren  (bist_ren[2]),
            .bist_addr (bist_addr[2]),
            .bist_din  (bist_din[2]),
            .sram_dout (tap_dout[2]),
            .running   (collar_running[2]),
            .done      (collar_done[2]),
            .fail      (collar_fail[2])
        );
    end

    // check the schedule
    // These registers feed assertions only and are removed in synthesis. Only simulation reads
    // the initializer of reset_seen, so the checks stay off from a random start until the
    // domain reset has acted once.
    logic       check_read_valid_q [3];
    logic [7:0] check_read_addr_q [3];
    logic [3:0] pend_age_q;
    logic [3:0] later_age_q;
    logic       pend_displaced_q;
    logic       cmd_late_q;
    logic       rd_late_q;
    logic       dat_late_q;
    logic       wr_late_q;
    logic       wr_rmw_q;
    logic       load_open_q;
    logic [2:0] load_age_q;
    logic       load_cmd_newest_q;
    logic       load_rd_newest_q;
    logic       load_lands;
    logic       reset_seen = 1'b0;

    // A load lands when its read stage passes on to the working registers, unless a newer
    // request arrives on that edge.
    assign load_lands = land_load && load_rd_newest_q && !tune_load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 3; i++) begin
                check_read_valid_q[i] <= 1'b0;
                check_read_addr_q[i] <= 8'd0;
            end
            pend_age_q <= 4'd0;
            later_age_q <= 4'd0;
            pend_displaced_q <= 1'b0;
            cmd_late_q <= 1'b0;
            rd_late_q <= 1'b0;
            dat_late_q <= 1'b0;
            wr_late_q <= 1'b0;
            wr_rmw_q <= 1'b0;
            load_open_q <= 1'b0;
            load_age_q <= 3'd0;
            load_cmd_newest_q <= 1'b0;
            load_rd_newest_q <= 1'b0;
            reset_seen <= 1'b1;
        end else begin
            check_read_valid_q[0] <= sram_men && sram_ren;
            check_read_addr_q[0] <= sram_addr;
            for (int i = 1; i < 3; i++) begin
                check_read_valid_q[i] <= check_read_valid_q[i-1];
                check_read_addr_q[i] <= check_read_addr_q[i-1];
            end

            if (pend_take_port) begin
                pend_age_q <= 4'd1;
                pend_displaced_q <= issue;
            end else if (pend_take_later) begin
                pend_age_q <= (later_age_q == 4'd15) ? 4'd15 : later_age_q + 4'd1;
                pend_displaced_q <= 1'b1;
            end else if (pend_full_q) begin
                pend_age_q <= (pend_age_q == 4'd15) ? 4'd15 : pend_age_q + 4'd1;
                if (issue && !pick_update) begin
                    pend_displaced_q <= 1'b1;
                end
            end
            if (later_take) begin
                later_age_q <= 4'd1;
            end else if (later_full_q) begin
                later_age_q <= (later_age_q == 4'd15) ? 4'd15 : later_age_q + 4'd1;
            end

            if (issue) begin
                cmd_late_q <= pick_update && pend_full_q && !pend_displaced_q && (pend_age_q > 4'd1);
            end
            if (cmd_valid_q) begin
                rd_late_q <= cmd_late_q;
            end
            if (rd_valid_q) begin
                dat_late_q <= rd_late_q;
            end
            if (dat_writes) begin
                wr_late_q <= dat_late_q;
                wr_rmw_q <= (dat_type_q == CMD_UPDATE);
            end

            if (tune_load && !bist_block) begin
                load_open_q <= 1'b1;
                load_age_q <= 3'd0;
            end else if (bist_begin || load_lands) begin
                load_open_q <= 1'b0;
            end else if (load_open_q && load_age_q != 3'd7) begin
                load_age_q <= load_age_q + 3'd1;
            end
            load_cmd_newest_q <= pick_load;
            load_rd_newest_q <= load_cmd_newest_q && !tune_load;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && reset_seen) begin
            assert (!(sram_men && sram_wen && sram_ren))
                else $error("tap store: read and write on one edge");
            if (wr_valid_q && wr_rmw_q) begin
                assert (check_read_valid_q[2] && check_read_addr_q[2] == wr_state_q)
                    else $error("tap store: read-modify-write of state %0d not written 3 edges after its read", wr_state_q);
                assert (!wr_late_q)
                    else $error("tap store: update of state %0d written more than 5 edges after its beat 1", wr_state_q);
            end
            if (port_update && pend_full_q) begin
                assert (!update_lost)
                    else $error("tap store: update of state %0d meets held updates of states %0d and %0d", upd_state, pend_state_q, later_state_q);
                assert (!merge_due_q && !later_due_q)
                    else $error("tap store: update beat 1 on two successive edges");
            end
            if (commit_arrival) begin
                assert (!later_full_q && !later_take)
                    else $error("tap store: commit to state %0d arrives while a later update waits", mem_state);
            end
            if (pend_issue) begin
                assert (pend_age_q <= 4'd10)
                    else $error("tap store: update of state %0d issued %0d edges after its beat 1", pend_state_q, pend_age_q);
            end
            assert (!(tune_load && bist_busy_q))
                else $error("tap store: load request while BIST runs");
            if (load_open_q && !tune_load && !bist_block) begin
                if (load_wait_q && load_age_q >= 3'd3) begin
                    assert (pick_load)
                        else $error("tap store: load of state %0d not issued within 4 edges of its request", load_state_q);
                end
                if (load_age_q >= 3'd5) begin
                    assert (load_lands)
                        else $error("tap store: load not in the working registers within 6 edges of its request");
                end
            end
        end
    end

endmodule
