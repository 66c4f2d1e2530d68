// Tap and average SRAM, 256 words of 64 bits

module imc_sram_256x64 (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [7:0]  addr,
    input  logic [63:0] din,
    output logic [63:0] dout,

    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_addr,
    input  logic [63:0] bist_din
);

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({64{1'b1}})
    );

    // check the quiet cycles around a change of bist_en
    // The datasheet forbids any access on the edge before and the edge after the macro sees A_BIST_EN change.
    // The history registers reset with the owning store, and reset_seen keeps the check off
    // from a random start until that reset has acted once. Only simulation reads its
    // initializer, and synthesis drops these registers with the assertions.
    logic bist_en_seen;
    logic access_seen;
    logic check_next;
    logic access_now;
    logic reset_seen = 1'b0;

    assign access_now = men || bist_men;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en_seen <= 1'b0;
            access_seen <= 1'b0;
            check_next <= 1'b0;
            reset_seen <= 1'b1;
        end else begin
            bist_en_seen <= bist_en;
            access_seen <= access_now;
            check_next <= (bist_en !== bist_en_seen);
            if (reset_seen && bist_en !== bist_en_seen) begin
                assert (!access_now && !access_seen)
                    else $error("SRAM access next to a change of bist_en");
            end
            if (reset_seen && check_next) begin
                assert (!access_now)
                    else $error("SRAM access on the edge after a change of bist_en");
            end
        end
    end

endmodule
