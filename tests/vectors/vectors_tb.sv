`timescale 1ns/100fs

// top of the design under test
`ifndef LEVEE_DUT
`define LEVEE_DUT levee_rnk
`endif

module vectors_tb;

  // RUN SETTINGS
  string vector_file;
  real clk_period_ns;
  real tck_period_ns;
  localparam real RR_PERIOD_NS = 4.0;
  localparam int SHOWN_MISMATCHES = 20;

  // DESIGN PINS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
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
  logic         rr_rst_n = 1'b0;
  logic         rr_in_valid = 1'b0;
  logic         rr_in_sof = 1'b0;
  logic [31:0]  rr_in_data = '0;
  logic         rr_out_valid;
  logic         rr_out_sof;
  logic [31:0]  rr_out_data;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         trst_n = 1'b0;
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

  // CLOCKS
  // The tck phase is an odd number of 100 fs steps away from every clk edge
  // at the nominal period, so no edge of the two ever coincides.
  initial begin
    if (!$value$plusargs("clk_period_ns=%f", clk_period_ns))
      clk_period_ns = 0.7092;
    if (!$value$plusargs("tck_period_ns=%f", tck_period_ns))
      tck_period_ns = 10.0;
  end

  initial begin
    #0.137;
    forever begin
      clk = 1'b1;
      #(clk_period_ns / 2);
      clk = 1'b0;
      #(clk_period_ns / 2);
    end
  end

  initial begin
    #1.373;
    forever begin
      rr_clk = 1'b1;
      #(RR_PERIOD_NS / 2);
      rr_clk = 1'b0;
      #(RR_PERIOD_NS / 2);
    end
  end

  initial begin
    #3.7111;
    forever begin
      tck = 1'b1;
      #(tck_period_ns / 2);
      tck = 1'b0;
      #(tck_period_ns / 2);
    end
  end

  longint core_cycle = 0;
  int vector = -1;
  realtime first_edge;

  // the tck cycle whose rising edge came last
  function automatic int tck_cycle();
    return $rtoi(($realtime - first_edge) / tck_period_ns + 0.001);
  endfunction

  always @(posedge clk)
    core_cycle <= core_cycle + 1;

  // MEMORY TEST PROBES
  // The start toggle of the TAP and the running flag of the memory test, read
  // at their flops to measure each test in core cycles. They carry no check.
  // The netlist flops keep the complement on QN.
`ifdef VECTORS_RTL
  wire probe_start = dut.u_tap.start;
  wire probe_running = dut.u_mbist.running;
`else
  wire probe_start = !dut.\u_tap.start$_DFFE_PN0P_ .QN;
  wire probe_running = !dut.\u_mbist.running$_SDFFE_PP0P_ .QN;
`endif

  longint start_cycle = 0;
  int start_vector = -1;
  logic running_seen = 1'b0;

  always @(probe_start) begin
    if (vector >= 0) begin
      start_cycle = core_cycle;
      start_vector = tck_cycle();
    end
  end

  // Sampled between clk edges, so that the count is the number of rising
  // edges from the start toggle to the edge that changed running.
  always @(negedge clk) begin
    if (start_vector >= 0 && probe_running !== running_seen)
      $display("memory test started in tck cycle %0d: running %b after %0d core cycles, in tck cycle %0d",
               start_vector, probe_running, core_cycle - start_cycle, tck_cycle());
    running_seen = probe_running;
  end

  // VECTORS
  bit vector_tms [$];
  bit vector_tdi [$];
  bit vector_tdo [$];
  bit vector_mask [$];

  int read_errors = 0;
  int header_cycles = -1;

  task automatic read_vectors();
    int file;
    string line;
    int number;
    int fields;
    int cycle;
    int tms_value;
    int tdi_value;
    int tdo_value;
    int mask_value;
    file = $fopen(vector_file, "r");
    if (file == 0) begin
      read_errors++;
      $display("vector file %s cannot be opened", vector_file);
      return;
    end
    number = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n")
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0)
        continue;
      if (line[0] == "#") begin
        void'($sscanf(line, "# %d tck cycles", header_cycles));
        continue;
      end
      fields = $sscanf(line, "%d %d %d %d %d", cycle, tms_value, tdi_value, tdo_value, mask_value);
      if (fields != 5 || cycle != vector_tms.size() || tms_value > 1 || tdi_value > 1 || tdo_value > 1
          || mask_value > 1 || tms_value < 0 || tdi_value < 0 || tdo_value < 0 || mask_value < 0) begin
        read_errors++;
        $display("vector file %s, line %0d: not a vector line for cycle %0d: %s", vector_file, number,
                 vector_tms.size(), line);
        break;
      end
      vector_tms.push_back(tms_value[0]);
      vector_tdi.push_back(tdi_value[0]);
      vector_tdo.push_back(tdo_value[0]);
      vector_mask.push_back(mask_value[0]);
    end
    $fclose(file);
    // The count in the header catches a file cut short.
    if (read_errors == 0 && (vector_tms.size() == 0 || vector_tms.size() != header_cycles)) begin
      read_errors++;
      $display("vector file %s holds %0d vectors, its header gives %0d", vector_file, vector_tms.size(),
               header_cycles);
    end
  endtask

  // RUN
  int compared = 0;
  int mismatches = 0;
  realtime started;
  longint started_cycle;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = "vectors.vec";
    read_vectors();
    $display("vectors %s: %0d tck cycles, clk %0.4f ns, tck %0.1f ns", vector_file, vector_tms.size(), clk_period_ns,
             tck_period_ns);

    if (read_errors == 0) begin
      // RESETS
      // All three asserted from time 0, held for 16 core cycles and at least
      // four cycles of the two slower clocks, then released core first, ring
      // second and the TAP last, with tms at 1 while tck is low.
      #(16 * clk_period_ns + 4 * RR_PERIOD_NS + 4 * tck_period_ns);
      @(negedge clk);
      rst_n = 1'b1;
      @(negedge rr_clk);
      rr_rst_n = 1'b1;
      @(negedge tck);
      #(tck_period_ns / 10);
      trst_n = 1'b1;

      // REPLAY
      // tms and tdi change at the falling edge, tdo is strobed at the rising edge.
      started = $realtime;
      started_cycle = core_cycle;
      for (vector = 0; vector < vector_tms.size(); vector++) begin
        @(negedge tck);
        tms = vector_tms[vector];
        tdi = vector_tdi[vector];
        @(posedge tck);
        if (vector == 0)
          first_edge = $realtime;
        if (vector_mask[vector]) begin
          compared++;
          if (tdo !== vector_tdo[vector]) begin
            mismatches++;
            if (mismatches <= SHOWN_MISMATCHES)
              $display("mismatch in tck cycle %0d: tdo is %b, expected %b", vector, tdo, vector_tdo[vector]);
          end
        end
      end
      $display("replay: %0d tck cycles, %0d compared, %0d mismatches, %0d core cycles, %0.1f us", vector_tms.size(),
               compared, mismatches, core_cycle - started_cycle, ($realtime - started) / 1000.0);
    end

    // The error gives the simulator's failing exit code, and the verdict stays the last line.
    if (read_errors == 0 && mismatches == 0 && compared > 0) begin
      $display("VECTORS PASS");
    end else begin
      $error("replay failed");
      $display("VECTORS FAIL");
    end
    $finish;
  end

endmodule
