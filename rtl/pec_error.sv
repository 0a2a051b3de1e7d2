// Error path of the leg, from the lane sum in cycle 11 to the quantized error in the
// broadcast register in cycle 14. The lanes and the tracker copy it in cycle 15.
module pec_error
  import pec_pkg::*;
(
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            boundary,
  input  logic [15:0]                     frame_cycle,
  input  logic                            frame_parity,
  input  logic [SAMPLE_WIDTH-1:0]         rx_pin,
  input  logic                            enable,
  input  logic [3:0]                      qscale,
  input  logic [LANES-1:0][19:0]          acc_re,
  input  logic [LANES-1:0][19:0]          acc_im,
  output logic                            result_valid,
  output logic [SAMPLE_WIDTH-1:0]         result,
  output logic [7:0]                      q_broadcast,
  output logic                            q_tag
);

  typedef logic signed [21:0] total_t;

  // receive samples
  logic                    frame_clk;
  logic                    pipe_clk;
  logic [SAMPLE_WIDTH-1:0] rx_frame;
  logic [SAMPLE_WIDTH-1:0] rx_pipe;
  logic                    enable_pipe;
  logic [3:0]              qscale_pipe;
  logic                    parity_pipe;

  pec_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (boundary),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    rx_frame <= rx_pin;
  end

  pec_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (frame_cycle[7]),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    rx_pipe <= rx_frame;
    enable_pipe <= enable;
    qscale_pipe <= qscale;
    parity_pipe <= frame_parity;
  end

  // cycle 11, lane sum
  // The rounding constant 2 goes in as two ones in free carry bits.
  function automatic total_t carries(input total_t a, input total_t b, input total_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic total_t lane_sum(input logic [LANES-1:0][19:0] acc);
    total_t term [LANES];
    total_t s1;
    total_t k1;
    total_t s2;
    total_t k2;
    for (int l = 0; l < LANES; l++) begin
      term[l] = total_t'(signed'(acc[l]));
    end
    s1 = term[0] ^ term[1] ^ term[2];
    k1 = carries(term[0], term[1], term[2]);
    k1[0] = 1'b1;
    s2 = s1 ^ k1 ^ term[3];
    k2 = carries(s1, k1, term[3]);
    k2[0] = 1'b1;
    return s2 + k2;
  endfunction

  total_t total_re;
  total_t total_im;
  logic signed [19:0] y_re;
  logic signed [19:0] y_im;

  assign total_re = lane_sum(acc_re);
  assign total_im = lane_sum(acc_im);

  always_ff @(posedge clk) begin
    y_re <= 20'(total_re >>> 2);
    y_im <= 20'(total_im >>> 2);
  end

  // cycle 12, subtraction
  function automatic logic [11:0] saturate(input logic signed [20:0] value);
    if (value > 21'sd2047) begin
      return 12'h7ff;
    end
    if (value < -21'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  logic signed [11:0] e_re;
  logic signed [11:0] e_im;

  always_ff @(posedge clk) begin
    e_re <= saturate(21'(signed'(rx_pipe[11:0])) - 21'(y_re));
    e_im <= saturate(21'(signed'(rx_pipe[23:12])) - 21'(y_im));
  end

  // cycle 13, output and magnitudes
  logic [11:0] magnitude_re;
  logic [11:0] magnitude_im;
  logic        negative_re;
  logic        negative_im;

  assign result_valid = frame_cycle[13];
  assign result = enable_pipe ? {e_im, e_re} : rx_pipe;

  always_ff @(posedge clk) begin
    magnitude_re <= e_re[11] ? -e_re : e_re;
    magnitude_im <= e_im[11] ? -e_im : e_im;
    negative_re <= e_re[11];
    negative_im <= e_im[11];
  end

  // cycle 14, quantizer
  function automatic logic [2:0] clip(input logic [11:0] value);
    return (value > 12'd7) ? 3'd7 : value[2:0];
  endfunction

  always_ff @(posedge clk) begin
    if (frame_cycle[14]) begin
      q_broadcast <= {negative_im, clip(magnitude_im >> qscale_pipe), negative_re, clip(magnitude_re >> qscale_pipe)};
      q_tag <= parity_pipe;
    end
  end

endmodule
