`include "bank_copy_state.svh"

// the rebuilt copy engine with the tie-offs of u_rebuilt in the merger
module rebuilt_copy #(
    parameter bit MUTANT = 1'b0
) (
    input  wire         clk_core,
    input  wire         core_reset,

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
    input  wire         candidate_taken,

    output wire [255:0] observed
);

    // tie-offs
    wire        copy_bypass;
    wire [63:0] copy_header;
    wire [5:0]  copy_words;
    wire        copy_good;
    wire        latest_ended;
    wire        latest_good;

    assign copy_bypass = 1'b0;
    assign copy_header = 64'd0;
    assign copy_words = 6'd32;
    assign copy_good = 1'b1;
    assign latest_ended = 1'b1;
    assign latest_good = 1'b1;

    wire        ready;
    wire        read_want;
    wire [2:0]  read_slot;
    wire [6:0]  read_address;
    wire        op_request;
    wire        op_read;
    wire        op_commit;
    wire [3:0]  op_channel;
    wire        op_mapped;
    wire [25:0] op_number;
    wire [5:0]  op_bit;
    wire        candidate_valid;
    wire        candidate_plain;
    wire        candidate_clear;
    wire        candidate_kept;
    wire [63:0] candidate_data;
    wire [2:0]  candidate_empty;
    wire        candidate_start;
    wire        candidate_end;
    wire        candidate_error;
    wire [3:0]  candidate_channel;
    wire        finish;
    wire [1:0]  finish_region;
    wire        dropped;
    wire [1:0]  dropped_region;

    assign observed = `BANK_COPY_OUTPUTS;

    if (MUTANT) begin : path
        merger_bank_copy_mutant u_rebuilt (.*);
    end else begin : path
        merger_bank_copy u_rebuilt (.*);
    end

endmodule
