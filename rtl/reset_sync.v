module reset_sync (
    input  wire clk,
    input  wire reset_n,
    output wire reset
);

    reg meta;
    reg released;

    // The raw reset is sampled like any other asynchronous input, so the output asserts and releases at a rising
    // edge. Registers of this clock that it does not reset take it as data, and must see one value in each cycle.
    always @(posedge clk) begin
        meta <= reset_n;
        released <= meta;
    end

    assign reset = ~released;

endmodule
