// Spare coefficient set and tap line that a moving lane filters on
module pec_lane_spare
  import pec_pkg::*;
(
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              init,
  input  logic                              boundary,
  input  logic [15:0]                       frame_cycle,
  input  logic                              line_shift,
  input  logic [SAMPLE_WIDTH-1:0]           new_sample,
  input  logic                              preload_line,
  input  logic [TAPS-1:0][SAMPLE_WIDTH-1:0] delay_bus,
  input  logic [1:0]                        preload_set,
  input  logic [3:0][2*COEFF_WIDTH-1:0]     coeff_bus,
  input  logic [2*COEFF_WIDTH-1:0]          write_word,
  input  logic                              write_valid,
  output logic [2*COEFF_WIDTH-1:0]          spare_word,
  output logic [SAMPLE_WIDTH-1:0]           spare_sample,
  output logic [SAMPLE_WIDTH-1:0]           spare_late_sample
);

  localparam int LINE = TAPS + 2;

  typedef logic [SAMPLE_WIDTH-1:0] sample_t;
  typedef logic [2*COEFF_WIDTH-1:0] word_t;

  // tap line
  logic               line_clk;
  sample_t [LINE-1:0] line_q;
  sample_t [LINE-1:0] line_next;

  always_comb begin
    line_next[0] = preload_line ? delay_bus[1] : new_sample;
    for (int e = 1; e < LINE; e++) begin
      line_next[e] = (preload_line && e < TAPS - 1) ? delay_bus[e+1] : line_q[e-1];
    end
  end

  pec_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (((boundary | init) & line_shift) | preload_line),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_q <= line_next;
  end

  // coefficient set
  word_t [3:0]      set_bus;
  word_t [TAPS-1:0] set_q;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      set_bus[i] = (|preload_set) ? coeff_bus[i] : write_word;
    end
  end

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    logic  tap_clk;
    word_t tap_r;

    pec_clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (init | (write_valid & frame_cycle[t+3]) | preload_set[t/4]),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      tap_r <= set_bus[t%4];
    end

    assign set_q[t] = tap_r;
  end

  // tap reads
  always_comb begin
    spare_word = '0;
    spare_sample = '0;
    spare_late_sample = '0;
    for (int t = 0; t < TAPS; t++) begin
      spare_word = spare_word | (set_q[t] & {2*COEFF_WIDTH{frame_cycle[t]}});
      spare_sample = spare_sample | (line_q[t] & {SAMPLE_WIDTH{frame_cycle[t]}});
      spare_late_sample = spare_late_sample | (line_q[t+2] & {SAMPLE_WIDTH{frame_cycle[t]}});
    end
  end

endmodule
