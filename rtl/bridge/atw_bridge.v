// =============================================================================
//  atw_bridge.v   FX3 slave-FIFO master and report staging
// =============================================================================
module atw_bridge #(
    parameter PKTEND_IDLE    = 1024,
    parameter EXPORT_TIMEOUT = 16384
) (
    input  wire        clk,
    input  wire        rst_hard,
    input  wire        rst_bridge,

    // FX3 pins
    inout  wire [31:0] fx3_dq,
    output wire        fx3_slcs_n,
    output wire        fx3_slwr_n,
    output wire        fx3_slrd_n,
    output wire        fx3_sloe_n,
    output wire        fx3_pktend_n,
    output wire [1:0]  fx3_a,
    input  wire        fx3_flaga,
    input  wire        fx3_flagb,
    input  wire        fx3_flagc,

    // report input
    input  wire        rpt_valid,
    input  wire [31:0] rpt_data,
    input  wire        rpt_first,
    input  wire        rpt_last,
    output wire        rpt_ready,

    // command FIFO write side
    output reg         cmd_push,
    output reg  [56:0] cmd_data,
    input  wire        cmd_ready,

    // response FIFO read side
    input  wire        rsp_valid,
    input  wire [59:0] rsp_data,
    output wire        rsp_take,

    output reg         export_stalled
);

    localparam [1:0] A_REPORT   = 2'b00;
    localparam [1:0] A_RESPONSE = 2'b01;
    localparam [1:0] A_COMMAND  = 2'b10;

    localparam [3:0] ST_IDLE     = 4'd0;
    localparam [3:0] ST_REPORT   = 4'd1;
    localparam [3:0] ST_RESPONSE = 4'd2;
    localparam [3:0] ST_CMD_OE   = 4'd3;
    localparam [3:0] ST_CMD_RD0  = 4'd4;
    localparam [3:0] ST_CMD_RD1  = 4'd5;
    localparam [3:0] ST_CMD_WAIT = 4'd6;
    localparam [3:0] ST_HOLD     = 4'd7;

    localparam [10:0] IDLE_LIMIT   = PKTEND_IDLE;
    localparam [14:0] STALL_LIMIT  = EXPORT_TIMEOUT - 1;

    localparam [3:0] STATUS_ABANDONED = 4'hD;
    localparam [3:0] STATUS_BAD       = 4'hE;

    // =========================================================================
    //  Reset requests
    // =========================================================================
    // Both resets reach the fabric through this synchronizer only and clear
    // it synchronously, so that no register kept through a reset, here or in
    // the ordered buffer's reader, sees another register change at an
    // arbitrary phase. Only the pin registers take rst_hard asynchronously.
    wire hard_request;
    wire rst_request;

    atw_sync_bits #(.WIDTH(2)) u_rst_request (
        .clk(clk), .rst(1'b0), .d({rst_hard, rst_bridge}), .q({hard_request, rst_request})
    );

    // =========================================================================
    //  IOLOGIC registers
    // =========================================================================
    // The output registers take rst_hard, so the bus is quiet while the
    // clock is stopped. The flag registers have no reset, so the fabric never
    // reads a register that rst_hard clears asynchronously.
    (* syn_useioff *) reg        flaga_q;
    (* syn_useioff *) reg        flagb_q;
    (* syn_useioff *) reg        flagc_q;
    (* syn_useioff *) reg        slcs_n_q;
    (* syn_useioff *) reg        slwr_n_q;
    (* syn_useioff *) reg        slrd_n_q;
    (* syn_useioff *) reg        sloe_n_q;
    (* syn_useioff *) reg        pktend_n_q;
    (* syn_useioff *) reg [1:0]  a_q;

    reg        out_wr;
    reg        out_rd;
    reg        out_oe;
    reg        out_pktend;
    reg        out_drive;
    reg [1:0]  out_a;
    reg [31:0] out_data;

    wire [31:0] dq_in_q;

    always @(posedge clk) begin
        flaga_q <= fx3_flaga;
        flagb_q <= fx3_flagb;
        flagc_q <= fx3_flagc;
    end

    always @(posedge clk or posedge rst_hard) begin
        if (rst_hard) begin
            slcs_n_q   <= 1'b1;
            slwr_n_q   <= 1'b1;
            slrd_n_q   <= 1'b1;
            sloe_n_q   <= 1'b1;
            pktend_n_q <= 1'b1;
            a_q        <= A_REPORT;
        end else begin
            slcs_n_q   <= 1'b0;
            slwr_n_q   <= ~out_wr;
            slrd_n_q   <= ~out_rd;
            sloe_n_q   <= ~out_oe;
            pktend_n_q <= ~out_pktend;
            a_q        <= out_a;
        end
    end

    assign fx3_slcs_n   = slcs_n_q;
    assign fx3_slwr_n   = slwr_n_q;
    assign fx3_slrd_n   = slrd_n_q;
    assign fx3_sloe_n   = sloe_n_q;
    assign fx3_pktend_n = pktend_n_q;
    assign fx3_a        = a_q;

    // The T register holds high for released, so that it drives the pad
    // without an inverter. Each bit has its own kept block, because synthesis
    // would otherwise merge the 32 equal T registers into one that no IOLOGIC
    // can hold.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_dq
            (* syn_useioff *) reg in_q;
            (* syn_useioff *) reg out_q;
            (* syn_useioff *) reg t_q;
            wire pad_in;

            // in_q shares the IOLOGIC's LSR with out_q and t_q, so it takes
            // rst_hard too. The port reads it only in a command read, whose
            // command the FIFO flush of the same reset discards.
            (* keep *)
            always @(posedge clk or posedge rst_hard) begin
                if (rst_hard) begin
                    in_q  <= 1'b0;
                    out_q <= 1'b0;
                    t_q   <= 1'b1;
                end else begin
                    in_q  <= pad_in;
                    out_q <= out_data[bit_index];
                    t_q   <= ~out_drive;
                end
            end

