// =============================================================================
//  atw_lookup_parser.v   Header parser, flow key and hashes
// =============================================================================
module atw_lookup_parser (
    input  wire         clk,
    input  wire         rst,

    input  wire         ing_valid,
    input  wire         ing_sop,
    input  wire         ing_eop,
    input  wire [3:0]   ing_mod,
    input  wire [127:0] ing_data,
    input  wire [2:0]   ing_port,
    input  wire [11:0]  ing_len,

    output reg          req_valid,
    output reg  [2:0]   req_port,
    output reg  [11:0]  req_vid,
    output reg  [47:0]  req_da,
    output reg  [47:0]  req_sa,
    output reg          req_tagged,
    output reg  [1:0]   req_tag_class,
    output wire [9:0]   req_da_set,
    output wire [9:0]   req_sa_set,

    output reg          pr_valid,
    output reg  [2:0]   pr_port,
    output reg  [31:0]  pr_flow_hash,
    output reg  [31:0]  pr_path_hash,
    output reg  [31:0]  pr_latency_sum,
    output reg  [3:0]   pr_hop_count,
    output reg          pr_has_shim,
    output reg  [1:0]   pr_key_type,
    output reg  [319:0] pr_flow_key,
    output reg          pr_bad_shim
);

    localparam [15:0] TPID_VLAN = 16'h8100;
    localparam [15:0] TYPE_SHIM = 16'h88B5;
    localparam [15:0] TYPE_IPV4 = 16'h0800;
    localparam [15:0] TYPE_IPV6 = 16'h86DD;

    localparam [1:0] LANE_14 = 2'd0;
    localparam [1:0] LANE_2  = 2'd1;
    localparam [1:0] LANE_6  = 2'd2;

    // ---------------------------------------------------------------------
    //  Input register, bytes in wire order from the top
    // ---------------------------------------------------------------------
    // Bytes past the end of the frame are forced to zero, so a field that
    // the frame does not reach reads as zero.
    wire [127:0] wire_order;
    wire [127:0] keep = (ing_eop && ing_mod != 4'd0) ?
                        ~({128{1'b1}} >> {ing_mod, 3'b000}) : {128{1'b1}};

    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_lane
            assign wire_order[127-8*lane -: 8] = ing_data[8*lane +: 8];
        end
    endgenerate

    wire [127:0] ing_word = wire_order & keep;

    // The field tests of the first and second word are made on the unmasked
    // input bytes and registered beside the word, with the presence of each
    // byte taken from the end and its modulus alone. The 128-bit mask then
    // stays off the tests. The fit against the length is made after the
    // register, from room0 and room1.
    wire [7:0] ing_byte0  = wire_order[127:120];
    wire [7:0] ing_byte1  = wire_order[119:112];
    wire [3:0] ing_ver1   = wire_order[111:108];
    wire [7:0] ing_byte3  = wire_order[103:96];
    wire [7:0] ing_byte12 = wire_order[31:24];
    wire [7:0] ing_byte13 = wire_order[23:16];
    wire [3:0] ing_ver0   = wire_order[15:12];
    wire [7:0] ing_byte15 = wire_order[7:0];

    wire ing_cut = ing_eop && ing_mod != 4'd0;

    function present;
        input [3:0] index;
        begin
            present = !ing_cut || (index < ing_mod);
        end
    endfunction

    wire ing_tag0   = present(4'd12) && ing_byte12 == TPID_VLAN[15:8] &&
                      (!present(4'd13) || ing_byte13 == TPID_VLAN[7:0]);
    wire ing_shim0  = present(4'd13) && {ing_byte12, ing_byte13} == TYPE_SHIM;
    wire ing_head0  = ing_shim0 && present(4'd14) && ing_ver0 == 4'd1 &&
                      (!present(4'd15) || ing_byte15[7:4] <= ing_byte15[3:0]);
    wire ing_shim1  = present(4'd1) && {ing_byte0, ing_byte1} == TYPE_SHIM;
    wire ing_head1  = ing_shim1 && present(4'd2) && ing_ver1 == 4'd1 &&
                      (!present(4'd3) || ing_byte3[7:4] <= ing_byte3[3:0]);

    reg         in_valid;
    reg         in_sop;
    reg         in_eop;
    reg [127:0] word;
    reg [2:0]   in_port;
    reg         tag0;
    reg         shim0;
    reg         head0;
    reg         shim1;
    reg         head1;
    reg [3:0]   room0;
    reg [3:0]   room1;

    // Records that fit behind an untagged (room0) or tagged (room1) shim
    // header, worked out from the length ahead of the header decode
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0] spare0 = ing_len - 12'd18;
    wire [11:0] spare1 = ing_len - 12'd22;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]  fit_records0 = ing_len < 12'd18 ? 4'd0 :
                               |spare0[11:8] ? 4'd15 : spare0[7:4];
    wire [3:0]  fit_records1 = ing_len < 12'd22 ? 4'd0 :
                               |spare1[11:8] ? 4'd15 : spare1[7:4];
    wire        fit_none0 = ing_len < 12'd18;
    wire        fit_none1 = ing_len < 12'd22;
    reg         short0;
    reg         short1;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            in_valid <= 1'b0;
            in_sop   <= 1'b0;
            in_eop   <= 1'b0;
            word     <= 128'd0;
            in_port  <= 3'd0;
            tag0     <= 1'b0;
            shim0    <= 1'b0;
            head0    <= 1'b0;
            shim1    <= 1'b0;
            head1    <= 1'b0;
            room0    <= 4'd0;
            room1    <= 4'd0;
            short0   <= 1'b1;
            short1   <= 1'b1;
        end else begin
            in_valid <= ing_valid;
            in_sop   <= ing_valid && ing_sop;
            in_eop   <= ing_valid && ing_eop;
            if (ing_valid) begin
                word    <= ing_word;
                in_port <= ing_port;
                tag0    <= ing_tag0;
                shim0   <= ing_shim0;
                head0   <= ing_head0;
                shim1   <= ing_shim1;
                head1   <= ing_head1;
                room0   <= fit_records0;
                room1   <= fit_records1;
                short0  <= fit_none0;
                short1  <= fit_none1;
            end
        end
    end

    // ---------------------------------------------------------------------
    //  Layer 2 header and shim placement
    // ---------------------------------------------------------------------
    wire [15:0] type0  = word[31:16];
    wire [3:0]  count0 = word[7:4];
    wire [15:0] type1  = word[127:112];
    wire [3:0]  count1 = word[103:100];

    // The stack and the original EtherType must lie inside the frame
    wire fit0 = !short0 && count0 <= room0;
    wire fit1 = !short1 && count1 <= room1;

    wire shim0_ok      = head0 && fit0;
    wire shim0_bad     = shim0 && !shim0_ok;
    wire shim1_ok      = head1 && fit1;
    wire shim1_bad     = shim1 && !shim1_ok;
    wire shim1_records = shim1_ok && count1 != 4'd0;

    reg        tag_pending;
    reg        tagged_r;
    reg        shim_ok_r;
    reg        bad_shim_r;
    reg  [3:0] hop_count_r;
    reg  [3:0] records_left;
    reg  [4:0] type_wait;
    reg        l3_active;
    reg  [2:0] l3_index;
    reg  [1:0] l3_lane_r;

    // Word roles. The type word is the one holding the original EtherType.
    wire first_word  = in_valid && in_sop;
    wire second_tag  = in_valid && !in_sop && tag_pending;
    wire later_word  = in_valid && !in_sop && !tag_pending;
    wire type_first  = first_word && !tag0 && !shim0_ok;
    wire type_second = second_tag && !shim1_records;
    wire type_later  = later_word && type_wait == 5'd1;
    wire bus_aligned = later_word && type_wait == 5'd0 && l3_active;
    wire l3_reached  = type_first || type_second || type_later || bus_aligned;

    wire record_here = (second_tag && shim1_records) ||
                       (later_word && records_left != 4'd0);
    wire [23:0] record_path = tagged_r ? word[95:72] : word[127:104];
    wire [31:0] record_time = tagged_r ? word[31:0]  : word[63:32];

    wire [1:0] lane_now = first_word ?
                              ((tag0 || !shim0_ok) ? LANE_14 : LANE_2) :
                          second_tag ? (shim1_ok ? LANE_6 : LANE_2) :
                          l3_lane_r;

    // ---------------------------------------------------------------------
    //  Lookup request fields
    // ---------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            req_valid     <= 1'b0;
            req_port      <= 3'd0;
            req_vid       <= 12'd0;
            req_da        <= 48'd0;
            req_sa        <= 48'd0;
            req_tagged    <= 1'b0;
            req_tag_class <= 2'd0;
        end else begin
            req_valid <= first_word;
            if (first_word) begin
                req_port      <= in_port;
                req_da        <= word[127:80];
                req_sa        <= word[79:32];
                req_tagged    <= tag0;
                req_vid       <= tag0 ? word[11:0]  : 12'd0;
                req_tag_class <= tag0 ? word[15:14] : 2'd0;
            end
        end
    end

    atw_lookup_fdb_set u_da_set (
        .key({4'd0, req_vid, req_da}), .set(req_da_set)
    );

    atw_lookup_fdb_set u_sa_set (
        .key({4'd0, req_vid, req_sa}), .set(req_sa_set)
    );

    // ---------------------------------------------------------------------
    //  Hop records and original EtherType
    // ---------------------------------------------------------------------
    reg  [31:0] path_crc_r;
    wire [31:0] path_crc_next;
    reg  [31:0] latency_r;
    reg  [15:0] ether_type_r;
    reg         l3_any_r;

    atw_lookup_path_hash u_path_hash (
        .state(path_crc_r), .data(record_path), .next(path_crc_next)
    );

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            tag_pending  <= 1'b0;
            tagged_r     <= 1'b0;
            shim_ok_r    <= 1'b0;
            bad_shim_r   <= 1'b0;
            hop_count_r  <= 4'd0;
            records_left <= 4'd0;
            type_wait    <= 5'd0;
            l3_active    <= 1'b0;
            l3_index     <= 3'd0;
            l3_lane_r    <= LANE_14;
            path_crc_r   <= 32'hFFFFFFFF;
            latency_r    <= 32'd0;
            ether_type_r <= 16'd0;
            l3_any_r     <= 1'b0;
        end else begin
            if (first_word) begin
                tag_pending  <= tag0;
                tagged_r     <= tag0;
                shim_ok_r    <= !tag0 && shim0_ok;
                bad_shim_r   <= !tag0 && shim0_bad;
                hop_count_r  <= (!tag0 && shim0_ok) ? count0 : 4'd0;
                records_left <= (!tag0 && shim0_ok) ? count0 : 4'd0;
                type_wait    <= (!tag0 && shim0_ok) ? {1'b0, count0} + 5'd1 :
                                                      5'd0;
                l3_active    <= type_first;
                l3_index     <= 3'd0;
                l3_lane_r    <= lane_now;
                path_crc_r   <= 32'hFFFFFFFF;
                latency_r    <= 32'd0;
                ether_type_r <= type_first ? type0 : 16'd0;
            end

            if (second_tag) begin
                tag_pending  <= 1'b0;
                shim_ok_r    <= shim1_ok;
                bad_shim_r   <= shim1_bad;
                hop_count_r  <= shim1_ok ? count1 : 4'd0;
                records_left <= shim1_records ? count1 - 4'd1 : 4'd0;
                type_wait    <= shim1_ok ? {1'b0, count1} : 5'd0;
                l3_active    <= type_second;
                l3_lane_r    <= lane_now;
                if (type_second)
                    ether_type_r <= shim1_ok ? word[95:80] : type1;
            end

            if (later_word) begin
                if (records_left != 4'd0)
                    records_left <= records_left - 4'd1;
                if (type_wait != 5'd0)
                    type_wait <= type_wait - 5'd1;
                if (type_later) begin
                    l3_active    <= 1'b1;
                    ether_type_r <= tagged_r ? word[95:80] : word[127:112];
                end
                if (bus_aligned && l3_index != 3'd7)
                    l3_index <= l3_index + 3'd1;
            end

            if (record_here) begin
                path_crc_r <= path_crc_next;
                latency_r  <= latency_r + record_time;
            end

            if (in_valid && in_eop)
                l3_any_r <= l3_reached;
        end
    end

    // ---------------------------------------------------------------------
    //  Layer 3 realignment
    // ---------------------------------------------------------------------
    // Layer 3 starts at byte 14, 2 or 6 of a word, so words are realigned
    // from the previous and current bus words. The last partial word is
    // flushed in the cycle after eop, when the next frame cannot yet
    // produce an aligned word of its own. l3_lane_r follows lane_now a
    // cycle behind, so in the flush cycle it still holds the lane of the
    // frame that ended.
    reg  [111:0] prev_word;
    reg          flush_pending;
    reg  [2:0]   flush_index;

    wire [127:16] next_part = flush_pending ? 112'd0 : word[127:16];
    reg  [127:0]  aligned;

    always @* begin
        case (l3_lane_r)
            LANE_2:  aligned = {prev_word[111:0], next_part[127:112]};
            LANE_6:  aligned = {prev_word[79:0],  next_part[127:80]};
            default: aligned = {prev_word[15:0],  next_part[127:16]};
        endcase
    end

    wire       aligned_valid = bus_aligned || flush_pending;
    wire [2:0] aligned_index = flush_pending ? flush_index : l3_index;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            prev_word     <= 112'd0;
            flush_pending <= 1'b0;
            flush_index   <= 3'd0;
        end else begin
            if (in_valid)
                prev_word <= word[111:0];
            flush_pending <= in_valid && in_eop && l3_reached;
            flush_index   <= !bus_aligned       ? 3'd0 :
                             l3_index == 3'd7 ? 3'd7 : l3_index + 3'd1;
        end
    end

    // ---------------------------------------------------------------------
    //  Layer 3 window and IPv4 ports
    // ---------------------------------------------------------------------
    reg [127:0] window0;
    reg [127:0] window1;
    reg [127:0] window2;
    reg [31:0]  ipv4_ports;
    reg [3:0]   ihl_used;

    wire [3:0] ihl = aligned[123:120];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            window0    <= 128'd0;
            window1    <= 128'd0;
            window2    <= 128'd0;
            ipv4_ports <= 32'd0;
            ihl_used   <= 4'd5;
        end else if (aligned_valid) begin
            if (aligned_index == 3'd0) begin
                window0    <= aligned;
                window1    <= 128'd0;
                window2    <= 128'd0;
                ipv4_ports <= 32'd0;
                ihl_used   <= (ihl < 4'd5) ? 4'd5 : ihl;
            end
            if (aligned_index == 3'd1)
                window1 <= aligned;
            if (aligned_index == 3'd2)
                window2 <= aligned;
            if (aligned_index != 3'd0 && aligned_index == {1'b0, ihl_used[3:2]})
                case (ihl_used[1:0])
                    2'd0:    ipv4_ports <= aligned[127:96];
                    2'd1:    ipv4_ports <= aligned[95:64];
                    2'd2:    ipv4_ports <= aligned[63:32];
                    default: ipv4_ports <= aligned[31:0];
                endcase
        end
    end

    // ---------------------------------------------------------------------
    //  Frame record, one cycle after eop
    // ---------------------------------------------------------------------
    reg         end_seen;
    reg         rec_valid;
    reg  [2:0]  rec_port;
    reg  [47:0] rec_da;
    reg  [47:0] rec_sa;
    reg  [15:0] rec_type;
    reg         rec_shim;
    reg         rec_bad_shim;
    reg  [3:0]  rec_hops;
    reg  [31:0] rec_path;
    reg  [31:0] rec_latency;
    reg         rec_l3;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            end_seen     <= 1'b0;
            rec_valid    <= 1'b0;
            rec_port     <= 3'd0;
            rec_da       <= 48'd0;
            rec_sa       <= 48'd0;
            rec_type     <= 16'd0;
            rec_shim     <= 1'b0;
            rec_bad_shim <= 1'b0;
            rec_hops     <= 4'd0;
            rec_path     <= 32'hFFFFFFFF;
            rec_latency  <= 32'd0;
            rec_l3       <= 1'b0;
        end else begin
            end_seen  <= in_valid && in_eop;
            rec_valid <= end_seen;
            if (end_seen) begin
                rec_port     <= req_port;
                rec_da       <= req_da;
                rec_sa       <= req_sa;
                rec_type     <= ether_type_r;
                rec_shim     <= shim_ok_r;
                rec_bad_shim <= bad_shim_r;
                rec_hops     <= hop_count_r;
                rec_path     <= path_crc_r;
                rec_latency  <= latency_r;
                rec_l3       <= l3_any_r;
            end
        end
    end

    // ---------------------------------------------------------------------
    //  Flow key assembly
    // ---------------------------------------------------------------------
    /* verilator lint_off UNUSEDSIGNAL */
    wire [383:0] l3 = rec_l3 ? {window0, window1, window2} : 384'd0;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0]  ports4 = rec_l3 ? ipv4_ports : 32'd0;

    wire [7:0]   v4_proto = l3[383-8*9  -: 8];
    wire [31:0]  v4_src   = l3[383-8*12 -: 32];
    wire [31:0]  v4_dst   = l3[383-8*16 -: 32];
    wire [7:0]   v6_next  = l3[383-8*6  -: 8];
    wire [127:0] v6_src   = l3[383-8*8  -: 128];
    wire [127:0] v6_dst   = l3[383-8*24 -: 128];
    wire [31:0]  v6_ports = l3[383-8*40 -: 32];

    wire v4_l4 = v4_proto == 8'd6 || v4_proto == 8'd17;
    wire v6_l4 = v6_next  == 8'd6 || v6_next  == 8'd17;

    reg  [1:0]   key_type;
    reg  [319:0] key;

    always @* begin
        if (rec_type == TYPE_IPV4) begin
            key_type = 2'd1;
            key      = {v4_src, v4_dst, v4_proto, v4_l4 ? ports4 : 32'd0,
                        216'd0};
        end else if (rec_type == TYPE_IPV6) begin
            key_type = 2'd2;
            key      = {v6_src, v6_dst, v6_next, v6_l4 ? v6_ports : 32'd0,
                        24'd0};
        end else begin
            key_type = 2'd0;
            key      = {rec_da, rec_sa, rec_type, 208'd0};
        end
    end

    // ---------------------------------------------------------------------
    //  Flow hash, ten key bytes per cycle
    // ---------------------------------------------------------------------
    // Each ten-byte chunk and its data term are registered ahead of the
    // state update, so the state loop holds only the state term. A key
    // takes four cycles, which is the shortest frame on the ingress bus, and
    // the next key may load in the cycle of the last chunk.
    reg         chunk_busy;
    reg [1:0]   chunk;
    reg [319:0] key_r;
    reg         data_valid;
    reg [1:0]   data_index;
    reg [79:0]  data_r;
    reg         term_valid;
    reg [1:0]   term_index;
    reg [31:0]  term_r;
    reg [31:0]  hash_state;

    reg [1:0]   key_type_r,   out_type;
    reg [2:0]   key_port,     out_port;
    reg         key_shim,     out_shim;
    reg         key_bad_shim, out_bad_shim;
    reg [3:0]   key_hops,     out_hops;
    reg [31:0]  key_path,     out_path;
    reg [31:0]  key_latency,  out_latency;
    reg [319:0] out_key;

    reg  [79:0] chunk_data;
    wire [31:0] state_term;
    wire [31:0] data_term;
    wire        hash_done = term_valid && term_index == 2'd3;
    wire        chunk_last = chunk_busy && chunk == 2'd3;

    always @* begin
        case (chunk)
            2'd0:    chunk_data = key_r[319:240];
            2'd1:    chunk_data = key_r[239:160];
            2'd2:    chunk_data = key_r[159:80];
            default: chunk_data = key_r[79:0];
        endcase
    end

    atw_lookup_flow_hash u_flow_hash (
        .state(hash_state), .data(data_r),
        .state_term(state_term), .data_term(data_term)
    );

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            chunk_busy   <= 1'b0;
            chunk        <= 2'd0;
            key_r        <= 320'd0;
            key_type_r   <= 2'd0;
            key_port     <= 3'd0;
            key_shim     <= 1'b0;
            key_bad_shim <= 1'b0;
            key_hops     <= 4'd0;
            key_path     <= 32'hFFFFFFFF;
            key_latency  <= 32'd0;
        end else if (rec_valid) begin
            chunk_busy   <= 1'b1;
            chunk        <= 2'd0;
            key_r        <= key;
            key_type_r   <= key_type;
            key_port     <= rec_port;
            key_shim     <= rec_shim;
            key_bad_shim <= rec_bad_shim;
            key_hops     <= rec_hops;
            key_path     <= rec_path;
            key_latency  <= rec_latency;
        end else if (chunk_busy) begin
            chunk <= chunk + 2'd1;
            if (chunk_last)
                chunk_busy <= 1'b0;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            data_valid   <= 1'b0;
            data_index   <= 2'd0;
            data_r       <= 80'd0;
            term_valid   <= 1'b0;
            term_index   <= 2'd0;
            term_r       <= 32'd0;
            hash_state   <= 32'hFFFFFFFF;
            out_type     <= 2'd0;
            out_port     <= 3'd0;
            out_shim     <= 1'b0;
            out_bad_shim <= 1'b0;
            out_hops     <= 4'd0;
            out_path     <= 32'hFFFFFFFF;
            out_latency  <= 32'd0;
            out_key      <= 320'd0;
        end else begin
            data_valid <= chunk_busy;
            data_index <= chunk;
            data_r     <= chunk_data;
            term_valid <= data_valid;
            term_index <= data_index;
            term_r     <= data_term;

            if (term_valid)
                hash_state <= hash_done ? 32'hFFFFFFFF : state_term ^ term_r;

            if (chunk_last) begin
                out_type     <= key_type_r;
                out_port     <= key_port;
                out_shim     <= key_shim;
                out_bad_shim <= key_bad_shim;
                out_hops     <= key_hops;
                out_path     <= key_path;
                out_latency  <= key_latency;
                out_key      <= key_r;
            end
        end
    end

    // ---------------------------------------------------------------------
    //  Parse result
    // ---------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            pr_valid       <= 1'b0;
            pr_port        <= 3'd0;
            pr_flow_hash   <= 32'd0;
            pr_path_hash   <= 32'd0;
            pr_latency_sum <= 32'd0;
            pr_hop_count   <= 4'd0;
            pr_has_shim    <= 1'b0;
            pr_key_type    <= 2'd0;
            pr_flow_key    <= 320'd0;
            pr_bad_shim    <= 1'b0;
        end else begin
            pr_valid    <= hash_done;
            pr_bad_shim <= hash_done && out_bad_shim;
            if (hash_done) begin
                pr_port        <= out_port;
                pr_flow_hash   <= state_term ^ term_r;
                pr_path_hash   <= out_path;
                pr_latency_sum <= out_latency;
                pr_hop_count   <= out_hops;
                pr_has_shim    <= out_shim;
                pr_key_type    <= out_type;
                pr_flow_key    <= out_key;
            end
        end
    end

endmodule
