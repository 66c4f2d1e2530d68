// Tap store unit test

`timescale 1ns/1ps

module tb_tap_store;

    localparam int TAPS = 2;
    localparam int WORD_WIDTH = TAPS * 64;
    localparam int DELTA_WIDTH = TAPS * 16;
    localparam logic [1:0] LANE = 2'd1;

    typedef logic [WORD_WIDTH-1:0] word_t;
    typedef logic [DELTA_WIDTH-1:0] delta_t;

    typedef struct {
        int     edge_number;
        logic   write;
        int     address;
        word_t  data;
    } access_t;

    typedef struct {
        int         edge_number;
        logic [1:0] kind;
        int         state;
    } command_t;

    typedef struct {
        logic         beat;
        logic [7:0]   state;
        delta_t       data;
    } beat_t;

    typedef struct {
        logic [1:0]   lane;
        logic         write;
        logic [7:0]   state;
        logic [2:0]   word;
        logic [31:0]  wdata;
    } request_t;

    typedef struct {
        int           edge_number;
        logic [31:0]  rdata;
    } answer_t;

    localparam logic [1:0] CMD_LOAD = 2'd0;
    localparam logic [1:0] CMD_READ = 2'd1;
    localparam logic [1:0] CMD_UPDATE = 2'd2;
    localparam logic [1:0] CMD_COMMIT = 2'd3;

    logic                   clk = 1'b0;
    logic                   rst_n = 1'b0;
    logic [7:0]             tune_state = 8'd0;
    logic                   tune_load = 1'b0;
    logic                   upd_valid = 1'b0;
    logic                   upd_beat = 1'b0;
    logic [7:0]             upd_state = 8'd0;
    delta_t                 upd_data = '0;
    logic                   mem_req = 1'b0;
    logic [1:0]             mem_lane = 2'd0;
    logic                   mem_write = 1'b0;
    logic [7:0]             mem_state = 8'd0;
    logic [2:0]             mem_word = 3'd0;
    logic [31:0]            mem_wdata = 32'd0;
    logic                   mem_ack;
    logic [31:0]            mem_rdata;
    logic                   mbist_start = 1'b0;
    logic                   mbist_done;
    logic [TAPS-1:0]        mbist_fail;
    word_t                  taps;
    logic [7:0]             taps_state;
    logic                   taps_loaded;

    always #5 clk = ~clk;

    imc_tap_store #(.TAPS(TAPS)) u_dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (1'b0),
        .lane_id     (LANE),
        .tune_state  (tune_state),
        .tune_load   (tune_load),
        .upd_valid   (upd_valid),
        .upd_beat    (upd_beat),
        .upd_state   (upd_state),
        .upd_data    (upd_data),
        .mem_req     (mem_req),
        .mem_lane    (mem_lane),
        .mem_write   (mem_write),
        .mem_state   (mem_state),
        .mem_word    (mem_word),
        .mem_wdata   (mem_wdata),
        .mem_ack     (mem_ack),
        .mem_rdata   (mem_rdata),
        .mbist_start (mbist_start),
        .mbist_done  (mbist_done),
        .mbist_fail  (mbist_fail),
        .taps        (taps),
        .taps_state  (taps_state),
        .taps_loaded (taps_loaded)
    );

    // schedule of port activity, by the edge that samples it
    logic [7:0]   tune_at [int];
    beat_t        update_at [int];
    request_t     request_at [int];
    bit           bist_at [int];

    // observations
    int           edge_now = 0;
    int           errors = 0;
    int           later_takes = 0;
    int           last_request = -100;
    int           bist_enable_edge = -1;
    access_t      accesses [$];
    command_t     commands [$];
    answer_t      answers [$];
    word_t        work_after [int];
    logic [7:0]   work_state_after [int];
    logic         done_after [int];

    // drive the ports between edges
    always @(negedge clk) begin
        int next_edge;
        next_edge = edge_now + 1;
        tune_load = tune_at.exists(next_edge);
        if (tune_load) begin
            tune_state = tune_at[next_edge];
        end
        upd_valid = update_at.exists(next_edge);
        if (upd_valid) begin
            upd_beat = update_at[next_edge].beat;
            upd_state = update_at[next_edge].state;
            upd_data = update_at[next_edge].data;
        end else begin
            upd_beat = 1'b0;
            upd_data = '0;
        end
        mem_req = request_at.exists(next_edge);
        if (mem_req) begin
            mem_lane = request_at[next_edge].lane;
            mem_write = request_at[next_edge].write;
            mem_state = request_at[next_edge].state;
            mem_word = request_at[next_edge].word;
            mem_wdata = request_at[next_edge].wdata;
        end
        mbist_start = bist_at.exists(next_edge);
    end

    // record what the store does at each edge
    always @(posedge clk) begin
        edge_now++;
        if (u_dut.sram_men) begin
            accesses.push_back('{edge_now, u_dut.sram_wen, int'(u_dut.sram_addr), u_dut.wr_data_q});
        end
        if (u_dut.cmd_valid_q) begin
            commands.push_back('{edge_now - 1, u_dut.cmd_type_q, int'(u_dut.cmd_state_q)});
        end
        if (mem_ack) begin
            answers.push_back('{edge_now, mem_rdata});
        end
        if (u_dut.later_take) begin
            later_takes++;
        end
        if (u_dut.bist_en[0] && bist_enable_edge < 0) begin
            bist_enable_edge = edge_now;
        end
    end

    always @(negedge clk) begin
        work_after[edge_now] = taps;
        work_state_after[edge_now] = taps_state;
        done_after[edge_now] = mbist_done;
    end

    // arithmetic of the update
    function automatic logic [15:0] sat16(input int value);
        if (value > 32767) begin
            return 16'h7FFF;
        end
        if (value < -32768) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

    function automatic int signed16(input logic [15:0] value);
        return int'($signed(value));
    endfunction

    function automatic word_t apply_update(input word_t word, input delta_t c, input delta_t d);
        word_t result;
        for (int t = 0; t < TAPS; t++) begin
            int ci;
            int di;
            ci = signed16(c[16*t +: 16]);
            di = signed16(d[16*t +: 16]);
            result[64*t +: 16] = sat16(signed16(word[64*t +: 16]) - ci);
            result[64*t+16 +: 16] = sat16(signed16(word[64*t+16 +: 16]) - di);
            result[64*t+32 +: 16] = sat16(signed16(word[64*t+32 +: 16]) - di);
            result[64*t+48 +: 16] = sat16(signed16(word[64*t+48 +: 16]) + ci);
        end
        return result;
    endfunction

    function automatic delta_t merge_delta(input delta_t x, input delta_t y);
        delta_t result;
        for (int t = 0; t < TAPS; t++) begin
            result[16*t +: 16] = sat16(signed16(x[16*t +: 16]) + signed16(y[16*t +: 16]));
        end
        return result;
    endfunction

    function automatic delta_t make_delta(input int value);
        delta_t result;
        for (int t = 0; t < TAPS; t++) begin
            result[16*t +: 16] = sat16(value + 7 * t);
        end
        return result;
    endfunction

    function automatic word_t pattern(input int state, input int salt);
        word_t result;
        for (int j = 0; j < 4 * TAPS; j++) begin
            result[16*j +: 16] = 16'((state * 97 + j * 331 + salt * 17) % 4096 - 2048);
        end
        return result;
    endfunction

    // reach the SRAM contents
    function automatic word_t sram_word(input int state);
        word_t result;
        result[63:0] = u_dut.u_sram_tap0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[state];
        result[127:64] = u_dut.u_sram_tap1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[state];
        return result;
    endfunction

    task automatic preload(input int state, input word_t value);
        u_dut.u_sram_tap0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[state] = value[63:0];
        u_dut.u_sram_tap1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[state] = value[127:64];
    endtask

    // report a failed check
    task automatic check(input bit condition, input string what);
        if (!condition) begin
            errors++;
            $display("  FAIL at edge %0d: %s", edge_now, what);
        end
    endtask

    // schedule requests
    task automatic schedule_update(input int beat1_edge, input int state, input delta_t c, input delta_t d);
        update_at[beat1_edge - 1] = '{1'b0, 8'(state), c};
        update_at[beat1_edge] = '{1'b1, 8'(state), d};
    endtask

    task automatic schedule_request(input int at_edge, input logic write, input int state, input int word, input logic [31:0] wdata);
        request_at[at_edge] = '{LANE, write, 8'(state), 3'(word), wdata};
        last_request = at_edge;
    endtask

    task automatic wait_edges(input int count);
        repeat (count) @(posedge clk);
        #1;
    endtask

    task automatic wait_until_edge(input int target);
        while (edge_now < target) begin
            @(posedge clk);
        end
        #1;
    endtask

    // find observations
    function automatic int find_command(input logic [1:0] kind, input int state, input int from_edge);
        foreach (commands[i]) begin
            if (commands[i].kind == kind && commands[i].state == state && commands[i].edge_number >= from_edge) begin
                return commands[i].edge_number;
            end
        end
        return -1;
    endfunction

    function automatic int count_commands(input logic [1:0] kind, input int from_edge, input int to_edge);
        int count;
        count = 0;
        foreach (commands[i]) begin
            if (commands[i].kind == kind && commands[i].edge_number >= from_edge && commands[i].edge_number <= to_edge) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic int find_write(input int state, input int from_edge);
        foreach (accesses[i]) begin
            if (accesses[i].write && accesses[i].address == state && accesses[i].edge_number >= from_edge) begin
                return i;
            end
        end
        return -1;
    endfunction

    function automatic int find_read(input int state, input int from_edge);
        foreach (accesses[i]) begin
            if (!accesses[i].write && accesses[i].address == state && accesses[i].edge_number >= from_edge) begin
                return accesses[i].edge_number;
            end
        end
        return -1;
    endfunction

    task automatic read_word(input int state, input int word, output logic [31:0] rdata);
        int start;
        start = answers.size();
        schedule_request(edge_now + 1, 1'b0, state, word, 32'd0);
        while (answers.size() == start) begin
            @(posedge clk);
        end
        #1;
        rdata = answers[start].rdata;
    endtask

    task automatic write_word(input int state, input int word, input logic [31:0] wdata);
        int start;
        start = answers.size();
        schedule_request(edge_now + 1, 1'b1, state, word, wdata);
        while (answers.size() == start) begin
            @(posedge clk);
        end
        #1;
        check(answers[start].rdata == 32'd0, "write answered with nonzero data");
    endtask

    task automatic load_state(input int state);
        tune_at[edge_now + 1] = 8'(state);
        wait_edges(8);
        check(taps_state == 8'(state), $sformatf("state %0d not loaded", state));
    endtask

    // tests
    task automatic test_first_load();
        int load_edge;
        $display("test: first load after reset");
        check(taps_loaded == 1'b0, "taps_loaded set before any load");
        check(taps == '0, "working registers not zero after reset");
        load_edge = edge_now + 2;
        tune_at[load_edge] = 8'd5;
        wait_until_edge(load_edge + 6);
        check(find_read(5, load_edge) == load_edge + 1, "load read not at X+1");
        check(work_after[load_edge + 1] == '0, "working registers changed before X+2");
        check(work_after[load_edge + 2] == sram_word(5), "working registers do not hold the load at X+2");
        check(work_state_after[load_edge + 2] == 8'd5, "state tag not taken at X+2");
        check(taps_loaded, "taps_loaded not set");
    endtask

    task automatic test_back_to_back();
        int first;
        word_t expected;
        word_t word_before;
        $display("test: back-to-back updates two edges apart");
        load_state(5);
        word_before = sram_word(5);
        expected = word_before;
        first = edge_now + 4;
        for (int k = 0; k < 6; k++) begin
            schedule_update(first + 2 * k, 5, make_delta(100 + k), make_delta(-50 - k));
        end
        wait_until_edge(first + 20);
        for (int k = 0; k < 6; k++) begin
            int index;
            expected = apply_update(expected, make_delta(100 + k), make_delta(-50 - k));
            index = find_write(5, first + 2 * k + 4);
            check(index >= 0 && accesses[index].edge_number == first + 2 * k + 4,
                  $sformatf("update %0d not written 4 edges after its beat 1", k));
            check(find_read(5, first + 2 * k) == first + 2 * k + 1, $sformatf("update %0d not read at X+1", k));
            if (index >= 0) begin
                check(accesses[index].data == expected, $sformatf("update %0d wrote wrong data (bypass)", k));
            end
            check(work_after[first + 2 * k + 3] == expected, $sformatf("working registers not updated at X+3 by update %0d", k));
        end
        check(sram_word(5) == expected, "final word wrong after back-to-back updates");
        check(taps == expected, "working registers differ from the SRAM word");
    endtask

    task automatic test_gap_of_three();
        int first;
        word_t expected;
        int index;
        $display("test: updates three edges apart");
        first = edge_now + 4;
        expected = sram_word(5);
        schedule_update(first, 5, make_delta(11), make_delta(12));
        schedule_update(first + 3, 5, make_delta(13), make_delta(14));
        wait_until_edge(first + 14);
        expected = apply_update(expected, make_delta(11), make_delta(12));
        index = find_write(5, first);
        check(index >= 0 && accesses[index].edge_number == first + 4, "first update not written at A+4");
        expected = apply_update(expected, make_delta(13), make_delta(14));
        index = find_write(5, first + 5);
        check(index >= 0 && accesses[index].edge_number == first + 8, "second update not delayed to issue at A+4 (written 5 edges after beat 1)");
        check(find_read(5, first + 2) == first + 5, "second update not read at A+5");
        check(index >= 0 && accesses[index].data == expected, "second update wrote wrong data");
    endtask

    task automatic test_load_and_update();
        $display("test: load and update of one state at every offset");
        for (int offset = -6; offset <= 6; offset++) begin
            int base;
            int load_edge;
            int update_edge;
            word_t word_before;
            word_t word_after;
            int write_index;
            preload(9, pattern(9, offset + 20));
            load_state(7);
            word_before = sram_word(9);
            word_after = apply_update(word_before, make_delta(300 + offset), make_delta(-200));
            base = edge_now + 10;
            schedule_update(base, 9, make_delta(300 + offset), make_delta(-200));
            tune_at[base + offset] = 8'd9;
            wait_until_edge(base + 20);
            load_edge = find_command(CMD_LOAD, 9, base - 8);
            update_edge = find_command(CMD_UPDATE, 9, base - 8);
            write_index = find_write(9, base);
            check(load_edge >= 0 && update_edge >= 0, $sformatf("offset %0d: command missing", offset));
            check(sram_word(9) == word_after, $sformatf("offset %0d: SRAM word wrong", offset));
            check(taps == word_after && taps_state == 8'd9, $sformatf("offset %0d: working registers miss the update", offset));
            $display("  offset %0d: update issued at %0d, load at %0d, written at %0d", offset, update_edge - base, load_edge - base,
                     write_index >= 0 ? accesses[write_index].edge_number - base : -99);
            if (update_edge < load_edge) begin
                check(work_after[load_edge + 2] == word_after, $sformatf("offset %0d: load issued after the update did not take its result", offset));
            end else begin
                check(work_after[load_edge + 2] == word_before, $sformatf("offset %0d: load issued first did not take the old word", offset));
                check(work_after[update_edge + 3] == word_after, $sformatf("offset %0d: update after the load did not reach the working registers at X+3", offset));
            end
            if (update_edge == base || update_edge == base + 1) begin
                check(write_index >= 0 && accesses[write_index].edge_number <= base + 5, $sformatf("offset %0d: undisplaced update written late", offset));
            end
        end
    endtask

    task automatic test_read_and_update();
        $display("test: snapshot read and update of one state at every offset");
        for (int offset = -6; offset <= 6; offset++) begin
            int base;
            int read_edge;
            int update_edge;
            word_t word_before;
            word_t word_after;
            word_t seen;
            logic [31:0] rdata;
            preload(9, pattern(9, offset + 40));
            load_state(7);
            word_before = sram_word(9);
            word_after = apply_update(word_before, make_delta(500 + offset), make_delta(77));
            base = edge_now + 10;
            schedule_update(base, 9, make_delta(500 + offset), make_delta(77));
            schedule_request(base + offset, 1'b0, 9, 0, 32'd0);
            wait_until_edge(base + 16);
            seen[31:0] = answers[answers.size() - 1].rdata;
            for (int w = 1; w < 2 * TAPS; w++) begin
                read_word(9, w, rdata);
                seen[32*w +: 32] = rdata;
            end
            read_edge = find_command(CMD_READ, 9, base - 8);
            update_edge = find_command(CMD_UPDATE, 9, base - 8);
            $display("  offset %0d: update issued at %0d, read at %0d", offset, update_edge - base, read_edge - base);
            check(count_commands(CMD_READ, base - 8, edge_now) == 1, $sformatf("offset %0d: words after word 0 fetched again", offset));
            if (read_edge < update_edge) begin
                check(seen == word_before, $sformatf("offset %0d: read issued first does not return the word before the update", offset));
            end else begin
                check(seen == word_after, $sformatf("offset %0d: read issued after the update does not return its result", offset));
            end
        end
    endtask

    task automatic test_commit_and_update();
        $display("test: commit and update of one state at every offset");
        for (int offset = -6; offset <= 6; offset++) begin
            int base;
            int commit_edge;
            int update_edge;
            word_t value;
            word_t expected;
            preload(9, pattern(9, offset + 60));
            load_state(9);
            value = pattern(9, offset + 90);
            for (int w = 0; w < 2 * TAPS - 1; w++) begin
                write_word(9, w, value[32*w +: 32]);
            end
            base = edge_now + 10;
            schedule_update(base, 9, make_delta(-400), make_delta(offset * 10));
            schedule_request(base + offset, 1'b1, 9, 2 * TAPS - 1, value[32*(2*TAPS-1) +: 32]);
            wait_until_edge(base + 18);
            commit_edge = find_command(CMD_COMMIT, 9, base - 8);
            update_edge = find_command(CMD_UPDATE, 9, base - 8);
            check(commit_edge >= 0 && update_edge >= 0, $sformatf("offset %0d: command missing", offset));
            $display("  offset %0d: update issued at %0d, commit at %0d", offset, update_edge - base, commit_edge - base);
            expected = (update_edge < commit_edge) ? value : apply_update(value, make_delta(-400), make_delta(offset * 10));
            check(sram_word(9) == expected, $sformatf("offset %0d: SRAM word wrong after commit and update", offset));
            check(taps == expected, $sformatf("offset %0d: working registers differ from the SRAM word", offset));
        end
    endtask

    task automatic test_commit_waits_for_pending();
        int base;
        int commit_edge;
        int update_edge;
        word_t value;
        $display("test: commit waits for a displaced update of its state");
        load_state(3);
        preload(9, pattern(9, 5));
        value = pattern(9, 6);
        for (int w = 0; w < 2 * TAPS - 1; w++) begin
            write_word(9, w, value[32*w +: 32]);
        end
        base = edge_now + 6;
        tune_at[base] = 8'd4;
        schedule_update(base, 9, make_delta(1000), make_delta(2000));
        schedule_request(base + 1, 1'b1, 9, 2 * TAPS - 1, value[32*(2*TAPS-1) +: 32]);
        wait_until_edge(base + 16);
        commit_edge = find_command(CMD_COMMIT, 9, base);
        update_edge = find_command(CMD_UPDATE, 9, base);
        check(update_edge == base + 2 && commit_edge == base + 4, "displaced update did not go ahead of the commit to its state");
        check(sram_word(9) == value, "commit did not overwrite the update");
    endtask

    task automatic test_commit_after_restart();
        int later_before;
        $display("test: commit to the state of updates that each wait one edge");
        later_before = later_takes;
        if ($test$plusargs("merge_behind_commit")) begin
            $display("note: updates behind a commit merged into the one ahead of it to show that the checks catch it");
            force u_dut.pend_merge = u_dut.port_update && u_dut.pend_full_q && !u_dut.pick_update
                                     && (u_dut.upd_state == u_dut.pend_state_q);
        end
        for (int offset = 0; offset < 4; offset++) begin
            for (int load_offset = -1; load_offset <= 1; load_offset++) begin
                int base;
                int arrival;
                int commit_edge;
                int updates_ahead;
                int ahead_edge;
                int index;
                word_t value;
                word_t expected;
                word_t ahead_word;
                delta_t c;
                delta_t d;

                // fetch another state, then start updates one edge after the fetch issues
                load_state(9);
                value = pattern(9, 40 + offset);
                for (int w = 0; w < 2 * TAPS - 1; w++) begin
                    write_word(9, w, value[32*w +: 32]);
                end
                ahead_word = sram_word(9);
                base = edge_now + 4;
                schedule_request(base, 1'b0, 12, 0, 32'd0);
                for (int k = 0; k < 40; k++) begin
                    schedule_update(base + 2 + 2 * k, 9, make_delta(k % 7 - 3), make_delta(5 - k % 11));
                end

                // commit in the middle of the stream, with or without a load beside it
                arrival = base + 21 + offset;
                schedule_request(arrival, 1'b1, 9, 2 * TAPS - 1, value[32*(2*TAPS-1) +: 32]);
                if (load_offset >= 0) begin
                    tune_at[arrival + load_offset] = 8'd4;
                end
                wait_until_edge(base + 2 + 2 * 40 + 12);

                // only updates sampled after the commit add to the committed word
                expected = value;
                for (int k = 0; k < 40; k++) begin
                    if (base + 2 + 2 * k > arrival) begin
                        expected = apply_update(expected, make_delta(k % 7 - 3), make_delta(5 - k % 11));
                    end
                end
                commit_edge = find_command(CMD_COMMIT, 9, arrival);
                updates_ahead = count_commands(CMD_UPDATE, arrival + 1, commit_edge - 1);
                $display("  offset %0d, load at %0d: commit issued %0d edges after its request, %0d update ahead of it",
                         offset, load_offset, commit_edge - arrival, updates_ahead);
                check(commit_edge >= 0 && commit_edge <= arrival + 6,
                      $sformatf("offset %0d: commit not issued within 6 edges of its request", offset));
                check(updates_ahead <= 1, $sformatf("offset %0d: %0d updates went ahead of the commit", offset, updates_ahead));

                // the update ahead of the commit holds the updates sampled up to the commit's edge, and no later one
                if (updates_ahead == 1) begin
                    ahead_edge = find_command(CMD_UPDATE, 9, arrival + 1);
                    for (int k = 0; k < 40; k++) begin
                        if (base + 2 + 2 * k <= arrival) begin
                            ahead_word = apply_update(ahead_word, make_delta(k % 7 - 3), make_delta(5 - k % 11));
                        end
                    end
                    index = find_write(9, ahead_edge + 4);
                    check(index >= 0 && accesses[index].edge_number == ahead_edge + 4 && accesses[index].data == ahead_word,
                          $sformatf("offset %0d, load at %0d: update ahead of the commit wrote more or less than the updates before it",
                                    offset, load_offset));
                    if (work_state_after[ahead_edge + 3] == 8'd9) begin
                        check(work_after[ahead_edge + 3] == ahead_word,
                              $sformatf("offset %0d, load at %0d: working registers took a later update ahead of the commit",
                                        offset, load_offset));
                    end
                end
                check(sram_word(9) == expected, $sformatf("offset %0d, load at %0d: SRAM word wrong after the commit", offset, load_offset));
                check(!u_dut.pend_full_q, "pending register still full after the stream");
            end
        end
        release u_dut.pend_merge;
        $display("  %0d updates held behind a commit while the update ahead of it waited", later_takes - later_before);
        check(later_takes > later_before, "no update arrived while the update ahead of a commit waited");
    endtask

    task automatic test_pending_merge();
        int base;
        int index;
        word_t value;
        word_t expected;
        delta_t c1;
        delta_t c2;
        delta_t d1;
        delta_t d2;
        $display("test: pending update merge with saturation");
        load_state(3);
        value = '0;
        for (int t = 0; t < TAPS; t++) begin
            value[64*t +: 64] = {16'sd1000, 16'sd1000, 16'sd1000, 16'sd1000};
        end
        preload(9, value);
        c1 = make_delta(30000);
        c2 = make_delta(10000);
        d1 = make_delta(-30000);
        d2 = make_delta(-10000);
        base = edge_now + 6;
        tune_at[base] = 8'd4;
        schedule_update(base, 9, c1, d1);
        schedule_request(base + 1, 1'b0, 40, 0, 32'd0);
        schedule_update(base + 2, 9, c2, d2);
        wait_until_edge(base + 16);
        expected = apply_update(value, merge_delta(c1, c2), merge_delta(d1, d2));
        check(count_commands(CMD_UPDATE, base, base + 16) == 1, "merged updates issued more than once");
        check(find_command(CMD_UPDATE, 9, base) == base + 4, "merged update not issued at the first free slot");
        index = find_write(9, base);
        check(index >= 0 && accesses[index].data == expected, "merged update wrote wrong data");
        check(sram_word(9) == expected, "SRAM word wrong after the merge");
        check(expected != apply_update(apply_update(value, c1, d1), c2, d2), "merge case does not exercise saturation");
    endtask

    task automatic test_merge_then_issue();
        int base;
        int index;
        word_t value;
        delta_t c1;
        delta_t c2;
        delta_t d1;
        delta_t d2;
        $display("test: pending update issued on the edge after a merge");
        load_state(3);
        value = sram_word(9);
        c1 = make_delta(-20000);
        c2 = make_delta(-20000);
        d1 = make_delta(123);
        d2 = make_delta(-456);
        base = edge_now + 6;
        tune_at[base] = 8'd4;
        schedule_update(base, 9, c1, d1);
        schedule_request(base + 1, 1'b0, 40, 0, 32'd0);
        schedule_update(base + 3, 9, c2, d2);
        wait_until_edge(base + 16);
        check(count_commands(CMD_UPDATE, base, base + 16) == 1, "merged updates issued more than once");
        check(find_command(CMD_UPDATE, 9, base) == base + 4, "merged update not issued on the edge after the merge");
        index = find_write(9, base);
        check(index >= 0 && accesses[index].data == apply_update(value, merge_delta(c1, c2), merge_delta(d1, d2)),
              "update issued after a merge wrote wrong data");
    endtask

    task automatic test_merge_at_free_slot();
        int base;
        int index;
        int expected_updates;
        word_t value;
        word_t expected;
        delta_t c1;
        delta_t c2;
        delta_t d1;
        delta_t d2;
        $display("test: update arriving at a free slot merges with the pending one and issues at once");
        load_state(3);
        value = sram_word(9);
        c1 = make_delta(30000);
        c2 = make_delta(10000);
        d1 = make_delta(-30000);
        d2 = make_delta(-10000);
        base = edge_now + 6;
        tune_at[base] = 8'd4;
        schedule_update(base, 9, c1, d1);
        schedule_update(base + 2, 9, c2, d2);
        wait_until_edge(base + 16);
        expected_updates = $test$plusargs("separate_updates") ? 2 : 1;
        expected = apply_update(value, merge_delta(c1, c2), merge_delta(d1, d2));
        check(count_commands(CMD_UPDATE, base, base + 16) == expected_updates,
              $sformatf("%0d update commands, expected %0d", count_commands(CMD_UPDATE, base, base + 16), expected_updates));
        check(find_command(CMD_UPDATE, 9, base) == base + 2, "merged update not issued at the edge of its beat 1");
        index = find_write(9, base);
        check(index >= 0 && accesses[index].edge_number == base + 6 && accesses[index].data == expected,
              "merged update not written with the saturated sum 4 edges after the later beat 1");
        check(sram_word(9) == expected, "SRAM word wrong after the merge at a free slot");
        check(!u_dut.pend_full_q, "pending register still full after the merged update");
    endtask

    task automatic test_load_bound();
        int base;
        int load_edge;
        $display("test: load behind a load and a waiting software access");
        load_state(3);
        base = edge_now + 6;
        tune_at[base] = 8'd4;
        schedule_request(base, 1'b0, 40, 0, 32'd0);
        tune_at[base + 1] = 8'd5;
        wait_until_edge(base + 12);
        load_edge = find_command(CMD_LOAD, 5, base);
        check(find_command(CMD_READ, 40, base) == base + 2, "software read did not go ahead of the second load");
        check(load_edge >= 0 && load_edge <= base + 1 + 4, $sformatf("load issued %0d edges after its request", load_edge - base - 1));
        check(work_state_after[load_edge + 2] == 8'd5 && load_edge + 2 <= base + 1 + 6, "load not in the working registers within 6 edges");
        $display("  load issued %0d edges after its request, in the working registers %0d edges after it", load_edge - base - 1, load_edge + 1 - base);
    endtask

    task automatic test_late_load();
        int base;
        $display("test: load held back by a forced busy schedule (assertion expected)");
        load_state(3);
        base = edge_now + 4;
        tune_at[base] = 8'd4;
        wait_until_edge(base - 3);
        force u_dut.cmd_valid_q = 1'b1;
        wait_edges(7);
        release u_dut.cmd_valid_q;
        wait_edges(4);
    endtask

    task automatic test_load_coalescing();
        int base;
        $display("test: newer load replaces an unissued one");
        load_state(3);
        base = edge_now + 6;
        schedule_update(base, 3, make_delta(1), make_delta(1));
        tune_at[base + 1] = 8'd11;
        tune_at[base + 2] = 8'd12;
        wait_until_edge(base + 10);
        check(find_command(CMD_LOAD, 11, base) < 0, "replaced load of state 11 was issued");
        check(find_command(CMD_LOAD, 12, base) == base + 2, "load of state 12 not issued at the first free slot");
        check(taps_state == 8'd12, "state 12 not loaded");
    endtask

    task automatic test_load_starvation();
        int base;
        int read_edge;
        int loads_between;
        $display("test: a state changing every cycle does not starve a software access");
        base = edge_now + 4;
        for (int k = 0; k < 16; k++) begin
            tune_at[base + k] = 8'(30 + (k % 2));
        end
        schedule_request(base + 3, 1'b0, 40, 0, 32'd0);
        wait_until_edge(base + 24);
        read_edge = find_command(CMD_READ, 40, base);
        loads_between = count_commands(CMD_LOAD, base + 4, read_edge);
        check(read_edge >= 0 && loads_between <= 1, "software read waited behind more than one load");
        check(count_commands(CMD_LOAD, read_edge + 1, read_edge + 3) == 1, "load did not resume after the software access");
    endtask

    task automatic test_software_port();
        word_t value;
        word_t updated;
        logic [31:0] rdata;
        int reads;
        $display("test: snapshot, staging and commit rules");
        load_state(3);
        value = pattern(20, 1);
        for (int w = 0; w < 2 * TAPS; w++) begin
            write_word(20, w, value[32*w +: 32]);
        end
        wait_edges(4);
        check(sram_word(20) == value, "commit did not write the staged word");

        reads = count_commands(CMD_READ, 0, edge_now);
        read_word(20, 1, rdata);
        check(rdata == value[63:32], "word 1 of a state not in the snapshot read wrong");
        check(count_commands(CMD_READ, 0, edge_now) == reads + 1, "tag mismatch did not fetch");
        read_word(20, 2, rdata);
        check(rdata == value[95:64], "word 2 from the snapshot wrong");
        check(count_commands(CMD_READ, 0, edge_now) == reads + 1, "snapshot hit fetched again");

        schedule_update(edge_now + 3, 20, make_delta(5), make_delta(6));
        wait_edges(10);
        updated = apply_update(value, make_delta(5), make_delta(6));
        check(sram_word(20) == updated, "update of a state not current missed the SRAM");
        read_word(20, 3, rdata);
        check(rdata == value[127:96], "snapshot changed by a later update");
        read_word(20, 0, rdata);
        check(rdata == updated[31:0], "word 0 did not fetch the present word");
        check(count_commands(CMD_READ, 0, edge_now) == reads + 2, "word 0 did not fetch");

        request_at[edge_now + 1] = '{2'd2, 1'b0, 8'd20, 3'd1, 32'd0};
        wait_edges(8);
        check(answers[answers.size() - 1].edge_number < edge_now - 6, "this lane answered a request of another lane");
        read_word(20, 1, rdata);
        check(count_commands(CMD_READ, 0, edge_now) == reads + 3, "read of another lane did not empty the snapshot");
        check(rdata == updated[63:32], "word 1 after refetch wrong");

        request_at[edge_now + 1] = '{2'd3, 1'b1, 8'd20, 3'd0, 32'hDEAD_BEEF};
        wait_edges(4);
        for (int w = 1; w < 2 * TAPS; w++) begin
            write_word(20, w, value[32*w +: 32]);
        end
        wait_edges(4);
        check(sram_word(20) == value, "write of another lane reached this staging register");
        read_word(20, 2, rdata);
        check(count_commands(CMD_READ, 0, edge_now) == reads + 4, "commit to the snapshot's state did not empty it");
        check(rdata == value[95:64], "word 2 after commit wrong");

        load_state(20);
        write_word(20, 0, 32'h1234_5678);
        wait_edges(4);
        check(taps[31:0] == value[31:0], "staging write changed the working registers");
        for (int w = 1; w < 2 * TAPS; w++) begin
            write_word(20, w, value[32*w +: 32]);
        end
        wait_edges(4);
        check(taps[31:0] == 32'h1234_5678 && taps[WORD_WIDTH-1:32] == value[WORD_WIDTH-1:32], "commit to the current state missed the working registers");
    endtask

    task automatic test_bist();
        int start_edge;
        int last_functional;
        int done_edge;
        $display("test: BIST entry during traffic");
        load_state(5);
        start_edge = edge_now + 20;
        for (int k = 0; k < 16; k++) begin
            schedule_update(edge_now + 4 + 2 * k, 5, make_delta(3), make_delta(4));
        end
        tune_at[start_edge - 9] = 8'd6;
        tune_at[start_edge] = 8'd7;
        bist_at[start_edge] = 1'b1;
        if ($test$plusargs("bist_access")) begin
            $display("note: SRAM access forced next to the A_BIST_EN change to show the wrapper assertion");
            wait_until_edge(start_edge + 5);
            force u_dut.u_sram_tap0.men = 1'b1;
            wait_edges(1);
            release u_dut.u_sram_tap0.men;
        end
        wait_until_edge(start_edge + 1);
        check(!mbist_done, "mbist_done not low after the start edge");
        check(!u_dut.pend_full_q, "pending update not dropped");
        wait_until_edge(start_edge + 3000);
        last_functional = 0;
        foreach (accesses[i]) begin
            if (accesses[i].edge_number > start_edge) begin
                last_functional = accesses[i].edge_number;
            end
        end
        check(last_functional <= start_edge + 3, $sformatf("functional access at edge %0d during BIST", last_functional));
        done_edge = -1;
        for (int e = start_edge; e < start_edge + 3000; e++) begin
            if (done_after[e] && done_edge < 0) begin
                done_edge = e;
            end
        end
        check(done_edge > start_edge + 2560, $sformatf("BIST ended too early (edge %0d)", done_edge));
        $display("  BIST took %0d cycles from mbist_start to mbist_done", done_edge - start_edge);
        check(mbist_done && mbist_fail == '0, "BIST failed on good SRAMs");
        for (int s = 0; s < 256; s++) begin
            check(sram_word(s) == '0, $sformatf("word %0d not zero after BIST", s));
        end
        check(taps_state == 8'd6 && taps == work_after[start_edge + 4] && taps != '0, "working registers changed by BIST");
        check(find_command(CMD_LOAD, 7, start_edge) < 0, "load requested on the BIST start edge was not dropped");
        tune_at[edge_now + 1] = 8'd6;
        wait_edges(6);
        check(taps == '0, "reload after BIST does not give zero taps");
    endtask

    task automatic test_bist_entry();
        int start_edge;
        int enable_edge;
        int last_access;
        int index;
        word_t expected;
        $display("test: BIST started on the edge after an update issues");
        load_state(5);
        expected = apply_update(sram_word(5), make_delta(21), make_delta(-13));
        start_edge = edge_now + 8;
        schedule_update(start_edge - 1, 5, make_delta(21), make_delta(-13));
        bist_at[start_edge] = 1'b1;
        bist_enable_edge = -1;
        if ($test$plusargs("early_collars")) begin
            $display("note: collars started two edges early to show that the entry check catches it");
            wait_until_edge(start_edge);
            force u_dut.collar_start_q = 1'b1;
            wait_edges(1);
            release u_dut.collar_start_q;
        end
        wait_until_edge(start_edge + 12);
        enable_edge = bist_enable_edge;
        last_access = -1;
        foreach (accesses[i]) begin
            if (accesses[i].edge_number >= start_edge - 4 && accesses[i].edge_number < start_edge + 12) begin
                last_access = accesses[i].edge_number;
            end
        end
        check(find_command(CMD_UPDATE, 5, start_edge - 1) == start_edge - 1, "update not issued on the edge before the start");
        index = find_write(5, start_edge);
        check(index >= 0 && accesses[index].edge_number == start_edge + 3 && accesses[index].data == expected,
              "update in flight at the start not written 3 edges after it");
        check(enable_edge > 0, "A_BIST_EN not seen high");
        check(last_access >= 0 && last_access + 2 <= enable_edge,
              $sformatf("access at edge %0d next to the first edge with A_BIST_EN high (%0d)", last_access, enable_edge));
        $display("  last write at start + %0d, A_BIST_EN first sampled high at start + %0d", last_access - start_edge,
                 enable_edge - start_edge);
        wait_until_edge(start_edge + 2800);
        check(mbist_done && mbist_fail == '0, "BIST with an update in flight did not pass");
    endtask

    task automatic test_bist_fault();
        $display("test: BIST detects a stuck bit");
        bist_at[edge_now + 2] = 1'b1;
        wait_edges(40);
        force u_dut.u_sram_tap1.dout[7] = 1'b1;
        wait_edges(2700);
        release u_dut.u_sram_tap1.dout[7];
        check(mbist_done, "BIST with a stuck bit did not finish");
        check(mbist_fail == 2'b10, $sformatf("stuck bit in tap SRAM 1 gave mbist_fail %b", mbist_fail));
    endtask

    task automatic test_random_traffic();
        int     states [3] = '{40, 41, 42};
        word_t  expected [int];
        int     first;
        int     last_edge;
        int     next_update;
        int     last_load_state;
        int     words_checked;
        int     update_state;
        int     update_edge;
        int     storm_end;
        bit     reader_done;
        $display("test: random updates, loads and software reads");
        foreach (states[i]) begin
            expected[states[i]] = sram_word(states[i]);
        end
        load_state(40);
        last_load_state = 40;
        first = edge_now + 4;
        last_edge = first + 3000;
        next_update = first;
        update_state = states[0];
        update_edge = first - 100;
        storm_end = first;
        words_checked = 0;
        reader_done = 1'b0;
        fork
            begin
                while (edge_now < last_edge) begin
                    @(negedge clk);
                    if (edge_now + 2 >= next_update && edge_now + 2 < last_edge && $urandom_range(99) < 60) begin
                        int state;
                        delta_t c;
                        delta_t d;
                        // change the state no sooner than 7 edges after the last update, as windows do
                        state = (edge_now + 3 - update_edge < 7) ? update_state : states[$urandom_range(2)];
                        c = make_delta(int'($urandom_range(40)) - 20);
                        d = make_delta(int'($urandom_range(40)) - 20);
                        schedule_update(edge_now + 3, state, c, d);
                        expected[state] = apply_update(expected[state], c, d);
                        next_update = edge_now + 5;
                        update_state = state;
                        update_edge = edge_now + 3;
                    end
                    if (edge_now + 2 >= storm_end && $urandom_range(99) < 2) begin
                        storm_end = edge_now + 2 + $urandom_range(40);
                    end
                    if ($urandom_range(99) < 6 || edge_now + 2 < storm_end) begin
                        last_load_state = states[$urandom_range(2)];
                        tune_at[edge_now + 2] = 8'(last_load_state);
                    end
                end
            end
            begin
                while (edge_now < last_edge - 40) begin
                    int state;
                    word_t seen;
                    bit found;
                    logic [31:0] rdata;
                    wait_edges($urandom_range(12));
                    state = states[$urandom_range(2)];
                    if ($urandom_range(9) == 0) begin
                        wait_until_edge(last_request + 14);
                        schedule_request(edge_now + 2, 1'b0, state, 0, 32'd0);
                        request_at[edge_now + 2].lane = 2'd0;
                        wait_edges(3);
                    end
                    for (int w = 0; w < 2 * TAPS; w++) begin
                        wait_until_edge(last_request + 15);
                        read_word(state, w, rdata);
                        seen[32*w +: 32] = rdata;
                    end
                    found = (seen == pattern(state, 0));
                    foreach (accesses[i]) begin
                        if (accesses[i].write && accesses[i].address == state && accesses[i].data == seen) begin
                            found = 1'b1;
                        end
                    end
                    check(found, $sformatf("snapshot of state %0d is not a value the word held", state));
                    words_checked++;
                end
                reader_done = 1'b1;
            end
        join
        wait_edges(20);
        foreach (states[i]) begin
            check(sram_word(states[i]) == expected[states[i]], $sformatf("state %0d does not hold the sum of its deltas", states[i]));
        end
        check(taps_state == 8'(last_load_state) && taps == sram_word(last_load_state), "working registers differ from the last loaded word");
        $display("  %0d update commands, %0d loads, %0d fetches, %0d state words read back", count_commands(CMD_UPDATE, first, last_edge),
                 count_commands(CMD_LOAD, first, last_edge), count_commands(CMD_READ, first, last_edge), words_checked);
    endtask

    task automatic test_two_states_held();
        int base;
        int later_before;
        word_t expected9;
        word_t expected10;
        $display("test: updates of two states held at once, each written to its own state");
        load_state(3);
        later_before = later_takes;
        expected9 = apply_update(sram_word(9), make_delta(101), make_delta(-102));
        expected10 = apply_update(apply_update(sram_word(10), make_delta(201), make_delta(-202)), make_delta(203), make_delta(-204));
        base = edge_now + 6;
        tune_at[base] = 8'd4;
        schedule_update(base, 9, make_delta(101), make_delta(-102));
        schedule_request(base + 1, 1'b0, 40, 0, 32'd0);
        schedule_update(base + 2, 10, make_delta(201), make_delta(-202));
        tune_at[base + 3] = 8'd5;
        schedule_update(base + 4, 10, make_delta(203), make_delta(-204));
        wait_until_edge(base + 20);
        check(later_takes == later_before + 1, "no update of another state was held in the later register");
        check(find_command(CMD_UPDATE, 9, base) == base + 6, "update of state 9 not issued in the edge after the load");
        check(find_command(CMD_UPDATE, 10, base) == base + 8, "update of state 10 not issued after the one of state 9");
        check(count_commands(CMD_UPDATE, base, base + 20) == 2, "updates of state 10 not merged in the later register");
        check(sram_word(9) == expected9, "state 9 does not hold its own delta");
        check(sram_word(10) == expected10, "state 10 does not hold the sum of its deltas");

        $display("test: update of another state on the edge at which the pending one issues");
        expected9 = apply_update(sram_word(9), make_delta(301), make_delta(-302));
        expected10 = apply_update(sram_word(10), make_delta(401), make_delta(-402));
        base = edge_now + 6;
        tune_at[base] = 8'd4;
        schedule_update(base, 9, make_delta(301), make_delta(-302));
        tune_at[base + 1] = 8'd5;
        schedule_update(base + 2, 10, make_delta(401), make_delta(-402));
        wait_until_edge(base + 16);
        check(find_command(CMD_UPDATE, 9, base) == base + 2, "update of state 9 not issued in the edge after the load");
        check(find_command(CMD_UPDATE, 10, base) == base + 6, "update of state 10 not held behind the next load");
        check(sram_word(9) == expected9, "state 9 took a delta of state 10");
        check(sram_word(10) == expected10, "state 10 lost its delta");
        check(!u_dut.pend_full_q && !u_dut.later_full_q, "holding registers still full");
    endtask

    task automatic test_third_state_meets_held();
        int base;
        $display("test: update of a third state meets both holding registers full (assertion expected)");
        load_state(3);
        base = edge_now + 6;
        wait_until_edge(base - 2);
        force u_dut.cmd_valid_q = 1'b1;
        schedule_update(base, 9, make_delta(1), make_delta(1));
        schedule_update(base + 2, 10, make_delta(1), make_delta(1));
        schedule_update(base + 4, 11, make_delta(1), make_delta(1));
        wait_until_edge(base + 6);
        release u_dut.cmd_valid_q;
        wait_edges(10);
    endtask

    initial begin
        for (int s = 0; s < 256; s++) begin
            preload(s, pattern(s, 0));
        end
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;
        wait_edges(2);

        if ($test$plusargs("break_bypass")) begin
            $display("note: bypass disabled to show that the checks catch it");
            force u_dut.dat_bypass_q = 1'b0;
            force u_dut.rd_bypass_q = 1'b0;
        end

        if ($test$plusargs("other_state")) begin
            test_third_state_meets_held();
        end else if ($test$plusargs("early_collars")) begin
            test_bist_entry();
        end else if ($test$plusargs("merge_behind_commit")) begin
            test_commit_after_restart();
        end else if ($test$plusargs("late_load")) begin
            test_late_load();
        end else if ($test$plusargs("bist_access")) begin
            test_bist();
        end else begin
            test_first_load();
            test_back_to_back();
            test_gap_of_three();
            test_load_and_update();
            test_read_and_update();
            test_commit_and_update();
            test_commit_waits_for_pending();
            test_commit_after_restart();
            test_pending_merge();
            test_merge_then_issue();
            test_merge_at_free_slot();
            test_two_states_held();
            test_load_bound();
            test_load_coalescing();
            test_load_starvation();
            test_software_port();
            test_random_traffic();
            test_bist();
            test_bist_entry();
            test_bist_fault();
        end

        if (errors == 0) begin
            $display("PASS: tap store, %0d edges", edge_now);
        end else begin
            $display("FAIL: tap store, %0d errors", errors);
        end
        $finish;
    end

endmodule
