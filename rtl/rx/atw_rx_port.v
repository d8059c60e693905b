// =============================================================================
//  atw_rx_port.v   One receive port with its packet FIFO
// =============================================================================
module atw_rx_port #(
    parameter DELAY_TAPS = 64
) (
    input  wire         rgmii_rxc,
    input  wire         rgmii_rx_ctl,
    input  wire [3:0]   rgmii_rxd,

    input  wire         core_clk,
    input  wire         por_core,
    input  wire         rst_core,
    input  wire         port_enable,

    input  wire         rd_header,
    input  wire         rd_data,
    input  wire         consumed,
    output reg          avail,
    output wire [127:0] rd_word,

    output reg          sfd_pulse,
    output reg  [5:0]   sfd_slot,

    output wire         ev_good,
    output wire         ev_fcs_err,
    output wire         ev_runt,
    output wire         ev_oversize,
    output wire         ev_overflow,
    output wire         ev_truncated,
    output wire         clk_present
);

    wire rx_clk = rgmii_rxc;

    // =====================================================================
    //  Port hold and resets
    // =====================================================================
    /* verilator lint_off SYNCASYNCNET */
    reg  hold;
    /* verilator lint_on SYNCASYNCNET */

    always @(posedge core_clk or posedge por_core) begin
        if (por_core)
            hold <= 1'b1;
        else
            hold <= !port_enable || !clk_present;
    end

    wire rx_rst;
    wire rx_keep;
    /* verilator lint_off SYNCASYNCNET */
    wire rx_flush;
    /* verilator lint_on SYNCASYNCNET */

    atw_reset_sync u_rst_hold  (.clk(rx_clk), .rst_in(hold),     .rst_out(rx_rst));
    atw_reset_sync u_rst_keep  (.clk(rx_clk), .rst_in(por_core), .rst_out(rx_keep));
    atw_reset_sync u_rst_flush (.clk(rx_clk), .rst_in(rst_core), .rst_out(rx_flush));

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
        .present(clk_present)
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
    wire         ram_wr_en;
    wire [8:0]   ram_wr_addr;
    wire [127:0] ram_wr_data;
    wire [6:0]   commit_gray;
    wire [5:0]   frame_index;
    wire         mac_sfd;
    wire         mac_good;
    wire         mac_fcs_err;
    wire         mac_runt;
    wire         mac_oversize;
    wire         mac_overflow;
    wire         mac_truncated;

    atw_rx_mac u_mac (
        .clk           (rx_clk),
        .rst           (rx_rst),
        .rst_keep      (rx_keep),
        .rst_flush     (rx_flush),
        .rx_dv         (rx_dv),
        .rx_er         (rx_er),
        .rx_byte       (rx_byte),
        .rx_preamble   (rx_preamble),
        .rx_sfd        (rx_sfd),
        .write_ok      (write_ok),
        .read_gray     (read_gray_rx),
        .consumed_gray (consumed_gray_rx),
        .ram_wr_en     (ram_wr_en),
        .ram_wr_addr   (ram_wr_addr),
        .ram_wr_data   (ram_wr_data),
        .commit_gray   (commit_gray),
        .frame_index   (frame_index),
        .ev_sfd        (mac_sfd),
        .ev_good       (mac_good),
        .ev_fcs_err    (mac_fcs_err),
        .ev_runt       (mac_runt),
        .ev_oversize   (mac_oversize),
        .ev_overflow   (mac_overflow),
        .ev_truncated  (mac_truncated)
    );

    // =====================================================================
    //  Packet FIFO storage
    // =====================================================================
    reg [9:0] read_ptr;

    atw_ram_sdp #(
        .WIDTH(128), .DEPTH(512), .ABITS(9), .OUTREG(1)
    ) u_ram (
        .wr_clk  (rx_clk),
        .wr_en   (ram_wr_en),
        .wr_addr (ram_wr_addr),
        .wr_data (ram_wr_data),
        .rd_clk  (core_clk),
        .rd_en   (rd_header | rd_data),
        .rd_addr (read_ptr[8:0]),
        .rd_data (rd_word)
    );

    // =====================================================================
    //  Pointer crossings
    // =====================================================================
    reg  [9:0] read_gray;
    reg  [6:0] consumed_count;
    reg  [6:0] consumed_gray;
    wire [6:0] commit_gray_core;

    atw_sync_bits #(.WIDTH(10)) u_sync_read (
        .clk(rx_clk), .rst(rx_flush), .d(read_gray), .q(read_gray_rx)
    );

    atw_sync_bits #(.WIDTH(7)) u_sync_consumed (
        .clk(rx_clk), .rst(rx_flush), .d(consumed_gray), .q(consumed_gray_rx)
    );

    atw_sync_bits #(.WIDTH(7)) u_sync_commit (
        .clk(core_clk), .rst(rst_core), .d(commit_gray), .q(commit_gray_core)
    );

    // =====================================================================
    //  Read side
    // =====================================================================
    reg  [6:0] committed;
    reg  [6:0] started;
    reg  [6:0] commit_bin;
    integer    b;

    always @(*) begin
        for (b = 0; b < 7; b = b + 1)
            commit_bin[b] = ^(commit_gray_core >> b);
    end

    wire [9:0] read_ptr_next      = read_ptr + 10'd1;
    wire [6:0] consumed_count_next = consumed_count + 7'd1;

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            committed      <= 7'd0;
            started        <= 7'd0;
            avail          <= 1'b0;
            read_ptr       <= 10'd0;
            read_gray      <= 10'd0;
            consumed_count <= 7'd0;
            consumed_gray  <= 7'd0;
        end else begin
            committed <= commit_bin;

            if (rd_header)
                started <= started + 7'd1;
            avail <= (committed != (rd_header ? started + 7'd1 : started));

            if (rd_header || rd_data) begin
                read_ptr  <= read_ptr_next;
                read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
            end

            if (consumed) begin
                consumed_count <= consumed_count_next;
                consumed_gray  <= consumed_count_next ^ (consumed_count_next >> 1);
            end
        end
    end

    // =====================================================================
    //  Events into core_clk
    // =====================================================================
    wire sfd_core;
    wire good_core;
    wire fcs_core;
    wire runt_core;
    wire oversize_core;
    wire overflow_core;
    wire truncated_core;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [6:0] toggle_unused;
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
        .src_clk(rx_clk), .src_rst_keep(rx_keep), .src_pulse(mac_overflow),
        .src_toggle(toggle_unused[5]), .dst_clk(core_clk), .dst_rst(por_core),
        .dst_pulse(overflow_core)
    );
    atw_sync_pulse u_ev_truncated (
        .src_clk(rx_clk), .src_rst_keep(rx_keep), .src_pulse(mac_truncated),
        .src_toggle(toggle_unused[6]), .dst_clk(core_clk), .dst_rst(por_core),
        .dst_pulse(truncated_core)
    );

    // SFD slot
    // frame_index is held from its SFD until the frame commits, at least 60
    // rx cycles, so it is sampled directly when the SFD toggle arrives.
    always @(posedge core_clk or posedge por_core) begin
        if (por_core) begin
            sfd_pulse <= 1'b0;
            sfd_slot  <= 6'd0;
        end else begin
            sfd_pulse <= sfd_core;
            if (sfd_core)
                sfd_slot <= frame_index;
        end
    end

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
            end else if (good_core | fcs_core | runt_core | oversize_core |
                         overflow_core | truncated_core) begin
                open <= 1'b0;
            end
        end
    end

    assign ev_good      = good_core;
    assign ev_fcs_err   = fcs_core;
    assign ev_runt      = runt_core;
    assign ev_oversize  = oversize_core;
    assign ev_overflow  = overflow_core;
    assign ev_truncated = truncated_core | cut;

endmodule
