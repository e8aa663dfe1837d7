// Both resets with the APB reset released first, and APB accesses back to back
// from that release on. An access that ends with apb_pslverr must have no
// effect, and an OKAY read must return its own register.
//
// Each point asserts rst_n and, 4.6 ns later, apb_rst_n, holds both low for
// 250 ns, releases apb_rst_n at T and starts the first access at T + LEAD.
// rst_n rises at T + k * apb_clk / 5 for k = 0 to 30, the first six apb_clk
// cycles. Twelve accesses follow back to back, in one of four orders: reads of
// ID and GAIN, whose data are known, alternate with CAP_HI reads and GAIN
// writes, which have effects, and the orders start with each kind. LEAD takes
// four values across an apb_clk cycle, so that either the first access or the
// one after it meets the APB reset's release from its synchroniser. Every OKAY
// read of ID or GAIN must return the register's value, and once the bridge is
// idle the point reads CAP_ADDR and GAIN, which must show exactly the CAP_HI
// reads and GAIN writes that ended OKAY. Every access that ends with the
// error must end at once.
`timescale 1ns / 1ps

module reset_order_tb;

  parameter int LANES = 8;

  localparam real APB_PERIOD_NS = 20.0;
  localparam real RESET_NS = 250.0;
  localparam real APB_LEAD_NS = 4.6;
  localparam int LEADS = 4;
  localparam real LEAD_NS [LEADS] = '{3.0, 7.0, 13.0, 17.0};
  localparam int OFFSETS = 31;
  localparam int ACCESSES = 12;
  localparam int APB_TIMEOUT = 64;
  localparam int REPORT_LIMIT = 200;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_GAIN = 12'h014;
  localparam logic [11:0] ADDR_CAP_ADDR = 12'h04C;
  localparam logic [11:0] ADDR_CAP_HI = 12'h054;
  localparam logic [31:0] ID_VALUE = 32'h4543_5202;
  localparam logic [31:0] GAIN_RESET = 32'h0000_1000;
  localparam logic [31:0] GAIN_WRITTEN = 32'h0000_5A00;

  // Orders of the accesses: 0 reads ID, 1 reads CAP_HI, 2 writes GAIN with
  // GAIN_WRITTEN plus the access's index, 3 reads GAIN. Two CAP_HI reads are
  // never adjacent, so that one performed after its error and one answered
  // without being performed cannot cancel in CAP_ADDR.
  localparam int ORDERS = 4;
  localparam int ORDER [ORDERS][ACCESSES] = '{'{1, 0, 1, 0, 3, 1, 0, 3, 2, 0, 3, 0},
                                              '{2, 0, 3, 0, 1, 0, 3, 1, 0, 2, 3, 0},
                                              '{0, 1, 0, 3, 1, 0, 3, 2, 0, 3, 1, 0},
                                              '{0, 2, 0, 3, 0, 1, 3, 0, 2, 3, 0, 0}};
  localparam logic [11:0] KIND_ADDRESS [4] = '{ADDR_ID, ADDR_CAP_HI, ADDR_GAIN, ADDR_GAIN};
  localparam string KIND_NAME [4] = '{"ID read", "CAP_HI read", "GAIN write", "GAIN read"};

  real period_ns;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire tx_valid;
  wire [55:0] tx_data;
  wire fw_out_valid;
  wire [31:0] fw_out;
  wire [15:0] scan_out;

  tarawera_ecr #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_valid(1'b0),
    .rx_data(48'h0),
    .tx_valid(tx_valid),
    .tx_data(tx_data),
    .fw_in_valid(1'b0),
    .fw_in(32'h0),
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.0;
    forever #(period_ns / 2.0) clk = !clk;
  end

  always #(APB_PERIOD_NS / 2.0) apb_clk = !apb_clk;

  // Results
  int failures = 0;
  int errors_seen = 0;
  int okay_seen = 0;
  int points_met = 0;

  function automatic void fail(input string text);
    failures = failures + 1;
    if (failures <= REPORT_LIMIT) begin
      $display("BENCH FAIL reset_order: %s", text);
    end
  endfunction

  // Response, taken at the rising edge that completes the transfer
  logic response_ready = 1'b0;
  logic response_error;
  logic [31:0] response_data;

  always @(posedge apb_clk) begin
    response_ready <= apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1;
    response_error <= apb_pslverr;
    response_data <= apb_prdata;
  end

  // Called at a falling edge of apb_clk or just before it; returns at the
  // falling edge after the rising edge that completed the transfer.
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output int wait_states);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'hDEAD_BEEF;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    wait_states = 0;
    forever begin
      @(negedge apb_clk);
      if (response_ready === 1'b1) break;
      wait_states = wait_states + 1;
      if (wait_states > APB_TIMEOUT) break;
    end
    read_data = response_data;
    error = response_error;
    if (wait_states > APB_TIMEOUT) begin
      fail($sformatf("access to %03h hangs at %0.1f ns", address, $realtime));
      error = 1'b1;
    end else if ($isunknown(error)) begin
      fail($sformatf("apb_pslverr unknown at the end of the access to %03h at %0.1f ns", address,
                     $realtime));
      error = 1'b1;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // One point: k fifths of an apb_clk cycle from the APB release to the core
  // release, the first access LEAD_NS[lead] after the APB release, and the
  // accesses in ORDER[order]
  task automatic run_point(input int lead, input int k, input int order);
    logic [31:0] data;
    logic error;
    int wait_states;
    int okay_cap_hi;
    int point_errors;
    int point_okay;
    logic gain_written;
    logic [31:0] gain_now;
    logic [11:0] address;
    logic write;
    int kind;
    string where;

    where = $sformatf("core release %0d/5 cycle after the APB release, first access %0.0f ns after it, order %0d",
                      k, LEAD_NS[lead], order);
    okay_cap_hi = 0;
    point_errors = 0;
    point_okay = 0;
    gain_written = 1'b0;
    gain_now = GAIN_RESET;

    // Both resets, the core's first. T lies LEAD before a falling edge.
    @(negedge apb_clk);
    #1.0;
    rst_n = 1'b0;
    #(APB_LEAD_NS);
    apb_rst_n = 1'b0;
    #(RESET_NS);
    @(negedge apb_clk);
    #(APB_PERIOD_NS - LEAD_NS[lead]);
    apb_rst_n = 1'b1;
    fork
      begin
        #(k * APB_PERIOD_NS / 5.0);
        rst_n = 1'b1;
      end
    join_none
    #(LEAD_NS[lead]);

    // Accesses back to back
    for (int a = 0; a < ACCESSES; a++) begin
      kind = ORDER[order][a];
      write = kind == 2;
      address = KIND_ADDRESS[kind];
      apb_transfer(write, address, GAIN_WRITTEN + a, data, error, wait_states);
      if (error) begin
        errors_seen = errors_seen + 1;
        point_errors = point_errors + 1;
        if (wait_states != 0) begin
          fail($sformatf("%s: access %0d, a %s, ended with the error after %0d wait states, not at once",
                         where, a, KIND_NAME[kind], wait_states));
        end
      end else begin
        okay_seen = okay_seen + 1;
        point_okay = point_okay + 1;
        if (kind == 2) begin
          gain_written = 1'b1;
          gain_now = GAIN_WRITTEN + a;
        end else if (kind == 1) begin
          okay_cap_hi = okay_cap_hi + 1;
        end else if (kind == 0 && data !== ID_VALUE) begin
          fail($sformatf("%s: access %0d, an OKAY read of ID, returned %08h", where, a, data));
        end else if (kind == 3 && data !== gain_now) begin
          fail($sformatf("%s: access %0d, an OKAY read of GAIN, returned %08h, expected %08h", where, a,
                         data, gain_now));
        end
      end
    end

    // The core's release must fall among the accesses, or the point tests
    // nothing.
    if (point_errors == 0 || point_okay == 0) begin
      fail($sformatf("%s: %0d accesses ended with the error and %0d OKAY; the point needs both", where,
                     point_errors, point_okay));
    end else begin
      points_met = points_met + 1;
    end

    // The bridge is idle and the core out of reset: read back the effects.
    repeat (8) @(negedge apb_clk);
    apb_transfer(1'b0, ADDR_CAP_ADDR, 32'h0, data, error, wait_states);
    if (error) begin
      fail($sformatf("%s: the read of CAP_ADDR after the accesses ended with the error", where));
    end else if (data !== 32'(okay_cap_hi)) begin
      fail($sformatf("%s: CAP_ADDR reads %0d after %0d OKAY reads of CAP_HI", where, data, okay_cap_hi));
    end
    @(negedge apb_clk);
    apb_transfer(1'b0, ADDR_GAIN, 32'h0, data, error, wait_states);
    if (error) begin
      fail($sformatf("%s: the read of GAIN after the accesses ended with the error", where));
    end else if (data !== gain_now) begin
      fail($sformatf("%s: GAIN reads %08h, expected %08h (%s)", where, data, gain_now,
                     gain_written ? "the last GAIN write that ended OKAY" : "no GAIN write ended OKAY"));
    end
  endtask

  initial begin
    // Power-up with both resets asserted
    #(RESET_NS);
    for (int lead = 0; lead < LEADS; lead++) begin
      for (int k = 0; k < OFFSETS; k++) begin
        for (int order = 0; order < ORDERS; order++) begin
          run_point(lead, k, order);
        end
      end
    end
    $display("reset order: %0d points, clk %0.2f ns, LANES %0d, %0d accesses ended with the error and %0d OKAY, %0d points saw both",
             LEADS * OFFSETS * ORDERS, period_ns, LANES, errors_seen, okay_seen, points_met);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL reset_order: %0d failures", failures);
    end
    $finish;
  end

endmodule
