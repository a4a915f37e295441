module merger (
    input  wire         clk_core,
    input  wire         core_reset,

    input  wire         fiber_word_valid,
    input  wire [63:0]  fiber_word_data,
    input  wire [2:0]   fiber_word_empty,
    input  wire         fiber_word_start,
    input  wire         fiber_word_end,
    input  wire         fiber_word_error,
    input  wire         fiber_stream_held,

    input  wire         rx_slot_start,
    input  wire [1:0]   rx_slot_region,
    input  wire [2:0]   rx_slot_index,
    input  wire [63:0]  rx_slot_header,
    input  wire         rx_slot_word,
    input  wire [4:0]   rx_slot_word_index,
    input  wire         rx_slot_end,
    input  wire         rx_slot_good,

    input  wire         rebuild_start,
    input  wire [1:0]   rebuild_region,
    input  wire [7:0]   rebuild_slots,
    input  wire         rebuild_word,
    input  wire [4:0]   rebuild_word_index,
    input  wire         rebuild_done,

    output reg          slot_finish,
    output reg  [1:0]   slot_finish_region,

    input  wire [7:0]   bank_read_blocked,
    output wire         merger_read_request,
    output wire [2:0]   merger_read_slot,
    output wire [6:0]   merger_read_address,
    input  wire         merger_read_valid,
    input  wire [63:0]  merger_read_data,

    output reg          merger_received,
    output reg          merger_dropped,
    output reg          merger_fiber_late,

    input  wire [15:0]  config_channel_enable,
    input  wire [255:0] config_channel_feed,

    output reg          egress_write,
    output reg  [63:0]  egress_data,
    output reg  [2:0]   egress_empty,
    output reg          egress_start,
    output reg          egress_end,
    output reg          egress_error,
    output reg  [3:0]   egress_channel,
    output reg  [1:0]   egress_source,
    input  wire [6:0]   egress_free,
    input  wire         egress_held
);

    localparam [1:0] SOURCE_RADIO   = 2'd0;
    localparam [1:0] SOURCE_FIBER   = 2'd1;
    localparam [1:0] SOURCE_REBUILT = 2'd2;

    // Egress room after the word written in this cycle, registered a cycle ahead from the free count and the words
    // written in that cycle and this one. It lags the free count by one cycle of reads, which errs on the low
    // side, and keeps the egress counts off the test-and-set enable.
    wire [6:0] room_ahead;
    wire       egress_take;
    reg        room_two;
    reg        room_rebuilt;

    assign room_ahead = egress_free - {6'd0, egress_write};

    always @(posedge clk_core) begin
        if (core_reset) begin
            room_two <= 1'b0;
            room_rebuilt <= 1'b0;
        end else begin
            room_two <= egress_take ? (room_ahead >= 7'd3) : (room_ahead >= 7'd2);
            room_rebuilt <= egress_take ? (room_ahead >= 7'd50) : (room_ahead >= 7'd49);
        end
    end

    // Queue level in sixths of a word: six for each word taken and five off in every cycle, as for a read side of
    // five words in six core cycles. It is never below the delay that the queue adds to the next word, and rebuilt
    // words are admitted only while it is two or less. It stops at its top, 21 words.
    reg  [6:0] queue_level;
    reg        queue_low;
    wire [6:0] level_up;
    wire [6:0] level_down;

    assign level_up = queue_level + {6'd0, ~&queue_level};
    assign level_down = (queue_level > 7'd5) ? (queue_level - 7'd5) : 7'd0;

    always @(posedge clk_core) begin
        if (core_reset) begin
            queue_level <= 7'd0;
            queue_low <= 1'b1;
        end else begin
            queue_level <= egress_take ? level_up : level_down;
            queue_low <= egress_take ? (queue_level <= 7'd1) : (queue_level <= 7'd7);
        end
    end

    // bitmap operations, indexed fiber 0, radio 1, rebuilt 2
    wire        fiber_op_request;
    wire        fiber_op_read;
    wire        fiber_op_commit;
    wire [3:0]  fiber_op_channel;
    wire        fiber_op_mapped;
    wire [25:0] fiber_op_number;
    wire [5:0]  fiber_op_bit;
    wire        fiber_commit_enable;

    wire        radio_op_request;
    wire        radio_op_read;
    wire        radio_op_commit;
    wire [3:0]  radio_op_channel;
    wire        radio_op_mapped;
    wire [25:0] radio_op_number;
    wire [5:0]  radio_op_bit;

    wire        rebuilt_op_request;
    wire        rebuilt_op_read;
    wire        rebuilt_op_commit;
    wire [3:0]  rebuilt_op_channel;
    wire        rebuilt_op_mapped;
    wire [25:0] rebuilt_op_number;
    wire [5:0]  rebuilt_op_bit;

    wire [2:0]  op_grant;
    wire [2:0]  op_done;
    wire        op_clear;
    wire        op_duplicate;
    wire [2:0]  commit_enable;

    // egress candidates
    wire        fiber_candidate_valid;
    wire        fiber_candidate_plain;
    wire        fiber_candidate_clear;
    wire [63:0] fiber_candidate_data;
    wire [2:0]  fiber_candidate_empty;
    wire        fiber_candidate_start;
    wire        fiber_candidate_end;
    wire        fiber_candidate_error;
    wire [3:0]  fiber_candidate_channel;
    wire        fiber_received;
    wire        fiber_dropped;
    wire        fiber_late;

    wire        radio_candidate_valid;
    wire        radio_candidate_plain;
    wire        radio_candidate_clear;
    wire        radio_candidate_kept;
    wire [63:0] radio_candidate_data;
    wire [2:0]  radio_candidate_empty;
    wire        radio_candidate_start;
    wire        radio_candidate_end;
    wire        radio_candidate_error;
    wire [3:0]  radio_candidate_channel;
    wire        radio_taken;

    wire        rebuilt_candidate_valid;
    wire [63:0] rebuilt_candidate_data;
    wire [2:0]  rebuilt_candidate_empty;
    wire        rebuilt_candidate_start;
    wire        rebuilt_candidate_end;
    wire        rebuilt_candidate_error;
    wire [3:0]  rebuilt_candidate_channel;
    wire        rebuilt_candidate_plain_unused;
    wire        rebuilt_candidate_clear_unused;
    wire        rebuilt_candidate_kept_unused;
    wire        rebuilt_taken;

    // fiber copies
    wire        fiber_word_entering;

    merger_fiber_copy u_fiber (
        .clk_core              (clk_core),
        .core_reset            (core_reset),
        .fiber_word_valid      (fiber_word_valid),
        .fiber_word_data       (fiber_word_data),
        .fiber_word_empty      (fiber_word_empty),
        .fiber_word_start      (fiber_word_start),
        .fiber_word_end        (fiber_word_end),
        .fiber_word_error      (fiber_word_error),
        .fiber_stream_held     (fiber_stream_held),
        .word_entering         (fiber_word_entering),
        .config_channel_enable (config_channel_enable),
        .config_channel_feed   (config_channel_feed),
        .op_request            (fiber_op_request),
        .op_read               (fiber_op_read),
        .op_commit             (fiber_op_commit),
        .op_channel            (fiber_op_channel),
        .op_mapped             (fiber_op_mapped),
        .op_number             (fiber_op_number),
        .op_bit                (fiber_op_bit),
        .op_grant              (op_grant[0]),
        .op_done               (op_done[0]),
        .op_clear              (op_clear),
        .op_duplicate          (op_duplicate),
        .commit_enable         (fiber_commit_enable),
        .room_two              (room_two),
        .egress_held           (egress_held),
        .candidate_valid       (fiber_candidate_valid),
        .candidate_plain       (fiber_candidate_plain),
        .candidate_clear       (fiber_candidate_clear),
        .candidate_data        (fiber_candidate_data),
        .candidate_empty       (fiber_candidate_empty),
        .candidate_start       (fiber_candidate_start),
        .candidate_end         (fiber_candidate_end),
        .candidate_error       (fiber_candidate_error),
        .candidate_channel     (fiber_candidate_channel),
        .received              (fiber_received),
        .dropped               (fiber_dropped),
        .late                  (fiber_late)
    );

    // radio copies
    wire        radio_ready;
    wire        radio_copy_start;
    wire [1:0]  radio_copy_region;
    wire [2:0]  radio_copy_slot;
    wire        radio_copy_bypass;
    wire [63:0] radio_copy_header;
    wire        radio_copy_latest;
    wire [5:0]  radio_copy_words;
    wire        radio_copy_good;
    wire        radio_overflow;
    wire [1:0]  radio_overflow_region;
    wire        radio_latest_new;
    wire [5:0]  radio_latest_words;
    wire        radio_latest_ended;
    wire        radio_latest_good;

    merger_radio_queue u_radio_queue (
        .clk_core           (clk_core),
        .core_reset         (core_reset),
        .rx_slot_start      (rx_slot_start),
        .rx_slot_region     (rx_slot_region),
        .rx_slot_index      (rx_slot_index),
        .rx_slot_header     (rx_slot_header),
        .rx_slot_word       (rx_slot_word),
        .rx_slot_word_index (rx_slot_word_index),
        .rx_slot_end        (rx_slot_end),
        .rx_slot_good       (rx_slot_good),
        .engine_ready       (radio_ready),
        .copy_start         (radio_copy_start),
        .copy_region        (radio_copy_region),
        .copy_slot          (radio_copy_slot),
        .copy_bypass        (radio_copy_bypass),
        .copy_header        (radio_copy_header),
        .copy_latest        (radio_copy_latest),
        .copy_words         (radio_copy_words),
        .copy_good          (radio_copy_good),
        .overflow           (radio_overflow),
        .overflow_region    (radio_overflow_region),
        .latest_new         (radio_latest_new),
        .latest_words       (radio_latest_words),
        .latest_ended       (radio_latest_ended),
        .latest_good        (radio_latest_good)
    );

    wire        radio_read_want;
    wire [2:0]  radio_read_slot;
    wire [6:0]  radio_read_address;
    wire        radio_read_issue;
    wire        radio_read_return;
    wire        radio_finish;
    wire [1:0]  radio_finish_region;
    wire        radio_dropped;
    wire [1:0]  radio_dropped_region;

    // An end set waits while its test-and-set could not take effect: a fiber word entering the fiber pipeline would
    // take the egress in the result cycle, and without egress room the end word cannot be written.
    wire        radio_commit_wait;

    assign radio_commit_wait = fiber_word_entering | ~room_two;

    merger_bank_copy u_radio (
        .clk_core              (clk_core),
        .core_reset            (core_reset),
        .config_channel_enable (config_channel_enable),
        .config_channel_feed   (config_channel_feed),
        .ready                 (radio_ready),
        .copy_start            (radio_copy_start),
        .copy_region           (radio_copy_region),
        .copy_slot             (radio_copy_slot),
        .copy_bypass           (radio_copy_bypass),
        .copy_header           (radio_copy_header),
        .copy_latest           (radio_copy_latest),
        .copy_words            (radio_copy_words),
        .copy_good             (radio_copy_good),
        .latest_new            (radio_latest_new),
        .latest_words          (radio_latest_words),
        .latest_ended          (radio_latest_ended),
        .latest_good           (radio_latest_good),
        .read_want             (radio_read_want),
        .read_slot             (radio_read_slot),
        .read_address          (radio_read_address),
        .read_issue            (radio_read_issue),
        .read_return           (radio_read_return),
        .read_data             (merger_read_data),
        .op_request            (radio_op_request),
        .op_read               (radio_op_read),
        .op_commit             (radio_op_commit),
        .op_channel            (radio_op_channel),
        .op_mapped             (radio_op_mapped),
        .op_number             (radio_op_number),
        .op_bit                (radio_op_bit),
        .op_grant              (op_grant[1]),
        .op_done               (op_done[1]),
        .op_clear              (op_clear),
        .commit_enable         (commit_enable[1]),
        .commit_wait           (radio_commit_wait),
        .egress_held           (egress_held),
        .candidate_valid       (radio_candidate_valid),
        .candidate_plain       (radio_candidate_plain),
        .candidate_clear       (radio_candidate_clear),
        .candidate_kept        (radio_candidate_kept),
        .candidate_data        (radio_candidate_data),
        .candidate_empty       (radio_candidate_empty),
        .candidate_start       (radio_candidate_start),
        .candidate_end         (radio_candidate_end),
        .candidate_error       (radio_candidate_error),
        .candidate_channel     (radio_candidate_channel),
        .candidate_taken       (radio_taken),
        .finish                (radio_finish),
        .finish_region         (radio_finish_region),
        .dropped               (radio_dropped),
        .dropped_region        (radio_dropped_region)
    );

    // rebuilt copies
    wire        rebuilt_ready;
    wire        rebuilt_copy_start;
    wire [1:0]  rebuilt_copy_region;
    wire [2:0]  rebuilt_copy_slot;
    wire        rebuilt_copy_latest;
    wire [5:0]  rebuilt_latest_words;

    merger_rebuilt_queue u_rebuilt_queue (
        .clk_core           (clk_core),
        .core_reset         (core_reset),
        .rebuild_start      (rebuild_start),
        .rebuild_region     (rebuild_region),
        .rebuild_slots      (rebuild_slots),
        .rebuild_word       (rebuild_word),
        .rebuild_word_index (rebuild_word_index),
        .rebuild_done       (rebuild_done),
        .engine_ready       (rebuilt_ready),
        .copy_start         (rebuilt_copy_start),
        .copy_region        (rebuilt_copy_region),
        .copy_slot          (rebuilt_copy_slot),
        .copy_latest        (rebuilt_copy_latest),
        .latest_words       (rebuilt_latest_words)
    );

    wire        rebuilt_read_want;
    wire [2:0]  rebuilt_read_slot;
    wire [6:0]  rebuilt_read_address;
    wire        rebuilt_read_issue;
    wire        rebuilt_read_return;
    wire        rebuilt_finish;
    wire [1:0]  rebuilt_finish_region;
    wire        rebuilt_dropped;
    wire [1:0]  rebuilt_dropped_region;

    // Rebuilt bitmap operations wait from the last words of a radio data slot until 16 cycles after its end. Each
    // operation blocks the bitmap for the next cycle, and in that window the slot's set and the next header's check
    // have less than a cycle of the pass-through limit to spare.
    reg  [4:0]  radio_guard;
    wire        rebuilt_op_allowed;

    always @(posedge clk_core) begin
        if (core_reset) begin
            radio_guard <= 5'd0;
        end else if (rx_slot_end | (rx_slot_word & (rx_slot_word_index == 5'd30))) begin
            radio_guard <= 5'd16;
        end else if (radio_guard != 5'd0) begin
            radio_guard <= radio_guard - 5'd1;
        end
    end

    assign rebuilt_op_allowed = (radio_guard == 5'd0);

    // A rebuilt copy has no CRC and always ends good. Its end set asks only when a rebuilt word is likely to be
    // admitted in the result cycle, because a refused set would take bitmap slots from the live copies in every
    // retry. The result comes three cycles after the ask, and a level of two or less stays so if at most two of the
    // three cycles from the ask on write a word. Live words keep a three-cycle rhythm, so a fiber word entering or a
    // radio word offered in the cycle of the ask holds it back too. The radio offer is taken without the words that
    // wait for a bitmap result, to keep that result off this path.
    wire        rebuilt_commit_wait;

    assign rebuilt_commit_wait = ~queue_low | fiber_word_entering | radio_candidate_plain | ~room_rebuilt
                               | ~rebuilt_op_allowed;

    merger_bank_copy u_rebuilt (
        .clk_core              (clk_core),
        .core_reset            (core_reset),
        .config_channel_enable (config_channel_enable),
        .config_channel_feed   (config_channel_feed),
        .ready                 (rebuilt_ready),
        .copy_start            (rebuilt_copy_start),
        .copy_region           (rebuilt_copy_region),
        .copy_slot             (rebuilt_copy_slot),
        .copy_bypass           (1'b0),
        .copy_header           (64'd0),
        .copy_latest           (rebuilt_copy_latest),
        .copy_words            (6'd32),
        .copy_good             (1'b1),
        .latest_new            (rebuild_start),
        .latest_words          (rebuilt_latest_words),
        .latest_ended          (1'b1),
        .latest_good           (1'b1),
        .read_want             (rebuilt_read_want),
        .read_slot             (rebuilt_read_slot),
        .read_address          (rebuilt_read_address),
        .read_issue            (rebuilt_read_issue),
        .read_return           (rebuilt_read_return),
        .read_data             (merger_read_data),
        .op_request            (rebuilt_op_request),
        .op_read               (rebuilt_op_read),
        .op_commit             (rebuilt_op_commit),
        .op_channel            (rebuilt_op_channel),
        .op_mapped             (rebuilt_op_mapped),
        .op_number             (rebuilt_op_number),
        .op_bit                (rebuilt_op_bit),
        .op_grant              (op_grant[2]),
        .op_done               (op_done[2]),
        .op_clear              (op_clear),
        .commit_enable         (commit_enable[2]),
        .commit_wait           (rebuilt_commit_wait),
        .egress_held           (egress_held),
        .candidate_valid       (rebuilt_candidate_valid),
        .candidate_plain       (rebuilt_candidate_plain_unused),
        .candidate_clear       (rebuilt_candidate_clear_unused),
        .candidate_kept        (rebuilt_candidate_kept_unused),
        .candidate_data        (rebuilt_candidate_data),
        .candidate_empty       (rebuilt_candidate_empty),
        .candidate_start       (rebuilt_candidate_start),
        .candidate_end         (rebuilt_candidate_end),
        .candidate_error       (rebuilt_candidate_error),
        .candidate_channel     (rebuilt_candidate_channel),
        .candidate_taken       (rebuilt_taken),
        .finish                (rebuilt_finish),
        .finish_region         (rebuilt_finish_region),
        .dropped               (rebuilt_dropped),
        .dropped_region        (rebuilt_dropped_region)
    );

    // bank read port, radio before rebuilt and never a bank reserved for a cancel
    reg  [2:0] read_owner_valid;
    reg  [2:0] read_owner_rebuilt;

    assign radio_read_issue = radio_read_want & ~bank_read_blocked[radio_read_slot];
    assign rebuilt_read_issue = rebuilt_read_want & ~radio_read_issue & ~bank_read_blocked[rebuilt_read_slot];
    assign merger_read_request = radio_read_issue | rebuilt_read_issue;
    assign merger_read_slot = radio_read_issue ? radio_read_slot : rebuilt_read_slot;
    assign merger_read_address = radio_read_issue ? radio_read_address : rebuilt_read_address;

    always @(posedge clk_core) begin
        if (core_reset) begin
            read_owner_valid <= 3'd0;
            read_owner_rebuilt <= 3'd0;
        end else begin
            read_owner_valid <= {read_owner_valid[1:0], merger_read_request};
            read_owner_rebuilt <= {read_owner_rebuilt[1:0], rebuilt_read_issue};
        end
    end

    assign radio_read_return = merger_read_valid & read_owner_valid[2] & ~read_owner_rebuilt[2];
    assign rebuilt_read_return = merger_read_valid & read_owner_valid[2] & read_owner_rebuilt[2];

    // bitmap store
    merger_bitmap u_bitmap (
        .clk_core      (clk_core),
        .core_reset    (core_reset),
        .op_request    ({rebuilt_op_request & rebuilt_op_allowed, radio_op_request, fiber_op_request}),
        .op_read       ({rebuilt_op_read, radio_op_read, fiber_op_read}),
        .op_commit     ({rebuilt_op_commit, radio_op_commit, fiber_op_commit}),
        .op_channel    ({rebuilt_op_channel, radio_op_channel, fiber_op_channel}),
        .op_mapped     ({rebuilt_op_mapped, radio_op_mapped, fiber_op_mapped}),
        .op_number     ({rebuilt_op_number, radio_op_number, fiber_op_number}),
        .op_bit        ({rebuilt_op_bit, radio_op_bit, fiber_op_bit}),
        .op_grant      (op_grant),
        .op_done       (op_done),
        .op_clear      (op_clear),
        .op_duplicate  (op_duplicate),
        .commit_enable (commit_enable)
    );

    // egress admission, fiber first, then radio, then rebuilt at a low queue level while fewer than 16 words are queued
    wire fiber_taken;
    wire rebuilt_admit;

    assign fiber_taken = fiber_candidate_valid;
    assign egress_take = fiber_taken | radio_taken | rebuilt_taken;
    assign radio_taken = radio_candidate_valid & ~fiber_candidate_valid & room_two & ~egress_held;
    assign rebuilt_admit = queue_low & room_rebuilt & ~egress_held;
    assign rebuilt_taken = rebuilt_candidate_valid & ~fiber_candidate_valid & ~radio_candidate_valid & rebuilt_admit;

    // a test-and-set takes effect only together with the write of its end word
    assign commit_enable[0] = fiber_commit_enable;
    assign commit_enable[1] = ~fiber_candidate_plain & room_two & ~egress_held;
    assign commit_enable[2] = ~fiber_candidate_plain & ~radio_candidate_plain & rebuilt_admit;

    // The data word is chosen twice, as if the bitmap result of this cycle were clear and as if it were not, and the
    // result selects between them last. Only the source of that result can change its offer with it.
    wire [63:0] data_clear;
    wire [63:0] data_kept;

    assign data_clear = fiber_candidate_clear ? fiber_candidate_data
                      : (radio_candidate_clear ? radio_candidate_data : rebuilt_candidate_data);
    assign data_kept = fiber_candidate_plain ? fiber_candidate_data
                     : (radio_candidate_kept ? radio_candidate_data : rebuilt_candidate_data);

    always @(posedge clk_core) begin
        if (core_reset) begin
            egress_data <= 64'd0;
        end else begin
            egress_data <= op_clear ? data_clear : data_kept;
        end
    end

    always @(posedge clk_core) begin
        if (core_reset) begin
            egress_write <= 1'b0;
            egress_empty <= 3'd0;
            egress_start <= 1'b0;
            egress_end <= 1'b0;
            egress_error <= 1'b0;
            egress_channel <= 4'd0;
            egress_source <= 2'd0;
        end else begin
            egress_write <= egress_take;
            if (fiber_taken) begin
                egress_empty <= fiber_candidate_empty;
                egress_start <= fiber_candidate_start;
                egress_end <= fiber_candidate_end;
                egress_error <= fiber_candidate_error;
                egress_channel <= fiber_candidate_channel;
                egress_source <= SOURCE_FIBER;
            end else if (radio_taken) begin
                egress_empty <= radio_candidate_empty;
                egress_start <= radio_candidate_start;
                egress_end <= radio_candidate_end;
                egress_error <= radio_candidate_error;
                egress_channel <= radio_candidate_channel;
                egress_source <= SOURCE_RADIO;
            end else if (rebuilt_taken) begin
                egress_empty <= rebuilt_candidate_empty;
                egress_start <= rebuilt_candidate_start;
                egress_end <= rebuilt_candidate_end;
                egress_error <= rebuilt_candidate_error;
                egress_channel <= rebuilt_candidate_channel;
                egress_source <= SOURCE_REBUILT;
            end
        end
    end

    // slot finishes, counted per region and sent one per cycle. The events are registered first, which keeps the
    // counters off the admission path.
    integer r;
    integer k;

    reg  [3:0] finish_pending [0:3];
    reg  [1:0] finish_next_region;
    reg        finish_any;
    reg  [4:0] finish_seen;
    reg  [1:0] finish_seen_region [0:4];

    always @(posedge clk_core) begin
        if (core_reset) begin
            finish_seen <= 5'd0;
            for (k = 0; k < 5; k = k + 1) begin
                finish_seen_region[k] <= 2'd0;
            end
        end else begin
            finish_seen <= {radio_overflow, rebuilt_dropped, rebuilt_finish, radio_dropped, radio_finish};
            finish_seen_region[0] <= radio_finish_region;
            finish_seen_region[1] <= radio_dropped_region;
            finish_seen_region[2] <= rebuilt_finish_region;
            finish_seen_region[3] <= rebuilt_dropped_region;
            finish_seen_region[4] <= radio_overflow_region;
        end
    end

    always @(*) begin
        finish_any = 1'b0;
        finish_next_region = 2'd0;
        for (r = 3; r >= 0; r = r - 1) begin
            if (finish_pending[r] != 4'd0) begin
                finish_any = 1'b1;
                finish_next_region = r[1:0];
            end
        end
    end

    always @(posedge clk_core) begin
        if (core_reset) begin
            slot_finish <= 1'b0;
            slot_finish_region <= 2'd0;
            for (k = 0; k < 4; k = k + 1) begin
                finish_pending[k] <= 4'd0;
            end
        end else begin
            slot_finish <= finish_any;
            slot_finish_region <= finish_next_region;
            for (k = 0; k < 4; k = k + 1) begin
                finish_pending[k] <= finish_pending[k]
                                   + {3'd0, finish_seen[0] & (finish_seen_region[0] == k[1:0])}
                                   + {3'd0, finish_seen[1] & (finish_seen_region[1] == k[1:0])}
                                   + {3'd0, finish_seen[2] & (finish_seen_region[2] == k[1:0])}
                                   + {3'd0, finish_seen[3] & (finish_seen_region[3] == k[1:0])}
                                   + {3'd0, finish_seen[4] & (finish_seen_region[4] == k[1:0])}
                                   - {3'd0, finish_any & (finish_next_region == k[1:0])};
            end
        end
    end

    // counter events, registered before they are counted
    reg  [3:0] dropped_seen;
    reg  [3:0] dropped_pending;
    wire [3:0] dropped_total;

    assign dropped_total = dropped_pending + {3'd0, dropped_seen[0]} + {3'd0, dropped_seen[1]}
                         + {3'd0, dropped_seen[2]} + {3'd0, dropped_seen[3]};

    always @(posedge clk_core) begin
        if (core_reset) begin
            merger_received <= 1'b0;
            merger_dropped <= 1'b0;
            merger_fiber_late <= 1'b0;
            dropped_seen <= 4'd0;
            dropped_pending <= 4'd0;
        end else begin
            merger_received <= fiber_received;
            dropped_seen <= {radio_overflow, rebuilt_dropped, radio_dropped, fiber_dropped};
            merger_dropped <= (dropped_total != 4'd0);
            merger_fiber_late <= fiber_late;
            dropped_pending <= dropped_total - {3'd0, (dropped_total != 4'd0)};
        end
    end

endmodule
