// ---------------------------------------------------------------------------
// pdwc_xcheck_tb.sv    Known control outputs after reset
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module pdwc_xcheck_tb;

  localparam real CORE_PERIOD_NS = 0.833;
  localparam real APB_PERIOD_NS  = 10.0;
  localparam int  RESET_CYCLES   = 8;
  localparam int  SETTLE_CYCLES  = 4;
  localparam int  CLEAR_CYCLES   = 2200;

  localparam logic [11:0] ADDRESS_ID     = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL   = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_NONE   = 12'h0FC;

  logic         clk;
  logic         apb_pclk;
  logic         rst_n;
  logic         apb_presetn;
  logic         host_ready;
  logic         rd_ready;
  logic         wr_valid;
  logic [511:0] wr_data;
  logic [63:0]  wr_meta;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [39:0]  scan_out;

  logic         checking;
  int           core_cycles;
  int           apb_cycles;
  string        names [7];
  int           unknown_cycles [7];

  // Data inputs stay unknown, so that no control output may depend on data
  // while its valid is low.
  pdwc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .host_valid  (1'b0),
    .host_ready  (host_ready),
    .host_data   ({512{1'bx}}),
    .host_meta   ({64{1'bx}}),
    .rd_valid    (1'b0),
    .rd_ready    (rd_ready),
    .rd_data     ({512{1'bx}}),
    .rd_meta     ({32{1'bx}}),
    .wr_valid    (wr_valid),
    .wr_ready    (1'b1),
    .wr_data     (wr_data),
    .wr_meta     (wr_meta),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (40'd0),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Clocks
  // =========================================================================

  initial begin
    clk = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    apb_pclk = 1'b0;
    #3.3;
    forever begin
      #(APB_PERIOD_NS / 2.0);
      apb_pclk = ~apb_pclk;
    end
  end

  // =========================================================================
  // Checks
  // =========================================================================

  // Outputs are sampled at the falling edge of their own clock.  The first
  // unknown value of each output is reported.  The kind in wr_meta is a
  // datapath field that wr_valid qualifies, so it is judged only with it.
  task automatic sample(input int index, input logic [1:0] value);
    if ($isunknown(value)) begin
      if (unknown_cycles[index] == 0)
        $error("%s is unknown at %.3f ns", names[index], $realtime);
      unknown_cycles[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      core_cycles++;
      sample(0, {1'b0, host_ready});
      sample(1, {1'b0, rd_ready});
      sample(2, {1'b0, wr_valid});
      if (wr_valid === 1'b1)
        sample(3, wr_meta[1:0]);
    end
  end

  always @(negedge apb_pclk) begin
    if (checking) begin
      apb_cycles++;
      sample(4, {1'b0, apb_pready});
      sample(5, {1'b0, apb_pslverr});
      sample(6, {1'b0, irq});
    end
  end

  // =========================================================================
  // APB access
  // =========================================================================

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(posedge apb_pclk);
    apb_psel    <= 1'b1;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge apb_pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 64);
    if (apb_pready !== 1'b1)
      $error("APB access to 0x%03h was not completed", address);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  initial begin
    int unknowns;

    names       = '{"host_ready", "rd_ready", "wr_valid", "wr_meta kind with wr_valid", "apb_pready", "apb_pslverr", "irq"};
    checking    = 1'b0;
    core_cycles = 0;
    apb_cycles  = 0;
    foreach (unknown_cycles[index])
      unknown_cycles[index] = 0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;

    // Both resets are asserted from the start, and checks begin once they
    // have acted
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge apb_pclk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge apb_pclk);
    apb_presetn = 1'b1;
    @(posedge clk);
    rst_n = 1'b1;

    // Index clear, host enable and a few reads, one of them refused
    repeat (CLEAR_CYCLES) @(posedge clk);
    apb_access(1'b1, ADDRESS_CTRL, 32'h1);
    apb_access(1'b0, ADDRESS_ID, '0);
    apb_access(1'b0, ADDRESS_STATUS, '0);
    apb_access(1'b0, ADDRESS_NONE, '0);
    repeat (64) @(posedge clk);

    if (rd_ready !== 1'b1 || host_ready !== 1'b1)
      $error("ports not ready after the index clear: rd_ready %b host_ready %b", rd_ready, host_ready);
    $display("checked %0d core and %0d APB cycles", core_cycles, apb_cycles);
    unknowns = 0;
    foreach (names[index]) begin
      $display("  %s unknown in %0d cycles", names[index], unknown_cycles[index]);
      unknowns += unknown_cycles[index];
    end
    if (unknowns == 0 && rd_ready === 1'b1 && host_ready === 1'b1)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    #100us;
    $error("watchdog: the run did not end");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
