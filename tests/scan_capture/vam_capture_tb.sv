`timescale 1ns/1ps

// an unknown on either side counts as a difference
`define CHECK_POINT(label, observed, wanted) \
  begin \
    boundary_points++; \
    if ($isunknown(observed) || $isunknown(wanted) || (observed) !== (wanted)) begin \
      boundary_wrong++; \
      if ($isunknown(observed) || $isunknown(wanted)) begin \
        boundary_unknown++; \
      end \
      if (boundary_wrong <= REPORTED) begin \
        $display("pattern %0d: %0s differ", pattern, label); \
      end \
    end \
  end

module vam_capture_tb;

  localparam int CHAINS = 8;
  localparam int REPORTED = 20;
  localparam realtime PERIOD = 10.0;

  logic              test_clock = 1'b0;
  logic              reference_clock = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [CHAINS-1:0] reference_scan_out;

  bit [31:0] random_state;
  int        pattern;
  int        boundary_points = 0;
  int        boundary_wrong = 0;
  int        boundary_unknown = 0;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [511:0] random_bits(int width);
    logic [511:0] bits = '0;
    for (int offset = 0; offset < width; offset += 32) begin
      bits[offset +: 32] = random_word();
    end
    return bits;
  endfunction

  `include "capture_sizes.svh"

  logic         loaded [REGISTERS];
  logic         expected [REGISTERS];
  int           chain_of [REGISTERS];
  int           position_of [REGISTERS];
  bit           load_parity [REGISTERS];
  bit           unload_parity [REGISTERS];
  bit           spare [REGISTERS];
  string        name_of [REGISTERS];
  int           length [CHAINS];
  int           first [CHAINS];

  // both netlists, the shared inputs and the tasks that reach inside them
  `include "capture.svh"

  // register table in chain order: index, chain, position, parities, kind, name
  task automatic read_points();
    string table_name;
    string kind;
    string name;
    int table_file;
    int index;
    int chain;
    int position;
    int load;
    int unload;
    int count;
    int previous;

    if (!$value$plusargs("points=%s", table_name)) begin
      $fatal(1, "FAIL no register table given (+points=FILE)");
    end
    table_file = $fopen(table_name, "r");
    if (table_file == 0) begin
      $fatal(1, "FAIL cannot open %0s", table_name);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      first[chain] = -1;
    end
    count = 0;
    previous = 0;
    while ($fscanf(table_file, "%d %d %d %d %d %s %s\n", index, chain, position, load, unload, kind, name) == 7) begin
      if (index != count || chain < previous || chain >= CHAINS || position != length[chain] + 1 ||
          !(kind == "compared" || kind == "spare")) begin
        $fatal(1, "FAIL bad line %0d in %0s", count + 1, table_name);
      end
      if (first[chain] < 0) begin
        first[chain] = index;
      end
      length[chain] = position;
      chain_of[index] = chain;
      position_of[index] = position;
      load_parity[index] = load;
      unload_parity[index] = unload;
      spare[index] = kind == "spare";
      name_of[index] = name;
      previous = chain;
      count++;
    end
    if (!$feof(table_file) || count != REGISTERS) begin
      $fatal(1, "FAIL %0d of %0d registers read from %0s", count, REGISTERS, table_name);
    end
    $fclose(table_file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $fatal(1, "FAIL chain %0d missing from %0s", chain, table_name);
      end
    end
  endtask

  initial begin
    int seed;
    int patterns;
    int shift;
    int index;
    int reported;
    int passed;
    int failed;
    int spares [CHAINS];
    int checked [CHAINS];
    int wrong [CHAINS];
    int unknown [CHAINS];
    int reference_unknown;
    int changed;
    int observed_unknown;
    logic [CHAINS-1:0] stimulus [];
    logic [CHAINS-1:0] observed;
    logic [CHAINS-1:0] sample;
    logic wanted;

    read_points();
    drive_read_words();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("patterns=%d", patterns)) begin
      patterns = 1;
    end
    random_state = 32'h9e37_79b9 ^ seed;
    shift = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shift = length[chain] > shift ? length[chain] : shift;
      spares[chain] = 0;
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
    end
    for (index = 0; index < REGISTERS; index++) begin
      spares[chain_of[index]] += spare[index];
    end
    stimulus = new[shift];
    reported = 0;
    reference_unknown = 0;
    changed = 0;
    observed_unknown = 0;

    // each pattern is shifted in while the previous capture is shifted out
    for (pattern = 0; pattern <= patterns; pattern++) begin
      for (int cycle = 0; cycle < shift; cycle++) begin
        stimulus[cycle] = random_word();
      end

      // inputs and read words stay from the start of the load to the capture;
      // the bus clock gate opens in every other capture
      if (pattern < patterns) begin
        random_inputs();
        bus_in_valid = (seed + pattern) % 2 == 1;
        random_read_words();
      end

      // scan_out before shift edge n holds the register at n from the chain's end
      for (int cycle = 0; cycle < shift; cycle++) begin
        observed = scan_out;
        for (int chain = 0; pattern > 0 && chain < CHAINS; chain++) begin
          if (cycle >= length[chain]) begin
            continue;
          end
          index = first[chain] + length[chain] - 1 - cycle;
          wanted = expected[index] ^ unload_parity[index];
          checked[chain]++;
          if ($isunknown(observed[chain])) begin
            observed_unknown++;
          end
          if ($isunknown(wanted) || $isunknown(observed[chain]) || observed[chain] !== wanted) begin
            wrong[chain]++;
            if ($isunknown(wanted) || $isunknown(observed[chain])) begin
              unknown[chain]++;
            end
            if (reported < REPORTED) begin
              reported++;
              $display("pattern %0d: chain %0d register %0d %0s captured %b, %b expected", pattern - 1, chain,
                       position_of[index], name_of[index], observed[chain] ^ unload_parity[index], expected[index]);
            end
          end
        end
        scan_in = stimulus[cycle];
        #(PERIOD / 2) test_clock = 1'b1;
        #(PERIOD / 2) test_clock = 1'b0;
      end
      if (pattern == patterns) begin
        break;
      end

      // the reference takes the state just shifted in, by register name
      for (index = 0; index < REGISTERS; index++) begin
        sample = stimulus[shift - position_of[index]];
        loaded[index] = sample[chain_of[index]] ^ load_parity[index];
      end
      load_reference();

      // one capture edge on both clock ports of both netlists
      scan_en = 1'b0;
      #(PERIOD / 2);
      check_boundary();
      test_clock = 1'b1;
      reference_clock = 1'b1;
      #(PERIOD / 2);
      test_clock = 1'b0;
      reference_clock = 1'b0;
      read_reference();
      for (index = 0; index < REGISTERS; index++) begin
        reference_unknown += $isunknown(expected[index]);
        changed += expected[index] !== loaded[index];
      end
      scan_en = 1'b1;
      #(PERIOD / 2);
    end

    // one line per chain and one for the ports and macro pins
    passed = 0;
    failed = 0;
    $display("%0d patterns, pattern seed %0d, %0d shift cycles each at %0.0f ns", patterns, seed, shift, PERIOD);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d registers (%0d compared, %0d spare), %0d captured bits checked, %0d wrong (%0d unknown), %0s",
               chain, length[chain], length[chain] - spares[chain], spares[chain], checked[chain], wrong[chain],
               unknown[chain], wrong[chain] == 0 && checked[chain] == patterns * length[chain] ? "pass" : "FAIL");
      if (wrong[chain] == 0 && checked[chain] == patterns * length[chain]) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("outputs and macro inputs: %0d values checked before the capture edge, %0d wrong (%0d unknown), %0s",
             boundary_points, boundary_wrong, boundary_unknown, boundary_wrong == 0 ? "pass" : "FAIL");
    if (boundary_wrong == 0) begin
      passed++;
    end else begin
      failed++;
    end
    $display("expected bits: %0d, %0d of them unlike the bit loaded, %0d unknown", patterns * REGISTERS, changed,
             reference_unknown);
    $display("unknown bits at the scan outputs: %0d", observed_unknown);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "FAIL scan capture");
    end
    $finish;
  end

endmodule
