// =============================================================================
//  atw_tel_meta.v   Frame metadata RAM and lookup result hold
// =============================================================================
module atw_tel_meta (
    input  wire         core_clk,
    input  wire         rst_core,

    // parse results
    input  wire         pr_valid,
    input  wire [31:0]  pr_flow_hash,
    input  wire [31:0]  pr_path_hash,
    input  wire [31:0]  pr_latency_sum,
    input  wire [3:0]   pr_hop_count,
    input  wire         pr_has_shim,
    input  wire [1:0]   pr_key_type,
    input  wire         pr_bad_shim,

    // lookup results, held until the frame's metadata is written
    input  wire         lk_in_valid,
    input  wire [7:0]   lk_in_dest,
    input  wire [1:0]   lk_in_class,
    input  wire         lk_in_flood,
    input  wire         lk_in_notready,
    output reg          lk_valid,
    output reg  [7:0]   lk_dest,
    output reg  [1:0]   lk_class,
    output reg          lk_flood,
    output reg          lk_notready,

    // buffer taps
    input  wire         ing_head_valid,
    input  wire         ing_head_stored,
    input  wire [10:0]  ing_head_cell,
    input  wire [7:0]   eg_desc_valid,
    input  wire [87:0]  eg_head,

    // per-copy reads
    input  wire [7:0]   md_request,
    input  wire [15:0]  md_request_slot,
    output wire         md_valid,
    output wire [2:0]   md_port,
    output wire [1:0]   md_slot,
    output wire [103:0] md_data
);

    // =========================================================================
    //  Head cell queue
    // =========================================================================
    // A frame's head cell is known before its parse result, and up to four
    // frames of four words can pass between the two, so sixteen places are
    // ample.
    reg [11:0] cell_queue [0:15];
    reg [4:0]  cell_wr;
    reg [4:0]  cell_rd;

    wire        cell_empty = (cell_wr == cell_rd);
    wire [11:0] cell_head  = cell_queue[cell_rd[3:0]];

    always @(posedge core_clk)
        if (ing_head_valid)
            cell_queue[cell_wr[3:0]] <= {ing_head_stored, ing_head_cell};

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            cell_wr <= 5'd0;
            cell_rd <= 5'd0;
        end else begin
            if (ing_head_valid)
                cell_wr <= cell_wr + 5'd1;
            if (pr_valid && !cell_empty)
                cell_rd <= cell_rd + 5'd1;
        end
    end

    // =========================================================================
    //  Metadata write
    // =========================================================================
    reg         write_valid;
    reg         write_en;
    reg [10:0]  write_cell;
    reg [107:0] write_data;

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            write_valid <= 1'b0;
            write_en    <= 1'b0;
        end else begin
            write_valid <= pr_valid;
            write_en    <= pr_valid && !cell_empty && cell_head[11];
        end
    end

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            write_cell <= 11'd0;
            write_data <= 108'd0;
        end else begin
            write_cell <= cell_head[10:0];
            write_data <= {4'd0, pr_bad_shim, pr_has_shim, pr_hop_count, pr_key_type,
                           pr_latency_sum, pr_path_hash, pr_flow_hash};
        end
    end

    // =========================================================================
    //  Lookup result hold
    // =========================================================================
    // credit counts frames whose metadata is written and whose lookup result
    // has not yet been passed on. The lookup unit cannot be held, so the
    // queue must never fill: a result waits at most until the parse result
    // of its own frame, ten cycles after that frame's last word, and every
    // frame spans at least four words, so no more than four results wait.
    reg [11:0] hold_queue [0:15];
    reg [4:0]  hold_wr;
    reg [4:0]  hold_rd;
    reg [6:0]  credit;

    wire        hold_empty = (hold_wr == hold_rd);
    wire [11:0] hold_head  = hold_queue[hold_rd[3:0]];
    wire        has_credit = (credit != 7'd0);

    // a result that finds the queue empty and its metadata written passes
    // straight through, so that the hold adds one cycle to an idle lookup
    wire        pass_through = lk_in_valid && hold_empty && has_credit;
    wire        push         = lk_in_valid && !pass_through;
    wire        hold_release      = !hold_empty && has_credit;
    wire        passed       = hold_release || pass_through;

    always @(posedge core_clk)
        if (push)
            hold_queue[hold_wr[3:0]] <= {lk_in_notready, lk_in_flood, lk_in_class, lk_in_dest};

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            hold_wr     <= 5'd0;
            hold_rd     <= 5'd0;
            credit      <= 7'd0;
            lk_valid    <= 1'b0;
            lk_dest     <= 8'd0;
            lk_class    <= 2'd0;
            lk_flood    <= 1'b0;
            lk_notready <= 1'b0;
        end else begin
            if (push)
                hold_wr <= hold_wr + 5'd1;
            if (hold_release)
                hold_rd <= hold_rd + 5'd1;
            credit <= credit + {6'd0, write_valid} - {6'd0, passed};

            lk_valid <= passed;
            if (hold_release)
                {lk_notready, lk_flood, lk_class, lk_dest} <= hold_head;
            else if (pass_through)
                {lk_notready, lk_flood, lk_class, lk_dest} <=
                    {lk_in_notready, lk_in_flood, lk_in_class, lk_in_dest};
        end
    end

    // =========================================================================
    //  Metadata RAM
    // =========================================================================
    // Three banks of 512 entries by cell[10:9], so that 1,536 cells take
    // nine EBR rather than the twelve of a 2,048-entry RAM. A bank that is
    // not read has its output register reset, which leaves an OR of the
    // three outputs in place of a select. No entry is read in the cycle it
    // is written (checked below), so the RAM needs no bypass.
    reg  [8:0]   read_addr;
    reg          read_en;
    reg  [1:0]   read_bank_index;
    wire [107:0] bank_data [0:2];

    genvar b;
    generate
        for (b = 0; b < 3; b = b + 1) begin : g_bank
            localparam [1:0] BANK = b;

            (* no_rw_check *)
            reg [107:0] mem [0:511];
            reg [107:0] mem_q;

            always @(posedge core_clk)
                if (write_en && (write_cell[10:9] == BANK))
                    mem[write_cell[8:0]] <= write_data;

            always @(posedge core_clk)
                if (!(read_en && (read_bank_index == BANK)))
                    mem_q <= 108'd0;
                else
                    mem_q <= mem[read_addr];

            assign bank_data[b] = mem_q;
        end
    endgenerate

    // =========================================================================
    //  Per-copy reads in port time slots
    // =========================================================================
    // Each port reads in its own turn, in copy order from a queue of four
    // {slot, cell} entries, one for each staging slot.
    reg [2:0]  turn;
    reg [10:0] copy_cell  [0:31];
    reg [1:0]  copy_slot  [0:31];
    reg [2:0]  queue_wr [0:7];
    reg [2:0]  queue_rd [0:7];
    reg        read_valid;
    reg [2:0]  read_port;
    reg [1:0]  read_slot;
    reg [2:0]  select_port;
    reg [1:0]  select_slot;

    // The read index of the next port is registered a turn ahead, so that
    // the queue read address needs no select by turn. Only the port of the
    // turn moves its read index, so the copy stays exact.
    reg [1:0]  turn_rd;

    wire [12:0] turn_copy = {copy_slot[{turn, turn_rd}], copy_cell[{turn, turn_rd}]};
    wire        select    = (queue_wr[turn] != queue_rd[turn]);

    // the pick is registered ahead of the RAM, so the data reaches the
    // capture unit three cycles after the turn
    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            read_addr       <= 9'd0;
            read_bank_index <= 2'd0;
            select_port     <= 3'd0;
            select_slot     <= 2'd0;
        end else begin
            read_addr       <= turn_copy[8:0];
            read_bank_index <= turn_copy[10:9];
            select_port     <= turn;
            select_slot     <= turn_copy[12:11];
        end
    end

    integer c;
    integer p;

    // Every descriptor writes the head cell at the write index. The capture
    // unit takes its slot one to seven cycles later, and the take writes the
    // slot there and moves the index on. A copy that gets no slot leaves the
    // index, and the next descriptor writes over its cell.
    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            for (c = 0; c < 32; c = c + 1) begin
                copy_cell[c] <= 11'd0;
                copy_slot[c] <= 2'd0;
            end
        end else begin
            for (c = 0; c < 8; c = c + 1) begin
                if (eg_desc_valid[c])
                    copy_cell[{c[2:0], queue_wr[c][1:0]}] <= eg_head[11*c +: 11];
                if (md_request[c])
                    copy_slot[{c[2:0], queue_wr[c][1:0]}] <= md_request_slot[2*c +: 2];
            end
        end
    end

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            turn       <= 3'd0;
            turn_rd    <= 2'd0;
            read_en    <= 1'b0;
            read_valid <= 1'b0;
            read_port  <= 3'd0;
            read_slot  <= 2'd0;
            for (p = 0; p < 8; p = p + 1) begin
                queue_wr[p] <= 3'd0;
                queue_rd[p] <= 3'd0;
            end
        end else begin
            turn    <= turn + 3'd1;
            turn_rd <= queue_rd[turn + 3'd1][1:0];

            read_en <= select;
            if (select)
                queue_rd[turn] <= queue_rd[turn] + 3'd1;
            for (p = 0; p < 8; p = p + 1)
                if (md_request[p])
                    queue_wr[p] <= queue_wr[p] + 3'd1;

            read_valid <= read_en;
            read_port  <= select_port;
            read_slot  <= select_slot;
        end
    end

    // The read leaves unregistered and is registered where it is used, in
    // the stage and in each capture unit, so that the long nets from here
    // end at flip-flops.
    assign md_valid = read_valid;
    assign md_port  = read_port;
    assign md_slot  = read_slot;
    assign md_data  = bank_data[0][103:0] | bank_data[1][103:0] | bank_data[2][103:0];

`ifndef SYNTHESIS
    // =========================================================================
    //  Checks
    // =========================================================================
    integer q;
    integer e;

    always @(posedge core_clk or posedge rst_core) begin
        if (!rst_core) begin
            if (pr_valid && cell_empty)
                $display("ERROR atw_tel_meta: parse result without a head cell");
            if (ing_head_valid && (cell_wr[3:0] == cell_rd[3:0]) && !cell_empty)
                $display("ERROR atw_tel_meta: head cell queue overflow");
            if (push && (hold_wr[3:0] == hold_rd[3:0]) && !hold_empty)
                $display("ERROR atw_tel_meta: lookup result hold overflow");
            if (write_valid && !passed && (credit == 7'h7F))
                $display("ERROR atw_tel_meta: credit overflow");
            if (write_en && read_en && ({read_bank_index, read_addr} == write_cell))
                $display("ERROR atw_tel_meta: cell %0d written in the cycle it is read", write_cell);
            for (q = 0; q < 8; q = q + 1) begin
                for (e = 0; e < 4; e = e + 1)
                    if (write_en && (e[2:0] < queue_wr[q] - queue_rd[q]) &&
                        (copy_cell[{q[2:0], queue_rd[q][1:0] + e[1:0]}] == write_cell))
                        $display("ERROR atw_tel_meta: cell %0d written while port %0d reads it",
                                 write_cell, q);
                if (eg_desc_valid[q] && (queue_wr[q] - queue_rd[q] == 3'd4))
                    $display("ERROR atw_tel_meta: port %0d read queue overflow", q);
            end
        end
    end
`endif

endmodule
