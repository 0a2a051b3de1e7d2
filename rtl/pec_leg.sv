// Echo and leakage canceller of one RF leg. Three reflection lanes filter x over movable
// eight-tap windows and a leakage lane filters a over lags 0 to 7, and the quantized error
// of each frame updates the lanes two frames later. The tracker follows the activity of
// every lag and moves the quietest lane's window to a busier one at sweep ends.
module pec_leg
  import pec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_frame,
  input  logic [SAMPLE_WIDTH-1:0] in_ref,
  input  logic [SAMPLE_WIDTH-1:0] in_adj,
  input  logic [SAMPLE_WIDTH-1:0] in_rx,
  input  logic [SHIFT_WIDTH-1:0] in_shift_x,
  input  logic [SHIFT_WIDTH-1:0] in_shift_a,
  input  logic                   in_ok_x,
  input  logic                   in_ok_a,
  input  logic                   cfg_enable,
  input  logic                   cfg_adapt,
  input  logic                   cfg_track,
  input  logic [3:0]             cfg_qscale,
  input  logic [19:0]            cfg_move_threshold,
  input  logic [19:0]            cfg_hold_level,
  input  logic [3:0]             cfg_dwell,
  input  logic                   cfg_snap_request,
  output logic                   out_valid,
  output logic [SAMPLE_WIDTH-1:0] out_data,
  output logic                   snap_valid,
  output logic [31:0]            snap_data,
  output logic                   stat_ready,
  output logic [26:0]            stat_windows,
  input  logic                   scan_en,
  input  logic [LEG_SCAN_CHAINS-1:0] scan_in,
  output logic [LEG_SCAN_CHAINS-1:0] scan_out
);

  typedef logic [SAMPLE_WIDTH-1:0] sample_t;
  typedef logic [2*COEFF_WIDTH-1:0] word_t;

  // input registers
  logic                   frame_pin;
  logic                   snap_request_pin;
  sample_t                ref_pin;
  sample_t                adj_pin;
  sample_t                rx_pin;
  logic [SHIFT_WIDTH-1:0] shift_x_pin;
  logic [SHIFT_WIDTH-1:0] shift_a_pin;
  logic                   ok_x_pin;
  logic                   ok_a_pin;
  logic                   enable_pin;
  logic                   adapt_pin;
  logic                   track_pin;
  logic [3:0]             qscale_pin;
  logic [19:0]            move_threshold_pin;
  logic [19:0]            hold_level_pin;
  logic [3:0]             dwell_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_pin <= 1'b0;
      snap_request_pin <= 1'b0;
    end else begin
      frame_pin <= in_frame;
      snap_request_pin <= cfg_snap_request;
    end
  end

  always_ff @(posedge clk) begin
    ref_pin <= in_ref;
    adj_pin <= in_adj;
    rx_pin <= in_rx;
    shift_x_pin <= in_shift_x;
    shift_a_pin <= in_shift_a;
    ok_x_pin <= in_ok_x;
    ok_a_pin <= in_ok_a;
    enable_pin <= cfg_enable;
    adapt_pin <= cfg_adapt;
    track_pin <= cfg_track;
    qscale_pin <= cfg_qscale;
    move_threshold_pin <= cfg_move_threshold;
    hold_level_pin <= cfg_hold_level;
    dwell_pin <= cfg_dwell;
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // sequencer
  logic                   init;
  logic [7:0]             init_address;
  logic                   boundary;
  logic [15:0]            frame_cycle;
  logic [15:0]            frame_cycle_next;
  logic [LAG_WIDTH-1:0]   frame;
  logic [SHIFT_WIDTH-1:0] shift_x;
  logic [SHIFT_WIDTH-1:0] shift_a;
  logic                   ok_x;
  logic                   ok_a;
  logic                   enable;
  logic                   adapt;
  logic                   track;
  logic [3:0]             qscale;
  logic [19:0]            move_threshold;
  logic [19:0]            hold_level;
  logic [3:0]             dwell_limit;

  pec_leg_seq u_seq (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .frame_pin          (frame_pin),
    .shift_x_pin        (shift_x_pin),
    .shift_a_pin        (shift_a_pin),
    .ok_x_pin           (ok_x_pin),
    .ok_a_pin           (ok_a_pin),
    .enable_pin         (enable_pin),
    .adapt_pin          (adapt_pin),
    .track_pin          (track_pin),
    .qscale_pin         (qscale_pin),
    .move_threshold_pin (move_threshold_pin),
    .hold_level_pin     (hold_level_pin),
    .dwell_pin          (dwell_pin),
    .init               (init),
    .init_address       (init_address),
    .boundary           (boundary),
    .frame_cycle        (frame_cycle),
    .frame_cycle_next   (frame_cycle_next),
    .frame              (frame),
    .shift_x            (shift_x),
    .shift_a            (shift_a),
    .ok_x               (ok_x),
    .ok_a               (ok_a),
    .enable             (enable),
    .adapt              (adapt),
    .track              (track),
    .qscale             (qscale),
    .move_threshold     (move_threshold),
    .hold_level         (hold_level),
    .dwell              (dwell_limit)
  );

  // windows and moves
  logic [REFLECTION_LANES-1:0][ENERGY_WIDTH-1:0] energy;
  logic [ENERGY_WIDTH-1:0]                     decision_hold;
  logic [REFLECTION_LANES-1:0]                 cut_head;
  logic [REFLECTION_LANES-1:0]                 first_peak;
  logic [REFLECTION_LANES-1:0]                 upper_ahead;
  logic [REFLECTION_LANES-1:0]                 lower_ahead;
  logic [REFLECTION_LANES-1:0]                 third_peak;
  logic [REFLECTION_LANES-1:0]                 faint;
  logic [REFLECTION_LANES-1:0]                 lower_small;
  logic [REFLECTION_LANES-1:0]                 upper_small;
  logic                                        decision_ready;
  logic                                        candidate_valid;
  logic [LAG_WIDTH-1:0]                        candidate_start;
  logic [REFLECTION_LANES-1:0][LAG_WIDTH-1:0]  start;
  logic [REFLECTION_LANES-1:0]                 on_spare;
  logic [REFLECTION_LANES-1:0]                 spare_update;
  logic [REFLECTION_LANES-1:0]                 handover;
  logic [REFLECTION_LANES-1:0]                 preload_lane;
  logic [REFLECTION_LANES-1:0]                 sample_from_pin;
  logic [REFLECTION_LANES-1:0][LAG_WIDTH-1:0]  next_start;
  logic [1:0]                                  move_lane;
  logic                                        spare_shift;
  logic                                        shift_load;
  logic                                        shift_down;
  logic                                        shift_old;
  logic                                        old_swap;
  logic                                        preload_frame;
  logic                                        retire_frame;
  logic [LAG_WIDTH-1:0]                        target;
  logic [LAG_WIDTH-1:0]                        old_start;
  logic [TAPS-1:0]                             owned;
  logic [REFLECTION_LANES:0]                   window_hit;
  logic [REFLECTION_LANES:0][3:0]              window_offset;
  logic [3:0]                                  candidate_legal;

  pec_leg_windows u_windows (
    .clk             (clk),
    .rst_n           (rst_n),
    .init            (init),
    .boundary        (boundary),
    .frame_cycle     (frame_cycle),
    .frame           (frame),
    .dwell_limit     (dwell_limit),
    .hold_level      (hold_level),
    .energy          (energy),
    .decision_hold   (decision_hold),
    .cut_head        (cut_head),
    .first_peak      (first_peak),
    .upper_ahead     (upper_ahead),
    .lower_ahead     (lower_ahead),
    .third_peak      (third_peak),
    .faint           (faint),
    .lower_small     (lower_small),
    .upper_small     (upper_small),
    .decision_ready  (decision_ready),
    .candidate_valid (candidate_valid),
    .candidate_start (candidate_start),
    .start           (start),
    .on_spare        (on_spare),
    .spare_update    (spare_update),
    .handover        (handover),
    .preload_lane    (preload_lane),
    .sample_from_pin (sample_from_pin),
    .next_start      (next_start),
    .move_lane       (move_lane),
    .spare_shift     (spare_shift),
    .shift_load      (shift_load),
    .shift_down      (shift_down),
    .shift_old       (shift_old),
    .old_swap        (old_swap),
    .preload_frame   (preload_frame),
    .retire_frame    (retire_frame),
    .target          (target),
    .old_start       (old_start),
    .owned           (owned),
    .window_hit      (window_hit),
    .window_offset   (window_offset),
    .candidate_legal (candidate_legal)
  );

  // delay line
  logic [TAPS-1:0][SAMPLE_WIDTH-1:0] delay_bus;
  logic [REFLECTION_LANES-1:0]       prefetch_slot;
  logic                              delay_low_valid;
  logic                              delay_high_valid;
  logic                              delay_preload_valid;

  pec_delay_line u_delay_line (
    .clk                (clk),
    .init               (init),
    .init_address       (init_address[6:0]),
    .boundary           (boundary),
    .frame_cycle_next   (frame_cycle_next),
    .frame              (frame),
    .ref_pin            (ref_pin),
    .lane_start         (start),
    .lane_next_start    (next_start[0]),
    .preload            (preload_frame),
    .target             (target),
    .bus                (delay_bus),
    .lane_valid         (prefetch_slot),
    .tracker_low_valid  (delay_low_valid),
    .tracker_high_valid (delay_high_valid),
    .preload_valid      (delay_preload_valid)
  );

  // reflection lanes and leakage lane
  logic [LANES-1:0][19:0]             acc_re;
  logic [LANES-1:0][19:0]             acc_im;
  sample_t [REFLECTION_LANES-1:0]     new_sample;
  word_t [REFLECTION_LANES-1:0]       active_word;
  word_t [REFLECTION_LANES-1:0]       primary_word;
  word_t [REFLECTION_LANES-1:0]       write_word;
  word_t [REFLECTION_LANES-1:0]       prior_word;
  logic [REFLECTION_LANES-1:0]        spare_write;
  logic [REFLECTION_LANES-1:0]        retire_valid;
  word_t                              spare_word;
  word_t                              swap_word;
  word_t                              swap_held;
  sample_t                            spare_sample;
  sample_t                            spare_late_sample;
  word_t [3:0]                        preload_bus;
  logic [7:0]                         q_broadcast;
  logic                               q_tag;
  logic                               energy_frame;

  assign energy_frame = frame[6:0] == 7'd127;

  for (genvar l = 0; l < REFLECTION_LANES; l++) begin : g_reflection
    pec_lane #(
      .REFLECTION (1'b1)
    ) u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .init              (init),
      .boundary          (boundary),
      .frame_cycle_next  (frame_cycle_next),
      .frame_parity      (frame[0]),
      .sample_from_pin   (sample_from_pin[l]),
      .sample_pin        (ref_pin),
      .prefetch_valid    (prefetch_slot[l] | (delay_preload_valid & preload_lane[l])),
      .prefetch_sample   (delay_bus[0]),
      .on_spare          (on_spare[l]),
      .spare_update      (spare_update[l]),
      .handover          (handover[l]),
      .update_enable     (enable & adapt & ok_x),
      .update_shift      (shift_x),
      .energy_frame      (energy_frame),
      .hold_level        (decision_hold),
      .spare_word        (spare_word),
      .spare_sample      (spare_sample),
      .spare_late_sample (spare_late_sample),
      .q_broadcast       (q_broadcast),
      .q_tag             (q_tag),
      .acc_re            (acc_re[l]),
      .acc_im            (acc_im[l]),
      .energy            (energy[l]),
      .cut_head          (cut_head[l]),
      .first_peak        (first_peak[l]),
      .upper_ahead       (upper_ahead[l]),
      .lower_ahead       (lower_ahead[l]),
      .third_peak        (third_peak[l]),
      .faint             (faint[l]),
      .lower_small       (lower_small[l]),
      .upper_small       (upper_small[l]),
      .new_sample        (new_sample[l]),
      .active_word       (active_word[l]),
      .primary_word      (primary_word[l]),
      .write_word        (write_word[l]),
      .prior_word        (prior_word[l]),
      .spare_write       (spare_write[l]),
      .retire_valid      (retire_valid[l])
    );
  end

  pec_lane #(
    .REFLECTION (1'b0)
  ) u_leakage_lane (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .init              (init),
    .boundary          (boundary),
    .frame_cycle_next  (frame_cycle_next),
    .frame_parity      (frame[0]),
    .sample_from_pin   (~init),
    .sample_pin        (adj_pin),
    .prefetch_valid    (1'b0),
    .prefetch_sample   (delay_bus[0]),
    .on_spare          (1'b0),
    .spare_update      (1'b0),
    .handover          (1'b0),
    .update_enable     (enable & adapt & ok_a),
    .update_shift      (shift_a),
    .energy_frame      (1'b0),
    .hold_level        ('0),
    .spare_word        (spare_word),
    .spare_sample      (spare_sample),
    .spare_late_sample (spare_late_sample),
    .q_broadcast       (q_broadcast),
    .q_tag             (q_tag),
    .acc_re            (acc_re[LANES-1]),
    .acc_im            (acc_im[LANES-1]),
    .energy            (),
    .cut_head          (),
    .first_peak        (),
    .upper_ahead       (),
    .lower_ahead       (),
    .third_peak        (),
    .faint             (),
    .lower_small       (),
    .upper_small       (),
    .new_sample        (),
    .active_word       (),
    .primary_word      (),
    .write_word        (),
    .prior_word        (),
    .spare_write       (),
    .retire_valid      ()
  );

  // spare pair
  pec_lane_spare u_spare (
    .clk               (clk),
    .scan_en           (scan_en),
    .init              (init),
    .boundary          (boundary),
    .frame_cycle_next  (frame_cycle_next),
    .line_shift        (spare_shift),
    .new_sample        (new_sample[move_lane]),
    .preload_line      (delay_preload_valid),
    .delay_bus         (delay_bus),
    .preload           (preload_frame),
    .coeff_bus         (preload_bus),
    .shift_load        (shift_load),
    .shift_down        (shift_down),
    .shift_word        (shift_down ? prior_word[move_lane] : primary_word[move_lane]),
    .shift_old         (shift_old),
    .write_word        (write_word[move_lane]),
    .write_valid       (spare_write[move_lane]),
    .spare_word        (spare_word),
    .swap_word         (swap_word),
    .spare_sample      (spare_sample),
    .spare_late_sample (spare_late_sample)
  );

  // A shift up reads the spare's taps 0 to 3 the cycle before the snapshot takes them.
  always_ff @(posedge clk) begin
    swap_held <= swap_word;
  end

  // error path
  logic    result_valid;
  sample_t result;

  pec_error u_error (
    .clk          (clk),
    .scan_en      (scan_en),
    .boundary     (boundary),
    .frame_cycle  (frame_cycle),
    .frame_parity (frame[0]),
    .rx_pin       (rx_pin),
    .enable       (enable),
    .qscale       (qscale),
    .acc_re       (acc_re),
    .acc_im       (acc_im),
    .result_valid (result_valid),
    .result       (result),
    .q_broadcast  (q_broadcast),
    .q_tag        (q_tag)
  );

  // tracker and coefficient banks
  logic [TAPS-1:0]  snap_capture;
  word_t            snap_word;
  word_t [TAPS-1:0] group_coeff;

  pec_tracker u_tracker (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .init             (init),
    .init_address     (init_address),
    .frame_cycle_next (frame_cycle_next),
    .frame            (frame),
    .refresh_enable   (enable & track & ok_x),
    .decision_enable  (enable & track),
    .move_threshold   (move_threshold),
    .q_broadcast      (q_broadcast),
    .q_tag            (q_tag),
    .delay_bus        (delay_bus),
    .delay_low_valid  (delay_low_valid),
    .delay_high_valid (delay_high_valid),
    .owned            (owned),
    .candidate_legal  (candidate_legal),
    .preload_frame    (preload_frame),
    .retire_frame     (retire_frame),
    .target           (target),
    .shift_down       (shift_down),
    .old_start        (old_start),
    .retire_word_in   (write_word[move_lane]),
    .retire_valid     (retire_valid[move_lane]),
    .snap_capture     (snap_capture),
    .snap_word        (snap_word),
    .preload_bus      (preload_bus),
    .group_coeff      (group_coeff),
    .decision_ready   (decision_ready),
    .candidate_valid  (candidate_valid),
    .candidate_start  (candidate_start)
  );

  // snapshot
  logic  beat_valid;
  word_t beat_word;

  pec_leg_snapshot u_snapshot (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .boundary         (boundary),
    .frame_cycle_next (frame_cycle_next),
    .frame            (frame),
    .request          (snap_request_pin),
    .window_hit       (window_hit),
    .window_offset    (window_offset),
    .active_word      (active_word),
    .old_word         (old_swap ? (shift_down ? swap_word : swap_held) : primary_word[move_lane]),
    .group_coeff      (group_coeff),
    .capture          (snap_capture),
    .capture_word     (snap_word),
    .beat_valid       (beat_valid),
    .beat_word        (beat_word)
  );

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      snap_valid <= 1'b0;
      snap_data <= '0;
      stat_ready <= 1'b0;
      stat_windows <= '0;
    end else begin
      out_valid <= result_valid;
      if (result_valid) begin
        out_data <= result;
      end
      snap_valid <= beat_valid;
      if (beat_valid) begin
        snap_data <= beat_word;
      end
      stat_ready <= ~init;
      stat_windows <= {start[2][LAG_WIDTH-1:1], start[1][LAG_WIDTH-1:1], start[0][LAG_WIDTH-1:1]};
    end
  end

endmodule
