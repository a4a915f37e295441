module merger_channel_map (
    input  wire [15:0]  config_channel_enable,
    input  wire [255:0] config_channel_feed,
    input  wire [15:0]  feed_id,
    output wire [3:0]   channel,
    output wire         mapped
);

    wire [15:0] match;
    wire [15:0] channel_select;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_entry
            assign match[i] = config_channel_enable[i] & (config_channel_feed[16*i +: 16] == feed_id);
        end
    endgenerate

    // lowest matching entry wins
    assign channel_select[0] = match[0];

    generate
        for (i = 1; i < 16; i = i + 1) begin : g_priority
            assign channel_select[i] = match[i] & ~(|match[i-1:0]);
        end
    endgenerate

    assign channel[0] = |(channel_select & 16'haaaa);
    assign channel[1] = |(channel_select & 16'hcccc);
    assign channel[2] = |(channel_select & 16'hf0f0);
    assign channel[3] = |(channel_select & 16'hff00);
    assign mapped = |match;

endmodule
