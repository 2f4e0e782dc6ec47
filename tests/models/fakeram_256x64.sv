// Behavioural model of the 256x64 single-port store, with writes that replace the word.
module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] mem [256], read_word;

  // MACRO NUMBER
  // Taken from the instance path, which a netlist keeps as one escaped name
  // (\u_core.u_fs_o1.g_narrow.u_macro). Only the feature stores are this
  // narrow, and fs_e0, fs_e1, fs_o0, fs_o1 are 0 to 3. Only the planted fault
  // below needs it.
  function automatic int macro_number(input string path);
    for (int i = 0; i + 5 <= path.len(); i++) begin
      if (path.substr(i, i + 2) == "fs_" && (path[i + 3] == "e" || path[i + 3] == "o")
          && path[i + 4] >= "0" && path[i + 4] <= "1")
        return (path[i + 3] == "o" ? 2 : 0) + int'(path[i + 4] - "0");
    end
    return -1;
  endfunction

  // PLANTED FAULT
  // With +store_we_stuck naming this macro, the write enable is stuck at 1 in
  // the write only: every enabled access writes its write data, reads
  // included, while the read still returns the old word and the March check
  // below still sees the enable at the pin. Off without the plusarg.
  int number = -1;
  int we_stuck_macro = -1;
  bit we_stuck = 1'b0;

  initial begin
    number = macro_number($sformatf("%m"));
    if (!$value$plusargs("store_we_stuck=%d", we_stuck_macro))
      we_stuck_macro = -1;
    if (we_stuck_macro >= 0 && (number < 0 || number > 3))
      $error("store macro model %m cannot tell its macro number for +store_we_stuck");
    we_stuck = we_stuck_macro >= 0 && number == we_stuck_macro;
    if (we_stuck)
      $display("%m: store macro %0d, write enable stuck at 1 in the write (+store_we_stuck)", number);
  end

  // An access with an unknown address or write enable spoils the whole array,
  // so that four-state runs show it.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown(addr_in) || $isunknown(we_in)) begin
        for (int i = 0; i < 256; i++) begin
          mem[i] <= 'x;
        end
        read_word <= undefined_word();
      end else begin
        if (we_in || we_stuck) begin
          mem[addr_in] <= wd_in;
        end
        read_word <= known_word(mem[addr_in], addr_in);
      end
    end else if ($isunknown(ce_in)) begin
      read_word <= undefined_word();
    end
  end

  // MARCH CHECK
  // A memory test gives the store one operation each core cycle. From a write
  // of the checkerboard to word 0, the model follows the six elements of the
  // test, counts each element's reads and writes, and checks them against the
  // algorithm: 11 operations a word, element 5 reading each word twice in a
  // row, and the write data of every read the complement of the word it
  // expects. A gap of more than one cycle ends the test (a reset aborted it),
  // and a mismatch before element 0 is complete only means that the datapath
  // wrote that word.
  localparam logic [63:0] CHECKER = {32{2'b10}};
  localparam logic [63:0] INVERSE = {32{2'b01}};
  localparam int LAST_ELEMENT = 5;
  localparam int TAIL = LAST_ELEMENT + 1;

  int element = -1;
  int position = 0;
  int reads = 0;
  int writes = 0;
  realtime last_edge = -1.0;
  realtime cycle = 0.0;

  function automatic int element_operations(input int e);
    return e == 0 ? 256 : 512;
  endfunction

  function automatic int element_reads(input int e);
    case (e)
      0: return 0;
      5: return 512;
      default: return 256;
    endcase
  endfunction

  function automatic int element_writes(input int e);
    return e == 5 ? 0 : 256;
  endfunction

  function automatic bit element_write(input int e, input int index);
    case (e)
      0: return 1'b1;
      5: return 1'b0;
      default: return index % 2 == 1;
    endcase
  endfunction

  function automatic int element_word(input int e, input int index);
    int word;
    word = e == 0 ? index : index / 2;
    return (e == 3 || e == 4) ? 255 - word : word;
  endfunction

  function automatic logic [63:0] element_pattern(input int e);
    return (e == 1 || e == 3) ? INVERSE : CHECKER;
  endfunction

  // the word that a read of element e expects, written by element e - 1
  function automatic logic [63:0] element_expected(input int e);
    return element_pattern(e - 1);
  endfunction

  task automatic march_start();
    element = 0;
    position = 1;
    reads = 0;
    writes = 1;
    cycle = 0.0;
  endtask

  always @(posedge clk) begin
    bit read;
    bit write;
    realtime gap;
    string operation;
    read = ce_in === 1'b1 && we_in === 1'b0;
    write = ce_in === 1'b1 && we_in === 1'b1;
    operation = "read";
    if (write)
      operation = "write";
    gap = $realtime - last_edge;
    if (element >= 0 && cycle == 0.0)
      cycle = gap;
    if (element >= 0 && gap > 1.5 * cycle)
      element = -1;

    if (element == TAIL) begin
      $error("%m: a %s in the cycle after the last March element", operation);
      element = -1;
    end else if (element >= 0) begin
      if (addr_in != 8'(element_word(element, position))
          || (write && element_write(element, position) && wd_in != element_pattern(element))
          || (read && element > 0 && wd_in !== ~element_expected(element))) begin
        if (element > 0 && addr_in == 8'(element_word(element, position)) && read)
          $error("%m: March element %0d, operation %0d: read of word %0d with write data %h, not the complement of the expected word",
                 element, position, addr_in, wd_in);
        else if (element > 0 && addr_in == 8'(element_word(element, position)))
          $error("%m: March element %0d, operation %0d: wrong data written to word %0d", element, position, addr_in);
        else if (element > 0)
          $error("%m: March element %0d, operation %0d: %s of word %0d, the algorithm has word %0d", element,
                 position, operation, addr_in, element_word(element, position));
        element = -1;
      end else begin
        reads += int'(read);
        writes += int'(write);
        position++;
        if (position == element_operations(element)) begin
          if (reads != element_reads(element) || writes != element_writes(element))
            $error("%m: March element %0d made %0d reads and %0d writes, the algorithm %0d and %0d", element,
                   reads, writes, element_reads(element), element_writes(element));
          element++;
          position = 0;
          reads = 0;
          writes = 0;
        end
      end
    end

    if (element < 0 && write && addr_in == 8'd0 && wd_in == CHECKER)
      march_start();
    last_edge = $realtime;
  end

  // RANDOM CONTENTS
  // With +mem_init_seed=N every word reads as random two-state data until it
  // is written, the seed mixed with the instance path so that the macros
  // differ. The array keeps its x, as does a spoil by a write with an unknown
  // address or enable (every bank sees one at reset), and a read returns the
  // start value for each x bit. A read that would return x returns a fresh
  // random word. The read output also starts as random data, because a read
  // clock gated by the enable may never load it. The start values are not
  // written into the array or the output register, because the simulator
  // allows no second writer beside the read and write processes. Without the
  // plusarg the model is unchanged.
  bit random_contents = 1'b0;
  int random_seed = 0;
  longint unsigned random_base = 0;
  longint unsigned random_draws = 257;  // past the start words and the output

  function automatic longint unsigned random_bits(input longint unsigned index);
    longint unsigned value;
    value = random_base + (index + 1) * 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic longint unsigned path_seed(input int seed, input string path);
    longint unsigned hash;
    hash = 64'hCBF2_9CE4_8422_2325 ^ 64'(unsigned'(seed));
    for (int i = 0; i < path.len(); i++)
      hash = (hash ^ 64'(path[i])) * 64'h0000_0100_0000_01B3;
    return hash;
  endfunction

  function automatic logic [63:0] start_word(input int index);
    return random_bits(64'(index));
  endfunction

  function automatic logic [63:0] known_word(input logic [63:0] value, input logic [7:0] index);
    logic [63:0] start;
    if (!random_contents || !$isunknown(value))
      return value;
    start = start_word(int'(index));
    for (int i = 0; i < 64; i++)
      if ($isunknown(value[i]))
        value[i] = start[i];
    return value;
  endfunction

  function automatic logic [63:0] output_word(input logic [63:0] value, input bit random);
    logic [63:0] start;
    if (!random || !$isunknown(value))
      return value;
    start = random_bits(256);
    for (int i = 0; i < 64; i++)
      if ($isunknown(value[i]))
        value[i] = start[i];
    return value;
  endfunction

  assign rd_out = output_word(read_word, random_contents);

  function automatic logic [63:0] undefined_word();
    if (!random_contents)
      return 'x;
    random_draws += 1;
    return random_bits(random_draws - 1);
  endfunction

  initial begin
    if ($value$plusargs("mem_init_seed=%d", random_seed)) begin
      random_base = path_seed(random_seed, $sformatf("%m"));
      random_contents = 1'b1;
      $display("%m: store macro, random start contents with seed %0d (+mem_init_seed)", random_seed);
    end
  end

endmodule
