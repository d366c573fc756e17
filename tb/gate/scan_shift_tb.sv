// ----------------------------------------------------------------------
// scan_shift_tb.sv    Scan shift through every chain of a netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int PORTS = 20;
`else
  localparam int PORTS = 4;
`endif
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_FIRST    = 16;
  localparam int TOP_CHAINS   = 4;

  // Shift clock of 100 MHz
  localparam realtime QUARTER = 2.5ns;

  logic             clk;
  logic             scan_en;
  logic             test_mode;
  logic [PORTS-1:0] scan_in;
  wire  [PORTS-1:0] scan_out;

  // ----------------------------------------------------------------------
  // Netlist
  // ----------------------------------------------------------------------

  // Functional inputs are left open. In shift mode every scan flop takes
  // its scan input, so an unknown value there must not reach a chain.
`ifdef SCAN_TOP
  pf_top dut (
    .clk       (clk),
    .aclken    (1'b0),
    .rst_n     (1'b1),
    .rst_axi_n (1'b1),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  pf_slice dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // ----------------------------------------------------------------------
  // Errors
  // ----------------------------------------------------------------------

  localparam int SHOWN = 50;

  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOWN) begin
      $display("ERROR %s", message);
    end
  endfunction

  // A chain report or flop list that can't be read ends the run at once.
  function automatic void stop(string message);
    $display("ERROR %s", message);
    $display("SCAN SHIFT FAIL");
    $fatal(1, "scan shift: %s", message);
  endfunction

  // Line end, and a carriage return before it
  function automatic string trim(string text);
    int last;

    last = text.len() - 1;
    while (last >= 0 && (text[last] == 8'd10 || text[last] == 8'd13)) begin
      last--;
    end
    return text.substr(0, last);
  endfunction

  function automatic bit has_blank(string text);
    foreach (text[index]) begin
      if (text[index] == " " || text[index] == 8'd9) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // ----------------------------------------------------------------------
  // Scan flops of the netlist
  // ----------------------------------------------------------------------

  // Scan flops by name, each counting the chains that name it
  int slice_flops [string];
  int top_flops   [string];

  function automatic void read_flops(string path, ref int flops [string]);
    int    file;
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      stop($sformatf("no flop list %s", path));
    end
    while ($fgets(line, file)) begin
      line = trim(line);
      if (line != "") begin
        flops[line] = 0;
      end
    end
    $fclose(file);
    if (flops.size() == 0) begin
      stop($sformatf("flop list %s names no scan flop", path));
    end
  endfunction

  // ----------------------------------------------------------------------
  // Chain reports
  // ----------------------------------------------------------------------

  // Length and output driver by chain number
  int slice_lengths   [int];
  bit slice_inverters [int];
  int top_lengths     [int];
  bit top_inverters   [int];

  // Each header line is written again from its fields and must come back
  // the same, so that extra or missing words are refused.
  function automatic void read_report(string path, int first, int count, ref int flops [string],
                                      ref int lengths [int], ref bit inverters [int]);
    int    file;
    int    line_number;
    string line;
    int    chain;
    int    length;
    string driver;
    int    current;
    string name;
    int    named [int];

    file = $fopen(path, "r");
    if (file == 0) begin
      stop($sformatf("no chain report %s", path));
    end

    current = -1;
    while ($fgets(line, file)) begin
      line_number++;
      line = trim(line);
      if (line == "" || line[0] == "#") begin
        continue;
      end

      if ($sscanf(line, "chain %d length %d output %s", chain, length, driver) == 3
          && line == $sformatf("chain %0d length %0d output %s", chain, length, driver)) begin
        if (chain < first || chain >= first + count) begin
          stop($sformatf("%s line %0d: chain %0d is not one of %0d to %0d", path, line_number,
                         chain, first, first + count - 1));
        end
        if (lengths.exists(chain)) begin
          stop($sformatf("%s line %0d: chain %0d is listed twice", path, line_number, chain));
        end
        if (driver != "buffer" && driver != "inverter") begin
          stop($sformatf("%s line %0d: output driver %s is neither buffer nor inverter", path,
                         line_number, driver));
        end
        if (length < 1) begin
          stop($sformatf("%s line %0d: chain %0d has length %0d", path, line_number, chain, length));
        end
        lengths[chain]   = length;
        inverters[chain] = (driver == "inverter");
        named[chain]     = 0;
        current          = chain;

      end else if (current >= 0 && line.len() > 2 && line.substr(0, 1) == "  "
                   && !has_blank(line.substr(2, line.len() - 1))) begin
        name = line.substr(2, line.len() - 1);
        if (!flops.exists(name)) begin
          fail($sformatf("%s line %0d: chain %0d names %s, which is no scan flop of the netlist",
                         path, line_number, current, name));
        end else begin
          flops[name]++;
        end
        named[current]++;

      end else begin
        stop($sformatf("%s line %0d can't be read: \"%s\"", path, line_number, line));
      end
    end
    $fclose(file);

    for (int index = first; index < first + count; index++) begin
      if (!lengths.exists(index)) begin
        stop($sformatf("%s has no chain %0d", path, index));
      end
      if (named[index] != lengths[index]) begin
        fail($sformatf("%s: chain %0d has length %0d but names %0d flops", path, index,
                       lengths[index], named[index]));
      end
    end

    // Every scan flop of the netlist on exactly one chain
    foreach (flops[flop]) begin
      if (flops[flop] == 0) begin
        fail($sformatf("%s: scan flop %s of the netlist is on no chain", path, flop));
      end else if (flops[flop] > 1) begin
        fail($sformatf("%s: scan flop %s is named %0d times", path, flop, flops[flop]));
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // Chains at the ports
  // ----------------------------------------------------------------------

  int    length   [PORTS];
  bit    inverted [PORTS];
  string origin   [PORTS];

  // A chain of SDFH flops inverts once for each flop, and its output
  // driver inverts once more if it is an inverter.
  function automatic void assign_port(int port, int chain_length, bit inverter, string name);
    length[port]   = chain_length;
    inverted[port] = (chain_length % 2 == 1) ^ inverter;
    origin[port]   = name;
  endfunction

  // ----------------------------------------------------------------------
  // Patterns
  // ----------------------------------------------------------------------

  // Each input gets zeros with a single one at WALK, a random word from
  // random_start that is longer than the longest chain, and zeros that
  // shift the whole word out.
  localparam int WALK = 8;

  int cycles;
  int random_start;
  int random_end;
  bit pattern [PORTS][];

  // scan_out of each port, sampled once a cycle before the input changes
  logic trace [PORTS][];

  function automatic void make_patterns(int longest);
    random_start = longest + 32;
    random_end   = random_start + longest + 64;
    cycles       = random_end + longest + 16;
    for (int port = 0; port < PORTS; port++) begin
      pattern[port] = new[cycles];
      trace[port]   = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[port][cycle] = (cycle == WALK);
        if (cycle >= random_start && cycle < random_end) begin
          pattern[port][cycle] = $urandom_range(1);
        end
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------

  int phy_errors;

  // While test_mode is high the PHY is held in reset and nothing is sent.
  function automatic void check_phy(int cycle);
`ifdef SCAN_TOP
    if (dut.u_phy.rst_n !== 1'b0 || dut.u_phy.tx_valid !== 1'b0) begin
      phy_errors++;
      if (phy_errors <= 5) begin
        fail($sformatf("cycle %0d: PHY rst_n %b and tx_valid %b, both must be 0", cycle,
                       dut.u_phy.rst_n, dut.u_phy.tx_valid));
      end
    end
