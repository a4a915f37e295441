`timescale 1ps/1fs

module occ_pulse_tb;

    parameter TRIGGERS = 6;
    parameter SHIFT_CYCLES = 4;
    parameter CORE_HALF_PS = 426.5;
    parameter DEC_HALF_PS = 500.0;
    parameter TCLK_HALF_PS = 5000.0;

    reg         clk_core = 1'b0;
    reg         clk_dec = 1'b0;
    reg         tclk = 1'b0;
    reg         test_mode = 1'b1;
    reg         scan_en = 1'b1;
    reg         capture = 1'b0;
    integer     errors = 0;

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

    // resets stay released and data inputs idle in shift and capture
    feed_arbiter dut (
        .clk_core    (clk_core),
        .clk_dec     (clk_dec),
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
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (16'd0),
        .scan_out    (scan_out)
    );

    // clock controller outputs, found in the netlist by the runner
    wire occ_core_clock;
    wire occ_dec_clock;
    `include "occ_probes.vh"

    initial $timeformat(-12, 1, " ps", 1);

    // free-running clocks, offset so that no fast edge meets a tclk edge
    initial begin
        #137;
        forever #(CORE_HALF_PS) clk_core = ~clk_core;
    end

    initial begin
        #311;
        forever #(DEC_HALF_PS) clk_dec = ~clk_dec;
    end

    always #(TCLK_HALF_PS) tclk = ~tclk;

    // raw and test clock edges
    integer core_edges = 0;
    integer dec_edges = 0;
    integer tclk_rises = 0;
    realtime core_rise = -1.0;
    realtime core_fall = -1.0;
    realtime dec_rise = -1.0;
    realtime dec_fall = -1.0;
    realtime tclk_rise = -1.0;
    realtime tclk_fall = -1.0;

    always @(posedge clk_core) begin
        core_edges = core_edges + 1;
        core_rise = $realtime;
    end

    always @(negedge clk_core) core_fall = $realtime;

    always @(posedge clk_dec) begin
        dec_edges = dec_edges + 1;
        dec_rise = $realtime;
    end

    always @(negedge clk_dec) dec_fall = $realtime;

    always @(posedge tclk) begin
        tclk_rise = $realtime;
        if (scan_en) begin
            tclk_rises = tclk_rises + 1;
        end
    end

    always @(negedge tclk) tclk_fall = $realtime;

    // pulses of each controller output
    integer  core_pulses = 0;
    integer  core_shift_pulses = 0;
    integer  core_edge_first = 0;
    integer  core_edge_second = 0;
    realtime core_pulse_first = 0.0;
    realtime core_pulse_second = 0.0;
    integer  dec_pulses = 0;
    integer  dec_shift_pulses = 0;
    integer  dec_edge_first = 0;
    integer  dec_edge_second = 0;
    realtime dec_pulse_first = 0.0;
    realtime dec_pulse_second = 0.0;
    integer  core_fall_edge = 0;
    integer  dec_fall_edge = 0;

    always @(occ_core_clock or occ_dec_clock) begin
        if (occ_core_clock === 1'bx || occ_core_clock === 1'bz || occ_dec_clock === 1'bx || occ_dec_clock === 1'bz) begin
            $display("occ error: unknown clock controller output at %0t (core %b, dec %b)", $time, occ_core_clock, occ_dec_clock);
            errors = errors + 1;
        end
    end

    always @(posedge occ_core_clock) begin
        if (capture) begin
            core_pulses = core_pulses + 1;
            if (core_pulses == 1) begin
                core_edge_first = core_edges - core_fall_edge;
                core_pulse_first = $realtime;
            end else if (core_pulses == 2) begin
                core_edge_second = core_edges - core_fall_edge;
                core_pulse_second = $realtime;
            end
            if ($realtime != core_rise) begin
                $display("occ error: u_occ_core rises at %0t in capture, not on a clk_core edge", $time);
                errors = errors + 1;
            end
        end else begin
            core_shift_pulses = core_shift_pulses + 1;
            if ($realtime != tclk_rise) begin
                $display("occ error: u_occ_core rises at %0t in shift, not on a tclk edge", $time);
                errors = errors + 1;
            end
        end
    end

    always @(negedge occ_core_clock) begin
        if (capture && $realtime != core_fall) begin
            $display("occ error: u_occ_core falls at %0t in capture, not with clk_core", $time);
            errors = errors + 1;
        end
        if (!capture && $realtime != tclk_fall && $time > 0) begin
            $display("occ error: u_occ_core falls at %0t in shift, not with tclk", $time);
            errors = errors + 1;
        end
    end

    always @(posedge occ_dec_clock) begin
        if (capture) begin
            dec_pulses = dec_pulses + 1;
            if (dec_pulses == 1) begin
                dec_edge_first = dec_edges - dec_fall_edge;
                dec_pulse_first = $realtime;
            end else if (dec_pulses == 2) begin
                dec_edge_second = dec_edges - dec_fall_edge;
                dec_pulse_second = $realtime;
            end
            if ($realtime != dec_rise) begin
                $display("occ error: u_occ_dec rises at %0t in capture, not on a clk_dec edge", $time);
                errors = errors + 1;
            end
        end else begin
            dec_shift_pulses = dec_shift_pulses + 1;
            if ($realtime != tclk_rise) begin
                $display("occ error: u_occ_dec rises at %0t in shift, not on a tclk edge", $time);
                errors = errors + 1;
            end
        end
    end

    always @(negedge occ_dec_clock) begin
        if (capture && $realtime != dec_fall) begin
            $display("occ error: u_occ_dec falls at %0t in capture, not with clk_dec", $time);
            errors = errors + 1;
        end
        if (!capture && $realtime != tclk_fall && $time > 0) begin
            $display("occ error: u_occ_dec falls at %0t in shift, not with tclk", $time);
            errors = errors + 1;
        end
    end

    // one trigger: scan_en falls while tclk is low, stays low for two tclk periods, and rises while tclk is low
    integer trigger;
    integer shift_tclk;
    integer core_total = 0;
    integer dec_total = 0;
    integer core_shift_total = 0;
    integer dec_shift_total = 0;
    integer tclk_total = 0;

    task check_trigger;
        begin
            $display("occ trigger %0d: u_occ_core %0d pulses at clk_core edges %0d %0d after the fall, %.1f ps apart; u_occ_dec %0d pulses at clk_dec edges %0d %0d, %.1f ps apart",
                     trigger, core_pulses, core_edge_first, core_edge_second, core_pulse_second - core_pulse_first,
                     dec_pulses, dec_edge_first, dec_edge_second, dec_pulse_second - dec_pulse_first);
            if (core_pulses != 2 || core_edge_first != 4 || core_edge_second != 5) begin
                $display("occ error: trigger %0d gives u_occ_core %0d pulses at clk_core edges %0d %0d, not two at edges 4 and 5",
                         trigger, core_pulses, core_edge_first, core_edge_second);
                errors = errors + 1;
            end
            if (dec_pulses != 2 || dec_edge_first != 4 || dec_edge_second != 5) begin
                $display("occ error: trigger %0d gives u_occ_dec %0d pulses at clk_dec edges %0d %0d, not two at edges 4 and 5",
                         trigger, dec_pulses, dec_edge_first, dec_edge_second);
                errors = errors + 1;
            end
            core_total = core_total + core_pulses;
            dec_total = dec_total + dec_pulses;
        end
    endtask

    initial begin
        repeat (SHIFT_CYCLES) @(negedge tclk);
        for (trigger = 0; trigger < TRIGGERS; trigger = trigger + 1) begin
            core_shift_pulses = 0;
            dec_shift_pulses = 0;
            tclk_rises = 0;
            repeat (SHIFT_CYCLES) @(negedge tclk);
            #(700 + (trigger * 613) % 3300);
            core_shift_total = core_shift_total + core_shift_pulses;
            dec_shift_total = dec_shift_total + dec_shift_pulses;
            tclk_total = tclk_total + tclk_rises;
            if (core_shift_pulses != tclk_rises || dec_shift_pulses != tclk_rises) begin
                $display("occ error: shift before trigger %0d: %0d tclk pulses, u_occ_core %0d, u_occ_dec %0d",
                         trigger, tclk_rises, core_shift_pulses, dec_shift_pulses);
                errors = errors + 1;
            end

            core_pulses = 0;
            dec_pulses = 0;
            core_edge_first = 0;
            core_edge_second = 0;
            dec_edge_first = 0;
            dec_edge_second = 0;
            core_fall_edge = core_edges;
            dec_fall_edge = dec_edges;
            capture = 1'b1;
            scan_en = 1'b0;
            repeat (2) @(negedge tclk);
            #(700 + (trigger * 409) % 3300);
            scan_en = 1'b1;
            capture = 1'b0;
            check_trigger;
        end

        if (errors == 0 && core_total == 2 * TRIGGERS && dec_total == 2 * TRIGGERS) begin
            $display("occ: PASS %0d triggers, u_occ_core %0d and u_occ_dec %0d pulses (2 per trigger at the 4th and 5th raw edges), 0 fast pulses in shift (%0d tclk pulses passed by each)",
                     TRIGGERS, core_total, dec_total, tclk_total);
        end else begin
            $display("occ: FAIL %0d errors over %0d triggers, u_occ_core %0d and u_occ_dec %0d pulses (expected %0d each)",
                     errors, TRIGGERS, core_total, dec_total, 2 * TRIGGERS);
        end
        $finish;
    end

endmodule
