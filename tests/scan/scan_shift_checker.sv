module scan_shift_checker #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // each chain reads the same pseudo-random sequence from its own offset, so
  // that a chain which ends on another chain's output fails
  localparam int CHAIN_OFFSET = 101;

  logic [31:0] record [CHAINS];
  int length [CHAINS];
  bit inverting [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_miss [CHAINS];
  bit pattern_bits [];

  function automatic bit pattern(int chain, int edge_index);
    return pattern_bits[edge_index + CHAIN_OFFSET * chain];
  endfunction

  initial begin
    string path;
    int longest;
    int window;
    int edges;
    logic [15:0] lfsr;
    int passed;
    int failed;

    // expected chains
    // each record word holds the inversion flag in bit 16 and the length below it
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "missing +chains=FILE");
    for (int c = 0; c < CHAINS; c++)
      record[c] = 'x;
    $readmemh(path, record);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(record[c]) || record[c][15:0] == 0)
        $fatal(1, "chain %0d has no length in %s", c, path);
      length[c] = record[c][15:0];
      inverting[c] = record[c][16];
      longest = length[c] > longest ? length[c] : longest;
    end

    // pattern
    // the compared window is longer than the longest chain
    window = longest + 64;
    edges = longest + window;
    pattern_bits = new[edges + 1 + CHAIN_OFFSET * CHAINS];
    lfsr = 16'h6d01;
    foreach (pattern_bits[i]) begin
      pattern_bits[i] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end

    // shift
    // a bit taken at edge e leaves a chain of length L after edge e + L - 1
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = pattern(c, 0);
      compared[c] = 0;
      mismatches[c] = 0;
      first_miss[c] = -1;
    end
    for (int e = 0; e < edges; e++) begin
      @(posedge clk);
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (e >= length[c] - 1 && e < length[c] - 1 + window) begin
          compared[c]++;
          if (scan_out[c] !== (pattern(c, e - length[c] + 1) ^ inverting[c])) begin
            mismatches[c]++;
            if (first_miss[c] < 0)
              first_miss[c] = e;
          end
        end
        scan_in[c] = pattern(c, e + 1);
      end
    end

    // report
    passed = 0;
    failed = 0;
    $display("chain  length  inverting  compared  mismatches  first miss  result");
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0 && compared[c] == window)
        passed++;
      else
        failed++;
      $display("%5d  %6d  %9d  %8d  %10d  %10s  %s", c, length[c], inverting[c], compared[c],
               mismatches[c], first_miss[c] < 0 ? "-" : $sformatf("%0d", first_miss[c]),
               mismatches[c] == 0 && compared[c] == window ? "pass" : "FAIL");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1, "scan shift failed on %0d chains", failed);
    $finish;
  end

endmodule
