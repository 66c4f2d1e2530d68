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

endmodule
