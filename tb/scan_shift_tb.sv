module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain])
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int WINDOW = 2 * LONGEST + 64;
  localparam int CYCLES = LONGEST + WINDOW;
  localparam int TRACE = 512;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  `include "iecc_block_ports.svh"

  always #(PERIOD_NS / 2) clk = ~clk;

  // functional inputs idle
  initial begin
    noc_req_valid = '0;
    noc_req_op = '0;
    noc_req_addr = '0;
    noc_req_wdata = '0;
    noc_req_be = '0;
    noc_req_tag = '0;
    noc_rsp_credit = '0;
    pc_cmd_ready = '0;
    pc_rd_valid = '0;
    pc_rd_data = '0;
  end

  // scan_in changes and scan_out is sampled at the falling edge, so the value
  // seen at falling edge t entered the chain at falling edge t - length
  logic [15:0] driven [CYCLES];
  logic [15:0] seen [CYCLES];

  initial begin
    driven[0] = 16'($urandom);
    seen[0] = 'x;
    scan_in = driven[0];
    for (int t = 1; t < CYCLES; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      driven[t] = 16'($urandom);
      scan_in = driven[t];
    end
    judge();
    $finish;
  end

  function automatic bit follows(int chain, int source, int lag, logic polarity);
    for (int t = CYCLES - TRACE; t < CYCLES; t++)
      if (seen[t][chain] !== (driven[t - lag][source] ^ polarity))
        return 1'b0;
    return 1'b1;
  endfunction

  // where a failing chain's output comes from, if it repeats any scan input
  function automatic string trace(int chain);
    for (int source = 0; source < CHAINS; source++)
      for (int lag = 1; lag <= CYCLES - TRACE; lag++)
        for (int polarity = 0; polarity < 2; polarity++)
          if (follows(chain, source, lag, 1'(polarity)))
            return $sformatf("scan_out[%0d] repeats scan_in[%0d] after %0d cycles%s", chain, source, lag,
                             polarity ? ", inverted" : "");
    return $sformatf("scan_out[%0d] repeats no scan input", chain);
  endfunction

  task automatic judge();
    int failed = 0;
    $display("shifted %0d cycles, %0d after the longest chain of %0d", CYCLES, WINDOW, LONGEST);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = CHAIN_LENGTH[chain];
      int first_known = -1;
      int unknown = 0;
      int wrong = 0;
      logic polarity = 'x;

      for (int t = 0; t < CYCLES; t++)
        if (!$isunknown(seen[t][chain])) begin
          first_known = t;
          break;
        end

      // polarity from the first bit after the flush, held for the rest
      for (int t = length; t < CYCLES; t++) begin
        if ($isunknown(seen[t][chain])) begin
          unknown++;
        end else if ($isunknown(polarity)) begin
          polarity = seen[t][chain] ^ driven[t - length][chain];
        end else if (seen[t][chain] !== (driven[t - length][chain] ^ polarity)) begin
          wrong++;
        end
      end

      if (unknown == 0 && wrong == 0) begin
        // every stage inverts (QN to SI), so an odd chain inverts unless repair left an odd inverter
        $display("chain %2d  length %0d  first known at %0d  polarity %s%s  checked %0d bits  pass",
                 chain, length, first_known, polarity ? "inverted" : "true",
                 polarity == 1'(length % 2) ? "" : " (against the length's parity)", CYCLES - length);
      end else begin
        failed++;
        $display("chain %2d  length %0d  first known at %0d  checked %0d bits  %0d unknown  %0d wrong  FAIL, %s",
                 chain, length, first_known, CYCLES - length, unknown, wrong, trace(chain));
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS, %0d chains", CHAINS);
    end else begin
      $error("%0d of %0d chains fail", failed, CHAINS);
      $display("SCAN FAIL, %0d of %0d chains", failed, CHAINS);
    end
  endtask

endmodule
