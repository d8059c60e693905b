// =============================================================================
//  atw_buf_arbiter.v   Store read arbiter, one slot per port
// =============================================================================
module atw_buf_arbiter (
    input  wire       clk,
    input  wire       rst,
    input  wire [7:0] rd_req,
    output wire [7:0] grant
);

    // Requests are registered, and every port owns one cycle in eight. A
    // slot whose owner does not request goes to the first ready port from
    // three after the owner on. A port granted in either of the last two
    // cycles is not ready, because its registered request still shows the
    // word already granted. Spare cycles are never given in the two cycles
    // before a port's own slot, so that the owner is always ready there.
    reg  [7:0]  req_q;
    reg  [7:0]  grant_q1;
    reg  [7:0]  grant_q2;

    // slot rings, all rotating with the owner
    // spare_slot holds owner + 3 to owner + 7, and beforeK[q] is set where
    // port q - K comes ahead of port q in the spare order.
    reg  [7:0]  slot;
    reg  [7:0]  spare_slot;
    reg  [7:0]  before1;
    reg  [7:0]  before2;
    reg  [7:0]  before3;
    reg  [7:0]  before4;

    wire [7:0]  slot_grant = req_q & slot;
    wire [7:0]  ready      = req_q & ~grant_q1 & ~grant_q2;

    wire [7:0]  ready_r1 = {ready[6:0], ready[7]};
    wire [7:0]  ready_r2 = {ready[5:0], ready[7:6]};
    wire [7:0]  ready_r3 = {ready[4:0], ready[7:5]};
    wire [7:0]  ready_r4 = {ready[3:0], ready[7:4]};

    wire [7:0]  spare_grant = ready & spare_slot & {8{slot_grant == 8'd0}} &
                              ~(before1 & ready_r1) & ~(before2 & ready_r2) &
                              ~(before3 & ready_r3) & ~(before4 & ready_r4);

`ifndef SYNTHESIS
    // worst grant pattern
    // The plusarg atw_worst_grant withholds every spare grant, so that each
    // reader waits for its own slot as if all eight kept requesting.
    reg withhold_spare;

    initial withhold_spare = $test$plusargs("atw_worst_grant");

    assign grant = withhold_spare ? slot_grant : slot_grant | spare_grant;
`else
    assign grant = slot_grant | spare_grant;
`endif

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            req_q      <= 8'd0;
            grant_q1   <= 8'd0;
            grant_q2   <= 8'd0;
            slot       <= 8'b0000_0001;
            spare_slot <= 8'b1111_1000;
            before1    <= 8'b1111_0000;
            before2    <= 8'b1110_0000;
            before3    <= 8'b1100_0000;
            before4    <= 8'b1000_0000;
        end else begin
            req_q      <= rd_req;
            grant_q1   <= grant;
            grant_q2   <= grant_q1;

            slot       <= {slot[6:0], slot[7]};
            spare_slot <= {spare_slot[6:0], spare_slot[7]};
            before1    <= {before1[6:0], before1[7]};
            before2    <= {before2[6:0], before2[7]};
            before3    <= {before3[6:0], before3[7]};
            before4    <= {before4[6:0], before4[7]};
        end
    end

`ifndef SYNTHESIS
    // slot bound
    // A registered request that stays high is granted within seven cycles
    // of rising, and again at most eight cycles after each grant.
    reg [2:0] slot_wait [0:7];
    integer   i0;

    always @(posedge clk or posedge rst)
        if (rst) begin
            for (i0 = 0; i0 < 8; i0 = i0 + 1)
                slot_wait[i0] <= 3'd0;
        end else begin
            for (i0 = 0; i0 < 8; i0 = i0 + 1) begin
                if (req_q[i0] && !grant[i0] && slot_wait[i0] == 3'd7)
                    $fatal(1, "atw_buffer: port %0d requested for eight cycles without a grant", i0);
                slot_wait[i0] <= (req_q[i0] && !grant[i0]) ? slot_wait[i0] + 3'd1 : 3'd0;
            end
        end

    // spare cycles
    always @(posedge clk)
        if (!rst) begin
            if ((slot & (grant_q1 | grant_q2)) != 8'd0)
                $fatal(1, "atw_buffer: slot owner was granted in one of the two cycles before its slot");
            if ((grant & (grant - 8'd1)) != 8'd0)
                $fatal(1, "atw_buffer: more than one port granted");
        end
`endif

endmodule
