// Scan shift through every chain of the routed netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAXIMUM_CYCLES = 4096;
  localparam int PERIOD_NS = 40;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  tarawera_ecr dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .apb_clk      (apb_clk),
    .apb_rst_n    (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rx_valid     (1'b0),
    .rx_data      ('0),
    .tx_valid     (),
    .tx_data      (),
    .fw_in_valid  (1'b0),
    .fw_in        ('0),
    .fw_out_valid (),
    .fw_out       (),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    ('0),
    .apb_pwdata   ('0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  ()
  );

  // Both clocks in shift
  // The two clocks run in phase, which is safe because no chain mixes them.
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) apb_clk = ~apb_clk;

  int length [CHAINS];
  logic [CHAINS-1:0] pattern [MAXIMUM_CYCLES];
  logic [CHAINS-1:0] response [MAXIMUM_CYCLES];
  logic [31:0] random_state = 32'h2545f491;

  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Mismatches of one chain's response against the pattern delayed by its length
  function automatic int mismatches(int chain, int delay, int cycles, output int first);
    int count = 0;
    first = -1;
    for (int cycle = delay - 1; cycle < cycles; cycle++) begin
      if (response[cycle][chain] !== pattern[cycle - delay + 1][chain]) begin
        if (count == 0) begin
          first = cycle;
        end
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int longest;
    int cycles;
    int passed;
    int failed;

    longest = 0;
    passed = 0;
    failed = 0;

    // Chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        length[chain] = 0;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = 2 * longest + 64;
    if (cycles > MAXIMUM_CYCLES) begin
      $fatal(1, "chains of %0d flops are longer than the bench can shift", longest);
    end

    // Pattern and shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      random_state = next_random(random_state);
      pattern[cycle] = random_state[CHAINS-1:0];
    end
    scan_in = pattern[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      response[cycle] = scan_out;
      scan_in = pattern[(cycle + 1) % cycles];
    end

    // One line a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first;
      int count;
      int compared;
      if (length[chain] < 1) begin
        $display("chain %2d: no length given, FAIL", chain);
        failed++;
        continue;
      end
      compared = cycles - length[chain] + 1;
      count = mismatches(chain, length[chain], cycles, first);
      if (count == 0) begin
        $display("chain %2d: %4d flops, %4d bits compared, pass", chain, length[chain], compared);
        passed++;
      end else begin
        int seen;
        int ignored;
        seen = 0;
        for (int delay = 1; delay <= longest + 32 && seen == 0; delay++) begin
          if (mismatches(chain, delay, cycles, ignored) == 0) begin
            seen = delay;
          end
        end
        $display("chain %2d: %4d flops, %4d bits compared, %0d mismatches from cycle %0d, shifts as %0s, FAIL",
                 chain, length[chain], compared, count, first,
                 seen > 0 ? $sformatf("%0d flops", seen) : "no chain");
        failed++;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
