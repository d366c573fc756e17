// ----------------------------------------------------------------------
// pf_axi_slave.sv    AXI4-Lite slave on the divided clock
// ----------------------------------------------------------------------

module pf_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        core_rst_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        write_request,
  output logic [11:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_mapped,
  output logic        read_request,
  output logic [11:0] read_address,
  input  logic        read_mapped,
  input  logic [31:0] read_data
);

  logic address_held;
  logic data_held;
  logic read_held;
  logic write_done;
  logic read_done;
  logic address_held_next;
  logic data_held_next;
  logic read_held_next;
  logic write_error;
  logic read_error;
  logic bvalid_next;
  logic rvalid_next;

  // Transfers execute on the edge that ends the request cycle. The core
  // register block acts on the same edge, from the same held registers.
  assign write_request = address_held && data_held && !axi_bvalid;
  assign read_request  = read_held && !axi_rvalid;
  assign write_done    = write_request;
  assign read_done     = read_request;

  assign address_held_next = (address_held && !write_done) || (axi_awvalid && axi_awready);
  assign data_held_next    = (data_held && !write_done) || (axi_wvalid && axi_wready);
  assign read_held_next    = (read_held && !read_done) || (axi_arvalid && axi_arready);
  assign bvalid_next       = write_done || (axi_bvalid && !axi_bready);
  assign rvalid_next       = read_done || (axi_rvalid && !axi_rready);

  // Handshakes
  // During a core reset no new transaction is accepted, but the second
  // half of a write already half taken is, so that it can end in SLVERR.
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
      read_held    <= 1'b0;
      axi_awready  <= 1'b0;
      axi_wready   <= 1'b0;
      axi_arready  <= 1'b0;
      axi_bvalid   <= 1'b0;
      axi_rvalid   <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held    <= data_held_next;
      read_held    <= read_held_next;
      axi_awready  <= !address_held_next && !bvalid_next && (core_rst_n || data_held_next);
      axi_wready   <= !data_held_next && !bvalid_next && (core_rst_n || address_held_next);
      axi_arready  <= !read_held_next && !rvalid_next && core_rst_n;
      axi_bvalid   <= bvalid_next;
      axi_rvalid   <= rvalid_next;
    end
  end

  // Held request and read data
  // These are used only under their handshake flags and are not reset,
  // which keeps the reset's load small for its one-cycle path from clk.
  always_ff @(posedge axi_clk) begin
    if (axi_awvalid && axi_awready) begin
      write_address <= axi_awaddr;
    end
    if (axi_wvalid && axi_wready) begin
      write_data   <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
    if (axi_arvalid && axi_arready) begin
      read_address <= axi_araddr;
    end
    if (read_done) begin
      axi_rdata <= (core_rst_n && read_mapped) ? read_data : '0;
    end
  end

  // Responses, OKAY or SLVERR
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_error <= 1'b0;
      read_error  <= 1'b0;
    end else begin
      if (write_done) begin
        write_error <= !(core_rst_n && write_mapped);
      end
      if (read_done) begin
        read_error <= !(core_rst_n && read_mapped);
      end
    end
  end

  assign axi_bresp = {write_error, 1'b0};
  assign axi_rresp = {read_error, 1'b0};

endmodule
