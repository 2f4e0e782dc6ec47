`timescale 1ns/1ps

// top of the design under test
`ifndef LEVEE_DUT
`define LEVEE_DUT levee_rnk
`endif

module scan_capture_tb;

  `include "capture_chains.svh"
  `include "capture_faults.svh"

  // SETTINGS
  localparam real TCK_PERIOD_NS = 10.0;
  localparam int MAX_PATTERNS = 64;
  localparam int REPORTED = 8;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();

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

  // FILES
  string                 names [MAX_PATTERNS];
  logic [FLOPS-1:0]      loads [MAX_PATTERNS];
  logic [INPUT_BITS-1:0] words [MAX_PATTERNS];
  logic [FLOPS-1:0]      expected [MAX_PATTERNS];
  int                    patterns = 0;

  task automatic read_files(input string pattern_path, input string expected_path);
    int fd;
    string name;
    int count = 0;
    fd = $fopen(pattern_path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", pattern_path);
    while (patterns < MAX_PATTERNS && $fscanf(fd, "%s %b %b\n", names[patterns], loads[patterns], words[patterns]) == 3)
      patterns++;
    $fclose(fd);
    fd = $fopen(expected_path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", expected_path);
    while (count < patterns && $fscanf(fd, "%s %b\n", name, expected[count]) == 2) begin
      if (name != names[count])
        $fatal(1, "%s line %0d is for %s, the pattern file has %s there", expected_path, count + 1, name, names[count]);
      count++;
    end
    $fclose(fd);
    if (patterns == 0 || count != patterns)
      $fatal(1, "%0d patterns and %0d expected responses", patterns, count);
  endtask

  // CLOCK
  // tck is driven by hand, so that the fault grading can take its time
  // while tck is low before a capture edge.
  task automatic tck_cycle();
    #(TCK_PERIOD_NS / 2) tck = 1'b1;
    #(TCK_PERIOD_NS / 2) tck = 1'b0;
  endtask

  // SHIFT
  // A bit applied at shift cycle c of LONGEST ends in flop LONGEST - 1 - c,
  // counted from scan_in, and flop q holds it inverted where the chain list
  // says so. After the capture, unload cycle u shows flop L - 1 - u at scan_out.
  function automatic logic [15:0] load_bits(input int pattern, input int cycle);
    logic [15:0] bits = '0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int flop = LONGEST - 1 - cycle;
      if (flop < CHAIN_LENGTH[chain]) begin
        flop += CHAIN_START[chain];
        bits[chain] = loads[pattern][flop] ^ FLOP_INVERTED[flop];
      end
    end
    return bits;
  endfunction

  // CHECKS
  int mismatches;
  int compared;
  int masked;
  int reported;

  task automatic check_unload(input int pattern, input int cycle, input logic [15:0] seen);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int flop;
      logic want;
      if (cycle >= CHAIN_LENGTH[chain])
        continue;
      flop = CHAIN_START[chain] + CHAIN_LENGTH[chain] - 1 - cycle;
      if (expected[pattern][flop] === 1'bx) begin
        masked++;
        continue;
      end
      want = expected[pattern][flop] ^ FLOP_INVERTED[flop] ^ CHAIN_INVERTED[chain];
      compared++;
      if (seen[chain] !== want) begin
        mismatches++;
        if (reported < REPORTED) begin
          reported++;
          $display("pattern %s chain %0d flop %0d (position %0d): scan_out %b, expected %b", names[pattern], chain,
                   flop, flop - CHAIN_START[chain] + 1, seen[chain], want);
        end
      end
    end
  endtask

  // FAST FAULT GRADING
  // With tck low before the capture edge, next_state() gives what every chain
  // flop will take at that edge. Each fault still open is forced in turn and
  // that value compared with the expected response.
  int detected_at [FAULTS];
  int predicted_wrong;

  function automatic bit differs(input logic [FLOPS-1:0] state, input logic [FLOPS-1:0] reference);
    for (int flop = 0; flop < FLOPS; flop++)
      if (reference[flop] !== 1'bx && state[flop] !== reference[flop])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic grade(input int pattern);
    logic [FLOPS-1:0] good;
    #1;
    good = next_state();
    if (differs(good, expected[pattern])) begin
      predicted_wrong++;
      $display("pattern %s: the predicted capture of the good netlist differs from the expected response",
               names[pattern]);
    end
    for (int fault = 0; fault < FAULTS; fault++) begin
      if (detected_at[fault] >= 0)
        continue;
      plant_fault(fault);
      #1;
      if (differs(next_state(), expected[pattern]))
        detected_at[fault] = pattern;
      release_fault(fault);
      #1;
    end
    if (next_state() !== good) begin
      predicted_wrong++;
      $display("pattern %s: the state did not come back after the faults were released", names[pattern]);
    end
  endtask

  // PATTERN LOOP
  // Each load unloads the response of the pattern before it. scan_en falls
  // while tck is low after the last shift, and rises again after the capture.
  task automatic run_patterns(input bit grading);
    logic [15:0] seen;
    mismatches = 0;
    compared = 0;
    masked = 0;
    reported = 0;
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        #1;
        seen = scan_out;
        scan_en = 1'b1;
        if (pattern > 0)
          check_unload(pattern - 1, cycle, seen);
        scan_in = pattern < patterns ? load_bits(pattern, cycle) : '0;
        #(TCK_PERIOD_NS / 2 - 1);
        tck = 1'b1;
        #(TCK_PERIOD_NS / 2) tck = 1'b0;
      end
      if (pattern == patterns)
        break;

      // CAPTURE
      // The pulse on trst_n and rr_rst_n sets the two reset records outside
      // the chains (tap_seen, ring_seen), as the RTL run that wrote the
      // expected response does.
      #1;
      scan_en = 1'b0;
      {rr_in_data, rr_in_sof, rr_in_valid, score_ready, feat_valid, feat_data, lv_valid, lv_data, mdl_valid,
       mdl_data} = words[pattern];
      #1;
      trst_n = 1'b0;
      rr_rst_n = 1'b0;
      #1;
      trst_n = 1'b1;
      rr_rst_n = 1'b1;
      if (grading)
        grade(pattern);
      #(TCK_PERIOD_NS / 2 - 3);
      tck = 1'b1;
      #(TCK_PERIOD_NS / 2) tck = 1'b0;
    end
  endtask

  // RUN
  initial begin
    string pattern_path, expected_path, grade_path;
    int fault;
    int fd;
    int failures;
    int unknown;

    if (!$value$plusargs("patterns=%s", pattern_path) || !$value$plusargs("expected=%s", expected_path))
      $fatal(1, "give +patterns=FILE and +expected=FILE");
    read_files(pattern_path, expected_path);
    failures = 0;
    unknown = 0;
    for (int pattern = 0; pattern < patterns; pattern++)
      for (int flop = 0; flop < FLOPS; flop++)
        unknown += $isunknown(expected[pattern][flop]);

    // TAP to Test-Logic-Reset, then test mode while tck is low
    #1 trst_n = 1'b0;
    #1 trst_n = 1'b1;
    #1 test_mode = 1'b1;
    scan_en = 1'b1;
    #2;

    if ($value$plusargs("fault=%d", fault)) begin
      if (fault < 0 || fault >= FAULTS)
        $fatal(1, "fault %0d is not in the list of %0d", fault, FAULTS);
      plant_fault(fault);
      $display("fault %0d forced for the whole run", fault);
    end

    if ($value$plusargs("grade=%s", grade_path)) begin
      foreach (detected_at[item])
        detected_at[item] = -1;
      predicted_wrong = 0;
    end
    run_patterns(grade_path != "");

    $display("scan capture: %0d patterns, %0d chains, %0d flops, %0d bits compared, %0d masked, %0d mismatches",
             patterns, CHAIN_COUNT, FLOPS, compared, masked, mismatches);
    if (unknown > 0) begin
      failures++;
      $error("the expected response holds %0d unknown bits", unknown);
    end
    if (mismatches > 0 || compared + masked != patterns * FLOPS) begin
      failures++;
      $error("%0d of %0d bits differ from the expected response", mismatches, compared);
    end

    if (grade_path != "") begin
      int found;
      found = 0;
      fd = $fopen(grade_path, "w");
      for (int item = 0; item < FAULTS; item++) begin
        found += detected_at[item] >= 0;
        $fdisplay(fd, "%0d\t%s", item, detected_at[item] >= 0 ? names[detected_at[item]] : "-");
      end
      $fclose(fd);
      $display("fault grading: %0d of %0d faults detected", found, FAULTS);
      if (predicted_wrong > 0) begin
        failures++;
        $error("the predicted capture was wrong %0d times, so the grading cannot be trusted", predicted_wrong);
      end
    end

    if (failures == 0)
      $display("CAPTURE PASS");
    else
      $display("CAPTURE FAIL");
    $finish;
  end

endmodule
