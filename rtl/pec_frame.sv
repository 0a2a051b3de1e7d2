// Frame sequencer and the west end of the broadcast to the legs.
// A frame starts when all six input FIFOs hold a sample, the core runs and
// at least eight cycles have passed since the previous start. The six
// samples are popped together into the launch registers and then cross the
// spine register on their way to the registers beside each leg. The copies
// of the aclk registers are refreshed with every frame start, so a register
// write reaches the legs and the reference power only at a frame boundary.
module pec_frame
  import pec_pkg::*;
(
  input  logic         scan_en,
  input  logic         clk,
  input  logic         reset_n,
  input  logic         run,

  input  logic [5:0]   fifo_ready,
  input  logic [143:0] fifo_data,
  output logic         pop,

  input  logic [3:0]   reg_enable,
  input  logic         reg_adapt,
  input  logic         reg_track,
  input  logic [3:0]   reg_step,
  input  logic [3:0]   reg_qscale,
  input  logic [4:0]   reg_pfloor,
  input  logic [19:0]  reg_move_threshold,
  input  logic [19:0]  reg_hold_level,
  input  logic [3:0]   reg_dwell,

  output logic         launch_frame,
  output logic [23:0]  launch_ref,
  output logic [23:0]  launch_adj,

  output logic         spine_frame,
  output logic [23:0]  spine_ref,
  output logic [23:0]  spine_adj,
  output logic [95:0]  spine_rx,
  output logic [3:0]   cfg_enable,
  output logic         cfg_adapt,
  output logic         cfg_track,
  output logic [3:0]   cfg_step,
  output logic [3:0]   cfg_qscale,
  output logic [4:0]   cfg_pfloor,
  output logic [19:0]  cfg_move_threshold,
  output logic [19:0]  cfg_hold_level,
  output logic [3:0]   cfg_dwell
);

  logic [2:0]  spacing;
  logic [95:0] launch_rx;
  logic        launch_clk;
  logic        copy_clk;

  // Frame start
  assign pop = run && (&fifo_ready) && spacing == 3'(FRAME_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!reset_n)
      spacing <= 3'(FRAME_CYCLES - 1);
    else if (pop)
      spacing <= 3'd0;
    else if (spacing != 3'(FRAME_CYCLES - 1))
      spacing <= spacing + 3'd1;
  end

  // Launch registers, cleared by the reset so that no unknown value reaches the legs
  always_ff @(posedge clk) begin
    if (!reset_n)
      launch_frame <= 1'b0;
    else
      launch_frame <= pop;
  end

  pec_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (pop || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    if (!reset_n) begin
      launch_ref <= '0;
      launch_adj <= '0;
      launch_rx <= '0;
    end else begin
      launch_ref <= fifo_data[23:0];
      launch_adj <= fifo_data[47:24];
      launch_rx <= fifo_data[143:48];
    end
  end

  // Spine registers
  always_ff @(posedge clk) begin
    if (!reset_n)
      spine_frame <= 1'b0;
    else
      spine_frame <= launch_frame;
  end

  always_ff @(posedge clk) begin
    spine_ref <= launch_ref;
    spine_adj <= launch_adj;
    spine_rx <= launch_rx;
  end

  // Register copies, held through each frame and tracking while the core is idle
  pec_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (launch_frame || !run),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    cfg_enable <= reg_enable;
    cfg_adapt <= reg_adapt;
    cfg_track <= reg_track;
    cfg_step <= reg_step;
    cfg_qscale <= reg_qscale;
    cfg_pfloor <= reg_pfloor;
    cfg_move_threshold <= reg_move_threshold;
    cfg_hold_level <= reg_hold_level;
    cfg_dwell <= reg_dwell;
  end

endmodule
