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

endmodule
