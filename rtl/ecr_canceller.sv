// The canceller holds the chain of lanes and the registers that feed it. We
// clone the broadcast, the error sign and the slot counter once for each pair
// of lanes, so the central registers drive only the clones and the lanes run
// one register behind the central slot counter. The two head stages of the
// regressor take lane 0's operand, and lane 0's lag-0 sums are the echo sum.

module ecr_canceller #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   slot,
  input  logic [55:0]  bcast,
  input  logic [3:0]   error_sign,
  input  logic         adapt,
  input  logic         freeze,
  input  logic [3:0]   step,
  input  logic [7:0]   delay,
  input  logic [9:0]   sample_index,
  input  logic [7:0]   tap_index,
  input  logic [47:0]  tap_wdata,
  input  logic         tap_write,
  input  logic         scan_en,
  output logic [103:0] echo_sum,
  output logic [47:0]  tap_rdata,
  output logic         tap_sat
);

  localparam int PAIRS = (LANES + 1) / 2;

  // Updates wait until the regressor holds only written samples.
  localparam logic [9:0] FILL = 10'(2 * LANES + 4);

  logic [9:0] sample_limited;
  logic       update_allowed;

  assign sample_limited = (sample_index > 10'd511) ? 10'd511 : sample_index;
  assign update_allowed = adapt && !freeze && (sample_limited >= {2'b00, delay} + FILL);

  // Central error register, loaded in the residual stage
  logic [3:0] error_register;
  logic       enable_register;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_register <= '0;
      enable_register <= 1'b0;
    end else if (slot == 4'd1) begin
      error_register <= error_sign;
      enable_register <= update_allowed;
    end
  end

  // Clones for each pair of lanes
  // Each pair's registers, and each lane's tap read register below, stand in
  // a generate block of their own. Sign-off's RTL reader numbers the elements
  // of an unpacked array from the top, so in an array its element p would get
  // synthesis's name of element PAIRS-1-p. Packed words would name them
  // alike as well, but synthesis then maps the tap read differently.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic        active;
    logic [2:0]  phase;
    logic [1:0]  drain;
    logic [55:0] broadcast;
    logic [3:0]  error;
    logic        update;
    // STEP is cloned with the rest, because the bank is far from the lanes'
    // shifters (-1.11 ns in one trial placement).
    logic [3:0]  step_copy;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active <= 1'b0;
        phase <= '0;
        drain <= '0;
        error <= '0;
        update <= 1'b0;
        step_copy <= '0;
      end else begin
        active <= !slot[3];
        phase <= slot[2:0];
        error <= error_register;
        update <= enable_register;
        step_copy <= step;
        if (active && (phase == 3'd7)) begin
          drain <= 2'd3;
        end else if (drain != 2'd0) begin
          drain <= drain - 2'd1;
        end
      end
    end

    // The central broadcast register changes only at the end of slot 2, and
    // slot 3 always follows, so a clone loaded at slot 3 equals one that
    // copies it in every cycle.
    logic load_broadcast;
    logic broadcast_clk;

    assign load_broadcast = (slot == 4'd3) || !rst_n;

    ecr_clock_gate u_broadcast_gate (
      .clk         (clk),
      .enable      (load_broadcast),
      .test_enable (scan_en),
      .gated_clk   (broadcast_clk)
    );

    always_ff @(posedge broadcast_clk or negedge rst_n) begin
      if (!rst_n) begin
        broadcast <= '0;
      end else begin
        broadcast <= bcast;
      end
    end
  end

  // Regressor head stages
  logic [55:0] lane_operand [LANES];
  logic [55:0] regressor_1;
  logic [55:0] regressor_2;

  logic load_head;
  logic head_clk;

  assign load_head = (g_pair[0].active && (g_pair[0].phase == 3'd6)) || !rst_n;

  ecr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      regressor_1 <= '0;
      regressor_2 <= '0;
    end else begin
      regressor_1 <= lane_operand[0];
      regressor_2 <= regressor_1;
    end
  end

  // Lane chain
  logic [55:0]      regressor_chain [LANES + 1];
  logic [103:0]     sum_chain       [LANES + 1];
  logic [47:0]      lane_rdata      [LANES];
  logic [LANES-1:0] lane_write;
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] lane_sat;

  assign regressor_chain[0] = regressor_2;
  assign sum_chain[LANES] = '0;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int PAIR = l / 2;

    assign lane_write[l] = tap_write && (tap_index[7:3] == 5'(l));

    // The gate stays open for three cycles after local slot 7, so the sums of
    // lag 2l+1 complete and tap_sat clears before the lane clock stops. It is
    // also open during reset, so that a simulation that starts with the reset
    // already low still clocks the reset into every lane register.
    assign lane_enable[l] = g_pair[PAIR].active || (g_pair[PAIR].drain != 2'd0) || lane_write[l] || !rst_n;

    ecr_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .clock_enable  (lane_enable[l]),
      .active        (g_pair[PAIR].active),
      .phase         (g_pair[PAIR].phase),
      .broadcast     (g_pair[PAIR].broadcast),
      .error_sign    (g_pair[PAIR].error),
      .update_enable (g_pair[PAIR].update),
      .step          (g_pair[PAIR].step_copy),
      .regressor_in  (regressor_chain[l]),
      .regressor_out (regressor_chain[l + 1]),
      .carry_in      (sum_chain[l + 1]),
      .head_sum      (sum_chain[l]),
      .operand       (lane_operand[l]),
      .tap_write     (lane_write[l]),
      .tap_index     (tap_index[2:0]),
      .tap_wdata     (tap_wdata),
      .tap_rdata     (lane_rdata[l]),
      .tap_sat       (lane_sat[l])
    );
  end

  assign echo_sum = sum_chain[0];
  assign tap_sat = |lane_sat;

  // Tap read
  // Each lane's selected tap is registered beside the lane, because the read
  // path runs from the register bank out to the farthest lane and back
  // (-0.94 ns at placement). The host reads a tap many cycles after it sets
  // TAP_INDEX, and both halves still come from one cycle.
  logic [47:0] lane_rdata_q [LANES];

  // A tap read register is clocked only when its input differs from it.
  for (genvar l = 0; l < LANES; l++) begin : g_tap_read
    logic [47:0] rdata;
    logic        changed;
    logic        read_clk;

    assign changed = (lane_rdata[l] != rdata) || !rst_n;

    ecr_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (changed),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        rdata <= '0;
      end else begin
        rdata <= lane_rdata[l];
      end
    end

    assign lane_rdata_q[l] = rdata;
  end

  always_comb begin
    tap_rdata = '0;
    for (int l = 0; l < LANES; l++) begin
      if (tap_index[7:3] == 5'(l)) begin
        tap_rdata = lane_rdata_q[l];
      end
    end
  end

endmodule
