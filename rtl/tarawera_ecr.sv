// Echo canceller top level

module tarawera_ecr #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // Receive samples
  input  logic        rx_valid,
  input  logic [47:0] rx_data,

  // Transmit samples
  output logic        tx_valid,
  output logic [55:0] tx_data,

  // Frequency word
  input  logic        fw_in_valid,
  input  logic [31:0] fw_in,
  output logic        fw_out_valid,
  output logic [31:0] fw_out,

  // APB
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  // Chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic apb_rst_sync_n;

  ecr_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset_n_out(core_rst_n)
  );

  ecr_reset_sync u_apb_reset_sync (
    .clk(apb_clk),
    .reset_n_in(apb_rst_n),
    .test_mode(test_mode),
    .reset_n_out(apb_rst_sync_n)
  );

  // Receive path
  logic [3:0]   slot;
  logic [9:0]   sample_index;
  logic         overrun;
  logic [63:0]  residual;
  logic [63:0]  echo;
  logic [63:0]  derot;
  logic [103:0] echo_sum;
  logic [13:0]  nco_cos;
  logic [13:0]  nco_sin;
  logic [15:0]  gain;
  logic [1:0]   tx_clip;

  ecr_rx_path u_rx_path (
    .clk(clk),
    .rst_n(core_rst_n),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .echo_sum(echo_sum),
    .nco_cos(nco_cos),
    .nco_sin(nco_sin),
    .gain(gain),
    .slot(slot),
    .sample_index(sample_index),
    .overrun(overrun),
    .residual(residual),
    .echo(echo),
    .derot(derot),
    .tx_valid(tx_valid),
    .tx_data(tx_data),
    .tx_clip(tx_clip)
  );

  // NCO
  logic [31:0] word;

  ecr_nco u_nco (
    .clk(clk),
    .rst_n(core_rst_n),
    .slot(slot),
    .word(word),
    .cos(nco_cos),
    .sin(nco_sin)
  );

  // Reference delay
  logic [7:0]  delay;
  logic [55:0] bcast;

  ecr_ref_delay u_ref_delay (
    .clk(clk),
    .rst_n(core_rst_n),
    .slot(slot),
    .tx_data(tx_data),
    .delay(delay),
    .bcast(bcast)
  );

  // Canceller
  logic        adapt;
  logic        freeze;
  logic [3:0]  step;
  logic [7:0]  tap_index;
  logic [47:0] tap_wdata;
  logic        tap_write;
  logic [47:0] tap_rdata;
  logic        tap_sat;

  ecr_canceller #(
    .LANES(LANES)
  ) u_canceller (
    .clk(clk),
    .rst_n(core_rst_n),
    .slot(slot),
    .bcast(bcast),
    .error_sign({residual[63], residual[47], residual[31], residual[15]}),
    .adapt(adapt),
    .freeze(freeze),
    .step(step),
    .delay(delay),
    .sample_index(sample_index),
    .tap_index(tap_index),
    .tap_wdata(tap_wdata),
    .tap_write(tap_write),
    .scan_en(scan_en),
    .echo_sum(echo_sum),
    .tap_rdata(tap_rdata),
    .tap_sat(tap_sat)
  );

  // Frequency loop
  logic [9:0]  symlen;
  logic [3:0]  kp;
  logic [3:0]  ki;
  logic [23:0] thresh;
  logic        loop_src;
  logic [22:0] integ;
  logic        loop_hold;
  logic        hold_point;
  logic        src_eff;

  ecr_freq_loop u_freq_loop (
    .clk(clk),
    .rst_n(core_rst_n),
    .slot(slot),
    .derot(derot),
    .sample_index(sample_index),
    .symlen(symlen),
    .kp(kp),
    .ki(ki),
    .thresh(thresh),
    .loop_src(loop_src),
    .fw_in_valid(fw_in_valid),
    .fw_in(fw_in),
    .word(word),
    .fw_out_valid(fw_out_valid),
    .fw_out(fw_out),
    .integ(integ),
    .loop_hold(loop_hold),
    .hold_point(hold_point),
    .src_eff(src_eff)
  );

  // Capture
  logic        capture_arm;
  logic        capture_read_request;
  logic [9:0]  capture_read_address;
  logic        capture_read_ack;
  logic [63:0] capture_read_data;
  logic        capture_busy;
  logic        capture_done;

  ecr_capture u_capture (
    .clk(clk),
    .rst_n(core_rst_n),
    .slot(slot),
    .residual(residual),
    .echo(echo),
    .arm(capture_arm),
    .read_request(capture_read_request),
    .read_address(capture_read_address),
    .read_ack(capture_read_ack),
    .read_data(capture_read_data),
    .busy(capture_busy),
    .done(capture_done)
  );

  // Register bank
  logic        register_request;
  logic [11:0] register_address;
  logic [31:0] register_write_data;
  logic        register_write;
  logic        register_ack;
  logic [31:0] register_read_data;

  ecr_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .request(register_request),
    .address(register_address),
    .write_data(register_write_data),
    .write(register_write),
    .ack(register_ack),
    .read_data(register_read_data),
    .adapt(adapt),
    .freeze(freeze),
    .loop_src(loop_src),
    .step(step),
    .delay(delay),
    .gain(gain),
    .symlen(symlen),
    .kp(kp),
    .ki(ki),
    .thresh(thresh),
    .overrun(overrun),
    .tap_sat(tap_sat),
    .tx_clip(tx_clip),
    .loop_hold(loop_hold),
    .hold_point(hold_point),
    .src_eff(src_eff),
    .frequency_word(word),
    .integ(integ),
    .tap_index(tap_index),
    .tap_wdata(tap_wdata),
    .tap_write(tap_write),
    .tap_rdata(tap_rdata),
    .capture_arm(capture_arm),
    .capture_read_request(capture_read_request),
    .capture_read_address(capture_read_address),
    .capture_read_ack(capture_read_ack),
    .capture_read_data(capture_read_data),
    .capture_busy(capture_busy),
    .capture_done(capture_done)
  );

  // APB bridge
  ecr_apb_bridge u_apb_bridge (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_sync_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request(register_request),
    .address(register_address),
    .write_data(register_write_data),
    .write(register_write),
    .ack(register_ack),
    .read_data(register_read_data)
  );

endmodule
