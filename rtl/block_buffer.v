module block_buffer (
    input  wire         clk,
    input  wire         reset,

    input  wire         ingress_write,
    input  wire [2:0]   ingress_write_slot,
    input  wire [6:0]   ingress_write_address,
    input  wire [63:0]  ingress_write_data,

    input  wire         rebuild_write,
    input  wire [6:0]   rebuild_write_address,
    input  wire [7:0]   rebuild_write_banks,
    input  wire [15:0]  rebuild_write_lanes,
    input  wire [255:0] rebuild_write_data,
    output wire         rebuild_write_accept,

    input  wire         cancel_read,
    input  wire [2:0]   cancel_read_slot,
    input  wire [6:0]   cancel_read_address,
    output reg          cancel_read_valid,
    output reg  [63:0]  cancel_read_data,

    output reg  [7:0]   bank_read_blocked,
    input  wire         merger_read_request,
    input  wire [2:0]   merger_read_slot,
    input  wire [6:0]   merger_read_address,
    output reg          merger_read_valid,
    output reg  [63:0]  merger_read_data
);

    // writes, the ingress first while a rebuilt word waits whole
    wire [7:0] ingress_bank;

    assign ingress_bank = {7'd0, ingress_write} << ingress_write_slot;
    assign rebuild_write_accept = rebuild_write & ~(|(ingress_bank & rebuild_write_banks));

    // cancel reads are reserved one cycle ahead, so that the merger holds off that bank
    reg        reserved_valid;
    reg  [2:0] reserved_slot;
    reg  [6:0] reserved_address;

    always @(posedge clk) begin
        if (reset) begin
            reserved_valid <= 1'b0;
            reserved_slot <= 3'd0;
            reserved_address <= 7'd0;
            bank_read_blocked <= 8'd0;
        end else begin
            reserved_valid <= cancel_read;
            reserved_slot <= cancel_read_slot;
            reserved_address <= cancel_read_address;
            bank_read_blocked <= {7'd0, cancel_read} << cancel_read_slot;
        end
    end

    // read requests, registered on the bank side
    reg        cancel_request_valid;
    reg  [2:0] cancel_request_slot;
    reg  [6:0] cancel_request_address;
    reg        merger_request_valid;
    reg  [2:0] merger_request_slot;
    reg  [6:0] merger_request_address;

    always @(posedge clk) begin
        if (reset) begin
            cancel_request_valid <= 1'b0;
            cancel_request_slot <= 3'd0;
            cancel_request_address <= 7'd0;
            merger_request_valid <= 1'b0;
            merger_request_slot <= 3'd0;
            merger_request_address <= 7'd0;
        end else begin
            cancel_request_valid <= reserved_valid;
            cancel_request_slot <= reserved_slot;
            cancel_request_address <= reserved_address;
            merger_request_valid <= merger_read_request;
            merger_request_slot <= merger_read_slot;
            merger_request_address <= merger_read_address;
        end
    end

    // banks
    wire [63:0] bank_data [0:7];

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_bank
            wire        ingress_here;
            wire        rebuild_here;
            wire [1:0]  lane;
            wire [63:0] lane_data;
            wire        cancel_here;
            wire        merger_here;

            assign ingress_here = ingress_bank[s];
            assign rebuild_here = rebuild_write_accept & rebuild_write_banks[s];
            assign lane = rebuild_write_lanes[2*s +: 2];
            assign lane_data = rebuild_write_data[64*lane +: 64];
            assign cancel_here = cancel_request_valid & (cancel_request_slot == s);
            assign merger_here = merger_request_valid & (merger_request_slot == s);

            sram_128x64_2p u_bank (
                .clk           (clk),
                .write_enable  (ingress_here | rebuild_here),
                .write_address (ingress_here ? ingress_write_address : rebuild_write_address),
                .write_data    (ingress_here ? ingress_write_data : lane_data),
                .read_enable   (cancel_here | merger_here),
                .read_address  (cancel_here ? cancel_request_address : merger_request_address),
                .read_data     (bank_data[s])
            );
        end
    endgenerate

    // read data, registered on the bank side
    reg       cancel_out_valid;
    reg [2:0] cancel_out_slot;
    reg       merger_out_valid;
    reg [2:0] merger_out_slot;

    always @(posedge clk) begin
        if (reset) begin
            cancel_out_valid <= 1'b0;
            cancel_out_slot <= 3'd0;
            merger_out_valid <= 1'b0;
            merger_out_slot <= 3'd0;
            cancel_read_valid <= 1'b0;
            cancel_read_data <= 64'd0;
            merger_read_valid <= 1'b0;
            merger_read_data <= 64'd0;
        end else begin
            cancel_out_valid <= cancel_request_valid;
            cancel_out_slot <= cancel_request_slot;
            merger_out_valid <= merger_request_valid;
            merger_out_slot <= merger_request_slot;
            cancel_read_valid <= cancel_out_valid;
            cancel_read_data <= bank_data[cancel_out_slot];
            merger_read_valid <= merger_out_valid;
            merger_read_data <= bank_data[merger_out_slot];
        end
    end

endmodule
