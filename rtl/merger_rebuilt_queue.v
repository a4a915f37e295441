module merger_rebuilt_queue (
    input  wire       clk_core,
    input  wire       core_reset,

    input  wire       rebuild_start,
    input  wire [1:0] rebuild_region,
    input  wire [7:0] rebuild_slots,
    input  wire       rebuild_word,
    input  wire [4:0] rebuild_word_index,
    input  wire       rebuild_done,

    input  wire       engine_ready,
    output wire       copy_start,
    output wire [1:0] copy_region,
    output wire [2:0] copy_slot,
    output wire       copy_latest,

    output wire [5:0] latest_words
);

    integer k;

    // solves whose rebuilt slots wait for the engine, one entry per solve
    reg  [1:0] entry_region [0:3];
    reg  [7:0] entry_slots [0:3];
    reg  [1:0] head;
    reg  [1:0] tail;
    reg  [2:0] count;

    wire [7:0] head_slots;
    wire [7:0] lowest;
    wire [7:0] remaining;
    wire       entry_done;
    wire       head_is_latest;

    assign head_slots = entry_slots[head];
    assign lowest = head_slots & (~head_slots + 8'd1);
    assign remaining = head_slots & ~lowest;
    assign copy_start = engine_ready & (count != 3'd0) & (head_slots != 8'd0);
    assign entry_done = (count != 3'd0) & ((copy_start & (remaining == 8'd0)) | (head_slots == 8'd0));
    assign head_is_latest = (count == 3'd1);

    assign copy_region = entry_region[head];
    assign copy_slot[0] = |(lowest & 8'haa);
    assign copy_slot[1] = |(lowest & 8'hcc);
    assign copy_slot[2] = |(lowest & 8'hf0);

    always @(posedge clk_core) begin
        if (core_reset) begin
            head <= 2'd0;
            tail <= 2'd0;
            count <= 3'd0;
            for (k = 0; k < 4; k = k + 1) begin
                entry_region[k] <= 2'd0;
                entry_slots[k] <= 8'd0;
            end
        end else begin
            if (copy_start & ~entry_done) begin
                entry_slots[head] <= remaining;
            end
            if (rebuild_start) begin
                entry_region[tail] <= rebuild_region;
                entry_slots[tail] <= rebuild_slots;
                tail <= tail + 2'd1;
            end
            if (entry_done) begin
                head <= head + 2'd1;
            end
            count <= count + {2'd0, rebuild_start} - {2'd0, entry_done};
        end
    end

    // words written so far by the streaming solve. A word written in this cycle may be read at once, which keeps
    // the rebuilt header within its budget.
    reg  [5:0] latest_written;

    assign latest_words = rebuild_done ? 6'd32
                        : (rebuild_word ? ({1'b0, rebuild_word_index} + 6'd1) : latest_written);
    assign copy_latest = head_is_latest & ~rebuild_start;

    always @(posedge clk_core) begin
        if (core_reset) begin
            latest_written <= 6'd0;
        end else if (rebuild_start) begin
            latest_written <= 6'd0;
        end else begin
            latest_written <= latest_words;
        end
    end

endmodule
