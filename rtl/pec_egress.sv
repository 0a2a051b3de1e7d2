// East port: the four output FIFOs and the start rule of the cancelled streams.
// A stream starts START_DELAY sclk cycles after a sample shows in its empty
// FIFO, whether or not more follow, and then sends one sample per cycle
// until the FIFO runs empty.
module pec_egress (
  input  logic        scan_en,
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clk_run,
  input  logic        launch_frame,
  input  logic [3:0]  leg_valid,
  input  logic [95:0] leg_data,

  input  logic        sclk,
  input  logic        sclk_run,
  input  logic        port_reset_n,
  output logic [95:0] cancel_data,
  output logic [3:0]  cancel_valid
);

  // START_DELAY = 1. A frame starts two to four core cycles after its
  // samples are written (pointer synchronizer, metastability and the
  // eight-cycle spacing), so its cancelled sample reaches the sclk side in one
  // of two neighbouring sclk cycles. One cycle of delay absorbs that spread,
  // so back-to-back input leaves back to back, and the worst latency measured
  // port to port is 9 sclk cycles.
  localparam logic [1:0] START_DELAY = 2'd1;

  logic [3:0]  ready;
  logic [3:0]  pop;
  logic [95:0] head;
  logic [2:0]  in_flight;
  logic [2:0]  in_flight_next;
  logic [2:0]  stale;
  logic        keep_output;

  // Frames that were in the legs while the FIFOs were flushed are counted and
  // their outputs dropped, because an srst_n pulse shorter than the leg
  // pipeline would otherwise let them out after the release. The legs run in
  // step and return one output per frame, so leg 0 is counted for all.
  assign in_flight_next = in_flight + 3'(launch_frame) - 3'(leg_valid[0]);
  assign keep_output = stale == '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_flight <= '0;
      stale <= '0;
    end else begin
      in_flight <= in_flight_next;
      if (!clk_run)
        stale <= in_flight_next;
      else if (leg_valid[0] && !keep_output)
        stale <= stale - 3'd1;
    end
  end

  for (genvar stream = 0; stream < 4; stream++) begin : g_stream
    logic       running;
    logic [1:0] waited;

    pec_async_fifo #(
      .WIDTH (24)
    ) u_fifo (
      .scan_en     (scan_en),
      .write_clk   (clk),
      .write_run   (clk_run),
      .write_valid (leg_valid[stream] && keep_output),
      .write_data  (leg_data[24*stream +: 24]),
      .write_full  (),
      .read_clk    (sclk),
      .read_run    (sclk_run),
      .read_pop    (pop[stream]),
      .read_ready  (ready[stream]),
      .read_data   (head[24*stream +: 24])
    );

    // Start rule
    assign pop[stream] = running && ready[stream];

    always_ff @(posedge sclk) begin
      if (!sclk_run) begin
        running <= 1'b0;
        waited <= '0;
      end else if (running) begin
        if (!ready[stream])
          running <= 1'b0;
      end else if (ready[stream] || waited != '0) begin
        if (waited == START_DELAY - 2'd1) begin
          running <= 1'b1;
          waited <= '0;
        end else begin
          waited <= waited + 2'd1;
        end
      end
    end

    // Port registers
    always_ff @(posedge sclk) begin
      if (!port_reset_n) begin
        cancel_valid[stream] <= 1'b0;
        cancel_data[24*stream +: 24] <= '0;
      end else begin
        cancel_valid[stream] <= pop[stream];
        if (pop[stream])
          cancel_data[24*stream +: 24] <= head[24*stream +: 24];
      end
    end
  end

endmodule
