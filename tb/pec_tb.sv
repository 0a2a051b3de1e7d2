// Powellite-EC top-level testbench, a player for the model's cases and directed port tests
module pec_tb;

  localparam real SCLK_NS = 9.765625;
  localparam real SCLK_MSPS = 102.4;
  localparam int MAX_SAMPLES = 32768;
  localparam int MAX_EVENTS = 4096;
  localparam int SNAP_WORDS = 4096;
  localparam int LATENCY_LIMIT = 10;
  localparam int CORE_RESET_GRACE = 3;
  localparam int WINDOW_MIN = 64;
  localparam int ERRORS_SHOWN = 25;
  localparam real FAST_SCLK_NS = 4.0;
  localparam int FAST_INTERVAL = 200;
  localparam int FIFO_DEPTH = 16;
  localparam int DRAIN_LIMIT = 400;

  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] CTRL_ADDR = 16'h0004;
  localparam logic [15:0] STEP_ADDR = 16'h0008;
  localparam logic [15:0] MOVE_THRESHOLD_ADDR = 16'h000C;
  localparam logic [15:0] HOLD_LEVEL_ADDR = 16'h0010;
  localparam logic [15:0] DWELL_ADDR = 16'h0014;
  localparam logic [15:0] STATUS_ADDR = 16'h0018;
  localparam logic [15:0] SNAP_CTRL_ADDR = 16'h001C;
  localparam logic [15:0] SNAP_COUNT_ADDR = 16'h0020;
  localparam logic [15:0] WINDOW_ADDR = 16'h0040;
  localparam logic [15:0] SNAPSHOT_ADDR = 16'h4000;

  localparam logic [31:0] ID_VALUE = 32'h5045_4301;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0030;
  localparam logic [31:0] STEP_RESET = 32'h0008_0404;
  localparam logic [31:0] MOVE_THRESHOLD_RESET = 32'h0000_0800;
  localparam logic [31:0] HOLD_LEVEL_RESET = 32'h0000_1800;
  localparam logic [31:0] DWELL_RESET = 32'h0000_0001;
  localparam int READY_BIT = 8;
  localparam int SNAP_BUSY_BIT = 9;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [7:0] EVENT_WRITE = 8'h01;
  localparam logic [7:0] EVENT_READ = 8'h02;
  localparam logic [7:0] EVENT_SNAP_START = 8'h03;
  localparam logic [7:0] EVENT_SNAP_CHECK = 8'h04;
  localparam logic [7:0] EVENT_CORE_RESET = 8'h05;
  localparam logic [7:0] EVENT_SAMPLE_RESET = 8'h06;
  localparam logic [7:0] EVENT_AXI_RESET = 8'h07;
  localparam logic [7:0] EVENT_PAUSE = 8'h08;
  localparam logic [7:0] EVENT_END = 8'hff;

  // clocks and resets
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic sclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic srst_n = 1'b0;

  // streams, 0 ref, 1 adj, 2 to 5 rx0 to rx3
  logic [23:0] in_data [6];
  logic [5:0]  in_valid = '0;
  logic [5:0]  in_drop = '0;
  int          in_index [6];
  wire  [95:0] cancel_data;
  wire  [3:0]  cancel_valid;

  // AXI4-Lite master
  logic [15:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        bready = 1'b0;
  logic [15:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        rready = 1'b0;
  wire         awready;
  wire         wready;
  wire  [1:0]  bresp;
  wire         bvalid;
  wire         arready;
  wire  [31:0] rdata;
  wire  [1:0]  rresp;
  wire         rvalid;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [39:0] scan_in = '0;
  wire  [39:0] scan_out;

  pec_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .sclk          (sclk),
    .srst_n        (srst_n),
    .ref_data      (in_data[0]),
    .ref_valid     (in_valid[0]),
    .adj_data      (in_data[1]),
    .adj_valid     (in_valid[1]),
    .rx_data       ({in_data[5], in_data[4], in_data[3], in_data[2]}),
    .rx_valid      (in_valid[5:2]),
    .cancel_data   (cancel_data),
    .cancel_valid  (cancel_valid),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  logic armed = 1'b0;

  pec_tb_protocol u_protocol (
    .aclk_probe    (aclk_probe),
    .aresetn       (aresetn),
    .sclk_probe    (sclk_probe),
    .armed         (armed),
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .cancel_data   (cancel_data),
    .cancel_valid  (cancel_valid)
  );

  // Set aclk in the same step as clk, so that flops of both domains see one edge and the
  // paths between them stay free of races.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("BENCH FAIL +period_ns is missing");
      $finish;
    end
    forever begin
      #(period_ns * 0.5ns);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns * 0.5ns);
      clk = 1'b0;
    end
  end

  // sclk with an odd phase against clk. Its period may change between tests, but only at a
  // probe, never at an edge, so the generator and the probes always read the same value.
  real sclk_ns = SCLK_NS;

  initial begin
    #3.217ns;
    forever #(sclk_ns * 0.5ns) sclk = ~sclk;
  end

  // Keep all bench activity off the clock edges, because under Verilator a nonblocking write
  // in bench code lands before the flops of the same edge sample it. Inputs change a quarter
  // period after the edge (falling probe) and outputs are sampled a quarter period before
  // the next edge (rising probe).
  logic aclk_probe = 1'b0;
  logic sclk_probe = 1'b0;

  always @(posedge aclk) begin
    #(period_ns * 0.25ns) aclk_probe = 1'b0;
    #(period_ns * 1.5ns) aclk_probe = 1'b1;
  end

  // Each sclk probe is placed half way through its own phase of the clock, so that the
  // order of edges and probes holds across a change of period.
  always @(posedge sclk) #(sclk_ns * 0.25ns) sclk_probe = 1'b0;
  always @(negedge sclk) #(sclk_ns * 0.25ns) sclk_probe = 1'b1;

  int clk_cycles = 0;
  always @(posedge clk) clk_cycles++;

  // case and stimulus store
  logic [143:0] stim [MAX_SAMPLES];
  logic [95:0]  expect_mem [MAX_SAMPLES];
  bit           expect_blank [MAX_SAMPLES];
  logic [95:0]  events [MAX_EVENTS];
  logic [31:0]  snap_expect [SNAP_WORDS];
  logic [31:0]  snap_data [SNAP_WORDS];
  logic [1:0]   snap_resp [SNAP_WORDS];
  int           event_count = 0;
  int           sample_count = 0;
  string        case_dir;
  string        test_name;
  bit           passthrough = 1'b1;

  // run settings
  int gap_percent = 5;
  int skew = 0;
  int fast_burst = 0;
  bit figures = 1'b0;
  bit verbose = 1'b0;
  bit tracker = 1'b0;

  int errors = 0;

  function automatic void report_error(string message);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $display("[%0.1f ns] error: %s", $realtime / 1ns, message);
    else if (errors == ERRORS_SHOWN + 1)
      $display("further errors not shown");
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("run %s: %0d cancelled samples checked", test_name, outputs_checked);
      $display("FIGURE cycles %0d", clk_cycles);
      $display("BENCH PASS");
    end else begin
      $display("FIGURE cycles %0d", clk_cycles);
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endfunction

  // shown even past ERRORS_SHOWN, because it is the reason the run stopped
  function automatic void fail_now(string message);
    errors++;
    $display("[%0.1f ns] error: %s", $realtime / 1ns, message);
    finish_run();
  endfunction

  function automatic logic [23:0] expected_sample(int index, int stream);
    if (passthrough)
      return stim[index][48 + 24 * stream +: 24];
    return expect_mem[index][24 * stream +: 24];
  endfunction

  // stream monitor and checker

  logic [5:0] sent_mask [MAX_SAMPLES];
  int         sent_edge [MAX_SAMPLES];
  bit         in_step [MAX_SAMPLES];
  bit         fast_sent [MAX_SAMPLES];
  int         rx_edge [4][MAX_SAMPLES];
  int         out_edge [4][MAX_SAMPLES];
  bit         out_seen [4][MAX_SAMPLES];
  int         expect_queue [4][$];
  bit         recording = 1'b0;
  logic [23:0] recorded [4][$];

  int sclk_cycle = 0;
  int outputs_checked = 0;
  int worst_latency = -1;
  bit srst_low_before = 1'b1;

  // player requests to the monitor
  bit core_quiet = 1'b1;
  int flush_count = 0;
  int flush_done = 0;
  int resync_count = 0;
  int resync_done = 0;
  int resync_from = 0;
  bit resync_active = 1'b0;

  // runs of samples sent in step on consecutive edges
  int burst_first = -1;
  int burst_last = -1;
  int burst_last_edge = -1;
  int bursts_first [$];
  int bursts_length [$];

  initial begin
    for (int m = 0; m < MAX_SAMPLES; m++) begin
      sent_mask[m] = '0;
      in_step[m] = 1'b0;
      fast_sent[m] = 1'b0;
      expect_blank[m] = 1'b0;
      for (int i = 0; i < 4; i++)
        out_seen[i][m] = 1'b0;
    end
    for (int s = 0; s < 6; s++) begin
      in_data[s] = '0;
      in_index[s] = 0;
    end
  end

  function automatic void close_burst();
    if (burst_first >= 0) begin
      bursts_first.push_back(burst_first);
      bursts_length.push_back(burst_last - burst_first + 1);
    end
    burst_first = -1;
  endfunction

  function automatic void expect_sample(int index);
    if (!passthrough && expect_blank[index])
      report_error($sformatf("sample %0d is sent outside a reset, but the case marks it as dropped",
                             index));
    for (int i = 0; i < 4; i++)
      expect_queue[i].push_back(index);
    if (in_step[index] && index == burst_last + 1 && sent_edge[index] == burst_last_edge + 1
        && burst_first >= 0) begin
      burst_last = index;
    end else begin
      close_burst();
      if (in_step[index])
        burst_first = index;
      burst_last = index;
    end
    burst_last_edge = sent_edge[index];
  endfunction

  function automatic void monitor_inputs();
    int completed [$];
    for (int s = 0; s < 6; s++) begin
      if (in_valid[s] && !in_drop[s]) begin
        int index = in_index[s];
        if (sent_mask[index][s])
          report_error($sformatf("bench sent sample %0d twice on input %0d", index, s));
        if (sent_mask[index] == '0) begin
          sent_edge[index] = sclk_cycle;
          in_step[index] = 1'b1;
        end else if (sent_edge[index] != sclk_cycle) begin
          in_step[index] = 1'b0;
        end
        sent_mask[index][s] = 1'b1;
        if (s >= 2)
          rx_edge[s - 2][index] = sclk_cycle;
        if (sent_mask[index] == 6'h3f)
          completed.push_back(index);
      end
    end
    completed.sort();
    foreach (completed[k])
      expect_sample(completed[k]);
  endfunction

  function automatic void monitor_outputs();
    int first_index = -1;
    bit resync_over = 1'b0;
    if (cancel_valid == '0)
      return;
    if (cancel_valid != 4'hf)
      report_error($sformatf("cancelled streams out of step, cancel_valid %b", cancel_valid));
    if (core_quiet)
      report_error("cancelled output while the core is in reset or before a sample was sent");
    if (!srst_n && srst_low_before)
      report_error("cancelled output while srst_n is asserted");
    for (int i = 0; i < 4; i++) begin
      if (cancel_valid[i]) begin
        logic [23:0] got = cancel_data[24 * i +: 24];
        logic [23:0] want;
        int index;
        int latency;
        if (resync_active) begin
          while (expect_queue[i].size() > 0 && expect_queue[i][0] < resync_from
                 && expected_sample(expect_queue[i][0], i) != got)
            void'(expect_queue[i].pop_front());
        end
        if (expect_queue[i].size() == 0) begin
          report_error($sformatf("stream %0d: unexpected cancelled sample %06h", i, got));
          continue;
        end
        index = expect_queue[i].pop_front();
        want = expected_sample(index, i);
        outputs_checked++;
        if (recording)
          recorded[i].push_back(got);
        else if (got !== want)
          report_error($sformatf("stream %0d sample %0d mismatch: expected %06h got %06h",
                                 i, index, want, got));
        out_edge[i][index] = sclk_cycle;
        out_seen[i][index] = 1'b1;
        // A sample of a fast burst waits behind the others of its burst, counted in short
        // sclk cycles, so its latency is not held to the limit. Its value is still checked.
        if (in_step[index] && !fast_sent[index]) begin
          latency = sclk_cycle - rx_edge[i][index];
          if (latency > worst_latency)
            worst_latency = latency;
          if (latency > LATENCY_LIMIT)
            report_error($sformatf("stream %0d sample %0d: latency %0d sclk cycles, over the specification's %0d",
                                   i, index, latency, LATENCY_LIMIT));
        end
        if (first_index < 0)
          first_index = index;
        else if (index != first_index)
          report_error($sformatf("stream %0d gave sample %0d in the cycle of sample %0d",
                                 i, index, first_index));
        if (index >= resync_from)
          resync_over = 1'b1;
      end
    end
    if (resync_over)
      resync_active = 1'b0;
  endfunction

  always @(posedge sclk_probe) begin
    sclk_cycle++;
    if (armed) begin
      if (flush_done != flush_count) begin
        flush_done = flush_count;
        for (int i = 0; i < 4; i++)
          expect_queue[i].delete();
        close_burst();
      end
      if (resync_done != resync_count) begin
        resync_done = resync_count;
        resync_active = 1'b1;
      end
      monitor_inputs();
      monitor_outputs();
    end
    srst_low_before = !srst_n;
  end

  function automatic bit queues_empty();
    for (int i = 0; i < 4; i++)
      if (expect_queue[i].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // stream driver

  int next_sample = 0;

  function automatic logic [11:0] random_component();
    case ($urandom_range(15))
      0: return 12'h800;
      1: return 12'h7ff;
      2: return 12'hfff;
      3: return 12'h000;
      default: return 12'($urandom);
    endcase
  endfunction

  // new passthrough samples for the directed tests
  function automatic int new_samples(int count);
    int first = next_sample;
    if (next_sample + count > MAX_SAMPLES)
      fail_now("directed test ran out of sample store");
    for (int m = first; m < first + count; m++)
      for (int c = 0; c < 12; c++)
        stim[m][12 * c +: 12] = random_component();
    next_sample += count;
    return first;
  endfunction

  // The stream driver and the AXI master below each run as one process, which the tasks
  // drive and axi_access hand their requests to. Verilator copies a task's body into every
  // call, and with hundreds of calls of these two the bench's main process compiled to one
  // C++ function of about 388,000 lines, whose compile took over 40 minutes.
  logic [5:0] drive_mask = '0;
  logic [5:0] drive_drop = '0;
  int         drive_index [6] = '{default: 0};
  bit         drive_pending = 1'b0;

  initial forever begin
    wait (drive_pending);
    drive_transfer(drive_mask, drive_index, drive_drop);
    drive_pending = 1'b0;
  end

  task automatic drive(input logic [5:0] mask, input int index [6], input logic [5:0] drop);
    drive_mask = mask;
    drive_index = index;
    drive_drop = drop;
    drive_pending = 1'b1;
    wait (!drive_pending);
  endtask

  task automatic drive_transfer(input logic [5:0] mask, input int index [6], input logic [5:0] drop);
    @(negedge sclk_probe);
    for (int s = 0; s < 6; s++) begin
      in_valid[s] = mask[s];
      in_drop[s] = drop[s];
      in_index[s] = index[s];
      in_data[s] = mask[s] ? stim[index[s]][24 * s +: 24] : 24'($urandom);
    end
    if ((mask & ~drop) != '0)
      core_quiet = 1'b0;
  endtask

  task automatic drive_all(input int index, input bit drop);
    int each [6] = '{default: 0};
    foreach (each[s])
      each[s] = index;
    drive(6'h3f, each, drop ? 6'h3f : 6'h00);
  endtask

  task automatic drive_idle(input int cycles = 1);
    int each [6] = '{default: 0};
    repeat (cycles)
      drive(6'h00, each, 6'h00);
  endtask

  // short gaps at gap_percent, and a long one, which empties the egress FIFOs, at a tenth of it
  task automatic random_gap();
    if (gap_percent == 0)
      return;
    if ($urandom_range(99) < gap_percent)
      drive_idle($urandom_range(1, 3));
    if ($urandom_range(999) < gap_percent)
      drive_idle($urandom_range(12, 30));
  endtask

  // Let each input run ahead of the slowest by at most skew samples, which the specification
  // allows up to 8.
  task automatic send_skewed(input int first, input int last);
    int next [6];
    foreach (next[s])
      next[s] = first;
    forever begin
      int lowest = last;
      logic [5:0] mask = '0;
      foreach (next[s])
        if (next[s] < lowest)
          lowest = next[s];
      if (lowest >= last)
        break;
      foreach (next[s])
        if (next[s] < last && next[s] - lowest < skew && $urandom_range(99) < 80)
          mask[s] = 1'b1;
      drive(mask, next, 6'h00);
      foreach (next[s])
        if (mask[s])
          next[s]++;
    end
    drive_idle();
  endtask

  // samples first to last - 1, the first one at once when urgent
  task automatic send_range(input int first, input int last, input bit urgent);
    int m = first;
    if (m >= last)
      return;
    if (urgent) begin
      drive_all(m, 1'b0);
      m++;
    end
    if (skew > 1) begin
      send_skewed(m, last);
      return;
    end
    for (; m < last; m++) begin
      random_gap();
      drive_all(m, 1'b0);
    end
    drive_idle();
  endtask

  // when names the traffic just sent, for the message of a drain that times out
  task automatic drain(input string when = "");
    logic [31:0] status;
    if (in_valid != '0)
      drive_idle(2);
    for (int k = 0; !queues_empty(); k++) begin
      if (k == DRAIN_LIMIT) begin
        for (int i = 0; i < 4; i++)
          if (expect_queue[i].size() != 0)
            report_error($sformatf("stream %0d: sample %0d and %0d more never came out",
                                   i, expect_queue[i][0], expect_queue[i].size() - 1));
        read_status(status);
        fail_now($sformatf("drain timed out%s, STATUS.OVERFLOW %b", (when == "") ? "" : {" after ", when},
                           status[5:0]));
      end
      @(posedge sclk_probe);
    end
  endtask

  // AXI accesses
  localparam int AXI_TIMEOUT = 2000;

  // One write, one read or both, each channel opened after its own wait in cycles. BREADY
  // and RREADY rise b_wait and r_wait cycles after their valid, or at once for 0.
  bit          axi_do_write = 1'b0;
  bit          axi_do_read = 1'b0;
  logic [15:0] axi_write_addr = '0;
  logic [31:0] axi_write_data = '0;
  logic [3:0]  axi_write_strb = '0;
  logic [15:0] axi_read_addr = '0;
  int          axi_waits [5] = '{default: 0};
  logic [1:0]  axi_write_resp;
  logic [31:0] axi_read_data;
  logic [1:0]  axi_read_resp;
  bit          axi_pending = 1'b0;

  initial forever begin
    wait (axi_pending);
    axi_transfer();
    axi_pending = 1'b0;
  end

  task automatic axi_access(input bit do_write, input logic [15:0] write_addr,
                            input logic [31:0] write_data, input logic [3:0] write_strb,
                            input int aw_wait, input int w_wait, input int b_wait,
                            input bit do_read, input logic [15:0] read_addr,
                            input int ar_wait, input int r_wait,
                            output logic [1:0] write_resp, output logic [31:0] read_data,
                            output logic [1:0] read_resp);
    axi_do_write = do_write;
    axi_write_addr = write_addr;
    axi_write_data = write_data;
    axi_write_strb = write_strb;
    axi_do_read = do_read;
    axi_read_addr = read_addr;
    axi_waits = '{aw_wait, w_wait, b_wait, ar_wait, r_wait};
    axi_pending = 1'b1;
    wait (!axi_pending);
    write_resp = axi_write_resp;
    read_data = axi_read_data;
    read_resp = axi_read_resp;
  endtask

  // The AXI master's one process: the access that axi_access has set up
  task automatic axi_transfer();
    bit aw_done = !axi_do_write;
    bit w_done = !axi_do_write;
    bit b_done = !axi_do_write;
    bit ar_done = !axi_do_read;
    bit r_done = !axi_do_read;
    int b_seen = 0;
    int r_seen = 0;
    axi_write_resp = 2'bxx;
    axi_read_data = 'x;
    axi_read_resp = 2'bxx;
    for (int cycle = 0; ; cycle++) begin
      @(negedge aclk_probe);
      awvalid = !aw_done && cycle >= axi_waits[0];
      awaddr = awvalid ? axi_write_addr : 16'($urandom);
      wvalid = !w_done && cycle >= axi_waits[1];
      wdata = wvalid ? axi_write_data : $urandom;
      wstrb = wvalid ? axi_write_strb : 4'($urandom);
      bready = !b_done && aw_done && w_done && b_seen >= axi_waits[2];
      arvalid = !ar_done && cycle >= axi_waits[3];
      araddr = arvalid ? axi_read_addr : 16'($urandom);
      rready = !r_done && ar_done && r_seen >= axi_waits[4];
      if (aw_done && w_done && b_done && ar_done && r_done)
        break;
      @(posedge aclk_probe);
      if (awvalid && awready)
        aw_done = 1'b1;
      if (wvalid && wready)
        w_done = 1'b1;
      if (bvalid && bready) begin
        axi_write_resp = bresp;
        b_done = 1'b1;
      end else if (bvalid) begin
        b_seen++;
      end
      if (arvalid && arready)
        ar_done = 1'b1;
      if (rvalid && rready) begin
        axi_read_data = rdata;
        axi_read_resp = rresp;
        r_done = 1'b1;
      end else if (rvalid) begin
        r_seen++;
      end
      if (cycle == AXI_TIMEOUT)
        fail_now($sformatf("AXI access stuck: write %0d %04h (aw %0d w %0d b %0d), read %0d %04h (ar %0d r %0d)",
                           axi_do_write, axi_write_addr, aw_done, w_done, b_done, axi_do_read, axi_read_addr,
                           ar_done, r_done));
    end
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, input int aw_wait = 0, input int w_wait = 0,
                           input int b_wait = -1);
    logic [31:0] unused_data;
    logic [1:0] unused_resp;
    axi_access(1'b1, addr, data, strb, aw_wait, w_wait, (b_wait < 0) ? $urandom_range(0, 2) : b_wait,
               1'b0, '0, 0, 0, resp, unused_data, unused_resp);
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          input int r_wait = -1);
    logic [1:0] unused_resp;
    axi_access(1'b0, '0, '0, '0, 0, 0, 0, 1'b1, addr, 0, (r_wait < 0) ? $urandom_range(0, 2) : r_wait,
               unused_resp, data, resp);
  endtask

  task automatic check_write(input logic [15:0] addr, input logic [31:0] data,
                             input logic [1:0] want_resp = OKAY, input logic [3:0] strb = 4'hf);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== want_resp)
      report_error($sformatf("write %08h to %04h: response %0d, expected %0d",
                             data, addr, resp, want_resp));
  endtask

  task automatic check_read(input logic [15:0] addr, input logic [31:0] want,
                            input logic [1:0] want_resp = OKAY);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== want_resp || data !== want)
      report_error($sformatf("read %04h: got %08h response %0d, expected %08h response %0d",
                             addr, data, resp, want, want_resp));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] resp;
    axi_read(STATUS_ADDR, status, resp);
    if (resp !== OKAY)
      report_error($sformatf("STATUS read: response %0d", resp));
  endtask

  // Poll STATUS after a release of rst_n. READY must read 0 at first and must not come
  // before the 256 cycles of the initialization pass have run.
  task automatic wait_ready(input int released_at);
    logic [31:0] status;
    read_status(status);
    if (status[READY_BIT])
      report_error("STATUS.READY reads 1 right after rst_n was released");
    for (int k = 0; !status[READY_BIT]; k++) begin
      if (k == 500)
        fail_now("STATUS.READY never came");
      read_status(status);
    end
    if (clk_cycles - released_at < 256)
      report_error($sformatf("STATUS.READY came %0d core cycles after the release of rst_n",
                             clk_cycles - released_at));
  endtask

  // resets

  task automatic start_up();
    drive_idle(4);
    armed = 1'b1;
    @(negedge aclk_probe) #(period_ns * 1ns) aresetn = 1'b1;
    @(negedge sclk) srst_n = 1'b1;
    @(negedge clk) rst_n = 1'b1;
    wait_ready(clk_cycles);
  endtask

  // rst_n in mid-traffic, with count samples sent during the reset
  task automatic core_reset(input int first, input int count, input bit probe = 1'b0);
    logic [31:0] status;
    @(posedge sclk);
    #1.3ns rst_n = 1'b0;
    fork
      for (int k = 0; k < count || k <= CORE_RESET_GRACE; k++) begin
        if (k < count)
          drive_all(first + k, 1'b1);
        else
          drive_idle();
        if (k == CORE_RESET_GRACE) begin
          flush_count++;
          core_quiet = 1'b1;
        end
      end
      if (probe) begin
        read_status(status);
        if (status[READY_BIT])
          report_error("STATUS.READY reads 1 while rst_n is asserted");
        check_read(SNAPSHOT_ADDR + 16'h10, 32'h0, SLVERR);
        check_write(SNAP_CTRL_ADDR, 32'h1);
      end
    join
    drive_idle();
    @(negedge clk) rst_n = 1'b1;
    wait_ready(clk_cycles);
  endtask

  // srst_n with count samples dropped, the next sample due in the first cycle after release
  task automatic sample_reset(input int first, input int count);
    @(posedge sclk);
    #2.1ns srst_n = 1'b0;
    for (int k = 0; k < count || k < 3; k++) begin
      if (k < count)
        drive_all(first + k, 1'b1);
      else
        drive_idle();
    end
    drive_idle();
    @(negedge sclk) srst_n = 1'b1;
  endtask

  // aresetn with count samples processed during it, then ID read in the first cycle after
  task automatic axi_reset(input int first, input int count);
    logic [31:0] data;
    logic [1:0] resp;
    @(posedge aclk);
    #0.6ns aresetn = 1'b0;
    drive_idle();
    for (int k = 0; k < count; k++)
      drive_all(first + k, 1'b0);
    drive_idle();
    @(negedge aclk_probe) #(period_ns * 1ns) aresetn = 1'b1;
    axi_read(ID_ADDR, data, resp);
    if (resp !== OKAY || data !== ID_VALUE)
      report_error($sformatf("ID read after aresetn: got %08h response %0d", data, resp));
  endtask

  // case player

  function automatic string trimmed(string line);
    int last = line.len() - 1;
    while (last >= 0 && (line[last] == "\n" || line[last] == "\r" || line[last] == " "))
      last--;
    return line.substr(0, last);
  endfunction

  function automatic bit is_hex(string text);
    for (int k = 0; k < text.len(); k++)
      if (!((text[k] >= "0" && text[k] <= "9") || (text[k] >= "a" && text[k] <= "f")
            || (text[k] >= "A" && text[k] <= "F")))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit is_blank(string text);
    for (int k = 0; k < text.len(); k++)
      if (text[k] != "x" && text[k] != "X")
        return 1'b0;
    return 1'b1;
  endfunction

  // Read a hex file line by line, so that a line of the wrong width or with stray
  // characters stops the run instead of loading as zero.
  function automatic int load_lines(string path, int digits, int limit, bit allow_blank,
                                    ref logic [143:0] values [$], ref bit blanks [$]);
    int fd = $fopen(path, "r");
    string line;
    int count = 0;
    if (fd == 0)
      fail_now($sformatf("cannot open %s", path));
    while ($fgets(line, fd) != 0) begin
      string text = trimmed(line);
      logic [143:0] value = '0;
      count++;
      if (text.len() == 0)
        continue;
      if (text.len() != digits)
        fail_now($sformatf("%s line %0d: %0d digits, expected %0d", path, count, text.len(), digits));
      if (allow_blank && is_blank(text)) begin
        values.push_back('0);
        blanks.push_back(1'b1);
      end else if (is_hex(text)) begin
        void'($sscanf(text, "%h", value));
        values.push_back(value);
        blanks.push_back(1'b0);
      end else begin
        fail_now($sformatf("%s line %0d is not hex: %s", path, count, text));
      end
      if (values.size() > limit)
        fail_now($sformatf("%s holds more than %0d lines", path, limit));
    end
    $fclose(fd);
    return values.size();
  endfunction

  task automatic load_case();
    logic [143:0] values [$];
    bit blanks [$];
    int inputs;
    int outputs;
    void'(load_lines({case_dir, "/input.hex"}, 36, MAX_SAMPLES, 1'b0, values, blanks));
    inputs = values.size();
    foreach (values[m])
      stim[m] = values[m];
    values.delete();
    blanks.delete();
    void'(load_lines({case_dir, "/expected.hex"}, 24, MAX_SAMPLES, 1'b1, values, blanks));
    outputs = values.size();
    foreach (values[m]) begin
      expect_mem[m] = values[m][95:0];
      expect_blank[m] = blanks[m];
    end
    values.delete();
    blanks.delete();
    void'(load_lines({case_dir, "/events.hex"}, 24, MAX_EVENTS, 1'b0, values, blanks));
    event_count = values.size();
    foreach (values[k])
      events[k] = values[k][95:0];
    if (event_count == 0 || events[event_count - 1][71:64] != EVENT_END)
      fail_now("events.hex does not end with an END event");
    sample_count = int'(events[event_count - 1][95:72]);
    if (inputs != sample_count || outputs != sample_count)
      fail_now($sformatf("case holds %0d inputs and %0d outputs, END is at sample %0d",
                         inputs, outputs, sample_count));
    for (int k = 1; k < event_count; k++)
      if (events[k][95:72] < events[k - 1][95:72])
        fail_now($sformatf("event %0d is out of order", k));
    $display("case %s: %0d samples, %0d events", case_dir, sample_count, event_count);
    next_sample = sample_count;
  endtask

  task automatic load_snapshot(input int number);
    logic [143:0] values [$];
    bit blanks [$];
    string path = $sformatf("%s/snapshot%0d.hex", case_dir, number);
    if (load_lines(path, 8, SNAP_WORDS, 1'b0, values, blanks) != SNAP_WORDS)
      fail_now($sformatf("%s does not hold %0d words", path, SNAP_WORDS));
    foreach (values[k])
      snap_expect[k] = values[k][31:0];
  endtask

  // Read the whole SNAPSHOT array with up to two reads in flight
  task automatic read_snapshot();
    int issued = 0;
    int received = 0;
    bit address_open = 1'b0;
    for (int cycle = 0; ; cycle++) begin
      @(negedge aclk_probe);
      if (!address_open && issued - received < 2 && issued < SNAP_WORDS) begin
        address_open = 1'b1;
        araddr = SNAPSHOT_ADDR + 16'(4 * issued);
      end
      arvalid = address_open;
      rready = issued > received;
      if (received == SNAP_WORDS)
        break;
      @(posedge aclk_probe);
      if (arvalid && arready) begin
        issued++;
        address_open = 1'b0;
      end
      if (rvalid && rready) begin
        snap_data[received] = rdata;
        snap_resp[received] = rresp;
        received++;
      end
      if (cycle == 8 * SNAP_WORDS)
        fail_now($sformatf("SNAPSHOT read stuck after %0d words", received));
    end
    rready = 1'b0;
  endtask

  task automatic snapshot_check(input int number);
    logic [31:0] status;
    int wrong = 0;
    load_snapshot(number);
    read_status(status);
    if (status[SNAP_BUSY_BIT])
      report_error($sformatf("snapshot %0d: SNAP_BUSY still set at the check", number));
    read_snapshot();
    for (int k = 0; k < SNAP_WORDS; k++) begin
      if (snap_resp[k] !== OKAY || snap_data[k] !== snap_expect[k]) begin
        wrong++;
        if (wrong <= 8)
          report_error($sformatf("snapshot %0d leg %0d lag %0d: got %08h response %0d, expected %08h",
                                 number, k / 1024, k % 1024, snap_data[k], snap_resp[k],
                                 snap_expect[k]));
      end
    end
    if (wrong > 8)
      report_error($sformatf("snapshot %0d: %0d words wrong in all", number, wrong));
  endtask

  // A fast burst sends samples first to last - 1 at FAST_SCLK_NS into empty input FIFOs. They
  // fill faster than frames drain them, so frames must start back to back at the minimum
  // spacing of eight core cycles. The burst stays within the FIFO depth, so none overflows.
  task automatic send_fast(input int first, input int last);
    drain();
    sclk_ns = FAST_SCLK_NS;
    for (int m = first; m < last; m++) begin
      fast_sent[m] = 1'b1;
      drive_all(m, 1'b0);
    end
    drive_idle();
    sclk_ns = SCLK_NS;
    drain();
  endtask

  // Lead and lag phases. One input runs offset samples ahead of the other five, or the five
  // run ahead of it, and then all six run together for 64 sclk cycles before the late ones
  // catch up. The phase of sclk against clk repeats every 64 sclk cycles, so each lead meets
  // every phase while all six run. Each phase drains and reads STATUS, so that a lost sample
  // is reported with the phase that lost it.
  localparam int LEAD_LIMIT = 8;
  localparam int LEAD_TOGETHER = 64;
  localparam int LEAD_PRELUDE = 50;
  localparam int LEAD_SAMPLES = LEAD_PRELUDE + LEAD_TOGETHER
                                + 12 * (LEAD_LIMIT * LEAD_TOGETHER + LEAD_LIMIT * (LEAD_LIMIT + 1) / 2);

  bit lead_phases = 1'b0;
  bit lead_done = 1'b0;

  task automatic send_offset(input int first, input int stream, input int offset, input bit ahead);
    logic [5:0] early = ahead ? 6'(1) << stream : 6'h3f & ~(6'(1) << stream);
    int next [6];
    foreach (next[s])
      next[s] = first;
    for (int k = 0; k < LEAD_TOGETHER + 2 * offset; k++) begin
      logic [5:0] mask = (k < offset) ? early : (k < offset + LEAD_TOGETHER) ? 6'h3f : 6'h3f & ~early;
      drive(mask, next, 6'h00);
      foreach (next[s])
        if (mask[s])
          next[s]++;
    end
    drive_idle();
  endtask

  task automatic send_lead(input int first, input int last);
    int m = first + LEAD_PRELUDE;
    if (last - first < LEAD_SAMPLES)
      fail_now($sformatf("the lead phases need %0d samples in one stretch, the case gives %0d",
                         LEAD_SAMPLES, last - first));

    // steady traffic and a pause, then every offset from 0 to LEAD_LIMIT on every input
    for (int k = first; k < m; k++)
      drive_all(k, 1'b0);
    drain("steady traffic");
    drive_idle(20);
    for (int offset = 0; offset <= LEAD_LIMIT; offset++)
      for (int stream = 0; stream < 6; stream++)
        for (int ahead = 1; ahead >= 0; ahead--) begin
          string when = $sformatf("input %0d ran %0d %s the other five", stream, offset,
                                  (ahead == 1) ? "ahead of" : "behind");
          if (offset == 0 && (stream > 0 || ahead == 0))
            continue;
          send_offset(m, stream, offset, 1'(ahead));
          m += LEAD_TOGETHER + offset;
          drain(when);
          check_overflow(6'h00, when);
        end
    lead_done = 1'b1;
    send_range(m, last, 1'b0);
  endtask

  // case samples first to last - 1, with a fast burst at every multiple of FAST_INTERVAL
  task automatic send_case_range(input int first, input int last, input bit urgent);
    int m = first;
    if (lead_phases && !lead_done) begin
      send_lead(first, last);
      return;
    end
    while (fast_burst > 0) begin
      int start = (m / FAST_INTERVAL + 1) * FAST_INTERVAL;
      if (start + fast_burst > last)
        break;
      send_range(m, start, urgent);
      urgent = 1'b0;
      send_fast(start, start + fast_burst);
      m = start + fast_burst;
    end
    send_range(m, last, urgent);
  endtask

  task automatic play_case();
    int m = 0;
    int next_event = 0;
    bit urgent = 1'b0;
    passthrough = 1'b0;
    forever begin
      int stop;
      while (next_event < event_count && int'(events[next_event][95:72]) == m) begin
        logic [95:0] entry = events[next_event];
        logic [7:0] code = entry[71:64];
        logic [31:0] arg0 = entry[63:32];
        logic [31:0] arg1 = entry[31:0];
        next_event++;
        if (verbose)
          $display("[%0.1f ns] event %02h at sample %0d", $realtime / 1ns, code, m);
        case (code)
          EVENT_WRITE: begin
            drain();
            check_write(arg0[15:0], arg1);
          end
          EVENT_READ: begin
            drain();
            check_read(arg0[15:0], arg1);
          end
          EVENT_SNAP_START: begin
            drain();
            check_write(SNAP_CTRL_ADDR, 32'h1);
          end
          EVENT_SNAP_CHECK: begin
            drain();
            snapshot_check(int'(arg0));
          end
          EVENT_CORE_RESET: begin
            core_reset(m, int'(arg0));
            m += int'(arg0);
            urgent = 1'b1;
          end
          EVENT_SAMPLE_RESET: begin
            drain();
            sample_reset(m, int'(arg0));
            m += int'(arg0);
            urgent = 1'b1;
          end
          EVENT_AXI_RESET: begin
            drain();
            axi_reset(m, int'(arg0));
            m += int'(arg0);
          end
          EVENT_PAUSE: begin
            drain();
            drive_idle(int'(arg0));
          end
          EVENT_END: begin
            drain();
            return;
          end
          default: fail_now($sformatf("event %0d has the unknown code %02h", next_event - 1, code));
        endcase
      end
      if (next_event >= event_count)
        fail_now("case ran past its END event");
      stop = int'(events[next_event][95:72]);
      if (stop < m)
        fail_now($sformatf("event %0d at sample %0d falls inside an earlier reset", next_event, stop));
      send_case_range(m, stop, urgent);
      urgent = 1'b0;
      m = stop;
    end
  endtask

  // throughput over the longest window of steady traffic

  function automatic void report_figures();
    int best = -1;
    int first;
    int last;
    real lowest_rate = SCLK_MSPS;
    close_burst();
    foreach (bursts_first[b]) begin
      bit complete = 1'b1;
      for (int m = bursts_first[b]; m < bursts_first[b] + bursts_length[b]; m++)
        for (int i = 0; i < 4; i++)
          complete &= out_seen[i][m];
      if (complete && bursts_length[b] >= WINDOW_MIN
          && (best < 0 || bursts_length[b] > bursts_length[best]))
        best = b;
    end
    if (best < 0) begin
      report_error($sformatf("no window of at least %0d samples of steady traffic", WINDOW_MIN));
      return;
    end
    first = bursts_first[best] + 8;
    last = bursts_first[best] + bursts_length[best] - 1;
    $display("steady window: samples %0d to %0d", first, last);
    for (int i = 0; i < 4; i++) begin
      int cycles = out_edge[i][last] - out_edge[i][first];
      real rate = SCLK_MSPS * (real'(last - first) / real'(cycles));
      if (cycles > last - first) begin
        report_error($sformatf("stream %0d took %0d sclk cycles for %0d samples of steady traffic, below the specification's %0.1f MS/s",
                               i, cycles, last - first, SCLK_MSPS));
        if (rate < lowest_rate)
          lowest_rate = rate;
      end
    end
    if (worst_latency < 0)
      report_error("no latency was measured");
    $display("FIGURE stream_msps %0.3f", lowest_rate);
    $display("FIGURE latency_sclk %0d", worst_latency);
  endfunction

  // directed test: registers and the AXI slave

  localparam int RW_REGISTERS = 5;
  localparam logic [15:0] RW_ADDR [RW_REGISTERS] = '{CTRL_ADDR, STEP_ADDR, MOVE_THRESHOLD_ADDR,
                                                    HOLD_LEVEL_ADDR, DWELL_ADDR};
  localparam logic [31:0] RW_RESET [RW_REGISTERS] = '{CTRL_RESET, STEP_RESET, MOVE_THRESHOLD_RESET,
                                                     HOLD_LEVEL_RESET, DWELL_RESET};
  localparam logic [31:0] RW_MASK [RW_REGISTERS] = '{32'h0000_003f, 32'h001f_0f0f, 32'h000f_ffff,
                                                    32'h000f_ffff, 32'h0000_000f};

  function automatic logic [31:0] strobed(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
    logic [31:0] result = old;
    for (int b = 0; b < 4; b++)
      if (strb[b])
        result[8 * b +: 8] = data[8 * b +: 8];
    return result;
  endfunction

  task automatic check_reset_values();
    check_read(ID_ADDR, ID_VALUE);
    for (int r = 0; r < RW_REGISTERS; r++)
      check_read(RW_ADDR[r], RW_RESET[r]);
    check_read(STATUS_ADDR, 32'h1 << READY_BIT);
    check_read(SNAP_CTRL_ADDR, 32'h0);
    check_read(SNAP_COUNT_ADDR, 32'h0);
    for (int leg = 0; leg < 4; leg++)
      for (int lane = 0; lane < 3; lane++)
        check_read(WINDOW_ADDR + 16'(4 * (3 * leg + lane)), 32'(8 * lane));
  endtask

  task automatic check_read_write(input int r);
    logic [31:0] value;
    logic [31:0] pattern;
    logic [3:0] strb;
    logic [1:0] resp;
    check_write(RW_ADDR[r], 32'hffff_ffff);
    check_read(RW_ADDR[r], RW_MASK[r]);
    check_write(RW_ADDR[r], 32'h0);
    check_read(RW_ADDR[r], 32'h0);
    value = 32'h0;
    repeat (6) begin
      pattern = $urandom;
      strb = 4'($urandom);
      axi_write(RW_ADDR[r], pattern, strb, resp, $urandom_range(0, 1), $urandom_range(0, 1));
      if (resp !== OKAY)
        report_error($sformatf("write to %04h with WSTRB %b: response %0d", RW_ADDR[r], strb, resp));
      value = strobed(value, pattern, strb) & RW_MASK[r];
      check_read(RW_ADDR[r], value);
    end
    for (int b = 0; b < 4; b++) begin
      axi_write(RW_ADDR[r], 32'hffff_ffff, 4'b0001 << b, resp);
      value = strobed(value, 32'hffff_ffff, 4'b0001 << b) & RW_MASK[r];
      check_read(RW_ADDR[r], value);
    end
    axi_write(RW_ADDR[r], 32'h0, 4'b0000, resp);
    check_read(RW_ADDR[r], value);
    check_write(RW_ADDR[r], RW_RESET[r]);
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] resp;
    logic [1:0] write_resp;
    logic [15:0] unlisted [10] = '{16'h0024, 16'h0028, 16'h003c, 16'h0070, 16'h0080,
                                  16'h0100, 16'h3ffc, 16'h8000, 16'hc000, 16'hfffc};
    int first;
    int started;
    bit traffic_done;

    $display("register reset values");
    check_reset_values();

    $display("read and write of every register");
    for (int r = 0; r < RW_REGISTERS; r++)
      check_read_write(r);

    $display("read-only registers and unlisted addresses");
    check_write(ID_ADDR, 32'h1234_5678);
    check_write(STATUS_ADDR, 32'hffff_fe00);
    check_write(SNAP_COUNT_ADDR, 32'hffff_ffff);
    check_write(WINDOW_ADDR, 32'hffff_ffff);
    check_write(WINDOW_ADDR + 16'd44, 32'hffff_ffff);
    check_write(SNAPSHOT_ADDR, 32'hffff_ffff);
    check_write(SNAPSHOT_ADDR + 16'h3ffc, 32'hffff_ffff);
    check_write(SNAP_CTRL_ADDR, 32'hffff_fffe);
    foreach (unlisted[k]) begin
      check_read(unlisted[k], 32'h0, SLVERR);
      check_write(unlisted[k], 32'hffff_ffff, SLVERR);
    end
    check_reset_values();

    $display("address and data on different cycles");
    axi_write(CTRL_ADDR, 32'h0000_0010, 4'hf, resp, 0, 4, 3);
    if (resp !== OKAY)
      report_error("CTRL write with data after address: bad response");
    check_read(CTRL_ADDR, 32'h0000_0010);
    axi_write(CTRL_ADDR, 32'h0000_0020, 4'hf, resp, 5, 0, 0);
    if (resp !== OKAY)
      report_error("CTRL write with address after data: bad response");
    check_read(CTRL_ADDR, 32'h0000_0020);
    axi_write(DWELL_ADDR, 32'h0000_0007, 4'hf, resp, 1, 0, 6);
    if (resp !== OKAY)
      report_error("DWELL write with a late BREADY: bad response");
    axi_read(DWELL_ADDR, data, resp, 5);
    if (resp !== OKAY || data !== 32'h7)
      report_error($sformatf("DWELL read with a late RREADY: got %08h response %0d", data, resp));

    $display("read and write of one register in the same cycle");
    for (int r = 0; r < RW_REGISTERS; r++) begin
      logic [31:0] old_value = (32'h0000_0005 + 32'(r)) & RW_MASK[r];
      logic [31:0] new_value = 32'hffff_fff3 & RW_MASK[r];
      check_write(RW_ADDR[r], old_value);
      axi_access(1'b1, RW_ADDR[r], new_value, 4'hf, 0, 0, 0, 1'b1, RW_ADDR[r], 0, 0,
                 write_resp, data, resp);
      if (resp !== OKAY || data !== old_value)
        report_error($sformatf("read of %04h beside a write: got %08h, expected the old %08h",
                               RW_ADDR[r], data, old_value));
      if (write_resp !== OKAY)
        report_error($sformatf("write of %04h beside a read: response %0d", RW_ADDR[r], write_resp));
      check_read(RW_ADDR[r], new_value);
      check_write(RW_ADDR[r], RW_RESET[r]);
    end

    $display("snapshot control with traffic");
    traffic_done = 1'b0;
    first = new_samples(1200);
    fork
      begin
        gap_percent = 0;
        send_range(first, first + 1200, 1'b0);
        traffic_done = 1'b1;
      end
    join_none
    repeat (20) @(posedge sclk);
    check_write(SNAP_CTRL_ADDR, 32'h1);
    read_status(status);
    for (int k = 0; !status[SNAP_BUSY_BIT]; k++) begin
      if (k == 20)
        fail_now("SNAP_BUSY never rose after SNAP_CTRL.START");
      read_status(status);
    end
    check_read(SNAPSHOT_ADDR, 32'h0, SLVERR);
    check_read(SNAPSHOT_ADDR + 16'h3ffc, 32'h0, SLVERR);
    check_read(SNAPSHOT_ADDR + 16'h1234, 32'h0, SLVERR);
    check_write(SNAP_CTRL_ADDR, 32'h1);
    check_read(SNAP_COUNT_ADDR, 32'h0);
    started = sclk_cycle;
    while (status[SNAP_BUSY_BIT]) begin
      if (sclk_cycle - started > 300)
        fail_now("capture still busy after 300 sample periods");
      repeat (10) @(posedge sclk);
      read_status(status);
    end
    check_read(SNAP_COUNT_ADDR, 32'h1);
    started = sclk_cycle;
    while (sclk_cycle - started < 300) begin
      repeat (20) @(posedge sclk);
      read_status(status);
      if (status[SNAP_BUSY_BIT])
        fail_now("SNAP_CTRL.START written while busy started a second capture");
    end
    check_read(SNAP_COUNT_ADDR, 32'h1);
    for (int k = 0; k < SNAP_WORDS; k += 61)
      check_read(SNAPSHOT_ADDR + 16'(4 * k), 32'h0);
    check_read(SNAPSHOT_ADDR + 16'h3ffc, 32'h0);
    check_write(SNAP_CTRL_ADDR, 32'h1);
    wait (traffic_done);
    drain();
    read_status(status);
    if (status[SNAP_BUSY_BIT])
      report_error("second capture did not finish");
    check_read(SNAP_COUNT_ADDR, 32'h2);

    $display("core reset clears the capture count and keeps the registers");
    check_write(DWELL_ADDR, 32'h9);
    check_write(STEP_ADDR, 32'h0003_0205);
    first = new_samples(40);
    send_range(first, first + 20, 1'b0);
    core_reset(first + 20, 3);
    send_range(first + 23, first + 40, 1'b1);
    drain();
    check_read(SNAP_COUNT_ADDR, 32'h0);
    check_read(DWELL_ADDR, 32'h9);
    check_read(STEP_ADDR, 32'h0003_0205);
    check_read(STATUS_ADDR, 32'h1 << READY_BIT);

    step_between_frames();
  endtask

  // STEP written while frames run back to back
  // The same burst is played three times from a core reset, with the legs adapting. The first
  // play writes STEP during the burst, timed from its first sample so that the register changes
  // between the starts of frames STEP_FRAME - 1 and STEP_FRAME, which are eight cycles apart.
  // The other two write it with the streams paused, before sample STEP_FRAME and before the
  // one after it. The first play must match the second and differ from the third. A change of
  // the ingress or frame latency moves the timed write to another frame, which fails the check,
  // and step_edges then needs tuning again (+step_edges=N).
  localparam int STEP_BURST = 12;
  localparam int STEP_FRAME = 6;
  localparam int STEP_WRITE_EDGES = 26;
  localparam logic [31:0] STEP_LOW = 32'h0008_0400;
  localparam logic [31:0] STEP_HIGH = 32'h0008_0408;

  logic [23:0] step_plays [3][4][STEP_BURST];

  task automatic step_play(input int play, input int first, input int paused_at, input int edges);
    check_write(STEP_ADDR, STEP_LOW);
    core_reset(first, 0);
    foreach (recorded[i])
      recorded[i].delete();
    recording = 1'b1;
    sclk_ns = FAST_SCLK_NS;
    fork
      for (int m = first; m < first + STEP_BURST; m++) begin
        if (m == first + paused_at) begin
          drive_idle();
          drain();
          check_write(STEP_ADDR, STEP_HIGH);
        end
        fast_sent[m] = 1'b1;
        drive_all(m, 1'b0);
        if (m == first + STEP_BURST - 1)
          drive_idle();
      end
      if (paused_at < 0) begin
        wait (in_valid != '0);
        repeat (edges) @(posedge aclk_probe);
        check_write(STEP_ADDR, STEP_HIGH);
      end
    join
    sclk_ns = SCLK_NS;
    drain();
    recording = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (recorded[i].size() != STEP_BURST)
        fail_now($sformatf("STEP play %0d: stream %0d gave %0d samples, expected %0d",
                           play, i, recorded[i].size(), STEP_BURST));
      for (int k = 0; k < STEP_BURST; k++)
        step_plays[play][i][k] = recorded[i][k];
    end
  endtask

  task automatic step_between_frames();
    int first [3];
    int edges = STEP_WRITE_EDGES;
    bit same [3];
    void'($value$plusargs("step_edges=%d", edges));
    $display("STEP written between two frames eight cycles apart");
    check_write(CTRL_ADDR, 32'h0000_001f);
    foreach (first[p]) begin
      first[p] = new_samples(STEP_BURST);
      if (p > 0)
        for (int k = 0; k < STEP_BURST; k++)
          stim[first[p] + k] = stim[first[0] + k];
    end
    step_play(0, first[0], -1, edges);
    step_play(1, first[1], STEP_FRAME, edges);
    step_play(2, first[2], STEP_FRAME + 1, edges);
    for (int p = 1; p < 3; p++) begin
      same[p] = 1'b1;
      for (int i = 0; i < 4; i++)
        for (int k = 0; k < STEP_BURST; k++)
          if (step_plays[p][i][k] !== step_plays[0][i][k])
            same[p] = 1'b0;
    end
    if (!same[1] || same[2]) begin
      string result = same[2] ? "acted from the sample after" : "matched no paused write";
      report_error($sformatf("STEP written %0d aclk edges into the burst %s, expected the result of a write before sample %0d",
                             edges, result, STEP_FRAME));
    end
    check_write(CTRL_ADDR, CTRL_RESET);
  endtask

  // directed test: input and output streams

  task automatic check_overflow(input logic [5:0] want, input string when);
    logic [31:0] status;
    read_status(status);
    if (status[5:0] !== want)
      report_error($sformatf("%s: STATUS.OVERFLOW %b, expected %b", when, status[5:0], want));
  endtask

  // stream s runs lead samples ahead while the others stay silent, then the others catch up
  task automatic run_ahead(input int stream, input int lead, input int after, input bit clear = 1'b1);
    int first = new_samples(lead + after);
    int each [6] = '{default: 0};
    for (int k = 0; k < lead; k++) begin
      each[stream] = first + k;
      drive(6'(1) << stream, each, (k >= FIFO_DEPTH) ? 6'(1) << stream : 6'h00);
    end
    drive_idle(6);
    if (lead > FIFO_DEPTH && clear) begin
      check_overflow(6'(1) << stream, $sformatf("input %0d ran %0d ahead", stream, lead));
      check_write(STATUS_ADDR, 32'h0);
      check_overflow(6'(1) << stream, "after writing 0 to STATUS");
      check_write(STATUS_ADDR, 32'h3f & ~(32'h1 << stream));
      check_overflow(6'(1) << stream, "after clearing the other bits");
      check_write(STATUS_ADDR, 32'h1 << stream);
      check_overflow(6'h00, "after clearing the bit");
    end else if (lead > FIFO_DEPTH) begin
      check_overflow(6'(1) << stream, $sformatf("input %0d ran %0d ahead", stream, lead));
    end else begin
      check_overflow(6'h00, $sformatf("input %0d ran %0d ahead", stream, lead));
    end
    for (int k = 0; k < FIFO_DEPTH && k < lead; k++) begin
      foreach (each[s])
        each[s] = first + k;
      drive(6'h3f & ~(6'(1) << stream), each, 6'h00);
    end
    drive_idle(2);
    send_range(first + lead, first + lead + after, 1'b0);
    drain();
  endtask

  // The lead case in lead and lag phases, after which the legs are disabled again, so that
  // the directed tests see d at the output
  task automatic test_leads();
    $display("six streams with one of them ahead or behind");
    lead_phases = 1'b1;
    play_case();
    lead_phases = 1'b0;
    if (!lead_done)
      report_error("the lead case ended before its lead and lag phases");
    check_write(CTRL_ADDR, CTRL_RESET);
    passthrough = 1'b1;
  endtask

  task automatic test_streams();
    int first;
    int each [6] = '{default: 0};

    $display("in-step traffic with gaps");
    gap_percent = 30;
    first = new_samples(300);
    send_range(first, first + 300, 1'b0);
    drain();

    $display("isolated samples");
    first = new_samples(8);
    for (int k = 0; k < 8; k++) begin
      drive_all(first + k, 1'b0);
      drive_idle(20 + k);
    end
    drain();

    $display("inputs out of step");
    skew = 4;
    first = new_samples(400);
    send_range(first, first + 400, 1'b0);
    drain();
    skew = 0;
    check_overflow(6'h00, "after traffic out of step");

    $display("one input a whole FIFO ahead");
    gap_percent = 0;
    for (int s = 0; s < 6; s++)
      run_ahead(s, FIFO_DEPTH, 6);

    $display("one input overflowing");
    for (int s = 0; s < 6; s++)
      run_ahead(s, FIFO_DEPTH + 1, 6);

    $display("overflow repeated across a clear");
    first = new_samples(FIFO_DEPTH + 32);
    fork
      for (int k = 0; k < FIFO_DEPTH + 32; k++) begin
        each[2] = first + k;
        drive(6'b000100, each, (k >= FIFO_DEPTH) ? 6'b000100 : 6'h00);
      end
      begin
        repeat (FIFO_DEPTH + 12) @(posedge sclk);
        check_write(STATUS_ADDR, 32'h1 << 2);
      end
    join
    drive_idle(6);
    check_overflow(6'b000100, "overflow after the clear");
    for (int k = 0; k < FIFO_DEPTH; k++) begin
      foreach (each[s])
        each[s] = first + k;
      drive(6'b111011, each, 6'h00);
    end
    drain();
    check_write(STATUS_ADDR, 32'h3f);
    check_overflow(6'h00, "after the final clear");

    $display("steady traffic");
    first = new_samples(200);
    send_range(first, first + 200, 1'b0);
    drain();
    check_overflow(6'h00, "after steady traffic");
  endtask

  // directed test: rst_n while a SNAPSHOT read waits for the core

  localparam int READ_RESET_OFFSETS [5] = '{0, 1, 2, 3, 5};
  localparam int READ_RESPONSE_LIMIT = 200;
  localparam logic [15:0] READ_RESET_ADDR = SNAPSHOT_ADDR + 16'h2134;

  // One SNAPSHOT read with rst_n asserted offset aclk cycles after its address handshake.
  // latency counts aclk cycles from the address handshake to the data handshake.
  task automatic snapshot_read_core_reset(input int offset, output logic [31:0] data,
                                          output logic [1:0] resp, output int latency);
    @(negedge aclk_probe);
    araddr = READ_RESET_ADDR;
    arvalid = 1'b1;
    rready = 1'b1;
    for (int k = 0; ; k++) begin
      @(posedge aclk_probe);
      if (arready)
        break;
      if (k == AXI_TIMEOUT)
        fail_now("ARREADY never came for the SNAPSHOT read");
    end
    latency = -1;
    fork
      begin
        for (int cycle = 1; latency < 0; cycle++) begin
          @(posedge aclk_probe);
          if (rvalid) begin
            data = rdata;
            resp = rresp;
            latency = cycle;
          end else if (cycle == READ_RESPONSE_LIMIT) begin
            fail_now($sformatf("no RVALID within %0d aclk cycles of a SNAPSHOT read with rst_n asserted %0d cycles after its address",
                               READ_RESPONSE_LIMIT, offset));
          end
        end
      end
      begin
        @(negedge aclk_probe);
        arvalid = 1'b0;
        araddr = 16'($urandom);
        repeat (offset) @(negedge aclk_probe);
        rst_n = 1'b0;
      end
    join
    @(negedge aclk_probe);
    rready = 1'b0;
  endtask

  // Every accepted read must be answered, because aresetn stays high. The answer is SLVERR
  // with data 0, or OKAY with the stored word when the word was read before the reset.
  task automatic test_snapshot_read_core_reset();
    logic [31:0] status;
    logic [31:0] word;
    logic [31:0] data;
    logic [1:0] resp;
    int latency;
    int refused = 0;
    int refused_late = 0;

    read_status(status);
    if (!status[READY_BIT] || status[SNAP_BUSY_BIT])
      report_error($sformatf("STATUS %08h before the SNAPSHOT reads across rst_n", status));
    axi_read(READ_RESET_ADDR, word, resp);
    if (resp !== OKAY)
      report_error($sformatf("SNAPSHOT read before the core resets: response %0d", resp));

    foreach (READ_RESET_OFFSETS[k]) begin
      int offset = READ_RESET_OFFSETS[k];
      snapshot_read_core_reset(offset, data, resp, latency);
      $display("rst_n %0d aclk cycles after the address: %s after %0d cycles", offset,
               (resp === OKAY) ? "OKAY" : (resp === SLVERR) ? "SLVERR" : $sformatf("response %b", resp),
               latency);
      if (resp === SLVERR) begin
        refused++;
        if (offset > 0)
          refused_late++;
        if (data !== 32'h0)
          report_error($sformatf("SLVERR with data %08h for rst_n at offset %0d", data, offset));
      end else if (resp === OKAY) begin
        if (data !== word)
          report_error($sformatf("OKAY with data %08h for rst_n at offset %0d, the word is %08h",
                                 data, offset, word));
      end else begin
        report_error($sformatf("response %b for rst_n at offset %0d", resp, offset));
      end
      if (offset + 1 >= latency && resp !== OKAY)
        report_error($sformatf("rst_n at offset %0d came after RVALID rose at %0d, but the response is %0d",
                               offset, latency - 1, resp));

      // the AXI side still serves plain registers while the core is held
      repeat (2) @(negedge aclk_probe);
      axi_read(ID_ADDR, data, resp);
      if (resp !== OKAY || data !== ID_VALUE)
        report_error($sformatf("ID read in the core reset after offset %0d: got %08h response %0d",
                               offset, data, resp));
      @(negedge clk) rst_n = 1'b1;
      wait_ready(clk_cycles);
      check_read(READ_RESET_ADDR, word);
    end

    $display("%0d of %0d offsets gave SLVERR", refused, $size(READ_RESET_OFFSETS));
    if (refused_late == 0)
      report_error("no rst_n after the address handshake gave SLVERR, so none fell inside the wait");
  endtask

  // directed test: test_mode takes every reset port past its synchronizer

  localparam int OPENING_SAMPLES = 80;
  localparam int OPENING_OFFSETS = 6;

  // Samples with a word of their own in every stream, so that the monitor can tell exactly
  // which of them the ingress dropped
  function automatic int numbered_samples(int count);
    int first = next_sample;
    if (next_sample + count > MAX_SAMPLES)
      fail_now("directed test ran out of sample store");
    for (int m = first; m < first + count; m++)
      for (int s = 0; s < 6; s++)
        stim[m][24 * s +: 24] = {12'(m), 12'(m + 683 * s)};
    next_sample += count;
    return first;
  endfunction

  // Release aresetn and count the aclk edges from the release to the data of an ID read
  // whose address is presented in the first cycle after it
  task automatic axi_release_read(output int edges);
    bit address_taken;
    @(negedge aclk_probe) aresetn = 1'b0;
    repeat (4) @(negedge aclk_probe);
    #(period_ns * 1ns) aresetn = 1'b1;
    @(negedge aclk_probe);
    araddr = ID_ADDR;
    arvalid = 1'b1;
    rready = 1'b1;
    edges = 1;
    forever begin
      @(posedge aclk_probe);
      edges++;
      if (rvalid)
        break;
      if (edges == AXI_TIMEOUT)
        fail_now("no read data after the release of aresetn");
      address_taken = arvalid && arready;
      @(negedge aclk_probe);
      if (address_taken) begin
        arvalid = 1'b0;
        araddr = 16'($urandom);
      end
    end
    if (rresp !== OKAY || rdata !== ID_VALUE)
      report_error($sformatf("ID read after aresetn with test_mode %0b: got %08h response %0d",
                             test_mode, rdata, rresp));
    @(negedge aclk_probe);
    rready = 1'b0;
  endtask

  // Release rst_n offset core cycles after an sclk edge, with a sample in every sclk cycle from
  // the release on. opening counts the sclk edges from that edge to the one that takes the
  // first sample the ingress keeps.
  task automatic core_opening(input int offset, output int opening);
    int first = numbered_samples(OPENING_SAMPLES);
    int m = first;
    int reference;
    int released;
    int after_ready = 0;
    bit ready_seen = 1'b0;

    @(negedge clk) rst_n = 1'b0;
    drive_idle(CORE_RESET_GRACE + 1);
    flush_count++;
    core_quiet = 1'b1;
    drive_idle();

    // any sample of the trial may be dropped until READY is seen
    resync_from = first + OPENING_SAMPLES;
    resync_count++;
    @(posedge sclk);
    reference = sclk_cycle;
    repeat (offset + 1) @(negedge clk);
    rst_n = 1'b1;
    released = clk_cycles;
    fork
      while (after_ready < 4) begin
        if (m == first + OPENING_SAMPLES)
          fail_now("STATUS.READY did not come within the samples of an opening trial");
        drive_all(m, 1'b0);
        m++;
        after_ready += int'(ready_seen);
      end
      begin
        wait_ready(released);
        ready_seen = 1'b1;
        resync_from = m + 1;
      end
    join
    drive_idle();
    drain();

    opening = -1;
    for (int k = first; k < m && opening < 0; k++)
      if (out_seen[0][k])
        opening = sent_edge[k] - reference;
    if (opening < 0)
      report_error($sformatf("no sample was kept after rst_n released at offset %0d", offset));
  endtask

  // Release srst_n in step with sclk and count the sclk cycles that the first sample, sent
  // in the cycle after the release, takes to come out
  task automatic sample_opening(output int latency);
    int first = numbered_samples(3);
    drain();
    @(posedge sclk);
    #(sclk_ns * 0.1ns) srst_n = 1'b0;
    drive_idle(4);
    for (int k = 0; k < 3; k++) begin
      fast_sent[first + k] = 1'b1;
      drive_all(first + k, 1'b0);
      if (k == 0)
        @(negedge sclk) srst_n = 1'b1;
    end
    drive_idle();
    drain();
    latency = out_edge[0][first] - sent_edge[first];
  endtask

  task automatic test_reset_bypass();
    int read_edges [2];
    int sample_latency [2];
    int opening [OPENING_OFFSETS];
    int step = 0;
    int bypass_opening;
    int first;

    // The master may raise ARVALID only after the first edge that follows the release, so
    // with the bypass the read ends one or two cycles sooner, depending on the slave.
    $display("aresetn with test_mode 0 and 1");
    for (int mode = 0; mode < 2; mode++) begin
      test_mode = 1'(mode);
      axi_release_read(read_edges[mode]);
      $display("test_mode %0d: ID read data %0d aclk edges after the release", mode, read_edges[mode]);
    end
    test_mode = 1'b0;
    if (read_edges[1] >= read_edges[0])
      report_error($sformatf("with test_mode 1 the ID read took %0d aclk edges after aresetn, not fewer than the %0d of test_mode 0",
                             read_edges[1], read_edges[0]));

    // At the functional sclk period the ingress hold stage hides the srst_n synchronizer,
    // because the core side has opened again before the first sample reaches its FIFO. With
    // sclk as fast as clk the sample arrives first and waits for the core side, which opens
    // after the sclk side and so two sclk edges sooner through the bypass.
    $display("srst_n with test_mode 0 and 1");
    @(negedge sclk_probe) sclk_ns = period_ns;
    for (int mode = 0; mode < 2; mode++) begin
      test_mode = 1'(mode);
      sample_opening(sample_latency[mode]);
      $display("test_mode %0d: first sample after the srst_n release out after %0d sclk cycles",
               mode, sample_latency[mode]);
    end
    test_mode = 1'b0;
    @(negedge sclk_probe) sclk_ns = SCLK_NS;
    if (sample_latency[1] >= sample_latency[0])
      report_error($sformatf("with test_mode 1 the first sample after srst_n took %0d sclk cycles, not fewer than the %0d of test_mode 0",
                             sample_latency[1], sample_latency[0]));

    // sclk runs at exactly ten core cycles here, so the release offset against sclk alone
    // decides on which sclk edge the ingress opens. Offsets 0 to 10 span one sclk period, so
    // the opening moves one cycle later at exactly one step. test_mode 1 takes the core out of
    // reset two core cycles sooner, so a release at that step must open the ingress one sclk
    // cycle sooner, as the offset before it did.
    $display("rst_n released at offsets against sclk with test_mode 0");
    @(negedge sclk_probe) sclk_ns = 10.0 * period_ns;
    for (int k = 0; k < OPENING_OFFSETS; k++) begin
      core_opening(2 * k, opening[k]);
      $display("offset %0d core cycles: first sample kept at sclk edge %0d", 2 * k, opening[k]);
      if (k > 0 && opening[k] > opening[k - 1]) begin
        if (step != 0 || opening[k] != opening[k - 1] + 1)
          report_error("the ingress opening moved by more than one sclk cycle over one sclk period");
        step = k;
      end else if (k > 0 && opening[k] != opening[k - 1]) begin
        report_error("the ingress opened earlier after a later release of rst_n");
      end
    end
    if (step == 0)
      fail_now("the ingress opening did not move over one sclk period of release offsets");

    $display("rst_n released at offset %0d with test_mode 1", 2 * step);
    test_mode = 1'b1;
    core_opening(2 * step, bypass_opening);
    $display("test_mode 1: first sample kept at sclk edge %0d", bypass_opening);
    if (bypass_opening >= opening[step])
      report_error($sformatf("with test_mode 1 the ingress opened at sclk edge %0d, not before the %0d of test_mode 0",
                             bypass_opening, opening[step]));
    @(negedge sclk_probe) sclk_ns = SCLK_NS;
    test_mode = 1'b0;

    $display("core reset in functional mode after the test_mode checks");
    first = new_samples(40);
    send_range(first, first + 20, 1'b0);
    core_reset(first + 20, 3);
    send_range(first + 23, first + 40, 1'b1);
    drain();
  endtask

  // directed test: each reset alone in mid-traffic

  task automatic test_port_resets();
    int first;
    int released;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] resp;
    bit traffic_done;

    gap_percent = 10;
    first = new_samples(60);
    send_range(first, first + 60, 1'b0);

    $display("rst_n in mid-traffic");
    check_write(DWELL_ADDR, 32'h9);
    check_write(MOVE_THRESHOLD_ADDR, 32'h0001_2345);
    first = new_samples(60);
    send_range(first, first + 30, 1'b0);
    core_reset(first + 30, 6, 1'b1);
    send_range(first + 36, first + 60, 1'b1);
    drain();
    read_status(status);
    if (status[SNAP_BUSY_BIT])
      report_error("SNAP_CTRL.START written in the core reset started a capture");
    check_read(DWELL_ADDR, 32'h9);
    check_read(MOVE_THRESHOLD_ADDR, 32'h0001_2345);
    for (int leg = 0; leg < 4; leg++)
      for (int lane = 0; lane < 3; lane++)
        check_read(WINDOW_ADDR + 16'(4 * (3 * leg + lane)), 32'(8 * lane));

    $display("samples and accesses in the initialization pass");
    first = new_samples(40);
    send_range(first, first + 10, 1'b0);
    @(posedge sclk);
    #1.3ns rst_n = 1'b0;
    drive_idle(CORE_RESET_GRACE);
    flush_count++;
    core_quiet = 1'b1;
    drive_idle();
    @(negedge clk) rst_n = 1'b1;
    released = clk_cycles;
    fork
      begin
        drive_idle();
        for (int k = 10; k < 20; k++)
          drive_all(first + k, 1'b1);
        drive_idle();
      end
      begin
        read_status(status);
        if (status[READY_BIT])
          report_error("STATUS.READY reads 1 in the initialization pass");
        check_read(SNAPSHOT_ADDR + 16'h2000, 32'h0, SLVERR);
        check_write(SNAP_CTRL_ADDR, 32'h1);
      end
    join
    wait_ready(released);
    send_range(first + 20, first + 40, 1'b1);
    drain();
    check_read(STATUS_ADDR, 32'h1 << READY_BIT);
    check_read(SNAP_COUNT_ADDR, 32'h0);

    $display("aresetn in mid-traffic with accesses in flight");
    check_write(CTRL_ADDR, 32'h0000_0000);
    check_write(STEP_ADDR, 32'h000a_0b0c);
    check_write(HOLD_LEVEL_ADDR, 32'h0000_0777);
    traffic_done = 1'b0;
    gap_percent = 0;
    first = new_samples(120);
    fork
      begin
        send_range(first, first + 120, 1'b0);
        traffic_done = 1'b1;
      end
    join_none
    repeat (30) @(posedge sclk);
    @(negedge aclk_probe);
    araddr = CTRL_ADDR;
    arvalid = 1'b1;
    for (int k = 0; ; k++) begin
      @(posedge aclk_probe);
      if (arready)
        break;
      if (k == AXI_TIMEOUT)
        fail_now("ARREADY never came for the read left open");
    end
    @(negedge aclk_probe);
    arvalid = 1'b0;
    awaddr = DWELL_ADDR;
    awvalid = 1'b1;
    repeat (3) @(negedge aclk_probe);
    #(period_ns * 0.6ns) aresetn = 1'b0;
    @(negedge aclk_probe);
    awvalid = 1'b0;
    repeat (20) @(negedge aclk_probe);
    #(period_ns * 1ns) aresetn = 1'b1;
    axi_read(ID_ADDR, data, resp);
    if (resp !== OKAY || data !== ID_VALUE)
      report_error($sformatf("ID read after aresetn: got %08h response %0d", data, resp));
    wait (traffic_done);
    drain();
    check_reset_values();

    $display("aresetn between samples");
    run_ahead(4, FIFO_DEPTH + 1, 0, 1'b0);
    first = new_samples(20);
    check_write(DWELL_ADDR, 32'h3);
    axi_reset(first, 5);
    send_range(first + 5, first + 20, 1'b0);
    drain();
    check_reset_values();

    $display("srst_n between samples");
    first = new_samples(30);
    send_range(first, first + 10, 1'b0);
    drain();
    sample_reset(first + 10, 4);
    send_range(first + 14, first + 30, 1'b1);
    drain();
    first = new_samples(10);
    sample_reset(first, 0);
    send_range(first, first + 10, 1'b1);
    drain();

    $display("srst_n at an arbitrary time in mid-traffic");
    gap_percent = 0;
    for (int trial = 0; trial < 3; trial++) begin
      int m;
      first = new_samples(80);
      m = first;
      repeat (20 + 7 * trial) begin
        drive_all(m, 1'b0);
        m++;
      end
      #($urandom_range(1, 9700) * 1ps) srst_n = 1'b0;
      resync_from = m + 4;
      resync_count++;
      repeat (4) begin
        drive_all(m, 1'b1);
        m++;
      end
      drive_idle();
      #($urandom_range(1, 9700) * 1ps) srst_n = 1'b1;
      drive_idle(2);
      send_range(m, first + 80, 1'b0);
      drain();
    end

    check_overflow(6'h00, "after the resets");

    $display("rst_n while a SNAPSHOT read waits for the core");
    test_snapshot_read_core_reset();

    $display("test_mode and the reset synchronizers");
    test_reset_bypass();
  endtask

  // directed tail: window moves and victims after a case

  localparam int SWEEP = 128;
  localparam int MOVE_FRAMES = 1160;
  localparam int VICTIM_FRAMES = 2 * SWEEP + 6;
  localparam int ASIDE_FRAMES = 4 * SWEEP + 6;
  localparam int PROFILE_FRAMES = 3 * SWEEP + 6;
  localparam int GAP_FRAMES = 3 * SWEEP + 6;
  localparam int QUARTER_FRAMES = 4 * SWEEP + 6;
  localparam int SETTLED_FRAMES = 18 * SWEEP + 6;
  localparam int TURN_FRAMES = 4 * SWEEP + 6;
  localparam int PAUSE_FRAMES = 5 * SWEEP + 6;
  localparam int PLAN_LAGS = 120;
  localparam int PLAN_MOVES = 2;
  localparam int SPOTS = 4;
  localparam int SETTINGS = 3;
  localparam int PROBES = 6;
  localparam int SET_QSCALE = 8;

  // silent samples, with silent outputs expected
  function automatic int silent_samples(int count);
    int first = next_sample;
    if (next_sample + count > MAX_SAMPLES)
      fail_now("directed test ran out of sample store");
    for (int m = first; m < first + count; m++) begin
      stim[m] = '0;
      expect_mem[m] = '0;
      expect_blank[m] = 1'b0;
    end
    next_sample += count;
    return first;
  endfunction

  function automatic logic [23:0] word(int re, int im);
    return {12'(im), 12'(re)};
  endfunction

  function automatic int component(logic [11:0] value);
    return int'(signed'(value));
  endfunction

  // one receive sample for every leg, and one cancelled sample expected back
  function automatic void set_receive(int index, logic [23:0] receive, logic [23:0] cancelled);
    for (int leg = 0; leg < 4; leg++) begin
      stim[index][48 + 24 * leg +: 24] = receive;
      expect_mem[index][24 * leg +: 24] = cancelled;
    end
  endfunction

  task automatic check_windows(input string when, input int start0, input int start1, input int start2);
    int want [3] = '{start0, start1, start2};
    logic [31:0] data;
    logic [1:0] resp;
    for (int leg = 0; leg < 4; leg++)
      for (int lane = 0; lane < 3; lane++) begin
        axi_read(WINDOW_ADDR + 16'(4 * (3 * leg + lane)), data, resp);
        if (resp !== OKAY || data !== 32'(want[lane]))
          report_error($sformatf("%s: leg %0d lane %0d window at %0d (response %0d), expected %0d",
                                 when, leg, lane, data, resp, want[lane]));
      end
  endtask

  // settings, then a core reset, so that frame n is the nth sample sent after it
  task automatic silent_setup(input logic [31:0] ctrl, input logic [31:0] step);
    drain();
    check_write(CTRL_ADDR, ctrl);
    check_write(STEP_ADDR, step);
    check_write(MOVE_THRESHOLD_ADDR, 32'h1);
    check_write(HOLD_LEVEL_ADDR, HOLD_LEVEL_RESET);
    check_write(DWELL_ADDR, 32'h0);
    core_reset(next_sample, 0);
  endtask

  task automatic send_windows_check(input int from, input int to, input string when,
                                    input int start0, input int start1, input int start2);
    send_range(from, to, 1'b0);
    drain();
    check_windows(when, start0, start1, start2);
  endtask

  // With ADAPT at 0 every coefficient stays zero, so every output equals d. d is silent but
  // for single errors, and each meets one reference sample in one refresh, which leaves -1
  // in the activity of one lag until the next refresh. With MOVE_THRESHOLD at 1 such a spot
  // is the only candidate, and every window move can be predicted.
  task automatic test_window_moves();
    int spot_lag [SPOTS] = '{107, 207, 213, 1023};
    int spot_sweep [SPOTS] = '{2, 3, 4, 8};
    logic [23:0] spot_sample [SPOTS] = '{24'h000fff, 24'h000fff, 24'h000fff, 24'h004000};
    int first;

    $display("window moves to single activity spots after a core reset");
    silent_setup(32'h0000_002f, 32'h0008_0804);
    first = silent_samples(MOVE_FRAMES);
    for (int m = 64; m < MOVE_FRAMES; m += SWEEP)
      stim[first + m][23:0] = word(1000, 0);
    for (int s = 0; s < SPOTS; s++) begin
      int error_frame = SWEEP * spot_sweep[s] + spot_lag[s] / 8 - 2;
      stim[first + error_frame - spot_lag[s]][23:0] = spot_sample[s];
      set_receive(first + error_frame, word(300, 0), word(300, 0));
    end

    // Activity left in the banks by the case before the reset would move a window here
    send_windows_check(first, first + 2 * SWEEP + 6, "after a sweep without activity", 0, 8, 16);

    // DWELL 2 gives the victim to lanes 0, 1 and 2 in turn, all energies being zero
    check_write(DWELL_ADDR, 32'h2);
    send_windows_check(first + 2 * SWEEP + 6, first + 3 * SWEEP + 6, "after the spot at lag 107",
                       100, 8, 16);
    send_windows_check(first + 3 * SWEEP + 6, first + 4 * SWEEP + 6, "after the spot at lag 207",
                       100, 200, 16);

    // of the starts 206 to 212 around lag 213, 206 overlaps lane 1
    send_windows_check(first + 4 * SWEEP + 6, first + 5 * SWEEP + 6, "after the spot at lag 213",
                       100, 200, 208);

    // Lag 1023 is refreshed from the edge register, and its sample has Q bit 2 alone
    send_windows_check(first + 5 * SWEEP + 6, first + MOVE_FRAMES, "after the spot at lag 1023",
                       1016, 200, 208);
  endtask

  function automatic int fixed_width(int coeff, int sample);
    int a = (coeff < 0) ? -coeff : coeff;
    int b = (sample < 0) ? -sample : sample;
    longint total = 0;
    int product;
    for (int j = 0; j < 12; j++)
      if (b[j]) begin
        int row = (a >> (11 - j)) << (11 - j);
        total += longint'(row) << j;
      end
    product = int'((total + 2048) >> 12);
    return ((coeff < 0) != (sample < 0)) ? -product : product;
  endfunction

  function automatic int quantized(int error);
    int magnitude = ((error < 0) ? -error : error) >> SET_QSCALE;
    if (magnitude > 7)
      magnitude = 7;
    return (error < 0) ? -magnitude : magnitude;
  endfunction

  // Receive samples frame by frame, from the errors wanted and the echo of the lanes' windows,
  // which start at 0, 8 and 16 and, from frame switch_frame[m], at switch_start[m] for
  // switch_lane[m]. Coefficients are kept for lags below PLAN_LAGS only.
  function automatic void plan_receive(input int first, input int error_re [], input int error_im [],
                                       input int switch_frame [PLAN_MOVES],
                                       input int switch_lane [PLAN_MOVES],
                                       input int switch_start [PLAN_MOVES]);
    int start [3] = '{0, 8, 16};
    int coeff_re [PLAN_LAGS] = '{default: 0};
    int coeff_im [PLAN_LAGS] = '{default: 0};
    int next_re [PLAN_LAGS];
    int next_im [PLAN_LAGS];
    int due [PLAN_LAGS] = '{default: -1};
    bit covered [PLAN_LAGS];
    for (int n = 0; n < error_re.size(); n++) begin
      int acc_re = 0;
      int acc_im = 0;
      int echo_re;
      int echo_im;
      int q_re;
      int q_im;
      for (int m = 0; m < PLAN_MOVES; m++)
        if (n == switch_frame[m])
          start[switch_lane[m]] = switch_start[m];
      for (int k = 0; k < PLAN_LAGS; k++) begin
        covered[k] = 1'b0;
        for (int l = 0; l < 3; l++)
          if (k >= start[l] && k < start[l] + 8)
            covered[k] = 1'b1;
        if (due[k] == n) begin
          coeff_re[k] = next_re[k];
          coeff_im[k] = next_im[k];
        end
      end
      for (int k = 0; k < PLAN_LAGS && k <= n; k++)
        if (covered[k]) begin
          int x_re = component(stim[first + n - k][11:0]);
          int x_im = component(stim[first + n - k][23:12]);
          acc_re += fixed_width(coeff_re[k], x_re) - fixed_width(coeff_im[k], x_im);
          acc_im += fixed_width(coeff_re[k], x_im) + fixed_width(coeff_im[k], x_re);
        end
      echo_re = (acc_re + 2) >>> 2;
      echo_im = (acc_im + 2) >>> 2;
      if (error_re[n] + echo_re > 2047 || error_re[n] + echo_re < -2048
          || error_im[n] + echo_im > 2047 || error_im[n] + echo_im < -2048)
        fail_now($sformatf("directed frame %0d needs a receive sample out of range", n));
      set_receive(first + n, word(error_re[n] + echo_re, error_im[n] + echo_im),
                  word(error_re[n], error_im[n]));

      // update of frame n + 2, in use from frame n + 3
      q_re = quantized(error_re[n]);
      q_im = quantized(error_im[n]);
      if (q_re != 0 || q_im != 0)
        for (int k = 0; k < PLAN_LAGS && k <= n; k++) begin
          int x_re = component(stim[first + n - k][11:0]);
          int x_im = component(stim[first + n - k][23:12]);
          if (covered[k] && (x_re != 0 || x_im != 0)) begin
            next_re[k] = coeff_re[k] + q_re * x_re + q_im * x_im;
            next_im[k] = coeff_im[k] + q_im * x_re - q_re * x_im;
            due[k] = n + 3;
          end
        end
    end
  endfunction

  // STEP 0 and a quiet reference hold the update shift at 0, so an error q against a single
  // reference sample x adds exactly q * conj(x) to one tap. Every later reference sample
  // has its echo worked out here from the fixed-width product and sent as d, so the output
  // must be zero wherever no error is planted.
  // The step follows the loudest 32 * P8 of the last thousand frames, so every sample before
  // the last error is kept below 1024. Then 32 * P8 stays under 2^18 and the shift at 0. The
  // probes come after the last error, where the shift no longer matters.
  task automatic test_victim_energy();
    int set_tap [SETTINGS] = '{20, 7, 10};
    int set_frame [SETTINGS] = '{30, 60, 90};
    int set_sample [SETTINGS] = '{1000, 1000, 1000};
    int set_error [SETTINGS][2] = '{'{2047, -1400}, '{1800, 0}, '{600, 300}};
    int probe [PROBES][2] = '{'{320, 0}, '{-320, 700}, '{448, -960}, '{960, 320},
                              '{-1344, -448}, '{1344, 1600}};
    int error_re [] = new[VICTIM_FRAMES];
    int error_im [] = new[VICTIM_FRAMES];
    int first;

    $display("coefficients set by single errors, products and victim energies");
    silent_setup(32'h0000_003f, 32'h0000_0800);
    first = silent_samples(VICTIM_FRAMES);
    for (int s = 0; s < SETTINGS; s++) begin
      stim[first + set_frame[s]][23:0] = word(set_sample[s], 0);
      error_re[set_frame[s] + set_tap[s]] = set_error[s][0];
      error_im[set_frame[s] + set_tap[s]] = set_error[s][1];
    end
    for (int p = 0; p < PROBES; p++)
      stim[first + 150 + 10 * p][23:0] = word(probe[p][0], probe[p][1]);

    // the only candidate, start 110, from a spot at lag 117
    stim[first + 23][23:0] = word(-1, 0);
    error_re[140] = 300;

    plan_receive(first, error_re, error_im, '{-1, -1}, '{0, 0}, '{0, 0});

    // The lane energies are 7000, 3000 and 12000 at the sweep end, so lane 1 is the victim.
    // Lane 0 holds its energy in tap 7 alone, the last that the energy sum adds.
    send_range(first, first + VICTIM_FRAMES, 1'b0);
    drain();
    check_windows("after the victim by energy", 0, 110, 16);
  endtask

  // Three lanes below HOLD_LEVEL, each with one tap set from one error against one reference
  // sample, and the spot at lag 117 as the only candidate. The least energy picks the victim.
  task automatic quiet_victim(input string when, input int set_tap [SETTINGS], input int set_error [SETTINGS],
                              input int start0, input int start1, input int start2);
    int error_re [] = new[VICTIM_FRAMES];
    int error_im [] = new[VICTIM_FRAMES];
    int first;
    silent_setup(32'h0000_003f, 32'h0000_0800);
    first = silent_samples(VICTIM_FRAMES);
    for (int s = 0; s < SETTINGS; s++) begin
      stim[first + 30 * (s + 1)][23:0] = word(1000, 0);
      error_re[30 * (s + 1) + set_tap[s]] = set_error[s];
    end
    stim[first + 23][23:0] = word(-1, 0);
    error_re[140] = 300;
    plan_receive(first, error_re, error_im, '{-1, -1}, '{0, 0}, '{0, 0});
    send_range(first, first + VICTIM_FRAMES, 1'b0);
    drain();
    check_windows(when, start0, start1, start2);
  endtask

  // Energies of 1000, 2000 and 3000 make lane 0 the victim, and then 3000, 5000 and 1000 lane 2.
  // Lane 1 holds its 2000 in tap 7, the last tap that the energy sum adds, so in the first
  // case its energy is below lane 0's until the sum completes. Keep the 2000 under half
  // HOLD_LEVEL: a tap 7 of half of it is a cut head that lane 2's window meets, and the pair
  // then keeps lane 1 out of the comparison.
  task automatic test_victim_order();
    $display("victims by energy, lane 0 and then lane 2");
    quiet_victim("after the victim of 1000, 2000 and 3000", '{3, 15, 18}, '{300, 600, 800}, 110, 8, 16);
    quiet_victim("after the victim of 3000, 5000 and 1000", '{3, 11, 18}, '{800, 1400, 300}, 0, 8, 110);
  endtask

  // Lane 1 and then lane 0 are the quiet victims of the second and third sweep ends, and move
  // to 110 and 100, the only candidates, from spots at lags 117 and 107. Then lane 0 cuts a
  // reflection off at lag 107 and lane 1 holds its largest tap at lag 111, in its lower half.
  // Lane 1 must not step aside, and with no candidate left no window moves at the fourth
  // sweep end.
  // Lag 18 of lane 2 holds -11000, whose magnitude has bits 13 and 11 set and bit 12 clear.
  // Against a sample with bits 8 and 6 set, such as 1000, rows 6 and 8 of the fixed-width
  // product then carry out of bit 8 without row 7.
  task automatic test_step_aside();
    int error_re [] = new[ASIDE_FRAMES];
    int error_im [] = new[ASIDE_FRAMES];
    int first;

    $display("a lane with its largest tap in its lower half in the way of a shift up");
    silent_setup(32'h0000_003f, 32'h0000_0800);
    first = silent_samples(ASIDE_FRAMES);

    // lane 0 at 1000 on lag 3, lane 2 at -11000 on lag 18
    stim[first + 10][23:0] = word(1000, 0);
    error_re[13] = 300;
    stim[first + 40][23:0] = word(1000, 0);
    error_re[58] = -1800;
    stim[first + 70][23:0] = word(1000, 0);
    error_re[88] = -1100;

    // the spot at lag 117, and lag 111 to 7000 after lane 1 switches in frame 257
    stim[first + 23][23:0] = word(-1, 0);
    error_re[140] = 300;
    stim[first + 148][23:0] = word(1000, 0);
    error_re[259] = 1800;

    // the spot at lag 107, and lag 107 to 7000 after lane 0 switches in frame 385
    stim[first + 160][23:0] = word(-1, 0);
    error_re[267] = 300;
    stim[first + 390][23:0] = word(1000, 0);
    error_re[497] = 1800;

    plan_receive(first, error_re, error_im, '{2 * SWEEP + 1, 3 * SWEEP + 1}, '{1, 0}, '{110, 100});
    send_windows_check(first, first + 2 * SWEEP + 6, "after the victim that moves lane 1 to 110", 0, 110, 16);
    send_windows_check(first + 2 * SWEEP + 6, first + 3 * SWEEP + 6, "after the victim that moves lane 0 to 100",
                       100, 110, 16);
    send_windows_check(first + 3 * SWEEP + 6, first + ASIDE_FRAMES, "after the cut head under lane 1",
                       100, 110, 16);
  endtask

  // Lane 0, the quiet victim of the second sweep end, moves to 110 from the spot at lag 117, and
  // lane 1, with 1000, to 100 at the third from the spot at lag 107. At the fourth every lane is
  // above HOLD_LEVEL. Lane 1 holds 7000 in tap 7 alone, a cut head whose shift up to 104 meets
  // lane 0, which keeps its largest tap in its lower half and does not step aside. Lane 2 holds
  // 2000 in each of four taps, so none reaches half HOLD_LEVEL, and it is the victim ahead of
  // lane 1, the lower lane, and moves to 40 from a spot at lag 47. Lane 1's window must not
  // meet another at 108, or the pair would keep it from the victim rules altogether.
  task automatic test_faint_victim();
    int spread_lag [4] = '{17, 19, 20, 22};
    int error_re [] = new[ASIDE_FRAMES];
    int error_im [] = new[ASIDE_FRAMES];
    int first;

    $display("a victim above HOLD_LEVEL with no tap of half of it");
    silent_setup(32'h0000_003f, 32'h0000_0800);
    first = silent_samples(ASIDE_FRAMES);

    // lag 12 to 1000
    stim[first + 50][23:0] = word(1000, 0);
    error_re[62] = 300;

    // four taps of lane 2 to 2000
    stim[first + 80][23:0] = word(1000, 0);
    foreach (spread_lag[t])
      error_re[80 + spread_lag[t]] = 600;

    // the spot at lag 117, and lag 111 to 7000 after lane 0 switches in frame 257
    stim[first + 23][23:0] = word(-1, 0);
    error_re[140] = 300;
    stim[first + 148][23:0] = word(1000, 0);
    error_re[259] = 1800;

    // the spot at lag 107, and lag 107 to 7000 after lane 1 switches in frame 385
    stim[first + 160][23:0] = word(-1, 0);
    error_re[267] = 300;
    stim[first + 390][23:0] = word(1000, 0);
    error_re[497] = 1800;

    // the spot at lag 47
    stim[first + 340][23:0] = word(-1, 0);
    error_re[387] = 300;

    plan_receive(first, error_re, error_im, '{2 * SWEEP + 1, 3 * SWEEP + 1}, '{0, 1}, '{110, 100});
    send_windows_check(first, first + 2 * SWEEP + 6, "after the quiet victim that moves lane 0 to 110", 110, 8, 16);
    send_windows_check(first + 2 * SWEEP + 6, first + 3 * SWEEP + 6, "after the quiet victim that moves lane 1 to 100",
                       110, 100, 16);
    send_windows_check(first + 3 * SWEEP + 6, first + ASIDE_FRAMES, "after the victim with no tap of half HOLD_LEVEL",
                       110, 100, 40);
  endtask

  // Lane 1 is the quiet victim of the second sweep end and moves to 110. At the third the
  // spot at lag 107 is a candidate, but no lane is a victim and none shifts.
  // Lane 0 holds 14000 in tap 5 and 4000 in tap 7. Tap 7 rises over tap 6 and reaches half
  // HOLD_LEVEL, but it is not the largest tap and 4 |w[7]| stays below E, so lane 0 cuts no
  // head although lag 8 is free. The largest tap of the upper half is not its first (tap 4).
  // Lane 2 holds 2000, 3500 and 3000 in taps 1, 3 and 5. Only the 3500 reaches half
  // HOLD_LEVEL, and it needs its bit 10 to do so. The lane is not faint.
  task automatic test_upper_profile();
    int error_re [] = new[PROFILE_FRAMES];
    int error_im [] = new[PROFILE_FRAMES];
    int first;

    $display("a tap 7 under the upper maximum and a single tap of half HOLD_LEVEL");
    silent_setup(32'h0000_003f, 32'h0000_0800);
    first = silent_samples(PROFILE_FRAMES);

    // lane 0, lag 5 to 14000 and lag 7 to 4000
    stim[first + 10][23:0] = word(1000, 0);
    error_re[15] = 1800;
    error_im[15] = 1800;
    error_re[17] = 1100;

    // lane 1, lag 12 to 1000
    stim[first + 50][23:0] = word(1000, 0);
    error_re[62] = 300;

    // lane 2, lags 17 and 21 to 2000 and 3000, lag 19 to 3500
    stim[first + 80][23:0] = word(1000, 0);
    error_re[97] = 600;
    error_re[101] = 800;
    stim[first + 106][23:0] = word(500, 0);
    error_re[125] = 1800;

    // the spot at lag 117, and lag 111 to 7000 after lane 1 switches in frame 257
    stim[first + 23][23:0] = word(-1, 0);
    error_re[140] = 300;
    stim[first + 148][23:0] = word(1000, 0);
    error_re[259] = 1800;

    // the spot at lag 107
    stim[first + 160][23:0] = word(-1, 0);
    error_re[267] = 300;

    plan_receive(first, error_re, error_im, '{2 * SWEEP + 1, -1}, '{1, 0}, '{110, 0});
    send_windows_check(first, first + 2 * SWEEP + 6, "after the quiet victim that moves lane 1 to 110",
                       0, 110, 16);
    send_windows_check(first + 2 * SWEEP + 6, first + PROFILE_FRAMES,
                       "after a sweep end with a candidate and no victim", 0, 110, 16);
  endtask

  // Lanes 1 and 2 hold 1000 at lag 12 and 7000 at lag 19, and lane 0, with no energy, is the quiet
  // victim of the second sweep end. It moves to start from a spot at lag start + 7.
  function automatic void gap_plant(input int first, input int start, ref int error_re []);
    int spot_lag = start + 7;
    int spot_error = SWEEP + spot_lag / 8 - 2;
    stim[first + 10][23:0] = word(1000, 0);
    error_re[22] = 300;
    error_re[29] = 1800;
    stim[first + spot_error - spot_lag][23:0] = word(-1, 0);
    error_re[spot_error] = 300;
  endfunction

  // Lane 0 moves to start, and the given tap of its new window holds 7000 at the third sweep
  // end, where spot offers start 110 from a spot at lag 117. DWELL is written once lane 0 has
  // switched.
  task automatic gap_victim(input string when, input int start, input int tap, input bit spot,
                            input logic [31:0] dwell, input int start0, input int start1, input int start2);
    int error_re [] = new[GAP_FRAMES];
    int error_im [] = new[GAP_FRAMES];
    int first;
    silent_setup(32'h0000_003f, 32'h0000_0800);
    first = silent_samples(GAP_FRAMES);
    gap_plant(first, start, error_re);
    stim[first + 240][23:0] = word(1000, 0);
    error_re[240 + start + tap] = 1800;
    if (spot) begin
      stim[first + 151][23:0] = word(-1, 0);
      error_re[268] = 300;
    end
    plan_receive(first, error_re, error_im, '{2 * SWEEP + 1, -1}, '{0, 0}, '{start, 0});
    send_windows_check(first, first + 2 * SWEEP + 6, $sformatf("after the victim that moves lane 0 to %0d", start),
                       start, 8, 16);
    check_write(DWELL_ADDR, dwell);
    send_windows_check(first + 2 * SWEEP + 6, first + GAP_FRAMES, when, start0, start1, start2);
  endtask

  // Lane 1 is quiet, and lanes 2 and 0, at 16 and at 30 or 32, hold 7000 each. DWELL 1 leaves
  // out lane 0, which has just switched. Lane 1 is the victim beside a gap of eight lags, and
  // beside the gap of six as well, since neither lane beside it has a dwell count of 15.
  task automatic test_gap_victim();
    $display("victims beside a narrow gap and beside a gap of eight lags");
    gap_victim("after the quiet victim beside an unsettled narrow gap", 30, 2, 1'b1, 32'h1, 30, 110, 16);
    gap_victim("after the quiet victim beside a gap of eight lags", 32, 2, 1'b1, 32'h1, 32, 110, 16);
  endtask

  // Lane 0's 7000 sits in tap 0. From 30 its shift to 26 would leave a gap of two lags above lane
  // 2 and is not asked for, and from 36 it shifts to 32.
  task automatic test_gap_peak();
    $display("peaks at tap 0 with and without a narrow gap at the target");
    gap_victim("after a peak whose target leaves a narrow gap", 30, 0, 1'b0, 32'h0, 30, 8, 16);
    gap_victim("after a peak whose target leaves a gap of eight lags", 36, 0, 1'b0, 32'h0, 32, 8, 16);
  endtask

  // Lane 0 moves to 36 and holds 7000 at lag 36 (tap 0), and 1536, exactly a quarter of HOLD_LEVEL,
  // at lag 41 (tap 5). The shift down to 32 would give lag 41 up and is not asked for. In the
  // fourth sweep a spot of -1 takes one from lag 41, and the lane shifts.
  task automatic test_upper_quarter();
    int error_re [] = new[QUARTER_FRAMES];
    int error_im [] = new[QUARTER_FRAMES];
    int first;

    $display("a peak at tap 0 with a quarter of HOLD_LEVEL in its upper half and just under");
    silent_setup(32'h0000_003f, 32'h0000_0800);
    first = silent_samples(QUARTER_FRAMES);
    gap_plant(first, 36, error_re);

    // lags 36 and 41 to 7000 and 1536 after lane 0 has switched
    stim[first + 240][23:0] = word(1000, 0);
    error_re[276] = 1800;
    stim[first + 250][23:0] = word(512, 0);
    error_re[291] = 800;

    // refresh of the fourth sweep, lag 41 to 1535
    stim[first + 400][23:0] = word(1000, 0);
    stim[first + 420][23:0] = word(-1, 0);
    error_re[461] = 300;

    plan_receive(first, error_re, error_im, '{2 * SWEEP + 1, 4 * SWEEP + 1}, '{0, 0}, '{36, 32});
    send_windows_check(first, first + 2 * SWEEP + 6, "after the victim that moves lane 0 to 36", 36, 8, 16);
    send_windows_check(first + 2 * SWEEP + 6, first + 3 * SWEEP + 6,
                       "after a peak at tap 0 with a quarter of HOLD_LEVEL in tap 5", 36, 8, 16);
    send_windows_check(first + 3 * SWEEP + 6, first + QUARTER_FRAMES, "after the same peak with 1535 in tap 5",
                       32, 8, 16);
  endtask

  // Lane 0 moves to 30 at the second sweep end, and lane 1, the quiet victim, to 110 at the third
  // while lane 0 is still below HOLD_LEVEL. Lanes 2 and 0 then face a gap of six lags, each with
  // 7000 on the far side (lags 19 and 34) and 1536, exactly a quarter of HOLD_LEVEL, on the near
  // side (lags 21 and 31), and neither steps away. In sweep trim_sweep a spot of -1 takes one
  // from lag 21, and from lag 31 with trim_lane0.
  task automatic gap_opening(input string when, input int trim_sweep, input bit trim_lane0,
                             input int start0, input int start1, input int start2);
    int frames = (trim_sweep + 1) * SWEEP + 6;
    int trim = trim_sweep * SWEEP + 66;
    int error_re [] = new[frames];
    int error_im [] = new[frames];
    int first;
    silent_setup(32'h0000_003f, 32'h0000_0800);
    first = silent_samples(frames);
    gap_plant(first, 30, error_re);

    // lags 21 and 31 to 1536, and the spot at lag 117
    stim[first + 240][23:0] = word(512, 0);
    error_re[261] = 800;
    error_re[271] = 800;
    stim[first + 151][23:0] = word(-1, 0);
    error_re[268] = 300;

    // lag 34 to 7000 after lane 1 has left
    stim[first + 400][23:0] = word(1000, 0);
    error_re[434] = 1800;

    stim[first + trim][23:0] = word(-1, 0);
    error_re[trim + 21] = 300;
    if (trim_lane0)
      error_re[trim + 31] = 300;

    plan_receive(first, error_re, error_im, '{2 * SWEEP + 1, 3 * SWEEP + 1}, '{0, 1}, '{30, 110});
    send_windows_check(first, first + 2 * SWEEP + 6, "after the victim that moves lane 0 to 30", 30, 8, 16);
    send_windows_check(first + 2 * SWEEP + 6, first + 3 * SWEEP + 6, "after the quiet victim that moves lane 1 to 110",
                       30, 110, 16);
    if (trim_sweep > 3)
      send_windows_check(first + 3 * SWEEP + 6, first + 4 * SWEEP + 6,
                         "after a sweep end with a quarter of HOLD_LEVEL on both sides of a narrow gap", 30, 110, 16);
    send_windows_check(first + trim_sweep * SWEEP + 6, first + frames, when, start0, start1, start2);
  endtask

  // With 1535 at lag 21 lane 2 steps down to 12, as lane 0 still holds 1536 at lag 31. With
  // 1535 at both lags lane 0 is taken first, as the lowest lane, and steps up to 34.
  task automatic test_gap_opening();
    $display("lanes beside a narrow gap with taps of a quarter of HOLD_LEVEL and just under");
    gap_opening("after lane 2 steps down from a narrow gap", 4, 1'b0, 30, 110, 12);
    gap_opening("after lane 0 steps up from a narrow gap", 3, 1'b1, 34, 110, 16);
  endtask

  // Lane 2 holds 7000 at lags 20 and 23. At the second sweep end tap 7 is its largest tap, and it
  // shifts up to 20, where lag 20 is tap 0. The shift back down to 16, asked for by the peak and by
  // the narrow gap to lane 1, is refused until the lane's dwell count reaches 15 at the eighteenth
  // sweep end. The reference is silent between frames 140 and 2000, so the sweeps between skip
  // refreshes and decide nothing.
  task automatic test_shift_direction();
    int error_re [] = new[SETTLED_FRAMES];
    int error_im [] = new[SETTLED_FRAMES];
    int first;

    $display("a shift back against a lane's last shift, before and at a dwell count of 15");
    silent_setup(32'h0000_003f, 32'h0000_0800);
    first = silent_samples(SETTLED_FRAMES);

    // lags 23 and 20 to 7000
    stim[first + 10][23:0] = word(1000, 0);
    error_re[33] = 1800;
    stim[first + 140][23:0] = word(1000, 0);
    error_re[160] = 1800;

    // refreshes of the seventeenth and eighteenth sweeps
    stim[first + 2000][23:0] = word(1000, 0);
    stim[first + 2200][23:0] = word(1000, 0);

    plan_receive(first, error_re, error_im, '{2 * SWEEP + 1, 18 * SWEEP + 1}, '{2, 2}, '{20, 16});
    send_windows_check(first, first + 2 * SWEEP + 6, "after the cut head that shifts lane 2 up to 20", 0, 8, 20);
    send_windows_check(first + 2 * SWEEP + 6, first + 3 * SWEEP + 6, "after a peak at tap 0 against the last shift",
                       0, 8, 20);
    send_windows_check(first + 3 * SWEEP + 6, first + 17 * SWEEP + 6,
                       "after the same peak at a dwell count of 14", 0, 8, 20);
    send_windows_check(first + 17 * SWEEP + 6, first + SETTLED_FRAMES,
                       "after the same peak at a dwell count of 15", 0, 8, 16);
  endtask

  // Lane 1, the quiet victim of the second sweep end, moves to 110 from the spot at lag 117, and
  // at the third lane 0 shifts up from 0 to 4 on a cut head at lag 7. There lag 4 is its largest
  // tap, in tap 0. With no reference sample between frames 200 and 480 the fourth sweep skips
  // refreshes and decides nothing, and at the fifth the shift back down to 0, asked for by the
  // peak and by the narrow gap to lane 2, is still refused. The window logic's shift pick names
  // lane 0 while no lane may shift, as through a sweep that skips refreshes, so lane 0's memory
  // is tested apart from lane 2's.
  task automatic test_first_lane_direction();
    int error_re [] = new[PAUSE_FRAMES];
    int error_im [] = new[PAUSE_FRAMES];
    int first;

    $display("a shift back against lane 0's last shift, after a sweep without a decision");
    silent_setup(32'h0000_003f, 32'h0000_0800);
    first = silent_samples(PAUSE_FRAMES);

    // lags 4 and 7 to 7000
    stim[first + 10][23:0] = word(1000, 0);
    error_re[14] = 1800;
    error_re[17] = 1800;

    // the spot at lag 117
    stim[first + 23][23:0] = word(-1, 0);
    error_re[140] = 300;

    // refreshes of the third and fifth sweeps
    stim[first + 200][23:0] = word(1000, 0);
    stim[first + 480][23:0] = word(1000, 0);

    plan_receive(first, error_re, error_im, '{2 * SWEEP + 1, 3 * SWEEP + 1}, '{1, 0}, '{110, 4});
    send_windows_check(first, first + 2 * SWEEP + 6, "after the quiet victim that moves lane 1 to 110", 0, 110, 16);
    send_windows_check(first + 2 * SWEEP + 6, first + 3 * SWEEP + 6, "after the cut head that shifts lane 0 up to 4",
                       4, 110, 16);
    send_windows_check(first + 3 * SWEEP + 6, first + PAUSE_FRAMES,
                       "after a peak at tap 0 against lane 0's last shift", 4, 110, 16);
  endtask

  // Lanes 0 and 1 hold 1000 each, and lane 2 shifts up from 16 to 20 on a cut head of 7000 at lag
  // 23. Once lag 23 is cleared lane 2 is the quiet victim of the third sweep end and moves to 110.
  // The move clears its memory of the shift up, so the peak of 7000 that lag 110 then holds in
  // tap 0 shifts it down to 106 at the fourth sweep end, at a dwell count of 0.
  task automatic test_direction_after_move();
    int error_re [] = new[TURN_FRAMES];
    int error_im [] = new[TURN_FRAMES];
    int first;

    $display("a shift down after a move, against the shift up before the move");
    silent_setup(32'h0000_003f, 32'h0000_0800);
    first = silent_samples(TURN_FRAMES);

    // lags 3, 11 and 23 to 1000, 1000 and 7000
    stim[first + 10][23:0] = word(1000, 0);
    error_re[13] = 300;
    error_re[21] = 300;
    error_re[33] = 1800;

    // lag 23 back to 0 after lane 2 has switched, the spot at lag 117
    stim[first + 240][23:0] = word(1000, 0);
    error_re[263] = -1800;
    stim[first + 151][23:0] = word(-1, 0);
    error_re[268] = 300;

    // lag 110 to 7000 after lane 2 has moved
    stim[first + 280][23:0] = word(1000, 0);
    error_re[390] = 1800;

    plan_receive(first, error_re, error_im, '{2 * SWEEP + 1, 3 * SWEEP + 1}, '{2, 2}, '{20, 110});
    send_windows_check(first, first + 2 * SWEEP + 6, "after the cut head that shifts lane 2 up to 20", 0, 8, 20);
    send_windows_check(first + 2 * SWEEP + 6, first + 3 * SWEEP + 6, "after the quiet victim that moves lane 2 to 110",
                       0, 8, 110);
    send_windows_check(first + 3 * SWEEP + 6, first + TURN_FRAMES,
                       "after a peak at tap 0 against the shift before the move", 0, 8, 106);
  endtask

  // Lane 0 moves to 32 as the quiet victim of the second sweep end, and then holds 14000 at lag 35
  // (tap 3) and 7000 at lag 39 (tap 7): a cut head with the largest tap in the lower half. A shift
  // down to 28 would bring tap 3 to tap 7 as a new cut head, so the lane asks for none. With spot,
  // the spot at lag 117 offers start 110 at the third sweep end.
  task automatic cut_tail(input string when, input bit spot, input int start0, input int start1, input int start2);
    int error_re [] = new[GAP_FRAMES];
    int error_im [] = new[GAP_FRAMES];
    int first;
    silent_setup(32'h0000_003f, 32'h0000_0800);
    first = silent_samples(GAP_FRAMES);
    gap_plant(first, 32, error_re);
    stim[first + 240][23:0] = word(1000, 0);
    error_re[275] = 1800;
    error_im[275] = 1800;
    error_re[279] = 1800;
    if (spot) begin
      stim[first + 151][23:0] = word(-1, 0);
      error_re[268] = 300;
    end
    plan_receive(first, error_re, error_im, '{2 * SWEEP + 1, spot ? 3 * SWEEP + 1 : -1}, '{0, 1}, '{32, 40});
    send_windows_check(first, first + 2 * SWEEP + 6, "after the victim that moves lane 0 to 32", 32, 8, 16);
    send_windows_check(first + 2 * SWEEP + 6, first + GAP_FRAMES, when, start0, start1, start2);
  endtask

  task automatic test_third_tap();
    $display("a cut head whose tap 3 tops taps 0 to 2, with the lower half ahead");
    cut_tail("after a cut head that asks for no shift down", 1'b0, 32, 8, 16);
  endtask

  // Lane 1, the quiet victim, goes to 40, where the reflection of lane 0's cut head goes on, and
  // not to the candidate at 110.
  task automatic test_tail_target();
    $display("the quiet victim sent after a cut head that no shift serves");
    cut_tail("after the quiet victim sent after the cut head", 1'b1, 32, 40, 16);
  endtask

  // Lanes 0 and 1 meet at lag 8. Lane 0 holds 14000 at lag 3 and 7000 at lag 7, a cut head but for
  // the window at 8, with the largest tap in the lower half, so the pair keeps both lanes. Lane 1
  // holds 1000 and lane 2 3000, both below HOLD_LEVEL, and lane 2 is the quiet victim.
  task automatic test_kept_pair();
    int error_re [] = new[VICTIM_FRAMES];
    int error_im [] = new[VICTIM_FRAMES];
    int first;

    $display("a pair that holds one reflection across a window edge, with a quiet upper lane");
    silent_setup(32'h0000_003f, 32'h0000_0800);
    first = silent_samples(VICTIM_FRAMES);

    // lags 3, 7, 8 and 18 to 14000, 7000, 1000 and 3000
    stim[first + 10][23:0] = word(1000, 0);
    error_re[13] = 1800;
    error_im[13] = 1800;
    error_re[17] = 1800;
    stim[first + 40][23:0] = word(1000, 0);
    error_re[48] = 300;
    stim[first + 70][23:0] = word(1000, 0);
    error_re[88] = 800;

    // the spot at lag 117
    stim[first + 23][23:0] = word(-1, 0);
    error_re[140] = 300;

    plan_receive(first, error_re, error_im, '{-1, -1}, '{0, 0}, '{0, 0});
    send_windows_check(first, first + VICTIM_FRAMES, "after the quiet victim beside a kept pair", 0, 8, 110);
  endtask

  // Lane 0 moves to 30 and holds 7000 at lag 32, and lane 2 holds 7000 at lag 19 and 2000 at lag
  // 22, which keeps it from stepping down from the gap of six lags once lane 1 has left. At the
  // third sweep end lane 1, the quiet lane, moves to 110. At the eighteenth both lanes beside the
  // gap have a dwell count of 15, and lane 2, the lower, is the victim while lane 1 is quiet. The
  // reference is silent between frames 240 and 2060, so the sweeps between decide nothing.
  task automatic test_settled_gap();
    int error_re [] = new[SETTLED_FRAMES];
    int error_im [] = new[SETTLED_FRAMES];
    int first;

    $display("the victim beside a narrow gap once both lanes have stayed 15 sweep ends");
    silent_setup(32'h0000_003f, 32'h0000_0800);
    first = silent_samples(SETTLED_FRAMES);
    gap_plant(first, 30, error_re);

    // lag 22 to 2000, lag 32 to 7000 after lane 0 has switched, the spot at lag 117
    error_re[32] = 600;
    stim[first + 240][23:0] = word(1000, 0);
    error_re[272] = 1800;
    stim[first + 151][23:0] = word(-1, 0);
    error_re[268] = 300;

    // refresh of the eighteenth sweep, the spot at lag 107
    stim[first + 2060][23:0] = word(1000, 0);
    stim[first + 2080][23:0] = word(-1, 0);
    error_re[2187] = 300;

    plan_receive(first, error_re, error_im, '{2 * SWEEP + 1, 3 * SWEEP + 1}, '{0, 1}, '{30, 110});
    send_windows_check(first, first + 2 * SWEEP + 6, "after the victim that moves lane 0 to 30", 30, 8, 16);
    check_write(DWELL_ADDR, 32'h1);
    send_windows_check(first + 2 * SWEEP + 6, first + 3 * SWEEP + 6,
                       "after the quiet victim beside a narrow gap of dwell counts 0 and 2", 30, 110, 16);
    send_windows_check(first + 3 * SWEEP + 6, first + SETTLED_FRAMES,
                       "after the victim beside a settled narrow gap", 30, 110, 100);
  endtask

  // As in test_settled_gap, but lane 0 moves to 26 and holds 7000 at lag 27, and lane 2 holds 7000
  // at lag 19 and 14000 at lag 23, a cut head whose shift up to 20 overlaps lane 0. Lane 0 keeps
  // its largest tap in its lower half, so it does not step aside. At the eighteenth sweep end lane
  // 2 is the lower lane beside a settled narrow gap, and as it holds a cut head, lane 0 is the
  // victim in its place. The spot's error at frame 268 also sets lag 28 to 1000.
  task automatic test_settled_head();
    int error_re [] = new[SETTLED_FRAMES];
    int error_im [] = new[SETTLED_FRAMES];
    int first;

    $display("the upper lane as victim beside a settled narrow gap below which a cut head waits");
    silent_setup(32'h0000_003f, 32'h0000_0800);
    first = silent_samples(SETTLED_FRAMES);
    gap_plant(first, 26, error_re);

    // lags 23 and 27 to 14000 and 7000 after lane 0 has switched, the spot at lag 117
    stim[first + 240][23:0] = word(1000, 0);
    error_re[263] = 1800;
    error_im[263] = 1800;
    error_re[267] = 1800;
    stim[first + 151][23:0] = word(-1, 0);
    error_re[268] = 300;

    // refresh of the eighteenth sweep, the spot at lag 107
    stim[first + 2060][23:0] = word(1000, 0);
    stim[first + 2080][23:0] = word(-1, 0);
    error_re[2187] = 300;

    plan_receive(first, error_re, error_im, '{2 * SWEEP + 1, 3 * SWEEP + 1}, '{0, 1}, '{26, 110});
    send_windows_check(first, first + 2 * SWEEP + 6, "after the victim that moves lane 0 to 26", 26, 8, 16);
    check_write(DWELL_ADDR, 32'h1);
    send_windows_check(first + 2 * SWEEP + 6, first + 3 * SWEEP + 6,
                       "after the quiet victim beside a cut head that lane 0 blocks", 26, 110, 16);
    send_windows_check(first + 3 * SWEEP + 6, first + SETTLED_FRAMES,
                       "after the upper victim beside a settled narrow gap", 100, 110, 16);
  endtask

  // run

  // Each test runs in a process of its own, which run_test starts and waits for. Verilator
  // compiles each process to a C++ function of its own, with the bodies of the tasks that it
  // calls copied in; with every test in the main process, that one function grew to about
  // 388,000 lines, whose compile alone took over 40 minutes. The call stands inside an if,
  // since Verilator splits a long process at its outermost statements, and a split between
  // a fork's set-up and its branches does not compile (Verilator 5.046).
  typedef enum int {
    NO_TEST,
    TEST_AXI,
    TEST_LEADS,
    TEST_STREAMS,
    TEST_PORT_RESETS,
    PLAY_CASE,
    TEST_WINDOW_MOVES,
    TEST_VICTIM_ENERGY,
    TEST_VICTIM_ORDER,
    TEST_STEP_ASIDE,
    TEST_FAINT_VICTIM,
    TEST_UPPER_PROFILE,
    TEST_GAP_VICTIM,
    TEST_GAP_PEAK,
    TEST_UPPER_QUARTER,
    TEST_GAP_OPENING,
    TEST_SHIFT_DIRECTION,
    TEST_FIRST_LANE_DIRECTION,
    TEST_DIRECTION_AFTER_MOVE,
    TEST_THIRD_TAP,
    TEST_TAIL_TARGET,
    TEST_KEPT_PAIR,
    TEST_SETTLED_GAP,
    TEST_SETTLED_HEAD
  } test_t;
  test_t test_started = NO_TEST;
  test_t test_finished = NO_TEST;

  task automatic run_test(input test_t test);
    test_started = test;
    wait (test_finished == test);
  endtask

  initial begin
    wait (test_started == TEST_AXI);
    if (test_started == TEST_AXI)
      test_axi();
    test_finished = TEST_AXI;
  end
  initial begin
    wait (test_started == TEST_LEADS);
    if (test_started == TEST_LEADS)
      test_leads();
    test_finished = TEST_LEADS;
  end
  initial begin
    wait (test_started == TEST_STREAMS);
    if (test_started == TEST_STREAMS)
      test_streams();
    test_finished = TEST_STREAMS;
  end
  initial begin
    wait (test_started == TEST_PORT_RESETS);
    if (test_started == TEST_PORT_RESETS)
      test_port_resets();
    test_finished = TEST_PORT_RESETS;
  end
  initial begin
    wait (test_started == PLAY_CASE);
    if (test_started == PLAY_CASE)
      play_case();
    test_finished = PLAY_CASE;
  end
  initial begin
    wait (test_started == TEST_WINDOW_MOVES);
    if (test_started == TEST_WINDOW_MOVES)
      test_window_moves();
    test_finished = TEST_WINDOW_MOVES;
  end
  initial begin
    wait (test_started == TEST_VICTIM_ENERGY);
    if (test_started == TEST_VICTIM_ENERGY)
      test_victim_energy();
    test_finished = TEST_VICTIM_ENERGY;
  end
  initial begin
    wait (test_started == TEST_VICTIM_ORDER);
    if (test_started == TEST_VICTIM_ORDER)
      test_victim_order();
    test_finished = TEST_VICTIM_ORDER;
  end
  initial begin
    wait (test_started == TEST_STEP_ASIDE);
    if (test_started == TEST_STEP_ASIDE)
      test_step_aside();
    test_finished = TEST_STEP_ASIDE;
  end
  initial begin
    wait (test_started == TEST_FAINT_VICTIM);
    if (test_started == TEST_FAINT_VICTIM)
      test_faint_victim();
    test_finished = TEST_FAINT_VICTIM;
  end
  initial begin
    wait (test_started == TEST_UPPER_PROFILE);
    if (test_started == TEST_UPPER_PROFILE)
      test_upper_profile();
    test_finished = TEST_UPPER_PROFILE;
  end
  initial begin
    wait (test_started == TEST_GAP_VICTIM);
    if (test_started == TEST_GAP_VICTIM)
      test_gap_victim();
    test_finished = TEST_GAP_VICTIM;
  end
  initial begin
    wait (test_started == TEST_GAP_PEAK);
    if (test_started == TEST_GAP_PEAK)
      test_gap_peak();
    test_finished = TEST_GAP_PEAK;
  end
  initial begin
    wait (test_started == TEST_UPPER_QUARTER);
    if (test_started == TEST_UPPER_QUARTER)
      test_upper_quarter();
    test_finished = TEST_UPPER_QUARTER;
  end
  initial begin
    wait (test_started == TEST_GAP_OPENING);
    if (test_started == TEST_GAP_OPENING)
      test_gap_opening();
    test_finished = TEST_GAP_OPENING;
  end
  initial begin
    wait (test_started == TEST_SHIFT_DIRECTION);
    if (test_started == TEST_SHIFT_DIRECTION)
      test_shift_direction();
    test_finished = TEST_SHIFT_DIRECTION;
  end
  initial begin
    wait (test_started == TEST_FIRST_LANE_DIRECTION);
    if (test_started == TEST_FIRST_LANE_DIRECTION)
      test_first_lane_direction();
    test_finished = TEST_FIRST_LANE_DIRECTION;
  end
  initial begin
    wait (test_started == TEST_DIRECTION_AFTER_MOVE);
    if (test_started == TEST_DIRECTION_AFTER_MOVE)
      test_direction_after_move();
    test_finished = TEST_DIRECTION_AFTER_MOVE;
  end
  initial begin
    wait (test_started == TEST_THIRD_TAP);
    if (test_started == TEST_THIRD_TAP)
      test_third_tap();
    test_finished = TEST_THIRD_TAP;
  end
  initial begin
    wait (test_started == TEST_TAIL_TARGET);
    if (test_started == TEST_TAIL_TARGET)
      test_tail_target();
    test_finished = TEST_TAIL_TARGET;
  end
  initial begin
    wait (test_started == TEST_KEPT_PAIR);
    if (test_started == TEST_KEPT_PAIR)
      test_kept_pair();
    test_finished = TEST_KEPT_PAIR;
  end
  initial begin
    wait (test_started == TEST_SETTLED_GAP);
    if (test_started == TEST_SETTLED_GAP)
      test_settled_gap();
    test_finished = TEST_SETTLED_GAP;
  end
  initial begin
    wait (test_started == TEST_SETTLED_HEAD);
    if (test_started == TEST_SETTLED_HEAD)
      test_settled_head();
    test_finished = TEST_SETTLED_HEAD;
  end

  initial begin
    string root;
    int fd;
    real watchdog_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", root))
      root = "tests/cases";
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("skew=%d", skew));
    void'($value$plusargs("burst=%d", fast_burst));
    if (fast_burst < 0 || fast_burst > FIFO_DEPTH)
      fail_now($sformatf("+burst=%0d is outside 0 to the FIFO depth of %0d", fast_burst, FIFO_DEPTH));
    verbose = $test$plusargs("verbose");
    tracker = $test$plusargs("tracker");
    figures = (test_name == "workload") || $test$plusargs("figures");
    case_dir = {root, "/", test_name};

    fd = $fopen({case_dir, "/events.hex"}, "r");
    if (fd != 0) begin
      $fclose(fd);
      load_case();
      if (figures) begin
        gap_percent = 0;
        skew = 0;
        fast_burst = 0;
      end
      watchdog_ns = 20000.0 + 40.0 * sample_count;
      for (int k = 0; k < event_count; k++)
        if (events[k][71:64] == EVENT_SNAP_CHECK)
          watchdog_ns += 100000.0;
      if (tracker)
        watchdog_ns += 160000.0;
    end else if (test_name == "streams") begin
      case_dir = {root, "/lead"};
      load_case();
      watchdog_ns = 120000.0 + 40.0 * sample_count;
    end else if (test_name == "axi" || test_name == "port_resets") begin
      watchdog_ns = 100000.0;
    end else begin
      fail_now($sformatf("no case %s and no directed test of that name", case_dir));
    end

    fork
      begin
        #(watchdog_ns * 1ns);
        fail_now($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
      end
    join_none

    start_up();
    case (test_name)
      "axi": run_test(TEST_AXI);
      "streams": begin
        run_test(TEST_LEADS);
        run_test(TEST_STREAMS);
      end
      "port_resets": run_test(TEST_PORT_RESETS);
      default: begin
        run_test(PLAY_CASE);
        if (fast_burst > 0)
          check_overflow(6'h00, "after the fast bursts");
        if (tracker) begin
          run_test(TEST_WINDOW_MOVES);
          run_test(TEST_VICTIM_ENERGY);
          run_test(TEST_VICTIM_ORDER);
          run_test(TEST_STEP_ASIDE);
          run_test(TEST_FAINT_VICTIM);
          run_test(TEST_UPPER_PROFILE);
          run_test(TEST_GAP_VICTIM);
          run_test(TEST_GAP_PEAK);
          run_test(TEST_UPPER_QUARTER);
          run_test(TEST_GAP_OPENING);
          run_test(TEST_SHIFT_DIRECTION);
          run_test(TEST_FIRST_LANE_DIRECTION);
          run_test(TEST_DIRECTION_AFTER_MOVE);
          run_test(TEST_THIRD_TAP);
          run_test(TEST_TAIL_TARGET);
          run_test(TEST_KEPT_PAIR);
          run_test(TEST_SETTLED_GAP);
          run_test(TEST_SETTLED_HEAD);
        end
      end
    endcase
    drain();
    if (figures)
      report_figures();
    finish_run();
  end

endmodule
