module event_counters (
    input  wire        clk,
    input  wire        reset,
    input  wire        transfer_reset,
    input  wire        transfer_clear,

    input  wire        ingress_received,
    input  wire        ingress_dropped,
    input  wire        merger_received,
    input  wire        merger_dropped,
    input  wire        merger_fiber_late,
    input  wire [3:0]  rebuilt_count,
    input  wire [3:0]  unrecoverable_count,

    input  wire        read_request,
    input  wire [2:0]  read_select,
    output reg  [31:0] read_value,
    output reg         read_ack
);

    // increments of one cycle, in the order received, rebuilt, unrecoverable, dropped, fiber late
    reg [19:0] step;

    always @(posedge clk) begin
        if (reset) begin
            step <= 20'd0;
        end else begin
            step[3:0] <= {3'd0, ingress_received} + {3'd0, merger_received};
            step[7:4] <= rebuilt_count;
            step[11:8] <= unrecoverable_count;
            step[15:12] <= {3'd0, ingress_dropped} + {3'd0, merger_dropped};
            step[19:16] <= {3'd0, merger_fiber_late};
        end
    end

    // each counter adds in two halves, and the low half's carry reaches the high half one cycle later
    reg  [79:0] low;
    reg  [79:0] high;
    reg  [4:0]  low_carry;

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : g_counter
            wire [16:0] low_sum;

            assign low_sum = {1'b0, low[16*i +: 16]} + {13'd0, step[4*i +: 4]};

            always @(posedge clk) begin
                if (reset) begin
                    low[16*i +: 16] <= 16'd0;
                    low_carry[i] <= 1'b0;
                    high[16*i +: 16] <= 16'd0;
                end else begin
                    low[16*i +: 16] <= low_sum[15:0];
                    low_carry[i] <= low_sum[16];
                    high[16*i +: 16] <= high[16*i +: 16] + {15'd0, low_carry[i]};
                end
            end
        end
    endgenerate

    // read handshake, core side
    wire       request_sync;
    wire       request_new;
    reg        request_seen;
    reg        capture_high;
    reg  [2:0] select_held;

    sync_2ff u_request_sync (
        .clk   (clk),
        .reset (transfer_clear),
        .d     (read_request),
        .q     (request_sync)
    );

    assign request_new = (request_sync ^ request_seen) & ~transfer_reset;

    // the low half is taken at the request and the high half one cycle later, when it holds the low half's carry
    always @(posedge clk) begin
        if (transfer_reset) begin
            capture_high <= 1'b0;
            select_held <= 3'd0;
        end else begin
            capture_high <= request_new;
            if (request_new) begin
                select_held <= read_select;
            end
        end
    end

    // the value and acknowledgement are read in hclk, so they hold until the bus side has stopped too
    always @(posedge clk) begin
        if (transfer_clear) begin
            request_seen <= 1'b0;
            read_value <= 32'd0;
            read_ack <= 1'b0;
        end else if (!transfer_reset) begin
            request_seen <= request_sync;
            if (request_new) begin
                read_value[15:0] <= read_select[2] ? low[79:64] : low[16*read_select[1:0] +: 16];
            end
            if (capture_high) begin
                read_value[31:16] <= select_held[2] ? high[79:64] : high[16*select_held[1:0] +: 16];
                read_ack <= ~read_ack;
            end
        end
    end

endmodule
