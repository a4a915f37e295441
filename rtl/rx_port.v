module rx_port (
    input  wire        mac_clk,
    input  wire        write_reset,
    input  wire        test_enable,
    input  wire [63:0] mac_data,
    input  wire [2:0]  mac_empty,
    input  wire        mac_start,
    input  wire        mac_end,
    input  wire        mac_error,
    input  wire        mac_valid,

    input  wire        core_clk,
    input  wire        read_reset,
    input  wire        read_clear,
    output reg         word_valid,
    output reg  [63:0] word_data,
    output reg  [2:0]  word_empty,
    output reg         word_start,
    output reg         word_end,
    output reg         word_error,
    output reg         stream_held
);

    localparam ENTRY_WIDTH = 70;

    reg  [3:0]             write_count;
    reg  [3:0]             write_gray;
    reg                    dropping;
    wire [3:0]             read_gray_sync;
    wire                   full;
    wire                   accept;
    wire [3:0]             write_count_next;
    wire [ENTRY_WIDTH-1:0] mac_word;
    wire [7:0]             entry_write;
    wire [7:0]             entry_clk;
    wire [ENTRY_WIDTH-1:0] entry [0:7];

    reg  [3:0]             read_count;
    reg  [3:0]             read_gray;
    wire [3:0]             write_gray_sync;
    wire                   fifo_empty;
    wire [3:0]             read_count_next;
    wire [ENTRY_WIDTH-1:0] read_word;

    // write side, MAC clock

    sync_2ff #(
        .WIDTH (4)
    ) u_read_pointer_sync (
        .clk   (mac_clk),
        .reset (write_reset),
        .d     (read_gray),
        .q     (read_gray_sync)
    );

    assign full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
    assign accept = mac_valid & ~full & (~dropping | mac_start) & ~write_reset;
    assign write_count_next = write_count + 4'd1;
    assign mac_word = {mac_data, mac_empty, mac_start, mac_end, mac_error};

    always @(posedge mac_clk) begin
        if (write_reset) begin
            write_count <= 4'd0;
            write_gray <= 4'd0;
        end else if (accept) begin
            write_count <= write_count_next;
            write_gray <= write_count_next ^ {1'b0, write_count_next[3:1]};
        end
    end

    // words are discarded after reset, and after an overflow, until the next start
    always @(posedge mac_clk) begin
        if (write_reset) begin
            dropping <= 1'b1;
        end else if (mac_valid) begin
            dropping <= full | (dropping & ~mac_start);
        end
    end

    // the entries are the port registers, each on its own gated clock
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_entry
            assign entry_write[i] = accept & (write_count[2:0] == i);

            clock_gate u_entry_gate (
                .clk         (mac_clk),
                .enable      (entry_write[i]),
                .test_enable (test_enable),
                .gated_clk   (entry_clk[i])
            );

            reg [ENTRY_WIDTH-1:0] value;

            always @(posedge entry_clk[i]) begin
                value <= mac_word;
            end

            assign entry[i] = value;
        end
    endgenerate

    // read side, core clock
    sync_2ff #(
        .WIDTH (4)
    ) u_write_pointer_sync (
        .clk   (core_clk),
        .reset (read_clear),
        .d     (write_gray),
        .q     (write_gray_sync)
    );

    assign fifo_empty = (read_gray == write_gray_sync) | read_reset;
    assign read_count_next = read_count + 4'd1;
    assign read_word = entry[read_count[2:0]];

    always @(posedge core_clk) begin
        if (read_clear) begin
            read_count <= 4'd0;
            read_gray <= 4'd0;
        end else if (!fifo_empty) begin
            read_count <= read_count_next;
            read_gray <= read_count_next ^ {1'b0, read_count_next[3:1]};
        end
    end

    // registered stream
    always @(posedge core_clk) begin
        if (read_reset) begin
            word_valid <= 1'b0;
            word_start <= 1'b0;
            word_end <= 1'b0;
            word_error <= 1'b0;
        end else begin
            word_valid <= ~fifo_empty;
            word_start <= ~fifo_empty & read_word[2];
            word_end <= ~fifo_empty & read_word[1];
            word_error <= ~fifo_empty & read_word[0];
        end
    end

    // data fields are loaded only with a word, and carry no reset
    always @(posedge core_clk) begin
        if (!fifo_empty) begin
            word_data <= read_word[69:6];
            word_empty <= read_word[5:3];
        end
    end

    always @(posedge core_clk) begin
        stream_held <= read_reset;
    end

endmodule
