// =============================================================================
//  atw_rx_port.v   One receive port with its packet FIFO
// =============================================================================
module atw_rx_port #(
    parameter       DELAY_TAPS = 64,
    parameter [2:0] PORT       = 3'd0
) (
    input  wire         rgmii_rxc,
    input  wire         rgmii_rx_ctl,
    input  wire [3:0]   rgmii_rxd,

    input  wire         core_clk,
    input  wire         por_core,
    input  wire         rst_core,
    input  wire         core_stopping,
    input  wire         port_enable,
    input  wire [31:0]  cycle_count,

    input  wire         take,
    output reg          ready,
    output wire [7:0]   ready_words,

    output reg          out_valid,
    output reg          out_sop,
    output reg          out_eop,
    output reg  [127:0] out_data,
    output reg  [2:0]   out_port,
    output reg  [11:0]  out_len,
    output reg  [31:0]  out_stamp,

    output wire         ev_good,
    output wire         ev_fcs_err,
    output wire         ev_rx_er,
    output wire         ev_runt,
    output wire         ev_oversize,
    output wire         ev_overflow,
    output wire         ev_truncated,
    output wire         clk_present,
    output reg  [6:0]   reset_lost
);

    wire rx_clk = rgmii_rxc;
    wire sfd_core;

    // =====================================================================
    //  Port hold and resets
    // =====================================================================
    // The port is held while its PORT_ENABLE bit is clear and while its
    // clock is lost. Until the clock has qualified as present the MAC runs
    // but admits no frame, so frames in that window are counted. hold
    // follows disabled two cycles later in both directions, so rx_off has
    // quietened the held-start check before the MAC stops and wakes it
    // before the MAC runs again.
    reg  disabled;
    reg  disable_delay;
    reg  hold;
    wire clk_lost;
    // keep holds the crossing register under its own name
    (* keep *) reg loss_gate;

    always @(posedge core_clk or posedge por_core) begin
        if (por_core) begin
            disabled      <= 1'b1;
            disable_delay <= 1'b1;
            hold          <= 1'b1;
            loss_gate     <= 1'b1;
        end else begin
            disabled      <= !port_enable;
            disable_delay <= disabled;
            hold          <= disable_delay || clk_lost;
            loss_gate     <= clk_lost;
        end
    end

    // The hold and the disable reach rx_clk through plain synchronizers
    // and clear their registers synchronously, so a hold asserted in traffic
    // never meets a running edge. loss_gate goes to the MAC directly (see
    // atw_rx_mac.v) to cover the edges after RXC returns.
    wire rx_hold;
    wire rx_off;
    wire rx_keep;
    /* verilator lint_off SYNCASYNCNET */
    wire rx_flush;
    /* verilator lint_on SYNCASYNCNET */

    atw_sync_bits #(.WIDTH(1)) u_sync_hold (
        .clk(rx_clk), .rst(1'b0), .d(hold), .q(rx_hold)
    );
    atw_sync_bits #(.WIDTH(1)) u_sync_off (
        .clk(rx_clk), .rst(1'b0), .d(disabled), .q(rx_off)
    );

    atw_reset_sync u_rst_keep  (.clk(rx_clk), .rst_in(por_core), .rst_out(rx_keep));
    atw_reset_sync u_rst_flush (.clk(rx_clk), .rst_in(rst_core), .rst_out(rx_flush));

    wire rx_rst = rx_hold || loss_gate;

