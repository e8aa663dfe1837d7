// Slot schedule and reset values inside the design, around the top-level testbench
`timescale 1ns / 1ps

// The sign-off bench must stay at the ports, so this one places it as an
// instance and looks inside its dut by hierarchical names.
module inside_tb;

  localparam int LANES = 8;
  localparam int TAPS = 8;
  localparam int SPACING = 8;
  localparam int SYNCS = 4;

  // A sample accepted at edge T runs lane slots 0 to 10 in the cycles sampled
  // by edges T+2 to T+12, one stage behind the central slot counter.
  localparam int OPEN_FIRST = 2;
  localparam int OPEN_LAST = 12;
  localparam int WINDOW = 16;

  // the central broadcast register is loaded at the end of slot 2
  localparam logic [3:0] BROADCAST_SLOT = 4'd2;

  // checks, for the failure counts
  localparam int CHECK_GATES = 0;
  localparam int CHECK_BROADCAST = 1;
  localparam int CHECK_LANE_RESET = 2;
  localparam int CHECK_SYNC_RESET = 3;
  localparam int CHECKS = 4;
  localparam string CHECK_NAMES [CHECKS] = '{"lane gates", "broadcast register", "lane reset",
                                             "synchroniser reset"};

  tarawera_ecr_tb bench ();

  // Gate enables
  // Outside its periods a lane clock may run only for a host tap write,
  // which opens one of the lane's tap gates in the same cycle.
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] host_enable;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [TAPS-1:0] tap_enable;

    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      assign tap_enable[k] = bench.dut.u_canceller.g_lane[l].u_lane.g_tap[k].u_tap_gate.enable;
    end

    assign lane_enable[l] = bench.dut.u_canceller.g_lane[l].u_lane.u_lane_gate.enable;
    assign host_enable[l] = |tap_enable;
  end

  // Broadcast register, at the ports of the reference unit
  logic [3:0] broadcast_slot;
  logic [55:0] broadcast;

  assign broadcast_slot = bench.dut.u_ref_delay.slot;
  assign broadcast = bench.dut.u_ref_delay.bcast;

  // Registers that must read their reset values during a reset
  logic [LANES-1:0] lane_in_reset;
  logic [LANES-1:0] lane_tags_clear;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_reset
    assign lane_in_reset[l] = bench.dut.u_canceller.g_lane[l].u_lane.rst_n === 1'b0;
    assign lane_tags_clear[l] = bench.dut.u_canceller.g_lane[l].u_lane.select_tag === 4'd0
                             && bench.dut.u_canceller.g_lane[l].u_lane.product_tag === 4'd0
                             && bench.dut.u_canceller.g_lane[l].u_lane.combined_tag === 4'd0;
  end

  localparam string SYNC_NAMES [SYNCS] = '{"u_apb_alive_sync", "u_request_sync", "u_ack_sync",
                                           "u_core_alive_sync"};
  logic [SYNCS-1:0] sync_clock;
  logic [SYNCS-1:0] sync_in_reset;
  logic [SYNCS-1:0] sync_clear;

  assign sync_clock = {bench.dut.u_apb_bridge.u_core_alive_sync.clk, bench.dut.u_apb_bridge.u_ack_sync.clk,
                       bench.dut.u_apb_bridge.u_request_sync.clk, bench.dut.u_apb_bridge.u_apb_alive_sync.clk};
  assign sync_in_reset = {bench.dut.u_apb_bridge.u_core_alive_sync.rst_n === 1'b0,
                          bench.dut.u_apb_bridge.u_ack_sync.rst_n === 1'b0,
                          bench.dut.u_apb_bridge.u_request_sync.rst_n === 1'b0,
                          bench.dut.u_apb_bridge.u_apb_alive_sync.rst_n === 1'b0};
  assign sync_clear = {bench.dut.u_apb_bridge.u_core_alive_sync.meta === 1'b1
                         && bench.dut.u_apb_bridge.u_core_alive_sync.q === 1'b1,
                       bench.dut.u_apb_bridge.u_ack_sync.meta === 1'b0
                         && bench.dut.u_apb_bridge.u_ack_sync.q === 1'b0,
                       bench.dut.u_apb_bridge.u_request_sync.meta === 1'b0
                         && bench.dut.u_apb_bridge.u_request_sync.q === 1'b0,
                       bench.dut.u_apb_bridge.u_apb_alive_sync.meta === 1'b0
                         && bench.dut.u_apb_bridge.u_apb_alive_sync.q === 1'b0};

  // Run state
  longint cycle;
  longint ready_cycle;
  longint last_accept;
  logic accepted_any;
  logic [WINDOW-1:0] open_due;
  logic broadcast_known;
  logic [3:0] slot_before;
  logic [55:0] broadcast_before;

  // Counts
  longint open_checked [LANES];
  longint closed_checked [LANES];
  longint host_opened [LANES];
  longint broadcast_loads;
  longint broadcast_checked;
  longint lane_reset_checked;
  longint sync_reset_checked [SYNCS];
  int check_failures [CHECKS];
  real check_last_ns [CHECKS];

  initial begin
    cycle = 0;
    ready_cycle = 0;
    last_accept = 0;
    accepted_any = 1'b0;
    open_due = '0;
    broadcast_known = 1'b0;
    slot_before = '0;
    broadcast_before = '0;
    broadcast_loads = 0;
    broadcast_checked = 0;
    lane_reset_checked = 0;
    for (int l = 0; l < LANES; l++) begin
      open_checked[l] = 0;
      closed_checked[l] = 0;
      host_opened[l] = 0;
    end
    for (int s = 0; s < SYNCS; s++) begin
      sync_reset_checked[s] = 0;
    end
    for (int check = 0; check < CHECKS; check++) begin
      check_failures[check] = 0;
      check_last_ns[check] = 0.0;
    end
  end

  // The bench prints only its first failures, so each check keeps its own
  // count and the time of its last failure.
  function automatic void inside_fail(input int check, input string message);
    check_failures[check] = check_failures[check] + 1;
    check_last_ns[check] = $realtime;
    bench.fail(message);
  endfunction

  // Schedule checks
  // Bit i of open_due stands for the edge cycle+i. The enables and registers
  // are read before the edge, so each check sees the cycle that the edge
  // closes. Acceptance follows the bench's own rule at the ports.
  always @(posedge bench.clk) begin
    logic in_reset;

    in_reset = bench.rst_n !== 1'b1 || cycle < ready_cycle;
    if (bench.rst_n !== 1'b1) begin
      ready_cycle = cycle + 3;
      accepted_any = 1'b0;
      open_due = '0;
    end else if (bench.rx_valid === 1'b1 && cycle >= ready_cycle
                 && (!accepted_any || cycle - last_accept >= SPACING)) begin
      accepted_any = 1'b1;
      last_accept = cycle;
      for (int i = OPEN_FIRST; i <= OPEN_LAST; i++) begin
        open_due[i] = 1'b1;
      end
    end

    // lane gates
    if (!in_reset) begin
      for (int l = 0; l < LANES; l++) begin
        if ($isunknown(lane_enable[l]) || $isunknown(host_enable[l])) begin
          inside_fail(CHECK_GATES, $sformatf("lane %0d gate enable unknown at cycle %0d", l, cycle));
        end else if (open_due[0]) begin
          open_checked[l] = open_checked[l] + 1;
          if (!lane_enable[l]) begin
            inside_fail(CHECK_GATES, $sformatf("lane %0d clock stopped at cycle %0d, inside a period",
                                               l, cycle));
          end
        end else if (host_enable[l]) begin
          host_opened[l] = host_opened[l] + 1;
          if (!lane_enable[l]) begin
            inside_fail(CHECK_GATES, $sformatf("lane %0d clock stopped at cycle %0d, during a host tap write",
                                               l, cycle));
          end
        end else begin
          closed_checked[l] = closed_checked[l] + 1;
          if (lane_enable[l]) begin
            inside_fail(CHECK_GATES, $sformatf("lane %0d clock running at cycle %0d, outside every period",
                                               l, cycle));
          end
        end
      end
    end

    // broadcast register, against its value one edge earlier
    if (bench.rst_n !== 1'b1) begin
      broadcast_known = 1'b0;
    end else begin
      if (broadcast_known && broadcast !== broadcast_before) begin
        if (slot_before === BROADCAST_SLOT) begin
          broadcast_loads = broadcast_loads + 1;
        end else begin
          inside_fail(CHECK_BROADCAST, $sformatf("broadcast register changed at cycle %0d, the end of slot %0d",
                                                 cycle - 1, slot_before));
        end
      end
      if (broadcast_known) begin
        broadcast_checked = broadcast_checked + 1;
      end
      broadcast_known = 1'b1;
      slot_before = broadcast_slot;
      broadcast_before = broadcast;
    end

    open_due = open_due >> 1;
    cycle = cycle + 1;
  end

  // Reset checks
  // A register without reset shows only until an edge in reset has loaded
  // it, so every edge in reset is checked, the first one too.
  always @(posedge bench.clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (lane_in_reset[l]) begin
        lane_reset_checked = lane_reset_checked + 1;
        if (!lane_tags_clear[l]) begin
          inside_fail(CHECK_LANE_RESET, $sformatf("lane %0d tag registers not clear in reset at %0.1f ns",
                                                  l, $realtime));
        end
      end
    end
  end

  for (genvar s = 0; s < SYNCS; s++) begin : g_sync_reset
    always @(posedge sync_clock[s]) begin
      if (sync_in_reset[s]) begin
        sync_reset_checked[s] = sync_reset_checked[s] + 1;
        if (!sync_clear[s]) begin
          inside_fail(CHECK_SYNC_RESET, $sformatf("%s not at its reset value in reset at %0.1f ns",
                                                  SYNC_NAMES[s], $realtime));
        end
      end
    end
  end

  // A run that never saw a lane both running and stopped, the broadcast
  // register change or an edge in reset has checked nothing.
  final begin
    for (int l = 0; l < LANES; l++) begin
      $display("lane %0d gate: %0d cycles open in periods, %0d stopped, %0d open for host writes",
               l, open_checked[l], closed_checked[l], host_opened[l]);
      if (open_checked[l] == 0 || closed_checked[l] == 0) begin
        $display("BENCH FAIL inside: lane %0d was not seen both running and stopped", l);
      end
    end
    $display("broadcast register: %0d edges checked, %0d loads at slot 2", broadcast_checked,
             broadcast_loads);
    if (broadcast_loads == 0) begin
      $display("BENCH FAIL inside: the broadcast register never changed");
    end
    $display("reset values: %0d lane edges in reset, %0d %0d %0d %0d edges of the synchronisers",
             lane_reset_checked, sync_reset_checked[3], sync_reset_checked[2], sync_reset_checked[1],
             sync_reset_checked[0]);
    if (lane_reset_checked == 0 || sync_reset_checked.sum() == 0) begin
      $display("BENCH FAIL inside: no clock edge was seen in reset");
    end
    for (int check = 0; check < CHECKS; check++) begin
      $display("inside check %s: %0d failures, the last at %0.1f ns", CHECK_NAMES[check],
               check_failures[check], check_last_ns[check]);
    end
  end

endmodule
