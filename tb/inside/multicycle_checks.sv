// Two-cycle reads of the 512-word memories against their access schedule
`timescale 1ns / 1ps

// Placed inside inside_tb, where the name bench resolves upwards.
module multicycle_checks;

  localparam int MEMORIES = 4;
  localparam string MEMORY_NAMES [MEMORIES] = '{"u_cor_sram0", "u_cor_sram1", "u_cap_sram0", "u_cap_sram1"};
  localparam string REGISTER_NAMES [MEMORIES] = '{"delayed0", "delayed1", "captured0", "captured1"};

  // checks, for the failure counts
  localparam int CHECK_SCHEDULE = 0;
  localparam int CHECK_VALUES = 1;
  localparam int CHECKS = 2;
  localparam string CHECK_NAMES [CHECKS] = '{"two-cycle read schedule", "two-cycle read data"};

  logic core_rst_n;

  assign core_rst_n = bench.dut.u_capture.rst_n;

  // Macro ports and load enables
  logic [MEMORIES-1:0] enable;
  logic [MEMORIES-1:0] write;
  logic [MEMORIES-1:0] load;
  logic [63:0]         read_data [MEMORIES];
  logic [63:0]         held [MEMORIES];

  assign enable = {bench.dut.u_capture.u_cap_sram1.enable, bench.dut.u_capture.u_cap_sram0.enable,
                   bench.dut.u_freq_loop.u_cor_sram1.enable, bench.dut.u_freq_loop.u_cor_sram0.enable};
  assign write = {bench.dut.u_capture.u_cap_sram1.write, bench.dut.u_capture.u_cap_sram0.write,
                  bench.dut.u_freq_loop.u_cor_sram1.write, bench.dut.u_freq_loop.u_cor_sram0.write};
  assign load = {bench.dut.u_capture.read_due1, bench.dut.u_capture.read_due0,
                 bench.dut.u_freq_loop.delayed_load, bench.dut.u_freq_loop.delayed_load};

  assign read_data[0] = {32'd0, bench.dut.u_freq_loop.u_cor_sram0.read_data};
  assign read_data[1] = {32'd0, bench.dut.u_freq_loop.u_cor_sram1.read_data};
  assign read_data[2] = bench.dut.u_capture.u_cap_sram0.read_data;
  assign read_data[3] = bench.dut.u_capture.u_cap_sram1.read_data;

  assign held[0] = {32'd0, bench.dut.u_freq_loop.delayed0};
  assign held[1] = {32'd0, bench.dut.u_freq_loop.delayed1};
  assign held[2] = bench.dut.u_capture.captured0;
  assign held[3] = bench.dut.u_capture.captured1;

  // Host read seam
  logic [3:0] slot;
  logic       capture_busy;
  logic       host_request;

  assign slot = bench.dut.u_capture.slot;
  assign capture_busy = bench.dut.u_capture.busy;
  assign host_request = bench.dut.u_capture.read_request || bench.dut.u_capture.read_waiting;

  // Counts
  longint cycle;
  longint reads [MEMORIES];
  longint reads_in_slot [MEMORIES][16];
  longint host_reads_busy;
  longint host_requests_slot0;
  longint compared_cycles;
  int check_failures [CHECKS];
  real check_last_ns [CHECKS];

  initial begin
    cycle = 0;
    host_reads_busy = 0;
    host_requests_slot0 = 0;
    compared_cycles = 0;
    for (int m = 0; m < MEMORIES; m++) begin
      reads[m] = 0;
      for (int s = 0; s < 16; s++) begin
        reads_in_slot[m][s] = 0;
      end
    end
    for (int check = 0; check < CHECKS; check++) begin
      check_failures[check] = 0;
      check_last_ns[check] = 0.0;
    end
  end

  function automatic void read_fail(input int check, input string message);
    check_failures[check] = check_failures[check] + 1;
    check_last_ns[check] = $realtime;
    bench.fail(message);
  endfunction

  // Schedule at each edge
  // Bit 0 of each history stands for the edge before this one. The data of a
  // read is due two edges after it, no access may come at the edge between,
  // and the register may load at no other edge.
  logic [1:0] read_history [MEMORIES];
  logic [1:0] access_history [MEMORIES];
  logic [63:0] read_word [MEMORIES];
  logic [63:0] shadow [MEMORIES];

  always @(posedge bench.clk or negedge core_rst_n) begin
    logic read;

    if (core_rst_n !== 1'b1) begin
      for (int m = 0; m < MEMORIES; m++) begin
        read_history[m] <= '0;
        access_history[m] <= '0;
        read_word[m] <= '0;
        shadow[m] <= '0;
      end
    end else begin
      for (int m = 0; m < MEMORIES; m++) begin
        if ($isunknown({enable[m], write[m], load[m]})) begin
          read_fail(CHECK_SCHEDULE, $sformatf("%s enable, write or %s load unknown at cycle %0d",
                                              MEMORY_NAMES[m], REGISTER_NAMES[m], cycle));
        end
        read = enable[m] && !write[m];

        if (read_history[m][1] && access_history[m][0]) begin
          read_fail(CHECK_SCHEDULE, $sformatf("%s accessed at cycle %0d, between its read and %s",
                                              MEMORY_NAMES[m], cycle - 1, REGISTER_NAMES[m]));
        end
        if (read_history[m][1] && !load[m]) begin
          read_fail(CHECK_SCHEDULE, $sformatf("%s read at cycle %0d, but %s does not load two cycles later",
                                              MEMORY_NAMES[m], cycle - 2, REGISTER_NAMES[m]));
        end
        if (load[m] && !read_history[m][1]) begin
          read_fail(CHECK_SCHEDULE, $sformatf("%s loads at cycle %0d without a read of %s two cycles before",
                                              REGISTER_NAMES[m], cycle, MEMORY_NAMES[m]));
        end

        if (read) begin
          reads[m] = reads[m] + 1;
          reads_in_slot[m][slot] = reads_in_slot[m][slot] + 1;
        end

        // The word of a read is on the macro's output from the edge after it.
        if (read_history[m][0]) begin
          read_word[m] <= read_data[m];
        end
        if (read_history[m][1]) begin
          shadow[m] <= read_word[m];
        end

        read_history[m] <= {read_history[m][0], read};
        access_history[m] <= {access_history[m][0], enable[m]};
      end

      if (capture_busy && |(enable[3:2] & ~write[3:2])) begin
        host_reads_busy = host_reads_busy + 1;
      end
      if (capture_busy && host_request && slot == 4'd0) begin
        host_requests_slot0 = host_requests_slot0 + 1;
      end
    end
    cycle = cycle + 1;
  end

  // Each register against its shadow, on the falling edge where both have settled
  always @(negedge bench.clk) begin
    if (core_rst_n === 1'b1) begin
      compared_cycles = compared_cycles + 1;
      for (int m = 0; m < MEMORIES; m++) begin
        if (held[m] !== shadow[m]) begin
          read_fail(CHECK_VALUES, $sformatf("%s is %0h at cycle %0d, the read two cycles before gave %0h",
                                            REGISTER_NAMES[m], held[m], cycle, shadow[m]));
        end
      end
    end
  end

  // The runs that pass 512 samples must have read the correlator memories,
  // and host_slots must also have read both capture memories while capturing
  // and met the slot before a capture write, or the check has shown nothing.
  final begin
    string run;
    logic correlator_run;
    logic host_run;

    if (!$value$plusargs("test=%s", run)) begin
      run = "";
    end
    correlator_run = run inside {"workload", "impulse_lags", "host_slots"};
    host_run = run == "host_slots";
    for (int m = 0; m < MEMORIES; m++) begin
      $display("two-cycle reads of %s: %0d, in slots 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", MEMORY_NAMES[m],
               reads[m], reads_in_slot[m][0], reads_in_slot[m][1], reads_in_slot[m][2], reads_in_slot[m][3],
               reads_in_slot[m][4], reads_in_slot[m][5], reads_in_slot[m][6], reads_in_slot[m][7]);
    end
    $display("two-cycle host reads: %0d while capturing, %0d requests met slot 0 while capturing, %0d cycles compared",
             host_reads_busy, host_requests_slot0, compared_cycles);
    if (correlator_run && (reads[0] == 0 || reads[1] == 0)) begin
      $display("BENCH FAIL inside: %s never read the correlator memories", run);
    end
    if (host_run && (reads[2] == 0 || reads[3] == 0 || host_reads_busy == 0 || host_requests_slot0 == 0)) begin
      $display("BENCH FAIL inside: host_slots did not read both capture memories while capturing and hold a read back in slot 0");
    end
    for (int check = 0; check < CHECKS; check++) begin
      $display("inside check %s: %0d failures, the last at %0.1f ns", CHECK_NAMES[check], check_failures[check],
               check_last_ns[check]);
    end
  end

endmodule
