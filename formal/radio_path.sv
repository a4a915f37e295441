`include "bank_copy_state.svh"

// the radio queue and the radio copy engine, connected as u_radio_queue and u_radio are in the merger
module radio_path #(
    parameter bit MUTANT = 1'b0
) (
    input  wire         clk_core,
    input  wire         core_reset,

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
    input  wire         candidate_taken,

    output wire [255:0] observed
);

    // queue to engine
    wire        engine_ready;
    wire        copy_start;
    wire [1:0]  copy_region;
    wire [2:0]  copy_slot;
    wire        copy_bypass;
    wire [63:0] copy_header;
    wire        copy_latest;
    wire [5:0]  copy_words;
    wire        copy_good;
    wire        latest_new;
    wire [5:0]  latest_words;
    wire        latest_ended;
    wire        latest_good;

    // leaving the pair
    wire        overflow;
    wire [1:0]  overflow_region;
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

    assign engine_ready = ready;
    assign observed = {overflow, overflow_region, `BANK_COPY_OUTPUTS};

    if (MUTANT) begin : path
        merger_radio_queue_mutant u_radio_queue (.*);
        merger_bank_copy_mutant u_radio (.*);
    end else begin : path
        merger_radio_queue u_radio_queue (.*);
        merger_bank_copy u_radio (.*);
    end

endmodule