`ifndef SYNTHESIS
    // loss_gate has no synchronizer, so it must change only across a stop
    // of RXC, while rx_hold is high, or with por_core, which clears what
    // the hold keeps through rx_keep and rx_flush
    reg  lost_last;
    real edge_time;

    initial begin
        lost_last = 1'b1;
        edge_time = 0.0;
    end

    always @(posedge rx_clk) begin
        if (loss_gate !== lost_last && rx_hold !== 1'b1 && rx_keep !== 1'b1 &&
            edge_time > 0.0 && $realtime - edge_time < 100.0)
            $display("ERROR atw_rx_port %0d: loss_gate changed between two running RXC edges with rx_hold low, %0.1f ns",
                     PORT, $realtime);
        lost_last <= loss_gate;
        edge_time <= $realtime;
    end
`endif

    // The flush reset is asserted asynchronously, so the MAC sees it only
    // through these two flops.
    (* async_reg = "true" *) reg flush_meta;
    (* async_reg = "true" *) reg write_ok;

    always @(posedge rx_clk) begin
        flush_meta <= !rx_flush;
        write_ok   <= flush_meta;
    end

    // =====================================================================
    //  Clock presence
    // =====================================================================
    reg [1:0] divider;
    wire      divided_core;

    always @(posedge rx_clk or posedge rx_keep) begin
        if (rx_keep)
            divider <= 2'd0;
        else
            divider <= divider + 2'd1;
    end

    atw_sync_bits #(.WIDTH(1)) u_sync_divider (
        .clk(core_clk), .rst(por_core), .d(divider[1]), .q(divided_core)
    );

    atw_rx_clock_monitor u_monitor (
        .clk(core_clk), .rst(por_core), .divided(divided_core),
        .lost(clk_lost), .present(clk_present)
    );

    wire clock_ok;

    atw_sync_bits #(.WIDTH(1)) u_sync_present (
        .clk(rx_clk), .rst(1'b0), .d(clk_present), .q(clock_ok)
    );

    // =====================================================================
    //  Capture and MAC
    // =====================================================================
    wire       rx_dv;
    wire       rx_er;
    wire [7:0] rx_byte;
    wire       rx_preamble;
    wire       rx_sfd;

    atw_rx_rgmii #(.DELAY_TAPS(DELAY_TAPS)) u_rgmii (
        .rxc     (rgmii_rxc),
        .rx_ctl  (rgmii_rx_ctl),
        .rxd     (rgmii_rxd),
        .rx_dv   (rx_dv),
        .rx_er   (rx_er),
        .rx_byte     (rx_byte),
        .rx_preamble (rx_preamble),
        .rx_sfd      (rx_sfd)
    );

    wire [9:0]   read_gray_rx;
    wire [6:0]   consumed_gray_rx;
    wire [1:0]   xfer_gray;
    wire [10:0]  xfer_slot0;
    wire [10:0]  xfer_slot1;
    wire [127:0] full_word;
    wire [127:0] last_word;
    wire [4:0]   frame_index;
    wire         header_write;
    wire [4:0]   header_entry;
    wire [16:0]  header_value;
    wire         mac_sfd;
    wire         mac_good;
    wire         mac_fcs_err;
    wire         mac_rx_er;
    wire         mac_runt;
    wire         mac_oversize;
    wire         mac_overflow;
    wire         mac_truncated;

    atw_rx_mac u_mac (
        .clk           (rx_clk),
        .hold          (rx_hold),
        .clock_lost    (loss_gate),
        .rst_keep      (rx_keep),
        .rst_flush     (rx_flush),
        .rx_dv         (rx_dv),
        .rx_er         (rx_er),
        .rx_byte       (rx_byte),
        .rx_preamble   (rx_preamble),
        .rx_sfd        (rx_sfd),
        .write_ok      (write_ok),
        .clock_ok      (clock_ok),
        .read_gray     (read_gray_rx),
        .consumed_gray (consumed_gray_rx),
        .xfer_gray     (xfer_gray),
        .xfer_slot0    (xfer_slot0),
        .xfer_slot1    (xfer_slot1),
        .full_word     (full_word),
        .last_word     (last_word),
        .frame_index   (frame_index),
        .header_write  (header_write),
        .header_entry  (header_entry),
        .header_value  (header_value),
        .ev_sfd        (mac_sfd),
        .ev_good       (mac_good),
        .ev_fcs_err    (mac_fcs_err),
        .ev_rx_er      (mac_rx_er),
        .ev_runt       (mac_runt),
        .ev_oversize   (mac_oversize),
        .ev_overflow   (mac_overflow),
        .ev_truncated  (mac_truncated)
    );

    // =====================================================================
    //  Packet FIFO storage
    // =====================================================================
    reg          reading;
    reg  [9:0]   ram_rd_addr;
    wire [127:0] rd_word;

    // Writes arrive as transfers from the MAC (atw_rx_mac.v, Transfers).
    // The slot and the word are held in rx_clk for at least 14 rx_clk
    // cycles after the count steps, and core_clk reads them two flops after
    // the count, so they are sampled stable. The RAM is written and a commit
    // counted at the same edge.
    wire [1:0]  xfer_gray_core;
    wire [1:0]  xfer_seen = {xfer_gray_core[1], ^xfer_gray_core};
    wire [10:0] xfer_info;
    reg  [1:0]  xfer_done;
    // keep holds the sampling registers of the slot under their own names
    (* keep *) reg       ram_wr_en;
    (* keep *) reg       ram_wr_last;
    (* keep *) reg [8:0] ram_wr_addr;
    (* keep *) reg       commit_step;

    atw_sync_bits #(.WIDTH(2)) u_sync_xfer (
        .clk(core_clk), .rst(rst_core), .d(xfer_gray), .q(xfer_gray_core)
    );

    assign xfer_info = xfer_done[0] ? xfer_slot1 : xfer_slot0;

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            xfer_done   <= 2'd0;
            ram_wr_en   <= 1'b0;
            ram_wr_last <= 1'b0;
            ram_wr_addr <= 9'd0;
            commit_step <= 1'b0;
        end else begin
            ram_wr_en   <= 1'b0;
            commit_step <= 1'b0;
            if (xfer_seen != xfer_done) begin
                xfer_done   <= xfer_done + 2'd1;
                ram_wr_en   <= xfer_info[9];
                ram_wr_last <= xfer_info[10];
                ram_wr_addr <= xfer_info[8:0];
                commit_step <= xfer_info[10];
            end
        end
    end

    wire [127:0] ram_wr_data = ram_wr_last ? last_word : full_word;

