// APB3 slave that carries each transfer into the core clock domain by a
// four-phase handshake. We hold the transfer in registers on the APB side and
// raise a request level; the core side sees it through two flops, makes one
// access on the register bank, holds the read data and raises an acknowledge
// level that returns the same way. Each side also watches a synchronised copy
// of the other side's reset, and while either side is in reset every access
// ends at once with an error. The APB side starts an access only while its
// copy shows the core out of reset. A core reset lasts far longer than that
// copy's two stages, so the APB side drops a request that the reset met, and
// answers it with the error, while the core side is still held in reset: an
// access that ended with the error is never performed later.

module ecr_apb_bridge (
  // Each reset is also sampled as data by the other side
  /* verilator lint_off SYNCASYNCNET */
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Register bank
  output logic        request,
  output logic [11:0] address,
  output logic [31:0] write_data,
  output logic        write,
  input  logic        ack,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT_ACK,
    APB_RESPOND,
    APB_WAIT_RELEASE
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACKNOWLEDGE
  } core_state_t;

  apb_state_t  apb_state;
  core_state_t core_state;
  logic        request_level;
  logic        ack_level;
  logic [31:0] held_read_data;

  // APB side crossings
  logic core_alive;
  logic ack_seen;

  // The copy of the core's reset is never reset, and apb_clk runs through an
  // APB reset, so the copy goes on following the core. After an APB reset
  // alone it shows the core alive at once. While the core is in reset, and
  // until the core's release has passed both stages, it shows the core in
  // reset, whichever reset ended first.
  ecr_sync #(
    .RESET_VALUE(1'b0)
  ) u_core_alive_sync (
    .clk(apb_clk),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(core_alive)
  );

  ecr_sync #(
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .d(ack_level),
    .q(ack_seen)
  );

  // Error response
  logic blocked;
  logic start;

  assign blocked = !apb_rst_n || !core_alive;
  assign start = apb_state == APB_IDLE && apb_psel && apb_penable && !blocked && !ack_seen;

  assign apb_pready = blocked || apb_state == APB_RESPOND;
  assign apb_pslverr = blocked;

  // Held transfer
  // These registers have no reset, so a reset of the APB side never changes a
  // value that the core side may be sampling.
  always_ff @(posedge apb_clk) begin
    if (start) begin
      address <= apb_paddr;
      write_data <= apb_pwdata;
      write <= apb_pwrite;
    end
  end

  // APB state machine
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_state <= APB_IDLE;
      request_level <= 1'b0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (start) begin
            request_level <= 1'b1;
            apb_state <= APB_WAIT_ACK;
          end
        end
        APB_WAIT_ACK: begin
          if (!core_alive) begin
            request_level <= 1'b0;
            apb_state <= APB_WAIT_RELEASE;
          end else if (ack_seen) begin
            request_level <= 1'b0;
            apb_state <= APB_RESPOND;
          end
        end
        APB_RESPOND: begin
          apb_state <= APB_WAIT_RELEASE;
        end
        default: begin
          if (!ack_seen) begin
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // Read data to the APB
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
    end else if (apb_state == APB_WAIT_ACK && core_alive && ack_seen) begin
      apb_prdata <= held_read_data;
    end
  end

  // Core side crossings
  logic request_seen;
  logic apb_alive;

  ecr_sync #(
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(request_level),
    .q(request_seen)
  );

  ecr_sync #(
    .RESET_VALUE(1'b0)
  ) u_apb_alive_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(apb_rst_n),
    .q(apb_alive)
  );

  // Core state machine
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      request <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      request <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_seen && apb_alive) begin
            request <= 1'b1;
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (ack) begin
            ack_level <= 1'b1;
            core_state <= CORE_ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request_seen) begin
            ack_level <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Held read data, without reset for the same reason as the held transfer
  always_ff @(posedge clk) begin
    if (core_state == CORE_ACCESS && ack) begin
      held_read_data <= read_data;
    end
  end

endmodule
