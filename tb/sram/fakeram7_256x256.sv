// Plain-overwrite simulation model of fakeram7_256x256: one port, read data (the old word on a write) one cycle after the edge
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [255:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [255:0] memory [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
