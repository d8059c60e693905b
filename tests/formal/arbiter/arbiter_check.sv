// =============================================================================
//  arbiter_check.sv   Grant properties of the store read arbiter
// =============================================================================
module arbiter_check (
    input wire       clk,
    input wire       rst,
    input wire [7:0] rd_req
);

    wire [7:0] grant;

    atw_buf_arbiter u_arbiter (
        .clk    (clk),
        .rst    (rst),
        .rd_req (rd_req),
        .grant  (grant)
    );

    // ---------------------------------------------------------------------
    //  Reset at the start, then free inputs
    // ---------------------------------------------------------------------
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        if (!started)
            assume (rst);

    // ---------------------------------------------------------------------
    //  Reference state
    // ---------------------------------------------------------------------
    // waited counts the cycles in a row in which a registered request was
    // not granted.
    reg [2:0] owner;
    reg [7:0] request;
    reg [7:0] granted1;
    reg [7:0] granted2;
    reg [2:0] waited [0:7];
    integer   i;

    always @(posedge clk or posedge rst)
        if (rst) begin
            owner    <= 3'd0;
            request  <= 8'd0;
            granted1 <= 8'd0;
            granted2 <= 8'd0;
            for (i = 0; i < 8; i = i + 1)
                waited[i] <= 3'd0;
        end else begin
            owner    <= owner + 3'd1;
            request  <= rd_req;
            granted1 <= grant;
            granted2 <= granted1;
            for (i = 0; i < 8; i = i + 1)
                waited[i] <= (request[i] && !grant[i]) ? waited[i] + 3'd1 : 3'd0;
        end

    wire [7:0] owner_bit = 8'd1 << owner;

    // ---------------------------------------------------------------------
    //  Grant properties
    // ---------------------------------------------------------------------
    // a registered request that stays high is granted within eight cycles
    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_bound
            always @(*)
                if (!rst)
                    assert (!(request[p] && !grant[p] && waited[p] == 3'd7));
        end
    endgenerate

    always @(*)
        if (!rst) begin
            // the slot owner was not granted in the two cycles before its slot
            assert ((owner_bit & (granted1 | granted2)) == 8'd0);

            // at most one port per cycle
            assert ((grant & (grant - 8'd1)) == 8'd0);

            // only a registered request, and never the word granted just before
            assert ((grant & ~request) == 8'd0);
            assert ((grant & (granted1 | granted2)) == 8'd0);

            // the owner is granted in its slot whenever it requests
            assert (!request[owner] || grant[owner]);
        end

    // ---------------------------------------------------------------------
    //  State that makes the check inductive
    // ---------------------------------------------------------------------
    // Every ring of the arbiter is one rotation of its reset value per cycle
    // since reset, as the owner count is.
    wire [15:0] turn_slot     = {2{8'b0000_0001}} << owner;
    wire [15:0] turn_spare_slot = {2{8'b1111_1000}} << owner;
    wire [15:0] turn_before1  = {2{8'b1111_0000}} << owner;
    wire [15:0] turn_before2  = {2{8'b1110_0000}} << owner;
    wire [15:0] turn_before3  = {2{8'b1100_0000}} << owner;
    wire [15:0] turn_before4  = {2{8'b1000_0000}} << owner;

    always @(*) begin
        assert (u_arbiter.slot       == turn_slot[15:8]);
        assert (u_arbiter.spare_slot == turn_spare_slot[15:8]);
        assert (u_arbiter.before1    == turn_before1[15:8]);
        assert (u_arbiter.before2    == turn_before2[15:8]);
        assert (u_arbiter.before3    == turn_before3[15:8]);
        assert (u_arbiter.before4    == turn_before4[15:8]);
        assert (u_arbiter.req_q      == request);
        assert (u_arbiter.grant_q1   == granted1);
        assert (u_arbiter.grant_q2   == granted2);
    end

endmodule
