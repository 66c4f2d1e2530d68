// AHB-Lite slave

module imc_ahb_slave (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        ahb_hsel,
    input  logic [15:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,

    output logic        bridge_launch,
    output logic [15:0] bridge_addr,
    output logic        bridge_write,
    output logic [31:0] bridge_wdata,
    output logic        bridge_size_ok,
    input  logic        bridge_idle,
    input  logic        bridge_done,
    input  logic        bridge_abort,
    input  logic [31:0] bridge_rdata,
    input  logic        bridge_error,
    input  logic        sample_ready,
    input  logic        sample_in_reset
);

    typedef enum logic [1:0] {
        SLAVE_IDLE,
        SLAVE_WAIT,
        SLAVE_SENT,
        SLAVE_ERROR
    } slave_state_t;

    slave_state_t state;
    logic         accept;
    logic         bus_size_ok;
    logic         launch_now;
    logic [15:0]  addr_q;
    logic         write_q;
    logic         size_ok_q;

    assign accept = ahb_hsel && ahb_htrans[1] && ahb_hready;
    assign bus_size_ok = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);

    // Launch a read in its address phase, a write once hwdata is on the bus
    always_comb begin
        launch_now = 1'b0;
        bridge_addr = addr_q;
        bridge_write = write_q;
        bridge_size_ok = size_ok_q;
        bridge_wdata = ahb_hwdata;
        if (state == SLAVE_IDLE) begin
            launch_now = accept && !ahb_hwrite && sample_ready && bridge_idle;
            bridge_addr = ahb_haddr;
            bridge_write = 1'b0;
            bridge_size_ok = bus_size_ok;
        end else if (state == SLAVE_WAIT) begin
            launch_now = sample_ready && bridge_idle;
        end
    end

    assign bridge_launch = launch_now;

    // Address phase
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            addr_q <= '0;
            write_q <= 1'b0;
            size_ok_q <= 1'b0;
        end else if (state == SLAVE_IDLE && accept) begin
            addr_q <= ahb_haddr;
            write_q <= ahb_hwrite;
            size_ok_q <= bus_size_ok;
        end
    end

    // Data phase: wait states, then OKAY or a two-cycle ERROR.
    // For two cycles after a fabric reset the bridge shows neither ready nor
    // reset, because it has not yet seen the sample side, so a transfer waits.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= SLAVE_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
            ahb_hrdata <= '0;
        end else begin
            case (state)
                SLAVE_IDLE: begin
                    ahb_hreadyout <= 1'b1;
                    ahb_hresp <= 1'b0;
                    if (accept) begin
                        ahb_hreadyout <= 1'b0;
                        if (sample_in_reset) begin
                            ahb_hresp <= 1'b1;
                            state <= SLAVE_ERROR;
                        end else if (launch_now) begin
                            state <= SLAVE_SENT;
                        end else begin
                            state <= SLAVE_WAIT;
                        end
                    end
                end
                SLAVE_WAIT: begin
                    if (sample_in_reset) begin
                        ahb_hresp <= 1'b1;
                        state <= SLAVE_ERROR;
                    end else if (launch_now) begin
                        state <= SLAVE_SENT;
                    end
                end
                SLAVE_SENT: begin
                    if (bridge_abort || (bridge_done && bridge_error)) begin
                        ahb_hresp <= 1'b1;
                        state <= SLAVE_ERROR;
                    end else if (bridge_done) begin
                        ahb_hreadyout <= 1'b1;
                        ahb_hrdata <= bridge_rdata;
                        state <= SLAVE_IDLE;
                    end
                end
                SLAVE_ERROR: begin
                    ahb_hreadyout <= 1'b1;
                    state <= SLAVE_IDLE;
                end
                default: begin
                    state <= SLAVE_IDLE;
                end
            endcase
        end
    end

endmodule
