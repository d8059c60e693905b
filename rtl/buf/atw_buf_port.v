// =============================================================================
//  atw_buf_port.v   Class queues, scheduler and frame reader
// =============================================================================
module atw_buf_port (
    input  wire         clk,
    input  wire         por,
    // also read by the scheduler's simulation check
    /* verilator lint_off SYNCASYNCNET */
    input  wire         rst,
    /* verilator lint_on SYNCASYNCNET */
    input  wire         stopping,
    input  wire         flush,

    input  wire [11:0]  quantum0,
    input  wire [11:0]  quantum1,
    input  wire [11:0]  quantum2,

    // enqueue from admission
    input  wire         enq,
    input  wire [1:0]   enq_class,
    input  wire [65:0]  enq_entry,
    output reg  [10:0]  port_cells,
    output wire [3:0]   class_full,

    // egress descriptor
    input  wire         eg_req,
    output wire         eg_desc_valid,
    output wire         eg_none,
    output reg  [11:0]  eg_len,
    output reg  [1:0]   eg_class,
    output reg  [2:0]   eg_in_port,
    output reg  [31:0]  eg_stamp,
    output reg  [15:0]  eg_qdepth,
    output reg  [10:0]  eg_head,

    // egress words
    output wire         eg_valid,
    input  wire         eg_ready,
    output wire         eg_sop,
    output wire         eg_eop,
    output wire [3:0]   eg_mod,
    output wire [127:0] eg_data,
    output wire         eg_perr,

    // buffer read request
    output wire         rd_req,
    output wire [12:0]  rd_addr,
    output wire         rd_link,
    output wire         rd_eop,
    input  wire         rd_grant,

    // buffer read return
    input  wire         ret_valid,
    input  wire [127:0] ret_data,
    input  wire         ret_perr,
    input  wire         ret_eop,
    input  wire         link_valid,
    input  wire [10:0]  link_data,

    // release message
    output reg          msg_valid,
    output reg  [30:0]  msg,
    input  wire         msg_take,

    // copies discarded by a flush or a reset
    output reg          ev_flushed,
    output reg  [9:0]   ev_flushed_copies
);

    localparam [1:0] OP_DEC   = 2'd1;
    localparam [1:0] OP_FREE  = 2'd2;

    localparam [2:0] S_IDLE   = 3'd0;
    localparam [2:0] S_SCHED  = 3'd1;
    localparam [2:0] S_DEQ    = 3'd2;
    localparam [2:0] S_STREAM = 3'd3;
    localparam [2:0] S_POISON = 3'd4;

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

    integer c0, c2, c3;

    // The flush is registered here because it reaches every port from one
    // synchronizer. It lasts for the whole free-list rebuild, so a cycle of
    // delay costs nothing. The keep stops yosys from merging the eight port
    // copies back into one register.
    reg flush_r;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            flush_r <= 1'b1;
        else
            flush_r <= flush;

    // enqueue registered at the port, for the same reasons
    reg         enq_r;
    reg  [1:0]  enq_class_r;
    reg  [65:0] enq_entry_r;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst) begin
            enq_r       <= 1'b0;
            enq_class_r <= 2'd0;
            enq_entry_r <= 66'd0;
        end else begin
            enq_r       <= enq;
            enq_class_r <= enq_class;
            enq_entry_r <= enq_entry;
        end

    // ---------------------------------------------------------------------
    //  Queue RAM, four classes of 128 entries
    // ---------------------------------------------------------------------
    reg  [6:0]  wr_ptr [0:3];
    reg  [6:0]  rd_ptr [0:3];
    reg  [7:0]  in_ram [0:3];
    reg  [7:0]  frames [0:3];
    reg  [3:0]  in_ram_nz;
    reg  [3:0]  frames_nz;
    reg  [3:0]  full;
    reg  [7:0]  in_ram_next [0:3];
    reg  [7:0]  frames_next [0:3];
    reg  [3:0]  frames_left;
    reg  [3:0]  in_ram_left;
    reg  [11:0] head_len [0:2];
    reg  [3:0]  cache_valid;
    reg  [10:0] class_cells [0:3];
    reg         fill_busy;
    reg  [1:0]  fill_class;

    wire [65:0] ram_q;
    reg         fill_start;
    reg  [1:0]  fill_pick;
    reg         fill_go;

    // A class holds at most 128 frames, counting its head entry. The counts
    // and their flags are registered to keep the scheduler decision short.
    assign class_full = full;

    // enqueue and head fill never meet on one entry
    atw_buf_ram #(.WIDTH(66), .DEPTH(512), .ABITS(9)) u_queue (
        .clk     (clk),
        .wr_en   (enq_r),
        .wr_addr ({enq_class_r, wr_ptr[enq_class_r]}),
        .wr_data (enq_entry_r),
        .rd_en   (fill_go),
        .rd_addr ({fill_class, rd_ptr[fill_class]}),
        .rd_data (ram_q)
    );

    // Head fill, lowest class first. The class is picked from registers and
    // the RAM is read in the next cycle, so a fill takes three cycles.
    always @(*) begin
        fill_start = 1'b0;
        fill_pick  = 2'd0;
        for (c0 = 3; c0 >= 0; c0 = c0 - 1)
            if (!cache_valid[c0] && in_ram_nz[c0]) begin
                fill_start = !fill_go && !fill_busy && !flush_r;
                fill_pick  = c0[1:0];
            end
    end

    // ---------------------------------------------------------------------
    //  Quantum scaling
    // ---------------------------------------------------------------------
    // The three quanta are scaled by one power of two, the smallest that
    // lifts each of them to 1,024 bytes or more, so that a decision needs at
    // most seven visits for any register value. One factor for all three
    // keeps their ratio. A quantum of zero is taken as one byte.
    integer     c1, c4;
    reg  [3:0]  scale;
    reg  [11:0] quantum_nonzero [0:2];
    reg  [21:0] quantum_scaled  [0:2];

    // s is the largest j for which a quantum is below 2^(11 - j). The test
    // is written on the upper bits, because yosys built the compare with a
    // shifted one as a subtractor.
    always @(posedge clk or posedge rst)
        if (rst) begin
            scale <= 4'd0;
            for (c1 = 0; c1 < 3; c1 = c1 + 1)
                quantum_nonzero[c1] <= 12'd1536;
        end else begin
            scale <= 4'd0;
            for (c1 = 1; c1 <= 10; c1 = c1 + 1)
                if ((quantum0 >> (11 - c1)) == 12'd0 || (quantum1 >> (11 - c1)) == 12'd0 ||
                    (quantum2 >> (11 - c1)) == 12'd0)
                    scale <= c1[3:0];
            quantum_nonzero[0] <= (quantum0 == 12'd0) ? 12'd1 : quantum0;
            quantum_nonzero[1] <= (quantum1 == 12'd0) ? 12'd1 : quantum1;
            quantum_nonzero[2] <= (quantum2 == 12'd0) ? 12'd1 : quantum2;
        end

    // The scaled quanta are kept in every port, next to the deficit adder.
    // The keep stops yosys from merging the eight copies into one.
    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst) begin
            for (c4 = 0; c4 < 3; c4 = c4 + 1)
                quantum_scaled[c4] <= 22'd1536;
        end else begin
            for (c4 = 0; c4 < 3; c4 = c4 + 1)
                quantum_scaled[c4] <= {10'd0, quantum_nonzero[c4]} << scale;
        end

    // ---------------------------------------------------------------------
    //  Scheduler
    // ---------------------------------------------------------------------
    reg  [2:0]  state;
    reg  [1:0]  deq_class;
    reg         req_held;
    reg         desc_pulse;
    reg         none_pulse;
    reg  [2:0]  rr_hot;
    reg  [22:0] deficit [0:2];

    wire [3:0]  nonempty = frames_nz;

    // A class takes part once its head entry is in place. The pointer passes
    // over the others in the same cycle, so a visit never lands on an empty
    // class or waits on a refill, which keeps the visit bound whatever the
    // enqueue timing.
    integer     c5;
    wire [3:0]  head_ready = nonempty & cache_valid;
    reg  [2:0]  visit;

    always @(*)
        for (c5 = 0; c5 < 3; c5 = c5 + 1)
            visit[c5] = head_ready[c5] &&
                        (rr_hot[c5] ||
                         rr_hot[(c5 + 2) % 3] && !head_ready[(c5 + 2) % 3] ||
                         rr_hot[(c5 + 1) % 3] && !head_ready[(c5 + 1) % 3] && !head_ready[(c5 + 2) % 3]);

    wire [1:0]  visit_class = {visit[2], visit[1]};

    // Every class forms both of its deficit steps from its own registers,
    // and the visit only picks one, so that no multiplexer lies in front of
    // an adder. The decision compares every class at once in the same way.
    // A deficit with any of bits 22:12 set covers every frame, so each
    // compare is 12 bits wide.
    integer     c6;
    reg  [22:0] deficit_served [0:2];
    reg  [22:0] deficit_added  [0:2];
    reg  [2:0]  deficit_high;
    reg  [2:0]  covers_low;

    always @(*)
        for (c6 = 0; c6 < 3; c6 = c6 + 1) begin
            deficit_served[c6] = deficit[c6] - {11'd0, head_len[c6]};
            deficit_added[c6]  = deficit[c6] + {1'b0, quantum_scaled[c6]};
            deficit_high[c6]   = deficit[c6][22:12] != 11'd0;
            covers_low[c6]     = deficit[c6][11:0] >= head_len[c6];
        end

    wire        sched_on    = (state == S_SCHED) && !flush_r;
    wire        drr_turn    = sched_on && !head_ready[3];
    wire [2:0]  fits        = deficit_high | covers_low;
    wire [2:0]  head_fits   = visit & fits;
    wire [2:0]  head_short  = visit & ~fits;

    // eg_none when every queue is empty, else class 3 first once its head is in
    wire        answer_none = (state == S_SCHED) && (flush_r || nonempty == 4'd0);
    wire [3:0]  serve_hit   = {sched_on && head_ready[3], {3{drr_turn}} & head_fits};
    wire        serve       = serve_hit != 4'd0;
    wire [1:0]  serve_class = head_ready[3] ? 2'd3 : visit_class;

    // A visit steps the deficit of its class. The pointer stays on a served
    // class and moves past any other.
    wire [2:0]  drr_visits  = {3{drr_turn}} & visit;
    wire        drr_step    = drr_turn && head_short != 3'd0;

    // The head entries are kept in distributed RAM, which gives the dequeue
    // its class select for free. The lengths that the scheduler compares are
    // also kept in registers.
    reg  [65:0] head_ram [0:3];

    always @(posedge clk)
        if (fill_busy && !flush_r)
            head_ram[fill_class] <= ram_q;

    // the frame is taken in the cycle after the decision, from a registered class
    wire [65:0] served     = head_ram[deq_class];
    wire        deq        = (state == S_DEQ) && !flush_r;

`ifndef SYNTHESIS
    // scheduler registers
    // After the first reset the pointer must stay one-hot, and each RAM
    // entry flag must match its count.
    reg     reset_seen;
    integer c7;

    initial reset_seen = 1'b0;

    always @(posedge rst)
        reset_seen <= 1'b1;

    always @(posedge clk)
        if (reset_seen && !rst) begin
            if (rr_hot != 3'b001 && rr_hot != 3'b010 && rr_hot != 3'b100)
                $fatal(1, "atw_buffer: DRR pointer %b not one-hot", rr_hot);
            for (c7 = 0; c7 < 4; c7 = c7 + 1)
                if (in_ram_nz[c7] != (in_ram[c7] != 8'd0))
                    $fatal(1, "atw_buffer: class %0d RAM entry flag %b with %0d entries", c7, in_ram_nz[c7], in_ram[c7]);
        end
`endif

    wire [11:0] served_len = served[22:11];

    wire [6:0] enq_cells       = enq_entry_r[64:58];
    wire [6:0] out_cells       = served[64:58];

    // ---------------------------------------------------------------------
    //  Answer to the egress port
    // ---------------------------------------------------------------------
    wire reader_held;

`ifndef SYNTHESIS
    // worst descriptor timing
    // The plusarg atw_worst_grant holds every answer until its bound after
    // eg_req, 17 cycles for a descriptor and 16 for eg_none, and the reader
    // does not request before its descriptor is out. The decision itself
    // is made as usual. A later answer, or one in a flush, is not held.
    // atw_answer_bound holds the answers alone and leaves the arbiter's
    // spare grants in place, as for a port that reads alone.
    reg       worst_grant;
    reg [4:0] request_age;
    reg       desc_waiting;
    reg       none_waiting;

    initial worst_grant = $test$plusargs("atw_worst_grant") || $test$plusargs("atw_answer_bound");

    wire desc_due = (desc_pulse || desc_waiting) && (request_age >= 5'd17 || flush_r);
    wire none_due = (none_pulse || none_waiting) && (request_age >= 5'd16 || flush_r);

    always @(posedge clk or posedge rst)
        if (rst) begin
            request_age  <= 5'd0;
            desc_waiting <= 1'b0;
            none_waiting <= 1'b0;
        end else begin
            if (eg_req)
                request_age <= 5'd1;
            else if (request_age != 5'd0 && request_age != 5'd31)
                request_age <= request_age + 5'd1;
            desc_waiting <= (desc_pulse || desc_waiting) && !desc_due;
            none_waiting <= (none_pulse || none_waiting) && !none_due;
        end

    assign eg_desc_valid = worst_grant ? desc_due : desc_pulse;
    assign eg_none       = worst_grant ? none_due : none_pulse;
    assign reader_held   = worst_grant && (desc_pulse || desc_waiting) && !desc_due;
`else
    assign eg_desc_valid = desc_pulse;
    assign eg_none       = none_pulse;
    assign reader_held   = 1'b0;
`endif

    // ---------------------------------------------------------------------
    //  Reader state
    // ---------------------------------------------------------------------
    reg  [10:0] frame_head;
    reg         frame_shared;
    reg  [3:0]  frame_mod;
    reg  [8:0]  words_to_go;
    reg  [1:0]  offset;
    reg         first_word;
    reg  [10:0] cur_cell;
    reg  [10:0] next_cell;
    reg         next_valid;
    reg  [3:0]  inflight;
    reg         tail_pending;

    reg  [6:0]  frame_cells;

    // the count is checked against committed by the testbench only
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]  fifo_count;
    wire        fifo_full;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        fifo_empty;

    // The position flags are kept in registers, updated with the word count,
    // so that no adder sits between the word count and a request or release.
    reg         words_left;
    reg         last_word;
    reg         link_left;
    wire        more_words = words_left;
    wire        is_last    = last_word;
    wire        new_cell   = (offset == 2'd0) && !first_word;
    wire [10:0] word_cell  = new_cell ? next_cell : cur_cell;
    // Words granted or poisoned and not yet taken from the output FIFO, the
    // sum of the FIFO count and inflight, kept as its own counter so that
    // no subtractor sits in front of the request.
    reg  [4:0]  committed;

    assign rd_req  = (state == S_STREAM) && more_words && !flush_r &&
                     (committed < 5'd8) && (!new_cell || next_valid) &&
                     !(is_last && msg_valid) && !reader_held;
    assign rd_addr = {word_cell, offset};
    assign rd_link = (offset == 2'd0) && link_left;
    assign rd_eop  = is_last;

    // The grant is registered here rather than taken from the arbiter, which
    // keeps its register next to the reader state it enables. It answers the
    // request of two cycles earlier, which the reader still holds. The keep
    // stops yosys from merging it with the arbiter's own copy.
    reg  grant;
    reg  [1:0] req_history;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            grant <= 1'b0;
        else
            grant <= rd_grant;

    // Poisoned words replace the rest of a frame cut by a flush_r. No grant
    // can arrive while req_history is clear, so the grant is left out here.
    // With no word in flight, committed is the FIFO count, so its compare
    // stands for the full flag and keeps the FIFO pointers off this enable.
    wire poison_push = (state == S_POISON) && more_words &&
                       (req_history == 2'b00) && (inflight == 4'd0) && (committed < 5'd8);
    wire word_in     = grant || poison_push;
    wire word_out    = eg_ready && !fifo_empty;

    // ---------------------------------------------------------------------
    //  Output FIFO
    // ---------------------------------------------------------------------
    // A poisoned word carries whatever is on the return bus, flagged bad.
    wire [1:0]   fifo_flags = poison_push ? {1'b1, is_last} : {ret_perr, ret_eop};
    wire [129:0] fifo_in    = {fifo_flags, ret_data};
    wire [129:0] fifo_out;

    atw_buf_fifo #(.WIDTH(130), .ABITS(3)) u_out (
        .clk       (clk),
        .rst       (rst),
        .clear     (1'b0),
        .push      (ret_valid || poison_push),
        .push_data (fifo_in),
        .pop       (eg_ready),
        .head      (fifo_out),
        .empty     (fifo_empty),
        .full      (fifo_full),
        .count     (fifo_count)
    );

    // The FIFO only ever holds words of one frame, because the next
    // descriptor waits for the last word to be taken. The start flag and
    // the frame's mod are therefore kept in registers and not stored.
    reg out_first;

    always @(posedge clk or posedge rst)
        if (rst)
            out_first <= 1'b1;
        else if (word_out)
            out_first <= eg_eop;

    assign eg_valid = !fifo_empty;
    assign eg_data  = fifo_out[127:0];
    assign eg_sop   = out_first;
    assign eg_eop   = fifo_out[128];
    assign eg_mod   = frame_mod;
    assign eg_perr  = fifo_out[129];

    // ---------------------------------------------------------------------
    //  Discarded copies
    // ---------------------------------------------------------------------
    // queued mirrors the sum of the four class counts. A flush reports the
    // copies it clears, and an enqueue that it meets. reset_loss holds what a
    // reset after an edge would discard (the queues, the enqueue register
    // and a descriptor on its way to the egress port). Both are sampled
    // through two flops, and from the cycle in which stop rises nothing more
    // is taken, so a sample from after the start of a core reset is never
    // used. reset_loss is reported when stop falls. Only por clears these
    // registers.
    reg  [9:0] queued;
    reg  [9:0] reset_loss;
    reg        stop;
    reg        stop_last;

    wire [9:0] flush_loss = queued + {9'd0, enq_r};

    // The report is decided without the sum, which never wraps, so that
    // the adder stays off the enables of the report registers.
    wire       flush_any  = enq_r || queued != 10'd0;

    wire [20:0] loss_sync;

    atw_sync_bits #(.WIDTH(21)) u_loss (
        .clk(clk), .rst(por),
        .d({flush_r && flush_any, flush_loss,
            flush_r ? {9'd0, enq} : flush_loss + {9'd0, enq}}),
        .q(loss_sync)
    );

    always @(posedge clk or posedge por) begin
        if (por) begin
            reset_loss        <= 10'd0;
            stop              <= 1'b0;
            stop_last         <= 1'b0;
            ev_flushed        <= 1'b0;
            ev_flushed_copies <= 10'd0;
        end else begin
            stop       <= stopping;
            stop_last  <= stop;
            ev_flushed <= 1'b0;
            if (stop_last && !stop) begin
                ev_flushed        <= reset_loss != 10'd0;
                ev_flushed_copies <= reset_loss;
            end else if (!stop && loss_sync[20]) begin
                ev_flushed        <= 1'b1;
                ev_flushed_copies <= loss_sync[19:10];
            end
            if (!stop)
                reset_loss <= loss_sync[9:0];
        end
    end

    // ---------------------------------------------------------------------
    //  Sequencing
    // ---------------------------------------------------------------------
    reg [7:0]  enq_add    [0:3];
    reg [7:0]  deq_sub    [0:3];
    reg [7:0]  cells_step [0:3];
    reg  [3:0] enq_hit;
    reg  [3:0] fill_hit;
    reg  [3:0] deq_hit;

    // A dequeue is taken off the cell counts one cycle late, which keeps the
    // head multiplexer out of the counter adders. Admission sees the count
    // one cycle high, which only errs towards refusing.
    reg        sub_valid;
    reg [1:0]  sub_class;
    reg [6:0]  sub_cells;

    wire [7:0] port_step = (enq_r ? {1'b0, enq_cells} : 8'd0) - (sub_valid ? {1'b0, sub_cells} : 8'd0);

    // Every count is stepped by one adder, its second operand formed as +1,
    // -1 or a signed difference. A sum of three operands is built by yosys
    // from full adders in LUTs, which cost about twice the carry chain.
    // The frame and RAM entry flags are decoded from the registered counts,
    // not the sums.
    always @(*)
        for (c2 = 0; c2 < 4; c2 = c2 + 1) begin
            enq_hit[c2]     = enq_r && enq_class_r == c2[1:0];
            fill_hit[c2]    = fill_go && fill_class == c2[1:0];
            in_ram_next[c2] = in_ram[c2] + {{7{fill_hit[c2] && !enq_hit[c2]}}, enq_hit[c2] ^ fill_hit[c2]};
            in_ram_left[c2] = !((in_ram[c2] == 8'd0 && enq_hit[c2] == fill_hit[c2]) ||
                                (in_ram[c2] == 8'd1 && fill_hit[c2] && !enq_hit[c2]));
            deq_hit[c2]     = deq && deq_class == c2[1:0];
            frames_next[c2] = frames[c2] + {{7{deq_hit[c2] && !enq_hit[c2]}}, enq_hit[c2] ^ deq_hit[c2]};
            frames_left[c2] = !((frames[c2] == 8'd0 && enq_hit[c2] == deq_hit[c2]) ||
                                (frames[c2] == 8'd1 && deq_hit[c2] && !enq_hit[c2]));
            enq_add[c2]    = enq_hit[c2] ? {1'b0, enq_cells} : 8'd0;
            deq_sub[c2]    = (sub_valid && sub_class == c2[1:0]) ? {1'b0, sub_cells} : 8'd0;
            cells_step[c2] = enq_add[c2] - deq_sub[c2];
        end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            for (c3 = 0; c3 < 4; c3 = c3 + 1) begin
                wr_ptr[c3]      <= 7'd0;
                rd_ptr[c3]      <= 7'd0;
                in_ram[c3]      <= 8'd0;
                frames[c3]      <= 8'd0;
                class_cells[c3] <= 11'd0;
            end
            for (c3 = 0; c3 < 3; c3 = c3 + 1) begin
                deficit[c3]  <= 23'd0;
                head_len[c3] <= 12'd0;
            end
            cache_valid   <= 4'd0;
            in_ram_nz     <= 4'd0;
            frames_nz     <= 4'd0;
            full          <= 4'd0;
            fill_busy     <= 1'b0;
            fill_go       <= 1'b0;
            fill_class    <= 2'd0;
            port_cells    <= 11'd0;
            queued        <= 10'd0;
            state         <= S_IDLE;
            deq_class     <= 2'd0;
            sub_valid     <= 1'b0;
            sub_class     <= 2'd0;
            sub_cells     <= 7'd0;
            req_held      <= 1'b0;
            rr_hot        <= 3'b001;
            desc_pulse    <= 1'b0;
            none_pulse    <= 1'b0;
            eg_len        <= 12'd0;
            eg_class      <= 2'd0;
            eg_in_port    <= 3'd0;
            eg_stamp      <= 32'd0;
            eg_qdepth     <= 16'd0;
            eg_head       <= 11'd0;
            frame_head    <= 11'd0;
            frame_shared  <= 1'b0;
            frame_cells   <= 7'd0;
            frame_mod     <= 4'd0;
            words_to_go   <= 9'd0;
            words_left    <= 1'b0;
            last_word     <= 1'b0;
            link_left     <= 1'b0;
            offset        <= 2'd0;
            first_word    <= 1'b0;
            cur_cell          <= 11'd0;
            next_cell     <= 11'd0;
            next_valid    <= 1'b0;
            inflight      <= 4'd0;
            committed     <= 5'd0;
            tail_pending  <= 1'b0;
            req_history   <= 2'b00;
            msg_valid     <= 1'b0;
            msg           <= 31'd0;
        end else begin
            desc_pulse <= 1'b0;
            none_pulse <= 1'b0;

            // queues
            if (flush_r) begin
                for (c3 = 0; c3 < 4; c3 = c3 + 1) begin
                    wr_ptr[c3]      <= 7'd0;
                    rd_ptr[c3]      <= 7'd0;
                    in_ram[c3]      <= 8'd0;
                    frames[c3]      <= 8'd0;
                    class_cells[c3] <= 11'd0;
                end
                in_ram_nz <= 4'd0;
                frames_nz <= 4'd0;
                full      <= 4'd0;
                for (c3 = 0; c3 < 3; c3 = c3 + 1)
                    deficit[c3] <= 23'd0;
                cache_valid <= 4'd0;
                fill_busy   <= 1'b0;
                fill_go     <= 1'b0;
                port_cells  <= 11'd0;
                queued      <= 10'd0;
            end else begin
                if (enq_r)
                    wr_ptr[enq_class_r] <= wr_ptr[enq_class_r] + 7'd1;
                if (fill_go)
                    rd_ptr[fill_class] <= rd_ptr[fill_class] + 7'd1;
                fill_go   <= fill_start;
                fill_busy <= fill_go;
                if (fill_start)
                    fill_class <= fill_pick;
                if (fill_busy) begin
                    if (fill_class != 2'd3)
                        head_len[fill_class] <= ram_q[22:11];
                    cache_valid[fill_class] <= 1'b1;
                end
                for (c3 = 0; c3 < 4; c3 = c3 + 1)
                    if (serve_hit[c3])
                        cache_valid[c3] <= 1'b0;
                for (c3 = 0; c3 < 4; c3 = c3 + 1) begin
                    class_cells[c3] <= class_cells[c3] + {{3{cells_step[c3][7]}}, cells_step[c3]};
                    in_ram[c3]      <= in_ram_next[c3];
                    frames[c3]      <= frames_next[c3];
                    in_ram_nz[c3]   <= in_ram_left[c3];
                    frames_nz[c3]   <= frames_left[c3];
                    full[c3]        <= frames_next[c3] >= 8'd128;
                end
                port_cells <= port_cells + {{3{port_step[7]}}, port_step};
                queued     <= queued + {{9{deq && !enq_r}}, enq_r ^ deq};
            end

            sub_valid <= deq;
            sub_class <= deq_class;
            sub_cells <= out_cells;

            // requests
            if (eg_req)
                req_held <= 1'b1;

            // deficit round robin
            for (c3 = 0; c3 < 3; c3 = c3 + 1)
                if (!nonempty[c3])
                    deficit[c3] <= 23'd0;
                else if (drr_visits[c3])
                    deficit[c3] <= fits[c3] ? deficit_served[c3] : deficit_added[c3];
            if (drr_visits != 3'd0)
                rr_hot <= drr_step ? {visit[1:0], visit[2]} : visit;

            // reader
            case (state)
            S_IDLE:
                if ((eg_req || req_held) && !tail_pending)
                    state <= S_SCHED;

            S_SCHED: begin
                if (answer_none) begin
                    none_pulse <= 1'b1;
                    req_held   <= 1'b0;
                    state      <= S_IDLE;
                end else if (serve) begin
                    deq_class <= serve_class;
                    state     <= S_DEQ;
                end
            end

            S_DEQ: begin
                if (flush_r) begin
                    none_pulse <= 1'b1;
                    req_held   <= 1'b0;
                    state      <= S_IDLE;
                end else begin
                    desc_pulse    <= 1'b1;
                    eg_len        <= served_len;
                    eg_class      <= deq_class;
                    eg_in_port    <= served[25:23];
                    eg_stamp      <= served[57:26];
                    eg_qdepth     <= {5'd0, class_cells[deq_class]};
                    eg_head       <= served[10:0];
                    req_held      <= 1'b0;
                    frame_head    <= served[10:0];
                    frame_shared  <= served[65];
                    frame_cells   <= served[64:58];
                    frame_mod     <= served_len[3:0];
                    words_to_go   <= served_len[11:4] + {8'd0, served_len[3:0] != 4'd0};
                    words_left    <= served_len != 12'd0;
                    last_word     <= (served_len != 12'd0) && below(served_len, 12'd17);
                    link_left     <= !below(served_len, 12'd65);
                    offset        <= 2'd0;
                    first_word    <= 1'b1;
                    cur_cell      <= served[10:0];
                    next_valid    <= 1'b0;
                    state         <= S_STREAM;
                end
            end

            default: begin
                // a grant can still arrive in the two cycles after a flush_r
                if (grant || poison_push) begin
                    offset      <= offset + 2'd1;
                    first_word  <= 1'b0;
                    words_to_go <= words_to_go - 9'd1;
                    words_left  <= !last_word;
                    last_word   <= (words_to_go == 9'd2);
                    link_left   <= (words_to_go > 9'd5);
                    if (new_cell) begin
                        cur_cell   <= next_cell;
                        next_valid <= 1'b0;
                    end
                    if (is_last) begin
                        if (state == S_STREAM && !flush_r) begin
                            msg_valid <= 1'b1;
                            msg       <= {frame_shared ? OP_DEC : OP_FREE, frame_head,
                                          word_cell, frame_cells};
                        end
                        state <= S_IDLE;
                    end else if (flush_r) begin
                        state <= S_POISON;
                    end
                end else if (flush_r || !more_words) begin
                    state <= more_words ? S_POISON : S_IDLE;
                end
            end
            endcase

            if (link_valid && state == S_STREAM)
                next_cell <= link_data;
            if (link_valid && state == S_STREAM)
                next_valid <= 1'b1;

            inflight    <= inflight + {{3{ret_valid && !grant}}, grant ^ ret_valid};
            committed   <= committed + {{4{word_out && !word_in}}, word_in ^ word_out};
            req_history <= {req_history[0], rd_req};

            // the next descriptor waits until the last word has been taken
            if (eg_valid && eg_ready && eg_eop)
                tail_pending <= 1'b0;
            if ((grant || poison_push) && is_last)
                tail_pending <= 1'b1;

            if (flush_r)
                msg_valid <= 1'b0;
            else if (msg_take)
                msg_valid <= 1'b0;
        end
    end

endmodule
