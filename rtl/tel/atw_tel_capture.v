// =============================================================================
//  atw_tel_capture.v   Flow key and path capture, report staging
// =============================================================================
module atw_tel_capture #(
    parameter [2:0] PORT = 3'd0
) (
    input  wire         core_clk,
    input  wire         rst_core,

    // egress interface, observed only
    input  wire         eg_desc_valid,
    input  wire [11:0]  eg_len,
    input  wire         eg_valid,
    input  wire         eg_ready,
    input  wire         eg_eop,
    input  wire [127:0] eg_data,

    // local hop record
    input  wire         tel_rec_valid,
    input  wire [127:0] tel_record,
    input  wire         tel_cut,

    input  wire [15:0]  cfg_postcard_period,

    // metadata
    output wire         md_request,
    output wire [1:0]   md_request_slot,
    input  wire         md_valid,
    input  wire [1:0]   md_slot,
    input  wire [7:0]   md_fields,

    // digest event, registered
    output reg          ev_ready,
    output reg  [1:0]   ev_slot,
    output reg  [31:0]  ev_hop_latency,
    output reg  [2:0]   ev_in_port,
    input  wire         ev_take,
    input  wire         ev_refused,
    input  wire [1:0]   ev_refused_slot,

    // verdict, bit 0 of the slot from the tag
    input  wire         vd_valid,
    input  wire         vd_slot,
    input  wire         vd_release,
    input  wire [5:0]   vd_bin,
    input  wire         vd_new,
    input  wire         vd_noentry,

    // report request offer, registered, and the take one cycle later
    output reg          rq_offer,
    output reg  [1:0]   rq_offer_slot,
    output reg          rq_offer_postcard,
    output reg  [5:0]   rq_offer_words,
    output reg  [5:0]   rq_offer_end,
    output reg  [17:0]  rq_offer_word2,
    input  wire         rq_take,
    input  wire [1:0]   rq_take_slot,
    input  wire         rq_take_postcard,
    input  wire         rq_done,
    input  wire [1:0]   rq_done_slot,

    // staging read of a four-word row, two cycles, zero unless this port
    // is addressed
    input  wire [2:0]   rd_port,
    input  wire [1:0]   rd_slot,
    input  wire [2:0]   rd_row,
    output reg  [127:0] rd_data,

    // DIGEST_DROP, copies lost two cycles before
    output reg  [2:0]   drop_count,

    // reports of a slot given up to a new copy, a cycle before
    output reg          skip_digest,
    output reg          skip_postcard
);

    // =========================================================================
    //  Constants
    // =========================================================================
    localparam [1:0] KEY_L2   = 2'd0,
                     KEY_IPV4 = 2'd1,
                     KEY_IPV6 = 2'd2;

    localparam [2:0] PH_HEAD  = 3'd0,
                     PH_PATH  = 3'd1,
                     PH_KEY   = 3'd2,
                     PH_SPLIT = 3'd3,
                     PH_JUMP  = 3'd4;

    // where the next dword index comes from
    localparam [2:0] Q_KEEP  = 3'd0,
                     Q_INC1  = 3'd1,
                     Q_INC2  = 3'd2,
                     Q_INC4  = 3'd3,
                     Q_VLAN  = 3'd4,
                     Q_EBASE = 3'd5,
                     Q_PORTS = 3'd6;

    localparam [2:0] F_ALIGNED = 3'd0,
                     F_PATH    = 3'd1,
                     F_TYPE    = 3'd2,
                     F_SHIFT   = 3'd3,
                     F_PORTS   = 3'd4,
                     F_TAIL    = 3'd5;

    // =========================================================================
    //  Metadata input
    // =========================================================================
    // The metadata read crosses the device from the shared unit, and is
    // registered here on arrival rather than there.
    reg        md_in_valid;
    reg  [1:0] md_in_slot;
    reg  [7:0] md_in_fields;

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            md_in_valid  <= 1'b0;
            md_in_slot   <= 2'd0;
            md_in_fields <= 8'd0;
        end else begin
            md_in_valid  <= md_valid;
            md_in_slot   <= md_slot;
            md_in_fields <= md_fields;
        end
    end

    // =========================================================================
    //  Slot state
    // =========================================================================
    reg [3:0]  busy;
    reg [3:0]  meta;
    reg [3:0]  last;
    reg [3:0]  rec;
    reg [3:0]  cut;
    reg [3:0]  lost;
    reg [3:0]  pdone;
    reg [3:0]  claimed;
    reg [3:0]  pc_due;
    reg [3:0]  ev_sent;
    reg [3:0]  ev_open;
    reg [3:0]  dg_due;
    reg [3:0]  rq_out;

    reg [1:0]  slot_key_type [0:3];
    reg [3:0]  slot_hops     [0:3];
    reg [3:0]  slot_shim;
    reg [3:0]  slot_bad;
    reg [5:0]  slot_bin      [0:3];
    reg [3:0]  slot_new;
    reg [3:0]  slot_noentry;
    reg [8:0]  slot_len      [0:3];
    reg [4:0]  slot_base     [0:3];
    reg [5:0]  slot_dg_end   [0:3];
    reg [2:0]  slot_dg_blocks[0:3];

    // =========================================================================
    //  Slot age
    // =========================================================================
    // older[4i+j] is set when slot j was taken before slot i. A slot takes
    // its row from busy and clears its column in every other row, so stale
    // bits only ever name slots that are not busy.
    reg [15:0] older;

    function [3:0] oldest;
        input [3:0]  set;
        input [15:0] age;
        integer      i;
        begin
            for (i = 0; i < 4; i = i + 1)
                oldest[i] = set[i] && ((set & age[4*i +: 4]) == 4'd0);
        end
    endfunction

    // slot 0 is the index when no higher bit is set
    /* verilator lint_off UNUSEDSIGNAL */
    function [1:0] index_of;
        input [3:0] one_hot;
        begin
            index_of = {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
        end
    endfunction

    // lowest set bit, 3 when none is set
    function [1:0] lowest;
        input [3:0] set;
        begin
            lowest = set[0] ? 2'd0 : set[1] ? 2'd1 : set[2] ? 2'd2 : 2'd3;
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // =========================================================================
    //  Copy on the interface
    // =========================================================================
    reg iface_busy;
    reg iface_last;
    reg iface_rec;
    reg iface_has_slot;
    reg [1:0] iface_slot;
    reg [4:0] iface_words;
    reg       iface_meta;
    reg [4:0] iface_limit;

    // A copy takes its slot a cycle after the slot is registered from the
    // next busy mask, first at the descriptor, so that the slot state meets
    // no select before the slot flags and the metadata request. That mask
    // already frees a slot that ends in the cycle of the descriptor. While
    // every slot is busy the pick is retried until a slot frees, the copy's
    // first word or record arrives or TAKE_CYCLES have passed. A later take
    // would let the walk run past the next descriptor of the port.
    localparam [2:0] TAKE_CYCLES = 3'd7;

    wire [3:0] busy_next;
    reg        take_wait;
    reg  [2:0] take_age;
    reg  [8:0] desc_len;

    // A slot with nothing left to report is freed at once, a clean one once
    // its walk has ended. A walk still running for a cut or lost slot stops
    // after the step of that cycle. Its last three writes can still land
    // after the slot is taken again, but only in key or path words that the
    // next copy's own walk rewrites before any request.
    wire [3:0] free_now;

    wire       alloc      = take_wait && iface_has_slot;
    wire [1:0] alloc_slot = iface_slot;

    // A record may come in the cycle of the next descriptor. It belongs to
    // the copy before, whose slot the iface registers still name.
    wire take_word = eg_valid && eg_ready && iface_busy && !iface_last;
    wire rec_here  = tel_rec_valid && iface_has_slot;
    wire rec_write = rec_here && !tel_cut;

    // a copy still without a slot gives up at its first word or record
    wire take_retry = take_wait && !iface_has_slot && !take_word && !tel_rec_valid &&
                      (take_age != TAKE_CYCLES);

    // frame lengths above 511 bytes reach beyond every dword the walk visits
    wire [8:0] len_kept = (eg_len[11:9] != 3'd0) ? 9'd511 : eg_len[8:0];

    assign md_request      = alloc;
    assign md_request_slot = iface_slot;

    // =========================================================================
    //  Postcard sampler
    // =========================================================================
    // Copies since the last sample, advanced modulo the period in force at
    // each record. A period written below the count leaves the count at or
    // above it, so the next record starts a shift-and-subtract remainder by
    // its own period, at most sixteen cycles, which ends before the port's
    // next record can come.
    reg  [15:0] sample_count;
    reg  [15:0] count_plus;
    reg         sample_nonzero;
    reg  [30:0] reduce_divisor;
    reg  [3:0]  reduce_left;
    reg         reducing;

    // sample_nonzero is the zero test of the count, loaded with the count,
    // so that the record's postcard decision meets no 16-bit compare
    wire        sampled      = (cfg_postcard_period != 16'd0) && !sample_nonzero;
    wire        period_short = (cfg_postcard_period <= sample_count);

    // count_plus follows the count one cycle late, which is the count plus
    // one at every record, because the count changes only at a record and
    // in a reduction that ends long before the next. The wrap test is then
    // an equality, with no carry chain in the loop of the count.
    wire        period_hit   = (cfg_postcard_period == count_plus);
    wire [16:0] reduce_diff  = {1'b0, sample_count} - {1'b0, reduce_divisor[15:0]};
    wire        reduce_fits  = (reduce_divisor[30:16] == 15'd0) && !reduce_diff[16];

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            sample_count   <= 16'd0;
            count_plus     <= 16'd1;
            sample_nonzero <= 1'b0;
            reduce_divisor <= 31'd0;
            reduce_left    <= 4'd0;
            reducing       <= 1'b0;
        end else begin
            if (tel_rec_valid && !tel_cut && (cfg_postcard_period != 16'd0)) begin
                sample_count   <= period_hit ? 16'd0 : count_plus;
                sample_nonzero <= !period_hit && (count_plus != 16'd0);
                reducing       <= period_short;
            end else if (reducing) begin
                if (reduce_fits) begin
                    sample_count   <= reduce_diff[15:0];
                    sample_nonzero <= (reduce_diff[15:0] != 16'd0);
                end
                reducing <= (reduce_left != 4'd0);
            end

            count_plus <= sample_count + 16'd1;

            // The divisor follows the period while idle, so it holds the
            // period of the record that starts a reduction. Loading it with the
            // record instead puts 35 more loads on tel_rec_valid, which already
            // starts the worst paths of the stage.
            if (reducing) begin
                reduce_divisor <= reduce_divisor >> 1;
                reduce_left    <= reduce_left - 4'd1;
            end else begin
                reduce_divisor <= {cfg_postcard_period, 15'd0};
                reduce_left    <= 4'd15;
            end
        end
    end

    // =========================================================================
    //  Word ring
    // =========================================================================
    // Words of the copies being captured, sixteen deep. keep is the oldest
    // word still needed, and a word that would overwrite it is not written:
    // its copy is lost and counted in DIGEST_DROP instead.
    reg  [127:0] ring [0:15];
    reg  [4:0]   wptr;
    wire [4:0]   keep;

    // once the metadata is known, words past the last one that the key can
    // reach are not written, so that a long frame taken at a word per cycle
    // does not fill the ring (the definition; the write takes it from
    // iface_stop, and the check below compares the two)
    wire past_key   = iface_meta && (iface_words > iface_limit);
    // The full test is taken a cycle early, which costs at most one word of
    // the ring, to keep it off the write enable of the ring. keep only moves
    // forward, and a distance of 17 to 31 means the walk waits for a word not
    // yet written.
    reg  ring_full;
    wire [4:0] ring_used = wptr - keep;
    // iface_stop is lost, pdone and past_key of the copy on the interface,
    // registered from their next values, so that the ring write enable is
    // formed from flip-flops and the egress handshake alone.
    reg  iface_stop;
    wire want_word  = take_word && iface_has_slot && !iface_stop;
    wire write_word = want_word && !ring_full;
    wire overflow   = want_word && ring_full;

    always @(posedge core_clk)
        if (write_word)
            ring[wptr[3:0]] <= eg_data;

    // =========================================================================
    //  Record store
    // =========================================================================
    // The staging RAM has one write port, which the walker always gets
    // first. A record is kept in a distributed RAM by slot, and its words 3
    // to 6 are written, one record at a time, in cycles that the walker
    // leaves free. A slot is not freed while its record waits, so no entry
    // is written again before it has been copied.
    //
    // Every record is written, so that the write enable is a flip-flop. A
    // record of a copy without a slot goes to the upper half, which is never
    // read, and one with tel_cut to its own slot, which reports nothing.
    reg  [127:0] record_store [0:7];
    reg  [3:0]   record_pending;
    reg          record_busy;
    reg  [1:0]   record_slot;
    reg  [1:0]   record_word;

    // Declared ahead of the record port, which reads it.
    reg          p1_valid;

    wire record_port = record_busy && !p1_valid;
    wire record_done = record_port && (record_word == 2'd3);

    always @(posedge core_clk)
        if (tel_rec_valid)
            record_store[{!iface_has_slot, iface_slot}] <= tel_record;

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            record_pending <= 4'd0;
            record_busy    <= 1'b0;
            record_slot    <= 2'd0;
            record_word    <= 2'd0;
        end else begin
            // slots whose record is not yet in the staging RAM, a register
            // so that the record writer stays off the walk and the request
            // offer
            if (record_done)
                record_pending[record_slot] <= 1'b0;
            if (rec_write)
                record_pending[iface_slot] <= 1'b1;

            if (!record_busy) begin
                record_busy <= (record_pending != 4'd0);
                record_slot <= lowest(record_pending);
                record_word <= 2'd0;
            end else if (record_port) begin
                record_busy <= !record_done;
                record_word <= record_word + 2'd1;
            end
        end
    end

    // record bytes in report order
    wire [127:0] record_out   = record_store[{1'b0, record_slot}];
    wire [31:0]  record_dword = record_out[32*record_word +: 32];
    wire [31:0]  record_value = {record_dword[7:0], record_dword[15:8],
                                 record_dword[23:16], record_dword[31:24]};

    // =========================================================================
    //  Header walk and key capture
    // =========================================================================
    reg        proc_busy;
    reg [1:0]  proc_slot;
    reg [2:0]  phase;
    reg [3:0]  step;
    reg [3:0]  path_index;
    reg [6:0]  q;
    reg [4:0]  pos;
    // The ring read has its own copy of pos, which the placer can keep
    // beside the ring, because pos also feeds the walk adders and the keep
    // select. The keep stops synthesis from merging the two.
    (* keep *) reg [3:0] ring_pos;
    reg        vlan_tagged;
    reg        path_next;
    reg [6:0]  ebase;
    reg [3:0]  ihl;
    reg [6:0]  ports_dword;
    reg [7:0]  proto;
    reg [15:0] prev;
    reg [8:0]  plen;
    reg [4:0]  pbase;
    reg [1:0]  pkey;
    reg [3:0]  path_left;
    reg        path_end;
    reg [6:0]  src;

    reg [1:0]  p1_slot;
    reg [4:0]  p1_word;
    // The dword, the halfword before it, the protocol, its port test and
    // the format of a walk write are registered as they are, and the report
    // word is formed from them in the write cycle, so that the ring read and
    // the walk decode end at flip-flops.
    reg [2:0]  p1_format;
    reg [31:0] p1_dword;
    reg [15:0] p1_prev;
    reg [7:0]  p1_proto;
    reg        p1_ports_ok;

    // pdone with the end of the walk registered in the cycle before, which
    // is the value that pdone takes a cycle later
    wire [3:0] walk_ended;
    wire [3:0] pdone_now = pdone | walk_ended;
    wire [3:0] need      = busy & ~pdone_now & ~cut & ~lost;

    // The slot of the next walk is picked a cycle ahead, one-hot in
    // next_pick, leaving out the slot being walked, so that the age select is
    // off the walk start. A copy taken while no other waits goes straight in,
    // so that an idle walker starts in the cycle after the take. claimed is
    // set when a walk starts and stands for pdone and the slot being walked
    // in one flip-flop.
    //
    // The length and base of the pick are combined at the walk start by an
    // AND-OR with next_pick, as the offer fields are, because the slot fields
    // lie across the unit from the slot state. A slot just taken holds its
    // copy's fields from the cycle after the take.
    reg        next_valid;
    reg [1:0]  next_slot;
    reg [3:0]  next_pick;

    wire [3:0] waiting      = busy & ~claimed & ~cut & ~lost;
    wire [3:0] waiting_pick = oldest(waiting, older);
    wire       waiting_any  = (waiting != 4'd0);

    reg  [8:0] walk_len;
    reg  [4:0] walk_base;
    integer    w;

    always @(*) begin
        walk_len  = 9'd0;
        walk_base = 5'd0;
        for (w = 0; w < 4; w = w + 1)
            if (next_pick[w]) begin
                walk_len  = walk_len  | slot_len[w];
                walk_base = walk_base | slot_base[w];
            end
    end

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            next_valid  <= 1'b0;
            next_slot   <= 2'd0;
            next_pick   <= 4'd0;
        end else begin
            next_valid  <= waiting_any || alloc;
            next_slot   <= waiting_any ? index_of(waiting_pick) : alloc_slot;
            next_pick   <= waiting_any ? waiting_pick : ({3'd0, alloc} << alloc_slot);
        end
    end

    // The pick is a cycle old, so it starts only while its slot still needs
    // a walk. A slot given up in that cycle delays the next walk by one.
    wire start = !proc_busy && next_valid && need[next_slot];

    // The end of a walk reaches the slot logic through walk_done, and pdone
    // a cycle later, so that the walk decode stays off the slot flags. The
    // slot is claimed from its start, so the pick of the next walk never
    // takes it again.
    reg        walk_done;
    reg  [1:0] walk_done_slot;

    assign walk_ended = {3'd0, walk_done} << walk_done_slot;

    // pos follows q one step ahead, so that the ring read is not part of
    // the loop that picks the next dword
    //
    // The walker keeps its own copy of wptr, because wptr also drives the
    // ring write and its long nets were in front of the walk enables. The
    // copy counts on its own, so that synthesis does not merge the two.
    reg  [4:0] wptr_walk;

    always @(posedge core_clk or posedge rst_core)
        if (rst_core)
            wptr_walk <= 5'd0;
        else if (write_word)
            wptr_walk <= wptr_walk + 5'd1;

    // The ring test, the end test and the metadata test of the walk are
    // registers, so that advance is formed from flip-flops by two LUT levels
    // and no adder or compare lies in front of the walk enables. Each is
    // loaded with its value for the walk state of the next cycle.
    //
    // ring_dist is wptr_walk of the cycle before, less pos, less one: the word
    // at pos has been written when bit 4 is clear (a distance of 1 to 16
    // from that wptr_walk). A word therefore reaches the walk one cycle
    // later than wptr_walk counts it, a cycle that only a walk waiting for
    // its word loses. ring_dist_base is the same distance from pbase, so that
    // the distance after a step is ring_dist_base less the word of next_q.
    reg        write_seen;
    reg  [4:0] ring_dist;
    reg  [4:0] ring_dist_base;
    reg        dist_owed;
    reg        whole;
    reg        partial;
    reg        beyond;
    reg        split_ready;

    wire [4:0] ring_dist_base_now = ring_dist_base + {4'd0, write_seen};

    // The byte mask of dword q, and beyond, set when dword q lies wholly at
    // or beyond the frame length. Such a dword is available at once and
    // reads as zero.
    wire [3:0] byte_ok = whole   ? 4'b1111 :
                         partial ? ((4'b0001 << plen[1:0]) - 4'b0001) : 4'b0000;
    assign keep = proc_busy ? pos : (next_valid ? walk_base : wptr);

    // The full test is formed for every value that keep can take and then
    // selected, so that the AND-OR of the walk base and the keep select are
    // not in front of the subtraction.
    wire [4:0] used_pos = wptr - pos;
    wire       full_pos = (used_pos == 5'd15) || (used_pos == 5'd16);
    reg  [3:0] full_slot;
    reg  [4:0] used_slot;
    integer    u;

    always @(*)
        for (u = 0; u < 4; u = u + 1) begin
            used_slot    = wptr - slot_base[u];
            full_slot[u] = (used_slot == 5'd15) || (used_slot == 5'd16);
        end

    wire ring_full_next = proc_busy ? full_pos : (next_valid && ((next_pick & full_slot) != 4'd0));

    wire        avail    = beyond || !ring_dist[4];
    wire        aborted  = cut[proc_slot] || lost[proc_slot];
    wire        no_dword = (phase == PH_SPLIT) || (phase == PH_JUMP);
    wire        advance  = proc_busy &&
                           ((phase == PH_SPLIT) ? split_ready :
                            (phase == PH_JUMP)  ? 1'b1 : avail);

    // dword q, bytes at or beyond the frame length read as zero
    wire [127:0] ring_word = ring[ring_pos];
    wire [31:0]  raw       = ring_word[32*q[1:0] +: 32];
    wire [31:0]  byte_mask = {{8{byte_ok[3]}}, {8{byte_ok[2]}},
                              {8{byte_ok[1]}}, {8{byte_ok[0]}}};
    wire [31:0]  dword     = raw & byte_mask;

    // The tag is only taken at dword 3, so its test reads that dword of the
    // ring word directly and the select on q stays off the path.
    wire [15:0]  tag_dword = ring_word[111:96] & byte_mask[15:0];

    wire [7:0] b0 = dword[7:0];
    wire [7:0] b1 = dword[15:8];
    wire [3:0] b2 = dword[19:16];
    wire [7:0] b3 = dword[31:24];

    wire       tag_seen = (tag_dword[7:0] == 8'h81) && (tag_dword[15:8] == 8'h00);
    wire [4:0] key_words = (pkey == KEY_IPV6) ? 5'd10 : 5'd4;
    wire [3:0] ihl_seen  = (b2 < 4'd5) ? 4'd5 : b2;

    reg        do_write;
    reg [4:0]  write_index;
    reg [2:0]  format;
    reg [6:0]  next_q;
    reg [2:0]  q_src;
    reg [2:0]  next_phase;
    reg [3:0]  next_step;
    reg        finish;

    always @(*) begin
        do_write    = 1'b0;
        write_index = 5'd0;
        format      = F_ALIGNED;
        next_q      = q;
        q_src       = Q_KEEP;
        next_phase  = phase;
        next_step   = step + 4'd1;
        finish      = 1'b0;

        case (phase)
            // destination and source, then the tag
            PH_HEAD: begin
                if (q[1:0] != 2'd3) begin
                    do_write    = 1'b1;
                    write_index = 5'd7 + {3'd0, q[1:0]};
                    next_q      = q + 7'd1;
                    q_src       = Q_INC1;
                end else begin
                    next_phase = PH_SPLIT;
                end
            end

            // wait for the metadata, which only loads ebase, pkey,
            // path_left and path_next here
            PH_SPLIT: next_phase = PH_JUMP;

            // the jump that the metadata decided, one cycle later
            PH_JUMP: begin
                next_step = 4'd0;
                if (path_next) begin
                    next_phase = PH_PATH;
                    next_q     = vlan_tagged ? 7'd5 : 7'd4;
                    q_src      = Q_VLAN;
                end else begin
                    next_phase = PH_KEY;
                    next_q     = ebase;
                    q_src      = Q_EBASE;
                end
            end

            // bytes 0 to 2 of every arriving record
            PH_PATH: begin
                do_write    = 1'b1;
                write_index = 5'd7 + key_words + {1'b0, path_index};
                format      = F_PATH;
                if (path_end) begin
                    next_phase = PH_KEY;
                    next_step  = 4'd0;
                    next_q     = ebase;
                    q_src      = Q_EBASE;
                end else begin
                    next_q = q + 7'd4;
                    q_src  = Q_INC4;
                end
            end

            // ebase holds e, or e + 2 for IPv6
            default: begin
                case (pkey)
                    KEY_IPV4: begin
                        case (step)
                            4'd0: begin next_q = q + 7'd2; q_src = Q_INC2; end
                            4'd1: begin next_q = q + 7'd1; q_src = Q_INC1; end
                            4'd2: begin next_q = q + 7'd1; q_src = Q_INC1; end
                            4'd3: begin
                                do_write    = 1'b1;
                                write_index = 5'd7;
                                format      = F_SHIFT;
                                next_q      = q + 7'd1;
                                q_src       = Q_INC1;
                            end
                            4'd4: begin
                                do_write    = 1'b1;
                                write_index = 5'd8;
                                format      = F_SHIFT;
                                next_q      = ports_dword;
                                q_src       = Q_PORTS;
                            end
                            4'd5: begin next_q = q + 7'd1; q_src = Q_INC1; end
                            4'd6: begin
                                do_write    = 1'b1;
                                write_index = 5'd9;
                                format      = F_PORTS;
                            end
                            default: begin
                                do_write    = 1'b1;
                                write_index = 5'd10;
                                format      = F_TAIL;
                                finish      = 1'b1;
                            end
                        endcase
                    end

                    KEY_IPV6: begin
                        if (step == 4'd0) begin
                            next_q = q + 7'd1;
                            q_src  = Q_INC1;
                        end else if (step <= 4'd8) begin
                            do_write    = 1'b1;
                            write_index = 5'd6 + {1'b0, step};
                            format      = F_SHIFT;
                            next_q      = q + 7'd1;
                            q_src       = Q_INC1;
                        end else if (step == 4'd9) begin
                            do_write    = 1'b1;
                            write_index = 5'd15;
                            format      = F_PORTS;
                        end else begin
                            do_write    = 1'b1;
                            write_index = 5'd16;
                            format      = F_TAIL;
                            finish      = 1'b1;
                        end
                    end

                    // EtherType at E for a layer 2 key
                    default: begin
                        do_write    = 1'b1;
                        write_index = 5'd10;
                        format      = F_TYPE;
                        finish      = 1'b1;
                    end
                endcase
            end
        endcase
    end

    // Metadata fields of the slot being walked, registered from the slot
    // arrays every cycle. They are loaded in the same cycle as meta, which
    // split_ready follows a cycle later, so they are current whenever a
    // split can advance, and the slot select stays off the split enables.
    reg  [1:0]  proc_key_type;
    reg  [3:0]  proc_left;
    reg         proc_path;
    reg         proc_end;

    always @(posedge core_clk or posedge rst_core)
        if (rst_core) begin
            proc_key_type <= 2'd0;
            proc_left     <= 4'd0;
            proc_path     <= 1'b0;
            proc_end      <= 1'b0;
        end else begin
            proc_key_type <= slot_key_type[proc_slot];
            proc_left     <= slot_hops[proc_slot] - 4'd1;
            proc_path     <= slot_shim[proc_slot] && (slot_hops[proc_slot] != 4'd0);
            proc_end      <= (slot_hops[proc_slot] == 4'd1);
        end

    // key fields captured on the way
    wire take_ihl   = (phase == PH_KEY) && (pkey == KEY_IPV4) && (step == 4'd0);
    wire take_proto = (phase == PH_KEY) && (step == (pkey == KEY_IPV6 ? 4'd0 : 4'd1)) &&
                      (pkey == KEY_IPV4 || pkey == KEY_IPV6);

    // first key dword less the tag, e + 2 for IPv6: 3, the shim and its
    // records
    wire        split_shim = slot_shim[proc_slot];
    wire [6:0]  key_base   = {1'b0, split_shim ? slot_hops[proc_slot] : 4'd0, 2'b00} +
                             {4'd0, 3'd3 + {2'd0, split_shim} +
                                    ((slot_key_type[proc_slot] == KEY_IPV6) ? 3'd2 : 3'd0)};

    // q, pos, left, the ring distance and the walk tests after a step are
    // selected by src from values formed for every source of the next dword
    // from registers alone. A step of one, two or four dwords moves to the
    // next ring word when it leaves the word of q.
    wire [6:0] q_vlan = vlan_tagged ? 7'd5 : 7'd4;
    wire [6:0] plen_dwords = plen[8:2];
    wire       plen_part   = (plen[1:0] != 2'd0);

    function [2:0] tests_of;            // {whole, partial, beyond}
        input [6:0] dword_index;
        input [6:0] length_dwords;
        input       length_part;
        begin
            tests_of = {dword_index < length_dwords, dword_index == length_dwords,
                        !(dword_index < length_dwords) &&
                        !((dword_index == length_dwords) && length_part)};
        end
    endfunction

    // The tests after a step are taken from left, the frame length in
    // dwords less q, against the step size, and the tests and ring words of
    // the three jump targets are registered before their jump, so that no
    // adder or compare chain lies behind the walk decode. The tag and the ports dword are
    // known a cycle before their jump. The first key dword is known only
    // from the metadata decision, so its tests are registered from key_base
    // with and without the tag, and the tag picks one at the jump.
    reg  [7:0] left;
    reg  [6:0] key_base_late;
    reg  [2:0] tests_vlan;
    reg  [2:0] tests_ports;
    reg  [2:0] tests_untagged;
    reg  [2:0] tests_tagged;
    reg  [7:0] left_vlan;
    reg  [7:0] left_ports;
    reg  [7:0] left_untagged;
    reg  [7:0] left_tagged;
    reg  [4:0] pos_vlan;
    reg  [4:0] pos_ports;
    reg  [4:0] pos_untagged;
    reg  [4:0] pos_tagged;

    wire [7:0] plen_left = {1'b0, plen_dwords};
    wire [6:0] key_base_late_tagged = key_base_late + 7'd1;

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            key_base_late  <= 7'd0;
            tests_vlan     <= 3'd0;
            tests_ports    <= 3'd0;
            tests_untagged <= 3'd0;
            tests_tagged   <= 3'd0;
            left_vlan      <= 8'd0;
            left_ports     <= 8'd0;
            left_untagged  <= 8'd0;
            left_tagged    <= 8'd0;
            pos_vlan       <= 5'd0;
            pos_ports      <= 5'd0;
            pos_untagged   <= 5'd0;
            pos_tagged     <= 5'd0;
        end else begin
            key_base_late  <= key_base;
            tests_vlan     <= tests_of(q_vlan, plen_dwords, plen_part);
            tests_ports    <= tests_of(ports_dword, plen_dwords, plen_part);
            tests_untagged <= tests_of(key_base_late, plen_dwords, plen_part);
            tests_tagged   <= tests_of(key_base_late_tagged, plen_dwords, plen_part);
            left_vlan      <= plen_left - {1'b0, q_vlan};
            left_ports     <= plen_left - {1'b0, ports_dword};
            left_untagged  <= plen_left - {1'b0, key_base_late};
            left_tagged    <= plen_left - {1'b0, key_base_late} - 8'd1;
            pos_vlan       <= pbase + 5'd1;
            pos_ports      <= pbase + ports_dword[6:2];
            pos_untagged   <= pbase + key_base_late[6:2];
            pos_tagged     <= pbase + key_base_late_tagged[6:2];
        end
    end

    // left against a step of one, two or four, written out bit by bit so
    // that synthesis forms no compare chain. left is negative beyond the
    // frame.
    wire       more1 = !left[7] && (left[6:1] != 6'd0);
    wire       more2 = !left[7] && ((left[6:2] != 5'd0) || (left[1:0] == 2'd3));
    wire       more4 = !left[7] && ((left[6:3] != 4'd0) || (left[2] && left[1:0] != 2'd0));
    wire       at1   = (left == 8'd1);
    wire       at2   = (left == 8'd2);
    wire       at4   = (left == 8'd4);

    wire [2:0] tests_inc1  = {more1, at1, !more1 && !(at1 && plen_part)};
    wire [2:0] tests_inc2  = {more2, at2, !more2 && !(at2 && plen_part)};
    wire [2:0] tests_inc4  = {more4, at4, !more4 && !(at4 && plen_part)};
    wire [2:0] tests_ebase = vlan_tagged ? tests_tagged : tests_untagged;
    wire [7:0] left_ebase  = vlan_tagged ? left_tagged : left_untagged;

    wire [4:0] pos_next_word   = pos + 5'd1;
    wire [4:0] pos_ebase       = vlan_tagged ? pos_tagged : pos_untagged;
    // A jump takes its distance from ring_dist_base without this cycle's
    // write_seen, which dist_owed adds back in the next cycle, so that each
    // distance is one adder from registers. Until then the walk sees one
    // word fewer, which can only make it wait.
    wire [1:0] dist_credit     = {write_seen & dist_owed, write_seen ^ dist_owed};
    wire [4:0] dist_step       = (dist_credit == 2'd0) ? 5'd31 : {4'd0, dist_credit[1]};
    wire [4:0] dist_same_word  = ring_dist + {3'd0, dist_credit};
    wire [4:0] dist_next_word  = ring_dist + dist_step;
    wire [4:0] dist_vlan       = ring_dist_base - 5'd1;
    wire [4:0] dist_ebase      = ring_dist_base - ebase[6:2];
    wire [4:0] dist_ports      = ring_dist_base - ports_dword[6:2];
    wire       jump_src        = src[Q_VLAN] || src[Q_EBASE] || src[Q_PORTS];
    wire       inc1_next_word  = (q[1:0] == 2'd3);
    wire       inc2_next_word  = q[1];

    // The source of the next dword is registered one-hot a step ahead, from
    // the walk state that the step leads to, so that the selects below meet
    // a flip-flop rather than the walk decode. q_src remains its definition.
    reg  [2:0] src_after;

    function [2:0] key_source;
        input [1:0] key_type;
        input [3:0] key_step;
        begin
            key_source = Q_KEEP;
            if (key_type == KEY_IPV4)
                case (key_step)
                    4'd0:                   key_source = Q_INC2;
                    4'd1, 4'd2, 4'd3, 4'd5: key_source = Q_INC1;
                    4'd4:                   key_source = Q_PORTS;
                    default:                key_source = Q_KEEP;
                endcase
            else if (key_type == KEY_IPV6)
                key_source = (key_step <= 4'd8) ? Q_INC1 : Q_KEEP;
        end
    endfunction

    always @(*) begin
        case (phase)
            PH_HEAD:  src_after = (q[1] == 1'b0) ? Q_INC1 : Q_KEEP;
            PH_SPLIT: src_after = proc_path ? Q_VLAN : Q_EBASE;
            PH_JUMP:  src_after = !path_next ? key_source(pkey, 4'd0) :
                                  path_end   ? Q_EBASE : Q_INC4;
            PH_PATH:  src_after = path_end ? key_source(pkey, 4'd0) :
                                  (path_left == 4'd1) ? Q_EBASE : Q_INC4;
            default:  src_after = key_source(pkey, step + 4'd1);
        endcase
    end

    reg [6:0] step_q;
    reg [4:0] step_pos;
    reg [7:0] step_left;
    reg [4:0] step_dist;
    reg [2:0] step_tests;

    wire [4:0] pos_inc1  = inc1_next_word ? pos_next_word  : pos;
    wire [4:0] pos_inc2  = inc2_next_word ? pos_next_word  : pos;
    wire [4:0] dist_inc1 = inc1_next_word ? dist_next_word : dist_same_word;
    wire [4:0] dist_inc2 = inc2_next_word ? dist_next_word : dist_same_word;

    always @(*) begin
        step_q     = ({7{src[Q_KEEP]}}  & q)                 | ({7{src[Q_INC1]}}  & (q + 7'd1)) |
                     ({7{src[Q_INC2]}}  & (q + 7'd2))        | ({7{src[Q_INC4]}}  & (q + 7'd4)) |
                     ({7{src[Q_VLAN]}}  & q_vlan)            | ({7{src[Q_EBASE]}} & ebase)      |
                     ({7{src[Q_PORTS]}} & ports_dword);
        step_pos   = ({5{src[Q_KEEP]}}  & pos)               | ({5{src[Q_INC1]}}  & pos_inc1)   |
                     ({5{src[Q_INC2]}}  & pos_inc2)          | ({5{src[Q_INC4]}}  & pos_next_word) |
                     ({5{src[Q_VLAN]}}  & pos_vlan)          | ({5{src[Q_EBASE]}} & pos_ebase)  |
                     ({5{src[Q_PORTS]}} & pos_ports);
        step_left  = ({8{src[Q_KEEP]}}  & left)              | ({8{src[Q_INC1]}}  & (left - 8'd1)) |
                     ({8{src[Q_INC2]}}  & (left - 8'd2))     | ({8{src[Q_INC4]}}  & (left - 8'd4)) |
                     ({8{src[Q_VLAN]}}  & left_vlan)         | ({8{src[Q_EBASE]}} & left_ebase) |
                     ({8{src[Q_PORTS]}} & left_ports);
        step_dist  = ({5{src[Q_KEEP]}}  & dist_same_word)    | ({5{src[Q_INC1]}}  & dist_inc1)  |
                     ({5{src[Q_INC2]}}  & dist_inc2)         | ({5{src[Q_INC4]}}  & dist_next_word) |
                     ({5{src[Q_VLAN]}}  & dist_vlan)         | ({5{src[Q_EBASE]}} & dist_ebase) |
                     ({5{src[Q_PORTS]}} & dist_ports);
        step_tests = ({3{src[Q_KEEP]}}  & {whole, partial, beyond}) |
                     ({3{src[Q_INC1]}}  & tests_inc1)        | ({3{src[Q_INC2]}}  & tests_inc2) |
                     ({3{src[Q_INC4]}}  & tests_inc4)        | ({3{src[Q_VLAN]}}  & tests_vlan) |
                     ({3{src[Q_EBASE]}} & tests_ebase)       | ({3{src[Q_PORTS]}} & tests_ports);
    end

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            proc_busy   <= 1'b0;
            proc_slot   <= 2'd0;
            phase       <= PH_HEAD;
            step        <= 4'd0;
            path_index  <= 4'd0;
            q           <= 7'd0;
            pos         <= 5'd0;
            ring_pos    <= 4'd0;
            vlan_tagged <= 1'b0;
            path_next   <= 1'b0;
            ebase       <= 7'd0;
            ihl         <= 4'd5;
            ports_dword <= 7'd0;
            proto       <= 8'd0;
            prev        <= 16'd0;
            plen        <= 9'd0;
            pbase       <= 5'd0;
            pkey        <= 2'd0;
            path_left   <= 4'd0;
            path_end    <= 1'b0;
            walk_done   <= 1'b0;
            walk_done_slot <= 2'd0;
            src         <= 7'd1 << Q_INC1;
        end else if (!proc_busy) begin
            walk_done  <= 1'b0;
            src        <= 7'd1 << Q_INC1;
            // loaded while idle whether or not the walk starts
            proc_busy  <= start;
            proc_slot  <= next_slot;
            phase      <= PH_HEAD;
            step       <= 4'd0;
            path_index <= 4'd0;
            q          <= 7'd0;
            plen       <= walk_len;
            pbase      <= walk_base;
            pos        <= walk_base;
            ring_pos   <= walk_base[3:0];
        end else begin
            // the step of an abort cycle still goes through, which keeps the
            // slot state off the walk enables
            if (aborted || (advance && finish))
                proc_busy <= 1'b0;
            walk_done      <= aborted || (advance && finish);
            walk_done_slot <= proc_slot;

            // e + IHL, a cycle after IHL and two before it is needed
            ports_dword <= ebase + {3'd0, ihl};

            if (advance) begin
                q     <= step_q;
                src   <= 7'd1 << src_after;
                phase <= next_phase;
                step  <= next_step;
                if (!no_dword)
                    prev <= dword[31:16];
                if (phase == PH_HEAD && q[1:0] == 2'd3)
                    vlan_tagged <= tag_seen;
                if (phase == PH_SPLIT) begin
                    ebase     <= key_base_late + {6'd0, vlan_tagged};
                    pkey      <= proc_key_type;
                    path_left <= proc_left;
                    path_end  <= proc_end;
                    path_next <= proc_path;
                end
                if (phase == PH_PATH) begin
                    path_index <= path_index + 4'd1;
                    path_left  <= path_left - 4'd1;
                    path_end   <= (path_left == 4'd1);
                end
                if (take_ihl)
                    ihl <= ihl_seen;
                if (take_proto)
                    proto <= (pkey == KEY_IPV6) ? b0 : b3;
                pos      <= step_pos;
                ring_pos <= step_pos[3:0];
            end
        end
    end

    // The tests of the next cycle's walk state, loaded as the walk registers
    // are: at the idle load, after a step, or kept with write_seen added.
    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            write_seen     <= 1'b0;
            ring_dist      <= 5'd31;
            dist_owed      <= 1'b0;
            ring_dist_base <= 5'd31;
            whole          <= 1'b0;
            partial        <= 1'b1;
            beyond         <= 1'b1;
            left           <= 8'd0;
            split_ready    <= 1'b0;
        end else begin
            write_seen  <= write_word;
            split_ready <= meta[proc_slot];
            if (!proc_busy) begin
                ring_dist      <= wptr_walk + ~walk_base;
                dist_owed      <= 1'b0;
                ring_dist_base <= wptr_walk + ~walk_base;
                whole          <= (walk_len[8:2] != 7'd0);
                partial        <= (walk_len[8:2] == 7'd0);
                beyond         <= (walk_len[8:2] == 7'd0) && (walk_len[1:0] == 2'd0);
                left           <= {1'b0, walk_len[8:2]};
            end else begin
                ring_dist_base <= ring_dist_base_now;
                if (advance) begin
                    ring_dist <= step_dist;
                    dist_owed <= jump_src && write_seen;
                    {whole, partial, beyond} <= step_tests;
                    left      <= step_left;
                end else begin
                    ring_dist <= dist_same_word;
                    dist_owed <= 1'b0;
                end
            end
        end
    end

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            p1_valid <= 1'b0;
            p1_slot  <= 2'd0;
            p1_word  <= 5'd0;
            p1_format <= F_ALIGNED;
            p1_dword  <= 32'd0;
            p1_prev   <= 16'd0;
            p1_proto  <= 8'd0;
            p1_ports_ok <= 1'b0;
        end else begin
            p1_valid  <= advance && do_write;
            p1_slot   <= proc_slot;
            p1_word   <= write_index;
            p1_format <= format;
            p1_dword  <= dword;
            p1_prev   <= prev;
            p1_proto  <= proto;
            p1_ports_ok <= (proto == 8'd6) || (proto == 8'd17);
        end
    end

    wire [7:0] p1_b0 = p1_dword[7:0];
    wire [7:0] p1_b1 = p1_dword[15:8];
    wire [7:0] p1_b2 = p1_dword[23:16];
    wire [7:0] p1_b3 = p1_dword[31:24];

    reg [31:0] write_value;

    always @(*) begin
        case (p1_format)
            F_PATH:  write_value = {p1_b0, p1_b1, p1_b2, 8'd0};
            F_TYPE:  write_value = {p1_b0, p1_b1, 16'd0};
            F_SHIFT: write_value = {p1_prev[7:0], p1_prev[15:8], p1_b0, p1_b1};
            F_PORTS: write_value = p1_ports_ok ? {p1_proto, p1_prev[7:0], p1_prev[15:8], p1_b0}
                                               : {p1_proto, 24'd0};
            F_TAIL:  write_value = p1_ports_ok ? {p1_b1, 24'd0} : 32'd0;
            default: write_value = {p1_b0, p1_b1, p1_b2, p1_b3};
        endcase
    end

    // =========================================================================
    //  Staging RAM
    // =========================================================================
    // Four lanes of 32 words in distributed RAM, lane = word[1:0] and row
    // {slot, word[4:2]}, written a word at a time and read a row at a time,
    // so that the builder takes four words per cycle. The read is zero while
    // another port is addressed, so that the stage combines the units by an
    // OR. No word is written while an outstanding report reads it.
    wire       stage_write = p1_valid || record_port;
    wire [6:0] stage_row   = p1_valid ? {p1_slot, p1_word}
                                      : {record_slot, 3'd0, record_word} + 7'd3;
    wire [31:0] stage_in   = p1_valid ? write_value : record_value;

    // The write is registered once more, with its lane enables decoded, so
    // that the report word formats and the record word select end at
    // flip-flops. A request waits for this register as it waits for p1.
    reg        st_valid;
    reg [3:0]  st_lane;
    reg [4:0]  st_row;
    reg [31:0] st_data;

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            st_valid <= 1'b0;
            st_lane  <= 4'd0;
            st_row   <= 5'd0;
            st_data  <= 32'd0;
        end else begin
            st_valid <= stage_write;
            st_lane  <= {3'd0, stage_write} << stage_row[1:0];
            st_row   <= stage_row[6:2];
            st_data  <= stage_in;
        end
    end

    reg  [127:0] staging_out;
    wire [127:0] staging_row;
    wire         addressed = (rd_port == PORT);

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            reg [31:0] staging [0:31];

            always @(posedge core_clk)
                if (st_lane[lane])
                    staging[st_row] <= st_data;

            assign staging_row[32*lane +: 32] = staging[{rd_slot, rd_row}];
        end
    endgenerate

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            staging_out <= 128'd0;
            rd_data     <= 128'd0;
        end else begin
            staging_out <= {128{addressed}} & staging_row;
            rd_data     <= staging_out;
        end
    end

    // =========================================================================
    //  Event and request offers
    // =========================================================================
    // A request waits only for staging writes to its own slot in p1 and st,
    // so that the walk of a younger copy does not hold it past its turn.
    wire [3:0] writing  = ({3'd0, p1_valid} << p1_slot) | ({3'd0, st_valid} << st_row[4:3]);
    wire [3:0] ev_ok    = busy & meta & last & rec & ~cut & ~lost & ~ev_sent;
    wire [3:0] can_req  = busy & pdone_now & rec & ~rq_out & ~cut & ~lost & (dg_due | pc_due) &
                          ~record_pending & ~writing;
    wire [3:0] finished = ~busy | (rec & (cut | lost | (ev_sent & ~ev_open & ~dg_due & ~pc_due)));

    // The slot of the event is picked a cycle before the offer, so that the
    // age select and the read of the hop RAM fall in separate cycles. A slot
    // in ev_ok stays there until its event is taken, so a pick one cycle old
    // names a slot whose event is still due, and the offer shows the state
    // of two cycles before, as the request offer does.
    reg  [3:0] ev_pick;

    always @(posedge core_clk or posedge rst_core)
        if (rst_core)
            ev_pick <= 4'd0;
        else
            ev_pick <= oldest(ev_ok, older);

    wire       ev_now      = (ev_pick != 4'd0);
    wire [1:0] ev_now_slot = index_of(ev_pick);

    // A slot may request once every older slot is finished. A slot that can
    // request is never finished, so at most one slot passes.
    reg  [3:0] blocked;
    reg  [3:0] offer_open;
    reg  [3:0] evict_slot;
    integer    o;

    // a slot given up in this cycle is kept out of the offer
    always @(*)
        for (o = 0; o < 4; o = o + 1) begin
            blocked[o]    = ((older[4*o +: 4] & ~finished) != 4'd0);
            offer_open[o] = can_req[o] && !blocked[o] && !evict_slot[o];
        end

    // A copy that finds every slot busy takes the slot of the oldest copy
    // whose event is resolved and whose reports wait behind an older slot,
    // and those reports are dropped. An older slot that is not finished
    // now never was, so a slot that is blocked now has never been offered,
    // and no request or read of it can be in flight.
    wire [3:0] spare     = can_req & blocked & ev_sent & ~ev_open;
    wire [3:0] victim    = oldest(spare, older);

    // The slot that may request is registered a cycle before the offer, so
    // that the slot state and the field selects fall in separate cycles. An
    // offer can then stay up for three cycles after its take, which is well
    // inside the eight cycles between two turns of the port.
    reg  [3:0] offer_pick;

    always @(posedge core_clk or posedge rst_core)
        if (rst_core)
            offer_pick <= 4'd0;
        else
            offer_pick <= offer_open;

    // The fields of the offer are formed for every slot and combined by an
    // AND-OR with the one-hot pick, so that no index decode and 4:1 select
    // lie between offer_pick and the offer registers. With no pick the
    // fields are zero, and the stage reads them only with rq_offer.
    wire       offer_now = (offer_pick != 4'd0);
    reg  [1:0] offer_slot;
    reg        offer_postcard;
    reg  [1:0] offer_key;
    reg  [3:0] offer_hops;
    reg  [5:0] offer_end;
    reg  [2:0] offer_blocks;
    reg  [3:0] offer_flags;
    reg  [5:0] offer_bin;
    integer    f;

    always @(*) begin
        offer_slot     = 2'd0;
        offer_postcard = 1'b0;
        offer_key      = 2'd0;
        offer_hops     = 4'd0;
        offer_end      = 6'd0;
        offer_blocks   = 3'd0;
        offer_flags    = 4'd0;
        offer_bin      = 6'd0;
        for (f = 0; f < 4; f = f + 1)
            if (offer_pick[f]) begin
                offer_slot     = offer_slot     | f[1:0];
                offer_postcard = offer_postcard | !dg_due[f];
                offer_key      = offer_key      | slot_key_type[f];
                offer_hops     = offer_hops     | slot_hops[f];
                // content ends after the key, and after the path in a digest
                // report, in whole 8-word blocks
                offer_end      = offer_end      | (!dg_due[f] ?
                                    ((slot_key_type[f] == KEY_IPV6) ? 6'd17 : 6'd11) :
                                    slot_dg_end[f]);
                offer_blocks   = offer_blocks   | (!dg_due[f] ?
                                    ((slot_key_type[f] == KEY_IPV6) ? 3'd3 : 3'd2) :
                                    slot_dg_blocks[f]);
                offer_flags    = offer_flags    | (!dg_due[f] ? 4'd0 :
                                    {1'b0, slot_bad[f], slot_noentry[f], slot_new[f]});
                offer_bin      = offer_bin      | (!dg_due[f] ? 6'd0 : slot_bin[f]);
            end
    end

    // hop latency and ingress port of the record, read only for the event,
    // written like the record store
    reg [34:0] event_hop [0:7];

    always @(posedge core_clk)
        if (tel_rec_valid)
            event_hop[{!iface_has_slot, iface_slot}] <=
                {tel_record[71:64], tel_record[79:72], tel_record[87:80], tel_record[95:88],
                 tel_record[22:20]};

    // The stage takes a port only in its own turn, eight cycles apart, so
    // an offer one cycle old and a take one cycle late are both safe.
    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            ev_ready          <= 1'b0;
            ev_slot           <= 2'd0;
            ev_hop_latency    <= 32'd0;
            ev_in_port        <= 3'd0;
            rq_offer          <= 1'b0;
            rq_offer_slot     <= 2'd0;
            rq_offer_postcard <= 1'b0;
            rq_offer_words    <= 6'd0;
            rq_offer_end      <= 6'd0;
            rq_offer_word2    <= 18'd0;
        end else begin
            ev_ready          <= ev_now;
            ev_slot           <= ev_now_slot;
            ev_hop_latency    <= event_hop[{1'b0, ev_now_slot}][34:3];
            ev_in_port        <= event_hop[{1'b0, ev_now_slot}][2:0];
            rq_offer          <= offer_now;
            rq_offer_slot     <= offer_slot;
            rq_offer_postcard <= offer_postcard;
            rq_offer_words    <= {offer_blocks, 3'd0};
            rq_offer_end      <= offer_end;
            rq_offer_word2    <= {offer_key, offer_hops, offer_flags, 2'd0, offer_bin};
        end
    end

    // =========================================================================
    //  Slot control
    // =========================================================================
    // A clean slot also waits for the end of its walk, so that only a cut
    // or lost slot stops a walk.
    assign free_now = busy & meta & last & rec & ~rq_out & ~record_pending &
                      (cut | lost | (pdone_now & ev_sent & ~ev_open & ~dg_due & ~pc_due));

    // verdicts of a port come in event order, and its events leave oldest
    // first, so a verdict belongs to the oldest slot still waiting for one
    wire [3:0] vd_match  = ev_open & (vd_slot ? 4'b1010 : 4'b0101);
    wire [3:0] vd_target = oldest(vd_match, older);

    // The slot to give up is registered at a retry and freed in the next
    // cycle, whose retry picks it, so that the age pick stays off the busy
    // mask and the free slot pick. The slot stays blocked in that cycle or
    // leaves the offer above. A retry in the last cycle of the window would
    // free the slot for no copy, so none is registered there.
    wire       evict     = (evict_slot != 4'd0);
    wire       evict_due = take_retry && (take_age != TAKE_CYCLES - 3'd1) && !evict &&
                           (free_now == 4'd0) && (spare != 4'd0);

    wire [3:0] lost_free = free_now & lost & ~cut;
    wire       no_slot   = tel_rec_valid && !tel_cut && !iface_has_slot;
    reg  [3:0] lost_seen;
    reg        no_slot_seen;

    wire last_word = take_word && eg_eop;

    // last word the walk can visit, with the tag assumed: e is at most
    // 4 + 1 + 4 x hops, and the key reaches e + 11 (IPv6) or e + 16 (IPv4).
    // 4 x hops is whole words, so the rest is divided by four alone.
    wire       md_shim     = md_in_fields[6];

    // digest report content ends after the key and the path, at 17 + hops
    // for IPv6 and 11 + hops otherwise, and its length in 8-word blocks
    wire [5:0] key_end     = (md_in_fields[1:0] == KEY_IPV6) ? 6'd17 : 6'd11;
    wire [2:0] key_blocks  = (md_in_fields[1:0] == KEY_IPV6) ? (md_in_fields[5] ? 3'd4 : 3'd3) :
                             (md_in_fields[5:2] > 4'd13) ? 3'd4 :
                             (md_in_fields[5:2] > 4'd5)  ? 3'd3 : 3'd2;

    wire [2:0] limit_key   = (md_in_fields[1:0] == KEY_IPV6) ? (md_shim ? 3'd4 : 3'd3) :
                             (md_in_fields[1:0] == KEY_IPV4) ? 3'd5 : 3'd1;
    wire [4:0] limit_word  = {1'b0, md_shim ? md_in_fields[5:2] : 4'd0} + {2'd0, limit_key};

    // The next value of the stop flag after a cycle without a descriptor.
    // The key limit is taken from the registered metadata, so that the
    // metadata bus and the limit sum stay off the flag: in the first cycle
    // after the metadata arrives the flag leaves past_key out, and one word
    // beyond the key limit can still be written. The count after this
    // cycle's word is compared as the count before it, against the limit
    // and the limit less one, so that no adder lies in front of the compare.
    wire       iface_count_up   = take_word && (iface_words != 5'd31);
    wire       iface_past_next  = iface_count_up ? (iface_words >= iface_limit)
                                                 : (iface_words > iface_limit);
    // Until the take the slot flags belong to the copy before, so only the
    // ring and the key limit count.
    wire       iface_stop_next  = !eg_desc_valid &&
                                  (overflow ||
                                   (!take_wait && (lost[iface_slot] || pdone_now[iface_slot])) ||
                                   (iface_meta && iface_past_next));

    integer s;

    assign busy_next = (busy & ~free_now & ~evict_slot) | ({3'd0, alloc} << alloc_slot);

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            busy           <= 4'd0;
            meta           <= 4'd0;
            last           <= 4'd0;
            rec            <= 4'd0;
            cut            <= 4'd0;
            lost           <= 4'd0;
            pdone          <= 4'd0;
            claimed        <= 4'd0;
            pc_due         <= 4'd0;
            ev_sent        <= 4'd0;
            ev_open        <= 4'd0;
            dg_due         <= 4'd0;
            rq_out         <= 4'd0;
            older          <= 16'd0;
            slot_shim      <= 4'd0;
            slot_bad       <= 4'd0;
            slot_new       <= 4'd0;
            slot_noentry   <= 4'd0;
            iface_busy     <= 1'b0;
            iface_last     <= 1'b0;
            iface_rec      <= 1'b0;
            iface_has_slot <= 1'b0;
            iface_slot     <= 2'd0;
            take_wait      <= 1'b0;
            take_age       <= 3'd0;
            desc_len       <= 9'd0;
            iface_words    <= 5'd0;
            iface_meta     <= 1'b0;
            iface_limit    <= 5'd0;
            iface_stop     <= 1'b0;
            wptr           <= 5'd0;
            ring_full      <= 1'b0;
            lost_seen      <= 4'd0;
            no_slot_seen   <= 1'b0;
            drop_count     <= 3'd0;
            skip_digest    <= 1'b0;
            skip_postcard  <= 1'b0;
            evict_slot     <= 4'd0;
            for (s = 0; s < 4; s = s + 1) begin
                slot_key_type[s]  <= 2'd0;
                slot_hops[s]      <= 4'd0;
                slot_bin[s]       <= 6'd0;
                slot_len[s]       <= 9'd0;
                slot_base[s]      <= 5'd0;
                slot_dg_end[s]    <= 6'd0;
                slot_dg_blocks[s] <= 3'd0;
            end
        end else begin
            if (write_word)
                wptr <= wptr + 5'd1;
            ring_full <= ring_full_next;

            iface_stop <= iface_stop_next;

            // copy on the interface
            if (eg_desc_valid) begin
                take_wait <= 1'b1;
                take_age  <= 3'd1;
                desc_len  <= len_kept;
            end else begin
                take_wait <= take_retry;
                take_age  <= take_age + 3'd1;
            end
            if (eg_desc_valid || take_retry) begin
                iface_has_slot <= (busy_next != 4'b1111);
                iface_slot     <= lowest(~busy_next);
            end

            if (eg_desc_valid) begin
                iface_busy     <= 1'b1;
                iface_last     <= 1'b0;
                iface_rec      <= 1'b0;
                iface_words    <= 5'd0;
                iface_meta     <= 1'b0;
            end else begin
                if (take_word && iface_words != 5'd31)
                    iface_words <= iface_words + 5'd1;
                if (md_in_valid && md_in_slot == iface_slot) begin
                    iface_meta  <= 1'b1;
                    iface_limit <= limit_word;
                end
                if (last_word)
                    iface_last <= 1'b1;
                if (tel_rec_valid)
                    iface_rec <= 1'b1;
                if ((tel_rec_valid || iface_rec) && (last_word || iface_last))
                    iface_busy <= 1'b0;
            end

            // DIGEST_DROP, one per lost copy. The losses are registered
            // before they are summed, because the record and the slot state
            // that they combine come from opposite sides of the unit.
            lost_seen    <= lost_free;
            no_slot_seen <= no_slot;
            drop_count   <= {2'd0, no_slot_seen} + {2'd0, lost_seen[0]} + {2'd0, lost_seen[1]} +
                            {2'd0, lost_seen[2]} + {2'd0, lost_seen[3]};
            evict_slot    <= evict_due ? victim : 4'd0;
            skip_digest   <= ((evict_slot & dg_due) != 4'd0);
            skip_postcard <= ((evict_slot & pc_due) != 4'd0);

            busy      <= busy_next;

            for (s = 0; s < 4; s = s + 1) begin
                if (alloc && alloc_slot == s[1:0]) begin
                    older[4*s +: 4] <= busy;
                    older[s]        <= 1'b0;
                    older[4 + s]    <= 1'b0;
                    older[8 + s]    <= 1'b0;
                    older[12 + s]   <= 1'b0;
                    meta[s]      <= 1'b0;
                    last[s]      <= 1'b0;
                    rec[s]       <= 1'b0;
                    cut[s]       <= 1'b0;
                    lost[s]      <= 1'b0;
                    pdone[s]     <= 1'b0;
                    claimed[s]   <= 1'b0;
                    pc_due[s]    <= 1'b0;
                    ev_sent[s]   <= 1'b0;
                    ev_open[s]   <= 1'b0;
                    dg_due[s]    <= 1'b0;
                    rq_out[s]    <= 1'b0;
                end

                // every idle slot takes the copy's length and base until the
                // take, which keeps the slot select off their enables
                if (take_wait && !busy[s]) begin
                    slot_len[s]  <= desc_len;
                    slot_base[s] <= wptr;
                end

                if (md_in_valid && md_in_slot == s[1:0]) begin
                    meta[s]           <= 1'b1;
                    slot_dg_end[s]    <= key_end + {2'd0, md_in_fields[5:2]};
                    slot_dg_blocks[s] <= key_blocks;
                    slot_key_type[s]  <= md_in_fields[1:0];
                    slot_hops[s]      <= md_in_fields[5:2];
                    slot_shim[s]      <= md_in_fields[6];
                    slot_bad[s]       <= md_in_fields[7];
                end

                if (iface_slot == s[1:0] && iface_has_slot) begin
                    if (last_word)
                        last[s] <= 1'b1;
                    if (overflow)
                        lost[s] <= 1'b1;
                    if (rec_here) begin
                        rec[s]          <= 1'b1;
                        cut[s]          <= tel_cut;
                        pc_due[s]       <= !tel_cut && sampled;
                    end
                end

                if (walk_done && walk_done_slot == s[1:0] && !(alloc && alloc_slot == s[1:0]))
                    pdone[s] <= 1'b1;
                if (start && next_slot == s[1:0])
                    claimed[s] <= 1'b1;

                if (ev_take && ev_slot == s[1:0]) begin
                    ev_sent[s] <= 1'b1;
                    ev_open[s] <= 1'b1;
                end
                if (ev_refused && ev_refused_slot == s[1:0])
                    ev_open[s] <= 1'b0;

                if (vd_valid && vd_target[s]) begin
                    ev_open[s]      <= 1'b0;
                    dg_due[s]       <= vd_release;
                    slot_bin[s]     <= vd_bin;
                    slot_new[s]     <= vd_new;
                    slot_noentry[s] <= vd_noentry;
                end

                if (rq_take && rq_take_slot == s[1:0]) begin
                    rq_out[s] <= 1'b1;
                    if (rq_take_postcard)
                        pc_due[s] <= 1'b0;
                    else
                        dg_due[s] <= 1'b0;
                end
                if (rq_done && rq_done_slot == s[1:0])
                    rq_out[s] <= 1'b0;
            end
        end
    end

`ifndef SYNTHESIS
    // =========================================================================
    //  Checks
    // =========================================================================
    // The header walk of the lookup specification, run on the bytes seen
    // here, must give the key type, hop count and shim flags of the
    // metadata. A frame with a parity error (record flag bit 1) is skipped,
    // because a flush completes it with arbitrary data.
    reg [7:0]  seen_bytes [0:3][0:2047];
    reg [11:0] seen_count [0:3];
    reg [3:0]  checked;
    reg [3:0]  parity_bad;

    function [7:0] walk;
        input integer slot_index;
        input [11:0]  length;
        integer       type_offset;
        integer       ethertype_offset;
        integer       hop_count;
        reg           tagged_frame;
        reg           shim_bad;
        reg           shim_good;
        reg [15:0]    ethertype;
        reg [1:0]     key_type;
        begin
            tagged_frame = (seen_bytes[slot_index][12] == 8'h81) &&
                           (seen_bytes[slot_index][13] == 8'h00) && (length >= 12'd18);
            type_offset = tagged_frame ? 16 : 12;
            ethertype_offset = type_offset;
            hop_count = 0;
            shim_bad  = 1'b0;
            shim_good = 1'b0;
            if ({seen_bytes[slot_index][type_offset], seen_bytes[slot_index][type_offset + 1]} == 16'h88B5 &&
                type_offset + 4 <= {20'd0, length}) begin
                hop_count = {28'd0, seen_bytes[slot_index][type_offset + 3][7:4]};
                if (seen_bytes[slot_index][type_offset + 2][7:4] != 4'd1 ||
                    hop_count > {28'd0, seen_bytes[slot_index][type_offset + 3][3:0]} ||
                    type_offset + 6 + 16 * hop_count > {20'd0, length}) begin
                    shim_bad  = 1'b1;
                    hop_count = 0;
                end else begin
                    shim_good = 1'b1;
                    ethertype_offset = type_offset + 4 + 16 * hop_count;
                end
            end
            ethertype = {seen_bytes[slot_index][ethertype_offset],
                         seen_bytes[slot_index][ethertype_offset + 1]};
            key_type = (ethertype == 16'h0800) ? KEY_IPV4 :
                       (ethertype == 16'h86DD) ? KEY_IPV6 : KEY_L2;
            walk = {shim_bad, shim_good, hop_count[3:0], key_type};
            if (slot_index > 3)
                walk = 8'hFF;
        end
    endfunction

    reg [4:0] wptr_walk_before;
    reg       meta_before;
    reg       iface_md_before;

    // slots whose walk has not ended, leaving out one that ends now
    wire [3:0] walk_open = need & ~({3'd0, proc_busy && advance && finish} << proc_slot);

    // a word can come in the cycle of the take, before the count is cleared
    wire [11:0] seen_base = alloc ? 12'd0 : seen_count[iface_slot];

    integer j;
    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            checked          <= 4'd0;
            wptr_walk_before <= 5'd0;
            meta_before      <= 1'b0;
            iface_md_before  <= 1'b0;
        end else begin
            if (alloc) begin
                seen_count[alloc_slot] <= 12'd0;
                checked[alloc_slot]    <= 1'b0;
            end
            if (take_word && iface_has_slot) begin
                for (j = 0; j < 16; j = j + 1)
                    if ({20'd0, seen_base} + j < 2048)
                        seen_bytes[iface_slot][{20'd0, seen_base} + j] <= eg_data[8*j +: 8];
                seen_count[iface_slot] <= seen_base + 12'd16;
            end
            if (rec_here)
                parity_bad[iface_slot] <= tel_record[25];

            for (s = 0; s < 4; s = s + 1)
                if (busy[s] && meta[s] && last[s] && rec[s] && !cut[s] && !lost[s] &&
                    !checked[s] && !parity_bad[s]) begin
                    checked[s] <= 1'b1;
                    if (walk(s, {3'd0, slot_len[s]}) != {slot_bad[s], slot_shim[s], slot_hops[s],
                                                 slot_key_type[s]})
                        $display("ERROR atw_tel_capture %0d: header walk %h, metadata %h",
                                 PORT, walk(s, {3'd0, slot_len[s]}),
                                 {slot_bad[s], slot_shim[s], slot_hops[s], slot_key_type[s]});
                end

            // the registered walk tests against their definitions
            if (proc_busy && ((whole != (q < plen[8:2])) || (partial != (q == plen[8:2])) ||
                              (beyond != (!(q < plen[8:2]) &&
                                          !((q == plen[8:2]) && (plen[1:0] != 2'd0)))) ||
                              (ring_dist + {4'd0, dist_owed} != wptr_walk_before + ~pos) ||
                              (ring_dist_base != wptr_walk_before + ~pbase) ||
                              (split_ready != meta_before) ||
                              (left != {1'b0, plen[8:2]} - {1'b0, q}) ||
                              (pos != pbase + q[6:2])))
                $display("ERROR atw_tel_capture %0d: registered walk test differs", PORT);
            if (proc_busy && advance && (phase == PH_SPLIT) &&
                ((proc_key_type != slot_key_type[proc_slot]) ||
                 (proc_left != slot_hops[proc_slot] - 4'd1) ||
                 (proc_path != (slot_shim[proc_slot] && (slot_hops[proc_slot] != 4'd0))) ||
                 (proc_end != (slot_hops[proc_slot] == 4'd1))))
                $display("ERROR atw_tel_capture %0d: registered split fields differ", PORT);
            if (ring_pos != pos[3:0])
                $display("ERROR atw_tel_capture %0d: ring read address differs from pos", PORT);
            if (proc_busy && (phase == PH_HEAD) && (q[1:0] == 2'd3) &&
                (tag_seen != ((b0 == 8'h81) && (b1 == 8'h00))))
                $display("ERROR atw_tel_capture %0d: tag test differs", PORT);
            if (ring_full_next != ((ring_used == 5'd15) || (ring_used == 5'd16)))
                $display("ERROR atw_tel_capture %0d: ring full test differs", PORT);
            if (claimed != (pdone | ({3'd0, proc_busy} << proc_slot) |
                            ({3'd0, walk_done} << walk_done_slot)))
                $display("ERROR atw_tel_capture %0d: claimed slots differ", PORT);
            if (proc_busy && (src != (7'd1 << q_src)))
                $display("ERROR atw_tel_capture %0d: registered dword source differs", PORT);
            if (proc_busy && advance && ((step_pos != pbase + next_q[6:2]) || (step_q != next_q)))
                $display("ERROR atw_tel_capture %0d: next dword source differs", PORT);
            wptr_walk_before <= wptr_walk;
            meta_before      <= meta[proc_slot];

            if (eg_desc_valid && iface_busy && !(iface_last && tel_rec_valid && !iface_rec))
                $display("ERROR atw_tel_capture %0d: descriptor before the last copy ended", PORT);

            // the ring bound assumes the egress spacing of descriptors
            if (eg_desc_valid && (walk_open != 4'd0))
                $display("ERROR atw_tel_capture %0d: descriptor before the previous walk ended",
                         PORT);
            // the registered stop flag of the interface copy
            if (iface_busy && iface_has_slot && !take_wait &&
                (iface_stop != (lost[iface_slot] || pdone[iface_slot] || past_key)) &&
                !(iface_md_before && !iface_stop && past_key))
                $display("ERROR atw_tel_capture %0d: interface stop flag differs", PORT);
            iface_md_before <= md_in_valid && (md_in_slot == iface_slot) && !eg_desc_valid;

            // an event offer two cycles old is taken only while still due
            if (ev_take && !ev_ok[ev_slot])
                $display("ERROR atw_tel_capture %0d: event taken without a due event", PORT);

            // the AND-OR of the offer fields needs at most one pick
            if ((offer_pick & (offer_pick - 4'd1)) != 4'd0)
                $display("ERROR atw_tel_capture %0d: more than one slot may request", PORT);
            if (tel_rec_valid && (!iface_busy || iface_rec))
                $display("ERROR atw_tel_capture %0d: record without a copy", PORT);
            if (tel_rec_valid && reducing)
                $display("ERROR atw_tel_capture %0d: record before the postcard count was reduced",
                         PORT);
            if (sample_nonzero != (sample_count != 16'd0))
                $display("ERROR atw_tel_capture %0d: zero test of the postcard count differs",
                         PORT);
            if (tel_rec_valid && (count_plus != sample_count + 16'd1))
                $display("ERROR atw_tel_capture %0d: postcard count plus one differs at a record",
                         PORT);
            if (rec_write && record_pending[iface_slot])
                $display("ERROR atw_tel_capture %0d: record over a waiting record", PORT);
            // a slot given up has no request offered, taken or read
            if (evict && (((evict_slot & (offer_pick | rq_out)) != 4'd0) ||
                          (rq_offer && evict_slot[rq_offer_slot]) ||
                          (rq_take && evict_slot[rq_take_slot])))
                $display("ERROR atw_tel_capture %0d: slot %0d given up with a request in flight",
                         PORT, index_of(evict_slot));
            // the registered free slot must be idle in every part
            if (alloc && busy[alloc_slot])
                $display("ERROR atw_tel_capture %0d: slot %0d taken while busy", PORT, alloc_slot);
            if (alloc && proc_busy && proc_slot == alloc_slot)
                $display("ERROR atw_tel_capture %0d: slot %0d taken before its walk ended",
                         PORT, alloc_slot);
            if (vd_valid && (vd_match == 4'd0))
                $display("ERROR atw_tel_capture %0d: verdict for slot bit %0d without an event",
                         PORT, vd_slot);
        end
    end
`endif

endmodule
