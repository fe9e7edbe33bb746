// Four-state reset testbench

`timescale 1ps/1ps

module four_state_tb;

  // Clocks
  reg core_clk = 1'b0;
  reg ahb_clk = 1'b0;

  always #588 core_clk = ~core_clk;

  initial begin
    #370;
    forever begin
      ahb_clk = 1'b1;
      #1000;
      ahb_clk = 1'b0;
      #1000;
    end
  end

  // Inputs, known from time 0
  reg core_rst_n = 1'b0;
  reg ahb_rst_n = 1'b0;
  reg [3:0] desc_valid = 4'b0;
  reg [4*48-1:0] desc_data = 0;
  reg [3:0] credit_valid = 4'b0;
  reg [4*16-1:0] credit_data = 0;
  reg [3:0] depart_valid = 4'b0;
  reg [4*16-1:0] depart_data = 0;
  reg ahb_hsel = 1'b0;
  reg [31:0] ahb_haddr = 32'b0;
  reg ahb_hwrite = 1'b0;
  reg [1:0] ahb_htrans = 2'b00;
  reg [2:0] ahb_hsize = 3'b010;
  reg [31:0] ahb_hwdata = 32'b0;
  reg scan_en = 1'b0;
  reg scan_mode = 1'b0;
  reg [6:0] scan_in = 7'b0;

  // Outputs
  wire [3:0] verdict_valid;
  wire [4*24-1:0] verdict_data;
  wire [31:0] pool_status;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire [6:0] scan_out;

  // A single slave, so HREADY follows HREADYOUT, forced to a known level
  wire ahb_hready = ahb_hreadyout !== 1'b0;

  adm_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ahb_clk       (ahb_clk),
    .ahb_rst_n     (ahb_rst_n),
    .desc0_valid   (desc_valid[0]),
    .desc0_data    (desc_data[0*48 +: 48]),
    .desc1_valid   (desc_valid[1]),
    .desc1_data    (desc_data[1*48 +: 48]),
    .desc2_valid   (desc_valid[2]),
    .desc2_data    (desc_data[2*48 +: 48]),
    .desc3_valid   (desc_valid[3]),
    .desc3_data    (desc_data[3*48 +: 48]),
    .verdict0_valid(verdict_valid[0]),
    .verdict0_data (verdict_data[0*24 +: 24]),
    .verdict1_valid(verdict_valid[1]),
    .verdict1_data (verdict_data[1*24 +: 24]),
    .verdict2_valid(verdict_valid[2]),
    .verdict2_data (verdict_data[2*24 +: 24]),
    .verdict3_valid(verdict_valid[3]),
    .verdict3_data (verdict_data[3*24 +: 24]),
    .credit0_valid (credit_valid[0]),
    .credit0_data  (credit_data[0*16 +: 16]),
    .credit1_valid (credit_valid[1]),
    .credit1_data  (credit_data[1*16 +: 16]),
    .credit2_valid (credit_valid[2]),
    .credit2_data  (credit_data[2*16 +: 16]),
    .credit3_valid (credit_valid[3]),
    .credit3_data  (credit_data[3*16 +: 16]),
    .depart0_valid (depart_valid[0]),
    .depart0_data  (depart_data[0*16 +: 16]),
    .depart1_valid (depart_valid[1]),
    .depart1_data  (depart_data[1*16 +: 16]),
    .depart2_valid (depart_valid[2]),
    .depart2_data  (depart_data[2*16 +: 16]),
    .depart3_valid (depart_valid[3]),
    .depart3_data  (depart_data[3*16 +: 16]),
    .pool_status   (pool_status),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Descriptor and release formats
  function [47:0] sop;
    input [5:0] tag;
    input [2:0] in_port;
    input [1:0] group;
    input [4:0] out_port;
    input [1:0] egress_class;
    input len_valid;
    input [13:0] length;
    input [13:0] flow;
    sop = {1'b0, tag, in_port, group, out_port, egress_class, len_valid, length, flow};
  endfunction

  function [47:0] eop;
    input [5:0] tag;
    input [13:0] length;
    input [13:0] flow;
    eop = {1'b1, tag, 3'd0, 2'd0, 5'd0, 2'd0, 1'b0, length, flow};
  endfunction

  function [15:0] credit;
    input epoch;
    input last;
    input [4:0] account;
    input [8:0] cells;
    credit = {epoch, last, account, cells};
  endfunction

  function [15:0] departure;
    input epoch;
    input [2:0] out_port;
    input [1:0] egress_class;
    input [9:0] cells;
    departure = {epoch, out_port, egress_class, cells};
  endfunction

  integer checking = 0;
  integer failures = 0;

  // Hold both resets for 10 cycles of their own clocks
  initial begin
    repeat (10) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("four_state: core_rst_n released at %0t ps", $time);
    repeat (3) @(posedge core_clk);
    checking = 1;
    $display("four_state: checking outputs from %0t ps", $time);
  end

  initial begin
    repeat (10) @(posedge ahb_clk);
    @(negedge ahb_clk);
    ahb_rst_n = 1'b1;
    $display("four_state: ahb_rst_n released at %0t ps", $time);
  end

  // Check the core outputs in the middle of every core cycle
  integer index;
  integer verdicts = 0;
  reg epoch = 1'b0;

  always @(negedge core_clk) begin
    if (checking) begin
      for (index = 0; index < 4; index = index + 1) begin
        if (^verdict_valid[index] === 1'bx) begin
          report_unknown("verdict_valid", index);
        end else if (verdict_valid[index]) begin
          verdicts = verdicts + 1;
          epoch = verdict_data[index*24 + 23] === 1'b1;
          if (^verdict_data[index*24 +: 24] === 1'bx) begin
            report_unknown("verdict_data", index);
          end
        end
      end
      if (^pool_status === 1'bx) begin
        report_unknown("pool_status", -1);
      end
    end
  end

  // Check the AHB outputs in the middle of every AHB cycle
  always @(negedge ahb_clk) begin
    if (checking) begin
      if (^ahb_hreadyout === 1'bx) begin
        report_unknown("ahb_hreadyout", -1);
      end
      if (^ahb_hresp === 1'bx) begin
        report_unknown("ahb_hresp", -1);
      end
    end
  end

  // Count every unknown and print the first few
  task report_unknown;
    input [8*16-1:0] name;
    input integer index;
    begin
      failures = failures + 1;
      if (failures <= 10 && index >= 0) begin
        $display("four_state: ERROR %0s of pipe %0d unknown at %0t ps", name, index, $time);
      end else if (failures <= 10) begin
        $display("four_state: ERROR %0s unknown at %0t ps", name, $time);
      end
    end
  endtask

  // Run one AHB transfer and wait for its data phase to end
  integer reads_done = 0;

  task ahb_transfer;
    input write;
    input [31:0] address;
    input [31:0] data;
    integer waits;
    begin
      @(negedge ahb_clk);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = address;
      ahb_hwrite = write;
      while (ahb_hready !== 1'b1) begin
        @(negedge ahb_clk);
      end

      @(negedge ahb_clk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = write ? data : 32'b0;
      waits = 0;
      while (ahb_hreadyout !== 1'b1 && waits < 200) begin
        waits = waits + 1;
        @(negedge ahb_clk);
      end

      if (waits == 200) begin
        $display("four_state: ERROR AHB transfer to 0x%h never completed", address);
        failures = failures + 1;
      end else if (write) begin
        $display("four_state: AHB write 0x%h = 0x%h, %0d wait states, hresp %b", address, data, waits, ahb_hresp);
      end else begin
        $display("four_state: AHB read 0x%h = 0x%h, %0d wait states, hresp %b", address, ahb_hrdata, waits, ahb_hresp);
        reads_done = reads_done + 1;
        if (^ahb_hrdata === 1'bx) begin
          report_unknown("ahb_hrdata", -1);
        end
      end
      @(posedge ahb_clk);
    end
  endtask

  // Traffic, releases, configuration, then idle
  integer step;
  integer pipe;
  integer descriptors = 0;

  initial begin
    wait (checking);
    repeat (4) @(negedge core_clk);

    // Send six SOPs on every pipe, then their EOPs
    $display("four_state: SOP and EOP burst on all pipes");
    for (step = 0; step < 12; step = step + 1) begin
      @(negedge core_clk);
      for (pipe = 0; pipe < 4; pipe = pipe + 1) begin
        if (step < 6) begin
          desc_data[pipe*48 +: 48] = sop(step, step, pipe, 8 * ((pipe + step) % 4) + step, step % 4,
                                         step % 2, 100 + 300 * step, 1000 * pipe + 37 * step);
        end else begin
          desc_data[pipe*48 +: 48] = eop(step - 6, 200 + 250 * step, 1000 * pipe + 37 * (step - 6));
        end
      end
      desc_valid = 4'b1111;
      descriptors = descriptors + 4;
    end
    @(negedge core_clk);
    desc_valid = 4'b0000;
    desc_data = 0;

    // Return some cells through credits and departures
    repeat (20) @(negedge core_clk);
    $display("four_state: credits and departures with epoch %b", epoch);
    for (step = 0; step < 3; step = step + 1) begin
      for (pipe = 0; pipe < 4; pipe = pipe + 1) begin
        credit_data[pipe*16 +: 16] = credit(epoch, step == 2, {step[2:0], pipe[1:0]}, 1);
        depart_data[pipe*16 +: 16] = departure(epoch, step, step, 1);
      end
      credit_valid = 4'b1111;
      depart_valid = 4'b1111;
      @(negedge core_clk);
    end
    credit_valid = 4'b0000;
    depart_valid = 4'b0000;
    credit_data = 0;
    depart_data = 0;
  end

  // Configuration accesses once the bridge is out of reset
  initial begin
    wait (checking);
    repeat (30) @(posedge ahb_clk);
    ahb_transfer(1'b1, 32'h0000_0100, 32'h0000_0014);
    ahb_transfer(1'b0, 32'h0000_0100, 32'b0);
    ahb_transfer(1'b0, 32'h0000_0300, 32'b0);
  end

  // Idle, then report
  initial begin
    wait (checking);
    repeat (150) @(posedge core_clk);
    $display("four_state: %0d descriptors, %0d verdicts, %0d reads, %0d unknowns",
             descriptors, verdicts, reads_done, failures);
    if (verdicts != descriptors) begin
      $display("four_state: ERROR expected one verdict for each descriptor");
      failures = failures + 1;
    end
    if (reads_done != 2) begin
      $display("four_state: ERROR expected two completed reads");
      failures = failures + 1;
    end
    if (failures == 0) begin
      $display("four_state: PASS");
    end else begin
      $display("four_state: FAIL");
    end
    $finish(0);
  end

endmodule
