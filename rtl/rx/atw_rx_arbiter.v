// =============================================================================
//  atw_rx_arbiter.v   Round-robin ingress arbiter and SFD stamp table
// =============================================================================
module atw_rx_arbiter (
    input  wire          clk,
    input  wire          por,
    input  wire          rst,
    input  wire [31:0]   cycle_count,

    input  wire [7:0]    avail,
    input  wire [1023:0] rd_words,
    output wire [7:0]    rd_header,
    output wire [7:0]    rd_data,
    output wire [7:0]    consumed,

    input  wire [7:0]    sfd_pulse,
    input  wire [47:0]   sfd_slot,

    output reg           ing_valid,
    output reg           ing_sop,
    output reg           ing_eop,
    output reg  [3:0]    ing_mod,
    output reg  [127:0]  ing_data,
    output reg  [2:0]    ing_port,
    output reg  [11:0]   ing_len,
    output reg  [31:0]   ing_stamp
);

    // =====================================================================
    //  Stamp table
    // =====================================================================
    // Each SFD stamp waits in its own register until the port's turn, which
    // comes every eight cycles, and is written in the following cycle. SFDs
    // of one port are at least 13 rx cycles apart, longer than that wait.
    reg [7:0]  stamp_pending;
    reg [5:0]  stamp_slot  [0:7];
    reg [31:0] stamp_value [0:7];
    reg [2:0]  stamp_turn;
    integer    w;

    wire take = stamp_pending[stamp_turn];

    always @(posedge clk or posedge por) begin
        if (por) begin
            stamp_pending <= 8'd0;
            stamp_turn    <= 3'd0;
            for (w = 0; w < 8; w = w + 1) begin
                stamp_slot[w]  <= 6'd0;
                stamp_value[w] <= 32'd0;
            end
        end else begin
            stamp_turn <= stamp_turn + 3'd1;
            if (take)
                stamp_pending[stamp_turn] <= 1'b0;
            for (w = 0; w < 8; w = w + 1) begin
                if (sfd_pulse[w]) begin
                    stamp_pending[w] <= 1'b1;
                    stamp_slot[w]    <= sfd_slot[w*6 +: 6];
                    stamp_value[w]   <= cycle_count;
                end
            end
        end
    end

    reg         stamp_write;
    reg  [8:0]  stamp_write_addr;
    reg  [31:0] stamp_write_data;

    always @(posedge clk or posedge por) begin
        if (por) begin
            stamp_write      <= 1'b0;
            stamp_write_addr <= 9'd0;
            stamp_write_data <= 32'd0;
        end else begin
            stamp_write      <= take;
            stamp_write_addr <= {stamp_turn, stamp_slot[stamp_turn]};
            stamp_write_data <= stamp_value[stamp_turn];
        end
    end

    wire        stamp_read;
    wire [8:0]  stamp_read_addr;
    wire [31:0] stamp_read_data;

    // A slot is read for its frame long before the MAC can reuse it (at most
    // 63 stamps wait), so a read never meets a write of the same slot.
    atw_ram_sdp #(
        .WIDTH(32), .DEPTH(512), .ABITS(9), .OUTREG(0), .DISJOINT(1)
    ) u_stamps (
        .wr_clk  (clk),
        .wr_en   (stamp_write),
        .wr_addr (stamp_write_addr),
        .wr_data (stamp_write_data),
        .rd_clk  (clk),
        .rd_en   (stamp_read),
        .rd_addr (stamp_read_addr),
        .rd_data (stamp_read_data)
    );

    // =====================================================================
    //  Port choice
    // =====================================================================
    reg  [2:0] last_port;
    reg  [2:0] pick;
    reg  [2:0] offer;
    integer    m;

    always @(*) begin
        pick = 3'd0;
        for (m = 8; m >= 1; m = m - 1) begin
            offer = last_port + m[2:0];
            if (avail[offer])
                pick = offer;
        end
    end

    // =====================================================================
    //  Read issue
    // =====================================================================
    // A frame is read as its header word and then its data words, one RAM
    // read per cycle. The read strobes are registered, so a read is decided
    // one cycle ahead. The word count arrives three cycles after the header
    // is decided, which is safe because every good frame has at least four
    // data words.
    reg        busy;
    reg [2:0]  port;
    reg [7:0]  issued;
    reg [7:0]  total;
    reg        total_known;

    wire start = !busy && (avail != 8'd0);
    wire last  = busy && total_known && (issued + 8'd1 == total);

    reg [7:0]  header_strobe;
    reg [7:0]  data_strobe;

    assign rd_header = header_strobe;
    assign rd_data   = data_strobe;

    // read pipeline tags, tag0 in the RAM read cycle
    reg        tag0_valid, tag0_header, tag0_first, tag0_last;
    reg [2:0]  tag0_port;
    reg        tag1_valid, tag1_header, tag1_first, tag1_last;
    reg [2:0]  tag1_port;
    reg        tag2_valid, tag2_header, tag2_first, tag2_last;
    reg [2:0]  tag2_port;

    wire [127:0] word = rd_words[tag2_port*128 +: 128];
    wire         header_here  = tag2_valid && tag2_header;
    wire [11:0]  header_len   = word[11:0];
    wire [7:0]   header_words = header_len[11:4] + {7'd0, header_len[3:0] != 4'd0};

    assign consumed        = header_here ? (8'd1 << tag2_port) : 8'd0;
    assign stamp_read      = header_here;
    assign stamp_read_addr = {tag2_port, word[21:16]};

    reg [11:0] next_len;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            busy          <= 1'b0;
            port          <= 3'd0;
            last_port     <= 3'd7;
            issued        <= 8'd0;
            total         <= 8'd0;
            total_known   <= 1'b0;
            header_strobe <= 8'd0;
            data_strobe   <= 8'd0;
            tag0_valid    <= 1'b0;
            tag0_header   <= 1'b0;
            tag0_first    <= 1'b0;
            tag0_last     <= 1'b0;
            tag0_port     <= 3'd0;
            tag1_valid    <= 1'b0;
            tag1_header   <= 1'b0;
            tag1_first    <= 1'b0;
            tag1_last     <= 1'b0;
            tag1_port     <= 3'd0;
            tag2_valid    <= 1'b0;
            tag2_header   <= 1'b0;
            tag2_first    <= 1'b0;
            tag2_last     <= 1'b0;
            tag2_port     <= 3'd0;
            next_len      <= 12'd0;
            ing_valid     <= 1'b0;
            ing_sop       <= 1'b0;
            ing_eop       <= 1'b0;
            ing_mod       <= 4'd0;
            ing_data      <= 128'd0;
            ing_port      <= 3'd0;
            ing_len       <= 12'd0;
            ing_stamp     <= 32'd0;
        end else begin
            // decide
            if (start) begin
                busy        <= 1'b1;
                port        <= pick;
                last_port   <= pick;
                issued      <= 8'd0;
                total_known <= 1'b0;
            end else if (busy) begin
                issued <= issued + 8'd1;
                if (last)
                    busy <= 1'b0;
            end

            header_strobe <= start ? (8'd1 << pick) : 8'd0;
            data_strobe   <= busy  ? (8'd1 << port) : 8'd0;

            tag0_valid  <= start || busy;
            tag0_header <= start;
            tag0_first  <= busy && issued == 8'd0;
            tag0_last   <= last;
            tag0_port   <= start ? pick : port;

            tag1_valid  <= tag0_valid;
            tag1_header <= tag0_header;
            tag1_first  <= tag0_first;
            tag1_last   <= tag0_last;
            tag1_port   <= tag0_port;

            tag2_valid  <= tag1_valid;
            tag2_header <= tag1_header;
            tag2_first  <= tag1_first;
            tag2_last   <= tag1_last;
            tag2_port   <= tag1_port;

            // header arrives
            if (header_here) begin
                total       <= header_words;
                total_known <= 1'b1;
                next_len    <= header_len;
            end

            // bus
            ing_valid <= tag2_valid && !tag2_header;
            ing_sop   <= tag2_valid && !tag2_header && tag2_first;
            ing_eop   <= tag2_valid && !tag2_header && tag2_last;
            if (tag2_valid && !tag2_header)
                ing_data <= word;
            if (tag2_valid && !tag2_header && tag2_first) begin
                ing_port  <= tag2_port;
                ing_len   <= next_len;
                ing_mod   <= next_len[3:0];
                ing_stamp <= stamp_read_data;
            end
        end
    end

endmodule
