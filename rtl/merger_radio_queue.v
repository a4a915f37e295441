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

    input  wire        engine_idle,
    output wire        copy_start,
    output wire [1:0]  copy_region,
    output wire [2:0]  copy_slot,
    output wire        copy_bypass,
    output wire [63:0] copy_header,
    output wire [5:0]  copy_words,
    output wire        copy_ended,
    output wire        copy_good,

    output wire        tail_finish,
    output wire [1:0]  tail_finish_region
);

    integer k;

    // the slot last started
    reg  [5:0] latest_words;
    reg        latest_ended;
    reg        latest_good;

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

            if (rx_slot_start) begin
                latest_ended <= 1'b0;
                latest_good <= 1'b0;
            end else if (rx_slot_end) begin
                latest_ended <= 1'b1;
                latest_good <= rx_slot_good;
            end
        end
    end

    // stored data slots waiting for the radio engine, in the order stored
    reg  [1:0] entry_region [0:31];
    reg  [2:0] entry_slot [0:31];
    reg  [4:0] head;
    reg  [4:0] tail;
    reg  [5:0] count;
    reg        latest_in_queue;

    wire       queue_empty;
    wire       bypass;
    wire       pop;
    wire       push;
    wire       head_is_latest;
    wire       remove;
    wire [4:0] tail_last;
    wire [4:0] push_index;

    assign queue_empty = (count == 6'd0);
    assign bypass = rx_slot_start & engine_idle & queue_empty;
    assign pop = engine_idle & ~queue_empty;
    assign push = rx_slot_start & ~bypass;
    assign head_is_latest = latest_in_queue & (count == 6'd1);
    assign tail_last = tail - 5'd1;

    // a slot that ends bad before its copy starts leaves the queue at once
    assign remove = rx_slot_end & ~rx_slot_good & latest_in_queue & ~(pop & head_is_latest);
    assign push_index = remove ? tail_last : tail;

    assign copy_start = bypass | pop;
    assign copy_bypass = bypass;
    assign copy_region = bypass ? rx_slot_region : entry_region[head];
    assign copy_slot = bypass ? rx_slot_index : entry_slot[head];
    assign copy_header = rx_slot_header;
    assign tail_finish = remove;
    assign tail_finish_region = entry_region[tail_last];

    always @(posedge clk_core) begin
        if (core_reset) begin
            head <= 5'd0;
            tail <= 5'd0;
            count <= 6'd0;
            latest_in_queue <= 1'b0;
            for (k = 0; k < 32; k = k + 1) begin
                entry_region[k] <= 2'd0;
                entry_slot[k] <= 3'd0;
            end
        end else begin
            if (push) begin
                entry_region[push_index] <= rx_slot_region;
                entry_slot[push_index] <= rx_slot_index;
            end

            if (pop) begin
                head <= head + 5'd1;
            end

            if (push & ~remove) begin
                tail <= tail + 5'd1;
            end else if (remove & ~push) begin
                tail <= tail_last;
            end

            count <= count + {5'd0, push} - {5'd0, pop} - {5'd0, remove};

            if (rx_slot_start) begin
                latest_in_queue <= push;
            end else if (remove | (pop & head_is_latest)) begin
                latest_in_queue <= 1'b0;
            end
        end
    end

    // status of the copy held by the engine
    reg       engine_latest;
    reg       engine_good;
    wire      closing_good;

    assign closing_good = rx_slot_end ? rx_slot_good : latest_good;

    always @(posedge clk_core) begin
        if (core_reset) begin
            engine_latest <= 1'b0;
            engine_good <= 1'b0;
        end else if (copy_start) begin
            engine_latest <= bypass | (head_is_latest & ~rx_slot_start);
            engine_good <= ~head_is_latest | closing_good;
        end else if (rx_slot_start & engine_latest) begin
            engine_latest <= 1'b0;
            engine_good <= closing_good;
        end
    end

    assign copy_words = engine_latest ? latest_words : 6'd32;
    assign copy_ended = ~engine_latest | latest_ended;
    assign copy_good = engine_latest ? latest_good : engine_good;

endmodule
