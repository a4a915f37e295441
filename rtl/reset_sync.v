module reset_sync (
    input  wire clk,
    input  wire reset_n,
    output wire reset
);

    reg meta;
    reg released;

    // the raw reset asserts asynchronously and is released through two stages
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            meta <= 1'b0;
            released <= 1'b0;
        end else begin
            meta <= 1'b1;
            released <= meta;
        end
    end

    assign reset = ~released;

endmodule
