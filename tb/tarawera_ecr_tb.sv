// Self-checking top-level testbench of tarawera_ecr
`timescale 1ns / 1ps

module tarawera_ecr_tb;

  // bench sizes
  localparam int STIMULUS_DEPTH = 131072;
  localparam int EXPECT_DEPTH = 131072;
  localparam int SAMPLE_DEPTH = 131072;
  localparam int SECTION_DEPTH = 16;
  localparam int REPORT_LIMIT = 20;

  // port rules
  localparam int LATENCY = 6;
  localparam int LATENCY_LIMIT = 16;
  localparam int SPACING = 8;
  localparam real RESET_NS = 200.0;
  localparam real APB_PERIOD_NS = 20.0;
  localparam real APB_PHASE_NS = 6.7;
  localparam int APB_TIMEOUT = 64;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STEP = 12'h00C;
  localparam logic [11:0] ADDR_DELAY = 12'h010;
  localparam logic [11:0] ADDR_GAIN = 12'h014;
  localparam logic [11:0] ADDR_SYMLEN = 12'h018;
  localparam logic [11:0] ADDR_LOOP = 12'h01C;
  localparam logic [11:0] ADDR_THRESH = 12'h020;
  localparam logic [11:0] ADDR_STATUS = 12'h024;
  localparam logic [11:0] ADDR_FREQ = 12'h028;
  localparam logic [11:0] ADDR_INTEG = 12'h02C;
  localparam logic [11:0] ADDR_TAP_INDEX = 12'h030;
  localparam logic [11:0] ADDR_TAP_WI = 12'h034;
  localparam logic [11:0] ADDR_TAP_WQ = 12'h038;
  localparam logic [11:0] ADDR_TAP_CMD = 12'h03C;
  localparam logic [11:0] ADDR_TAP_RI = 12'h040;
  localparam logic [11:0] ADDR_TAP_RQ = 12'h044;
  localparam logic [11:0] ADDR_CAP_CTRL = 12'h048;
  localparam logic [11:0] ADDR_CAP_ADDR = 12'h04C;
  localparam logic [11:0] ADDR_CAP_LO = 12'h050;
  localparam logic [11:0] ADDR_CAP_HI = 12'h054;
  localparam logic [11:0] ADDR_TX_CLIP = 12'h058;

  // ECO 2 raises the revision byte of ID from 0x01 to 0x02. The first access
  // after every reset and the taps case's reads of ID expect 0x45435202 for
  // that reason, where release 2.1 reads 0x45435201.
  localparam logic [31:0] ID_VALUE = 32'h4543_5202;

  // STATUS bits of the frequency loop
  localparam logic [31:0] STATUS_LOOP_HOLD = 32'h10;
  localparam logic [31:0] STATUS_SRC = 32'h20;
  localparam logic [31:0] STATUS_HOLD_SEEN = 32'h40;

  // symbols searched for a clear that meets an update point
  localparam int HOLD_SYMBOLS = 10;

  // transmit clip counters
  localparam int CLIP_LIMIT = 65535;
  localparam int CLIP_SEARCH = 64;
  localparam int STOP_POINTS = 4;
  localparam int STOP_LENGTH [STOP_POINTS] = '{65533, 65535, 65538, 65542};

  // 1500 - j1200 on a branch clips at any phase of the NCO with GAIN at its
  // largest, and zero gives zero with the taps frozen at zero.
  localparam logic [23:0] CLIP_PART = {12'hB50, 12'h5DC};

  // writable registers, their reset values and a second value
  localparam int WRITABLE = 11;
  localparam logic [11:0] WRITABLE_ADDRESS [WRITABLE] = '{
    ADDR_CTRL, ADDR_STEP, ADDR_DELAY, ADDR_GAIN, ADDR_SYMLEN, ADDR_LOOP,
    ADDR_THRESH, ADDR_TAP_INDEX, ADDR_TAP_WI, ADDR_TAP_WQ, ADDR_CAP_ADDR};
  localparam logic [31:0] WRITABLE_RESET [WRITABLE] = '{
    32'h1, 32'h8, 32'h0, 32'd4096, 32'd548, 32'h203,
    32'h1, 32'h0, 32'h0, 32'h0, 32'h0};
  localparam logic [31:0] WRITABLE_OTHER [WRITABLE] = '{
    32'h2, 32'h5, 32'h33, 32'h1357, 32'h155, 32'hA05,
    32'h12_3456, 32'h0B, 32'h65_4321, 32'h0F_EDCB, 32'h2A5};

  // registers that leave the transmit samples alone
  localparam int HARMLESS = 6;
  localparam int HARMLESS_INDEX [HARMLESS] = '{5, 6, 7, 8, 9, 10};

  // ports
  logic clk;
  logic rst_n;
  logic rx_valid;
  logic [47:0] rx_data;
  wire tx_valid;
  wire [55:0] tx_data;
  logic fw_in_valid;
  logic [31:0] fw_in;
  wire fw_out_valid;
  wire [31:0] fw_out;
  logic apb_clk;
  logic apb_rst_n;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  tarawera_ecr dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .tx_valid(tx_valid),
    .tx_data(tx_data),
    .fw_in_valid(fw_in_valid),
    .fw_in(fw_in),
    .fw_out_valid(fw_out_valid),
    .fw_out(fw_out),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name;
  int failures;
  real period_ns;
  longint cycle;
  longint apb_cycle;
  logic [63:0] junk_state;
  logic x_inputs;
  logic monitor_armed;
  logic apb_armed;
  logic case_mode;
  logic junk_between_beats;
  string case_folder;

  // clocks
  initial begin
    period_ns = 8.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // apb_clk rises 6.7 ns after time 0, so its edges never meet those of clk
  initial begin
    apb_clk = 1'b0;
    #(APB_PHASE_NS);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge apb_clk) apb_cycle <= apb_cycle + 1;

  // reporting
  function automatic void fail(input string message);
    failures = failures + 1;
    if (failures <= REPORT_LIMIT)
      $display("BENCH FAIL %s: %s", test_name, message);
    if (failures == REPORT_LIMIT + 1)
      $display("further failures are counted but not printed");
  endfunction

  task automatic finish_bench();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    end
    $finish;
  endtask

  task automatic watchdog(input real limit_ns);
    #(limit_ns);
    fail($sformatf("watchdog expired at %0.1f ns", $realtime));
    finish_bench();
  endtask

  // splitmix64, so every simulator sees the same values
  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] junk();
    junk_state = mix(junk_state);
    if (x_inputs) begin
      return 'x;
    end
    return junk_state;
  endfunction

  function automatic real edge_ns(input longint edge_number);
    return period_ns * (real'(edge_number) + 0.5);
  endfunction

  // core side record, cleared by every core reset
  longint core_ready_cycle;
  logic core_accepted_any;
  longint last_accept_cycle;
  int sample_count;
  int departed_count;
  int dropped_beats;
  int fw_pulses;
  logic [31:0] last_fw_word;
  longint last_fw_cycle;
  longint measured_latency;
  longint arrival_cycle [SAMPLE_DEPTH];
  longint departure_cycle [SAMPLE_DEPTH];
  logic [47:0] sample_data [SAMPLE_DEPTH];
  logic [55:0] output_data [SAMPLE_DEPTH];

  // expected results of a case
  logic [127:0] stimulus [STIMULUS_DEPTH];
  logic [55:0] expected_tx [EXPECT_DEPTH];
  logic [31:0] expected_fw [EXPECT_DEPTH];
  int expected_tx_count;
  int expected_fw_count;

  // entries of a case used up before its last core reset
  int case_tx_base;
  int case_fw_base;

  function automatic void compare_tx(input int sample);
    if (sample >= expected_tx_count) begin
      fail($sformatf("tx beat of sample %0d at cycle %0d has no expected entry left (%0d entries)",
                     sample, cycle, expected_tx_count));
    end else if (tx_data !== expected_tx[sample + 1]) begin
      fail($sformatf("tx entry %0d (cycle %0d): expected %014h, got %014h",
                     sample, cycle, expected_tx[sample + 1], tx_data));
    end
  endfunction

  function automatic void compare_fw(input int pulse);
    if (pulse >= expected_fw_count) begin
      fail($sformatf("fw_out pulse %0d at cycle %0d has no expected entry left (%0d entries)",
                     pulse, cycle, expected_fw_count));
    end else if (fw_out !== expected_fw[pulse + 1]) begin
      fail($sformatf("fw entry %0d (cycle %0d): expected %08h, got %08h",
                     pulse, cycle, expected_fw[pulse + 1], fw_out));
    end
  endfunction

  function automatic void record_beat();
    if (sample_count >= SAMPLE_DEPTH) begin
      fail("more samples than the bench can record");
      return;
    end
    arrival_cycle[sample_count] = cycle;
    sample_data[sample_count] = rx_data;
    sample_count = sample_count + 1;
    core_accepted_any = 1'b1;
    last_accept_cycle = cycle;
  endfunction

  function automatic void record_departure();
    longint latency;
    int sample;
    if (departed_count >= sample_count) begin
      fail($sformatf("tx_valid at cycle %0d with no accepted sample waiting", cycle));
      return;
    end
    sample = departed_count;
    latency = cycle - arrival_cycle[sample];
    if (measured_latency < 0) begin
      measured_latency = latency;
    end else if (latency != measured_latency) begin
      fail($sformatf("sample %0d left after %0d cycles, earlier samples after %0d",
                     sample, latency, measured_latency));
    end
    if (latency != LATENCY) begin
      fail($sformatf("sample %0d accepted at cycle %0d left at cycle %0d, expected %0d cycles later",
                     sample, arrival_cycle[sample], cycle, LATENCY));
    end
    departure_cycle[sample] = cycle;
    output_data[sample] = tx_data;
    if (case_mode) begin
      compare_tx(case_tx_base + sample);
    end
    departed_count = departed_count + 1;
  endfunction

  // core side monitor
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      core_ready_cycle = cycle + 3;
    end

    if (monitor_armed) begin
      if ($isunknown(tx_valid) || $isunknown(fw_out_valid)) begin
        fail($sformatf("tx_valid %b or fw_out_valid %b unknown at cycle %0d",
                       tx_valid, fw_out_valid, cycle));
      end

      if (rst_n !== 1'b1) begin
        if (tx_valid === 1'b1) begin
          fail($sformatf("tx_valid high at cycle %0d during the core reset", cycle));
        end
        if (fw_out_valid === 1'b1) begin
          fail($sformatf("fw_out_valid high at cycle %0d during the core reset", cycle));
        end
        core_accepted_any = 1'b0;
        sample_count = 0;
        departed_count = 0;
        dropped_beats = 0;
        fw_pulses = 0;
      end else begin
        if (rx_valid === 1'b1 && cycle >= core_ready_cycle) begin
          if (!core_accepted_any || cycle - last_accept_cycle >= SPACING) begin
            record_beat();
          end else begin
            dropped_beats = dropped_beats + 1;
          end
        end

        if (tx_valid === 1'b1) begin
          record_departure();
        end else if (departed_count < sample_count
                     && cycle - arrival_cycle[departed_count] > LATENCY_LIMIT) begin
          fail($sformatf("no tx beat for sample %0d accepted at cycle %0d",
                         departed_count, arrival_cycle[departed_count]));
          departed_count = departed_count + 1;
        end

        if (fw_out_valid === 1'b1) begin
          if (case_mode) begin
            compare_fw(case_fw_base + fw_pulses);
          end
          last_fw_word = fw_out;
          last_fw_cycle = cycle;
          fw_pulses = fw_pulses + 1;
        end
      end
    end
  end

  // APB side monitor
  logic response_ready;
  logic response_error;
  logic [31:0] response_data;
  longint response_edge;

  always @(posedge apb_clk) begin
    if (apb_armed && ($isunknown(apb_pready) || $isunknown(apb_pslverr))) begin
      fail($sformatf("apb_pready %b or apb_pslverr %b unknown at %0.1f ns",
                     apb_pready, apb_pslverr, $realtime));
    end
    response_ready = apb_pready;
    response_error = apb_pslverr;
    response_data = apb_prdata;
    response_edge = apb_cycle;
  end

  // APB master, driving on falling edges of apb_clk
  real transfer_setup_ns;
  longint transfer_end_edge;

  // Called at a falling edge of apb_clk, returns at the falling edge that follows the
  // rising edge which completed the transfer.
  task automatic apb_transfer(input logic write, input logic [11:0] address,
                              input logic [31:0] write_data, output logic [31:0] read_data,
                              output logic error, output int wait_states);
    logic [63:0] filler;
    filler = junk();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : filler[31:0];
    transfer_setup_ns = $realtime;

    @(negedge apb_clk);
    apb_penable = 1'b1;

    wait_states = 0;
    forever begin
      @(negedge apb_clk);
      if (response_ready === 1'b1) break;
      wait_states = wait_states + 1;
      if (wait_states > APB_TIMEOUT) break;
    end
    transfer_end_edge = response_edge;
    read_data = response_data;
    error = response_error;
    if (wait_states > APB_TIMEOUT) begin
      fail($sformatf("%s of %03h started at %0.1f ns hangs", write ? "write" : "read",
                     address, transfer_setup_ns));
      error = 1'b1;
    end else if ($isunknown(response_error)) begin
      fail($sformatf("apb_pslverr unknown at the end of the transfer to %03h", address));
      error = 1'b1;
    end

    filler = junk();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = filler[43:32];
    apb_pwdata = filler[31:0];
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    int wait_states;
    @(negedge apb_clk);
    apb_transfer(1'b1, address, data, read_data, error, wait_states);
    if (error) begin
      fail($sformatf("write of %08h to %03h at %0.1f ns ended with pslverr",
                     data, address, transfer_setup_ns));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    int wait_states;
    @(negedge apb_clk);
    apb_transfer(1'b0, address, 32'h0, data, error, wait_states);
    if (error) begin
      fail($sformatf("read of %03h at %0.1f ns ended with pslverr", address, transfer_setup_ns));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask,
                            input logic [31:0] expected, input string where);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %03h expected %08h (mask %08h), got %08h",
                     where, address, expected, mask, data));
    end
  endtask

  // resets
  real reset_assert_ns;
  longint reset_assert_edge;
  int reset_pulses;

  task automatic pulse_reset(input int which);
    if (which[0]) rst_n = 1'b0;
    if (which[1]) apb_rst_n = 1'b0;
    reset_assert_ns = $realtime;
    reset_assert_edge = apb_cycle;
    reset_pulses = reset_pulses + 1;
    #(RESET_NS);
    if (which[0]) rst_n = 1'b1;
    if (which[1]) apb_rst_n = 1'b1;
  endtask

  // From a reset release, waits out the synchronisers: two clk edges for the core reset
  // and two apb_clk edges for its copy on the APB side, or two apb_clk edges for the APB
  // reset alone. Returns in the first apb_clk cycle in which the bridge must answer normally.
  task automatic wait_bridge_ready(input int which);
    if (which[0]) begin
      repeat (2) @(posedge clk);
    end
    repeat (2) @(posedge apb_clk);
    @(negedge apb_clk);
  endtask

  task automatic first_access(input string where);
    logic [31:0] data;
    logic error;
    int wait_states;
    apb_transfer(1'b0, ADDR_ID, 32'h0, data, error, wait_states);
    if (error || data !== ID_VALUE) begin
      fail($sformatf("first access after %s: ID read gave %08h, pslverr %b", where, data, error));
    end
  endtask

  // Outputs are judged from the second edge of each clock in reset. A flop whose reset
  // net starts low in a random start state sees no reset event before its clock.
  task automatic power_on();
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #1.0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    reset_assert_ns = $realtime;
    fork
      begin
        repeat (2) @(posedge clk);
        monitor_armed = 1'b1;
      end
      begin
        repeat (2) @(posedge apb_clk);
        apb_armed = 1'b1;
      end
    join
    #(reset_assert_ns + RESET_NS - $realtime);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
  endtask

  // case driver
  longint last_rx_cycle;
  longint earliest_cycle;
  longint driven_accept_cycle;
  int driven_samples;
  int section_count;
  int section_start [SECTION_DEPTH];
  int section_end [SECTION_DEPTH];
  int sustained_start;
  int sustained_end;

  // Inputs change on the falling edge of clk. There, cycle holds the number of the
  // rising edge that will sample them.
  task automatic clock_step();
    logic [63:0] filler;
    @(negedge clk);
    filler = junk();
    rx_valid = 1'b0;
    fw_in_valid = 1'b0;
    if (junk_between_beats) begin
      rx_data = filler[47:0];
      fw_in = filler[63:32];
    end
  endtask

  task automatic wait_cycle(input longint edge_number);
    while (cycle < edge_number) begin
      clock_step();
    end
  endtask

  task automatic close_section();
    if (section_count > 0 && section_end[section_count - 1] < 0) begin
      section_end[section_count - 1] = driven_samples;
    end
    if (sustained_start >= 0 && sustained_end < 0) begin
      sustained_end = driven_samples;
    end
  endtask

  task automatic run_case();
    logic [127:0] entry;
    logic [7:0] op;
    logic [23:0] arg0;
    logic [31:0] arg1;
    logic [63:0] data;
    logic [31:0] read_data;
    logic error;
    int wait_states;
    longint target;
    int index;
    bit done;

    clock_step();
    last_rx_cycle = cycle;
    earliest_cycle = cycle + SPACING;
    driven_samples = 0;
    driven_accept_cycle = 0;
    section_count = 0;
    sustained_start = -1;
    sustained_end = -1;
    done = 0;
    index = 0;

    while (!done) begin
      if (index >= STIMULUS_DEPTH) begin
        fail("stimulus has no end entry");
        break;
      end
      entry = stimulus[index];
      op = entry[127:120];
      arg0 = entry[119:96];
      arg1 = entry[95:64];
      data = entry[63:0];

      case (op)
        8'h01, 8'h02: begin
          wait_cycle(last_rx_cycle + 48);
          @(negedge apb_clk);
          apb_transfer(op == 8'h01, arg0[11:0], data[31:0], read_data, error, wait_states);
          if (error) begin
            fail($sformatf("stimulus entry %0d: %s of %03h ended with pslverr", index,
                           op == 8'h01 ? "write" : "read", arg0[11:0]));
          end else if (op == 8'h02 && (read_data & arg1) !== (data[31:0] & arg1)) begin
            fail($sformatf("stimulus entry %0d: read of %03h expected %08h (mask %08h), got %08h",
                           index, arg0[11:0], data[31:0], arg1, read_data));
          end
          clock_step();
          earliest_cycle = cycle + SPACING;
        end

        8'h03: begin
          target = last_rx_cycle + arg1;
          if (target < earliest_cycle) target = earliest_cycle;
          if (target <= cycle) target = cycle + 1;
          wait_cycle(target);
          rx_valid = 1'b1;
          rx_data = data[47:0];
          last_rx_cycle = target;
          if (driven_samples == 0 || target - driven_accept_cycle >= SPACING) begin
            driven_samples = driven_samples + 1;
            driven_accept_cycle = target;
          end
        end

        8'h04: begin
          wait_cycle(last_rx_cycle + 4);
          fw_in_valid = 1'b1;
          fw_in = arg1;
        end

        8'h05: begin
          repeat (arg1) clock_step();
          earliest_cycle = cycle + SPACING;
        end

        8'h06: begin
          $display("mark %0d at cycle %0d, before sample %0d", arg1, cycle, driven_samples);
          close_section();
          if (arg1 == 1 && section_count < SECTION_DEPTH) begin
            section_start[section_count] = driven_samples;
            section_end[section_count] = -1;
            section_count = section_count + 1;
          end
          if (arg1 == 2 && sustained_start < 0) begin
            sustained_start = driven_samples;
          end
        end

        8'h07: begin
          wait_cycle(last_rx_cycle + 48);
          if (arg1[0]) begin
            case_tx_base = case_tx_base + departed_count;
            case_fw_base = case_fw_base + fw_pulses;
          end
          @(negedge apb_clk);
          pulse_reset(int'(arg1[1:0]));
          wait_bridge_ready(int'(arg1[1:0]));
          clock_step();
          earliest_cycle = cycle + SPACING;
        end

        8'hFF: begin
          done = 1;
        end

        default: begin
          fail($sformatf("stimulus entry %0d has unknown op %02h", index, op));
          done = 1;
        end
      endcase
      index = index + 1;
    end

    repeat (64) clock_step();
    close_section();

    if (case_tx_base + departed_count < expected_tx_count) begin
      fail($sformatf("%0d of %0d expected tx entries never arrived",
                     expected_tx_count - case_tx_base - departed_count, expected_tx_count));
    end
    if (case_fw_base + fw_pulses < expected_fw_count) begin
      fail($sformatf("%0d of %0d expected fw entries never arrived",
                     expected_fw_count - case_fw_base - fw_pulses, expected_fw_count));
    end
    $display("%0d stimulus entries, %0d samples accepted, %0d dropped, %0d tx beats, %0d fw pulses",
             index, sample_count, dropped_beats, departed_count, fw_pulses);
  endtask

  task automatic load_case(input string name);
    logic [7:0] op;
    longint budget;
    $readmemh({case_folder, "/", name, ".stim.hex"}, stimulus);
    $readmemh({case_folder, "/", name, ".tx.hex"}, expected_tx);
    $readmemh({case_folder, "/", name, ".fw.hex"}, expected_fw);
    if (stimulus[0][127:120] == 8'h00 || $isunknown(stimulus[0])) begin
      fail($sformatf("%s/%s.stim.hex is missing or empty", case_folder, name));
    end
    expected_tx_count = int'(expected_tx[0]);
    expected_fw_count = int'(expected_fw[0]);
    if ($isunknown(expected_tx[0]) || expected_tx_count >= EXPECT_DEPTH) begin
      fail($sformatf("tx count %h is unreadable or too large", expected_tx[0]));
      expected_tx_count = 0;
    end
    if ($isunknown(expected_fw[0]) || expected_fw_count >= EXPECT_DEPTH) begin
      fail($sformatf("fw count %h is unreadable or too large", expected_fw[0]));
      expected_fw_count = 0;
    end

    // watchdog from the stimulus itself
    budget = 20000;
    for (int index = 0; index < STIMULUS_DEPTH; index++) begin
      op = stimulus[index][127:120];
      if (op == 8'hFF || $isunknown(op)) break;
      if (op == 8'h03) budget = budget + SPACING + longint'(stimulus[index][95:64]);
      if (op == 8'h05) budget = budget + longint'(stimulus[index][95:64]);
      if (op == 8'h01 || op == 8'h02) budget = budget + 400;
      if (op == 8'h07) budget = budget + 400;
    end
    fork
      watchdog(RESET_NS + real'(budget) * period_ns);
    join_none
    $display("case %s: %0d tx entries, %0d fw entries", name, expected_tx_count, expected_fw_count);
  endtask

  // figures of the workload
  task automatic report_figures();
    int run_start;
    int best_start;
    int best_length;
    int first;
    int last;
    int worst;
    int impulse;
    int cancelled;
    longint reach;
    real cycles_per_sample;

    $display("FIGURE latency_cycles %0d", measured_latency);

    // latency by spacing from the previous sample, the last group for longer gaps
    for (int spacing = SPACING; spacing <= SPACING + 2; spacing++) begin
      longint lowest;
      longint highest;
      int count;
      lowest = -1;
      highest = -1;
      count = 0;
      for (int n = 1; n < departed_count; n++) begin
        longint gap;
        longint latency;
        gap = arrival_cycle[n] - arrival_cycle[n - 1];
        latency = departure_cycle[n] - arrival_cycle[n];
        if (gap == spacing || (spacing == SPACING + 2 && gap > spacing)) begin
          if (count == 0 || latency < lowest) lowest = latency;
          if (count == 0 || latency > highest) highest = latency;
          count = count + 1;
        end
      end
      if (spacing == SPACING + 2) begin
        $display("latency at spacing %0d or more: %0d to %0d cycles over %0d samples",
                 spacing, lowest, highest, count);
      end else begin
        $display("latency at spacing %0d: %0d to %0d cycles over %0d samples",
                 spacing, lowest, highest, count);
      end
    end

    // the marked section, else the longest run at 8-cycle spacing
    best_start = 0;
    best_length = 0;
    run_start = 0;
    if (sustained_start >= 0) begin
      best_start = sustained_start;
      best_length = (sustained_end < departed_count ? sustained_end : departed_count) - sustained_start;
    end else begin
      for (int n = 1; n <= departed_count; n++) begin
        if (n == departed_count || arrival_cycle[n] - arrival_cycle[n - 1] != SPACING) begin
          if (n - run_start > best_length) begin
            best_start = run_start;
            best_length = n - run_start;
          end
          run_start = n;
        end
      end
    end
    if (best_length < 2) begin
      fail("no sustained section at full rate");
    end else begin
      first = best_start;
      last = best_start + best_length - 1;
      cycles_per_sample = real'(departure_cycle[last] - departure_cycle[first]) / real'(last - first);
      $display("sustained section: samples %0d to %0d", first, last);
      $display("FIGURE cycles_per_sample %0.3f", cycles_per_sample);
      $display("FIGURE sustained_start_ns %0.1f", edge_ns(arrival_cycle[first]));
      $display("FIGURE sustained_end_ns %0.1f", edge_ns(departure_cycle[last]));
    end

    worst = -1;
    for (int section = 0; section < section_count; section++) begin
      impulse = -1;
      cancelled = -1;
      for (int n = section_start[section]; n < section_end[section] && n < departed_count; n++) begin
        if (impulse < 0 && sample_data[n] != 0) begin
          impulse = n;
        end else if (impulse >= 0 && output_data[n] != 0) begin
          cancelled = n;
          break;
        end
      end
      if (impulse < 0 || cancelled < 0) begin
        fail($sformatf("impulse-timing section %0d (samples %0d to %0d) has no impulse and response",
                       section, section_start[section], section_end[section]));
      end else begin
        reach = arrival_cycle[cancelled - 1] - departure_cycle[impulse] + 1;
        $display("impulse section %0d: sample %0d left at cycle %0d, first cancelled sample %0d at %0d-cycle spacing, %0d cycles",
                 section, impulse, departure_cycle[impulse], cancelled,
                 arrival_cycle[cancelled] - arrival_cycle[cancelled - 1], reach);
        if (reach > worst) worst = int'(reach);
      end
    end
    if (section_count == 0) begin
      fail("no impulse-timing section marked in the stimulus");
    end else if (worst >= 0) begin
      $display("FIGURE ref_to_cancel_cycles %0d", worst);
    end
  endtask

  task automatic test_case(input string name);
    load_case(name);
    junk_between_beats = (name != "workload");
    case_mode = 1'b1;
    power_on();
    wait_bridge_ready(3);
    run_case();
    if (name == "workload") begin
      report_figures();
    end
  endtask

  // stream of the bench's own runs
  logic stream_enable;
  logic stream_words;
  logic stream_mixed;
  logic stream_constant;
  logic [1:0] stream_clip;
  logic [47:0] stream_value;
  int stream_length;
  int stream_index;
  longint stream_next_cycle;
  longint word_cycle;
  logic [31:0] word_value;
  logic [31:0] last_word_sent;
  logic [55:0] reference_output [SAMPLE_DEPTH];

  // Which samples of a clip stream clip on branch 1: two in three (mode 1), or
  // all from sample 4 (mode 2). Branch 0 clips on every sample.
  function automatic logic branch1_clips(input int index);
    if (stream_clip == 2'd1) return index % 3 != 0;
    return index >= 4;
  endfunction

  function automatic logic [47:0] stream_sample(input int index);
    logic [63:0] value;
    if (stream_clip != 2'd0) return {branch1_clips(index) ? CLIP_PART : 24'h0, CLIP_PART};
    if (stream_constant) return stream_value;
    value = mix(64'h5EED_0000 + index);
    return {{2{value[57]}}, value[57:48], {2{value[41]}}, value[41:32],
            {2{value[25]}}, value[25:16], {2{value[9]}}, value[9:0]};
  endfunction

  function automatic int stream_spacing(input int index);
    logic [63:0] value;
    if (!stream_mixed) return SPACING;
    value = mix(64'h5AC1_0000 + index);
    return SPACING + int'(value[0]);
  endfunction

  // Beats and frequency words are driven in every cycle of a core reset and of the
  // synchroniser that follows it, with junk data, and must all be ignored.
  task automatic stream_engine();
    logic [63:0] filler;
    forever begin
      clock_step();
      if (rst_n !== 1'b1 || cycle < core_ready_cycle) begin
        filler = junk();
        rx_valid = x_inputs ? 1'bx : 1'b1;
        rx_data = filler[47:0];
        fw_in_valid = x_inputs ? 1'bx : 1'b1;
        fw_in = filler[63:32];
        stream_index = 0;
        word_cycle = -1;
        stream_next_cycle = core_ready_cycle;
      end else begin
        if (stream_enable && stream_index < stream_length && cycle >= stream_next_cycle) begin
          rx_valid = 1'b1;
          rx_data = stream_sample(stream_index);
          if (stream_words && stream_index % 8 == 3) begin
            word_cycle = cycle + 4;
            word_value = mix(64'hF0F0 + stream_index);
          end
          stream_next_cycle = cycle + stream_spacing(stream_index);
          stream_index = stream_index + 1;
        end
        if (cycle == word_cycle) begin
          fw_in_valid = 1'b1;
          fw_in = word_value;
          last_word_sent = word_value;
        end
      end
    end
  endtask

  int tap_count;

  task automatic read_lanes();
    logic [31:0] data;
    apb_read(ADDR_CONFIG, data);
    tap_count = 8 * int'(data[7:0]);
    if (data < 4 || data > 12) begin
      fail($sformatf("CONFIG gives %0d lanes", data));
      tap_count = 32;
    end
  endtask

  task automatic wait_departures(input int count);
    while (departed_count < count || rst_n !== 1'b1) begin
      @(posedge clk);
    end
  endtask

  task automatic compare_with_reference(input int count, input string where);
    int mismatches;
    mismatches = 0;
    for (int n = 0; n < count; n++) begin
      if (output_data[n] !== reference_output[n]) begin
        mismatches = mismatches + 1;
        if (mismatches <= 3) begin
          fail($sformatf("%s: sample %0d gave %014h, after power-on %014h",
                         where, n, output_data[n], reference_output[n]));
        end
      end
    end
  endtask

  // The taps are read first, before adaptation can start on the running stream.
  task automatic expect_reset_values(input string where);
    logic [31:0] i_value;
    logic [31:0] q_value;
    apb_read(ADDR_TAP_RI, i_value);
    apb_read(ADDR_TAP_RQ, q_value);
    if (i_value !== 32'h0 || q_value !== 32'h0) begin
      fail($sformatf("%s: tap 0 reads %08h %08h", where, i_value, q_value));
    end
    apb_write(ADDR_TAP_INDEX, tap_count - 1);
    apb_read(ADDR_TAP_RI, i_value);
    apb_read(ADDR_TAP_RQ, q_value);
    if (i_value !== 32'h0 || q_value !== 32'h0) begin
      fail($sformatf("%s: tap %0d reads %08h %08h", where, tap_count - 1, i_value, q_value));
    end
    apb_write(ADDR_TAP_INDEX, 32'h0);
    apb_expect(ADDR_CONFIG, 32'hFFFF_FFFF, tap_count / 8, where);

    for (int r = 0; r < WRITABLE; r++) begin
      apb_expect(WRITABLE_ADDRESS[r], 32'hFFFF_FFFF, WRITABLE_RESET[r], where);
    end
    apb_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, where);
    apb_expect(ADDR_FREQ, 32'hFFFF_FFFF, 32'h0, where);
    apb_expect(ADDR_INTEG, 32'hFFFF_FFFF, 32'h0, where);
  endtask

  // One pulse of fw_out carrying zero must follow a switch to fw_in, since every word
  // driven on fw_in during or before the core reset is gone.
  task automatic check_word_cleared(input string where);
    int length;
    length = stream_index;
    apb_write(ADDR_CTRL, 32'h5);
    apb_write(ADDR_SYMLEN, 32'd64);
    stream_length = length + 40;
    wait_departures(length + 40);
    if (fw_pulses != 1 || last_fw_word !== 32'h0) begin
      fail($sformatf("%s: %0d fw_out pulses after the switch to fw_in, last word %08h, expected one of 00000000",
                     where, fw_pulses, last_fw_word));
    end
    apb_expect(ADDR_FREQ, 32'hFFFF_FFFF, 32'h0, where);
  endtask

  // A transfer with a reset asserted in its cycle number position, counted from the setup
  // phase. Checks the response against the rules for a transfer in flight.
  task automatic transfer_under_reset(input int which, input logic write, input logic [11:0] address,
                                      input int position, input logic [31:0] old_value,
                                      input logic [31:0] new_value, input string where);
    logic [31:0] read_data;
    logic error;
    int wait_states;
    int pulses;
    longint after;
    string label;

    label = $sformatf("%s, %s with reset in cycle %0d", where, write ? "write" : "read", position);
    pulses = reset_pulses;
    @(negedge apb_clk);
    fork
      begin
        #(real'(position) * APB_PERIOD_NS + APB_PERIOD_NS / 4.0);
        pulse_reset(which);
      end
    join_none
    apb_transfer(write, address, new_value, read_data, error, wait_states);
    while (reset_pulses == pulses) begin
      @(negedge apb_clk);
    end

    after = transfer_end_edge - reset_assert_edge + 1;
    if (after <= 0) begin
      if (error || (!write && read_data !== old_value)) begin
        fail($sformatf("%s: ended before the reset with pslverr %b, data %08h", label, error, read_data));
      end
    end else if (which[1]) begin
      if (!error || after > 2) begin
        fail($sformatf("%s: ended %0d apb_clk edges after the APB reset, pslverr %b",
                       label, after, error));
      end
    end else begin
      if (after > 4) begin
        fail($sformatf("%s: ended %0d apb_clk edges after the core reset", label, after));
      end
      if (!error && after > 2) begin
        fail($sformatf("%s: ended OKAY %0d apb_clk edges after the core reset", label, after));
      end
      if (!error && !write && read_data !== old_value) begin
        fail($sformatf("%s: OKAY read gave %08h, expected %08h", label, read_data, old_value));
      end
    end
  endtask

  // Accesses while a reset is asserted, once its copy has reached the APB side.
  task automatic access_during_reset(input string where);
    logic [31:0] read_data;
    logic error;
    int wait_states;
    while ($realtime < reset_assert_ns + 4.0 * APB_PERIOD_NS) begin
      @(negedge apb_clk);
    end
    apb_transfer(1'b0, ADDR_ID, 32'h0, read_data, error, wait_states);
    if (!error || wait_states != 0) begin
      fail($sformatf("%s: read during the reset took %0d wait states, pslverr %b",
                     where, wait_states, error));
    end
    @(negedge apb_clk);
    apb_transfer(1'b1, ADDR_STEP, 32'h3, read_data, error, wait_states);
    if (!error || wait_states != 0) begin
      fail($sformatf("%s: write during the reset took %0d wait states, pslverr %b",
                     where, wait_states, error));
    end
  endtask

  task automatic wait_release();
    real remaining;
    remaining = reset_assert_ns + RESET_NS - $realtime;
    if (remaining > 0.0) #(remaining + 0.01);
  endtask

  task automatic measure_transfer(input logic write, output int length);
    logic [31:0] read_data;
    logic error;
    int wait_states;
    @(negedge apb_clk);
    apb_transfer(write, ADDR_GAIN, 32'h1111, read_data, error, wait_states);
    length = wait_states + 2;
    if (error) fail("reference transfer ended with pslverr");
  endtask

  task automatic test_resets();
    int write_length;
    int read_length;
    int reference_length;
    logic [31:0] value;
    string where;

    reference_length = 96;
    stream_mixed = 1'b1;
    stream_length = reference_length;
    stream_enable = 1'b1;
    fork
      watchdog(200000.0);
      stream_engine();
    join_none

    // power-on and reference stream
    power_on();
    wait_bridge_ready(3);
    first_access("power-on");
    read_lanes();
    expect_reset_values("after power-on");
    wait_departures(reference_length);
    for (int n = 0; n < reference_length; n++) begin
      reference_output[n] = output_data[n];
    end
    check_word_cleared("after power-on");

    // each reset in mid-traffic
    for (int which = 1; which <= 3; which = which + 2) begin
      where = which == 1 ? "core reset" : "both resets";
      for (int r = 0; r < WRITABLE; r++) begin
        apb_write(WRITABLE_ADDRESS[r], WRITABLE_OTHER[r]);
      end
      stream_length = 1000000;
      stream_words = 1'b1;
      wait_departures(stream_index + 20);
      transfer_under_reset(which, 1'b0, ADDR_GAIN, 2, 32'h1357, 32'h0, where);
      stream_length = reference_length;
      stream_words = 1'b0;
      access_during_reset(where);
      wait_release();
      wait_bridge_ready(which);
      first_access(where);
      expect_reset_values({"after ", where});

      // APB reset alone while the stream goes on
      wait_departures(30);
      for (int h = 0; h < HARMLESS; h++) begin
        apb_write(WRITABLE_ADDRESS[HARMLESS_INDEX[h]], WRITABLE_OTHER[HARMLESS_INDEX[h]]);
      end
      transfer_under_reset(2, 1'b1, ADDR_THRESH, 1, 32'h12_3456, 32'h00_ABCD, {where, ", then APB reset"});
      access_during_reset("APB reset");
      wait_release();
      wait_bridge_ready(2);
      first_access("APB reset");
      for (int r = 0; r < WRITABLE; r++) begin
        value = WRITABLE_RESET[r];
        for (int h = 0; h < HARMLESS; h++) begin
          if (HARMLESS_INDEX[h] == r) value = WRITABLE_OTHER[r];
        end
        if (WRITABLE_ADDRESS[r] != ADDR_THRESH) begin
          apb_expect(WRITABLE_ADDRESS[r], 32'hFFFF_FFFF, value, "after APB reset");
        end
      end
      apb_read(ADDR_THRESH, value);
      if (value !== 32'h12_3456 && value !== 32'h00_ABCD) begin
        fail($sformatf("after APB reset: THRESH write in flight left %08h", value));
      end

      wait_departures(reference_length);
      compare_with_reference(reference_length, {"after ", where});
      check_word_cleared({"after ", where});
    end

    // each cycle of a transfer
    stream_enable = 1'b0;
    measure_transfer(1'b1, write_length);
    measure_transfer(1'b0, read_length);
    $display("transfers take %0d apb_clk cycles to write and %0d to read", write_length, read_length);
    for (int which = 1; which <= 2; which++) begin
      for (int write = 0; write <= 1; write++) begin
        for (int position = 0; position < (write ? write_length : read_length); position++) begin
          where = which == 1 ? "core reset" : "APB reset";
          apb_write(ADDR_GAIN, 32'h1357);
          transfer_under_reset(which, write[0], ADDR_GAIN, position, 32'h1357, 32'h2468, where);
          access_during_reset(where);
          wait_release();
          wait_bridge_ready(which);
          first_access(where);
          apb_read(ADDR_GAIN, value);
          if (which == 1 && value !== 32'd4096) begin
            fail($sformatf("%s in cycle %0d: GAIN %08h, expected the reset value", where, position, value));
          end
          if (which == 2 && value !== 32'h1357 && !(write && value === 32'h2468)) begin
            fail($sformatf("%s in cycle %0d: GAIN %08h", where, position, value));
          end
        end
      end
    end
  endtask

  // host access against a running stream
  function automatic logic [31:0] sign_extend(input logic [23:0] value);
    return {{8{value[23]}}, value};
  endfunction

  task automatic read_tap(input int tap, output logic [31:0] i_value, output logic [31:0] q_value);
    apb_write(ADDR_TAP_INDEX, tap);
    apb_read(ADDR_TAP_RI, i_value);
    apb_read(ADDR_TAP_RQ, q_value);
  endtask

  task automatic wait_apb_phase(input longint base, input int phase);
    @(negedge apb_clk);
    while ((apb_cycle - base) % 16 != phase) begin
      @(negedge apb_clk);
    end
  endtask

  task automatic test_host_slots();
    logic [31:0] data;
    logic [31:0] i_value;
    logic [31:0] q_value;
    logic [31:0] i_again;
    logic [31:0] q_again;
    logic [31:0] i_before;
    logic [31:0] q_before;
    logic [31:0] i_after;
    logic [31:0] q_after;
    logic [31:0] i_snapshot [4];
    logic [31:0] q_snapshot [4];
    logic [23:0] tap_i [16];
    logic [23:0] tap_q [16];
    logic [31:0] capture_lo [32];
    logic [31:0] capture_hi [32];
    int capture_word [32];
    int taps;
    int tap;
    int moved;
    int armed_sample;
    int word;
    int captured;
    logic error;
    int wait_states;
    longint base;

    stream_length = 1000000;
    fork
      watchdog(200000.0);
      stream_engine();
    join_none
    power_on();
    wait_bridge_ready(3);
    first_access("power-on");
    read_lanes();
    taps = tap_count;

    // host tap writes in every slot, adaptation frozen
    apb_write(ADDR_CTRL, 32'h3);
    stream_enable = 1'b1;
    wait_departures(4);
    base = apb_cycle;
    for (int n = 0; n < 16; n++) begin
      tap = (n * 7 + 3) % taps;
      tap_i[n] = mix(64'h1A00 + n);
      tap_q[n] = mix(64'h1B00 + n);
      apb_write(ADDR_TAP_INDEX, tap);
      apb_write(ADDR_TAP_WI, tap_i[n]);
      apb_write(ADDR_TAP_WQ, tap_q[n]);
      wait_apb_phase(base, n);
      apb_transfer(1'b1, ADDR_TAP_CMD, 32'h1, data, error, wait_states);
      if (error) fail("TAP_CMD write ended with pslverr");
      apb_read(ADDR_TAP_RI, i_value);
      apb_read(ADDR_TAP_RQ, q_value);
      if (i_value !== sign_extend(tap_i[n]) || q_value !== sign_extend(tap_q[n])) begin
        fail($sformatf("tap %0d written at phase %0d: read %08h %08h, expected %08h %08h",
                       tap, n, i_value, q_value, sign_extend(tap_i[n]), sign_extend(tap_q[n])));
      end
    end
    for (int n = 0; n < 16; n++) begin
      tap = (n * 7 + 3) % taps;
      read_tap(tap, i_value, q_value);
      if (i_value !== sign_extend(tap_i[n]) || q_value !== sign_extend(tap_q[n])) begin
        fail($sformatf("tap %0d changed to %08h %08h after later writes", tap, i_value, q_value));
      end
    end
    read_tap(taps, i_value, q_value);
    if (i_value !== 32'h0 || q_value !== 32'h0) begin
      fail($sformatf("tap %0d beyond the last reads %08h %08h", taps, i_value, q_value));
    end

    // tap snapshots while the taps move in one direction
    stream_enable = 1'b0;
    pulse_reset(1);
    stream_constant = 1'b1;
    stream_value = {12'sd500, 12'sd1000, 12'sd500, 12'sd1000};
    wait_bridge_ready(1);
    apb_write(ADDR_STEP, 32'd15);
    apb_write(ADDR_CTRL, 32'h3);
    stream_enable = 1'b1;
    wait_departures(40);
    moved = 0;
    for (int round = 0; round < 4; round++) begin
      tap = round * 13 % taps;
      read_tap(tap, i_before, q_before);
      apb_read(ADDR_TAP_RI, i_again);
      apb_read(ADDR_TAP_RQ, q_again);
      if (i_again !== i_before || q_again !== q_before) begin
        fail($sformatf("frozen tap %0d read %08h %08h, then %08h %08h",
                       tap, i_before, q_before, i_again, q_again));
      end
      apb_write(ADDR_CTRL, 32'h1);
      for (int s = 0; s < 3; s++) begin
        apb_read(ADDR_TAP_RI, i_snapshot[s]);
        apb_read(ADDR_TAP_RQ, q_snapshot[s]);
      end

      // The last snapshot's Q is read after the freeze, while the tap has moved on.
      apb_read(ADDR_TAP_RI, i_snapshot[3]);
      repeat (80) @(posedge clk);
      apb_write(ADDR_CTRL, 32'h3);
      repeat (40) @(posedge clk);
      apb_read(ADDR_TAP_RQ, q_snapshot[3]);
      read_tap(tap, i_after, q_after);
      apb_read(ADDR_TAP_RI, i_again);
      apb_read(ADDR_TAP_RQ, q_again);
      if (i_again !== i_after || q_again !== q_after) begin
        fail($sformatf("frozen tap %0d read %08h %08h, then %08h %08h",
                       tap, i_after, q_after, i_again, q_again));
      end
      if (i_after !== i_before) moved = moved + 1;
      if (q_after !== q_before) moved = moved + 1;
      if ((i_snapshot[3] === i_after) != (q_snapshot[3] === q_after)) begin
        fail($sformatf("tap %0d snapshot %08h %08h mixes two cycles, frozen value %08h %08h",
                       tap, i_snapshot[3], q_snapshot[3], i_after, q_after));
      end
      for (int s = 0; s < 4; s++) begin
        if (!(($signed(i_snapshot[s]) >= $signed(i_before) && $signed(i_snapshot[s]) <= $signed(i_after))
              || ($signed(i_snapshot[s]) <= $signed(i_before) && $signed(i_snapshot[s]) >= $signed(i_after)))
            || !(($signed(q_snapshot[s]) >= $signed(q_before) && $signed(q_snapshot[s]) <= $signed(q_after))
              || ($signed(q_snapshot[s]) <= $signed(q_before) && $signed(q_snapshot[s]) >= $signed(q_after)))) begin
          fail($sformatf("tap %0d snapshot %08h %08h outside %08h %08h to %08h %08h",
                         tap, i_snapshot[s], q_snapshot[s], i_before, q_before, i_after, q_after));
        end
      end
    end
    if (moved < 4) begin
      fail($sformatf("taps moved in only %0d of 8 halves during adaptation", moved));
    end

    // capture reads against capture writes
    stream_constant = 1'b0;
    apb_write(ADDR_CAP_CTRL, 32'h1);
    armed_sample = sample_count;
    base = apb_cycle;
    captured = 0;
    for (int n = 0; n < 32; n++) begin
      wait_departures(armed_sample + 12 + 12 * n);
      word = sample_count - armed_sample - 8;
      if (word > 480) break;
      captured = captured + 1;
      capture_word[n] = (n % 2) * 512 + word;
      apb_write(ADDR_CAP_ADDR, capture_word[n]);
      wait_apb_phase(base, n % 16);
      apb_transfer(1'b0, ADDR_CAP_LO, 32'h0, capture_lo[n], error, wait_states);
      if (error) fail("CAP_LO read ended with pslverr");
      apb_read(ADDR_CAP_HI, capture_hi[n]);
      if (n == 0) begin
        apb_expect(ADDR_STATUS, 32'hC, 32'h4, "capture running");
      end
    end
    wait_departures(armed_sample + 520);
    apb_expect(ADDR_STATUS, 32'hC, 32'h8, "capture done");
    if (captured < 16) fail($sformatf("only %0d capture words read while capturing", captured));
    for (int n = 0; n < captured; n++) begin
      apb_write(ADDR_CAP_ADDR, capture_word[n]);
      apb_read(ADDR_CAP_LO, i_value);
      apb_read(ADDR_CAP_HI, q_value);
      if (i_value !== capture_lo[n] || q_value !== capture_hi[n]) begin
        fail($sformatf("capture word %03h read %08h %08h while capturing, %08h %08h after",
                       capture_word[n], capture_hi[n], capture_lo[n], q_value, i_value));
      end
    end
    apb_expect(ADDR_CAP_ADDR, 32'h3FF, (capture_word[captured - 1] + 1) % 1024, "after CAP_HI");

    // FREQ and INTEG follow fw_in words with LOOP_SRC = 1, so each reads a
    // value that only its own address gives. An unused address above them
    // reads zero.
    apb_write(ADDR_CTRL, 32'h6);
    wait_departures(stream_index + 20);
    stream_words = 1'b1;
    wait_departures(stream_index + 40);
    stream_words = 1'b0;
    wait_departures(stream_index + 20);
    apb_expect(ADDR_FREQ, 32'hFFFF_FFFF, last_word_sent, "FREQ from fw_in");
    apb_expect(ADDR_INTEG, 32'hFFFF_FFFF, {{9{last_word_sent[22]}}, last_word_sent[22:0]}, "INTEG from fw_in");
    apb_expect(ADDR_INTEG | 12'h040, 32'hFFFF_FFFF, 32'h0, "unused address above INTEG");
  endtask

  // transmit clip counters against a clip stream
  longint clip_from;
  int clip_latency [2];

  task automatic clip_setup();
    apb_write(ADDR_CTRL, 32'h3);
    apb_write(ADDR_GAIN, 32'hFFFF);
  endtask

  // Clips of the recorded samples whose tx_valid was sampled at edges first
  // to last - 1, as the counter of the branch holds them.
  function automatic int expected_clips(input int branch, input longint first, input longint last);
    int count;
    count = 0;
    for (int n = 0; n < departed_count; n++) begin
      if (departure_cycle[n] >= first && departure_cycle[n] < last && (branch == 0 || branch1_clips(n))) begin
        count = count + 1;
      end
    end
    return count > CLIP_LIMIT ? CLIP_LIMIT : count;
  endfunction

  function automatic logic [31:0] expected_clip_word(input longint first, input longint last);
    return {16'(expected_clips(1, first, last)), 16'(expected_clips(0, first, last))};
  endfunction

  // An access to TX_CLIP that starts at the phase given against base, with the
  // bridge idle. Returns the edge just after the setup phase begins, and the
  // class of the setup phase within the clk period (0 in the first half before
  // the edge, 1 in the second).
  task automatic clip_access(input longint base, input int phase, input logic write, input logic [31:0] data,
                             output logic [31:0] value, output longint setup_edge, output int phase_class);
    logic error;
    int wait_states;
    repeat (4) @(negedge apb_clk);
    wait_apb_phase(base, phase);
    setup_edge = cycle;
    phase_class = edge_ns(cycle) - $realtime < period_ns / 2.0 ? 0 : 1;
    apb_transfer(write, ADDR_TX_CLIP, data, value, error, wait_states);
    if (error) begin
      fail($sformatf("%s of TX_CLIP at %0.1f ns ended with pslverr", write ? "write" : "read", transfer_setup_ns));
    end
  endtask

  task automatic expect_clip_word(input logic [31:0] value, input longint last, input string where);
    logic [31:0] expected;
    expected = expected_clip_word(clip_from, last);
    if (value !== expected) begin
      fail($sformatf("%s: TX_CLIP read %08h at edge %0d, expected %08h", where, value, last, expected));
    end
  endtask

  // A read of TX_CLIP in the first apb_clk cycle after a reset
  task automatic first_clip_read(output logic [31:0] value);
    logic error;
    int wait_states;
    apb_transfer(1'b0, ADDR_TX_CLIP, 32'h0, value, error, wait_states);
    if (error) fail("first read of TX_CLIP after a reset ended with pslverr");
  endtask

  // The clip stream runs at 8-cycle spacing with the samples of branch 0 all
  // clipped. A read made at edge R returns the clips sampled before R, and a
  // read and a write that start at the same phase are made at the same edge. So
  // reads at the sixteen phases, which reach each slot of the period once in
  // each half of the clk period, leave one access latency per half that agrees
  // with all of them. The clears then start at every phase, and two of them
  // must meet a clipped sample.
  task automatic test_clip_meet();
    logic [31:0] value;
    logic [31:0] values [16];
    longint setups [16];
    int classes [16];
    int found [2];
    int meets [2];
    int branch1_meets;
    longint setup;
    longint clear_edge;
    longint read_edge;
    int phase_class;
    int read_class;
    longint base;
    int matched;
    string where;

    stream_length = 1000000;
    stream_clip = 2'd1;
    fork
      watchdog(200000.0);
      stream_engine();
    join_none
    power_on();
    wait_bridge_ready(3);
    first_access("power-on");
    clip_setup();
    apb_expect(ADDR_TX_CLIP, 32'hFFFF_FFFF, 32'h0, "clip stream stopped");
    clip_from = cycle;
    stream_enable = 1'b1;
    wait_departures(8);

    // access latency by reads at every phase
    base = apb_cycle;
    for (int n = 0; n < 16; n++) begin
      clip_access(base, n, 1'b0, 32'h0, values[n], setups[n], classes[n]);
    end
    for (int half = 0; half < 2; half++) begin
      found[half] = 0;
      clip_latency[half] = -1;
      for (int latency = 0; latency < CLIP_SEARCH; latency++) begin
        matched = 1;
        for (int n = 0; n < 16; n++) begin
          if (classes[n] == half && values[n][15:0] != 16'(expected_clips(0, clip_from, setups[n] + latency))) begin
            matched = 0;
          end
        end
        if (matched) begin
          found[half] = found[half] + 1;
          clip_latency[half] = latency;
        end
      end
      if (found[half] != 1) begin
        fail($sformatf("%0d access latencies agree with the TX_CLIP reads in half %0d of the clk period, expected one",
                       found[half], half));
        clip_latency[half] = 0;
      end
      $display("TX_CLIP access %0d edges after a setup phase in half %0d of the clk period", clip_latency[half], half);
    end
    for (int n = 0; n < 16; n++) begin
      expect_clip_word(values[n], setups[n] + clip_latency[classes[n]], $sformatf("read at phase %0d", n));
    end

    // a clear at every phase, each read back from the phase opposite
    meets[0] = 0;
    meets[1] = 0;
    branch1_meets = 0;
    for (int n = 0; n < 16; n++) begin
      clip_access(base, n, 1'b1, mix(64'hC1C1 + n), value, setup, phase_class);
      clear_edge = setup + clip_latency[phase_class];
      clip_from = clear_edge;
      clip_access(base, (n + 8) % 16, 1'b0, 32'h0, value, setup, read_class);
      read_edge = setup + clip_latency[read_class];
      expect_clip_word(value, read_edge, $sformatf("clear at phase %0d, edge %0d", n, clear_edge));
      for (int s = 0; s < departed_count; s++) begin
        if (departure_cycle[s] == clear_edge) begin
          meets[phase_class] = meets[phase_class] + 1;
          if (branch1_clips(s)) branch1_meets = branch1_meets + 1;
          $display("clear at phase %0d met the clipped sample %0d at edge %0d, TX_CLIP then read %08h",
                   n, s, clear_edge, value);
        end
      end
    end
    if (meets[0] != 1 || meets[1] != 1) begin
      fail($sformatf("clears met a clipped sample %0d and %0d times in the two halves of the clk period, expected once each",
                     meets[0], meets[1]));
    end
    $display("%0d of the clears met a clipped sample of both branches", branch1_meets);

    // a clear with the stream stopped
    stream_enable = 1'b0;
    wait_departures(sample_count);
    repeat (16) @(posedge clk);
    apb_read(ADDR_TX_CLIP, value);
    expect_clip_word(value, cycle, "stream stopped");
    if (value[15:0] == 16'h0 || value[31:16] == 16'h0) begin
      fail($sformatf("TX_CLIP read %08h before the clear with the stream stopped", value));
    end
    apb_write(ADDR_TX_CLIP, 32'h0);
    apb_expect(ADDR_TX_CLIP, 32'hFFFF_FFFF, 32'h0, "cleared with the stream stopped");
    clip_from = cycle;
    stream_enable = 1'b1;

    // APB reset alone in mid-traffic: the counts go on
    wait_departures(departed_count + 10);
    pulse_reset(2);
    wait_bridge_ready(2);
    setup = cycle;
    phase_class = edge_ns(cycle) - $realtime < period_ns / 2.0 ? 0 : 1;
    first_clip_read(value);
    expect_clip_word(value, setup + clip_latency[phase_class], "first access after the APB reset");
    if (value[15:0] == 16'h0) fail("no clip counted before the first access after the APB reset");

    // core reset, then both resets, in mid-traffic: the counts return to zero
    for (int which = 1; which <= 3; which = which + 2) begin
      where = which == 1 ? "core reset" : "both resets";
      wait_departures(departed_count + 10);
      clip_access(base, 0, 1'b0, 32'h0, value, setup, read_class);
      expect_clip_word(value, setup + clip_latency[read_class], {"before the ", where});
      stream_enable = 1'b0;
      pulse_reset(which);
      wait_bridge_ready(which);
      first_clip_read(value);
      if (value !== 32'h0) begin
        fail($sformatf("first access after the %s: TX_CLIP read %08h", where, value));
      end
      clip_setup();
      clip_from = cycle;
      stream_enable = 1'b1;
      wait_departures(12);
      clip_access(base, 5, 1'b0, 32'h0, value, setup, read_class);
      expect_clip_word(value, setup + clip_latency[read_class], {"after the ", where});
    end
  endtask

  // Branch 0 clips on every sample and branch 1 from sample 4, so branch 0
  // stops at 0xFFFF four samples before branch 1.
  task automatic test_clip_stop();
    logic [31:0] expected;
    int length;

    stream_clip = 2'd2;
    stream_length = 0;
    fork
      watchdog(5.0e6);
      stream_engine();
    join_none
    power_on();
    wait_bridge_ready(3);
    first_access("power-on");
    clip_setup();
    stream_enable = 1'b1;
    for (int point = 0; point < STOP_POINTS; point++) begin
      length = STOP_LENGTH[point];
      stream_length = length;
      wait_departures(length);
      repeat (16) @(posedge clk);
      expected = {16'(length - 4 > CLIP_LIMIT ? CLIP_LIMIT : length - 4), 16'(length > CLIP_LIMIT ? CLIP_LIMIT : length)};
      apb_expect(ADDR_TX_CLIP, 32'hFFFF_FFFF, expected, $sformatf("after %0d clipped samples", length));
    end

    // a clear restarts both
    apb_write(ADDR_TX_CLIP, 32'hFFFF_FFFF);
    apb_expect(ADDR_TX_CLIP, 32'hFFFF_FFFF, 32'h0, "cleared at the stop");
    stream_length = length + 1;
    wait_departures(length + 1);
    repeat (16) @(posedge clk);
    apb_expect(ADDR_TX_CLIP, 32'hFFFF_FFFF, 32'h0001_0001, "one sample after the clear");
  endtask

  // HOLD_SEEN against the update points
  // With the own loop selected and fw_in quiet, fw_out pulses only after an
  // update point, one edge after LOOP_HOLD and HOLD_SEEN take its decision. The
  // bench therefore knows the edge of each decision from the port.

  // Waits for the first fw_out pulse after the count given, and returns the
  // edge of its update point.
  task automatic update_after(input int pulses, output longint update_edge);
    while (fw_pulses <= pulses || rst_n !== 1'b1) begin
      @(posedge clk);
    end
    update_edge = last_fw_cycle - 1;
  endtask

  // The access latency of each half of the clk period, from TX_CLIP reads at
  // every phase of a running clip stream, as in the clip_meet run
  task automatic find_access_latency(input longint base);
    logic [31:0] values [16];
    longint setups [16];
    int classes [16];
    int found;
    int matched;

    for (int n = 0; n < 16; n++) begin
      clip_access(base, n, 1'b0, 32'h0, values[n], setups[n], classes[n]);
    end
    for (int half = 0; half < 2; half++) begin
      found = 0;
      clip_latency[half] = -1;
      for (int latency = 0; latency < CLIP_SEARCH; latency++) begin
        matched = 1;
        for (int n = 0; n < 16; n++) begin
          if (classes[n] == half && values[n] !== expected_clip_word(clip_from, setups[n] + latency)) begin
            matched = 0;
          end
        end
        if (matched) begin
          found = found + 1;
          clip_latency[half] = latency;
        end
      end
      if (found != 1) begin
        fail($sformatf("%0d access latencies agree with the TX_CLIP reads in half %0d of the clk period, expected one",
                       found, half));
        clip_latency[half] = 0;
      end
      $display("access %0d edges after a setup phase in half %0d of the clk period", clip_latency[half], half);
    end
  endtask

  // A write of 1 to STATUS bit 6 made offset edges after the update point of
  // a held symbol, then a read of the flag. Only two edges in five can take a
  // core access at these clock periods, and the update points move by two
  // edges in five from one symbol to the next, so the bench waits for a symbol
  // whose update point lines up.
  task automatic timed_hold_clear(input int offset, input logic expected);
    longint previous;
    longint update_edge;
    longint predicted;
    longint setup;
    longint access_edge;
    int phase_class;
    int pulses;
    logic [31:0] value;
    logic error;
    int wait_states;
    logic done;

    done = 1'b0;
    update_after(fw_pulses, previous);
    for (int symbol = 0; symbol < HOLD_SYMBOLS && !done; symbol++) begin
      update_after(fw_pulses, update_edge);
      predicted = 2 * update_edge - previous;
      previous = update_edge;
      do begin
        @(negedge apb_clk);
        setup = cycle;
        phase_class = edge_ns(cycle) - $realtime < period_ns / 2.0 ? 0 : 1;
        access_edge = setup + clip_latency[phase_class];
      end while (access_edge < predicted + offset);
      if (access_edge == predicted + offset) begin
        pulses = fw_pulses;
        apb_transfer(1'b1, ADDR_STATUS, STATUS_HOLD_SEEN, value, error, wait_states);
        if (error) fail("STATUS write ended with pslverr");
        update_after(pulses, update_edge);
        if (update_edge != predicted) begin
          fail($sformatf("update point at edge %0d, expected at %0d", update_edge, predicted));
        end
        apb_read(ADDR_STATUS, value);
        $display("clear of HOLD_SEEN at edge %0d, %0d after the update point: STATUS read %08h",
                 access_edge, offset, value);
        if (value[6] !== expected) begin
          fail($sformatf("clear %0d edges after the update point of a held symbol: HOLD_SEEN %b, expected %b",
                         offset, value[6], expected));
        end
        previous = update_edge;
        done = 1'b1;
      end
    end
    if (!done) begin
      fail($sformatf("no clear was made %0d edges after an update point in %0d symbols", offset, HOLD_SYMBOLS));
    end
  endtask

  // SYMLEN is at its least, so an update point comes every 512 cycles of the
  // clip stream. With THRESH at 0 only the symbols that start before the
  // correlator's delay line is full are held, and at 0xFFFFFF every symbol is.
  task automatic test_hold_seen();
    longint base;
    longint update_edge;

    stream_length = 1000000;
    stream_clip = 2'd1;
    fork
      watchdog(400000.0);
      stream_engine();
    join_none
    power_on();
    wait_bridge_ready(3);
    first_access("power-on");

    // new ID and the reset value
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID of ECO 2");
    apb_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after power-on");

    // own loop, read while clear before the first update point
    clip_setup();
    apb_write(ADDR_SYMLEN, 32'd64);
    apb_write(ADDR_THRESH, 32'h0);
    apb_expect(ADDR_TX_CLIP, 32'hFFFF_FFFF, 32'h0, "clip stream stopped");
    clip_from = cycle;
    stream_enable = 1'b1;
    wait_departures(8);
    apb_expect(ADDR_STATUS, STATUS_HOLD_SEEN, 32'h0, "before the first update point");
    base = apb_cycle;
    find_access_latency(base);

    // set by a held symbol
    update_after(fw_pulses, update_edge);
    apb_expect(ADDR_STATUS, STATUS_HOLD_SEEN | STATUS_LOOP_HOLD | STATUS_SRC,
               STATUS_HOLD_SEEN | STATUS_LOOP_HOLD, "held symbol, own loop");

    // held while set, through symbols that are not held
    wait_departures(600);
    update_after(fw_pulses, update_edge);
    apb_expect(ADDR_STATUS, STATUS_HOLD_SEEN | STATUS_LOOP_HOLD, STATUS_HOLD_SEEN, "clean symbol, own loop");
    apb_write(ADDR_STATUS, 32'hFFFF_FFBF);
    apb_expect(ADDR_STATUS, STATUS_HOLD_SEEN, STATUS_HOLD_SEEN, "write of 1 to every other bit");

    // cleared by W1C, and read while clear after more update points
    apb_write(ADDR_STATUS, STATUS_HOLD_SEEN);
    apb_expect(ADDR_STATUS, STATUS_HOLD_SEEN, 32'h0, "write of 1 to bit 6");
    update_after(fw_pulses, update_edge);
    update_after(fw_pulses, update_edge);
    apb_expect(ADDR_STATUS, STATUS_HOLD_SEEN | STATUS_LOOP_HOLD, 32'h0, "two clean symbols after the clear");

    // a set and a clear at one edge, and at the edges either side
    apb_write(ADDR_THRESH, 32'hFF_FFFF);
    update_after(fw_pulses, update_edge);
    update_after(fw_pulses, update_edge);
    apb_expect(ADDR_STATUS, STATUS_HOLD_SEEN | STATUS_LOOP_HOLD, STATUS_HOLD_SEEN | STATUS_LOOP_HOLD,
               "held by THRESH, own loop");
    timed_hold_clear(-1, 1'b1);
    timed_hold_clear(0, 1'b1);
    timed_hold_clear(1, 1'b0);

    // fw_in selected: clean symbols leave the flag clear, held ones set it
    apb_write(ADDR_THRESH, 32'h0);
    apb_write(ADDR_CTRL, 32'h7);
    stream_words = 1'b1;
    wait_departures(departed_count + 2 * 64);
    apb_write(ADDR_STATUS, STATUS_HOLD_SEEN);
    wait_departures(departed_count + 2 * 64);
    apb_expect(ADDR_STATUS, STATUS_HOLD_SEEN | STATUS_LOOP_HOLD | STATUS_SRC, STATUS_SRC,
               "clean symbols, fw_in selected");
    apb_write(ADDR_THRESH, 32'hFF_FFFF);
    wait_departures(departed_count + 2 * 64);
    apb_expect(ADDR_STATUS, STATUS_HOLD_SEEN | STATUS_LOOP_HOLD | STATUS_SRC,
               STATUS_HOLD_SEEN | STATUS_LOOP_HOLD | STATUS_SRC, "held symbol, fw_in selected");
    apb_expect(ADDR_FREQ, 32'hFFFF_FFFF, last_word_sent, "FREQ from fw_in");

    // an APB reset alone keeps the flag, a core reset clears it
    stream_words = 1'b0;
    pulse_reset(2);
    wait_bridge_ready(2);
    first_access("APB reset");
    apb_expect(ADDR_STATUS, STATUS_HOLD_SEEN, STATUS_HOLD_SEEN, "after the APB reset");
    pulse_reset(1);
    wait_bridge_ready(1);
    first_access("core reset");
    apb_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "after the core reset");
  endtask

  // four-state start: every input but the clocks, resets and test pins unknown
  task automatic test_xcheck();
    x_inputs = 1'b1;
    rx_valid = 1'bx;
    rx_data = 'x;
    fw_in_valid = 1'bx;
    fw_in = 'x;
    apb_psel = 1'bx;
    apb_penable = 1'bx;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    scan_in = 'x;
    stream_length = 40;
    stream_enable = 1'b1;
    fork
      watchdog(20000.0);
      stream_engine();
    join_none
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #1.0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    monitor_armed = 1'b1;
    apb_armed = 1'b1;
    wait_bridge_ready(3);
    first_access("power-on");
    apb_write(ADDR_GAIN, 32'd2048);
    apb_expect(ADDR_GAIN, 32'hFFFF_FFFF, 32'd2048, "four-state start");
    wait_departures(40);
    apb_expect(ADDR_STATUS, 32'h3, 32'h0, "four-state start");
  endtask

  initial begin
    failures = 0;
    cycle = 0;
    apb_cycle = 0;
    junk_state = 64'h7A7A_0000;
    x_inputs = 1'b0;
    monitor_armed = 1'b0;
    apb_armed = 1'b0;
    case_mode = 1'b0;
    junk_between_beats = 1'b1;
    case_folder = "tests/cases";
    void'($value$plusargs("cases=%s", case_folder));
    case_tx_base = 0;
    case_fw_base = 0;
    clip_from = 0;
    core_ready_cycle = 0;
    core_accepted_any = 1'b0;
    last_accept_cycle = 0;
    sample_count = 0;
    departed_count = 0;
    dropped_beats = 0;
    fw_pulses = 0;
    last_fw_word = 32'h0;
    last_fw_cycle = -1;
    measured_latency = -1;
    expected_tx_count = 0;
    expected_fw_count = 0;
    stream_enable = 1'b0;
    stream_words = 1'b0;
    stream_mixed = 1'b0;
    stream_constant = 1'b0;
    stream_clip = 2'd0;
    stream_value = 48'h0;
    stream_length = 0;
    stream_index = 0;
    stream_next_cycle = 0;
    word_cycle = -1;
    word_value = 32'h0;
    last_word_sent = 32'h0;
    reset_assert_ns = 0.0;
    reset_assert_edge = 0;
    reset_pulses = 0;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    rx_valid = 1'b0;
    rx_data = 48'h0;
    fw_in_valid = 1'b0;
    fw_in = 32'h0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s", test_name);

    case (test_name)
      "workload", "impulse_lags", "converge", "delay255", "loop", "taps", "clip_count": begin
        test_case(test_name);
      end
      "resets": begin
        test_resets();
      end
      "host_slots": begin
        test_host_slots();
      end
      "clip_meet": begin
        test_clip_meet();
      end
      "clip_stop": begin
        test_clip_stop();
      end
      "hold_seen": begin
        test_hold_seen();
      end
      "xcheck": begin
        test_xcheck();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_bench();
  end

endmodule
