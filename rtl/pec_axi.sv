// AXI4-Lite slave that runs one register access at a time.
// Read address, write address and write data each have a one-deep holding
// register, which also addresses the register file and is freed when its
// access completes, so address and data of a write may arrive in either
// order. A held read goes before a held write, so a read and a write
// presented in the same cycle return the value before the write.
module pec_axi (
  input  logic        aclk,
  input  logic        reset_n,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_strobe,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    READ_RESPONSE,
    WRITE_RESPONSE
  } state_t;

  state_t      state;
  logic        read_held;
  logic [15:0] read_address;
  logic        write_address_held;
  logic [15:0] write_address;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  // Ready stays low while aresetn holds the slave
  assign s_axi_arready = reset_n && !read_held;
  assign s_axi_awready = reset_n && !write_address_held;
  assign s_axi_wready = reset_n && !write_data_held;

  // Holding registers, kept until their access completes
  always_ff @(posedge aclk) begin
    if (s_axi_arvalid && s_axi_arready)
      read_address <= s_axi_araddr;
    if (s_axi_awvalid && s_axi_awready)
      write_address <= s_axi_awaddr;
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  assign access_valid = state == ACCESS;
  assign access_address = access_write ? write_address : read_address;
  assign access_wdata = write_data;
  assign access_strobe = write_strobe;

  // Access sequence
  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      state <= IDLE;
      access_write <= 1'b0;
      read_held <= 1'b0;
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else begin
      if (s_axi_arvalid && s_axi_arready)
        read_held <= 1'b1;
      if (s_axi_awvalid && s_axi_awready)
        write_address_held <= 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        write_data_held <= 1'b1;
      case (state)
        IDLE: begin
          if (read_held) begin
            state <= ACCESS;
            access_write <= 1'b0;
          end else if (write_address_held && write_data_held) begin
            state <= ACCESS;
            access_write <= 1'b1;
          end
        end
        ACCESS: begin
          if (access_done) begin
            if (access_write) begin
              state <= WRITE_RESPONSE;
              write_address_held <= 1'b0;
              write_data_held <= 1'b0;
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= access_error ? SLVERR : OKAY;
            end else begin
              state <= READ_RESPONSE;
              read_held <= 1'b0;
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= access_error ? SLVERR : OKAY;
              s_axi_rdata <= access_error ? 32'd0 : access_rdata;
            end
          end
        end
        READ_RESPONSE: begin
          if (s_axi_rready) begin
            state <= IDLE;
            s_axi_rvalid <= 1'b0;
          end
        end
        default: begin
          if (s_axi_bready) begin
            state <= IDLE;
            s_axi_bvalid <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
