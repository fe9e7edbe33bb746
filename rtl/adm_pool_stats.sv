// Statistics banks

module adm_pool_stats (
  input  logic core_clk,
  input  logic rst,
  input  logic scan_mode,
  input  logic [3:0] update_valid,
  input  logic [3:0] update_dropped,
  input  logic [3:0][6:0] update_queue,
  input  logic [3:0][6:0] update_cells,
  input  logic read_request,
  input  logic read_abort,
  input  logic [9:0] read_address,
  output logic response_valid,
  output logic [31:0] response_data
);

  // counter read waiting for its bank
  logic waiting;
  logic [9:0] waiting_address;
  logic [9:0] address;
  logic [1:0] bank;
  logic requested;
  logic issue;

  assign requested = read_request || (waiting && !read_abort);
  assign address = read_request ? read_address : waiting_address;
  assign bank = address[9:8];
  assign issue = requested && !update_valid[bank];

  always_ff @(posedge core_clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else begin
      waiting <= requested && !issue;
    end
    if (read_request) begin
      waiting_address <= read_address;
    end
  end

  // read in flight
  logic issued;
  logic [1:0] issued_bank;
  logic issued_dropped;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      issued <= 1'b0;
    end else begin
      issued <= issue;
    end
    issued_bank <= bank;
    issued_dropped <= address[0];
  end

  // update write stage
  logic [3:0] write_valid;
  logic [3:0] write_dropped;
  logic [3:0][6:0] write_queue;
  logic [3:0][6:0] write_cells;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      write_valid <= '0;
    end else begin
      write_valid <= update_valid;
    end
    write_dropped <= update_dropped;
    write_queue <= update_queue;
    write_cells <= update_cells;
  end

  // Every write covers the whole word, so a half that was never written
  // since reset is stored as the zero it read as.
  logic [3:0][63:0] read_data;

  for (genvar index = 0; index < 4; index++) begin : g_bank
    logic read_enable;
    logic [6:0] read_queue;
    logic [63:0] write_data;

    assign read_enable = update_valid[index] || (issue && bank == 2'(index));
    assign read_queue = update_valid[index] ? update_queue[index] : address[7:1];

    always_comb begin
      write_data = read_data[index];
      if (write_dropped[index]) begin
        write_data[63:32] = read_data[index][63:32] + 32'(write_cells[index]);
      end else begin
        write_data[31:0] = read_data[index][31:0] + 32'(write_cells[index]);
      end
    end

    adm_rf_128x64 #(.TRACK_WRITTEN(1'b1)) u_bank (
      .clk(core_clk),
      .rst(rst),
      .scan_mode(scan_mode),
      .read_en(read_enable),
      .read_addr(read_queue),
      .read_data(read_data[index]),
      .write_en(write_valid[index]),
      .write_addr(write_queue[index]),
      .write_data(write_data),
      .write_mask('1)
    );
  end

  // counter read response
  assign response_valid = issued && !read_abort;
  assign response_data = issued_dropped ? read_data[issued_bank][63:32] : read_data[issued_bank][31:0];

endmodule
