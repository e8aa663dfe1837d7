// Register bank in the core clock domain. Each request pulse from the bridge
// makes one access, answered by an ack pulse with the read data. Most accesses
// are answered in the next cycle; a CAP_LO read waits until the capture unit
// returns the memory word, which can take a few cycles while capture writes.

module ecr_regs #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // Bridge
  input  logic        request,
  // Address bits 1:0 and write data bits 31:24 are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] address,
  input  logic [31:0] write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        write,
  output logic        ack,
  output logic [31:0] read_data,

  // Control fields
  output logic        adapt,
  output logic        freeze,
  output logic        loop_src,
  output logic [3:0]  step,
  output logic [7:0]  delay,
  output logic [15:0] gain,
  output logic [9:0]  symlen,
  output logic [3:0]  kp,
  output logic [3:0]  ki,
  output logic [23:0] thresh,

  // Status
  input  logic        overrun,
  input  logic        tap_sat,
  input  logic [1:0]  tx_clip,
  input  logic        loop_hold,
  input  logic        hold_point,
  input  logic        src_eff,
  input  logic [31:0] frequency_word,
  input  logic [22:0] integ,

  // Tap window
  output logic [7:0]  tap_index,
  output logic [47:0] tap_wdata,
  output logic        tap_write,
  input  logic [47:0] tap_rdata,

  // Capture window
  output logic        capture_arm,
  output logic        capture_read_request,
  output logic [9:0]  capture_read_address,
  input  logic        capture_read_ack,
  input  logic [63:0] capture_read_data,
  input  logic        capture_busy,
  input  logic        capture_done
);

  // Register map
  localparam logic [11:0] ID_ADDRESS        = 12'h000;
  localparam logic [11:0] CONFIG_ADDRESS    = 12'h004;
  localparam logic [11:0] CTRL_ADDRESS      = 12'h008;
  localparam logic [11:0] STEP_ADDRESS      = 12'h00C;
  localparam logic [11:0] DELAY_ADDRESS     = 12'h010;
  localparam logic [11:0] GAIN_ADDRESS      = 12'h014;
  localparam logic [11:0] SYMLEN_ADDRESS    = 12'h018;
  localparam logic [11:0] LOOP_ADDRESS      = 12'h01C;
  localparam logic [11:0] THRESH_ADDRESS    = 12'h020;
  localparam logic [11:0] STATUS_ADDRESS    = 12'h024;
  localparam logic [11:0] FREQ_ADDRESS      = 12'h028;
  localparam logic [11:0] INTEG_ADDRESS     = 12'h02C;
  localparam logic [11:0] TAP_INDEX_ADDRESS = 12'h030;
  localparam logic [11:0] TAP_WI_ADDRESS    = 12'h034;
  localparam logic [11:0] TAP_WQ_ADDRESS    = 12'h038;
  localparam logic [11:0] TAP_CMD_ADDRESS   = 12'h03C;
  localparam logic [11:0] TAP_RI_ADDRESS    = 12'h040;
  localparam logic [11:0] TAP_RQ_ADDRESS    = 12'h044;
  localparam logic [11:0] CAP_CTRL_ADDRESS  = 12'h048;
  localparam logic [11:0] CAP_ADDR_ADDRESS  = 12'h04C;
  localparam logic [11:0] CAP_LO_ADDRESS    = 12'h050;
  localparam logic [11:0] CAP_HI_ADDRESS    = 12'h054;
  localparam logic [11:0] TX_CLIP_ADDRESS   = 12'h058;

  localparam logic [31:0] BLOCK_ID = 32'h4543_5202;
  localparam logic [9:0]  SYMLEN_MINIMUM = 10'd64;
  localparam logic [8:0]  TAP_COUNT = 9'(8 * LANES);

  logic [11:0] register_address;
  logic        write_strobe;
  logic        read_strobe;

  assign register_address = {address[11:2], 2'b00};
  assign write_strobe = request && write;
  assign read_strobe = request && !write;

  // Tap window
  logic [23:0] tap_write_i;
  logic [23:0] tap_write_q;
  logic [23:0] tap_snapshot_q;
  logic        tap_index_valid;
  logic [47:0] tap_current;

  assign tap_index_valid = {1'b0, tap_index} < TAP_COUNT;
  assign tap_current = tap_index_valid ? tap_rdata : '0;
  assign tap_wdata = {tap_write_q, tap_write_i};

  // Capture window
  logic [31:0] capture_snapshot_high;
  logic        capture_pending;
  logic        capture_low_read;
  logic        capture_answer;

  assign capture_low_read = read_strobe && register_address == CAP_LO_ADDRESS;
  assign capture_answer = capture_pending && capture_read_ack;

  // Sticky status
  logic overrun_flag;
  logic tap_sat_flag;
  logic hold_seen_flag;
  logic status_clear;

  assign status_clear = write_strobe && register_address == STATUS_ADDRESS;

  // Transmit clip counters
  // A clipped sample in the cycle of a clearing write is counted after the
  // clear, so the counter reads 1 and no clip is lost.
  logic        clip_clear;
  logic [31:0] clip_counts;

  assign clip_clear = write_strobe && register_address == TX_CLIP_ADDRESS;

  for (genvar branch = 0; branch < 2; branch++) begin : g_clip_count
    logic [15:0] count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (clip_clear) begin
        count <= {15'd0, tx_clip[branch]};
      end else if (tx_clip[branch] && (count != 16'hffff)) begin
        count <= count + 16'd1;
      end
    end

    assign clip_counts[16*branch +: 16] = count;
  end

  // Read multiplexer
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (register_address)
      ID_ADDRESS:        read_value = BLOCK_ID;
      CONFIG_ADDRESS:    read_value[7:0] = 8'(LANES);
      CTRL_ADDRESS:      read_value[2:0] = {loop_src, freeze, adapt};
      STEP_ADDRESS:      read_value[3:0] = step;
      DELAY_ADDRESS:     read_value[7:0] = delay;
      GAIN_ADDRESS:      read_value[15:0] = gain;
      SYMLEN_ADDRESS:    read_value[9:0] = symlen;
      LOOP_ADDRESS:      read_value[11:0] = {ki, 4'b0000, kp};
      THRESH_ADDRESS:    read_value[23:0] = thresh;
      STATUS_ADDRESS:    read_value[6:0] = {hold_seen_flag, src_eff, loop_hold, capture_done, capture_busy, tap_sat_flag,
                                            overrun_flag};
      FREQ_ADDRESS:      read_value = frequency_word;
      INTEG_ADDRESS:     read_value = {{9{integ[22]}}, integ};
      TAP_INDEX_ADDRESS: read_value[7:0] = tap_index;
      TAP_WI_ADDRESS:    read_value[23:0] = tap_write_i;
      TAP_WQ_ADDRESS:    read_value[23:0] = tap_write_q;
      TAP_RI_ADDRESS:    read_value = {{8{tap_current[23]}}, tap_current[23:0]};
      TAP_RQ_ADDRESS:    read_value = {{8{tap_snapshot_q[23]}}, tap_snapshot_q};
      CAP_ADDR_ADDRESS:  read_value[9:0] = capture_read_address;
      CAP_HI_ADDRESS:    read_value = capture_snapshot_high;
      TX_CLIP_ADDRESS:   read_value = clip_counts;
      default:           read_value = '0;
    endcase
  end

  // Configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt <= 1'b1;
      freeze <= 1'b0;
      loop_src <= 1'b0;
      step <= 4'd8;
      delay <= '0;
      gain <= 16'd4096;
      symlen <= 10'd548;
      kp <= 4'd3;
      ki <= 4'd2;
      thresh <= 24'd1;
      tap_index <= '0;
      tap_write_i <= '0;
      tap_write_q <= '0;
    end else if (write_strobe) begin
      case (register_address)
        CTRL_ADDRESS: begin
          adapt <= write_data[0];
          freeze <= write_data[1];
          loop_src <= write_data[2];
        end
        STEP_ADDRESS: begin
          step <= write_data[3:0];
        end
        DELAY_ADDRESS: begin
          delay <= write_data[7:0];
        end
        GAIN_ADDRESS: begin
          gain <= write_data[15:0];
        end
        SYMLEN_ADDRESS: begin
          symlen <= write_data[9:0] < SYMLEN_MINIMUM ? SYMLEN_MINIMUM : write_data[9:0];
        end
        LOOP_ADDRESS: begin
          kp <= write_data[3:0];
          ki <= write_data[11:8];
        end
        THRESH_ADDRESS: begin
          thresh <= write_data[23:0];
        end
        TAP_INDEX_ADDRESS: begin
          tap_index <= write_data[7:0];
        end
        TAP_WI_ADDRESS: begin
          tap_write_i <= write_data[23:0];
        end
        TAP_WQ_ADDRESS: begin
          tap_write_q <= write_data[23:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Sticky status bits
  // A pulse from the core wins over a clear in the same cycle, so no event is
  // lost between the host's read and its clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_flag <= 1'b0;
      tap_sat_flag <= 1'b0;
      hold_seen_flag <= 1'b0;
    end else begin
      overrun_flag <= overrun || (overrun_flag && !(status_clear && write_data[0]));
      tap_sat_flag <= tap_sat || (tap_sat_flag && !(status_clear && write_data[1]));
      hold_seen_flag <= hold_point || (hold_seen_flag && !(status_clear && write_data[6]));
    end
  end

  // Command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_write <= 1'b0;
      capture_arm <= 1'b0;
    end else begin
      tap_write <= write_strobe && register_address == TAP_CMD_ADDRESS && tap_index_valid;
      capture_arm <= write_strobe && register_address == CAP_CTRL_ADDRESS && write_data[0];
    end
  end

  // Tap snapshot
  // The I half goes straight to the read data, so only Q is kept for TAP_RQ.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_snapshot_q <= '0;
    end else if (read_strobe && register_address == TAP_RI_ADDRESS) begin
      tap_snapshot_q <= tap_current[47:24];
    end
  end

  // Capture address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_read_address <= '0;
    end else if (write_strobe && register_address == CAP_ADDR_ADDRESS) begin
      capture_read_address <= write_data[9:0];
    end else if (read_strobe && register_address == CAP_HI_ADDRESS) begin
      capture_read_address <= capture_read_address + 10'd1;
    end
  end

  // Capture memory read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_read_request <= 1'b0;
      capture_pending <= 1'b0;
      capture_snapshot_high <= '0;
    end else begin
      capture_read_request <= capture_low_read;
      if (capture_low_read) begin
        capture_pending <= 1'b1;
      end else if (capture_read_ack) begin
        capture_pending <= 1'b0;
      end
      if (capture_answer) begin
        capture_snapshot_high <= capture_read_data[63:32];
      end
    end
  end

  // Response
  // The capture word goes to the bridge in the cycle of its ack, without a
  // register here. That makes up for the cycle that the two-cycle memory read
  // adds, so a CAP_LO read keeps the length that it had with one-cycle reads.
  logic        register_ack;
  logic [31:0] register_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_ack <= 1'b0;
      register_data <= '0;
    end else begin
      register_ack <= request && !capture_low_read;
      if (request) begin
        register_data <= read_value;
      end
    end
  end

  assign ack = register_ack || capture_answer;
  assign read_data = capture_answer ? capture_read_data[31:0] : register_data;

endmodule
