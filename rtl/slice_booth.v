module slice_booth (
    input [28:0] multiplicand,
    input [15:0] multiplier,
    output reg [44:0] sum,
    output reg [44:0] carry
);

function [89:0] add_three;
    input [44:0] a;
    input [44:0] b;
    input [44:0] c;
    begin
        add_three[44:0] = a ^ b ^ c;
        add_three[89:45] = ((a & b) | (a & c) | (b & c)) << 1;
    end
endfunction

integer digit;
reg [18:0] extended;
reg [2:0] bits;
reg [29:0] magnitude;
reg [449:0] rows;
reg [89:0] level_0;
reg [89:0] level_1;
reg [89:0] level_2;
reg [89:0] level_3;
reg [89:0] level_4;
reg [89:0] level_5;
reg [89:0] level_6;
reg [89:0] level_7;

always @* begin
    extended = {2'd0, multiplier, 1'b0};
    rows = 450'd0;
    for (digit = 0; digit < 9; digit = digit + 1) begin
        bits = extended[2 * digit +: 3];
        magnitude = 30'd0;
        if (bits[1] ^ bits[0])
            magnitude = {multiplicand[28], multiplicand};
        if ((bits == 3'b011) || (bits == 3'b100))
            magnitude = {multiplicand, 1'b0};
        if (bits[2])
            magnitude = ~magnitude;
        rows[45 * digit +: 45] = {{15{magnitude[29]}}, magnitude} << (2 * digit);
        rows[405 + 2 * digit] = bits[2];
    end
    level_0 = add_three(rows[44:0], rows[89:45], rows[134:90]);
    level_1 = add_three(rows[179:135], rows[224:180], rows[269:225]);
    level_2 = add_three(rows[314:270], rows[359:315], rows[404:360]);
    level_3 = add_three(level_0[44:0], level_0[89:45], level_1[44:0]);
    level_4 = add_three(level_1[89:45], level_2[44:0], level_2[89:45]);
    level_5 = add_three(level_3[44:0], level_3[89:45], level_4[44:0]);
    level_6 = add_three(level_5[44:0], level_5[89:45], level_4[89:45]);
    level_7 = add_three(level_6[44:0], level_6[89:45], rows[449:405]);
    sum = level_7[44:0];
    carry = level_7[89:45];
end

endmodule
