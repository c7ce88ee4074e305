`timescale 1ns/10ps

// Shift through every scan chain of a netlist

module scan_shift_tb;

  parameter int CHAINS = 2;
  parameter int MAX_LENGTH = 2500;
  parameter int COMPARED = 64;
  parameter int SEED = 1;
  localparam int CYCLES = MAX_LENGTH + COMPARED;

  logic clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift_dut #(.CHAINS(CHAINS)) dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift period
  initial clk = 1'b0;
  always #5 clk = ~clk;

  // bit 31 is the chain's parity of inversions, the rest its length
  logic [31:0] setup [CHAINS];
  logic [CHAINS-1:0] driven [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int length [CHAINS];
  int longest;
  int seed;
  int errors;

  // delay that explains what a chain gave, times two plus its polarity, or -1
  function automatic int explained(input int chain, input int cycles);
    int found;
    bit matched;
    found = -1;
    for (int delay = 1; delay < cycles - COMPARED / 2 && found < 0; delay++) begin
      for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
        matched = 1'b1;
        for (int cycle = delay - 1; cycle < cycles && matched; cycle++) begin
          if (seen[cycle][chain] !== (driven[cycle - delay + 1][chain] ^ polarity[0])) matched = 1'b0;
        end
        if (matched) found = 2 * delay + polarity;
      end
    end
    return found;
  endfunction

  initial begin
    $readmemh("chains.mem", setup);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(setup[chain]) || setup[chain][30:0] == 0) $fatal(1, "scan-shift: no setup for chain %0d", chain);
      length[chain] = setup[chain][30:0];
      if (length[chain] > longest) longest = length[chain];
    end
    if (longest > MAX_LENGTH) $fatal(1, "scan-shift: chain of %0d flops, over %0d", longest, MAX_LENGTH);
    seed = SEED;
    errors = 0;

    // Cycle n's input is set up in the low phase and taken at rising edge
    // n. After edge n, a chain of L flops shows the input of cycle n - L + 1.
    scan_en = 1'b1;
    for (int cycle = 0; cycle < longest + COMPARED; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) driven[cycle][chain] = $random(seed);
      scan_in = driven[cycle];
      @(posedge clk);
      @(negedge clk);
      seen[cycle] = scan_out;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int delay;
      mismatches = 0;
      for (int cycle = length[chain] - 1; cycle < longest + COMPARED; cycle++) begin
        if (seen[cycle][chain] !== (driven[cycle - length[chain] + 1][chain] ^ setup[chain][31])) mismatches++;
      end
      if (mismatches == 0) begin
        $display("scan-shift: chain %0d: %0d flops, %0d cycles matched", chain, length[chain],
                 longest + COMPARED - length[chain] + 1);
      end else begin
        delay = explained(chain, longest + COMPARED);
        if (delay < 0) begin
          $display("scan-shift: chain %0d: %0d of %0d cycles wrong, and no length explains the output",
                   chain, mismatches, longest + COMPARED - length[chain] + 1);
        end else if (delay % 2 == setup[chain][31]) begin
          $display("scan-shift: chain %0d: traced %0d flops, but it shifts as %0d", chain, length[chain], delay / 2);
        end else begin
          $display("scan-shift: chain %0d: traced %0d flops, but it shifts as %0d with the other polarity",
                   chain, length[chain], delay / 2);
        end
        errors++;
      end
    end

    if (errors == 0) begin
      $display("scan-shift: PASS, %0d chains", CHAINS);
      $finish;
    end
    $fatal(1, "scan-shift: FAIL, %0d of %0d chains", errors, CHAINS);
  end

endmodule
