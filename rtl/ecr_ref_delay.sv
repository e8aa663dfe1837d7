// Each transmit branch writes its samples into its own 256-word memory and
// reads one word per period, D samples older than the newest, before the write
// of that period. Words not written since reset read as zero. The word read in
// period q-1 reaches the broadcast register at slot 2, so b(q) = x(q-2-D).
module ecr_ref_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  slot,
  input  logic [55:0] tx_data,
  input  logic [7:0]  delay,
  output logic [55:0] bcast
);

  // Slot decode
  logic read_slot;
  logic capture_slot;
  logic broadcast_slot;
  logic write_slot;

  assign read_slot = (slot == 4'd0);
  assign capture_slot = (slot == 4'd1);
  assign broadcast_slot = (slot == 4'd2);
  assign write_slot = (slot == 4'd5);

  // Write pointer and written words
  logic [7:0] write_pointer;
  logic [8:0] written_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      written_count <= '0;
    end else if (write_slot) begin
      write_pointer <= write_pointer + 8'd1;
      if (!written_count[8]) begin
        written_count <= written_count + 9'd1;
      end
    end
  end

  // Read address and unwritten check
  logic [7:0] read_address;
  logic       read_valid;

  assign read_address = write_pointer - 8'd1 - delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (read_slot) begin
      read_valid <= ({1'b0, delay} < written_count);
    end
  end

  // Delay memories
  logic [7:0]  address;

  // The top four bits of every word are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] memory_data0;
  logic [31:0] memory_data1;
  /* verilator lint_on UNUSEDSIGNAL */

  assign address = write_slot ? write_pointer : read_address;

  ecr_sram_256x32 u_ref_sram0 (
    .clk        (clk),
    .enable     (read_slot || write_slot),
    .write      (write_slot),
    .address    (address),
    .write_data ({4'b0000, tx_data[27:0]}),
    .read_data  (memory_data0)
  );

  ecr_sram_256x32 u_ref_sram1 (
    .clk        (clk),
    .enable     (read_slot || write_slot),
    .write      (write_slot),
    .address    (address),
    .write_data ({4'b0000, tx_data[55:28]}),
    .read_data  (memory_data1)
  );

  // Delayed samples, registered at the macros
  logic [27:0] delayed0;
  logic [27:0] delayed1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed0 <= '0;
      delayed1 <= '0;
    end else if (capture_slot) begin
      delayed0 <= read_valid ? memory_data0[27:0] : '0;
      delayed1 <= read_valid ? memory_data1[27:0] : '0;
    end
  end

  // Broadcast register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast <= '0;
    end else if (broadcast_slot) begin
      bcast <= {delayed1, delayed0};
    end
  end

endmodule