`ifdef SYNTHESIS
            BB u_pad (.I(out_q), .T(t_q), .O(pad_in), .B(fx3_dq[bit_index]));
`else
            assign fx3_dq[bit_index] = t_q ? 1'bz : out_q;
            assign pad_in = fx3_dq[bit_index];
`endif

            assign dq_in_q[bit_index] = in_q;
        end
    endgenerate

    // =========================================================================
    //  Report staging
    // =========================================================================
    // Whole reports only leave the staging buffer, so a reset of the source
    // can never cut a report that has started on the bus.
    // LUT RAM, because with stage_rd reset synchronously yosys would fold
    // the address register into an EBR and add its read delay to the port
    (* ram_style = "distributed" *)
    reg [32:0] stage_mem [0:63];
    reg [6:0]  stage_wr;
    reg [6:0]  stage_commit;
    reg [6:0]  stage_rd;
    reg        stage_open;

    wire       stage_space = (stage_wr[5:0] != stage_rd[5:0]) || (stage_wr[6] == stage_rd[6]);
    wire       report_ready = (stage_rd != stage_commit);

    assign rpt_ready = stage_space && !rst_request;

    wire       stage_take   = rpt_valid && rpt_ready;
    wire       stage_accept = stage_take && (rpt_first || stage_open);
    wire [6:0] stage_addr   = rpt_first ? stage_commit : stage_wr;

    always @(posedge clk)
        if (stage_accept)
            stage_mem[stage_addr[5:0]] <= {rpt_last, rpt_data};

    always @(posedge clk) begin
        if (hard_request) begin
            stage_wr     <= 7'd0;
            stage_commit <= 7'd0;
            stage_open   <= 1'b0;
        end else if (rst_request) begin
            stage_wr   <= stage_commit;
            stage_open <= 1'b0;
        end else if (stage_accept) begin
            stage_wr   <= stage_addr + 7'd1;
            stage_open <= !rpt_last;
            if (rpt_last)
                stage_commit <= stage_addr + 7'd1;
        end
    end

    wire [32:0] stage_word = stage_mem[stage_rd[5:0]];

    // =========================================================================
    //  Port state machine
    // =========================================================================
    reg [3:0]  state;
    reg [2:0]  cmd_wait;
    reg [31:0] cmd_word0;
    reg        outstanding;
    reg [23:0] outstanding_id;
    reg [1:0]  lost_count;
    reg        rsp_held;
    reg [59:0] rsp_word;
    reg        dirty;
    reg [10:0] idle_count;
    reg [14:0] stall_count;

    wire pktend_due = dirty && (idle_count == IDLE_LIMIT);

    assign rsp_take = rsp_valid && !rsp_held && (state != ST_HOLD);

    // command decode on word 1
    wire [31:0] cmd_word1  = dq_in_q;
    wire        cmd_marker = (cmd_word0[31:28] == 4'hC);
    wire        cmd_read   = (cmd_word0[27:24] == 4'h1);
    wire        cmd_write  = (cmd_word0[27:24] == 4'h2);
    wire        cmd_good   = cmd_marker && (cmd_read || cmd_write);

    always @(posedge clk) begin
        if (hard_request) begin
            state          <= ST_IDLE;
            cmd_wait       <= 3'd0;
            cmd_word0      <= 32'd0;
            out_wr         <= 1'b0;
            out_rd         <= 1'b0;
            out_oe         <= 1'b0;
            out_pktend     <= 1'b0;
            out_drive      <= 1'b1;
            out_a          <= A_REPORT;
            out_data       <= 32'd0;
            stage_rd       <= 7'd0;
            cmd_push       <= 1'b0;
            cmd_data       <= 57'd0;
            outstanding    <= 1'b0;
            outstanding_id <= 24'd0;
            lost_count     <= 2'd0;
            rsp_held       <= 1'b0;
            rsp_word       <= 60'd0;
            dirty          <= 1'b0;
            idle_count     <= 11'd0;
            stall_count    <= 15'd0;
            export_stalled <= 1'b0;
        end else begin
            out_wr     <= 1'b0;
            out_rd     <= 1'b0;
            out_pktend <= 1'b0;
            cmd_push   <= 1'b0;

            // response from the core
            if (rsp_take) begin
                rsp_held    <= 1'b1;
                rsp_word    <= rsp_data;
                outstanding <= 1'b0;
            end

            // A core reset flushes the command FIFO and holds its write side
            // off for several cycles. Four cycles tell it from the two-cycle
            // lag of this port's own reset request.
            if (outstanding && !cmd_ready && !rst_request && !rsp_take) begin
                lost_count <= lost_count + 2'd1;
                if (lost_count == 2'd3) begin
                    outstanding <= 1'b0;
                    rsp_held    <= 1'b1;
                    rsp_word    <= {STATUS_ABANDONED, outstanding_id, 32'd0};
                end
            end else begin
                lost_count <= 2'd0;
            end

            // export timeout
            if (report_ready && flaga_q && state == ST_IDLE) begin
                if (stall_count == STALL_LIMIT)
                    export_stalled <= 1'b1;
                else
                    stall_count <= stall_count + 15'd1;
            end else if (!flaga_q) begin
                stall_count    <= 15'd0;
                export_stalled <= 1'b0;
            end

            // The PKTEND interval counts command, response and hold cycles
            // too, because a host polling a register keeps the port out of
            // ST_IDLE for about a third of the time.
            if (dirty && idle_count != IDLE_LIMIT && state != ST_REPORT)
                idle_count <= idle_count + 11'd1;

            case (state)
                ST_IDLE: begin
                    if (rst_request) begin
                        state <= ST_HOLD;
                    end else if (rsp_held && !flagb_q) begin
                        if (out_a != A_RESPONSE) begin
                            out_a <= A_RESPONSE;
                        end else begin
                            out_wr   <= 1'b1;
                            out_data <= {4'hD, rsp_word[59:32]};
                            state    <= ST_RESPONSE;
                        end
                    end else if (!outstanding && !rsp_held && !flagc_q && cmd_ready) begin
                        out_drive <= 1'b0;
                        out_a     <= A_COMMAND;
                        state     <= ST_CMD_OE;
                    end else if (report_ready && !flaga_q) begin
                        if (out_a != A_REPORT) begin
                            out_a <= A_REPORT;
                        end else begin
                            out_wr     <= 1'b1;
                            out_data   <= stage_word[31:0];
                            stage_rd   <= stage_rd + 7'd1;
                            dirty      <= 1'b1;
                            idle_count <= 11'd0;
                            if (!stage_word[32])
                                state <= ST_REPORT;
                        end
                    end else if (pktend_due) begin
                        if (out_a != A_REPORT) begin
                            out_a <= A_REPORT;
                        end else begin
                            out_pktend <= 1'b1;
                            dirty      <= 1'b0;
                            idle_count <= 11'd0;
                        end
                    end
                end

                ST_REPORT: begin
                    out_wr   <= 1'b1;
                    out_data <= stage_word[31:0];
                    stage_rd <= stage_rd + 7'd1;
                    if (stage_word[32])
                        state <= ST_IDLE;
                end

                ST_RESPONSE: begin
                    out_wr     <= 1'b1;
                    out_pktend <= 1'b1;
                    out_data   <= rsp_word[31:0];
                    rsp_held   <= 1'b0;
                    state      <= ST_IDLE;
                end

                ST_CMD_OE: begin
                    out_oe <= 1'b1;
                    state  <= ST_CMD_RD0;
                end

                ST_CMD_RD0: begin
                    out_rd <= 1'b1;
                    state  <= ST_CMD_RD1;
                end

                ST_CMD_RD1: begin
                    out_rd   <= 1'b1;
                    cmd_wait <= 3'd0;
                    state    <= ST_CMD_WAIT;
                end

                // Word 0 is captured four cycles after the last strobe and
                // word 1 one cycle later. SLOE# is released with word 0 and
                // DQ is driven again two cycles after word 1.
                ST_CMD_WAIT: begin
                    cmd_wait <= cmd_wait + 3'd1;
                    case (cmd_wait)
                        3'd4: begin
                            cmd_word0 <= dq_in_q;
                            out_oe    <= 1'b0;
                        end
                        3'd5: begin
                            if (rst_request) begin
                                // dropped at the boundary
                            end else if (!cmd_good) begin
                                rsp_held <= 1'b1;
                                rsp_word <= {STATUS_BAD, cmd_word0[23:0], 32'd0};
                            end else if (!cmd_ready) begin
                                rsp_held <= 1'b1;
                                rsp_word <= {STATUS_ABANDONED, cmd_word0[23:0], 32'd0};
                            end else begin
                                cmd_push       <= 1'b1;
                                cmd_data       <= {cmd_write, cmd_word0[23:0], cmd_word1};
                                outstanding    <= 1'b1;
                                outstanding_id <= cmd_word0[23:0];
                            end
                        end
                        3'd6: begin
                            out_drive <= 1'b1;
                            state     <= ST_IDLE;
                        end
                        default: ;
                    endcase
                end

                ST_HOLD: begin
                    outstanding    <= 1'b0;
                    rsp_held       <= 1'b0;
                    stall_count    <= 15'd0;
                    export_stalled <= 1'b0;
                    if (!rst_request)
                        state <= ST_IDLE;
                end

                default: state <= ST_IDLE;
            endcase
        end
    end

endmodule
