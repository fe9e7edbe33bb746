// AHB bridge, core side

module adm_bridge_core
  import adm_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             core_reset,
  input  logic                             core_reset_any,
  input  logic                             ahb_reset,

  // AHB side
  input  logic                             restart_request,
  output logic                             restart_ack,
  input  logic                             request,
  input  logic [CFG_ADDR_BITS-1:0]         request_addr,
  input  logic                             request_write,
  input  logic [31:0]                      request_wdata,
  output logic                             ack,
  output logic [31:0]                      read_data,
  output logic                             flag,
  input  logic                             flag_ack,

  // partitions, pipes 0 to 3 then the pool
  output logic [PIPES:0]                   cfg_valid,
  output logic                             cfg_write,
  output logic [CFG_ADDR_BITS-1:0]         cfg_addr,
  output logic [31:0]                      cfg_wdata,
  output logic                             cfg_abort,
  input  logic [PIPES:0]                   cfg_rvalid,
  input  logic [PIPES:0][31:0]             cfg_rdata
);

  localparam int POOL = PIPES;
  localparam int WRITE_WAIT_CYCLES = 4;

  typedef enum logic [1:0] {
    IDLE,
    WRITE_WAIT,
    READ_WAIT,
    DONE
  } state_t;

  // Synchronize the AHB levels
  logic restart_seen;
  logic request_seen;
  logic flag_ack_seen;

  adm_sync #(.WIDTH(3)) u_sync (
    .clk(core_clk),
    .d  ({restart_request, request, flag_ack}),
    .q  ({restart_seen, request_seen, flag_ack_seen})
  );

  // Answer the restart request, whatever the core reset does
  logic bridge_reset;

  assign bridge_reset = core_reset | ahb_reset | restart_seen;

  always_ff @(posedge core_clk) begin
    restart_ack <= restart_seen;
    cfg_abort <= ahb_reset | restart_seen;
  end

  // Raise the flag on a core reset and drop it only once the AHB side has
  // acknowledged it with its request low. A reset during the tail of the
  // previous handshake waits as pending, so the AHB side never misses a flag.
  // An AHB reset holds the acknowledge low and leaves no access to refuse,
  // so it stands for the acknowledge: a flag whose core reset is over drops
  // during the AHB reset and is not up when the AHB side leaves it.
  logic flag_raise;
  logic flag_lower;
  logic pending;

  assign flag_raise = (core_reset_any | pending) & ~flag_ack_seen;
  assign flag_lower = flag & (flag_ack_seen | ahb_reset) & ~request_seen & ~core_reset_any;

  always_ff @(posedge core_clk) begin
    if (flag_raise) begin
      flag <= 1'b1;
    end else if (flag_lower) begin
      flag <= 1'b0;
    end

    if (flag_raise) begin
      pending <= 1'b0;
    end else if (core_reset_any & ~flag) begin
      pending <= 1'b1;
    end
  end

  // Decode the target partitions
  logic             broadcast;
  logic             port_default;
  logic [2:0]       port_pipe;
  logic [PIPES:0]   write_target;
  logic [PIPES:0]   read_target;

  assign broadcast = request_addr[CFG_ADDR_BITS-1:4] == ADDR_ING_GUARANTEE[CFG_ADDR_BITS-1:4];
  assign port_default = request_addr[CFG_ADDR_BITS-1:5] == ADDR_PORT_DEFAULT[CFG_ADDR_BITS-1:5];
  assign port_pipe = {1'b0, request_addr[4:3]};

  always_comb begin
    read_target = '0;
    if (broadcast) begin
      read_target[0] = 1'b1;
    end else if (port_default) begin
      read_target[port_pipe] = 1'b1;
    end else begin
      read_target[POOL] = 1'b1;
    end
  end

  assign write_target = broadcast ? {1'b0, {PIPES{1'b1}}} : read_target;

  // Run one access at a time
  state_t         state;
  logic           launch;
  logic [2:0]     wait_count;
  logic [PIPES:0] read_select;
  logic           read_hit;
  logic [31:0]    read_selected;

  assign launch = (state == IDLE) & request_seen & ~flag & ~pending & ~core_reset_any;
  assign read_hit = |(cfg_rvalid & read_select);

  always_comb begin
    read_selected = '0;
    for (int part = 0; part <= PIPES; part++) begin
      read_selected = read_selected | (cfg_rdata[part] & {32{read_select[part]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (bridge_reset) begin
      state <= IDLE;
      ack <= 1'b0;
      cfg_valid <= '0;
    end else begin
      cfg_valid <= '0;
      case (state)
        IDLE: begin
          if (launch) begin
            if (request_write) begin
              cfg_valid <= write_target;
              state <= WRITE_WAIT;
            end else begin
              cfg_valid <= read_target;
              state <= READ_WAIT;
            end
          end
        end
        WRITE_WAIT: begin
          if (wait_count == 3'd1) begin
            ack <= 1'b1;
            state <= DONE;
          end
        end
        READ_WAIT: begin
          if (read_hit) begin
            ack <= 1'b1;
            state <= DONE;
          end
        end
        DONE: begin
          if (~request_seen) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Capture the held request only at launch, when it is stable
  always_ff @(posedge core_clk) begin
    if (launch) begin
      cfg_write <= request_write;
      cfg_addr <= request_addr;
      cfg_wdata <= request_wdata;
      read_select <= read_target;
      wait_count <= 3'(WRITE_WAIT_CYCLES);
    end else if (state == WRITE_WAIT) begin
      wait_count <= wait_count - 3'd1;
    end

    if ((state == READ_WAIT) & read_hit) begin
      read_data <= read_selected;
    end
  end

endmodule
