// AHB-Lite slave and bridge, AHB side

module adm_ahb_slave
  import adm_pkg::*;
(
  input  logic                       ahb_clk,
  input  logic                       ahb_rst_n,
  input  logic                       ahb_hsel,
  input  logic [31:0]                ahb_haddr,
  input  logic                       ahb_hwrite,
  input  logic [1:0]                 ahb_htrans,
  input  logic [2:0]                 ahb_hsize,
  input  logic [31:0]                ahb_hwdata,
  input  logic                       ahb_hready,
  output logic                       ahb_hreadyout,
  output logic [31:0]                ahb_hrdata,
  output logic                       ahb_hresp,

  // core side
  output logic                       ahb_reset_level,
  output logic                       restart_request,
  input  logic                       restart_ack,
  output logic                       request,
  output logic [CFG_ADDR_BITS-1:0]   request_addr,
  output logic                       request_write,
  output logic [31:0]                request_wdata,
  input  logic                       core_ack,
  input  logic [31:0]                core_read_data,
  input  logic                       core_flag,
  output logic                       flag_ack
);

  typedef enum logic [2:0] {
    IDLE,
    READ_ID,
    CORE_WAIT,
    CORE_BUSY,
    CORE_DONE,
    ERROR_FIRST,
    ERROR_SECOND
  } phase_t;

  logic reset;

  assign reset = ~ahb_rst_n;

  // Register the reset for the core side
  always_ff @(posedge ahb_clk) begin
    ahb_reset_level <= reset;
  end

  // Synchronize the core levels
  logic restart_ack_seen;
  logic ack_seen;
  logic flag_seen;

  adm_sync #(.WIDTH(3)) u_sync (
    .clk(ahb_clk),
    .d  ({restart_ack, core_ack, core_flag}),
    .q  ({restart_ack_seen, ack_seen, flag_seen})
  );

  // Decode the address phase
  logic [CFG_ADDR_BITS-1:0] word;
  logic                     in_range;
  logic                     read_only;
  logic                     writable;
  logic                     refused;
  logic                     accept;

  assign word = ahb_haddr[CFG_ADDR_BITS+1:2];
  assign in_range = (ahb_haddr[31:CFG_ADDR_BITS+2] == '0) & (ahb_haddr[1:0] == 2'b00);
  assign read_only = (word == ADDR_ID)
      | (word[CFG_ADDR_BITS-1:2] == ADDR_POOL_OCC[CFG_ADDR_BITS-1:2])
      | (word[CFG_ADDR_BITS-1:10] == ADDR_STAT[CFG_ADDR_BITS-1:10]);
  assign writable = ((word >= ADDR_ING_GUARANTEE) & (word <= ADDR_POOL_ALPHA))
      | (word[CFG_ADDR_BITS-1:5] == ADDR_PORT_DEFAULT[CFG_ADDR_BITS-1:5]);
  assign refused = ~in_range | (ahb_hsize != 3'b010) | ~(read_only | writable) | (ahb_hwrite & read_only);
  assign accept = ahb_hsel & ahb_hready & ahb_htrans[1];

  // Treat SEQ as NONSEQ and BUSY as IDLE
  logic htrans_unused;

  assign htrans_unused = ahb_htrans[0];

  // Restart the core side after an AHB reset with a full handshake that
  // starts from a low acknowledge. The core side holds its half of the
  // bridge in reset while it sees the request, so once the handshake is
  // over no acknowledge of an access from before the reset can arrive.
  logic restart_busy;
  logic restart_dropped;

  always_ff @(posedge ahb_clk) begin
    if (reset) begin
      restart_busy <= 1'b1;
      restart_request <= 1'b0;
      restart_dropped <= 1'b0;
    end else if (restart_busy) begin
      if (~restart_request & ~restart_dropped & ~restart_ack_seen) begin
        restart_request <= 1'b1;
      end
      if (restart_request & restart_ack_seen) begin
        restart_request <= 1'b0;
        restart_dropped <= 1'b1;
      end
      if (restart_dropped & ~restart_ack_seen) begin
        restart_busy <= 1'b0;
      end
    end
  end

  // Acknowledge the core reset flag
  always_ff @(posedge ahb_clk) begin
    if (reset) begin
      flag_ack <= 1'b0;
    end else begin
      flag_ack <= flag_seen;
    end
  end

  // Refuse core accesses while the core is in reset, hold them while the
  // bridge restarts or the previous acknowledge is still up
  logic core_free;

  assign core_free = ~restart_busy & ~flag_seen & ~ack_seen;

  // Step through the data phase
  phase_t                   phase;
  logic [CFG_ADDR_BITS-1:0] access_addr;
  logic                     access_write;

  always_ff @(posedge ahb_clk) begin
    if (reset) begin
      phase <= IDLE;
      request <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (phase)
        CORE_WAIT: begin
          if (flag_seen) begin
            phase <= ERROR_FIRST;
          end else if (core_free) begin
            request <= 1'b1;
            phase <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (flag_seen) begin
            request <= 1'b0;
            phase <= ERROR_FIRST;
          end else if (ack_seen) begin
            request <= 1'b0;
            ahb_hrdata <= core_read_data;
            phase <= CORE_DONE;
          end
        end
        ERROR_FIRST: begin
          phase <= ERROR_SECOND;
        end
        default: begin
          if (~accept) begin
            phase <= IDLE;
          end else if (refused) begin
            phase <= ERROR_FIRST;
          end else if (word == ADDR_ID) begin
            ahb_hrdata <= ID_VALUE;
            phase <= READ_ID;
          end else begin
            phase <= CORE_WAIT;
          end
        end
      endcase
    end
  end

  // Keep the address phase for the core access
  always_ff @(posedge ahb_clk) begin
    if (accept & ahb_hreadyout) begin
      access_addr <= word;
      access_write <= ahb_hwrite;
    end
  end

  // Load the request bus when the request rises and hold it until the next
  always_ff @(posedge ahb_clk) begin
    if ((phase == CORE_WAIT) & core_free) begin
      request_addr <= access_addr;
      request_write <= access_write;
      request_wdata <= ahb_hwdata;
    end
  end

  assign ahb_hreadyout = (phase != CORE_WAIT) & (phase != CORE_BUSY) & (phase != ERROR_FIRST);
  assign ahb_hresp = (phase == ERROR_FIRST) | (phase == ERROR_SECOND);

endmodule
