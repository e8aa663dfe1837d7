// We correlate each branch's de-rotator output with its copy 512 samples
// earlier, read from a delay memory, and sum both branches over one symbol.
// After the last sample of a symbol an iterative CORDIC finds the phase of the
// sum, one rotation a cycle, and the PI result waits for the update point four
// samples later, where the applied word comes from the own loop or from fw_in.
module ecr_freq_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  slot,
  input  logic [63:0] derot,
  // Only the 512-sample mark of the index is needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  sample_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]  symlen,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  input  logic [23:0] thresh,
  input  logic        loop_src,
  input  logic        fw_in_valid,
  input  logic [31:0] fw_in,
  output logic [31:0] word,
  output logic        fw_out_valid,
  output logic [31:0] fw_out,
  output logic [22:0] integ,
  output logic        loop_hold,
  output logic        hold_point,
  output logic        src_eff
);

  // Slot decode
  // The delay memories are read in slot 1 and the data is taken at the end
  // of slot 3 with the write, because a 512-word read takes longer than one
  // cycle. Slot 2 must stay free of any access, or the macro would launch new
  // data inside that two-cycle path.
  logic read_slot;
  logic write_slot;
  logic history_full;

  assign read_slot = (slot == 4'd1);
  assign write_slot = (slot == 4'd3);
  assign history_full = sample_index[9];

  // Delay memories
  logic [8:0]  delay_address;
  logic [31:0] memory_data0;
  logic [31:0] memory_data1;

  ecr_sram_512x32 u_cor_sram0 (
    .clk        (clk),
    .enable     ((read_slot && history_full) || write_slot),
    .write      (write_slot),
    .address    (delay_address),
    .write_data (derot[31:0]),
    .read_data  (memory_data0)
  );

  ecr_sram_512x32 u_cor_sram1 (
    .clk        (clk),
    .enable     ((read_slot && history_full) || write_slot),
    .write      (write_slot),
    .address    (delay_address),
    .write_data (derot[63:32]),
    .read_data  (memory_data1)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_address <= '0;
    end else if (write_slot) begin
      delay_address <= delay_address + 9'd1;
    end
  end

  // Delayed samples, registered at the macros. They are loaded only once
  // 512 samples have been written, so they stay at their reset value of zero
  // until then and no mask is needed after the macro.
  logic        delayed_load;
  logic [31:0] delayed0;
  logic [31:0] delayed1;

  assign delayed_load = write_slot && history_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed0 <= '0;
      delayed1 <= '0;
    end else if (delayed_load) begin
      delayed0 <= memory_data0;
      delayed1 <= memory_data1;
    end
  end

  // Symbol counter and clean flag
  logic [9:0] symbol_count;
  logic       sample_first;
  logic       sample_last;
  logic       symbol_clean;
  logic [2:0] update_countdown;
  logic       update_point;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_first <= 1'b0;
      sample_last <= 1'b0;
      symbol_clean <= 1'b0;
    end else if (write_slot) begin
      sample_first <= (symbol_count == 10'd0);
      sample_last <= ({1'b0, symbol_count} + 11'd1 >= {1'b0, symlen});
      if (symbol_count == 10'd0) begin
        symbol_clean <= history_full;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
      update_countdown <= '0;
    end else if (slot == 4'd7) begin
      if (sample_last) begin
        symbol_count <= '0;
        update_countdown <= 3'd4;
      end else begin
        symbol_count <= symbol_count + 10'd1;
        if (update_countdown != 3'd0) begin
          update_countdown <= update_countdown - 3'd1;
        end
      end
    end
  end

  // The countdown is loaded at the end of the last sample of a symbol, so it
  // reads 1 in slot 0 of the fourth sample after it. The applied word then
  // changes before the NCO advances in slot 1.
  assign update_point = (slot == 4'd0) && (update_countdown == 3'd1);

  // Operands, branch 0 in slot 4 and branch 1 in slot 5
  logic        operand_valid;
  logic        operand_start;
  logic        operand_finish;
  logic [31:0] operand_current;
  logic [31:0] operand_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_start <= 1'b0;
      operand_finish <= 1'b0;
      operand_current <= '0;
      operand_delayed <= '0;
    end else begin
      operand_valid <= (slot == 4'd4) || (slot == 4'd5);
      operand_start <= (slot == 4'd4) && sample_first;
      operand_finish <= (slot == 4'd5) && sample_last;
      if (slot == 4'd4) begin
        operand_current <= derot[31:0];
        operand_delayed <= delayed0;
      end else if (slot == 4'd5) begin
        operand_current <= derot[63:32];
        operand_delayed <= delayed1;
      end
    end
  end

  // Products of y and conj(o)
  logic signed [15:0] current_real;
  logic signed [15:0] current_imag;
  logic signed [15:0] delayed_real;
  logic signed [15:0] delayed_imag;

  assign current_real = operand_current[15:0];
  assign current_imag = operand_current[31:16];
  assign delayed_real = operand_delayed[15:0];
  assign delayed_imag = operand_delayed[31:16];

  logic               product_valid;
  logic               product_start;
  logic               product_finish;
  logic signed [31:0] product_real_real;
  logic signed [31:0] product_imag_imag;
  logic signed [31:0] product_imag_real;
  logic signed [31:0] product_real_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_start <= 1'b0;
      product_finish <= 1'b0;
      product_real_real <= '0;
      product_imag_imag <= '0;
      product_imag_real <= '0;
      product_real_imag <= '0;
    end else begin
      product_valid <= operand_valid;
      product_start <= operand_start;
      product_finish <= operand_finish;
      if (operand_valid) begin
        product_real_real <= current_real * delayed_real;
        product_imag_imag <= current_imag * delayed_imag;
        product_imag_real <= current_imag * delayed_real;
        product_real_imag <= current_real * delayed_imag;
      end
    end
  end

  // Combine and round to 21 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] combined_real;
  logic signed [32:0] combined_imag;
  /* verilator lint_on UNUSEDSIGNAL */

  assign combined_real = 33'(product_real_real) + 33'(product_imag_imag);
  assign combined_imag = 33'(product_imag_real) - 33'(product_real_imag);

  logic               term_valid;
  logic               term_start;
  logic               term_finish;
  logic signed [20:0] term_real;
  logic signed [20:0] term_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_start <= 1'b0;
      term_finish <= 1'b0;
      term_real <= '0;
      term_imag <= '0;
    end else begin
      term_valid <= product_valid;
      term_start <= product_start;
      term_finish <= product_finish;
      if (product_valid) begin
        term_real <= combined_real[32:12] + 21'(combined_real[11]);
        term_imag <= combined_imag[32:12] + 21'(combined_imag[11]);
      end
    end
  end

  // Symbol sum
  logic signed [31:0] symbol_real;
  logic signed [31:0] symbol_imag;
  logic               symbol_done;
  logic               result_clean;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_real <= '0;
      symbol_imag <= '0;
      symbol_done <= 1'b0;
      result_clean <= 1'b0;
    end else begin
      symbol_done <= term_valid && term_finish;
      if (term_valid) begin
        symbol_real <= (term_start ? 32'sd0 : symbol_real) + 32'(term_real);
        symbol_imag <= (term_start ? 32'sd0 : symbol_imag) + 32'(term_imag);
      end
      if (term_valid && term_finish) begin
        result_clean <= symbol_clean;
      end
    end
  end

  // Vectoring CORDIC
  typedef enum logic [2:0] {
    CORDIC_IDLE,
    CORDIC_FOLD,
    CORDIC_ROTATE,
    CORDIC_SCALE,
    CORDIC_SUM
  } cordic_state_t;

  cordic_state_t      cordic_state;
  logic [3:0]         iteration;
  logic signed [26:0] vector_x;
  logic signed [26:0] vector_y;
  logic [15:0]        angle;

  // Inputs rounded by 8 bits
  logic signed [26:0] rounded_real;
  logic signed [26:0] rounded_imag;

  assign rounded_real = 27'($signed(symbol_real[31:8])) + 27'(symbol_real[7]);
  assign rounded_imag = 27'($signed(symbol_imag[31:8])) + 27'(symbol_imag[7]);

  // One rotation step. Shifting the value with one extra fraction bit gives
  // the rounding bit in bit 0, and zero there when the shift is 0.
  logic               rotate_down;
  logic signed [27:0] scaled_x;
  logic signed [27:0] scaled_y;
  logic signed [26:0] shifted_x;
  logic signed [26:0] shifted_y;
  logic               round_x;
  logic               round_y;
  logic signed [26:0] next_x;
  logic signed [26:0] next_y;
  logic [15:0]        step_angle;

  assign rotate_down = !vector_y[26];
  assign scaled_x = $signed({vector_x, 1'b0}) >>> iteration;
  assign scaled_y = $signed({vector_y, 1'b0}) >>> iteration;
  assign shifted_x = scaled_x[27:1];
  assign shifted_y = scaled_y[27:1];
  assign round_x = scaled_x[0];
  assign round_y = scaled_y[0];

  // Each rounded subtraction is an addition of the inverted shift with the
  // inverted rounding bit as carry, so a step is one adder per coordinate.
  assign next_x = vector_x + (shifted_y ^ {27{!rotate_down}}) + 27'(round_y ^ !rotate_down);
  assign next_y = vector_y + (shifted_x ^ {27{rotate_down}}) + 27'(round_x ^ rotate_down);

  always_comb begin
    case (iteration)
      4'd0:    step_angle = 16'd8192;
      4'd1:    step_angle = 16'd4836;
      4'd2:    step_angle = 16'd2555;
      4'd3:    step_angle = 16'd1297;
      4'd4:    step_angle = 16'd651;
      4'd5:    step_angle = 16'd326;
      4'd6:    step_angle = 16'd163;
      4'd7:    step_angle = 16'd81;
      4'd8:    step_angle = 16'd41;
      4'd9:    step_angle = 16'd20;
      4'd10:   step_angle = 16'd10;
      4'd11:   step_angle = 16'd5;
      4'd12:   step_angle = 16'd3;
      4'd13:   step_angle = 16'd1;
      4'd14:   step_angle = 16'd1;
      default: step_angle = 16'd0;
    endcase
  end

  // Error in frequency-word units and its PI shifts
  logic signed [23:0] integral_scaled;
  logic signed [23:0] proportional_scaled;
  logic [22:0]        integral_step;
  logic [22:0]        proportional_step;

  assign integral_scaled = $signed({angle, 8'd0}) >>> ki;
  assign proportional_scaled = $signed({angle, 8'd0}) >>> kp;
  assign integral_step = integral_scaled[23:1] + 23'(integral_scaled[0]);
  assign proportional_step = proportional_scaled[23:1] + 23'(proportional_scaled[0]);

  logic        result_held;
  logic [22:0] integral_gain;
  logic [22:0] proportional_gain;
  logic [22:0] combined_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_state <= CORDIC_IDLE;
      iteration <= '0;
      vector_x <= '0;
      vector_y <= '0;
      angle <= '0;
      result_held <= 1'b0;
      integral_gain <= '0;
      proportional_gain <= '0;
      combined_gain <= '0;
    end else begin
      case (cordic_state)
        CORDIC_IDLE: begin
          if (symbol_done) begin
            vector_x <= rounded_real;
            vector_y <= rounded_imag;
            cordic_state <= CORDIC_FOLD;
          end
        end
        CORDIC_FOLD: begin
          if (vector_x[26]) begin
            vector_x <= -vector_x;
            vector_y <= -vector_y;
            angle <= 16'h8000;
          end else begin
            angle <= 16'h0000;
          end
          iteration <= 4'd0;
          cordic_state <= CORDIC_ROTATE;
        end
        CORDIC_ROTATE: begin
          vector_x <= next_x;
          vector_y <= next_y;
          angle <= rotate_down ? angle + step_angle : angle - step_angle;
          iteration <= iteration + 4'd1;
          if (iteration == 4'd15) begin
            cordic_state <= CORDIC_SCALE;
          end
        end
        CORDIC_SCALE: begin
          result_held <= !result_clean || ($unsigned(vector_x) < {3'd0, thresh});
          integral_gain <= integral_step;
          proportional_gain <= proportional_step;
          cordic_state <= CORDIC_SUM;
        end
        default: begin
          combined_gain <= integral_gain + proportional_gain;
          cordic_state <= CORDIC_IDLE;
        end
      endcase
    end
  end

  // Source selection and applied word
  logic [31:0] last_fw_in;
  logic        external_load;
  logic [31:0] external_word;
  logic [22:0] integ_sum;
  logic [22:0] word_sum;
  logic        word_update;
  logic [31:0] next_word;
  logic [22:0] next_integ;

  // A fw_in beat loads at once while fw_in is in effect, and it wins over the
  // own loop when it meets the update point.
  assign external_load = (fw_in_valid && src_eff) || (update_point && loop_src);
  assign external_word = fw_in_valid ? fw_in : last_fw_in;
  assign integ_sum = integ + integral_gain;
  assign word_sum = integ + combined_gain;

  always_comb begin
    word_update = 1'b0;
    next_word = word;
    next_integ = integ;
    if (external_load) begin
      word_update = 1'b1;
      next_word = external_word;
      next_integ = external_word[22:0];
    end else if (update_point && !result_held) begin
      word_update = 1'b1;
      next_word = {{9{word_sum[22]}}, word_sum};
      next_integ = integ_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_fw_in <= '0;
      src_eff <= 1'b0;
      loop_hold <= 1'b0;
      word <= '0;
      integ <= '0;
      fw_out <= '0;
      fw_out_valid <= 1'b0;
    end else begin
      if (fw_in_valid) begin
        last_fw_in <= fw_in;
      end
      if (update_point) begin
        src_eff <= loop_src;
        loop_hold <= result_held;
      end
      if (word_update) begin
        word <= next_word;
        integ <= next_integ;
      end
      fw_out_valid <= (fw_in_valid && src_eff) || update_point;
      if ((fw_in_valid && src_eff) || update_point) begin
        fw_out <= next_word;
      end
    end
  end

  // Held symbol at the update point, the decision that loop_hold takes, for
  // the register bank's sticky HOLD_SEEN flag
  assign hold_point = update_point && result_held;

endmodule
