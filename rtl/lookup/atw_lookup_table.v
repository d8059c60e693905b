// =============================================================================
//  atw_lookup_table.v   Forwarding table, learning and aging sweep
// =============================================================================
module atw_lookup_table #(
    parameter REQ_WIDTH = 132
) (
    input  wire                 clk,
    input  wire                 por,
    input  wire                 rst,
    input  wire                 pipe_flush,

    input  wire [19:0]          fdb_age,

    input  wire                 req_valid,
    input  wire [REQ_WIDTH-1:0] req_data,
    output wire                 req_pop,

    input  wire                 res_ready,
    input  wire [4:0]           res_used,
    output wire                 res_push,
    output wire [7:0]           res_data,

    output reg  [7:0]           aged_gray
);

    localparam [1:0] OP_DA    = 2'd0;
    localparam [1:0] OP_SA    = 2'd1;
    localparam [1:0] OP_SWEEP = 2'd2;

    localparam ENTRY = 65;

    // ---------------------------------------------------------------------
    //  Request fields
    // ---------------------------------------------------------------------
    wire [2:0]  req_port  = req_data[131:129];
    wire        req_learn = req_data[128];
    wire [11:0] req_vid   = req_data[127:116];
    wire [47:0] req_da    = req_data[115:68];
    wire [47:0] req_sa    = req_data[67:20];
    wire [9:0]  req_da_set = req_data[19:10];
    wire [9:0]  req_sa_set = req_data[9:0];

    // ---------------------------------------------------------------------
    //  Table clear after reset
    // ---------------------------------------------------------------------
    reg       clearing;
    reg [9:0] clear_set;

    always @(posedge clk or posedge por) begin
        if (por) begin
            clearing  <= 1'b1;
            clear_set <= 10'd0;
        end else if (rst) begin
            clearing  <= 1'b1;
            clear_set <= 10'd0;
        end else if (clearing) begin
            clear_set <= clear_set + 10'd1;
            if (clear_set == 10'd1023)
                clearing <= 1'b0;
        end
    end

    wire ready = !clearing;

    // ---------------------------------------------------------------------
    //  Aging timer
    // ---------------------------------------------------------------------
    reg  [25:0] age_count;
    reg         sweep_pending;
    reg  [9:0]  sweep_set;
    wire        issue_sweep;

    wire [25:0] age_next = age_count + 26'd1;
    wire        age_due  = age_next >= {fdb_age, 6'd0};

    always @(posedge clk or posedge por) begin
        if (por) begin
            age_count     <= 26'd0;
            sweep_pending <= 1'b0;
            sweep_set     <= 10'd0;
        end else if (rst) begin
            age_count     <= 26'd0;
            sweep_pending <= 1'b0;
            sweep_set     <= 10'd0;
        end else begin
            if (issue_sweep) begin
                sweep_pending <= 1'b0;
                sweep_set     <= sweep_set + 10'd1;
            end

            if (!ready || fdb_age == 20'd0) begin
                age_count <= 26'd0;
            end else if (age_due) begin
                age_count     <= 26'd0;
                sweep_pending <= 1'b1;
            end else begin
                age_count <= age_next;
            end
        end
    end

    // ---------------------------------------------------------------------
    //  Operation issue
    // ---------------------------------------------------------------------
    // A request becomes a DA read followed by an SA read in the next cycle.
    // A sweep read is issued only into an empty pipeline and nothing follows
    // it for three cycles, so sweeps never need the bypass below.
    reg        r1_valid, r2_valid, r3_valid;
    reg  [1:0] r1_kind,  r2_kind,  r3_kind;

    reg        sa_turn;
    reg [2:0]  held_port;
    reg        held_learn;
    reg [11:0] held_vid;
    reg [47:0] held_sa;
    reg [9:0]  held_sa_set;

    wire pipe_busy  = r1_valid || r2_valid || r3_valid;
    wire sweep_busy = (r1_valid && r1_kind == OP_SWEEP) ||
                      (r2_valid && r2_kind == OP_SWEEP) ||
                      (r3_valid && r3_kind == OP_SWEEP);
    wire res_room   = res_ready && res_used <= 5'd11;

    wire issue_da = ready && req_valid && !sweep_pending && !sa_turn &&
                    !sweep_busy && res_room && !pipe_flush;
    assign issue_sweep = ready && sweep_pending && !sa_turn && !pipe_busy && !pipe_flush;

    wire refuse = !ready && req_valid && res_ready;
    assign req_pop = issue_da || refuse;

    wire        issue_valid = issue_da || sa_turn || issue_sweep;
    wire [1:0]  issue_kind  = sa_turn ? OP_SA : issue_da ? OP_DA : OP_SWEEP;
    wire [9:0]  issue_set   = sa_turn ? held_sa_set :
                              issue_da ? req_da_set : sweep_set;
    wire [59:0] issue_key   = sa_turn ? {held_vid, held_sa} : {req_vid, req_da};
    wire [2:0]  issue_port  = sa_turn ? held_port : req_port;
    wire        issue_learn = held_learn;

    always @(posedge clk or posedge por) begin
        if (por)
            sa_turn <= 1'b0;
        else
            sa_turn <= issue_da;
    end

    always @(posedge clk or posedge por) begin
        if (por) begin
            held_port   <= 3'd0;
            held_learn  <= 1'b0;
            held_vid    <= 12'd0;
            held_sa     <= 48'd0;
            held_sa_set <= 10'd0;
        end else begin
            if (issue_da) begin
                held_port   <= req_port;
                held_learn  <= req_learn;
                held_vid    <= req_vid;
                held_sa     <= req_sa;
                held_sa_set <= req_sa_set;
            end
        end
    end

    // ---------------------------------------------------------------------
    //  Way RAMs
    // ---------------------------------------------------------------------
    // Entry: valid, hit, port[2:0], VID[11:0], MAC[47:0]
    reg  [3:0]       wr_en;
    reg  [9:0]       wr_addr;
    reg  [4*ENTRY-1:0] wr_entry;
    wire [ENTRY-1:0] rd_entry [0:3];

    genvar way;
    generate
        for (way = 0; way < 4; way = way + 1) begin : g_way
            atw_ram_sdp #(
                .WIDTH(ENTRY), .DEPTH(1024), .ABITS(10), .OUTREG(1)
            ) u_ram (
                .wr_clk(clk), .wr_en(wr_en[way]), .wr_addr(wr_addr),
                .wr_data(wr_entry[way*ENTRY +: ENTRY]),
                .rd_clk(clk), .rd_rst(por), .rd_en(1'b1), .rd_addr(issue_set),
                .rd_data(rd_entry[way])
            );
        end
    endgenerate

    // ---------------------------------------------------------------------
    //  Pipeline registers
    // ---------------------------------------------------------------------
    reg  [9:0]  r1_set,  r2_set,  r3_set,  r4_set,  r5_set;
    reg  [59:0] r1_key,  r2_key,  r3_key,  r4_key,  r5_key;
    reg  [2:0]  r1_port, r2_port, r3_port, r4_port, r5_port, r6_port;
    reg         r1_learn, r2_learn, r3_learn;
    reg  [3:0]  r4_way,  r5_way,  r6_way;

    // compare stage results
    reg  [3:0]  r3_match_key;
    reg  [3:0]  r3_entry_valid;
    reg  [3:0]  r3_entry_hit;
    reg  [11:0] r3_entry_port;
    reg  [239:0] r3_entry_key;
    reg  [2:0]  r3_set_same;
    reg  [2:0]  r3_key_same;

    // decision stage outputs
    reg  [3:0]  sa_write_way;

    integer i, j, k, n;

    // A core reset flushes the requests alone. A sweep already issued goes
    // on to its write, so that no set is skipped.
    always @(posedge clk or posedge por) begin
        if (por) begin
            r1_valid <= 1'b0;
            r2_valid <= 1'b0;
            r3_valid <= 1'b0;
            r4_way   <= 4'd0;
            r5_way   <= 4'd0;
            r6_way   <= 4'd0;
        end else if (pipe_flush) begin
            r1_valid <= 1'b0;
            r2_valid <= r1_valid && r1_kind == OP_SWEEP && !rst;
            r3_valid <= r2_valid && r2_kind == OP_SWEEP && !rst;
            r4_way   <= 4'd0;
            r5_way   <= 4'd0;
            r6_way   <= 4'd0;
        end else begin
            r1_valid <= issue_valid;
            r2_valid <= r1_valid;
            r3_valid <= r2_valid;
            r4_way   <= sa_write_way;
            r5_way   <= r4_way;
            r6_way   <= r5_way;
        end
    end

    always @(posedge clk or posedge por) begin
        if (por) begin
            r1_kind        <= 2'd0;
            r1_set         <= 10'd0;
            r1_key         <= 60'd0;
            r1_port        <= 3'd0;
            r1_learn       <= 1'b0;
            r2_kind        <= 2'd0;
            r2_set         <= 10'd0;
            r2_key         <= 60'd0;
            r2_port        <= 3'd0;
            r2_learn       <= 1'b0;
            r3_kind        <= 2'd0;
            r3_set         <= 10'd0;
            r3_key         <= 60'd0;
            r3_port        <= 3'd0;
            r3_learn       <= 1'b0;
            r4_set         <= 10'd0;
            r4_key         <= 60'd0;
            r4_port        <= 3'd0;
            r5_set         <= 10'd0;
            r5_key         <= 60'd0;
            r5_port        <= 3'd0;
            r6_port        <= 3'd0;
            r3_match_key   <= 4'd0;
            r3_entry_valid <= 4'd0;
            r3_entry_hit   <= 4'd0;
            r3_entry_port  <= 12'd0;
            r3_entry_key   <= 240'd0;
            r3_set_same    <= 3'd0;
            r3_key_same    <= 3'd0;
        end else begin
            r1_kind  <= issue_kind;
            r1_set   <= issue_set;
            r1_key   <= issue_key;
            r1_port  <= issue_port;
            r1_learn <= issue_learn;

            r2_kind  <= r1_kind;
            r2_set   <= r1_set;
            r2_key   <= r1_key;
            r2_port  <= r1_port;
            r2_learn <= r1_learn;

            r3_kind  <= r2_kind;
            r3_set   <= r2_set;
            r3_key   <= r2_key;
            r3_port  <= r2_port;
            r3_learn <= r2_learn;

            r4_set  <= r3_set;
            r4_key  <= r3_key;
            r4_port <= r3_port;
            r5_set  <= r4_set;
            r5_key  <= r4_key;
            r5_port <= r4_port;
            r6_port <= r5_port;

            // Compare against the RAM and against the three ops ahead
            for (i = 0; i < 4; i = i + 1) begin
                r3_match_key[i]           <= rd_entry[i][59:0] == r2_key;
                r3_entry_valid[i]         <= rd_entry[i][64];
                r3_entry_hit[i]           <= rd_entry[i][63];
                r3_entry_port[i*3 +: 3]   <= rd_entry[i][62:60];
                r3_entry_key[i*60 +: 60]  <= rd_entry[i][59:0];
            end
            r3_set_same <= {r5_set == r2_set, r4_set == r2_set, r3_set == r2_set};
            r3_key_same <= {r5_key == r2_key, r4_key == r2_key, r3_key == r2_key};
        end
    end

    // ---------------------------------------------------------------------
    //  Write-stage bypass
    // ---------------------------------------------------------------------
    // An op reads its set three cycles before it can write, so the RAM data
    // misses the learns of the three ops ahead of it. Those writes are
    // replayed here, oldest first, from the way masks they left in r4 to r6.
    reg [3:0]  eff_key;
    reg [3:0]  eff_valid;
    reg [3:0]  eff_hit;
    reg [11:0] eff_port;

    always @* begin
        eff_key     = r3_match_key;
        eff_valid   = r3_entry_valid;
        eff_hit     = r3_entry_hit;
        eff_port    = r3_entry_port;
        for (j = 0; j < 4; j = j + 1) begin
            if (r3_set_same[2] && r6_way[j]) begin
                eff_key[j]           = r3_key_same[2];
                eff_valid[j]         = 1'b1;
                eff_hit[j]           = 1'b1;
                eff_port[j*3 +: 3]   = r6_port;
            end
            if (r3_set_same[1] && r5_way[j]) begin
                eff_key[j]           = r3_key_same[1];
                eff_valid[j]         = 1'b1;
                eff_hit[j]           = 1'b1;
                eff_port[j*3 +: 3]   = r5_port;
            end
            if (r3_set_same[0] && r4_way[j]) begin
                eff_key[j]           = r3_key_same[0];
                eff_valid[j]         = 1'b1;
                eff_hit[j]           = 1'b1;
                eff_port[j*3 +: 3]   = r4_port;
            end
        end
    end

    // ---------------------------------------------------------------------
    //  Decision
    // ---------------------------------------------------------------------
    wire [3:0] match    = eff_key & eff_valid;
    wire [3:0] hit_way  = match & ~(match - 4'd1);
    wire [3:0] vacant   = ~eff_valid;
    wire [3:0] free_way = vacant & ~(vacant - 4'd1);
    wire       found    = |match;

    reg  [2:0] found_port;
    reg        found_hit;

    always @* begin
        found_port = 3'd0;
        found_hit  = 1'b0;
        for (k = 3; k >= 0; k = k - 1)
            if (hit_way[k]) begin
                found_port = eff_port[k*3 +: 3];
                found_hit  = eff_hit[k];
            end
    end

    wire is_da    = r3_valid && r3_kind == OP_DA;
    wire is_sa    = r3_valid && r3_kind == OP_SA;
    wire is_sweep = r3_valid && r3_kind == OP_SWEEP;
    wire learning = is_sa && r3_learn;

    wire ev_move  = learning && found && found_port != r3_port;
    wire ev_learn = learning && !found && |vacant;
    wire ev_full  = learning && !found && !(|vacant);

    always @* begin
        sa_write_way = 4'd0;
        if (learning) begin
            if (found && (found_port != r3_port || !found_hit))
                sa_write_way = hit_way;
            else if (!found)
                sa_write_way = free_way;
        end
    end

    // ---------------------------------------------------------------------
    //  RAM write port
    // ---------------------------------------------------------------------
    wire [3:0] sweep_age  = r3_entry_valid & ~r3_entry_hit;

    always @* begin
        wr_addr = clearing ? clear_set : r3_set;
        for (n = 0; n < 4; n = n + 1) begin
            if (clearing) begin
                wr_en[n]    = 1'b1;
                wr_entry[n*ENTRY +: ENTRY] = {ENTRY{1'b0}};
            end else if (is_sweep) begin
                wr_en[n]    = r3_entry_valid[n];
                wr_entry[n*ENTRY +: ENTRY] = r3_entry_hit[n] ?
                    {2'b10, r3_entry_port[n*3 +: 3], r3_entry_key[n*60 +: 60]} :
                    {ENTRY{1'b0}};
            end else begin
                wr_en[n]    = sa_write_way[n];
                wr_entry[n*ENTRY +: ENTRY] = {2'b11, r3_port, r3_key};
            end
        end
    end

    // ---------------------------------------------------------------------
    //  Result
    // ---------------------------------------------------------------------
    reg       da_found;
    reg [2:0] da_port;

    always @(posedge clk or posedge por) begin
        if (por) begin
            da_found <= 1'b0;
            da_port  <= 3'd0;
        end else if (is_da) begin
            da_found <= found;
            da_port  <= found_port;
        end
    end

    // {notready, found, port[2:0], learn, move, full}
    assign res_push = is_sa || refuse;
    assign res_data = refuse ? 8'b1000_0000 :
                      {1'b0, da_found, da_port, ev_learn, ev_move, ev_full};

    // ---------------------------------------------------------------------
    //  Aged entry count
    // ---------------------------------------------------------------------
    reg [3:0] aged_pending;
    reg [7:0] aged_count;

    wire [2:0] aged_now = {2'd0, sweep_age[0]} + {2'd0, sweep_age[1]} +
                          {2'd0, sweep_age[2]} + {2'd0, sweep_age[3]};
    wire [7:0] aged_next = aged_count + 8'd1;

    always @(posedge clk or posedge por) begin
        if (por) begin
            aged_pending <= 4'd0;
            aged_count   <= 8'd0;
            aged_gray    <= 8'd0;
        end else begin
            aged_pending <= aged_pending - {3'd0, aged_pending != 4'd0} +
                            (is_sweep ? {1'b0, aged_now} : 4'd0);
            if (aged_pending != 4'd0) begin
                aged_count <= aged_next;
                aged_gray  <= aged_next ^ (aged_next >> 1);
            end
        end
    end

endmodule
