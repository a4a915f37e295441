module syndrome_accumulator (
    input  wire         clk,
    input  wire         reset,

    input  wire         update_valid,
    input  wire [1:0]   update_region,
    input  wire [4:0]   update_word,
    input  wire [3:0]   update_slot,
    input  wire [63:0]  update_data,

    input  wire         clear_valid,
    input  wire [1:0]   clear_region,

    input  wire         solver_read_request,
    input  wire [6:0]   solver_read_address,
    output wire         solver_read_grant,
    output wire [255:0] solver_read_data
);

    wire [6:0]   read_address;
    wire         read_enable;
    wire [255:0] stored;
    reg  [127:0] touched;
    wire         clear_here;

    assign read_address = update_valid ? {update_region, update_word} : solver_read_address;
    assign read_enable = update_valid | solver_read_request;
    assign solver_read_grant = solver_read_request & ~update_valid;
    assign clear_here = clear_valid & (update_region == clear_region);

    // scale of slot i for S3, S2 and S1 (alpha^3i, alpha^2i, alpha^i)
    reg [23:0] scale;

    always @(*) begin
        case (update_slot)
            4'd0: scale = 24'h010101;
            4'd1: scale = 24'h080402;
            4'd2: scale = 24'h401004;
            4'd3: scale = 24'h3a4008;
            4'd4: scale = 24'hcd1d10;
            4'd5: scale = 24'h267420;
            4'd6: scale = 24'h2dcd40;
            4'd7: scale = 24'h751380;
            4'd8: scale = 24'h8f4c1d;
            4'd9: scale = 24'h0c2d3a;
            4'd10: scale = 24'h60b474;
            4'd11: scale = 24'h27eae8;
            default: scale = 24'h000000;
        endcase
    end

    // read stage, with every update compared against the two writes still in flight
    reg         pending_valid;
    reg  [6:0]  pending_address;
    reg  [63:0] pending_data;
    reg  [23:0] pending_scale;
    reg         pending_cleared;
    reg         pending_from_write;
    reg         pending_from_last;
    reg         read_touched;
    wire        pending_touched;

    reg         write_valid;
    reg  [6:0]  write_address;
    reg  [255:0] write_data;
    reg  [255:0] last_data;

    wire        pending_live;
    wire        write_live;

    // a clear drops the updates of its region that are already inside
    assign pending_live = pending_valid & ~(clear_valid & (pending_address[6:5] == clear_region));
    assign write_live = write_valid & ~(clear_valid & (write_address[6:5] == clear_region));

    always @(posedge clk) begin
        if (reset) begin
            pending_valid <= 1'b0;
            pending_address <= 7'd0;
            pending_data <= 64'd0;
            pending_scale <= 24'd0;
            pending_cleared <= 1'b0;
            pending_from_write <= 1'b0;
            pending_from_last <= 1'b0;
            read_touched <= 1'b0;
        end else begin
            pending_valid <= update_valid;
            pending_address <= read_address;
            pending_data <= update_data;
            pending_scale <= scale;
            pending_cleared <= clear_here;
            pending_from_write <= pending_live & (pending_address == read_address);
            pending_from_last <= write_live & (write_address == read_address);
            read_touched <= touched[solver_read_address];
        end
    end

    // modify stage
    // the touched flop is looked up here, because a write committed in the read cycle is forwarded anyway and a
    // clear in the read cycle has already been applied
    wire [255:0] delta;
    wire [255:0] old_value;
    wire [255:0] stored_masked;

    assign pending_touched = touched[pending_address] & ~pending_cleared;
    assign delta[63:0] = pending_data;
    assign stored_masked = stored & {256{pending_touched}};

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_column
            gf_mul u_scale1 (
                .a       (pending_data[8*b +: 8]),
                .b       (pending_scale[7:0]),
                .product (delta[64 + 8*b +: 8])
            );

            gf_mul u_scale2 (
                .a       (pending_data[8*b +: 8]),
                .b       (pending_scale[15:8]),
                .product (delta[128 + 8*b +: 8])
            );

            gf_mul u_scale3 (
                .a       (pending_data[8*b +: 8]),
                .b       (pending_scale[23:16]),
                .product (delta[192 + 8*b +: 8])
            );
        end
    endgenerate

    assign old_value = pending_from_write ? write_data : (pending_from_last ? last_data : stored_masked);

    always @(posedge clk) begin
        if (reset) begin
            write_valid <= 1'b0;
            write_address <= 7'd0;
            write_data <= 256'd0;
            last_data <= 256'd0;
        end else begin
            write_valid <= pending_live;
            write_address <= pending_address;
            write_data <= old_value ^ delta;
            last_data <= write_data;
        end
    end

    // touched flops (a word whose flop is clear reads as zero)
    genvar a;
    generate
        for (a = 0; a < 128; a = a + 1) begin : g_touched
            always @(posedge clk) begin
                if (reset) begin
                    touched[a] <= 1'b0;
                end else if (clear_valid && (clear_region == a[6:5])) begin
                    touched[a] <= 1'b0;
                end else if (write_valid && (write_address == a)) begin
                    touched[a] <= 1'b1;
                end
            end
        end
    endgenerate

    // one store per syndrome
    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_store
            sram_128x64_2p u_store (
                .clk           (clk),
                .write_enable  (write_live),
                .write_address (write_address),
                .write_data    (write_data[64*j +: 64]),
                .read_enable   (read_enable),
                .read_address  (read_address),
                .read_data     (stored[64*j +: 64])
            );
        end
    endgenerate

    // the solver reads only a closed region, whose touched flops no longer change
    assign solver_read_data = stored & {256{read_touched}};

endmodule
