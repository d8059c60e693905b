// =============================================================================
//  carry_chains.v   Adders and compares for the carry map tests
// =============================================================================
module carry_chains (
    input  wire [8:0]  a,
    input  wire [8:0]  b,
    input  wire [5:0]  c,
    input  wire [5:0]  d,
    input  wire        carry_in,
    input  wire [11:0] e,
    input  wire [11:0] f,
    input  wire [23:0] g,
    input  wire [23:0] h,
    output wire [8:0]  sum9,
    output wire [9:0]  sum10,
    output wire [5:0]  sum6,
    output wire [5:0]  sum_carried,
    output wire [11:0] difference,
    output wire [12:0] borrow_difference,
    output wire [8:0]  increment,
    output wire [6:0]  decrement,
    output wire [23:0] sum24,
    output wire        less9,
    output wire        at_least6,
    output wire        signed_less9,
    output wire        less12,
    output wire        less24,
    output wire        above5
);

    // Sums
    assign sum9              = a + b;
    assign sum10             = a + b;
    assign sum6              = c + d;
    assign sum_carried       = c + d + carry_in;
    assign difference        = e - f;
    assign borrow_difference = {1'b0, e} - {1'b0, f};
    assign increment         = a + 9'd1;
    assign decrement         = {1'b0, c} - 7'd1;
    assign sum24             = g + h;

    // Compares
    assign less9        = a < b;
    assign at_least6    = c >= d;
    assign signed_less9 = $signed(a) < $signed(b);
    assign less12       = e < f;
    assign less24       = g < h;
    assign above5       = c[4:0] > d[4:0];

endmodule
