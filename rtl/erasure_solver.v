module erasure_solver #(
    parameter SOLVER_COLUMNS = 4
) (
    input  wire         clk,
    input  wire         reset,

    input  wire         solve_start,
    input  wire [1:0]   solve_region,
    input  wire [11:0]  solve_erased,
    output wire         solver_ready,

    output wire         syndrome_read_request,
    output wire [6:0]   syndrome_read_address,
    input  wire         syndrome_read_grant,
    input  wire [255:0] syndrome_read_data,

    output wire         rebuild_write,
    output wire [6:0]   rebuild_write_address,
    output wire [7:0]   rebuild_write_banks,
    output wire [15:0]  rebuild_write_lanes,
    output wire [255:0] rebuild_write_data,
    input  wire         rebuild_write_accept,

    output reg          rebuild_start,
    output reg  [1:0]   rebuild_region,
    output reg  [7:0]   rebuild_slots,
    output wire         rebuild_word,
    output wire [4:0]   rebuild_word_index,
    output wire         rebuild_done,
    output reg  [3:0]   rebuilt_count
);

    localparam PARTS = 8 / SOLVER_COLUMNS;
    localparam PART_BITS = 8 * SOLVER_COLUMNS;
    localparam [1:0] LAST_PART = (SOLVER_COLUMNS == 8) ? 2'd0 : (SOLVER_COLUMNS == 4) ? 2'd1 : 2'd3;

    localparam IDLE = 2'd0;
    localparam SETUP = 2'd1;
    localparam STREAM = 2'd2;

    reg  [1:0]  phase;
    reg  [7:0]  setup_stage;
    reg  [11:0] erased;
    reg         done_notice;
    reg         retry_notice;
    reg  [4:0]  retry_word;

    assign solver_ready = (phase == IDLE);

    always @(posedge clk) begin
        if (reset) begin
            phase <= IDLE;
            setup_stage <= 8'd0;
            erased <= 12'd0;
            rebuild_region <= 2'd0;
        end else begin
            setup_stage <= {setup_stage[6:0], (phase == IDLE) & solve_start};
            case (phase)
                IDLE: begin
                    if (solve_start) begin
                        phase <= SETUP;
                        erased <= solve_erased;
                        rebuild_region <= solve_region;
                    end
                end
                SETUP: begin
                    if (setup_stage[7]) begin
                        phase <= STREAM;
                    end
                end
                default: begin
                    if (done_notice) begin
                        phase <= IDLE;
                    end
                end
            endcase
        end
    end

    // erased slots in ascending order, two lanes per step
    reg  [11:0] lane_select [0:3];
    reg  [11:0] erased_left;
    wire [11:0] first_select;
    wire [11:0] first_left;
    wire [11:0] second_select;
    wire [11:0] second_left;
    wire [11:0] scan_source;

    assign scan_source = setup_stage[0] ? erased : erased_left;

    genvar i;
    generate
        for (i = 0; i < 12; i = i + 1) begin : g_lowest
            if (i == 0) begin : g_bottom
                assign first_select[i] = scan_source[i];
                assign second_select[i] = first_left[i];
            end else begin : g_upper
                assign first_select[i] = scan_source[i] & ~(|scan_source[i-1:0]);
                assign second_select[i] = first_left[i] & ~(|first_left[i-1:0]);
            end
        end
    endgenerate

    assign first_left = scan_source & ~first_select;
    assign second_left = first_left & ~second_select;

    always @(posedge clk) begin
        if (reset) begin
            lane_select[0] <= 12'd0;
            lane_select[1] <= 12'd0;
            lane_select[2] <= 12'd0;
            lane_select[3] <= 12'd0;
            erased_left <= 12'd0;
        end else begin
            if (setup_stage[0]) begin
                lane_select[0] <= first_select;
                lane_select[1] <= second_select;
                erased_left <= second_left;
            end
            if (setup_stage[1]) begin
                lane_select[2] <= first_select;
                lane_select[3] <= second_select;
            end
        end
    end

    // locators and the bank map
    reg  [7:0]  locator [0:3];
    reg  [15:0] bank_lanes;
    wire [7:0]  locator_next [0:3];
    wire [7:0]  alpha_power [0:11];

    assign alpha_power[0] = 8'h01;
    assign alpha_power[1] = 8'h02;
    assign alpha_power[2] = 8'h04;
    assign alpha_power[3] = 8'h08;
    assign alpha_power[4] = 8'h10;
    assign alpha_power[5] = 8'h20;
    assign alpha_power[6] = 8'h40;
    assign alpha_power[7] = 8'h80;
    assign alpha_power[8] = 8'h1d;
    assign alpha_power[9] = 8'h3a;
    assign alpha_power[10] = 8'h74;
    assign alpha_power[11] = 8'he8;

    genvar k;
    genvar b;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_locator
            for (b = 0; b < 8; b = b + 1) begin : g_bit
                wire [11:0] hits;

                for (i = 0; i < 12; i = i + 1) begin : g_slot
                    assign hits[i] = lane_select[k][i] & alpha_power[i][b];
                end

                assign locator_next[k][b] = |hits;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            locator[0] <= 8'd0;
            locator[1] <= 8'd0;
            locator[2] <= 8'd0;
            locator[3] <= 8'd0;
            bank_lanes <= 16'd0;
            rebuild_slots <= 8'd0;
        end else if (setup_stage[2]) begin
            locator[0] <= locator_next[0];
            locator[1] <= locator_next[1];
            locator[2] <= locator_next[2];
            locator[3] <= locator_next[3];
            rebuild_slots <= erased[7:0];
            bank_lanes[1:0] <= {lane_select[3][0] | lane_select[2][0], lane_select[3][0] | lane_select[1][0]};
            bank_lanes[3:2] <= {lane_select[3][1] | lane_select[2][1], lane_select[3][1] | lane_select[1][1]};
            bank_lanes[5:4] <= {lane_select[3][2] | lane_select[2][2], lane_select[3][2] | lane_select[1][2]};
            bank_lanes[7:6] <= {lane_select[3][3] | lane_select[2][3], lane_select[3][3] | lane_select[1][3]};
            bank_lanes[9:8] <= {lane_select[3][4] | lane_select[2][4], lane_select[3][4] | lane_select[1][4]};
            bank_lanes[11:10] <= {lane_select[3][5] | lane_select[2][5], lane_select[3][5] | lane_select[1][5]};
            bank_lanes[13:12] <= {lane_select[3][6] | lane_select[2][6], lane_select[3][6] | lane_select[1][6]};
            bank_lanes[15:14] <= {lane_select[3][7] | lane_select[2][7], lane_select[3][7] | lane_select[1][7]};
        end
    end

    // locator polynomials and coefficients
    // the partner registers rotate once per step, so that each lane meets the locators of the other three lanes in
    // turn, and then hold the inverse of the lane's denominator (p3 is always 0 or 1, so a3 needs no multiplier)
    reg  [7:0] poly [0:15];
    reg  [7:0] denominator [0:3];
    reg  [7:0] coefficient [0:15];
    reg  [7:0] partner [0:3];
    reg  [3:0] partner_valid;
    wire       poly_step;
    wire       coefficient_step;

    assign poly_step = |setup_stage[5:3];
    assign coefficient_step = setup_stage[7];

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_setup
            wire [7:0] product0;
            wire [7:0] product1;
            wire [7:0] product2;
            wire [7:0] product3;
            wire [7:0] inverse;

            gf_mul u_product0 (
                .a       (partner[k]),
                .b       (poly[4*k]),
                .product (product0)
            );

            gf_mul u_product1 (
                .a       (partner[k]),
                .b       (poly[4*k+1]),
                .product (product1)
            );

            gf_mul u_product2 (
                .a       (partner[k]),
                .b       (poly[4*k+2]),
                .product (product2)
            );

            gf_mul u_product3 (
                .a       (locator[k] ^ partner[k]),
                .b       (denominator[k]),
                .product (product3)
            );

            gf_inv u_inverse (
                .value   (denominator[k]),
                .inverse (inverse)
            );

            always @(posedge clk) begin
                if (reset) begin
                    partner[k] <= 8'd0;
                    partner_valid[k] <= 1'b0;
                end else if (setup_stage[2]) begin
                    partner[k] <= locator_next[(k+1)%4];
                    partner_valid[k] <= |lane_select[(k+1)%4];
                end else if (poly_step) begin
                    partner[k] <= partner[(k+1)%4];
                    partner_valid[k] <= partner_valid[(k+1)%4];
                end else if (setup_stage[6]) begin
                    partner[k] <= inverse;
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    poly[4*k] <= 8'd0;
                    poly[4*k+1] <= 8'd0;
                    poly[4*k+2] <= 8'd0;
                    poly[4*k+3] <= 8'd0;
                    denominator[k] <= 8'd0;
                    coefficient[4*k] <= 8'd0;
                    coefficient[4*k+1] <= 8'd0;
                    coefficient[4*k+2] <= 8'd0;
                    coefficient[4*k+3] <= 8'd0;
                end else begin
                    if (setup_stage[2]) begin
                        poly[4*k] <= 8'd1;
                        poly[4*k+1] <= 8'd0;
                        poly[4*k+2] <= 8'd0;
                        poly[4*k+3] <= 8'd0;
                        denominator[k] <= 8'd1;
                    end
                    if (poly_step && partner_valid[k]) begin
                        poly[4*k] <= product0;
                        poly[4*k+1] <= poly[4*k] ^ product1;
                        poly[4*k+2] <= poly[4*k+1] ^ product2;
                        poly[4*k+3] <= poly[4*k+2];
                        denominator[k] <= product3;
                    end
                    if (coefficient_step) begin
                        coefficient[4*k] <= product0;
                        coefficient[4*k+1] <= product1;
                        coefficient[4*k+2] <= product2;
                        coefficient[4*k+3] <= partner[k] & {8{poly[4*k+3][0]}};
                    end
                end
            end
        end
    endgenerate

    // syndrome reads, one word every PARTS cycles, restarted at a retry notice
    // reads begin two cycles before streaming, so that word 0 meets the coefficients in the first streaming cycle
    reg  [5:0] read_word;
    reg  [1:0] read_gap;
    reg        incoming_valid;
    reg  [4:0] incoming_word;
    wire       reading;
    wire       read_granted;

    assign reading = (phase == STREAM) | setup_stage[6] | setup_stage[7];
    assign syndrome_read_request = reading && !read_word[5] && (read_gap == 2'd0);
    assign syndrome_read_address = {rebuild_region, read_word[4:0]};
    assign read_granted = syndrome_read_request && syndrome_read_grant;

    always @(posedge clk) begin
        if (reset) begin
            read_word <= 6'd0;
            read_gap <= 2'd0;
            incoming_valid <= 1'b0;
            incoming_word <= 5'd0;
        end else begin
            if (!reading) begin
                read_word <= 6'd0;
            end else if (retry_notice) begin
                read_word <= {1'b0, retry_word};
            end else if (read_granted) begin
                read_word <= read_word + 6'd1;
            end
            if (read_granted) begin
                read_gap <= LAST_PART;
            end else if (read_gap != 2'd0) begin
                read_gap <= read_gap - 2'd1;
            end
            incoming_valid <= read_granted && !done_notice;
            incoming_word <= read_word[4:0];
        end
    end

    // syndrome word in hand, shifted by one part per cycle
    reg  [63:0] syndrome_word [0:3];
    reg         word_valid;
    reg  [1:0]  word_part;
    reg  [4:0]  word_index;
    wire        last_part;

    assign last_part = (word_part == LAST_PART);

    always @(posedge clk) begin
        if (reset) begin
            syndrome_word[0] <= 64'd0;
            syndrome_word[1] <= 64'd0;
            syndrome_word[2] <= 64'd0;
            syndrome_word[3] <= 64'd0;
            word_valid <= 1'b0;
            word_part <= 2'd0;
            word_index <= 5'd0;
        end else begin
            if (incoming_valid) begin
                syndrome_word[0] <= syndrome_read_data[63:0];
                syndrome_word[1] <= syndrome_read_data[127:64];
                syndrome_word[2] <= syndrome_read_data[191:128];
                syndrome_word[3] <= syndrome_read_data[255:192];
                word_part <= 2'd0;
                word_index <= incoming_word;
            end else begin
                syndrome_word[0] <= syndrome_word[0] << PART_BITS;
                syndrome_word[1] <= syndrome_word[1] << PART_BITS;
                syndrome_word[2] <= syndrome_word[2] << PART_BITS;
                syndrome_word[3] <= syndrome_word[3] << PART_BITS;
                word_part <= word_part + 2'd1;
            end
            word_valid <= !done_notice && (incoming_valid || (word_valid && !last_part));
        end
    end

    // multiply-accumulate array, SOLVER_COLUMNS columns of every lane per cycle
    wire [PART_BITS-1:0] lane_result [0:3];
    wire [63:0]          lane_word [0:3];
    reg                  solved_valid;
    reg  [4:0]           solved_index;
    reg  [255:0]         solved_data;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_lane
            for (b = 0; b < SOLVER_COLUMNS; b = b + 1) begin : g_column
                wire [7:0] term0;
                wire [7:0] term1;
                wire [7:0] term2;
                wire [7:0] term3;

                gf_mul u_term0 (
                    .a       (coefficient[4*k]),
                    .b       (syndrome_word[0][63-8*b -: 8]),
                    .product (term0)
                );

                gf_mul u_term1 (
                    .a       (coefficient[4*k+1]),
                    .b       (syndrome_word[1][63-8*b -: 8]),
                    .product (term1)
                );

                gf_mul u_term2 (
                    .a       (coefficient[4*k+2]),
                    .b       (syndrome_word[2][63-8*b -: 8]),
                    .product (term2)
                );

                gf_mul u_term3 (
                    .a       (coefficient[4*k+3]),
                    .b       (syndrome_word[3][63-8*b -: 8]),
                    .product (term3)
                );

                assign lane_result[k][PART_BITS-1-8*b -: 8] = (term0 ^ term1) ^ (term2 ^ term3);
            end

            if (PARTS == 1) begin : g_whole
                assign lane_word[k] = lane_result[k];
            end else begin : g_assembled
                reg [63-PART_BITS:0] assembly;

                always @(posedge clk) begin
                    if (reset) begin
                        assembly <= {(64-PART_BITS){1'b0}};
                    end else begin
                        assembly <= lane_word[k][63-PART_BITS:0];
                    end
                end

                assign lane_word[k] = {assembly, lane_result[k]};
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            solved_valid <= 1'b0;
            solved_index <= 5'd0;
            solved_data <= 256'd0;
        end else begin
            solved_valid <= word_valid && last_part && !done_notice;
            solved_index <= word_index;
            solved_data <= {lane_word[3], lane_word[2], lane_word[1], lane_word[0]};
        end
    end

    // bank side of the crossing
    // words are taken in order only, and a word that meets a blocked bank register or comes out of order is dropped
    // while the streaming side goes back to the expected word, so that no skid buffer is needed across the L
    reg         bank_active;
    reg         bank_valid;
    reg  [4:0]  bank_index;
    reg  [255:0] bank_data;
    reg  [5:0]  expected;
    wire        bank_written;
    wire        bank_free;
    wire        bank_take;
    wire        bank_miss;

    assign bank_written = bank_valid && rebuild_write_accept;
    assign bank_free = !bank_valid || rebuild_write_accept;
    assign bank_take = bank_active && solved_valid && bank_free && ({1'b0, solved_index} == expected);
    assign bank_miss = bank_active && solved_valid && !bank_take && ({1'b0, solved_index} >= expected);

    always @(posedge clk) begin
        if (reset) begin
            bank_active <= 1'b0;
            bank_valid <= 1'b0;
            bank_index <= 5'd0;
            bank_data <= 256'd0;
            expected <= 6'd0;
            retry_notice <= 1'b0;
            retry_word <= 5'd0;
            done_notice <= 1'b0;
        end else begin
            if (rebuild_start) begin
                bank_active <= 1'b1;
                expected <= 6'd0;
            end else if (rebuild_done) begin
                bank_active <= 1'b0;
            end
            if (bank_free) begin
                bank_valid <= bank_take;
                bank_index <= solved_index;
                bank_data <= solved_data;
            end
            if (bank_take) begin
                expected <= expected + 6'd1;
            end
            retry_notice <= bank_miss;
            retry_word <= expected[4:0];
            done_notice <= rebuild_done;
        end
    end

    assign rebuild_write = bank_valid;
    assign rebuild_write_address = {rebuild_region, bank_index};
    assign rebuild_write_banks = rebuild_slots;
    assign rebuild_write_lanes = bank_lanes;
    assign rebuild_write_data = bank_data;

    assign rebuild_word = bank_written;
    assign rebuild_word_index = bank_index;
    assign rebuild_done = bank_written && (bank_index == 5'd31);

    // events
    wire [3:0] slot_total;
    wire [2:0] low_total;
    wire [2:0] high_total;

    assign low_total = {2'd0, rebuild_slots[0]} + {2'd0, rebuild_slots[1]} + {2'd0, rebuild_slots[2]} + {2'd0, rebuild_slots[3]};
    assign high_total = {2'd0, rebuild_slots[4]} + {2'd0, rebuild_slots[5]} + {2'd0, rebuild_slots[6]} + {2'd0, rebuild_slots[7]};
    assign slot_total = {1'b0, low_total} + {1'b0, high_total};

    always @(posedge clk) begin
        if (reset) begin
            rebuild_start <= 1'b0;
            rebuilt_count <= 4'd0;
        end else begin
            rebuild_start <= coefficient_step;
            rebuilt_count <= rebuild_done ? slot_total : 4'd0;
        end
    end

endmodule
