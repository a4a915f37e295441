module merger_bank_copy (
    input  wire         clk_core,
    input  wire         core_reset,

    input  wire [15:0]  config_channel_enable,
    input  wire [255:0] config_channel_feed,

    output wire         ready,
    input  wire         copy_start,
    input  wire [1:0]   copy_region,
    input  wire [2:0]   copy_slot,
    input  wire         copy_bypass,
    input  wire [63:0]  copy_header,
    input  wire         copy_latest,
    input  wire [5:0]   copy_words,
    input  wire         copy_good,

    input  wire         latest_new,
    input  wire [5:0]   latest_words,
    input  wire         latest_ended,
    input  wire         latest_good,

    output wire         read_want,
    output wire [2:0]   read_slot,
    output wire [6:0]   read_address,
    input  wire         read_issue,
    input  wire         read_return,
    input  wire [63:0]  read_data,

    output wire         op_request,
    output wire         op_read,
    output wire         op_commit,
    output wire [3:0]   op_channel,
    output wire         op_mapped,
    output wire [25:0]  op_number,
    output wire [5:0]   op_bit,
    input  wire         op_grant,
    input  wire         op_done,
    input  wire         op_clear,
    input  wire         commit_enable,
    input  wire         commit_wait,

    input  wire         egress_held,
    output wire         candidate_valid,
    output wire         candidate_plain,
    output wire         candidate_clear,
    output wire         candidate_kept,
    output wire [63:0]  candidate_data,
    output wire [2:0]   candidate_empty,
    output wire         candidate_start,
    output wire         candidate_end,
    output wire         candidate_error,
    output wire [3:0]   candidate_channel,
    input  wire         candidate_taken,

    output wire         finish,
    output wire [1:0]   finish_region,
    output wire         dropped,
    output wire [1:0]   dropped_region
);

    // The header stage fetches and checks the next copy while the delivery stage sends the copy before it, so
    // back-to-back copies meet the pass-through limit. A copy moves to the delivery stage once its header is
    // forwarded and the stage is free, which keeps the copies of the source whole and in order.
    localparam [2:0] H_IDLE       = 3'd0;
    localparam [2:0] H_FETCH      = 3'd1;
    localparam [2:0] H_FETCH_WAIT = 3'd2;
    localparam [2:0] H_HEADER     = 3'd3;
    localparam [2:0] H_CHECK      = 3'd4;
    localparam [2:0] H_DECIDE     = 3'd5;
    localparam [2:0] H_READY      = 3'd6;

    localparam [2:0] D_IDLE        = 3'd0;
    localparam [2:0] D_HEAD        = 3'd1;
    localparam [2:0] D_BODY        = 3'd2;
    localparam [2:0] D_HOLD        = 3'd3;
    localparam [2:0] D_COMMIT      = 3'd4;
    localparam [2:0] D_COMMIT_WAIT = 3'd5;
    localparam [2:0] D_CUT         = 3'd6;
    localparam [2:0] D_DRAIN       = 3'd7;

    integer k;

    reg  [2:0]  h_state;
    reg  [2:0]  h_state_next;
    reg  [2:0]  d_state;
    reg  [2:0]  d_state_next;

    // header stage copy
    reg  [1:0]  h_region;
    reg  [2:0]  h_slot;
    reg  [63:0] h_header;
    reg  [3:0]  h_channel;
    reg         h_mapped;
    reg  [4:0]  h_last_index;
    reg  [2:0]  h_last_empty;
    reg         h_one_word;
    reg         h_latest;
    reg  [5:0]  h_words;
    reg         h_good;

    // delivery stage copy
    reg  [1:0]  d_region;
    reg  [2:0]  d_slot;
    reg  [63:0] d_header;
    reg  [3:0]  d_channel;
    reg  [4:0]  d_last_index;
    reg  [2:0]  d_last_empty;
    reg         d_one_word;
    reg         d_latest;
    reg  [5:0]  d_words;
    reg         d_good;
    reg         d_written;
    reg  [5:0]  d_next_read;
    reg  [5:0]  d_send_index;
    reg  [2:0]  d_outstanding;
    reg  [63:0] buffer_word [0:3];
    reg  [1:0]  buffer_head;
    reg  [1:0]  buffer_tail;
    reg  [2:0]  buffer_count;

    // bitmap port, registered because it selects the bitmap macro address in its cycle
    reg         op_request_held;
    reg         op_read_held;
    reg         op_commit_held;
    reg  [3:0]  op_channel_held;
    reg  [25:0] op_number_held;
    reg  [5:0]  op_bit_held;

    reg  [2:0]  fetch_flight;
    reg         fetch_wait;

    // slot status of each copy, following the slot still being written
    wire [5:0]  h_words_now;
    wire        h_ended;
    wire        h_good_now;
    wire [5:0]  d_words_now;
    wire        d_ended;
    wire        d_good_now;

    assign h_words_now = h_latest ? latest_words : h_words;
    assign h_ended = ~h_latest | latest_ended;
    assign h_good_now = h_latest ? latest_good : h_good;
    assign d_words_now = d_latest ? latest_words : d_words;
    assign d_ended = ~d_latest | latest_ended;
    assign d_good_now = d_latest ? latest_good : d_good;

    // A slot that ends bad after all of the copy's words were stored still delivers the whole copy. One cut short
    // before that ends on the word in hand. The flags that reach egress admission are registered, a cycle late,
    // which is safe because a slot's status only moves from open to ended.
    wire        h_bad;
    wire        h_cut;
    wire        d_bad;
    wire        d_commit_good;
    wire        d_cut;
    reg         h_cut_seen;
    reg         d_bad_seen;
    reg         d_cut_seen;

    assign h_bad = h_ended & ~h_good_now;
    assign h_cut = h_bad & (h_words_now <= {1'b0, h_last_index});
    assign d_bad = d_ended & ~d_good_now;
    assign d_commit_good = d_ended & d_good_now;
    assign d_cut = d_bad & (d_words_now <= {1'b0, d_last_index});

    // bank reads, the delivery stage before the header fetch
    wire d_read;
    wire last_read;
    wire h_fetch;
    wire d_read_issue;
    wire h_fetch_issue;
    wire fetch_return;
    wire d_return;

    assign d_read = (d_state == D_BODY) & ~d_cut_seen & (d_next_read <= {1'b0, d_last_index})
                  & (d_next_read < d_words_now) & ((buffer_count + d_outstanding) < 3'd4);
    assign h_fetch = (h_state == H_FETCH) & (h_words_now != 6'd0);
    // The end's set is asked for once the last word's read was issued in an earlier cycle. The bitmap answers three
    // cycles after the request and the bank three cycles after the read, so the word is in the buffer by then.
    assign last_read = (d_next_read > {1'b0, d_last_index});
    assign read_want = d_read | h_fetch;
    assign read_slot = d_read ? d_slot : h_slot;
    assign read_address = d_read ? {d_region, d_next_read[4:0]} : {h_region, 5'd0};
    assign d_read_issue = read_issue & d_read;
    assign h_fetch_issue = read_issue & ~d_read;
    assign fetch_return = read_return & fetch_flight[2];
    assign d_return = read_return & ~fetch_flight[2];

    // header lookup, from the bypass or from the bank
    wire        h_take;
    wire        capture_bypass;
    wire        capture_fetch;
    wire        capture_header;
    wire [63:0] header_input;
    wire [3:0]  lookup_channel;
    wire        lookup_mapped;

    assign h_take = (h_state == H_IDLE) & copy_start;
    assign capture_bypass = h_take & copy_bypass;
    assign capture_fetch = (h_state == H_FETCH_WAIT) & fetch_return;
    assign capture_header = capture_bypass | capture_fetch;
    assign header_input = fetch_wait ? read_data : copy_header;

    merger_channel_map u_channel_map (
        .config_channel_enable (config_channel_enable),
        .config_channel_feed   (config_channel_feed),
        .feed_id               (header_input[63:48]),
        .channel               (lookup_channel),
        .mapped                (lookup_mapped)
    );

    // The bitmap keeps one header word per port for the test-and-set at the copy's end, so the header stage reads
    // only once the copy in delivery can no longer set its bit.
    wire d_idle;
    wire d_may_commit;
    wire d_commit_done;
    wire check_allowed;

    assign d_idle = (d_state == D_IDLE);
    assign d_may_commit = ~d_idle & (d_state != D_DRAIN) & ~d_bad_seen;
    assign d_commit_done = (d_state == D_COMMIT_WAIT) & op_done & commit_enable;
    assign check_allowed = ~d_may_commit | d_commit_done;

    // header decision and move to the delivery stage
    wire h_passed;
    wire h_forward;
    wire h_drop;
    wire transfer;
    wire h_offer_ready;
    wire h_offer_decide;
    wire h_offer;
    wire h_selected;

    assign h_passed = (h_state == H_DECIDE) & op_done;
    assign h_forward = h_passed & op_clear;
    assign h_drop = ((h_state == H_HEADER) & ~h_mapped) | (h_passed & ~op_clear);
    assign transfer = d_idle & (h_forward | (h_state == H_READY));
    assign h_offer_ready = d_idle & (h_state == H_READY) & ~h_cut_seen;
    assign h_offer_decide = d_idle & h_forward & ~h_cut_seen;
    assign h_offer = h_offer_ready | h_offer_decide;
    assign h_selected = d_idle & ((h_state == H_DECIDE) | (h_state == H_READY));

    // delivery stage words
    wire        head_is_last;
    wire [63:0] buffer_front;
    wire [63:0] last_word;
    wire        offer_head;
    wire        offer_body;
    wire        offer_cut;
    wire        offer_bad_last;
    wire        offer_end;
    wire        cut_final;
    wire        end_head;
    wire        end_cut;
    wire        last_out;

    // A copy of one word sends its header at once and ends on an all-zero word when the slot's CRC result is
    // known, so that the header never waits for the end of the slot.
    assign head_is_last = (d_send_index == {1'b0, d_last_index});
    assign buffer_front = buffer_word[buffer_head];
    assign last_word = d_one_word ? 64'd0 : buffer_front;

    assign offer_head = (d_state == D_HEAD);
    assign offer_body = (d_state == D_BODY) & ~d_cut_seen & (buffer_count != 3'd0) & ~head_is_last;
    assign offer_cut = (d_state == D_CUT) & ((buffer_count != 3'd0) | (d_outstanding == 3'd0));
    assign offer_bad_last = (d_state == D_HOLD) & d_bad_seen;
    assign offer_end = (d_state == D_COMMIT_WAIT) & op_done;
    assign cut_final = (d_outstanding == 3'd0) & (buffer_count <= 3'd1);
    assign end_head = offer_head & d_cut_seen;
    assign end_cut = offer_cut & cut_final;
    assign last_out = (d_state == D_HOLD) | (d_state == D_COMMIT_WAIT);

    assign candidate_plain = (offer_head | offer_body | offer_cut | offer_bad_last | h_offer_ready) & ~egress_held;
    assign candidate_valid = candidate_plain | ((h_offer_decide | offer_end) & ~egress_held);
    assign candidate_data = h_selected ? h_header
                          : (offer_head ? d_header
                          : (last_out ? last_word
                          : ((buffer_count != 3'd0) ? buffer_front : 64'd0)));
    assign candidate_start = h_selected | offer_head;
    assign candidate_end = end_head | end_cut | offer_bad_last | offer_end;
    assign candidate_error = end_head | end_cut | offer_bad_last | (offer_end & ~op_clear);
    assign candidate_empty = (offer_bad_last | offer_end) ? d_last_empty : 3'd0;
    assign candidate_channel = h_selected ? h_channel : d_channel;

    // the offer for a bitmap result of this cycle that is clear, and for one that is not
    assign candidate_kept = candidate_plain | (offer_end & ~egress_held);
    assign candidate_clear = candidate_kept | (d_idle & h_passed & ~h_cut_seen & ~egress_held);

    // one finish for every copy: delivered, cut, or dropped at the header
    wire d_done;
    wire held_cut;

    assign d_done = (end_head | end_cut | offer_bad_last | offer_end) & candidate_taken;
    assign held_cut = d_written & egress_held & ~d_idle & (d_state != D_DRAIN);

    assign finish = d_done | held_cut;
    assign finish_region = d_region;
    assign dropped = h_drop;
    assign dropped_region = h_region;
    assign ready = (h_state == H_IDLE);

    // header stage state
    always @(*) begin
        h_state_next = h_state;
        case (h_state)
            H_IDLE: begin
                if (capture_bypass) begin
                    h_state_next = (lookup_mapped & check_allowed) ? H_CHECK : H_HEADER;
                end else if (h_take) begin
                    h_state_next = H_FETCH;
                end
            end
            H_FETCH: begin
                if (h_fetch_issue) begin
                    h_state_next = H_FETCH_WAIT;
                end
            end
            H_FETCH_WAIT: begin
                if (capture_fetch) begin
                    h_state_next = (lookup_mapped & check_allowed) ? H_CHECK : H_HEADER;
                end
            end
            H_HEADER: begin
                if (~h_mapped) begin
                    h_state_next = H_IDLE;
                end else if (check_allowed) begin
                    h_state_next = H_CHECK;
                end
            end
            H_CHECK: begin
                if (op_grant) begin
                    h_state_next = H_DECIDE;
                end
            end
            H_DECIDE: begin
                if (h_drop | transfer) begin
                    h_state_next = H_IDLE;
                end else if (h_forward) begin
                    h_state_next = H_READY;
                end
            end
            H_READY: begin
                if (transfer) begin
                    h_state_next = H_IDLE;
                end
            end
            default: begin
                h_state_next = H_IDLE;
            end
        endcase
    end

    // delivery stage state
    always @(*) begin
        d_state_next = d_state;
        case (d_state)
            D_IDLE: begin
                if (transfer & h_offer & candidate_taken) begin
                    d_state_next = h_one_word ? D_HOLD : D_BODY;
                end else if (transfer) begin
                    d_state_next = D_HEAD;
                end
            end
            D_HEAD: begin
                if (candidate_taken & d_cut_seen) begin
                    d_state_next = D_IDLE;
                end else if (candidate_taken) begin
                    d_state_next = d_one_word ? D_HOLD : D_BODY;
                end
            end
            D_BODY: begin
                if (held_cut) begin
                    d_state_next = D_DRAIN;
                end else if (d_cut_seen) begin
                    d_state_next = D_CUT;
                end else if (last_read & head_is_last & d_commit_good) begin
                    d_state_next = D_COMMIT;
                end else if ((buffer_count != 3'd0) & head_is_last) begin
                    d_state_next = D_HOLD;
                end
            end
            D_HOLD: begin
                if (held_cut) begin
                    d_state_next = D_DRAIN;
                end else if (d_commit_good) begin
                    d_state_next = D_COMMIT;
                end else if (d_done) begin
                    d_state_next = D_IDLE;
                end
            end
            D_COMMIT: begin
                if (held_cut) begin
                    d_state_next = D_DRAIN;
                end else if (op_grant) begin
                    d_state_next = D_COMMIT_WAIT;
                end
            end
            D_COMMIT_WAIT: begin
                if (held_cut) begin
                    d_state_next = D_DRAIN;
                end else if (op_done) begin
                    d_state_next = commit_enable ? D_IDLE : D_COMMIT;
                end
            end
            D_CUT: begin
                if (held_cut) begin
                    d_state_next = D_DRAIN;
                end else if (d_done) begin
                    d_state_next = D_IDLE;
                end
            end
            D_DRAIN: begin
                if (d_outstanding == 3'd0) begin
                    d_state_next = D_IDLE;
                end
            end
            default: begin
                d_state_next = D_IDLE;
            end
        endcase
    end

    // bitmap port. The fields stay with the copy whose header was read last, which is the only copy that can
    // still commit. An end request waits while commit_wait shows that its set could not take effect three cycles
    // later. A refused end is asked again a cycle later than the result, which moves it off the 3-cycle phase of
    // the fiber words.
    wire h_request_next;
    wire d_request_next;
    wire op_load;

    assign op_load = ((capture_header & lookup_mapped) | ((h_state == H_HEADER) & h_mapped)) & check_allowed;
    assign h_request_next = op_load | ((h_state == H_CHECK) & ~op_grant);
    assign d_request_next = ~held_cut & ~commit_wait
                          & (((d_state == D_BODY) & ~d_cut_seen & last_read & head_is_last
                              & d_commit_good)
                           | ((d_state == D_HOLD) & d_commit_good)
                           | ((d_state == D_COMMIT) & ~op_grant));

    always @(posedge clk_core) begin
        if (core_reset) begin
            h_state <= H_IDLE;
            d_state <= D_IDLE;
            op_request_held <= 1'b0;
            op_read_held <= 1'b0;
            op_commit_held <= 1'b0;
            op_channel_held <= 4'd0;
            op_number_held <= 26'd0;
            op_bit_held <= 6'd0;
            fetch_flight <= 3'd0;
            fetch_wait <= 1'b0;
            h_cut_seen <= 1'b0;
            d_bad_seen <= 1'b0;
            d_cut_seen <= 1'b0;
        end else begin
            h_state <= h_state_next;
            d_state <= d_state_next;
            op_request_held <= h_request_next | d_request_next;
            op_read_held <= h_request_next;
            op_commit_held <= d_request_next;
            if (op_load) begin
                op_channel_held <= capture_header ? lookup_channel : h_channel;
                op_number_held <= capture_header ? header_input[47:22] : h_header[47:22];
                op_bit_held <= capture_header ? header_input[21:16] : h_header[21:16];
            end
            fetch_flight <= {fetch_flight[1:0], h_fetch_issue};
            fetch_wait <= ((h_state == H_FETCH) & h_fetch_issue) | ((h_state == H_FETCH_WAIT) & ~fetch_return);
            h_cut_seen <= h_cut & ~h_take;
            d_bad_seen <= d_idle ? h_bad : d_bad;
            d_cut_seen <= d_idle ? h_cut : d_cut;
        end
    end

    assign op_request = op_request_held;
    assign op_read = op_read_held;
    assign op_commit = op_commit_held;
    assign op_channel = op_channel_held;
    assign op_mapped = 1'b1;
    assign op_number = op_number_held;
    assign op_bit = op_bit_held;

    // header stage copy. The length fields are registered from the header, which is captured at least two cycles
    // before the header decision needs them.
    wire [15:0] h_length;
    wire        h_length_short;
    wire        h_length_long;

    assign h_length = h_header[15:0];
    assign h_length_short = (h_length < 16'd8);
    assign h_length_long = (h_length > 16'd256);

    always @(posedge clk_core) begin
        if (core_reset) begin
            h_region <= 2'd0;
            h_slot <= 3'd0;
            h_header <= 64'd0;
            h_channel <= 4'd0;
            h_mapped <= 1'b0;
            h_last_index <= 5'd0;
            h_last_empty <= 3'd0;
            h_one_word <= 1'b0;
            h_latest <= 1'b0;
            h_words <= 6'd0;
            h_good <= 1'b0;
        end else begin
            if (h_take) begin
                h_region <= copy_region;
                h_slot <= copy_slot;
            end
            if (capture_header) begin
                h_header <= header_input;
                h_channel <= lookup_channel;
                h_mapped <= lookup_mapped;
            end
            h_last_index <= h_length_short ? 5'd0
                          : (h_length_long ? 5'd31 : (h_length[7:3] - {4'd0, ~|h_length[2:0]}));
            h_last_empty <= (h_length_short | h_length_long) ? 3'd0 : (3'd0 - h_length[2:0]);
            h_one_word <= (h_length <= 16'd8);
            if (h_take) begin
                h_latest <= copy_latest;
                h_words <= copy_words;
                h_good <= copy_good;
            end else if (latest_new & h_latest) begin
                h_latest <= 1'b0;
                h_words <= latest_words;
                h_good <= latest_good;
            end
        end
    end

    // delivery stage copy, loaded from the header stage in every idle cycle so that the move needs no enable
    always @(posedge clk_core) begin
        if (core_reset) begin
            d_region <= 2'd0;
            d_slot <= 3'd0;
            d_header <= 64'd0;
            d_channel <= 4'd0;
            d_last_index <= 5'd0;
            d_last_empty <= 3'd0;
            d_one_word <= 1'b0;
            d_latest <= 1'b0;
            d_words <= 6'd0;
            d_good <= 1'b0;
        end else begin
            if (d_idle) begin
                d_region <= h_region;
                d_slot <= h_slot;
                d_header <= h_header;
                d_channel <= h_channel;
                d_last_index <= h_last_index;
                d_last_empty <= h_last_empty;
                d_one_word <= h_one_word;
            end
            if (d_idle) begin
                d_latest <= h_latest & ~latest_new;
                d_words <= h_words_now;
                d_good <= h_good_now;
            end else if (latest_new & d_latest) begin
                d_latest <= 1'b0;
                d_words <= latest_words;
                d_good <= latest_good;
            end
        end
    end

    // read and send counts
    wire body_return;
    wire buffer_pop;

    assign body_return = d_return & ((d_state == D_BODY) | (d_state == D_CUT) | (d_state == D_COMMIT)
                                   | (d_state == D_COMMIT_WAIT));
    assign buffer_pop = (offer_body | offer_cut) & (buffer_count != 3'd0) & candidate_taken;

    always @(posedge clk_core) begin
        if (core_reset) begin
            d_written <= 1'b0;
            d_next_read <= 6'd0;
            d_send_index <= 6'd0;
            d_outstanding <= 3'd0;
        end else begin
            d_written <= (d_written & ~d_idle) | candidate_taken;

            if (d_idle) begin
                d_next_read <= 6'd1;
            end else if (d_read_issue) begin
                d_next_read <= d_next_read + 6'd1;
            end

            if (d_idle) begin
                d_send_index <= {5'd0, candidate_taken};
            end else if (offer_head & candidate_taken) begin
                d_send_index <= 6'd1;
            end else if (buffer_pop) begin
                d_send_index <= d_send_index + 6'd1;
            end

            if (d_read_issue & ~d_return) begin
                d_outstanding <= d_outstanding + 3'd1;
            end else if (d_return & ~d_read_issue) begin
                d_outstanding <= d_outstanding - 3'd1;
            end
        end
    end

    // word buffer behind the bank read
    always @(posedge clk_core) begin
        if (core_reset) begin
            buffer_head <= 2'd0;
            buffer_tail <= 2'd0;
            buffer_count <= 3'd0;
            for (k = 0; k < 4; k = k + 1) begin
                buffer_word[k] <= 64'd0;
            end
        end else if (d_idle | (d_state == D_DRAIN)) begin
            buffer_head <= 2'd0;
            buffer_tail <= 2'd0;
            buffer_count <= 3'd0;
        end else begin
            if (body_return) begin
                buffer_word[buffer_tail] <= read_data;
                buffer_tail <= buffer_tail + 2'd1;
            end
            if (buffer_pop) begin
                buffer_head <= buffer_head + 2'd1;
            end
            if (body_return & ~buffer_pop) begin
                buffer_count <= buffer_count + 3'd1;
            end else if (buffer_pop & ~body_return) begin
                buffer_count <= buffer_count - 3'd1;
            end
        end
    end

endmodule
