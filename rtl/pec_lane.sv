// One MAC lane with its tap line, coefficient set, MAC pipeline and update pipeline. Taps
// are read one per cycle in cycles 0 to 7, the tap line shifts once per frame at the
// boundary, and each coefficient is written back three cycles after it was read. During a
// window move the lane filters on the spare pair while its own pair takes the old window's
// two pending updates, and then its own pair follows the spare until both hold the same.
// A shifting lane also hands half of its own pair to the spare in the preload frame.
module pec_lane
  import pec_pkg::*;
#(
  parameter bit REFLECTION = 1'b1
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              init,
  input  logic                              boundary,
  input  logic [15:0]                       frame_cycle_next,
  input  logic                              frame_parity,
  input  logic                              sample_from_pin,
  input  logic [SAMPLE_WIDTH-1:0]           sample_pin,
  input  logic                              prefetch_valid,
  input  logic [SAMPLE_WIDTH-1:0]           prefetch_sample,
  input  logic                              on_spare,
  input  logic                              spare_update,
  input  logic                              handover,
  input  logic                              update_enable,
  input  logic [SHIFT_WIDTH-1:0]            update_shift,
  input  logic                              energy_frame,
  input  logic [ENERGY_WIDTH-1:0]           hold_level,
  input  logic [2*COEFF_WIDTH-1:0]          spare_word,
  input  logic [SAMPLE_WIDTH-1:0]           spare_sample,
  input  logic [SAMPLE_WIDTH-1:0]           spare_late_sample,
  input  logic [7:0]                        q_broadcast,
  input  logic                              q_tag,
  output logic signed [19:0]                acc_re,
  output logic signed [19:0]                acc_im,
  output logic [ENERGY_WIDTH-1:0]           energy,
  output logic                              cut_head,
  output logic                              first_peak,
  output logic                              upper_ahead,
  output logic                              lower_ahead,
  output logic                              third_peak,
  output logic                              faint,
  output logic                              lower_small,
  output logic                              upper_small,
  output logic [SAMPLE_WIDTH-1:0]           new_sample,
  output logic [2*COEFF_WIDTH-1:0]          active_word,
  output logic [2*COEFF_WIDTH-1:0]          primary_word,
  output logic [2*COEFF_WIDTH-1:0]          write_word,
  output logic [2*COEFF_WIDTH-1:0]          prior_word,
  output logic                              spare_write,
  output logic                              retire_valid
);

  localparam int LINE = TAPS + 2;

  typedef logic [SAMPLE_WIDTH-1:0] sample_t;
  typedef logic [2*COEFF_WIDTH-1:0] word_t;

  // frame strobes
  // Each tap read and the tap writes have their own copy of the strobes, so that none
  // drives more than a few dozen loads. Synthesis must not merge the copies.
  logic [TAPS-1:0] write_select;
  logic [TAPS-1:0] coeff_select;
  logic [TAPS-1:0] sample_select;
  logic [TAPS-1:0] late_select;

  (* keep *) always_ff @(posedge clk) begin
    write_select <= frame_cycle_next[TAPS+2:3];
  end

  (* keep *) always_ff @(posedge clk) begin
    coeff_select <= frame_cycle_next[TAPS-1:0];
  end

  (* keep *) always_ff @(posedge clk) begin
    sample_select <= frame_cycle_next[TAPS-1:0];
  end

  (* keep *) always_ff @(posedge clk) begin
    late_select <= frame_cycle_next[TAPS-1:0];
  end

  // next tap sample
  sample_t prefetch;

  if (REFLECTION) begin : g_prefetch
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        prefetch <= '0;
      end else if (prefetch_valid) begin
        prefetch <= prefetch_sample;
      end
    end
  end else begin : g_no_prefetch
    assign prefetch = '0;
  end

  assign new_sample = sample_from_pin ? sample_pin : prefetch;

  // tap line
  logic               line_clk;
  sample_t [LINE-1:0] line_q;
  sample_t            line_tap;
  sample_t            line_late_tap;

  pec_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (boundary | init),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_q <= {line_q[LINE-2:0], new_sample};
  end

  // coefficient set
  logic                primary_write;
  word_t [TAPS-1:0]    set_q;

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    logic  tap_clk;
    word_t tap_r;

    pec_clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (init | (primary_write & write_select[t])),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      tap_r <= write_word;
    end

    assign set_q[t] = tap_r;
  end

  // tap reads
  always_comb begin
    primary_word = '0;
    line_tap = '0;
    line_late_tap = '0;
    for (int t = 0; t < TAPS; t++) begin
      primary_word = primary_word | (set_q[t] & {2*COEFF_WIDTH{coeff_select[t]}});
      line_tap = line_tap | (line_q[t] & {SAMPLE_WIDTH{sample_select[t]}});
      line_late_tap = line_late_tap | (line_q[t+2] & {SAMPLE_WIDTH{late_select[t]}});
    end
  end

  // taps 0 to 3 in their write-back cycles, before the write
  if (REFLECTION) begin : g_prior
    logic [3:0] prior_select;

    (* keep *) always_ff @(posedge clk) begin
      prior_select <= frame_cycle_next[6:3];
    end

    always_comb begin
      prior_word = '0;
      for (int t = 0; t < 4; t++) begin
        prior_word = prior_word | (set_q[t] & {2*COEFF_WIDTH{prior_select[t]}});
      end
    end
  end else begin : g_no_prior
    assign prior_word = '0;
  end

  // MAC
  assign active_word = on_spare ? spare_word : primary_word;

  pec_lane_mac u_mac (
    .clk              (clk),
    .frame_cycle_next (frame_cycle_next),
    .coeff            (active_word),
    .sample           (on_spare ? spare_sample : line_tap),
    .energy_frame     (energy_frame),
    .hold_level       (hold_level),
    .acc_re           (acc_re),
    .acc_im           (acc_im),
    .energy           (energy),
    .cut_head         (cut_head),
    .first_peak       (first_peak),
    .upper_ahead      (upper_ahead),
    .lower_ahead      (lower_ahead),
    .third_peak       (third_peak),
    .faint            (faint),
    .lower_small      (lower_small),
    .upper_small      (upper_small)
  );

  // update
  pec_lane_update u_update (
    .clk              (clk),
    .rst_n            (rst_n),
    .init             (init),
    .frame_cycle_next (frame_cycle_next),
    .frame_parity     (frame_parity),
    .coeff            (spare_update ? spare_word : primary_word),
    .sample           (spare_update ? spare_late_sample : line_late_tap),
    .update_enable    (update_enable),
    .update_shift     (update_shift),
    .mirror           (spare_update),
    .handover         (handover),
    .q_broadcast      (q_broadcast),
    .q_tag            (q_tag),
    .write_word       (write_word),
    .primary_write    (primary_write),
    .spare_write      (spare_write),
    .retire_valid     (retire_valid)
  );

endmodule
