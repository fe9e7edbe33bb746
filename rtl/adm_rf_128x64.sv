// Register file 128x64 with write mask

module adm_rf_128x64 #(
  parameter bit TRACK_WRITTEN = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_mode,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic        read_active;
  logic        write_active;
  logic        same_word;
  logic [63:0] stored_data;
  logic [63:0] macro_data;
  logic [63:0] macro_mask;

  assign read_active = read_en & ~scan_mode;
  assign write_active = write_en & ~scan_mode;
  assign same_word = write_active & (write_addr == read_addr);

  fakeregfile_128x64 u_macro (
    .rdata_out(stored_data),
    .raddr_in (read_addr),
    .ren_in   (read_active),
    .wdata_in (macro_data),
    .waddr_in (write_addr),
    .wen_in   (write_active),
    .wmask_in (macro_mask),
    .rclk     (clk),
    .wclk     (clk)
  );

  // Forward a write to a read of the same word at the same edge
  logic        forward_hit;
  logic [63:0] forward_data;
  logic [63:0] forward_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_hit <= 1'b0;
    end else if (read_active) begin
      forward_hit <= same_word;
    end
  end

  always_ff @(posedge clk) begin
    if (read_active & same_word) begin
      forward_data <= write_data;
      forward_mask <= write_mask;
    end
  end

  // Track written words. The first write to a word after reset stores
  // zeros in its unmasked bits, so a partial write never uncovers stale data.
  logic stored_valid;

  if (TRACK_WRITTEN) begin : gen_written
    logic [127:0] written;

    assign macro_data = write_data & write_mask;
    assign macro_mask = write_mask | {64{~written[write_addr]}};

    always_ff @(posedge clk) begin
      if (rst) begin
        written <= '0;
      end else if (write_active) begin
        written[write_addr] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        stored_valid <= 1'b0;
      end else if (read_active) begin
        stored_valid <= written[read_addr];
      end
    end
  end else begin : gen_untracked
    assign macro_data = write_data;
    assign macro_mask = write_mask;
    assign stored_valid = 1'b1;
  end

  // Merge forwarded bits over the stored word
  logic [63:0] old_data;

  assign old_data = stored_valid ? stored_data : '0;
  assign read_data = forward_hit ? (forward_data & forward_mask) | (old_data & ~forward_mask) : old_data;

endmodule
