// Register file 32x46

module adm_rf_32x46 #(
  parameter bit TRACK_WRITTEN = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_mode,
  input  logic        read_en,
  input  logic [4:0]  read_addr,
  output logic [45:0] read_data,
  input  logic        write_en,
  input  logic [4:0]  write_addr,
  input  logic [45:0] write_data
);

  logic        read_active;
  logic        write_active;
  logic        same_word;
  logic [45:0] stored_data;

  assign read_active = read_en & ~scan_mode;
  assign write_active = write_en & ~scan_mode;
  assign same_word = write_active & (write_addr == read_addr);

  fakeregfile_32x46 u_macro (
    .rdata_out(stored_data),
    .raddr_in (read_addr),
    .ren_in   (read_active),
    .wdata_in (write_data),
    .waddr_in (write_addr),
    .wen_in   (write_active),
    .wmask_in ({46{1'b1}}),
    .rclk     (clk),
    .wclk     (clk)
  );

  // Forward a write to a read of the same word at the same edge
  logic        forward_hit;
  logic [45:0] forward_data;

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
    end
  end

  // Track written words
  logic stored_valid;

  if (TRACK_WRITTEN) begin : gen_written
    logic [31:0] written;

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
    assign stored_valid = 1'b1;
  end

  assign read_data = forward_hit ? forward_data : stored_valid ? stored_data : '0;

endmodule
