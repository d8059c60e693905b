// =============================================================================
//  atw_buf_freelist.v   Cell free list and frame reference counts
// =============================================================================
module atw_buf_freelist (
    input  wire        clk,
    input  wire        rst,
    output reg         ready,

    // allocation queue, write side
    input  wire        alloc_ready,
    output wire        alloc_push,
    output wire [10:0] alloc_cell,

    // release queue, read side
    input  wire        msg_valid,
    input  wire [34:0] msg_data,
    output wire        msg_take,

    // link writes, shared with the core-side copy
    output wire        link_wr_en,
    output wire [10:0] link_wr_addr,
    output wire [10:0] link_wr_data,

    output reg  [11:0] freed_gray,
    output reg         error
);

    localparam [1:0] OP_SET  = 2'd0;
    localparam [1:0] OP_DEC  = 2'd1;
    localparam [1:0] OP_FREE = 2'd2;

    localparam [10:0] LAST_CELL = 11'd1535;

    // ---------------------------------------------------------------------
    //  State
    // ---------------------------------------------------------------------
    reg        rebuilding;
    reg [10:0] sweep;
    reg [10:0] head;
    reg [10:0] tail;
    reg        pop_wait;
    reg        dec_pending;
    reg [32:4] dec_msg;
    reg [11:0] backlog;
    reg [11:0] freed;

    wire [1:0]  msg_op     = msg_data[34:33];
    wire [10:0] msg_head   = msg_data[32:22];
    wire [10:0] msg_tail   = msg_data[21:11];
    wire [6:0]  msg_ncells = msg_data[10:4];
    wire [3:0]  msg_count  = msg_data[3:0];

    wire [10:0] dec_head   = dec_msg[32:22];
    wire [10:0] dec_tail   = dec_msg[21:11];
    wire [6:0]  dec_ncells = dec_msg[10:4];

    // ---------------------------------------------------------------------
    //  Link RAM, free-list copy
    // ---------------------------------------------------------------------
    wire [10:0] link_next;

    atw_ram_sdp #(.WIDTH(11), .DEPTH(2048), .ABITS(11)) u_link (
        .wr_clk  (clk),
        .wr_en   (link_wr_en),
        .wr_addr (link_wr_addr),
        .wr_data (link_wr_data),
        .rd_clk  (clk),
        .rd_rst  (1'b0),
        .rd_en   (alloc_push),
        .rd_addr (head),
        .rd_data (link_next)
    );

    // ---------------------------------------------------------------------
    //  Reference counts
    // ---------------------------------------------------------------------
    reg [3:0] refcount [0:2047];
    reg [3:0] refcount_q;

    wire        idle_msg   = ready && !dec_pending && msg_valid;
    wire        dec_issue  = idle_msg && (msg_op == OP_DEC);
    wire        dec_last   = dec_pending && (refcount_q == 4'd1);

    reg         rc_wr_en;
    reg  [10:0] rc_wr_addr;
    reg  [3:0]  rc_wr_data;

    always @(*) begin
        rc_wr_en   = 1'b0;
        rc_wr_addr = sweep;
        rc_wr_data = 4'd0;
        if (rebuilding) begin
            rc_wr_en = 1'b1;
        end else if (dec_pending) begin
            rc_wr_en   = 1'b1;
            rc_wr_addr = dec_head;
            rc_wr_data = (refcount_q == 4'd0) ? 4'd0 : refcount_q - 4'd1;
        end else if (idle_msg && msg_op == OP_SET) begin
            rc_wr_en   = 1'b1;
            rc_wr_addr = msg_head;
            rc_wr_data = msg_count;
        end
    end

    always @(posedge clk)
        if (rc_wr_en)
            refcount[rc_wr_addr] <= rc_wr_data;

    always @(posedge clk)
        if (dec_issue)
            refcount_q <= refcount[msg_head];

    // ---------------------------------------------------------------------
    //  Splice and link writes
    // ---------------------------------------------------------------------
    wire splice_free = idle_msg && (msg_op == OP_FREE);
    wire splice      = splice_free || dec_last;

    wire [10:0] splice_head   = dec_pending ? dec_head   : msg_head;
    wire [10:0] splice_tail   = dec_pending ? dec_tail   : msg_tail;
    wire [6:0]  splice_ncells = dec_pending ? dec_ncells : msg_ncells;

    assign link_wr_en   = rebuilding || splice;
    assign link_wr_addr = rebuilding ? sweep : tail;
    assign link_wr_data = rebuilding ? sweep + 11'd1 : splice_head;

    assign msg_take = idle_msg;

    // ---------------------------------------------------------------------
    //  Allocation
    // ---------------------------------------------------------------------
    // The tail cell is never handed out, so a splice always has a free cell
    // to link from and never writes the link that a pop is reading.
    assign alloc_push = ready && !pop_wait && (head != tail) && alloc_ready;
    assign alloc_cell = head;

    // ---------------------------------------------------------------------
    //  Sequencing
    // ---------------------------------------------------------------------
    wire        count_step = (backlog != 12'd0);
    wire [11:0] freed_next = freed + {11'd0, count_step};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ready       <= 1'b0;
            rebuilding  <= 1'b1;
            sweep       <= 11'd0;
            head        <= 11'd0;
            tail        <= 11'd0;
            pop_wait    <= 1'b0;
            dec_pending <= 1'b0;
            dec_msg     <= 29'd0;
            backlog     <= 12'd0;
            freed       <= 12'd0;
            freed_gray  <= 12'd0;
            error       <= 1'b0;
        end else begin
            // rebuild sweep
            if (rebuilding) begin
                sweep <= sweep + 11'd1;
                if (sweep == LAST_CELL) begin
                    rebuilding <= 1'b0;
                    ready      <= 1'b1;
                    head       <= 11'd0;
                    tail       <= LAST_CELL;
                end
            end

            // pop
            pop_wait <= alloc_push;
            if (pop_wait)
                head <= link_next;

            // messages
            if (dec_issue) begin
                dec_pending <= 1'b1;
                dec_msg     <= msg_data[32:4];
            end
            if (dec_pending) begin
                dec_pending <= 1'b0;
                if (refcount_q == 4'd0)
                    error <= 1'b1;
            end
            if (splice)
                tail <= splice_tail;

            // returned-cell counter, one step per cycle
            backlog    <= backlog + (splice ? {5'd0, splice_ncells} : 12'd0)
                                  - {11'd0, count_step};
            freed      <= freed_next;
            freed_gray <= freed_next ^ (freed_next >> 1);
        end
    end

endmodule
