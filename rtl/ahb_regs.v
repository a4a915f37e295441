module ahb_regs (
    input  wire         hclk,
    input  wire         register_reset,
    input  wire         transfer_hclk_reset,
    input  wire         hsel,
    input  wire [11:0]  haddr,
    // htrans[0] (SEQ) and the reserved bits hwdata[30:20] have no use in this register map
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]   htrans,
    input  wire [31:0]  hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire         hready,
    output reg  [31:0]  hrdata,
    output reg          hreadyout,
    output reg          hresp,

    input  wire         core_clk,
    input  wire         copy_reset,
    input  wire         transfer_core_reset,
    input  wire         transfer_core_clear,
    input  wire         test_enable,
    output reg  [15:0]  config_channel_enable,
    output reg  [255:0] config_channel_feed,
    output reg  [19:0]  config_block_timeout,

    output reg          counter_request,
    output reg  [2:0]   counter_select,
    input  wire [31:0]  counter_value,
    input  wire         counter_ack
);

    localparam TIMEOUT_RESET = 20'd4096;
    localparam TIMEOUT_INDEX = 5'd16;

    localparam STATE_IDLE = 2'd0;
    localparam STATE_WRITE = 2'd1;
    localparam STATE_COUNTER = 2'd2;
    localparam STATE_ERROR = 2'd3;

    reg  [15:0]  channel_enable;
    reg  [255:0] channel_feed;
    reg  [19:0]  block_timeout;

    reg  [1:0]   state;
    reg  [4:0]   write_index;
    reg          transfer_pending;
    reg          transfer_in_flight;
    reg          transfer_request;
    reg          transfer_ack_seen;
    reg          counter_ack_seen;
    wire         transfer_ack;
    wire         transfer_ack_sync;
    wire         counter_ack_sync;
    wire         transfer_done;
    wire         transfer_start;
    wire         transfer_busy_next;
    wire         counter_done;

    // address phase decode
    wire         take;
    wire         word_access;
    wire         map_hit;
    wire         timeout_hit;
    wire         counter_hit;
    wire         access_error;
    wire [4:0]   access_index;
    wire         write_done;
    wire         counter_take;
    wire [31:0]  register_word;
    wire [31:0]  bypass_word;
    wire [31:0]  read_word;

    assign take = hsel & htrans[1] & hready;
    assign word_access = (hsize == 3'd2) & (haddr[1:0] == 2'd0);
    assign map_hit = (haddr[11:6] == 6'd0);
    assign timeout_hit = (haddr[11:2] == 10'h010);
    assign counter_hit = (haddr[11:4] == 8'h08) | (haddr[11:2] == 10'h024);
    assign access_error = ~word_access | ~(map_hit | timeout_hit | counter_hit) | (counter_hit & (hwrite | transfer_hclk_reset));
    assign access_index = map_hit ? {1'b0, haddr[5:2]} : TIMEOUT_INDEX;

    assign write_done = (state == STATE_WRITE) & hreadyout;
    assign counter_take = take & hreadyout & ~access_error & counter_hit;

    // read data, with the write that completes in the same cycle forwarded
    assign register_word = (access_index == TIMEOUT_INDEX) ? {12'd0, block_timeout}
                         : {channel_enable[access_index[3:0]], 15'd0, channel_feed[16*access_index[3:0] +: 16]};
    assign bypass_word = (access_index == TIMEOUT_INDEX) ? {12'd0, hwdata[19:0]} : {hwdata[31], 15'd0, hwdata[15:0]};
    assign read_word = (write_done && write_index == access_index) ? bypass_word : register_word;

    // configuration registers
    always @(posedge hclk) begin
        if (register_reset) begin
            block_timeout <= TIMEOUT_RESET;
        end else if (write_done && write_index == TIMEOUT_INDEX) begin
            block_timeout <= hwdata[19:0];
        end
    end

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_channel
            always @(posedge hclk) begin
                if (register_reset) begin
                    channel_enable[i] <= 1'b0;
                    channel_feed[16*i +: 16] <= 16'd0;
                end else if (write_done && write_index == i) begin
                    channel_enable[i] <= hwdata[31];
                    channel_feed[16*i +: 16] <= hwdata[15:0];
                end
            end
        end
    endgenerate

    // bus state
    always @(posedge hclk) begin
        if (register_reset) begin
            state <= STATE_IDLE;
            write_index <= 5'd0;
            hrdata <= 32'd0;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
        end else if (hreadyout) begin
            state <= STATE_IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            if (take) begin
                hrdata <= 32'd0;
                if (access_error) begin
                    state <= STATE_ERROR;
                    hreadyout <= 1'b0;
                    hresp <= 1'b1;
                end else if (counter_hit) begin
                    state <= STATE_COUNTER;
                    hreadyout <= 1'b0;
                end else if (hwrite) begin
                    state <= STATE_WRITE;
                    write_index <= access_index;
                    hreadyout <= ~transfer_busy_next;
                end else begin
                    hrdata <= read_word;
                end
            end
        end else begin
            case (state)
                STATE_WRITE: begin
                    hreadyout <= ~transfer_busy_next;
                end
                STATE_COUNTER: begin
                    if (transfer_hclk_reset) begin
                        state <= STATE_ERROR;
                        hresp <= 1'b1;
                    end else if (counter_done) begin
                        state <= STATE_IDLE;
                        hrdata <= counter_value;
                        hreadyout <= 1'b1;
                    end
                end
                default: begin
                    hreadyout <= 1'b1;
                end
            endcase
        end
    end

    // configuration transfer, hclk side; the registers hold while a transfer is in flight
    sync_2ff u_transfer_ack_sync (
        .clk   (hclk),
        .reset (transfer_hclk_reset),
        .d     (transfer_ack),
        .q     (transfer_ack_sync)
    );

    assign transfer_done = transfer_ack_sync ^ transfer_ack_seen;
    assign transfer_start = transfer_pending & ~transfer_in_flight;
    assign transfer_busy_next = ~transfer_hclk_reset & (transfer_start | (transfer_in_flight & ~transfer_done));

    always @(posedge hclk) begin
        if (transfer_hclk_reset) begin
            transfer_pending <= 1'b1;
            transfer_in_flight <= 1'b0;
            transfer_request <= 1'b0;
            transfer_ack_seen <= 1'b0;
        end else begin
            transfer_pending <= write_done | (transfer_pending & ~transfer_start);
            transfer_in_flight <= transfer_busy_next;
            transfer_request <= transfer_request ^ transfer_start;
            transfer_ack_seen <= transfer_ack_sync;
        end
    end

    // counter read, hclk side
    sync_2ff u_counter_ack_sync (
        .clk   (hclk),
        .reset (transfer_hclk_reset),
        .d     (counter_ack),
        .q     (counter_ack_sync)
    );

    assign counter_done = counter_ack_sync ^ counter_ack_seen;

    always @(posedge hclk) begin
        if (transfer_hclk_reset) begin
            counter_request <= 1'b0;
            counter_select <= 3'd0;
            counter_ack_seen <= 1'b0;
        end else begin
            counter_ack_seen <= counter_ack_sync;
            if (counter_take) begin
                counter_request <= ~counter_request;
                counter_select <= haddr[4:2];
            end
        end
    end

    // configuration transfer, core side
    wire request_sync;
    wire capture;
    wire copy_enable;
    wire copy_clk;
    reg  request_seen;
    reg  transfer_ack_toggle;

    sync_2ff u_transfer_request_sync (
        .clk   (core_clk),
        .reset (transfer_core_clear),
        .d     (transfer_request),
        .q     (request_sync)
    );

    assign capture = (request_sync ^ request_seen) & ~transfer_core_reset;

    // the ack leaves with the captured copy, so the hclk side sees it only after the capture
    always @(posedge core_clk) begin
        if (transfer_core_clear) begin
            request_seen <= 1'b0;
            transfer_ack_toggle <= 1'b0;
        end else if (!transfer_core_reset) begin
            request_seen <= request_sync;
            transfer_ack_toggle <= transfer_ack_toggle ^ capture;
        end
    end

    assign transfer_ack = transfer_ack_toggle;

    // the core copy is kept through a reset of either domain alone, so that headers taken after a core reset are
    // checked against it at once
    assign copy_enable = capture | copy_reset;

    clock_gate u_copy_gate (
        .clk         (core_clk),
        .enable      (copy_enable),
        .test_enable (test_enable),
        .gated_clk   (copy_clk)
    );

    always @(posedge copy_clk) begin
        if (copy_reset) begin
            config_channel_enable <= 16'd0;
            config_channel_feed <= 256'd0;
            config_block_timeout <= TIMEOUT_RESET;
        end else begin
            config_channel_enable <= channel_enable;
            config_channel_feed <= channel_feed;
            config_block_timeout <= block_timeout;
        end
    end

endmodule
