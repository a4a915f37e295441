`timescale 1ps/1ps

module reset_xprop_tb;

    parameter RESET_PS = 200000;
    parameter RUN_PS = 6000000;

    reg clk_core = 1'b0;
    reg clk_dec = 1'b0;
    reg clk_rxa = 1'b0;
    reg clk_rxb = 1'b0;
    reg hclk = 1'b0;
    reg tclk = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_dec_n = 1'b0;
    reg rst_rxa_n = 1'b0;
    reg rst_rxb_n = 1'b0;
    reg hresetn = 1'b0;
    reg released = 1'b0;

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

    // idle ports: every valid, select and transfer low, the data they qualify unknown
    feed_arbiter dut (
        .clk_core    (clk_core),
        .clk_dec     (clk_dec),
        .clk_rxa     (clk_rxa),
        .clk_rxb     (clk_rxb),
        .hclk        (hclk),
        .tclk        (tclk),
        .rst_core_n  (rst_core_n),
        .rst_dec_n   (rst_dec_n),
        .rst_rxa_n   (rst_rxa_n),
        .rst_rxb_n   (rst_rxb_n),
        .hresetn     (hresetn),
        .rxa_data    (64'bx),
        .rxa_empty   (3'bx),
        .rxa_start   (1'bx),
        .rxa_end     (1'bx),
        .rxa_error   (1'bx),
        .rxa_valid   (1'b0),
        .rxb_data    (64'bx),
        .rxb_empty   (3'bx),
        .rxb_start   (1'bx),
        .rxb_end     (1'bx),
        .rxb_error   (1'bx),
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
        .haddr       (12'bx),
        .htrans      (2'b00),
        .hwrite      (1'bx),
        .hsize       (3'bx),
        .hwdata      (32'bx),
        .hready      (1'b1),
        .hrdata      (hrdata),
        .hreadyout   (hreadyout),
        .hresp       (hresp),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (16'bx),
        .scan_out    (scan_out)
    );

    // functional clocks with unrelated phases; the fiber MAC runs 100 ppm slow
    initial begin
        #101;
        forever #426.5 clk_core = ~clk_core;
    end

    initial begin
        #233;
        forever #500 clk_dec = ~clk_dec;
    end

    initial begin
        #57;
        forever #1280 clk_rxa = ~clk_rxa;
    end

    initial begin
        #719;
        forever #1280.128 clk_rxb = ~clk_rxb;
    end

    initial begin
        #389;
        forever #2000 hclk = ~hclk;
    end

    always #5000 tclk = ~tclk;

    // every output sampled at each edge of its clock once the resets are released
    integer control_unknown = 0;
    integer data_unknown = 0;
    integer samples = 0;
    integer reset_unknown = 0;

    task control_sample(input [255:0] name, input known);
        begin
            samples = samples + released;
            reset_unknown = reset_unknown + (!released && !known);
            if (released && !known) begin
                control_unknown = control_unknown + 1;
                if (control_unknown <= 10) begin
                    $display("xprop error: %0s unknown at %0t ps", name, $time);
                end
            end
        end
    endtask

    always @(posedge clk_dec) begin
        control_sample("dec_valid", ^dec_valid !== 1'bx);
        control_sample("dec_start", ^dec_start !== 1'bx);
        control_sample("dec_end", ^dec_end !== 1'bx);
        control_sample("dec_error", ^dec_error !== 1'bx);
        control_sample("dec_empty", ^dec_empty !== 1'bx);
        control_sample("dec_channel", ^dec_channel !== 1'bx);
        control_sample("dec_source", ^dec_source !== 1'bx);
        if (released && ^dec_data === 1'bx) begin
            data_unknown = data_unknown + 1;
        end
    end

    always @(posedge hclk) begin
        control_sample("hreadyout", ^hreadyout !== 1'bx);
        control_sample("hresp", ^hresp !== 1'bx);
        if (released && ^hrdata === 1'bx) begin
            data_unknown = data_unknown + 1;
        end
    end

    // scan_out and the roots of the five clock trees, at every change
    always @(scan_out) control_sample("scan_out", ^scan_out !== 1'bx);
    always @(dut.core_clock) control_sample("clk_core tree root", ^dut.core_clock !== 1'bx);
    always @(dut.dec_clock) control_sample("clk_dec tree root", ^dut.dec_clock !== 1'bx);
    always @(dut.rxa_clock) control_sample("clk_rxa tree root", ^dut.rxa_clock !== 1'bx);
    always @(dut.rxb_clock) control_sample("clk_rxb tree root", ^dut.rxb_clock !== 1'bx);
    always @(dut.bus_clock) control_sample("hclk tree root", ^dut.bus_clock !== 1'bx);

    // all five resets asserted together, then released at unrelated times
    initial begin
        #(RESET_PS);
        rst_core_n = 1'b1;
        #1731;
        rst_rxb_n = 1'b1;
        #977;
        hresetn = 1'b1;
        #2213;
        rst_dec_n = 1'b1;
        #1409;
        rst_rxa_n = 1'b1;
        released = 1'b1;
        #(RUN_PS);

        // a last look at every output
        control_sample("dec_* at the end", ^{dec_valid, dec_start, dec_end, dec_error, dec_empty, dec_channel, dec_source} !== 1'bx);
        control_sample("hreadyout, hresp at the end", ^{hreadyout, hresp} !== 1'bx);
        control_sample("scan_out at the end", ^scan_out !== 1'bx);
        if (control_unknown == 0) begin
            $display("xprop: PASS 0 unknown control samples of %0d over %0d ns after the five resets were released (%0d unknown while they were asserted, %0d unknown data samples of dec_data and hrdata)",
                     samples, RUN_PS / 1000, reset_unknown, data_unknown);
        end else begin
            $display("xprop: FAIL %0d unknown control samples of %0d over %0d ns after the five resets were released",
                     control_unknown, samples, RUN_PS / 1000);
        end
        $finish;
    end

endmodule
