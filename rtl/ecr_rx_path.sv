// We accept a receive beat when the slot counter is idle or in slot 7, which
// restarts the counter, so accepted beats are at least eight cycles apart. Each
// sample then passes the residual, de-rotator, gain and output stages at fixed
// slots and leaves six cycles after it was accepted. The echo register takes
// lane 0's sums at slot 4 of every period, ready for the next sample.
module ecr_rx_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rx_valid,
  input  logic [47:0]  rx_data,
  input  logic [103:0] echo_sum,
  input  logic [13:0]  nco_cos,
  input  logic [13:0]  nco_sin,
  input  logic [15:0]  gain,
  output logic [3:0]   slot,
  output logic [9:0]   sample_index,
  output logic         overrun,
  output logic [63:0]  residual,
  output logic [63:0]  echo,
  output logic [63:0]  derot,
  output logic         tx_valid,
  output logic [55:0]  tx_data,
  output logic [1:0]   tx_clip
);

  localparam logic [3:0] SlotIdle = 4'd8;

  // Saturation
  function automatic logic signed [15:0] saturate16(input logic signed [32:0] value);
    if (value > 33'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -33'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [13:0] saturate14(input logic signed [32:0] value);
    if (value > 33'sd8191) begin
      return 14'sh1fff;
    end
    if (value < -33'sd8192) begin
      return 14'sh2000;
    end
    return value[13:0];
  endfunction

  // Acceptance
  logic accept;

  assign accept = rx_valid && (slot >= 4'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else begin
      overrun <= rx_valid && !accept;
    end
  end

  // Slot counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= SlotIdle;
    end else if (accept) begin
      slot <= 4'd0;
    end else if (slot != SlotIdle) begin
      slot <= slot + 4'd1;
    end
  end

  // Sample count
  logic started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      sample_index <= '0;
    end else if (accept) begin
      started <= 1'b1;
      if (started && (sample_index != 10'd1023)) begin
        sample_index <= sample_index + 10'd1;
      end
    end
  end

  // Slot decode
  logic residual_slot;
  logic product_slot;
  logic sum_slot;
  logic gain_slot;
  logic output_slot;

  assign residual_slot = (slot == 4'd0);
  assign product_slot = (slot == 4'd1);
  assign sum_slot = (slot == 4'd2);
  assign gain_slot = (slot == 4'd3);
  assign output_slot = (slot == 4'd4);

  // Input register
  // Gain copy
  // GAIN is registered here, beside the gain multipliers, because the bank
  // sits at the north centre of the die (-0.32 ns at placement). A host write
  // reaches the multipliers one cycle later.
  logic [15:0] gain_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_copy <= 16'd4096;
    end else begin
      gain_copy <= gain;
    end
  end

  logic [47:0] sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else if (accept) begin
      sample <= rx_data;
    end
  end

  // Stages per I or Q part, in bus order
  for (genvar part = 0; part < 4; part++) begin : g_part
    logic signed [11:0] received;
    logic signed [25:0] lane_sum;
    logic signed [26:0] echo_rounded;
    logic signed [15:0] echo_value;
    logic signed [16:0] difference;
    logic signed [15:0] residual_value;
    logic signed [15:0] derot_value;
    logic signed [16:0] gain_signed;
    logic signed [31:0] gain_product;
    logic signed [32:0] output_rounded;
    logic signed [13:0] output_value;
    logic               output_clipped;

    assign received = sample[12*part +: 12];
    assign lane_sum = echo_sum[26*part +: 26];
    assign derot_value = derot[16*part +: 16];
    assign gain_signed = {1'b0, gain_copy};

    // Echo register. The echo output is this register, so it shows the
    // estimate that the residual used only until slot 4, which covers the
    // capture write at slot 1.
    assign echo_rounded = (27'(lane_sum) + 27'sd4) >>> 3;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        echo_value <= '0;
      end else if (output_slot) begin
        echo_value <= saturate16(33'(echo_rounded));
      end
    end

    assign echo[16*part +: 16] = echo_value;

    // Residual
    assign difference = {received[11], received, 4'b0000} - {echo_value[15], echo_value};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        residual_value <= '0;
      end else if (residual_slot) begin
        residual_value <= saturate16(33'(difference));
      end
    end

    assign residual[16*part +: 16] = residual_value;

    // Gain product
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gain_product <= '0;
      end else if (gain_slot) begin
        gain_product <= 32'(derot_value * gain_signed);
      end
    end

    // Output register
    assign output_rounded = (33'(gain_product) + 33'sd8192) >>> 14;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        output_value <= '0;
      end else if (output_slot) begin
        output_value <= saturate14(output_rounded);
      end
    end

    assign tx_data[14*part +: 14] = output_value;
    assign output_clipped = (output_rounded > 33'sd8191) || (output_rounded < -33'sd8192);
  end

  // Clip flags
  // A flag is set with the output sample of its branch when the narrowing to
  // 14 bits saturated its I or Q part.
  for (genvar branch = 0; branch < 2; branch++) begin : g_clip
    logic clipped;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        clipped <= 1'b0;
      end else begin
        clipped <= output_slot && (g_part[2*branch].output_clipped || g_part[2*branch+1].output_clipped);
      end
    end

    assign tx_clip[branch] = clipped;
  end

  // De-rotator, multiplying by cos - j sin
  logic signed [13:0] cosine;
  logic signed [13:0] sine;

  assign cosine = nco_cos;
  assign sine = nco_sin;

  for (genvar branch = 0; branch < 2; branch++) begin : g_branch
    logic signed [15:0] error_i;
    logic signed [15:0] error_q;
    logic signed [29:0] i_cos;
    logic signed [29:0] q_sin;
    logic signed [29:0] q_cos;
    logic signed [29:0] i_sin;
    logic signed [31:0] rounded_i;
    logic signed [31:0] rounded_q;
    logic signed [15:0] derot_i;
    logic signed [15:0] derot_q;

    assign error_i = residual[32*branch +: 16];
    assign error_q = residual[32*branch + 16 +: 16];

    // Products
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        i_cos <= '0;
        q_sin <= '0;
        q_cos <= '0;
        i_sin <= '0;
      end else if (product_slot) begin
        i_cos <= 30'(error_i * cosine);
        q_sin <= 30'(error_q * sine);
        q_cos <= 30'(error_q * cosine);
        i_sin <= 30'(error_i * sine);
      end
    end

    // Sum, round and saturate
    assign rounded_i = (32'(i_cos) + 32'(q_sin) + 32'sd4096) >>> 13;
    assign rounded_q = (32'(q_cos) - 32'(i_sin) + 32'sd4096) >>> 13;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        derot_i <= '0;
        derot_q <= '0;
      end else if (sum_slot) begin
        derot_i <= saturate16(33'(rounded_i));
        derot_q <= saturate16(33'(rounded_q));
      end
    end

    assign derot[32*branch +: 16] = derot_i;
    assign derot[32*branch + 16 +: 16] = derot_q;
  end

  // Transmit beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= output_slot;
    end
  end

endmodule
