// WARTHOG-IMC top

module warthog_imc #(
    parameter int TAPS = 2
) (
    input  logic        clk_sample,
    input  logic        clk_fabric,
    input  logic        rst_sample_n,
    input  logic        rst_fabric_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    input  logic [7:0]  tune_state,

    input  logic        adc_valid,
    input  logic [11:0] adc_i0,
    input  logic [11:0] adc_q0,
    input  logic [11:0] adc_i1,
    input  logic [11:0] adc_q1,
    input  logic [11:0] adc_i2,
    input  logic [11:0] adc_q2,
    input  logic [11:0] adc_i3,
    input  logic [11:0] adc_q3,

    output logic        dec_valid,
    output logic [13:0] dec_i0,
    output logic [13:0] dec_q0,
    output logic [13:0] dec_i1,
    output logic [13:0] dec_q1,
    output logic [13:0] dec_i2,
    output logic [13:0] dec_q2,
    output logic [13:0] dec_i3,
    output logic [13:0] dec_q3,

    input  logic        ahb_hsel,
    input  logic [15:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp
);

    localparam int NB_WIDTH = (TAPS > 1) ? (TAPS - 1) * 14 : 14;
    localparam int FIELDS = 8 * TAPS;
    localparam int AVG_SRAMS = (12 * FIELDS + 63) / 64 > 3 ? (12 * FIELDS + 63) / 64 : 3;

    // Sample domain reset
    logic                      rst_n;

    // Broadcast spine
    logic                      bc_valid;
    logic [11:0]               bc_i0;
    logic [11:0]               bc_q0;
    logic [11:0]               bc_i1;
    logic [11:0]               bc_q1;
    logic [11:0]               bc_i2;
    logic [11:0]               bc_q2;
    logic [11:0]               bc_i3;
    logic [11:0]               bc_q3;

    // Lane outputs and neighbour outputs
    logic [3:0]                lane_valid;
    logic [3:0][13:0]          lane_i;
    logic [3:0][13:0]          lane_q;
    logic [3:0][13:0]          dec_i;
    logic [3:0][13:0]          dec_q;
    logic [3:0]                nb_valid;
    logic [3:0][NB_WIDTH-1:0]  nb_i;
    logic [3:0][NB_WIDTH-1:0]  nb_q;

    // Tuning state and configuration
    logic                      tune_load;
    logic [7:0]                tune_loaded_state;
    logic                      taps_loaded;
    logic [7:0]                loaded_state;
    logic                      cfg_adapt;
    logic [3:0]                cfg_window;
    logic                      cfg_update;
    logic [2:0]                cfg_smooth;
    logic [2:0]                cfg_gain;
    logic [15:0]               cfg_step;

    // Correlations and updates
    logic [3:0]                corr_valid;
    logic [3:0]                corr_beat;
    logic [3:0][7:0]           corr_state;
    logic [3:0][TAPS*16-1:0]   corr_data;
    logic                      avg_new_valid;
    logic [7:0]                avg_new_state;
    logic [FIELDS-1:0][11:0]   avg_new_fields;
    logic                      upd_valid;
    logic                      upd_beat;
    logic [7:0]                upd_state;
    logic [3:0][TAPS*16-1:0]   upd_data;

    // Software memory port
    logic                      mem_req;
    logic [1:0]                mem_lane;
    logic                      mem_write;
    logic [7:0]                mem_state;
    logic [2:0]                mem_word;
    logic [31:0]               mem_wdata;
    logic [3:0]                mem_ack;
    logic [3:0][31:0]          mem_rdata;
    logic                      avg_req;
    logic                      avg_write;
    logic [7:0]                avg_state;
    logic [3:0]                avg_word;
    logic [31:0]               avg_wdata;
    logic                      avg_ack;
    logic [31:0]               avg_rdata;

    // BIST
    logic                      bist_start_request;
    logic                      mbist_start;
    logic [3:0]                mbist_done;
    logic [3:0][TAPS-1:0]      mbist_fail;
    logic                      avg_mbist_done;
    logic [AVG_SRAMS-1:0]      avg_mbist_fail;
    logic                      bist_busy;
    logic                      bist_end;
    logic                      adapt_hold;
    logic                      bist_status_done;
    logic                      bist_status_fail;
    logic [31:0]               bist_fail_map;

    // AHB-Lite slave to bridge, bridge to registers
    logic                      bridge_launch;
    logic [15:0]               bridge_addr;
    logic                      bridge_write;
    logic [31:0]               bridge_wdata;
    logic                      bridge_size_ok;
    logic                      bridge_idle;
    logic                      bridge_done;
    logic                      bridge_abort;
    logic [31:0]               bridge_rdata;
    logic                      bridge_error;
    logic                      sample_ready;
    logic                      sample_in_reset;
    logic                      req_valid;
    logic [15:0]               req_addr;
    logic                      req_write;
    logic [31:0]               req_wdata;
    logic                      req_size_ok;
    logic                      resp_valid;
    logic [31:0]               resp_rdata;
    logic                      resp_error;

    // Scan chains through the lanes
    logic [4:0][7:0]           scan_link;

    imc_reset_sync u_reset_sync (
        .clk       (clk_sample),
        .rst_pin_n (rst_sample_n),
        .test_mode (test_mode),
        .rst_n     (rst_n)
    );

    imc_adc_capture u_adc_capture (
        .clk       (clk_sample),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .adc_valid (adc_valid),
        .adc_i0    (adc_i0),
        .adc_q0    (adc_q0),
        .adc_i1    (adc_i1),
        .adc_q1    (adc_q1),
        .adc_i2    (adc_i2),
        .adc_q2    (adc_q2),
        .adc_i3    (adc_i3),
        .adc_q3    (adc_q3),
        .bc_valid  (bc_valid),
        .bc_i0     (bc_i0),
        .bc_q0     (bc_q0),
        .bc_i1     (bc_i1),
        .bc_q1     (bc_q1),
        .bc_i2     (bc_i2),
        .bc_q2     (bc_q2),
        .bc_i3     (bc_i3),
        .bc_q3     (bc_q3)
    );

    // Lane partitions
    // Each lane is the partition as hardened, at its own TAPS, so it takes no parameter
    // from here and the top's TAPS must equal it.
    assign scan_link[0] = scan_in;
    assign scan_out = scan_link[4];

    imc_lane u_lane0 (
        .clk_sample   (clk_sample),
        .rst_sample_n (rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_link[0]),
        .scan_out     (scan_link[1]),
        .lane_id      (2'd0),
        .bc_valid     (bc_valid),
        .bc_i0        (bc_i0),
        .bc_q0        (bc_q0),
        .bc_i1        (bc_i1),
        .bc_q1        (bc_q1),
        .bc_i2        (bc_i2),
        .bc_q2        (bc_q2),
        .bc_i3        (bc_i3),
        .bc_q3        (bc_q3),
        .lane_valid   (lane_valid[0]),
        .lane_i       (lane_i[0]),
        .lane_q       (lane_q[0]),
        .nb_valid     (nb_valid[0]),
        .nb_i         (nb_i[0]),
        .nb_q         (nb_q[0]),
        .tune_state   (tune_loaded_state),
        .tune_load    (tune_load),
        .cfg_adapt    (cfg_adapt),
        .cfg_window   (cfg_window),
        .corr_valid   (corr_valid[0]),
        .corr_beat    (corr_beat[0]),
        .corr_state   (corr_state[0]),
        .corr_data    (corr_data[0]),
        .upd_valid    (upd_valid),
        .upd_beat     (upd_beat),
        .upd_state    (upd_state),
        .upd_data     (upd_data[0]),
        .mem_req      (mem_req),
        .mem_lane     (mem_lane),
        .mem_write    (mem_write),
        .mem_state    (mem_state),
        .mem_word     (mem_word),
        .mem_wdata    (mem_wdata),
        .mem_ack      (mem_ack[0]),
        .mem_rdata    (mem_rdata[0]),
        .mbist_start  (mbist_start),
        .mbist_done   (mbist_done[0]),
        .mbist_fail   (mbist_fail[0])
    );

    imc_lane u_lane1 (
        .clk_sample   (clk_sample),
        .rst_sample_n (rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_link[1]),
        .scan_out     (scan_link[2]),
        .lane_id      (2'd1),
        .bc_valid     (bc_valid),
        .bc_i0        (bc_i0),
        .bc_q0        (bc_q0),
        .bc_i1        (bc_i1),
        .bc_q1        (bc_q1),
        .bc_i2        (bc_i2),
        .bc_q2        (bc_q2),
        .bc_i3        (bc_i3),
        .bc_q3        (bc_q3),
        .lane_valid   (lane_valid[1]),
        .lane_i       (lane_i[1]),
        .lane_q       (lane_q[1]),
        .nb_valid     (nb_valid[1]),
        .nb_i         (nb_i[1]),
        .nb_q         (nb_q[1]),
        .tune_state   (tune_loaded_state),
        .tune_load    (tune_load),
        .cfg_adapt    (cfg_adapt),
        .cfg_window   (cfg_window),
        .corr_valid   (corr_valid[1]),
        .corr_beat    (corr_beat[1]),
        .corr_state   (corr_state[1]),
        .corr_data    (corr_data[1]),
        .upd_valid    (upd_valid),
        .upd_beat     (upd_beat),
        .upd_state    (upd_state),
        .upd_data     (upd_data[1]),
        .mem_req      (mem_req),
        .mem_lane     (mem_lane),
        .mem_write    (mem_write),
        .mem_state    (mem_state),
        .mem_word     (mem_word),
        .mem_wdata    (mem_wdata),
        .mem_ack      (mem_ack[1]),
        .mem_rdata    (mem_rdata[1]),
        .mbist_start  (mbist_start),
        .mbist_done   (mbist_done[1]),
        .mbist_fail   (mbist_fail[1])
    );

    imc_lane u_lane2 (
        .clk_sample   (clk_sample),
        .rst_sample_n (rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_link[2]),
        .scan_out     (scan_link[3]),
        .lane_id      (2'd2),
        .bc_valid     (bc_valid),
        .bc_i0        (bc_i0),
        .bc_q0        (bc_q0),
        .bc_i1        (bc_i1),
        .bc_q1        (bc_q1),
        .bc_i2        (bc_i2),
        .bc_q2        (bc_q2),
        .bc_i3        (bc_i3),
        .bc_q3        (bc_q3),
        .lane_valid   (lane_valid[2]),
        .lane_i       (lane_i[2]),
        .lane_q       (lane_q[2]),
        .nb_valid     (nb_valid[2]),
        .nb_i         (nb_i[2]),
        .nb_q         (nb_q[2]),
        .tune_state   (tune_loaded_state),
        .tune_load    (tune_load),
        .cfg_adapt    (cfg_adapt),
        .cfg_window   (cfg_window),
        .corr_valid   (corr_valid[2]),
        .corr_beat    (corr_beat[2]),
        .corr_state   (corr_state[2]),
        .corr_data    (corr_data[2]),
        .upd_valid    (upd_valid),
        .upd_beat     (upd_beat),
        .upd_state    (upd_state),
        .upd_data     (upd_data[2]),
        .mem_req      (mem_req),
        .mem_lane     (mem_lane),
        .mem_write    (mem_write),
        .mem_state    (mem_state),
        .mem_word     (mem_word),
        .mem_wdata    (mem_wdata),
        .mem_ack      (mem_ack[2]),
        .mem_rdata    (mem_rdata[2]),
        .mbist_start  (mbist_start),
        .mbist_done   (mbist_done[2]),
        .mbist_fail   (mbist_fail[2])
    );

    imc_lane u_lane3 (
        .clk_sample   (clk_sample),
        .rst_sample_n (rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_link[3]),
        .scan_out     (scan_link[4]),
        .lane_id      (2'd3),
        .bc_valid     (bc_valid),
        .bc_i0        (bc_i0),
        .bc_q0        (bc_q0),
        .bc_i1        (bc_i1),
        .bc_q1        (bc_q1),
        .bc_i2        (bc_i2),
        .bc_q2        (bc_q2),
        .bc_i3        (bc_i3),
        .bc_q3        (bc_q3),
        .lane_valid   (lane_valid[3]),
        .lane_i       (lane_i[3]),
        .lane_q       (lane_q[3]),
        .nb_valid     (nb_valid[3]),
        .nb_i         (nb_i[3]),
        .nb_q         (nb_q[3]),
        .tune_state   (tune_loaded_state),
        .tune_load    (tune_load),
        .cfg_adapt    (cfg_adapt),
        .cfg_window   (cfg_window),
        .corr_valid   (corr_valid[3]),
        .corr_beat    (corr_beat[3]),
        .corr_state   (corr_state[3]),
        .corr_data    (corr_data[3]),
        .upd_valid    (upd_valid),
        .upd_beat     (upd_beat),
        .upd_state    (upd_state),
        .upd_data     (upd_data[3]),
        .mem_req      (mem_req),
        .mem_lane     (mem_lane),
        .mem_write    (mem_write),
        .mem_state    (mem_state),
        .mem_word     (mem_word),
        .mem_wdata    (mem_wdata),
        .mem_ack      (mem_ack[3]),
        .mem_rdata    (mem_rdata[3]),
        .mbist_start  (mbist_start),
        .mbist_done   (mbist_done[3]),
        .mbist_fail   (mbist_fail[3])
    );

    // Corrected output and neighbour outputs
    imc_reassembly #(
        .TAPS (TAPS)
    ) u_reassembly (
        .clk        (clk_sample),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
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

    assign dec_i0 = dec_i[0];
    assign dec_q0 = dec_q[0];
    assign dec_i1 = dec_i[1];
    assign dec_q1 = dec_q[1];
    assign dec_i2 = dec_i[2];
    assign dec_q2 = dec_q[2];
    assign dec_i3 = dec_i[3];
    assign dec_q3 = dec_q[3];

    imc_tune u_tune (
        .clk           (clk_sample),
        .rst_n         (rst_n),
        .tune_state_in (tune_state),
        .bist_busy     (bist_busy),
        .bist_end      (bist_end),
        .tune_load     (tune_load),
        .tune_state    (tune_loaded_state),
        .taps_loaded   (taps_loaded),
        .loaded_state  (loaded_state)
    );

    // Correlation averages and the cross-lane update.
    // The four lanes run in step, so lane 0 gives the beat and the state.
    imc_avg_store #(
        .TAPS (TAPS)
    ) u_avg_store (
        .clk         (clk_sample),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .corr_valid  (corr_valid[0]),
        .corr_beat   (corr_beat[0]),
        .corr_state  (corr_state[0]),
        .corr_data   (corr_data),
        .cfg_gain    (cfg_gain),
        .cfg_smooth  (cfg_smooth),
        .sw_req      (avg_req),
        .sw_write    (avg_write),
        .sw_state    (avg_state),
        .sw_word     (avg_word),
        .sw_wdata    (avg_wdata),
        .sw_ack      (avg_ack),
        .sw_rdata    (avg_rdata),
        .mbist_start (mbist_start),
        .mbist_done  (avg_mbist_done),
        .mbist_fail  (avg_mbist_fail),
        .new_valid   (avg_new_valid),
        .new_state   (avg_new_state),
        .new_fields  (avg_new_fields)
    );

    imc_combiner #(
        .TAPS (TAPS)
    ) u_combiner (
        .clk        (clk_sample),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .avg_valid  (avg_new_valid),
        .avg_state  (avg_new_state),
        .avg_fields (avg_new_fields),
        .cfg_step   (cfg_step),
        .cfg_update (cfg_update),
        .upd_valid  (upd_valid),
        .upd_beat   (upd_beat),
        .upd_state  (upd_state),
        .upd_data   (upd_data)
    );

    // AHB-Lite port, bridge and registers
    imc_ahb_slave u_ahb_slave (
        .clk             (clk_fabric),
        .rst_n           (rst_fabric_n),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hready),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .bridge_launch   (bridge_launch),
        .bridge_addr     (bridge_addr),
        .bridge_write    (bridge_write),
        .bridge_wdata    (bridge_wdata),
        .bridge_size_ok  (bridge_size_ok),
        .bridge_idle     (bridge_idle),
        .bridge_done     (bridge_done),
        .bridge_abort    (bridge_abort),
        .bridge_rdata    (bridge_rdata),
        .bridge_error    (bridge_error),
        .sample_ready    (sample_ready),
        .sample_in_reset (sample_in_reset)
    );

    imc_cdc_bridge u_cdc_bridge (
        .clk_fabric             (clk_fabric),
        .rst_fabric_n           (rst_fabric_n),
        .clk_sample             (clk_sample),
        .rst_sample_n           (rst_n),
        .fabric_launch          (bridge_launch),
        .fabric_addr            (bridge_addr),
        .fabric_write           (bridge_write),
        .fabric_wdata           (bridge_wdata),
        .fabric_size_ok         (bridge_size_ok),
        .fabric_idle            (bridge_idle),
        .fabric_done            (bridge_done),
        .fabric_abort           (bridge_abort),
        .fabric_rdata           (bridge_rdata),
        .fabric_error           (bridge_error),
        .fabric_sample_ready    (sample_ready),
        .fabric_sample_in_reset (sample_in_reset),
        .sample_req_valid       (req_valid),
        .sample_addr            (req_addr),
        .sample_write           (req_write),
        .sample_wdata           (req_wdata),
        .sample_size_ok         (req_size_ok),
        .sample_resp_valid      (resp_valid),
        .sample_resp_rdata      (resp_rdata),
        .sample_resp_error      (resp_error)
    );

    imc_regs #(
        .TAPS (TAPS)
    ) u_regs (
        .clk                (clk_sample),
        .rst_n              (rst_n),
        .req_valid          (req_valid),
        .req_addr           (req_addr),
        .req_write          (req_write),
        .req_wdata          (req_wdata),
        .req_size_ok        (req_size_ok),
        .resp_valid         (resp_valid),
        .resp_rdata         (resp_rdata),
        .resp_error         (resp_error),
        .cfg_adapt          (cfg_adapt),
        .cfg_window         (cfg_window),
        .cfg_update         (cfg_update),
        .cfg_smooth         (cfg_smooth),
        .cfg_gain           (cfg_gain),
        .cfg_step           (cfg_step),
        .bist_busy          (bist_busy),
        .adapt_hold         (adapt_hold),
        .bist_done          (bist_status_done),
        .bist_fail          (bist_status_fail),
        .bist_fail_map      (bist_fail_map),
        .taps_loaded        (taps_loaded),
        .loaded_state       (loaded_state),
        .bist_start_request (bist_start_request),
        .mem_req            (mem_req),
        .mem_lane           (mem_lane),
        .mem_write          (mem_write),
        .mem_state          (mem_state),
        .mem_word           (mem_word),
        .mem_wdata          (mem_wdata),
        .mem_ack            (mem_ack),
        .mem_rdata          (mem_rdata),
        .avg_req            (avg_req),
        .avg_write          (avg_write),
        .avg_state          (avg_state),
        .avg_word           (avg_word),
        .avg_wdata          (avg_wdata),
        .avg_ack            (avg_ack),
        .avg_rdata          (avg_rdata)
    );

    imc_mbist_ctrl #(
        .TAPS      (TAPS),
        .AVG_SRAMS (AVG_SRAMS)
    ) u_mbist_ctrl (
        .clk           (clk_sample),
        .rst_n         (rst_n),
        .start_request (bist_start_request),
        .mbist_start   (mbist_start),
        .lane_done     (mbist_done),
        .lane_fail     (mbist_fail),
        .avg_done      (avg_mbist_done),
        .avg_fail      (avg_mbist_fail),
        .bist_active_q (bist_busy),
        .bist_end      (bist_end),
        .adapt_hold    (adapt_hold),
        .status_done   (bist_status_done),
        .status_fail   (bist_status_fail),
        .fail_map      (bist_fail_map)
    );

    // Check that the four lanes run in step
    // Only simulation reads the initializer of reset_seen, so the checks stay off from a
    // random start until the domain reset has acted once.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk_sample or negedge rst_n) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end else begin
            reset_seen <= reset_seen;
        end
    end

    assert property (@(posedge clk_sample) disable iff (!rst_n || !reset_seen) corr_valid == {4{corr_valid[0]}})
        else $error("lanes disagree on corr_valid");

    assert property (@(posedge clk_sample) disable iff (!rst_n || !reset_seen)
                     !corr_valid[0] || (corr_beat == {4{corr_beat[0]}} && corr_state == {4{corr_state[0]}}))
        else $error("lanes disagree on corr_beat or corr_state");

endmodule