`endif
  endfunction

  task automatic shift();
    clk       = 1'b0;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;
    #(QUARTER);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int port = 0; port < PORTS; port++) begin
        trace[port][cycle] = scan_out[port];
        scan_in[port]      = pattern[port][cycle];
      end
      check_phy(cycle);
      #(QUARTER);
      clk = 1'b1;
      #(QUARTER);
      check_phy(cycle);
      #(QUARTER);
      clk = 1'b0;
      #(QUARTER);
    end
  endtask

  // ----------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------

  // Whether scan_out equals the input delayed by delay cycles, inverted or
  // not, from the first cycle at which the chain holds only shifted bits.
  // The random word is compared first, where a wrong delay fails soonest.
  function automatic bit fits(int port, int delay, bit invert);
    for (int cycle = random_start + delay; cycle < cycles; cycle++) begin
      if (trace[port][cycle] !== (pattern[port][cycle - delay] ^ invert)) begin
        return 0;
      end
    end
    for (int cycle = delay; cycle < random_start + delay && cycle < cycles; cycle++) begin
      if (trace[port][cycle] !== (pattern[port][cycle - delay] ^ invert)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Delay and inversion seen at a port, searched up to the random word
  function automatic string seen(int port);
    for (int delay = 1; delay < random_start; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (fits(port, delay, invert)) begin
          return $sformatf("length %0d%s seen", delay, invert ? ", inverted," : "");
        end
      end
    end
    return $sformatf("no length below %0d fits", random_start);
  endfunction

  function automatic bit check_port(int port);
    int   unknown;
    int   first_miss;
    logic expected;

    unknown    = 0;
    first_miss = -1;
    for (int cycle = length[port]; cycle < cycles; cycle++) begin
      expected = pattern[port][cycle - length[port]] ^ inverted[port];
      if ($isunknown(trace[port][cycle])) begin
        unknown++;
      end
      if (trace[port][cycle] !== expected && first_miss < 0) begin
        first_miss = cycle;
      end
    end

    if (first_miss < 0) begin
      $display("pass  scan_out[%0d]  %s, length %0d seen as reported, %s end to end", port,
               origin[port], length[port], inverted[port] ? "inverted" : "not inverted");
      return 1;
    end

    fail($sformatf("scan_out[%0d] (%s, length %0d%s in the report): cycle %0d gave %b for %b, %0d samples unknown, %s",
                   port, origin[port], length[port], inverted[port] ? ", inverted," : "", first_miss,
                   trace[port][first_miss], pattern[port][first_miss - length[port]] ^ inverted[port],
                   unknown, seen(port)));
    return 0;
  endfunction

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------

  initial begin
    string path;
    int    seed;
    int    longest;
    int    passed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    if (!$value$plusargs("slice_flops=%s", path)) begin
      stop("no +slice_flops");
    end
    read_flops(path, slice_flops);
    if (!$value$plusargs("slice_chains=%s", path)) begin
      stop("no +slice_chains");
    end
    read_report(path, 0, SLICE_CHAINS, slice_flops, slice_lengths, slice_inverters);
`ifdef SCAN_TOP
    if (!$value$plusargs("top_flops=%s", path)) begin
      stop("no +top_flops");
    end
    read_flops(path, top_flops);
    if (!$value$plusargs("top_chains=%s", path)) begin
      stop("no +top_chains");
    end
    read_report(path, TOP_FIRST, TOP_CHAINS, top_flops, top_lengths, top_inverters);

    for (int slice = 0; slice < 4; slice++) begin
      for (int chain = 0; chain < SLICE_CHAINS; chain++) begin
        assign_port(slice * SLICE_CHAINS + chain, slice_lengths[chain], slice_inverters[chain],
                    $sformatf("u_slice%0d chain %0d", slice, chain));
      end
    end
    for (int chain = TOP_FIRST; chain < TOP_FIRST + TOP_CHAINS; chain++) begin
      assign_port(chain, top_lengths[chain], top_inverters[chain], $sformatf("top chain %0d", chain));
    end
`else
    for (int chain = 0; chain < SLICE_CHAINS; chain++) begin
      assign_port(chain, slice_lengths[chain], slice_inverters[chain], $sformatf("chain %0d", chain));
    end
`endif

    longest = 0;
    foreach (length[port]) begin
      longest = (length[port] > longest) ? length[port] : longest;
    end
    make_patterns(longest);
    $display("shift: %0d chains, longest %0d, %0d cycles, seed %0d", PORTS, longest, cycles, seed);

    shift();

    passed = 0;
    for (int port = 0; port < PORTS; port++) begin
      passed += check_port(port);
    end
    if (phy_errors > 0) begin
      fail($sformatf("PHY not held in reset or sending in %0d samples", phy_errors));
    end

    $display("scan-shift: %0d passed, %0d failed", passed, PORTS - passed);
    if (errors > SHOWN) begin
      $display("%0d errors, the first %0d shown", errors, SHOWN);
    end
    if (errors > 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "scan shift: %0d errors", errors);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
