// ---------------------------------------------------------------------------
// pdwc_tb.sv    Self-checking top-level testbench of pdwc
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module pdwc_tb;

  import pdwc_tb_common_pkg::*;
  import pdwc_tb_model_pkg::*;
  import pdwc_tb_port_pkg::*;
  import pdwc_tb_test_pkg::*;

  localparam real APB_PERIOD_NS = 10.0;

  logic         clk;
  logic         apb_pclk;
  real          period_ns;
  logic         host_ready;
  logic         rd_ready;
  logic         wr_valid;
  logic [511:0] wr_data;
  logic [63:0]  wr_meta;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [39:0]  scan_out;

  pdwc_tb_if bus (
    .clk      (clk),
    .apb_pclk (apb_pclk)
  );

  pdwc dut (
    .clk         (clk),
    .rst_n       (bus.rst_n),
    .host_valid  (bus.host_valid),
    .host_ready  (host_ready),
    .host_data   (bus.host_data),
    .host_meta   (bus.host_meta),
    .rd_valid    (bus.rd_valid),
    .rd_ready    (rd_ready),
    .rd_data     (bus.rd_data),
    .rd_meta     (bus.rd_meta),
    .wr_valid    (wr_valid),
    .wr_ready    (bus.wr_ready),
    .wr_data     (wr_data),
    .wr_meta     (wr_meta),
    .apb_pclk    (apb_pclk),
    .apb_presetn (bus.apb_presetn),
    .apb_psel    (bus.apb_psel),
    .apb_penable (bus.apb_penable),
    .apb_pwrite  (bus.apb_pwrite),
    .apb_paddr   (bus.apb_paddr),
    .apb_pwdata  (bus.apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (40'd0),
    .scan_out    (scan_out)
  );

  // Outputs reach the classes as copies taken at the falling edge. One of
  // the simulators wakes a virtual interface member on every write, so a
  // design output wired to one never settles. Inputs change only at rising
  // edges, so the copy equals the value seen at the next rising edge.
  function automatic void copy_core_outputs();
    bus.host_ready = host_ready;
    bus.rd_ready   = rd_ready;
    bus.wr_valid   = wr_valid;
    bus.wr_data    = wr_data;
    bus.wr_meta    = wr_meta;
  endfunction

  always @(negedge clk)
    copy_core_outputs();

  // A core reset may fall after the falling edge. The outputs are copied
  // again 1 ps later, so that a ready output that moves with the pin is
  // seen as it is at the next rising edge.
  always @(negedge bus.rst_n) begin
    #0.001;
    copy_core_outputs();
  end

  always @(negedge apb_pclk) begin
    bus.apb_prdata  = apb_prdata;
    bus.apb_pready  = apb_pready;
    bus.apb_pslverr = apb_pslverr;
    bus.irq         = irq;
  end

  // =========================================================================
  // Ready outputs change only right after a rising edge of clk
  // =========================================================================

  realtime clk_rise_time = -1.0;
  logic    host_ready_seen;
  logic    rd_ready_seen;

  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(host_ready or rd_ready) begin
    if (clk_rise_time >= 0.0 && $realtime != clk_rise_time) begin
      if (host_ready !== host_ready_seen)
        score.fail($sformatf("host_ready went to %b %.3f ns after a rising edge of clk, between two edges (%s)",
                             host_ready, $realtime - clk_rise_time, score.phase_name));
      if (rd_ready !== rd_ready_seen)
        score.fail($sformatf("rd_ready went to %b %.3f ns after a rising edge of clk, between two edges (%s)",
                             rd_ready, $realtime - clk_rise_time, score.phase_name));
    end
    host_ready_seen = host_ready;
    rd_ready_seen   = rd_ready;
  end

  // =========================================================================
  // Clocks
  // =========================================================================

  initial begin
    int period_ps;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    #1;
    forever begin
      #((period_ps / 2) / 1000.0);
      clk = 1'b1;
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin
    apb_pclk = 1'b0;
    #3.3;
    forever begin
      #(APB_PERIOD_NS / 2.0);
      apb_pclk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_pclk = 1'b0;
    end
  end

  // =========================================================================
  // Run
  // =========================================================================

  initial begin
    pdwc_tb_host_driver host;
    pdwc_tb_controller  ctrl;
    pdwc_tb_apb_master  apb;
    pdwc_tb_monitor     mon;
    pdwc_tb_test        test;
    string              test_name;
    int                 seed;
    real                period;

    bus.rst_n       = 1'b1;
    bus.apb_presetn = 1'b1;
    bus.host_valid  = 1'b0;
    bus.host_data   = '0;
    bus.host_meta   = '0;
    bus.rd_valid    = 1'b0;
    bus.rd_data     = '0;
    bus.rd_meta     = '0;
    bus.wr_ready    = 1'b1;
    bus.apb_psel    = 1'b0;
    bus.apb_penable = 1'b0;
    bus.apb_pwrite  = 1'b0;
    bus.apb_paddr   = '0;
    bus.apb_pwdata  = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.833;
    void'($urandom(seed));
    $display("INFO test %s seed %0d period %.3f ns", test_name, seed, period);

    score = new();
    host  = new(bus);
    ctrl  = new(bus);
    apb   = new(bus);
    mon   = new(bus, host, ctrl);
    test  = new(bus, host, ctrl, apb, mon, period, test_name);
    fork
      host.run();
      ctrl.run();
      mon.run();
    join_none

    test.run();

    if (score.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", score.errors);
    $finish;
  end

endmodule
