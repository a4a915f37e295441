`timescale 1ps/1fs

module scan_shift_tb;

    parameter CYCLES = 1200;

    reg         tclk = 1'b0;
    reg  [15:0] scan_in = 16'd0;
    reg  [15:0] stimulus [0:CYCLES-1];
    reg  [1023:0] stimulus_file;
    integer     cycle;

    wire [63:0] dec_data;
    wire [2:0]  dec_empty;
    wire        dec_start;
    wire        dec_end;
    wire        dec_error;
    wire        dec_valid;
    wire [3:0]  dec_channel;
    wire [1:0]  dec_source;
    wire [31:0] hrdata;
    wire        hreadyout;
    wire        hresp;
    wire [15:0] scan_out;

    // shift: every tree on tclk, resets released, functional clocks stopped
    feed_arbiter dut (
        .clk_core    (1'b0),
        .clk_dec     (1'b0),
        .clk_rxa     (1'b0),
        .clk_rxb     (1'b0),
        .hclk        (1'b0),
        .tclk        (tclk),
        .rst_core_n  (1'b1),
        .rst_dec_n   (1'b1),
        .rst_rxa_n   (1'b1),
        .rst_rxb_n   (1'b1),
        .hresetn     (1'b1),
        .rxa_data    (64'd0),
        .rxa_empty   (3'd0),
        .rxa_start   (1'b0),
        .rxa_end     (1'b0),
        .rxa_error   (1'b0),
        .rxa_valid   (1'b0),
        .rxb_data    (64'd0),
        .rxb_empty   (3'd0),
        .rxb_start   (1'b0),
        .rxb_end     (1'b0),
        .rxb_error   (1'b0),
        .rxb_valid   (1'b0),
        .dec_data    (dec_data),
        .dec_empty   (dec_empty),
        .dec_start   (dec_start),
        .dec_end     (dec_end),
        .dec_error   (dec_error),
        .dec_valid   (dec_valid),
        .dec_channel (dec_channel),
        .dec_source  (dec_source),
        .dec_credit  (1'b0),
        .hsel        (1'b0),
        .haddr       (12'd0),
        .htrans      (2'd0),
        .hwrite      (1'b0),
        .hsize       (3'd2),
        .hwdata      (32'd0),
        .hready      (1'b1),
        .hrdata      (hrdata),
        .hreadyout   (hreadyout),
        .hresp       (hresp),
        .test_mode   (1'b1),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // one bit a chain each cycle: scan_in set while tclk is low, scan_out read before the next rising edge
    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
            $display("scan error: no +stimulus file");
            $finish;
        end
        $readmemb(stimulus_file, stimulus);
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            scan_in = stimulus[cycle];
            #2500;
            tclk = 1'b1;
            #5000;
            tclk = 1'b0;
            #2000;
            $display("shift %0d %b %b", cycle, scan_in, scan_out);
            #500;
        end
        $display("scan: done %0d cycles", CYCLES);
        $finish;
    end

endmodule
