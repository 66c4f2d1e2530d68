// Booth multiplier with carry-save result

module imc_booth_multiplier #(
    parameter int A_WIDTH = 16,
    parameter int B_WIDTH = 12,
    parameter int OUT_WIDTH = A_WIDTH + B_WIDTH
) (
    input  logic signed [A_WIDTH-1:0]   a,
    input  logic signed [B_WIDTH-1:0]   b,
    output logic [OUT_WIDTH-1:0]        sum,
    output logic [OUT_WIDTH-1:0]        carry
);

    // sum + carry equals a * b modulo 2^OUT_WIDTH
    localparam int WIDTH = OUT_WIDTH;
    localparam int DIGITS = (B_WIDTH + 1) / 2;
    localparam int ROWS = DIGITS + 1;

    function automatic int rows_at_level(input int level);
        int count;
        count = ROWS;
        for (int step = 0; step < level; step++) begin
            count = count - count / 3;
        end
        return count;
    endfunction

    function automatic int tree_levels();
        int count;
        int levels;
        count = ROWS;
        levels = 0;
        while (count > 2) begin
            count = count - count / 3;
            levels++;
        end
        return levels;
    endfunction

    // Each partial product is stored with its sign bit inverted, so the
    // sign extension collapses into this one constant row.
    function automatic logic [WIDTH-1:0] sign_offset();
        logic [WIDTH-1:0] total;
        total = '0;
        for (int i = 0; i < DIGITS; i++) begin
            total = total - (WIDTH'(1) << (A_WIDTH + 2 * i));
        end
        return total;
    endfunction

    localparam int LEVELS = tree_levels();
    localparam logic [WIDTH-1:0] OFFSET = sign_offset();

    logic [2*DIGITS:0]        b_extended;
    logic [A_WIDTH:0]         a_single;
    logic [A_WIDTH:0]         a_double;
    logic [WIDTH-1:0]         negate_row;
    logic [WIDTH-1:0]         tree [LEVELS+1][ROWS];

    assign b_extended = {(2 * DIGITS)'(b), 1'b0};
    assign a_single = {a[A_WIDTH-1], a};
    assign a_double = {a, 1'b0};

    // select one partial product per radix-4 digit
    for (genvar i = 0; i < DIGITS; i++) begin : gen_digit
        logic [2:0]         bits;
        logic               negative;
        logic               single;
        logic               double;
        logic [A_WIDTH:0]   multiple;
        logic [A_WIDTH:0]   partial;

        assign bits = b_extended[2*i +: 3];
        assign negative = bits[2];
        assign single = bits[1] ^ bits[0];
        assign double = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
        assign multiple = ({(A_WIDTH + 1){single}} & a_single) | ({(A_WIDTH + 1){double}} & a_double);
        assign partial = multiple ^ {(A_WIDTH + 1){negative}};
        assign tree[0][i] = WIDTH'({~partial[A_WIDTH], partial[A_WIDTH-1:0]}) << (2 * i);
        assign negate_row[2*i] = negative;
        assign negate_row[2*i+1] = 1'b0;
    end

    // add the negation bits and the sign constant as the last row
    // The negation bits sit below bit A_WIDTH, where the constant is zero.
    assign negate_row[WIDTH-1:2*DIGITS] = '0;
    assign tree[0][DIGITS] = negate_row | OFFSET;

    // reduce the rows with full adders, three into two per level
    for (genvar level = 0; level < LEVELS; level++) begin : gen_level
        localparam int COUNT = rows_at_level(level);
        localparam int GROUPS = COUNT / 3;
        localparam int NEXT = COUNT - GROUPS;

        for (genvar group = 0; group < GROUPS; group++) begin : gen_group
            logic [WIDTH-1:0] x;
            logic [WIDTH-1:0] y;
            logic [WIDTH-1:0] z;

            assign x = tree[level][3*group];
            assign y = tree[level][3*group+1];
            assign z = tree[level][3*group+2];
            assign tree[level+1][2*group] = x ^ y ^ z;
            assign tree[level+1][2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
        end

        for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : gen_pass
            assign tree[level+1][row-GROUPS] = tree[level][row];
        end

        for (genvar row = NEXT; row < ROWS; row++) begin : gen_unused
            assign tree[level+1][row] = '0;
        end
    end

    assign sum = tree[LEVELS][0];
    assign carry = tree[LEVELS][1];

endmodule
