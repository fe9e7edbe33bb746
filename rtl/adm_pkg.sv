// Bisoke-ADM package

package adm_pkg;

  // sizing
  localparam int EGRESS_CLASSES = 4;
  localparam int PIPES = 4;
  localparam int PORTS_PER_PIPE = 8;
  localparam int GROUPS = 4;
  localparam int POOLS = 4;
  localparam int EGRESS_ACCOUNTS = PORTS_PER_PIPE * EGRESS_CLASSES;
  localparam int INGRESS_ACCOUNTS = PORTS_PER_PIPE * GROUPS;

  // balances and counters
  localparam int BALANCE_BITS = 23;
  localparam int CELL_BITS = 7;
  localparam int STAT_BITS = 32;

  // port formats
  localparam int DESC_BITS = 48;
  localparam int VERDICT_BITS = 24;
  localparam int CREDIT_BITS = 16;
  localparam int DEPART_BITS = 16;

  // partition bus formats
  localparam int REQ_BITS = 15;
  localparam int RES_BITS = 34;
  localparam int RET_BITS = 2;
  localparam int ADJ_BITS = 26;
  localparam int POOL_DEPART_BITS = 12;
  localparam int CFG_ADDR_BITS = 14;

  // descriptor fields
  localparam int DESC_EOP = 47;
  localparam int DESC_TAG_LSB = 41;
  localparam int DESC_IN_PORT_LSB = 38;
  localparam int DESC_GROUP_LSB = 36;
  localparam int DESC_OUT_PORT_LSB = 31;
  localparam int DESC_CLASS_LSB = 29;
  localparam int DESC_LEN_VALID = 28;
  localparam int DESC_LENGTH_LSB = 14;
  localparam int DESC_FLOW_LSB = 0;

  // drop reasons
  localparam logic [1:0] REASON_ADMIT = 2'd0;
  localparam logic [1:0] REASON_INGRESS = 2'd1;
  localparam logic [1:0] REASON_EGRESS = 2'd2;
  localparam logic [1:0] REASON_POOL = 2'd3;

  // register map, word addresses (byte address >> 2)
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_ING_GUARANTEE = 14'h0040;
  localparam logic [13:0] ADDR_ING_LIMIT = 14'h0044;
  localparam logic [13:0] ADDR_ING_PACKETS = 14'h0048;
  localparam logic [13:0] ADDR_EGR_LIMIT = 14'h004c;
  localparam logic [13:0] ADDR_POOL_SIZE = 14'h0050;
  localparam logic [13:0] ADDR_POOL_ALPHA = 14'h0054;
  localparam logic [13:0] ADDR_PORT_DEFAULT = 14'h0080;
  localparam logic [13:0] ADDR_POOL_OCC = 14'h00c0;
  localparam logic [13:0] ADDR_STAT = 14'h0400;
  localparam logic [31:0] ID_VALUE = 32'h41444d01;

  // reset values
  localparam int RESET_ING_GUARANTEE = 16;
  localparam int RESET_ING_LIMIT = 1024;
  localparam int RESET_ING_PACKETS = 64;
  localparam int RESET_EGR_LIMIT = 2048;
  localparam int RESET_POOL_SIZE = 8192;
  localparam int RESET_POOL_ALPHA_CODE = 4;
  localparam int RESET_PORT_DEFAULT = 1;

  // cell count of a length in bytes
  function automatic logic [CELL_BITS-1:0] cells_of(input logic [13:0] length);
    logic [14:0] rounded;
    rounded = {1'b0, length} + 15'd255;
    return rounded[14:8];
  endfunction

endpackage
