// ---------------------------------------------------------------
// hru_recover_count_props.sv    Properties of the recovered count
// ---------------------------------------------------------------

module hru_recover_count_props #(
  parameter int LANES = 2
) (
  input logic                clk_free,
  input logic                rst,
  input logic                adv,
  input logic                pix_s01,
  input logic [12*LANES-1:0] r_s01,
  input logic [12*LANES-1:0] g_s01,
  input logic [12*LANES-1:0] b_s01,
  input logic [12*LANES-1:0] w_s01,
  input logic                recover,
  input logic [11:0]         knee_start,
  input logic                frame_done,
  input logic [23:0]         frame_recovered,
  input logic                taken,
  input logic [1:0]          hits,
  input logic [11:0]         low,
  input logic                carry,
  input logic [11:0]         high,
  input logic                saturated
);

  localparam logic [25:0] FULL = 26'h100_0000;

  logic [1:0]  hits_now;
  logic [25:0] count;
  logic [23:0] expected;
  logic [25:0] held;
  logic [3:0]  quiet = 4'd8;
  logic        first = 1'b1;

  // ---------------------------------------------------------------
  // Mode select of the pair leaving s01
  // ---------------------------------------------------------------

  always_comb begin
    hits_now = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (adv & pix_s01 & recover &
          ((r_s01[12*lane +: 12] >= knee_start) | (g_s01[12*lane +: 12] >= knee_start) |
           (b_s01[12*lane +: 12] >= knee_start) | (w_s01[12*lane +: 12] >= knee_start))) begin
        hits_now = hits_now + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Reference count
  // ---------------------------------------------------------------

  // The reference stops at 2^25, far above the register's range, so it
  // never wraps within the proof.
  always_ff @(posedge clk_free) begin
    first <= 1'b0;
    if (rst) begin
      count    <= '0;
      expected <= '0;
    end
    else if (frame_done) begin
      count    <= '0;
      expected <= (count >= FULL) ? 24'hFF_FFFF : count[23:0];
    end
    else if (~count[25]) begin
      count <= count + 26'(hits_now);
    end
  end

  // edges since a pixel last left s01, up to 8
  always_ff @(posedge clk_free) begin
    if (adv & pix_s01) begin
      quiet <= '0;
    end
    else if (quiet != 4'd8) begin
      quiet <= quiet + 4'd1;
    end
  end

  // ---------------------------------------------------------------
  // Assumptions
  // ---------------------------------------------------------------

  // The proof asks only that the last pixel of a frame leaves s01 three
  // edges before frame_done is sampled, and the next frame's first pixel
  // one edge after it at the earliest. The stripe controller leaves seven
  // at least (W = 4 with no stall), so the margin is four edges.
  always_comb begin
    if (frame_done) begin
      assume ((quiet >= 4'd2) & ~(adv & pix_s01));
    end
  end

  // The proof starts from any count that the unit can hold with nothing
  // in flight, so that saturation is reached within a few edges.
  always_comb begin
    if (first) begin
      assume (~taken & ~carry);
      assume (count == (saturated ? FULL : {2'b00, high, low}));
      assume (expected == frame_recovered);
    end
  end

  // ---------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------

  // value held in the two halves, the carry and the registered hits
  assign held = {2'b00, high, low} + {13'd0, carry, 12'd0} + 26'(hits);

  always_comb begin
    if (~first) begin
      assert (frame_recovered == expected);
      if (saturated) begin
        assert (count >= FULL);
      end
      else begin
        assert (held == count);
      end
    end
  end

  // The start is reachable, frames end on both sides of saturation, and
  // the high half overflows.
  always_comb begin
    if (~first & ~rst) begin
      cover (frame_done & saturated);
      cover (frame_done & ~saturated & (count != '0));
      cover (carry & (&high) & ~saturated);
    end
  end

endmodule

bind hru_recover_count hru_recover_count_props #(.LANES(LANES)) u_props (.*);
