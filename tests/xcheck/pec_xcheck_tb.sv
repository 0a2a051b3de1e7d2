// Four-state reset check of pec_top, written for Icarus Verilog
`timescale 1ns / 1ps

module pec_xcheck_tb;

  localparam real CLK_NS = 1.0;
  localparam real SCLK_NS = 9.765625;
  localparam int RESET_SCLK_CYCLES = 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int AXI_TIMEOUT = 2000;
  localparam real SIM_LIMIT_NS = 20000.0;
  localparam int AMPLITUDE_BITS = 7;

  localparam logic [15:0] CTRL_ADDR = 16'h0004;
  localparam logic [15:0] STATUS_ADDR = 16'h0018;
  localparam logic [15:0] SNAP_CTRL_ADDR = 16'h001C;
  localparam logic [15:0] SNAP_COUNT_ADDR = 16'h0020;
  localparam logic [15:0] WINDOW_ADDR = 16'h0040;
  localparam logic [15:0] UNLISTED_ADDR = 16'h0100;
  localparam logic [15:0] SNAPSHOT_ADDR = 16'h4000;
  localparam int READY_BIT = 8;
  localparam logic [1:0] OKAY = 2'b00;

  // clocks and resets
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic sclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic srst_n = 1'b0;

  // streams
  logic [23:0] ref_data = '0;
  logic        ref_valid = 1'b0;
  logic [23:0] adj_data = '0;
  logic        adj_valid = 1'b0;
  logic [95:0] rx_data = '0;
  logic [3:0]  rx_valid = '0;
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
    .ref_data      (ref_data),
    .ref_valid     (ref_valid),
    .adj_data      (adj_data),
    .adj_valid     (adj_valid),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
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

  // aclk toggles in the same step as the rising edge of clk, as the divider outside the block does
  initial begin
    forever begin
      #(CLK_NS * 0.5);
      clk = 1'b1;
      aclk = ~aclk;
      #(CLK_NS * 0.5);
      clk = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever #(SCLK_NS * 0.5) sclk = ~sclk;
  end

  // run settings
  int samples = 200;

  // checks
  bit aclk_armed = 1'b0;
  bit sclk_armed = 1'b0;
  int aclk_edges = 0;
  int sclk_edges = 0;
  int edges_checked = 0;
  int outputs_seen [4] = '{0, 0, 0, 0};
  int responses = 0;
  int error_responses = 0;

  task automatic fail(input string what);
    $display("XCHECK FAIL: %s", what);
    $finish(0);
  endtask

  // Reduction XOR gives x when any bit is x or z
  function automatic bit unknown(input logic [95:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic string at_edge(input string clock_name, input string edge_name, input int count);
    return $sformatf("at the %s edge of %s cycle %0d (%0.3f ns)", edge_name, clock_name, count, $realtime);
  endfunction

  task automatic check_aclk_outputs(input string edge_name);
    edges_checked++;
    if (unknown({awready, wready, bvalid, arready, rvalid}))
      fail($sformatf("AXI outputs awready %b wready %b bvalid %b arready %b rvalid %b %s",
                     awready, wready, bvalid, arready, rvalid, at_edge("aclk", edge_name, aclk_edges)));
    if (bvalid === 1'b1 && unknown(bresp))
      fail($sformatf("bresp %b with bvalid high %s", bresp, at_edge("aclk", edge_name, aclk_edges)));
    if (rvalid === 1'b1 && unknown(rresp))
      fail($sformatf("rresp %b with rvalid high %s", rresp, at_edge("aclk", edge_name, aclk_edges)));
  endtask

  task automatic check_sclk_outputs(input string edge_name);
    edges_checked++;
    if (unknown(cancel_valid))
      fail($sformatf("cancel_valid %b %s", cancel_valid, at_edge("sclk", edge_name, sclk_edges)));
    for (int i = 0; i < 4; i++)
      if (cancel_valid[i] === 1'b1 && unknown(cancel_data[24*i +: 24]))
        fail($sformatf("cancel_data[%0d] %h with cancel_valid high %s",
                       i, cancel_data[24*i +: 24], at_edge("sclk", edge_name, sclk_edges)));
  endtask

  always @(posedge aclk) begin
    aclk_edges++;
    if (aclk_armed)
      check_aclk_outputs("rising");
  end

  always @(negedge aclk)
    if (aclk_armed)
      check_aclk_outputs("falling");

  always @(posedge sclk) begin
    sclk_edges++;
    if (sclk_armed) begin
      check_sclk_outputs("rising");
      for (int i = 0; i < 4; i++)
        if (cancel_valid[i] === 1'b1)
          outputs_seen[i]++;
    end
  end

  always @(negedge sclk)
    if (sclk_armed)
      check_sclk_outputs("falling");

  // AXI accesses, driven on the falling edge of aclk
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    @(negedge aclk);
    awaddr = addr;
    awvalid = 1'b1;
    wdata = data;
    wstrb = 4'hf;
    wvalid = 1'b1;
    bready = 1'b1;
    for (int cycle = 0; ; cycle++) begin
      @(posedge aclk);
      if (awready === 1'b1)
        address_done = 1'b1;
      if (wready === 1'b1)
        data_done = 1'b1;
      if (bvalid === 1'b1 && address_done && data_done) begin
        resp = bresp;
        break;
      end
      if (cycle == AXI_TIMEOUT)
        fail($sformatf("write to %04h got no response", addr));
      @(negedge aclk);
      awvalid = !address_done;
      wvalid = !data_done;
    end
    @(negedge aclk);
    {awvalid, wvalid, bready} = '0;
    awaddr = '0;
    wdata = '0;
    wstrb = '0;
    responses++;
    if (resp !== OKAY)
      error_responses++;
  endtask

  // Every OKAY read must return known data. The bench starts a capture before any
  // SNAPSHOT read, because the snapshot RAMs are not cleared and hold x until then.
  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit address_done = 1'b0;
    @(negedge aclk);
    araddr = addr;
    arvalid = 1'b1;
    rready = 1'b1;
    for (int cycle = 0; ; cycle++) begin
      @(posedge aclk);
      if (arready === 1'b1)
        address_done = 1'b1;
      if (rvalid === 1'b1 && address_done) begin
        data = rdata;
        resp = rresp;
        break;
      end
      if (cycle == AXI_TIMEOUT)
        fail($sformatf("read of %04h got no response", addr));
      @(negedge aclk);
      arvalid = !address_done;
    end
    @(negedge aclk);
    {arvalid, rready} = '0;
    araddr = '0;
    responses++;
    if (resp !== OKAY)
      error_responses++;
    if (resp === OKAY && unknown(data))
      fail($sformatf("read of %04h returned %h with OKAY", addr, data));
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    logic [1:0] resp;
    for (int k = 0; ; k++) begin
      axi_read(STATUS_ADDR, status, resp);
      if (status[READY_BIT] === 1'b1)
        break;
      if (k == 500)
        fail("STATUS.READY never came after the release of rst_n");
    end
  endtask

  // Small random samples on all six inputs in the same sclk cycle, with an idle cycle now
  // and then. Full-scale data would move the coefficients on every frame, which makes the run
  // in Icarus about 1.6 times as long and reaches no more control logic.
  function automatic logic [11:0] small_component();
    logic [11:0] value = 12'($urandom);
    return 12'($signed(value[AMPLITUDE_BITS-1:0]));
  endfunction

  function automatic logic [23:0] small_sample();
    return {small_component(), small_component()};
  endfunction

  task automatic send_samples(input int count);
    int sent = 0;
    while (sent < count) begin
      @(negedge sclk);
      if ($urandom_range(9) == 0) begin
        {ref_valid, adj_valid, rx_valid} = '0;
      end else begin
        ref_data = small_sample();
        adj_data = small_sample();
        rx_data = {small_sample(), small_sample(), small_sample(), small_sample()};
        {ref_valid, adj_valid, rx_valid} = '1;
        sent++;
      end
    end
    @(negedge sclk);
    {ref_valid, adj_valid, rx_valid} = '0;
  endtask

  // Register accesses beside the traffic, including error responses and SNAPSHOT reads
  bit traffic_done = 1'b0;

  task automatic register_traffic();
    logic [31:0] data;
    logic [1:0] resp;
    while (!traffic_done) begin
      axi_read(STATUS_ADDR, data, resp);
      axi_read(WINDOW_ADDR + 16'(4 * $urandom_range(11)), data, resp);
      axi_read(SNAP_COUNT_ADDR, data, resp);
      axi_read(UNLISTED_ADDR, data, resp);
      axi_write(UNLISTED_ADDR, 32'hffff_ffff, resp);
      axi_read(SNAPSHOT_ADDR + 16'(4 * $urandom_range(4095)), data, resp);
      repeat (40) @(negedge aclk);
    end
  endtask

  // run
  initial begin
    logic [31:0] data;
    logic [1:0] resp;

    void'($value$plusargs("samples=%d", samples));
    fork
      begin
        #(SIM_LIMIT_NS);
        fail($sformatf("still running after %0.0f ns", SIM_LIMIT_NS));
      end
    join_none

    // Release in turn, the core last, so that the outputs of each domain are also checked
    // while the resets of the others are still held
    repeat (RESET_SCLK_CYCLES) @(posedge sclk);
    @(negedge aclk) aresetn = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge aclk);
    aclk_armed = 1'b1;
    @(negedge sclk) srst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge sclk);
    sclk_armed = 1'b1;
    repeat (6) @(negedge sclk);
    @(negedge clk) rst_n = 1'b1;

    wait_ready();
    axi_write(CTRL_ADDR, 32'h0000_003f, resp);
    if (resp !== OKAY)
      fail($sformatf("CTRL write got response %b", resp));
    axi_write(SNAP_CTRL_ADDR, 32'h1, resp);

    fork
      begin
        send_samples(samples);
        repeat (40) @(negedge sclk);
        traffic_done = 1'b1;
      end
      register_traffic();
    join

    for (int i = 0; i < 4; i++)
      if (outputs_seen[i] != samples)
        fail($sformatf("stream %0d gave %0d cancelled samples for the %0d sent",
                       i, outputs_seen[i], samples));
    if (error_responses == 0)
      fail("no access got an error response");
    axi_read(SNAP_COUNT_ADDR, data, resp);
    if (data !== 32'd1)
      fail($sformatf("SNAP_COUNT reads %h after the capture", data));

    $display("%0d samples on each stream, %0d AXI responses (%0d with an error), %0d clock edges checked",
             samples, responses, error_responses, edges_checked);
    $display("XCHECK PASS");
    $finish(0);
  end

endmodule
