// Correlation average store

module imc_avg_store #(
    parameter int TAPS = 2,
    parameter int FIELDS = 8 * TAPS,
    parameter int SRAMS = (12 * FIELDS + 63) / 64 > 3 ? (12 * FIELDS + 63) / 64 : 3
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,

    input  logic                      corr_valid,
    input  logic                      corr_beat,
    input  logic [7:0]                corr_state,
    input  logic [3:0][TAPS*16-1:0]   corr_data,

    input  logic [2:0]                cfg_gain,
    input  logic [2:0]                cfg_smooth,

    input  logic                      sw_req,
    input  logic                      sw_write,
    input  logic [7:0]                sw_state,
    input  logic [3:0]                sw_word,
    input  logic [31:0]               sw_wdata,
    output logic                      sw_ack,
    output logic [31:0]               sw_rdata,

    input  logic                      mbist_start,
    output logic                      mbist_done,
    output logic [SRAMS-1:0]          mbist_fail,

    output logic                      new_valid,
    output logic [7:0]                new_state,
    output logic [FIELDS-1:0][11:0]   new_fields
);

    localparam int WORD_BITS = 12 * FIELDS;
    localparam int SW_WORDS = 3 * TAPS;
    localparam logic [3:0] LAST_WORD = 4'(SW_WORDS - 1);

    // Select one bus word of a state word
    function automatic logic [31:0] select_word(input logic [WORD_BITS-1:0] word, input logic [3:0] index);
        logic [31:0] result;
        result = '0;
        for (int w = 0; w < SW_WORDS; w++) begin
            if (index == 4'(w)) begin
                result = word[32*w +: 32];
            end
        end
        return result;
    endfunction

    typedef enum logic [1:0] {
        CMD_UPDATE,
        CMD_READ,
        CMD_COMMIT
    } command_t;

    typedef enum logic [2:0] {
        BIST_IDLE,
        BIST_DRAIN,
        BIST_START,
        BIST_SETTLE,
        BIST_RUN
    } bist_state_t;

    // Correlation beats and the pending correlation
    logic                     arrival;
    logic                     first_beat_clk;
    logic                     corr_clk;
    logic [15:0]              first_beat [4][TAPS];
    logic [FIELDS-1:0][15:0]  corr_fields;
    logic                     pend_valid;
    logic [7:0]               pend_state;

    // Command schedule
    logic                     bist_hold;
    logic                     slot_free;
    logic                     snap_hit;
    logic                     sw_needs_command;
    logic                     sw_want;
    command_t                 sw_kind;
    logic                     issue_sw;
    logic                     issue_corr;
    logic                     issue;
    command_t                 issue_kind;
    logic [7:0]               issue_state;
    logic [2:0]               issued_before;
    logic                     sw_wait;
    command_t                 sw_wait_kind;

    // Pipeline stages after the issue edge
    logic                     stage0_valid;
    command_t                 stage0_kind;
    logic [7:0]               stage0_state;
    logic                     stage1_valid;
    command_t                 stage1_kind;
    logic [7:0]               stage1_state;
    logic                     stage1_bypass;
    logic                     stage2_valid;
    command_t                 stage2_kind;
    logic [7:0]               stage2_state;
    logic [2:0]               field_bypass [FIELDS];
    logic                     stage2_writes;

    // Arithmetic
    logic [15:0]              dither;
    logic [15:0]              dither_next;
    logic                     scaled_clk;
    logic [FIELDS-1:0][11:0]  scaled;
    logic [FIELDS-1:0][11:0]  scaled_next;
    logic [FIELDS-1:0]        round_up;
    logic [FIELDS-1:0]        round_up_next;
    logic                     target_clk;
    logic [FIELDS-1:0][12:0]  target_shifted;
    logic [FIELDS-1:0][12:0]  target_shifted_next;
    logic [FIELDS-1:0][6:0]   target_low;
    logic [FIELDS-1:0][6:0]   target_low_next;
    logic [2:0]               scaled_smooth;
    logic [6:0]               dither_mask;
    logic [2:0]               average_smooth [FIELDS];
    logic                     read_clk;
    logic [WORD_BITS-1:0]     read_data;
    logic [WORD_BITS-1:0]     current;
    logic [FIELDS-1:0][11:0]  updated;
    logic                     write_clk;
    logic [WORD_BITS-1:0]     write_data;

    // Software port
    logic                     snap_clk;
    logic [WORD_BITS-1:0]     snapshot;
    logic                     snap_valid;
    logic [7:0]               snap_state;
    logic [SW_WORDS*32-1:0]   staging;

    // SRAM pins and BIST
    logic                     sram_men;
    logic                     sram_wen;
    logic                     sram_ren;
    logic [7:0]               sram_addr;
    logic [SRAMS*64-1:0]      sram_din;
    logic [SRAMS*64-1:0]      sram_dout;
    logic [SRAMS-1:0]         bist_en;
    logic [SRAMS-1:0]         bist_men;
    logic [SRAMS-1:0]         bist_wen;
    logic [SRAMS-1:0]         bist_ren;
    logic [7:0]               bist_addr [SRAMS];
    logic [63:0]              bist_din [SRAMS];
    logic [SRAMS-1:0]         collar_running;
    logic [SRAMS-1:0]         collar_done;
    bist_state_t              bist_state;
    logic [1:0]               bist_count;
    logic                     collar_start;

    // Checks
    logic                     reset_seen = 1'b0;

    // Register beat 0 and take beat 1 from the ports
    assign arrival = corr_valid && corr_beat;

    imc_clock_gate u_gate_first_beat (
        .clk         (clk),
        .enable      (corr_valid && !corr_beat),
        .test_enable (scan_en),
        .gated_clk   (first_beat_clk)
    );

    always_ff @(posedge first_beat_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int lane = 0; lane < 4; lane++) begin
                for (int tap = 0; tap < TAPS; tap++) begin
                    first_beat[lane][tap] <= '0;
                end
            end
        end else begin
            for (int lane = 0; lane < 4; lane++) begin
                for (int tap = 0; tap < TAPS; tap++) begin
                    first_beat[lane][tap] <= corr_data[lane][16*tap +: 16];
                end
            end
        end
    end

    // Hold the newest correlation, which replaces a waiting one
    imc_clock_gate u_gate_corr (
        .clk         (clk),
        .enable      (arrival),
        .test_enable (scan_en),
        .gated_clk   (corr_clk)
    );

    always_ff @(posedge corr_clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_fields <= '0;
        end else begin
            for (int lane = 0; lane < 4; lane++) begin
                for (int tap = 0; tap < TAPS; tap++) begin
                    corr_fields[(lane * TAPS + tap) * 2] <= first_beat[lane][tap];
                    corr_fields[(lane * TAPS + tap) * 2 + 1] <= corr_data[lane][16*tap +: 16];
                end
            end
        end
    end

    // Decide whether a software request needs an SRAM command
    assign snap_hit = snap_valid && (snap_state == sw_state) && (sw_word != 4'd0);
    assign sw_needs_command = sw_req && (sw_write ? (sw_word == LAST_WORD) : !snap_hit);

    // Choose the command: none during BIST, then software, then correlation.
    // Issue nothing at X if a command was issued at X-1 or X-3.
    assign bist_hold = mbist_start || (bist_state != BIST_IDLE);
    assign slot_free = !issued_before[0] && !issued_before[2];
    assign sw_want = sw_wait || sw_needs_command;
    assign sw_kind = sw_wait ? sw_wait_kind : (sw_write ? CMD_COMMIT : CMD_READ);
    assign issue_sw = !bist_hold && slot_free && sw_want;
    assign issue_corr = !bist_hold && slot_free && !sw_want && (pend_valid || arrival);
    assign issue = issue_sw || issue_corr;
    assign issue_kind = issue_sw ? sw_kind : CMD_UPDATE;
    assign issue_state = issue_sw ? sw_state : (arrival ? corr_state : pend_state);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_before <= '0;
            pend_valid <= 1'b0;
            pend_state <= '0;
            sw_wait <= 1'b0;
            sw_wait_kind <= CMD_READ;
        end else begin
            issued_before <= {issued_before[1:0], issue};
            if (bist_hold) begin
                pend_valid <= 1'b0;
            end else if (arrival && !issue_corr) begin
                pend_valid <= 1'b1;
                pend_state <= corr_state;
            end else if (issue_corr) begin
                pend_valid <= 1'b0;
            end
            if (issue_sw) begin
                sw_wait <= 1'b0;
            end else if (sw_needs_command) begin
                sw_wait <= 1'b1;
                sw_wait_kind <= sw_kind;
            end
        end
    end

    // Pipeline: issue at X, read at X+1, data at X+2, compute at X+3, write at X+4
    assign stage2_writes = stage2_valid && (stage2_kind != CMD_READ);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage0_valid <= 1'b0;
            stage0_kind <= CMD_UPDATE;
            stage0_state <= '0;
            stage1_valid <= 1'b0;
            stage1_kind <= CMD_UPDATE;
            stage1_state <= '0;
            stage1_bypass <= 1'b0;
            stage2_valid <= 1'b0;
            stage2_kind <= CMD_UPDATE;
            stage2_state <= '0;
        end else begin
            stage0_valid <= issue;
            stage0_kind <= issue_kind;
            stage0_state <= issue_state;
            stage1_valid <= stage0_valid;
            stage1_kind <= stage0_kind;
            stage1_state <= stage0_state;
            stage1_bypass <= stage2_writes && (stage2_state == stage0_state);
            stage2_valid <= stage1_valid;
            stage2_kind <= stage1_kind;
            stage2_state <= stage1_state;
        end
    end

    // Drive the SRAM pins from registers: reads from the issue, writes from stage 2
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_men <= 1'b0;
            sram_wen <= 1'b0;
            sram_ren <= 1'b0;
            sram_addr <= '0;
        end else begin
            sram_men <= (issue && issue_kind != CMD_COMMIT) || stage2_writes;
            sram_ren <= issue && issue_kind != CMD_COMMIT;
            sram_wen <= stage2_writes;
            if (stage2_writes) begin
                sram_addr <= stage2_state;
            end else if (issue) begin
                sram_addr <= issue_state;
            end
            if (reset_seen) begin
                assert (!(issue && stage2_writes))
                    else $error("average store read meets a write");
            end
        end
    end

    // Step the dither register, a Galois LFSR
    assign dither_next = {1'b0, dither[15:1]} ^ (dither[0] ? 16'hB400 : 16'h0000);

    // Scale the correlation by 2^G and saturate, X+1.
    // The rounding bit of (C * 2^G + 8) >> 4 is kept apart and added at X+2, so no adder sits on the
    // path from the gain register.
    always_comb begin
        for (int field = 0; field < FIELDS; field++) begin
            logic signed [22:0] raised;
            logic signed [18:0] floored;
            raised = 23'(signed'(corr_fields[field])) <<< cfg_gain;
            floored = raised[22:4];
            if (floored > 19'sd2047) begin
                scaled_next[field] = 12'h7FF;
                round_up_next[field] = 1'b0;
            end else if (floored < -19'sd2048) begin
                scaled_next[field] = 12'h800;
                round_up_next[field] = 1'b0;
            end else begin
                scaled_next[field] = 12'(floored);
                round_up_next[field] = raised[3] && (floored != 19'sd2047);
            end
        end
    end

    imc_clock_gate u_gate_scaled (
        .clk         (clk),
        .enable      (stage0_valid && stage0_kind == CMD_UPDATE),
        .test_enable (scan_en),
        .gated_clk   (scaled_clk)
    );

    // Take S with Cs, so that the dither mask and the shift at X+3 use one value
    always_ff @(posedge scaled_clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled <= '0;
            round_up <= '0;
            scaled_smooth <= '0;
            dither_mask <= '0;
        end else begin
            scaled <= scaled_next;
            round_up <= round_up_next;
            scaled_smooth <= cfg_smooth;
            dither_mask <= 7'((8'd1 << cfg_smooth) - 8'd1);
        end
    end

    // Round and add the dither, T = Cs + r, then split T at bit S, X+2.
    // The update before this one stepped the dither at X+1, so the register already holds this update's value.
    always_comb begin
        for (int field = 0; field < FIELDS; field++) begin
            logic [15:0]        rotated;
            logic [6:0]         offset;
            logic signed [12:0] level;
            rotated = (dither >> (field % 16)) | (dither << (16 - field % 16));
            offset = rotated[6:0] & dither_mask;
            level = 13'(signed'(scaled[field])) + 13'(offset) + 13'(round_up[field]);
            target_shifted_next[field] = level >>> scaled_smooth;
            target_low_next[field] = level[6:0] & dither_mask;
        end
    end

    imc_clock_gate u_gate_target (
        .clk         (clk),
        .enable      (stage1_valid && stage1_kind == CMD_UPDATE),
        .test_enable (scan_en),
        .gated_clk   (target_clk)
    );

    always_ff @(posedge target_clk or negedge rst_n) begin
        if (!rst_n) begin
            target_shifted <= '0;
            target_low <= '0;
        end else begin
            target_shifted <= target_shifted_next;
            target_low <= target_low_next;
        end
    end

    // Register the SRAM data before any logic, X+2
    imc_clock_gate u_gate_read (
        .clk         (clk),
        .enable      (stage1_valid && stage1_kind != CMD_COMMIT),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else begin
            read_data <= sram_dout[WORD_BITS-1:0];
        end
    end

    // Copy S for each field and the bypass select for each third of a field, X+2.
    // Synthesis must keep the copies: one register would drive 192 multiplexers at the start of X+3.
    for (genvar field = 0; field < FIELDS; field++) begin : g_field_select

        (* keep *)
        always_ff @(posedge target_clk or negedge rst_n) begin
            if (!rst_n) begin
                average_smooth[field] <= '0;
            end else begin
                average_smooth[field] <= scaled_smooth;
            end
        end

        for (genvar part = 0; part < 3; part++) begin : g_part

            (* keep *)
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    field_bypass[field][part] <= 1'b0;
                end else begin
                    field_bypass[field][part] <= stage1_bypass;
                end
            end

        end

    end

    // Take the result of a command of the same state two edges earlier
    always_comb begin
        for (int field = 0; field < FIELDS; field++) begin
            for (int part = 0; part < 3; part++) begin
                if (field_bypass[field][part]) begin
                    current[12*field + 4*part +: 4] = write_data[12*field + 4*part +: 4];
                end else begin
                    current[12*field + 4*part +: 4] = read_data[12*field + 4*part +: 4];
                end
            end
        end
    end

    // New averages, A' = sat12(A + ((T - A) >> S)), X+3.
    // The shifted difference is taken as (T >> S) + ~(A >> S) + (T mod 2^S >= A mod 2^S), which is exact
    // and leaves one carry-propagate adder after the bypass select. The low bits are compared for both
    // candidates of A, so that the compare runs beside the select.
    // A' lies between A and T, so within [-2048, 2174], and only the upper limit can act.
    always_comb begin
        for (int field = 0; field < FIELDS; field++) begin
            logic signed [11:0] average;
            logic signed [11:0] average_shifted;
            logic [6:0]         mask;
            logic               carry_read;
            logic               carry_bypass;
            logic               carry;
            logic [12:0]        sum;
            average = signed'(current[12*field +: 12]);
            average_shifted = average >>> average_smooth[field];
            mask = 7'((8'd1 << average_smooth[field]) - 8'd1);
            carry_read = target_low[field] >= (read_data[12*field +: 7] & mask);
            carry_bypass = target_low[field] >= (write_data[12*field +: 7] & mask);
            carry = field_bypass[field][0] ? carry_bypass : carry_read;
            sum = 13'(average) + target_shifted[field] + ~13'(average_shifted) + 13'(carry);
            if (sum[12:11] == 2'b01) begin
                updated[field] = 12'h7FF;
            end else begin
                updated[field] = 12'(sum);
            end
        end
    end

    // Write data register, X+3: new averages or the staged software word
    imc_clock_gate u_gate_write (
        .clk         (clk),
        .enable      (stage2_writes),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_data <= '0;
        end else if (stage2_kind == CMD_COMMIT) begin
            write_data <= staging[WORD_BITS-1:0];
        end else begin
            write_data <= updated;
        end
    end

    // Step the dither after each average update, and pass A' to the combiner
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dither <= 16'hACE1;
            new_valid <= 1'b0;
            new_state <= '0;
        end else begin
            if (stage2_valid && stage2_kind == CMD_UPDATE) begin
                dither <= dither_next;
            end
            new_valid <= stage2_valid && stage2_kind == CMD_UPDATE;
            new_state <= stage2_state;
        end
    end

    assign new_fields = write_data;

    // Snapshot of a whole state word for software reads
    imc_clock_gate u_gate_snap (
        .clk         (clk),
        .enable      (stage2_valid && stage2_kind == CMD_READ),
        .test_enable (scan_en),
        .gated_clk   (snap_clk)
    );

    always_ff @(posedge snap_clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot <= '0;
        end else begin
            snapshot <= current;
        end
    end

    // Software staging, snapshot state and acknowledge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staging <= '0;
            snap_valid <= 1'b0;
            snap_state <= '0;
            sw_ack <= 1'b0;
            sw_rdata <= '0;
        end else begin
            sw_ack <= 1'b0;
            sw_rdata <= '0;
            // Write each staging word under its own compare. Yosys turns a part-select
            // at a variable index into a select at a negative offset, which Verilator
            // reads as offset 0, so a simulation of the Yosys reading would write every
            // word into word 0.
            for (int word = 0; word < SW_WORDS; word++) begin
                if (sw_req && sw_write && sw_word == 4'(word)) begin
                    staging[32*word +: 32] <= sw_wdata;
                end
            end
            if (sw_req && !sw_needs_command && !sw_write) begin
                sw_ack <= 1'b1;
                sw_rdata <= select_word(snapshot, sw_word);
            end else if (sw_req && !sw_needs_command) begin
                sw_ack <= 1'b1;
            end else if (issue_sw && sw_kind == CMD_COMMIT) begin
                sw_ack <= 1'b1;
            end else if (stage2_valid && stage2_kind == CMD_READ) begin
                sw_ack <= 1'b1;
                sw_rdata <= select_word(current, sw_word);
            end
            if (bist_hold) begin
                snap_valid <= 1'b0;
            end else if (stage2_valid && stage2_kind == CMD_READ) begin
                snap_valid <= 1'b1;
                snap_state <= stage2_state;
            end else if (sw_needs_command && sw_write && sw_state == snap_state) begin
                snap_valid <= 1'b0;
            end
        end
    end

    // BIST entry: drain the commands in flight, start the collars, wait
    // for their done levels to fall and rise again
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_state <= BIST_IDLE;
            bist_count <= '0;
            collar_start <= 1'b0;
            mbist_done <= 1'b1;
        end else begin
            collar_start <= 1'b0;
            case (bist_state)
                BIST_IDLE: begin
                    if (mbist_start) begin
                        mbist_done <= 1'b0;
                        bist_count <= 2'd2;
                        bist_state <= BIST_DRAIN;
                    end
                end
                BIST_DRAIN: begin
                    if (bist_count == 2'd0) begin
                        collar_start <= 1'b1;
                        bist_state <= BIST_START;
                    end else begin
                        bist_count <= bist_count - 2'd1;
                    end
                end
                BIST_START: begin
                    bist_count <= 2'd1;
                    bist_state <= BIST_SETTLE;
                end
                BIST_SETTLE: begin
                    if (bist_count == 2'd0) begin
                        bist_state <= BIST_RUN;
                    end else begin
                        bist_count <= bist_count - 2'd1;
                    end
                end
                BIST_RUN: begin
                    if (&collar_done) begin
                        mbist_done <= 1'b1;
                        bist_state <= BIST_IDLE;
                    end
                end
                default: begin
                    bist_state <= BIST_IDLE;
                end
            endcase
        end
    end

    // SRAM words, padded to whole macros
    assign sram_din = (SRAMS * 64)'(write_data);

    imc_sram_256x64 u_sram_avg0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (sram_men && !bist_en[0]),
        .wen       (sram_wen),
        .ren       (sram_ren),
        .addr      (sram_addr),
        .din       (sram_din[0 +: 64]),
        .dout      (sram_dout[0 +: 64]),
        .bist_en   (bist_en[0]),
        .bist_men  (bist_men[0]),
        .bist_wen  (bist_wen[0]),
        .bist_ren  (bist_ren[0]),
        .bist_addr (bist_addr[0]),
        .bist_din  (bist_din[0])
    );

    imc_mbist_collar u_collar_avg0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (collar_start),
        .bist_en   (bist_en[0]),
        .bist_men  (bist_men[0]),
        .bist_wen  (bist_wen[0]),
        .bist_ren  (bist_ren[0]),
        .bist_addr (bist_addr[0]),
        .bist_din  (bist_din[0]),
        .sram_dout (sram_dout[0 +: 64]),
        .running   (collar_running[0]),
        .done      (collar_done[0]),
        .fail      (mbist_fail[0])
    );

    imc_sram_256x64 u_sram_avg1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (sram_men && !bist_en[1]),
        .wen       (sram_wen),
        .ren       (sram_ren),
        .addr      (sram_addr),
        .din       (sram_din[64 +: 64]),
        .dout      (sram_dout[64 +: 64]),
        .bist_en   (bist_en[1]),
        .bist_men  (bist_men[1]),
        .bist_wen  (bist_wen[1]),
        .bist_ren  (bist_ren[1]),
        .bist_addr (bist_addr[1]),
        .bist_din  (bist_din[1])
    );

    imc_mbist_collar u_collar_avg1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (collar_start),
        .bist_en   (bist_en[1]),
        .bist_men  (bist_men[1]),
        .bist_wen  (bist_wen[1]),
        .bist_ren  (bist_ren[1]),
        .bist_addr (bist_addr[1]),
        .bist_din  (bist_din[1]),
        .sram_dout (sram_dout[64 +: 64]),
        .running   (collar_running[1]),
        .done      (collar_done[1]),
        .fail      (mbist_fail[1])
    );

    imc_sram_256x64 u_sram_avg2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (sram_men && !bist_en[2]),
        .wen       (sram_wen),
        .ren       (sram_ren),
        .addr      (sram_addr),
        .din       (sram_din[128 +: 64]),
        .dout      (sram_dout[128 +: 64]),
        .bist_en   (bist_en[2]),
        .bist_men  (bist_men[2]),
        .bist_wen  (bist_wen[2]),
        .bist_ren  (bist_ren[2]),
        .bist_addr (bist_addr[2]),
        .bist_din  (bist_din[2])
    );

    imc_mbist_collar u_collar_avg2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (collar_start),
        .bist_en   (bist_en[2]),
        .bist_men  (bist_men[2]),
        .bist_wen  (bist_wen[2]),
        .bist_ren  (bist_ren[2]),
        .bist_addr (bist_addr[2]),
        .bist_din  (bist_din[2]),
        .sram_dout (sram_dout[128 +: 64]),
        .running   (collar_running[2]),
        .done      (collar_done[2]),
        .fail      (mbist_fail[2])
    );

    // Further SRAMs for TAPS = 3
    for (genvar sram = 3; sram < SRAMS; sram++) begin : g_sram_extra

        imc_sram_256x64 u_sram_avg (
            .clk       (clk),
            .rst_n     (rst_n),
            .men       (sram_men && !bist_en[sram]),
            .wen       (sram_wen),
            .ren       (sram_ren),
            .addr      (sram_addr),
            .din       (sram_din[64*sram +: 64]),
            .dout      (sram_dout[64*sram +: 64]),
            .bist_en   (bist_en[sram]),
            .bist_men  (bist_men[sram]),
            .bist_wen  (bist_wen[sram]),
            .bist_ren  (bist_ren[sram]),
            .bist_addr (bist_addr[sram]),
            .bist_din  (bist_din[sram])
        );

        imc_mbist_collar u_collar_avg (
            .clk       (clk),
            .rst_n     (rst_n),
            .start     (collar_start),
            .bist_en   (bist_en[sram]),
            .bist_men  (bist_men[sram]),
            .bist_wen  (bist_wen[sram]),
            .bist_ren  (bist_ren[sram]),
            .bist_addr (bist_addr[sram]),
            .bist_din  (bist_din[sram]),
            .sram_dout (sram_dout[64*sram +: 64]),
            .running   (collar_running[sram]),
            .done      (collar_done[sram]),
            .fail      (mbist_fail[sram])
        );

    end

    // Note the first reset for the checks
    // Only simulation reads the initializer of reset_seen, so the checks stay off from a random
    // start until the domain reset has acted once. Synthesis drops the flag with the assertions.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end else begin
            reset_seen <= reset_seen;
        end
    end

    // Check that no command is issued while a collar runs
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(sram_men && |collar_running))
        else $error("average store command while BIST runs");

endmodule
