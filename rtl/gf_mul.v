module gf_mul (
    input  wire [7:0] a,
    input  wire [7:0] b,
    output wire [7:0] product
);

    // partial products
    wire [14:0] row0;
    wire [14:0] row1;
    wire [14:0] row2;
    wire [14:0] row3;
    wire [14:0] row4;
    wire [14:0] row5;
    wire [14:0] row6;
    wire [14:0] row7;
    wire [14:0] full;

    assign row0 = {7'd0, a & {8{b[0]}}};
    assign row1 = {6'd0, a & {8{b[1]}}, 1'd0};
    assign row2 = {5'd0, a & {8{b[2]}}, 2'd0};
    assign row3 = {4'd0, a & {8{b[3]}}, 3'd0};
    assign row4 = {3'd0, a & {8{b[4]}}, 4'd0};
    assign row5 = {2'd0, a & {8{b[5]}}, 5'd0};
    assign row6 = {1'd0, a & {8{b[6]}}, 6'd0};
    assign row7 = {a & {8{b[7]}}, 7'd0};

    assign full = ((row0 ^ row1) ^ (row2 ^ row3)) ^ ((row4 ^ row5) ^ (row6 ^ row7));

    // reduction by x^8 + x^4 + x^3 + x^2 + 1, using x^8 .. x^14 = 1d 3a 74 e8 cd 87 13
    assign product[0] = full[0] ^ ^(full[14:8] & 7'b1110001);
    assign product[1] = full[1] ^ ^(full[14:8] & 7'b1100010);
    assign product[2] = full[2] ^ ^(full[14:8] & 7'b0110101);
    assign product[3] = full[3] ^ ^(full[14:8] & 7'b0011011);
    assign product[4] = full[4] ^ ^(full[14:8] & 7'b1000111);
    assign product[5] = full[5] ^ ^(full[14:8] & 7'b0001110);
    assign product[6] = full[6] ^ ^(full[14:8] & 7'b0011100);
    assign product[7] = full[7] ^ ^(full[14:8] & 7'b0111000);

endmodule
