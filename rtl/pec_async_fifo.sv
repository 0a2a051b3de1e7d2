// Eight-entry asynchronous FIFO with Gray pointers crossing through pec_sync.
// Each side clears its pointer while its run input is low, and the callers
// hold both run inputs low while either domain is in reset, so the FIFO is
// flushed whole. Entries load through their own clock gates, and a push into
// a full FIFO is refused so that the caller can count it as an overflow.
module pec_async_fifo #(
  parameter int WIDTH = 24
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_run,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_run,
  input  logic             read_pop,
  output logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] entries [8];
  logic [3:0]       write_count;
  logic [3:0]       write_gray;
  logic [3:0]       write_next;
  logic [3:0]       read_gray_sync;
  logic             push;
  logic [3:0]       read_count;
  logic [3:0]       read_gray;
  logic [3:0]       read_next;
  logic [3:0]       write_gray_sync;
  logic             take;

  // Write side
  pec_sync #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk     (write_clk),
    .reset_n (write_run),
    .d       (read_gray),
    .q       (read_gray_sync)
  );

  assign write_full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign push = write_run && write_valid && !write_full;
  assign write_next = write_count + 4'd1;

  always_ff @(posedge write_clk) begin
    if (!write_run) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_count <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    pec_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (push && write_count[2:0] == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entries[entry] = value;
  end

  // Read side
  pec_sync #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk     (read_clk),
    .reset_n (read_run),
    .d       (write_gray),
    .q       (write_gray_sync)
  );

  assign read_ready = read_gray != write_gray_sync;
  assign take = read_run && read_pop && read_ready;
  assign read_next = read_count + 4'd1;
  assign read_data = entries[read_count[2:0]];

  always_ff @(posedge read_clk) begin
    if (!read_run) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (take) begin
      read_count <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

endmodule
