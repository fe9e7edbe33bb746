// Packet ledger and outcomes

module adm_ledger (
  input  logic core_clk,
  input  logic rst,
  input  logic scan_mode,

  input  logic access_valid,
  input  logic access_eop,
  input  logic [5:0] access_tag,
  input  logic [27:0] write_word,
  output logic [27:0] read_word,
  output logic orphan,

  input  logic outcome_write,
  input  logic [5:0] outcome_write_tag,
  input  logic [1:0] outcome_write_reason,
  input  logic [5:0] outcome_read_tag,
  output logic [1:0] outcome_read_reason
);

  localparam int TAGS = 64;

  logic [TAGS-1:0] live;
  logic [TAGS-1:0][1:0] outcome;

  // write at an SOP and read at an EOP, one access a cycle
  adm_ram_64x28 u_ledger (
    .clk(core_clk),
    .scan_mode(scan_mode),
    .enable(access_valid),
    .write(~access_eop),
    .addr(access_tag),
    .write_data(write_word),
    .read_data(read_word)
  );

  // set live on the SOP write, clear it on the EOP read
  always_ff @(posedge core_clk) begin
    if (rst) begin
      live <= '0;
    end else if (access_valid) begin
      live[access_tag] <= ~access_eop;
    end
  end

  always_ff @(posedge core_clk) begin
    orphan <= ~live[access_tag];
  end

  // keep the outcome of every SOP by tag
  always_ff @(posedge core_clk) begin
    if (outcome_write) begin
      outcome[outcome_write_tag] <= outcome_write_reason;
    end
  end

  assign outcome_read_reason = outcome[outcome_read_tag];

endmodule
