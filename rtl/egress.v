module egress (
    input  wire        clk_core,
    input  wire        egress_write_reset,
    input  wire        egress_write_clear,
    input  wire        egress_write,
    input  wire [63:0] egress_data,
    input  wire [2:0]  egress_empty,
    input  wire        egress_start,
    input  wire        egress_end,
    input  wire        egress_error,
    input  wire [3:0]  egress_channel,
    input  wire [1:0]  egress_source,
    output reg  [6:0]  egress_free,
    output wire        egress_held,

    input  wire        clk_dec,
    input  wire        egress_read_reset,
    input  wire        egress_read_clear,
    input  wire        credit_reset,
    input  wire        scan_en,
    input  wire        dec_credit,
    output reg         dec_valid,
    output reg  [63:0] dec_data,
    output reg  [2:0]  dec_empty,
    output reg         dec_start,
    output reg         dec_end,
    output reg         dec_error,
    output reg  [3:0]  dec_channel,
    output reg  [1:0]  dec_source
);

    localparam SIDEBAND_WIDTH = 12;

    genvar i;

    reg  [6:0]                read_count;
    reg  [6:0]                read_gray;

    // write side, core clock
    reg  [6:0]                write_count;
    reg  [6:0]                write_gray;
    reg  [6:0]                read_count_seen;
    wire [6:0]                read_gray_sync;
    wire [6:0]                read_count_sync;
    wire                      accept;
    wire [6:0]                write_count_next;
    wire [6:0]                queued;
    wire [6:0]                free_kept;
    wire [6:0]                free_taken;
    wire [SIDEBAND_WIDTH-1:0] sideband_in;

    assign egress_held = egress_write_reset;
    assign accept = egress_write & ~egress_write_reset;
    assign write_count_next = write_count + {6'd0, accept};
    assign sideband_in = {egress_empty, egress_start, egress_end, egress_error, egress_channel, egress_source};

    always @(posedge clk_core) begin
        if (egress_write_clear) begin
            write_count <= 7'd0;
            write_gray <= 7'd0;
        end else begin
            write_count <= write_count_next;
            write_gray <= write_count_next ^ {1'b0, write_count_next[6:1]};
        end
    end

    sync_2ff #(
        .WIDTH (7)
    ) u_read_pointer_sync (
        .clk   (clk_core),
        .reset (egress_write_clear),
        .d     (read_gray),
        .q     (read_gray_sync)
    );

    generate
        for (i = 0; i < 7; i = i + 1) begin : g_read_binary
            assign read_count_sync[i] = ^read_gray_sync[6:i];
        end
    endgenerate

    // free entries lag the reads by the synchronizer, so the count is never too high. Both results are formed
    // from registers and the write selects one, because the write arrives late from the merger.
    assign queued = write_count - read_count_seen;
    assign free_kept = 7'd64 - queued;
    assign free_taken = 7'd63 - queued;

    always @(posedge clk_core) begin
        if (egress_write_clear) begin
            read_count_seen <= 7'd0;
        end else begin
            read_count_seen <= read_count_sync;
        end
    end

    always @(posedge clk_core) begin
        if (egress_write_reset) begin
            egress_free <= 7'd0;
        end else begin
            egress_free <= accept ? free_taken : free_kept;
        end
    end

    // data entries in the two-clock SRAM, flags in flops that are read in the decoder clock
    wire [63:0] sram_read_data;
    wire        send;

    sram_64x64_2c u_fifo (
        .write_clk     (clk_core),
        .write_enable  (accept),
        .write_address (write_count[5:0]),
        .write_data    (egress_data),
        .read_clk      (clk_dec),
        .read_enable   (send),
        .read_address  (read_count[5:0]),
        .read_data     (sram_read_data)
    );

    wire [SIDEBAND_WIDTH-1:0] sideband [0:63];

    generate
        for (i = 0; i < 64; i = i + 1) begin : g_sideband
            wire                      entry_enable;
            wire                      entry_clk;
            reg  [SIDEBAND_WIDTH-1:0] entry;

            assign entry_enable = accept & (write_count[5:0] == i);

            clock_gate u_entry_gate (
                .clk         (clk_core),
                .enable      (entry_enable),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            // read only after being written, so the entries carry no reset
            always @(posedge entry_clk) begin
                entry <= sideband_in;
            end

            assign sideband[i] = entry;
        end
    endgenerate

    // read side, decoder clock
    wire [6:0] write_gray_sync;
    wire       word_ready;
    wire [6:0] read_count_next;
    reg        read_pending;
    reg  [5:0] read_slot;

    sync_2ff #(
        .WIDTH (7)
    ) u_write_pointer_sync (
        .clk   (clk_dec),
        .reset (egress_read_clear),
        .d     (write_gray),
        .q     (write_gray_sync)
    );

    // credits are kept through a reset of the FIFO alone
    reg  [6:0] credits;
    reg        credit_returned;
    wire       refund;
    wire [6:0] credits_gained;
    wire [6:0] credits_spent;

    assign word_ready = (read_gray != write_gray_sync);
    assign send = word_ready & (credits != 7'd0) & ~egress_read_reset;
    assign read_count_next = read_count + 7'd1;

    // a word read in the cycle before the FIFO reset never reaches the port, so its credit returns
    assign refund = egress_read_reset & read_pending;
    assign credits_gained = credits + {5'd0, credit_returned & refund, credit_returned ^ refund};
    assign credits_spent = credits_gained - 7'd1;

    always @(posedge clk_dec) begin
        if (credit_reset) begin
            credit_returned <= 1'b0;
            credits <= 7'd0;
        end else begin
            credit_returned <= dec_credit;
            credits <= send ? credits_spent : credits_gained;
        end
    end

    always @(posedge clk_dec) begin
        if (egress_read_clear) begin
            read_count <= 7'd0;
            read_gray <= 7'd0;
            read_slot <= 6'd0;
        end else if (send) begin
            read_count <= read_count_next;
            read_gray <= read_count_next ^ {1'b0, read_count_next[6:1]};
            read_slot <= read_count[5:0];
        end
    end

    always @(posedge clk_dec) begin
        if (egress_read_reset) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= send;
        end
    end

    // egress port registers
    wire [SIDEBAND_WIDTH-1:0] read_sideband;

    assign read_sideband = sideband[read_slot];

    always @(posedge clk_dec) begin
        if (egress_read_reset) begin
            dec_valid <= 1'b0;
            dec_data <= 64'd0;
            dec_empty <= 3'd0;
            dec_start <= 1'b0;
            dec_end <= 1'b0;
            dec_error <= 1'b0;
            dec_channel <= 4'd0;
            dec_source <= 2'd0;
        end else begin
            dec_valid <= read_pending;
            if (read_pending) begin
                dec_data <= sram_read_data;
                dec_empty <= read_sideband[11:9];
                dec_start <= read_sideband[8];
                dec_end <= read_sideband[7];
                dec_error <= read_sideband[6];
                dec_channel <= read_sideband[5:2];
                dec_source <= read_sideband[1:0];
            end
        end
    end

endmodule
