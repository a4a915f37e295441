module crossing_reset (
    input  wire clk,
    input  wire reset_n,
    input  wire partner_stopped,
    input  wire partner_request,
    input  wire partner_answer,
    output wire stop,
    output wire clear,
    output reg  stopped,
    output reg  cleared,
    output reg  request,
    output reg  answer
);

    wire own;
    wire partner_stopped_sync;
    wire partner_request_sync;
    wire partner_answer_sync;
    wire answered;

    reset_sync u_own (
        .clk     (clk),
        .reset_n (reset_n),
        .reset   (own)
    );

    sync_2ff #(
        .WIDTH (3)
    ) u_partner_sync (
        .clk   (clk),
        .reset (1'b0),
        .d     ({partner_stopped, partner_answer, partner_request}),
        .q     ({partner_stopped_sync, partner_answer_sync, partner_request_sync})
    );

    // The shared state is cleared only once the partner is seen stopped; a clear repeated while this side stays
    // stopped changes nothing. Once its own reset has been released, this side sends a request and leaves reset when
    // the partner's answer comes back. The request rises only after the previous answer has fallen, and the partner
    // answers only at its second edge after the request arrives, so every edge of the partner up to that one comes
    // after the last rise that this side saw: the partner has by then sampled the last pulse low and has entered its
    // reset, and its answer says that its state is cleared (or that it has cleared and left reset since).
    assign answered = request & partner_answer_sync & cleared;
    assign stop = own | (stopped & ~answered);
    assign clear = stop & partner_stopped_sync;

    always @(posedge clk) begin
        stopped <= stop;
        cleared <= clear | (cleared & stop);
        request <= stop & ~own & (request | ~partner_answer_sync);
        answer <= partner_request_sync & (cleared | ~stop);
    end

endmodule
