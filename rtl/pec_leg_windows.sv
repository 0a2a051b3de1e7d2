// Window and move control of the reflection lanes. It keeps the window starts and dwell
// counts, picks the victim lane at each sweep end and runs the move sequence. The spare pair
// is preloaded for every move candidate, and the switch happens only when a victim exists.
// A lane that cuts a reflection off at tap 7, or whose largest tap is tap 0, shifts by four
// lags instead through the same sequence, and a neighbour in its way may step aside first.
// A gap between two windows too narrow for a third is opened by such a shift or by moving
// the lower window. A lane does not shift back against its last shift, and a quiet lane is
// sent to meet a cut head that no shift can serve. It also tells the tracker and the snapshot which lags a lane owns and which
// starts are legal.
module pec_leg_windows
  import pec_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          init,
  input  logic                                          boundary,
  input  logic [15:0]                                   frame_cycle,
  input  logic [LAG_WIDTH-1:0]                          frame,
  input  logic [3:0]                                    dwell_limit,
  input  logic [ENERGY_WIDTH-1:0]                       hold_level,
  input  logic [REFLECTION_LANES-1:0][ENERGY_WIDTH-1:0] energy,
  output logic [ENERGY_WIDTH-1:0]                       decision_hold,
  input  logic [REFLECTION_LANES-1:0]                   cut_head,
  input  logic [REFLECTION_LANES-1:0]                   first_peak,
  input  logic [REFLECTION_LANES-1:0]                   upper_ahead,
  input  logic [REFLECTION_LANES-1:0]                   lower_ahead,
  input  logic [REFLECTION_LANES-1:0]                   third_peak,
  input  logic [REFLECTION_LANES-1:0]                   faint,
  input  logic [REFLECTION_LANES-1:0]                   lower_small,
  input  logic [REFLECTION_LANES-1:0]                   upper_small,
  input  logic                                          decision_ready,
  input  logic                                          candidate_valid,
  input  logic [LAG_WIDTH-1:0]                          candidate_start,
  output logic [REFLECTION_LANES-1:0][LAG_WIDTH-1:0]    start,
  output logic [REFLECTION_LANES-1:0]                   on_spare,
  output logic [REFLECTION_LANES-1:0]                   spare_update,
  output logic [REFLECTION_LANES-1:0]                   handover,
  output logic [REFLECTION_LANES-1:0]                   preload_lane,
  output logic [REFLECTION_LANES-1:0]                   sample_from_pin,
  output logic [REFLECTION_LANES-1:0][LAG_WIDTH-1:0]    next_start,
  output logic [1:0]                                    move_lane,
  output logic                                          spare_shift,
  output logic                                          shift_load,
  output logic                                          shift_down,
  output logic                                          shift_old,
  output logic                                          old_swap,
  output logic                                          preload_frame,
  output logic                                          retire_frame,
  output logic [LAG_WIDTH-1:0]                          target,
  output logic [LAG_WIDTH-1:0]                          old_start,
  output logic [TAPS-1:0]                               owned,
  output logic [REFLECTION_LANES:0]                     window_hit,
  output logic [REFLECTION_LANES:0][3:0]                window_offset,
  output logic [3:0]                                    candidate_legal
);

  typedef enum logic [2:0] {
    MOVE_IDLE,
    MOVE_CANDIDATE,
    MOVE_PRELOAD,
    MOVE_SWITCH,
    MOVE_HANDOVER,
    MOVE_RETIRE,
    MOVE_MIRROR
  } move_state_t;

  move_state_t                      move_state;
  logic                             decided;
  logic [2:0]                       mirror_count;
  logic [REFLECTION_LANES-1:0][3:0] dwell;
  logic                             old_live;
  logic                             switching;
  logic                             sweep_last;
  logic                             victim_event;
  logic [6:0]                       group;

  assign group = frame[6:0];
  assign old_live = (move_state == MOVE_SWITCH) | (move_state == MOVE_HANDOVER) | (move_state == MOVE_RETIRE);
  assign switching = boundary & (move_state == MOVE_PRELOAD) & decided;
  assign preload_frame = move_state == MOVE_PRELOAD;
  assign retire_frame = move_state == MOVE_RETIRE;
  assign victim_event = frame_cycle[10] & sweep_last;

  // victim
  // The dwell settings are latched in cycle 7, the last cycle that is sure to see the
  // sweep end's own values, and the energies are compared after they complete in cycle 8.
  // The hold level is latched in cycle 1 instead, as the lanes compare their taps with
  // it from cycle 2. It stays until cycle 1 of the next frame, which is cycle 9 at the
  // earliest, so the compares here in cycle 9 see the same value.
  logic [REFLECTION_LANES-1:0] eligible;
  logic [REFLECTION_LANES-1:0] below_hold;
  logic [REFLECTION_LANES-1:0] steady;
  logic                        at_most01;
  logic                        at_most02;
  logic                        at_most12;
  logic [REFLECTION_LANES-1:0] pick;
  logic                        quiet_ok;
  logic [1:0]                  victim_lane;
  logic                        victim_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_last <= 1'b0;
    end else if (frame_cycle[7]) begin
      sweep_last <= group == 7'd127;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_cycle[1]) begin
      decision_hold <= hold_level;
    end
    if (frame_cycle[7]) begin
      for (int l = 0; l < REFLECTION_LANES; l++) begin
        eligible[l] <= dwell[l] >= dwell_limit;
      end
    end
    if (frame_cycle[9]) begin
      for (int l = 0; l < REFLECTION_LANES; l++) begin
        below_hold[l] <= energy[l] < decision_hold;
        steady[l] <= eligible[l] & (energy[l] >= decision_hold);
      end
      at_most01 <= energy[0] <= energy[1];
      at_most02 <= energy[0] <= energy[2];
      at_most12 <= energy[1] <= energy[2];
    end
  end


  // shift
  // The profile bits arrive in cycle 10, so the shift is decided at the end of cycle 10
  // with the move. The tests between the starts are registered in cycle 9, which leaves
  // cycle 10 a few gates and the priority picks. The target is in place by
  // cycle 3 of the preload frame even when frames run back to back, and the preload
  // needs it no earlier.
  logic [REFLECTION_LANES-1:0]                up_legal;
  logic [REFLECTION_LANES-1:0]                down_legal;
  logic [REFLECTION_LANES-1:0][LAG_WIDTH-1:0] up_target;
  logic [REFLECTION_LANES-1:0][LAG_WIDTH-1:0] down_target;
  logic [REFLECTION_LANES-1:0]                touch_up;
  logic [REFLECTION_LANES-1:0]                peak_stay;
  logic [REFLECTION_LANES-1:0]                leave_down;
  logic [REFLECTION_LANES-1:0]                leave_up;
  logic [REFLECTION_LANES*REFLECTION_LANES-1:0] above;
  logic [REFLECTION_LANES*REFLECTION_LANES-1:0] below;
  logic [REFLECTION_LANES*REFLECTION_LANES-1:0] narrow_above;
  logic [REFLECTION_LANES*REFLECTION_LANES-1:0] meet_below;
  logic [REFLECTION_LANES-1:0]                spot_clear;
  logic [REFLECTION_LANES-1:0]                spot_range;

  // lane distances
  // The distance from lane o to lane l is minus that from l to o, so each pair is
  // subtracted once, the lower lane first, and the other lane tests the mirrored range.
  logic [REFLECTION_LANES*REFLECTION_LANES-1:0][LAG_WIDTH:0] pair_distance;

  always_comb begin
    pair_distance = '0;
    for (int l = 0; l < REFLECTION_LANES; l++) begin
      for (int o = l + 1; o < REFLECTION_LANES; o++) begin
        pair_distance[REFLECTION_LANES*l+o] = signed'({1'b0, start[l]}) - signed'({1'b0, start[o]});
      end
    end
  end

  function automatic logic between(input logic signed [LAG_WIDTH:0] distance, input logic mirror,
                                   input logic signed [LAG_WIDTH:0] low,
                                   input logic signed [LAG_WIDTH:0] high);
    if (mirror) begin
      return distance > -high && distance < -low;
    end
    return distance > low && distance < high;
  endfunction

  // narrow gaps
  // Two windows whose starts differ by 10 to 14 leave a gap of 2 to 6 lags that no
  // candidate fits in. A peak at tap 0 does not shift where it would leave such a gap,
  // and a lane beside one may shift away from it.
  always_ff @(posedge clk) begin
    if (frame_cycle[9]) begin
      for (int l = 0; l < REFLECTION_LANES; l++) begin
        logic up_clear;
        logic down_clear;
        logic meet_up;
        logic meet_down;
        logic gap_above;
        logic gap_below;
        logic up_narrow;
        logic down_narrow;
        up_clear = start[l] <= LAG_WIDTH'(LAGS - TAPS - TAPS / 2);
        down_clear = start[l] >= LAG_WIDTH'(TAPS / 2);
        meet_up = 1'b0;
        meet_down = 1'b0;
        gap_above = 1'b0;
        gap_below = 1'b0;
        up_narrow = 1'b0;
        down_narrow = 1'b0;
        for (int o = 0; o < REFLECTION_LANES; o++) begin
          logic signed [LAG_WIDTH:0] distance;
          logic                      mirror;
          distance = l < o ? pair_distance[REFLECTION_LANES*l+o] : pair_distance[REFLECTION_LANES*o+l];
          mirror = l > o;
          if (o != l && between(distance, mirror, -11'sd12, 11'sd4)) begin
            up_clear = 1'b0;
          end
          if (o != l && between(distance, mirror, -11'sd4, 11'sd12)) begin
            down_clear = 1'b0;
          end
          if (o != l && between(distance, mirror, -11'sd9, -11'sd7)) begin
            meet_up = 1'b1;
          end
          if (o != l && between(distance, mirror, 11'sd7, 11'sd9)) begin
            meet_down = 1'b1;
          end
          if (o != l && between(distance, mirror, -11'sd16, -11'sd8)) begin
            gap_above = 1'b1;
          end
          if (o != l && between(distance, mirror, 11'sd8, 11'sd16)) begin
            gap_below = 1'b1;
          end
          if (o != l && (between(distance, mirror, 11'sd4, 11'sd12) || between(distance, mirror, -11'sd20, -11'sd12))) begin
            up_narrow = 1'b1;
          end
          if (o != l && (between(distance, mirror, -11'sd12, -11'sd4) || between(distance, mirror, 11'sd12, 11'sd20))) begin
            down_narrow = 1'b1;
          end
          if (o > l) begin
            below[REFLECTION_LANES*l+o] <= between(distance, mirror, 11'sd7, 11'sd12);
            below[REFLECTION_LANES*o+l] <= between(distance, mirror, -11'sd12, -11'sd7);
            narrow_above[REFLECTION_LANES*l+o] <= between(distance, mirror, -11'sd16, -11'sd8);
            narrow_above[REFLECTION_LANES*o+l] <= between(distance, mirror, 11'sd8, 11'sd16);
          end else if (o == l) begin
            below[REFLECTION_LANES*l+o] <= 1'b0;
            narrow_above[REFLECTION_LANES*l+o] <= 1'b0;
          end
        end
        up_legal[l] <= up_clear;
        down_legal[l] <= down_clear;
        touch_up[l] <= meet_up;
        peak_stay[l] <= meet_down | down_narrow;
        leave_down[l] <= gap_above & down_clear & ~down_narrow;
        leave_up[l] <= gap_below & up_clear & ~up_narrow;
        spot_range[l] <= start[l] <= LAG_WIDTH'(LAGS - 2 * TAPS);
      end
    end
  end

  // Lane o lies above lane l exactly when l lies below o. Windows never overlap, so a lane
  // 8 below meets this one, and s + 8 is free of other windows unless one starts 8 to 14
  // above.
  always_comb begin
    for (int l = 0; l < REFLECTION_LANES; l++) begin
      spot_clear[l] = spot_range[l];
      for (int o = 0; o < REFLECTION_LANES; o++) begin
        above[REFLECTION_LANES*l+o] = below[REFLECTION_LANES*o+l];
        meet_below[REFLECTION_LANES*l+o] = below[REFLECTION_LANES*l+o] & ~narrow_above[REFLECTION_LANES*o+l];
        if (narrow_above[REFLECTION_LANES*l+o]) begin
          spot_clear[l] = 1'b0;
        end
      end
    end
  end

  // targets
  // These are formed from the starts in cycle 10, beside the decision logic and off its
  // path. No switch falls between cycle 9 and the decision, so the starts are the ones
  // tested in cycle 9.
  always_comb begin
    for (int l = 0; l < REFLECTION_LANES; l++) begin
      up_target[l] = start[l] + LAG_WIDTH'(TAPS / 2);
      down_target[l] = start[l] - LAG_WIDTH'(TAPS / 2);
    end
  end

  // last shift
  // A lane never shifts against the direction of its last shift, whatever rule asks, until
  // a move places it again or its dwell count reaches 15, so that one shift cannot undo
  // another.
  logic [REFLECTION_LANES-1:0] turned;
  logic [REFLECTION_LANES-1:0] turned_up;
  logic [REFLECTION_LANES-1:0] no_up;
  logic [REFLECTION_LANES-1:0] no_down;

  always_comb begin
    for (int l = 0; l < REFLECTION_LANES; l++) begin
      no_up[l] = turned[l] & ~turned_up[l] & (dwell[l] != 4'd15);
      no_down[l] = turned[l] & turned_up[l] & (dwell[l] != 4'd15);
    end
  end

  // requests
  // A cut head goes up unless the lower half holds the lane's largest tap, and then goes
  // down and leaves that reflection to a move, but not when tap 3 tops taps 0 to 2, as it
  // would come to tap 7 as a new cut head. Cut heads are served before peaks at tap 0, the
  // lowest lane first. A peak whose target would leave a narrow gap asks for nothing, as
  // the gap could only be opened again, and so does one whose upper half holds a tap of a
  // quarter of the hold level, which the shift would give up.
  logic [REFLECTION_LANES-1:0] able;
  logic [REFLECTION_LANES-1:0] cut_up;
  logic [REFLECTION_LANES-1:0] cut_down;
  logic [REFLECTION_LANES-1:0] peak_down;
  logic [REFLECTION_LANES-1:0] cut_clear;
  logic [REFLECTION_LANES-1:0] peak_clear;
  logic [REFLECTION_LANES-1:0] aside_up;
  logic [REFLECTION_LANES-1:0] aside_down;
  logic [REFLECTION_LANES-1:0] cut_aside;
  logic [REFLECTION_LANES-1:0] peak_aside;

  always_comb begin
    for (int l = 0; l < REFLECTION_LANES; l++) begin
      able[l] = decision_ready & steady[l];
      cut_up[l] = able[l] & cut_head[l] & ~touch_up[l] & ~lower_ahead[l] & ~no_up[l];
      cut_down[l] = able[l] & cut_head[l] & ~touch_up[l] & lower_ahead[l] & ~third_peak[l] & ~no_down[l];
      peak_down[l] = able[l] & ~(cut_head[l] & ~touch_up[l]) & first_peak[l] & ~peak_stay[l] & upper_small[l]
                   & ~no_down[l];
      cut_clear[l] = (cut_up[l] & up_legal[l]) | (cut_down[l] & down_legal[l]);
      peak_clear[l] = peak_down[l] & down_legal[l];
    end
  end

  // stepping aside
  // The lane in the way of a blocked shift moves four lags on in the same direction when
  // it holds energy, its largest tap lies in its far half and its own target is clear.
  // It does not step down when tap 3 tops its lower half, as that tap would become a cut
  // head and pull it straight back. Windows never overlap, so at most one lane lies in
  // the way of a shift that stays in range.
  always_comb begin
    for (int l = 0; l < REFLECTION_LANES; l++) begin
      aside_up[l] = 1'b0;
      aside_down[l] = 1'b0;
      for (int o = 0; o < REFLECTION_LANES; o++) begin
        if (above[REFLECTION_LANES*l+o] && steady[o] && upper_ahead[o] && up_legal[o] && !no_up[o]) begin
          aside_up[l] = 1'b1;
        end
        if (below[REFLECTION_LANES*l+o] && steady[o] && lower_ahead[o] && !third_peak[o] && down_legal[o]
            && !no_down[o]) begin
          aside_down[l] = 1'b1;
        end
      end
      cut_aside[l] = (cut_up[l] & aside_up[l]) | (cut_down[l] & aside_down[l]);
      peak_aside[l] = peak_down[l] & aside_down[l];
    end
  end

  // opening a narrow gap
  // When no request or step aside is decided, a steady lane with a window starting 10 to
  // 14 lags above it steps down, or with one as far below it steps up. The half it gives
  // up must hold no tap of a quarter of HOLD_LEVEL, and its target must be clear and leave
  // no narrow gap. The lowest lane goes first and tries down before up, so its steps down
  // sit in the even bits and its steps up in the odd ones.
  logic [5:0]                  opening;
  logic [5:0]                  opening_first;
  logic [REFLECTION_LANES-1:0] opening_lane;
  logic                        opening_up;

  always_comb begin
    for (int l = 0; l < REFLECTION_LANES; l++) begin
      opening[2*l] = able[l] & upper_small[l] & leave_down[l] & ~no_down[l];
      opening[2*l+1] = able[l] & lower_small[l] & leave_up[l] & ~no_up[l];
    end
  end

  assign opening_first = opening & ~(opening - 6'd1);

  always_comb begin
    for (int l = 0; l < REFLECTION_LANES; l++) begin
      opening_lane[l] = opening_first[2*l] | opening_first[2*l+1];
    end
  end

  assign opening_up = |(opening_first & 6'b101010);

  // pick
  // The picks are one-hot, cut heads of lanes 0 to 2 in bits 0 to 2 and peaks in bits 3
  // to 5, so the shifting lane and its target come from an and-or rather than from a lane
  // number.
  logic [5:0]                  direct;
  logic [5:0]                  aside;
  logic [5:0]                  direct_first;
  logic [5:0]                  aside_first;
  logic [REFLECTION_LANES-1:0] direct_lane;
  logic [REFLECTION_LANES-1:0] aside_lane;
  logic [REFLECTION_LANES-1:0] shift_lanes;
  logic                        direct_up;
  logic                        aside_up_pick;
  logic                        shift_any;
  logic                        shift_up;
  logic [1:0]                  shift_lane;
  logic                        shift_event;
  logic                        shifting;

  assign direct = {peak_clear, cut_clear};
  assign aside = {peak_aside, cut_aside};
  assign direct_first = direct & ~(direct - 6'd1);
  assign aside_first = aside & ~(aside - 6'd1);

  always_comb begin
    for (int o = 0; o < REFLECTION_LANES; o++) begin
      direct_lane[o] = direct_first[o] | direct_first[REFLECTION_LANES+o];
      aside_lane[o] = 1'b0;
      for (int l = 0; l < REFLECTION_LANES; l++) begin
        if ((aside_first[l] && (cut_up[l] ? above[REFLECTION_LANES*l+o] : below[REFLECTION_LANES*l+o]))
            || (aside_first[REFLECTION_LANES+l] && below[REFLECTION_LANES*l+o])) begin
          aside_lane[o] = 1'b1;
        end
      end
    end
  end

  assign direct_up = |(direct_first[REFLECTION_LANES-1:0] & cut_up);
  assign aside_up_pick = |(aside_first[REFLECTION_LANES-1:0] & cut_up);
  assign shift_any = |direct | |aside | |opening;
  assign shift_lanes = |direct ? direct_lane : |aside ? aside_lane : opening_lane;
  assign shift_up = |direct ? direct_up : |aside ? aside_up_pick : opening_up;
  assign shift_lane = shift_lanes[2] ? 2'd2 : shift_lanes[1] ? 2'd1 : 2'd0;

  logic [LAG_WIDTH-1:0] shift_target;

  always_comb begin
    shift_target = '0;
    for (int o = 0; o < REFLECTION_LANES; o++) begin
      shift_target = shift_target | ({LAG_WIDTH{shift_lanes[o]}} & (shift_up ? up_target[o] : down_target[o]));
    end
  end

  assign shift_event = victim_event & shift_any;

  logic move_event;

  assign move_event = victim_event & victim_ok & ~shift_event
                    & ((move_state == MOVE_CANDIDATE) | (move_state == MOVE_PRELOAD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turned <= '0;
      turned_up <= '0;
    end else if (shift_event) begin
      turned[shift_lane] <= 1'b1;
      turned_up[shift_lane] <= shift_up;
    end else if (move_event) begin
      turned[victim_lane] <= 1'b0;
    end
  end

  // A lane whose tap 7 holds a cut head met by the next window, and the lane above it when
  // the lower half of the first holds that lane's largest tap, hold one reflection between
  // them and are never victims.
  logic [REFLECTION_LANES-1:0] met;
  logic [REFLECTION_LANES-1:0] pickable;

  always_comb begin
    for (int l = 0; l < REFLECTION_LANES; l++) begin
      met[l] = cut_head[l] & touch_up[l];
      for (int o = 0; o < REFLECTION_LANES; o++) begin
        if (meet_below[REFLECTION_LANES*l+o] && cut_head[o] && lower_ahead[o]) begin
          met[l] = 1'b1;
        end
      end
    end
  end

  assign pickable = eligible & ~met;
  assign pick[0] = pickable[0] & (~pickable[1] | at_most01) & (~pickable[2] | at_most02);
  assign pick[1] = pickable[1] & ~pick[0] & (~pickable[2] | at_most12);
  assign pick[2] = pickable[2] & ~pick[0] & ~pick[1];
  assign quiet_ok = |(pick & below_hold);

  // victims above HOLD_LEVEL
  // When no lane is below HOLD_LEVEL, a lane with no tap of half of it is moved, as it
  // holds only the noise of a reflection that no window covers. Failing that, a lane whose
  // shift up found no way and no lane to step aside is moved off the reflection it cuts.
  // Its coefficients wait in the bank, and a later move can place a window over the whole
  // reflection.
  logic [REFLECTION_LANES-1:0] faint_lanes;
  logic                        faint_ok;
  logic [REFLECTION_LANES-1:0] stuck_lanes;
  logic [REFLECTION_LANES-1:0] beside;
  logic                        beside_ok;

  assign faint_lanes = pickable & faint;
  assign faint_ok = |faint_lanes;
  assign stuck_lanes = cut_up & ~met;
  assign victim_ok = quiet_ok | faint_ok | (|stuck_lanes);

  // victims beside a narrow gap
  // While a quiet lane is the victim, the lowest steady lane with a lane of at least
  // HOLD_LEVEL starting 10 to 14 lags above it is moved instead, so that later moves can
  // cover what the gap holds, once both lanes have kept their windows for 15 sweep ends.
  // By then their coefficients have settled, and a gap that holds no reflection leaves no
  // candidate that reaches the move threshold. The upper lane needs no dwell setting. When
  // the lower lane's tap 7 holds a cut head, the upper lane goes instead if it may, so that
  // the lower one can shift up over the reflection.
  logic [REFLECTION_LANES-1:0]       beside_swap;
  logic [REFLECTION_LANES-1:0][1:0]  beside_upper;
  logic [1:0]                        beside_lane;

  always_comb begin
    for (int l = 0; l < REFLECTION_LANES; l++) begin
      beside[l] = 1'b0;
      beside_swap[l] = 1'b0;
      beside_upper[l] = '0;
      for (int o = 0; o < REFLECTION_LANES; o++) begin
        if (narrow_above[REFLECTION_LANES*l+o] && !below_hold[o] && dwell[o] == 4'd15) begin
          beside[l] = steady[l] & ~met[l] & (dwell[l] == 4'd15);
        end
        if (narrow_above[REFLECTION_LANES*l+o]) begin
          beside_swap[l] = able[l] & cut_head[l] & ~touch_up[l] & pickable[o];
          beside_upper[l] = 2'(o);
        end
      end
    end
    beside_lane = beside[0] ? (beside_swap[0] ? beside_upper[0] : 2'd0)
                : beside[1] ? (beside_swap[1] ? beside_upper[1] : 2'd1)
                : (beside_swap[2] ? beside_upper[2] : 2'd2);
  end

  assign beside_ok = |beside;

  // quiet lanes sent to a cut head
  // While the quiet lane is the victim, the lowest steady lane whose tap 7 holds a cut
  // head with no window at its start + 8 sends it there instead of to the candidate, when
  // that window overlaps no other and stays in range: it holds the rest of the reflection.
  logic [REFLECTION_LANES-1:0] sent;
  logic                        sent_ok;
  logic [LAG_WIDTH-1:0]        sent_target;

  always_comb begin
    for (int l = 0; l < REFLECTION_LANES; l++) begin
      sent[l] = able[l] & cut_head[l] & ~touch_up[l] & spot_clear[l];
    end
    sent_target = sent[0] ? start[0] : sent[1] ? start[1] : start[2];
    sent_target = sent_target + LAG_WIDTH'(TAPS);
  end

  assign sent_ok = quiet_ok & ~beside_ok & (|sent);

  // victim pick
  always_comb begin
    if (quiet_ok && beside_ok) begin
      victim_lane = beside_lane;
    end else if (quiet_ok) begin
      victim_lane = pick[2] ? 2'd2 : pick[1] ? 2'd1 : 2'd0;
    end else if (faint_ok) begin
      victim_lane = faint_lanes[0] ? 2'd0 : faint_lanes[1] ? 2'd1 : 2'd2;
    end else begin
      victim_lane = stuck_lanes[0] ? 2'd0 : stuck_lanes[1] ? 2'd1 : 2'd2;
    end
  end

  // move sequence
  // A candidate lands in cycle 9 of the sweep's last frame, which is already the preload
  // frame when frames run back to back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_state <= MOVE_IDLE;
      decided <= 1'b0;
      mirror_count <= '0;
      move_lane <= '0;
      target <= '0;
      shifting <= 1'b0;
      shift_down <= 1'b0;
    end else begin
      if (candidate_valid) begin
        target <= candidate_start;
        decided <= 1'b0;
        shifting <= 1'b0;
        shift_down <= 1'b0;
        if (group == 7'd127 && !boundary) begin
          move_state <= MOVE_CANDIDATE;
        end else begin
          move_state <= MOVE_PRELOAD;
        end
      end else if (boundary) begin
        case (move_state)
          MOVE_CANDIDATE: move_state <= MOVE_PRELOAD;
          MOVE_PRELOAD: begin
            if (decided) begin
              move_state <= MOVE_SWITCH;
            end else begin
              move_state <= MOVE_IDLE;
            end
          end
          MOVE_SWITCH: move_state <= MOVE_HANDOVER;
          MOVE_HANDOVER: move_state <= MOVE_RETIRE;
          MOVE_RETIRE: move_state <= MOVE_MIRROR;
          MOVE_MIRROR: begin
            if (mirror_count == 3'd6) begin
              move_state <= MOVE_IDLE;
            end
          end
          default: move_state <= MOVE_IDLE;
        endcase
        mirror_count <= (move_state == MOVE_MIRROR) ? mirror_count + 3'd1 : 3'd0;
      end
      if (move_event) begin
        decided <= 1'b1;
        move_lane <= victim_lane;
        if (sent_ok) begin
          target <= sent_target;
        end
      end
      if (shift_event) begin
        decided <= 1'b1;
        move_lane <= shift_lane;
        target <= shift_target;
        shifting <= 1'b1;
        shift_down <= ~shift_up;
        if (group == 7'd127 && !boundary) begin
          move_state <= MOVE_CANDIDATE;
        end else begin
          move_state <= MOVE_PRELOAD;
        end
      end
    end
  end

  // starts and dwell counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < REFLECTION_LANES; l++) begin
        start[l] <= LAG_WIDTH'(TAPS * l);
      end
      dwell <= '0;
      old_start <= '0;
    end else begin
      for (int l = 0; l < REFLECTION_LANES; l++) begin
        if (switching && move_lane == 2'(l)) begin
          start[l] <= target;
          dwell[l] <= '0;
        end else if (victim_event && dwell[l] != 4'd15) begin
          dwell[l] <= dwell[l] + 4'd1;
        end
      end
      if (switching) begin
        old_start <= start[move_lane];
      end
    end
  end

  // lane roles
  always_comb begin
    for (int l = 0; l < REFLECTION_LANES; l++) begin
      logic moving;
      moving = move_lane == 2'(l);
      on_spare[l] = moving & (old_live | (move_state == MOVE_MIRROR));
      spare_update[l] = moving & ((move_state == MOVE_RETIRE) | (move_state == MOVE_MIRROR));
      handover[l] = moving & (move_state == MOVE_HANDOVER);
      preload_lane[l] = moving & decided & (move_state == MOVE_PRELOAD);
      next_start[l] = preload_lane[l] ? target : start[l];
      sample_from_pin[l] = ~init & (next_start[l] == '0);
    end
  end

  assign spare_shift = init | (decided & (move_state == MOVE_PRELOAD)) | old_live
                     | ((move_state == MOVE_MIRROR) & (mirror_count != 3'd6));
  assign shift_load = shifting & decided & (move_state == MOVE_PRELOAD);

  // ownership
  // A window reaches into this group when it starts in it, or starts past the first lag
  // of the group before. Groups are compared rather than lags subtracted, for speed, and
  // previous_group steps with the frame so it always equals group - 1.
  // The tracker reads the owned lags in cycles 1 to 7 only, so they are registered at the
  // end of cycle 0, once the frame's group and windows are settled. The snapshot needs
  // its hits from cycle 0 and takes them directly.
  logic [6:0]                               previous_group;
  logic [REFLECTION_LANES:0][LAG_WIDTH-1:0] window_start;
  logic [REFLECTION_LANES:0]                window_live;
  logic [REFLECTION_LANES:0]                window_near;
  logic [TAPS-1:0]                          owned_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_group <= 7'd126;
    end else if (boundary) begin
      previous_group <= group;
    end
  end

  always_comb begin
    for (int l = 0; l < REFLECTION_LANES; l++) begin
      window_start[l] = start[l];
      window_live[l] = 1'b1;
    end
    window_start[REFLECTION_LANES] = old_start;
    window_live[REFLECTION_LANES] = old_live;
    owned_now = '0;
    for (int w = 0; w <= REFLECTION_LANES; w++) begin
      logic [LAG_WIDTH-1:0] lag;
      logic [2:0]           position;
      logic                 here;
      logic                 earlier;
      lag = window_start[w];
      position = lag[2:0];
      here = lag[LAG_WIDTH-1:3] == group;
      earlier = (lag[LAG_WIDTH-1:3] == previous_group) && group != '0 && position != '0;
      window_near[w] = window_live[w] & (here | earlier);
      window_offset[w] = {~here, position};
      for (int i = 0; i < TAPS; i++) begin
        if (window_near[w] && (here ? 3'(i) >= position : 3'(i) < position)) begin
          owned_now[i] = 1'b1;
        end
      end
    end
  end

  // snapshot hits during a shift
  // The old and the new window of a shift both reach into a group and would hand the
  // snapshot two words in one cycle, which it cannot take. Each shared lag is therefore
  // given by one window only: by the old window's slot, with the new set's word, when
  // the old window's own lag of that cycle lies in another group, and otherwise by the
  // new window's slot. A shared lag sits four taps apart in the two windows, so the
  // old slot's word comes from the other half of the spare (old_swap).
  logic [TAPS-1:0] upper_half;
  logic [TAPS-1:0] old_drop;
  logic [TAPS-1:0] new_drop;
  logic            old_masked;
  logic            new_masked;

  assign shift_old = shifting & old_live;

  always_comb begin
    for (int c = 0; c < TAPS; c++) begin
      upper_half[c] = old_start[2:0] + 3'(c) >= 3'd4;
      old_drop[c] = shift_down ? (c < 4) & upper_half[c] : (c >= 4) & ~upper_half[c];
      new_drop[c] = shift_down ? (c >= 4) & upper_half[c] : (c < 4) & ~upper_half[c];
    end
  end

  assign old_masked = shift_old & |(frame_cycle[TAPS-1:0] & old_drop);
  assign new_masked = shift_old & |(frame_cycle[TAPS-1:0] & new_drop);
  assign old_swap = shift_old & (shift_down ? |frame_cycle[3:0] : |frame_cycle[7:4]);

  always_comb begin
    for (int w = 0; w < REFLECTION_LANES; w++) begin
      window_hit[w] = window_near[w] & ~(new_masked & (move_lane == 2'(w)));
    end
    window_hit[REFLECTION_LANES] = window_near[REFLECTION_LANES] & ~old_masked;
  end

  always_ff @(posedge clk) begin
    if (frame_cycle[0]) begin
      owned <= owned_now;
    end
  end

  // candidate legality
  logic [REFLECTION_LANES+1:0][LAG_WIDTH-1:0] reserved_start;
  logic [REFLECTION_LANES+1:0]                reserved_live;
  logic [3:0]                                 overlap;

  always_comb begin
    for (int l = 0; l < REFLECTION_LANES; l++) begin
      reserved_start[l] = start[l];
      reserved_live[l] = 1'b1;
    end
    reserved_start[REFLECTION_LANES] = old_start;
    reserved_live[REFLECTION_LANES] = old_live;
    reserved_start[REFLECTION_LANES+1] = target;
    reserved_live[REFLECTION_LANES+1] = decided & (move_state == MOVE_PRELOAD);
    overlap = '0;
    for (int r = 0; r <= REFLECTION_LANES + 1; r++) begin
      logic signed [LAG_WIDTH:0] distance;
      distance = signed'({1'b0, group, 3'b000}) - signed'({1'b0, reserved_start[r]});
      for (int k = 0; k < 4; k++) begin
        if (reserved_live[r] && distance > 11'(-2 - 2 * k) && distance < 11'(14 - 2 * k)) begin
          overlap[k] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_cycle[4]) begin
      for (int k = 0; k < 4; k++) begin
        candidate_legal[k] <= ~overlap[k] & (group != '0 || k == 3);
      end
    end
  end

  // reserved windows apart
  // The check starts at the first reset: a simulation that starts every flop
  // at a random value can hold any window state before it. A shifting lane's
  // target and old window overlap its own window and are left out.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    else if (reset_seen) begin
      for (int r = 0; r <= REFLECTION_LANES + 1; r++) begin
        for (int t = 0; t <= REFLECTION_LANES + 1; t++) begin
          if (t < r && reserved_live[r] && reserved_live[t] && !(shifting && t == int'(move_lane) && r >= REFLECTION_LANES)) begin
            assert (reserved_start[r] - reserved_start[t] >= 10'd8 && reserved_start[t] - reserved_start[r] >= 10'd8);
          end
        end
      end
    end
  end
`endif

endmodule
