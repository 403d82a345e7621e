`timescale 1ns/1ps

module vam_scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam realtime PERIOD = 10.0;

  logic              test_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // functional inputs idle and both resets held
  vam dut (
    .clk          (test_clock),
    .axi_clk      (test_clock),
    .rst_n        (1'b0),
    .axi_rst_n    (1'b0),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .host_valid   (1'b0),
    .host_cmd     (40'd0),
    .rel_valid    (1'b0),
    .rel_lba      (32'd0),
    .rel_old      (26'd0),
    .rel_new      (26'd0),
    .rel_tag      (8'd0),
    .seg_valid    (1'b0),
    .seg_id       (12'd0),
    .cpl_ready    (1'b0),
    .vic_ready    (1'b0),
    .miss_ready   (1'b0),
    .wb_ready     (1'b0),
    .rls_valid    (1'b0),
    .rls_kind     (2'd0),
    .rls_tag      (8'd0),
    .rls_old      (26'd0),
    .rls_new      (26'd0),
    .bus_in_valid (1'b0),
    .bus_in_data  (288'd0),
    .axi_awvalid  (1'b0),
    .axi_awaddr   (12'd0),
    .axi_wvalid   (1'b0),
    .axi_wdata    (32'd0),
    .axi_wstrb    (4'd0),
    .axi_bready   (1'b0),
    .axi_arvalid  (1'b0),
    .axi_araddr   (12'd0),
    .axi_rready   (1'b0)
  );

  int length [CHAINS];
  int inverted [CHAINS];

  // chain table, one line per chain: chain, registers, inverters between them
  task automatic read_chains();
    string table_name;
    int table_file;
    int chain;
    int registers;
    int inverters;
    bit seen [CHAINS];

    if (!$value$plusargs("chains=%s", table_name)) begin
      $fatal(1, "FAIL no chain table given (+chains=FILE)");
    end
    table_file = $fopen(table_name, "r");
    if (table_file == 0) begin
      $fatal(1, "FAIL cannot open %0s", table_name);
    end
    while ($fscanf(table_file, "%d %d %d\n", chain, registers, inverters) == 3) begin
      if (chain < 0 || chain >= CHAINS || seen[chain] || registers < 1) begin
        $fatal(1, "FAIL bad line in %0s: %0d %0d %0d", table_name, chain, registers, inverters);
      end
      seen[chain] = 1'b1;
      length[chain] = registers;
      inverted[chain] = (registers + inverters) % 2;
    end
    if (!$feof(table_file)) begin
      $fatal(1, "FAIL unparsed line in %0s", table_name);
    end
    $fclose(table_file);
    for (int index = 0; index < CHAINS; index++) begin
      if (!seen[index]) begin
        $fatal(1, "FAIL chain %0d missing from %0s", index, table_name);
      end
    end
  endtask

  initial begin
    int seed;
    int phase;
    int cycles;
    bit [31:0] random_state;
    logic [CHAINS-1:0] stimulus [];
    logic [CHAINS-1:0] observed;
    logic [CHAINS-1:0] shifted;
    logic expected;
    logic flushed_level [CHAINS];
    int found [CHAINS];
    int checked [CHAINS];
    int wrong [CHAINS];
    int unknown [CHAINS];
    int first_wrong [CHAINS];
    int passed;
    int failed;

    read_chains();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // a pseudo-random pattern, zeros and ones, each phase longer than the
    // longest chain
    phase = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      phase = length[chain] > phase ? length[chain] : phase;
    end
    phase += MARGIN;
    cycles = 3 * phase;
    stimulus = new[cycles];
    random_state = 32'h9e37_79b9 ^ seed;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      case (cycle / phase)
        0: stimulus[cycle] = random_state[CHAINS-1:0];
        1: stimulus[cycle] = '0;
        default: stimulus[cycle] = '1;
      endcase
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      found[chain] = -1;
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      first_wrong[chain] = -1;
    end

    // scan_out before edge n holds the bit shifted in at edge n - length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      observed = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle == 2 * phase) begin
          flushed_level[chain] = observed[chain];
        end
        if (cycle > 2 * phase && found[chain] < 0 && observed[chain] !== flushed_level[chain]) begin
          found[chain] = cycle - 2 * phase;
        end
        if (cycle >= length[chain]) begin
          shifted = stimulus[cycle - length[chain]];
          expected = shifted[chain] ^ (inverted[chain] != 0);
          checked[chain]++;
          if (observed[chain] !== expected) begin
            wrong[chain]++;
            if ($isunknown(observed[chain])) begin
              unknown[chain]++;
            end
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
            end
          end
        end
      end
      scan_in = stimulus[cycle];
      #(PERIOD / 2) test_clock = 1'b1;
      #(PERIOD / 2) test_clock = 1'b0;
    end

    // one line per chain
    passed = 0;
    failed = 0;
    $display("%0d shift cycles at %0.0f ns, pattern seed %0d", cycles, PERIOD, seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && found[chain] == length[chain]) begin
        passed++;
        $display("chain %0d: %0d registers, found %0d, %0s, %0d cycles checked, pass", chain, length[chain],
                 found[chain], inverted[chain] ? "inverted" : "not inverted", checked[chain]);
      end else begin
        failed++;
        $display("chain %0d: %0d registers, found %0d, %0s, %0d cycles checked, %0d wrong (%0d unknown) from cycle %0d, FAIL",
                 chain, length[chain], found[chain], inverted[chain] ? "inverted" : "not inverted", checked[chain],
                 wrong[chain], unknown[chain], first_wrong[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "FAIL scan shift");
    end
    $finish;
  end

endmodule
