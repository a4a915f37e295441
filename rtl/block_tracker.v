module block_tracker (
    input  wire        clk,
    input  wire        reset,

    input  wire [19:0] config_block_timeout,

    input  wire [15:0] next_link_block,
    input  wire        link_valid,
    input  wire        link_invalid,
    input  wire        link_alone,
    input  wire [15:0] link_block,
    input  wire [3:0]  link_slot,
    output wire        link_store,
    input  wire        packet_end,
    input  wire        packet_good,
    input  wire [5:0]  packet_words,

    output reg         cancel_request,
    output reg  [1:0]  cancel_request_region,
    output reg  [2:0]  cancel_request_slot,
    output reg  [5:0]  cancel_request_words,
    input  wire        cancel_take,
    input  wire        cancel_active,
    input  wire [1:0]  cancel_region,
    input  wire [2:0]  cancel_slot,
    output reg         cancel_handoff,
    output reg  [5:0]  cancel_handoff_words,
    output reg         region_clear,
    output reg  [1:0]  region_clear_region,

    input  wire        rx_slot_start,
    input  wire [1:0]  rx_slot_region,
    input  wire        rebuild_start,
    input  wire [1:0]  rebuild_region,
    input  wire [7:0]  rebuild_slots,
    input  wire        rebuild_done,
    input  wire        slot_finish,
    input  wire [1:0]  slot_finish_region,

    output reg         solve_start,
    output reg  [1:0]  solve_region,
    output reg  [11:0] solve_erased,
    input  wire        solver_ready,

    output reg         ingress_received,
    output reg         ingress_dropped,
    output reg  [3:0]  unrecoverable_count
);

    localparam FREE = 2'd0;
    localparam PENDING = 2'd1;
    localparam OPEN = 2'd2;
    localparam CLOSED = 2'd3;

    reg  [1:0]  state [0:3];
    reg  [13:0] block [0:3];
    reg  [3:0]  held;
    reg  [11:0] received [0:3];
    reg  [3:0]  spoiled [0:3];
    reg  [3:0]  good_count [0:3];
    reg  [7:0]  cancel_pending [0:3];
    reg  [5:0]  cancel_words [0:31];
    reg  [19:0] idle_time [0:3];
    reg  [3:0]  close_waiting;
    reg  [3:0]  solved;
    reg  [5:0]  copies [0:3];

    // block compares, taken one cycle ahead of the decision from the arriving word
    reg  [3:0]  early_later;
    reg  [3:0]  early_equal;
    reg         chain_later;
    reg         chain_equal;
    wire [15:0] chain_difference;

    assign chain_difference = next_link_block - link_block;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_compare
            wire [1:0]  region_index;
            wire [15:0] region_block;
            wire [15:0] difference;

            assign region_index = k;
            assign region_block = {block[k], region_index};
            assign difference = next_link_block - region_block;

            always @(posedge clk) begin
                if (reset) begin
                    early_later[k] <= 1'b0;
                    early_equal[k] <= 1'b0;
                end else begin
                    early_later[k] <= (difference != 16'd0) && !difference[15];
                    early_equal[k] <= (difference == 16'd0);
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            chain_later <= 1'b0;
            chain_equal <= 1'b0;
        end else begin
            chain_later <= (chain_difference != 16'd0) && !chain_difference[15];
            chain_equal <= (chain_difference == 16'd0);
        end
    end

    // a region taken by the previous link word holds that word's block
    wire [3:0] later;
    wire [3:0] equal;
    wire [3:0] chained;

    assign chained = {4{region_clear}} & (4'd1 << region_clear_region);
    assign later = (early_later & ~chained) | ({4{chain_later}} & chained);
    assign equal = (early_equal & ~chained) | ({4{chain_equal}} & chained);

    // store or drop a valid link word
    wire [1:0]  region;
    wire [1:0]  region_state;
    wire        region_equal;
    wire        region_later;
    wire        data_slot;
    wire        slot_received;
    wire        slot_spoiled;
    wire        end_cancels_slot;
    wire        end_spoils_slot;
    wire        same_block;
    wire        region_busy;
    wire        take;
    wire        keep;
    wire        handoff;
    wire        drop_counted;

    // the packet being received
    reg         current_valid;
    reg         current_stored;
    reg  [1:0]  current_region;
    reg  [3:0]  current_slot;
    reg  [3:0]  current_later;
    reg  [5:0]  current_handed;
    wire        current_data;
    wire        end_good;
    wire        end_bad;
    wire        end_cancel;
    wire        end_spoil;
    wire [5:0]  end_words;

    assign current_data = ~current_slot[3];
    assign end_good = packet_end & current_valid & packet_good;
    assign end_bad = packet_end & current_valid & ~packet_good & current_stored;
    assign end_words = (packet_words > current_handed) ? packet_words : current_handed;
    assign end_cancel = end_bad & current_data & (end_words != 6'd0);
    assign end_spoil = end_bad & ~current_data & (packet_words != 6'd0);

    assign region = link_block[1:0];
    assign region_state = state[region];
    assign region_equal = equal[region];
    assign region_later = later[region];
    assign data_slot = ~link_slot[3];
    assign slot_received = received[region][link_slot];
    assign slot_spoiled = link_slot[3] & spoiled[region][link_slot[1:0]];
    assign end_cancels_slot = end_cancel & (current_region == region) & (current_slot == link_slot);
    assign end_spoils_slot = end_spoil & (current_region == region) & (current_slot == link_slot);

    // a parity slot whose words reached the syndromes without a good end stays erased, since no bank holds them
    assign take = ((region_state == FREE) & (~held[region] | region_later)) | ((region_state == PENDING) & ~region_equal);
    assign keep = region_equal & ~slot_spoiled & ~end_spoils_slot
                & ((region_state == PENDING) | ((region_state == OPEN) & ~slot_received));
    assign link_store = take | keep;
    assign same_block = region_equal & ((region_state == PENDING) | (region_state == OPEN));
    assign region_busy = region_later & ((region_state == OPEN) | (region_state == CLOSED));
    assign drop_counted = ~link_store & (data_slot | same_block | region_busy);

    // a data slot stored again takes over the cancel of its earlier copy that the ingress has not started: each
    // of its words reads the old word back before overwriting it
    wire [5:0]  cancel_handoff_words_next;

    assign handoff = link_valid & ~link_alone & keep & data_slot
                   & (cancel_pending[region][link_slot[2:0]] | end_cancels_slot);
    assign cancel_handoff_words_next = end_cancels_slot ? end_words : cancel_words[{region, link_slot[2:0]}];

    always @(posedge clk) begin
        if (reset) begin
            region_clear <= 1'b0;
            region_clear_region <= 2'd0;
            current_valid <= 1'b0;
            current_stored <= 1'b0;
            current_region <= 2'd0;
            current_slot <= 4'd0;
            current_later <= 4'd0;
            current_handed <= 6'd0;
            cancel_handoff <= 1'b0;
            cancel_handoff_words <= 6'd0;
            ingress_received <= 1'b0;
            ingress_dropped <= 1'b0;
        end else begin
            region_clear <= link_valid & take;
            region_clear_region <= region;
            if (link_valid) begin
                current_valid <= ~link_alone;
                current_stored <= link_store;
                current_region <= region;
                current_slot <= link_slot;
                current_later <= later & ~({4{link_store}} & (4'd1 << region));
                current_handed <= handoff ? cancel_handoff_words_next : 6'd0;
            end else if (packet_end | link_invalid) begin
                current_valid <= 1'b0;
            end
            cancel_handoff <= handoff;
            cancel_handoff_words <= cancel_handoff_words_next;
            ingress_received <= end_good & current_stored;
            ingress_dropped <= link_invalid | (link_valid & drop_counted);
        end
    end

    // close rules
    wire [3:0] close_now;
    wire [3:0] storing;
    wire [3:0] own_end_good;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_close
            wire own_close;
            wire later_close;
            wire timed_out;
            wire timeout_close;

            assign storing[k] = (current_valid & current_stored & (current_region == k)) | (link_valid & (region == k));
            assign own_end_good[k] = end_good & current_stored & (current_region == k);
            assign own_close = own_end_good[k] & ((good_count[k] == 4'd7) | (current_slot == 4'd11));
            assign later_close = end_good & current_later[k] & (state[k] == OPEN);

            // the timeout waits for a packet of the block that is still arriving
            assign timed_out = (config_block_timeout != 20'd0) & (idle_time[k] >= config_block_timeout);
            assign timeout_close = (state[k] == OPEN) & timed_out & ~storing[k];
            assign close_now[k] = own_close | later_close | timeout_close;
        end
    endgenerate

    // close processing, one region at a time: solve, count as unrecoverable, or nothing
    reg        solve_running;
    reg  [1:0] solve_running_region;
    wire [3:0] solve_needed;
    wire [3:0] unrecoverable;
    wire [3:0] eligible;
    wire [3:0] chosen;
    wire [3:0] erased_data [0:3];
    wire       solver_free;
    wire [1:0] chosen_region;

    assign solver_free = solver_ready & ~solve_running;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_launch
            wire [7:0] missing;
            wire       cancels_clear;

            assign missing = ~received[k][7:0];
            wire [2:0] missing_low;
            wire [2:0] missing_high;

            assign missing_low = {2'd0, missing[0]} + {2'd0, missing[1]} + {2'd0, missing[2]} + {2'd0, missing[3]};
            assign missing_high = {2'd0, missing[4]} + {2'd0, missing[5]} + {2'd0, missing[6]} + {2'd0, missing[7]};
            assign erased_data[k] = {1'b0, missing_low} + {1'b0, missing_high};
            assign unrecoverable[k] = (good_count[k] < 4'd8);
            assign solve_needed[k] = ~unrecoverable[k] & (missing != 8'd0);
            assign cancels_clear = (cancel_pending[k] == 8'd0) & ~(cancel_active & (cancel_region == k));
            assign eligible[k] = close_waiting[k] & (~solve_needed[k] | (cancels_clear & solver_free));
        end
    endgenerate

    assign chosen[0] = eligible[0];
    assign chosen[1] = eligible[1] & ~eligible[0];
    assign chosen[2] = eligible[2] & ~(|eligible[1:0]);
    assign chosen[3] = eligible[3] & ~(|eligible[2:0]);
    assign chosen_region = {chosen[3] | chosen[2], chosen[3] | chosen[1]};

    always @(posedge clk) begin
        if (reset) begin
            solve_start <= 1'b0;
            solve_region <= 2'd0;
            solve_erased <= 12'd0;
            solve_running <= 1'b0;
            solve_running_region <= 2'd0;
            unrecoverable_count <= 4'd0;
        end else begin
            solve_start <= (|chosen) & solve_needed[chosen_region];
            solve_region <= chosen_region;
            solve_erased <= ~received[chosen_region];
            if ((|chosen) & solve_needed[chosen_region]) begin
                solve_running <= 1'b1;
                solve_running_region <= chosen_region;
            end else if (rebuild_done) begin
                solve_running <= 1'b0;
            end
            if ((|chosen) & unrecoverable[chosen_region]) begin
                unrecoverable_count <= erased_data[chosen_region];
            end else begin
                unrecoverable_count <= 4'd0;
            end
        end
    end

    // cancel offered to the ingress, lowest region and slot first
    wire [31:0] pending_all;
    wire [31:0] taken_bit;
    wire [31:0] offer_left;
    wire [31:0] offer_select;
    wire [4:0]  offer_index;

    assign pending_all = {cancel_pending[3], cancel_pending[2], cancel_pending[1], cancel_pending[0]};
    assign taken_bit = {31'd0, cancel_take} << {cancel_request_region, cancel_request_slot};
    assign offer_left = pending_all & ~taken_bit;

    genvar n;
    generate
        for (n = 0; n < 32; n = n + 1) begin : g_offer
            if (n == 0) begin : g_bottom
                assign offer_select[n] = offer_left[n];
            end else begin : g_upper
                assign offer_select[n] = offer_left[n] & ~(|offer_left[n-1:0]);
            end
        end
    endgenerate

    assign offer_index[0] = |(offer_select & 32'haaaaaaaa);
    assign offer_index[1] = |(offer_select & 32'hcccccccc);
    assign offer_index[2] = |(offer_select & 32'hf0f0f0f0);
    assign offer_index[3] = |(offer_select & 32'hff00ff00);
    assign offer_index[4] = |(offer_select & 32'hffff0000);

    always @(posedge clk) begin
        if (reset) begin
            cancel_request <= 1'b0;
            cancel_request_region <= 2'd0;
            cancel_request_slot <= 3'd0;
            cancel_request_words <= 6'd0;
        end else begin
            cancel_request <= |offer_left;
            cancel_request_region <= offer_index[4:3];
            cancel_request_slot <= offer_index[2:0];
            cancel_request_words <= cancel_words[offer_index];
        end
    end

    // words stored by each data slot that waits for its cancel
    generate
        for (n = 0; n < 32; n = n + 1) begin : g_words
            always @(posedge clk) begin
                if (reset) begin
                    cancel_words[n] <= 6'd0;
                end else if (end_cancel && ({current_region, current_slot[2:0]} == n)) begin
                    cancel_words[n] <= end_words;
                end
            end
        end
    endgenerate

    // region state
    wire [2:0] rebuilt_low;
    wire [2:0] rebuilt_high;
    wire [5:0] rebuilt_total;

    assign rebuilt_low = {2'd0, rebuild_slots[0]} + {2'd0, rebuild_slots[1]} + {2'd0, rebuild_slots[2]} + {2'd0, rebuild_slots[3]};
    assign rebuilt_high = {2'd0, rebuild_slots[4]} + {2'd0, rebuild_slots[5]} + {2'd0, rebuild_slots[6]} + {2'd0, rebuild_slots[7]};
    assign rebuilt_total = {3'd0, rebuilt_low} + {3'd0, rebuilt_high};

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_region
            wire       take_here;
            wire       finish_here;
            wire       start_here;
            wire [5:0] rebuilt_here;
            wire [7:0] cancel_set;
            wire [7:0] cancel_taken;
            wire [7:0] cancel_handed;
            wire [3:0] spoil_set;

            assign take_here = link_valid & take & (region == k);
            assign start_here = rx_slot_start & (rx_slot_region == k);
            assign finish_here = slot_finish & (slot_finish_region == k);
            assign rebuilt_here = (rebuild_start && (rebuild_region == k)) ? rebuilt_total : 6'd0;
            assign cancel_set = (end_cancel && (current_region == k) && !(handoff && end_cancels_slot))
                              ? (8'd1 << current_slot[2:0]) : 8'd0;
            assign cancel_handed = (handoff && (region == k)) ? (8'd1 << link_slot[2:0]) : 8'd0;
            assign spoil_set = (end_spoil && (current_region == k)) ? (4'd1 << current_slot[1:0]) : 4'd0;
            assign cancel_taken = (cancel_take && (cancel_request_region == k)) ? (8'd1 << cancel_request_slot) : 8'd0;

            always @(posedge clk) begin
                if (reset) begin
                    state[k] <= FREE;
                    block[k] <= 14'd0;
                    held[k] <= 1'b0;
                    received[k] <= 12'd0;
                    spoiled[k] <= 4'd0;
                    good_count[k] <= 4'd0;
                    cancel_pending[k] <= 8'd0;
                    idle_time[k] <= 20'd0;
                    close_waiting[k] <= 1'b0;
                    solved[k] <= 1'b0;
                end else if (take_here) begin
                    state[k] <= PENDING;
                    block[k] <= link_block[15:2];
                    held[k] <= 1'b1;
                    received[k] <= 12'd0;
                    spoiled[k] <= 4'd0;
                    good_count[k] <= 4'd0;
                    cancel_pending[k] <= 8'd0;
                    idle_time[k] <= 20'd0;
                end else begin
                    if (own_end_good[k]) begin
                        received[k] <= received[k] | (12'd1 << current_slot);
                        good_count[k] <= good_count[k] + 4'd1;
                        idle_time[k] <= 20'd0;
                    end else if (state[k] == OPEN && idle_time[k] != 20'hfffff) begin
                        idle_time[k] <= idle_time[k] + 20'd1;
                    end
                    cancel_pending[k] <= (cancel_pending[k] | cancel_set) & ~cancel_taken & ~cancel_handed;
                    spoiled[k] <= spoiled[k] | spoil_set;
                    if (close_now[k]) begin
                        state[k] <= CLOSED;
                        close_waiting[k] <= 1'b1;
                    end else if (own_end_good[k]) begin
                        state[k] <= OPEN;
                    end else if (state[k] == CLOSED && solved[k] && copies[k] == 6'd0) begin
                        state[k] <= FREE;
                        solved[k] <= 1'b0;
                    end
                    if (chosen[k]) begin
                        close_waiting[k] <= 1'b0;
                        if (!solve_needed[k]) begin
                            solved[k] <= 1'b1;
                        end
                    end
                    if (rebuild_done && solve_running && solve_running_region == k) begin
                        solved[k] <= 1'b1;
                    end
                end
            end

            // copies given to the merger and not yet finished, kept across a take
            always @(posedge clk) begin
                if (reset) begin
                    copies[k] <= 6'd0;
                end else begin
                    copies[k] <= copies[k] + {5'd0, start_here} + rebuilt_here - {5'd0, finish_here};
                end
            end
        end
    endgenerate

endmodule
