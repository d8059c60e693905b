// =============================================================================
//  atw_digest.v   Flow table, Bloom filter and verdict pipeline
// =============================================================================
module atw_digest (
    input  wire        clk,
    input  wire        rst,
    input  wire        core_rst,

    input  wire [15:0] cfg_switch_id,
    input  wire [31:0] cfg_bloom_interval,
    input  wire [31:0] cfg_flow_sweep,

    input  wire        ev_valid,
    output wire        ev_pop,
    input  wire [31:0] ev_flow_hash,
    input  wire [2:0]  ev_port,
    input  wire [2:0]  ev_in_port,
    input  wire [31:0] ev_path_crc,
    input  wire [31:0] ev_latency,

    output reg         ready,

    output reg         res_push,
    output reg  [17:0] res_data
);

    localparam WAYS  = 8;     // 2 tables x 4 ways, table 1 in ways 4 to 7
    localparam PARTS = 8;

    localparam [12:0] ROTATE_LAST = 13'd8191;
    localparam [10:0] SET_LAST    = 11'd2047;
    localparam [9:0]  WORD_LAST   = 10'd1023;

    // =========================================================================
    //  Clear after reset
    // =========================================================================
    reg        clearing;
    reg [10:0] clear_index;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            clearing    <= 1'b1;
            clear_index <= 11'd0;
            ready       <= 1'b0;
        end else if (clearing) begin
            clear_index <= clear_index + 11'd1;
            if (clear_index == SET_LAST) begin
                clearing <= 1'b0;
                ready    <= 1'b1;
            end
        end
    end

    // =========================================================================
    //  Sweep timer and maintenance issue
    // =========================================================================
    // A maintenance token sweeps one set of both tables, scrubs one word of
    // every partition of the bank being cleared, or both. When one is due it
    // takes at least every other slot, so a scrub of 1,024 words ends long
    // before the 8,192 inserts that could force the next rotation.
    reg [31:0] sweep_count;
    reg        sweep_request;
    reg        sweep_issuing;
    reg [10:0] sweep_next;
    reg        scrub_issuing;
    reg [9:0]  scrub_next;
    reg        last_event;

    wire        maint_want  = sweep_issuing || scrub_issuing;
    wire        issue_maint = ready && maint_want && (!ev_valid || last_event);
    assign      ev_pop      = ready && ev_valid && !issue_maint;
    wire [31:0] sweep_count_next = sweep_count + 32'd1;

    // set by the decide stage
    reg rotate;
    reg rotated;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            sweep_count   <= 32'd0;
            sweep_request <= 1'b0;
            sweep_issuing <= 1'b0;
            sweep_next    <= 11'd0;
            scrub_issuing <= 1'b0;
            scrub_next    <= 10'd0;
            last_event    <= 1'b0;
        end else begin
            last_event <= ev_pop;

            if (!ready || cfg_flow_sweep == 32'd0) begin
                sweep_count <= 32'd0;
            end else if (sweep_count_next >= cfg_flow_sweep) begin
                sweep_count   <= 32'd0;
                sweep_request <= 1'b1;
            end else begin
                sweep_count <= sweep_count_next;
            end

            if (sweep_request && !sweep_issuing) begin
                sweep_request <= 1'b0;
                sweep_issuing <= 1'b1;
                sweep_next    <= 11'd0;
            end else if (issue_maint && sweep_issuing) begin
                sweep_next <= sweep_next + 11'd1;
                if (sweep_next == SET_LAST)
                    sweep_issuing <= 1'b0;
            end

            if (rotated) begin
                scrub_issuing <= 1'b1;
                scrub_next    <= 10'd0;
            end else if (issue_maint && scrub_issuing) begin
                scrub_next <= scrub_next + 10'd1;
                if (scrub_next == WORD_LAST)
                    scrub_issuing <= 1'b0;
            end
        end
    end

    // =========================================================================
    //  Stage 1, hashes of the key and path, band edges
    // =========================================================================
    reg        s1_event, s1_live, s1_sweep, s1_scrub, s1_scrub_last;
    reg [10:0] s1_set;
    reg [9:0]  s1_word;
    reg [31:0] s1_flow_hash;
    reg [2:0]  s1_port;
    reg [2:0]  s1_in_port;
    reg [31:0] s1_path;
    reg [31:0] s1_latency;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s1_event      <= 1'b0;
            s1_live       <= 1'b0;
            s1_sweep      <= 1'b0;
            s1_scrub      <= 1'b0;
            s1_scrub_last <= 1'b0;
        end else begin
            s1_event      <= ev_pop;
            s1_live       <= ev_pop && !core_rst;
            s1_sweep      <= issue_maint && sweep_issuing;
            s1_scrub      <= issue_maint && scrub_issuing;
            s1_scrub_last <= issue_maint && scrub_issuing && scrub_next == WORD_LAST;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s1_set       <= 11'd0;
            s1_word      <= 10'd0;
            s1_flow_hash <= 32'd0;
            s1_port      <= 3'd0;
            s1_in_port   <= 3'd0;
            s1_path      <= 32'd0;
            s1_latency   <= 32'd0;
        end else begin
            s1_set  <= sweep_next;
            s1_word <= scrub_next;
            if (ev_pop) begin
                s1_flow_hash <= ev_flow_hash;
                s1_port      <= ev_port;
                s1_in_port   <= ev_in_port;
                s1_path      <= ev_path_crc;
                s1_latency   <= ev_latency;
            end
        end
    end

    wire [31:0] s1_table_hash;
    wire [13:0] s1_key_first, s1_key_step;
    wire [15:0] s1_digest_base;

    atw_tel_hash_table u_table_hash (
        .data({s1_flow_hash, s1_port}), .value(s1_table_hash)
    );
    atw_tel_hash_bloom_key u_bloom_key (
        .data({s1_flow_hash, s1_port}), .first(s1_key_first), .step(s1_key_step)
    );
    atw_tel_hash_digest u_digest (
        .data({s1_path, cfg_switch_id, s1_in_port, s1_port}), .value(s1_digest_base)
    );

    wire [31:0] s1_spread   = {4'd0, s1_latency[31:4]};
    wire [31:0] s1_lat_low  = s1_latency - s1_spread;
    wire [32:0] s1_lat_high = {1'b0, s1_latency} + {1'b0, s1_spread};

    // =========================================================================
    //  Stage 2, latency bins
    // =========================================================================
    reg        s2_event, s2_live, s2_sweep, s2_scrub, s2_scrub_last;
    reg [9:0]  s2_word;
    reg [31:0] s2_hash;
    reg [13:0] s2_key_first, s2_key_step;
    reg [15:0] s2_digest_base;
    reg [31:0] s2_latency, s2_lat_low;
    reg [32:0] s2_lat_high;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s2_event      <= 1'b0;
            s2_live       <= 1'b0;
            s2_sweep      <= 1'b0;
            s2_scrub      <= 1'b0;
            s2_scrub_last <= 1'b0;
        end else begin
            s2_event      <= s1_event;
            s2_live       <= s1_live && !core_rst;
            s2_sweep      <= s1_sweep;
            s2_scrub      <= s1_scrub;
            s2_scrub_last <= s1_scrub_last;
        end
    end

    // a maintenance token carries its set in both set fields of the hash
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s2_word        <= 10'd0;
            s2_hash        <= 32'd0;
            s2_key_first   <= 14'd0;
            s2_key_step    <= 14'd0;
            s2_digest_base <= 16'd0;
            s2_latency     <= 32'd0;
            s2_lat_low     <= 32'd0;
            s2_lat_high    <= 33'd0;
        end else begin
            s2_word        <= s1_word;
            s2_hash        <= s1_event ? s1_table_hash : {10'd0, s1_set, s1_set};
            s2_key_first   <= s1_key_first;
            s2_key_step    <= s1_key_step;
            s2_digest_base <= s1_digest_base;
            s2_latency     <= s1_latency;
            s2_lat_low     <= s1_lat_low;
            s2_lat_high    <= s1_lat_high;
        end
    end

    // Bins above 63 saturate, which is every value from 7 x 2^23 up, so the
    // leading one is searched in bits 25 to 10 only.
    function [5:0] quantize;
        input [32:0] value;
        integer e;
        reg [3:0] octave;
        reg [1:0] step;
        reg       seen;
        begin
            octave = 4'd0;
            step   = 2'd0;
            seen   = 1'b0;
            for (e = 10; e < 26; e = e + 1)
                if (value[e]) begin
                    octave = e[3:0] - 4'd10;
                    step   = value[e-1 -: 2];
                    seen   = 1'b1;
                end
            if (|value[32:26] || &value[25:23])
                quantize = 6'd63;
            else
                quantize = seen ? {octave, step} + 6'd1 : 6'd0;
        end
    endfunction

    wire [13:0] s2_base_first, s2_base_step;

    atw_tel_hash_bloom_dig u_bloom_base (
        .data(s2_digest_base), .first(s2_base_first), .step(s2_base_step)
    );

    // =========================================================================
    //  Stage 3, digests and the Bloom CRC
    // =========================================================================
    reg        s3_event, s3_live, s3_sweep, s3_scrub, s3_scrub_last;
    reg [9:0]  s3_word;
    reg [31:0] s3_hash;
    reg [5:0]  s3_bin, s3_bin_low, s3_bin_high;
    reg [15:0] s3_digest_base;
    reg [13:0] s3_part_first, s3_part_step;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s3_event      <= 1'b0;
            s3_live       <= 1'b0;
            s3_sweep      <= 1'b0;
            s3_scrub      <= 1'b0;
            s3_scrub_last <= 1'b0;
        end else begin
            s3_event      <= s2_event;
            s3_live       <= s2_live && !core_rst;
            s3_sweep      <= s2_sweep;
            s3_scrub      <= s2_scrub;
            s3_scrub_last <= s2_scrub_last;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s3_word        <= 10'd0;
            s3_hash        <= 32'd0;
            s3_bin         <= 6'd0;
            s3_bin_low     <= 6'd0;
            s3_bin_high    <= 6'd0;
            s3_digest_base <= 16'd0;
            s3_part_first  <= 14'd0;
            s3_part_step   <= 14'd0;
        end else begin
            s3_word        <= s2_word;
            s3_hash        <= s2_hash;
            s3_bin         <= quantize({1'b0, s2_latency});
            s3_bin_low     <= quantize({1'b0, s2_lat_low});
            s3_bin_high    <= quantize(s2_lat_high);
            s3_digest_base <= s2_digest_base;
            s3_part_first  <= s2_key_first ^ s2_base_first;
            s3_part_step   <= s2_key_step ^ s2_base_step;
        end
    end

    wire [15:0] s3_bin_term, s3_low_term, s3_high_term;
    wire [13:0] s3_bin_first, s3_bin_step;

    atw_tel_hash_bin u_bin_term  (.data(s3_bin),      .value(s3_bin_term));
    atw_tel_hash_bin u_low_term  (.data(s3_bin_low),  .value(s3_low_term));
    atw_tel_hash_bin u_high_term (.data(s3_bin_high), .value(s3_high_term));
    atw_tel_hash_bloom_bin u_bloom_bin (
        .data(s3_bin), .first(s3_bin_first), .step(s3_bin_step)
    );

    // =========================================================================
    //  Stages 4 and 5, Bloom indices
    // =========================================================================
    reg        s4_event, s4_live, s4_sweep, s4_scrub, s4_scrub_last;
    reg [9:0]  s4_word;
    reg [31:0] s4_hash;
    reg [5:0]  s4_bin;
    reg [15:0] s4_digest, s4_digest_low, s4_digest_high;
    reg [13:0] s4_first, s4_step;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s4_event      <= 1'b0;
            s4_live       <= 1'b0;
            s4_sweep      <= 1'b0;
            s4_scrub      <= 1'b0;
            s4_scrub_last <= 1'b0;
        end else begin
            s4_event      <= s3_event;
            s4_live       <= s3_live && !core_rst;
            s4_sweep      <= s3_sweep;
            s4_scrub      <= s3_scrub;
            s4_scrub_last <= s3_scrub_last;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s4_word        <= 10'd0;
            s4_hash        <= 32'd0;
            s4_bin         <= 6'd0;
            s4_digest      <= 16'd0;
            s4_digest_low  <= 16'd0;
            s4_digest_high <= 16'd0;
            s4_first       <= 14'd0;
            s4_step        <= 14'd0;
        end else begin
            s4_word        <= s3_word;
            s4_hash        <= s3_hash;
            s4_bin         <= s3_bin;
            s4_digest      <= s3_digest_base ^ s3_bin_term;
            s4_digest_low  <= s3_digest_base ^ s3_low_term;
            s4_digest_high <= s3_digest_base ^ s3_high_term;
            s4_first       <= s3_part_first ^ s3_bin_first;
            s4_step        <= s3_part_step ^ s3_bin_step;
        end
    end

    reg        s5_event, s5_live, s5_sweep, s5_scrub, s5_scrub_last;
    reg [9:0]  s5_word;
    reg [31:0] s5_hash;
    reg [5:0]  s5_bin;
    reg [15:0] s5_digest, s5_digest_low, s5_digest_high;
    reg [12:0] s5_step;
    reg [13:0] s5_sum0, s5_sum1, s5_sum2, s5_sum4, s5_less1;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s5_event      <= 1'b0;
            s5_live       <= 1'b0;
            s5_sweep      <= 1'b0;
            s5_scrub      <= 1'b0;
            s5_scrub_last <= 1'b0;
        end else begin
            s5_event      <= s4_event;
            s5_live       <= s4_live && !core_rst;
            s5_sweep      <= s4_sweep;
            s5_scrub      <= s4_scrub;
            s5_scrub_last <= s4_scrub_last;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s5_word        <= 10'd0;
            s5_hash        <= 32'd0;
            s5_bin         <= 6'd0;
            s5_digest      <= 16'd0;
            s5_digest_low  <= 16'd0;
            s5_digest_high <= 16'd0;
            s5_step        <= 13'd0;
            s5_sum0        <= 14'd0;
            s5_sum1        <= 14'd0;
            s5_sum2        <= 14'd0;
            s5_sum4        <= 14'd0;
            s5_less1       <= 14'd0;
        end else begin
            s5_word        <= s4_word;
            s5_hash        <= s4_hash;
            s5_bin         <= s4_bin;
            s5_digest      <= s4_digest;
            s5_digest_low  <= s4_digest_low;
            s5_digest_high <= s4_digest_high;
            s5_step        <= s4_step[12:0];
            s5_sum0        <= s4_first;
            s5_sum1        <= s4_first + s4_step;
            s5_sum2        <= s4_first + {s4_step[12:0], 1'b0};
            s5_sum4        <= s4_first + {s4_step[11:0], 2'b0};
            s5_less1       <= s4_first - s4_step;
        end
    end

    // g(i) = first + i x step, modulo 16,384
    wire [PARTS*14-1:0] s5_index = {
        s5_less1 + {s5_step[10:0], 3'b0},
        s5_sum2  + {s5_step[11:0], 2'b0},
        s5_sum1  + {s5_step[11:0], 2'b0},
        s5_sum4,
        s5_sum1  + {s5_step[12:0], 1'b0},
        s5_sum2,
        s5_sum1,
        s5_sum0
    };

    // =========================================================================
    //  Stage 6, RAM read addresses
    // =========================================================================
    reg                 s6_event, s6_live, s6_sweep, s6_scrub, s6_scrub_last;
    reg [31:0]          s6_hash;
    reg [5:0]           s6_bin;
    reg [15:0]          s6_digest, s6_digest_low, s6_digest_high;
    reg [PARTS*14-1:0]  s6_index;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s6_event      <= 1'b0;
            s6_live       <= 1'b0;
            s6_sweep      <= 1'b0;
            s6_scrub      <= 1'b0;
            s6_scrub_last <= 1'b0;
        end else begin
            s6_event      <= s5_event;
            s6_live       <= s5_live && !core_rst;
            s6_sweep      <= s5_sweep;
            s6_scrub      <= s5_scrub;
            s6_scrub_last <= s5_scrub_last;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s6_hash        <= 32'd0;
            s6_bin         <= 6'd0;
            s6_digest      <= 16'd0;
            s6_digest_low  <= 16'd0;
            s6_digest_high <= 16'd0;
            s6_index       <= {PARTS*14{1'b0}};
        end else begin
            s6_hash        <= s5_hash;
            s6_bin         <= s5_bin;
            s6_digest      <= s5_digest;
            s6_digest_low  <= s5_digest_low;
            s6_digest_high <= s5_digest_high;
            s6_index       <= s5_event ? s5_index : {PARTS{s5_word, 4'd0}};
        end
    end

    // =========================================================================
    //  Flow table and Bloom RAMs
    // =========================================================================
    // Each way is four 2,048 x 9 EBR. The slice holding the age also holds
    // tag[17:11], so an age refresh or a sweep writes one slice only and
    // never needs the stored digest. A Bloom word holds its bank's
    // generation in bit 16 and reads as zero under any other generation.
    reg  [WAYS-1:0]       h1_wr_age, h1_wr_full;
    reg  [WAYS*2-1:0]     h1_age;
    reg  [WAYS*7-1:0]     h1_tag_high;
    reg  [31:0]           h1_hash;
    reg  [15:0]           h1_digest;
    reg  [PARTS*14-1:0]   h1_index;
    reg                   h1_insert, h1_scrub, h1_bank, h1_generation;
    reg  [PARTS*16-1:0]   h1_word;

    wire [WAYS*36-1:0]    flow_read;
    wire [2*PARTS*17-1:0] bloom_read;

    genvar way, slice, bank, part;
    generate
        for (way = 0; way < WAYS; way = way + 1) begin : g_way
            wire [10:0] rd_set = way < 4 ? s6_hash[10:0]  : s6_hash[21:11];
            wire [10:0] wr_set = way < 4 ? h1_hash[10:0]  : h1_hash[21:11];
            wire [10:0] wr_tag = way < 4 ? h1_hash[21:11] : {h1_hash[24:22], h1_hash[7:0]};
            wire [35:0] wr_entry = {h1_age[way*2 +: 2], h1_tag_high[way*7 +: 7],
                                    wr_tag, h1_digest};

            for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice
                wire enable = clearing ||
                              (slice == 3 ? h1_wr_age[way] : h1_wr_full[way]);
                atw_ram_sdp #(
                    .WIDTH(9), .DEPTH(2048), .ABITS(11), .OUTREG(1), .DISJOINT(1)
                ) u_ram (
                    .wr_clk(clk), .wr_en(enable),
                    .wr_addr(clearing ? clear_index : wr_set),
                    .wr_data(clearing ? 9'd0 : wr_entry[slice*9 +: 9]),
                    .rd_clk(clk), .rd_rst(rst), .rd_en(1'b1), .rd_addr(rd_set),
                    .rd_data(flow_read[way*36 + slice*9 +: 9])
                );
            end
        end

        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            for (part = 0; part < PARTS; part = part + 1) begin : g_part
                wire enable = clearing ||
                              ((h1_insert || h1_scrub) && h1_bank == bank);
                atw_ram_sdp #(
                    .WIDTH(17), .DEPTH(1024), .ABITS(10), .OUTREG(1), .DISJOINT(1)
                ) u_ram (
                    .wr_clk(clk), .wr_en(enable),
                    .wr_addr(clearing ? clear_index[9:0] : h1_index[part*14+4 +: 10]),
                    .wr_data(clearing ? 17'd0 : {h1_generation, h1_word[part*16 +: 16]}),
                    .rd_clk(clk), .rd_rst(rst), .rd_en(1'b1), .rd_addr(s6_index[part*14+4 +: 10]),
                    .rd_data(bloom_read[(bank*PARTS+part)*17 +: 17])
                );
            end
        end
    endgenerate

    // =========================================================================
    //  Stage 7, compare against the four tokens ahead
    // =========================================================================
    // A token reads the RAMs four cycles before its write lands, so it is
    // compared here with the four tokens ahead of it (stages 8, 9, h1 and
    // h2 now). The comparisons use only precomputed fields.
    reg                 s7_event, s7_live, s7_sweep, s7_scrub, s7_scrub_last;
    reg [31:0]          s7_hash;
    reg [5:0]           s7_bin;
    reg [15:0]          s7_digest, s7_digest_low, s7_digest_high;
    reg [PARTS*14-1:0]  s7_index;

    reg [31:0]          s8_hash, s9_hash, h2_hash;
    reg [15:0]          s8_digest, s9_digest, h2_digest;
    reg [PARTS*14-1:0]  s8_index, s9_index, h2_index;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s7_event      <= 1'b0;
            s7_live       <= 1'b0;
            s7_sweep      <= 1'b0;
            s7_scrub      <= 1'b0;
            s7_scrub_last <= 1'b0;
        end else begin
            s7_event      <= s6_event;
            s7_live       <= s6_live && !core_rst;
            s7_sweep      <= s6_sweep;
            s7_scrub      <= s6_scrub;
            s7_scrub_last <= s6_scrub_last;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s7_hash        <= 32'd0;
            s7_bin         <= 6'd0;
            s7_digest      <= 16'd0;
            s7_digest_low  <= 16'd0;
            s7_digest_high <= 16'd0;
            s7_index       <= {PARTS*14{1'b0}};
        end else begin
            s7_hash        <= s6_hash;
            s7_bin         <= s6_bin;
            s7_digest      <= s6_digest;
            s7_digest_low  <= s6_digest_low;
            s7_digest_high <= s6_digest_high;
            s7_index       <= s6_index;
        end
    end

    // per token ahead: set of each table, tag of each table, digest in band
    reg [4*2-1:0]     ahead_set, ahead_tag;
    reg [3:0]         ahead_digest;
    reg [4*PARTS-1:0] ahead_word, ahead_bit;

    reg [31:0]         other_hash;
    reg [15:0]         other_digest;
    reg [PARTS*14-1:0] other_index;
    reg [4:0]          group;

    always @* begin : compare_ahead
        integer i, k;
        for (k = 0; k < 4; k = k + 1) begin
            case (k)
                0: begin other_hash = s8_hash; other_digest = s8_digest; other_index = s8_index; end
                1: begin other_hash = s9_hash; other_digest = s9_digest; other_index = s9_index; end
                2: begin other_hash = h1_hash; other_digest = h1_digest; other_index = h1_index; end
                default: begin other_hash = h2_hash; other_digest = h2_digest; other_index = h2_index; end
            endcase
            group[0] = s7_hash[7:0]   == other_hash[7:0];
            group[1] = s7_hash[10:8]  == other_hash[10:8];
            group[2] = s7_hash[21:11] == other_hash[21:11];
            group[3] = s7_hash[28:22] == other_hash[28:22];
            group[4] = s7_hash[31:29] == other_hash[31:29];
            ahead_set[k*2]   = group[0] && group[1];
            ahead_set[k*2+1] = group[2];
            ahead_tag[k*2]   = group[2] && group[3];
            ahead_tag[k*2+1] = group[3] && group[4] && group[0];
            ahead_digest[k]  = other_digest == s7_digest_low || other_digest == s7_digest_high;
            for (i = 0; i < PARTS; i = i + 1) begin
                ahead_word[k*PARTS+i] = s7_index[i*14+4 +: 10] == other_index[i*14+4 +: 10];
                ahead_bit[k*PARTS+i]  = ahead_word[k*PARTS+i] &&
                                        s7_index[i*14 +: 4] == other_index[i*14 +: 4];
            end
        end
    end

    // =========================================================================
    //  Stage 8, RAM data and the writes of tokens two to four ahead
    // =========================================================================
    reg                 s8_event, s8_live, s8_sweep, s8_scrub, s8_scrub_last;
    reg [5:0]           s8_bin;
    reg [15:0]          s8_digest_low, s8_digest_high;
    reg [4*2-1:0]       s8_ahead_set, s8_ahead_tag;
    reg [3:0]           s8_ahead_digest;
    reg [4*PARTS-1:0]   s8_ahead_word, s8_ahead_bit;

    // history of the writes, for the bypass
    reg  [WAYS-1:0]     h2_wr_age, h2_wr_full, h3_wr_age, h3_wr_full;
    reg  [WAYS*2-1:0]   h2_age, h3_age;
    reg  [WAYS*7-1:0]   h2_tag_high, h3_tag_high;
    reg                 h2_insert, h3_insert, h2_bank, h3_bank;
    reg  [PARTS*16-1:0] h2_word, h3_word;

    reg                 active;
    reg  [1:0]          generation;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s8_event      <= 1'b0;
            s8_live       <= 1'b0;
            s8_sweep      <= 1'b0;
            s8_scrub      <= 1'b0;
            s8_scrub_last <= 1'b0;
        end else begin
            s8_event      <= s7_event;
            s8_live       <= s7_live && !core_rst;
            s8_sweep      <= s7_sweep;
            s8_scrub      <= s7_scrub;
            s8_scrub_last <= s7_scrub_last;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s8_hash         <= 32'd0;
            s8_bin          <= 6'd0;
            s8_digest       <= 16'd0;
            s8_digest_low   <= 16'd0;
            s8_digest_high  <= 16'd0;
            s8_index        <= {PARTS*14{1'b0}};
            s8_ahead_set    <= {4*2{1'b0}};
            s8_ahead_tag    <= {4*2{1'b0}};
            s8_ahead_digest <= 4'd0;
            s8_ahead_word   <= {4*PARTS{1'b0}};
            s8_ahead_bit    <= {4*PARTS{1'b0}};
        end else begin
            s8_hash         <= s7_hash;
            s8_bin          <= s7_bin;
            s8_digest       <= s7_digest;
            s8_digest_low   <= s7_digest_low;
            s8_digest_high  <= s7_digest_high;
            s8_index        <= s7_index;
            s8_ahead_set    <= ahead_set;
            s8_ahead_tag    <= ahead_tag;
            s8_ahead_digest <= ahead_digest;
            s8_ahead_word   <= ahead_word;
            s8_ahead_bit    <= ahead_bit;
        end
    end

    // flow entries, RAM data then the three older writes, oldest first
    reg [WAYS*2-1:0]  c_age;
    reg [WAYS*7-1:0]  c_tag_high;
    reg [WAYS-1:0]    c_tag, c_digest;
    reg [WAYS-1:0]    c_valid, c_idle;

    reg [17:0]        own_tag;
    reg [35:0]        entry;
    reg               same_set, take_age, take_full;
    reg [WAYS-1:0]    source_age, source_full;
    reg [WAYS*2-1:0]  source_age_value;
    reg [WAYS*7-1:0]  source_tag_high;
    reg               source_tag, source_digest;

    always @* begin : fold_flow
        integer i, k;
        for (i = 0; i < WAYS; i = i + 1) begin
            own_tag = i < 4 ? s8_hash[28:11] : {s8_hash[31:22], s8_hash[7:0]};
            entry   = flow_read[i*36 +: 36];
            c_age[i*2 +: 2]      = entry[35:34];
            c_tag_high[i*7 +: 7] = entry[33:27];
            c_tag[i]             = entry[33:16] == own_tag;
            c_digest[i]          = entry[15:0] == s8_digest_low ||
                                   entry[15:0] == s8_digest_high;
            for (k = 3; k >= 1; k = k - 1) begin
                case (k)
                    1: begin source_age = h1_wr_age; source_full = h1_wr_full;
                             source_age_value = h1_age; source_tag_high = h1_tag_high; end
                    2: begin source_age = h2_wr_age; source_full = h2_wr_full;
                             source_age_value = h2_age; source_tag_high = h2_tag_high; end
                    default: begin source_age = h3_wr_age; source_full = h3_wr_full;
                             source_age_value = h3_age; source_tag_high = h3_tag_high; end
                endcase
                same_set      = s8_ahead_set[k*2 + (i < 4 ? 0 : 1)];
                source_tag    = s8_ahead_tag[k*2 + (i < 4 ? 0 : 1)];
                source_digest = s8_ahead_digest[k];
                take_age  = source_age[i] && same_set;
                take_full = source_full[i] && same_set;
                if (take_age) begin
                    c_age[i*2 +: 2]      = source_age_value[i*2 +: 2];
                    c_tag_high[i*7 +: 7] = source_tag_high[i*7 +: 7];
                end
                if (take_full) begin
                    c_tag[i]    = source_tag;
                    c_digest[i] = source_digest;
                end
            end
            c_valid[i] = c_age[i*2 +: 2] != 2'd0;
            c_idle[i]  = c_age[i*2 +: 2] == 2'd1;
        end
    end

    // Bloom bits of this token in both banks
    reg [2*PARTS-1:0] c_bit;
    reg [16:0]        stored;
    reg [15:0]        masked;
    reg               source_insert, source_bank;

    always @* begin : fold_bloom
        integer i, t, k;
        for (t = 0; t < 2; t = t + 1) begin
            for (i = 0; i < PARTS; i = i + 1) begin
                stored = bloom_read[(t*PARTS+i)*17 +: 17];
                masked = stored[16] == generation[t] ? stored[15:0] : 16'd0;
                c_bit[t*PARTS+i] = masked[s8_index[i*14 +: 4]];
                for (k = 3; k >= 1; k = k - 1) begin
                    case (k)
                        1: begin source_insert = h1_insert; source_bank = h1_bank; end
                        2: begin source_insert = h2_insert; source_bank = h2_bank; end
                        default: begin source_insert = h3_insert; source_bank = h3_bank; end
                    endcase
                    if (source_insert && source_bank == t[0] && s8_ahead_bit[k*PARTS+i])
                        c_bit[t*PARTS+i] = 1'b1;
                end
            end
        end
    end

    // Word of this token in the active bank. It is taken whole from the
    // youngest insert ahead into the same word, because that write already
    // holds every older bit. The picks are one-hot so that each bit is a
    // plain AND-OR.
    reg [PARTS*16-1:0] c_word;
    reg                take1, take2, take3, keep0, keep1;

    always @* begin : fold_word
        integer i;
        for (i = 0; i < PARTS; i = i + 1) begin
            take1 = h1_insert && h1_bank == active && s8_ahead_word[1*PARTS+i];
            take2 = h2_insert && h2_bank == active && s8_ahead_word[2*PARTS+i] && !take1;
            take3 = h3_insert && h3_bank == active && s8_ahead_word[3*PARTS+i] &&
                    !take1 && !take2;
            keep0 = !take1 && !take2 && !take3 && !active &&
                    bloom_read[i*17 + 16] == generation[0];
            keep1 = !take1 && !take2 && !take3 && active &&
                    bloom_read[(PARTS+i)*17 + 16] == generation[1];
            c_word[i*16 +: 16] = {16{take1}} & h1_word[i*16 +: 16] |
                                 {16{take2}} & h2_word[i*16 +: 16] |
                                 {16{take3}} & h3_word[i*16 +: 16] |
                                 {16{keep0}} & bloom_read[i*17 +: 16] |
                                 {16{keep1}} & bloom_read[(PARTS+i)*17 +: 16];
        end
    end

    // =========================================================================
    //  Stage 9, decide
    // =========================================================================
    reg                 s9_event, s9_live, s9_sweep, s9_scrub, s9_scrub_last;
    reg [5:0]           s9_bin;
    reg [1:0]           s9_ahead_set, s9_ahead_tag;
    reg                 s9_ahead_digest;
    reg [PARTS-1:0]     s9_ahead_word, s9_ahead_bit;
    reg [WAYS*2-1:0]    s9_age;
    reg [WAYS*7-1:0]    s9_tag_high;
    reg [WAYS-1:0]      s9_tag, s9_digest_match;
    reg [WAYS-1:0]      s9_valid, s9_idle, s9_hit;
    reg [2*PARTS-1:0]   s9_bit;
    reg [PARTS*16-1:0]  s9_word;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s9_event      <= 1'b0;
            s9_live       <= 1'b0;
            s9_sweep      <= 1'b0;
            s9_scrub      <= 1'b0;
            s9_scrub_last <= 1'b0;
        end else begin
            s9_event      <= s8_event;
            s9_live       <= s8_live && !core_rst;
            s9_sweep      <= s8_sweep;
            s9_scrub      <= s8_scrub;
            s9_scrub_last <= s8_scrub_last;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s9_hash         <= 32'd0;
            s9_bin          <= 6'd0;
            s9_digest       <= 16'd0;
            s9_index        <= {PARTS*14{1'b0}};
            s9_ahead_set    <= 2'd0;
            s9_ahead_tag    <= 2'd0;
            s9_ahead_digest <= 1'b0;
            s9_ahead_word   <= {PARTS{1'b0}};
            s9_ahead_bit    <= {PARTS{1'b0}};
            s9_age          <= {WAYS*2{1'b0}};
            s9_tag_high     <= {WAYS*7{1'b0}};
            s9_tag          <= {WAYS{1'b0}};
            s9_valid        <= {WAYS{1'b0}};
            s9_idle         <= {WAYS{1'b0}};
            s9_hit          <= {WAYS{1'b0}};
            s9_digest_match <= {WAYS{1'b0}};
            s9_bit          <= {2*PARTS{1'b0}};
            s9_word         <= {PARTS*16{1'b0}};
        end else begin
            s9_hash         <= s8_hash;
            s9_bin          <= s8_bin;
            s9_digest       <= s8_digest;
            s9_index        <= s8_index;
            s9_ahead_set    <= s8_ahead_set[1:0];
            s9_ahead_tag    <= s8_ahead_tag[1:0];
            s9_ahead_digest <= s8_ahead_digest[0];
            s9_ahead_word   <= s8_ahead_word[PARTS-1:0];
            s9_ahead_bit    <= s8_ahead_bit[PARTS-1:0];
            s9_age          <= c_age;
            s9_tag_high     <= c_tag_high;
            s9_tag          <= c_tag;
            s9_valid        <= c_valid;
            s9_idle         <= c_idle;
            s9_hit          <= c_valid & c_tag;
            s9_digest_match <= c_digest;
            s9_bit          <= c_bit;
            s9_word         <= c_word;
        end
    end

    // the write of the token directly ahead, now in h1
    reg [WAYS-1:0]     h1_valid, h1_idle;
    reg [1:0]          h1_insert_bank, fresh;

    reg [WAYS*2-1:0]   d_age;
    reg [WAYS*7-1:0]   d_tag_high;
    reg [WAYS-1:0]     d_valid, d_idle, d_hit, d_digest;
    reg [2*PARTS-1:0]  d_bit;
    reg [PARTS*16-1:0] d_word;
    reg                d_same, d_touch;

    always @* begin : bypass
        integer i, t;
        for (i = 0; i < WAYS; i = i + 1) begin
            d_same  = s9_ahead_set[i < 4 ? 0 : 1];
            d_touch = h1_wr_age[i] && d_same;
            d_age[i*2 +: 2]      = d_touch ? h1_age[i*2 +: 2] : s9_age[i*2 +: 2];
            d_tag_high[i*7 +: 7] = d_touch ? h1_tag_high[i*7 +: 7] : s9_tag_high[i*7 +: 7];
            d_valid[i]           = d_touch ? h1_valid[i] : s9_valid[i];
            d_idle[i]            = d_touch ? h1_idle[i] : s9_idle[i];
            if (!d_touch)
                d_hit[i] = s9_hit[i];
            else if (h1_wr_full[i])
                d_hit[i] = h1_valid[i] && s9_ahead_tag[i < 4 ? 0 : 1];
            else
                d_hit[i] = h1_valid[i] && s9_tag[i];
            d_digest[i] = h1_wr_full[i] && d_same ? s9_ahead_digest : s9_digest_match[i];
        end

        // a rotation at the last edge emptied the newly active bank
        for (t = 0; t < 2; t = t + 1)
            for (i = 0; i < PARTS; i = i + 1)
                d_bit[t*PARTS+i] = !fresh[t] &&
                                   (s9_bit[t*PARTS+i] || (h1_insert_bank[t] && s9_ahead_bit[i]));
        for (i = 0; i < PARTS; i = i + 1)
            d_word[i*16 +: 16] = rotated ? 16'd0 :
                                 h1_insert && s9_ahead_word[i] ? h1_word[i*16 +: 16] :
                                                                 s9_word[i*16 +: 16];
    end

    // lowest set bit, and a popcount order, in plain logic so that no carry
    // chain sits in the decide loop
    function [WAYS-1:0] first8;
        input [WAYS-1:0] value;
        integer n;
        reg seen;
        begin
            seen = 1'b0;
            for (n = 0; n < WAYS; n = n + 1) begin
                first8[n] = value[n] && !seen;
                seen      = seen || value[n];
            end
        end
    endfunction

    function [3:0] first4;
        input [3:0] value;
        first4 = {value[3] && value[2:0] == 3'd0, value[2] && value[1:0] == 2'd0,
                  value[1] && !value[0], value[0]};
    endfunction

    function [3:0] level;
        input [3:0] v;
        begin
            level[0] = |v;
            level[1] = (v[0] && v[1]) || (v[0] && v[2]) || (v[0] && v[3]) ||
                       (v[1] && v[2]) || (v[1] && v[3]) || (v[2] && v[3]);
            level[2] = (v[0] && v[1] && v[2]) || (v[0] && v[1] && v[3]) ||
                       (v[0] && v[2] && v[3]) || (v[1] && v[2] && v[3]);
            level[3] = &v;
        end
    endfunction

    // lookup and Bloom test
    wire [WAYS-1:0] hit_way   = first8(d_hit);
    wire            hit       = |d_hit;
    wire            unchanged = |(hit_way & d_digest);
    wire            present   = &d_bit[PARTS-1:0] || &d_bit[2*PARTS-1:PARTS];
    wire            change    = s9_event && !unchanged;
    wire            report    = change && !present;
    wire            suppress  = change && present;

    // placement on a reported miss, table 0 on a tie
    wire            room      = !(&d_valid);
    wire            prefer1   = |(level(d_valid[3:0]) & ~level(d_valid[7:4]));
    wire [WAYS-1:0] free_way  = prefer1 ? {first4(~d_valid[7:4]), 4'd0} :
                                          {4'd0, first4(~d_valid[3:0])};
    wire [WAYS-1:0] place_way = room ? free_way : first8(d_idle);
    wire            place     = report && !hit && |place_way;
    wire            no_room   = report && !hit && !(|place_way);
    wire            evict     = place && !room;

    // sweep of one set
    wire [WAYS-1:0] aged      = s9_sweep ? d_valid & d_idle : 8'd0;
    reg  [3:0]      aged_count;

    always @* begin : aged_sum
        integer i;
        aged_count = 4'd0;
        for (i = 0; i < WAYS; i = i + 1)
            aged_count = aged_count + {3'd0, aged[i]};
    end

    // =========================================================================
    //  Rotation
    // =========================================================================
    // A timer rotation waits until the scrub of the last rotation has
    // written every word, so one scrub pointer is enough. An insert
    // rotation cannot come that early because it needs 8,192 inserts.
    reg [12:0] insert_count;
    reg        count_last;
    reg [31:0] interval_count;
    reg        interval_due;
    reg        scrub_busy;

    wire        insert       = report;
    wire        rotate_count = insert && count_last;
    wire        rotate_timer = interval_due && !scrub_busy;
    wire [31:0] interval_next = interval_count + 32'd1;

    always @* rotate = rotate_count || rotate_timer;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            insert_count   <= 13'd0;
            count_last     <= 1'b0;
            interval_count <= 32'd0;
            interval_due   <= 1'b0;
            scrub_busy     <= 1'b0;
            active         <= 1'b0;
            generation     <= 2'b00;
            rotated        <= 1'b0;
            fresh          <= 2'b00;
        end else begin
            rotated <= rotate;
            fresh   <= rotate ? {!active, active} : 2'b00;

            if (s9_scrub_last)
                scrub_busy <= 1'b0;

            if (!ready || cfg_bloom_interval == 32'd0) begin
                interval_count <= 32'd0;
                interval_due   <= 1'b0;
            end else if (!interval_due) begin
                interval_count <= interval_next;
                if (interval_next >= cfg_bloom_interval)
                    interval_due <= 1'b1;
            end

            if (rotate) begin
                insert_count           <= 13'd0;
                count_last             <= 1'b0;
                interval_count         <= 32'd0;
                interval_due           <= 1'b0;
                scrub_busy             <= 1'b1;
                active                 <= !active;
                generation[!active]    <= !generation[!active];
            end else if (insert) begin
                insert_count <= insert_count + 13'd1;
                count_last   <= insert_count == ROTATE_LAST - 13'd1;
            end
        end
    end

    // =========================================================================
    //  Write stage and history
    // =========================================================================
    reg [WAYS-1:0]     next_wr_age, next_wr_full;
    reg [WAYS*2-1:0]   next_age;
    reg [WAYS*7-1:0]   next_tag_high;
    reg [WAYS-1:0]     next_valid, next_idle;
    reg [PARTS*16-1:0] next_word;
    reg [6:0]          tag_high_of;

    always @* begin : next_write
        integer i;
        for (i = 0; i < WAYS; i = i + 1) begin
            tag_high_of = i < 4 ? s9_hash[28:22] : s9_hash[31:25];
            if (s9_event) begin
                next_wr_age[i]          = hit ? hit_way[i] : report && place_way[i];
                next_wr_full[i]         = report && (hit ? hit_way[i] : place_way[i]);
                next_age[i*2 +: 2]      = 2'd3;
                next_tag_high[i*7 +: 7] = tag_high_of;
            end else begin
                next_wr_age[i]          = s9_sweep && d_valid[i];
                next_wr_full[i]         = 1'b0;
                next_age[i*2 +: 2]      = d_age[i*2 +: 2] - 2'd1;
                next_tag_high[i*7 +: 7] = d_tag_high[i*7 +: 7];
            end
            next_valid[i] = next_age[i*2 +: 2] != 2'd0;
            next_idle[i]  = next_age[i*2 +: 2] == 2'd1;
        end
        // the bit is set through a decoder, because an indexed bit write
        // builds an adder for the bit offset
        for (i = 0; i < PARTS; i = i + 1)
            next_word[i*16 +: 16] = d_word[i*16 +: 16] |
                                    ({15'd0, s9_event} << s9_index[i*14 +: 4]);
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            h1_wr_age  <= {WAYS{1'b0}};
            h1_wr_full <= {WAYS{1'b0}};
            h1_insert  <= 1'b0;
            h1_insert_bank <= 2'b00;
            h1_scrub   <= 1'b0;
            h2_wr_age  <= {WAYS{1'b0}};
            h2_wr_full <= {WAYS{1'b0}};
            h2_insert  <= 1'b0;
            h3_wr_age  <= {WAYS{1'b0}};
            h3_wr_full <= {WAYS{1'b0}};
            h3_insert  <= 1'b0;
            res_push   <= 1'b0;
        end else begin
            h1_wr_age  <= next_wr_age;
            h1_wr_full <= next_wr_full;
            h1_insert  <= insert;
            h1_insert_bank <= insert ? {active, !active} : 2'b00;
            h1_scrub   <= s9_scrub;
            h2_wr_age  <= h1_wr_age;
            h2_wr_full <= h1_wr_full;
            h2_insert  <= h1_insert;
            h3_wr_age  <= h2_wr_age;
            h3_wr_full <= h2_wr_full;
            h3_insert  <= h2_insert;
            res_push   <= (s9_event && s9_live) || aged_count != 4'd0 || rotate;
        end
    end

    // {event, release, bin, new, no entry, suppressed, placed, evicted,
    //  aged, rotated}
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            h1_age        <= {WAYS*2{1'b0}};
            h1_valid      <= {WAYS{1'b0}};
            h1_idle       <= {WAYS{1'b0}};
            h1_tag_high   <= {WAYS*7{1'b0}};
            h1_hash       <= 32'd0;
            h1_digest     <= 16'd0;
            h1_index      <= {PARTS*14{1'b0}};
            h1_bank       <= 1'b0;
            h1_generation <= 1'b0;
            h1_word       <= {PARTS*16{1'b0}};
            h2_age        <= {WAYS*2{1'b0}};
            h2_tag_high   <= {WAYS*7{1'b0}};
            h2_hash       <= 32'd0;
            h2_digest     <= 16'd0;
            h2_index      <= {PARTS*14{1'b0}};
            h2_bank       <= 1'b0;
            h3_age        <= {WAYS*2{1'b0}};
            h3_tag_high   <= {WAYS*7{1'b0}};
            h3_bank       <= 1'b0;
            h2_word       <= {PARTS*16{1'b0}};
            h3_word       <= {PARTS*16{1'b0}};
            res_data      <= 18'd0;
        end else begin
            h1_age        <= next_age;
            h1_valid      <= next_valid;
            h1_idle       <= next_idle;
            h1_tag_high   <= next_tag_high;
            h1_hash       <= s9_hash;
            h1_digest     <= s9_digest;
            h1_index      <= s9_index;
            h1_bank       <= active;
            h1_generation <= generation[active];
            h1_word       <= next_word;

            h2_age        <= h1_age;
            h2_tag_high   <= h1_tag_high;
            h2_hash       <= h1_hash;
            h2_digest     <= h1_digest;
            h2_index      <= h1_index;
            h2_bank       <= h1_bank;

            h3_age        <= h2_age;
            h3_tag_high   <= h2_tag_high;
            h3_bank       <= h2_bank;
            h2_word       <= h1_word;
            h3_word       <= h2_word;

            res_data <= {s9_event && s9_live, report && s9_live, s9_bin,
                         !hit && s9_live, no_room && s9_live, suppress && s9_live,
                         place && s9_live, evict && s9_live, aged_count, rotate};
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && rotate_count && scrub_busy)
            $display("ERROR atw_digest: insert rotation while the last scrub runs");
`endif

endmodule
