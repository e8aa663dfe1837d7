// Load gates against the slot schedule, and their registers against release 1.1
`timescale 1ns / 1ps

// Placed inside inside_tb, where the name bench resolves upwards.
module gate_checks;

  localparam int LANES = 8;
  localparam int PAIRS = 4;
  localparam int TAPS = 8;
  localparam int SLICES = 4;
  localparam int SPACING = 8;
  localparam int HISTORY = 16;

  // Bit i of accepted stands for a sample accepted i+1 edges before the edge
  // at which it is read. That sample is in central slot i and in local slot
  // i-1 during the cycle that the edge closes.
  localparam int CLONE_DUE = 3;
  localparam int CARRY_DUE = 4;
  localparam int REGRESSOR_DUE = 7;
  localparam int OPERAND_DUE = 8;

  // Slice s is written at the end of local slot 2s+4, three stages after
  // tap 2s+1 is selected.
  localparam int SUM_DUE = 5;

  // gate groups
  localparam int GROUP_CARRY = 0;
  localparam int GROUP_REGRESSOR = 1;
  localparam int GROUP_OPERAND = 2;
  localparam int GROUP_SUM = 3;
  localparam int GROUP_CLONE = 4;
  localparam int GROUP_HEAD = 5;
  localparam int GROUP_READ = 6;
  localparam int GROUP_TAP = 7;
  localparam int GROUPS = 8;
  localparam string GROUP_NAMES [GROUPS] = '{"carry", "regressor", "operand", "sum slice", "clone",
                                             "regressor head", "tap read", "tap"};

  // checks, for the failure counts
  localparam int CHECK_SCHEDULE = 0;
  localparam int CHECK_LANE_GATE = 1;
  localparam int CHECK_SELECTS = 2;
  localparam int CHECK_VALUES = 3;
  localparam int CHECKS = 4;
  localparam string CHECK_NAMES [CHECKS] = '{"load gate schedule", "load gates inside lane gates",
                                             "tap gate selects", "release 1.1 values"};

  logic core_rst_n;

  assign core_rst_n = bench.dut.u_canceller.rst_n;

  // Lane signals
  logic [LANES-1:0]  lane_enable;
  logic [LANES-1:0]  carry_enable;
  logic [LANES-1:0]  regressor_enable;
  logic [LANES-1:0]  operand_enable;
  logic [SLICES-1:0] sum_enable [LANES];
  logic [LANES-1:0]  active;
  logic [2:0]        phase [LANES];
  logic [3:0]        combined_tag [LANES];

  logic [103:0] carry_in [LANES];
  logic [103:0] carry [LANES];
  logic [55:0]  regressor_in [LANES];
  logic [55:0]  regressor_lag_even [LANES];
  logic [55:0]  regressor_lag_odd [LANES];
  logic [3:0]   error_sign [LANES];
  logic [3:0]   lane_error_sign [LANES];
  logic         update_enable [LANES];
  logic         lane_update_enable [LANES];
  logic [55:0]  broadcast [LANES];
  logic [55:0]  operand [LANES];
  logic [51:0]  total [LANES];
  logic [51:0]  sum [LANES][SLICES];

  logic [TAPS-1:0]  tap_enable [LANES];
  logic [TAPS-1:0]  host_write [LANES];
  logic [TAPS-1:0]  update_load [LANES];
  logic [47:0]      tap [LANES][TAPS];
  logic [47:0]      updated [LANES];
  logic [LANES-1:0] update_fire;
  logic [47:0]      tap_wdata;

  logic [LANES-1:0] read_enable;
  logic [47:0]      lane_rdata [LANES];
  logic [47:0]      rdata [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_enable[l] = bench.dut.u_canceller.g_lane[l].u_lane.u_lane_gate.enable;
    assign carry_enable[l] = bench.dut.u_canceller.g_lane[l].u_lane.u_carry_gate.enable;
    assign regressor_enable[l] = bench.dut.u_canceller.g_lane[l].u_lane.u_regressor_gate.enable;
    assign operand_enable[l] = bench.dut.u_canceller.g_lane[l].u_lane.u_operand_gate.enable;
    assign active[l] = bench.dut.u_canceller.g_lane[l].u_lane.active;
    assign phase[l] = bench.dut.u_canceller.g_lane[l].u_lane.phase;
    assign combined_tag[l] = bench.dut.u_canceller.g_lane[l].u_lane.combined_tag;

    assign carry_in[l] = bench.dut.u_canceller.g_lane[l].u_lane.carry_in;
    assign carry[l] = bench.dut.u_canceller.g_lane[l].u_lane.carry;
    assign regressor_in[l] = bench.dut.u_canceller.g_lane[l].u_lane.regressor_in;
    assign regressor_lag_even[l] = bench.dut.u_canceller.g_lane[l].u_lane.regressor_lag_even;
    assign regressor_lag_odd[l] = bench.dut.u_canceller.g_lane[l].u_lane.regressor_lag_odd;
    assign error_sign[l] = bench.dut.u_canceller.g_lane[l].u_lane.error_sign;
    assign lane_error_sign[l] = bench.dut.u_canceller.g_lane[l].u_lane.lane_error_sign;
    assign update_enable[l] = bench.dut.u_canceller.g_lane[l].u_lane.update_enable;
    assign lane_update_enable[l] = bench.dut.u_canceller.g_lane[l].u_lane.lane_update_enable;
    assign broadcast[l] = bench.dut.u_canceller.g_lane[l].u_lane.broadcast;
    assign operand[l] = bench.dut.u_canceller.g_lane[l].u_lane.operand;
    assign total[l] = {bench.dut.u_canceller.g_lane[l].u_lane.total_im,
                       bench.dut.u_canceller.g_lane[l].u_lane.total_re};
    assign updated[l] = bench.dut.u_canceller.g_lane[l].u_lane.updated;
    assign update_fire[l] = bench.dut.u_canceller.g_lane[l].u_lane.update_fire;

    for (genvar s = 0; s < SLICES; s++) begin : g_sum
      assign sum_enable[l][s] = bench.dut.u_canceller.g_lane[l].u_lane.g_sum[s].u_sum_gate.enable;
      assign sum[l][s] = {bench.dut.u_canceller.g_lane[l].u_lane.g_sum[s].value_im,
                          bench.dut.u_canceller.g_lane[l].u_lane.g_sum[s].value_re};
    end

    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      assign tap_enable[l][k] = bench.dut.u_canceller.g_lane[l].u_lane.g_tap[k].u_tap_gate.enable;
      assign host_write[l][k] = bench.dut.u_canceller.g_lane[l].u_lane.g_tap[k].host_write;
      assign update_load[l][k] = bench.dut.u_canceller.g_lane[l].u_lane.g_tap[k].update_load;
      assign tap[l][k] = bench.dut.u_canceller.g_lane[l].u_lane.g_tap[k].value;
    end

    assign read_enable[l] = bench.dut.u_canceller.g_tap_read[l].u_read_gate.enable;
    assign lane_rdata[l] = bench.dut.u_canceller.g_lane[l].u_lane.tap_rdata;
    assign rdata[l] = bench.dut.u_canceller.g_tap_read[l].rdata;
  end

  assign tap_wdata = bench.dut.u_canceller.tap_wdata;

  // Canceller signals
  logic [PAIRS-1:0] clone_enable;
  logic [55:0]      clone [PAIRS];
  logic [55:0]      bcast;
  logic             head_enable;
  logic [55:0]      regressor_1;
  logic [55:0]      regressor_2;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    assign clone_enable[p] = bench.dut.u_canceller.g_pair[p].u_broadcast_gate.enable;
    assign clone[p] = bench.dut.u_canceller.g_pair[p].broadcast;
  end

  assign bcast = bench.dut.u_canceller.bcast;
  assign head_enable = bench.dut.u_canceller.u_head_gate.enable;
  assign regressor_1 = bench.dut.u_canceller.regressor_1;
  assign regressor_2 = bench.dut.u_canceller.regressor_2;

  // Counts
  longint cycle;
  longint openings [GROUPS];
  longint covered_openings;
  longint tap_openings;
  longint tap_host_writes;
  longint tap_updates;
  longint host_meets_update;
  longint compared_cycles;
  longint changes [GROUPS];
  int check_failures [CHECKS];
  real check_last_ns [CHECKS];

  initial begin
    cycle = 0;
    covered_openings = 0;
    tap_openings = 0;
    tap_host_writes = 0;
    tap_updates = 0;
    host_meets_update = 0;
    compared_cycles = 0;
    for (int group = 0; group < GROUPS; group++) begin
      openings[group] = 0;
      changes[group] = 0;
    end
    for (int check = 0; check < CHECKS; check++) begin
      check_failures[check] = 0;
      check_last_ns[check] = 0.0;
    end
  end

  function automatic void gate_fail(input int check, input string message);
    check_failures[check] = check_failures[check] + 1;
    check_last_ns[check] = $realtime;
    bench.fail(message);
  endfunction

  // Acceptance, by the bench's rule at the ports
  logic [HISTORY-1:0] accepted;
  longint ready_cycle;
  longint last_accept;
  logic accepted_any;

  initial begin
    accepted = '0;
    ready_cycle = 0;
    last_accept = 0;
    accepted_any = 1'b0;
  end

  always @(posedge bench.clk) begin
    logic accept;

    accept = 1'b0;
    if (bench.rst_n !== 1'b1) begin
      ready_cycle = cycle + 3;
      accepted_any = 1'b0;
    end else if (bench.rx_valid === 1'b1 && cycle >= ready_cycle
                 && (!accepted_any || cycle - last_accept >= SPACING)) begin
      accept = 1'b1;
      accepted_any = 1'b1;
      last_accept = cycle;
    end

    if (bench.rst_n !== 1'b1) begin
      accepted <= '0;
    end else begin
      accepted <= {accepted[HISTORY-2:0], accept};
    end
    cycle <= cycle + 1;
  end

  // Schedule of each enable
  // In core reset every enable must be high through its !rst_n term.
  function automatic void check_enable(input int group, input string name, input logic enable,
                                       input logic due, input logic in_reset);
    if ($isunknown(enable)) begin
      gate_fail(CHECK_SCHEDULE, $sformatf("%s gate enable unknown at cycle %0d", name, cycle));
    end else if (enable != (due || in_reset)) begin
      gate_fail(CHECK_SCHEDULE, $sformatf("%s gate %s at cycle %0d", name,
                                          enable ? "open outside its schedule"
                                                 : in_reset ? "closed in reset" : "closed where its schedule opens it",
                                          cycle));
    end
    if (due && !in_reset) begin
      openings[group] = openings[group] + 1;
    end
  endfunction

  always @(posedge bench.clk) begin
    logic in_reset;
    logic differs;

    in_reset = core_rst_n !== 1'b1;
    for (int l = 0; l < LANES; l++) begin
      check_enable(GROUP_CARRY, $sformatf("lane %0d carry", l), carry_enable[l], accepted[CARRY_DUE],
                   in_reset);
      check_enable(GROUP_REGRESSOR, $sformatf("lane %0d regressor", l), regressor_enable[l],
                   accepted[REGRESSOR_DUE], in_reset);
      check_enable(GROUP_OPERAND, $sformatf("lane %0d operand", l), operand_enable[l], accepted[OPERAND_DUE],
                   in_reset);
      for (int s = 0; s < SLICES; s++) begin
        check_enable(GROUP_SUM, $sformatf("lane %0d sum slice %0d", l, s), sum_enable[l][s],
                     accepted[SUM_DUE + 2 * s], in_reset);
      end

      // The tap read gate has no slot. It must open exactly when its input differs.
      differs = lane_rdata[l] != rdata[l];
      check_enable(GROUP_READ, $sformatf("lane %0d tap read", l), read_enable[l], differs, in_reset);
    end
    for (int p = 0; p < PAIRS; p++) begin
      check_enable(GROUP_CLONE, $sformatf("pair %0d clone", p), clone_enable[p], accepted[CLONE_DUE], in_reset);
    end
    check_enable(GROUP_HEAD, "regressor head", head_enable, accepted[REGRESSOR_DUE], in_reset);
  end

  // Lane gate cover
  // The load gates sit beside the lane gate on clk, so each must open only
  // while the lane gate is open too.
  always @(posedge bench.clk) begin
    logic [SLICES+2:0] lane_loads;

    if (core_rst_n === 1'b1) begin
      for (int l = 0; l < LANES; l++) begin
        lane_loads = {sum_enable[l], operand_enable[l], regressor_enable[l], carry_enable[l]};
        if (lane_loads !== '0) begin
          covered_openings = covered_openings + $countones(lane_loads);
          if (lane_enable[l] !== 1'b1) begin
            gate_fail(CHECK_LANE_GATE, $sformatf("lane %0d load gates %b open at cycle %0d, lane gate closed",
                                                 l, lane_loads, cycle));
          end
        end
      end
    end
  end

  // Tap gate selects
  // The tap's AND-OR input is zero unless a select is asserted, so a gate that
  // opens without one clears its tap.
  always @(posedge bench.clk) begin
    if (core_rst_n === 1'b1) begin
      for (int l = 0; l < LANES; l++) begin
        if ($isunknown({tap_enable[l], host_write[l], update_load[l]})) begin
          gate_fail(CHECK_SELECTS, $sformatf("lane %0d tap gate enables or selects unknown at cycle %0d",
                                             l, cycle));
        end else begin
          if (tap_enable[l] != (host_write[l] | update_load[l])) begin
            gate_fail(CHECK_SELECTS, $sformatf("lane %0d tap gate enables %b, selects %b and %b at cycle %0d",
                                               l, tap_enable[l], host_write[l], update_load[l], cycle));
          end
          if (update_fire[l] && host_write[l][phase[l]]) begin
            host_meets_update = host_meets_update + 1;
          end
          tap_openings = tap_openings + $countones(tap_enable[l]);
          tap_host_writes = tap_host_writes + $countones(host_write[l]);
          tap_updates = tap_updates + $countones(update_load[l]);
        end
      end
    end
  end

  // Release 1.1 registers
  // Each shadow is clocked in every cycle and holds through the load
  // condition that release 1.1 used, with the design's own inputs.
  logic [103:0] carry_shadow [LANES];
  logic [55:0]  regressor_lag_even_shadow [LANES];
  logic [55:0]  regressor_lag_odd_shadow [LANES];
  logic [3:0]   lane_error_sign_shadow [LANES];
  logic         lane_update_enable_shadow [LANES];
  logic [55:0]  operand_shadow [LANES];
  logic [51:0]  sum_shadow [LANES][SLICES];
  logic [47:0]  tap_shadow [LANES][TAPS];
  logic [47:0]  rdata_shadow [LANES];
  logic [55:0]  clone_shadow [PAIRS];
  logic [55:0]  regressor_1_shadow;
  logic [55:0]  regressor_2_shadow;

  // Counts the loads that change a shadow
  function automatic void count_change(input int group, input logic [103:0] held, input logic [103:0] loaded);
    if (held !== loaded) begin
      changes[group] = changes[group] + 1;
    end
  endfunction

  always @(posedge bench.clk or negedge core_rst_n) begin
    logic [47:0] tap_next;

    if (!core_rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        carry_shadow[l] <= '0;
        regressor_lag_even_shadow[l] <= '0;
        regressor_lag_odd_shadow[l] <= '0;
        lane_error_sign_shadow[l] <= '0;
        lane_update_enable_shadow[l] <= 1'b0;
        operand_shadow[l] <= '0;
        rdata_shadow[l] <= '0;
        for (int s = 0; s < SLICES; s++) begin
          sum_shadow[l][s] <= '0;
        end
        for (int k = 0; k < TAPS; k++) begin
          tap_shadow[l][k] <= '0;
        end
      end
      for (int p = 0; p < PAIRS; p++) begin
        clone_shadow[p] <= '0;
      end
      regressor_1_shadow <= '0;
      regressor_2_shadow <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (active[l] && phase[l] == 3'd3) begin
          count_change(GROUP_CARRY, carry_shadow[l], carry_in[l]);
          carry_shadow[l] <= carry_in[l];
        end

        if (active[l] && phase[l] == 3'd6) begin
          count_change(GROUP_REGRESSOR, regressor_lag_even_shadow[l], regressor_in[l]);
          regressor_lag_even_shadow[l] <= regressor_in[l];
          regressor_lag_odd_shadow[l] <= regressor_lag_even[l];
          lane_error_sign_shadow[l] <= error_sign[l];
          lane_update_enable_shadow[l] <= update_enable[l];
        end

        if (active[l] && phase[l] == 3'd7) begin
          count_change(GROUP_OPERAND, operand_shadow[l], broadcast[l]);
          operand_shadow[l] <= broadcast[l];
        end

        for (int s = 0; s < SLICES; s++) begin
          if (combined_tag[l][3] && combined_tag[l][0] && combined_tag[l][2:1] == 2'(s)) begin
            count_change(GROUP_SUM, sum_shadow[l][s], total[l]);
            sum_shadow[l][s] <= total[l];
          end
        end

        // Release 1.1 loaded a tap through a multiplexer with host priority.
        for (int k = 0; k < TAPS; k++) begin
          if (lane_enable[l] && (host_write[l][k] || (update_fire[l] && phase[l] == 3'(k)))) begin
            tap_next = host_write[l][k] ? tap_wdata : updated[l];
            count_change(GROUP_TAP, tap_shadow[l][k], tap_next);
            tap_shadow[l][k] <= tap_next;
          end
        end

        count_change(GROUP_READ, rdata_shadow[l], lane_rdata[l]);
        rdata_shadow[l] <= lane_rdata[l];
      end

      for (int p = 0; p < PAIRS; p++) begin
        count_change(GROUP_CLONE, clone_shadow[p], bcast);
        clone_shadow[p] <= bcast;
      end

      if (active[0] && phase[0] == 3'd6) begin
        count_change(GROUP_HEAD, regressor_1_shadow, operand[0]);
        regressor_1_shadow <= operand[0];
        regressor_2_shadow <= regressor_1;
      end
    end
  end

  // Every register against its shadow, on the falling edge where both have settled
  function automatic void compare(input string name, input logic [103:0] value, input logic [103:0] shadow);
    if (value !== shadow) begin
      gate_fail(CHECK_VALUES, $sformatf("%s is %0h at cycle %0d, release 1.1 would hold %0h", name, value,
                                        cycle, shadow));
    end
  endfunction

  always @(negedge bench.clk) begin
    if (core_rst_n === 1'b1) begin
      compared_cycles = compared_cycles + 1;
      for (int l = 0; l < LANES; l++) begin
        compare($sformatf("lane %0d carry", l), carry[l], carry_shadow[l]);
        compare($sformatf("lane %0d regressor_lag_even", l), regressor_lag_even[l], regressor_lag_even_shadow[l]);
        compare($sformatf("lane %0d regressor_lag_odd", l), regressor_lag_odd[l], regressor_lag_odd_shadow[l]);
        compare($sformatf("lane %0d lane_error_sign", l), lane_error_sign[l], lane_error_sign_shadow[l]);
        compare($sformatf("lane %0d lane_update_enable", l), lane_update_enable[l], lane_update_enable_shadow[l]);
        compare($sformatf("lane %0d operand", l), operand[l], operand_shadow[l]);
        for (int s = 0; s < SLICES; s++) begin
          compare($sformatf("lane %0d sum slice %0d", l, s), sum[l][s], sum_shadow[l][s]);
        end
        for (int k = 0; k < TAPS; k++) begin
          compare($sformatf("lane %0d tap %0d", l, k), tap[l][k], tap_shadow[l][k]);
        end
        compare($sformatf("lane %0d tap read", l), rdata[l], rdata_shadow[l]);
      end
      for (int p = 0; p < PAIRS; p++) begin
        compare($sformatf("pair %0d clone", p), clone[p], clone_shadow[p]);
      end
      compare("regressor_1", regressor_1, regressor_1_shadow);
      compare("regressor_2", regressor_2, regressor_2_shadow);
    end
  end

  // clip_meet and hold_seen run a clip stream with the taps frozen at zero,
  // so there the taps, the tap read registers and the sums never change and
  // no tap gate opens. These runs are made only for the APB sweep at 7.0 ns.
  localparam logic [GROUPS-1:0] FROZEN_GROUPS = GROUPS'((1 << GROUP_CARRY) | (1 << GROUP_SUM) | (1 << GROUP_READ)
                                                        | (1 << GROUP_TAP));

  function automatic logic frozen_run(input string test);
    return test == "clip_meet" || test == "hold_seen";
  endfunction

  // A check that saw no opening, or a shadow that never changed, has shown nothing.
  final begin
    logic frozen;

    frozen = frozen_run(bench.test_name);
    $display("load gate openings: carry %0d, regressor %0d, operand %0d, sum slices %0d, clones %0d, head %0d, tap reads %0d",
             openings[GROUP_CARRY], openings[GROUP_REGRESSOR], openings[GROUP_OPERAND], openings[GROUP_SUM],
             openings[GROUP_CLONE], openings[GROUP_HEAD], openings[GROUP_READ]);
    for (int group = 0; group < GROUP_TAP; group++) begin
      if (openings[group] == 0 && !(frozen && group == GROUP_READ)) begin
        $display("BENCH FAIL inside: the %s gates never opened", GROUP_NAMES[group]);
      end
    end
    $display("load gates inside lane gates: %0d openings checked", covered_openings);
    if (covered_openings == 0) begin
      $display("BENCH FAIL inside: no load gate of a lane was seen open");
    end
    $display("tap gate selects: %0d openings, %0d for host writes, %0d for updates, %0d writes in an update slot",
             tap_openings, tap_host_writes, tap_updates, host_meets_update);
    if (tap_openings == 0 && !frozen) begin
      $display("BENCH FAIL inside: no tap gate was seen open");
    end
    $display("release 1.1 registers: %0d cycles compared, changes carry %0d, regressor %0d, operand %0d, sum slices %0d, clones %0d, head %0d, tap reads %0d, taps %0d",
             compared_cycles, changes[GROUP_CARRY], changes[GROUP_REGRESSOR], changes[GROUP_OPERAND],
             changes[GROUP_SUM], changes[GROUP_CLONE], changes[GROUP_HEAD], changes[GROUP_READ],
             changes[GROUP_TAP]);
    for (int group = 0; group < GROUPS; group++) begin
      if (changes[group] == 0 && !(frozen && FROZEN_GROUPS[group])) begin
        $display("BENCH FAIL inside: the %s shadows never changed", GROUP_NAMES[group]);
      end
    end
    for (int check = 0; check < CHECKS; check++) begin
      $display("inside check %s: %0d failures, the last at %0.1f ns", CHECK_NAMES[check],
               check_failures[check], check_last_ns[check]);
    end
  end

endmodule
