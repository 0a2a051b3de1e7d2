// Update pipeline of one lane, w = sat16(w + ((q(n-2) * conj(x(n-2-k))) >>> shift) one tap
// per cycle. A tap read in cycle c is written back at the end of cycle c+3. The lane keeps
// copies of the last two errors by frame parity, so a back-to-back frame never overwrites
// the error that the running frame still uses.
module pec_lane_update
  import pec_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       init,
  input  logic [15:0]                frame_cycle_next,
  input  logic                       frame_parity,
  input  logic [2*COEFF_WIDTH-1:0]   coeff,
  input  logic [SAMPLE_WIDTH-1:0]    sample,
  input  logic                       update_enable,
  input  logic [SHIFT_WIDTH-1:0]     update_shift,
  input  logic                       mirror,
  input  logic                       handover,
  input  logic [7:0]                 q_broadcast,
  input  logic                       q_tag,
  output logic [2*COEFF_WIDTH-1:0]   write_word,
  output logic                       primary_write,
  output logic                       spare_write,
  output logic                       retire_valid
);

  // clamp to +-32767
  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (!value[16] && value[15]) begin
      return 16'h7fff;
    end
    if (value[16] && (!value[15] || value[14:0] == '0)) begin
      return 16'h8001;
    end
    return value[15:0];
  endfunction

  // frame strobes, copies of the lane's own
  logic error_load;
  logic tap_strobe;

  (* keep *) always_ff @(posedge clk) begin
    error_load <= frame_cycle_next[15];
  end

  (* keep *) always_ff @(posedge clk) begin
    tap_strobe <= |frame_cycle_next[10:3];
  end

  // error copies
  logic [1:0][7:0] q_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_copy <= '0;
    end else if (error_load) begin
      q_copy[q_tag] <= q_broadcast;
    end
  end

  // stage 0, tap operands
  // The error is picked here rather than in stage 1. The copy of the running frame is
  // written before its cycle 0 and not again before cycle 15, so in the tap cycles it
  // reads the same in both stages.
  logic [31:0]            coeff0;
  logic [23:0]            sample0;
  logic [7:0]             q0;
  logic                   enable0;
  logic [SHIFT_WIDTH-1:0] shift0;
  logic                   mirror0;
  logic                   handover0;

  always_ff @(posedge clk) begin
    coeff0 <= coeff;
    sample0 <= sample;
    q0 <= q_copy[frame_parity];
    enable0 <= update_enable;
    shift0 <= update_shift;
    mirror0 <= mirror;
    handover0 <= handover;
  end

  // stage 1, D = q * conj(x)
  logic [15:0]            d_re;
  logic [15:0]            d_im;
  logic signed [15:0]     d_re1;
  logic signed [15:0]     d_im1;
  logic [31:0]            coeff1;
  logic                   enable1;
  logic [SHIFT_WIDTH-1:0] shift1;
  logic                   mirror1;
  logic                   handover1;

  pec_lane_step u_step (
    .q      (q0),
    .sample (sample0),
    .d_re   (d_re),
    .d_im   (d_im)
  );

  always_ff @(posedge clk) begin
    d_re1 <= d_re;
    d_im1 <= d_im;
    coeff1 <= coeff0;
    enable1 <= enable0;
    shift1 <= shift0;
    mirror1 <= mirror0;
    handover1 <= handover0;
  end

  // stage 2, step
  logic signed [15:0] delta_re2;
  logic signed [15:0] delta_im2;
  logic [31:0]        coeff2;
  logic               enable2;
  logic               mirror2;
  logic               handover2;

  always_ff @(posedge clk) begin
    delta_re2 <= enable1 ? d_re1 >>> shift1 : 16'sd0;
    delta_im2 <= enable1 ? d_im1 >>> shift1 : 16'sd0;
    coeff2 <= coeff1;
    enable2 <= enable1;
    mirror2 <= mirror1;
    handover2 <= handover1;
  end

  // stage 3, saturated sum
  logic signed [15:0] wr2;
  logic signed [15:0] wi2;

  assign wr2 = coeff2[15:0];
  assign wi2 = coeff2[31:16];

  always_comb begin
    write_word[15:0] = saturate(17'(wr2) + 17'(delta_re2));
    write_word[31:16] = saturate(17'(wi2) + 17'(delta_im2));
    if (init) begin
      write_word = '0;
    end
  end

  // While the lane filters on the spare, every tap goes to both sets, updated or not.
  assign primary_write = tap_strobe & (enable2 | mirror2);
  assign spare_write = tap_strobe & mirror2;
  assign retire_valid = tap_strobe & handover2;

endmodule
