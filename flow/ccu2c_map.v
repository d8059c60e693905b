// =============================================================================
//  ccu2c_map.v   Carry chains that need no packer feed cells
// =============================================================================
// nextpnr-ecp5 adds a whole CCU2C in front of every chain whose carry input
// is a constant, and another behind every chain whose last carry is read by
// logic. This map puts a constant carry into a spare lower half that
// generates it with its propagate held low, and reads the last carry as the
// sum of a spare upper half, so the packer adds neither once
// flow/carry_ends.py has opened the chain ends. A chain with a carry input
// from logic keeps the feed-in of the packer.

(* techmap_celltype = "$alu" *)
module atw_ccu2c_alu (A, B, CI, BI, X, Y, CO);
	parameter A_SIGNED = 0;
	parameter B_SIGNED = 0;
	parameter A_WIDTH  = 1;
	parameter B_WIDTH  = 1;
	parameter Y_WIDTH  = 1;

	parameter _TECHMAP_CONSTMSK_CI_ = 0;
	parameter _TECHMAP_CONSTVAL_CI_ = 0;

	(* force_downto *) input  [A_WIDTH-1:0] A;
	(* force_downto *) input  [B_WIDTH-1:0] B;
	(* force_downto *) output [Y_WIDTH-1:0] X, Y;
	(* force_downto *) output [Y_WIDTH-1:0] CO;
	input CI, BI;

	// Narrow adders stay in soft logic
	wire _TECHMAP_FAIL_ = Y_WIDTH <= 4;

	localparam LEAD  = _TECHMAP_CONSTMSK_CI_ ? 1 : 0;
	localparam TAIL  = LEAD + Y_WIDTH;
	localparam OUT   = TAIL % 2 ? TAIL : TAIL + 1;
	localparam CELLS = OUT / 2 + 1;

	localparam [15:0] INIT_SUM  = 16'h96AA;
	localparam [15:0] INIT_GEN  = _TECHMAP_CONSTVAL_CI_ ? 16'h0008 : 16'h0000;
	localparam [15:0] INIT_PROP = 16'h8000;
	localparam [15:0] INIT_PASS = 16'h0000;

	(* force_downto *) wire [Y_WIDTH-1:0] A_buf, B_buf;
	\$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) A_conv (.A(A), .Y(A_buf));
	\$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) B_conv (.A(B), .Y(B_buf));

	(* force_downto *) wire [Y_WIDTH-1:0] BB = BI ? ~B_buf : B_buf;

	// Half h holds bit h - LEAD. Spare halves have every input tied high, so
	// each LUT reads the top entry of its INIT.
	(* force_downto *) wire [2*CELLS-1:0] half_a, half_b, half_c, half_s;
	(* force_downto *) wire [CELLS-1:0]   fco;

	genvar h, k, i;
	generate
		for (h = 0; h < 2*CELLS; h = h + 1) begin : half
			if (h >= LEAD && h < TAIL) begin
				assign half_a[h] = A_buf[h-LEAD];
				assign half_b[h] = B_buf[h-LEAD];
				assign half_c[h] = BI;
			end else begin
				assign half_a[h] = 1'b1;
				assign half_b[h] = 1'b1;
				assign half_c[h] = 1'b1;
			end
		end

		for (k = 0; k < CELLS; k = k + 1) begin : slice
			localparam [15:0] INIT0 = 2*k < LEAD ? INIT_GEN : 2*k < TAIL ? INIT_SUM : 2*k < OUT ? INIT_PROP : INIT_PASS;
			localparam [15:0] INIT1 = 2*k + 1 < TAIL ? INIT_SUM : INIT_PASS;

			// The generate half ignores its carry input, which is tied low
			// here and opened after synthesis.
			if (k == 0 && LEAD) begin : first
				CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("NO"), .INJECT1_1("NO")) ccu2c_i (
					.CIN (1'b0),
					.A0 (half_a[0]), .B0 (half_b[0]), .C0 (half_c[0]), .D0 (1'b1),
					.A1 (half_a[1]), .B1 (half_b[1]), .C1 (half_c[1]), .D1 (1'b1),
					.S0 (half_s[0]), .S1 (half_s[1]),
					.COUT (fco[0])
				);
			end else begin : chained
				CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("NO"), .INJECT1_1("NO")) ccu2c_i (
					.CIN (k == 0 ? CI : fco[k == 0 ? 0 : k-1]),
					.A0 (half_a[2*k]),   .B0 (half_b[2*k]),   .C0 (half_c[2*k]),   .D0 (1'b1),
					.A1 (half_a[2*k+1]), .B1 (half_b[2*k+1]), .C1 (half_c[2*k+1]), .D1 (1'b1),
					.S0 (half_s[2*k]),   .S1 (half_s[2*k+1]),
					.COUT (fco[k])
				);
			end
		end

		// Carry out of bit i enters half i + LEAD + 1. At an even half it is
		// the cell's own carry out, at an odd one it is formed from the carry
		// into bit i. The last carry is the sum of the pass half, which is
		// always an upper half. With the pass half alone at the bottom of the
		// last cell, abc9 dropped the equal term of an odd-width greater-than
		// compare, so a propagating half is put below it instead.
		for (i = 0; i < Y_WIDTH; i = i + 1) begin : carry
			assign Y[i] = half_s[i+LEAD];
			if (i == Y_WIDTH - 1) begin
				assign CO[i] = half_s[OUT];
			end else if ((i + LEAD + 1) % 2 == 0) begin
				assign CO[i] = fco[(i+LEAD+1)/2 - 1];
			end else if (i + LEAD == 0) begin
				assign CO[i] = (A_buf[i] && BB[i]) || (CI && (A_buf[i] || BB[i]));
			end else begin
				assign CO[i] = (A_buf[i] && BB[i]) || (fco[(i+LEAD)/2 - 1] && (A_buf[i] || BB[i]));
			end
		end
	endgenerate

	assign X = A_buf ^ BB;
endmodule
