// Register map and memory requests

module imc_regs #(
    parameter int TAPS = 2
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             req_valid,
    input  logic [15:0]      req_addr,
    input  logic             req_write,
    input  logic [31:0]      req_wdata,
    input  logic             req_size_ok,
    output logic             resp_valid,
    output logic [31:0]      resp_rdata,
    output logic             resp_error,

    output logic             cfg_adapt,
    output logic [3:0]       cfg_window,
    output logic             cfg_update,
    output logic [2:0]       cfg_smooth,
    output logic [2:0]       cfg_gain,
    output logic [15:0]      cfg_step,

    input  logic             bist_busy,
    input  logic             adapt_hold,
    input  logic             bist_done,
    input  logic             bist_fail,
    input  logic [31:0]      bist_fail_map,
    input  logic             taps_loaded,
    input  logic [7:0]       loaded_state,
    output logic             bist_start_request,

    output logic             mem_req,
    output logic [1:0]       mem_lane,
    output logic             mem_write,
    output logic [7:0]       mem_state,
    output logic [2:0]       mem_word,
    output logic [31:0]      mem_wdata,
    input  logic [3:0]       mem_ack,
    input  logic [3:0][31:0] mem_rdata,

    output logic             avg_req,
    output logic             avg_write,
    output logic [7:0]       avg_state,
    output logic [3:0]       avg_word,
    output logic [31:0]      avg_wdata,
    input  logic             avg_ack,
    input  logic [31:0]      avg_rdata
);

    localparam logic [31:0] ID_VALUE = 32'h494D_0000 + TAPS;

    typedef enum logic [1:0] {
        REGS_IDLE,
        REGS_TAP,
        REGS_AVG
    } regs_state_t;

    regs_state_t state;
    logic        ctrl_adapt;
    logic        is_tap;
    logic        is_avg;
    logic        is_csr;
    logic        word_ok;
    logic        csr_ok;
    logic [2:0]  csr_index;
    logic        bad;
    logic [31:0] csr_rdata;
    logic [3:0]  window_clamped;

    // Request fields to the lanes and the average store
    assign mem_lane = req_addr[14:13];
    assign mem_state = req_addr[12:5];
    assign mem_word = req_addr[4:2];
    assign mem_write = req_write;
    assign mem_wdata = req_wdata;
    assign avg_state = req_addr[13:6];
    assign avg_word = req_addr[5:2];
    assign avg_write = req_write;
    assign avg_wdata = req_wdata;

    // Decode the windows
    assign is_tap = !req_addr[15];
    assign is_avg = req_addr[15:14] == 2'b10;
    assign is_csr = req_addr[15:14] == 2'b11;
    assign csr_index = req_addr[4:2];
    assign csr_ok = (req_addr[13:5] == '0) && (csr_index <= 3'd5);

    always_comb begin
        word_ok = csr_ok;
        if (is_tap) begin
            word_ok = 32'(req_addr[4:2]) < 2 * TAPS;
        end else if (is_avg) begin
            word_ok = 32'(req_addr[5:2]) < 3 * TAPS;
        end
    end

    assign bad = !req_size_ok || !word_ok || ((is_tap || is_avg) && bist_busy);

    // Read registers
    always_comb begin
        csr_rdata = '0;
        case (csr_index)
            3'd0: begin
                csr_rdata[0] = ctrl_adapt;
                csr_rdata[1] = cfg_update;
                csr_rdata[7:4] = cfg_window;
                csr_rdata[10:8] = cfg_smooth;
                csr_rdata[14:12] = cfg_gain;
            end
            3'd1: begin
                csr_rdata[15:0] = cfg_step;
            end
            3'd2: begin
                csr_rdata[0] = bist_busy;
                csr_rdata[1] = bist_done;
                csr_rdata[2] = bist_fail;
                csr_rdata[3] = taps_loaded;
                csr_rdata[15:8] = loaded_state;
            end
            3'd4: begin
                csr_rdata = bist_fail_map;
            end
            3'd5: begin
                csr_rdata = ID_VALUE;
            end
            default: begin
                csr_rdata = '0;
            end
        endcase
    end

    // Answer registers at once, memory words on their acknowledge
    always_comb begin
        resp_valid = 1'b0;
        resp_rdata = '0;
        resp_error = 1'b0;
        case (state)
            REGS_IDLE: begin
                if (req_valid && (bad || is_csr)) begin
                    resp_valid = 1'b1;
                    resp_error = bad;
                    if (!bad && !req_write) begin
                        resp_rdata = csr_rdata;
                    end
                end
            end
            REGS_TAP: begin
                resp_valid = mem_ack[mem_lane];
                resp_rdata = mem_rdata[mem_lane];
            end
            REGS_AVG: begin
                resp_valid = avg_ack;
                resp_rdata = avg_rdata;
            end
            default: begin
                resp_valid = 1'b0;
            end
        endcase
    end

    assign bist_start_request = (state == REGS_IDLE) && req_valid && !bad && is_csr && req_write
                                && (csr_index == 3'd3) && req_wdata[0];

    // Store K as the nearest of 1 and 12
    always_comb begin
        window_clamped = req_wdata[7:4];
        if (req_wdata[7:4] == 4'd0) begin
            window_clamped = 4'd1;
        end else if (req_wdata[7:4] > 4'd12) begin
            window_clamped = 4'd12;
        end
    end

    // Control registers and request sequencing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= REGS_IDLE;
            mem_req <= 1'b0;
            avg_req <= 1'b0;
            ctrl_adapt <= 1'b0;
            cfg_update <= 1'b0;
            cfg_window <= 4'd1;
            cfg_smooth <= '0;
            cfg_gain <= '0;
            cfg_step <= '0;
            cfg_adapt <= 1'b0;
        end else begin
            mem_req <= 1'b0;
            avg_req <= 1'b0;
            cfg_adapt <= ctrl_adapt && !adapt_hold;
            case (state)
                REGS_IDLE: begin
                    if (req_valid && !bad) begin
                        if (is_csr) begin
                            if (req_write && csr_index == 3'd0) begin
                                ctrl_adapt <= req_wdata[0];
                                cfg_update <= req_wdata[1];
                                cfg_window <= window_clamped;
                                cfg_smooth <= req_wdata[10:8];
                                cfg_gain <= req_wdata[14:12];
                            end
                            if (req_write && csr_index == 3'd1) begin
                                cfg_step <= req_wdata[15:0];
                            end
                        end else if (is_tap) begin
                            mem_req <= 1'b1;
                            state <= REGS_TAP;
                        end else begin
                            avg_req <= 1'b1;
                            state <= REGS_AVG;
                        end
                    end
                end
                REGS_TAP: begin
                    if (mem_ack[mem_lane]) begin
                        state <= REGS_IDLE;
                    end
                end
                REGS_AVG: begin
                    if (avg_ack) begin
                        state <= REGS_IDLE;
                    end
                end
                default: begin
                    state <= REGS_IDLE;
                end
            endcase
        end
    end

endmodule
