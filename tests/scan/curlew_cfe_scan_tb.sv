// ============================================================================
// curlew_cfe_scan_tb.sv   Shift patterns through all sixteen scan chains
// ============================================================================

`timescale 1ns / 1ps

module curlew_cfe_scan_tb;

  localparam CHAINS     = 16;
  localparam MAX_CYCLES = 4096;
  localparam COMPARED   = 256;
  localparam CLK_NS     = 10.0;
  localparam HCLK_NS    = 13.0;

  // --------------------------------------------------------------------------
  // Chain table
  // --------------------------------------------------------------------------

  // Three words a chain, in hexadecimal: length, clock (0 clk, 1 hclk) and
  // the number of inversions from scan_in to scan_out modulo 2
  logic [31:0] chain_table [0:3*CHAINS-1];
  int          chain_length    [CHAINS];
  bit          chain_clock     [CHAINS];
  bit          chain_inversion [CHAINS];
  int          total_cycles;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire  [15:0] scan_out;
  wire         iq_ready;
  wire         px_valid;
  wire  [47:0] px_data;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;

  curlew_cfe dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .iq_valid  (1'b0),
    .iq_data   ('0),
    .iq_first  (1'b0),
    .iq_last   (1'b0),
    .iq_reject (1'b0),
    .iq_ready  (iq_ready),
    .px_valid  (px_valid),
    .px_data   (px_data),
    .px_ready  (1'b0),
    .hclk      (hclk),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .haddr     (8'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd0),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // hclk runs slower than clk, so that a chain on the wrong clock, or on
  // both, drops or repeats bits
  always #(CLK_NS / 2) clk = ~clk;

  initial begin
    #3;
    forever #(HCLK_NS / 2) hclk = ~hclk;
  end

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  bit pattern  [CHAINS][MAX_CYCLES];
  bit observed [CHAINS][MAX_CYCLES];

  // One maximal-length LFSR a chain, each from its own seed, so that
  // swapped chains of equal length still differ
  task automatic make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'd0);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift and capture
  // --------------------------------------------------------------------------

  // After the n-th rising edge of its clock, scan_in carries pattern bit n,
  // and scan_out shows bit n - length, inverted as the chain table says.
  int core_edges   = 0;
  int fabric_edges = 0;

  always @(posedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!chain_clock[chain])
        scan_in[chain] <= pattern[chain][core_edges + 1];
    end
    core_edges <= core_edges + 1;
  end

  always @(posedge hclk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_clock[chain])
        scan_in[chain] <= pattern[chain][fabric_edges + 1];
    end
    fabric_edges <= fabric_edges + 1;
  end

  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!chain_clock[chain] && core_edges < MAX_CYCLES)
        observed[chain][core_edges] = scan_out[chain];
    end
  end

  always @(negedge hclk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_clock[chain] && fabric_edges < MAX_CYCLES)
        observed[chain][fabric_edges] = scan_out[chain];
    end
  end

  // --------------------------------------------------------------------------
  // Diagnosis of a failing chain
  // --------------------------------------------------------------------------

  // Looks for a scan input, length and inversion that explain every
  // observed bit, and for a stuck output
  task automatic diagnose(input int chain);
    bit  stuck;
    bit  matched;
    bit  inversion;

    stuck = 1;
    for (int cycle = chain_length[chain]; cycle <= total_cycles; cycle++) begin
      if (observed[chain][cycle] != observed[chain][total_cycles])
        stuck = 0;
    end
    if (stuck) begin
      $display("SCAN   chain %0d: scan_out[%0d] stays at %0d", chain, chain, observed[chain][total_cycles]);
      return;
    end

    for (int source = 0; source < CHAINS; source++) begin
      if (chain_clock[source] != chain_clock[chain])
        continue;
      for (int length = 1; length <= total_cycles - 64; length++) begin
        inversion = observed[chain][length] ^ pattern[source][0];
        matched = 1;
        for (int cycle = length; cycle <= total_cycles; cycle++) begin
          if (observed[chain][cycle] != (pattern[source][cycle - length] ^ inversion)) begin
            matched = 0;
            break;
          end
        end
        if (matched) begin
          $display("SCAN   chain %0d: scan_out[%0d] behaves as a chain of length %0d from scan_in[%0d], inversion %0d",
                   chain, chain, length, source, inversion);
          return;
        end
      end
    end
    $display("SCAN   chain %0d: no scan input, length and inversion explain scan_out[%0d]", chain, chain);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  string table_file;
  int    longest;
  int    errors;
  int    first_error;
  int    failing;
  bit    expected;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL: no +chains= table given");
      $finish;
    end
    for (int index = 0; index < 3 * CHAINS; index++)
      chain_table[index] = 32'hFFFF_FFFF;
    $readmemh(table_file, chain_table);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length[chain]    = chain_table[3 * chain];
      chain_clock[chain]     = chain_table[3 * chain + 1][0];
      chain_inversion[chain] = chain_table[3 * chain + 2][0];
      if (chain_table[3 * chain] == 32'hFFFF_FFFF || chain_length[chain] < 1) begin
        $display("SCAN FAIL: chain table %s has no entry for chain %0d", table_file, chain);
        $finish;
      end
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    total_cycles = longest + COMPARED;
    if (total_cycles >= MAX_CYCLES) begin
      $display("SCAN FAIL: chain of %0d flip-flops exceeds the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    make_patterns();
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];

    wait (core_edges > total_cycles && fabric_edges > total_cycles);
    @(negedge clk);
    @(negedge hclk);

    // Compare
    failing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      first_error = -1;
      for (int cycle = chain_length[chain]; cycle <= total_cycles; cycle++) begin
        expected = pattern[chain][cycle - chain_length[chain]] ^ chain_inversion[chain];
        if (observed[chain][cycle] != expected) begin
          if (first_error < 0)
            first_error = cycle;
          errors++;
        end
      end
      $display("SCAN   chain %2d %-4s length %4d inversion %0d: %0d bits compared, %0d wrong",
               chain, chain_clock[chain] ? "hclk" : "clk", chain_length[chain],
               chain_inversion[chain], total_cycles - chain_length[chain] + 1, errors);
      if (errors) begin
        failing++;
        $display("SCAN   chain %0d: first wrong bit after edge %0d of %0s", chain, first_error,
                 chain_clock[chain] ? "hclk" : "clk");
        diagnose(chain);
      end
    end

    if (failing)
      $display("SCAN FAIL: %0d of %0d chains shift a wrong stream", failing, CHAINS);
    else
      $display("SCAN PASS: %0d chains, longest %0d, %0d cycles", CHAINS, longest, total_cycles);
    $finish;
  end

  // Watchdog
  initial begin
    #(HCLK_NS * (MAX_CYCLES + 100));
    $display("SCAN FAIL: watchdog expired");
    $finish;
  end

endmodule
