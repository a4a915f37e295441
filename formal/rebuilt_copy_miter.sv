`include "bank_copy_state.svh"

module rebuilt_copy_miter (
    input  wire         clk_core,
    input  wire         reset_request,

    input  wire [15:0]  config_channel_enable,
    input  wire [255:0] config_channel_feed,
    input  wire         copy_start,
    input  wire [1:0]   copy_region,
    input  wire [2:0]   copy_slot,
    input  wire         copy_latest,
    input  wire         latest_new,
    input  wire [5:0]   latest_words,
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

    localparam [2:0] H_IDLE = 3'd0;
    localparam [2:0] D_IDLE = 3'd0;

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

    rebuilt_copy #(.MUTANT(1'b0)) gold (.*, .observed(gold_observed));
    rebuilt_copy #(.MUTANT(1'b1)) mutant (.*, .observed(mutant_observed));

    // A rebuilt slot is always good, so a copy taken by either stage carries a good status and d_cut stays low
    // outside D_IDLE, where it is not used.
    always @(*) begin
        if (reset_done) begin
            outputs_equal: assert (gold_observed == mutant_observed);
            engine_equal: assert (`BANK_COPY_STATE(gold.path.u_rebuilt) == `BANK_COPY_STATE(mutant.path.u_rebuilt));
            words_equal: assert (gold.path.u_rebuilt.h_words == mutant.path.u_rebuilt.h_words);
            header_good: assert (gold.path.u_rebuilt.h_state == H_IDLE || gold.path.u_rebuilt.h_good);
            delivery_good: assert (gold.path.u_rebuilt.d_state == D_IDLE || gold.path.u_rebuilt.d_good);
        end
    end

endmodule
