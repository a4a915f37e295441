module crossing_reset (
    input  wire clk,
    input  wire reset_n,
    input  wire partner_stopped,
    input  wire partner_cleared,
    output wire stop,
    output wire clear,
    output reg  stopped,
    output reg  cleared
);

    wire own;
    wire partner_stopped_sync;
    wire partner_cleared_sync;
    reg  done;

    reset_sync u_own (
        .clk     (clk),
        .reset_n (reset_n),
        .reset   (own)
    );

    sync_2ff #(
        .WIDTH (2)
    ) u_partner_sync (
        .clk   (clk),
        .reset (1'b0),
        .d     ({partner_stopped, partner_cleared}),
        .q     ({partner_stopped_sync, partner_cleared_sync})
    );

    // The shared state is cleared only once the partner has stopped, and this side stays stopped until it has seen
    // the partner's state cleared, because the two sides take the reset up to three of their own periods apart.
    // The cleared flag holds while the partner is stopped, so that a slower partner samples it.
    assign stop = own | (stopped & ~done);
    assign clear = stop & partner_stopped_sync;

    always @(posedge clk) begin
        stopped <= stop;
        cleared <= clear | (cleared & partner_stopped_sync);
        done <= stop & (done | partner_cleared_sync);
    end

endmodule
