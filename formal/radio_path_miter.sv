`include "bank_copy_state.svh"

module radio_path_miter (
    input  wire         clk_core,
    input  wire         reset_request,

    input  wire         rx_slot_start,
    input  wire [1:0]   rx_slot_region,
    input  wire [2:0]   rx_slot_index,
    input  wire [63:0]  rx_slot_header,
    input  wire         rx_slot_word,
    input  wire [4:0]   rx_slot_word_index,
    input  wire         rx_slot_end,
    input  wire         rx_slot_good,

    input  wire [15:0]  config_channel_enable,
    input  wire [255:0] config_channel_feed,
    input  wire         read_issue,
    input  wire         read_return,
    input  wire [63:0]  read_data,
    input  wire         op_grant,
    input  wire         op_done,
    input  wire         op_clear,
    input  wire         commit_enable,
    input  wire         commit_wait,
    input  wire         egress_held,
    input  wire         candidate_taken
);

    // Both copies start from any state and leave the first cycle through a common reset, which is held in that
    // cycle by the miter rather than assumed so that the solvers see the reset values as constants.
    reg  reset_done = 1'b0;
    wire core_reset;

    always @(posedge clk_core) begin
        reset_done <= 1'b1;
    end

    assign core_reset = reset_request | ~reset_done;

    wire [255:0] gold_observed;
    wire [255:0] mutant_observed;

    radio_path #(.MUTANT(1'b0)) gold (.*, .observed(gold_observed));
    radio_path #(.MUTANT(1'b1)) mutant (.*, .observed(mutant_observed));

    // pointers of the unmutated queue
    wire [4:0] head;
    wire [4:0] tail;
    wire [5:0] count;
    wire       latest_in_queue;

    assign head = gold.path.u_radio_queue.head;
    assign tail = gold.path.u_radio_queue.tail;
    assign count = gold.path.u_radio_queue.count;
    assign latest_in_queue = gold.path.u_radio_queue.latest_in_queue;

    always @(*) begin
        if (reset_done) begin
            outputs_equal: assert (gold_observed == mutant_observed);
        end
    end

    // Invariants that make the output comparison inductive. A bounded run from reset leaves them out with
    // OUTPUTS_ONLY, so that its counterexample ends where the outputs differ.
`ifndef OUTPUTS_ONLY
    always @(*) begin
        if (reset_done) begin
            // queue state outside the entries
            queue_equal: assert ({gold.path.u_radio_queue.head, gold.path.u_radio_queue.tail,
                                  gold.path.u_radio_queue.count, gold.path.u_radio_queue.latest_in_queue,
                                  gold.path.u_radio_queue.latest_words, gold.path.u_radio_queue.latest_ended,
                                  gold.path.u_radio_queue.latest_good}
                              == {mutant.path.u_radio_queue.head, mutant.path.u_radio_queue.tail,
                                  mutant.path.u_radio_queue.count, mutant.path.u_radio_queue.latest_in_queue,
                                  mutant.path.u_radio_queue.latest_words, mutant.path.u_radio_queue.latest_ended,
                                  mutant.path.u_radio_queue.latest_good});
            queue_count: assert (count <= 6'd32);
            queue_tail: assert (tail == head + count[4:0]);
            queue_latest: assert (!latest_in_queue || count != 6'd0);

            // engine state, where h_words is not read while the copy follows the latest slot
            engine_equal: assert (`BANK_COPY_STATE(gold.path.u_radio) == `BANK_COPY_STATE(mutant.path.u_radio));
            engine_words: assert (gold.path.u_radio.h_latest
                                  || gold.path.u_radio.h_words == mutant.path.u_radio.h_words);
        end
    end

    // An entry's region is read only while it is queued, and its length only once the next slot start has written
    // it, which leaves out the latest slot while it is queued.
    for (genvar i = 0; i < 32; i++) begin : entry
        wire queued;
        wire written;

        assign queued = 5'(i - head) < count;
        assign written = queued && !(latest_in_queue && 5'(i) == 5'(tail - 5'd1));

        always @(*) begin
            if (reset_done) begin
                if (queued) begin
                    region_equal: assert (gold.path.u_radio_queue.entry_region[i]
                                          == mutant.path.u_radio_queue.entry_region[i]);
                end
                if (written) begin
                    words_equal: assert (gold.path.u_radio_queue.entry_words[i]
                                         == mutant.path.u_radio_queue.entry_words[i]);
                end
                slot_equal: assert (gold.path.u_radio_queue.entry_slot[i] == mutant.path.u_radio_queue.entry_slot[i]);
                good_equal: assert (gold.path.u_radio_queue.entry_good[i] == mutant.path.u_radio_queue.entry_good[i]);
            end
        end
    end
`endif

endmodule
