// ----------------------------------------------------------------------
// top_axi_master.sv    AXI4-Lite master on the bench's AXI clock
// ----------------------------------------------------------------------

module top_axi_master
  import top_bench_pkg::*;
(
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        axi_enable,     // high in the clk cycle that ends on an AXI edge
  input  logic        rst_axi_n,
  input  logic        test_mode,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // ======================================================================
  // State
  // ======================================================================

  bit     busy;
  longint axi_edges;
  longint transactions;
  longint quiet_until;

  initial begin
    awvalid = 1'b0;
    awaddr  = '0;
    wvalid  = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    bready  = 1'b0;
    arvalid = 1'b0;
    araddr  = '0;
    rready  = 1'b0;
  end

  always @(posedge axi_clk)
    axi_edges++;

  // ======================================================================
  // Phase points
  // ======================================================================

  // Drive just after an AXI edge, so that every value stands for two clk edges, and
  // sample just before the next one.
  task automatic to_drive_point();
    do @(negedge clk); while (axi_enable !== 1'b0);
  endtask

  task automatic to_sample_point();
    do @(negedge clk); while (axi_enable !== 1'b1);
  endtask

  function automatic void release_bus();
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    arvalid = 1'b0;
    rready  = 1'b0;
  endfunction

  // ======================================================================
  // Write
  // ======================================================================

  task automatic write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb,
                       input int aw_lag, input int w_lag, input int b_lag,
                       output axi_result_t result);
    bit aw_done = 1'b0;
    bit w_done  = 1'b0;
    bit b_seen  = 1'b0;
    bit [1:0] held_resp;
    int step = 0;

    result = '{default: 0};
    while (busy)
      @(negedge clk);
    busy = 1'b1;
    transactions++;
    to_drive_point();
    forever begin
      if (rst_axi_n !== 1'b1)
        break;
      awvalid = !aw_done && step >= aw_lag;
      awaddr  = addr;
      wvalid  = !w_done && step >= w_lag;
      wdata   = data;
      wstrb   = strb;
      bready  = step >= b_lag;

      to_sample_point();
      if (rst_axi_n !== 1'b1)
        break;
      if (bvalid === 1'b1 && !(aw_done && w_done))
        fail($sformatf("AXI write %h: bvalid before the address and data transfers", addr));
      if (b_seen && bvalid !== 1'b1)
        fail($sformatf("AXI write %h: bvalid fell before its transfer", addr));
      if (b_seen && bresp !== held_resp)
        fail($sformatf("AXI write %h: bresp changed before its transfer", addr));
      if (awvalid && awready === 1'b1) begin
        aw_done = 1'b1;
        result.address_cycle = cycle;
      end
      if (wvalid && wready === 1'b1)
        w_done = 1'b1;
      if (bvalid === 1'b1 && !b_seen) begin
        b_seen = 1'b1;
        held_resp = bresp;
        result.response_valid_cycle = cycle;
      end
      if (bvalid === 1'b1 && bready) begin
        result.done = 1'b1;
        result.resp = bresp;
        result.response_cycle = cycle;
      end

      to_drive_point();
      step++;
      if (result.done)
        break;
    end
    release_bus();
    busy = 1'b0;
  endtask

  // ======================================================================
  // Read
  // ======================================================================

  task automatic read(input bit [11:0] addr, input int ar_lag, input int r_lag,
                      output axi_result_t result);
    bit ar_done = 1'b0;
    bit r_seen  = 1'b0;
    bit [33:0] held;
    int step = 0;

    result = '{default: 0};
    while (busy)
      @(negedge clk);
    busy = 1'b1;
    transactions++;
    to_drive_point();
    forever begin
      if (rst_axi_n !== 1'b1)
        break;
      arvalid = !ar_done && step >= ar_lag;
      araddr  = addr;
      rready  = step >= r_lag;

      to_sample_point();
      if (rst_axi_n !== 1'b1)
        break;
      if (rvalid === 1'b1 && !ar_done)
        fail($sformatf("AXI read %h: rvalid before the address transfer", addr));
      if (r_seen && rvalid !== 1'b1)
        fail($sformatf("AXI read %h: rvalid fell before its transfer", addr));
      if (r_seen && {rresp, rdata} !== held)
        fail($sformatf("AXI read %h: rdata or rresp changed before the transfer", addr));
      if (arvalid && arready === 1'b1) begin
        ar_done = 1'b1;
        result.address_cycle = cycle;
      end
      if (rvalid === 1'b1 && !r_seen) begin
        r_seen = 1'b1;
        held   = {rresp, rdata};
        result.response_valid_cycle = cycle;
      end
      if (rvalid === 1'b1 && rready) begin
        result.done = 1'b1;
        result.resp = rresp;
        result.data = rdata;
        result.response_cycle = cycle;
      end

      to_drive_point();
      step++;
      if (result.done)
        break;
    end
    release_bus();
    busy = 1'b0;
  endtask

  // ======================================================================
  // Port checks
  // ======================================================================

  // The outputs come from axi_clk registers, so they never change on the clk edge
  // between two AXI edges.
  logic [37:0] after_edge;
  longint      reset_seen;

  always @(negedge clk) begin : port_checks
    logic [37:0] now;
    now = {awready, wready, bvalid, bresp, arready, rvalid, rresp, rdata};
    if (rst_axi_n !== 1'b1 || test_mode === 1'b1)
      reset_seen = cycle;
    if (rst_axi_n !== 1'b1)
      release_bus();
    if (cycle - reset_seen > 6 && cycle > quiet_until) begin
      if ($isunknown({awready, wready, bvalid, arready, rvalid}))
        fail("AXI handshake output is unknown");
      if (axi_enable === 1'b1 && now !== after_edge)
        fail($sformatf("AXI outputs changed on the clk edge between AXI edges (%h to %h)",
                       after_edge, now));
    end
    if (axi_enable === 1'b0)
      after_edge = now;
  end

endmodule
