module feed_arbiter #(
    parameter SOLVER_COLUMNS = 2
) (
    input  wire        clk_core,
    input  wire        clk_dec,
    input  wire        clk_rxa,
    input  wire        clk_rxb,
    input  wire        hclk,
    input  wire        tclk,

    input  wire        rst_core_n,
    input  wire        rst_dec_n,
    input  wire        rst_rxa_n,
    input  wire        rst_rxb_n,
    input  wire        hresetn,

    input  wire [63:0] rxa_data,
    input  wire [2:0]  rxa_empty,
    input  wire        rxa_start,
    input  wire        rxa_end,
    input  wire        rxa_error,
    input  wire        rxa_valid,

    input  wire [63:0] rxb_data,
    input  wire [2:0]  rxb_empty,
    input  wire        rxb_start,
    input  wire        rxb_end,
    input  wire        rxb_error,
    input  wire        rxb_valid,

    output wire [63:0] dec_data,
    output wire [2:0]  dec_empty,
    output wire        dec_start,
    output wire        dec_end,
    output wire        dec_error,
    output wire        dec_valid,
    output wire [3:0]  dec_channel,
    output wire [1:0]  dec_source,
    input  wire        dec_credit,

    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire [31:0] hrdata,
    output wire        hreadyout,
    output wire        hresp,

    input  wire        test_mode,
    input  wire        scan_en,
    // the chains are stitched into scan_in by the flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0] scan_out
);

    // clocks
    wire core_clock;
    wire dec_clock;
    wire rxa_clock;
    wire rxb_clock;
    wire bus_clock;

    occ u_occ_core (
        .fast_clk  (clk_core),
        .tclk      (tclk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .clk_out   (core_clock)
    );

    occ u_occ_dec (
        .fast_clk  (clk_dec),
        .tclk      (tclk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .clk_out   (dec_clock)
    );

    clock_mux u_test_mux_rxa (
        .clk0    (clk_rxa),
        .clk1    (tclk),
        .select  (test_mode),
        .clk_out (rxa_clock)
    );

    clock_mux u_test_mux_rxb (
        .clk0    (clk_rxb),
        .clk1    (tclk),
        .select  (test_mode),
        .clk_out (rxb_clock)
    );

    clock_mux u_test_mux_hclk (
        .clk0    (hclk),
        .clk1    (tclk),
        .select  (test_mode),
        .clk_out (bus_clock)
    );

    // resets, each crossing held while either of its domains is in reset. The core side of a crossing with a slower
    // clock clears its shared state only once the slower side is seen in reset, and leaves reset only when a request
    // that it sends after its own reset has been released comes back through the slower side's clock, which has
    // then taken the last pulse. Both sides of the egress crossing clear and wait for each other in that way.
    wire core_reset;
    wire copy_reset;
    wire rxa_write_reset;
    wire rxa_read_reset;
    wire rxb_write_reset;
    wire rxb_read_reset;
    wire egress_write_reset;
    wire egress_read_reset;
    wire credit_reset;
    wire register_reset;
    wire transfer_hclk_reset;
    wire transfer_core_reset;
    wire rxa_read_clear;
    wire rxb_read_clear;
    wire egress_write_clear;
    wire egress_write_stopped;
    wire egress_read_clear;
    wire egress_read_stopped;
    wire transfer_core_clear;
    wire rxa_read_request;
    wire rxa_write_answer;
    wire rxb_read_request;
    wire rxb_write_answer;
    wire egress_write_request;
    wire egress_write_answer;
    wire egress_read_request;
    wire egress_read_answer;
    wire transfer_core_request;
    wire transfer_hclk_answer;

    reset_sync u_reset_sync_core (
        .clk     (core_clock),
        .reset_n (rst_core_n),
        .reset   (core_reset)
    );

    // the core's copy of the configuration is cleared only while hresetn and rst_core_n are both low
    reset_sync u_reset_sync_copy (
        .clk     (core_clock),
        .reset_n (hresetn | rst_core_n),
        .reset   (copy_reset)
    );

    reset_sync u_reset_sync_rxa_write (
        .clk     (rxa_clock),
        .reset_n (rst_rxa_n & rst_core_n),
        .reset   (rxa_write_reset)
    );

    // the slow side answers the core side's request from its own clock; its registers have taken its reset by the
    // edge at which the answer rises
    sync_2ff u_reset_sync_rxa_answer (
        .clk   (rxa_clock),
        .reset (1'b0),
        .d     (rxa_read_request),
        .q     (rxa_write_answer)
    );

    crossing_reset u_reset_sync_rxa_read (
        .clk             (core_clock),
        .reset_n         (rst_rxa_n & rst_core_n),
        .partner_stopped (rxa_write_reset),
        .partner_request (1'b0),
        .partner_answer  (rxa_write_answer),
        .stop            (rxa_read_reset),
        .clear           (rxa_read_clear),
        .stopped         (),
        .cleared         (),
        .request         (rxa_read_request),
        .answer          ()
    );

    reset_sync u_reset_sync_rxb_write (
        .clk     (rxb_clock),
        .reset_n (rst_rxb_n & rst_core_n),
        .reset   (rxb_write_reset)
    );

    sync_2ff u_reset_sync_rxb_answer (
        .clk   (rxb_clock),
        .reset (1'b0),
        .d     (rxb_read_request),
        .q     (rxb_write_answer)
    );

    crossing_reset u_reset_sync_rxb_read (
        .clk             (core_clock),
        .reset_n         (rst_rxb_n & rst_core_n),
        .partner_stopped (rxb_write_reset),
        .partner_request (1'b0),
        .partner_answer  (rxb_write_answer),
        .stop            (rxb_read_reset),
        .clear           (rxb_read_clear),
        .stopped         (),
        .cleared         (),
        .request         (rxb_read_request),
        .answer          ()
    );

    crossing_reset u_reset_sync_egress_write (
        .clk             (core_clock),
        .reset_n         (rst_core_n & rst_dec_n),
        .partner_stopped (egress_read_stopped),
        .partner_request (egress_read_request),
        .partner_answer  (egress_read_answer),
        .stop            (egress_write_reset),
        .clear           (egress_write_clear),
        .stopped         (egress_write_stopped),
        .cleared         (),
        .request         (egress_write_request),
        .answer          (egress_write_answer)
    );

    crossing_reset u_reset_sync_egress_read (
        .clk             (dec_clock),
        .reset_n         (rst_core_n & rst_dec_n),
        .partner_stopped (egress_write_stopped),
        .partner_request (egress_write_request),
        .partner_answer  (egress_write_answer),
        .stop            (egress_read_reset),
        .clear           (egress_read_clear),
        .stopped         (egress_read_stopped),
        .cleared         (),
        .request         (egress_read_request),
        .answer          (egress_read_answer)
    );

    reset_sync u_reset_sync_credit (
        .clk     (dec_clock),
        .reset_n (rst_dec_n),
        .reset   (credit_reset)
    );

    reset_sync u_reset_sync_register (
        .clk     (bus_clock),
        .reset_n (hresetn),
        .reset   (register_reset)
    );

    reset_sync u_reset_sync_transfer_hclk (
        .clk     (bus_clock),
        .reset_n (hresetn & rst_core_n),
        .reset   (transfer_hclk_reset)
    );

    sync_2ff u_reset_sync_transfer_answer (
        .clk   (bus_clock),
        .reset (1'b0),
        .d     (transfer_core_request),
        .q     (transfer_hclk_answer)
    );

    crossing_reset u_reset_sync_transfer_core (
        .clk             (core_clock),
        .reset_n         (hresetn & rst_core_n),
        .partner_stopped (transfer_hclk_reset),
        .partner_request (1'b0),
        .partner_answer  (transfer_hclk_answer),
        .stop            (transfer_core_reset),
        .clear           (transfer_core_clear),
        .stopped         (),
        .cleared         (),
        .request         (transfer_core_request),
        .answer          ()
    );

    // ports
    wire        radio_valid;
    wire [63:0] radio_data;
    wire [2:0]  radio_empty;
    wire        radio_start;
    wire        radio_end;
    wire        radio_error;
    wire        radio_held;
    wire        fiber_valid;
    wire [63:0] fiber_data;
    wire [2:0]  fiber_empty;
    wire        fiber_start;
    wire        fiber_end;
    wire        fiber_error;
    wire        fiber_held;

    rx_port u_rx_radio (
        .mac_clk     (rxa_clock),
        .write_reset (rxa_write_reset),
        .test_enable (scan_en),
        .mac_data    (rxa_data),
        .mac_empty   (rxa_empty),
        .mac_start   (rxa_start),
        .mac_end     (rxa_end),
        .mac_error   (rxa_error),
        .mac_valid   (rxa_valid),
        .core_clk    (core_clock),
        .read_reset  (rxa_read_reset),
        .read_clear  (rxa_read_clear),
        .word_valid  (radio_valid),
        .word_data   (radio_data),
        .word_empty  (radio_empty),
        .word_start  (radio_start),
        .word_end    (radio_end),
        .word_error  (radio_error),
        .stream_held (radio_held)
    );

    rx_port u_rx_fiber (
        .mac_clk     (rxb_clock),
        .write_reset (rxb_write_reset),
        .test_enable (scan_en),
        .mac_data    (rxb_data),
        .mac_empty   (rxb_empty),
        .mac_start   (rxb_start),
        .mac_end     (rxb_end),
        .mac_error   (rxb_error),
        .mac_valid   (rxb_valid),
        .core_clk    (core_clock),
        .read_reset  (rxb_read_reset),
        .read_clear  (rxb_read_clear),
        .word_valid  (fiber_valid),
        .word_data   (fiber_data),
        .word_empty  (fiber_empty),
        .word_start  (fiber_start),
        .word_end    (fiber_end),
        .word_error  (fiber_error),
        .stream_held (fiber_held)
    );

    // configuration and counters
    wire [15:0]  config_channel_enable;
    wire [255:0] config_channel_feed;
    wire [19:0]  config_block_timeout;
    wire         counter_request;
    wire [2:0]   counter_select;
    wire [31:0]  counter_value;
    wire         counter_ack;

    ahb_regs u_ahb_regs (
        .hclk                  (bus_clock),
        .register_reset        (register_reset),
        .transfer_hclk_reset   (transfer_hclk_reset),
        .hsel                  (hsel),
        .haddr                 (haddr),
        .htrans                (htrans),
        .hwrite                (hwrite),
        .hsize                 (hsize),
        .hwdata                (hwdata),
        .hready                (hready),
        .hrdata                (hrdata),
        .hreadyout             (hreadyout),
        .hresp                 (hresp),
        .core_clk              (core_clock),
        .copy_reset            (copy_reset),
        .transfer_core_reset   (transfer_core_reset),
        .transfer_core_clear   (transfer_core_clear),
        .test_enable           (scan_en),
        .config_channel_enable (config_channel_enable),
        .config_channel_feed   (config_channel_feed),
        .config_block_timeout  (config_block_timeout),
        .counter_request       (counter_request),
        .counter_select        (counter_select),
        .counter_value         (counter_value),
        .counter_ack           (counter_ack)
    );

    wire       ingress_received;
    wire       ingress_dropped;
    wire       merger_received;
    wire       merger_dropped;
    wire       merger_fiber_late;
    wire [3:0] rebuilt_count;
    wire [3:0] unrecoverable_count;

    event_counters u_event_counters (
        .clk                 (core_clock),
        .reset               (core_reset),
        .transfer_reset      (transfer_core_reset),
        .transfer_clear      (transfer_core_clear),
        .ingress_received    (ingress_received),
        .ingress_dropped     (ingress_dropped),
        .merger_received     (merger_received),
        .merger_dropped      (merger_dropped),
        .merger_fiber_late   (merger_fiber_late),
        .rebuilt_count       (rebuilt_count),
        .unrecoverable_count (unrecoverable_count),
        .read_request        (counter_request),
        .read_select         (counter_select),
        .read_value          (counter_value),
        .read_ack            (counter_ack)
    );

    // radio ingress and block tracking
    wire [15:0] next_link_block;
    wire        link_valid;
    wire        link_invalid;
    wire        link_alone;
    wire [15:0] link_block;
    wire [3:0]  link_slot;
    wire        link_store;
    wire        packet_end;
    wire        packet_good;
    wire [5:0]  packet_words;
    wire        cancel_request;
    wire [1:0]  cancel_request_region;
    wire [2:0]  cancel_request_slot;
    wire [5:0]  cancel_request_words;
    wire        cancel_take;
    wire        cancel_active;
    wire [1:0]  cancel_region;
    wire [2:0]  cancel_slot;
    wire        cancel_handoff;
    wire [5:0]  cancel_handoff_words;
    wire        region_clear;
    wire [1:0]  region_clear_region;
    wire        ingress_write;
    wire [2:0]  ingress_write_slot;
    wire [6:0]  ingress_write_address;
    wire [63:0] ingress_write_data;
    wire        cancel_read;
    wire [2:0]  cancel_read_slot;
    wire [6:0]  cancel_read_address;
    wire        cancel_read_valid;
    wire [63:0] cancel_read_data;
    wire        update_valid;
    wire [1:0]  update_region;
    wire [4:0]  update_word;
    wire [3:0]  update_slot;
    wire [63:0] update_data;
    wire        rx_slot_start;
    wire [1:0]  rx_slot_region;
    wire [2:0]  rx_slot_index;
    wire [63:0] rx_slot_header;
    wire        rx_slot_word;
    wire [4:0]  rx_slot_word_index;
    wire        rx_slot_end;
    wire        rx_slot_good;

    radio_ingress u_radio_ingress (
        .clk                   (core_clock),
        .reset                 (core_reset),
        .word_valid            (radio_valid),
        .word_data             (radio_data),
        .word_empty            (radio_empty),
        .word_start            (radio_start),
        .word_end              (radio_end),
        .word_error            (radio_error),
        .stream_held           (radio_held),
        .next_link_block       (next_link_block),
        .link_valid            (link_valid),
        .link_invalid          (link_invalid),
        .link_alone            (link_alone),
        .link_block            (link_block),
        .link_slot             (link_slot),
        .link_store            (link_store),
        .packet_end            (packet_end),
        .packet_good           (packet_good),
        .packet_words          (packet_words),
        .cancel_request        (cancel_request),
        .cancel_request_region (cancel_request_region),
        .cancel_request_slot   (cancel_request_slot),
        .cancel_request_words  (cancel_request_words),
        .cancel_take           (cancel_take),
        .cancel_active         (cancel_active),
        .cancel_region         (cancel_region),
        .cancel_slot           (cancel_slot),
        .cancel_handoff        (cancel_handoff),
        .cancel_handoff_words  (cancel_handoff_words),
        .region_clear          (region_clear),
        .region_clear_region   (region_clear_region),
        .ingress_write         (ingress_write),
        .ingress_write_slot    (ingress_write_slot),
        .ingress_write_address (ingress_write_address),
        .ingress_write_data    (ingress_write_data),
        .cancel_read           (cancel_read),
        .cancel_read_slot      (cancel_read_slot),
        .cancel_read_address   (cancel_read_address),
        .cancel_read_valid     (cancel_read_valid),
        .cancel_read_data      (cancel_read_data),
        .update_valid          (update_valid),
        .update_region         (update_region),
        .update_word           (update_word),
        .update_slot           (update_slot),
        .update_data           (update_data),
        .rx_slot_start         (rx_slot_start),
        .rx_slot_region        (rx_slot_region),
        .rx_slot_index         (rx_slot_index),
        .rx_slot_header        (rx_slot_header),
        .rx_slot_word          (rx_slot_word),
        .rx_slot_word_index    (rx_slot_word_index),
        .rx_slot_end           (rx_slot_end),
        .rx_slot_good          (rx_slot_good)
    );

    wire        rebuild_start;
    wire [1:0]  rebuild_region;
    wire [7:0]  rebuild_slots;
    wire        rebuild_word;
    wire [4:0]  rebuild_word_index;
    wire        rebuild_done;
    wire        slot_finish;
    wire [1:0]  slot_finish_region;
    wire        solve_start;
    wire [1:0]  solve_region;
    wire [11:0] solve_erased;
    wire        solver_ready;

    block_tracker u_block_tracker (
        .clk                   (core_clock),
        .reset                 (core_reset),
        .config_block_timeout  (config_block_timeout),
        .next_link_block       (next_link_block),
        .link_valid            (link_valid),
        .link_invalid          (link_invalid),
        .link_alone            (link_alone),
        .link_block            (link_block),
        .link_slot             (link_slot),
        .link_store            (link_store),
        .packet_end            (packet_end),
        .packet_good           (packet_good),
        .packet_words          (packet_words),
        .cancel_request        (cancel_request),
        .cancel_request_region (cancel_request_region),
        .cancel_request_slot   (cancel_request_slot),
        .cancel_request_words  (cancel_request_words),
        .cancel_take           (cancel_take),
        .cancel_active         (cancel_active),
        .cancel_region         (cancel_region),
        .cancel_slot           (cancel_slot),
        .cancel_handoff        (cancel_handoff),
        .cancel_handoff_words  (cancel_handoff_words),
        .region_clear          (region_clear),
        .region_clear_region   (region_clear_region),
        .rx_slot_start         (rx_slot_start),
        .rx_slot_region        (rx_slot_region),
        .rebuild_start         (rebuild_start),
        .rebuild_region        (rebuild_region),
        .rebuild_slots         (rebuild_slots),
        .rebuild_done          (rebuild_done),
        .slot_finish           (slot_finish),
        .slot_finish_region    (slot_finish_region),
        .solve_start           (solve_start),
        .solve_region          (solve_region),
        .solve_erased          (solve_erased),
        .solver_ready          (solver_ready),
        .ingress_received      (ingress_received),
        .ingress_dropped       (ingress_dropped),
        .unrecoverable_count   (unrecoverable_count)
    );

    // syndromes, solver and banks
    wire         syndrome_read_request;
    wire [6:0]   syndrome_read_address;
    wire         syndrome_read_grant;
    wire [255:0] syndrome_read_data;
    wire         rebuild_write;
    wire [6:0]   rebuild_write_address;
    wire [7:0]   rebuild_write_banks;
    wire [15:0]  rebuild_write_lanes;
    wire [255:0] rebuild_write_data;
    wire         rebuild_write_accept;

    syndrome_accumulator u_syndrome_accumulator (
        .clk                 (core_clock),
        .reset               (core_reset),
        .update_valid        (update_valid),
        .update_region       (update_region),
        .update_word         (update_word),
        .update_slot         (update_slot),
        .update_data         (update_data),
        .clear_valid         (region_clear),
        .clear_region        (region_clear_region),
        .solver_read_request (syndrome_read_request),
        .solver_read_address (syndrome_read_address),
        .solver_read_grant   (syndrome_read_grant),
        .solver_read_data    (syndrome_read_data)
    );

    erasure_solver #(
        .SOLVER_COLUMNS (SOLVER_COLUMNS)
    ) u_erasure_solver (
        .clk                   (core_clock),
        .reset                 (core_reset),
        .solve_start           (solve_start),
        .solve_region          (solve_region),
        .solve_erased          (solve_erased),
        .solver_ready          (solver_ready),
        .syndrome_read_request (syndrome_read_request),
        .syndrome_read_address (syndrome_read_address),
        .syndrome_read_grant   (syndrome_read_grant),
        .syndrome_read_data    (syndrome_read_data),
        .rebuild_write         (rebuild_write),
        .rebuild_write_address (rebuild_write_address),
        .rebuild_write_banks   (rebuild_write_banks),
        .rebuild_write_lanes   (rebuild_write_lanes),
        .rebuild_write_data    (rebuild_write_data),
        .rebuild_write_accept  (rebuild_write_accept),
        .rebuild_start         (rebuild_start),
        .rebuild_region        (rebuild_region),
        .rebuild_slots         (rebuild_slots),
        .rebuild_word          (rebuild_word),
        .rebuild_word_index    (rebuild_word_index),
        .rebuild_done          (rebuild_done),
        .rebuilt_count         (rebuilt_count)
    );

    wire [7:0]  bank_read_blocked;
    wire        merger_read_request;
    wire [2:0]  merger_read_slot;
    wire [6:0]  merger_read_address;
    wire        merger_read_valid;
    wire [63:0] merger_read_data;

    block_buffer u_block_buffer (
        .clk                   (core_clock),
        .reset                 (core_reset),
        .ingress_write         (ingress_write),
        .ingress_write_slot    (ingress_write_slot),
        .ingress_write_address (ingress_write_address),
        .ingress_write_data    (ingress_write_data),
        .rebuild_write         (rebuild_write),
        .rebuild_write_address (rebuild_write_address),
        .rebuild_write_banks   (rebuild_write_banks),
        .rebuild_write_lanes   (rebuild_write_lanes),
        .rebuild_write_data    (rebuild_write_data),
        .rebuild_write_accept  (rebuild_write_accept),
        .cancel_read           (cancel_read),
        .cancel_read_slot      (cancel_read_slot),
        .cancel_read_address   (cancel_read_address),
        .cancel_read_valid     (cancel_read_valid),
        .cancel_read_data      (cancel_read_data),
        .bank_read_blocked     (bank_read_blocked),
        .merger_read_request   (merger_read_request),
        .merger_read_slot      (merger_read_slot),
        .merger_read_address   (merger_read_address),
        .merger_read_valid     (merger_read_valid),
        .merger_read_data      (merger_read_data)
    );

    // merger and egress
    wire        egress_write;
    wire [63:0] egress_data;
    wire [2:0]  egress_empty;
    wire        egress_start;
    wire        egress_end;
    wire        egress_error;
    wire [3:0]  egress_channel;
    wire [1:0]  egress_source;
    wire [6:0]  egress_free;
    wire        egress_held;

    merger u_merger (
        .clk_core              (core_clock),
        .core_reset            (core_reset),
        .fiber_word_valid      (fiber_valid),
        .fiber_word_data       (fiber_data),
        .fiber_word_empty      (fiber_empty),
        .fiber_word_start      (fiber_start),
        .fiber_word_end        (fiber_end),
        .fiber_word_error      (fiber_error),
        .fiber_stream_held     (fiber_held),
        .rx_slot_start         (rx_slot_start),
        .rx_slot_region        (rx_slot_region),
        .rx_slot_index         (rx_slot_index),
        .rx_slot_header        (rx_slot_header),
        .rx_slot_word          (rx_slot_word),
        .rx_slot_word_index    (rx_slot_word_index),
        .rx_slot_end           (rx_slot_end),
        .rx_slot_good          (rx_slot_good),
        .rebuild_start         (rebuild_start),
        .rebuild_region        (rebuild_region),
        .rebuild_slots         (rebuild_slots),
        .rebuild_word          (rebuild_word),
        .rebuild_word_index    (rebuild_word_index),
        .rebuild_done          (rebuild_done),
        .slot_finish           (slot_finish),
        .slot_finish_region    (slot_finish_region),
        .bank_read_blocked     (bank_read_blocked),
        .merger_read_request   (merger_read_request),
        .merger_read_slot      (merger_read_slot),
        .merger_read_address   (merger_read_address),
        .merger_read_valid     (merger_read_valid),
        .merger_read_data      (merger_read_data),
        .merger_received       (merger_received),
        .merger_dropped        (merger_dropped),
        .merger_fiber_late     (merger_fiber_late),
        .config_channel_enable (config_channel_enable),
        .config_channel_feed   (config_channel_feed),
        .egress_write          (egress_write),
        .egress_data           (egress_data),
        .egress_empty          (egress_empty),
        .egress_start          (egress_start),
        .egress_end            (egress_end),
        .egress_error          (egress_error),
        .egress_channel        (egress_channel),
        .egress_source         (egress_source),
        .egress_free           (egress_free),
        .egress_held           (egress_held)
    );

    egress u_egress (
        .clk_core           (core_clock),
        .egress_write_reset (egress_write_reset),
        .egress_write_clear (egress_write_clear),
        .egress_write       (egress_write),
        .egress_data        (egress_data),
        .egress_empty       (egress_empty),
        .egress_start       (egress_start),
        .egress_end         (egress_end),
        .egress_error       (egress_error),
        .egress_channel     (egress_channel),
        .egress_source      (egress_source),
        .egress_free        (egress_free),
        .egress_held        (egress_held),
        .clk_dec            (dec_clock),
        .egress_read_reset  (egress_read_reset),
        .egress_read_clear  (egress_read_clear),
        .credit_reset       (credit_reset),
        .scan_en            (scan_en),
        .dec_credit         (dec_credit),
        .dec_valid          (dec_valid),
        .dec_data           (dec_data),
        .dec_empty          (dec_empty),
        .dec_start          (dec_start),
        .dec_end            (dec_end),
        .dec_error          (dec_error),
        .dec_channel        (dec_channel),
        .dec_source         (dec_source)
    );

    // scan outputs, low in functional mode; the flow connects each chain's last flop to its gate
    genvar chain;
    generate
        for (chain = 0; chain < 16; chain = chain + 1) begin : g_scan_out
            AND2x2_ASAP7_75t_R u_gate (
                .A (test_mode),
                .B (1'b0),
                .Y (scan_out[chain])
            );
        end
    endgenerate

endmodule
