`timescale 1ns/1ps

// top of the design under test
`ifndef LEVEE_DUT
`define LEVEE_DUT levee_rnk
`endif

module scan_shift_tb;

  `include "scan_chains.svh"

  // SHIFT SETTINGS
  localparam real TCK_PERIOD_NS = 10.0;
  localparam int MARGIN = 16;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  // Twice the longest chain, so that every flop of every chain has held bits
  // that are then compared at scan_out.
  localparam int LONGEST = longest_chain();
  localparam int SHIFT_CYCLES = 2 * LONGEST + MARGIN;
  localparam int GATE_CYCLES = MARGIN;

  // DESIGN PINS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [127:0] mdl_data = '0;
  logic         mdl_valid = 1'b0;
  logic         mdl_ready;
  logic [63:0]  lv_data = '0;
  logic         lv_valid = 1'b0;
  logic         lv_ready;
  logic [127:0] feat_data = '0;
  logic         feat_valid = 1'b0;
  logic         feat_ready;
  logic [63:0]  score_data;
  logic         score_valid;
  logic         score_ready = 1'b0;
  logic         rr_clk = 1'b0;
  logic         rr_rst_n = 1'b1;
  logic         rr_in_valid = 1'b0;
  logic         rr_in_sof = 1'b0;
  logic [31:0]  rr_in_data = '0;
  logic         rr_out_valid;
  logic         rr_out_sof;
  logic [31:0]  rr_out_data;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         trst_n = 1'b1;
  logic         tdo;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  `LEVEE_DUT dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .mdl_data    (mdl_data),
    .mdl_valid   (mdl_valid),
    .mdl_ready   (mdl_ready),
    .lv_data     (lv_data),
    .lv_valid    (lv_valid),
    .lv_ready    (lv_ready),
    .feat_data   (feat_data),
    .feat_valid  (feat_valid),
    .feat_ready  (feat_ready),
    .score_data  (score_data),
    .score_valid (score_valid),
    .score_ready (score_ready),
    .rr_clk      (rr_clk),
    .rr_rst_n    (rr_rst_n),
    .rr_in_valid (rr_in_valid),
    .rr_in_sof   (rr_in_sof),
    .rr_in_data  (rr_in_data),
    .rr_out_valid(rr_out_valid),
    .rr_out_sof  (rr_out_sof),
    .rr_out_data (rr_out_data),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .trst_n      (trst_n),
    .tdo         (tdo),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(TCK_PERIOD_NS / 2) tck = ~tck;

  // PATTERN
  // A hashed bit for each chain and cycle, so that no chain's stream is a
  // delayed copy of another's and a swapped or shortened chain cannot match.
  logic [CHAIN_COUNT-1:0] applied [SHIFT_CYCLES];
  logic [CHAIN_COUNT-1:0] observed [SHIFT_CYCLES];

  function automatic logic pattern_bit(int chain, int cycle);
    logic [31:0] mix;
    mix = (32'(cycle) * 32'(CHAIN_COUNT) + 32'(chain) + 32'd1) * 32'h9E37_79B1;
    mix ^= mix >> 16;
    mix *= 32'h85EB_CA6B;
    mix ^= mix >> 13;
    return mix[0];
  endfunction

  // CHECKS
  int failures = 0;
  logic [CHAIN_COUNT-1:0] gate_ones = '0;

  task automatic check_gated(input string when);
    if (scan_out !== '0) begin
      failures++;
      $error("scan_out is %b with test_mode 0 %s", scan_out, when);
    end
  endtask

  // Looks for the latency, inversion and source chain that explain what a
  // failing chain gave, to name the fault in the log.
  task automatic explain(input int chain);
    for (int source = 0; source < CHAIN_COUNT; source++)
      for (int latency = 1; latency <= SHIFT_CYCLES - MARGIN; latency++)
        for (int inversion = 0; inversion < 2; inversion++) begin
          bit fits = 1'b1;
          for (int cycle = latency; cycle < SHIFT_CYCLES && fits; cycle++)
            fits = observed[cycle][chain] === (applied[cycle - latency][source] ^ inversion[0]);
          if (fits) begin
            $display("  chain %0d gives the pattern of scan_in[%0d] after %0d cycles, %s", chain, source, latency,
                     inversion ? "inverted" : "not inverted");
            return;
          end
        end
    $display("  chain %0d gives no delayed copy of any scan_in pattern", chain);
  endtask

  task automatic compare_chain(input int chain);
    int length = CHAIN_LENGTH[chain];
    int checked = 0;
    int mismatches = 0;
    int first = -1;
    for (int cycle = length; cycle < SHIFT_CYCLES; cycle++) begin
      logic expected = applied[cycle - length][chain] ^ CHAIN_INVERTED[chain];
      checked++;
      if (observed[cycle][chain] !== expected) begin
        mismatches++;
        if (first < 0)
          first = cycle;
      end
    end
    $display("chain %2d  length %0d  lockups %0d  inverted %0d  checked %0d  mismatches %0d", chain, length,
             CHAIN_LOCKUPS[chain], CHAIN_INVERTED[chain], checked, mismatches);
    if (mismatches > 0) begin
      failures++;
      $error("chain %0d: %0d of %0d bits differ, the first at cycle %0d (%b, expected %b)", chain, mismatches, checked,
             first, observed[first][chain], applied[first - length][chain] ^ CHAIN_INVERTED[chain]);
      explain(chain);
    end
  endtask

  // RUN
  int flops = 0;

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      flops += CHAIN_LENGTH[chain];
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++)
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        applied[cycle][chain] = pattern_bit(chain, cycle);

    #(TCK_PERIOD_NS / 5);
    check_gated("from power-up");

    // Test mode changes only while tck is low, so that the clock muxes make no edge.
    @(negedge tck);
    #(TCK_PERIOD_NS / 5);
    test_mode = 1'b1;
    scan_en = 1'b1;

    // SHIFT
    // scan_out is read at the falling edge, half a period after the last shift.
    // Over the last cycles test_mode also drops for a moment while tck is low,
    // so that the output gates are seen closed on chain ends that hold ones.
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge tck);
      observed[cycle] = scan_out;
      scan_in = applied[cycle];
      if (cycle >= SHIFT_CYCLES - GATE_CYCLES) begin
        gate_ones |= observed[cycle];
        #(TCK_PERIOD_NS / 10);
        test_mode = 1'b0;
        #(TCK_PERIOD_NS / 10);
        check_gated($sformatf("at cycle %0d", cycle));
        test_mode = 1'b1;
      end
    end

    $display("scan_out %b at the first cycle", observed[0]);
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      compare_chain(chain);
    if (gate_ones !== '1) begin
      failures++;
      $error("scan_out held no one during the gate checks on the chains of %b", ~gate_ones);
    end

    $display("scan shift: %0d chains, %0d flops, %0d tck cycles of %0.1f ns, %0d failures", CHAIN_COUNT, flops,
             SHIFT_CYCLES, TCK_PERIOD_NS, failures);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
