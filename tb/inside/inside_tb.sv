// Slot schedule, reset values, register decode and tap write priority inside the design, around the top-level testbench
`timescale 1ns / 1ps

// The sign-off bench must stay at the ports, so this one places it as an
// instance and looks inside its dut by hierarchical names.
module inside_tb;

  localparam int LANES = 8;
  localparam int TAPS = 8;
  localparam int SPACING = 8;
  localparam int SYNCS = 3;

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
  localparam int CHECK_DECODE = 4;
  localparam int CHECK_PRIORITY = 5;
  localparam int CHECK_AHEAD = 6;
  localparam int CHECK_SWEEP = 7;
  localparam int CHECKS = 8;
  localparam string CHECK_NAMES [CHECKS] = '{"lane gates", "broadcast register", "lane reset",
                                             "synchroniser reset", "register decode", "tap write priority",
                                             "tap write ahead of update", "APB sweep reach"};

  tarawera_ecr_tb bench ();

  // load gates of release 2.0
  gate_checks gates ();

  // two-cycle reads of the 512-word memories
  multicycle_checks multicycle ();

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

  localparam string SYNC_NAMES [SYNCS] = '{"u_apb_alive_sync", "u_request_sync", "u_ack_sync"};
  logic [SYNCS-1:0] sync_clock;
  logic [SYNCS-1:0] sync_in_reset;
  logic [SYNCS-1:0] sync_clear;

  assign sync_clock = {bench.dut.u_apb_bridge.u_ack_sync.clk,
                       bench.dut.u_apb_bridge.u_request_sync.clk, bench.dut.u_apb_bridge.u_apb_alive_sync.clk};
  assign sync_in_reset = {bench.dut.u_apb_bridge.u_ack_sync.rst_n === 1'b0,
                          bench.dut.u_apb_bridge.u_request_sync.rst_n === 1'b0,
                          bench.dut.u_apb_bridge.u_apb_alive_sync.rst_n === 1'b0};
  assign sync_clear = {bench.dut.u_apb_bridge.u_ack_sync.meta === 1'b0
                         && bench.dut.u_apb_bridge.u_ack_sync.q === 1'b0,
                       bench.dut.u_apb_bridge.u_request_sync.meta === 1'b0
                         && bench.dut.u_apb_bridge.u_request_sync.q === 1'b0,
                       bench.dut.u_apb_bridge.u_apb_alive_sync.meta === 1'b0
                         && bench.dut.u_apb_bridge.u_apb_alive_sync.q === 1'b0};

  // Run state
  longint cycle;
  longint ready_cycle;
  longint last_accept;
  real accept_ns;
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
    accept_ns = 0.0;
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
      accept_ns = $realtime;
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

  // APB sweep reach
  // The runs host_slots, clip_meet and hold_seen start one access of a kind at
  // each of 16 apb_clk phases, counted modulo 16 cycles. These reach all 16
  // half-slots of the sample period only when the apb_clk period is an odd
  // number of clk half-periods: 5 at 8.0 ns with the bench's 20 ns, and 7 at
  // 7.0 ns with 24.5 ns. At 7.0 ns and 20 ns the phase no longer fixes the
  // half-slot. +apb_period_ns drives apb_clk from here, through a force over
  // the bench's own clock.
  localparam real APB_PHASE_NS = 6.7;
  localparam int HALF_SLOTS = 2 * SPACING;
  localparam int SWEEP_KINDS = 4;
  localparam logic [11:0] SWEEP_ADDRESS [SWEEP_KINDS] = '{12'h03C, 12'h050, 12'h058, 12'h058};
  localparam logic SWEEP_WRITE [SWEEP_KINDS] = '{1'b1, 1'b0, 1'b0, 1'b1};
  localparam string SWEEP_NAMES [SWEEP_KINDS] = '{"TAP_CMD writes", "CAP_LO reads", "TX_CLIP reads",
                                                  "TX_CLIP writes"};

  real apb_period_ns;
  logic sweep_apb_clk = 1'b0;

  initial begin
    if ($value$plusargs("apb_period_ns=%f", apb_period_ns)) begin
      force bench.apb_clk = sweep_apb_clk;
      #(APB_PHASE_NS);
      forever begin
        sweep_apb_clk = 1'b1;
        #(apb_period_ns / 2.0);
        sweep_apb_clk = 1'b0;
        #(apb_period_ns / 2.0);
      end
    end
  end

  // The kinds that each sweep run must complete
  function automatic logic sweep_expected(input string test, input int kind);
    case (test)
      "host_slots": return kind == 0 || kind == 1;
      "clip_meet": return kind == 2 || kind == 3;
      "hold_seen": return kind == 2;
      default: return 1'b0;
    endcase
  endfunction

  // The first 16 accesses of each kind made while the stream runs are the
  // bench's sweep. Each is placed by the apb_clk edge that samples its setup
  // phase, counted in clk half-periods from the edge that accepted the last
  // sample. The stream of these runs has 8-cycle spacing, so a gap of 8
  // cycles or more means that it has stopped.
  logic [HALF_SLOTS-1:0] sweep_reached [SWEEP_KINDS];
  int sweep_accesses [SWEEP_KINDS];
  real apb_edge_ns = -1.0;
  real apb_measured_ns = 0.0;

  initial begin
    for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
      sweep_reached[kind] = '0;
      sweep_accesses[kind] = 0;
    end
  end

  always @(posedge bench.apb_clk) begin
    real since;
    int half;
    int reach;

    if (apb_edge_ns >= 0.0) begin
      apb_measured_ns = $realtime - apb_edge_ns;
    end
    apb_edge_ns = $realtime;

    since = $realtime - accept_ns;
    if (bench.apb_psel === 1'b1 && bench.apb_penable === 1'b0 && bench.rst_n === 1'b1 && accepted_any
        && since < real'(SPACING) * bench.period_ns) begin
      for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
        if (bench.apb_paddr === SWEEP_ADDRESS[kind] && bench.apb_pwrite === SWEEP_WRITE[kind]
            && sweep_accesses[kind] < HALF_SLOTS) begin
          half = $rtoi(since / (bench.period_ns / 2.0));
          sweep_reached[kind][half] = 1'b1;
          sweep_accesses[kind] = sweep_accesses[kind] + 1;
          reach = $countones(sweep_reached[kind]);
          if (sweep_accesses[kind] == HALF_SLOTS && reach != HALF_SLOTS) begin
            inside_fail(CHECK_SWEEP, $sformatf("%s of the sweep reached %0d of the %0d half-slots of the sample period (%b), clk %0.2f ns, apb_clk %0.2f ns",
                                               SWEEP_NAMES[kind], reach, HALF_SLOTS, sweep_reached[kind],
                                               bench.period_ns, apb_measured_ns));
          end
        end
      end
    end
  end

  // Tap write priority
  // While the taps adapt the bench never writes a tap in the slot of its
  // update, so a host write that loses to the update passes it. A second lane,
  // on a clock of its own, runs here with the updater firing in every slot.
  // Every other period each tap is written in its own slot, where the host
  // value must be kept and a clamp of the replaced update must not set tap_sat.
  localparam int PRIORITY_PASSES = 64;
  localparam real PRIORITY_HALF_NS = 1.0;
  localparam logic signed [26:0] TAP_LIMIT = 27'sd8388607;

  logic priority_clk = 1'b0;
  logic priority_done = 1'b0;
  logic priority_rst_n = 1'b0;
  logic priority_active = 1'b0;
  logic [2:0] priority_phase = '0;
  logic priority_update_enable = 1'b0;
  logic [3:0] priority_error_sign = '0;
  logic [3:0] priority_step = '0;
  logic [55:0] priority_regressor = '0;
  logic [55:0] priority_broadcast = '0;
  logic [103:0] priority_carry = '0;
  logic priority_write = 1'b0;
  logic [2:0] priority_index = '0;
  logic [47:0] priority_wdata = '0;
  logic [47:0] priority_rdata;
  logic priority_sat;

  ecr_lane priority_lane (
    .clk(priority_clk),
    .rst_n(priority_rst_n),
    .scan_en(1'b0),
    .clock_enable(1'b1),
    .active(priority_active),
    .phase(priority_phase),
    .broadcast(priority_broadcast),
    .error_sign(priority_error_sign),
    .update_enable(priority_update_enable),
    .step(priority_step),
    .regressor_in(priority_regressor),
    .regressor_out(),
    .carry_in(priority_carry),
    .head_sum(),
    .operand(),
    .tap_write(priority_write),
    .tap_index(priority_index),
    .tap_wdata(priority_wdata),
    .tap_rdata(priority_rdata),
    .tap_sat(priority_sat)
  );

  initial begin
    while (!priority_done) begin
      #(PRIORITY_HALF_NS) priority_clk = ~priority_clk;
    end
  end

  logic [47:0] priority_tap [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_priority_tap
    assign priority_tap[k] = priority_lane.g_tap[k].value;
  end

  // Reference taps
  // The update term is taken from the lane. The sum, the clamp and the choice
  // between host value and update are the reference's own.
  logic [47:0] reference_tap [TAPS];
  logic reference_sat;
  logic reference_armed;
  logic reference_valid;

  longint priority_meetings [TAPS];
  longint priority_clamped_meetings [TAPS];
  longint priority_side_writes = 0;
  longint priority_clamps = 0;
  longint priority_compared = 0;
  int priority_passes_done = 0;

  initial begin
    for (int k = 0; k < TAPS; k++) begin
      priority_meetings[k] = 0;
      priority_clamped_meetings[k] = 0;
    end
  end

  function automatic logic [23:0] clamp_half(input logic [23:0] value, input logic [25:0] term,
                                             output logic clamped);
    logic signed [26:0] sum;
    sum = 27'($signed(value)) + 27'($signed(term));
    clamped = sum > TAP_LIMIT || sum < -TAP_LIMIT;
    if (sum > TAP_LIMIT) begin
      return TAP_LIMIT[23:0];
    end
    if (sum < -TAP_LIMIT) begin
      return 24'(-TAP_LIMIT);
    end
    return sum[23:0];
  endfunction

  always @(posedge priority_clk or negedge priority_rst_n) begin
    logic fire;
    logic meets;
    logic clamped_i;
    logic clamped_q;
    logic [47:0] updated;

    if (!priority_rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        reference_tap[k] <= '0;
      end
      reference_sat <= 1'b0;
      reference_armed <= 1'b0;
      reference_valid <= 1'b0;
    end else begin
      fire = priority_active && reference_valid;
      meets = fire && priority_write && priority_index == priority_phase;
      updated[23:0] = clamp_half(reference_tap[priority_phase][23:0], priority_lane.term_re, clamped_i);
      updated[47:24] = clamp_half(reference_tap[priority_phase][47:24], priority_lane.term_im, clamped_q);

      if (fire && !meets) begin
        reference_tap[priority_phase] <= updated;
      end
      if (priority_write) begin
        reference_tap[priority_index] <= priority_wdata;
      end
      reference_sat <= fire && (clamped_i || clamped_q) && !meets;

      if (meets) begin
        priority_meetings[priority_phase] = priority_meetings[priority_phase] + 1;
        if (clamped_i || clamped_q) begin
          priority_clamped_meetings[priority_phase] = priority_clamped_meetings[priority_phase] + 1;
        end
      end else if (fire && priority_write) begin
        priority_side_writes = priority_side_writes + 1;
      end
      if (fire && !meets && (clamped_i || clamped_q)) begin
        priority_clamps = priority_clamps + 1;
      end

      // update schedule of the lane
      if (priority_active) begin
        if (priority_phase == 3'd6) begin
          reference_armed <= priority_update_enable;
        end
        reference_valid <= reference_armed;
      end
    end
  end

  task automatic priority_compare();
    for (int k = 0; k < TAPS; k++) begin
      if (priority_tap[k] !== reference_tap[k]) begin
        inside_fail(CHECK_PRIORITY, $sformatf("priority lane tap %0d is %012h at %0.1f ns, expected %012h",
                                              k, priority_tap[k], $realtime, reference_tap[k]));
      end
    end
    if (priority_rdata !== reference_tap[priority_index]) begin
      inside_fail(CHECK_PRIORITY, $sformatf("priority lane tap_rdata of tap %0d is %012h at %0.1f ns",
                                            priority_index, priority_rdata, $realtime));
    end
    if (priority_sat !== reference_sat) begin
      inside_fail(CHECK_PRIORITY, $sformatf("priority lane tap_sat is %b at %0.1f ns, expected %b",
                                            priority_sat, $realtime, reference_sat));
    end
    priority_compared = priority_compared + 1;
  endtask

  // Half of the host values lie within 2**16 of a limit, so that the next
  // update of the tap often clamps.
  function automatic logic [23:0] priority_half(input logic [31:0] bits);
    case (bits[31:30])
      2'd0: return {8'h7F, bits[15:0]};
      2'd1: return {8'h80, bits[15:0]};
      default: return bits[23:0];
    endcase
  endfunction

  // One cycle of slot s, with a host write to tap index or none
  task automatic priority_cycle(input int s, input logic write, input logic [2:0] index, input longint seed);
    logic [63:0] word;
    logic [63:0] regressor;

    @(negedge priority_clk);
    priority_compare();
    word = bench.mix(64'(seed));
    regressor = bench.mix(word);
    priority_phase = 3'(s);
    priority_step = word[6] ? {2'b00, word[1:0]} : word[3:0];
    priority_error_sign = word[11:8];
    priority_regressor = regressor[55:0];
    priority_broadcast = word[55:0] ^ 56'h5A5A_5A5A_5A5A_5A;
    priority_carry = {word[51:0], word[63:12]};
    priority_write = write;
    priority_index = index;
    priority_wdata = {priority_half(word[63:32]), priority_half(word[31:0])};
  endtask

  initial begin
    longint seed;

    seed = 64'h7A9_0000;
    repeat (2) @(negedge priority_clk);
    priority_rst_n = 1'b1;
    priority_active = 1'b1;
    priority_update_enable = 1'b1;

    // the updater fires from slot 0 of the second period on
    for (int s = 0; s < TAPS; s++) begin
      priority_cycle(s, 1'b0, 3'(s), seed);
      seed = seed + 1;
    end

    // Each pass writes every tap in its own slot, then lets every tap
    // update once, with writes to other taps in some slots.
    for (int pass = 0; pass < PRIORITY_PASSES; pass++) begin
      for (int s = 0; s < TAPS; s++) begin
        priority_cycle(s, 1'b1, 3'(s), seed);
        seed = seed + 1;
      end
      for (int s = 0; s < TAPS; s++) begin
        priority_cycle(s, seed % 2 == 1, 3'(s + 1 + (pass + s) % (TAPS - 1)), seed);
        seed = seed + 1;
      end
      priority_passes_done = priority_passes_done + 1;
    end

    @(negedge priority_clk);
    priority_compare();
    priority_done = 1'b1;
  end

  // Tap write ahead of update
  // A host write that lands at the edge ending the slot before its tap's
  // update must be kept, and the update adds its term to the host's value:
  // tap = clamp(written + term), with tap_sat set by that clamp. A lane that
  // takes its tap operand one slot ahead without forwarding the write would add
  // the term to the old value instead. The bench never writes a tap while the
  // taps adapt, so a third lane on a clock of its own adapts in every slot.
  // Every other period writes each tap one slot ahead of its update.
  localparam int AHEAD_PASSES = 64;
  localparam real AHEAD_HALF_NS = 1.0;

  logic ahead_clk = 1'b0;
  logic ahead_done = 1'b0;
  logic ahead_rst_n = 1'b0;
  logic ahead_active = 1'b0;
  logic [2:0] ahead_phase = '0;
  logic ahead_update_enable = 1'b0;
  logic [3:0] ahead_error_sign = '0;
  logic [3:0] ahead_step = '0;
  logic [55:0] ahead_regressor = '0;
  logic [55:0] ahead_broadcast = '0;
  logic [103:0] ahead_carry = '0;
  logic ahead_write = 1'b0;
  logic [2:0] ahead_index = '0;
  logic [47:0] ahead_wdata = '0;
  logic [47:0] ahead_rdata;
  logic ahead_sat;

  ecr_lane ahead_lane (
    .clk(ahead_clk),
    .rst_n(ahead_rst_n),
    .scan_en(1'b0),
    .clock_enable(1'b1),
    .active(ahead_active),
    .phase(ahead_phase),
    .broadcast(ahead_broadcast),
    .error_sign(ahead_error_sign),
    .update_enable(ahead_update_enable),
    .step(ahead_step),
    .regressor_in(ahead_regressor),
    .regressor_out(),
    .carry_in(ahead_carry),
    .head_sum(),
    .operand(),
    .tap_write(ahead_write),
    .tap_index(ahead_index),
    .tap_wdata(ahead_wdata),
    .tap_rdata(ahead_rdata),
    .tap_sat(ahead_sat)
  );

  initial begin
    while (!ahead_done) begin
      #(AHEAD_HALF_NS) ahead_clk = ~ahead_clk;
    end
  end

  logic [47:0] ahead_tap [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_ahead_tap
    assign ahead_tap[k] = ahead_lane.g_tap[k].value;
  end

  // Expected taps
  // The term is taken from the lane. A pending write is the host value
  // written at the previous edge into the tap that updates at this one.
  logic [47:0] ahead_expected [TAPS];
  logic ahead_expected_sat;
  logic ahead_armed;
  logic ahead_valid;
  logic ahead_pending;
  logic [2:0] ahead_pending_index;
  logic [47:0] ahead_pending_value;
  logic [47:0] ahead_target;
  logic [2:0] ahead_target_index;
  logic ahead_target_valid;

  longint ahead_updates [TAPS];
  longint ahead_clamped_updates [TAPS];
  longint ahead_compared = 0;
  int ahead_passes_done = 0;

  initial begin
    for (int k = 0; k < TAPS; k++) begin
      ahead_updates[k] = 0;
      ahead_clamped_updates[k] = 0;
    end
  end

  always @(posedge ahead_clk or negedge ahead_rst_n) begin
    logic fire;
    logic clamped_i;
    logic clamped_q;
    logic target_clamped_i;
    logic target_clamped_q;
    logic [47:0] updated;

    if (!ahead_rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        ahead_expected[k] <= '0;
      end
      ahead_expected_sat <= 1'b0;
      ahead_armed <= 1'b0;
      ahead_valid <= 1'b0;
      ahead_pending <= 1'b0;
      ahead_target_valid <= 1'b0;
    end else begin
      fire = ahead_active && ahead_valid;
      if (ahead_write && fire && ahead_index == ahead_phase) begin
        inside_fail(CHECK_AHEAD, $sformatf("ahead lane: write to tap %0d in the slot of its update at %0.1f ns",
                                           ahead_index, $realtime));
      end
      updated[23:0] = clamp_half(ahead_expected[ahead_phase][23:0], ahead_lane.term_re, clamped_i);
      updated[47:24] = clamp_half(ahead_expected[ahead_phase][47:24], ahead_lane.term_im, clamped_q);
      if (fire) begin
        ahead_expected[ahead_phase] <= updated;
      end
      if (ahead_write) begin
        ahead_expected[ahead_index] <= ahead_wdata;
      end
      ahead_expected_sat <= fire && (clamped_i || clamped_q);

      // the written value plus this update's term, the case under test
      ahead_target_valid <= 1'b0;
      if (fire && ahead_pending && ahead_pending_index == ahead_phase) begin
        ahead_target[23:0] <= clamp_half(ahead_pending_value[23:0], ahead_lane.term_re, target_clamped_i);
        ahead_target[47:24] <= clamp_half(ahead_pending_value[47:24], ahead_lane.term_im, target_clamped_q);
        ahead_target_index <= ahead_phase;
        ahead_target_valid <= 1'b1;
        ahead_updates[ahead_phase] = ahead_updates[ahead_phase] + 1;
        if (target_clamped_i || target_clamped_q) begin
          ahead_clamped_updates[ahead_phase] = ahead_clamped_updates[ahead_phase] + 1;
        end
      end
      ahead_pending <= ahead_write && ahead_active && ahead_index == ahead_phase + 3'd1;
      ahead_pending_index <= ahead_index;
      ahead_pending_value <= ahead_wdata;

      // update schedule of the lane
      if (ahead_active) begin
        if (ahead_phase == 3'd6) begin
          ahead_armed <= ahead_update_enable;
        end
        ahead_valid <= ahead_armed;
      end
    end
  end

  task automatic ahead_compare();
    if (ahead_target_valid && ahead_tap[ahead_target_index] !== ahead_target) begin
      inside_fail(CHECK_AHEAD, $sformatf("tap %0d written one slot before its update holds %012h at %0.1f ns, expected the written value plus the term, %012h",
                                         ahead_target_index, ahead_tap[ahead_target_index], $realtime,
                                         ahead_target));
    end
    for (int k = 0; k < TAPS; k++) begin
      if (ahead_tap[k] !== ahead_expected[k]) begin
        inside_fail(CHECK_AHEAD, $sformatf("ahead lane tap %0d is %012h at %0.1f ns, expected %012h",
                                           k, ahead_tap[k], $realtime, ahead_expected[k]));
      end
    end
    if (ahead_rdata !== ahead_expected[ahead_index]) begin
      inside_fail(CHECK_AHEAD, $sformatf("ahead lane tap_rdata of tap %0d is %012h at %0.1f ns",
                                         ahead_index, ahead_rdata, $realtime));
    end
    if (ahead_sat !== ahead_expected_sat) begin
      inside_fail(CHECK_AHEAD, $sformatf("ahead lane tap_sat is %b at %0.1f ns, expected %b",
                                         ahead_sat, $realtime, ahead_expected_sat));
    end
    ahead_compared = ahead_compared + 1;
  endtask

  // One cycle of slot s, with a host write to tap index or none
  task automatic ahead_cycle(input int s, input logic write, input logic [2:0] index, input longint seed);
    logic [63:0] word;
    logic [63:0] regressor;

    @(negedge ahead_clk);
    ahead_compare();
    word = bench.mix(64'(seed));
    regressor = bench.mix(word);
    ahead_phase = 3'(s);
    ahead_step = word[6] ? {2'b00, word[1:0]} : word[3:0];
    ahead_error_sign = word[11:8];
    ahead_regressor = regressor[55:0];
    ahead_broadcast = word[55:0] ^ 56'hA5A5_A5A5_A5A5_A5;
    ahead_carry = {word[51:0], word[63:12]};
    ahead_write = write;
    ahead_index = index;
    ahead_wdata = {priority_half(word[63:32]), priority_half(word[31:0])};
  endtask

  initial begin
    longint seed;

    seed = 64'hA4EAD_0000;
    repeat (2) @(negedge ahead_clk);
    ahead_rst_n = 1'b1;
    ahead_active = 1'b1;
    ahead_update_enable = 1'b1;

    // the updater fires from slot 0 of the second period on
    for (int s = 0; s < TAPS; s++) begin
      ahead_cycle(s, 1'b0, 3'(s), seed);
      seed = seed + 1;
    end

    // In the first period of a pass slot s writes tap s+1, and the last slot
    // writes tap 0 ahead of slot 0 of the second, which writes nothing.
    for (int pass = 0; pass < AHEAD_PASSES; pass++) begin
      for (int s = 0; s < TAPS; s++) begin
        ahead_cycle(s, 1'b1, 3'(s + 1), seed);
        seed = seed + 1;
      end
      for (int s = 0; s < TAPS; s++) begin
        ahead_cycle(s, 1'b0, 3'(s), seed);
        seed = seed + 1;
      end
      ahead_passes_done = ahead_passes_done + 1;
    end

    @(negedge ahead_clk);
    ahead_compare();
    ahead_done = 1'b1;
  end

  // Register decode
  // The bench reads FREQ and INTEG at a non-zero value once each, so a decode
  // fault in a single bit of one field passes it wherever that bit is 0. A second
  // register bank, on a clock of its own, is read here at every word address
  // with its fields at four patterns, each the complement of another.
  localparam int DECODE_PATTERNS = 4;
  localparam int DECODE_WORDS = 1024;
  localparam int DECODE_TIMEOUT = 16;
  localparam int DECODE_CLIPS = 256;
  localparam real DECODE_HALF_NS = 1.0;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h024;
  localparam logic [11:0] FREQ_ADDRESS = 12'h028;
  localparam logic [11:0] INTEG_ADDRESS = 12'h02C;
  localparam logic [11:0] TAP_INDEX_ADDRESS = 12'h030;
  localparam logic [11:0] TAP_RI_ADDRESS = 12'h040;
  localparam logic [11:0] TAP_RQ_ADDRESS = 12'h044;
  localparam logic [11:0] CAP_ADDR_ADDRESS = 12'h04C;
  localparam logic [11:0] CAP_LO_ADDRESS = 12'h050;
  localparam logic [11:0] CAP_HI_ADDRESS = 12'h054;
  localparam logic [11:0] TX_CLIP_ADDRESS = 12'h058;
  // ID names the function revision 0x02 (releases up to 2.1 read 0x45435201)
  localparam logic [31:0] BLOCK_ID = 32'h4543_5202;
  localparam logic [9:0] SYMLEN_MINIMUM = 10'd64;

  // writable registers and the bits that read back
  localparam int DECODE_WRITES = 11;
  localparam logic [11:0] DECODE_WRITE_ADDRESS [DECODE_WRITES] = '{
    12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, TAP_INDEX_ADDRESS, 12'h034,
    12'h038, CAP_ADDR_ADDRESS};
  localparam logic [31:0] DECODE_WRITE_MASK [DECODE_WRITES] = '{
    32'h7, 32'hF, 32'hFF, 32'hFFFF, 32'h3FF, 32'hF0F, 32'hFF_FFFF, 32'hFF, 32'hFF_FFFF,
    32'hFF_FFFF, 32'h3FF};

  // SYMLEN's place in the list, since a value below 64 is stored as 64
  localparam int DECODE_SYMLEN = 4;

  // field words beyond the writable registers
  localparam int FIELD_INPUTS = DECODE_WRITES;
  localparam int FIELD_TAP = DECODE_WRITES + 1;
  localparam int FIELD_CAPTURE = DECODE_WRITES + 2;
  localparam int FIELD_CLIPS = DECODE_WRITES + 3;

  logic decode_clk = 1'b0;
  logic decode_done = 1'b0;
  logic decode_rst_n = 1'b0;
  logic decode_request = 1'b0;
  logic decode_write = 1'b0;
  logic [11:0] decode_address = '0;
  logic [31:0] decode_write_data = '0;
  logic decode_ack;
  logic [31:0] decode_read_data;
  logic decode_overrun = 1'b0;
  logic decode_tap_sat = 1'b0;
  logic [1:0] decode_tx_clip = '0;
  logic decode_loop_hold = 1'b0;
  logic decode_hold_point = 1'b0;
  logic decode_src_eff = 1'b0;
  logic [31:0] decode_frequency_word = '0;
  logic [22:0] decode_integ = '0;
  logic [47:0] decode_tap_rdata = '0;
  logic decode_capture_request;
  logic decode_capture_ack = 1'b0;
  logic [63:0] decode_capture_data = '0;
  logic decode_capture_busy = 1'b0;
  logic decode_capture_done = 1'b0;

  ecr_regs #(
    .LANES(LANES)
  ) decode_regs (
    .clk(decode_clk),
    .rst_n(decode_rst_n),
    .request(decode_request),
    .address(decode_address),
    .write_data(decode_write_data),
    .write(decode_write),
    .ack(decode_ack),
    .read_data(decode_read_data),
    .adapt(),
    .freeze(),
    .loop_src(),
    .step(),
    .delay(),
    .gain(),
    .symlen(),
    .kp(),
    .ki(),
    .thresh(),
    .overrun(decode_overrun),
    .tap_sat(decode_tap_sat),
    .tx_clip(decode_tx_clip),
    .loop_hold(decode_loop_hold),
    .hold_point(decode_hold_point),
    .src_eff(decode_src_eff),
    .frequency_word(decode_frequency_word),
    .integ(decode_integ),
    .tap_index(),
    .tap_wdata(),
    .tap_write(),
    .tap_rdata(decode_tap_rdata),
    .capture_arm(),
    .capture_read_request(decode_capture_request),
    .capture_read_address(),
    .capture_read_ack(decode_capture_ack),
    .capture_read_data(decode_capture_data),
    .capture_busy(decode_capture_busy),
    .capture_done(decode_capture_done)
  );

  initial begin
    while (!decode_done) begin
      #(DECODE_HALF_NS) decode_clk = ~decode_clk;
    end
  end

  // capture memory, answering in the next cycle
  always @(posedge decode_clk) begin
    decode_capture_ack <= decode_capture_request;
  end

  logic [31:0] decode_expected [DECODE_WORDS];
  longint decode_reads = 0;
  int decode_patterns_done = 0;

  // pattern 2n+1 is the complement of pattern 2n
  function automatic logic [63:0] decode_word(input int pattern, input int field);
    logic [63:0] value;
    value = bench.mix(64'hDEC0_DE00 + 64'(32 * (pattern / 2) + field));
    return pattern % 2 == 1 ? ~value : value;
  endfunction

  task automatic decode_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                               output logic [31:0] value);
    @(negedge decode_clk);
    decode_request = 1'b1;
    decode_write = write;
    decode_address = address;
    decode_write_data = data;
    @(negedge decode_clk);
    decode_request = 1'b0;
    for (int wait_cycles = 0; decode_ack !== 1'b1; wait_cycles++) begin
      if (wait_cycles == DECODE_TIMEOUT) begin
        inside_fail(CHECK_DECODE, $sformatf("register bank gave no ack to the %s of %03h",
                                            write ? "write" : "read", address));
        break;
      end
      @(negedge decode_clk);
    end
    value = decode_read_data;
  endtask

  task automatic decode_setup(input int pattern);
    logic [63:0] word;
    logic [31:0] value;
    logic [63:0] tap_word;
    logic [47:0] tap;
    logic [7:0] clips [2];
    logic [7:0] tap_index;

    for (int w = 0; w < DECODE_WORDS; w++) begin
      decode_expected[w] = '0;
    end
    decode_expected[ID_ADDRESS[11:2]] = BLOCK_ID;
    decode_expected[CONFIG_ADDRESS[11:2]] = LANES;

    // writable registers
    // The first two patterns keep TAP_INDEX below 8*LANES, so TAP_RI and
    // TAP_RQ show the tap word in both polarities.
    for (int r = 0; r < DECODE_WRITES; r++) begin
      word = decode_word(pattern, r);
      if (DECODE_WRITE_ADDRESS[r] == TAP_INDEX_ADDRESS && pattern < 2) begin
        word[7:6] = 2'b00;
      end
      decode_access(1'b1, DECODE_WRITE_ADDRESS[r], word[31:0], value);
      value = word[31:0] & DECODE_WRITE_MASK[r];
      if (r == DECODE_SYMLEN && value < 32'(SYMLEN_MINIMUM)) begin
        value = 32'(SYMLEN_MINIMUM);
      end
      decode_expected[DECODE_WRITE_ADDRESS[r][11:2]] = value;
    end
    tap_index = decode_expected[TAP_INDEX_ADDRESS[11:2]][7:0];

    // status inputs
    word = decode_word(pattern, FIELD_INPUTS);
    @(negedge decode_clk);
    decode_frequency_word = word[31:0];
    decode_integ = word[54:32];
    {decode_src_eff, decode_loop_hold, decode_capture_done, decode_capture_busy} = word[59:56];
    decode_capture_data = decode_word(pattern, FIELD_CAPTURE);
    tap_word = decode_word(pattern, FIELD_TAP);
    decode_tap_rdata = tap_word[47:0];
    decode_expected[FREQ_ADDRESS[11:2]] = word[31:0];
    decode_expected[INTEG_ADDRESS[11:2]] = {{9{word[54]}}, word[54:32]};

    // sticky flags, cleared and then set from the pattern
    decode_access(1'b1, STATUS_ADDRESS, 32'h43, value);
    @(negedge decode_clk);
    {decode_hold_point, decode_tap_sat, decode_overrun} = word[62:60];
    @(negedge decode_clk);
    {decode_hold_point, decode_tap_sat, decode_overrun} = 3'b000;
    decode_expected[STATUS_ADDRESS[11:2]] = {25'd0, word[62], word[59:56], word[61:60]};

    // snapshots for TAP_RQ and CAP_HI
    tap = tap_index < 8'(8 * LANES) ? tap_word[47:0] : '0;
    decode_access(1'b0, TAP_RI_ADDRESS, 32'h0, value);
    decode_access(1'b0, CAP_LO_ADDRESS, 32'h0, value);
    decode_expected[TAP_RI_ADDRESS[11:2]] = {{8{tap[23]}}, tap[23:0]};
    decode_expected[TAP_RQ_ADDRESS[11:2]] = {{8{tap[47]}}, tap[47:24]};
    decode_expected[CAP_LO_ADDRESS[11:2]] = decode_capture_data[31:0];
    decode_expected[CAP_HI_ADDRESS[11:2]] = decode_capture_data[63:32];

    // clip counters
    word = decode_word(pattern, FIELD_CLIPS);
    clips[0] = word[7:0];
    clips[1] = word[15:8];
    decode_access(1'b1, TX_CLIP_ADDRESS, 32'h0, value);
    for (int c = 0; c < DECODE_CLIPS; c++) begin
      @(negedge decode_clk);
      decode_tx_clip = {c < int'(clips[1]), c < int'(clips[0])};
    end
    @(negedge decode_clk);
    decode_tx_clip = 2'b00;
    decode_expected[TX_CLIP_ADDRESS[11:2]] = {8'd0, clips[1], 8'd0, clips[0]};
  endtask

  // Address bits 1:0 are not decoded, so each word is read at another offset.
  task automatic decode_sweep(input int pattern);
    logic [11:0] address;
    logic [63:0] word;
    logic [31:0] value;
    for (int w = 0; w < DECODE_WORDS; w++) begin
      address = {w[9:0], w[1:0]};
      word = decode_word(pattern, w);
      decode_access(1'b0, address, word[31:0], value);
      decode_reads = decode_reads + 1;
      if (value !== decode_expected[w]) begin
        inside_fail(CHECK_DECODE, $sformatf("register %03h read %08h, expected %08h, in decode pattern %0d",
                                            address, value, decode_expected[w], pattern));
      end

      // a CAP_HI read advances CAP_ADDR
      if (w == int'(CAP_HI_ADDRESS[11:2])) begin
        decode_expected[CAP_ADDR_ADDRESS[11:2]] = (decode_expected[CAP_ADDR_ADDRESS[11:2]] + 1) & 32'h3FF;
      end
    end
  endtask

  initial begin
    repeat (2) @(negedge decode_clk);
    decode_rst_n = 1'b1;
    for (int pattern = 0; pattern < DECODE_PATTERNS; pattern++) begin
      decode_setup(pattern);
      decode_sweep(pattern);
      decode_patterns_done = decode_patterns_done + 1;
    end
    decode_done = 1'b1;
  end

  // A run that never saw a lane both running and stopped, the broadcast
  // register change or an edge in reset has checked nothing, nor has a
  // priority check that did not finish or did not meet every tap's update
  // with a write, both where that update clamps and where it does not, nor a
  // decode check that did not read every pattern.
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
    $display("reset values: %0d lane edges in reset, %0d %0d %0d edges of the synchronisers",
             lane_reset_checked, sync_reset_checked[2], sync_reset_checked[1], sync_reset_checked[0]);
    if (lane_reset_checked == 0 || sync_reset_checked.sum() == 0) begin
      $display("BENCH FAIL inside: no clock edge was seen in reset");
    end
    $display("tap write priority: %0d writes in the slot of their update, %0d of them replacing a clamp, %0d beside an update, %0d clamps, %0d cycles compared in %0d of %0d passes",
             priority_meetings.sum(), priority_clamped_meetings.sum(), priority_side_writes, priority_clamps,
             priority_compared, priority_passes_done, PRIORITY_PASSES);
    if (priority_passes_done < PRIORITY_PASSES) begin
      $display("BENCH FAIL inside: the tap write priority check did not finish");
    end
    for (int k = 0; k < TAPS; k++) begin
      if (priority_clamped_meetings[k] == 0 || priority_clamped_meetings[k] == priority_meetings[k]) begin
        $display("BENCH FAIL inside: tap %0d was not written in its slot both over a clamping update and over one that does not clamp",
                 k);
      end
    end
    if (priority_clamps == 0) begin
      $display("BENCH FAIL inside: no update of the priority lane clamped");
    end
    $display("register decode: %0d reads in %0d of %0d patterns", decode_reads, decode_patterns_done,
             DECODE_PATTERNS);
    if (decode_patterns_done < DECODE_PATTERNS) begin
      $display("BENCH FAIL inside: the register decode check did not finish");
    end
    $display("tap write ahead of update: %0d writes one slot before their update, %0d of them under a clamping update, %0d cycles compared in %0d of %0d passes",
             ahead_updates.sum(), ahead_clamped_updates.sum(), ahead_compared, ahead_passes_done, AHEAD_PASSES);
    if (ahead_passes_done < AHEAD_PASSES) begin
      $display("BENCH FAIL inside: the tap write ahead of update check did not finish");
    end
    for (int k = 0; k < TAPS; k++) begin
      if (ahead_clamped_updates[k] == 0 || ahead_clamped_updates[k] == ahead_updates[k]) begin
        $display("BENCH FAIL inside: tap %0d was not written one slot before an update that clamps and one that does not",
                 k);
      end
    end
    $display("APB sweep reach: clk %0.2f ns, apb_clk %0.2f ns", bench.period_ns, apb_measured_ns);
    for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
      $display("APB sweep reach: %s %0d of %0d half-slots (%b) in %0d accesses", SWEEP_NAMES[kind],
               $countones(sweep_reached[kind]), HALF_SLOTS, sweep_reached[kind], sweep_accesses[kind]);
      if (sweep_expected(bench.test_name, kind) && sweep_accesses[kind] < HALF_SLOTS) begin
        $display("BENCH FAIL inside: the sweep of %s made %0d accesses while the stream ran, not %0d",
                 SWEEP_NAMES[kind], sweep_accesses[kind], HALF_SLOTS);
      end
    end
    for (int check = 0; check < CHECKS; check++) begin
      $display("inside check %s: %0d failures, the last at %0.1f ns", CHECK_NAMES[check],
               check_failures[check], check_last_ns[check]);
    end
  end

endmodule