`ifndef SYNTHESIS
    // The hold bounds of the transfers (atw_rx_mac.v, Transfers): a slot is
    // not written again before core_clk has taken it, and full_word and the
    // packing register are not reloaded before core_clk has written the RAM
    // from them. An edge of both clocks at one instant counts as a miss.
    integer full_sent;
    integer full_written;
    integer last_sent;
    integer last_written;

    always @(posedge core_clk) begin
        if (rst_core) begin
            full_written <= 0;
            last_written <= 0;
        end else if (ram_wr_en) begin
            if (ram_wr_last)
                last_written <= last_written + 1;
            else
                full_written <= full_written + 1;
        end
    end

    always @(posedge rx_clk) begin
        if (rx_flush) begin
            full_sent <= 0;
            last_sent <= 0;
        end else begin
            if (u_mac.xfer && ((u_mac.xfer_count - xfer_done) & 2'd3) > 2'd1)
                $display("ERROR atw_rx_port %0d: transfer slot written again before core_clk took it", PORT);
            if (u_mac.ram_wr_en && full_sent != full_written)
                $display("ERROR atw_rx_port %0d: full word reloaded before core_clk wrote it", PORT);
            if (u_mac.word_xfer)
                full_sent <= full_sent + 1;
            if (u_mac.byte_load != 16'd0 && last_sent != last_written)
                $display("ERROR atw_rx_port %0d: last word changed before core_clk wrote it", PORT);
            if (u_mac.commit && u_mac.last_has)
                last_sent <= last_sent + 1;
        end
    end
`endif

    atw_rx_fifo_ram u_ram (
        .wr_clk  (core_clk),
        .wr_en   (ram_wr_en),
        .wr_addr (ram_wr_addr),
        .wr_data (ram_wr_data),
        .rd_clk  (core_clk),
        .rd_addr (ram_rd_addr[8:0]),
        .rd_data (rd_word)
    );

    // =====================================================================
    //  Pointer crossings
    // =====================================================================
    reg  [9:0] read_gray;
    reg  [6:0] consumed_gray;

    atw_sync_bits #(.WIDTH(10)) u_sync_read (
        .clk(rx_clk), .rst(rx_flush), .d(read_gray), .q(read_gray_rx)
    );

    atw_sync_bits #(.WIDTH(7)) u_sync_consumed (
        .clk(rx_clk), .rst(rx_flush), .d(consumed_gray), .q(consumed_gray_rx)
    );


    // =====================================================================
    //  Stamps
    // =====================================================================
    // The port keeps a registered copy of cycle_count, so the stored stamp is
    // the count of the cycle before sfd_pulse. ATW_RX_STAMP_NS includes that
    // cycle.
    reg  [31:0] time_copy;
    (* ram_style = "distributed" *) reg [31:0] stamps [0:31];
    reg         sfd_pulse;
    reg  [4:0]  sfd_slot;

    always @(posedge core_clk or posedge por_core) begin
        if (por_core)
            time_copy <= 32'd0;
        else
            time_copy <= cycle_count;
    end

    // frame_index is held from its SFD until the frame commits, at least 60
    // rx cycles, so it is sampled directly when the SFD toggle arrives.
    always @(posedge core_clk or posedge por_core) begin
        if (por_core) begin
            sfd_pulse <= 1'b0;
            sfd_slot  <= 5'd0;
        end else begin
            sfd_pulse <= sfd_core;
            if (sfd_core)
                sfd_slot <= frame_index;
        end
    end

    // A slot is written at least 40 core cycles before its header can be
    // fetched, and is reused only after the fetch has read it.
    always @(posedge core_clk)
        if (sfd_pulse)
            stamps[sfd_slot] <= time_copy;

    // =====================================================================
    //  Header fetch
    // =====================================================================
    // The MAC copies the length and frame index of every good frame into a
    // small RAM of the port at the commit edge, so headers are read without
    // a FIFO read cycle. The FIFO header word is still
    // written, which keeps the write side and its room rules unchanged, and
    // the read side steps over it.
    (* ram_style = "distributed" *) reg [16:0] headers [0:31];

    always @(posedge rx_clk)
        if (header_write)
            headers[header_entry] <= header_value;

    // Fetched headers wait in a queue of two entries, so the arbiter's
    // choice needs only registered flags and word counts from the port. The
    // take is registered again here before it fans out.
    reg  [6:0]  committed;
    reg  [6:0]  fetched;
    reg  [9:0]  fetch_ptr;
    reg         header_ready;
    reg         fetch;
    reg         stamp_ready;
    reg  [7:0]  fetch_words;
    reg  [11:0] fetch_len;
    reg  [11:0] header_len;
    reg  [4:0]  header_slot;
    reg  [6:0]  consumed_count;
    reg         taken;

    // Each table is read through its own copy of the address, which has no
    // other load and is placed by the table's cells. keep stops yosys merging
    // header_addr into fetched.
    (* keep *) reg [4:0] header_addr;
    (* keep *) reg [4:0] stamp_addr;

    wire [16:0] header_next  = headers[header_addr];
    wire [31:0] stamp_next   = stamps[stamp_addr];
    wire [7:0]  header_words = header_len[11:4] + {7'd0, header_len[3:0] != 4'd0};
    wire        push         = stamp_ready;
    wire [6:0]  consumed_next = consumed_count + 7'd1;

    reg  [1:0]  queued;
    reg  [7:0]  entry_words [0:1];
    reg  [11:0] entry_len   [0:1];
    reg  [31:0] entry_stamp [0:1];
    reg  [9:0]  entry_addr  [0:1];

    // stream of a taken frame
    reg         first;
    reg  [7:0]  left;
    reg  [11:0] stream_len;
    reg  [31:0] stream_stamp;
    reg  [9:0]  release_ptr;

    wire        room  = (queued != 2'd2) || taken;
    wire        fetch_due = !fetch && !header_ready && !stamp_ready && room &&
                            (committed != fetched);
    wire [1:0]  queued_next = queued + {1'b0, push} - {1'b0, taken};
    wire        shift = taken && (queued == 2'd2 || !push);
    wire [9:0]  release_next = release_ptr + 10'd1;

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            committed      <= 7'd0;
            fetched        <= 7'd0;
            fetch_ptr      <= 10'd0;
            header_ready   <= 1'b0;
            fetch          <= 1'b0;
            stamp_ready    <= 1'b0;
            fetch_words    <= 8'd0;
            fetch_len      <= 12'd0;
            header_len     <= 12'd0;
            header_slot    <= 5'd0;
            header_addr    <= 5'd0;
            stamp_addr     <= 5'd0;
            consumed_count <= 7'd0;
            consumed_gray  <= 7'd0;
            queued         <= 2'd0;
            ready          <= 1'b0;
            entry_words[0] <= 8'd0;  entry_words[1] <= 8'd0;
            entry_len[0]   <= 12'd0; entry_len[1]   <= 12'd0;
            entry_stamp[0] <= 32'd0; entry_stamp[1] <= 32'd0;
            taken          <= 1'b0;
            entry_addr[0]  <= 10'd0; entry_addr[1]  <= 10'd0;
            reading        <= 1'b0;
            first          <= 1'b0;
            left           <= 8'd0;
            stream_len     <= 12'd0;
            stream_stamp   <= 32'd0;
            ram_rd_addr    <= 10'd0;
            release_ptr    <= 10'd0;
            read_gray      <= 10'd0;
        end else begin
            committed <= committed + {6'd0, commit_step};
            taken     <= take;

            // decide, read the header RAM, load the stamp address, then read
            // the stamp into the queue
            fetch        <= fetch_due;
            header_ready <= fetch;
            stamp_ready  <= header_ready;
            if (header_ready) begin
                stamp_addr  <= header_slot;
                fetch_words <= header_words;
                fetch_len   <= header_len;
            end
            if (fetch) begin
                header_len  <= header_next[11:0];
                header_slot <= header_next[16:12];
                header_addr <= header_addr + 5'd1;
                fetched     <= fetched + 7'd1;
            end

            // A frame's stamp slot is free once its entry holds the stamp.
            if (push) begin
                fetch_ptr      <= fetch_ptr + 10'd1 + {2'd0, fetch_words};
                consumed_count <= consumed_next;
                consumed_gray  <= consumed_next ^ (consumed_next >> 1);
            end

            // queue, entry 0 offered to the arbiter
            queued <= queued_next;
            ready  <= queued_next != 2'd0;
            if (shift) begin
                entry_words[0] <= entry_words[1];
                entry_len[0]   <= entry_len[1];
                entry_stamp[0] <= entry_stamp[1];
                entry_addr[0]  <= entry_addr[1];
            end
            if (push) begin
                if (queued == 2'd0 || (queued == 2'd1 && taken)) begin
                    entry_words[0] <= fetch_words;
                    entry_len[0]   <= fetch_len;
                    entry_stamp[0] <= stamp_next;
                    entry_addr[0]  <= fetch_ptr + 10'd1;
                end else begin
                    entry_words[1] <= fetch_words;
                    entry_len[1]   <= fetch_len;
                    entry_stamp[1] <= stamp_next;
                    entry_addr[1]  <= fetch_ptr + 10'd1;
                end
            end

            // data words of the taken frame, one read a cycle
            first <= taken;
            if (taken) begin
                reading      <= 1'b1;
                left         <= entry_words[0] - 8'd1;
                stream_len   <= entry_len[0];
                stream_stamp <= entry_stamp[0];
                ram_rd_addr  <= entry_addr[0];
            end else if (reading && left != 8'd0) begin
                left        <= left - 8'd1;
                ram_rd_addr <= ram_rd_addr + 10'd1;
            end else begin
                reading <= 1'b0;
            end

            // The header word is released in the cycle of the take and each
            // data word as it is read, one step a cycle.
            if (taken || reading) begin
                release_ptr <= release_next;
                read_gray   <= release_next ^ (release_next >> 1);
            end
        end
    end

    assign ready_words = entry_words[0];

    // =====================================================================
    //  Output words
    // =====================================================================
    // Every output is zero outside the port's own words, so the arbiter
    // joins the eight ports with an OR. The wide outputs have no reset of
    // their own. They are cleared synchronously by four registered copies of
    // the clear, one per 32-bit lane, which rst_core holds high, so the clear
    // drives the flip-flops' set-reset input with no gate and a small fanout.
    reg  [1:0]  word_read;
    (* keep *) reg [3:0] clear;
    reg  [1:0]  word_first;
    reg  [1:0]  word_last;
    reg  [11:0] frame_len;
    reg  [31:0] frame_stamp;
    integer     lane;

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            word_read  <= 2'd0;
            clear      <= 4'hF;
            word_first <= 2'd0;
            word_last  <= 2'd0;
            out_valid  <= 1'b0;
            out_sop    <= 1'b0;
            out_eop    <= 1'b0;
        end else begin
            word_read  <= {word_read[0], reading};
            clear      <= {4{!word_read[0]}};
            word_first <= {word_first[0], first};
            word_last  <= {word_last[0], reading && left == 8'd0};
            out_valid  <= word_read[1];
            out_sop    <= word_first[1];
            out_eop    <= word_last[1];
        end
    end

    // the next take can change stream_len before this frame's last word
    // leaves, so the frame keeps its own copy
    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            frame_len   <= 12'd0;
            frame_stamp <= 32'd0;
        end else if (word_first[0]) begin
            frame_len   <= stream_len;
            frame_stamp <= stream_stamp;
        end
    end

    // The output clears are synchronous resets of these registers, so they
    // take no rst_core as well.
    always @(posedge core_clk) begin
        for (lane = 0; lane < 4; lane = lane + 1)
            out_data[32*lane +: 32] <= clear[lane] ? 32'd0 : rd_word[32*lane +: 32];
        out_port  <= clear[0] ? 3'd0  : PORT;
        out_len   <= clear[1] ? 12'd0 : frame_len;
        out_stamp <= clear[2] ? 32'd0 : frame_stamp;
    end

    // =====================================================================
    //  Frames that start while the port is held
    // =====================================================================
    // The MAC sees an SFD only when it was not cleared at the edge before
    // and loss_gate is low, so held_edge extends the hold by one edge and
    // every SFD that the MAC misses is counted here instead. rx_off keeps
    // the check quiet while PORT_ENABLE is clear.
    reg held_edge;
    reg line_idle;
    reg leading;

    always @(posedge rx_clk)
        held_edge <= rx_rst;

    always @(posedge rx_clk) begin
        if (rx_off) begin
            line_idle <= 1'b0;
            leading   <= 1'b0;
        end else begin
            line_idle <= !rx_dv;
            leading   <= rx_preamble && (leading || line_idle);
        end
    end

    wire held_start = (held_edge || loss_gate) && leading && rx_sfd;

    // =====================================================================
    //  Events into core_clk
    // =====================================================================
    wire good_core;
    wire fcs_core;
    wire rx_er_core;
    wire runt_core;
    wire oversize_core;
    wire overflow_core;
    wire truncated_core;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] toggle_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    atw_sync_pulse u_ev_sfd (
        .src_clk(rx_clk), .src_rst_keep(rx_keep), .src_pulse(mac_sfd),
        .src_toggle(toggle_unused[0]), .dst_clk(core_clk), .dst_rst(por_core),
        .dst_pulse(sfd_core)
    );
    atw_sync_pulse u_ev_good (
        .src_clk(rx_clk), .src_rst_keep(rx_keep), .src_pulse(mac_good),
        .src_toggle(toggle_unused[1]), .dst_clk(core_clk), .dst_rst(por_core),
        .dst_pulse(good_core)
    );
    atw_sync_pulse u_ev_fcs (
        .src_clk(rx_clk), .src_rst_keep(rx_keep), .src_pulse(mac_fcs_err),
        .src_toggle(toggle_unused[2]), .dst_clk(core_clk), .dst_rst(por_core),
        .dst_pulse(fcs_core)
    );
    atw_sync_pulse u_ev_rx_er (
        .src_clk(rx_clk), .src_rst_keep(rx_keep), .src_pulse(mac_rx_er),
        .src_toggle(toggle_unused[7]), .dst_clk(core_clk), .dst_rst(por_core),
        .dst_pulse(rx_er_core)
    );
    atw_sync_pulse u_ev_runt (
        .src_clk(rx_clk), .src_rst_keep(rx_keep), .src_pulse(mac_runt),
        .src_toggle(toggle_unused[3]), .dst_clk(core_clk), .dst_rst(por_core),
        .dst_pulse(runt_core)
    );
    atw_sync_pulse u_ev_oversize (
        .src_clk(rx_clk), .src_rst_keep(rx_keep), .src_pulse(mac_oversize),
        .src_toggle(toggle_unused[4]), .dst_clk(core_clk), .dst_rst(por_core),
        .dst_pulse(oversize_core)
    );
    atw_sync_pulse u_ev_overflow (
        .src_clk(rx_clk), .src_rst_keep(rx_keep), .src_pulse(mac_overflow | held_start),
        .src_toggle(toggle_unused[5]), .dst_clk(core_clk), .dst_rst(por_core),
        .dst_pulse(overflow_core)
    );
    atw_sync_pulse u_ev_truncated (
        .src_clk(rx_clk), .src_rst_keep(rx_keep), .src_pulse(mac_truncated),
        .src_toggle(toggle_unused[6]), .dst_clk(core_clk), .dst_rst(por_core),
        .dst_pulse(truncated_core)
    );

    // =====================================================================
    //  Frames cut by a port hold
    // =====================================================================
    // A frame is open from its SFD until its end event. When the port is
    // held, the check waits eight cycles so that any event already in the
    // synchronizers lands first.
    reg       open;
    reg       hold_last;
    reg [3:0] hold_wait;
    reg       cut;

    always @(posedge core_clk or posedge por_core) begin
        if (por_core) begin
            open      <= 1'b0;
            hold_last <= 1'b1;
            hold_wait <= 4'd0;
            cut       <= 1'b0;
        end else begin
            hold_last <= hold;
            cut       <= 1'b0;

            if (hold && !hold_last)
                hold_wait <= 4'd8;
            else if (hold_wait != 4'd0)
                hold_wait <= hold_wait - 4'd1;

            if (hold_wait == 4'd1 && open) begin
                cut  <= 1'b1;
                open <= 1'b0;
            end else if (sfd_core) begin
                open <= 1'b1;
            end else if (good_core | fcs_core | rx_er_core | runt_core |
                         oversize_core | overflow_core | truncated_core) begin
                open <= 1'b0;
            end
        end
    end

    // =====================================================================
    //  Committed frames lost to a core reset
    // =====================================================================
    // held counts frames whose good event has arrived and whose end has not
    // been sampled on the ingress bus. bus_end copies this port's share of
    // the bus eop register, with its reset, so the buffer's count takes a
    // frame over at the edge where this one lets it go. Both counts sample
    // their parts through two flops and take none from the cycle in which
    // stop rises, so an end caught by the reset stays counted here. Only
    // por_core clears held, because the good toggle that feeds it outlives
    // rst_core.
    reg       bus_end;
    reg [6:0] held;
    reg       stop;
    reg       stop_last;

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core)
            bus_end <= 1'b0;
        else
            bus_end <= out_eop;
    end

    wire end_sync;

    atw_sync_bits #(.WIDTH(1)) u_end (
        .clk(core_clk), .rst(por_core), .d(bus_end), .q(end_sync)
    );

    wire end_taken = end_sync && !stop;

    always @(posedge core_clk or posedge por_core) begin
        if (por_core) begin
            held       <= 7'd0;
            stop       <= 1'b0;
            stop_last  <= 1'b0;
            reset_lost <= 7'd0;
        end else begin
            stop      <= core_stopping;
            stop_last <= stop;
            if (stop_last && !stop) begin
                reset_lost <= held;
                held       <= {6'd0, good_core};
            end else begin
                held <= held + {6'd0, good_core} - {6'd0, end_taken};
            end
        end
    end

`ifndef SYNTHESIS
    // a good event this late in a reset would miss the count at its end
    reg [6:0] reset_cycles;

    always @(posedge core_clk or posedge por_core) begin
        if (por_core) begin
            reset_cycles <= 7'd0;
        end else begin
            reset_cycles <= !rst_core ? 7'd0 : (reset_cycles == 7'd127) ? 7'd127 : reset_cycles + 7'd1;
            if (good_core && reset_cycles >= 7'd16)
                $display("ERROR atw_rx_port %0d: good event %0d cycles into a core reset",
                         PORT, reset_cycles);
        end
    end
`endif

    assign ev_good      = good_core;
    assign ev_fcs_err   = fcs_core;
    assign ev_rx_er     = rx_er_core;
    assign ev_runt      = runt_core;
    assign ev_oversize  = oversize_core;
    assign ev_overflow  = overflow_core;
    assign ev_truncated = truncated_core | cut;

endmodule
