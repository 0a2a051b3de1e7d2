// MAC pipeline of one lane. Each cycle a complex tap product of four fixed-width products
// is accumulated exactly into the lane's 20-bit sums, so the taps of cycles 0 to 7 are
// summed at the end of cycle 10. The coefficient magnitudes also give the lane's energy
// over w(n), complete at the end of cycle 8, and from cycle 10 the profile bits that the
// shift and victim decisions read: where the largest taps sit and whether any reaches half
// or a quarter of the hold level.
module pec_lane_mac
  import pec_pkg::*;
(
  input  logic                       clk,
  input  logic [15:0]                frame_cycle_next,
  input  logic [2*COEFF_WIDTH-1:0]   coeff,
  input  logic [SAMPLE_WIDTH-1:0]    sample,
  input  logic                       energy_frame,
  input  logic [ENERGY_WIDTH-1:0]    hold_level,
  output logic signed [19:0]         acc_re,
  output logic signed [19:0]         acc_im,
  output logic [ENERGY_WIDTH-1:0]    energy,
  output logic                       cut_head,
  output logic                       first_peak,
  output logic                       upper_ahead,
  output logic                       lower_ahead,
  output logic                       third_peak,
  output logic                       faint,
  output logic                       lower_small,
  output logic                       upper_small
);

  typedef logic [19:0] sum_t;

  // frame strobes
  // Each sum has its own copy of the cycle-3 strobe that restarts it, to keep the fanout
  // off the accumulator path. Synthesis must not merge the copies.
  logic tap_cycle;
  logic energy_restart;
  logic restart_re;
  logic restart_im;

  (* keep *) always_ff @(posedge clk) begin
    tap_cycle <= |frame_cycle_next[TAPS-1:0];
  end

  (* keep *) always_ff @(posedge clk) begin
    energy_restart <= frame_cycle_next[1];
  end

  (* keep *) always_ff @(posedge clk) begin
    restart_re <= frame_cycle_next[3];
  end

  (* keep *) always_ff @(posedge clk) begin
    restart_im <= frame_cycle_next[3];
  end

  function automatic logic [14:0] coeff_magnitude(input logic [15:0] value);
    return value[15] ? 15'(-value) : value[14:0];
  endfunction

  function automatic logic [11:0] sample_magnitude(input logic [11:0] value);
    return value[11] ? -value : value;
  endfunction

  function automatic sum_t carries(input sum_t a, input sum_t b, input sum_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [14:0] wr_magnitude;
  logic [14:0] wi_magnitude;
  logic [11:0] xr_magnitude;
  logic [11:0] xi_magnitude;
  logic [3:0]  negative;
  logic [3:0]  negative_stage1;
  logic [3:0]  negative_stage2;
  logic [14:0] product_rr;
  logic [14:0] product_ii;
  logic [14:0] product_ri;
  logic [14:0] product_ir;

  // magnitudes and product signs
  always_ff @(posedge clk) begin
    wr_magnitude <= coeff_magnitude(coeff[15:0]);
    wi_magnitude <= coeff_magnitude(coeff[31:16]);
    xr_magnitude <= sample_magnitude(sample[11:0]);
    xi_magnitude <= sample_magnitude(sample[23:12]);
    negative[0] <= coeff[15] ^ sample[11];
    negative[1] <= coeff[31] ^ sample[23];
    negative[2] <= coeff[15] ^ sample[23];
    negative[3] <= coeff[31] ^ sample[11];
  end

  // fixed-width products
  pec_fw_multiplier u_product_rr (
    .clk              (clk),
    .coeff_magnitude  (wr_magnitude),
    .sample_magnitude (xr_magnitude),
    .product          (product_rr)
  );

  pec_fw_multiplier u_product_ii (
    .clk              (clk),
    .coeff_magnitude  (wi_magnitude),
    .sample_magnitude (xi_magnitude),
    .product          (product_ii)
  );

  pec_fw_multiplier u_product_ri (
    .clk              (clk),
    .coeff_magnitude  (wr_magnitude),
    .sample_magnitude (xi_magnitude),
    .product          (product_ri)
  );

  pec_fw_multiplier u_product_ir (
    .clk              (clk),
    .coeff_magnitude  (wi_magnitude),
    .sample_magnitude (xr_magnitude),
    .product          (product_ir)
  );

  always_ff @(posedge clk) begin
    negative_stage1 <= negative;
    negative_stage2 <= negative_stage1;
  end

  // coefficient energy
  logic energy_tap;

  always_ff @(posedge clk) begin
    energy_tap <= energy_frame & tap_cycle;
  end

  logic [ENERGY_WIDTH-1:0] energy_base;
  logic [ENERGY_WIDTH-1:0] energy_sum;
  logic [ENERGY_WIDTH-1:0] energy_carry;

  assign energy_base = energy_restart ? '0 : energy;
  assign energy_sum = energy_base ^ ENERGY_WIDTH'(wr_magnitude) ^ ENERGY_WIDTH'(wi_magnitude);
  assign energy_carry = ((energy_base & ENERGY_WIDTH'(wr_magnitude)) | (energy_base & ENERGY_WIDTH'(wi_magnitude))
                       | (ENERGY_WIDTH'(wr_magnitude) & ENERGY_WIDTH'(wi_magnitude))) << 1;

  always_ff @(posedge clk) begin
    if (energy_tap) begin
      energy <= energy_sum + energy_carry;
    end
  end

  // tap profile
  // Each tap's magnitude is held for a cycle before it is compared, so tap k is seen in
  // cycle k + 2. The largest taps of the halves are kept as running maxima, and taps 4 to
  // 6 are also compared with the finished lower maximum as they pass. Tap 7, which arrives
  // last, is compared with both maxima in cycle 9, which completes every profile bit by
  // cycle 10.
  logic        first_tap;
  logic        held_tap;
  logic [8:2]  profile_cycle;
  logic [15:0] tap_magnitude;
  logic [15:0] held_magnitude;
  logic [15:0] lower_peak;
  logic [15:0] upper_peak;
  logic        first_top;
  logic        lower_pass;
  logic        upper_pass;
  logic        lower_reach;
  logic        upper_reach;

  always_ff @(posedge clk) begin
    first_tap <= energy_frame & frame_cycle_next[1];
    held_tap <= energy_frame & |frame_cycle_next[TAPS:1];
    profile_cycle <= {{6{energy_frame}} & frame_cycle_next[8:3], first_tap};
  end

  assign tap_magnitude = 16'(wr_magnitude) + 16'(wi_magnitude);

  always_ff @(posedge clk) begin
    if (held_tap) begin
      held_magnitude <= tap_magnitude;
    end
  end

  assign lower_pass = held_magnitude > lower_peak;
  assign upper_pass = held_magnitude > upper_peak;
  assign lower_reach = held_magnitude >= lower_peak;
  assign upper_reach = held_magnitude >= upper_peak;

  // tap 7 against tap 6
  // Tap 7's magnitude is still a sum in cycle 8, where tap 6 is held, so the two are
  // compared there, and read in cycle 9, as one carry-save add of wr + wi - held - 1
  // whose carry out is set when tap 7 is the larger. This keeps the adder and the compare
  // to one carry chain.
  logic [16:0] rise_wr;
  logic [16:0] rise_wi;
  logic [16:0] rise_held;
  logic [16:0] rise_sum;
  logic [16:0] rise_carry;
  logic [16:0] rise_total;
  logic        rise;

  assign rise_wr = {2'b00, wr_magnitude};
  assign rise_wi = {2'b00, wi_magnitude};
  assign rise_held = {1'b0, ~held_magnitude};
  assign rise_sum = rise_wr ^ rise_wi ^ rise_held;
  assign rise_carry = ((rise_wr & rise_wi) | (rise_wr & rise_held) | (rise_wi & rise_held)) << 1;
  assign rise_total = rise_sum + rise_carry;

  always_ff @(posedge clk) begin
    rise <= rise_total[16];
  end

  // half the hold level
  // A tap of half the hold level marks a reflection. One compare serves every tap as it
  // is held, and the halves keep whether any of theirs reached it. The hold level must
  // therefore stay the same from cycle 2 to cycle 9.
  logic floor_reach;
  logic lower_floor;
  logic upper_floor;

  assign floor_reach = ENERGY_WIDTH'({held_magnitude, 1'b0}) >= hold_level;

  // halves
  // The upper half is ahead of the lower when one of taps 4 to 6 passes the lower
  // maximum, and level with it when one reaches it.
  logic upper_over;
  logic upper_level;

  always_ff @(posedge clk) begin
    if (profile_cycle[2]) begin
      lower_peak <= held_magnitude;
      first_top <= 1'b1;
    end else if (|profile_cycle[5:3] && lower_pass) begin
      lower_peak <= held_magnitude;
      first_top <= 1'b0;
    end
    if (profile_cycle[2]) begin
      lower_floor <= floor_reach;
    end else if (|profile_cycle[5:3]) begin
      lower_floor <= lower_floor | floor_reach;
    end
    if (profile_cycle[5]) begin
      third_peak <= lower_pass;
    end
    if (profile_cycle[6]) begin
      upper_peak <= held_magnitude;
    end else if (|profile_cycle[8:7] && upper_pass) begin
      upper_peak <= held_magnitude;
    end
    if (profile_cycle[6]) begin
      upper_floor <= floor_reach;
      upper_over <= lower_pass;
      upper_level <= lower_reach;
    end else if (|profile_cycle[8:7]) begin
      upper_floor <= upper_floor | floor_reach;
      upper_over <= upper_over | lower_pass;
      upper_level <= upper_level | lower_reach;
    end
  end

  // tap 7 and the halves' maxima, in cycle 9
  // Taps 4 to 6 and tap 7 are taken apart, as the upper maximum takes tap 7 only at the
  // end of this cycle.
  logic profile_end;

  always_ff @(posedge clk) begin
    profile_end <= profile_cycle[8];
  end

  always_ff @(posedge clk) begin
    if (profile_end) begin
      upper_ahead <= upper_over | lower_pass;
      lower_ahead <= ~upper_level & ~lower_reach;
      first_peak <= first_top & ~upper_over & ~lower_pass & lower_floor;
      cut_head <= rise & floor_reach
                & ((ENERGY_WIDTH'({held_magnitude, 2'b00}) > energy) | (lower_reach & upper_reach));
      faint <= ~lower_floor & ~upper_floor & ~floor_reach;
    end
  end

  // a quarter of the hold level
  // A half with no tap of a quarter of the hold level may be given up by a shift away from
  // a narrow gap. The flags clear as their taps pass, so the lower one is final from cycle
  // 6 and the upper one takes tap 7 in cycle 9.
  logic quarter_reach;

  assign quarter_reach = ENERGY_WIDTH'({held_magnitude, 2'b00}) >= hold_level;

  always_ff @(posedge clk) begin
    if (profile_cycle[2]) begin
      lower_small <= ~quarter_reach;
    end else if (|profile_cycle[5:3]) begin
      lower_small <= lower_small & ~quarter_reach;
    end
    if (profile_cycle[6]) begin
      upper_small <= ~quarter_reach;
    end else if (|profile_cycle[8:7] || profile_end) begin
      upper_small <= upper_small & ~quarter_reach;
    end
  end

  // accumulation of rr - ii and ri + ir
  // A negative term is its magnitude inverted plus one, and both carry-ins ride in free
  // carry bits, so each sum takes one carry-propagate add.
  sum_t base_re;
  sum_t base_im;
  sum_t term_rr;
  sum_t term_ii;
  sum_t term_ri;
  sum_t term_ir;
  sum_t sum_re1;
  sum_t carry_re1;
  sum_t sum_re2;
  sum_t carry_re2;
  sum_t sum_im1;
  sum_t carry_im1;
  sum_t sum_im2;
  sum_t carry_im2;
  sum_t inject_re;
  sum_t inject_im;

  assign base_re = restart_re ? '0 : sum_t'(acc_re);
  assign base_im = restart_im ? '0 : sum_t'(acc_im);
  assign term_rr = sum_t'(product_rr) ^ {20{negative_stage2[0]}};
  assign term_ii = sum_t'(product_ii) ^ {20{~negative_stage2[1]}};
  assign term_ri = sum_t'(product_ri) ^ {20{negative_stage2[2]}};
  assign term_ir = sum_t'(product_ir) ^ {20{negative_stage2[3]}};
  assign inject_re = {19'd0, ~negative_stage2[1]};
  assign inject_im = {19'd0, negative_stage2[3]};

  always_comb begin
    sum_re1 = base_re ^ term_rr ^ term_ii;
    carry_re1 = carries(base_re, term_rr, term_ii);
    carry_re1[0] = negative_stage2[0];
    sum_re2 = sum_re1 ^ carry_re1 ^ inject_re;
    carry_re2 = carries(sum_re1, carry_re1, inject_re);
    sum_im1 = base_im ^ term_ri ^ term_ir;
    carry_im1 = carries(base_im, term_ri, term_ir);
    carry_im1[0] = negative_stage2[2];
    sum_im2 = sum_im1 ^ carry_im1 ^ inject_im;
    carry_im2 = carries(sum_im1, carry_im1, inject_im);
  end

  always_ff @(posedge clk) begin
    acc_re <= sum_re2 + carry_re2;
    acc_im <= sum_im2 + carry_im2;
  end

endmodule
