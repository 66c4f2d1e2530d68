// Lane partition

module imc_lane #(
    parameter int TAPS = 2,
    parameter int NB_WIDTH = (TAPS > 1) ? (TAPS - 1) * 14 : 14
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

    logic                   in_valid;
    logic                   in_mark;
    logic                   in_guard;
    logic [TAPS*12-1:0]     sample_i;
    logic [TAPS*12-1:0]     sample_q;
    logic [TAPS*64-1:0]     taps;
    logic [7:0]             taps_state;
    logic                   taps_loaded;
    logic                   lane_mark;
    logic                   lane_guard;
    logic [7:0]             lane_state;

    // tie off the scan outputs
    // The flow stitches the scan chains and drives scan_out.
    assign scan_out = 8'd0;

    imc_lane_input #(
        .TAPS (TAPS)
    ) u_lane_input (
        .clk         (clk_sample),
        .rst_n       (rst_sample_n),
        .test_enable (scan_en),
        .lane_id     (lane_id),
        .bc_valid    (bc_valid),
        .bc_i0       (bc_i0),
        .bc_q0       (bc_q0),
        .bc_i1       (bc_i1),
        .bc_q1       (bc_q1),
        .bc_i2       (bc_i2),
        .bc_q2       (bc_q2),
        .bc_i3       (bc_i3),
        .bc_q3       (bc_q3),
        .tune_load   (tune_load),
        .in_valid    (in_valid),
        .in_mark     (in_mark),
        .in_guard    (in_guard),
        .sample_i    (sample_i),
        .sample_q    (sample_q)
    );

    imc_wl_fir #(
        .TAPS (TAPS)
    ) u_wl_fir (
        .clk         (clk_sample),
        .rst_n       (rst_sample_n),
        .test_enable (scan_en),
        .in_valid    (in_valid),
        .in_mark     (in_mark),
        .in_guard    (in_guard),
        .sample_i    (sample_i),
        .sample_q    (sample_q),
        .taps        (taps),
        .taps_state  (taps_state),
        .taps_loaded (taps_loaded),
        .lane_valid  (lane_valid),
        .lane_i      (lane_i),
        .lane_q      (lane_q),
        .lane_mark   (lane_mark),
        .lane_guard  (lane_guard),
        .lane_state  (lane_state)
    );

    imc_correlator #(
        .TAPS     (TAPS),
        .NB_WIDTH (NB_WIDTH)
    ) u_correlator (
        .clk         (clk_sample),
        .rst_n       (rst_sample_n),
        .test_enable (scan_en),
        .own_valid   (lane_valid),
        .own_i       (lane_i),
        .own_q       (lane_q),
        .own_mark    (lane_mark),
        .own_guard   (lane_guard),
        .own_state   (lane_state),
        .nb_valid    (nb_valid),
        .nb_i        (nb_i),
        .nb_q        (nb_q),
        .cfg_adapt   (cfg_adapt),
        .cfg_window  (cfg_window),
        .corr_valid  (corr_valid),
        .corr_beat   (corr_beat),
        .corr_state  (corr_state),
        .corr_data   (corr_data)
    );

    imc_tap_store #(
        .TAPS (TAPS)
    ) u_tap_store (
        .clk         (clk_sample),
        .rst_n       (rst_sample_n),
        .test_enable (scan_en),
        .lane_id     (lane_id),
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

    // check that the lane number is static
    // The constraints declare the paths from lane_id false because the top ties it to a
    // constant. This assertion is the testbench evidence for that exception. Only simulation
    // reads the initializer of reset_seen, so the check stays off from a random start until
    // the domain reset has acted once.
    logic [1:0] lane_id_seen_q;
    logic       reset_seen = 1'b0;

    always_ff @(posedge clk_sample or negedge rst_sample_n) begin
        if (!rst_sample_n) begin
            reset_seen <= 1'b1;
        end else begin
            reset_seen <= reset_seen;
        end
    end

    always_ff @(posedge clk_sample) begin
        lane_id_seen_q <= lane_id;
        if (rst_sample_n && reset_seen) begin
            assert (lane_id == lane_id_seen_q)
                else $error("lane: lane_id changed from %0d to %0d out of reset", lane_id_seen_q, lane_id);
        end
    end

endmodule
