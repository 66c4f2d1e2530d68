// Request and acknowledge bridge, fabric to sample clock

module imc_cdc_bridge (
    input  logic        clk_fabric,
    input  logic        rst_fabric_n,
    input  logic        clk_sample,
    input  logic        rst_sample_n,

    input  logic        fabric_launch,
    input  logic [15:0] fabric_addr,
    input  logic        fabric_write,
    input  logic [31:0] fabric_wdata,
    input  logic        fabric_size_ok,
    output logic        fabric_idle,
    output logic        fabric_done,
    output logic        fabric_abort,
    output logic [31:0] fabric_rdata,
    output logic        fabric_error,
    output logic        fabric_sample_ready,
    output logic        fabric_sample_in_reset,

    output logic        sample_req_valid,
    output logic [15:0] sample_addr,
    output logic        sample_write,
    output logic [31:0] sample_wdata,
    output logic        sample_size_ok,
    input  logic        sample_resp_valid,
    input  logic [31:0] sample_resp_rdata,
    input  logic        sample_resp_error
);

    typedef enum logic [1:0] {
        SAMPLE_IDLE,
        SAMPLE_BUSY,
        SAMPLE_ACK
    } sample_state_t;

    logic          request_q;
    logic          ack_q;
    logic          ready_q;
    logic          request_synced;
    logic          ack_synced;
    logic          ready_synced;
    logic [1:0]    ready_sampled_q;
    sample_state_t sample_state;
    logic          dropped_q;

    // Request and response payloads, held while their handshake line is high.
    // These two groups have no reset on purpose: a reset of the sending side
    // clears its handshake line at once, but the receiving side still sees
    // the line high for up to three of its edges and may capture the payload
    // then, so the payload must keep its value through that reset.
    logic [15:0]   payload_addr;
    logic          payload_write;
    logic [31:0]   payload_wdata;
    logic          payload_size_ok;
    logic [31:0]   response_rdata;
    logic          response_error;

    // Fabric side: request line and payload
    always_ff @(posedge clk_fabric) begin
        if (fabric_launch) begin
            payload_addr <= fabric_addr;
            payload_write <= fabric_write;
            payload_wdata <= fabric_wdata;
            payload_size_ok <= fabric_size_ok;
        end
    end

    always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
        if (!rst_fabric_n) begin
            request_q <= 1'b0;
        end else if (fabric_launch) begin
            request_q <= 1'b1;
        end else if (fabric_done || fabric_abort) begin
            request_q <= 1'b0;
        end
    end

    // Check each launch against ready and idle
    always_ff @(posedge clk_fabric) begin
        if (fabric_launch) begin
            assert (fabric_sample_ready && fabric_idle)
                else $error("bridge: launch while the sample side is not seen ready or the handshake is busy");
        end
    end

    // Fabric side: acknowledge and sample-ready synchronizers.
    // Ready resets to 0, so nothing launches during a fabric reset or on a
    // value never seen from the sample side, which may leave reset at any time.
    imc_sync #(
        .RESET_VALUE (1'b0)
    ) u_sync_ack (
        .clk   (clk_fabric),
        .rst_n (rst_fabric_n),
        .d     (ack_q),
        .q     (ack_synced)
    );

    imc_sync #(
        .RESET_VALUE (1'b0)
    ) u_sync_ready (
        .clk   (clk_fabric),
        .rst_n (rst_fabric_n),
        .d     (ready_q),
        .q     (ready_synced)
    );

    // Mark the stages sampled since reset
    always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
        if (!rst_fabric_n) begin
            ready_sampled_q <= 2'b00;
        end else begin
            ready_sampled_q <= {ready_sampled_q[0], 1'b1};
        end
    end

    // Fabric side: status to the slave
    assign fabric_idle = !request_q && !ack_synced;
    assign fabric_done = request_q && ack_synced && ready_synced;
    assign fabric_abort = request_q && !ready_synced;
    assign fabric_rdata = response_rdata;
    assign fabric_error = response_error;
    assign fabric_sample_ready = ready_synced;

    // Take a low ready as a sample reset only once both stages hold a sample
    assign fabric_sample_in_reset = ready_sampled_q[1] && !ready_synced;

    // Sample side: request synchronizer
    imc_sync #(
        .RESET_VALUE (1'b0)
    ) u_sync_request (
        .clk   (clk_sample),
        .rst_n (rst_sample_n),
        .d     (request_q),
        .q     (request_synced)
    );

    // Sample side: ready after reset release
    always_ff @(posedge clk_sample or negedge rst_sample_n) begin
        if (!rst_sample_n) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= 1'b1;
        end
    end

    // Sample side: capture a new request
    always_ff @(posedge clk_sample or negedge rst_sample_n) begin
        if (!rst_sample_n) begin
            sample_addr <= '0;
            sample_write <= 1'b0;
            sample_wdata <= '0;
            sample_size_ok <= 1'b0;
        end else if (sample_state == SAMPLE_IDLE && request_synced) begin
            sample_addr <= payload_addr;
            sample_write <= payload_write;
            sample_wdata <= payload_wdata;
            sample_size_ok <= payload_size_ok;
        end
    end

    // Sample side: handshake.
    // A request line that falls before the answer is ready means a fabric
    // reset: the request completes and its answer is dropped, and the line
    // is taken as low at least once, so a later high is a new request.
    always_ff @(posedge clk_sample or negedge rst_sample_n) begin
        if (!rst_sample_n) begin
            sample_state <= SAMPLE_IDLE;
            sample_req_valid <= 1'b0;
            dropped_q <= 1'b0;
            ack_q <= 1'b0;
        end else begin
            sample_req_valid <= 1'b0;
            case (sample_state)
                SAMPLE_IDLE: begin
                    if (request_synced) begin
                        sample_req_valid <= 1'b1;
                        dropped_q <= 1'b0;
                        sample_state <= SAMPLE_BUSY;
                    end
                end
                SAMPLE_BUSY: begin
                    if (!request_synced) begin
                        dropped_q <= 1'b1;
                    end
                    if (sample_resp_valid) begin
                        if (dropped_q || !request_synced) begin
                            sample_state <= SAMPLE_IDLE;
                        end else begin
                            ack_q <= 1'b1;
                            sample_state <= SAMPLE_ACK;
                        end
                    end
                end
                SAMPLE_ACK: begin
                    if (!request_synced) begin
                        ack_q <= 1'b0;
                        sample_state <= SAMPLE_IDLE;
                    end
                end
                default: begin
                    sample_state <= SAMPLE_IDLE;
                end
            endcase
        end
    end

    // Sample side: response payload
    always_ff @(posedge clk_sample) begin
        if (sample_state == SAMPLE_BUSY && sample_resp_valid) begin
            response_rdata <= sample_resp_rdata;
            response_error <= sample_resp_error;
        end
    end

endmodule
