// =============================================================================
//  atw_rx_mac.v   RGMII receive MAC with FCS check
// =============================================================================
module atw_rx_mac (
    input  wire         clk,
    input  wire         hold,
    input  wire         clock_lost,
    input  wire         rst_keep,
    input  wire         rst_flush,

    input  wire         rx_dv,
    input  wire         rx_er,
    input  wire [7:0]   rx_byte,
    input  wire         rx_preamble,
    input  wire         rx_sfd,

    input  wire         write_ok,
    input  wire         clock_ok,
    input  wire [9:0]   read_gray,
    input  wire [6:0]   consumed_gray,

    // RX FIFO writes, handed to core_clk (see Transfers below). keep holds
    // the crossing registers apart from the count and from each other.
    (* keep *) output reg [1:0]  xfer_gray,
    (* keep *) output reg [10:0] xfer_slot0,
    (* keep *) output reg [10:0] xfer_slot1,
    output reg  [127:0] full_word,
    output wire [127:0] last_word,

    output reg  [4:0]   frame_index,
    output wire         header_write,
    output wire [4:0]   header_entry,
    output wire [16:0]  header_value,

    output wire         ev_sfd,
    output wire         ev_good,
    output wire         ev_fcs_err,
    output wire         ev_rx_er,
    output wire         ev_runt,
    output wire         ev_oversize,
    output wire         ev_overflow,
    output wire         ev_truncated
);

    // ---------------------------------------------------------------------
    //  Constants
    // ---------------------------------------------------------------------
    localparam [1:0] S_IDLE  = 2'd0;
    localparam [1:0] S_DATA  = 2'd1;
    localparam [1:0] S_END   = 2'd2;
    localparam [1:0] S_DRAIN = 2'd3;

    localparam [2:0] R_GOOD     = 3'd0;
    localparam [2:0] R_FCS      = 3'd1;
    localparam [2:0] R_RUNT     = 3'd2;
    localparam [2:0] R_OVERSIZE = 3'd3;
    localparam [2:0] R_OVERFLOW = 3'd4;
    localparam [2:0] R_RX_ER    = 3'd5;

    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;
    localparam [11:0] MIN_FRAME   = 12'd64;
    localparam [11:0] MAX_FRAME   = 12'd2048;
    localparam [6:0]  MAX_PENDING = 7'd31;
    localparam [3:0]  MIN_GAP     = 4'd6;

    // A compare against a constant is built bit by bit, from bit 0 up, so
    // that it takes a few LUTs instead of a carry chain.
    function below;
        input [11:0] value;
        input [11:0] limit;
        integer b;
        begin
            below = 1'b0;
            for (b = 0; b <= 11; b = b + 1)
                below = limit[b] ? (!value[b] || below) : (!value[b] && below);
        end
    endfunction

    function [31:0] crc_next;
        input [31:0] crc;
        input [7:0]  data;
        integer k;
        reg [31:0] c;
        begin
            c = crc;
            for (k = 0; k < 8; k = k + 1)
                c = (c[0] ^ data[k]) ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
            crc_next = c;
        end
    endfunction

    // ---------------------------------------------------------------------
    //  Returned pointers
    // ---------------------------------------------------------------------
    function [9:0] gray_to_bin;
        input [9:0] gray;
        integer k;
        begin
            for (k = 0; k < 10; k = k + 1)
                gray_to_bin[k] = ^(gray >> k);
        end
    endfunction

    function [6:0] gray_to_bin_short;
        input [6:0] gray;
        integer k;
        begin
            for (k = 0; k < 7; k = k + 1)
                gray_to_bin_short[k] = ^(gray >> k);
        end
    endfunction

    reg [9:0] read_ptr;
    reg [6:0] consumed;

    always @(posedge clk) begin
        read_ptr <= gray_to_bin(read_gray);
        consumed <= gray_to_bin_short(consumed_gray);
    end

    // ---------------------------------------------------------------------
    //  Frame state
    // ---------------------------------------------------------------------
    reg [1:0]   state;
    reg [1:0]   end_step;
    reg [3:0]   gap;
    reg         preamble;
    reg [11:0]  byte_count;
    reg [31:0]  crc;
    reg [31:0]  delay_line;
    reg [3:0]   fill;
    reg [3:0]   lane;
    reg         accepted;
    reg         no_room;
    reg         oversize;
    reg         rx_error;
    reg         store_ok;
    reg [2:0]   result;
    reg [9:0]   write_ptr;
    reg         advance;

    reg [9:0]   commit_ptr;
    reg [6:0]   commit_count;

    wire [6:0] pending   = commit_count - consumed;
    wire [9:0] used_room = write_ptr - read_ptr;

    // Room is judged from registers up to two cycles old. This only errs
    // towards refusing, because the pointers of this side never move in the
    // two cycles before an SFD or a word write. The write pointer steps one
    // cycle after its word is taken, so write_full counts that step early.
    reg pending_ok;
    reg header_ok;
    reg admit;
    reg write_full;

    always @(posedge clk) begin
        pending_ok <= below({5'd0, pending}, {5'd0, MAX_PENDING});
        header_ok  <= (commit_ptr - read_ptr) < 10'd512;
        admit      <= write_ok && clock_ok && header_ok && pending_ok;
        write_full <= used_room[9] || (advance && used_room[8:0] == 9'h1FF);
    end

    wire in_idle = (state == S_IDLE);
    wire in_data = (state == S_DATA);
    wire in_end  = (state == S_END);

    wire sfd = in_idle && rx_sfd && preamble && (gap >= MIN_GAP);

    // The MAC is cleared at every edge that sees hold, which comes through
    // a synchronizer, or clock_lost, which comes from core_clk without one.
    // clock_lost rises only after 64 core cycles without an RXC edge, and it
    // falls no later than the core's copy of hold, so the MAC still sees
    // hold high. No running edge therefore sees it change. After RXC
    // returns it keeps the state in which RXC stopped from reaching any
    // register that a hold keeps, until hold has passed its synchronizer.
    wire halt = hold || clock_lost;
    wire run  = !clock_lost;

    // A good frame is always accepted, so its commit needs only write_ok
    // on top of the flag set in the header step.
    reg commit_due;

    wire abort  = (in_data || in_end) && accepted && !write_ok;
    wire finish = in_end && (end_step == 2'd3) && !abort && run;
    wire commit = commit_due && write_ok && run;

    // The last four bytes are the FCS, so a byte is packed only once four
    // newer ones have arrived.
    wire       emit     = in_data && rx_dv && fill[3];
    wire [7:0] out_byte = delay_line[31:24];

    // word pipeline, defined below
    reg        write_next;
    reg  [8:0] addr_next;
    reg        pack_valid;
    reg        pack_write;
    reg        ram_wr_en;
    reg  [8:0] ram_wr_addr;
    reg  [8:0] last_addr;
    reg        last_has;

    // ---------------------------------------------------------------------
    //  Receive sequence
    // ---------------------------------------------------------------------
    always @(posedge clk) begin
        if (halt) begin
            state       <= S_IDLE;
            end_step    <= 2'd0;
            gap         <= 4'd15;
            preamble    <= 1'b0;
            byte_count  <= 12'd0;
            crc         <= 32'hFFFFFFFF;
            fill        <= 4'd0;
            lane        <= 4'd0;
            accepted    <= 1'b0;
            no_room     <= 1'b0;
            oversize    <= 1'b0;
            rx_error    <= 1'b0;
            store_ok    <= 1'b0;
            result      <= R_GOOD;
            commit_due  <= 1'b0;
            write_ptr   <= 10'd0;
            advance     <= 1'b0;
            pack_valid  <= 1'b0;
            pack_write  <= 1'b0;
            ram_wr_en   <= 1'b0;
            ram_wr_addr <= 9'd0;
            last_addr   <= 9'd0;
            last_has    <= 1'b0;
        end else begin
            advance     <= 1'b0;
            pack_valid  <= emit;
            pack_write  <= 1'b0;
            ram_wr_en   <= write_next;
            ram_wr_addr <= addr_next;
            commit_due  <= 1'b0;

            if (in_data || in_end)
                gap <= 4'd0;
            else if (gap != 4'd15)
                gap <= gap + 4'd1;

            // Counters restart on every idle cycle rather than at the SFD,
            // which keeps the SFD decode out of their clock enables. Outside
            // the frame bytes they may count on, because they are read only
            // up to the first end step.
            if (in_idle) begin
                byte_count <= 12'd0;
                crc        <= 32'hFFFFFFFF;
                fill       <= 4'd0;
                lane       <= 4'd0;
                no_room    <= 1'b0;
                oversize   <= 1'b0;
                rx_error   <= 1'b0;
            end else if (rx_dv) begin
                crc        <= crc_next(crc, rx_byte);
                byte_count <= byte_count + 12'd1;
                fill       <= {fill[2:0], 1'b1};
                if (rx_er)
                    rx_error <= 1'b1;
                if (!below(byte_count, MAX_FRAME)) begin
                    oversize <= 1'b1;
                    store_ok <= 1'b0;
                end
                if (emit)
                    lane <= lane + 4'd1;
            end

            // write pointer
            if (in_idle)
                write_ptr <= commit_ptr + 10'd1;
            else if (advance)
                write_ptr <= write_ptr + 10'd1;

            case (state)

            // preamble and SFD
            S_IDLE: begin
                preamble <= rx_preamble;
                if (sfd) begin
                    state    <= S_DATA;
                    accepted <= admit;
                    store_ok <= admit;
                end else if (rx_dv && !rx_preamble) begin
                    state <= S_DRAIN;
                end
            end

            // frame bytes
            // An aborted frame keeps updating its bytes, which are never
            // committed, so the byte path does not wait on the abort logic.
            S_DATA: begin
                if (abort) begin
                    state <= S_DRAIN;
                end else if (!rx_dv) begin
                    state    <= S_END;
                    end_step <= 2'd0;
                end

                if (emit && lane == 4'd15) begin
                    if (write_full) begin
                        no_room  <= 1'b1;
                        store_ok <= 1'b0;
                    end else if (store_ok) begin
                        pack_write <= 1'b1;
                        advance    <= 1'b1;
                    end
                end
            end

            // classify, last word, header, commit
            S_END: begin
                end_step <= end_step + 2'd1;
                if (abort) begin
                    state <= S_IDLE;
                end else begin
                    case (end_step)
                        2'd0: begin
                            if (oversize)
                                result <= R_OVERSIZE;
                            else if (below(byte_count, MIN_FRAME))
                                result <= R_RUNT;
                            else if (rx_error)
                                result <= R_RX_ER;
                            else if (crc != CRC_RESIDUE)
                                result <= R_FCS;
                            else if (!accepted || no_room ||
                                     (lane != 4'd0 && write_full))
                                result <= R_OVERFLOW;
                            else
                                result <= R_GOOD;
                        end
                        // The last partial word keeps its slot after
                        // the full words and the header keeps its slot
                        // ahead of them, as the room rules count them. The
                        // partial word is written with the commit, and the
                        // header word is not written at all, because the
                        // read side takes the header from its own RAM.
                        2'd1: begin
                            last_addr <= write_ptr[8:0];
                            last_has  <= result == R_GOOD && lane != 4'd0;
                            if (result == R_GOOD && lane != 4'd0)
                                advance <= 1'b1;
                        end
                        2'd2: begin
                            if (result == R_GOOD)
                                commit_due <= 1'b1;
                        end
                        default: state <= S_IDLE;
                    endcase
                end
            end

            // wait for the end of a frame that is not taken
            default: begin
                if (!rx_dv)
                    state <= S_IDLE;
            end

            endcase
        end
    end

    // ---------------------------------------------------------------------
    //  Word pipeline
    // ---------------------------------------------------------------------
    // A packed byte reaches the word register two cycles after the byte
    // side takes it, and a full word is written two cycles late to match.
    // The commit keeps its end step, so the events and the room rules are
    // unchanged.
    // Every byte of the word has its own registered enable and every
    // 32-bit lane its own copy of the byte and clear, so no LUT sits ahead
    // of a word enable. keep stops yosys merging the copies.
    reg [3:0]   pack_lane;
    reg [7:0]   pack_byte;
    reg [8:0]   pack_addr;
    reg [16:0]  pack_info;
    reg [16:0]  header_info;
    reg [15:0]  byte_load;

    always @(posedge clk) begin
        delay_line  <= {delay_line[23:0], rx_byte};
        pack_lane   <= lane;
        pack_byte   <= out_byte;
        pack_addr   <= write_ptr[8:0];
        pack_info   <= {frame_index, byte_count - 12'd4};
        header_info <= pack_info;
        addr_next   <= pack_addr;
    end

    wire [15:0] lane_select = (pack_lane == 4'd0) ? 16'hFFFF
                                                  : (16'd1 << pack_lane);

    always @(posedge clk) begin
        if (halt) begin
            byte_load   <= 16'd0;
            write_next  <= 1'b0;
        end else begin
            byte_load   <= {16{pack_valid}} & lane_select;
            write_next  <= pack_write;
        end
    end

    reg  [127:0] word;

    genvar g;
    genvar k;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_lane
            reg [7:0] lane_byte;
            reg       lane_clear;

            (* keep *)
            always @(posedge clk) begin
                lane_byte  <= pack_byte;
                lane_clear <= pack_valid && pack_lane == 4'd0;
            end

            for (k = 0; k < 4; k = k + 1) begin : g_byte
                if (g == 0 && k == 0) begin : g_first
                    always @(posedge clk)
                        if (byte_load[0])
                            word[7:0] <= lane_byte;
                end else begin : g_data
                    always @(posedge clk)
                        if (byte_load[4*g+k])
                            word[32*g+8*k +: 8] <= lane_clear ? 8'd0 : lane_byte;
                end
            end
        end
    endgenerate

    // ---------------------------------------------------------------------
    //  Transfers
    // ---------------------------------------------------------------------
    // The RX FIFO RAM is written in core_clk, so that the receive clock's
    // global net loads flip-flop, LUT RAM and I/O register clocks only
    // (Clock and Reset Plan, global clocks). Each write reaches core_clk as a
    // transfer: a slot of two, {commit, write, address}, and a Gray count of
    // transfers that core_clk synchronizes. A full word is copied into
    // full_word at the cycle the packer holds it, and its slot is written
    // with it. The commit is the last transfer of a frame and carries the
    // last partial word, if the frame has one, which stays in the packing
    // register until the next frame's first byte. core_clk writes the RAM
    // and counts the commit in the same cycle, so a frame is never visible
    // before its words.
    //
    // Transfers are at least two cycles apart: a full word every 16 cycles,
    // and the commit three end steps after the last byte. A slot is written
    // again two transfers later, at least 16 cycles on, and full_word and
    // the packing register are reloaded 16 and 14 cycles on at the least,
    // which is more than the six core_clk cycles that core_clk needs to
    // synchronize the count and write the RAM (Receive Path chapter, 4.1).
    // atw_rx_port checks these bounds in simulation.
    reg  [1:0]  xfer_count;
    wire [1:0]  xfer_count_next = xfer_count + 2'd1;
    wire        word_xfer = ram_wr_en && run;
    wire        xfer = word_xfer || commit;

    always @(posedge clk or posedge rst_flush) begin
        if (rst_flush) begin
            xfer_count <= 2'd0;
            xfer_gray  <= 2'd0;
            xfer_slot0 <= 11'd0;
            xfer_slot1 <= 11'd0;
        end else if (xfer) begin
            xfer_count <= xfer_count_next;
            xfer_gray  <= xfer_count_next ^ (xfer_count_next >> 1);
            if (xfer_count[0])
                xfer_slot1 <= commit ? {1'b1, last_has, last_addr} : {2'b01, ram_wr_addr};
            else
                xfer_slot0 <= commit ? {1'b1, last_has, last_addr} : {2'b01, ram_wr_addr};
        end
    end

    // full_word may load at the first edges after RXC returns, with no
    // transfer. core_clk has taken every transfer during the stop, so no
    // write is disturbed, and the enable keeps its flop without a LUT.
    always @(posedge clk)
        if (ram_wr_en)
            full_word <= word;

    assign last_word = word;

    // ---------------------------------------------------------------------
    //  Committed pointers
    // ---------------------------------------------------------------------
    wire [6:0] commit_count_next = commit_count + 7'd1;

    // The header fields go to the read side's own RAM at the commit edge
    // itself, with the count and the good event. An RXC that stops after
    // that edge cannot leave a committed frame without its entry.
    // A copy of the low count bits of its own addresses the RAM, so the
    // count's room checks do not share its fanout.
    (* keep *) reg [4:0] entry_count;

    always @(posedge clk or posedge rst_flush) begin
        if (rst_flush)
            entry_count <= 5'd0;
        else if (commit)
            entry_count <= entry_count + 5'd1;
    end

    assign header_write = commit;
    assign header_entry = entry_count;
    assign header_value = header_info;

    always @(posedge clk or posedge rst_flush) begin
        if (rst_flush) begin
            commit_ptr   <= 10'd0;
            commit_count <= 7'd0;
        end else if (commit) begin
            commit_ptr   <= write_ptr;
            commit_count <= commit_count_next;
        end
    end

    // ---------------------------------------------------------------------
    //  Events and frame index
    // ---------------------------------------------------------------------
    // Events drive the toggles directly, so a toggle flips at the same edge
    // as the commit or the state change it reports. An RXC that stops after
    // that edge therefore leaves no event behind to be sent again when it
    // returns. The frame index survives a port hold, so that a clock loss
    // cannot misnumber the next frame.
    assign ev_sfd       = sfd && admit && run;
    assign ev_good      = commit;
    assign ev_fcs_err   = finish && (result == R_FCS);
    assign ev_rx_er     = finish && (result == R_RX_ER);
    assign ev_runt      = finish && (result == R_RUNT);
    assign ev_oversize  = finish && (result == R_OVERSIZE);
    assign ev_overflow  = finish && (result == R_OVERFLOW);
    assign ev_truncated = abort && run;

    always @(posedge clk or posedge rst_keep) begin
        if (rst_keep)
            frame_index <= 5'd0;
        else if (commit)
            frame_index <= frame_index + 5'd1;
    end

endmodule
