module merger_radio_queue (
    input  wire        clk_core,
    input  wire        core_reset,

    input  wire        rx_slot_start,
    input  wire [1:0]  rx_slot_region,
    input  wire [2:0]  rx_slot_index,
    input  wire [63:0] rx_slot_header,
    input  wire        rx_slot_word,
    input  wire [4:0]  rx_slot_word_index,
    input  wire        rx_slot_end,
    input  wire        rx_slot_good,

    input  wire        engine_ready,
    output wire        copy_start,
    output wire [1:0]  copy_region,
    output wire [2:0]  copy_slot,
    output wire        copy_bypass,
    output wire [63:0] copy_header,
    output wire        copy_latest,
    output wire [5:0]  copy_words,
    output wire        copy_good,

    output wire        overflow,
    output wire [1:0]  overflow_region,

    output wire        latest_new,
    output reg  [5:0]  latest_words,
    output reg         latest_ended,
    output reg         latest_good
);

    integer k;

    // the slot last started
    always @(posedge clk_core) begin
        if (core_reset) begin
            latest_words <= 6'd0;
            latest_ended <= 1'b0;
            latest_good <= 1'b0;
        end else begin
            if (rx_slot_word) begin
                latest_words <= {1'b0, rx_slot_word_index} + 6'd1;
            end else if (rx_slot_start) begin
                latest_words <= 6'd0;
            end

            // a slot can end on its own header word
            if (rx_slot_start) begin
                latest_ended <= rx_slot_end;
                latest_good <= rx_slot_end & rx_slot_good;
            end else if (rx_slot_end) begin
                latest_ended <= 1'b1;
                latest_good <= rx_slot_good;
            end
        end
    end

    // Stored data slots waiting for the header stage, in the order stored. A slot that ended bad stays, because its
    // copy is still delivered. An entry takes its slot's result when the next slot starts, which always comes after
    // the slot's end.
    reg  [1:0] entry_region [0:31];
    reg  [2:0] entry_slot [0:31];
    reg  [5:0] entry_words [0:31];
    reg        entry_good [0:31];
    reg  [4:0] head;
    reg  [4:0] tail;
    reg  [5:0] count;
    reg        latest_in_queue;

    wire       queue_empty;
    wire       queue_full;
    wire       bypass;
    wire       pop;
    wire       push;
    wire       head_is_latest;
    wire       detach;
    wire [4:0] tail_last;

    assign queue_empty = (count == 6'd0);
    assign queue_full = (count == 6'd32);
    assign bypass = rx_slot_start & engine_ready & queue_empty;
    assign pop = engine_ready & ~queue_empty;
    assign push = rx_slot_start & ~bypass & (~queue_full | pop);

    // A slot that finds the queue full is dropped. That takes more waiting copies than the banks have slots, which
    // only a region taken over or a slot stored again during a long egress stall can give.
    assign overflow = rx_slot_start & ~bypass & queue_full & ~pop;
    assign overflow_region = rx_slot_region;
    assign head_is_latest = latest_in_queue & (count == 6'd1);
    assign detach = rx_slot_start & latest_in_queue;
    assign tail_last = tail - 5'd1;

    assign copy_start = bypass | pop;
    assign copy_bypass = bypass;
    assign copy_region = bypass ? rx_slot_region : entry_region[head];
    assign copy_slot = bypass ? rx_slot_index : entry_slot[head];
    assign copy_header = rx_slot_header;
    assign copy_latest = bypass | (head_is_latest & ~rx_slot_start);
    assign copy_words = head_is_latest ? latest_words : entry_words[head];
    assign copy_good = head_is_latest ? latest_good : entry_good[head];
    assign latest_new = rx_slot_start;

    always @(posedge clk_core) begin
        if (core_reset) begin
            head <= 5'd0;
            tail <= 5'd0;
            count <= 6'd0;
            latest_in_queue <= 1'b0;
            for (k = 0; k < 32; k = k + 1) begin
                entry_region[k] <= 2'd0;
                entry_slot[k] <= 3'd0;
                entry_words[k] <= 6'd0;
                entry_good[k] <= 1'b0;
            end
        end else begin
            if (push) begin
                entry_region[tail] <= rx_slot_region;
                entry_slot[tail] <= rx_slot_index;
            end

            if (detach) begin
                entry_words[tail_last] <= latest_words;
                entry_good[tail_last] <= latest_good;
            end

            if (pop) begin
                head <= head + 5'd1;
            end

            if (push) begin
                tail <= tail + 5'd1;
            end

            count <= count + {5'd0, push} - {5'd0, pop};

            if (rx_slot_start) begin
                latest_in_queue <= push;
            end else if (pop & head_is_latest) begin
                latest_in_queue <= 1'b0;
            end
        end
    end

endmodule
