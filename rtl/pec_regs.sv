// Register file in aclk, with the STATUS events and the SNAPSHOT read path.
// Plain registers answer in the cycle the access is presented, and core-side
// values are read directly because aclk is synchronous to clk. A SNAPSHOT
// read is refused at once while a capture runs or the core is not ready, and
// otherwise waits for the word, failing if READY drops in the meantime.
module pec_regs (
  input  logic         aclk,
  input  logic         reset_n,
  input  logic         sample_reset_n,

  input  logic         access_valid,
  input  logic         access_write,
  input  logic [15:0]  access_address,
  input  logic [31:0]  access_wdata,
  input  logic [3:0]   access_strobe,
  output logic         access_done,
  output logic         access_error,
  output logic [31:0]  access_rdata,

  output logic [3:0]   ctrl_enable,
  output logic         ctrl_adapt,
  output logic         ctrl_track,
  output logic [3:0]   step,
  output logic [3:0]   qscale,
  output logic [4:0]   pfloor,
  output logic [19:0]  move_threshold,
  output logic [19:0]  hold_level,
  output logic [3:0]   dwell,

  input  logic [5:0]   overflow_toggle,
  input  logic         ready,
  input  logic         snap_busy,
  input  logic [15:0]  snap_count,
  input  logic [107:0] windows,

  output logic         snap_start,
  output logic         snap_read_request,
  output logic [11:0]  snap_read_index,
  input  logic         snap_read_valid,
  input  logic [31:0]  snap_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h5045_4301;

  localparam logic [3:0] ID = 4'h0;
  localparam logic [3:0] CTRL = 4'h1;
  localparam logic [3:0] STEP = 4'h2;
  localparam logic [3:0] MOVE_THRESHOLD = 4'h3;
  localparam logic [3:0] HOLD_LEVEL = 4'h4;
  localparam logic [3:0] DWELL = 4'h5;
  localparam logic [3:0] STATUS = 4'h6;
  localparam logic [3:0] SNAP_CTRL = 4'h7;
  localparam logic [3:0] SNAP_COUNT = 4'h8;

  logic [5:0]  overflow_seen;
  logic [5:0]  overflow_last;
  logic [5:0]  overflow;
  logic [5:0]  overflow_clear;
  logic        aligned;
  logic        is_plain;
  logic        is_window;
  logic        is_snapshot;
  logic [3:0]  word;
  logic [3:0]  window;
  logic        snap_waiting;
  logic        snap_refused;
  logic        snap_finished;
  logic [31:0] plain_rdata;
  logic        write_enable;

  // Address decode; an address that is not a multiple of four is unlisted
  assign aligned = access_address[1:0] == 2'b00;
  assign word = access_address[5:2];
  assign window = access_address[5:2];
  assign is_plain = aligned && access_address[15:6] == 10'h000 && word <= SNAP_COUNT;
  assign is_window = aligned && access_address[15:6] == 10'h001 && window < 4'd12;
  assign is_snapshot = aligned && access_address[15:14] == 2'b01;

  // Read data
  always_comb begin
    plain_rdata = '0;
    if (is_window) begin
      // A window starts on an even lag, so the legs send only start / 2.
      plain_rdata[9:0] = {windows[9*window +: 9], 1'b0};
    end else begin
      case (word)
        ID: plain_rdata = ID_VALUE;
        CTRL: plain_rdata[5:0] = {ctrl_track, ctrl_adapt, ctrl_enable};
        STEP: plain_rdata[20:0] = {pfloor, 4'd0, qscale, 4'd0, step};
        MOVE_THRESHOLD: plain_rdata[19:0] = move_threshold;
        HOLD_LEVEL: plain_rdata[19:0] = hold_level;
        DWELL: plain_rdata[3:0] = dwell;
        STATUS: plain_rdata[9:0] = {snap_busy, ready, 2'd0, overflow};
        SNAP_COUNT: plain_rdata[15:0] = snap_count;
        default: plain_rdata = '0;
      endcase
    end
  end

  // Responses
  assign snap_refused = snap_busy || !ready;
  assign snap_finished = snap_waiting && (snap_read_valid || !ready);

  always_comb begin
    access_done = 1'b0;
    access_error = 1'b0;
    access_rdata = '0;
    if (access_valid) begin
      if (!is_plain && !is_window && !is_snapshot) begin
        access_done = 1'b1;
        access_error = 1'b1;
      end else if (is_snapshot && !access_write) begin
        if (!snap_waiting && snap_refused) begin
          access_done = 1'b1;
          access_error = 1'b1;
        end else if (snap_finished) begin
          access_done = 1'b1;
          access_error = !ready;
          access_rdata = ready ? snap_read_data : 32'd0;
        end
      end else begin
        access_done = 1'b1;
        access_rdata = access_write ? 32'd0 : plain_rdata;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      snap_waiting <= 1'b0;
    end else if (access_valid && is_snapshot && !access_write) begin
      if (snap_finished)
        snap_waiting <= 1'b0;
      else if (!snap_refused)
        snap_waiting <= 1'b1;
    end
  end

  assign snap_read_request = snap_waiting;
  assign snap_read_index = access_address[13:2];

  // Writes
  assign write_enable = access_valid && access_write && is_plain;

  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      ctrl_enable <= 4'd0;
      ctrl_adapt <= 1'b1;
      ctrl_track <= 1'b1;
      step <= 4'd4;
      qscale <= 4'd4;
      pfloor <= 5'd8;
      move_threshold <= 20'h00800;
      hold_level <= 20'h01800;
      dwell <= 4'd1;
    end else if (write_enable) begin
      case (word)
        CTRL: begin
          if (access_strobe[0])
            {ctrl_track, ctrl_adapt, ctrl_enable} <= access_wdata[5:0];
        end
        STEP: begin
          if (access_strobe[0])
            step <= access_wdata[3:0];
          if (access_strobe[1])
            qscale <= access_wdata[11:8];
          if (access_strobe[2])
            pfloor <= access_wdata[20:16];
        end
        MOVE_THRESHOLD: begin
          if (access_strobe[0])
            move_threshold[7:0] <= access_wdata[7:0];
          if (access_strobe[1])
            move_threshold[15:8] <= access_wdata[15:8];
          if (access_strobe[2])
            move_threshold[19:16] <= access_wdata[19:16];
        end
        HOLD_LEVEL: begin
          if (access_strobe[0])
            hold_level[7:0] <= access_wdata[7:0];
          if (access_strobe[1])
            hold_level[15:8] <= access_wdata[15:8];
          if (access_strobe[2])
            hold_level[19:16] <= access_wdata[19:16];
        end
        DWELL: begin
          if (access_strobe[0])
            dwell <= access_wdata[3:0];
        end
        default: ;
      endcase
    end
  end

  // Capture start, ignored while a capture runs or the core is not ready
  always_ff @(posedge aclk) begin
    if (!reset_n)
      snap_start <= 1'b0;
    else
      snap_start <= write_enable && word == SNAP_CTRL && access_strobe[0] && access_wdata[0]
                    && ready && !snap_busy;
  end

  // Overflow events: toggles from sclk, sticky until written with 1. The
  // toggles and this synchronizer are both cleared by srst_n, so that their
  // clearing never looks like an event; aresetn clears only the sticky bits.
  pec_sync #(
    .WIDTH (6)
  ) u_overflow_sync (
    .clk     (aclk),
    .reset_n (sample_reset_n),
    .d       (overflow_toggle),
    .q       (overflow_seen)
  );

  always_ff @(posedge aclk) begin
    if (!sample_reset_n)
      overflow_last <= '0;
    else
      overflow_last <= overflow_seen;
  end

  assign overflow_clear = write_enable && word == STATUS && access_strobe[0] ? access_wdata[5:0] : 6'd0;

  always_ff @(posedge aclk) begin
    if (!reset_n)
      overflow <= '0;
    else
      overflow <= (overflow & ~overflow_clear) | (overflow_seen ^ overflow_last);
  end

endmodule
