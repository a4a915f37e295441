// The fiber-late counter as an ECO on the released netlist. Inputs are nets of that netlist: registers are read at
// their QN outputs, since the scan flops have no Q. value_next is the released D of each counter_value bit, and
// value_d replaces it; decode_haddr4 replaces haddr[4] in the bus decode, so that 0x090 decodes as a counter read.
// The kept wires hold the resets out of the mapped logic ahead of them, so that a late reset meets one gate only.
module fiber_late_eco (
    input  wire        core_clk,
    input  wire        hclk,

    input  wire        s3_valid_n,
    input  wire        s3_start_n,
    input  wire        s3_granted_n,
    input  wire        c2_valid_n,
    input  wire        c2_grant_n,
    input  wire        c2_started_n,
    input  wire        c2_late_n,
    input  wire        c2_in_window_n,
    input  wire        c2_bit_set_n,
    input  wire        c2_mapped_n,

    input  wire        core_reset,
    input  wire        transfer_core_reset,
    input  wire        request_sync_n,
    input  wire        request_seen_n,
    input  wire        capture_high_n,
    input  wire [31:0] value_next,
    output wire [31:0] value_d,

    input  wire        transfer_hclk_reset,
    input  wire [11:2] haddr,
    input  wire        counter_request_next,
    input  wire        counter_request_n,
    output wire        decode_haddr4
);

    // a fiber header dropped because its bit is set in the window, registered in the merger as its other events
    (* keep *) wire fiber_late;
    reg  merger_fiber_late;

    assign fiber_late = ~s3_valid_n & ~s3_start_n & ~s3_granted_n & ~c2_valid_n & ~c2_grant_n
                      & ~c2_started_n & c2_late_n & ~c2_in_window_n & ~c2_bit_set_n & ~c2_mapped_n;

    // the fifth counter, in two halves as the other four
    reg         step;
    reg  [15:0] low;
    reg         low_carry;
    reg  [15:0] high;
    (* keep *) wire [16:0] low_sum;
    (* keep *) wire [15:0] high_sum;

    assign low_sum = {1'b0, low} + {16'd0, step};
    assign high_sum = high + {15'd0, low_carry};

    always @(posedge core_clk) begin
        if (core_reset) begin
            merger_fiber_late <= 1'b0;
            step <= 1'b0;
            low <= 16'd0;
            low_carry <= 1'b0;
            high <= 16'd0;
        end else begin
            merger_fiber_late <= fiber_late;
            step <= merger_fiber_late;
            low <= low_sum[15:0];
            low_carry <= low_sum[16];
            high <= high_sum;
        end
    end

    // read capture of the fifth counter
    wire request_new;
    wire take_low;
    wire take_high;
    reg  select_held;
    reg  counter_select;

    assign request_new = request_sync_n ^ request_seen_n;

    always @(posedge core_clk) begin
        if (transfer_core_reset) begin
            select_held <= 1'b0;
        end else if (request_new) begin
            select_held <= counter_select;
        end
    end

    assign take_low = ~transfer_core_reset & request_new & counter_select;
    assign take_high = ~transfer_core_reset & ~capture_high_n & select_held;
    assign value_d[15:0] = take_low ? low : value_next[15:0];
    assign value_d[31:16] = take_high ? high : value_next[31:16];

    // bus side: 0x090 decodes as a counter, and the select's third bit follows each counter read taken
    wire counter_take;
    wire fiber_late_address;

    assign fiber_late_address = (haddr[11:2] == 10'h024);
    assign decode_haddr4 = haddr[4] & ~fiber_late_address;
    assign counter_take = counter_request_next ^ ~counter_request_n;

    always @(posedge hclk) begin
        if (transfer_hclk_reset) begin
            counter_select <= 1'b0;
        end else if (counter_take) begin
            counter_select <= haddr[4];
        end
    end

endmodule
