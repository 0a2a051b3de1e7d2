// Port protocol assertions for the pec_top testbench, sampled just before each edge
module pec_tb_protocol (
  input logic        aclk_probe,
  input logic        aresetn,
  input logic        sclk_probe,
  input logic        armed,

  input logic [15:0] s_axi_awaddr,
  input logic        s_axi_awvalid,
  input logic        s_axi_awready,
  input logic [31:0] s_axi_wdata,
  input logic [3:0]  s_axi_wstrb,
  input logic        s_axi_wvalid,
  input logic        s_axi_wready,
  input logic [1:0]  s_axi_bresp,
  input logic        s_axi_bvalid,
  input logic        s_axi_bready,
  input logic [15:0] s_axi_araddr,
  input logic        s_axi_arvalid,
  input logic        s_axi_arready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0]  s_axi_rresp,
  input logic        s_axi_rvalid,
  input logic        s_axi_rready,

  input logic [95:0] cancel_data,
  input logic [3:0]  cancel_valid
);

  // valid held until ready, payload stable
  assert property (@(posedge aclk_probe) disable iff (!armed || !aresetn)
                   s_axi_awvalid && !s_axi_awready |=> s_axi_awvalid && $stable(s_axi_awaddr))
    else $error("AW channel changed before its handshake");
  assert property (@(posedge aclk_probe) disable iff (!armed || !aresetn)
                   s_axi_wvalid && !s_axi_wready |=> s_axi_wvalid && $stable(s_axi_wdata) && $stable(s_axi_wstrb))
    else $error("W channel changed before its handshake");
  assert property (@(posedge aclk_probe) disable iff (!armed || !aresetn)
                   s_axi_arvalid && !s_axi_arready |=> s_axi_arvalid && $stable(s_axi_araddr))
    else $error("AR channel changed before its handshake");
  assert property (@(posedge aclk_probe) disable iff (!armed || !aresetn)
                   s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp))
    else $error("BVALID dropped or BRESP changed before BREADY");
  assert property (@(posedge aclk_probe) disable iff (!armed || !aresetn)
                   s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable(s_axi_rdata) && $stable(s_axi_rresp))
    else $error("RVALID dropped or R payload changed before RREADY");

  // slave quiet in its own reset
  assert property (@(posedge aclk_probe) disable iff (!armed)
                   !aresetn && $past(!aresetn) |-> !(s_axi_awready || s_axi_wready || s_axi_arready
                                                     || s_axi_bvalid || s_axi_rvalid))
    else $error("AXI slave ready or valid high while aresetn is asserted");

  // slave outputs known
  assert property (@(posedge aclk_probe) disable iff (!armed || !aresetn)
                   !$isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
    else $error("AXI handshake output unknown");
  assert property (@(posedge aclk_probe) disable iff (!armed || !aresetn)
                   s_axi_rvalid |-> !$isunknown({s_axi_rdata, s_axi_rresp}))
    else $error("AXI read data unknown");

  // responses only to accepted requests
  int writes_addressed;
  int writes_filled;
  int writes_answered;
  int reads_accepted;
  int reads_answered;

  always @(posedge aclk_probe) begin
    if (!aresetn || !armed) begin
      writes_addressed = 0;
      writes_filled = 0;
      writes_answered = 0;
      reads_accepted = 0;
      reads_answered = 0;
    end else begin
      if (s_axi_bvalid && (writes_addressed == writes_answered || writes_filled == writes_answered))
        $error("BVALID without an accepted write");
      if (s_axi_rvalid && reads_accepted == reads_answered)
        $error("RVALID without an accepted read");
      writes_addressed += int'(s_axi_awvalid && s_axi_awready);
      writes_filled += int'(s_axi_wvalid && s_axi_wready);
      writes_answered += int'(s_axi_bvalid && s_axi_bready);
      reads_accepted += int'(s_axi_arvalid && s_axi_arready);
      reads_answered += int'(s_axi_rvalid && s_axi_rready);
    end
  end

  // cancelled streams known after reset
  assert property (@(posedge sclk_probe) disable iff (!armed) !$isunknown(cancel_valid))
    else $error("cancel_valid unknown after reset");
  for (genvar i = 0; i < 4; i++) begin : g_cancel
    assert property (@(posedge sclk_probe) disable iff (!armed)
                     cancel_valid[i] |-> !$isunknown(cancel_data[24 * i +: 24]))
      else $error("cancel_data of stream %0d unknown while valid", i);
  end

endmodule
