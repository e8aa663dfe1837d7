// We store the residual and echo estimate of each branch for the 512 samples
// that follow an arm pulse, one word per sample in slot 1, then stop and
// report done. A host read takes its data two cycles after the macro access.
// While capture is armed or running, a host read keeps out of slots 0 and 1
// and waits for slot 2, so no capture write falls inside its read.
module ecr_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  slot,
  input  logic [63:0] residual,
  input  logic [63:0] echo,
  input  logic        arm,
  input  logic        read_request,
  input  logic [9:0]  read_address,
  output logic        read_ack,
  output logic [63:0] read_data,
  output logic        busy,
  output logic        done
);

  // Capture sequence
  logic       capture_write;
  logic [8:0] capture_address;

  assign capture_write = busy && (slot == 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      capture_address <= '0;
    end else if (arm) begin
      busy <= 1'b1;
      done <= 1'b0;
      capture_address <= '0;
    end else if (capture_write) begin
      capture_address <= capture_address + 9'd1;
      if (capture_address == 9'd511) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Host read scheduling
  // A read in slot 0 would have the capture write of slot 1 between its
  // access and its data, so it is held back as well. The arm pulse counts as
  // running, because it makes slot 1 of the same period a capture write.
  logic       read_waiting;
  logic [9:0] waiting_address;
  logic       read_blocked;
  logic       read_issue;
  logic [9:0] issue_address;

  assign read_blocked = (busy || arm) && ((slot == 4'd0) || (slot == 4'd1));
  assign read_issue = (read_request || read_waiting) && !read_blocked;
  assign issue_address = read_request ? read_address : waiting_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      waiting_address <= '0;
    end else begin
      read_waiting <= (read_request || read_waiting) && read_blocked;
      if (read_request) begin
        waiting_address <= read_address;
      end
    end
  end

  // Capture memories
  logic [8:0]  memory_address;
  logic [63:0] memory_data0;
  logic [63:0] memory_data1;

  assign memory_address = capture_write ? capture_address : issue_address[8:0];

  ecr_sram_512x64 u_cap_sram0 (
    .clk        (clk),
    .enable     (capture_write || (read_issue && !issue_address[9])),
    .write      (capture_write),
    .address    (memory_address),
    .write_data ({echo[31:0], residual[31:0]}),
    .read_data  (memory_data0)
  );

  ecr_sram_512x64 u_cap_sram1 (
    .clk        (clk),
    .enable     (capture_write || (read_issue && issue_address[9])),
    .write      (capture_write),
    .address    (memory_address),
    .write_data ({echo[63:32], residual[63:32]}),
    .read_data  (memory_data1)
  );

  // Read data, registered at each macro
  // The data is taken at the second edge after the access and is timed as a
  // two-cycle path.
  logic        read_pending0;
  logic        read_pending1;
  logic        read_due0;
  logic        read_due1;
  logic        read_branch;
  logic [63:0] captured0;
  logic [63:0] captured1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending0 <= 1'b0;
      read_pending1 <= 1'b0;
      read_due0 <= 1'b0;
      read_due1 <= 1'b0;
      read_branch <= 1'b0;
      read_ack <= 1'b0;
      captured0 <= '0;
      captured1 <= '0;
    end else begin
      read_pending0 <= read_issue && !issue_address[9];
      read_pending1 <= read_issue && issue_address[9];
      read_due0 <= read_pending0;
      read_due1 <= read_pending1;
      read_ack <= read_due0 || read_due1;
      if (read_due0 || read_due1) begin
        read_branch <= read_due1;
      end
      if (read_due0) begin
        captured0 <= memory_data0;
      end
      if (read_due1) begin
        captured1 <= memory_data1;
      end
    end
  end

  assign read_data = read_branch ? captured1 : captured0;

endmodule
