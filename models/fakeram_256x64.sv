// ----------------------------------------------------------------------
// fakeram_256x64.sv    Simulation model of the 256x64 SRAM
// ----------------------------------------------------------------------

module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  localparam int BITS = 64;
  localparam int WORDS = 256;

  logic [BITS-1:0] memory [WORDS];

  string       path;
  int unsigned flips_seen;
  int unsigned stick_version_seen;
  int          own_sticks[$];

  initial begin
    path = pf_sram_fault_pkg::normalize($sformatf("%m"));
    flips_seen = 0;
    stick_version_seen = 0;
  end

  // Faults first, then the access of this edge
  always @(posedge clk) begin
    pf_sram_fault_pkg::fault_t fault;
    logic [BITS-1:0] stored;

    while (flips_seen < pf_sram_fault_pkg::flip_list.size()) begin
      fault = pf_sram_fault_pkg::flip_list[flips_seen];
      if (pf_sram_fault_pkg::path_has_key(path, fault.key) && fault.word >= 0 && fault.word < WORDS) begin
        memory[fault.word] = memory[fault.word] ^ fault.mask[BITS-1:0];
      end
      flips_seen++;
    end

    if (stick_version_seen != pf_sram_fault_pkg::stick_version) begin
      own_sticks.delete();
      foreach (pf_sram_fault_pkg::stick_list[i]) begin
        if (pf_sram_fault_pkg::path_has_key(path, pf_sram_fault_pkg::stick_list[i].key)) begin
          own_sticks.push_back(i);
        end
      end
      stick_version_seen = pf_sram_fault_pkg::stick_version;
    end
    foreach (own_sticks[i]) begin
      fault = pf_sram_fault_pkg::stick_list[own_sticks[i]];
      if (fault.word >= 0 && fault.word < WORDS) begin
        memory[fault.word] = (memory[fault.word] & ~fault.mask[BITS-1:0]) |
                             (fault.value[BITS-1:0] & fault.mask[BITS-1:0]);
      end
    end

    if (ce_in === 1'bx || (ce_in === 1'b1 && (^addr_in === 1'bx || we_in === 1'bx))) begin
      // An unknown control or address corrupts the whole array
      for (int i = 0; i < WORDS; i++) begin
        memory[i] = 'x;
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        stored = wd_in;
        foreach (own_sticks[i]) begin
          fault = pf_sram_fault_pkg::stick_list[own_sticks[i]];
          if (fault.word == int'(addr_in)) begin
            stored = (stored & ~fault.mask[BITS-1:0]) | (fault.value[BITS-1:0] & fault.mask[BITS-1:0]);
          end
        end
        memory[addr_in] = stored;
      end
    end
  end

endmodule
