// Bridge against its copy with u_ack_sync's first stage unreset, with both
// clocks running and every reset held for its specified length

module bridge_reset_check (
  input         core_reset_in,
  input         apb_reset_in,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  input  [31:0] read_data,
  input  [3:0]  ack_delay,
  input         apb_stretch
);

  // One step is 1 ns. clk has a period of 8 ns; apb_clk has one of 20 ns or
  // more, at any phase, since the two clocks are asynchronous.
  localparam CORE_HALF = 4;
  localparam APB_HALF = 10;
  localparam RESET_STEPS = 200;
  localparam ACK_LIMIT = 8;

  reg [2:0] core_count;
  reg [4:0] apb_count;
  reg       clk;
  reg       apb_clk;

  always @($global_clock) begin
    if (core_count == CORE_HALF - 1) begin
      core_count <= 0;
      clk <= !clk;
    end else begin
      core_count <= core_count + 1;
    end
    if (apb_count >= APB_HALF - 1 && !apb_stretch) begin
      apb_count <= 0;
      apb_clk <= !apb_clk;
    end else if (apb_count < APB_HALF - 1) begin
      apb_count <= apb_count + 1;
    end
  end

  initial assume (core_count < CORE_HALF && apb_count < APB_HALF);

  // Both resets start asserted and stay low for at least 200 ns each time.
  reg [7:0] core_low;
  reg [7:0] apb_low;

  always @($global_clock) begin
    core_low <= core_reset_in ? 8'd0 : (core_low == 8'd255 ? core_low : core_low + 8'd1);
    apb_low <= apb_reset_in ? 8'd0 : (apb_low == 8'd255 ? apb_low : apb_low + 8'd1);
  end

  initial assume (!core_reset_in && !apb_reset_in && core_low == 0 && apb_low == 0);

  always @* begin
    if (core_low != 0 && core_low < RESET_STEPS) assume (!core_reset_in);
    if (apb_low != 0 && apb_low < RESET_STEPS) assume (!apb_reset_in);
  end

  // Reset synchronisers as the top places them, outside test mode
  wire core_rst_n;
  wire apb_rst_n;

  ecr_reset_sync u_core_reset_sync (
    .clk(clk), .reset_n_in(core_reset_in), .test_mode(1'b0), .reset_n_out(core_rst_n)
  );

  ecr_reset_sync u_apb_reset_sync (
    .clk(apb_clk), .reset_n_in(apb_reset_in), .test_mode(1'b0), .reset_n_out(apb_rst_n)
  );

  // Register bank: one ack for each request, within ACK_LIMIT core cycles
  // (a capture read waits for a free memory slot), and none after a reset.
  wire        request [0:1];
  wire [11:0] address [0:1];
  wire [31:0] write_data [0:1];
  wire        write [0:1];
  wire [31:0] apb_prdata [0:1];
  wire        apb_pready [0:1];
  wire        apb_pslverr [0:1];
  reg         pending;
  reg  [3:0]  waited;
  wire        ack;

  assign ack = pending && (waited + 1 >= ack_delay || waited + 1 == ACK_LIMIT);

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending <= 1'b0;
      waited <= 0;
    end else if (request[0]) begin
      pending <= 1'b1;
      waited <= 0;
    end else if (ack) begin
      pending <= 1'b0;
    end else if (pending) begin
      waited <= waited + 1;
    end
  end

  ecr_apb_bridge u_gold (
    .clk(clk), .core_rst_n(core_rst_n), .apb_clk(apb_clk), .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata[0]),
    .apb_pready(apb_pready[0]), .apb_pslverr(apb_pslverr[0]),
    .request(request[0]), .address(address[0]), .write_data(write_data[0]), .write(write[0]),
    .ack(ack), .read_data(read_data)
  );

  ecr_apb_bridge_mutant u_mutant (
    .clk(clk), .core_rst_n(core_rst_n), .apb_clk(apb_clk), .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata[1]),
    .apb_pready(apb_pready[1]), .apb_pslverr(apb_pslverr[1]),
    .request(request[1]), .address(address[1]), .write_data(write_data[1]), .write(write[1]),
    .ack(ack), .read_data(read_data)
  );

  // A transfer that ends without error after both resets shows that the
  // assumptions leave the bridge room to work.
  always @* cover (apb_psel && apb_penable && apb_pready[0] && !apb_pslverr[0] && core_rst_n && apb_rst_n);

  // The held transfer has no reset, so it is compared while it is requested.
  always @* begin
    assert (apb_prdata[0] == apb_prdata[1]);
    assert (apb_pready[0] == apb_pready[1]);
    assert (apb_pslverr[0] == apb_pslverr[1]);
    assert (request[0] == request[1]);
    if (request[0]) begin
      assert (address[0] == address[1] && write_data[0] == write_data[1] && write[0] == write[1]);
    end
  end

endmodule
