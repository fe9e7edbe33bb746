// Single-port RAM 64x28

module adm_ram_64x28 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [27:0] write_data,
  output logic [27:0] read_data
);

  fakeram7_64x28 u_macro (
    .rd_out (read_data),
    .addr_in(addr),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (clk),
    .ce_in  (enable & ~scan_mode)
  );

endmodule
