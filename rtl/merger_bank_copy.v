module merger_bank_copy (
    input  wire         clk_core,
    input  wire         core_reset,

    input  wire [15:0]  config_channel_enable,
    input  wire [255:0] config_channel_feed,

    output wire         idle,
    input  wire         copy_start,
    input  wire [1:0]   copy_region,
    input  wire [2:0]   copy_slot,
    input  wire         copy_bypass,
    input  wire [63:0]  copy_header,
    input  wire [5:0]   copy_words,
    input  wire         copy_ended,
    input  wire         copy_good,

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

    input  wire         egress_held,
    output wire         candidate_valid,
    output wire         candidate_plain,
    output wire [63:0]  candidate_data,
    output wire [2:0]   candidate_empty,
    output wire         candidate_start,
    output wire         candidate_end,
    output wire         candidate_error,
    output wire [3:0]   candidate_channel,
    input  wire         candidate_taken,

    output wire         finish,
    output wire [1:0]   finish_region,
    output wire         dropped
);

    localparam [3:0] IDLE       = 4'd0;
    localparam [3:0] FETCH      = 4'd1;
    localparam [3:0] HEAD_WAIT  = 4'd2;
    localparam [3:0] CHECK      = 4'd3;
    localparam [3:0] CHECK_WAIT = 4'd4;
    localparam [3:0] HEAD_OUT   = 4'd5;
    localparam [3:0] BODY       = 4'd6;
    localparam [3:0] BAD_END    = 4'd7;
    localparam [3:0] LAST_WAIT  = 4'd8;
    localparam [3:0] END_REQUEST = 4'd9;
    localparam [3:0] END_WAIT   = 4'd10;
    localparam [3:0] DRAIN      = 4'd11;

    integer k;

    reg  [3:0]  state;
    reg  [3:0]  state_next;
    reg         op_request_held;
    reg  [1:0]  region;
    reg  [2:0]  slot;
    reg  [63:0] header;
    reg  [3:0]  channel;
    reg         mapped;
    reg  [5:0]  next_read;
    reg  [5:0]  send_index;
    reg  [2:0]  outstanding;
    reg         written;
    reg  [63:0] buffer_word [0:3];
    reg  [1:0]  buffer_head;
    reg  [1:0]  buffer_tail;
    reg  [2:0]  buffer_count;

    // header lookup, from the bypass or from the bank
    wire        bypass_start;
    wire        capture_header;
    wire [63:0] header_input;
    wire [3:0]  lookup_channel;
    wire        lookup_mapped;

    assign bypass_start = (state == IDLE) & copy_start & copy_bypass;
    assign capture_header = bypass_start | ((state == HEAD_WAIT) & read_return);
    assign header_input = (state == HEAD_WAIT) ? read_data : copy_header;

    merger_channel_map u_channel_map (
        .config_channel_enable (config_channel_enable),
        .config_channel_feed   (config_channel_feed),
        .feed_id               (header_input[63:48]),
        .channel               (lookup_channel),
        .mapped                (lookup_mapped)
    );

    // delivered length: ceil(length / 8) words, with the length held to 8 to 256 bytes. The fields are registered
    // from the header, which is captured at least two cycles before the header decision needs them.
    wire [15:0] length;
    wire        length_short;
    wire        length_long;
    reg  [4:0]  last_index;
    reg  [2:0]  last_empty;

    assign length = header[15:0];
    assign length_short = (length < 16'd8);
    assign length_long = (length > 16'd256);

    always @(posedge clk_core) begin
        if (core_reset) begin
            last_index <= 5'd0;
            last_empty <= 3'd0;
        end else begin
            last_index <= length_short ? 5'd0 : (length_long ? 5'd31 : (length[7:3] - {4'd0, ~|length[2:0]}));
            last_empty <= (length_short | length_long) ? 3'd0 : (3'd0 - length[2:0]);
        end
    end

    wire slot_bad;
    wire header_is_last;
    wire held_cut;

    // a copy with a word in the egress FIFO is cut when the FIFO is held, and one with none waits
    assign slot_bad = copy_ended & ~copy_good;
    assign header_is_last = (last_index == 5'd0);
    assign held_cut = written & egress_held & (state != IDLE) & (state != DRAIN);

    // bank reads
    wire fetch_read;
    wire body_read;

    assign fetch_read = (state == FETCH) & (copy_words != 6'd0) & ~slot_bad;
    assign body_read = (state == BODY) & ~slot_bad & (next_read <= {1'b0, last_index}) & (next_read < copy_words)
                     & ((buffer_count + outstanding) < 3'd4);
    assign read_want = fetch_read | body_read;
    assign read_slot = slot;
    assign read_address = {region, next_read[4:0]};

    // bitmap operations, the header read and the test-and-set of a good end
    assign op_request = op_request_held;
    assign op_read = (state == CHECK);
    assign op_commit = (state == END_REQUEST);
    assign op_channel = channel;
    assign op_mapped = mapped;
    assign op_number = header[47:22];
    assign op_bit = header[21:16];

    // egress words
    wire        header_decided;
    wire        header_forward;
    wire        header_drop;
    wire        header_discard;
    wire        head_is_last;
    wire [63:0] buffer_front;
    wire [63:0] last_word;
    wire        offer_header;
    wire        offer_body;
    wire        offer_bad_end;
    wire        offer_bad_last;
    wire        offer_end;
    wire        bad_end_final;

    assign header_decided = (state == CHECK_WAIT) & op_done;
    assign header_forward = header_decided & op_clear & ~slot_bad;
    assign header_drop = header_decided & ~op_clear;
    assign header_discard = header_decided & op_clear & slot_bad;
    assign buffer_front = buffer_word[buffer_head];
    assign head_is_last = (send_index == {1'b0, last_index});
    assign last_word = header_is_last ? header : buffer_front;

    assign offer_header = (header_forward & ~header_is_last) | ((state == HEAD_OUT) & ~slot_bad);
    assign offer_body = (state == BODY) & (buffer_count != 3'd0) & ~head_is_last;
    assign offer_bad_end = (state == BAD_END) & ((buffer_count != 3'd0) | (outstanding == 3'd0));
    assign offer_bad_last = (state == LAST_WAIT) & slot_bad & written;
    assign offer_end = (state == END_WAIT) & op_done;
    assign bad_end_final = (outstanding == 3'd0) & (buffer_count <= 3'd1);

    assign candidate_plain = (((state == HEAD_OUT) & ~slot_bad) | offer_body | offer_bad_end | offer_bad_last)
                           & ~egress_held;
    assign candidate_valid = candidate_plain | (header_forward & ~header_is_last & ~egress_held)
                           | (offer_end & ~egress_held);
    assign candidate_data = offer_header ? header
                          : ((offer_bad_last | offer_end) ? last_word
                          : ((buffer_count != 3'd0) ? buffer_front : 64'd0));
    assign candidate_start = offer_header | ((offer_bad_last | offer_end) & header_is_last);
    assign candidate_end = (offer_bad_end & bad_end_final) | offer_bad_last | offer_end;
    assign candidate_error = (offer_bad_end & bad_end_final) | offer_bad_last | (offer_end & ~op_clear);
    assign candidate_empty = offer_end ? last_empty : 3'd0;
    assign candidate_channel = channel;

    // one finish for every copy, whatever became of it
    wire fetch_discard;
    wire check_discard;
    wire head_out_discard;
    wire last_discard;
    wire unmapped_drop;
    wire done_last;
    wire done_bad_end;

    assign fetch_discard = (state == FETCH) & slot_bad;
    assign check_discard = (state == CHECK) & mapped & ~op_grant & slot_bad;
    assign head_out_discard = (state == HEAD_OUT) & slot_bad;
    assign last_discard = (state == LAST_WAIT) & slot_bad & ~written;
    assign unmapped_drop = (state == CHECK) & ~mapped;
    assign done_last = (offer_bad_last | offer_end) & candidate_taken;
    assign done_bad_end = offer_bad_end & bad_end_final & candidate_taken;

    assign finish = fetch_discard | check_discard | head_out_discard | last_discard | unmapped_drop | header_drop
                  | header_discard | done_last | done_bad_end | held_cut;
    assign finish_region = region;
    assign dropped = unmapped_drop | header_drop;
    assign idle = (state == IDLE);

    // state
    always @(*) begin
        state_next = state;
        case (state)
            IDLE: begin
                if (bypass_start) begin
                    state_next = CHECK;
                end else if (copy_start) begin
                    state_next = FETCH;
                end
            end
            FETCH: begin
                if (fetch_discard) begin
                    state_next = IDLE;
                end else if (read_issue) begin
                    state_next = HEAD_WAIT;
                end
            end
            HEAD_WAIT: begin
                if (read_return) begin
                    state_next = CHECK;
                end
            end
            CHECK: begin
                if (unmapped_drop | check_discard) begin
                    state_next = IDLE;
                end else if (op_grant) begin
                    state_next = CHECK_WAIT;
                end
            end
            CHECK_WAIT: begin
                if (header_drop | header_discard) begin
                    state_next = IDLE;
                end else if (header_forward & header_is_last) begin
                    state_next = LAST_WAIT;
                end else if (header_forward & candidate_taken) begin
                    state_next = BODY;
                end else if (header_forward) begin
                    state_next = HEAD_OUT;
                end
            end
            HEAD_OUT: begin
                if (head_out_discard) begin
                    state_next = IDLE;
                end else if (candidate_taken) begin
                    state_next = BODY;
                end
            end
            BODY: begin
                if (held_cut) begin
                    state_next = DRAIN;
                end else if (slot_bad) begin
                    state_next = BAD_END;
                end else if ((buffer_count != 3'd0) & head_is_last) begin
                    state_next = LAST_WAIT;
                end
            end
            BAD_END: begin
                if (held_cut) begin
                    state_next = DRAIN;
                end else if (done_bad_end) begin
                    state_next = IDLE;
                end
            end
            LAST_WAIT: begin
                if (held_cut) begin
                    state_next = DRAIN;
                end else if (done_last | last_discard) begin
                    state_next = IDLE;
                end else if (copy_ended & copy_good) begin
                    state_next = END_REQUEST;
                end
            end
            END_REQUEST: begin
                if (held_cut) begin
                    state_next = DRAIN;
                end else if (op_grant) begin
                    state_next = END_WAIT;
                end
            end
            END_WAIT: begin
                if (held_cut) begin
                    state_next = DRAIN;
                end else if (done_last) begin
                    state_next = IDLE;
                end else if (op_done) begin
                    state_next = END_REQUEST;
                end
            end
            DRAIN: begin
                if (outstanding == 3'd0) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    // the bitmap request leaves a register, because it selects the bitmap macro address in its cycle
    always @(posedge clk_core) begin
        if (core_reset) begin
            state <= IDLE;
            op_request_held <= 1'b0;
        end else begin
            state <= state_next;
            op_request_held <= ((state_next == CHECK) & (capture_header ? lookup_mapped : mapped))
                             | (state_next == END_REQUEST);
        end
    end

    // copy and header
    always @(posedge clk_core) begin
        if (core_reset) begin
            region <= 2'd0;
            slot <= 3'd0;
            header <= 64'd0;
            channel <= 4'd0;
            mapped <= 1'b0;
        end else begin
            if ((state == IDLE) & copy_start) begin
                region <= copy_region;
                slot <= copy_slot;
            end
            if (capture_header) begin
                header <= header_input;
                channel <= lookup_channel;
                mapped <= lookup_mapped;
            end
        end
    end

    // read and send counts
    wire body_return;
    wire buffer_pop;

    assign body_return = read_return & ((state == BODY) | (state == BAD_END));
    assign buffer_pop = (offer_body | offer_bad_end) & (buffer_count != 3'd0) & candidate_taken;

    always @(posedge clk_core) begin
        if (core_reset) begin
            next_read <= 6'd0;
            send_index <= 6'd0;
            outstanding <= 3'd0;
            written <= 1'b0;
        end else begin
            if ((state == IDLE) & copy_start) begin
                written <= 1'b0;
            end else if (candidate_valid & candidate_taken) begin
                written <= 1'b1;
            end

            if ((state == IDLE) & copy_start) begin
                next_read <= {5'd0, copy_bypass};
            end else if (read_issue) begin
                next_read <= next_read + 6'd1;
            end

            if ((state == IDLE) & copy_start) begin
                send_index <= 6'd0;
            end else if (offer_header & candidate_taken) begin
                send_index <= 6'd1;
            end else if (buffer_pop) begin
                send_index <= send_index + 6'd1;
            end

            if (read_issue & ~read_return) begin
                outstanding <= outstanding + 3'd1;
            end else if (read_return & ~read_issue) begin
                outstanding <= outstanding - 3'd1;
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
        end else if ((state == IDLE) | (state == DRAIN)) begin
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
