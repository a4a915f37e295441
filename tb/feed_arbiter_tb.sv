`timescale 1ns/100fs

module feed_arbiter_tb;

    localparam int MAX_PACKETS = 4096;
    localparam int MAX_OFFERS = 4096;
    localparam int MAX_BLOCKS = 256;
    localparam int MAX_AHB = 2048;

    localparam int RADIO = 0;
    localparam int FIBER = 1;
    localparam int REBUILT = 2;

    localparam int PENDING = 0;
    localparam int ACTIVE = 1;
    localparam int ENDED = 2;
    localparam int DROPPED = 3;
    localparam int CUT = 4;

    localparam int STORE = 0;
    localparam int INVALID = 1;
    localparam int DUPLICATE = 2;
    localparam int BUSY = 3;
    localparam int LATE_DATA = 4;
    localparam int LATE_PARITY = 5;
    localparam int UNDECIDED = 6;

    localparam int R_FREE = 0;
    localparam int R_PENDING = 1;
    localparam int R_OPEN = 2;
    localparam int R_CLOSED = 3;

    localparam int CLOSE_EIGHTH = 1;
    localparam int CLOSE_SLOT11 = 2;
    localparam int CLOSE_LATER = 3;
    localparam int CLOSE_TIMEOUT = 4;

    localparam int REGION_OTHER = 0;
    localparam int REGION_HELD = 1;
    localparam int REGION_EITHER = 2;
    localparam int REGION_FREE = 3;

    localparam int K_GOOD = 0;
    localparam int K_CRC = 1;
    localparam int K_LINK = 2;
    localparam int K_SLOTIDX = 3;
    localparam int K_SHORT = 4;
    localparam int K_LONG = 5;
    localparam int K_CUT = 6;
    localparam int K_LOST = 7;
    localparam int K_ABORT = 8;
    localparam int K_IDLE = 9;

    localparam int EXP_OKAY = 0;
    localparam int EXP_ERROR = 1;
    localparam int EXP_ANY = 2;
    localparam int EXP_AUTO = 3;
    localparam int EXP_PROBE = 4;
    localparam int EXP_WAIT_ERROR = 5;

    localparam int G_EGRESS = 0;
    localparam int G_CREDIT = 1;
    localparam int G_AHB = 2;
    localparam int G_COUNTER = 3;
    localparam int G_LATENCY = 4;
    localparam int G_MODEL = 5;
    localparam int G_RESET = 6;
    localparam int G_SCAN = 7;
    localparam int G_CASE = 8;
    localparam int GROUPS = 9;

    localparam logic [11:0] A_TIMEOUT = 12'h040;
    localparam logic [11:0] A_RECEIVED = 12'h080;
    localparam logic [11:0] A_REBUILT = 12'h084;
    localparam logic [11:0] A_UNRECOVERABLE = 12'h088;
    localparam logic [11:0] A_DROPPED = 12'h08C;
    localparam logic [11:0] A_FIBER_LATE = 12'h090;

    localparam real PASSTHROUGH_LIMIT = 18.648;
    localparam real REBUILD_LIMIT = 45.944;

    // clocks

    real core_period = 0.853;
    logic clk_core = 1'b0;
    logic clk_dec = 1'b0;
    logic clk_rxa = 1'b0;
    logic clk_rxb = 1'b0;
    logic hclk = 1'b0;
    logic tclk = 1'b0;

    // Every clock edge falls on a 0.5 ps grid and every reset change is placed 0.2 ps off it, so that no
    // reset ever moves in the same time step as a clock edge. clk_rxb alternates 2.56 and 2.5605 ns (+98 ppm).
    initial begin
        if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.853;
        #0.05;
        forever #(core_period / 2.0) clk_core = ~clk_core;
    end

    initial begin
        #0.1235;
        forever #0.5 clk_dec = ~clk_dec;
    end

    initial begin
        #0.3115;
        forever #1.28 clk_rxa = ~clk_rxa;
    end

    initial begin
        #0.7005;
        forever begin
            #1.28 clk_rxb = 1'b1;
            #1.28 clk_rxb = 1'b0;
            #1.28 clk_rxb = 1'b1;
            #1.2805 clk_rxb = 1'b0;
        end
    end

    initial begin
        #0.5555;
        forever #2.0 hclk = ~hclk;
    end

    initial begin
        #1.0;
        forever #5.0 tclk = ~tclk;
    end

    // design under test

    logic rst_core_n = 1'b0;
    logic rst_dec_n = 1'b0;
    logic rst_rxa_n = 1'b0;
    logic rst_rxb_n = 1'b0;
    logic hresetn = 1'b0;

    logic [63:0] rxa_data = '0;
    logic [2:0] rxa_empty = '0;
    logic rxa_start = 1'b0;
    logic rxa_end = 1'b0;
    logic rxa_error = 1'b0;
    logic rxa_valid = 1'b0;
    logic [63:0] rxb_data = '0;
    logic [2:0] rxb_empty = '0;
    logic rxb_start = 1'b0;
    logic rxb_end = 1'b0;
    logic rxb_error = 1'b0;
    logic rxb_valid = 1'b0;

    wire [63:0] dec_data;
    wire [2:0] dec_empty;
    wire dec_start;
    wire dec_end;
    wire dec_error;
    wire dec_valid;
    wire [3:0] dec_channel;
    wire [1:0] dec_source;
    logic dec_credit = 1'b0;

    logic hsel = 1'b0;
    logic [11:0] haddr = '0;
    logic [1:0] htrans = '0;
    logic hwrite = 1'b0;
    logic [2:0] hsize = 3'd2;
    logic [31:0] hwdata = '0;
    logic hready_force_low = 1'b0;
    wire hready;
    wire [31:0] hrdata;
    wire hreadyout;
    wire hresp;

    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    wire [15:0] scan_out;

    assign hready = hreadyout & ~hready_force_low;

    feed_arbiter dut (
        .clk_core(clk_core),
        .clk_dec(clk_dec),
        .clk_rxa(clk_rxa),
        .clk_rxb(clk_rxb),
        .hclk(hclk),
        .tclk(tclk),
        .rst_core_n(rst_core_n),
        .rst_dec_n(rst_dec_n),
        .rst_rxa_n(rst_rxa_n),
        .rst_rxb_n(rst_rxb_n),
        .hresetn(hresetn),
        .rxa_data(rxa_data),
        .rxa_empty(rxa_empty),
        .rxa_start(rxa_start),
        .rxa_end(rxa_end),
        .rxa_error(rxa_error),
        .rxa_valid(rxa_valid),
        .rxb_data(rxb_data),
        .rxb_empty(rxb_empty),
        .rxb_start(rxb_start),
        .rxb_end(rxb_end),
        .rxb_error(rxb_error),
        .rxb_valid(rxb_valid),
        .dec_data(dec_data),
        .dec_empty(dec_empty),
        .dec_start(dec_start),
        .dec_end(dec_end),
        .dec_error(dec_error),
        .dec_valid(dec_valid),
        .dec_channel(dec_channel),
        .dec_source(dec_source),
        .dec_credit(dec_credit),
        .hsel(hsel),
        .haddr(haddr),
        .htrans(htrans),
        .hwrite(hwrite),
        .hsize(hsize),
        .hwdata(hwdata),
        .hready(hready),
        .hrdata(hrdata),
        .hreadyout(hreadyout),
        .hresp(hresp),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // random numbers, independent of $urandom so that every start gives the same stimulus

    longint unsigned rng = 64'h9E37_79B9_7F4A_7C15;

    function automatic longint unsigned rnd64();
        rng = rng ^ (rng << 13);
        rng = rng ^ (rng >> 7);
        rng = rng ^ (rng << 17);
        return rng;
    endfunction

    function automatic int rnd(int n);
        longint unsigned value;
        value = rnd64();
        return int'(value % longint'(n));
    endfunction

    // error reporting

    int errors = 0;
    int group_errors [GROUPS];
    int group_checks [GROUPS];
    string test_name = "";
    bit trace = 1'b0;
    bit finished = 1'b0;

    string group_name [GROUPS] = '{"egress", "credits", "ahb", "counters", "latency", "model vectors", "resets",
                                   "scan", "case timing"};

    function automatic void fail(int group, string message);
        errors++;
        group_errors[group]++;
        if (errors <= 40) $display("ERROR %0.3f ns [%s] %s", $realtime, group_name[group], message);
        if (errors == 41) $display("ERROR further errors not printed");
    endfunction

    function automatic void pass(int group);
        group_checks[group]++;
    endfunction

    // GF(2^8), x^8 + x^4 + x^3 + x^2 + 1

    logic [7:0] inv_table [256];
    logic [7:0] exp_table [512];
    logic [7:0] log_table [256];
    logic [7:0] locator [12];
    logic [7:0] locator_power [12][4];

    function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
        if (a == 8'h00 || b == 8'h00) return 8'h00;
        return exp_table[int'(log_table[a]) + int'(log_table[b])];
    endfunction

    // tables from shift-and-add multiplication by alpha, checked against the model's vectors
    function automatic void gf_setup();
        logic [7:0] power;
        power = 8'h01;
        for (int k = 0; k < 512; k++) begin
            exp_table[k] = power;
            if (k < 255) log_table[power] = 8'(k);
            power = power[7] ? ({power[6:0], 1'b0} ^ 8'h1D) : {power[6:0], 1'b0};
        end
        log_table[0] = 8'h00;
        inv_table[0] = 8'h00;
        for (int a = 1; a < 256; a++) inv_table[a] = exp_table[255 - int'(log_table[a])];
        for (int i = 0; i < 12; i++) locator[i] = exp_table[i];
        /*verilator unroll_disable*/
        for (int i = 0; i < 12; i++) begin
            locator_power[i][0] = 8'h01;
            /*verilator unroll_disable*/
            for (int j = 1; j < 4; j++) locator_power[i][j] = gf_mul(locator_power[i][j - 1], locator[i]);
        end
    endfunction

    // link word

    function automatic logic [15:0] link_crc(logic [47:0] bits);
        logic [15:0] crc;
        logic feedback;
        crc = 16'hFFFF;
        for (int i = 47; i >= 0; i--) begin
            feedback = crc[15] ^ bits[i];
            crc = {crc[14:0], 1'b0};
            if (feedback) crc = crc ^ 16'h1021;
        end
        return crc;
    endfunction

    function automatic logic [63:0] make_link(logic [15:0] block, logic [3:0] slot);
        logic [47:0] low;
        low = {28'h0, slot, block};
        return {link_crc(low), low};
    endfunction

    function automatic bit link_valid(logic [63:0] word);
        return link_crc(word[47:0]) == word[63:48] && word[19:16] < 4'd12;
    endfunction

    function automatic bit block_later(logic [15:0] a, logic [15:0] b);
        logic [15:0] difference;
        difference = a - b;
        return difference >= 16'd1 && difference <= 16'd32767;
    endfunction

    // copy shape from the header length

    function automatic int copy_count(logic [15:0] length);
        int effective;
        effective = length < 16'd8 ? 8 : (length > 16'd256 ? 256 : int'(length));
        return (effective + 7) / 8;
    endfunction

    function automatic int copy_empty(logic [15:0] length);
        int effective;
        effective = length < 16'd8 ? 8 : (length > 16'd256 ? 256 : int'(length));
        return (8 - effective % 8) % 8;
    endfunction

    // Reed-Solomon solve over rs_in; rebuilds every slot in the erasure mask into rs_out

    logic [63:0] rs_in [12][32];
    logic [63:0] rs_out [12][32];

    // The unroll_disable pragmas keep constant loops rolled. Unrolled and inlined at every call, this bench takes
    // gigabytes and minutes to compile.
    function automatic logic [31:0] rs_coefficients(logic [11:0] mask, int target);
        logic [7:0] p [5];
        logic [7:0] value;
        logic [7:0] power;
        logic [7:0] scale;
        logic [31:0] result;
        p[0] = 8'h01;
        for (int j = 1; j < 5; j++) p[j] = 8'h00;
        /*verilator unroll_disable*/
        for (int k = 0; k < 12; k++) begin
            if (mask[k] && k != target) begin
                /*verilator unroll_disable*/
                for (int j = 4; j > 0; j--) p[j] = p[j - 1] ^ gf_mul(locator[k], p[j]);
                p[0] = gf_mul(locator[k], p[0]);
            end
        end
        value = 8'h00;
        power = 8'h01;
        /*verilator unroll_disable*/
        for (int j = 0; j < 4; j++) begin
            value = value ^ gf_mul(p[j], power);
            power = gf_mul(power, locator[target]);
        end
        scale = inv_table[value];
        /*verilator unroll_disable*/
        for (int j = 0; j < 4; j++) result[8 * j +: 8] = gf_mul(p[j], scale);
        return result;
    endfunction

    function automatic void rs_solve(logic [11:0] mask);
        logic [31:0] coefficient [12];
        logic [7:0] syndrome [4];
        logic [7:0] symbol;
        logic [7:0] value;
        /*verilator unroll_disable*/
        for (int e = 0; e < 12; e++) if (mask[e]) coefficient[e] = rs_coefficients(mask, e);
        /*verilator unroll_disable*/
        for (int w = 0; w < 32; w++) begin
            for (int e = 0; e < 12; e++) rs_out[e][w] = 64'h0;
            /*verilator unroll_disable*/
            for (int b = 0; b < 8; b++) begin
                for (int j = 0; j < 4; j++) syndrome[j] = 8'h00;
                /*verilator unroll_disable*/
                for (int i = 0; i < 12; i++) begin
                    if (!mask[i]) begin
                        symbol = rs_in[i][w][8 * (7 - b) +: 8];
                        /*verilator unroll_disable*/
                        for (int j = 0; j < 4; j++) syndrome[j] = syndrome[j] ^ gf_mul(symbol, locator_power[i][j]);
                    end
                end
                /*verilator unroll_disable*/
                for (int e = 0; e < 12; e++) begin
                    if (mask[e]) begin
                        value = 8'h00;
                        /*verilator unroll_disable*/
                        for (int j = 0; j < 4; j++) value = value ^ gf_mul(coefficient[e][8 * j +: 8], syndrome[j]);
                        rs_out[e][w][8 * (7 - b) +: 8] = value;
                    end
                end
            end
        end
    endfunction

    function automatic int ones(logic [11:0] mask);
        int count;
        count = 0;
        for (int i = 0; i < 12; i++) count += int'(mask[i]);
        return count;
    endfunction

    // packets and blocks that the tests send

    int packet_count = 0;
    logic [15:0] packet_length [MAX_PACKETS];
    logic [63:0] packet_word [MAX_PACKETS][32];
    logic [31:0] next_seq [16];
    logic [15:0] feed_of [16];

    int block_count = 0;
    logic [15:0] block_number [MAX_BLOCKS];
    int block_packet [MAX_BLOCKS][8];
    bit block_parity_done [MAX_BLOCKS];
    logic [63:0] block_parity [MAX_BLOCKS][4][32];

    function automatic int random_length();
        int roll;
        roll = rnd(100);
        if (roll < 4) return rnd(8);
        if (roll < 8) return 257 + rnd(60);
        if (roll < 20) return 256;
        return 8 + rnd(249);
    endfunction

    function automatic int new_packet_seq(int channel, logic [31:0] seq, int length);
        int id;
        int count;
        int empty;
        id = packet_count;
        packet_count++;
        if (packet_count >= MAX_PACKETS) $fatal(1, "packet table full");
        packet_length[id] = 16'(length);
        count = copy_count(16'(length));
        empty = copy_empty(16'(length));
        packet_word[id][0] = {feed_of[channel], seq, 16'(length)};
        /*verilator unroll_disable*/
        for (int w = 1; w < 32; w++) begin
            if (w < count) packet_word[id][w] = rnd64();
            else packet_word[id][w] = 64'h0;
        end
        if (count > 1 && empty != 0)
            packet_word[id][count - 1] = packet_word[id][count - 1] & ~((64'h1 << (8 * empty)) - 1);
        return id;
    endfunction

    function automatic int new_packet(int channel, int length);
        int id;
        id = new_packet_seq(channel, next_seq[channel], length);
        next_seq[channel] = next_seq[channel] + 1;
        return id;
    endfunction

    function automatic int new_block_of(logic [15:0] number, int first_packet);
        int b;
        b = block_count;
        block_count++;
        if (block_count >= MAX_BLOCKS) $fatal(1, "block table full");
        block_number[b] = number;
        block_parity_done[b] = 1'b0;
        /*verilator unroll_disable*/
        for (int s = 0; s < 8; s++) begin
            if (first_packet >= 0) block_packet[b][s] = first_packet + s;
            else block_packet[b][s] = new_packet(rnd(16), random_length());
        end
        return b;
    endfunction

    function automatic int new_block(logic [15:0] number);
        return new_block_of(number, -1);
    endfunction

    function automatic void block_encode(int b);
        /*verilator unroll_disable*/
        for (int s = 0; s < 12; s++) begin
            /*verilator unroll_disable*/
            for (int w = 0; w < 32; w++) rs_in[s][w] = s < 8 ? packet_word[block_packet[b][s]][w] : 64'h0;
        end
        rs_solve(12'hF00);
        /*verilator unroll_disable*/
        for (int p = 0; p < 4; p++) begin
            /*verilator unroll_disable*/
            for (int w = 0; w < 32; w++) block_parity[b][p][w] = rs_out[8 + p][w];
        end
        block_parity_done[b] = 1'b1;
    endfunction

    // port beats, expanded from frame descriptors when the port reaches them

    typedef struct packed {
        logic valid;
        logic start;
        logic last;
        logic error;
        logic [2:0] empty;
        logic [63:0] data;
    } beat_t;

    typedef struct packed {
        logic [3:0] kind;
        logic [15:0] item;
        logic [3:0] slot;
        logic [7:0] argument;
        logic [63:0] mask;
        logic has_link;
        logic [63:0] link;
        logic [7:0] gaps;
    } frame_t;

    beat_t rxa_queue [$];
    beat_t rxb_queue [$];
    frame_t rxa_frames [$];
    frame_t rxb_frames [$];
    bit garbage = 1'b1;
    int gap_percent = 0;

    function automatic beat_t word_beat(logic [63:0] data, bit start, bit last, bit error, logic [2:0] empty);
        beat_t beat;
        beat.valid = 1'b1;
        beat.start = start;
        beat.last = last;
        beat.error = error;
        beat.empty = empty;
        beat.data = data;
        return beat;
    endfunction

    function automatic beat_t idle_beat();
        beat_t beat;
        beat = '0;
        return beat;
    endfunction

    function automatic int port_backlog(int port);
        return port == 0 ? rxa_queue.size() + 33 * rxa_frames.size() : rxb_queue.size() + 16 * rxb_frames.size();
    endfunction

    function automatic void clear_port(int port);
        if (port == 0) begin
            rxa_queue.delete();
            rxa_frames.delete();
        end else begin
            rxb_queue.delete();
            rxb_frames.delete();
        end
    endfunction

    // radio frame: kind selects the fault, argument is the corrupted word, the slot index or the length
    function automatic void expand_radio(frame_t frame);
        beat_t beat;
        int b;
        int slot;
        int words;
        logic [63:0] link;
        logic [63:0] data;
        bit last;
        b = int'(frame.item);
        slot = int'(frame.slot);
        if (frame.kind == 4'(K_LOST)) begin
            for (int w = 0; w < 33; w++) rxa_queue.push_back(idle_beat());
            return;
        end
        if (frame.kind == 4'(K_IDLE)) begin
            for (int w = 0; w < int'(frame.argument); w++) rxa_queue.push_back(idle_beat());
            return;
        end
        if (slot >= 8 && !block_parity_done[b]) block_encode(b);
        link = frame.has_link ? frame.link : make_link(block_number[b], frame.slot);
        words = frame.kind == 4'(K_SHORT) || frame.kind == 4'(K_CUT) || frame.kind == 4'(K_ABORT) ?
                int'(frame.argument) :
                (frame.kind == 4'(K_LONG) ? 34 : 33);
        if (frame.kind == 4'(K_LINK)) link = link ^ (64'h1 << (48 + rnd(16)));
        if (frame.kind == 4'(K_SLOTIDX)) link = make_link(link[15:0], frame.argument[3:0]);
        /*verilator unroll_disable*/
        for (int w = 0; w < words; w++) begin
            if (w == 0) data = link;
            else if (w > 32) data = rnd64();
            else if (slot < 8) data = packet_word[block_packet[b][slot]][w - 1];
            else data = block_parity[b][slot - 8][w - 1];
            if (frame.kind == 4'(K_CRC) && w - 1 == int'(frame.argument)) data = data ^ frame.mask;
            last = w == words - 1 && frame.kind != 4'(K_CUT);
            if (w > 0 && rnd(100) < int'(frame.gaps)) rxa_queue.push_back(idle_beat());
            beat = word_beat(data, w == 0, last, last && (frame.kind == 4'(K_CRC) || frame.kind == 4'(K_ABORT)), 3'd0);
            rxa_queue.push_back(beat);
        end
    endfunction

    function automatic void expand_fiber(frame_t frame);
        beat_t beat;
        int id;
        int count;
        int empty;
        logic [63:0] data;
        bit last;
        id = int'(frame.item);
        count = copy_count(packet_length[id]);
        empty = copy_empty(packet_length[id]);
        if (frame.kind == 4'(K_CUT)) count = int'(frame.argument);
        /*verilator unroll_disable*/
        for (int w = 0; w < count; w++) begin
            data = packet_word[id][w];
            if (frame.kind == 4'(K_CRC) && w == int'(frame.argument)) data = data ^ frame.mask;
            last = w == count - 1 && frame.kind != 4'(K_CUT);
            if (w > 0 && rnd(100) < int'(frame.gaps)) rxb_queue.push_back(idle_beat());
            beat = word_beat(data, w == 0, last, last && frame.kind == 4'(K_CRC), last ? 3'(empty) : 3'd0);
            rxb_queue.push_back(beat);
        end
    endfunction

    function automatic frame_t make_frame(int kind, int item, int slot, int argument, logic [63:0] mask);
        frame_t frame;
        frame.kind = 4'(kind);
        frame.item = 16'(item);
        frame.slot = 4'(slot);
        frame.argument = 8'(argument);
        frame.mask = mask;
        frame.has_link = 1'b0;
        frame.link = 64'h0;
        frame.gaps = 8'(gap_percent);
        return frame;
    endfunction

    function automatic void radio_slot_link(int b, int slot, int kind, int argument, logic [63:0] mask,
                                            logic [63:0] link);
        frame_t frame;
        frame = make_frame(kind, b, slot, argument, mask);
        frame.has_link = 1'b1;
        frame.link = link;
        rxa_frames.push_back(frame);
    endfunction

    function automatic void radio_slot(int b, int slot, int kind, int argument = -1, logic [63:0] mask = 64'h0);
        if (kind == K_CRC && argument < 0) begin
            argument = 1 + rnd(31);
            mask = rnd64() | 64'h1;
        end
        rxa_frames.push_back(make_frame(kind, b, slot, argument, mask));
    endfunction

    function automatic void radio_block(int b, logic [11:0] lost, int kind = K_CRC);
        /*verilator unroll_disable*/
        for (int s = 0; s < 12; s++) radio_slot(b, s, lost[s] ? kind : K_GOOD);
    endfunction

    function automatic void fiber_packet(int id, int kind = K_GOOD, int argument = -1, logic [63:0] mask = 64'h0);
        if (kind == K_CRC && argument < 0) argument = rnd(copy_count(packet_length[id]));
        if (kind == K_CRC && mask == 64'h0) mask = rnd64() | 64'h1;
        rxb_frames.push_back(make_frame(kind, id, 0, argument, mask));
    endfunction

    always @(negedge clk_rxa) begin
        beat_t beat;
        frame_t frame;
        // wide entries are copied out before they are deleted, because the simulator's pop_front of a wide packed
        // struct returns garbage for the last entry
        if (rxa_queue.size() == 0 && rxa_frames.size() > 0) begin
            frame = rxa_frames[0];
            rxa_frames.delete(0);
            expand_radio(frame);
        end
        beat = idle_beat();
        if (rxa_queue.size() > 0) begin
            beat = rxa_queue[0];
            rxa_queue.delete(0);
        end
        rxa_valid = beat.valid;
        rxa_data = beat.data;
        rxa_start = beat.start;
        rxa_end = beat.last;
        rxa_error = beat.error;
        rxa_empty = beat.empty;
        if (garbage && !beat.valid) begin
            rxa_data = rnd64();
            {rxa_start, rxa_end, rxa_error, rxa_empty} = 6'(rnd(64));
        end
        if (garbage && beat.valid && !beat.last) {rxa_error, rxa_empty} = 4'(rnd(16));
    end

    always @(negedge clk_rxb) begin
        beat_t beat;
        frame_t frame;
        if (rxb_queue.size() == 0 && rxb_frames.size() > 0) begin
            frame = rxb_frames[0];
            rxb_frames.delete(0);
            expand_fiber(frame);
        end
        beat = idle_beat();
        if (rxb_queue.size() > 0) begin
            beat = rxb_queue[0];
            rxb_queue.delete(0);
        end
        rxb_valid = beat.valid;
        rxb_data = beat.data;
        rxb_start = beat.start;
        rxb_end = beat.last;
        rxb_error = beat.error;
        rxb_empty = beat.empty;
        if (garbage && !beat.valid) begin
            rxb_data = rnd64();
            {rxb_start, rxb_end, rxb_error, rxb_empty} = 6'(rnd(64));
        end
        if (garbage && beat.valid && !beat.last) {rxb_error, rxb_empty} = 4'(rnd(16));
    end

    always @(negedge tclk) begin
        scan_in = 16'(rnd(65536));
    end

    // channel map, as written on the bus and as seen by the core

    logic [31:0] cfg_map [16];
    logic [19:0] cfg_timeout = 20'd4096;
    logic [31:0] core_map [16];
    logic [31:0] core_map_old [16];
    int core_timeout = 4096;
    bit map_settling = 1'b0;

    function automatic int map_lookup(logic [15:0] feed, bit old);
        for (int i = 0; i < 16; i++) begin
            if (old && core_map_old[i][31] && core_map_old[i][15:0] == feed) return i;
            if (!old && core_map[i][31] && core_map[i][15:0] == feed) return i;
        end
        return -1;
    endfunction

    // merger window and bitmap

    bit win_started [16];
    logic [25:0] win_base [16];
    logic [25:0] win_base_before [16];
    real win_moved [16];
    bit win_valid [16][64];
    logic [63:0] win_bits [16][64];

    function automatic void win_reset();
        /*verilator unroll_disable*/
        for (int c = 0; c < 16; c++) begin
            win_started[c] = 1'b0;
            win_base[c] = '0;
            win_base_before[c] = '0;
            win_moved[c] = -1.0e9;
            for (int a = 0; a < 64; a++) begin
                win_valid[c][a] = 1'b0;
                win_bits[c][a] = '0;
            end
        end
    endfunction

    function automatic bit win_drop(int c, logic [31:0] seq);
        logic [25:0] word;
        logic [25:0] distance;
        word = seq[31:6];
        if (!win_started[c]) return 1'b0;
        distance = word - win_base[c];
        if (distance[25]) return 1'b1;
        if (distance >= 26'd64) return 1'b0;
        return win_valid[c][word[5:0]] && win_bits[c][word[5:0]][seq[5:0]];
    endfunction

    function automatic bit win_duplicate(int c, logic [31:0] seq);
        logic [25:0] word;
        logic [25:0] distance;
        word = seq[31:6];
        if (!win_started[c]) return 1'b0;
        distance = word - win_base[c];
        if (distance >= 26'd64) return 1'b0;
        return win_valid[c][word[5:0]] && win_bits[c][word[5:0]][seq[5:0]];
    endfunction

    function automatic bit win_end(int c, logic [31:0] seq, bit update);
        logic [25:0] word;
        logic [25:0] distance;
        logic [25:0] shift;
        logic [5:0] address;
        word = seq[31:6];
        address = word[5:0];
        if (!win_started[c]) begin
            if (!update) return 1'b1;
            win_started[c] = 1'b1;
            win_base[c] = word - 26'd63;
            for (int a = 0; a < 64; a++) win_valid[c][a] = 1'b0;
        end else begin
            distance = word - win_base[c];
            if (distance[25]) return 1'b0;
            if (distance >= 26'd64) begin
                if (!update) return 1'b1;
                shift = distance - 26'd63;
                if (distance >= 26'd127) begin
                    for (int a = 0; a < 64; a++) win_valid[c][a] = 1'b0;
                end else begin
                    for (int k = 0; k < int'(shift); k++) win_valid[c][6'(win_base[c] + 26'(k))] = 1'b0;
                end
                win_base_before[c] = win_base[c];
                win_moved[c] = $realtime;
                win_base[c] = word - 26'd63;
            end else if (win_valid[c][address] && win_bits[c][address][seq[5:0]]) begin
                return 1'b0;
            end
        end
        if (!update) return 1'b1;
        if (!win_valid[c][address]) begin
            win_valid[c][address] = 1'b1;
            win_bits[c][address] = '0;
        end
        win_bits[c][address][seq[5:0]] = 1'b1;
        return 1'b1;
    endfunction

    // a copy whose set came first may reach the egress after the copy that moved the window past it
    function automatic bit overtaken(int c, logic [31:0] seq);
        logic [25:0] distance;
        distance = seq[31:6] - win_base_before[c];
        return win_started[c] && $realtime - win_moved[c] < 200.0 && distance < 26'd64 &&
               (seq[31:6] - win_base[c]) >= 26'h200_0000;
    endfunction

    // block tracker, at the packet level

    int region_state [4];
    logic [15:0] region_block [4];
    bit region_held [4];
    logic [11:0] region_good [4];
    logic [11:0] region_spoiled [4];
    int region_generation [4];
    int region_outstanding [4];
    int region_seen_generation [4];
    real region_last_good [4];
    real region_last_resolved [4];
    real region_close_time [4];
    logic [63:0] region_words [4][12][32];
    int model_received = 0;
    int model_rebuilt = 0;
    int model_unrecoverable = 0;
    int model_dropped = 0;
    bit current_open = 1'b0;
    logic [15:0] current_block = '0;
    int current_slot = 0;
    int current_decision = 0;

    typedef struct packed {
        logic [1:0] region;
        logic [15:0] block;
        logic [11:0] mask;
        logic [2:0] reason;
    } close_t;

    close_t close_queue [$];

    // A region whose next block may or may not have been stored. The packets of that block are held from the first
    // one that met the region in doubt, and the egress narrows down the first of them that was stored: a delivered
    // copy is stored, and a copy passed over that had to be delivered is not. The region is stored from that packet
    // on, so the held packets are then replayed through the block rules.
    localparam int TURNOVER_PACKETS = 24;
    bit turnover_open [4];
    logic [15:0] turnover_block [4];
    int turnover_count [4];
    int turnover_low [4];
    int turnover_high [4];
    logic [63:0] turnover_link [4][TURNOVER_PACKETS];
    bit turnover_ended [4][TURNOVER_PACKETS];
    bit turnover_good [4][TURNOVER_PACKETS];
    bit turnover_any_word [4][TURNOVER_PACKETS];
    int turnover_offer [4][TURNOVER_PACKETS];
    logic [63:0] turnover_words [4][TURNOVER_PACKETS][32];
    int turnover_later_count [4];
    int turnover_later_at [4][TURNOVER_PACKETS];
    logic [15:0] turnover_later_block [4][TURNOVER_PACKETS];
    int turnovers_opened = 0;
    int turnovers_stored = 0;
    int turnovers_held = 0;
    int busy_data_slots = 0;

    function automatic void blk_reset();
        for (int r = 0; r < 4; r++) begin
            region_state[r] = R_FREE;
            region_block[r] = '0;
            region_held[r] = 1'b0;
            region_good[r] = '0;
            region_spoiled[r] = '0;
            region_outstanding[r] = 0;
            region_generation[r]++;
            region_last_good[r] = $realtime;
            region_last_resolved[r] = $realtime;
            region_close_time[r] = $realtime;
            turnover_open[r] = 1'b0;
            turnover_count[r] = 0;
            turnover_later_count[r] = 0;
        end
        model_received = 0;
        model_rebuilt = 0;
        model_unrecoverable = 0;
        model_dropped = 0;
        busy_data_slots = 0;
        current_open = 1'b0;
        close_queue.delete();
    endfunction

    function automatic void blk_close(int r, int reason);
        close_t close;
        region_state[r] = R_CLOSED;
        close.region = 2'(r);
        close.block = region_block[r];
        close.mask = ~region_good[r];
        close.reason = 3'(reason);
        if (ones(close.mask) <= 4) model_rebuilt += ones(close.mask[7:0]);
        else model_unrecoverable += ones(close.mask[7:0]);
        close_queue.push_back(close);
    endfunction

    function automatic int blk_decision(int r, logic [15:0] block, int slot, int state);
        if (state == R_FREE) begin
            if (!region_held[r] || block_later(block, region_block[r])) return STORE;
        end else if (state == R_PENDING) begin
            return region_block[r] == block && region_spoiled[r][slot] ? DUPLICATE : STORE;
        end else if (state == R_OPEN && region_block[r] == block) begin
            return region_good[r][slot] || region_spoiled[r][slot] ? DUPLICATE : STORE;
        end else if (block_later(block, region_block[r])) begin
            return BUSY;
        end
        return slot < 8 ? LATE_DATA : LATE_PARITY;
    endfunction

    function automatic int blk_link(logic [63:0] word);
        int r;
        int decision;
        logic [15:0] block;
        int slot;
        current_open = 1'b0;
        if (!link_valid(word)) begin
            model_dropped++;
            return INVALID;
        end
        block = word[15:0];
        slot = int'(word[19:16]);
        r = int'(block[1:0]);
        decision = blk_decision(r, block, slot, region_state[r]);
        if (decision == STORE && (region_state[r] == R_FREE || region_block[r] != block)) begin
            region_state[r] = R_PENDING;
            region_block[r] = block;
            region_held[r] = 1'b1;
            region_good[r] = '0;
            region_spoiled[r] = '0;
            region_generation[r]++;
            region_outstanding[r] = 0;
        end
        if (decision == DUPLICATE || decision == BUSY || decision == LATE_DATA) model_dropped++;
        if (decision == BUSY && slot < 8) busy_data_slots++;
        current_open = 1'b1;
        current_block = block;
        current_slot = slot;
        current_decision = decision;
        return decision;
    endfunction

    // a good end closes every open block before its own; a region in doubt keeps the end for its replay
    function automatic void blk_close_earlier(logic [15:0] block);
        int order [$];
        bit placed;
        for (int i = 0; i < 4; i++) begin
            if (turnover_open[i] && block_later(block, turnover_block[i])) begin
                if (turnover_later_count[i] >= TURNOVER_PACKETS) begin
                    fail(G_CASE, $sformatf("region %0d: too many block ends while its turnover is open", i));
                end else begin
                    turnover_later_at[i][turnover_later_count[i]] = turnover_count[i];
                    turnover_later_block[i][turnover_later_count[i]] = block;
                    turnover_later_count[i]++;
                end
            end
            if (region_state[i] == R_OPEN && block_later(block, region_block[i])) begin
                placed = 1'b0;
                for (int p = 0; p < order.size() && !placed; p++) begin
                    if (block_later(region_block[order[p]], region_block[i])) begin
                        order.insert(p, i);
                        placed = 1'b1;
                    end
                end
                if (!placed) order.push_back(i);
            end
        end
        foreach (order[p]) blk_close(order[p], CLOSE_LATER);
    endfunction

    // a stored parity slot that ends bad after a slot word stays erased for the rest of its block
    function automatic void blk_end(bit good, bit any_word = 1'b1);
        if (!current_open) return;
        current_open = 1'b0;
        if (good) blk_close_earlier(current_block);
        blk_slot_end(good, any_word);
    endfunction

    function automatic void blk_slot_end(bit good, bit any_word);
        int r;
        if (current_decision != STORE) return;
        r = int'(current_block[1:0]);
        if (!good && any_word && current_slot >= 8) region_spoiled[r][current_slot] = 1'b1;
        if (good) begin
            model_received++;
            region_good[r][current_slot] = 1'b1;
            region_state[r] = R_OPEN;
            region_last_good[r] = $realtime;
            if (ones(region_good[r]) == 8) blk_close(r, CLOSE_EIGHTH);
            else if (current_slot == 11) blk_close(r, CLOSE_SLOT11);
        end
    endfunction

    function automatic void blk_timeout(int r);
        if (region_state[r] == R_OPEN) blk_close(r, CLOSE_TIMEOUT);
    endfunction

    function automatic void blk_release(int r);
        if (region_state[r] == R_CLOSED) region_state[r] = R_FREE;
    endfunction

    // offers: every copy that the merger may deliver, in the order of its source

    int offer_count = 0;
    int offer_source [MAX_OFFERS];
    logic [63:0] offer_word [MAX_OFFERS][32];
    int offer_sampled [MAX_OFFERS];
    int offer_state [MAX_OFFERS];
    int offer_channel [MAX_OFFERS];
    int offer_channel_alt [MAX_OFFERS];
    int offer_epoch [MAX_OFFERS];
    int offer_region [MAX_OFFERS];
    int offer_generation [MAX_OFFERS];
    bit offer_port_done [MAX_OFFERS];
    bit offer_port_good [MAX_OFFERS];
    int offer_port_words [MAX_OFFERS];
    logic [2:0] offer_port_empty [MAX_OFFERS];
    bit offer_must_drop [MAX_OFFERS];
    bit offer_strict [MAX_OFFERS];
    bit offer_may_miss [MAX_OFFERS];
    bit offer_may_cut [MAX_OFFERS];
    bit offer_room [MAX_OFFERS];
    bit offer_late_sure [MAX_OFFERS];
    bit offer_late_maybe [MAX_OFFERS];
    bit offer_obliges [MAX_OFFERS];
    int offer_observed [MAX_OFFERS];
    bit offer_rebuild_probe [MAX_OFFERS];
    int offer_turnover [MAX_OFFERS];
    int offer_turnover_index [MAX_OFFERS];
    real offer_reference [MAX_OFFERS];

    // one queue per source: the simulator mishandles the last entry of an array of queues
    int radio_offers [$];
    int fiber_offers [$];
    int rebuilt_offers [$];
    bit unresolved [int];
    // feed and number of every copy that an egress reset caught: its end word may have entered the FIFO and set
    // its bit before the FIFO was emptied, so a later twin may be dropped as late
    bit caught_by_reset [logic [47:0]];
    int epoch = 0;
    // Epoch at the last clk_dec edge of an egress hold. A copy sampled in an earlier epoch was emptied with the FIFOs
    // and must not start after that hold.
    int held_epoch = 0;
    int good_count [longint];
    int must_good [longint];
    int lost_extra = 0;
    int drop_sure = 0;
    int drop_maybe = 0;
    int late_sure = 0;
    int late_maybe = 0;
    int shared_sure = 0;
    int shared_maybe = 0;
    int fiber_received = 0;
    int fiber_received_maybe = 0;
    real may_miss_until = -1.0;
    real room_until = -1.0;
    bit starving = 1'b0;
    int copies_checked = 0;
    int good_copies = 0;

    function automatic int queued(int source);
        if (source == RADIO) return radio_offers.size();
        if (source == FIBER) return fiber_offers.size();
        return rebuilt_offers.size();
    endfunction

    function automatic int queued_at(int source, int index);
        if (source == RADIO) return radio_offers[index];
        if (source == FIBER) return fiber_offers[index];
        return rebuilt_offers[index];
    endfunction

    function automatic int dequeue(int source);
        int id;
        if (source == RADIO) id = radio_offers.pop_front();
        else if (source == FIBER) id = fiber_offers.pop_front();
        else id = rebuilt_offers.pop_front();
        return id;
    endfunction

    function automatic longint key_of(int channel, logic [31:0] seq, int offer_epoch_value);
        return (longint'(offer_epoch_value) << 40) | (longint'(channel) << 32) | longint'(seq);
    endfunction

    function automatic void oblige(int id);
        longint key;
        if (offer_obliges[id] || offer_must_drop[id] || offer_may_miss[id] || offer_room[id]) return;
        if (offer_turnover[id] >= 0) return;
        if (offer_channel[id] < 0 || offer_channel[id] != offer_channel_alt[id]) return;

        // the order of sets decides lateness, so a copy that a window move still in flight may pass owes nothing
        foreach (unresolved[j]) begin
            if (j != id && offer_channel[j] == offer_channel[id] && offer_epoch[j] == offer_epoch[id] &&
                !offer_must_drop[j] && window_conflict(offer_word[j][0][47:16], offer_word[id][0][47:16]))
                return;
        end
        key = key_of(offer_channel[id], offer_word[id][0][47:16], offer_epoch[id]);
        offer_obliges[id] = 1'b1;
        if (must_good.exists(key)) must_good[key]++;
        else must_good[key] = 1;
    endfunction

    function automatic void release_obligation(int id);
        longint key;
        if (!offer_obliges[id]) return;
        key = key_of(offer_channel[id], offer_word[id][0][47:16], offer_epoch[id]);
        offer_obliges[id] = 1'b0;
        must_good[key]--;
    endfunction

    function automatic void excuse(int id);
        offer_may_miss[id] = 1'b1;
        offer_strict[id] = 1'b0;
        release_obligation(id);
    endfunction

    function automatic void resolve(int id, int state);
        int r;
        if (offer_state[id] == ENDED || offer_state[id] == DROPPED || offer_state[id] == CUT) return;
        offer_state[id] = state;
        if (unresolved.exists(id)) unresolved.delete(id);
        // a late copy is counted as late alone, and one that may be late is in one of the two counts
        if (state == DROPPED && offer_epoch[id] == epoch && !offer_late_sure[id]) begin
            if (offer_late_maybe[id] && offer_may_miss[id]) shared_maybe++;
            else if (offer_late_maybe[id]) shared_sure++;
            else if (offer_may_miss[id] || offer_room[id] && offer_source[id] != FIBER) drop_maybe++;
            else drop_sure++;
        end
        r = offer_region[id];
        if (r >= 0 && offer_generation[id] == region_generation[r]) begin
            region_outstanding[r]--;
            region_last_resolved[r] = $realtime;
        end
    endfunction

    function automatic bit window_conflict(logic [31:0] later, logic [31:0] earlier);
        logic [25:0] distance;
        distance = later[31:6] - earlier[31:6];
        return distance >= 26'd64 && !distance[25];
    endfunction

    function automatic int new_offer(int source, logic [63:0] header, real reference);
        int id;
        int channel;
        int channel_old;
        bit conflict;
        logic [31:0] seq;
        id = offer_count;
        offer_count++;
        if (offer_count >= MAX_OFFERS) $fatal(1, "offer table full");
        seq = header[47:16];
        offer_source[id] = source;
        offer_word[id][0] = header;
        offer_sampled[id] = 1;
        offer_state[id] = PENDING;
        offer_epoch[id] = epoch;
        offer_region[id] = -1;
        offer_generation[id] = 0;
        offer_port_done[id] = source == REBUILT;
        offer_port_good[id] = source == REBUILT;
        offer_port_words[id] = 0;
        offer_port_empty[id] = 3'd0;
        offer_must_drop[id] = 1'b0;
        offer_strict[id] = 1'b0;
        offer_may_miss[id] = $realtime < may_miss_until || caught_by_reset.exists(header[63:16]);
        offer_may_cut[id] = 1'b0;
        offer_room[id] = source == FIBER && (starving || $realtime < room_until);
        offer_late_sure[id] = 1'b0;
        offer_late_maybe[id] = 1'b0;
        offer_obliges[id] = 1'b0;
        offer_observed[id] = 0;
        offer_rebuild_probe[id] = 1'b0;
        offer_turnover[id] = -1;
        offer_turnover_index[id] = 0;
        offer_reference[id] = reference;
        channel = map_lookup(header[63:48], 1'b0);
        channel_old = map_settling ? map_lookup(header[63:48], 1'b1) : channel;
        offer_channel[id] = channel;
        offer_channel_alt[id] = channel_old;
        conflict = 1'b0;
        if (channel < 0 && channel_old < 0) begin
            offer_must_drop[id] = 1'b1;
        end else if (channel == channel_old && !offer_may_miss[id]) begin
            conflict = 1'b0;
            foreach (unresolved[j]) begin
                if (offer_channel[j] == channel && offer_epoch[j] == epoch && !offer_must_drop[j]) begin
                    if (offer_word[j][0][47:16] == seq) begin
                        conflict = 1'b1;
                        offer_strict[j] = 1'b0;
                    end
                    if (window_conflict(offer_word[j][0][47:16], seq)) conflict = 1'b1;
                    if (window_conflict(seq, offer_word[j][0][47:16])) begin
                        offer_strict[j] = 1'b0;
                        release_obligation(j);
                    end
                end
            end
            if (!conflict) begin
                if (win_drop(channel, seq)) offer_must_drop[id] = 1'b1;
                else if (!offer_room[id]) offer_strict[id] = 1'b1;
            end
        end
        if (source == RADIO) radio_offers.push_back(id);
        else if (source == FIBER) fiber_offers.push_back(id);
        else rebuilt_offers.push_back(id);

        // fiber headers dropped as late: a mapped number that has ended good, known only without a copy in flight,
        // a map change or a reset; whether the lookup is made without room is left open
        if (source == FIBER && channel >= 0 && channel == channel_old && !offer_may_miss[id] && !conflict) begin
            if (win_duplicate(channel, seq)) begin
                if (offer_room[id]) offer_late_maybe[id] = 1'b1;
                else offer_late_sure[id] = 1'b1;
            end
        end else if (source == FIBER && (channel >= 0 || channel_old >= 0)) begin
            offer_late_maybe[id] = 1'b1;
        end
        if (offer_late_sure[id]) late_sure++;
        if (offer_late_maybe[id]) late_maybe++;
        if (offer_must_drop[id]) resolve(id, DROPPED);
        else unresolved[id] = 1'b1;
        return id;
    endfunction

    function automatic void attach_region(int id, int r);
        offer_region[id] = r;
        offer_generation[id] = region_generation[r];
        if (offer_state[id] == PENDING) region_outstanding[r]++;
    endfunction

    // rebuilt copies at each close

    bit probe_blocks [int];
    bit passthrough_every = 1'b0;
    real worst_rebuild = 0.0;
    real worst_passthrough = 0.0;
    int rebuild_probes = 0;
    int passthrough_probes = 0;
    int closes_seen = 0;
    int unrecoverable_closes = 0;

    function automatic void process_closes(real reference);
        close_t close;
        int r;
        int id;
        bit first;
        while (close_queue.size() > 0) begin
            close = close_queue[0];
            close_queue.delete(0);
            r = int'(close.region);
            closes_seen++;
            region_close_time[r] = $realtime;
            if (trace) $display("%0.3f close of block %0d, reason %0d, erasures %h", $realtime, close.block, close.reason,
                                close.mask);
            if (ones(close.mask) > 4) begin
                unrecoverable_closes++;
                continue;
            end
            if (close.mask[7:0] == 8'h00) continue;
            /*verilator unroll_disable*/
            for (int i = 0; i < 12; i++) for (int w = 0; w < 32; w++) rs_in[i][w] = region_words[r][i][w];
            rs_solve(close.mask);
            first = 1'b1;
            /*verilator unroll_disable*/
            for (int e = 0; e < 8; e++) begin
                if (close.mask[e]) begin
                    id = new_offer(REBUILT, rs_out[e][0], reference);
                    for (int w = 0; w < 32; w++) offer_word[id][w] = rs_out[e][w];
                    offer_sampled[id] = 32;
                    attach_region(id, r);
                    oblige(id);
                    if (first && probe_blocks.exists(int'(close.block))) offer_rebuild_probe[id] = 1'b1;
                    first = 1'b0;
                end
            end
        end
    endfunction

    // timeouts and region release, which depend on time

    localparam real TIMEOUT_MARGIN = 40.0;
    localparam real RELEASE_MARGIN = 80.0;
    localparam real SOLVE_MARGIN = 150.0;

    function automatic int remaining_words(int r);
        int total;
        total = 0;
        foreach (unresolved[j]) begin
            if (offer_region[j] == r && offer_generation[j] == region_generation[r])
                total += copy_count(offer_word[j][0][15:0]) - offer_observed[j];
        end
        return total;
    endfunction

    function automatic void blk_poll(real now);
        real limit;
        /*verilator unroll_disable*/
        for (int r = 0; r < 4; r++) begin
            if (region_state[r] == R_OPEN && core_timeout != 0) begin
                limit = real'(core_timeout) * core_period;
                if (now - region_last_good[r] > limit + TIMEOUT_MARGIN) blk_timeout(r);
            end
            if (region_state[r] == R_CLOSED && region_outstanding[r] == 0 &&
                now - region_last_resolved[r] > RELEASE_MARGIN && now - region_close_time[r] > SOLVE_MARGIN)
                blk_release(r);
        end
    endfunction

    function automatic int link_ambiguity(logic [63:0] word, real now);
        int r;
        real limit;
        if (!link_valid(word)) return REGION_OTHER;
        r = int'(word[1:0]);
        if (region_state[r] == R_OPEN && core_timeout != 0) begin
            limit = real'(core_timeout) * core_period;
            if (now - region_last_good[r] > limit - TIMEOUT_MARGIN)
                fail(G_CASE, $sformatf("packet of block %0d arrives when block %0d may have timed out",
                                       word[15:0], region_block[r]));
        end
        if (region_state[r] == R_CLOSED && block_later(word[15:0], region_block[r]))
            return region_outstanding[r] > 0 && remaining_words(r) > 72 ? REGION_HELD : REGION_EITHER;
        if (region_state[r] == R_FREE) return REGION_FREE;
        return REGION_OTHER;
    endfunction

    // region turnover

    function automatic void turnover_begin(int r, logic [15:0] block);
        turnover_open[r] = 1'b1;
        turnover_block[r] = block;
        turnover_count[r] = 0;
        turnover_low[r] = 0;
        turnover_high[r] = TURNOVER_PACKETS;
        turnover_later_count[r] = 0;
        turnovers_opened++;
        if (trace) $display("%0.3f turnover of region %0d to block %0d open", $realtime, r, block);
    endfunction

    function automatic int turnover_hold(int r, logic [63:0] word);
        int index;
        index = turnover_count[r];
        if (index >= TURNOVER_PACKETS) begin
            fail(G_CASE, $sformatf("region %0d: too many packets of block %0d while its turnover is open", r,
                                   turnover_block[r]));
            index = TURNOVER_PACKETS - 1;
        end else begin
            turnover_count[r]++;
        end
        turnover_link[r][index] = word;
        turnover_ended[r][index] = 1'b0;
        turnover_good[r][index] = 1'b0;
        turnover_offer[r][index] = -1;
        return index;
    endfunction

    // a copy of a packet that met the held region: it must not reach the egress
    function automatic void turnover_refuse(int id);
        if (id < 0) return;
        offer_turnover[id] = -1;
        offer_must_drop[id] = 1'b1;
        offer_strict[id] = 1'b0;
        if (offer_state[id] == PENDING) begin
            offer_state[id] = DROPPED;
            if (unresolved.exists(id)) unresolved.delete(id);
        end
    endfunction

    // a copy of a stored packet becomes an ordinary radio copy; one passed over was dropped at its header
    function automatic void turnover_accept(int id, int r);
        if (id < 0) return;
        offer_turnover[id] = -1;
        if (offer_state[id] == DROPPED) begin
            if (offer_epoch[id] == epoch) begin
                if (offer_may_miss[id]) drop_maybe++;
                else drop_sure++;
            end
            return;
        end
        attach_region(id, r);
        if (offer_port_done[id] && offer_port_good[id]) oblige(id);
    endfunction

    // packets before the first stored one were dropped and counted; from it on the block rules apply as usual
    function automatic void turnover_decide(int r, int first);
        bit saved_open;
        logic [15:0] saved_block;
        int saved_slot;
        int saved_decision;
        bit live;
        int later;
        int decision;
        int slot;
        logic [63:0] word;
        saved_open = current_open;
        saved_block = current_block;
        saved_slot = current_slot;
        saved_decision = current_decision;
        live = 1'b0;
        turnover_open[r] = 1'b0;
        if (trace) $display("%0.3f turnover of region %0d to block %0d: packet %0d of %0d is the first stored",
                            $realtime, r, turnover_block[r], first, turnover_count[r]);
        if (first < turnover_count[r]) turnovers_stored++;
        else turnovers_held++;

        // held region
        /*verilator unroll_disable*/
        for (int i = 0; i < first && i < turnover_count[r]; i++) begin
            model_dropped++;
            if (turnover_link[r][i][19:16] < 4'd8) busy_data_slots++;
            turnover_refuse(turnover_offer[r][i]);
            if (!turnover_ended[r][i]) begin
                live = 1'b1;
                radio_decision = BUSY;
                current_open = 1'b1;
                current_block = turnover_link[r][i][15:0];
                current_slot = int'(turnover_link[r][i][19:16]);
                current_decision = BUSY;
            end
        end

        // region free, replayed in order with the block ends that came between
        if (first < turnover_count[r]) begin
            region_state[r] = R_FREE;
            later = 0;
            /*verilator unroll_disable*/
            for (int i = first; i <= turnover_count[r]; i++) begin
                while (later < turnover_later_count[r] && turnover_later_at[r][later] <= i) begin
                    if (region_state[r] == R_OPEN && block_later(turnover_later_block[r][later], region_block[r]))
                        blk_close(r, CLOSE_LATER);
                    later++;
                end
                if (i == turnover_count[r]) break;
                word = turnover_link[r][i];
                slot = int'(word[19:16]);
                decision = blk_link(word);
                if (decision == STORE) turnover_accept(turnover_offer[r][i], r);
                else turnover_refuse(turnover_offer[r][i]);
                if (turnover_ended[r][i]) begin
                    if (decision == STORE && turnover_good[r][i]) begin
                        /*verilator unroll_disable*/
                        for (int w = 0; w < 32; w++) region_words[r][slot][w] = turnover_words[r][i][w];
                    end
                    current_open = 1'b0;
                    blk_slot_end(turnover_good[r][i], turnover_any_word[r][i]);
                end else begin
                    live = 1'b1;
                    radio_decision = decision;
                end
            end
        end
        if (!live) begin
            current_open = saved_open;
            current_block = saved_block;
            current_slot = saved_slot;
            current_decision = saved_decision;
        end
        turnover_count[r] = 0;
        turnover_later_count[r] = 0;
        if (close_queue.size() > 0) process_closes($realtime);
    endfunction

    function automatic void turnover_settle(int r);
        if (!turnover_open[r]) return;
        if (turnover_low[r] > turnover_high[r]) begin
            fail(G_EGRESS, $sformatf("region %0d: a copy of block %0d came from a packet that met the held region",
                                     r, turnover_block[r]));
            turnover_low[r] = turnover_high[r];
        end
        if (turnover_low[r] >= turnover_count[r]) turnover_decide(r, turnover_count[r]);
        else if (turnover_low[r] == turnover_high[r]) turnover_decide(r, turnover_low[r]);
    endfunction

    function automatic void turnover_delivered(int id);
        int r;
        r = offer_turnover[id];
        if (!turnover_open[r] || offer_epoch[id] != epoch) begin
            offer_turnover[id] = -1;
            return;
        end
        if (turnover_high[r] > offer_turnover_index[id]) turnover_high[r] = offer_turnover_index[id];
        turnover_settle(r);
    endfunction

    // passed over at the egress: a copy that had to be delivered if stored shows that its packet was not
    function automatic void turnover_passed(int id);
        int r;
        r = offer_turnover[id];
        if (offer_state[id] == PENDING) begin
            offer_state[id] = DROPPED;
            if (unresolved.exists(id)) unresolved.delete(id);
        end
        if (!turnover_open[r] || offer_epoch[id] != epoch) begin
            offer_turnover[id] = -1;
            return;
        end
        if (offer_strict[id] && !offer_may_miss[id] && turnover_low[r] <= offer_turnover_index[id])
            turnover_low[r] = offer_turnover_index[id] + 1;
        turnover_settle(r);
    endfunction

    function automatic int turnover_pending();
        int count;
        count = 0;
        for (int r = 0; r < 4; r++) if (turnover_open[r]) count += turnover_count[r];
        return count;
    endfunction

    // radio port: what the port takes, at each edge that samples it

    int rxa_edges = 0;
    bit radio_open = 1'b0;
    int radio_words = 0;
    logic [63:0] radio_link = '0;
    int radio_decision = 0;
    int radio_offer = -1;
    real radio_time = 0.0;
    logic [63:0] radio_slot_words [32];
    bit window_open = 1'b0;
    longint window_words = 0;
    logic [15:0] last_end_block = '0;
    int last_end_slot = 0;
    int radio_packets = 0;
    int radio_taken_words = 0;
    int fiber_taken_words = 0;

    function automatic void radio_begin(logic [63:0] word, real now);
        int region;
        int r;
        int index;
        radio_open = 1'b1;
        radio_words = 1;
        radio_link = word;
        radio_time = now;
        radio_offer = -1;
        region = link_ambiguity(word, now);
        r = int'(word[1:0]);

        // the block whose turnover is open: held, and what the region shows now narrows the first stored packet
        if (link_valid(word) && turnover_open[r] && word[15:0] == turnover_block[r]) begin
            index = turnover_hold(r, word);
            current_open = 1'b0;
            radio_decision = UNDECIDED;
            if (region == REGION_HELD && turnover_low[r] <= index) turnover_low[r] = index + 1;
            if (region == REGION_FREE && turnover_high[r] > index) turnover_high[r] = index;
            turnover_settle(r);
            return;
        end
        if (region == REGION_EITHER && turnover_open[r]) begin
            fail(G_CASE, $sformatf("packet of block %0d arrives while the turnover of region %0d to block %0d is open",
                                   word[15:0], r, turnover_block[r]));
        end else if (region == REGION_EITHER) begin
            turnover_begin(r, word[15:0]);
            void'(turnover_hold(r, word));
            current_open = 1'b0;
            radio_decision = UNDECIDED;
            return;
        end
        radio_decision = blk_link(word);
    endfunction

    function automatic void radio_word(logic [63:0] word);
        int w;
        int r;
        radio_words++;
        w = radio_words - 2;
        if (w >= 32) return;
        radio_slot_words[w] = word;
        if (radio_decision != STORE && radio_decision != UNDECIDED || radio_link[19:16] >= 4'd8) return;
        if (w == 0) begin
            radio_offer = new_offer(RADIO, word, radio_time);
            r = int'(radio_link[1:0]);
            if (radio_decision == UNDECIDED) begin
                offer_turnover[radio_offer] = r;
                offer_turnover_index[radio_offer] = turnover_count[r] - 1;
                turnover_offer[r][turnover_count[r] - 1] = radio_offer;
            end else begin
                attach_region(radio_offer, r);
            end
        end else if (radio_offer >= 0) begin
            offer_word[radio_offer][w] = word;
            offer_sampled[radio_offer] = w + 1;
        end
    endfunction

    function automatic void radio_finish(bit good, real now);
        int r;
        int stored;
        radio_open = 1'b0;
        radio_packets++;
        last_end_block = radio_link[15:0];
        last_end_slot = int'(radio_link[19:16]);
        if (radio_offer >= 0) begin
            stored = radio_words - 1 > 32 ? 32 : radio_words - 1;
            offer_port_done[radio_offer] = 1'b1;
            offer_port_good[radio_offer] = good;
            if (stored < copy_count(offer_word[radio_offer][0][15:0])) offer_may_cut[radio_offer] = 1'b1;
            if (good) oblige(radio_offer);
        end
        if (radio_decision == STORE && good) begin
            r = int'(radio_link[1:0]);
            for (int w = 0; w < 32; w++) region_words[r][int'(radio_link[19:16])][w] = radio_slot_words[w];
        end
        r = int'(radio_link[1:0]);
        if (radio_decision == UNDECIDED && turnover_open[r] && turnover_count[r] > 0) begin
            turnover_ended[r][turnover_count[r] - 1] = 1'b1;
            turnover_good[r][turnover_count[r] - 1] = good;
            turnover_any_word[r][turnover_count[r] - 1] = radio_words > 1;
            for (int w = 0; w < 32; w++) turnover_words[r][turnover_count[r] - 1][w] = radio_slot_words[w];
            if (good) blk_close_earlier(radio_link[15:0]);
        end
        blk_end(good, radio_words > 1);
    endfunction

    always @(posedge clk_rxa) begin
        real now;
        now = $realtime;
        if (!(rst_rxa_n && rst_core_n)) rxa_edges = 0;
        else if (rxa_edges < 3) rxa_edges++;
        if (!finished) blk_poll(now);
        if (rxa_edges < 3) begin
            // the reset empties the radio FIFO, so the copy may lose words that the port had already taken
            if (radio_open && radio_offer >= 0) offer_may_cut[radio_offer] = 1'b1;
            if (radio_open) radio_finish(1'b0, now);
        end else if (rxa_valid) begin
            if (trace)
                $display("%0.3f rxa %h start %0d end %0d error %0d", now, rxa_data, rxa_start, rxa_end, rxa_error);
            radio_taken_words++;
            if (window_open) window_words++;
            if (rxa_start) begin
                if (radio_open) radio_finish(1'b0, now);
                radio_begin(rxa_data, now);
            end else if (radio_open) begin
                radio_word(rxa_data);
            end
            if (rxa_end && radio_open) radio_finish(!rxa_error && radio_words == 33, now);
        end
        if (close_queue.size() > 0) process_closes(now);
    end

    // fiber port

    int rxb_edges = 0;
    bit fiber_open = 1'b0;
    int fiber_offer = -1;
    int fiber_words = 0;
    int fiber_packets = 0;

    function automatic void fiber_finish(bit good, bit cut, logic [2:0] empty);
        int id;
        fiber_open = 1'b0;
        fiber_packets++;
        id = fiber_offer;
        offer_port_done[id] = 1'b1;
        offer_port_good[id] = good && !cut;
        offer_port_words[id] = fiber_words;
        offer_port_empty[id] = empty;
        if (cut) offer_may_cut[id] = 1'b1;
        if (good && !cut) begin
            if (offer_room[id]) fiber_received_maybe++;
            else fiber_received++;
            oblige(id);
        end
    endfunction

    always @(posedge clk_rxb) begin
        real now;
        now = $realtime;
        if (!(rst_rxb_n && rst_core_n)) rxb_edges = 0;
        else if (rxb_edges < 3) rxb_edges++;
        if (rxb_edges < 3) begin
            if (fiber_open) fiber_finish(1'b0, 1'b1, 3'd0);
        end else if (rxb_valid) begin
            if (trace) $display("%0.3f rxb %h start %0d end %0d error %0d empty %0d", now, rxb_data, rxb_start, rxb_end,
                                rxb_error, rxb_empty);
            fiber_taken_words++;
            if (window_open) window_words++;
            if (rxb_start) begin
                if (fiber_open) fiber_finish(1'b0, 1'b1, 3'd0);
                fiber_open = 1'b1;
                fiber_words = 1;
                fiber_offer = new_offer(FIBER, rxb_data, now);
            end else if (fiber_open) begin
                if (fiber_words < 32) begin
                    offer_word[fiber_offer][fiber_words] = rxb_data;
                    offer_sampled[fiber_offer] = fiber_words + 1;
                end
                fiber_words++;
            end
            if (rxb_end && fiber_open) fiber_finish(!rxb_error, 1'b0, rxb_empty);
        end
    end

    // decoder: credits, and the egress scoreboard

    int decoder_capacity = 64;
    int decoder_delay = 3;
    bit decoder_manual = 1'b0;
    bit decoder_early_credit = 1'b0;
    int credit_backlog = 0;
    int return_due [$];
    int dec_cycle = 0;
    int dec_edges = 0;
    int dec_low_edges = 0;
    int dec_hold_edges = 0;
    int credits_total = 0;
    int credits_before = 0;
    int words_total = 0;
    int words_ever = 0;
    real dec_edge_time = 0.0;
    bit checks_on = 1'b0;
    int current_copy [3];
    int current_index [3];

    always @(posedge clk_dec) begin
        dec_edge_time = $realtime;
        // the credit count clears at the third edge after rst_dec_n falls, and words may leave before it
        if (!rst_dec_n) begin
            dec_edges = 0;
            if (dec_low_edges < 3) dec_low_edges++;
            if (dec_low_edges >= 3) begin
                credits_total = 0;
                credits_before = 0;
                words_total = 0;
            end
            if (!decoder_manual) credit_backlog = decoder_capacity;
            return_due.delete();
        end else begin
            dec_low_edges = 0;
            if (dec_edges < 3) dec_edges++;
            credits_before = credits_total;
            if (dec_edges == 3 && dec_credit) credits_total++;
        end
        if (!(rst_dec_n && rst_core_n)) begin
            if (dec_hold_edges < 10) dec_hold_edges++;
            // A held egress FIFO discards the copies in delivery. The next word of each source must be a start word.
            if (dec_hold_edges == 3) begin
                /*verilator unroll_disable*/
                for (int s = 0; s < 3; s++) begin
                    if (current_copy[s] >= 0) resolve(current_copy[s], CUT);
                    current_copy[s] = -1;
                end
            end
            if (dec_hold_edges >= 3) held_epoch = epoch;
        end else begin
            dec_hold_edges = 0;
        end
    end

    function automatic void decoder_resume();
        decoder_manual = 1'b0;
        credit_backlog = decoder_capacity - (credits_total - words_total) - return_due.size();
        while (credit_backlog < 0 && return_due.size() > 0) begin
            void'(return_due.pop_back());
            credit_backlog++;
        end
        if (credit_backlog < 0) credit_backlog = 0;
    endfunction

    function automatic int expected_count(int id);
        if (offer_source[id] == FIBER) return offer_port_done[id] && !offer_may_cut[id] ? offer_port_words[id] : -1;
        return copy_count(offer_word[id][0][15:0]);
    endfunction

    function automatic int expected_empty(int id);
        if (offer_source[id] == FIBER) return int'(offer_port_empty[id]);
        return copy_empty(offer_word[id][0][15:0]);
    endfunction

    function automatic string offer_name(int id);
        string source;
        source = offer_source[id] == RADIO ? "radio" : (offer_source[id] == FIBER ? "fiber" : "rebuilt");
        return $sformatf("%s copy %0d (feed %h seq %0d)", source, id, offer_word[id][0][63:48],
                         offer_word[id][0][47:16]);
    endfunction

    function automatic int match_copy(int source, logic [63:0] header);
        int found;
        int id;
        found = -1;
        for (int i = 0; i < queued(source) && found < 0; i++) begin
            id = queued_at(source, i);
            if (offer_word[id][0] == header && !offer_must_drop[id]) found = i;
        end
        if (found < 0) begin
            for (int i = 0; i < queued(source) && found < 0; i++) begin
                id = queued_at(source, i);
                if (offer_word[id][0] == header) found = i;
            end
            if (found < 0) return -1;
            fail(G_EGRESS, $sformatf("%s was delivered but must be dropped at its header", offer_name(id)));
        end
        /*verilator unroll_disable*/
        for (int i = 0; i < found; i++) begin
            id = dequeue(source);
            if (offer_turnover[id] >= 0) turnover_passed(id);
            else if (offer_strict[id] && !offer_may_miss[id] && offer_state[id] == PENDING)
                fail(G_EGRESS, $sformatf("%s is missing", offer_name(id)));
            resolve(id, DROPPED);
        end
        id = dequeue(source);
        if (offer_turnover[id] >= 0) turnover_delivered(id);
        return id;
    endfunction

    function automatic void record_latency(int id);
        real latency;
        latency = dec_edge_time - offer_reference[id];
        if (passthrough_every && offer_source[id] != REBUILT) begin
            passthrough_probes++;
            if (latency > worst_passthrough) worst_passthrough = latency;
            if (latency > PASSTHROUGH_LIMIT)
                fail(G_LATENCY, $sformatf("pass-through latency %0.3f ns of %s", latency, offer_name(id)));
            else pass(G_LATENCY);
        end
        if (offer_rebuild_probe[id]) begin
            rebuild_probes++;
            if (latency > worst_rebuild) worst_rebuild = latency;
            if (latency > REBUILD_LIMIT)
                fail(G_LATENCY, $sformatf("rebuild latency %0.3f ns of %s", latency, offer_name(id)));
            else pass(G_LATENCY);
        end
    endfunction

    function automatic void end_copy(int id, int count);
        int full;
        int channel;
        bit expect_good;
        logic [31:0] seq;
        longint key;
        full = expected_count(id);
        seq = offer_word[id][0][47:16];
        copies_checked++;
        if (offer_source[id] == RADIO && !offer_port_done[id])
            fail(G_EGRESS, $sformatf("%s ended before its slot's last word reached the port", offer_name(id)));
        if (offer_source[id] == FIBER && !offer_port_done[id] && !dec_error)
            fail(G_EGRESS, $sformatf("%s ended good before its last word reached the port", offer_name(id)));
        if (full < 0 || count < full) begin
            if (!dec_error)
                fail(G_EGRESS, $sformatf("%s ended after %0d words without dec_error", offer_name(id), count));
            else if (!offer_may_cut[id] && !offer_may_miss[id] && !offer_room[id])
                fail(G_EGRESS, $sformatf("%s cut after %0d of %0d words", offer_name(id), count, full));
            else pass(G_EGRESS);
            if (offer_epoch[id] == epoch && offer_source[id] == FIBER) begin
                if (offer_may_cut[id]) drop_maybe++;
                else if (offer_room[id]) drop_sure++;
            end
            resolve(id, ENDED);
            return;
        end
        // a fiber copy that the egress cuts at its last word ends on that word with dec_error and dec_empty 0
        if (int'(dec_empty) != expected_empty(id) &&
            !(offer_source[id] == FIBER && offer_room[id] && dec_error && dec_empty == 3'd0))
            fail(G_EGRESS, $sformatf("%s dec_empty %0d, expected %0d", offer_name(id), dec_empty, expected_empty(id)));
        if (!offer_port_good[id] || offer_epoch[id] != epoch) begin
            if (!dec_error && offer_epoch[id] == epoch)
                fail(G_EGRESS, $sformatf("%s is bad but ended good", offer_name(id)));
            else pass(G_EGRESS);
            resolve(id, ENDED);
            return;
        end
        channel = int'(dec_channel);
        key = key_of(channel, seq, epoch);
        expect_good = win_end(channel, seq, 1'b0);
        if (!dec_error) begin
            good_copies++;
            if (good_count.exists(key)) good_count[key]++;
            else good_count[key] = 1;
            if (!expect_good && good_count[key] == 1 && overtaken(channel, seq)) begin
                pass(G_EGRESS);
            end else if (!expect_good) begin
                fail(G_EGRESS, $sformatf("%s ended good but is a second or late copy", offer_name(id)));
                lost_extra++;
            end else begin
                void'(win_end(channel, seq, 1'b1));
                pass(G_EGRESS);
            end
        end else if (expect_good) begin
            if (offer_room[id]) drop_sure++;
            else fail(G_EGRESS, $sformatf("%s is the first good copy but ended with dec_error", offer_name(id)));
        end else begin
            pass(G_EGRESS);
        end
        resolve(id, ENDED);
    endfunction

    // once a copy of a block that reuses a region has started, no word of the block before it may follow
    function automatic void region_order(int id);
        int r;
        r = offer_region[id];
        if (r < 0 || offer_epoch[id] != epoch) return;
        if (offer_generation[id] > region_seen_generation[r]) region_seen_generation[r] = offer_generation[id];
        else if (offer_generation[id] < region_seen_generation[r])
            fail(G_EGRESS, $sformatf("%s reaches the egress after a copy of the block that took its region",
                                     offer_name(id)));
        else pass(G_EGRESS);
    endfunction

    function automatic void egress_word();
        int source;
        int id;
        int index;
        int full;
        bit truncated_end;
        bit filler_end;
        bit spare_end;
        source = int'(dec_source);
        if (source == 3) begin
            fail(G_EGRESS, "dec_source 3 sent");
            return;
        end
        if (dec_start) begin
            if (current_copy[source] >= 0) begin
                id = current_copy[source];
                if (!offer_may_miss[id]) fail(G_EGRESS, $sformatf("%s has no end word", offer_name(id)));
                resolve(id, CUT);
            end
            id = match_copy(source, dec_data);
            if (id < 0) begin
                fail(G_EGRESS, $sformatf("unexpected copy of source %0d, header %h, channel %0d", source, dec_data,
                                         dec_channel));
                current_copy[source] = -2;
            end else begin
                if (offer_epoch[id] < held_epoch)
                    fail(G_EGRESS, $sformatf("%s was sampled before a core reset and starts after the egress hold",
                                             offer_name(id)));
                current_copy[source] = id;
                current_index[source] = 0;
                offer_state[id] = ACTIVE;
                record_latency(id);
                region_order(id);
            end
        end else if (current_copy[source] == -1) begin
            fail(G_EGRESS, $sformatf("word of source %0d outside a copy", source));
            return;
        end
        if (current_copy[source] == -2) begin
            if (dec_end) current_copy[source] = -1;
            return;
        end
        id = current_copy[source];
        index = current_index[source];
        current_index[source]++;
        offer_observed[id] = index + 1;
        full = expected_count(id);
        if (index >= 32) begin
            fail(G_EGRESS, $sformatf("%s longer than 32 words", offer_name(id)));
            if (dec_end) current_copy[source] = -1;
            return;
        end
        truncated_end = dec_end && dec_error && (full < 0 || index + 1 < full);

        // a radio slot cut after every stored word left ends its copy with one all-zero word, and so do every
        // radio or rebuilt copy of one word and a fiber copy whose packet was cut after its last word left
        spare_end = source != FIBER && full == 1;
        filler_end = dec_end && dec_error && source == RADIO && offer_may_cut[id] && index >= offer_sampled[id];
        if (source == FIBER && offer_may_cut[id] && offer_port_done[id] && index >= offer_port_words[id])
            filler_end = dec_end && dec_error;
        if (spare_end && index == 1) filler_end = dec_end;
        if (filler_end && (dec_data != 64'h0 || dec_empty != 3'd0))
            fail(G_EGRESS, $sformatf("%s end word %h with dec_empty %0d, expected zero and 0", offer_name(id),
                                     dec_data, dec_empty));
        if (spare_end && index == 0 && dec_end && !dec_error)
            fail(G_EGRESS, $sformatf("%s ended good on its only word, without the all-zero end word",
                                     offer_name(id)));
        if (!truncated_end && !filler_end) begin
            if (index >= offer_sampled[id])
                fail(G_EGRESS, $sformatf("%s word %0d at the egress before the port took it", offer_name(id), index));
            else if (dec_data != offer_word[id][index])
                fail(G_EGRESS, $sformatf("%s word %0d is %h, expected %h", offer_name(id), index, dec_data,
                                         offer_word[id][index]));
            else pass(G_EGRESS);
        end
        if (int'(dec_channel) != offer_channel[id] && int'(dec_channel) != offer_channel_alt[id])
            fail(G_EGRESS, $sformatf("%s word %0d on channel %0d, expected %0d", offer_name(id), index, dec_channel,
                                     offer_channel[id]));
        if (!dec_end) begin
            if (dec_empty != 3'd0 || dec_error)
                fail(G_EGRESS, $sformatf("%s word %0d has dec_empty %0d dec_error %0d before its end", offer_name(id),
                                         index, dec_empty, dec_error));
            if (full > 0 && index + 1 >= full + int'(spare_end))
                fail(G_EGRESS, $sformatf("%s word %0d should be the last", offer_name(id), index));
        end else begin
            current_copy[source] = -1;
            region_order(id);
            end_copy(id, filler_end ? index : index + 1);
        end
    endfunction

    always @(negedge clk_dec) begin
        dec_cycle++;
        if (checks_on) begin
            if (scan_out != 16'h0) fail(G_SCAN, $sformatf("scan_out %h with test_mode low", scan_out));
            if (dec_valid) begin
                if (trace) $display("%0.3f dec %h source %0d channel %0d start %0d end %0d error %0d empty %0d",
                                    dec_edge_time, dec_data, dec_source, dec_channel, dec_start, dec_end, dec_error,
                                    dec_empty);
                words_total++;
                words_ever++;
                if (words_total > credits_before)
                    fail(G_CREDIT, $sformatf("word sent without a credit (%0d words, %0d credits)", words_total,
                                             credits_before));
                if (dec_hold_edges >= 3) fail(G_RESET, "egress word while the egress FIFO is held in reset");
                egress_word();
                return_due.push_back(dec_cycle + decoder_delay);
            end
        end
        while (return_due.size() > 0 && return_due[0] <= dec_cycle && !decoder_manual) begin
            void'(return_due.pop_front());
            credit_backlog++;
        end
        dec_credit = 1'b0;
        if (rst_dec_n && dec_edges >= 2 && credit_backlog > 0) begin
            dec_credit = 1'b1;
            credit_backlog--;
        end
        if (rst_dec_n && dec_edges == 1 && decoder_early_credit) begin
            dec_credit = 1'b1;
            decoder_early_credit = 1'b0;
        end
    end

    // AHB-Lite manager

    typedef struct packed {
        logic [15:0] id;
        logic [11:0] addr;
        logic write;
        logic [2:0] size;
        logic [1:0] trans;
        logic sel;
        logic force_low;
        logic [31:0] wdata;
        logic [2:0] expect_kind;
        logic [31:0] rmask;
        logic [31:0] rdata;
        logic [7:0] at_core_edge;
        logic range;
        logic [31:0] low;
        logic [31:0] high;
        logic flush;
    } ahb_request_t;

    ahb_request_t ahb_queue [$];
    int ahb_count = 0;
    bit ahb_done [MAX_AHB];
    bit ahb_error_seen [MAX_AHB];
    logic [31:0] ahb_value [MAX_AHB];
    real ahb_end_time [MAX_AHB];
    bit address_valid = 1'b0;
    ahb_request_t address_phase;
    bit data_valid = 1'b0;
    ahb_request_t data_phase;
    int data_id = -1;
    int data_expect = 0;
    int data_max_wait = 0;
    int data_waits = 0;
    bit data_error_cycle = 1'b0;
    bit next_ready = 1'b1;
    bit next_resp = 1'b0;
    logic [31:0] next_rdata = '0;
    int h_edges = 0;
    int h_low_edges = 0;
    int h_fall_edges = 10;
    int h_core_edges = 0;
    int h_core_at_edge = 0;
    int h_core_low_edges = 0;
    int h_core_low_at_edge = 0;
    int h_edges_at_edge = 0;
    int h_cycle = 0;
    int last_config_write = -1000;
    int last_config_reset = -1000;
    int ahb_transfers = 0;
    real h_edge_time = 0.0;

    always @(posedge hclk) begin
        h_cycle++;
        h_edge_time = $realtime;
        if (!hresetn) begin
            h_edges = 0;
            if (h_low_edges < 10) h_low_edges++;
            if (h_low_edges == 1) h_fall_edges = 0;
        end else begin
            h_low_edges = 0;
            if (h_edges < 3) h_edges++;
        end
        if (!rst_core_n) h_core_edges = 0;
        else if (h_core_edges < 1000) h_core_edges++;
        if (rst_core_n) h_core_low_edges = 0;
        else if (h_core_low_edges < 1000) h_core_low_edges++;
        h_core_low_at_edge = h_core_low_edges;
        if (h_core_edges == 1 || h_edges == 1) last_config_reset = h_cycle;
        h_core_at_edge = h_core_edges;
        h_edges_at_edge = h_edges;
        if (h_fall_edges < 10) h_fall_edges++;
    end

    function automatic bit is_counter(logic [11:0] addr);
        return addr == A_RECEIVED || addr == A_REBUILT || addr == A_UNRECOVERABLE || addr == A_DROPPED ||
               addr == A_FIBER_LATE;
    endfunction

    function automatic void ahb_complete(ahb_request_t request);
        int id;
        id = int'(request.id);
        if (trace) $display("%0.3f ahb done %0d addr %h write %0d resp %0d waits %0d rdata %h", $realtime, id,
                            request.addr, request.write, next_resp, data_waits, next_rdata);
        ahb_done[id] = 1'b1;
        ahb_error_seen[id] = next_resp;
        ahb_value[id] = next_rdata;
        ahb_end_time[id] = h_edge_time;
        ahb_transfers++;
        if (data_expect == EXP_ERROR) begin
            if (!next_resp || !data_error_cycle || data_waits != 1)
                fail(G_AHB, $sformatf("transfer %0d to %h: expected a two-cycle ERROR response (resp %0d, waits %0d)",
                                      id, request.addr, next_resp, data_waits));
            else pass(G_AHB);
        end else if (data_expect == EXP_WAIT_ERROR) begin
            if (!next_resp || !data_error_cycle || data_waits < 2)
                fail(G_AHB, $sformatf("transfer %0d to %h: expected ERROR after a wait state (resp %0d, waits %0d)",
                                      id, request.addr, next_resp, data_waits));
            else pass(G_AHB);
        end else if (data_expect == EXP_OKAY) begin
            if (next_resp || data_error_cycle)
                fail(G_AHB, $sformatf("transfer %0d to %h: ERROR response, expected OKAY", id, request.addr));
            else if (data_waits > data_max_wait)
                fail(G_AHB, $sformatf("transfer %0d to %h: %0d wait states, at most %0d", id, request.addr,
                                      data_waits, data_max_wait));
            else if (!request.write && ((next_rdata ^ request.rdata) & request.rmask) != 0)
                fail(G_AHB, $sformatf("read of %h returned %h, expected %h (mask %h)", request.addr, next_rdata,
                                      request.rdata, request.rmask));
            else pass(G_AHB);
        end else begin
            if (data_waits > 16 + 1) fail(G_AHB, $sformatf("transfer %0d to %h: %0d wait states", id, request.addr,
                                                          data_waits));
            if (next_resp && (!data_error_cycle))
                fail(G_AHB, $sformatf("transfer %0d: ERROR without its first cycle", id));
        end
        if (request.range && data_expect == EXP_OKAY && !next_resp) begin
            if (next_rdata < request.low || next_rdata > request.high)
                fail(G_COUNTER, $sformatf("counter %h reads %0d, expected %0d to %0d", request.addr, next_rdata,
                                          request.low, request.high));
            else pass(G_COUNTER);
        end
        if (request.flush && !next_resp) begin
            map_settling = 1'b0;
            core_timeout = int'(cfg_timeout);
            for (int i = 0; i < 16; i++) core_map_old[i] = core_map[i];
        end
        if (request.write && !is_counter(request.addr) && !next_resp) last_config_write = h_cycle;
    endfunction

    function automatic void ahb_take(ahb_request_t request);
        bit counter;
        bit config_register;
        data_valid = 1'b1;
        data_phase = request;
        data_id = int'(request.id);
        data_waits = 0;
        data_error_cycle = 1'b0;
        counter = is_counter(request.addr);
        config_register = request.addr < 12'h040 || request.addr == A_TIMEOUT;
        data_expect = int'(request.expect_kind);
        if (trace) $display("%0.3f ahb take %0d addr %h write %0d core edge %0d", $realtime, request.id, request.addr,
                            request.write, h_core_at_edge);
        // A read taken at the third edge after rst_core_n rises may get either answer, see the report.
        if (data_expect == EXP_AUTO) begin
            data_expect = EXP_OKAY;
            if (counter && !request.write && h_core_at_edge <= 2) data_expect = EXP_ERROR;
            if (counter && !request.write && h_core_at_edge == 3) data_expect = EXP_ANY;
            if (counter && !request.write && (h_core_low_at_edge == 1 || h_core_low_at_edge == 2))
                data_expect = EXP_WAIT_ERROR;
        end
        if (counter && !request.write) data_max_wait = 16;
        else if (request.write && config_register &&
                 (h_cycle - last_config_write < 24 || h_cycle - last_config_reset < 24)) data_max_wait = 40;
        else data_max_wait = 0;
    endfunction

    always @(negedge hclk) begin
        // the edge that has just passed
        if (h_edges_at_edge == 3) begin
            if (data_valid) begin
                if (next_ready) begin
                    ahb_complete(data_phase);
                    data_valid = 1'b0;
                end else begin
                    data_waits++;
                    if (next_resp) data_error_cycle = 1'b1;
                    else if (data_error_cycle) fail(G_AHB, "hresp fell before hreadyout rose");
                    if (data_waits > 48) begin
                        fail(G_AHB, $sformatf("transfer %0d to %h never completed", data_phase.id, data_phase.addr));
                        ahb_done[int'(data_phase.id)] = 1'b1;
                        data_valid = 1'b0;
                    end
                end
            end
            if (next_ready && address_valid) begin
                if (address_phase.sel && address_phase.trans[1] && !address_phase.force_low) ahb_take(address_phase);
                else ahb_done[int'(address_phase.id)] = 1'b1;
                address_valid = 1'b0;
            end else if (address_valid && address_phase.force_low) begin
                ahb_done[int'(address_phase.id)] = 1'b1;
                address_valid = 1'b0;
            end
        end else begin
            if (data_valid) ahb_done[int'(data_phase.id)] = 1'b1;
            data_valid = 1'b0;
            if (address_valid) ahb_done[int'(address_phase.id)] = 1'b1;
            address_valid = 1'b0;
        end

        // What the next edge will see. A pulse of hresetn shorter than two hclk periods can rise before the
        // subordinate enters reset at its third edge after the fall, and a transfer taken before then may still be
        // waiting, so the bus is known idle after the rise only from that third edge.
        next_ready = hready;
        next_resp = hresp;
        next_rdata = hrdata;
        if (checks_on && !data_valid &&
            (h_edges_at_edge == 3 || h_low_edges >= 3 || hresetn && h_edges_at_edge < 3 && h_fall_edges >= 3)) begin
            if (!hreadyout || hresp)
                fail(G_AHB, $sformatf("idle bus shows hreadyout %0d hresp %0d", hreadyout, hresp));
        end

        // drive the address phase for the next edge
        hready_force_low = 1'b0;
        if (!address_valid && ahb_queue.size() > 0 &&
            (hresetn && h_edges >= 2 || ahb_queue[0].expect_kind == 3'(EXP_PROBE))) begin
            if (ahb_queue[0].at_core_edge == 0 ||
                rst_core_n && h_core_edges == int'(ahb_queue[0].at_core_edge) - 1) begin
                address_phase = ahb_queue[0];
                ahb_queue.delete(0);
                address_valid = 1'b1;
            end
        end
        if (address_valid) begin
            hsel = address_phase.sel;
            haddr = address_phase.addr;
            htrans = address_phase.trans;
            hwrite = address_phase.write;
            hsize = address_phase.size;
            hready_force_low = address_phase.force_low;
        end else begin
            hsel = rnd(4) == 0;
            haddr = 12'(rnd(4096));
            htrans = rnd(2) == 0 ? 2'b00 : 2'b01;
            hwrite = rnd(2) == 0;
            hsize = 3'(rnd(8));
        end
        hwdata = data_valid && data_phase.write ? data_phase.wdata : 32'(rnd64());
    end

    function automatic int ahb_issue(ahb_request_t request);
        int id;
        id = ahb_count % MAX_AHB;
        ahb_count++;
        ahb_done[id] = 1'b0;
        request.id = 16'(id);
        ahb_queue.push_back(request);
        return id;
    endfunction

    function automatic int ahb_push(logic [11:0] addr, bit write, logic [31:0] wdata, int expect_kind,
                                    logic [31:0] rdata = 32'h0, logic [31:0] rmask = 32'h0, logic [2:0] size = 3'd2,
                                    logic [1:0] trans = 2'b10, bit sel = 1'b1, bit force_low = 1'b0,
                                    int at_core_edge = 0);
        ahb_request_t request;
        request = '0;
        request.addr = addr;
        request.write = write;
        request.size = size;
        request.trans = trans;
        request.sel = sel;
        request.force_low = force_low;
        request.wdata = wdata;
        request.expect_kind = 3'(expect_kind);
        request.rmask = rmask;
        request.rdata = rdata;
        request.at_core_edge = 8'(at_core_edge);
        return ahb_issue(request);
    endfunction

    task automatic ahb_wait(int id);
        int guard;
        guard = 0;
        while (!ahb_done[id] && guard < 400) begin
            @(negedge hclk);
            guard++;
        end
        if (!ahb_done[id]) fail(G_AHB, $sformatf("transfer %0d not issued", id));
    endtask

    task automatic ahb_sync();
        int guard;
        guard = 0;
        while ((ahb_queue.size() > 0 || address_valid || data_valid) && guard < 4000) begin
            @(negedge hclk);
            guard++;
        end
    endtask

    function automatic void ahb_write(logic [11:0] addr, logic [31:0] data, int expect_kind = EXP_OKAY);
        void'(ahb_push(addr, 1'b1, data, expect_kind));
    endfunction

    function automatic void ahb_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
        void'(ahb_push(addr, 1'b0, 32'h0, EXP_OKAY, expected, mask));
    endfunction

    // configuration: the core's view stays uncertain until a later write proves the transfer done

    function automatic void config_flush();
        ahb_request_t request;
        request = '0;
        request.addr = A_TIMEOUT;
        request.write = 1'b1;
        request.size = 3'd2;
        request.trans = 2'b10;
        request.sel = 1'b1;
        request.wdata = 32'(cfg_timeout);
        request.expect_kind = 3'(EXP_OKAY);
        request.flush = 1'b1;
        void'(ahb_issue(request));
    endfunction

    // copies already offered may meet their header check after the change, so either map may apply to them
    function automatic void map_changed();
        int channel;
        foreach (unresolved[j]) begin
            channel = map_lookup(offer_word[j][0][63:48], 1'b0);
            if (channel != offer_channel[j]) begin
                offer_channel_alt[j] = channel;
                offer_strict[j] = 1'b0;
                release_obligation(j);
            end
        end
    endfunction

    // after a reset the registers reach the core without a write, within the time given
    task automatic map_settles(real delay);
        fork
            begin
                #(delay);
                map_settling = 1'b0;
                core_timeout = int'(cfg_timeout);
                for (int i = 0; i < 16; i++) core_map_old[i] = core_map[i];
            end
        join_none
    endtask

    // hresetn returns every configuration register to its reset value. The core keeps the map that it had before
    // the settling began until the reset values reach it, so a second pulse leaves that map as the old one.
    function automatic void config_reset();
        for (int i = 0; i < 16; i++) begin
            if (!map_settling) core_map_old[i] = core_map[i];
            cfg_map[i] = 32'h0;
            core_map[i] = 32'h0;
        end
        cfg_timeout = 20'd4096;
        map_settling = 1'b1;
        map_changed();
    endfunction

    function automatic void config_write(logic [11:0] addr, logic [31:0] data, bit flush = 1'b1);
        if (!map_settling) for (int i = 0; i < 16; i++) core_map_old[i] = core_map[i];
        map_settling = 1'b1;
        ahb_write(addr, data);
        if (addr < 12'h040) begin
            cfg_map[addr[5:2]] = data & 32'h8000_FFFF;
            core_map[addr[5:2]] = cfg_map[addr[5:2]];
        end
        if (addr == A_TIMEOUT) cfg_timeout = data[19:0];
        map_changed();
        if (flush) config_flush();
    endfunction

    function automatic void map_all();
        /*verilator unroll_disable*/
        for (int c = 0; c < 16; c++) config_write(12'(4 * c), {1'b1, 15'h0, feed_of[c]}, c == 15);
    endfunction

    // counters, read with a range that the manager checks

    function automatic void check_counter(logic [11:0] addr, int low, int high);
        void'(counter_read(addr, low, high));
    endfunction

    function automatic int counter_read(logic [11:0] addr, int low, int high);
        ahb_request_t request;
        request = '0;
        request.addr = addr;
        request.size = 3'd2;
        request.trans = 2'b10;
        request.sel = 1'b1;
        request.expect_kind = 3'(EXP_AUTO);
        request.range = 1'b1;
        request.low = 32'(low);
        request.high = 32'(high);
        return ahb_issue(request);
    endfunction

    int dropped_read = 0;
    int late_read = 0;
    int discarded_low = 0;
    int discarded_high = 0;

    function automatic void check_counters(string label);
        int received_low;
        int received_high;
        int dropped_low;
        int dropped_high;
        if (turnover_pending() > 0)
            fail(G_CASE, $sformatf("%0d packets still wait for their region turnover at a counter read",
                                   turnover_pending()));
        received_low = model_received + fiber_received;
        received_high = received_low + fiber_received_maybe;
        check_counter(A_RECEIVED, received_low, received_high);
        check_counter(A_REBUILT, model_rebuilt, model_rebuilt);
        check_counter(A_UNRECOVERABLE, model_unrecoverable, model_unrecoverable);
        dropped_low = model_dropped + drop_sure;
        dropped_high = dropped_low + drop_maybe + shared_sure + shared_maybe;
        discarded_low = dropped_low + late_sure + shared_sure;
        discarded_high = discarded_low + drop_maybe + shared_maybe;
        dropped_read = counter_read(A_DROPPED, dropped_low, dropped_high);
        late_read = counter_read(A_FIBER_LATE, late_sure, late_sure + late_maybe);
        $display("COUNTERS %s: received %0d..%0d rebuilt %0d unrecoverable %0d dropped %0d..%0d fiber late %0d..%0d",
                 label, received_low, received_high, model_rebuilt, model_unrecoverable, dropped_low, dropped_high,
                 late_sure, late_sure + late_maybe);
    endfunction

    // every copy discarded without delivery is in exactly one of the two counts
    function automatic void check_discarded(string label);
        int total;
        if (!ahb_done[dropped_read] || !ahb_done[late_read] || ahb_error_seen[dropped_read] ||
            ahb_error_seen[late_read])
            return;
        total = int'(ahb_value[dropped_read]) + int'(ahb_value[late_read]);
        $display("COUNTERS %s: dropped and fiber late %0d, expected %0d..%0d", label, total, discarded_low,
                 discarded_high);
        if (total < discarded_low || total > discarded_high)
            fail(G_COUNTER, $sformatf("dropped and fiber late add up to %0d, expected %0d to %0d", total,
                                      discarded_low, discarded_high));
    endfunction

    // waiting

    task automatic wait_ports();
        while (port_backlog(0) > 0 || port_backlog(1) > 0 || radio_open || fiber_open) @(negedge clk_rxa);
    endtask

    function automatic int strict_waiting();
        int count;
        count = 0;
        foreach (unresolved[j]) if (offer_strict[j] && !offer_may_miss[j] && offer_turnover[j] < 0) count++;
        for (int s = 0; s < 3; s++) if (current_copy[s] >= 0) count++;
        return count;
    endfunction

    task automatic settle(real extra = 200.0, real limit = 3000.0);
        real start;
        wait_ports();
        start = $realtime;
        while (strict_waiting() > 0 && $realtime - start < limit) #10;
        #(extra);
        foreach (unresolved[j]) begin
            if (offer_strict[j] && !offer_may_miss[j] && offer_state[j] == PENDING && offer_turnover[j] < 0 &&
                $realtime - offer_reference[j] > limit) begin
                fail(G_EGRESS, $sformatf("%s was never delivered", offer_name(j)));
                resolve(j, DROPPED);
            end
        end
    endtask

    function automatic void resolve_all();
        int id;
        /*verilator unroll_disable*/
        for (int s = 0; s < 3; s++) begin
            while (queued(s) > 0) begin
                id = dequeue(s);
                if (offer_state[id] != PENDING) continue;
                if (offer_turnover[id] >= 0) begin
                    turnover_passed(id);
                    continue;
                end
                if (offer_strict[id] && !offer_may_miss[id])
                    fail(G_EGRESS, $sformatf("%s was never delivered", offer_name(id)));
                else if (!offer_may_miss[id] && !offer_room[id] && offer_epoch[id] == epoch &&
                         offer_channel[id] >= 0 && offer_channel[id] == offer_channel_alt[id] &&
                         !win_drop(offer_channel[id], offer_word[id][0][47:16]))
                    fail(G_EGRESS, $sformatf("%s was dropped without cause", offer_name(id)));
                resolve(id, DROPPED);
            end
        end
    endfunction

    // a quiet point: traffic drained, every copy accounted for, counters read; one copy serves every test

    event quiet_event;
    bit quiet_busy = 1'b0;
    string quiet_label = "";

    always begin
        @(quiet_event);
        settle(300.0);
        resolve_all();
        check_counters(quiet_label);
        ahb_sync();
        check_discarded(quiet_label);
        quiet_busy = 1'b0;
    end

    task automatic quiet(string label);
        quiet_label = label;
        quiet_busy = 1'b1;
        -> quiet_event;
        while (quiet_busy) #10;
    endtask

    // resets

    function automatic void core_reset_begins();
        foreach (unresolved[j]) excuse(j);
        /*verilator unroll_disable*/
        for (int s = 0; s < 3; s++) begin
            if (current_copy[s] >= 0) excuse(current_copy[s]);
        end
        may_miss_until = 1.0e12;
        epoch++;
        blk_reset();
        win_reset();
        drop_sure = 0;
        drop_maybe = 0;
        late_sure = 0;
        late_maybe = 0;
        shared_sure = 0;
        shared_maybe = 0;
        fiber_received = 0;
        fiber_received_maybe = 0;
        caught_by_reset.delete();
    endfunction

    function automatic void dec_reset_begins();
        foreach (unresolved[j]) begin
            excuse(j);
            caught_by_reset[offer_word[j][0][63:16]] = 1'b1;
        end
        /*verilator unroll_disable*/
        for (int s = 0; s < 3; s++) begin
            if (current_copy[s] >= 0) begin
                excuse(current_copy[s]);
                caught_by_reset[offer_word[current_copy[s]][0][63:16]] = 1'b1;
            end
        end
        may_miss_until = 1.0e12;
    endfunction

    localparam int D_CORE = 0;
    localparam int D_DEC = 1;
    localparam int D_RXA = 2;
    localparam int D_RXB = 3;
    localparam int D_HCLK = 4;

    task automatic at_negedge(int domain);
        case (domain)
            D_CORE: @(negedge clk_core);
            D_DEC: @(negedge clk_dec);
            D_RXA: @(negedge clk_rxa);
            D_RXB: @(negedge clk_rxb);
            default: @(negedge hclk);
        endcase
        #0.0002;
    endtask

    // queue idle beats so that the next beat pushed is sampled at the third edge after a reset rising now
    function automatic void align_third_edge(int port);
        int idles;
        idles = (port == 0 ? clk_rxa : clk_rxb) ? 2 : 1;
        for (int i = 0; i < idles; i++) begin
            if (port == 0) rxa_queue.push_back(idle_beat());
            else rxb_queue.push_back(idle_beat());
        end
    endfunction

    function automatic string reset_input(int domain);
        case (domain)
            D_CORE: return "rst_core_n";
            D_DEC: return "rst_dec_n";
            D_RXA: return "rst_rxa_n";
            D_RXB: return "rst_rxb_n";
            default: return "hresetn";
        endcase
    endfunction

    // one reset input falls or rises, and the scoreboard is told what a fall discards
    function automatic void set_reset(int domain, bit level);
        case (domain)
            D_CORE: rst_core_n = level;
            D_DEC: rst_dec_n = level;
            D_RXA: rst_rxa_n = level;
            D_RXB: rst_rxb_n = level;
            default: hresetn = level;
        endcase
        if (!level && domain == D_CORE) core_reset_begins();
        if (!level && domain == D_DEC) dec_reset_begins();
        if (!level && domain == D_HCLK) config_reset();
        if (level && domain == D_CORE) may_miss_until = -1.0;
        if (level && domain == D_DEC) may_miss_until = $realtime + 30.0;
    endfunction

    task automatic pulse_core_reset(real length);
        at_negedge(D_RXA);
        set_reset(D_CORE, 1'b0);
        #(length);
        at_negedge(D_RXA);
        set_reset(D_CORE, 1'b1);
    endtask

    task automatic pulse_dec_reset(real length);
        at_negedge(D_DEC);
        set_reset(D_DEC, 1'b0);
        #(length);
        at_negedge(D_DEC);
        set_reset(D_DEC, 1'b1);
    endtask

    // Two pulses of one reset. Through a pair of rst_rxa_n pulses the radio port presents a start word at every
    // edge, each a one-word packet whose link names slot 15, so that a word taken in reset shows as a dropped
    // packet or a stale word at the egress.
    // A gap long enough for three MAC edges lets a port leave reset between the pulses, and a packet that it takes
    // then may or may not reach the core before the second pulse empties its FIFO. The radio port is kept idle
    // through such a gap, because a link word lost that way would leave the block model behind. The fiber copies
    // taken in the gap are excused, and those that ended good may or may not be counted.
    task automatic reset_pair(int domain, real first_low, real high, real second_low);
        int first_offer;
        set_reset(domain, 1'b0);
        if (domain == D_RXA) begin
            /*verilator unroll_disable*/
            for (int i = 0; i < int'((first_low + high + second_low) / 2.56) + 8; i++)
                rxa_queue.push_front(word_beat(make_link(16'(rnd(65536)), 4'd15), 1'b1, 1'b1, 1'b0, 3'd0));
        end
        #(first_low);
        set_reset(domain, 1'b1);
        first_offer = offer_count;
        if (domain == D_RXA && high > 5.0) begin
            /*verilator unroll_disable*/
            for (int i = 0; i < int'(high / 2.56) + 2; i++) rxa_queue.push_front(idle_beat());
        end
        #(high);
        set_reset(domain, 1'b0);
        if (domain == D_RXB) begin
            /*verilator unroll_disable*/
            for (int j = first_offer; j < offer_count; j++) begin
                if (offer_source[j] != FIBER) continue;
                excuse(j);
                if (offer_port_done[j] && offer_port_good[j] && !offer_room[j]) begin
                    fiber_received--;
                    fiber_received_maybe++;
                end
            end
        end
        #(second_low);
        set_reset(domain, 1'b1);
    endtask

    // high time between the pulses of a pair, every third one shorter than one clk_core period
    function automatic real pair_gap(int k);
        if (k % 3 == 0) return 0.5 + 0.0005 * real'(rnd(701));
        return 0.5 + 0.0005 * real'(rnd(19001));
    endfunction

    // workload traffic: radio blocks, fiber copies of their packets after a delay, fiber packets of their own

    bit traffic_run = 1'b0;
    bit radio_done = 1'b1;
    bit fiber_done = 1'b1;
    int fiber_copy_queue [$];
    real fiber_copy_ready [$];
    int fiber_fill = 100;
    int fiber_error_percent = 3;
    real fiber_delay = 600.0;
    int erasure_max = 4;
    int fiber_length_low = 0;
    int fiber_length_high = -1;
    bit own_channels = 1'b0;
    int copy_every = 1;

    function automatic logic [11:0] random_erasures(int most);
        logic [11:0] mask;
        int count;
        int roll;
        roll = rnd(100);
        count = roll < 30 ? 0 : (roll < 55 ? 1 : (roll < 75 ? 2 : (roll < 90 ? 3 : 4)));
        if (count > most) count = most;
        mask = '0;
        while (ones(mask) < count) mask[rnd(12)] = 1'b1;
        return mask;
    endfunction

    function automatic void radio_random_block(int b, logic [11:0] lost);
        int roll;
        /*verilator unroll_disable*/
        for (int s = 0; s < 12; s++) begin
            if (!lost[s]) begin
                radio_slot(b, s, K_GOOD);
            end else begin
                roll = rnd(100);
                if (roll < 70) radio_slot(b, s, K_CRC);
                else if (roll < 90) radio_slot(b, s, K_LINK);
                else radio_slot(b, s, K_SLOTIDX, 12 + rnd(4));
            end
        end
    endfunction

    task automatic radio_feeder(int blocks, logic [15:0] first_block, bit copies);
        int b;
        int first;
        real ready;
        radio_done = 1'b0;
        /*verilator unroll_disable*/
        for (int i = 0; i < blocks; i++) begin
            while (port_backlog(0) > 120) @(negedge clk_rxa);
            if (own_channels) begin
                first = packet_count;
                /*verilator unroll_disable*/
                for (int s = 0; s < 8; s++) void'(new_packet(rnd(8), random_length()));
                b = new_block_of(first_block + 16'(i), first);
            end else begin
                b = new_block(first_block + 16'(i));
            end
            radio_random_block(b, random_erasures(erasure_max));
            ready = $realtime + real'(port_backlog(0)) * 2.56 + fiber_delay;
            if (copies && i % copy_every == 0) begin
                for (int s = 0; s < 8; s++) begin
                    fiber_copy_queue.push_back(block_packet[b][s]);
                    fiber_copy_ready.push_back(ready);
                end
            end
        end
        while (port_backlog(0) > 0) @(negedge clk_rxa);
        radio_done = 1'b1;
    endtask

    task automatic fiber_feeder();
        int id;
        fiber_done = 1'b0;
        while (traffic_run || fiber_copy_queue.size() > 0) begin
            @(negedge clk_rxb);
            if (port_backlog(1) > 24) continue;
            if (fiber_copy_queue.size() > 0 && fiber_copy_ready[0] <= $realtime) begin
                id = fiber_copy_queue.pop_front();
                void'(fiber_copy_ready.pop_front());
                fiber_packet(id);
            end else if (traffic_run && rnd(100) < fiber_fill) begin
                id = new_packet(own_channels ? 8 + rnd(8) : rnd(16),
                                fiber_length_high < 0 ? random_length()
                                : fiber_length_low + rnd(fiber_length_high - fiber_length_low + 1));
                fiber_packet(id, rnd(100) < fiber_error_percent ? K_CRC : K_GOOD);
            end else if (!traffic_run || fiber_fill < 100) begin
                rxb_queue.push_back(idle_beat());
            end
        end
        fiber_done = 1'b1;
    endtask

    task automatic traffic(int blocks, logic [15:0] first_block, bit copies = 1'b1);
        traffic_run = 1'b1;
        fork
            fiber_feeder();
        join_none
        radio_feeder(blocks, first_block, copies);
        traffic_run = 1'b0;
        while (!fiber_done) @(negedge clk_rxb);
    endtask

    task automatic traffic_start(int blocks, logic [15:0] first_block, bit copies = 1'b1);
        radio_done = 1'b0;
        fork
            traffic(blocks, first_block, copies);
        join_none
        #1;
    endtask

    task automatic traffic_wait();
        while (!radio_done || !fiber_done) #10;
    endtask

    // fiber packets of their own at line rate until traffic_run falls
    task automatic fiber_line_rate();
        traffic_run = 1'b1;
        fiber_fill = 100;
        fork
            fiber_feeder();
        join_none
    endtask

    // another radio block of good slots while the radio port has fewer beats left than given
    function automatic logic [15:0] radio_top_up(logic [15:0] number, int beats);
        if (port_backlog(0) >= beats) return number;
        radio_block(new_block(number), 12'h000);
        return number + 16'd1;
    endfunction

    task automatic traffic_drain();
        traffic_run = 1'b0;
        while (!fiber_done) @(negedge clk_rxb);
        wait_radio();
        settle();
    endtask

    // lost packets: packets that must reach the egress good and did not, and extra good copies

    function automatic int lost_packets();
        int lost;
        lost = lost_extra;
        foreach (must_good[key]) begin
            if (must_good[key] > 0 && !good_count.exists(key)) begin
                lost++;
                if (lost <= 10) fail(G_EGRESS, $sformatf("packet channel %0d seq %0d (epoch %0d) never arrived good",
                                                          int'(key[35:32]), key[31:0], int'(key >> 40)));
            end
        end
        return lost;
    endfunction

    // model cross-checks against the vector files of the Python model

    logic [63:0] vectors [0:4095];

    task automatic check_vectors();
        int index;
        int op;
        int decision;
        int closes;
        logic [63:0] word;
        logic [63:0] expect_counters;
        logic [11:0] mask;
        close_t close;
        int failures;
        failures = 0;

        for (int i = 0; i < 4096; i++) vectors[i] = 64'hFFFF_FFFF_FFFF_FFFF;
        $readmemh("tests/cases/link_crc.hex", vectors);
        /*verilator unroll_disable*/
        for (int i = 0; i < 64; i++) begin
            if (link_crc(vectors[i][47:0]) != vectors[i][63:48]) failures++;
        end
        if (failures != 0) fail(G_MODEL, $sformatf("link CRC differs from the model in %0d vectors", failures));
        else pass(G_MODEL);

        failures = 0;
        for (int i = 0; i < 4096; i++) vectors[i] = 64'hFFFF_FFFF_FFFF_FFFF;
        $readmemh("tests/cases/rs_rows.hex", vectors);
        /*verilator unroll_disable*/
        for (int row = 0; row < 64; row++) begin
            for (int s = 0; s < 12; s++)
                for (int w = 0; w < 32; w++) rs_in[s][w] = w == 0 ? vectors[13 * row + s] : 64'h0;
            rs_solve(12'hF00);
            for (int p = 8; p < 12; p++) if (rs_out[p][0] != vectors[13 * row + p]) failures++;
            mask = vectors[13 * row + 12][11:0];
            if (ones(mask) <= 4) begin
                /*verilator unroll_disable*/
                for (int s = 0; s < 12; s++) if (mask[s]) rs_in[s][0] = rnd64();
                rs_solve(mask);
                for (int s = 0; s < 12; s++) if (mask[s] && rs_out[s][0] != vectors[13 * row + s]) failures++;
            end
        end
        if (failures != 0) fail(G_MODEL, $sformatf("Reed-Solomon code differs from the model in %0d words", failures));
        else pass(G_MODEL);

        failures = 0;
        for (int i = 0; i < 4096; i++) vectors[i] = 64'h0;
        $readmemh("tests/cases/block_rules.hex", vectors);
        blk_reset();
        index = 0;
        while (index < 4000) begin
            op = int'(vectors[index][63:60]);
            if (op == 0) break;
            close_queue.delete();
            decision = 0;
            if (op == 1) begin
                word = vectors[index + 1];
                decision = blk_link(word);
                blk_end(vectors[index][56]);
                index += 2;
            end else if (op == 2) begin
                blk_timeout(int'(vectors[index][1:0]));
                index++;
            end else if (op == 3) begin
                blk_release(int'(vectors[index][1:0]));
                index++;
            end else begin
                blk_reset();
                index++;
            end
            closes = int'(vectors[index][59:56]);
            if (op == 1 && decision != int'(vectors[index][63:60])) failures++;
            if (closes != close_queue.size()) failures++;
            expect_counters = vectors[index + 1];
            if (expect_counters != {16'(model_received), 16'(model_rebuilt), 16'(model_unrecoverable),
                                    16'(model_dropped)}) failures++;
            index += 2;
            for (int k = 0; k < closes; k++) begin
                if (close_queue.size() > 0) begin
                    close = close_queue[0];
            close_queue.delete(0);
                    if ({close.reason, close.mask, close.block} != {vectors[index][34:32], vectors[index][27:16],
                                                                     vectors[index][15:0]}) failures++;
                end
                index++;
            end
            if (failures != 0 && failures < 3)
                $display("block rules: first difference near vector line %0d", index);
        end
        if (index < 100) failures++;
        blk_reset();
        if (failures != 0) fail(G_MODEL, $sformatf("block rules differ from the model in %0d places", failures));
        else pass(G_MODEL);

        failures = 0;
        for (int i = 0; i < 4096; i++) vectors[i] = 64'h0;
        $readmemh("tests/cases/window_rules.hex", vectors);
        win_reset();
        index = 0;
        while (index < 4096) begin
            op = int'(vectors[index][63:60]);
            if (op == 0) break;
            if (op == 3) begin
                win_reset();
            end else if (op == 1) begin
                if (!win_drop(int'(vectors[index][35:32]), vectors[index][31:0]) != vectors[index][56]) failures++;
            end else begin
                if (win_end(int'(vectors[index][35:32]), vectors[index][31:0], 1'b1) != vectors[index][56]) failures++;
            end
            index++;
        end
        if (index < 100) failures++;
        win_reset();
        if (failures != 0) fail(G_MODEL, $sformatf("window rules differ from the model in %0d vectors", failures));
        else pass(G_MODEL);
    endtask

    // start-up

    int run_limit_us = 40;

    task automatic bring_up();
        #40;
        checks_on = 1'b1;
        at_negedge(D_HCLK);
        hresetn = 1'b1;
        at_negedge(D_RXA);
        rst_core_n = 1'b1;
        at_negedge(D_DEC);
        rst_dec_n = 1'b1;
        at_negedge(D_RXA);
        rst_rxa_n = 1'b1;
        at_negedge(D_RXB);
        rst_rxb_n = 1'b1;
        may_miss_until = -1.0;
        map_settling = 1'b0;
        #30;
        /*verilator unroll_disable*/
        for (int c = 0; c < 16; c++) ahb_expect(12'(4 * c), 32'h0);
        ahb_expect(A_TIMEOUT, 32'd4096);
        map_all();
        ahb_sync();
    endtask

    // tests

    // helpers for the tests

    function automatic int packets_with_lengths(int channel, int l0, int l1, int l2, int l3, int l4, int l5, int l6,
                                                int l7);
        int first;
        int lengths [8];
        lengths = '{l0, l1, l2, l3, l4, l5, l6, l7};
        first = packet_count;
        /*verilator unroll_disable*/
        for (int s = 0; s < 8; s++) begin
            int c;
            int length;
            c = channel;
            if (c < 0) c = rnd(16);
            length = lengths[s];
            if (length < 0) length = random_length();
            void'(new_packet(c, length));
        end
        return first;
    endfunction

    task automatic wait_radio_word(logic [15:0] block, int slot, int words);
        real start;
        start = $realtime;
        while (!(radio_open && radio_link[15:0] == block && int'(radio_link[19:16]) == slot && radio_words >= words) &&
               $realtime - start < 20000.0) @(posedge clk_rxa);
        if ($realtime - start >= 20000.0)
            fail(G_CASE, $sformatf("block %0d slot %0d never reached the port", block, slot));
    endtask

    task automatic wait_radio_end(logic [15:0] block, int slot);
        real start;
        start = $realtime;
        while (!(last_end_block == block && last_end_slot == slot && !radio_open) && $realtime - start < 20000.0)
            @(posedge clk_rxa);
        if ($realtime - start >= 20000.0) fail(G_CASE, $sformatf("block %0d slot %0d never ended", block, slot));
    endtask

    // a fiber packet, then two copies of it that are dropped as late, and a read of the count
    task automatic fiber_late_pair(int channel);
        int id;
        id = new_packet(channel, 8 + rnd(120));
        fiber_packet(id);
        settle(40.0);
        fiber_packet(id);
        fiber_packet(id);
        settle(40.0);
        check_counter(A_FIBER_LATE, late_sure, late_sure + late_maybe);
        ahb_sync();
    endtask

    task automatic wait_radio();
        while (port_backlog(0) > 0 || radio_open) @(negedge clk_rxa);
    endtask

    task automatic fiber_copies(int b);
        /*verilator unroll_disable*/
        for (int s = 0; s < 8; s++) fiber_packet(block_packet[b][s]);
    endtask

    function automatic void fiber_one(int channel, logic [31:0] seq, int length = 8, int kind = K_GOOD,
                                      logic [63:0] mask = 64'h0);
        fiber_packet(new_packet_seq(channel, seq, length), kind, kind == K_CRC ? 0 : -1, mask);
    endfunction

    task automatic expect_words(int words_before, int count, string label);
        if (words_total - words_before != count)
            fail(G_CREDIT, $sformatf("%s: %0d words sent, expected exactly %0d", label, words_total - words_before,
                                     count));
        else pass(G_CREDIT);
    endtask

    // sustained line rate on both ports, radio on channels 0 to 7 and fiber's own packets on channels 8 to 15

    task automatic test_workload();
        int blocks;
        real start;
        real stop;
        run_limit_us = 300;
        passthrough_every = 1'b1;
        own_channels = 1'b1;
        copy_every = 4;
        if (!$value$plusargs("blocks=%d", blocks)) blocks = 40;
        traffic_start(blocks, 16'hFFFC);
        while (radio_taken_words == 0) @(posedge clk_rxa);
        start = $realtime;
        window_words = 0;
        window_open = 1'b1;
        while (!radio_done) @(posedge clk_rxa);
        @(posedge clk_rxa);
        stop = $realtime;
        window_open = 1'b0;
        traffic_wait();
        quiet("workload");
        $display("workload: %0d blocks, window %0.1f ns, %0d words taken in it", blocks, stop - start, window_words);
        $display("FIGURE ingress_gbps %0.3f", 64.0 * real'(window_words) / (stop - start));
        $display("FIGURE passthrough_latency_ns %0.3f", worst_passthrough);
    endtask

    // fiber packets of one to three words at line rate while rebuilt slots drain, which keeps the bitmap port busy

    task automatic test_short_fiber();
        int blocks;
        int stimulus;
        run_limit_us = 60;
        passthrough_every = 1'b1;
        if (!$value$plusargs("blocks=%d", blocks)) blocks = 12;
        if (!$value$plusargs("stimulus=%d", stimulus)) stimulus = 8;
        rng = rng ^ (64'(stimulus) * 64'h2545_F491_4F6C_DD1D);
        fiber_length_low = 8;
        fiber_length_high = 24;
        traffic_start(blocks, 16'd700);
        traffic_wait();
        quiet("short_fiber");
        $display("short_fiber: %0d blocks, fiber packets of %0d to %0d bytes", blocks, fiber_length_low,
                 fiber_length_high);
        $display("FIGURE passthrough_latency_ns %0.3f", worst_passthrough);
    endtask

    // Radio blocks at line rate in which two data and two parity slots end bad, so two data slots are rebuilt in
    // every block, while fiber packets of one to three words of its own channels follow each other without a gap.
    // Radio headers that follow a stored slot then meet rebuilt words that drain beside both ports.

    task automatic bad_slot_case(int blocks, logic [15:0] first_block);
        int b;
        int first;
        int probes_before;
        real worst_before;
        logic [11:0] bad;
        run_limit_us = int'($realtime / 1000.0) + 60;
        probes_before = passthrough_probes;
        worst_before = worst_passthrough;
        worst_passthrough = 0.0;
        traffic_run = 1'b1;
        fork
            own_fiber_feeder(0, 1, 24);
        join_none

        /*verilator unroll_disable*/
        for (int i = 0; i < blocks; i++) begin
            while (port_backlog(0) > 120) @(negedge clk_rxa);
            first = packet_count;
            /*verilator unroll_disable*/
            for (int s = 0; s < 8; s++) void'(new_packet(rnd(8), 256));
            b = new_block_of(first_block + 16'(i), first);
            bad = '0;
            while (ones({4'd0, bad[7:0]}) < 2) bad[rnd(8)] = 1'b1;
            while (ones({bad[11:8], 8'd0}) < 2) bad[8 + rnd(4)] = 1'b1;
            radio_block(b, bad);
        end

        while (port_backlog(0) > 0) @(negedge clk_rxa);
        traffic_run = 1'b0;
        while (!fiber_done) @(negedge clk_rxb);
        quiet("bad slots");
        $display("bad slots: %0d blocks, %0d pass-through probes, worst pass-through %0.3f ns", blocks,
                 passthrough_probes - probes_before, worst_passthrough);
        if (worst_before > worst_passthrough) worst_passthrough = worst_before;
    endtask

    // radio blocks with lost slots while fiber packets of channels 8 to 15, which radio does not carry, run near
    // line rate. The rebuilt copies must drain in time for every region to take its next block.

    task automatic own_fiber_feeder(int idle_words, int length_low = 256, int length_high = 256);
        int length;
        fiber_done = 1'b0;
        while (traffic_run) begin
            @(negedge clk_rxb);
            if (rxb_frames.size() > 0 || rxb_queue.size() > 4) continue;
            /*verilator unroll_disable*/
            for (int j = 0; j < idle_words; j++) rxb_queue.push_back(idle_beat());
            length = length_high > length_low ? length_low + rnd(length_high - length_low + 1) : length_low;
            expand_fiber(make_frame(K_GOOD, new_packet(8 + rnd(8), length), 0, -1, 64'h0));
        end
        fiber_done = 1'b1;
    endtask

    task automatic drain_case(string label, int blocks, logic [15:0] first_block, logic [11:0] lost, int idle_words);
        int b;
        int first;
        int dropped_before;
        int held_before;
        real begin_time;
        dropped_before = model_dropped + drop_sure;
        held_before = turnovers_held;
        traffic_run = 1'b1;
        fork
            own_fiber_feeder(idle_words);
        join_none
        begin_time = $realtime;
        /*verilator unroll_disable*/
        for (int i = 0; i < blocks; i++) begin
            while (port_backlog(0) > 120) @(negedge clk_rxa);
            first = packet_count;
            /*verilator unroll_disable*/
            for (int s = 0; s < 8; s++) void'(new_packet(s, 256));
            b = new_block_of(first_block + 16'(i), first);
            /*verilator unroll_disable*/
            for (int s = 0; s < 12; s++) radio_slot(b, s, lost[s] ? K_LOST : K_GOOD);
        end
        while (port_backlog(0) > 0) @(negedge clk_rxa);
        traffic_run = 1'b0;
        while (!fiber_done) @(negedge clk_rxb);
        quiet(label);
        $display("%s: %0d blocks in %0.1f ns, %0d packets dropped, %0d turnovers held, worst pass-through %0.3f ns",
                 label, blocks, $realtime - begin_time, model_dropped + drop_sure - dropped_before,
                 turnovers_held - held_before, worst_passthrough);
        if (model_dropped + drop_sure != dropped_before)
            fail(G_CASE, $sformatf("%s: %0d packets dropped as busy", label,
                                   model_dropped + drop_sure - dropped_before));
        if (turnovers_held != held_before)
            fail(G_CASE, $sformatf("%s: %0d regions held past their turnover", label, turnovers_held - held_before));
    endtask

    task automatic test_rebuilt_drain();
        run_limit_us = int'($realtime / 1000.0) + 60;
        passthrough_every = 1'b1;
        decoder_delay = 2;
        drain_case("line rate", 12, 16'd400, 12'h622, 0);
        drain_case("25GbE", 14, 16'd420, 12'h408, 3);
    endtask

    // latency

    task automatic test_latency();
        int b;
        int first;
        run_limit_us = 40;
        passthrough_every = 1'b1;

        // radio block after idle: its first slot meets an idle merger
        b = new_block(16'd10);
        radio_slot(b, 0, K_GOOD);
        for (int s = 1; s < 12; s++) radio_slot(b, s, K_GOOD);
        settle();

        // fiber packets alone
        /*verilator unroll_disable*/
        for (int i = 0; i < 4; i++) begin
            fiber_packet(new_packet(rnd(16), random_length()));
            settle(100.0);
        end

        // lost data slot and lost slot 11: the block closes at its eighth good slot
        b = new_block(16'd11);
        probe_blocks[11] = 1'b1;
        for (int s = 0; s < 12; s++) radio_slot(b, s, s == 3 ? K_CRC : (s == 11 ? K_LOST : K_GOOD));
        settle();

        // lost slot 7, closing packet right after it
        b = new_block(16'd12);
        probe_blocks[12] = 1'b1;
        for (int s = 0; s < 12; s++) radio_slot(b, s, s == 7 ? K_LINK : K_GOOD);
        settle();

        // three lost slots, close at slot 10
        b = new_block(16'd13);
        probe_blocks[13] = 1'b1;
        radio_block(b, 12'h007);
        settle();

        // four lost full slots; fiber headers arrive while the rebuilt words drain
        first = packets_with_lengths(-1, 256, 256, 256, 256, -1, -1, -1, -1);
        b = new_block_of(16'd14, first);
        probe_blocks[14] = 1'b1;
        radio_block(b, 12'h00F);
        wait_radio_end(16'd14, 11);
        /*verilator unroll_disable*/
        for (int i = 0; i < 6; i++) begin
            #25;
            fiber_packet(new_packet(rnd(16), 16 + rnd(40)));
        end
        settle();

        // four lost full slots, then a radio block whose first header arrives while the rebuilt words drain
        first = packets_with_lengths(-1, 256, 256, 256, 256, -1, -1, -1, -1);
        b = new_block_of(16'd15, first);
        radio_block(b, 12'h00F);
        b = new_block(16'd16);
        wait_radio_end(16'd15, 11);
        #40;
        radio_slot(b, 0, K_GOOD);
        for (int s = 1; s < 12; s++) radio_slot(b, s, K_GOOD);
        settle();

        // one-word copies: radio after idle, behind each other and behind long copies, and fiber
        first = packets_with_lengths(-1, 8, 0, 256, 3, 8, 200, 1, 8);
        b = new_block_of(16'd17, first);
        radio_block(b, 12'h000);
        settle();
        fiber_packet(new_packet(rnd(16), 8));
        settle(100.0);

        bad_slot_case(12, 16'd30);

        quiet("latency");
        if (rebuild_probes < 4 || passthrough_probes < 12)
            fail(G_LATENCY, $sformatf("only %0d rebuild and %0d pass-through probes", rebuild_probes,
                                      passthrough_probes));
        $display("FIGURE rebuild_latency_ns %0.3f", worst_rebuild);
        $display("FIGURE passthrough_latency_ns %0.3f", worst_passthrough);
    endtask

    // core reset alone

    task automatic test_reset_core();
        int a;
        int b;
        int c;
        int id;
        int words_before;
        int held;
        run_limit_us = 40;
        fiber_late_pair(2);

        // mid-traffic, with a counter read in flight
        a = new_block(16'd300);
        radio_block(a, 12'h021);
        b = new_block(16'd301);
        radio_block(b, 12'h000);
        traffic_run = 1'b1;
        fiber_fill = 60;
        fork
            fiber_feeder();
        join_none
        wait_radio_word(16'd301, 5, 15);
        id = ahb_push(A_RECEIVED, 1'b0, 32'h0, EXP_ANY);
        while (!(data_valid && data_id == id)) @(negedge hclk);
        at_negedge(D_RXA);
        rst_core_n = 1'b0;
        core_reset_begins();
        clear_port(0);
        clear_port(1);
        traffic_run = 1'b0;
        ahb_wait(id);
        #12;
        ahb_expect(12'h00C, {1'b1, 15'h0, feed_of[3]});
        check_counter(A_RECEIVED, 0, 0);
        check_counter(A_FIBER_LATE, 0, 0);
        ahb_sync();
        while (!fiber_done) @(negedge clk_rxb);
        clear_port(1);

        // first cycle after the reset: radio and fiber starts at the third edge, a counter read at the second
        // hclk edge (ERROR), and block numbers earlier than before the reset
        c = new_block(16'd5);
        id = ahb_push(A_DROPPED, 1'b0, 32'h0, EXP_AUTO, 32'h0, 32'h0, 3'd2, 2'b10, 1'b1, 1'b0, 2);
        at_negedge(D_RXA);
        align_third_edge(0);
        align_third_edge(1);
        radio_block(c, 12'h204);
        fiber_packet(block_packet[a][1]);
        fiber_packet(block_packet[a][2]);
        rst_core_n = 1'b1;
        may_miss_until = -1.0;
        ahb_wait(id);
        if (!ahb_error_seen[id]) fail(G_RESET, "counter read at the second hclk edge after the core reset got OKAY");
        map_settles(400.0);
        settle();
        fiber_copies(c);
        quiet("after core reset");

        // core reset while the decoder's buffer is full and the egress has no credits
        decoder_manual = 1'b1;
        credit_backlog = 0;
        starving = 1'b1;
        traffic_run = 1'b1;
        fiber_fill = 100;
        fork
            fiber_feeder();
        join_none
        a = new_block(16'd40);
        radio_block(a, 12'h010);
        while (credits_total - words_total > 0) #20;
        #300;
        words_before = words_total;
        pulse_core_reset(30.0);
        clear_port(0);
        b = new_block(16'd41);
        radio_block(b, 12'h000);
        map_settles(400.0);
        #400;
        expect_words(words_before, 0, "no credit after the core reset");
        words_before = words_total;
        credit_backlog = 5;
        #250;
        expect_words(words_before, 5, "five credits after the core reset");
        traffic_run = 1'b0;
        while (!fiber_done) @(negedge clk_rxb);
        decoder_resume();
        starving = 1'b0;
        room_until = $realtime + 400.0;
        settle();
        quiet("credits kept through the core reset");

        // core reset while idle: the credits held by the egress stay usable, and no more
        held = credits_total - words_total;
        if (held != decoder_capacity)
            fail(G_CREDIT, $sformatf("idle egress holds %0d credits, expected %0d", held, decoder_capacity));
        id = ahb_push(A_DROPPED, 1'b0, 32'h0, EXP_AUTO, 32'h0, 32'h0, 3'd2, 2'b10, 1'b1, 1'b0, 4);
        pulse_core_reset(25.0);
        ahb_wait(id);
        if (ahb_error_seen[id]) fail(G_RESET, "counter read at the fourth hclk edge after the core reset got ERROR");
        map_settles(400.0);
        decoder_manual = 1'b1;
        credit_backlog = 0;
        words_before = words_total;
        first_block_long(16'd77);
        #1300;
        expect_words(words_before, held, "credits held through an idle core reset");
        decoder_resume();
        settle();
        quiet("idle core reset");

        // core reset in a gap of a fiber copy in delivery
        fiber_copy_gap();
        pulse_core_reset(30.0);
        #200;
        fiber_packet(new_packet(12, 64));
        settle();
        quiet("core reset in a fiber copy");

        // a counter read taken at the first hclk edge after rst_core_n falls waits until the bus view of the core
        // enters reset at the third edge, and then gets ERROR
        ahb_sync();
        at_negedge(D_HCLK);
        id = ahb_push(A_RECEIVED, 1'b0, 32'h0, EXP_AUTO);
        at_negedge(D_HCLK);
        rst_core_n = 1'b0;
        core_reset_begins();
        ahb_wait(id);
        if (!ahb_error_seen[id]) fail(G_RESET, "counter read at the first hclk edge after rst_core_n fell got OKAY");
        at_negedge(D_RXA);
        rst_core_n = 1'b1;
        may_miss_until = -1.0;
        quiet("reset_core");
    endtask

    task automatic first_block_long(logic [15:0] number);
        int first;
        int b;
        first = packets_with_lengths(-1, 256, 256, 256, 256, 256, -1, -1, -1);
        b = new_block_of(number, first);
        radio_block(b, 12'h000);
    endtask

    // A reset of the egress FIFO pulled low while words stream out: the egress keeps sending at the first and
    // second clk_dec edges after the fall and stops at the third, since its synchronizers assert at clock edges.
    task automatic egress_entry_edge(bit core);
        bit sent [4];
        int streak;
        string reset_name;
        reset_name = core ? "rst_core_n" : "rst_dec_n";
        decoder_manual = 1'b1;
        credit_backlog = 0;
        starving = 1'b1;
        #400;
        credit_backlog = 48;
        streak = 0;
        while (streak < 8) begin
            @(negedge clk_dec);
            streak = dec_valid ? streak + 1 : 0;
        end
        #0.0002;
        if (core) begin
            rst_core_n = 1'b0;
            core_reset_begins();
            clear_port(0);
            clear_port(1);
            traffic_run = 1'b0;
        end else begin
            rst_dec_n = 1'b0;
            dec_reset_begins();
        end
        /*verilator unroll_disable*/
        for (int k = 0; k < 4; k++) begin
            @(negedge clk_dec);
            sent[k] = dec_valid;
        end
        if (!sent[0] || !sent[1] || sent[2] || sent[3])
            fail(G_RESET, $sformatf("dec_valid after the first four clk_dec edges after %s fell: %0d%0d%0d%0d, %s",
                                    reset_name, sent[0], sent[1], sent[2], sent[3], "expected 1100"));
        else pass(G_RESET);
        #16;
        if (core) begin
            at_negedge(D_RXA);
            rst_core_n = 1'b1;
            may_miss_until = -1.0;
        end else begin
            at_negedge(D_DEC);
            rst_dec_n = 1'b1;
            may_miss_until = $realtime + 30.0;
        end
        decoder_resume();
        starving = 1'b0;
        room_until = $realtime + 400.0;
    endtask

    // A reset of the egress crossing alone, low 15 to 40 ns, while copies leave the egress. The fall is placed
    // shortly before a clk_core edge that follows a clk_dec edge closely, at a different distance each time, so
    // that the core side takes the reset up to a clk_dec cycle before the decoder side. Every word presented at the
    // edges in between must belong to its copy with its own sideband.
    task automatic egress_split_resets(bit core, int count);
        real length;
        real lead;
        real next_core;
        real last_dec;
        logic [15:0] number;
        run_limit_us = int'($realtime / 1000.0) + 30;
        number = core ? 16'd800 : 16'd840;
        fiber_line_rate();
        /*verilator unroll_disable*/
        for (int k = 0; k < count; k++) begin
            number = radio_top_up(number, 40);
            #(150.0 + real'(rnd(200)));
            while (!dec_valid) @(negedge clk_dec);
            lead = 0.0498 + 0.04 * real'(k % 5);
            forever begin
                @(posedge clk_core);
                next_core = $realtime + core_period;
                last_dec = dec_edge_time;
                while (last_dec + 1.0 < next_core) last_dec += 1.0;
                if (next_core - last_dec > lead + 0.01 && next_core - last_dec < 0.3) break;
            end
            #(next_core - lead - $realtime);
            length = 15.0 + 0.001 * real'(rnd(25001));
            if (core) begin
                rst_core_n = 1'b0;
                core_reset_begins();
                clear_port(0);
                #(length);
                at_negedge(D_RXA);
                rst_core_n = 1'b1;
                may_miss_until = -1.0;
            end else begin
                rst_dec_n = 1'b0;
                dec_reset_begins();
                #(length);
                at_negedge(D_DEC);
                rst_dec_n = 1'b1;
                may_miss_until = $realtime + 30.0;
            end
        end
        traffic_drain();
        quiet(core ? "rst_core_n at many phases of the egress" : "rst_dec_n at many phases of the egress");
    endtask

    // A counter read is taken with four more packets counted, and rst_core_n falls about one hclk cycle later for 5
    // to 40 ns. The read ends with ERROR or with the count that a read just before it returned.
    task automatic counter_read_split(int count);
        int id;
        int first;
        logic [31:0] count_before;
        run_limit_us = int'($realtime / 1000.0) + 30;
        /*verilator unroll_disable*/
        for (int k = 0; k < count; k++) begin
            pulse_core_reset(30.0);
            map_settles(400.0);
            first = packet_count;
            /*verilator unroll_disable*/
            for (int i = 0; i < 4; i++) begin
                void'(new_packet(8 + i, 8 + rnd(40)));
                fiber_packet(first + i);
            end
            settle();
            ahb_sync();
            id = ahb_push(A_RECEIVED, 1'b0, 32'h0, EXP_OKAY);
            ahb_wait(id);
            count_before = ahb_value[id];
            id = ahb_push(A_RECEIVED, 1'b0, 32'h0, EXP_ANY);
            while (!(data_valid && data_id == id)) @(negedge hclk);
            #(0.0005 * real'(k * 397 % 2000));
            rst_core_n = 1'b0;
            core_reset_begins();
            #(5.0 + 0.001 * real'(rnd(35001)));
            at_negedge(D_RXA);
            rst_core_n = 1'b1;
            may_miss_until = -1.0;
            ahb_wait(id);
            if (!ahb_error_seen[id] && ahb_value[id] != count_before)
                fail(G_RESET, $sformatf("counter read cut by rst_core_n ended OKAY with %0d, expected ERROR or %0d",
                                        ahb_value[id], count_before));
            else pass(G_RESET);
            map_settles(400.0);
            settle();
            quiet("counter read cut by rst_core_n");
        end
    endtask

    // Resets of 5.0 to 5.5 ns, the shortest allowed, of one domain alone while both ports carry packets. Each falls
    // just after a MAC clock edge, so that the port side takes it almost three of its periods after the fall, later
    // than the core side's third edge after the rise. A crossing side that leaves reset before its partner has
    // entered it would take stale words or counts, which the scoreboard reports. With pairs set, each reset is
    // pulsed twice, so that a crossing meets the second pulse while its sides still leave the first.
    task automatic short_resets(int domain, int count, bit pairs = 1'b0);
        real length;
        real high;
        logic [15:0] number;
        run_limit_us = int'($realtime / 1000.0) + 40;
        number = domain == D_CORE ? 16'd860 : (domain == D_RXA ? 16'd900 : (domain == D_RXB ? 16'd940 : 16'd980));
        fiber_line_rate();
        /*verilator unroll_disable*/
        for (int k = 0; k < count; k++) begin
            #(100.0 + real'(rnd(200)));
            while (!(radio_open && radio_words > 2 && radio_words < 30)) begin
                number = radio_top_up(number, 40);
                @(negedge clk_rxa);
            end
            // The fiber edges around the fall carry no word. A word that the port took at the edge just before the
            // fall may still be in the fiber FIFO when the core side stops, and the scoreboard counts it as taken.
            if (domain != D_RXA) begin
                @(posedge clk_rxb);
                #0.1;
                rxb_queue.push_front(idle_beat());
                rxb_queue.push_front(idle_beat());
                @(posedge clk_rxb);
            end
            if (domain == D_RXA || domain == D_CORE && k % 2 == 0) @(posedge clk_rxa);
            #(0.0002 + 0.0005 * real'(rnd(400)));
            length = 5.0 + 0.0005 * real'(rnd(1001));
            if (pairs) begin
                high = pair_gap(k);
                reset_pair(domain, length, high, 5.0 + 0.0005 * real'(rnd(1001)));
            end else begin
                set_reset(domain, 1'b0);
                #(length);
                set_reset(domain, 1'b1);
            end
        end
        traffic_drain();
        if (domain == D_CORE) map_settles(400.0);
        settle();
        if (pairs) quiet($sformatf("pairs of resets of 5.0 to 5.5 ns of %s", reset_input(domain)));
        else quiet($sformatf("resets of 5.0 to 5.5 ns of %s", reset_input(domain)));
    endtask

    // The fiber port is idle until the first fall of a pair of pulses of rst_core_n or rst_rxb_n, and from then
    // carries a one-word packet of a mapped channel and a new number at every clk_rxb edge, followed by packets of
    // any length. The first fall comes between the edge that presents the first packet and the edge that samples
    // it. Only the packets from the third clk_rxb edge after the last rise may reach the decoder.
    task automatic single_word_pairs(int domain, int count);
        real first_low;
        real high;
        real second_low;
        int packets;
        run_limit_us = int'($realtime / 1000.0) + 40;
        /*verilator unroll_disable*/
        for (int k = 0; k < count; k++) begin
            settle(40.0);
            at_negedge(D_RXB);
            first_low = 5.0 + 0.0005 * real'(rnd(1001));
            high = pair_gap(k);
            second_low = 5.0 + 0.0005 * real'(rnd(1001));
            packets = int'((first_low + high + second_low) / 2.56) + 12;
            /*verilator unroll_disable*/
            for (int p = 0; p < packets; p++) fiber_packet(new_packet(rnd(16), 8));
            @(negedge clk_rxb);
            #(0.0002 + 0.0005 * real'(rnd(2500)));
            reset_pair(domain, first_low, high, second_low);
            /*verilator unroll_disable*/
            for (int p = 0; p < 4; p++) fiber_packet(new_packet(rnd(16), random_length()));
        end
        settle();
        quiet($sformatf("one-word fiber packets through pairs of %s", reset_input(domain)));
    endtask

    // Pairs of hresetn pulses while both ports carry packets, each pulse low 5.0 to 5.5 ns. The first falls during a
    // counter read, during a map write of the value that the entry already holds, or with the bus idle. The
    // transfers taken from the third hclk edge after the last rise read a counter that this traffic leaves unchanged
    // and two registers at their reset values, and the map is written again once the core has the reset values.
    task automatic bus_reset_pairs(int count);
        real first_low;
        real high;
        int id;
        int channel;
        logic [15:0] number;
        run_limit_us = int'($realtime / 1000.0) + 40;
        number = 16'd1020;
        fiber_line_rate();
        /*verilator unroll_disable*/
        for (int k = 0; k < count; k++) begin
            number = radio_top_up(number, 400);
            #(100.0 + real'(rnd(200)));

            // transfer in flight
            channel = rnd(16);
            id = -1;
            if (k % 3 == 0) id = ahb_push(A_RECEIVED, 1'b0, 32'h0, EXP_ANY);
            if (k % 3 == 1) begin
                id = ahb_count % MAX_AHB;
                config_write(12'(4 * channel), {1'b1, 15'h0, feed_of[channel]}, 1'b0);
            end
            at_negedge(D_HCLK);
            while (id >= 0 && !(data_valid && data_id == id)) at_negedge(D_HCLK);
            #(0.0005 * real'(rnd(8000)));

            first_low = 5.0 + 0.0005 * real'(rnd(1001));
            high = pair_gap(k);
            reset_pair(D_HCLK, first_low, high, 5.0 + 0.0005 * real'(rnd(1001)));

            // first transfers after the pair
            check_counter(A_UNRECOVERABLE, model_unrecoverable, model_unrecoverable);
            ahb_expect(A_TIMEOUT, 32'd4096);
            ahb_expect(12'(4 * channel), 32'h0);
            map_settles(100.0);
            #150;
            map_all();
            ahb_sync();
        end
        traffic_drain();
        quiet("pairs of resets of 5.0 to 5.5 ns of hresetn");
    endtask


    // rst_core_n alone, with the map programmed and traffic idle: a mapped fiber packet and a radio block whose start
    // words are sampled at the third edge after the rise are checked against the kept map

    task automatic test_reset_core_map();
        real length;
        int b;
        int first;
        run_limit_us = int'($realtime / 1000.0) + 30;
        fiber_line_rate();
        egress_entry_edge(1'b1);
        while (!fiber_done) @(negedge clk_rxb);
        clear_port(1);
        quiet("egress entry after the core reset");

        /*verilator unroll_disable*/
        for (int k = 0; k < 8; k++) begin
            length = k == 0 ? 5.0 : (k == 1 ? 200.0 : 5.0 + 0.001 * real'(rnd(195001)));
            first = new_packet(rnd(16), 40);
            b = new_block(16'(900 + k));
            at_negedge(k % 2 == 0 ? D_RXB : D_RXA);
            rst_core_n = 1'b0;
            core_reset_begins();
            #(length);
            at_negedge(D_RXA);
            align_third_edge(0);
            align_third_edge(1);
            radio_block(b, 12'h000);
            fiber_packet(first);
            rst_core_n = 1'b1;
            may_miss_until = -1.0;
            settle();
            check_counter(A_DROPPED, 0, 0);
            quiet($sformatf("core reset of %0.3f ns", length));
        end
    endtask

    // A map write that ends while the bus side of the transfer is in reset reaches the core only after that side
    // leaves reset, so the bound counts from its third hclk edge after the rise. One single-word fiber packet of the
    // newly mapped feed is sampled at every clk_rxb edge after the rise, and a header that misses the new map is
    // dropped at the merger.

    int map_old_edge = 0;
    real map_old_ns = -1.0e9;
    int map_new_edge = 1000;
    real map_new_ns = 1.0e9;

    task automatic map_write_in_core_reset(int count);
        real fall;
        real fall_third;
        real rise;
        real written;
        real third_hclk;
        real bound;
        real rxb_edge [20];
        int channel;
        int id;
        int first_offer;
        int packet;
        int position;
        int old_first;
        int old_last;
        int new_first;
        bit short_pulse;
        logic [15:0] feed;
        run_limit_us = int'($realtime / 1000.0) + 40;

        /*verilator unroll_disable*/
        for (int k = 0; k < count; k++) begin
            channel = rnd(16);
            feed = 16'hB000 + 16'(k);
            short_pulse = k % 3 == 0;

            // fall at any phase of hclk, with no transfer in flight
            #40;
            at_negedge(D_HCLK);
            #(0.0005 * real'(rnd(8000)));
            fall = $realtime;
            rst_core_n = 1'b0;
            core_reset_begins();

            // address phase at the second hclk edge after the fall or later, so that the data phase ends while the
            // bus side of the transfer is in reset
            @(posedge hclk);
            fall_third = $realtime + 8.0;
            repeat (short_pulse ? 0 : rnd(4)) @(posedge hclk);
            #0.0002;
            id = ahb_count % MAX_AHB;
            config_write(12'(4 * channel), {1'b1, 15'h0, feed}, 1'b0);

            // a short pulse rises before the write ends, the others 0 to 100 ns after it
            written = 0.0;
            if (short_pulse) begin
                #(fall + 5.0 + 0.0005 * real'(rnd(6000)) - $realtime);
            end else begin
                do at_negedge(D_HCLK);
                while (!(data_valid && data_id == id && next_ready));
                written = $realtime - 0.0002 + 2.0;
                if (k % 3 == 1) #(written + 0.0002 + 0.0005 * real'(rnd(8000)) - $realtime);
                else #(written + 0.0002 + 0.0005 * real'(rnd(200000)) - $realtime);
            end
            rst_core_n = 1'b1;
            may_miss_until = -1.0;
            rise = $realtime;
            first_offer = offer_count;
            /*verilator unroll_disable*/
            for (int p = 0; p < 18; p++) begin
                packet = new_packet(channel, 8);
                packet_word[packet][0][63:48] = feed;
                fiber_packet(packet);
            end
            third_hclk = 0.0;
            fork
                begin
                    repeat (3) @(posedge hclk);
                    third_hclk = $realtime;
                end
                begin
                    /*verilator unroll_disable*/
                    for (int e = 0; e < 20; e++) begin
                        @(posedge clk_rxb);
                        rxb_edge[e] = $realtime;
                    end
                end
            join
            ahb_wait(id);
            if (short_pulse) written = ahb_end_time[id];
            if (ahb_end_time[id] - written > 0.001 || written - ahb_end_time[id] > 0.001 ||
                written < fall_third - 1.0 || written > third_hclk - 1.0)
                fail(G_CASE, $sformatf("map write ended at %0.4f ns, outside the bus side reset from %0.4f to %0.4f ns",
                                       ahb_end_time[id], fall_third, third_hclk));
            settle();

            // headers at or after the bound must have met the new map
            bound = third_hclk + 4.0 + core_period;
            old_first = 0;
            old_last = 0;
            new_first = 0;
            /*verilator unroll_disable*/
            for (int j = first_offer; j < offer_count; j++) begin
                if (offer_source[j] != FIBER) continue;
                position = 0;
                for (int e = 0; e < 20; e++) if (rxb_edge[e] == offer_reference[j]) position = e + 1;
                if (offer_state[j] == ACTIVE || offer_state[j] == ENDED) begin
                    if (new_first == 0) new_first = position;
                    if (position < map_new_edge) map_new_edge = position;
                    if (offer_reference[j] - third_hclk < map_new_ns) map_new_ns = offer_reference[j] - third_hclk;
                end else begin
                    if (old_first == 0) old_first = position;
                    old_last = position;
                    if (position > map_old_edge) map_old_edge = position;
                    if (offer_reference[j] - third_hclk > map_old_ns) map_old_ns = offer_reference[j] - third_hclk;
                    if (offer_reference[j] >= bound)
                        fail(G_RESET, $sformatf("header at clk_rxb edge %0d (hclk edge 3 %0.3f ns) met the old map",
                                                position, offer_reference[j] - third_hclk));
                end
            end
            $display("MAP BOUND pulse %0.3f ns, rise at write %0.3f ns, hclk edge 3 at rise + %0.3f ns", rise - fall,
                     rise - written, third_hclk - rise);
            $display("MAP BOUND old map at clk_rxb edges %0d to %0d, new map from edge %0d", old_first, old_last,
                     new_first);
            quiet($sformatf("map write in a core reset of %0.3f ns", rise - fall));
            config_write(12'(4 * channel), {1'b1, 15'h0, feed_of[channel]});
            ahb_sync();
        end
        $display("MAP BOUND latest on the old map: clk_rxb edge %0d, hclk edge 3 %0.3f ns", map_old_edge, map_old_ns);
        $display("MAP BOUND earliest on the new map: clk_rxb edge %0d, hclk edge 3 %0.3f ns", map_new_edge,
                 map_new_ns);
    endtask

    // egress reset alone

    task automatic test_reset_dec();
        run_limit_us = 40;
        fiber_late_pair(3);
        fiber_fill = 100;
        traffic_start(5, 16'd500);
        #1500;
        egress_entry_edge(1'b0);
        #1200;

        // credits from the third clk_dec edge count
        decoder_manual = 1'b1;
        starving = 1'b1;
        pulse_dec_reset(20.0);
        credit_backlog = 3;
        #200;
        expect_words(0, 3, "three credits from the third edge after rst_dec_n");
        decoder_resume();
        starving = 1'b0;
        room_until = $realtime + 400.0;
        #1200;

        // a credit at the second edge is ignored
        decoder_manual = 1'b1;
        starving = 1'b1;
        pulse_dec_reset(20.0);
        decoder_early_credit = 1'b1;
        credit_backlog = 2;
        #200;
        expect_words(0, 2, "credit at the second edge after rst_dec_n");
        decoder_resume();
        starving = 1'b0;
        room_until = $realtime + 400.0;
        traffic_wait();
        quiet("reset_dec");

        run_limit_us = int'($realtime / 1000.0) + 30;
        dec_reset_fiber_gap();
        dec_reset_radio_gap();
        dec_reset_rebuilt_gap();
        egress_split_resets(1'b0, 16);
    endtask

    // six words of a fiber copy leave, and its port pauses before the rest
    task automatic fiber_copy_gap();
        fiber_packet(new_packet(12, 256), K_CUT, 6);
        #200;
        if (current_copy[FIBER] < 0 || current_index[FIBER] != 6)
            fail(G_RESET, "the six words of the fiber copy cut by the port were not all delivered before the reset");
    endtask

    // rst_dec_n in a gap of a fiber copy in delivery. The rest of the packet arrives after the hold and is
    // discarded, with no word sent without its start word.
    task automatic dec_reset_fiber_gap();
        fiber_copy_gap();
        pulse_dec_reset(30.0);
        #200;
        rxb_queue.push_back(word_beat(64'h1234_5678_9abc_def0, 1'b0, 1'b0, 1'b0, 3'd0));
        rxb_queue.push_back(word_beat(64'h1111_2222_3333_4444, 1'b0, 1'b1, 1'b0, 3'd0));
        #200;
        fiber_packet(new_packet(12, 64));
        settle();
        quiet("dec reset in a fiber copy");
    endtask

    // rst_dec_n while the radio copy of a slot waits for words that its port has not sent yet. The slot ends good
    // after the hold, and its fiber copy is then delivered.
    task automatic dec_reset_radio_gap();
        int b;
        int id;
        b = new_block_of(16'd520, packets_with_lengths(-1, 256, 256, 256, 256, 256, 256, 256, 256));
        id = block_packet[b][0];
        radio_slot(b, 0, K_CUT, 12);
        #300;
        if (current_copy[RADIO] < 0 || current_index[RADIO] != 11)
            fail(G_RESET, "the eleven stored words of the radio slot were not all delivered before the reset");
        pulse_dec_reset(30.0);
        #200;
        /*verilator unroll_disable*/
        for (int w = 12; w < 33; w++)
            rxa_queue.push_back(word_beat(packet_word[id][w - 1], 1'b0, w == 32, 1'b0, 3'd0));
        /*verilator unroll_disable*/
        for (int s = 1; s < 12; s++) radio_slot(b, s, K_GOOD);
        settle();
        fiber_copies(b);
        settle();
        quiet("dec reset in a radio slot");
    endtask

    // rst_dec_n while a rebuilt copy waits for room at a stalled egress. The decoder returns one credit at a time
    // until the first rebuilt word arrives and then none, so the egress FIFO stays too full for the rebuilt copy.
    task automatic dec_reset_rebuilt_gap();
        int b;
        int words_before;
        real start;
        b = new_block_of(16'd521, packets_with_lengths(-1, 256, 256, 256, 256, 8, 8, 8, 8));
        decoder_manual = 1'b1;
        credit_backlog = 0;
        starving = 1'b1;
        #400;
        radio_block(b, 12'h00F);
        start = $realtime;
        while (current_copy[REBUILT] < 0 && $realtime - start < 20000.0) begin
            if (credit_backlog == 0 && credits_total == words_total) credit_backlog = 1;
            @(negedge clk_dec);
        end
        #400;
        words_before = words_total;
        #200;
        if (current_copy[REBUILT] < 0 || words_total != words_before)
            fail(G_RESET, "the egress did not stall inside a rebuilt copy before the reset");
        pulse_dec_reset(30.0);
        decoder_resume();
        starving = 1'b0;
        room_until = $realtime + 400.0;
        settle();
        fiber_copies(b);
        settle();
        quiet("dec reset in a rebuilt copy");
    endtask

    // radio port reset alone

    task automatic test_reset_rxa();
        int a;
        int b;
        int c;
        int d;
        run_limit_us = 40;
        fiber_late_pair(4);
        traffic_run = 1'b1;
        fiber_fill = 50;
        fork
            fiber_feeder();
        join_none

        a = new_block(16'd600);
        radio_block(a, 12'h000);
        b = new_block(16'd601);
        /*verilator unroll_disable*/
        for (int s = 0; s < 6; s++) radio_slot(b, s, K_GOOD);
        wait_radio_word(16'd601, 5, 16);
        at_negedge(D_RXA);
        clear_port(0);
        rst_rxa_n = 1'b0;
        #10;
        at_negedge(D_RXA);
        rxa_queue.push_back(word_beat(packet_word[block_packet[b][5]][19], 1'b0, 1'b0, 1'b0, 3'd0));
        /*verilator unroll_disable*/
        for (int s = 6; s < 12; s++) radio_slot(b, s, K_GOOD);
        rst_rxa_n = 1'b1;

        c = new_block(16'd602);
        /*verilator unroll_disable*/
        for (int s = 0; s < 3; s++) radio_slot(c, s, K_GOOD);
        wait_radio_word(16'd602, 2, 10);
        at_negedge(D_RXA);
        clear_port(0);
        rst_rxa_n = 1'b0;
        #10;
        at_negedge(D_RXA);
        /*verilator unroll_disable*/
        for (int s = 3; s < 12; s++) radio_slot(c, s, K_GOOD);
        rst_rxa_n = 1'b1;

        d = new_block(16'd603);
        radio_block(d, 12'h000);
        wait_radio();
        traffic_run = 1'b0;
        while (!fiber_done) @(negedge clk_rxb);
        settle();
        /*verilator unroll_disable*/
        for (int k = 0; k < 4; k++) fiber_copies(k == 0 ? a : (k == 1 ? b : (k == 2 ? c : d)));
        quiet("reset_rxa");
        short_resets(D_RXA, 24);
    endtask

    // fiber port reset alone

    task automatic test_reset_rxb();
        int first;
        int cut;
        int dropped;
        run_limit_us = 40;
        fiber_late_pair(5);
        radio_block(new_block(16'd650), 12'h040);
        first = packet_count;
        /*verilator unroll_disable*/
        for (int i = 0; i < 6; i++) void'(new_packet(rnd(16), i == 3 ? 256 : 8 + rnd(100)));
        /*verilator unroll_disable*/
        for (int i = 0; i < 4; i++) fiber_packet(first + i);
        cut = first + 3;
        while (!(fiber_open && fiber_offer >= 0 && offer_word[fiber_offer][0] == packet_word[cut][0] &&
                 fiber_words >= 12)) @(posedge clk_rxb);
        at_negedge(D_RXB);
        clear_port(1);
        rst_rxb_n = 1'b0;
        #10;
        at_negedge(D_RXB);
        rxb_queue.push_back(word_beat(packet_word[cut][20], 1'b0, 1'b0, 1'b0, 3'd0));
        fiber_packet(first + 4);
        fiber_packet(first + 5);
        rst_rxb_n = 1'b1;
        settle();

        first = packet_count;
        /*verilator unroll_disable*/
        for (int i = 0; i < 4; i++) void'(new_packet(rnd(16), i == 1 ? 256 : 8 + rnd(100)));
        fiber_packet(first);
        fiber_packet(first + 1);
        while (!(fiber_open && offer_word[fiber_offer][0] == packet_word[first + 1][0] && fiber_words >= 8))
            @(posedge clk_rxb);
        at_negedge(D_RXB);
        clear_port(1);
        rst_rxb_n = 1'b0;
        #10;
        at_negedge(D_RXB);
        dropped = first + 2;
        fiber_packet(dropped);
        fiber_packet(first + 3);
        rst_rxb_n = 1'b1;
        settle();
        fiber_packet(cut);
        fiber_packet(first + 1);
        fiber_packet(dropped);
        settle();

        // a start inside a packet cuts it short; gaps inside packets
        first = packet_count;
        /*verilator unroll_disable*/
        for (int i = 0; i < 6; i++) void'(new_packet(rnd(16), 100 + 30 * i));
        gap_percent = 20;
        fiber_packet(first, K_CUT, 6);
        fiber_packet(first + 1);
        fiber_packet(first + 2, K_CUT, 1);
        fiber_packet(first + 3);
        fiber_packet(first + 4, K_CRC);
        gap_percent = 0;
        settle();
        fiber_packet(first);
        fiber_packet(first + 2);
        fiber_packet(first + 4);
        quiet("reset_rxb");
        short_resets(D_RXB, 24);
    endtask

    // AHB reset alone

    task automatic test_reset_ahb();
        logic [31:0] number;
        int id;
        int probe;
        int stall_wait;
        run_limit_us = 40;
        fiber_late_pair(6);
        fiber_fill = 50;
        traffic_start(4, 16'd700);
        #1500;
        id = ahb_push(A_RECEIVED, 1'b0, 32'h0, EXP_ANY);
        while (!(data_valid && data_id == id)) @(negedge hclk);
        at_negedge(D_HCLK);
        hresetn = 1'b0;
        config_reset();
        #12;
        probe = ahb_push(12'h00C, 1'b1, 32'h8000_1234, EXP_PROBE);
        #12;
        at_negedge(D_HCLK);
        hresetn = 1'b1;
        ahb_expect(A_TIMEOUT, 32'd4096);
        ahb_expect(12'h00C, 32'h0);
        ahb_expect(12'h000, 32'h0);
        map_settles(400.0);
        #800;
        map_all();
        traffic_wait();
        settle();

        // hresetn while an entry write crosses to the core: the map resets, and acts as written after the next write
        number = (next_seq[5] > next_seq[6] ? next_seq[5] : next_seq[6]) + 32'd100000;
        config_write(12'h014, {1'b1, 15'h0, feed_of[5]});
        #(4.0 + 2.0 * rnd(4));
        at_negedge(D_HCLK);
        hresetn = 1'b0;
        config_reset();
        #20;
        at_negedge(D_HCLK);
        hresetn = 1'b1;
        map_settles(400.0);
        #500;
        ahb_expect(12'h014, 32'h0);
        fiber_one(5, number + 32'd0);
        fiber_one(6, number + 32'd0);
        settle();
        config_write(12'h014, {1'b1, 15'h0, feed_of[5]});
        ahb_sync();
        #300;
        ahb_expect(12'h014, {1'b1, 15'h0, feed_of[5]});
        ahb_expect(12'h018, 32'h0);
        fiber_one(5, number + 32'd1);
        fiber_one(6, number + 32'd1);
        settle();

        // core reset while an entry write crosses: after the reset the core takes the map as written
        config_write(12'h018, {1'b1, 15'h0, feed_of[6]});
        #(2.0 + 0.853 * rnd(6));
        pulse_core_reset(25.0);
        map_settles(400.0);
        #500;
        ahb_sync();
        #100;
        ahb_expect(12'h018, {1'b1, 15'h0, feed_of[6]});
        fiber_one(6, number + 32'd2);
        fiber_one(5, number + 32'd2);
        settle();
        config_write(12'h018, 32'h0);
        ahb_sync();
        #300;
        fiber_one(6, number + 32'd3);
        settle();
        map_all();
        ahb_sync();
        #300;
        fiber_one(6, number + 32'd4);
        settle();

        // core reset while a write waits for the transfer before it: the write still completes and takes effect
        for (int c = 7; c < 11; c++) config_write(12'(4 * c), 32'h0, c == 10);
        stall_wait = 0;
        while (!(data_valid && data_phase.write && !hreadyout) && stall_wait < 200) begin
            @(negedge hclk);
            stall_wait++;
        end
        if (stall_wait >= 200) fail(G_CASE, "no configuration write waited for the transfer before it");
        #0.0002;
        rst_core_n = 1'b0;
        core_reset_begins();
        #25.0;
        at_negedge(D_RXA);
        rst_core_n = 1'b1;
        may_miss_until = -1.0;
        map_settles(400.0);
        ahb_sync();
        #500;
        for (int c = 7; c < 11; c++) ahb_expect(12'(4 * c), 32'h0);
        map_all();
        ahb_sync();
        #300;

        fiber_late_pair(6);

        // hresetn held low in traffic: the handshake is held in reset, so the core keeps checking against the old
        // map until the reset values are sent after hresetn rises. The second pass follows one more write than the
        // first, so that the two passes start from opposite phases of the transfer handshake.
        for (int k = 0; k < 2; k++) begin
            if (k == 1) ahb_write(A_TIMEOUT, 32'd4096);
            ahb_sync();
            #300;
            at_negedge(D_HCLK);
            hresetn = 1'b0;
            #40;
            for (int c = 0; c < 16; c++) fiber_packet(new_packet(c, 8 + rnd(120)));
            settle();
            at_negedge(D_HCLK);
            hresetn = 1'b1;
            config_reset();
            map_settles(400.0);
            #500;
            map_all();
        end
        ahb_sync();
        #300;
        quiet("reset_ahb");
    endtask

    // registers and bus responses

    task automatic test_registers();
        int ids [$];
        int b;
        int first;
        run_limit_us = 40;

        /*verilator unroll_disable*/
        for (int c = 0; c < 16; c++) ahb_expect(12'(4 * c), {1'b1, 15'h0, feed_of[c]});
        config_write(12'h03C, 32'hFFFF_FFFF);
        ahb_expect(12'h03C, 32'h8000_FFFF);
        config_write(12'h03C, 32'h7FFF_0000);
        ahb_expect(12'h03C, 32'h0);
        config_write(A_TIMEOUT, 32'hFFFF_FFFF);
        ahb_expect(A_TIMEOUT, 32'h000F_FFFF);
        config_write(A_TIMEOUT, 32'h0);
        ahb_expect(A_TIMEOUT, 32'h0);
        config_write(A_TIMEOUT, 32'd4096);
        config_write(12'h03C, {1'b1, 15'h0, feed_of[15]});

        // pipelined transfers: read after write, ERROR between reads
        ids.push_back(ahb_push(12'h000, 1'b0, 32'h0, EXP_OKAY, {1'b1, 15'h0, feed_of[0]}, 32'hFFFF_FFFF));
        ids.push_back(ahb_push(12'h004, 1'b0, 32'h0, EXP_OKAY, {1'b1, 15'h0, feed_of[1]}, 32'hFFFF_FFFF));
        ids.push_back(ahb_push(12'h038, 1'b1, 32'h1234_5678, EXP_OKAY));
        ids.push_back(ahb_push(12'h038, 1'b0, 32'h0, EXP_OKAY, 32'h0000_5678, 32'hFFFF_FFFF));
        ids.push_back(ahb_push(12'h044, 1'b0, 32'h0, EXP_ERROR));
        ids.push_back(ahb_push(A_TIMEOUT, 1'b0, 32'h0, EXP_OKAY, 32'd4096, 32'hFFFF_FFFF));
        ids.push_back(ahb_push(12'h084, 1'b1, 32'h5, EXP_ERROR));
        ids.push_back(ahb_push(A_REBUILT, 1'b0, 32'h0, EXP_OKAY, 32'h0, 32'hFFFF_FFFF));
        ids.push_back(ahb_push(12'h038, 1'b1, {1'b1, 15'h0, feed_of[14]}, EXP_OKAY));
        foreach (ids[i]) ahb_wait(ids[i]);
        ids.delete();
        cfg_map[14] = {1'b1, 15'h0, feed_of[14]};
        core_map[14] = cfg_map[14];
        config_flush();

        // every ERROR case
        /*verilator unroll_disable*/
        for (int i = 0; i < 9; i++) begin
            logic [11:0] addr;
            addr = i == 0 ? 12'h044 : i == 1 ? 12'h048 : i == 2 ? 12'h07C : i == 3 ? 12'h094 : i == 4 ? 12'h0C0 :
                   i == 5 ? 12'h100 : i == 6 ? 12'h3FC : i == 7 ? 12'h800 : 12'hFFC;
            ids.push_back(ahb_push(addr, 1'b0, 32'h0, EXP_ERROR));
            ids.push_back(ahb_push(addr, 1'b1, 32'hFFFF_FFFF, EXP_ERROR));
        end
        /*verilator unroll_disable*/
        for (int i = 0; i < 6; i++) begin
            logic [11:0] addr;
            addr = i == 0 ? 12'h001 : i == 1 ? 12'h002 : i == 2 ? 12'h003 : i == 3 ? 12'h041 : i == 4 ? 12'h082 :
                   12'h08F;
            ids.push_back(ahb_push(addr, 1'b0, 32'h0, EXP_ERROR));
            ids.push_back(ahb_push(addr, 1'b1, 32'h0, EXP_ERROR));
        end
        /*verilator unroll_disable*/
        for (int size = 0; size < 8; size++) begin
            if (size == 2) continue;
            ids.push_back(ahb_push(12'h008, 1'b1, 32'h8000_0BAD, EXP_ERROR, 32'h0, 32'h0, 3'(size)));
            ids.push_back(ahb_push(12'h008, 1'b0, 32'h0, EXP_ERROR, 32'h0, 32'h0, 3'(size)));
            ids.push_back(ahb_push(A_DROPPED, 1'b0, 32'h0, EXP_ERROR, 32'h0, 32'h0, 3'(size)));
            ids.push_back(ahb_push(A_FIBER_LATE, 1'b0, 32'h0, EXP_ERROR, 32'h0, 32'h0, 3'(size)));
        end
        /*verilator unroll_disable*/
        for (int i = 0; i < 5; i++) ids.push_back(ahb_push(12'h080 + 12'(4 * i), 1'b1, 32'hFFFF_FFFF, EXP_ERROR));
        ids.push_back(counter_read(A_FIBER_LATE, late_sure, late_sure + late_maybe));
        ids.push_back(ahb_push(12'h008, 1'b0, 32'h0, EXP_OKAY, {1'b1, 15'h0, feed_of[2]}, 32'hFFFF_FFFF));
        foreach (ids[i]) ahb_wait(ids[i]);
        ids.delete();

        // transfers that are not taken: hsel low, IDLE, BUSY, hready low; SEQ is taken
        ids.push_back(ahb_push(12'h008, 1'b1, 32'h8000_0001, EXP_PROBE, 32'h0, 32'h0, 3'd2, 2'b10, 1'b0));
        ids.push_back(ahb_push(12'h008, 1'b1, 32'h8000_0002, EXP_PROBE, 32'h0, 32'h0, 3'd2, 2'b00));
        ids.push_back(ahb_push(12'h008, 1'b1, 32'h8000_0003, EXP_PROBE, 32'h0, 32'h0, 3'd2, 2'b01));
        ids.push_back(ahb_push(12'h008, 1'b1, 32'h8000_0004, EXP_PROBE, 32'h0, 32'h0, 3'd2, 2'b10, 1'b1, 1'b1));
        ids.push_back(ahb_push(12'h008, 1'b0, 32'h0, EXP_OKAY, {1'b1, 15'h0, feed_of[2]}, 32'hFFFF_FFFF));
        ids.push_back(ahb_push(12'h034, 1'b1, 32'h0000_4321, EXP_OKAY, 32'h0, 32'h0, 3'd2, 2'b11));
        ids.push_back(ahb_push(12'h034, 1'b0, 32'h0, EXP_OKAY, 32'h0000_4321, 32'hFFFF_FFFF, 3'd2, 2'b11));
        foreach (ids[i]) ahb_wait(ids[i]);
        ids.delete();
        config_write(12'h034, {1'b1, 15'h0, feed_of[13]});

        // channel map: the lowest enabled match gives the channel, an unmapped feed is dropped
        config_write(12'h024, {1'b1, 15'h0, feed_of[3]});
        ahb_sync();
        fiber_packet(new_packet(3, 40));
        settle(60.0);
        config_write(12'h00C, {1'b0, 15'h0, feed_of[3]});
        ahb_sync();
        fiber_packet(new_packet(3, 40));
        radio_block(new_block(16'd900), 12'h000);
        settle(60.0);
        config_write(12'h00C, {1'b1, 15'h0, feed_of[3]});
        config_write(12'h024, {1'b1, 15'h0, feed_of[9]});
        ahb_sync();
        first = new_packet(5, 24);
        packet_word[first][0][63:48] = 16'h5555;
        fiber_packet(first);
        settle(60.0);

        // counters after a recoverable block, an unrecoverable one and invalid packets
        b = new_block(16'd901);
        /*verilator unroll_disable*/
        for (int s = 0; s < 12; s++) radio_slot(b, s, s == 1 ? K_CRC : (s == 6 ? K_LINK : K_GOOD));
        b = new_block(16'd902);
        radio_block(b, 12'h52A);
        radio_slot(new_block(16'd903), 0, K_SLOTIDX, 15);
        settle();
        fiber_copies(b);
        settle();
        late_capture_sweep();
        quiet("registers");
    endtask

    // Late fiber copies whose increment comes ever later against a read of the count. Each read gets the count
    // before or after the increment, and the sweep must see both, so that one increment meets the capture.
    task automatic late_capture_sweep();
        int first;
        int id;
        int low;
        int excluded;
        int included;
        first = packet_count;
        /*verilator unroll_disable*/
        for (int k = 0; k < 40; k++) fiber_packet(new_packet(10, 8));
        settle();
        excluded = 0;
        included = 0;
        id = counter_read(A_FIBER_LATE, late_sure, late_sure + late_maybe);
        ahb_wait(id);
        low = int'(ahb_value[id]);
        /*verilator unroll_disable*/
        for (int k = 0; k < 40; k++) begin
            at_negedge(D_RXB);
            fiber_packet(first + k);
            #(0.45 * k);
            id = counter_read(A_FIBER_LATE, low + k, low + k + 1);
            ahb_wait(id);
            if (!ahb_error_seen[id] && int'(ahb_value[id]) == low + k) excluded++;
            if (!ahb_error_seen[id] && int'(ahb_value[id]) == low + k + 1) included++;
            settle(40.0);
        end
        $display("fiber late against a read: %0d reads before the increment, %0d after it", excluded, included);
        if (excluded == 0 || included == 0)
            fail(G_COUNTER, $sformatf("no late increment met a read of the count (%0d excluded, %0d included)",
                                      excluded, included));
        else pass(G_COUNTER);
    endtask

    // block rules

    task automatic test_blocks();
        int b [12];
        run_limit_us = 40;

        // errors at every slot position, with gaps inside packets
        gap_percent = 8;
        b[0] = new_block(16'd100);
        /*verilator unroll_disable*/
        for (int s = 0; s < 12; s++)
            radio_slot(b[0], s, s == 0 ? K_CRC : s == 4 ? K_LINK : s == 8 ? K_CRC : s == 11 ? K_LOST : K_GOOD);
        b[1] = new_block(16'd101);
        /*verilator unroll_disable*/
        for (int s = 0; s < 12; s++) begin
            if (s == 1) radio_slot(b[1], s, K_SHORT, 20);
            else if (s == 5) radio_slot(b[1], s, K_LONG);
            else if (s == 9) radio_slot(b[1], s, K_SLOTIDX, 14);
            else if (s == 10) radio_slot(b[1], s, K_CUT, 12);
            else radio_slot(b[1], s, K_GOOD);
        end
        b[2] = new_block(16'd102);
        /*verilator unroll_disable*/
        for (int s = 0; s < 12; s++) begin
            if (s == 2 || s == 7) radio_slot(b[2], s, K_CRC);
            else if (s == 3) radio_slot(b[2], s, K_CUT, 5);
            else if (s == 6) radio_slot(b[2], s, K_SHORT, 2);
            else radio_slot(b[2], s, K_GOOD);
        end
        gap_percent = 0;

        // five erasures
        b[3] = new_block(16'd103);
        radio_block(b[3], 12'h52A);

        // duplicate slot, and a data slot after the block closed
        b[4] = new_block(16'd104);
        /*verilator unroll_disable*/
        for (int s = 0; s < 7; s++) begin
            if (s != 7) radio_slot(b[4], s, K_GOOD);
            if (s == 2) radio_slot(b[4], s, K_GOOD);
        end
        radio_slot(b[4], 8, K_GOOD);
        radio_slot(b[4], 7, K_GOOD);
        /*verilator unroll_disable*/
        for (int s = 9; s < 12; s++) radio_slot(b[4], s, K_GOOD);

        // a block left with seven good slots is closed by the first good packet of a later block
        b[5] = new_block(16'd105);
        radio_block(b[5], 12'hA4C, K_LINK);
        b[6] = new_block(16'd106);
        radio_slot(b[6], 0, K_CRC);
        /*verilator unroll_disable*/
        for (int s = 1; s < 12; s++) radio_slot(b[6], s, K_GOOD);
        settle();

        // an erased slot sent again good is stored, and its cancel leaves the syndromes right
        b[9] = new_block(16'd109);
        for (int s = 0; s < 4; s++) radio_slot(b[9], s, K_CRC);
        for (int s = 0; s < 12; s++) radio_slot(b[9], s, K_GOOD);

        // a good packet of a block four on is dropped while the region is held, and closes the open block
        b[10] = new_block(16'd110);
        b[11] = new_block(16'd114);
        for (int s = 0; s < 5; s++) radio_slot(b[10], s, K_GOOD);
        radio_slot(b[11], 0, K_GOOD);
        for (int s = 5; s < 12; s++) radio_slot(b[10], s, K_GOOD);
        settle();
        radio_block(b[11], 12'h000);
        settle();

        // timeout close, then a timeout of zero
        config_write(A_TIMEOUT, 32'd200);
        ahb_sync();
        b[7] = new_block(16'd107);
        /*verilator unroll_disable*/
        for (int s = 0; s < 6; s++) radio_slot(b[7], s, K_GOOD);
        wait_ports();
        #500;
        /*verilator unroll_disable*/
        for (int s = 6; s < 9; s++) radio_slot(b[7], s, K_GOOD);
        settle();
        config_write(A_TIMEOUT, 32'd0);
        ahb_sync();
        b[8] = new_block(16'd108);
        /*verilator unroll_disable*/
        for (int s = 0; s < 6; s++) radio_slot(b[8], s, K_GOOD);
        wait_ports();
        #500;
        /*verilator unroll_disable*/
        for (int s = 6; s < 12; s++) radio_slot(b[8], s, K_GOOD);
        settle();
        config_write(A_TIMEOUT, 32'd4096);

        /*verilator unroll_disable*/
        for (int k = 0; k < 12; k++) fiber_copies(b[k]);
        settle();

        // rebuilt copies of channel 4 drain while radio and fiber copies of channels 5 and 6 end back to back
        b[0] = new_block_of(16'd120, packets_with_lengths(4, 64, 64, 64, 64, 64, 64, 64, 64));
        b[1] = new_block_of(16'd121, packets_with_lengths(5, 8, 8, 8, 8, 8, 8, 8, 8));
        radio_block(b[0], 12'h0F0);
        radio_block(b[1], 12'h000);
        wait_radio_word(16'd120, 11, 20);
        /*verilator unroll_disable*/
        for (int k = 0; k < 150; k++) fiber_one(6, 32'd9000 + 32'(k));
        settle();
        b[2] = new_block(16'd124);
        radio_block(b[2], 12'h000);
        settle();
        /*verilator unroll_disable*/
        for (int k = 0; k < 3; k++) fiber_copies(b[k]);
        settle();

        // rst_dec_n while a rebuilt copy is being delivered, then a block after it
        b[3] = new_block_of(16'd125, packets_with_lengths(-1, 256, 256, 256, 256, 256, 256, 256, 256));
        radio_block(b[3], 12'h00F);
        while (current_copy[REBUILT] < 0) @(negedge clk_dec);
        repeat (6) @(negedge clk_dec);
        decoder_manual = 1'b1;
        starving = 1'b1;
        pulse_dec_reset(20.0);
        decoder_resume();
        starving = 1'b0;
        room_until = $realtime + 400.0;
        settle();
        b[4] = new_block(16'd126);
        radio_block(b[4], 12'h012);
        settle();
        /*verilator unroll_disable*/
        for (int k = 3; k < 5; k++) fiber_copies(b[k]);
        quiet("blocks");
    endtask

    // solver

    // the denominators that a set of four erasures gives: lanes take the erased slots in ascending order, and each
    // lane multiplies in the other three locators in turn, so every partial product reaches the inverse table
    function automatic logic [255:0] erasure_denominators(logic [11:0] mask);
        int lane_slot [4];
        int lanes;
        logic [7:0] product;
        logic [255:0] values;
        lanes = 0;
        values = '0;
        for (int s = 0; s < 12; s++) begin
            if (mask[s] && lanes < 4) begin
                lane_slot[lanes] = s;
                lanes++;
            end
        end
        for (int k = 0; k < lanes; k++) begin
            product = 8'h01;
            values[product] = 1'b1;
            for (int r = 1; r < lanes; r++) begin
                product = gf_mul(product, locator[lane_slot[k]] ^ locator[lane_slot[(k + r) % lanes]]);
                values[product] = 1'b1;
            end
        end
        return values;
    endfunction

    // Blocks of four erasures, each the set that adds the most denominators not yet reached, until every nonzero
    // value of GF(2^8) has passed the solver's inverse table; about 50 blocks.
    task automatic test_solver(int first_number);
        logic [255:0] reached;
        logic [255:0] gain;
        logic [11:0] best_mask;
        int best_gain;
        int count;
        int b;
        int sent;
        run_limit_us = run_limit_us + 60;
        reached = '0;
        reached[0] = 1'b1;
        sent = 0;
        while (reached != '1) begin
            best_gain = 0;
            best_mask = 12'h000;
            /*verilator unroll_disable*/
            for (int m = 0; m < 4096; m++) begin
                if ($countones(12'(m)) != 4 || 12'(m) == 12'hF00) continue;
                gain = erasure_denominators(12'(m)) & ~reached;
                count = $countones(gain);
                if (count > best_gain) begin
                    best_gain = count;
                    best_mask = 12'(m);
                end
            end
            if (best_gain == 0) begin
                fail(G_CASE, $sformatf("solver: %0d denominators unreachable", 256 - $countones(reached)));
                break;
            end
            reached = reached | erasure_denominators(best_mask);
            b = new_block_of(16'(first_number + sent), packets_with_lengths(-1, 16, 24, 16, 24, 16, 24, 16, 24));
            radio_block(b, best_mask);
            sent++;
            if (sent % 8 == 0) settle();
        end
        settle();
        $display("solver: %0d blocks of four erasures", sent);
        quiet("solver");
    endtask

    // Sixteen one-word fiber copies that are all late, about one every three core cycles, across the header drops
    // of three rebuilt copies of an unmapped feed. The late headers wait on the bitmap operations of the 24-byte
    // copy rebuilt between the first two drops, which ties their cycles to the rebuilt copies rather than to the
    // phase of the ports, and one of them is dropped in the cycle of the second rebuilt drop. Each rebuilt drop is
    // counted in COUNT_DROPPED and each late copy in COUNT_FIBER_LATE alone.
    task automatic late_meets_rebuilt_drop(logic [15:0] number);
        int packet;
        int first;
        int b;
        int id;
        int dropped_before;
        int late_before;
        packet = new_packet(7, 8);
        fiber_packet(packet);
        settle();
        id = counter_read(A_DROPPED, 0, 32'h7FFF_FFFF);
        ahb_wait(id);
        dropped_before = int'(ahb_value[id]);
        id = counter_read(A_FIBER_LATE, 0, 32'h7FFF_FFFF);
        ahb_wait(id);
        late_before = int'(ahb_value[id]);

        first = packets_with_lengths(7, 8, 40, 24, 40, 40, -1, -1, -1);
        packet_word[first + 1][0][63:48] = 16'h5555;
        packet_word[first + 3][0][63:48] = 16'h5555;
        packet_word[first + 4][0][63:48] = 16'h5555;
        b = new_block_of(number, first);
        /*verilator unroll_disable*/
        for (int s = 0; s < 12; s++) radio_slot(b, s, s >= 1 && s <= 4 ? K_LOST : K_GOOD);
        wait_radio_end(number, 11);
        at_negedge(D_RXB);
        /*verilator unroll_disable*/
        for (int k = 0; k < 16; k++) fiber_packet(packet);
        settle();

        id = counter_read(A_DROPPED, dropped_before + 3, dropped_before + 3);
        ahb_wait(id);
        $display("late copies against rebuilt drops: dropped %0d, was %0d", int'(ahb_value[id]), dropped_before);
        id = counter_read(A_FIBER_LATE, late_before + 16, late_before + 16);
        ahb_wait(id);
        $display("late copies against rebuilt drops: fiber late %0d, was %0d", int'(ahb_value[id]), late_before);
    endtask

    // review cases

    task automatic test_review();
        int b;
        int c;
        int first;
        run_limit_us = 40;

        // short packet whose slot ends bad: the copy's last word waits for the CRC
        first = packets_with_lengths(-1, -1, -1, 100, -1, -1, -1, -1, -1);
        b = new_block_of(16'd200, first);
        /*verilator unroll_disable*/
        for (int s = 0; s < 12; s++) radio_slot(b, s, s == 2 ? K_CRC : K_GOOD, s == 2 ? 25 : -1, 64'hFF);
        settle();
        fiber_copies(b);

        // corrupted sequence number and a bad CRC: the window must not move
        b = new_block(16'd201);
        /*verilator unroll_disable*/
        for (int s = 0; s < 12; s++)
            radio_slot(b, s, s == 4 ? K_CRC : K_GOOD, s == 4 ? 0 : -1, 64'h0000_0100_0000_0000);
        c = new_block(16'd202);
        radio_block(c, 12'h000);
        settle();
        fiber_copies(b);

        // bad data slot followed at once by the next slot while the merger drains a backlog from the same bank
        first = packets_with_lengths(-1, 256, 256, 256, 256, 256, -1, -1, -1);
        b = new_block_of(16'd203, first);
        decoder_manual = 1'b1;
        credit_backlog = 0;
        /*verilator unroll_disable*/
        for (int s = 0; s < 12; s++)
            radio_slot(b, s, s == 4 ? K_CRC : K_GOOD, s == 4 ? 3 : -1, 64'h00FF_FF00_0000_FF00);
        wait_radio_word(16'd203, 4, 8);
        decoder_resume();
        settle();
        fiber_copies(b);

        // bad packets whose link words name a later block, the same region, and slot 11
        b = new_block(16'd204);
        c = new_block(16'd205);
        /*verilator unroll_disable*/
        for (int s = 0; s < 5; s++) radio_slot(b, s, K_GOOD);
        radio_slot_link(b, 5, K_CRC, 9, 64'h1, make_link(16'd205, 4'd2));
        radio_slot_link(b, 6, K_CRC, 9, 64'h1, make_link(16'd208, 4'd5));
        radio_slot_link(b, 9, K_CRC, 9, 64'h1, make_link(16'd204, 4'd11));
        radio_slot_link(b, 7, K_LINK, -1, 64'h0, make_link(16'd205, 4'd3));
        /*verilator unroll_disable*/
        for (int s = 6; s < 12; s++) radio_slot(b, s, K_GOOD);
        radio_block(c, 12'h000);
        settle();
        fiber_copies(b);
        fiber_copies(c);

        // fade: every data slot of a block lost, parity slot 8 bad; four blocks on, slot 3 lost
        b = new_block(16'd210);
        radio_slot(b, 8, K_CRC);
        c = new_block(16'd214);
        radio_block(c, 12'h008);
        settle();
        fiber_copies(b);
        fiber_copies(c);
        settle();

        // radio slot cut at word 1 while fiber headers keep the lookup busy, then the slot's fiber copy
        /*verilator unroll_disable*/
        for (int k = 0; k < 6; k++) begin
            b = new_block(16'(220 + k));
            /*verilator unroll_disable*/
            for (int j = 0; j < k; j++) rxb_queue.push_back(idle_beat());
            /*verilator unroll_disable*/
            for (int j = 0; j < 24; j++) fiber_one(3, 32'd5000 + 32'(24 * k + j));
            radio_slot(b, 0, K_ABORT, 2);
            /*verilator unroll_disable*/
            for (int s = 1; s < 12; s++) radio_slot(b, s, s < 5 ? K_LOST : K_GOOD);
            settle();
            fiber_copies(b);
            settle();
        end
        c = new_block(16'd226);
        radio_block(c, 12'h000);
        settle();
        fiber_copies(c);
        settle();

        // short copy whose slot ends bad, with the radio copy engine idle, then busy behind a long copy
        b = new_block_of(16'd227, packets_with_lengths(-1, 8, 256, 12, 256, 256, 20, 256, 256));
        radio_slot(b, 0, K_CRC, 31, 64'h1);
        settle();
        decoder_manual = 1'b1;
        credit_backlog = 4;
        radio_slot(b, 1, K_GOOD);
        radio_slot(b, 2, K_CRC, 31, 64'h10);
        wait_radio_end(16'd227, 2);
        decoder_resume();
        radio_slot(b, 3, K_GOOD);
        radio_slot(b, 4, K_GOOD);
        radio_slot(b, 5, K_CRC, 32, 64'h100);
        /*verilator unroll_disable*/
        for (int s = 6; s < 12; s++) radio_slot(b, s, K_GOOD);
        settle();
        fiber_copies(b);
        settle();

        // one-word copies, each waiting while the long copy ahead of it ends bad, first on a free egress and then
        // behind a stalled one: the one-word copy still ends good, once
        /*verilator unroll_disable*/
        for (int k = 0; k < 2; k++) begin
            b = new_block_of(16'(228 + k), packets_with_lengths(-1, 256, 8, 256, 1, 256, 5, 256, 8));
            if (k == 1) begin
                decoder_manual = 1'b1;
                credit_backlog = 0;
            end
            /*verilator unroll_disable*/
            for (int s = 0; s < 12; s++)
                radio_slot(b, s, s < 8 && s % 2 == 0 ? K_CRC : K_GOOD, s < 8 && s % 2 == 0 ? 31 - 4 * k : -1,
                           64'h0100);
            if (k == 1) begin
                wait_radio_end(16'd229, 7);
                #200;
                decoder_resume();
            end
            settle();
            fiber_copies(b);
            settle();
        end
        late_meets_rebuilt_drop(16'd230);
        copy_end_cases();
        quiet("review");
    endtask

    // copies whose packet ends early get their end word without waiting for the next copy of their source

    function automatic int offer_of(int source, int first, logic [63:0] header);
        for (int id = first; id < offer_count; id++)
            if (offer_source[id] == source && offer_word[id][0] == header) return id;
        return -1;
    endfunction

    function automatic void copy_ended(int source, int first, logic [63:0] header, string label);
        int id;
        id = offer_of(source, first, header);
        if (id < 0) fail(G_CASE, $sformatf("%s: the copy never reached its port", label));
        else if (offer_state[id] != ENDED || current_copy[source] == id)
            fail(G_EGRESS, $sformatf("%s: %s has no end word after its packet ended", label, offer_name(id)));
        else pass(G_EGRESS);
    endfunction

    task automatic copy_end_cases();
        int b;
        int first;
        int offers;
        int id;
        int cut;
        int next;
        int twin;
        int unmapped;
        int dropped_before;
        int late_before;
        run_limit_us = run_limit_us + 20;
        settle();

        // data slot 1 ends on its header word, then a parity slot and nothing more on radio, with the copy engine
        // idle: a copy of several words and one of one word
        /*verilator unroll_disable*/
        for (int k = 0; k < 2; k++) begin
            first = packets_with_lengths(-1, 256, k == 0 ? 200 : 8, 256, 256, 256, 256, 256, 256);
            b = new_block_of(16'(240 + k), first);
            offers = offer_count;
            radio_slot(b, 1, K_SHORT, 2);
            radio_slot(b, 8, K_GOOD);
            wait_radio();
            #60;
            copy_ended(RADIO, offers, packet_word[first + 1][0], "data slot ending on its header");
        end

        // the same slot queued behind three copies while the decoder returns no credit
        first = packets_with_lengths(-1, 256, 256, 256, 100, 256, 256, 256, 256);
        b = new_block_of(16'd242, first);
        offers = offer_count;
        decoder_manual = 1'b1;
        credit_backlog = 0;
        /*verilator unroll_disable*/
        for (int s = 0; s < 4; s++) radio_slot(b, s, s == 3 ? K_SHORT : K_GOOD, s == 3 ? 2 : -1);
        radio_slot(b, 8, K_GOOD);
        wait_radio();
        decoder_resume();
        settle();
        copy_ended(RADIO, offers, packet_word[first + 3][0], "queued data slot ending on its header");

        // mapped fiber packets cut short by the start word of an unmapped packet, then nothing more on fiber
        id = counter_read(A_DROPPED, 0, 32'h7FFF_FFFF);
        ahb_wait(id);
        dropped_before = int'(ahb_value[id]);
        id = counter_read(A_FIBER_LATE, 0, 32'h7FFF_FFFF);
        ahb_wait(id);
        late_before = int'(ahb_value[id]);
        passthrough_every = 1'b1;
        /*verilator unroll_disable*/
        for (int k = 0; k < 4; k++) begin
            cut = new_packet(4, 256);
            unmapped = new_packet(5, 8);
            packet_word[unmapped][0][63:48] = 16'h5555;
            offers = offer_count;
            fiber_packet(cut, K_CUT, k == 0 ? 1 : 3 + 5 * k);
            fiber_packet(unmapped);
            wait_ports();
            #60;
            copy_ended(FIBER, offers, packet_word[cut][0], "fiber packet cut by an unmapped start");
        end

        // cut short by a late copy, then by a copy that is forwarded
        twin = new_packet(4, 64);
        fiber_packet(twin);
        settle();
        cut = new_packet(4, 256);
        offers = offer_count;
        fiber_packet(cut, K_CUT, 7);
        fiber_packet(twin);
        wait_ports();
        #60;
        copy_ended(FIBER, offers, packet_word[cut][0], "fiber packet cut by a late copy");
        cut = new_packet(4, 256);
        next = new_packet(4, 100);
        offers = offer_count;
        fiber_packet(cut, K_CUT, 12);
        fiber_packet(next);
        wait_ports();
        #60;
        copy_ended(FIBER, offers, packet_word[cut][0], "fiber packet cut by a forwarded copy");
        copy_ended(FIBER, offers, packet_word[next][0], "fiber copy after a cut");

        // a copy cut at its port is delivered bad and counted in neither counter
        id = counter_read(A_DROPPED, dropped_before + 4, dropped_before + 4);
        ahb_wait(id);
        id = counter_read(A_FIBER_LATE, late_before + 1, late_before + 1);
        ahb_wait(id);
        passthrough_every = 1'b0;
    endtask

    // slots sent again

    // the rest of a block whose slot 0 was sent before: data slots 1 to 7 and parity slots 8 and 9 good, with
    // slot 3 lost on request, so that its rebuilt words show any copy of slot 0 left in the syndromes
    task automatic resend_rest(int b, bit lose_three);
        /*verilator unroll_disable*/
        for (int s = 1; s < 8; s++) radio_slot(b, s, s == 3 && lose_three ? K_LOST : K_GOOD);
        radio_slot(b, 8, K_GOOD);
        radio_slot(b, 9, K_GOOD);
    endtask

    task automatic test_resend();
        int b;
        int handles [$];
        run_limit_us = int'($realtime / 1000.0) + 80;

        // parity slot 8 ends bad and comes again good: that copy is dropped, and slots 1 and 5 are rebuilt
        b = new_block(16'd300);
        /*verilator unroll_disable*/
        for (int s = 0; s < 8; s++) if (s != 1 && s != 5) radio_slot(b, s, K_GOOD);
        radio_slot(b, 8, K_CRC, 31, 64'h0);
        radio_slot(b, 8, K_IDLE, 40);
        radio_slot(b, 8, K_GOOD);
        radio_slot(b, 9, K_GOOD);
        radio_slot(b, 11, K_GOOD);
        radio_slot(b, 10, K_GOOD);
        settle();
        fiber_copies(b);
        settle();

        // parity slot 8 cut short by its own next copy, then parity slot 9 ends bad and comes again at once
        b = new_block(16'd301);
        /*verilator unroll_disable*/
        for (int s = 0; s < 8; s++) if (s != 1 && s != 5) radio_slot(b, s, K_GOOD);
        radio_slot(b, 8, K_CUT, 12);
        radio_slot(b, 8, K_GOOD);
        radio_slot(b, 9, K_CRC, 5, 64'h0100);
        radio_slot(b, 9, K_GOOD);
        radio_slot(b, 10, K_GOOD);
        radio_slot(b, 11, K_GOOD);
        settle();
        fiber_copies(b);
        settle();

        // data slot 0 ends bad and comes again after 0 to 7 idle MAC words
        /*verilator unroll_disable*/
        for (int gap = 0; gap < 8; gap++) begin
            b = new_block(16'(304 + gap));
            radio_slot(b, 0, K_CRC, 31, 64'h0);
            if (gap > 0) radio_slot(b, 0, K_IDLE, gap);
            radio_slot(b, 0, K_GOOD);
            resend_rest(b, 1'b1);
            handles.push_back(b);
            if (gap % 4 == 3) settle();
        end
        settle();

        // data slot 0 cut short by its own next copy after 1 and 20 words, with the bad copy's words corrupted
        b = new_block(16'd312);
        handles.push_back(b);
        radio_slot(b, 0, K_CUT, 2);
        radio_slot(b, 0, K_GOOD);
        resend_rest(b, 1'b1);
        b = new_block(16'd313);
        handles.push_back(b);
        radio_slot(b, 0, K_CRC, 4, 64'hFFFF);
        radio_slot(b, 0, K_CUT, 21);
        radio_slot(b, 0, K_GOOD);
        resend_rest(b, 1'b1);

        // three copies in a row: bad, cut after 2 words once the first cancel runs, then good at once
        b = new_block(16'd314);
        handles.push_back(b);
        radio_slot(b, 0, K_CRC, 2, 64'h1);
        radio_slot(b, 0, K_IDLE, 2);
        radio_slot(b, 0, K_CUT, 3);
        radio_slot(b, 0, K_GOOD);
        resend_rest(b, 1'b1);

        // slot 1 ends bad and its cancel runs while slot 0 is cut after one word by slot 1's next copy
        b = new_block(16'd315);
        handles.push_back(b);
        radio_slot(b, 1, K_CRC, 9, 64'h10);
        radio_slot(b, 0, K_CUT, 2);
        radio_slot(b, 1, K_GOOD);
        radio_slot(b, 0, K_GOOD);
        /*verilator unroll_disable*/
        for (int s = 2; s < 8; s++) radio_slot(b, s, s == 3 ? K_LOST : K_GOOD);
        radio_slot(b, 8, K_GOOD);
        radio_slot(b, 9, K_GOOD);
        settle();

        // the copy sent again is cut too, and no good copy follows: slot 0 is rebuilt
        b = new_block(16'd316);
        handles.push_back(b);
        radio_slot(b, 0, K_CRC, 0, 64'hFF00);
        radio_slot(b, 0, K_CUT, 11);
        resend_rest(b, 1'b0);
        b = new_block(16'd317);
        handles.push_back(b);
        radio_slot(b, 0, K_CRC, 7, 64'h1);
        radio_slot(b, 0, K_CRC, 30, 64'h2);
        radio_slot(b, 0, K_CUT, 4);
        radio_slot(b, 0, K_IDLE, 1);
        radio_slot(b, 0, K_CUT, 33);
        resend_rest(b, 1'b0);
        settle();

        // random runs of bad, cut and short copies of one data slot after 0 to 3 idle MAC words, in half of the
        // blocks followed by a good copy
        /*verilator unroll_disable*/
        for (int k = 0; k < 16; k++) begin
            int slot;
            int copies;
            int roll;
            b = new_block(16'(320 + k));
            handles.push_back(b);
            slot = k % 7 < 3 ? k % 7 : k % 7 + 1;
            copies = 1 + rnd(4);
            /*verilator unroll_disable*/
            for (int c = 0; c < copies; c++) begin
                if (c > 0 && rnd(4) != 0) radio_slot(b, slot, K_IDLE, rnd(4));
                roll = rnd(4);
                if (roll == 0) radio_slot(b, slot, K_CRC);
                else if (roll == 1) radio_slot(b, slot, K_CUT, 2 + rnd(32));
                else if (roll == 2) radio_slot(b, slot, K_SHORT, 2 + rnd(31));
                else radio_slot(b, slot, K_CRC, rnd(32), 64'h0);
            end
            if (rnd(2) == 0) radio_slot(b, slot, K_GOOD);
            /*verilator unroll_disable*/
            for (int s = 0; s < 8; s++) if (s != slot) radio_slot(b, s, s == 3 ? K_LOST : K_GOOD);
            radio_slot(b, 8, K_GOOD);
            radio_slot(b, 9, K_GOOD);
            if (k % 4 == 3) settle();
        end
        settle();

        // In each region, slot 1 ends bad, and while its cancel runs a copy of slot 0 ends bad after two words and
        // comes again at once. The good copy takes over slot 0's cancel that still waits, and slot 3 is rebuilt.
        /*verilator unroll_disable*/
        for (int r = 0; r < 4; r++) begin
            b = new_block(16'(336 + r));
            handles.push_back(b);
            radio_slot(b, 1, K_CRC, 31, 64'h0);
            radio_slot(b, 0, K_SHORT, 3);
            radio_slot(b, 0, K_GOOD);
            resend_rest(b, 1'b1);
        end
        settle();
        foreach (handles[k]) fiber_copies(handles[k]);
        settle();
        quiet("resend");
    endtask

    // window and bitmap

    task automatic test_window();
        int b;
        int c;
        int first;
        logic [31:0] base;
        logic [31:0] numbers [11];
        run_limit_us = 60;

        // window moves, late numbers, words reused after the window moved
        numbers = '{1000, 1001, 1000, 1064, 1000, 1000 + 64 * 63, 1000, 999, 959, 5096, 1000 + 64 * 64};
        /*verilator unroll_disable*/
        foreach (numbers[k]) begin
            fiber_one(5, numbers[k]);
            settle(40.0);
        end

        // corrupted number with a bad CRC, then the genuine numbers
        /*verilator unroll_disable*/
        for (int k = 0; k < 4; k++) begin
            if (k == 1) fiber_one(11, 51, 8, K_CRC, 64'h0000_8000_0000_0000);
            else fiber_one(11, 32'(k > 1 ? 49 + k : 50));
            settle(40.0);
        end

        // sequence numbers across 2^32
        base = 32'hFFFF_FF00;
        /*verilator unroll_disable*/
        for (int k = 0; k < 600; k += 37) begin
            fiber_one(7, base + 32'(k));
            settle(40.0);
        end

        // two good ends in one bitmap word on adjacent cycles, then their fiber copies
        first = packet_count;
        void'(new_packet_seq(6, 640, 8));
        void'(new_packet_seq(6, 650, 8));
        void'(new_packet_seq(6, 641, 8));
        void'(new_packet_seq(6, 651, 8));
        /*verilator unroll_disable*/
        for (int s = 4; s < 8; s++) void'(new_packet(rnd(16), random_length()));
        b = new_block_of(16'd300, first);
        radio_block(b, 12'h00F);
        settle();
        fiber_copies(b);
        settle();
        first = packet_count;
        void'(new_packet_seq(6, 700, 8));
        /*verilator unroll_disable*/
        for (int s = 1; s < 8; s++) void'(new_packet_seq(6, 702 + 32'(s), 8));
        b = new_block_of(16'd301, first);
        /*verilator unroll_disable*/
        for (int s = 0; s < 12; s++) radio_slot(b, s, K_GOOD);
        /*verilator unroll_disable*/
        for (int s = 0; s < 8; s++) begin
            wait_radio_word(16'd301, s, 32);
            fiber_one(6, 760 + 32'(s));
        end
        settle();
        fiber_copies(b);

        // a jump of 4,096 on channel 8 while channel 9 of the same bitmap macro takes fiber packets
        /*verilator unroll_disable*/
        for (int k = 0; k < 90; k++) begin
            fiber_packet(new_packet_seq(9, 32'd20000 + 32'(k), 8));
            if (k == 10) fiber_packet(new_packet_seq(8, 32'd3000, 8));
            if (k == 30) fiber_packet(new_packet_seq(8, 32'd3000 + 32'd4096, 8));
            if (k == 50) fiber_packet(new_packet_seq(8, 32'd3000 + 32'd8192 + 32'd70, 16));
            if (k == 70) fiber_packet(new_packet_seq(10, 32'd77, 8));
        end
        settle();
        fiber_one(8, 3000);
        settle(40.0);
        fiber_one(8, 3000 + 4096);
        settle(40.0);

        // copy lengths below 8, near 256 and above it, received and rebuilt
        first = packets_with_lengths(12, 0, 7, 9, 255, 257, 264, 271, 65535);
        b = new_block_of(16'd302, first);
        radio_block(b, 12'h065);
        first = packets_with_lengths(13, 1, 8, 16, 249, 256, 263, 265, 300);
        c = new_block_of(16'd303, first);
        radio_block(c, 12'h0D8);
        settle();
        fiber_copies(b);
        fiber_copies(c);
        settle();

        // a rebuilt copy sets its bit, then a fiber copy one window above moves the window
        /*verilator unroll_disable*/
        for (int k = 0; k < 12; k++) begin
            base = 32'h0100_0000 + 32'(k) * 32'h0010_0000;
            fiber_one(14, base + 32'd6);
            settle(40.0);
            first = packet_count;
            void'(new_packet_seq(14, base + 32'd5, 8));
            /*verilator unroll_disable*/
            for (int s = 1; s < 8; s++) void'(new_packet(12, 8));
            b = new_block_of(16'(310 + k), first);
            radio_block(b, 12'h003);
            wait_radio_end(16'(310 + k), 9);
            #(6.0 + 1.28 * k);
            fiber_one(14, base + 32'd5 + 32'd4096);
            settle();
            fiber_one(14, base + 32'd5);
            settle(40.0);
        end

        // window started by 1023, then 641 and 4736 end close together, as radio, rebuilt and fiber copies
        /*verilator unroll_disable*/
        for (int k = 0; k < 18; k++) begin
            base = 32'h0800_0000 + 32'(k) * 32'h0010_0000;
            fiber_one(15, base + 32'd1023);
            settle(40.0);
            first = packet_count;
            void'(new_packet_seq(15, base + (k % 3 == 1 ? 32'd4736 : 32'd641), 8));
            /*verilator unroll_disable*/
            for (int s = 1; s < 8; s++) void'(new_packet(12, 8));
            b = new_block_of(16'(320 + k), first);
            radio_block(b, k % 3 == 2 ? 12'h003 : 12'h000);
            if (k % 3 == 2) wait_radio_end(16'(320 + k), 9);
            else wait_radio_word(16'(320 + k), 0, 28);
            /*verilator unroll_disable*/
            for (int j = 0; j < 2 + k / 3; j++) rxb_queue.push_back(idle_beat());
            fiber_one(15, base + (k % 3 == 1 ? 32'd641 : 32'd4736));
            settle();
            fiber_one(15, base + 32'd641);
            fiber_one(15, base + 32'd4736);
            fiber_one(15, base + 32'd4737);
            fiber_one(15, base + 32'd4737);
            settle(40.0);
        end
        quiet("window");
    endtask

    // credits

    task automatic test_credits();
        int words_before;
        int blocks [2];
        run_limit_us = 40;

        // 127 outstanding credits are all usable, and no more
        settle();
        decoder_manual = 1'b1;
        credit_backlog = 127 - (credits_total - words_total);
        #200;
        words_before = words_total;
        first_block_long(16'd30);
        #1400;
        expect_words(words_before, 127, "127 outstanding credits");
        decoder_resume();
        settle();

        // starvation with fiber traffic at line rate: fiber copies are cut or dropped, radio words wait
        starving = 1'b1;
        fiber_fill = 100;
        fiber_error_percent = 0;
        traffic_run = 1'b1;
        fork
            fiber_feeder();
        join_none
        radio_block(new_block(16'd31), 12'h100);
        #200;
        decoder_manual = 1'b1;
        credit_backlog = 0;
        #700;
        decoder_resume();
        starving = 1'b0;
        room_until = $realtime + 400.0;
        #600;

        // a slow decoder
        starving = 1'b1;
        decoder_capacity = 8;
        decoder_delay = 24;
        decoder_manual = 1'b1;
        decoder_resume();
        #1200;
        decoder_capacity = 64;
        decoder_delay = 3;
        decoder_resume();
        traffic_run = 1'b0;
        while (!fiber_done) @(negedge clk_rxb);
        starving = 1'b0;
        room_until = $realtime + 400.0;
        settle();

        // core reset while radio copies wait behind a stalled egress, then traffic after the reset
        decoder_manual = 1'b1;
        credit_backlog = 0;
        blocks[0] = new_block_of(16'd32, packets_with_lengths(-1, 8, 8, 40, 8, 64, 8, 8, 16));
        radio_block(blocks[0], 12'h000);
        wait_radio_end(16'd32, 11);
        #100;
        pulse_core_reset(30.0);
        map_settles(400.0);
        #500;
        decoder_resume();
        blocks[1] = new_block(16'd33);
        radio_block(blocks[1], 12'h104);
        settle();
        fiber_copies(blocks[0]);
        fiber_copies(blocks[1]);
        quiet("credits");
    endtask

    task automatic run_test();
        case (test_name)
            "workload": test_workload();
            "latency": test_latency();
            "short_fiber": test_short_fiber();
            "rebuilt_drain": test_rebuilt_drain();
            "reset_core": begin
                test_reset_core();
                test_reset_core_map();
                egress_split_resets(1'b1, 16);
                counter_read_split(4);
                short_resets(D_CORE, 24);
                map_write_in_core_reset(12);
                single_word_pairs(D_CORE, 16);
                short_resets(D_CORE, 24, 1'b1);
            end
            "reset_dec": begin
                test_reset_dec();
                short_resets(D_DEC, 24, 1'b1);
            end
            "reset_rxa": begin
                test_reset_rxa();
                short_resets(D_RXA, 24, 1'b1);
            end
            "reset_rxb": begin
                test_reset_rxb();
                single_word_pairs(D_RXB, 16);
                short_resets(D_RXB, 24, 1'b1);
            end
            "reset_ahb": test_reset_ahb();
            "registers": test_registers();
            "ahb": begin
                test_reset_ahb();
                test_registers();
                bus_reset_pairs(24);
            end
            "blocks": begin
                test_blocks();
                test_solver(127);
                test_rebuilt_drain();
            end
            "review": begin
                test_review();
                test_resend();
            end
            "window": test_window();
            "credits": test_credits();
            default: fail(G_CASE, $sformatf("unknown test %s", test_name));
        endcase
    endtask

    // summary

    task automatic finish_run();
        int lost;
        finished = 1'b1;
        lost = lost_packets();
        // at line rate every region turns over in time, so a data slot dropped as busy is lost
        if (test_name == "workload") lost += busy_data_slots;
        if (lost != 0) fail(G_EGRESS, $sformatf("%0d packets lost", lost));
        if (test_name == "workload") $display("FIGURE lost_packets %0d", lost);
        /*verilator unroll_disable*/
        for (int s = 0; s < 3; s++) begin
            if (current_copy[s] >= 0 && !offer_may_miss[current_copy[s]])
                fail(G_EGRESS, $sformatf("%s has no end word at the end of the run", offer_name(current_copy[s])));
        end
        $display("CHECK egress: %0d words, %0d copies, %0d good, %0d errors", words_ever, copies_checked, good_copies,
                 group_errors[G_EGRESS]);
        $display("CHECK credits: %0d errors", group_errors[G_CREDIT]);
        $display("CHECK ahb: %0d transfers, %0d errors", ahb_transfers, group_errors[G_AHB]);
        $display("CHECK counters: %0d reads, %0d errors", group_checks[G_COUNTER], group_errors[G_COUNTER]);
        $display("CHECK model vectors: %0d errors", group_errors[G_MODEL]);
        $display("CHECK latency: %0d pass-through and %0d rebuild probes, %0d errors", passthrough_probes,
                 rebuild_probes, group_errors[G_LATENCY]);
        $display("CHECK resets: %0d errors", group_errors[G_RESET]);
        $display("CHECK scan_out: %0d errors", group_errors[G_SCAN]);
        $display("blocks: %0d closes, %0d of them unrecoverable", closes_seen, unrecoverable_closes);
        $display("CHECK case timing: %0d errors", group_errors[G_CASE]);
        $display("turnovers: %0d in doubt, %0d stored, %0d held", turnovers_opened, turnovers_stored, turnovers_held);
        $display("ports: radio %0d packets %0d words, fiber %0d packets %0d words", radio_packets,
                 radio_taken_words, fiber_packets, fiber_taken_words);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish;
    endtask

    initial begin
        longint unsigned seed;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

        // another stimulus; xorshift must never start from zero
        if ($value$plusargs("seed=%d", seed) && seed != 0) begin
            rng = rng ^ (seed * 64'hD1B5_4A32_D192_ED03);
            if (rng == 0) rng = 64'h9E37_79B9_7F4A_7C15;
        end
        trace = $test$plusargs("trace");
        for (int g = 0; g < GROUPS; g++) begin
            group_errors[g] = 0;
            group_checks[g] = 0;
        end
        for (int s = 0; s < 3; s++) begin
            current_copy[s] = -1;
            current_index[s] = 0;
        end
        for (int c = 0; c < 16; c++) begin
            feed_of[c] = 16'hA000 + 16'(c * 16'h0111);
            next_seq[c] = 32'h0001_0000 * 32'(c + 1) + 32'd100;
            cfg_map[c] = 32'h0;
            core_map[c] = 32'h0;
            core_map_old[c] = 32'h0;
        end
        for (int r = 0; r < 4; r++) begin
            region_generation[r] = 0;
            region_seen_generation[r] = 0;
        end
        blk_reset();
        win_reset();
        gf_setup();
        check_vectors();
        if (test_name == "latency") begin
            decoder_capacity = 120;
            decoder_delay = 2;
        end
        bring_up();
        run_test();
        finish_run();
    end

    initial begin
        #1;
        while ($realtime < real'(run_limit_us) * 1000.0) #100;
        fail(G_CASE, $sformatf("watchdog: run %s still going after %0d us", test_name, run_limit_us));
        finish_run();
    end

endmodule
