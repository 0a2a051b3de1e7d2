// Activity tracker and coefficient banks. Frame n reads the bank words of group n mod 128
// in cycles 0 and 1, refreshes the activities of the lags that no lane owns in cycles 2 to
// 5 and writes them back in cycles 6 and 7, around a move's preload reads and retire writes.
// The refreshed activities give the frame's four candidate windows, and the sweep's best
// legal candidate becomes the move candidate in cycle 9 of the sweep's last frame.
module pec_tracker
  import pec_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   init,
  input  logic [7:0]                             init_address,
  input  logic [15:0]                            frame_cycle_next,
  input  logic [LAG_WIDTH-1:0]                   frame,
  input  logic                                   refresh_enable,
  input  logic                                   decision_enable,
  input  logic [ENERGY_WIDTH-1:0]                move_threshold,
  input  logic [7:0]                             q_broadcast,
  input  logic                                   q_tag,
  input  logic [TAPS-1:0][SAMPLE_WIDTH-1:0]      delay_bus,
  input  logic                                   delay_low_valid,
  input  logic                                   delay_high_valid,
  input  logic [TAPS-1:0]                        owned,
  input  logic [3:0]                             candidate_legal,
  input  logic                                   preload_frame,
  input  logic                                   retire_frame,
  input  logic [LAG_WIDTH-1:0]                   target,
  input  logic                                   shift_down,
  input  logic [LAG_WIDTH-1:0]                   old_start,
  input  logic [2*COEFF_WIDTH-1:0]               retire_word_in,
  input  logic                                   retire_valid,
  input  logic [TAPS-1:0]                        snap_capture,
  input  logic [2*COEFF_WIDTH-1:0]               snap_word,
  output logic [3:0][2*COEFF_WIDTH-1:0]          preload_bus,
  output logic [TAPS-1:0][2*COEFF_WIDTH-1:0]     group_coeff,
  output logic                                   decision_ready,
  output logic                                   candidate_valid,
  output logic [LAG_WIDTH-1:0]                   candidate_start
);

  typedef logic [SAMPLE_WIDTH-1:0] sample_t;

  // frame strobes, copies of this unit's own
  logic [10:0] frame_cycle;
  logic        error_load;

  (* keep *) always_ff @(posedge clk) begin
    frame_cycle <= frame_cycle_next[10:0];
  end

  (* keep *) always_ff @(posedge clk) begin
    error_load <= frame_cycle_next[15];
  end

  logic [6:0] group;

  assign group = frame[6:0];

  // error copies
  logic [1:0][7:0] q_copy;
  logic [7:0]      q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_copy <= '0;
    end else if (error_load) begin
      q_copy[q_tag] <= q_broadcast;
    end
  end

  assign q = q_copy[frame[0]];

  // samples of the group
  logic               held_low_clk;
  logic               held_high_clk;
  sample_t [TAPS-2:0] held_low;
  sample_t            held_high;
  sample_t            held [TAPS];

  pec_clock_gate u_held_low_gate (
    .clk         (clk),
    .enable      (delay_low_valid),
    .test_enable (scan_en),
    .gated_clk   (held_low_clk)
  );

  pec_clock_gate u_held_high_gate (
    .clk         (clk),
    .enable      (delay_high_valid),
    .test_enable (scan_en),
    .gated_clk   (held_high_clk)
  );

  always_ff @(posedge held_low_clk) begin
    held_low <= delay_bus[TAPS-2:0];
  end

  always_ff @(posedge held_high_clk) begin
    held_high <= delay_bus[TAPS-1];
  end

  always_comb begin
    for (int i = 0; i < TAPS - 1; i++) begin
      held[i] = held_low[i];
    end
    held[TAPS-1] = held_high;
  end

  // refresh steps, two lags a cycle in cycles 1 to 4
  // The error and each pair's samples are registered in cycles 0 to 3 first, so the
  // products start from flops. A step is still written the cycle before its refresh
  // reads it, and the error of the running frame does not change before cycle 15.
  logic [11:0] step_re [4];
  logic [11:0] step_im [4];
  logic [1:0]  pair;
  logic [1:0]  step_pair;
  logic        step_cycle;
  logic [7:0]  step_q;
  sample_t     step_sample [2];

  always_comb begin
    pair = '0;
    for (int c = 0; c < 4; c++) begin
      if (frame_cycle[c]) begin
        pair = 2'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_cycle[0]) begin
      step_q <= q;
    end
    step_pair <= pair;
    step_cycle <= |frame_cycle[3:0];
    for (int u = 0; u < 2; u++) begin
      step_sample[u] <= held[{pair, 1'(u)}];
    end
  end

  for (genvar u = 0; u < 2; u++) begin : g_step
    logic [15:0] d_re;
    logic [15:0] d_im;

    pec_lane_step u_step (
      .q      (step_q),
      .sample (step_sample[u]),
      .d_re   (d_re),
      .d_im   (d_im)
    );

    always_ff @(posedge clk) begin
      if (step_cycle) begin
        step_re[{step_pair[0], 1'(u)}] <= d_re[15:4];
        step_im[{step_pair[0], 1'(u)}] <= d_im[15:4];
      end
    end
  end

  // coefficient banks
  logic [63:0]          read_data [4];
  logic [3:0]           bank_enables;
  logic [3:0]           bank_writes;
  logic [7:0]           bank_addresses [4];
  logic [63:0]          bank_data [4];
  logic [31:0]          activity [TAPS];
  logic [TAPS-1:0]      write_back;
  logic [TAPS-1:0][31:0] retire_word;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      write_back[i] = refresh_enable & ~owned[i];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        bank_enable;
    logic        bank_write;
    logic [7:0]  address;
    logic [63:0] write_data;
    logic [7:0]  target_first;
    logic [7:0]  target_second;
    logic [7:0]  old_first;
    logic [7:0]  old_second;
    logic [7:0]  target_address;
    logic [7:0]  old_address;
    logic [7:0]  group_address;
    logic        upper;

    // slot addresses
    // A shift down needs only the first four words of its target, and a shift up only
    // the last four, so both read theirs in cycle 3, where the shift is sure to be known.
    assign target_first = target[9:2] + 8'(b < int'(target[1:0]));
    assign target_second = target_first + 8'd1;
    assign old_first = old_start[9:2] + 8'(b < int'(old_start[1:0]));
    assign old_second = old_first + 8'd1;
    assign target_address = (frame_cycle[3] && !shift_down) ? target_second : target_first;
    assign old_address = frame_cycle[5] ? old_second : old_first;
    assign upper = frame_cycle[1] | frame_cycle[7];
    assign group_address = {group, upper};

    always_comb begin
      bank_enable = init | frame_cycle[0] | frame_cycle[1]
                  | ((frame_cycle[2] | frame_cycle[3]) & preload_frame)
                  | ((frame_cycle[4] | frame_cycle[5]) & retire_frame)
                  | (frame_cycle[6] & write_back[b]) | (frame_cycle[7] & write_back[b+4]);
      bank_write = init | (|frame_cycle[7:4]);
      address = ({8{init}} & init_address)
              | ({8{~init & (frame_cycle[0] | frame_cycle[1] | frame_cycle[6] | frame_cycle[7])}} & group_address)
              | ({8{~init & (frame_cycle[2] | frame_cycle[3])}} & target_address)
              | ({8{~init & (frame_cycle[4] | frame_cycle[5])}} & old_address);
      if (init) begin
        write_data = '0;
      end else if (frame_cycle[4] || frame_cycle[5]) begin
        write_data = {32'd0, retire_word[b + 4 * int'(frame_cycle[5])]};
      end else if (upper) begin
        write_data = {activity[b+4], group_coeff[b+4]};
      end else begin
        write_data = {activity[b], group_coeff[b]};
      end
    end

    assign bank_enables[b] = bank_enable;
    assign bank_writes[b] = bank_write;
    assign bank_addresses[b] = address;
    assign bank_data[b] = write_data;
  end

  pec_sram_256x64 u_coeff_bank0 (
    .clk        (clk),
    .enable     (bank_enables[0]),
    .write      (bank_writes[0]),
    .address    (bank_addresses[0]),
    .write_data (bank_data[0]),
    .read_data  (read_data[0])
  );

  pec_sram_256x64 u_coeff_bank1 (
    .clk        (clk),
    .enable     (bank_enables[1]),
    .write      (bank_writes[1]),
    .address    (bank_addresses[1]),
    .write_data (bank_data[1]),
    .read_data  (read_data[1])
  );

  pec_sram_256x64 u_coeff_bank2 (
    .clk        (clk),
    .enable     (bank_enables[2]),
    .write      (bank_writes[2]),
    .address    (bank_addresses[2]),
    .write_data (bank_data[2]),
    .read_data  (read_data[2])
  );

  pec_sram_256x64 u_coeff_bank3 (
    .clk        (clk),
    .enable     (bank_enables[3]),
    .write      (bank_writes[3]),
    .address    (bank_addresses[3]),
    .write_data (bank_data[3]),
    .read_data  (read_data[3])
  );

  // preload words
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [1:0] bank;
      bank = target[1:0] + 2'(i);
      preload_bus[i] = read_data[bank][31:0];
    end
  end

  // group words and refresh
  function automatic logic [15:0] refreshed(input logic [15:0] c, input logic [11:0] d);
    logic [17:0] a;
    logic [17:0] b;
    logic [17:0] e;
    logic [17:0] s1;
    logic [17:0] k1;
    logic [17:0] sum;
    a = {{2{c[15]}}, c};
    b = ~{{5{c[15]}}, c[15:3]};
    e = {{6{d[11]}}, d};
    s1 = a ^ b ^ e;
    k1 = ((a & b) | (a & e) | (b & e)) << 1;
    k1[0] = 1'b1;
    sum = s1 + k1;
    if (!sum[17] && sum[16:15] != 2'b00) begin
      return 16'h7fff;
    end
    if (sum[17] && sum[16:15] != 2'b11) begin
      return 16'h8000;
    end
    return sum[15:0];
  endfunction

  // Each half of the pair picks its word with its own copy of the cycle 2 to 5 strobes,
  // to keep them off the tracker's busy strobes. Synthesis must not merge the copies.
  logic [1:0][3:0]  refresh_select;
  logic [1:0][31:0] refresh_result;

  (* keep *) always_ff @(posedge clk) begin
    refresh_select[0] <= frame_cycle_next[5:2];
  end

  (* keep *) always_ff @(posedge clk) begin
    refresh_select[1] <= frame_cycle_next[5:2];
  end

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      logic [3:0]  select;
      logic [31:0] current;
      logic        odd;
      select = refresh_select[u];
      current = '0;
      for (int p = 0; p < 4; p++) begin
        current = current | (activity[2*p+u] & {32{select[p]}});
      end
      odd = select[1] | select[3];
      refresh_result[u] = {refreshed(current[31:16], step_im[{odd, 1'(u)}]),
                           refreshed(current[15:0], step_re[{odd, 1'(u)}])};
    end
  end

  for (genvar i = 0; i < TAPS; i++) begin : g_word
    logic        capture;
    logic        refresh;
    logic        activity_clk;
    logic        coeff_clk;
    logic [31:0] activity_r;
    logic [31:0] coeff_r;

    assign capture = frame_cycle[1 + i / 4] & ~owned[i];
    assign refresh = frame_cycle[2 + i / 2] & write_back[i];

    pec_clock_gate u_activity_gate (
      .clk         (clk),
      .enable      (capture | refresh),
      .test_enable (scan_en),
      .gated_clk   (activity_clk)
    );

    always_ff @(posedge activity_clk) begin
      activity_r <= capture ? read_data[i%4][63:32] : refresh_result[i%2];
    end

    assign activity[i] = activity_r;

    pec_clock_gate u_coeff_gate (
      .clk         (clk),
      .enable      (capture | snap_capture[i]),
      .test_enable (scan_en),
      .gated_clk   (coeff_clk)
    );

    always_ff @(posedge coeff_clk) begin
      coeff_r <= capture ? read_data[i%4][31:0] : snap_word;
    end

    assign group_coeff[i] = coeff_r;
  end

  // retire buffer
  logic [2:0] retire_tap;

  always_comb begin
    retire_tap = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (frame_cycle[t+3]) begin
        retire_tap = 3'(t);
      end
    end
  end

  for (genvar s = 0; s < TAPS; s++) begin : g_retire
    logic        retire_clk;
    logic [31:0] retire_r;

    pec_clock_gate u_retire_gate (
      .clk         (clk),
      .enable      (retire_valid & ({retire_tap[2], 2'(retire_tap[1:0] + old_start[1:0])} == 3'(s))),
      .test_enable (scan_en),
      .gated_clk   (retire_clk)
    );

    always_ff @(posedge retire_clk) begin
      retire_r <= retire_word_in;
    end

    assign retire_word[s] = retire_r;
  end

  // pair sums of activity magnitudes
  // The sums shift through a four-deep window that holds the pairs of candidate k in
  // cycle 4+k. Its first entries are the previous group's last pairs.
  logic [1:0]       sum_pair;
  logic [3:0][17:0] window;

  function automatic logic [17:0] pair_magnitude(input logic [63:0] words, input logic [1:0] skip);
    logic [17:0] term [4];
    logic [17:0] inject;
    logic [17:0] s1;
    logic [17:0] k1;
    logic [17:0] s2;
    logic [17:0] k2;
    for (int t = 0; t < 4; t++) begin
      term[t] = skip[t/2] ? '0 : {2'b00, words[16*t +: 16] ^ {16{words[16*t+15]}}};
    end
    inject = '0;
    for (int t = 0; t < 4; t++) begin
      inject = inject + {17'd0, ~skip[t/2] & words[16*t+15]};
    end
    s1 = term[0] ^ term[1] ^ term[2];
    k1 = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
    s2 = s1 ^ k1 ^ term[3];
    k2 = ((s1 & k1) | (s1 & term[3]) | (k1 & term[3])) << 1;
    return s2 + k2 + inject;
  endfunction

  // The pair strobes are frame_cycle[6:3] in registers of their own, loaded from the
  // same next-cycle strobes, so that the select of the pair sums does not share the
  // frame strobes' fan-out.
  logic [3:0] pair_strobe;

  (* keep *) always_ff @(posedge clk) begin
    pair_strobe <= frame_cycle_next[6:3];
  end

  always_comb begin
    sum_pair = '0;
    for (int c = 0; c < 4; c++) begin
      if (pair_strobe[c]) begin
        sum_pair = 2'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|pair_strobe) begin
      window <= {pair_magnitude({activity[{sum_pair, 1'b1}], activity[{sum_pair, 1'b0}]},
                                {owned[{sum_pair, 1'b1}], owned[{sum_pair, 1'b0}]}),
                 window[3:1]};
    end
  end

  // candidate activities
  logic [ENERGY_WIDTH-1:0] candidate;
  logic [ENERGY_WIDTH-1:0] s1;
  logic [ENERGY_WIDTH-1:0] k1;
  logic [ENERGY_WIDTH-1:0] s2;
  logic [ENERGY_WIDTH-1:0] k2;

  function automatic logic [ENERGY_WIDTH-1:0] wide_carries(input logic [ENERGY_WIDTH-1:0] a,
                                                            input logic [ENERGY_WIDTH-1:0] b,
                                                            input logic [ENERGY_WIDTH-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  always_comb begin
    s1 = 20'(window[0]) ^ 20'(window[1]) ^ 20'(window[2]);
    k1 = wide_carries(20'(window[0]), 20'(window[1]), 20'(window[2]));
    s2 = s1 ^ k1 ^ 20'(window[3]);
    k2 = wide_carries(s1, k1, 20'(window[3]));
  end

  always_ff @(posedge clk) begin
    candidate <= s2 + k2;
  end

  // best legal candidate
  // Candidates are compared in order of start, so the lowest start wins a tie.
  logic                    refreshed_sweep;
  logic [6:0]              candidate_group;
  logic                    first_frame;
  logic                    last_frame;
  logic [ENERGY_WIDTH-1:0] threshold;
  logic [1:0]              candidate_index;
  logic                    best_valid;
  logic [ENERGY_WIDTH-1:0] best_activity;
  logic [LAG_WIDTH-1:0]    best_start;
  logic                    take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refreshed_sweep <= 1'b0;
    end else if (frame_cycle[0]) begin
      refreshed_sweep <= (group == '0 || refreshed_sweep) && refresh_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_cycle[4]) begin
      candidate_group <= group;
      first_frame <= group == '0;
      last_frame <= group == 7'd127;
    end
    if (frame_cycle[7]) begin
      threshold <= move_threshold;
      decision_ready <= decision_enable & refreshed_sweep;
    end
  end

  always_comb begin
    candidate_index = '0;
    for (int k = 0; k < 4; k++) begin
      if (frame_cycle[5+k]) begin
        candidate_index = 2'(k);
      end
    end
    take = (|frame_cycle[8:5]) & candidate_legal[candidate_index]
         & (~best_valid | candidate > best_activity | (first_frame & candidate_index == 2'd3));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_activity <= '0;
      best_start <= '0;
    end else if (take) begin
      best_valid <= 1'b1;
      best_activity <= candidate;
      best_start <= {candidate_group, 3'b000} - LAG_WIDTH'(6 - 2 * int'(candidate_index));
    end else if (frame_cycle[8] && first_frame) begin
      best_valid <= 1'b0;
    end
  end

  // move candidate
  assign candidate_valid = frame_cycle[9] & last_frame & decision_ready & best_valid & (best_activity >= threshold);
  assign candidate_start = best_start;

endmodule
