module occ (
    input  wire fast_clk,
    input  wire tclk,
    input  wire test_mode,
    input  wire scan_en,
    output wire clk_out
);

    wire scan_en_sync;
    wire trigger;
    wire gate_enable;
    wire gated_clk;
    reg  scan_en_last;
    reg  pulse_first;
    reg  pulse_enable;

    // control registers on the raw clock, cleared in functional mode
    sync_2ff u_scan_en_sync (
        .clk   (fast_clk),
        .reset (~test_mode),
        .d     (scan_en),
        .q     (scan_en_sync)
    );

    assign trigger = scan_en_last & ~scan_en_sync;

    always @(posedge fast_clk) begin
        if (!test_mode) begin
            scan_en_last <= 1'b0;
            pulse_first <= 1'b0;
            pulse_enable <= 1'b0;
        end else begin
            scan_en_last <= scan_en_sync;
            pulse_first <= trigger;
            pulse_enable <= trigger | pulse_first;
        end
    end

    // pulse_enable is high for two cycles per fall of scan_en, so the gate passes two edges
    assign gate_enable = pulse_enable | ~test_mode;

    clock_gate u_pulse_gate (
        .clk         (fast_clk),
        .enable      (gate_enable),
        .test_enable (1'b0),
        .gated_clk   (gated_clk)
    );

    clock_mux u_scan_mux (
        .clk0    (gated_clk),
        .clk1    (tclk),
        .select  (scan_en),
        .clk_out (clk_out)
    );

endmodule
