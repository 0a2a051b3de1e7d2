// Registers beside one leg, on both sides of its pins
module pec_top_leg_port (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         spine_reset_n,
  input  logic         spine_frame,
  input  logic [23:0]  spine_ref,
  input  logic [23:0]  spine_adj,
  input  logic [23:0]  spine_rx,
  input  logic [4:0]   spine_shift_x,
  input  logic [4:0]   spine_shift_a,
  input  logic         spine_ok_x,
  input  logic         spine_ok_a,
  input  logic         spine_enable,
  input  logic         spine_adapt,
  input  logic         spine_track,
  input  logic [3:0]   spine_qscale,
  input  logic [19:0]  spine_move_threshold,
  input  logic [19:0]  spine_hold_level,
  input  logic [3:0]   spine_dwell,
  input  logic         spine_snap_request,

  output logic         leg_rst_n,
  output logic         leg_in_frame,
  output logic [23:0]  leg_in_ref,
  output logic [23:0]  leg_in_adj,
  output logic [23:0]  leg_in_rx,
  output logic [4:0]   leg_in_shift_x,
  output logic [4:0]   leg_in_shift_a,
  output logic         leg_in_ok_x,
  output logic         leg_in_ok_a,
  output logic         leg_cfg_enable,
  output logic         leg_cfg_adapt,
  output logic         leg_cfg_track,
  output logic [3:0]   leg_cfg_qscale,
  output logic [19:0]  leg_cfg_move_threshold,
  output logic [19:0]  leg_cfg_hold_level,
  output logic [3:0]   leg_cfg_dwell,
  output logic         leg_cfg_snap_request,

  input  logic         leg_out_valid,
  input  logic [23:0]  leg_out_data,
  input  logic         leg_snap_valid,
  input  logic [31:0]  leg_snap_data,
  input  logic         leg_stat_ready,
  input  logic [26:0]  leg_stat_windows,

  output logic         out_valid,
  output logic [23:0]  out_data,
  output logic         snap_valid,
  output logic [31:0]  snap_data,
  output logic         stat_ready,
  output logic [26:0]  stat_windows
);

  // Every register here is marked keep, because the four legs' copies hold the
  // same values and synthesis would otherwise merge them far from the legs

  // Reset pipeline, synchronous at the leg
  (* keep *) always_ff @(posedge clk) begin
    leg_rst_n <= spine_reset_n;
  end

  // Towards the leg
  (* keep *) always_ff @(posedge clk) begin
    if (!reset_n) begin
      leg_in_frame <= 1'b0;
      leg_cfg_snap_request <= 1'b0;
    end else begin
      leg_in_frame <= spine_frame;
      leg_cfg_snap_request <= spine_snap_request;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    leg_in_ref <= spine_ref;
    leg_in_adj <= spine_adj;
    leg_in_rx <= spine_rx;
    leg_in_shift_x <= spine_shift_x;
    leg_in_shift_a <= spine_shift_a;
    leg_in_ok_x <= spine_ok_x;
    leg_in_ok_a <= spine_ok_a;
    leg_cfg_enable <= spine_enable;
    leg_cfg_adapt <= spine_adapt;
    leg_cfg_track <= spine_track;
    leg_cfg_qscale <= spine_qscale;
    leg_cfg_move_threshold <= spine_move_threshold;
    leg_cfg_hold_level <= spine_hold_level;
    leg_cfg_dwell <= spine_dwell;
  end

  // From the leg
  (* keep *) always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      snap_valid <= 1'b0;
      stat_ready <= 1'b0;
    end else begin
      out_valid <= leg_out_valid;
      snap_valid <= leg_snap_valid;
      stat_ready <= leg_stat_ready;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    out_data <= leg_out_data;
    snap_data <= leg_snap_data;
    stat_windows <= leg_stat_windows;
  end

endmodule
