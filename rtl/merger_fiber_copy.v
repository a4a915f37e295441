module merger_fiber_copy (
    input  wire         clk_core,
    input  wire         core_reset,

    input  wire         fiber_word_valid,
    input  wire [63:0]  fiber_word_data,
    input  wire [2:0]   fiber_word_empty,
    input  wire         fiber_word_start,
    input  wire         fiber_word_end,
    input  wire         fiber_word_error,
    input  wire         fiber_stream_held,
    output wire         word_entering,

    input  wire [15:0]  config_channel_enable,
    input  wire [255:0] config_channel_feed,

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
    input  wire         op_duplicate,
    output wire         commit_enable,

    input  wire         room_two,
    input  wire         egress_held,
    output wire         candidate_valid,
    output wire         candidate_plain,
    output wire         candidate_clear,
    output wire [63:0]  candidate_data,
    output wire [2:0]   candidate_empty,
    output wire         candidate_start,
    output wire         candidate_end,
    output wire         candidate_error,
    output wire [3:0]   candidate_channel,

    output wire         received,
    output wire         dropped,
    output wire         late
);

    // header lookup on the word as it arrives
    wire [3:0]  lookup_channel;
    wire        lookup_mapped;

    merger_channel_map u_channel_map (
        .config_channel_enable (config_channel_enable),
        .config_channel_feed   (config_channel_feed),
        .feed_id               (fiber_word_data[63:48]),
        .channel               (lookup_channel),
        .mapped                (lookup_mapped)
    );

    // a copy in flight when the stream is held gets one end word with an error
    reg  held_seen;
    wire cut_inject;
    wire s1_hold;

    assign cut_inject = fiber_stream_held & ~held_seen & ~fiber_word_valid & ~s1_hold;

    // The cut word reaches egress admission like a received word, so it counts as one from the hold until it
    // enters the pipeline.
    assign word_entering = fiber_word_valid | (fiber_stream_held & ~held_seen);

    always @(posedge clk_core) begin
        if (core_reset) begin
            held_seen <= 1'b0;
        end else begin
            held_seen <= fiber_stream_held & (held_seen | cut_inject);
        end
    end

    // stage 1, lookup result. A word whose bitmap operation finds the previous cycle taken waits here for one
    // cycle, which the next word at the MAC rate never needs. Behind a faster word the operation is refused.
    reg         s1_waited;
    reg         s1_valid;
    reg         s1_op;
    reg         s1_cut;
    reg         s1_start;
    reg         s1_end;
    reg         s1_error;
    reg  [63:0] s1_data;
    reg  [2:0]  s1_empty;
    reg  [3:0]  s1_channel;
    reg         s1_mapped;

    always @(posedge clk_core) begin
        if (core_reset) begin
            s1_waited <= 1'b0;
            s1_valid <= 1'b0;
            s1_op <= 1'b0;
            s1_cut <= 1'b0;
            s1_start <= 1'b0;
            s1_end <= 1'b0;
            s1_error <= 1'b0;
            s1_data <= 64'd0;
            s1_empty <= 3'd0;
            s1_channel <= 4'd0;
            s1_mapped <= 1'b0;
        end else if (s1_hold) begin
            s1_waited <= 1'b1;
        end else begin
            s1_waited <= 1'b0;
            s1_valid <= fiber_word_valid;
            s1_op <= fiber_word_valid & (fiber_word_start | fiber_word_end);
            s1_cut <= cut_inject;
            s1_start <= fiber_word_valid & fiber_word_start;
            s1_end <= fiber_word_valid & fiber_word_end;
            s1_error <= fiber_word_valid & fiber_word_error;
            s1_mapped <= fiber_word_valid & lookup_mapped;
            if (fiber_word_valid) begin
                s1_data <= fiber_word_data;
                s1_empty <= fiber_word_empty;
                s1_channel <= lookup_channel;
            end
        end
    end

    // stage 2, bitmap operation at every start and end word
    reg  [3:0]  copy_channel;
    reg         copy_mapped;
    reg  [25:0] copy_number;
    reg  [5:0]  copy_bit;

    assign op_request = s1_op;
    assign s1_hold = s1_op & ~op_grant & ~s1_waited & ~fiber_word_valid;
    assign op_read = s1_start;
    assign op_commit = s1_end & ~s1_error;
    assign op_channel = s1_start ? s1_channel : copy_channel;
    assign op_mapped = s1_start ? s1_mapped : copy_mapped;
    assign op_number = s1_start ? s1_data[47:22] : copy_number;
    assign op_bit = s1_start ? s1_data[21:16] : copy_bit;

    always @(posedge clk_core) begin
        if (core_reset) begin
            copy_channel <= 4'd0;
            copy_mapped <= 1'b0;
            copy_number <= 26'd0;
            copy_bit <= 6'd0;
        end else if (s1_valid & s1_start) begin
            copy_channel <= s1_channel;
            copy_mapped <= s1_mapped;
            copy_number <= s1_data[47:22];
            copy_bit <= s1_data[21:16];
        end
    end

    reg         s2_valid;
    reg         s2_cut;
    reg         s2_start;
    reg         s2_end;
    reg         s2_error;
    reg         s2_granted;
    reg  [63:0] s2_data;
    reg  [2:0]  s2_empty;
    reg  [3:0]  s2_channel;

    always @(posedge clk_core) begin
        if (core_reset) begin
            s2_valid <= 1'b0;
            s2_cut <= 1'b0;
            s2_start <= 1'b0;
            s2_end <= 1'b0;
            s2_error <= 1'b0;
            s2_granted <= 1'b0;
            s2_data <= 64'd0;
            s2_empty <= 3'd0;
            s2_channel <= 4'd0;
        end else begin
            s2_valid <= s1_valid & ~s1_hold;
            s2_cut <= s1_cut;
            s2_start <= s1_start;
            s2_end <= s1_end;
            s2_error <= s1_error;
            s2_granted <= op_request & op_grant;
            s2_data <= s1_data;
            s2_empty <= s1_empty;
            s2_channel <= op_channel;
        end
    end

    // stage 3, the bitmap result arrives with the word
    reg         s3_valid;
    reg         s3_cut;
    reg         s3_start;
    reg         s3_end;
    reg         s3_error;
    reg         s3_granted;
    reg  [63:0] s3_data;
    reg  [2:0]  s3_empty;
    reg  [3:0]  s3_channel;

    always @(posedge clk_core) begin
        if (core_reset) begin
            s3_valid <= 1'b0;
            s3_cut <= 1'b0;
            s3_start <= 1'b0;
            s3_end <= 1'b0;
            s3_error <= 1'b0;
            s3_granted <= 1'b0;
            s3_data <= 64'd0;
            s3_empty <= 3'd0;
            s3_channel <= 4'd0;
        end else begin
            s3_valid <= s2_valid;
            s3_cut <= s2_cut;
            s3_start <= s2_start;
            s3_end <= s2_end;
            s3_error <= s2_error;
            s3_granted <= s2_granted;
            // zero in a cycle without a word, which gives a cut's end word its data
            s3_data <= s2_valid ? s2_data : 64'd0;
            s3_empty <= s2_empty;
            s3_channel <= s2_channel;
        end
    end

    // copy decision and egress word
    reg        active;
    reg        packet_open;
    reg  [3:0] active_channel;
    wire       result_clear;
    wire       header_forward;
    wire       header_drop;
    wire       continue_word;
    wire       continue_cut;
    wire       held_cut;
    wire       next_start;
    wire       start_cut;
    wire       word_cut;
    wire       cut_word;

    assign result_clear = s3_granted & op_done & op_clear;
    assign header_forward = s3_valid & s3_start & result_clear & room_two & ~egress_held;
    assign header_drop = s3_valid & s3_start & ~header_forward;
    assign continue_word = s3_valid & ~s3_start & active & ~egress_held;
    assign continue_cut = continue_word & ~room_two;
    assign held_cut = s3_cut & active & ~egress_held;

    // A start word cuts the open packet short, and its copy must end before the next header. The start is seen one
    // stage ahead, so the copy ends on the word in hand when the start follows it at once, and otherwise on an
    // all-zero word in the free cycle ahead of the start.
    assign next_start = s2_valid & s2_start;
    assign start_cut = next_start & ~s3_valid & ~s3_cut & active & ~egress_held;
    assign word_cut = next_start & s3_valid & ~s3_end;
    assign cut_word = held_cut | start_cut;

    assign candidate_plain = continue_word | cut_word;
    assign candidate_valid = header_forward | candidate_plain;
    assign candidate_clear = (s3_valid & s3_start & s3_granted & op_done & room_two & ~egress_held) | candidate_plain;
    assign candidate_data = s3_data;
    assign candidate_empty = (s3_end & ~cut_word & ~continue_cut) ? s3_empty : 3'd0;
    assign candidate_start = header_forward;
    assign candidate_end = s3_end | continue_cut | cut_word | word_cut;
    assign candidate_error = continue_cut | cut_word | word_cut | (s3_end & (s3_error | ~result_clear));
    assign candidate_channel = cut_word ? active_channel : s3_channel;

    // a good end sets the bit only when its word is written. The bitmap applies its own result, so the enable
    // leaves it out and stays short.
    assign commit_enable = s3_valid & s3_end & (s3_start | active) & room_two & ~egress_held;

    // A held egress ends the open copy also in a cycle without a word, so the rest of its packet is discarded and
    // never leaves without its start word.
    always @(posedge clk_core) begin
        if (core_reset) begin
            active <= 1'b0;
        end else if (s3_valid & s3_start) begin
            active <= header_forward & ~s3_end;
        end else if (s3_valid & active) begin
            active <= ~egress_held & ~s3_end & room_two;
        end else if (s3_cut | egress_held) begin
            active <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (core_reset) begin
            packet_open <= 1'b0;
        end else if (s3_valid) begin
            packet_open <= ~s3_end;
        end else if (s3_cut) begin
            packet_open <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (core_reset) begin
            active_channel <= 4'd0;
        end else if (s3_valid & s3_start) begin
            active_channel <= s3_channel;
        end
    end

    // A late header drop is counted in COUNT_FIBER_LATE alone, and every other header drop or cut for lack of room in
    // COUNT_DROPPED. A header drop and such a cut never meet in one cycle, since one needs a start word and the other a
    // word that is not. A copy cut at the port is delivered bad and counted in neither.
    assign received = s3_valid & s3_end & ~s3_error & (s3_start | packet_open);
    assign late = header_drop & s3_granted & op_done & op_duplicate;
    assign dropped = (header_drop & ~late) | continue_cut;

endmodule
