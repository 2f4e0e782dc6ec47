`timescale 1ns/1ps

// top of the design under test
`ifndef LEVEE_DUT
`define LEVEE_DUT levee_rnk
`endif

module capture_rtl_tb;

  `include "capture_rtl.svh"
  `include "capture_signals.svh"

  localparam int MAX_PATTERNS = 64;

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
  logic         test_mode = 1'b1;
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

  // PATTERNS
  string                 names [MAX_PATTERNS];
  logic [FLOPS-1:0]      loads [MAX_PATTERNS];
  logic [INPUT_BITS-1:0] words [MAX_PATTERNS];
  logic [FLOPS-1:0]      expected [MAX_PATTERNS];
  int                    patterns = 0;

  task automatic read_patterns(input string path);
    int fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "cannot open %s", path);
    while (patterns < MAX_PATTERNS && $fscanf(fd, "%s %b %b\n", names[patterns], loads[patterns], words[patterns]) == 3)
      patterns++;
    $fclose(fd);
    if (patterns == 0)
      $fatal(1, "%s holds no pattern", path);
  endtask

  // CAPTURE
  // The same steps as the netlist testbench after its shift: scan_en low,
  // the inputs of the pattern, a pulse on trst_n and rr_rst_n while tck is low,
  // which sets the two reset records that lie outside the chains, then one
  // rising edge of tck. The state is written straight into the registers.
  task automatic capture(input int pattern, input int forced, output logic [FLOPS-1:0] result);
    deposit_state(loads[pattern]);
    {rr_in_data, rr_in_sof, rr_in_valid, score_ready, feat_valid, feat_data, lv_valid, lv_data, mdl_valid,
     mdl_data} = words[pattern];
    scan_en = 1'b0;
    if (forced >= 0)
      force_signal(forced);
    #1;
    trst_n = 1'b0;
    rr_rst_n = 1'b0;
    #1;
    trst_n = 1'b1;
    rr_rst_n = 1'b1;
    #3;
    tck = 1'b1;
    #1;
    read_state(result);
    if (forced >= 0)
      release_signal(forced);
    #4;
    tck = 1'b0;
  endtask

  function automatic bit differs(input logic [FLOPS-1:0] result, input logic [FLOPS-1:0] reference);
    for (int flop = 0; flop < FLOPS; flop++)
      if (reference[flop] !== 1'bx && result[flop] !== reference[flop])
        return 1'b1;
    return 1'b0;
  endfunction

  // OBSERVATION OF THE MACRO INPUTS
  // For each pattern and macro input bit, the bit is forced to the value it
  // does not have and the capture is repeated. The value is observed when some
  // register that the expected response knows then differs.
  int observed [SIGNALS][64][2];

  task automatic observe(input int pattern);
    logic [63:0] loaded;
    logic [FLOPS-1:0] result;
    for (int signal = 0; signal < SIGNALS; signal++) begin
      deposit_state(loads[pattern]);
      #1;
      loaded = signal_value(signal);
      for (int bit_index = 0; bit_index < SIGNAL_WIDTH[signal]; bit_index++) begin
        int value = int'(loaded[bit_index]);
        if ($isunknown(loaded[bit_index]) || observed[signal][bit_index][value] >= 0)
          continue;
        forced_value = loaded ^ (64'd1 << bit_index);
        capture(pattern, signal, result);
        if (differs(result, expected[pattern]))
          observed[signal][bit_index][value] = pattern;
      end
    end
  endtask

  // RUN
  initial begin
    string pattern_path, expected_path, observed_path;
    int fd;
    int values;
    int seen;
    int unknown;
    int changed;
    logic [FLOPS-1:0] again;

    if (!$value$plusargs("patterns=%s", pattern_path) || !$value$plusargs("expected=%s", expected_path))
      $fatal(1, "give +patterns=FILE and +expected=FILE");
    read_patterns(pattern_path);
    values = 0;
    seen = 0;
    unknown = 0;
    changed = 0;

    // TAP to Test-Logic-Reset, which sets SCAN_CTRL to 0b111
    #1 trst_n = 1'b0;
    #1 trst_n = 1'b1;
    #3;

    fd = $fopen(expected_path, "w");
    for (int pattern = 0; pattern < patterns; pattern++) begin
      capture(pattern, -1, expected[pattern]);
      capture(pattern, -1, again);
      if (again !== expected[pattern])
        $fatal(1, "pattern %s: a second capture from the same state differs", names[pattern]);
      for (int flop = 0; flop < FLOPS; flop++) begin
        unknown += $isunknown(expected[pattern][flop]);
        changed += expected[pattern][flop] !== loads[pattern][flop];
      end
      $fdisplay(fd, "%s %b", names[pattern], expected[pattern]);
    end
    $fclose(fd);
    $display("rtl capture: %0d patterns of %0d registers, %0d bits changed by the capture, %0d unknown", patterns, FLOPS,
             changed, unknown);

    if ($value$plusargs("observed=%s", observed_path)) begin
      foreach (observed[signal, bit_index, value])
        observed[signal][bit_index][value] = -1;
      for (int pattern = 0; pattern < patterns; pattern++)
        observe(pattern);
      fd = $fopen(observed_path, "w");
      for (int signal = 0; signal < SIGNALS; signal++)
        for (int bit_index = 0; bit_index < SIGNAL_WIDTH[signal]; bit_index++) begin
          string seen_in [2];
          for (int value = 0; value < 2; value++) begin
            values++;
            seen += observed[signal][bit_index][value] >= 0;
            seen_in[value] = observed[signal][bit_index][value] >= 0 ? names[observed[signal][bit_index][value]] : "-";
          end
          $fdisplay(fd, "%s\t%0d\t%s\t%s", SIGNAL_NAME[signal], bit_index, seen_in[0], seen_in[1]);
        end
      $fclose(fd);
      $display("rtl observation: %0d of %0d macro input values observed", seen, values);
    end
    $display("RTL CAPTURE DONE");
    $finish;
  end

endmodule
