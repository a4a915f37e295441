module merger_bitmap (
    input  wire        clk_core,
    input  wire        core_reset,

    input  wire [2:0]  op_request,
    input  wire [2:0]  op_read,
    input  wire [2:0]  op_commit,
    input  wire [11:0] op_channel,
    input  wire [2:0]  op_mapped,
    input  wire [77:0] op_number,
    input  wire [17:0] op_bit,
    output wire [2:0]  op_grant,

    output wire [2:0]  op_done,
    output wire        op_clear,
    output wire        op_duplicate,
    input  wire [2:0]  commit_enable
);

    integer k;
    genvar i;

    reg  [63:0] valid_row [0:15];
    reg  [25:0] window_base [0:15];
    reg  [15:0] channel_started;

    reg  [7:0]  writeback_address [0:3];
    reg  [63:0] writeback_word [0:3];
    reg  [3:0]  writeback_dirty;

    reg  [63:0] saved_word [0:2];
    reg  [2:0]  saved_valid;
    reg  [3:0]  saved_channel [0:2];
    reg  [5:0]  saved_slot [0:2];

    reg         c1_valid;
    reg  [2:0]  c1_grant;
    reg         c1_read;
    reg         c1_commit;
    reg  [3:0]  c1_channel;
    reg         c1_mapped;
    reg  [25:0] c1_number;
    reg  [5:0]  c1_bit;
    reg  [25:0] c1_base_held;
    reg         c1_started_held;
    reg         c1_writeback_held;
    reg  [63:0] c1_valid_row_held;
    reg         c1_same_channel;
    reg         c1_same_macro;
    reg         c1_same_address;

    reg         c2_valid;
    reg  [2:0]  c2_grant;
    reg         c2_commit;
    reg  [3:0]  c2_channel;
    reg         c2_mapped;
    reg  [5:0]  c2_slot;
    reg  [5:0]  c2_bit;
    reg         c2_bit_set;
    reg         c2_started;
    reg         c2_late;
    reg         c2_in_window;
    reg         c2_far;
    reg  [25:0] c2_new_base;
    reg  [63:0] c2_leaving;

    reg         c3_apply;
    reg  [3:0]  c3_channel;
    reg         c3_move;
    reg  [25:0] c3_base;
    reg  [63:0] c3_row;

    wire [63:0] sram_read_data [0:3];

    // grant, fiber first, with operations entering at most every other cycle
    wire        grant_fiber;
    wire        grant_radio;
    wire        grant_rebuilt;
    wire        c0_valid;

    assign grant_fiber = op_request[0] & ~c1_valid;
    assign grant_radio = op_request[1] & ~op_request[0] & ~c1_valid;
    assign grant_rebuilt = op_request[2] & ~op_request[1] & ~op_request[0] & ~c1_valid;
    assign op_grant = {grant_rebuilt, grant_radio, grant_fiber};
    assign c0_valid = |op_grant;

    // the fields follow the request priority alone, and the grant only decides whether the operation enters
    wire        select_fiber;
    wire        select_radio;
    wire        c0_read;
    wire        c0_commit;
    wire        c0_mapped;
    wire [3:0]  c0_channel;
    wire [25:0] c0_number;
    wire [5:0]  c0_bit;

    assign select_fiber = op_request[0];
    assign select_radio = op_request[1];
    assign c0_read = c0_valid & (select_fiber ? op_read[0] : (select_radio ? op_read[1] : op_read[2]));
    assign c0_commit = select_fiber ? op_commit[0] : (select_radio ? op_commit[1] : op_commit[2]);
    assign c0_mapped = select_fiber ? op_mapped[0] : (select_radio ? op_mapped[1] : op_mapped[2]);
    assign c0_channel = select_fiber ? op_channel[3:0] : (select_radio ? op_channel[7:4] : op_channel[11:8]);
    assign c0_number = select_fiber ? op_number[25:0] : (select_radio ? op_number[51:26] : op_number[77:52]);
    assign c0_bit = select_fiber ? op_bit[5:0] : (select_radio ? op_bit[11:6] : op_bit[17:12]);

    // Window state of the channel. The window state is written one cycle after the data cycle, which keeps the
    // test-and-set enable off the 1,024 valid flops. A commit in its write cycle is forwarded here, and one in its
    // data cycle is forwarded in the next cycle, once its result has been registered. With operations every other
    // cycle, at most one of the two stages holds a commit.
    wire        c2_apply;
    wire        c2_move;
    wire        c0_forward;
    wire [25:0] c0_base;
    wire        c0_started;

    assign c0_forward = c3_apply & (c3_channel == c0_channel);
    assign c0_base = (c0_forward & c3_move) ? c3_base : window_base[c0_channel];
    assign c0_started = c0_forward | channel_started[c0_channel];

    // valid flops of the channel, with the row of the same commit forwarded
    wire [63:0] c2_row;
    wire [63:0] c2_row_next;
    wire [63:0] c0_valid_row;

    assign c0_valid_row = c0_forward ? c3_row : valid_row[c0_channel];

    // the write-back register as the read will find it, since a read keeps its macro from draining in that cycle
    wire [1:0]  c0_macro;
    wire [7:0]  c0_address;
    wire [1:0]  c2_macro;
    wire [7:0]  c2_address;
    wire        c0_writeback_match;

    assign c0_macro = c0_channel[3:2];
    assign c0_address = {c0_channel[1:0], c0_number[5:0]};
    assign c0_writeback_match = writeback_dirty[c0_macro] & (writeback_address[c0_macro] == c0_address);

    always @(posedge clk_core) begin
        if (core_reset) begin
            c1_valid <= 1'b0;
            c1_grant <= 3'd0;
            c1_read <= 1'b0;
            c1_commit <= 1'b0;
            c1_channel <= 4'd0;
            c1_mapped <= 1'b0;
            c1_number <= 26'd0;
            c1_bit <= 6'd0;
            c1_base_held <= 26'd0;
            c1_started_held <= 1'b0;
            c1_writeback_held <= 1'b0;
            c1_valid_row_held <= 64'd0;
            c1_same_channel <= 1'b0;
            c1_same_macro <= 1'b0;
            c1_same_address <= 1'b0;
        end else begin
            c1_valid <= c0_valid;
            c1_grant <= op_grant;
            c1_read <= c0_read;
            c1_commit <= c0_commit;
            c1_channel <= c0_channel;
            c1_mapped <= c0_mapped;
            c1_number <= c0_number;
            c1_bit <= c0_bit;
            c1_base_held <= c0_base;
            c1_started_held <= c0_started;
            c1_writeback_held <= c0_writeback_match;
            c1_valid_row_held <= c0_valid_row;
            c1_same_channel <= (c2_channel == c0_channel);
            c1_same_macro <= (c2_macro == c0_macro);
            c1_same_address <= (c2_address == c0_address);
        end
    end

    // the commit that was in its data cycle during the header read, now in its write cycle
    wire        c1_forward;
    wire [5:0]  c1_base_low;
    wire        c1_started;
    wire [63:0] c1_valid_row;
    wire        c1_writeback_match;

    assign c1_forward = c3_apply & c1_same_channel;
    assign c1_base_low = (c1_forward & c3_move) ? c3_base[5:0] : c1_base_held[5:0];
    assign c1_started = c1_forward | c1_started_held;
    assign c1_valid_row = c1_forward ? c3_row : c1_valid_row_held;
    assign c1_writeback_match = (c3_apply & c1_same_macro) ? c1_same_address : c1_writeback_held;

    // bitmap word, with the write-back register merged over the SRAM and the valid flop applied
    wire [1:0]  c1_macro;
    wire [63:0] c1_raw_word;
    wire        c1_word_valid;
    wire        c1_read_bit;
    wire        c1_saved_bit;
    wire        c1_bit_set;

    assign c1_macro = c1_channel[3:2];
    assign c1_raw_word = c1_writeback_match ? writeback_word[c1_macro] : sram_read_data[c1_macro];
    assign c1_word_valid = c1_valid_row[c1_number[5:0]];

    // The bit is picked from each macro before the macro is chosen, so that the wide select trees are driven
    // while the macros read.
    wire [3:0] sram_bit;
    wire       writeback_bit;
    wire       c1_raw_bit;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_read_bit
            assign sram_bit[i] = sram_read_data[i][c1_bit];
        end
    endgenerate

    assign writeback_bit = writeback_word[c1_macro][c1_bit];
    assign c1_raw_bit = c1_writeback_match ? writeback_bit : sram_bit[c1_macro];
    assign c1_read_bit = c1_word_valid & c1_raw_bit;
    assign c1_saved_bit = (c1_grant[0] & saved_valid[0] & saved_word[0][c1_bit])
                        | (c1_grant[1] & saved_valid[1] & saved_word[1][c1_bit])
                        | (c1_grant[2] & saved_valid[2] & saved_word[2][c1_bit]);
    assign c1_bit_set = c1_read ? c1_read_bit : c1_saved_bit;

    // window compare
    wire [25:0] c1_distance;
    wire [63:0] above_low;
    wire [63:0] below_high;
    wire [63:0] c1_leaving;

    // both distances are formed and the forwarded commit selects one, which keeps it off the carry chain
    assign c1_distance = (c1_forward & c3_move) ? (c1_number - c3_base) : (c1_number - c1_base_held);

    assign above_low[0] = (c1_base_low == 6'd0);
    assign above_low[63] = 1'b1;
    assign below_high[0] = 1'b1;
    assign below_high[63] = (c1_number[5:0] == 6'd63);

    generate
        for (i = 1; i < 63; i = i + 1) begin : g_range
            localparam [5:0] SLOT = i;
            assign above_low[i] = (c1_base_low <= SLOT);
            assign below_high[i] = (c1_number[5:0] >= SLOT);
        end
    endgenerate

    // words that leave the window when it moves up to end at this number
    assign c1_leaving = (c1_base_low <= c1_number[5:0]) ? (above_low & below_high) : (above_low | below_high);

    always @(posedge clk_core) begin
        if (core_reset) begin
            c2_valid <= 1'b0;
            c2_grant <= 3'd0;
            c2_commit <= 1'b0;
            c2_channel <= 4'd0;
            c2_mapped <= 1'b0;
            c2_slot <= 6'd0;
            c2_bit <= 6'd0;
            c2_bit_set <= 1'b0;
            c2_started <= 1'b0;
            c2_late <= 1'b0;
            c2_in_window <= 1'b0;
            c2_far <= 1'b0;
            c2_new_base <= 26'd0;
            c2_leaving <= 64'd0;
        end else begin
            c2_valid <= c1_valid;
            c2_grant <= c1_grant;
            c2_commit <= c1_commit;
            c2_channel <= c1_channel;
            c2_mapped <= c1_mapped;
            c2_slot <= c1_number[5:0];
            c2_bit <= c1_bit;
            c2_bit_set <= c1_bit_set;
            c2_started <= c1_started;
            c2_late <= c1_distance[25];
            c2_in_window <= ~|c1_distance[25:6];
            c2_far <= (|c1_distance[24:7]) | (&c1_distance[6:0]);
            c2_new_base <= c1_number - 26'd63;
            c2_leaving <= c1_leaving;
        end
    end

    // decision and test-and-set
    wire        c2_clear;
    wire        c2_enable;
    wire [63:0] c2_clear_bits;
    wire [63:0] c2_bit_onehot;
    wire [63:0] c2_slot_onehot;
    wire        c2_saved_valid;
    wire [63:0] c2_saved_word;
    wire [63:0] c2_new_word;

    assign c2_clear = ~c2_started | (~c2_late & ~(c2_in_window & c2_bit_set));
    assign c2_enable = |(c2_grant & commit_enable);
    assign c2_apply = c2_valid & c2_commit & c2_mapped & c2_clear & c2_enable;
    assign c2_move = ~c2_started | ~c2_in_window;
    assign c2_clear_bits = (~c2_started | c2_far) ? {64{1'b1}} : c2_leaving;
    assign c2_bit_onehot = 64'd1 << c2_bit;
    assign c2_slot_onehot = 64'd1 << c2_slot;
    assign c2_saved_valid = |(c2_grant & saved_valid);
    assign c2_saved_word = ({64{c2_grant[0]}} & saved_word[0])
                         | ({64{c2_grant[1]}} & saved_word[1])
                         | ({64{c2_grant[2]}} & saved_word[2]);
    assign c2_new_word = (c2_move | ~c2_saved_valid) ? c2_bit_onehot : (c2_saved_word | c2_bit_onehot);
    assign c2_macro = c2_channel[3:2];
    assign c2_address = {c2_channel[1:0], c2_slot};
    assign c2_row = valid_row[c2_channel];
    assign c2_row_next = c2_move ? ((c2_row & ~c2_clear_bits) | c2_slot_onehot) : (c2_row | c2_slot_onehot);

    assign op_done = {3{c2_valid}} & c2_grant;
    assign op_clear = c2_clear & c2_mapped;
    assign op_duplicate = c2_started & ~c2_late & c2_in_window & c2_bit_set & c2_mapped;

    // window state write
    always @(posedge clk_core) begin
        if (core_reset) begin
            c3_apply <= 1'b0;
            c3_channel <= 4'd0;
            c3_move <= 1'b0;
            c3_base <= 26'd0;
            c3_row <= 64'd0;
        end else begin
            c3_apply <= c2_apply;
            c3_channel <= c2_channel;
            c3_move <= c2_move;
            c3_base <= c2_new_base;
            c3_row <= c2_row_next;
        end
    end

    always @(posedge clk_core) begin
        if (core_reset) begin
            channel_started <= 16'd0;
            for (k = 0; k < 16; k = k + 1) begin
                window_base[k] <= 26'd0;
                valid_row[k] <= 64'd0;
            end
        end else if (c3_apply) begin
            channel_started[c3_channel] <= 1'b1;
            valid_row[c3_channel] <= c3_row;
            if (c3_move) begin
                window_base[c3_channel] <= c3_base;
            end
        end
    end

    // copy words, loaded by a header read and kept coherent with every commit until the copy ends
    wire [2:0] snoop_set;
    wire [2:0] snoop_clear;

    generate
        for (i = 0; i < 3; i = i + 1) begin : g_saved
            assign snoop_set[i] = c2_apply & (saved_channel[i] == c2_channel) & (saved_slot[i] == c2_slot);
            assign snoop_clear[i] = c2_apply & c2_move & (saved_channel[i] == c2_channel)
                                  & c2_clear_bits[saved_slot[i]];

            always @(posedge clk_core) begin
                if (core_reset) begin
                    saved_word[i] <= 64'd0;
                    saved_valid[i] <= 1'b0;
                    saved_channel[i] <= 4'd0;
                    saved_slot[i] <= 6'd0;
                end else if (c1_valid & c1_read & c1_grant[i]) begin
                    saved_word[i] <= c1_raw_word;
                    saved_valid[i] <= c1_word_valid;
                    saved_channel[i] <= c1_channel;
                    saved_slot[i] <= c1_number[5:0];
                end else if (snoop_set[i]) begin
                    saved_word[i] <= c2_new_word;
                    saved_valid[i] <= 1'b1;
                end else if (snoop_clear[i]) begin
                    saved_valid[i] <= 1'b0;
                end
            end
        end
    endgenerate

    // bitmap macros. The header read has the port, and the write-back register drains in any other cycle. With
    // operations every other cycle at most, a macro always has a free cycle between two commits, so one
    // write-back register per macro never holds two sets.
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_macro
            wire       read_here;
            wire       flush;
            wire       commit_here;
            wire [7:0] address;

            assign read_here = c0_read & c0_mapped & (c0_channel[3:2] == i);
            assign flush = writeback_dirty[i] & ~read_here;
            assign commit_here = c2_apply & (c2_macro == i);
            assign address = read_here ? {c0_channel[1:0], c0_number[5:0]} : writeback_address[i];

            sram_256x64_1p u_bitmap (
                .clk          (clk_core),
                .enable       (read_here | flush),
                .write_enable (flush),
                .address      (address),
                .write_data   (writeback_word[i]),
                .read_data    (sram_read_data[i])
            );

            always @(posedge clk_core) begin
                if (core_reset) begin
                    writeback_dirty[i] <= 1'b0;
                    writeback_address[i] <= 8'd0;
                    writeback_word[i] <= 64'd0;
                end else if (commit_here) begin
                    writeback_dirty[i] <= 1'b1;
                    writeback_address[i] <= c2_address;
                    writeback_word[i] <= c2_new_word;
                end else if (flush) begin
                    writeback_dirty[i] <= 1'b0;
                end
            end
        end
    endgenerate

endmodule
