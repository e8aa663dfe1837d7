// One lane of the canceller holds lags 2l and 2l+1 of the four
// transmit-to-receive paths as eight complex taps, tap k = 4a + 2i + j for lag
// 2l+a, receive branch i and transmit branch j. In local slot k we select tap k,
// multiply it in the next slot, round in the one after and add it into the
// partial sums, each of which the next lower lag takes one period later. One
// shared updater adds a sign-error LMS term to one tap a slot, on the edge at
// which the product path takes the old value of that tap.

module ecr_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clock_enable,

  // Local slot, one register behind the central slot counter
  input  logic         active,
  input  logic [2:0]   phase,

  // Clones
  input  logic [55:0]  broadcast,
  input  logic [3:0]   error_sign,
  input  logic         update_enable,
  input  logic [3:0]   step,

  // Chain
  input  logic [55:0]  regressor_in,
  output logic [55:0]  regressor_out,
  input  logic [103:0] carry_in,
  output logic [103:0] head_sum,
  output logic [55:0]  operand,

  // Host access
  input  logic         tap_write,
  input  logic [2:0]   tap_index,
  input  logic [47:0]  tap_wdata,
  output logic [47:0]  tap_rdata,
  output logic         tap_sat
);

  // Narrowing
  function automatic logic signed [13:0] narrow_tap(input logic signed [23:0] value);
    logic signed [14:0] rounded;
    rounded = 15'((value + 25'sd512) >>> 10);
    if (rounded[14] != rounded[13]) begin
      return rounded[14] ? 14'sh2000 : 14'sh1fff;
    end
    return rounded[13:0];
  endfunction

  function automatic logic signed [20:0] round_product(input logic signed [28:0] value);
    return 21'((value + 29'sd128) >>> 8);
  endfunction

  function automatic logic signed [25:0] scale_step(input logic signed [15:0] value,
                                                   input logic [3:0] shift);
    logic signed [26:0] scaled;
    logic signed [26:0] half;
    scaled = {value[15], value, 10'd0};
    half = (27'sd1 <<< shift) >>> 1;
    return 26'((scaled + half) >>> shift);
  endfunction

  // Lane clock
  logic lane_clk;

  ecr_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Registers that load once a period
  // Each group has a gate of its own on clk, opened by its load condition, so
  // it holds without a multiplexer. The enables imply the lane gate's enable.
  logic load_carry;
  logic load_regressor;
  logic load_operand;

  assign load_carry = (active && (phase == 3'd3)) || !rst_n;
  assign load_regressor = (active && (phase == 3'd6)) || !rst_n;
  assign load_operand = (active && (phase == 3'd7)) || !rst_n;

  logic carry_clk;
  logic regressor_clk;
  logic operand_clk;

  ecr_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (load_carry),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  ecr_clock_gate u_regressor_gate (
    .clk         (clk),
    .enable      (load_regressor),
    .test_enable (scan_en),
    .gated_clk   (regressor_clk)
  );

  ecr_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (load_operand),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  logic [55:0]  regressor_lag_even;
  logic [55:0]  regressor_lag_odd;
  logic [3:0]   lane_error_sign;
  logic         lane_update_enable;
  logic [103:0] carry;

  always_ff @(posedge carry_clk or negedge rst_n) begin
    if (!rst_n) begin
      carry <= '0;
    end else begin
      carry <= carry_in;
    end
  end

  always_ff @(posedge regressor_clk or negedge rst_n) begin
    if (!rst_n) begin
      regressor_lag_even <= '0;
      regressor_lag_odd <= '0;
      lane_error_sign <= '0;
      lane_update_enable <= 1'b0;
    end else begin
      lane_error_sign <= error_sign;
      lane_update_enable <= update_enable;
      regressor_lag_even <= regressor_in;
      regressor_lag_odd <= regressor_lag_even;
    end
  end

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
    end else begin
      operand <= broadcast;
    end
  end

  assign regressor_out = regressor_lag_odd;

  // Tap selection
  logic [47:0] tap [8];
  logic [47:0] selected;
  logic [27:0] transmit;

  assign selected = tap[phase];
  assign tap_rdata = tap[tap_index];
  assign transmit = phase[0] ? operand[55:28] : operand[27:0];

  logic signed [13:0] select_tap_re;
  logic signed [13:0] select_tap_im;
  logic signed [13:0] select_x_re;
  logic signed [13:0] select_x_im;
  logic [3:0]         select_tag;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_tap_re <= '0;
      select_tap_im <= '0;
      select_x_re <= '0;
      select_x_im <= '0;
      select_tag <= '0;
    end else begin
      select_tap_re <= narrow_tap(selected[23:0]);
      select_tap_im <= narrow_tap(selected[47:24]);
      select_x_re <= transmit[13:0];
      select_x_im <= transmit[27:14];
      select_tag <= {active, phase};
    end
  end

  // Multiplier
  logic signed [27:0] product_re_re;
  logic signed [27:0] product_im_im;
  logic signed [27:0] product_re_im;
  logic signed [27:0] product_im_re;
  logic [3:0]         product_tag;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re_re <= '0;
      product_im_im <= '0;
      product_re_im <= '0;
      product_im_re <= '0;
      product_tag <= '0;
    end else begin
      product_re_re <= select_tap_re * select_x_re;
      product_im_im <= select_tap_im * select_x_im;
      product_re_im <= select_tap_re * select_x_im;
      product_im_re <= select_tap_im * select_x_re;
      product_tag <= select_tag;
    end
  end

  // Combine and round
  logic signed [28:0] full_re;
  logic signed [28:0] full_im;
  logic signed [20:0] combined_re;
  logic signed [20:0] combined_im;
  logic [3:0]         combined_tag;

  assign full_re = product_re_re - product_im_im;
  assign full_im = product_re_im + product_im_re;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      combined_re <= '0;
      combined_im <= '0;
      combined_tag <= '0;
    end else begin
      combined_re <= round_product(full_re);
      combined_im <= round_product(full_im);
      combined_tag <= product_tag;
    end
  end

  // Accumulate
  // An even tap starts a sum from the next lag, an odd tap completes it. The
  // partial sums are read as packed words indexed {lag, branch}, and each
  // slice is a register of its own generate block behind its own gate.
  logic [3:0][25:0]   sum_re;
  logic [3:0][25:0]   sum_im;
  logic signed [25:0] work_re;
  logic signed [25:0] work_im;
  logic signed [25:0] addend_re;
  logic signed [25:0] addend_im;
  logic signed [25:0] total_re;
  logic signed [25:0] total_im;
  logic               lag;
  logic               branch;

  assign lag = combined_tag[2];
  assign branch = combined_tag[1];

  always_comb begin
    if (combined_tag[0]) begin
      addend_re = work_re;
      addend_im = work_im;
    end else if (lag) begin
      addend_re = branch ? carry[77:52] : carry[25:0];
      addend_im = branch ? carry[103:78] : carry[51:26];
    end else begin
      addend_re = sum_re[{1'b1, branch}];
      addend_im = sum_im[{1'b1, branch}];
    end
    total_re = addend_re + 26'(combined_re);
    total_im = addend_im + 26'(combined_im);
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_re <= '0;
      work_im <= '0;
    end else begin
      work_re <= total_re;
      work_im <= total_im;
    end
  end

  // Each slice {lag, branch} of the sums has its own gate, open at its write.
  for (genvar s = 0; s < 4; s++) begin : g_sum
    logic        write_slice;
    logic        slice_clk;
    logic [25:0] value_re;
    logic [25:0] value_im;

    assign write_slice = (combined_tag[3] && combined_tag[0] && (combined_tag[2:1] == 2'(s))) || !rst_n;

    ecr_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (write_slice),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_re <= '0;
        value_im <= '0;
      end else begin
        value_re <= total_re;
        value_im <= total_im;
      end
    end

    assign sum_re[s] = value_re;
    assign sum_im[s] = value_im;
  end

  assign head_sum = {sum_im[1], sum_re[1], sum_im[0], sum_re[0]};

  // Update term for the tap of the next slot
  logic [2:0]         next_tap;
  logic [55:0]        regressor;
  logic [27:0]        regressor_branch;
  logic signed [15:0] value_re;
  logic signed [15:0] value_im;
  logic               negative_re;
  logic               negative_im;
  logic signed [15:0] gradient_re;
  logic signed [15:0] gradient_im;

  assign next_tap = phase + 3'd1;
  assign regressor = next_tap[2] ? regressor_lag_odd : regressor_lag_even;
  assign regressor_branch = next_tap[0] ? regressor[55:28] : regressor[27:0];
  assign value_re = 16'($signed(regressor_branch[13:0]));
  assign value_im = 16'($signed(regressor_branch[27:14]));
  assign negative_re = lane_error_sign[{next_tap[1], 1'b0}];
  assign negative_im = lane_error_sign[{next_tap[1], 1'b1}];
  assign gradient_re = (negative_re ? -value_re : value_re) + (negative_im ? -value_im : value_im);
  assign gradient_im = (negative_im ? -value_re : value_re) - (negative_re ? -value_im : value_im);

  logic signed [25:0] term_re;
  logic signed [25:0] term_im;
  logic               term_valid;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_re <= '0;
      term_im <= '0;
      term_valid <= 1'b0;
    end else if (active) begin
      term_re <= scale_step(gradient_re, step);
      term_im <= scale_step(gradient_im, step);
      term_valid <= lane_update_enable;
    end
  end

  // Apply with clamp
  logic signed [26:0] sum_i;
  logic signed [26:0] sum_q;
  logic [47:0]        updated;
  logic               clamped;
  logic               update_fire;

  assign update_fire = active && term_valid;

  always_comb begin
    sum_i = 27'($signed(selected[23:0])) + 27'(term_re);
    sum_q = 27'($signed(selected[47:24])) + 27'(term_im);
    clamped = 1'b0;
    if (sum_i > 27'sd8388607) begin
      updated[23:0] = 24'h7fffff;
      clamped = 1'b1;
    end else if (sum_i < -27'sd8388607) begin
      updated[23:0] = 24'h800001;
      clamped = 1'b1;
    end else begin
      updated[23:0] = sum_i[23:0];
    end
    if (sum_q > 27'sd8388607) begin
      updated[47:24] = 24'h7fffff;
      clamped = 1'b1;
    end else if (sum_q < -27'sd8388607) begin
      updated[47:24] = 24'h800001;
      clamped = 1'b1;
    end else begin
      updated[47:24] = sum_q[23:0];
    end
  end

  // The clamp is reported only when the update lands, not when a host write
  // to the same tap replaces it.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_sat <= 1'b0;
    end else begin
      tap_sat <= update_fire && clamped && !(tap_write && (tap_index == phase));
    end
  end

  // Taps, each behind its own gate
  for (genvar k = 0; k < 8; k++) begin : g_tap
    logic        host_write;
    logic        tap_enable;
    logic        tap_clk;
    logic [47:0] value;

    assign host_write = tap_write && (tap_index == 3'(k));
    assign tap_enable = host_write || (update_fire && (phase == 3'(k))) || !rst_n;

    ecr_clock_gate u_tap_gate (
      .clk         (lane_clk),
      .enable      (tap_enable),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    // The input is zero unless this tap loads, so the updater's result,
    // which changes in every cycle, stops at the tap's own slot.
    logic        update_load;
    logic [47:0] next_value;

    assign update_load = update_fire && (phase == 3'(k)) && !host_write;
    assign next_value = ({48{host_write}} & tap_wdata) | ({48{update_load}} & updated);

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= next_value;
      end
    end

    assign tap[k] = value;
  end

endmodule
