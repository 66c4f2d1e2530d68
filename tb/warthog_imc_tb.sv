// WARTHOG-IMC testbench

module warthog_imc_tb;

    localparam int TAPS = 2;
    localparam int LANES = 4;
    localparam int TAP_WORDS = 2 * TAPS;
    localparam int AVG_WORDS = 3 * TAPS;
    localparam int FIELDS = LANES * TAPS * 2;
    localparam int LATENCY = 6;
    localparam int LATENCY_LIMIT = 10;
    localparam int RING = 64;
    localparam int WAIT_LIMIT = 24;
    localparam int HANG_LIMIT = 400;
    localparam int FOREVER = 32'h3fffffff;
    localparam int ERROR_LIMIT = 25;
    localparam int SAMPLE_RESET_MIN = 16;
    localparam int FABRIC_RESET_MIN = 4;
    localparam int BRIDGE_RELEASE_LIMIT = 4;
    localparam int IDLE_AFTER_RESET = 12;
    localparam int BUSY_LOAD_SLACK = 4;
    localparam int LOAD_GUARD = 8;
    localparam int COMMIT_SLACK = 4;
    localparam real DRIVE_NS = 0.5;

    localparam logic [15:0] ADDR_CTRL      = 16'hC000;
    localparam logic [15:0] ADDR_STEP      = 16'hC004;
    localparam logic [15:0] ADDR_STATUS    = 16'hC008;
    localparam logic [15:0] ADDR_BIST      = 16'hC00C;
    localparam logic [15:0] ADDR_BIST_FAIL = 16'hC010;
    localparam logic [15:0] ADDR_ID        = 16'hC014;
    localparam logic [31:0] ID_VALUE       = 32'h494D0000 + TAPS;
    localparam logic [31:0] CTRL_RESET     = 32'h00000010;

    localparam logic [1:0] TRANS_IDLE   = 2'b00;
    localparam logic [1:0] TRANS_BUSY   = 2'b01;
    localparam logic [1:0] TRANS_NONSEQ = 2'b10;

    localparam int STIM_IDLE = 0;
    localparam int STIM_RANDOM = 1;
    localparam int STIM_SMALL = 2;
    localparam int STIM_EXTREME = 3;
    localparam int STIM_ALTERNATE = 4;
    localparam int STIM_CONSTANT = 5;
    localparam int STIM_PAIR = 6;
    localparam int WINDOW_HISTORY = 8;

    typedef logic [TAPS*64-1:0] tap_word_t;
    typedef logic [FIELDS*12-1:0] avg_word_t;
    typedef logic [LANES*24-1:0] block_t;
    typedef logic [LANES*28-1:0] output_t;

    typedef struct packed {
        tap_word_t taps;
        int        lo;
        int        hi;
        int        id;
    } tap_event_t;

    typedef struct packed {
        logic [7:0] state;
        int         lo;
        int         hi;
    } state_event_t;

    typedef struct packed {
        avg_word_t word;
        int        stamp;
        logic      definite;
    } avg_candidate_t;

    typedef struct packed {
        logic        write;
        logic [1:0]  trans;
        logic [2:0]  size;
        logic [15:0] addr;
        logic [31:0] wdata;
    } ahb_op_t;

    typedef struct packed {
        logic [31:0] rdata;
        logic        error;
        int          waits;
        int          start_edge;
        int          end_edge;
        int          accept_ps;
        int          end_ps;
    } ahb_result_t;

    // Clocks
    real  sample_period_ns;
    real  fabric_period_ns;
    logic clk_sample;
    logic clk_fabric;

    // Ports
    logic        rst_sample_n;
    logic        rst_fabric_n;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    wire  [7:0]  scan_out;
    logic [7:0]  tune_state;
    logic        adc_valid;
    logic [11:0] adc_i [LANES];
    logic [11:0] adc_q [LANES];
    wire         dec_valid;
    wire  [13:0] dec_i [LANES];
    wire  [13:0] dec_q [LANES];
    logic        ahb_hsel;
    logic [15:0] ahb_haddr;
    logic [1:0]  ahb_htrans;
    logic        ahb_hwrite;
    logic [2:0]  ahb_hsize;
    logic [31:0] ahb_hwdata;
    wire         ahb_hready;
    wire  [31:0] ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    logic        hready_hold_low;

    // Single-slave bus, so the slave's ready is the bus ready
    assign ahb_hready = ahb_hreadyout & ~hready_hold_low;

    warthog_imc dut (
        .clk_sample    (clk_sample),
        .clk_fabric    (clk_fabric),
        .rst_sample_n  (rst_sample_n),
        .rst_fabric_n  (rst_fabric_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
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
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp)
    );

    // Run state
    string       test_name;
    int unsigned seed;
    int          error_count;
    int          edge_count;
    int          fabric_count;
    int          max_edges;
    logic        check_enable;
    int          longest_wait;
    int          blocks_checked;
    int          lines_checked;
    int          transfers_done;

    // Sample stimulus
    int          stim_mode;
    int          valid_percent;
    int          gap_request;
    int          idle_left;
    logic [7:0]  tune_next;
    logic        rst_sample_next;
    logic        fir_unchecked;
    logic        in_sample_reset;
    int          sample_fall_ps;
    int          sample_rise_ps;
    logic        fabric_fall_flag;
    logic        bist_running;
    int          load_slack;
    logic [7:0]  cur_state;
    logic [31:0] stim_rng;
    logic [31:0] test_rng;
    block_t      directed_block [$];
    logic        directed_valid [$];
    block_t      model_prev;
    block_t      pattern_block [2];
    int          guard_lo;
    int          guard_hi;

    // Blocks driven, by capture edge
    logic        ring_valid [RING];
    logic        ring_checked [RING];
    logic        ring_qualified [RING];
    logic        ring_delta [RING];
    int          ring_edge [RING];
    block_t      ring_block [RING];
    block_t      ring_prev [RING];
    logic [7:0]  ring_tune [RING];

    // Output expectations around a sample reset
    int          either_lo;
    int          either_hi;
    int          zero_lo;
    int          zero_hi;
    output_t     hold_out;

    // Tap model
    tap_word_t   sram_tap [LANES][256];
    tap_event_t  tap_events [LANES][$];
    state_event_t state_events [$];
    int          event_id;
    int          commit_id [LANES];
    logic [7:0]  commit_state [LANES];
    tap_word_t   commit_old [LANES];
    logic [31:0] ctrl_value;

    // Tap invariants under cross-coupled updates
    logic signed [17:0] inv_sum [LANES][256][TAPS];
    logic signed [17:0] inv_diff [LANES][256][TAPS];

    // Average model from the observed outputs, windows of 2 to 8 blocks
    logic        avg_model_on;
    int          avg_gain;
    int          avg_window;
    int          window_fill;
    int          window_head;
    longint      window_corr [WINDOW_HISTORY][FIELDS];
    logic [7:0]  window_states [WINDOW_HISTORY][4];
    int          window_state_count [WINDOW_HISTORY];
    output_t     obs_prev;
    avg_candidate_t avg_cands [256][$];

    // Updates of known size: every lane's output must come from its base taps after a whole
    // number of updates, and all lanes must take the same updates
    logic        delta_on;
    logic        delta_zero_ok;
    int          delta_jump;
    tap_word_t   delta_base;
    tap_word_t   delta_other;
    int          delta_seen [LANES];
    int          delta_split;
    int          delta_run;
    int          delta_sure;
    int          delta_sure_from;
    int          delta_sure_to;
    int          delta_possible;
    int          delta_possible_from;
    int          delta_possible_to;

    // Case files
    logic        case_active;
    logic        case_start_request;
    int          case_start;
    int          case_lines;
    int          case_expected_lines;
    logic [7:0]  case_tune [$];
    logic        case_valid [$];
    block_t      case_block [$];
    logic        exp_valid [$];
    output_t     exp_out [$];
    logic [15:0] setup_addr [$];
    logic [31:0] setup_data [$];
    logic [15:0] final_addr [$];
    logic [31:0] final_data [$];
    int          latency_fifo [$];
    int          latency_min;
    int          latency_max;
    int          sustained_first;
    int          sustained_last;
    int          sustained_valid;

    // AHB-Lite master
    ahb_op_t     ahb_ops [$];
    ahb_result_t ahb_results [$];
    logic        ahb_start_aligned;
    logic        mon_data_phase;
    logic        mon_error_first;
    int          mon_waits;

    // Port-level references of the pending and bus-reset runs
    logic        window_reference_on;
    logic        lane_agree_on;
    logic        probe_on;

    // Every task and function sits in one class: Verilator inlines module
    // tasks at each call, which makes the bench too large to compile.
    class bench;

        // ------------------------------------------------------------------
        // Helpers
        // ------------------------------------------------------------------

        function automatic logic [31:0] xorshift(input logic [31:0] value);
            logic [31:0] x;
            x = value;
            x = x ^ (x << 13);
            x = x ^ (x >> 17);
            x = x ^ (x << 5);
            return x;
        endfunction

        function automatic logic [31:0] test_random();
            test_rng = xorshift(test_rng);
            return test_rng;
        endfunction

        function automatic logic [31:0] stim_random();
            stim_rng = xorshift(stim_rng);
            return stim_rng;
        endfunction

        function automatic int test_range(input int low, input int high);
            return low + int'(test_random() % (high - low + 1));
        endfunction

        function automatic void finish_run();
            $display("summary: %0d sample edges, %0d blocks checked against the filter, %0d case lines, %0d AHB-Lite transfers, longest data phase %0d wait states, %0d errors",
                     edge_count, blocks_checked, lines_checked, transfers_done, longest_wait, error_count);
            if (error_count == 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL");
            $finish;
        endfunction

        function automatic void fail(input string message);
            error_count = error_count + 1;
            $display("ERROR at sample edge %0d, fabric edge %0d: %s", edge_count, fabric_count, message);
            if (error_count >= ERROR_LIMIT) begin
                $display("stopping after %0d errors", error_count);
                finish_run();
            end
        endfunction

        function automatic logic signed [13:0] sat14(input longint value);
            if (value > 8191)
                return 14'sd8191;
            if (value < -8192)
                return -14'sd8192;
            return value[13:0];
        endfunction

        function automatic longint sat_range(input longint value, input int bits);
            longint top;
            top = (longint'(1) <<< (bits - 1)) - 1;
            if (value > top)
                return top;
            if (value < -top - 1)
                return -top - 1;
            return value;
        endfunction

        function automatic logic signed [11:0] block_i(input block_t block, input int lane);
            return block[24*lane +: 12];
        endfunction

        function automatic logic signed [11:0] block_q(input block_t block, input int lane);
            return block[24*lane+12 +: 12];
        endfunction

        function automatic logic signed [13:0] out_i(input output_t out, input int lane);
            return out[28*lane +: 14];
        endfunction

        function automatic logic signed [13:0] out_q(input output_t out, input int lane);
            return out[28*lane+14 +: 14];
        endfunction

        function automatic logic [15:0] tap_addr(input int lane, input logic [7:0] state, input int word);
            logic [15:0] a;
            a = 16'h0000;
            a[14:13] = lane[1:0];
            a[12:5] = state;
            a[4:2] = word[2:0];
            return a;
        endfunction

        function automatic logic [15:0] avg_addr(input logic [7:0] state, input int word);
            logic [15:0] a;
            a = 16'h8000;
            a[13:6] = state;
            a[5:2] = word[3:0];
            return a;
        endfunction

        function automatic logic [15:0] coef(input tap_word_t taps, input int tap, input int index);
            return taps[64*tap + 16*index +: 16];
        endfunction

        function automatic tap_word_t random_taps(input int magnitude);
            tap_word_t taps;
            for (int k = 0; k < TAPS * 4; k++)
                taps[16*k +: 16] = 16'(test_range(-magnitude, magnitude));
            return taps;
        endfunction

        function automatic tap_word_t uniform_taps(input logic [15:0] value);
            tap_word_t taps;
            for (int k = 0; k < TAPS * 4; k++)
                taps[16*k +: 16] = value;
            return taps;
        endfunction

        function automatic tap_word_t identity_taps();
            tap_word_t taps;
            taps = '0;
            taps[15:0] = 16'd16384;
            taps[63:48] = 16'd16384;
            return taps;
        endfunction

        function automatic avg_word_t random_avgs();
            avg_word_t word;
            for (int f = 0; f < FIELDS; f++)
                word[12*f +: 12] = 12'(test_random());
            return word;
        endfunction

        function automatic block_t uniform_block(input logic [11:0] value);
            block_t block;
            for (int k = 0; k < LANES * 2; k++)
                block[12*k +: 12] = value;
            return block;
        endfunction

        // Filter one lane: y = sat14((sum + 2^11) >> 12)
        function automatic logic [27:0] fir_lane(input tap_word_t taps, input int lane, input block_t cur, input block_t prev);
            longint acc_i;
            longint acc_q;
            logic signed [11:0] xi;
            logic signed [11:0] xq;
            logic signed [15:0] m_ii;
            logic signed [15:0] m_iq;
            logic signed [15:0] m_qi;
            logic signed [15:0] m_qq;
            int k;
            acc_i = 0;
            acc_q = 0;
            for (int t = 0; t < TAPS; t++) begin
                k = lane - t;
                if (k >= 0) begin
                    xi = block_i(cur, k);
                    xq = block_q(cur, k);
                end else begin
                    xi = block_i(prev, k + LANES);
                    xq = block_q(prev, k + LANES);
                end
                m_ii = coef(taps, t, 0);
                m_iq = coef(taps, t, 1);
                m_qi = coef(taps, t, 2);
                m_qq = coef(taps, t, 3);
                acc_i = acc_i + longint'(m_ii) * longint'(xi) + longint'(m_iq) * longint'(xq);
                acc_q = acc_q + longint'(m_qi) * longint'(xi) + longint'(m_qq) * longint'(xq);
            end
            return {sat14((acc_q + 2048) >>> 12), sat14((acc_i + 2048) >>> 12)};
        endfunction

        function automatic output_t observed_output();
            output_t out;
            for (int lane = 0; lane < LANES; lane++) begin
                out[28*lane +: 14] = dec_i[lane];
                out[28*lane+14 +: 14] = dec_q[lane];
            end
            return out;
        endfunction

        function automatic string lane_text(input output_t out, input int lane);
            return $sformatf("(%0d, %0d)", out_i(out, lane), out_q(out, lane));
        endfunction

        // ------------------------------------------------------------------
        // Tap and state timeline
        // ------------------------------------------------------------------

        function automatic int push_tap_event(input int lane, input tap_word_t taps, input int lo, input int hi, input int id);
            tap_event_t ev;
            ev.taps = taps;
            ev.lo = lo;
            ev.hi = hi;
            ev.id = id;
            tap_events[lane].push_back(ev);
            return id;
        endfunction

        function automatic int new_event_id();
            event_id = event_id + 1;
            return event_id;
        endfunction

        function automatic void push_state_event(input logic [7:0] state, input int lo, input int hi);
            state_event_t ev;
            ev.state = state;
            ev.lo = lo;
            ev.hi = hi;
            state_events.push_back(ev);
        endfunction

        // Fix the taps one lane holds from an edge on
        function automatic void define_taps(input int lane, input tap_word_t taps, input int at_edge);
            void'(push_tap_event(lane, taps, at_edge, at_edge, new_event_id()));
        endfunction

        function automatic void note_load(input logic [7:0] state, input int lo, input int hi);
            int id;
            for (int lane = 0; lane < LANES; lane++) begin
                if (commit_id[lane] >= 0 && commit_state[lane] == state) begin
                    void'(push_tap_event(lane, commit_old[lane], lo, hi, new_event_id()));
                    void'(push_tap_event(lane, sram_tap[lane][state], lo, FOREVER, commit_id[lane]));
                end else begin
                    id = new_event_id();
                    void'(push_tap_event(lane, sram_tap[lane][state], lo, hi, id));
                end
            end
            push_state_event(state, lo, hi);
        endfunction

        // The lanes sample tune_load at T+2, and blocks with edge 1 in the 8 edges from there are not qualified.
        // Changes closer than that extend the guard of the one before.
        function automatic void note_tune_change(input int at_edge);
            cur_state = tune_state;
            if (in_sample_reset || bist_running)
                return;
            if (guard_lo == FOREVER || guard_hi < at_edge)
                guard_lo = at_edge + 1;
            guard_hi = at_edge + LOAD_GUARD;
            note_load(tune_state, at_edge + 3, at_edge + 3 + load_slack);
        endfunction

        function automatic void prune_events(input int lane, input int at_edge);
            while (tap_events[lane].size() >= 2 && tap_events[lane][1].hi <= at_edge)
                void'(tap_events[lane].pop_front());
        endfunction

        function automatic void prune_state_events(input int at_edge);
            while (state_events.size() >= 2 && state_events[1].hi <= at_edge)
                void'(state_events.pop_front());
        endfunction

        // Start a software commit of one lane's tap word
        function automatic void commit_begin(input int lane, input logic [7:0] state, input tap_word_t word);
            commit_old[lane] = sram_tap[lane][state];
            commit_state[lane] = state;
            sram_tap[lane][state] = word;
            for (int t = 0; t < TAPS; t++) begin
                inv_sum[lane][state][t] = 18'(signed'(coef(word, t, 0))) + 18'(signed'(coef(word, t, 3)));
                inv_diff[lane][state][t] = 18'(signed'(coef(word, t, 1))) - 18'(signed'(coef(word, t, 2)));
            end
            commit_id[lane] = new_event_id();
            if (state == cur_state && !bist_running && !in_sample_reset)
                void'(push_tap_event(lane, word, edge_count - 1, FOREVER, commit_id[lane]));
        endfunction

        function automatic void commit_end(input int lane, input logic accepted);
            int k;
            if (!accepted)
                sram_tap[lane][commit_state[lane]] = commit_old[lane];
            k = 0;
            while (k < tap_events[lane].size()) begin
                if (tap_events[lane][k].id == commit_id[lane]) begin
                    if (accepted) begin
                        tap_events[lane][k].hi = edge_count + COMMIT_SLACK;
                        k = k + 1;
                    end else begin
                        tap_events[lane].delete(k);
                    end
                end else begin
                    k = k + 1;
                end
            end
            commit_id[lane] = -1;
        endfunction

        // ------------------------------------------------------------------
        // Sample driver
        // ------------------------------------------------------------------

        function automatic logic [11:0] random_sample(input int mode);
            logic [31:0] r;
            r = stim_random();
            case (mode)
                STIM_SMALL:
                    return 12'(int'(r % 129) - 64);
                STIM_EXTREME:
                    return r[0] ? 12'h800 : 12'h7ff;
                default: begin
                    if (r[2:0] == 3'd0)
                        return 12'h800;
                    if (r[2:0] == 3'd1)
                        return 12'h7ff;
                    return r[31:20];
                end
            endcase
        endfunction

        function automatic void note_sample_reset_fall(input int fall_edge);
            in_sample_reset = 1'b1;
            sample_fall_ps = int'($realtime * 1000.0);
            model_prev = '0;
            if (test_mode) begin
                either_lo = fall_edge;
                either_hi = fall_edge;
                zero_lo = fall_edge + 1;
            end else begin
                either_lo = fall_edge + 2;
                either_hi = fall_edge + 3;
                zero_lo = fall_edge + 4;
            end
            zero_hi = FOREVER;
            window_fill = 0;
            avg_model_on = 1'b0;
            ctrl_value = CTRL_RESET;
            for (int lane = 0; lane < LANES; lane++)
                if (commit_id[lane] >= 0)
                    commit_end(lane, 1'b1);
        endfunction

        function automatic void note_sample_reset_rise(input int rise_edge);
            in_sample_reset = 1'b0;
            sample_rise_ps = int'($realtime * 1000.0);
            zero_hi = rise_edge + 3;
            idle_left = IDLE_AFTER_RESET;
            cur_state = tune_next;
            note_load(tune_next, rise_edge + 2, rise_edge + IDLE_AFTER_RESET);
        endfunction

        function automatic void drive_next();
            int     e;
            int     line;
            logic   valid;
            block_t block;
            e = edge_count + 1;

            // Apply the reset pin
            if (rst_sample_n && !rst_sample_next) begin
                rst_sample_n = 1'b0;
                note_sample_reset_fall(edge_count);
            end else if (!rst_sample_n && rst_sample_next) begin
                rst_sample_n = 1'b1;
                note_sample_reset_rise(edge_count);
            end

            // Start a case on request
            if (case_start_request) begin
                case_start_request = 1'b0;
                case_active = 1'b1;
                case_start = e;
            end
            line = case_active ? e - case_start : -1;
            if (line >= 0 && line < case_lines)
                tune_next = case_tune[line];

            // Apply the tuning state
            if (tune_state !== tune_next) begin
                tune_state = tune_next;
                note_tune_change(e);
            end

            // Choose the block
            valid = 1'b0;
            block = '0;
            if (line >= 0) begin
                if (line < case_lines) begin
                    valid = case_valid[line];
                    block = case_block[line];
                    if (valid)
                        latency_fifo.push_back(e);
                end
            end else if (!rst_sample_n || in_sample_reset || idle_left > 0) begin
                if (idle_left > 0)
                    idle_left = idle_left - 1;
            end else if (gap_request > 0) begin
                gap_request = gap_request - 1;
            end else if (directed_block.size() > 0) begin
                valid = directed_valid.pop_front();
                block = directed_block.pop_front();
            end else if (stim_mode == STIM_ALTERNATE) begin
                valid = 1'b1;
                block = uniform_block(e[0] ? 12'h800 : 12'h7ff);
            end else if (stim_mode == STIM_CONSTANT || stim_mode == STIM_PAIR) begin
                valid = 1'b1;
                block = pattern_block[stim_mode == STIM_PAIR ? e % 2 : 0];
            end else if (stim_mode != STIM_IDLE) begin
                valid = int'(stim_random() % 100) < valid_percent;
                for (int k = 0; k < LANES * 2; k++)
                    block[12*k +: 12] = random_sample(stim_mode);
            end
            if (!valid && line < 0)
                block = '0;

            adc_valid = valid;
            for (int lane = 0; lane < LANES; lane++) begin
                adc_i[lane] = block[24*lane +: 12];
                adc_q[lane] = block[24*lane+12 +: 12];
            end

            // Record it for the output check
            ring_edge[e % RING] = e;
            ring_valid[e % RING] = valid;
            ring_checked[e % RING] = !fir_unchecked && !case_active;
            ring_qualified[e % RING] = e < guard_lo || e > guard_hi;
            ring_delta[e % RING] = delta_on && fir_unchecked && !case_active;
            ring_block[e % RING] = block;
            ring_prev[e % RING] = model_prev;
            ring_tune[e % RING] = tune_state;
            if (valid)
                model_prev = block;
        endfunction





        // ------------------------------------------------------------------
        // Output check
        // ------------------------------------------------------------------

        function automatic int tap_candidates(input int lane, input int at_edge, output tap_word_t list [8]);
            int definite;
            int count;
            prune_events(lane, at_edge);
            definite = 0;
            for (int k = 0; k < tap_events[lane].size(); k++)
                if (tap_events[lane][k].hi <= at_edge)
                    definite = k;
            count = 0;
            if (tap_events[lane].size() == 0)
                return 0;
            list[0] = tap_events[lane][definite].taps;
            count = 1;
            for (int k = definite + 1; k < tap_events[lane].size() && count < 8; k++)
                if (tap_events[lane][k].lo <= at_edge) begin
                    list[count] = tap_events[lane][k].taps;
                    count = count + 1;
                end
            return count;
        endfunction

        function automatic int state_candidates(input int at_edge, output logic [7:0] list [4]);
            int definite;
            int count;
            prune_state_events(at_edge);
            if (state_events.size() == 0)
                return 0;
            definite = 0;
            for (int k = 0; k < state_events.size(); k++)
                if (state_events[k].hi <= at_edge)
                    definite = k;
            list[0] = state_events[definite].state;
            count = 1;
            for (int k = definite + 1; k < state_events.size() && count < 4; k++)
                if (state_events[k].lo <= at_edge) begin
                    list[count] = state_events[k].state;
                    count = count + 1;
                end
            return count;
        endfunction

        // Check the block captured at edge c against every tap set the lane may hold
        function automatic logic match_block(input int c, input output_t seen, input logic report);
            tap_word_t list [8];
            int        count;
            logic      ok;
            logic      lane_ok;
            logic [27:0] expected;
            logic [27:0] first;
            int        idx;
            idx = c % RING;
            ok = 1'b1;
            for (int lane = 0; lane < LANES; lane++) begin
                count = tap_candidates(lane, c, list);
                lane_ok = 1'b0;
                first = '0;
                for (int k = 0; k < count; k++) begin
                    expected = fir_lane(list[k], lane, ring_block[idx], ring_prev[idx]);
                    if (k == 0)
                        first = expected;
                    if (expected == seen[28*lane +: 28])
                        lane_ok = 1'b1;
                end
                if (!lane_ok) begin
                    ok = 1'b0;
                    if (report)
                        fail($sformatf("dec lane %0d after edge %0d (block of edge %0d): expected (%0d, %0d)%s, seen %s",
                                       lane, c + LATENCY, c, signed'(first[13:0]), signed'(first[27:14]),
                                       count > 1 ? $sformatf(" or %0d other tap sets", count - 1) : "",
                                       lane_text(seen, lane)));
                end
            end
            return ok;
        endfunction

        function automatic logic outputs_zero(input output_t seen);
            return seen == '0;
        endfunction

        // Correlation products of one observed block, by field
        function automatic void block_correlation(input output_t cur, input output_t prev, output longint corr [FIELDS]);
            longint yi;
            longint yq;
            longint li;
            longint lq;
            int k;
            int f;
            for (int lane = 0; lane < LANES; lane++) begin
                yi = longint'(out_i(cur, lane));
                yq = longint'(out_q(cur, lane));
                for (int t = 0; t < TAPS; t++) begin
                    k = lane - t;
                    if (k >= 0) begin
                        li = longint'(out_i(cur, k));
                        lq = longint'(out_q(cur, k));
                    end else begin
                        li = longint'(out_i(prev, k + LANES));
                        lq = longint'(out_q(prev, k + LANES));
                    end
                    f = (lane * TAPS + t) * 2;
                    corr[f] = yi * li - yq * lq;
                    corr[f + 1] = yi * lq + yq * li;
                end
            end
        endfunction

        function automatic void push_avg_candidate(input logic [7:0] state, input avg_candidate_t cand);
            avg_cands[state].push_back(cand);
            if (avg_cands[state].size() > 600)
                void'(avg_cands[state].pop_front());
        endfunction

        // Add the average word a window of the last 2^K qualified blocks would leave
        function automatic void note_window(input int at_edge, input int c, input logic qualified);
            longint corr [FIELDS];
            longint sum;
            longint scaled;
            longint average;
            avg_word_t word;
            logic [7:0] states [4];
            int count;
            int length;
            int first;
            avg_candidate_t cand;
            logic known;
            block_correlation(observed_output(), obs_prev, corr);
            count = state_candidates(c, states);
            if (!qualified) begin
                window_fill = 0;
                return;
            end

            // Keep the block
            for (int f = 0; f < FIELDS; f++)
                window_corr[window_head][f] = corr[f];
            window_states[window_head] = states;
            window_state_count[window_head] = count;
            window_head = (window_head + 1) % WINDOW_HISTORY;
            if (window_fill < WINDOW_HISTORY)
                window_fill = window_fill + 1;
            length = 1 << avg_window;
            if (window_fill < length)
                return;

            // Scale the window sums into the 12-bit averages
            first = (window_head - length + WINDOW_HISTORY) % WINDOW_HISTORY;
            for (int f = 0; f < FIELDS; f++) begin
                sum = 0;
                for (int k = 0; k < length; k++)
                    sum = sum + window_corr[(first + k) % WINDOW_HISTORY][f];
                scaled = sat_range((sum + (longint'(1) <<< (avg_window + 11))) >>> (avg_window + 12), 16);
                average = sat_range(((scaled <<< avg_gain) + 8) >>> 4, 12);
                word[12*f +: 12] = average[11:0];
            end
            cand.word = word;
            cand.stamp = at_edge;
            cand.definite = window_state_count[first] == 1 && count == 1 && window_states[first][0] == states[0];

            // File it under every state the first and the last block may have had
            for (int k = 0; k < window_state_count[first]; k++)
                push_avg_candidate(window_states[first][k], cand);
            for (int j = 0; j < count; j++) begin
                known = 1'b0;
                for (int k = 0; k < window_state_count[first]; k++)
                    if (window_states[first][k] == states[j])
                        known = 1'b1;
                if (!known)
                    push_avg_candidate(states[j], cand);
            end
        endfunction

        function automatic void check_case_line(input int e);
            int line;
            output_t seen;
            line = e - case_start;
            seen = observed_output();
            lines_checked = lines_checked + 1;
            if (dec_valid !== exp_valid[line])
                fail($sformatf("case line %0d: dec_valid expected %0b, seen %0b", line, exp_valid[line], dec_valid));
            for (int lane = 0; lane < LANES; lane++)
                if (seen[28*lane +: 28] !== exp_out[line][28*lane +: 28])
                    fail($sformatf("case line %0d: dec lane %0d expected %s, seen %s",
                                   line, lane, lane_text(exp_out[line], lane), lane_text(seen, lane)));
        endfunction

        function automatic void note_case_output(input int e);
            int in_edge;
            if (!dec_valid)
                return;
            if (sustained_first < 0)
                sustained_first = e;
            sustained_last = e;
            sustained_valid = sustained_valid + 1;
            if (latency_fifo.size() == 0) begin
                fail("dec_valid high with no valid block in flight");
                return;
            end
            in_edge = latency_fifo.pop_front();
            if (e - in_edge < latency_min)
                latency_min = e - in_edge;
            if (e - in_edge > latency_max)
                latency_max = e - in_edge;
        endfunction

        function automatic void check_outputs(input int e);
            output_t seen;
            int      c;
            int      idx;
            logic    normal_ok;
            seen = observed_output();
            if (!check_enable)
                return;
            if ($isunknown(dec_valid) || $isunknown(seen)) begin
                fail("dec_ outputs unknown");
                return;
            end

            // Case lines come from the expected file
            if (case_active && e >= case_start && e < case_start + case_expected_lines) begin
                check_case_line(e);
                note_case_output(e);
                if (dec_valid)
                    hold_out = seen;
                return;
            end
            if (case_active && e >= case_start)
                note_case_output(e);

            // Around a sample reset the outputs clear
            if (e >= either_lo && e <= either_hi) begin
                if (!dec_valid && outputs_zero(seen)) begin
                    hold_out = '0;
                    return;
                end
            end else if (e >= zero_lo && e <= zero_hi) begin
                if (dec_valid || !outputs_zero(seen))
                    fail($sformatf("dec_ outputs not cleared by the sample reset after edge %0d: dec_valid %0b, lane 0 %s, lane 3 %s",
                                   e, dec_valid, lane_text(seen, 0), lane_text(seen, 3)));
                hold_out = '0;
                obs_prev = '0;
                window_fill = 0;
                return;
            end

            // Otherwise the block captured 6 edges before decides
            c = e - LATENCY;
            idx = ((c % RING) + RING) % RING;
            if (c < 0 || ring_edge[idx] != c)
                return;
            if (!ring_valid[idx]) begin
                if (dec_valid)
                    fail($sformatf("dec_valid high after edge %0d with no valid block at edge %0d", e, c));
                else if (seen !== hold_out)
                    fail($sformatf("dec_ data moved while dec_valid low after edge %0d: held %s, seen %s",
                                   e, lane_text(hold_out, 0), lane_text(seen, 0)));
                return;
            end
            if (!dec_valid) begin
                fail($sformatf("dec_valid low after edge %0d for the valid block of edge %0d", e, c));
                return;
            end
            if (ring_checked[idx]) begin
                normal_ok = match_block(c, seen, 1'b1);
                blocks_checked = blocks_checked + 1;
                if (normal_ok && avg_model_on)
                    note_window(e, c, ring_qualified[idx]);
                else
                    window_fill = 0;
            end else begin
                if (ring_delta[idx])
                    delta_match(c, seen);
                window_fill = 0;
            end
            if (window_reference_on)
                reference_block(c, seen);
            if (probe_on)
                probe_block(c, seen);
            if (lane_agree_on && ring_checked[idx])
                lanes_agree(c, seen);
            obs_prev = seen;
            hold_out = seen;
        endfunction


        // ------------------------------------------------------------------
        // AHB-Lite monitor
        // ------------------------------------------------------------------

        function automatic void monitor_step();
            if (!rst_fabric_n) begin
                if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
                    fail("ahb_hreadyout low or ahb_hresp high while rst_fabric_n is low");
                mon_data_phase = 1'b0;
                mon_error_first = 1'b0;
                mon_waits = 0;
                return;
            end
            if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
                fail("ahb_hreadyout or ahb_hresp unknown");
                return;
            end
            if (mon_error_first && !(ahb_hresp && ahb_hreadyout))
                fail("ERROR response without its second cycle");
            if (mon_data_phase) begin
                if (!ahb_hreadyout) begin
                    mon_waits = mon_waits + 1;
                    if (mon_waits > longest_wait)
                        longest_wait = mon_waits;
                    if (mon_waits == WAIT_LIMIT + 1)
                        fail($sformatf("AHB-Lite data phase at 0x%04h longer than %0d wait states", ahb_haddr, WAIT_LIMIT));
                end else if (ahb_hresp && !mon_error_first) begin
                    fail("ERROR response without its first cycle");
                end
            end else if (!ahb_hreadyout || ahb_hresp) begin
                fail("ahb_hreadyout low or ahb_hresp high outside a data phase");
            end
            mon_error_first = ahb_hresp && !ahb_hreadyout;
            if (ahb_hready) begin
                mon_data_phase = ahb_hsel && ahb_htrans[1];
                mon_waits = 0;
            end
        endfunction


        // ------------------------------------------------------------------
        // AHB-Lite master
        // ------------------------------------------------------------------

        task automatic drive_address(input ahb_op_t op);
            ahb_hsel = 1'b1;
            ahb_htrans = op.trans;
            ahb_haddr = op.addr;
            ahb_hwrite = op.write;
            ahb_hsize = op.size;
        endtask

        task automatic drive_bus_idle();
            ahb_hsel = 1'b0;
            ahb_htrans = TRANS_IDLE;
            ahb_hwrite = 1'b0;
            ahb_hsize = 3'd2;
        endtask

        // Time of the last clock edge in ps
        function automatic int now_ps();
            return int'(($realtime - DRIVE_NS) * 1000.0);
        endfunction

        // Run the queued transfers back to back, each address phase beside the previous data phase
        task automatic ahb_run();
            int   n;
            int   next_op;
            int   data_op;
            logic ready;
            logic resp;
            logic [31:0] rdata;
            ahb_result_t blank;
            n = ahb_ops.size();
            next_op = 0;
            data_op = -1;
            blank = '0;
            ahb_results.delete();
            for (int k = 0; k < n; k++)
                ahb_results.push_back(blank);
            if (!ahb_start_aligned) begin
                @(posedge clk_fabric);
                #(DRIVE_NS);
            end
            ahb_start_aligned = 1'b0;
            drive_address(ahb_ops[0]);
            ahb_results[0].start_edge = edge_count;
            while (1) begin
                @(negedge clk_fabric);
                ready = ahb_hreadyout;
                resp = ahb_hresp;
                rdata = ahb_hrdata;
                @(posedge clk_fabric);
                #(DRIVE_NS);
                if (ready !== 1'b1) begin
                    if (data_op >= 0) begin
                        ahb_results[data_op].waits = ahb_results[data_op].waits + 1;
                        if (ahb_results[data_op].waits > HANG_LIMIT) begin
                            fail($sformatf("AHB-Lite transfer at 0x%04h hangs", ahb_ops[data_op].addr));
                            finish_run();
                        end
                    end
                    continue;
                end
                if (data_op >= 0) begin
                    transfers_done = transfers_done + 1;
                    ahb_results[data_op].rdata = rdata;
                    ahb_results[data_op].error = resp;
                    ahb_results[data_op].end_edge = edge_count;
                    ahb_results[data_op].end_ps = now_ps();
                end
                if (next_op < n) begin
                    data_op = next_op;
                    next_op = next_op + 1;
                    ahb_results[data_op].accept_ps = now_ps();
                    ahb_hwdata = ahb_ops[data_op].write ? ahb_ops[data_op].wdata : 32'h0;
                end else begin
                    data_op = -1;
                end
                if (next_op < n) begin
                    drive_address(ahb_ops[next_op]);
                    ahb_results[next_op].start_edge = edge_count;
                end else begin
                    drive_bus_idle();
                end
                if (data_op < 0)
                    break;
            end
        endtask

        function automatic ahb_op_t make_op(input logic write, input logic [15:0] addr, input logic [31:0] wdata);
            ahb_op_t op;
            op.write = write;
            op.trans = TRANS_NONSEQ;
            op.size = 3'd2;
            op.addr = addr;
            op.wdata = wdata;
            return op;
        endfunction

        task automatic ahb_single(input ahb_op_t op, output ahb_result_t result);
            ahb_ops.delete();
            ahb_ops.push_back(op);
            ahb_run();
            result = ahb_results[0];
        endtask

        task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data, output logic error);
            ahb_result_t r;
            ahb_single(make_op(1'b0, addr, 32'h0), r);
            data = r.rdata;
            error = r.error;
        endtask

        task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data, output logic error);
            ahb_result_t r;
            ahb_single(make_op(1'b1, addr, data), r);
            error = r.error;
        endtask

        task automatic read_ok(input logic [15:0] addr, output logic [31:0] data);
            logic error;
            ahb_read(addr, data, error);
            if (error)
                fail($sformatf("read of 0x%04h ended ERROR", addr));
        endtask

        task automatic write_ok(input logic [15:0] addr, input logic [31:0] data);
            logic error;
            ahb_write(addr, data, error);
            if (error)
                fail($sformatf("write of 0x%04h ended ERROR", addr));
        endtask

        task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
            logic [31:0] data;
            logic error;
            ahb_read(addr, data, error);
            if (error)
                fail($sformatf("%s: read of 0x%04h ended ERROR", what, addr));
            else if (data !== expected)
                fail($sformatf("%s: read of 0x%04h expected 0x%08h, seen 0x%08h", what, addr, expected, data));
        endtask

        task automatic expect_error(input logic write, input logic [15:0] addr, input logic [2:0] size, input string what);
            ahb_op_t op;
            ahb_result_t r;
            op = make_op(write, addr, 32'hFFFFFFFF);
            op.size = size;
            ahb_single(op, r);
            if (!r.error)
                fail($sformatf("%s: %s of 0x%04h size %0d ended OKAY, expected ERROR", what, write ? "write" : "read", addr, size));
        endtask

        task automatic write_ctrl(input logic [31:0] value);
            write_ok(ADDR_CTRL, value);
            ctrl_value = value;
        endtask

        task automatic write_step(input logic [31:0] value);
            write_ok(ADDR_STEP, value);
        endtask

        // Write a lane's tap word, last word last
        task automatic write_taps(input int lane, input logic [7:0] state, input tap_word_t word);
            logic error;
            for (int w = 0; w < TAP_WORDS - 1; w++)
                write_ok(tap_addr(lane, state, w), word[32*w +: 32]);
            commit_begin(lane, state, word);
            ahb_write(tap_addr(lane, state, TAP_WORDS - 1), word[32*(TAP_WORDS-1) +: 32], error);
            commit_end(lane, !error);
            if (error)
                fail($sformatf("tap commit lane %0d state %0d ended ERROR", lane, state));
        endtask

        task automatic write_taps_all(input logic [7:0] state, input tap_word_t word [LANES]);
            for (int lane = 0; lane < LANES; lane++)
                write_taps(lane, state, word[lane]);
        endtask

        task automatic read_taps(input int lane, input logic [7:0] state, output tap_word_t word, output logic error);
            logic [31:0] data;
            logic        e;
            error = 1'b0;
            word = '0;
            for (int w = 0; w < TAP_WORDS; w++) begin
                ahb_read(tap_addr(lane, state, w), data, e);
                word[32*w +: 32] = data;
                error = error | e;
            end
        endtask

        task automatic expect_taps(input int lane, input logic [7:0] state, input tap_word_t expected, input string what);
            tap_word_t word;
            logic      error;
            read_taps(lane, state, word, error);
            if (error)
                fail($sformatf("%s: tap read lane %0d state %0d ended ERROR", what, lane, state));
            else if (word !== expected)
                fail($sformatf("%s: taps lane %0d state %0d expected %h, seen %h", what, lane, state, expected, word));
        endtask

        task automatic write_avgs(input logic [7:0] state, input avg_word_t word);
            avg_candidate_t cand;
            for (int w = 0; w < AVG_WORDS; w++)
                write_ok(avg_addr(state, w), word[32*w +: 32]);
            cand.word = word;
            cand.stamp = edge_count;
            cand.definite = 1'b1;
            avg_cands[state].push_back(cand);
        endtask

        task automatic read_avgs(input logic [7:0] state, output avg_word_t word, output logic error, output int first_start, output int first_end);
            ahb_result_t r;
            error = 1'b0;
            word = '0;
            first_start = 0;
            first_end = 0;
            for (int w = 0; w < AVG_WORDS; w++) begin
                ahb_single(make_op(1'b0, avg_addr(state, w), 32'h0), r);
                word[32*w +: 32] = r.rdata;
                error = error | r.error;
                if (w == 0) begin
                    first_start = r.start_edge;
                    first_end = r.end_edge;
                end
            end
        endtask

        // A snapshot must equal one word the state held. Only every 2^K-th run of blocks
        // forms a window, so the search starts 2^K + 1 certain words before the read.
        function automatic logic avg_snapshot_known(input logic [7:0] state, input avg_word_t word, input int lo, input int hi);
            int first;
            int definite_seen;
            first = 0;
            definite_seen = 0;
            for (int k = avg_cands[state].size() - 1; k >= 0; k--)
                if (avg_cands[state][k].stamp < lo && avg_cands[state][k].definite) begin
                    definite_seen = definite_seen + 1;
                    if (definite_seen == (1 << avg_window) + 1) begin
                        first = k;
                        break;
                    end
                end
            for (int k = first; k < avg_cands[state].size(); k++)
                if (avg_cands[state][k].stamp <= hi && avg_cands[state][k].word == word)
                    return 1'b1;
            return 1'b0;
        endfunction

        // Describe the nearest word the state held, for a failed snapshot
        function automatic string nearest_avg(input logic [7:0] state, input avg_word_t word, input int hi);
            int    best;
            int    best_count;
            int    count;
            string text;
            best = -1;
            best_count = FIELDS + 1;
            for (int k = 0; k < avg_cands[state].size(); k++) begin
                if (avg_cands[state][k].stamp > hi)
                    continue;
                count = 0;
                for (int f = 0; f < FIELDS; f++)
                    if (avg_cands[state][k].word[12*f +: 12] != word[12*f +: 12])
                        count = count + 1;
                if (count < best_count) begin
                    best = k;
                    best_count = count;
                end
            end
            if (best < 0)
                return "no word known";
            text = $sformatf("nearest word of edge %0d differs in %0d fields:", avg_cands[state][best].stamp, best_count);
            for (int f = 0; f < FIELDS; f++)
                if (avg_cands[state][best].word[12*f +: 12] != word[12*f +: 12])
                    text = {text, $sformatf(" f%0d %0d/%0d", f, signed'(avg_cands[state][best].word[12*f +: 12]), signed'(word[12*f +: 12]))};
            return text;
        endfunction

        task automatic check_avg_snapshot(input logic [7:0] state, input string what);
            avg_word_t word;
            logic      error;
            int        first_start;
            int        first_end;
            read_avgs(state, word, error, first_start, first_end);
            if (error)
                fail($sformatf("%s: average read of state %0d ended ERROR", what, state));
            else if (!avg_snapshot_known(state, word, first_start - 80, first_end))
                fail($sformatf("%s: averages of state %0d read %h, which the state never held (%s)", what, state, word,
                               nearest_avg(state, word, first_end)));
        endtask

        function automatic logic taps_keep_invariants(input int lane, input logic [7:0] state, input tap_word_t word);
            logic signed [17:0] sum;
            logic signed [17:0] diff;
            for (int t = 0; t < TAPS; t++) begin
                sum = 18'(signed'(coef(word, t, 0))) + 18'(signed'(coef(word, t, 3)));
                diff = 18'(signed'(coef(word, t, 1))) - 18'(signed'(coef(word, t, 2)));
                if (sum != inv_sum[lane][state][t] || diff != inv_diff[lane][state][t])
                    return 1'b0;
            end
            return 1'b1;
        endfunction

        // ------------------------------------------------------------------
        // Sequencing helpers
        // ------------------------------------------------------------------

        task automatic wait_edges(input int n);
            repeat (n) @(posedge clk_sample);
        endtask

        task automatic wait_fabric(input int n);
            repeat (n) @(posedge clk_fabric);
        endtask

        // Wait until every block driven so far has reached the output
        task automatic drain_blocks(input int n);
            stim_mode = STIM_IDLE;
            wait (directed_block.size() == 0);
            wait_edges(n);
        endtask

        task automatic push_block(input logic valid, input block_t block);
            directed_valid.push_back(valid);
            directed_block.push_back(block);
        endtask

        task automatic set_tune(input logic [7:0] state);
            tune_next = state;
            wait_edges(1);
        endtask

        // Apply both resets for 32 cycles, release the fabric first, then the sample domain
        task automatic power_on_reset(input logic [7:0] state);
            tune_next = state;
            tune_state = state;
            cur_state = state;
            rst_sample_n = 1'b0;
            rst_sample_next = 1'b0;
            rst_fabric_n = 1'b0;
            note_sample_reset_fall(0);
            either_lo = 2;
            either_hi = 5;
            zero_lo = 6;
            check_enable = 1'b1;
            wait_edges(32);
            @(posedge clk_fabric);
            #(DRIVE_NS);
            rst_fabric_n = 1'b1;
            wait_edges(2);
            rst_sample_next = 1'b1;
            wait_edges(IDLE_AFTER_RESET + 4);
        endtask

        // Hold rst_sample_n low for exactly length clk_sample cycles
        task automatic pulse_sample_reset(input int length);
            @(posedge clk_sample);
            rst_sample_next = 1'b0;
            wait_edges(length);
            rst_sample_next = 1'b1;
            wait_edges(1);
        endtask

        task automatic wait_until_ps(input int time_ps);
            while ($realtime * 1000.0 < time_ps)
                @(posedge clk_fabric);
        endtask

        // Check every register of the map against its value after reset
        task automatic check_register_reset(input string what, input logic [7:0] state);
            expect_read(ADDR_CTRL, CTRL_RESET, {what, ": CTRL"});
            expect_read(ADDR_STEP, 32'h0, {what, ": STEP"});
            expect_read(ADDR_STATUS, {16'h0, state, 8'h08}, {what, ": STATUS"});
            expect_read(ADDR_BIST, 32'h0, {what, ": BIST"});
            expect_read(ADDR_ID, ID_VALUE, {what, ": ID"});
        endtask

        `include "warthog_imc_tb_cases.svh"
        `include "warthog_imc_tb_updates.svh"
        `include "warthog_imc_tb_edges.svh"
        `include "warthog_imc_tb_slots.svh"
        `include "warthog_imc_tb_bist.svh"
        `include "warthog_imc_tb_resets.svh"
        `include "warthog_imc_tb_commits.svh"
        `include "warthog_imc_tb_pending.svh"
        `include "warthog_imc_tb_bus_resets.svh"

    endclass

    bench steps = new;

    // ------------------------------------------------------------------
    // Processes
    // ------------------------------------------------------------------

    initial begin : sample_clock
        sample_period_ns = 7.5;
        if (!$value$plusargs("period_ns=%f", sample_period_ns))
            sample_period_ns = 7.5;
        clk_sample = 1'b0;
        forever begin
            #(sample_period_ns / 2.0);
            clk_sample = ~clk_sample;
        end
    end

    initial begin : fabric_clock
        fabric_period_ns = 10.0;
        clk_fabric = 1'b0;
        #(1.25);
        forever begin
            #(fabric_period_ns / 2.0);
            clk_fabric = ~clk_fabric;
        end
    end

    initial begin : sample_driver
        forever begin
            @(posedge clk_sample);
            edge_count = edge_count + 1;
            if (edge_count > max_edges) begin
                steps.fail($sformatf("watchdog: run exceeded %0d sample edges", max_edges));
                steps.finish_run();
            end
            #(DRIVE_NS);
            steps.drive_next();
        end
    end

    initial begin : fabric_counter
        forever begin
            @(posedge clk_fabric);
            fabric_count = fabric_count + 1;
        end
    end

    initial begin : output_checker
        forever begin
            @(negedge clk_sample);
            steps.check_outputs(edge_count);
        end
    end

    initial begin : ahb_monitor
        forever begin
            @(negedge clk_fabric);
            if (check_enable)
                steps.monitor_step();
        end
    end

    // ------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------

    initial begin : main
        error_count = 0;
        edge_count = 0;
        fabric_count = 0;
        max_edges = 60000;
        check_enable = 1'b0;
        longest_wait = 0;
        blocks_checked = 0;
        lines_checked = 0;
        transfers_done = 0;
        stim_mode = STIM_IDLE;
        valid_percent = 100;
        gap_request = 0;
        idle_left = 0;
        fir_unchecked = 1'b0;
        in_sample_reset = 1'b1;
        bist_running = 1'b0;
        load_slack = 0;
        event_id = 0;
        model_prev = '0;
        guard_lo = FOREVER;
        guard_hi = FOREVER;
        either_lo = FOREVER;
        either_hi = FOREVER;
        zero_lo = FOREVER;
        zero_hi = FOREVER;
        hold_out = '0;
        avg_model_on = 1'b0;
        avg_gain = 0;
        window_fill = 0;
        window_head = 0;
        avg_window = 1;
        obs_prev = '0;
        delta_on = 1'b0;
        delta_zero_ok = 1'b0;
        delta_jump = 0;
        delta_base = '0;
        delta_other = '0;
        delta_split = 0;
        delta_run = 0;
        delta_sure = 0;
        delta_sure_from = FOREVER;
        delta_sure_to = FOREVER;
        delta_possible = 0;
        delta_possible_from = FOREVER;
        delta_possible_to = FOREVER;
        for (int lane = 0; lane < LANES; lane++)
            delta_seen[lane] = 0;
        pattern_block[0] = '0;
        pattern_block[1] = '0;
        case_active = 1'b0;
        case_start_request = 1'b0;
        case_start = 0;
        case_lines = 0;
        case_expected_lines = 0;
        latency_min = FOREVER;
        latency_max = -1;
        sustained_first = -1;
        sustained_last = -1;
        sustained_valid = 0;
        mon_data_phase = 1'b0;
        mon_error_first = 1'b0;
        mon_waits = 0;
        window_reference_on = 1'b0;
        lane_agree_on = 1'b0;
        probe_on = 1'b0;
        ctrl_value = CTRL_RESET;
        hready_hold_low = 1'b0;
        ahb_start_aligned = 1'b0;
        fabric_fall_flag = 1'b0;
        for (int k = 0; k < RING; k++) begin
            ring_edge[k] = -1;
            ring_valid[k] = 1'b0;
            ring_checked[k] = 1'b0;
            ring_qualified[k] = 1'b0;
            ring_delta[k] = 1'b0;
            ring_block[k] = '0;
            ring_prev[k] = '0;
            ring_tune[k] = 8'h0;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            commit_id[lane] = -1;
            commit_state[lane] = 8'h0;
            commit_old[lane] = '0;
            steps.define_taps(lane, '0, 0);
            for (int s = 0; s < 256; s++) begin
                sram_tap[lane][s] = '0;
                for (int t = 0; t < TAPS; t++) begin
                    inv_sum[lane][s][t] = '0;
                    inv_diff[lane][s][t] = '0;
                end
            end
        end
        steps.push_state_event(8'h0, 0, 0);

        // Quiet ports
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 8'h0;
        tune_state = 8'h0;
        tune_next = 8'h0;
        cur_state = 8'h0;
        adc_valid = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
            adc_i[lane] = 12'h0;
            adc_q[lane] = 12'h0;
        end
        steps.drive_bus_idle();
        ahb_haddr = 16'h0;
        ahb_hwdata = 32'h0;
        rst_sample_n = 1'b0;
        rst_sample_next = 1'b0;
        rst_fabric_n = 1'b0;

        test_name = "";
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        seed = 1;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        stim_rng = 32'h2545F491 ^ seed;
        test_rng = 32'h9E3779B9 ^ (seed * 32'd7919);
        #(0.1);
        $display("run %s, seed %0d, clk_sample %0.2f ns, clk_fabric %0.2f ns", test_name, seed, sample_period_ns, fabric_period_ns);

        case (test_name)
            "workload", "adapt_tone", "fir_edges", "window_k12", "small_signal", "tune_storm":
                steps.run_case(test_name);
            "edges":
                steps.test_edges();
            "slots":
                steps.test_slots();
            "restart_commits":
                steps.test_restart_commits();
            "commit_order":
                steps.test_commit_order();
            "bist":
                steps.test_bist();
            // Restart the watchdog's count for each test of a group
            "resets": begin
                steps.test_resets();
                edge_count = 0;
                steps.test_reset_bus();
                edge_count = 0;
                steps.test_first_phase();
            end
            "commits": begin
                steps.test_restart_commits();
                edge_count = 0;
                steps.test_commit_order();
            end
            "pend_states":
                steps.test_pend_states();
            "reset_bus":
                steps.test_reset_bus();
            "first_phase":
                steps.test_first_phase();
            default:
                steps.fail($sformatf("unknown test %s", test_name));
        endcase
        steps.finish_run();
    end

endmodule
