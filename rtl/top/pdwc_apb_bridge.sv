// ---------------------------------------------------------------------------
// pdwc_apb_bridge.sv    APB slave and request half of the crossing
// ---------------------------------------------------------------------------

module pdwc_apb_bridge (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        link_rst_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // crossing to the core registers
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [30:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,

  // interrupt
  input  logic        irq_level,
  output logic        irq
);

  // ===========================================================================
  // Port registers
  // ===========================================================================

  logic        select;
  logic        enable;
  logic        enable_seen;
  logic        write;
  logic [11:0] address;
  logic [30:0] write_data;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      select      <= 1'b0;
      enable      <= 1'b0;
      enable_seen <= 1'b0;
    end else begin
      select      <= apb_psel;
      enable      <= apb_penable;
      enable_seen <= enable;
    end
  end

  always_ff @(posedge apb_pclk) begin
    write      <= apb_pwrite;
    address    <= apb_paddr;
    write_data <= apb_pwdata[30:0];
  end

  // ===========================================================================
  // Access sequence
  // ===========================================================================

  // An access starts on the rising edge of PENABLE. The request is a level
  // held until the acknowledge is seen, then both return to zero before the
  // next request. The address and data registers hold still meanwhile, since
  // the master keeps them until PREADY.
  logic       acknowledge_sync;
  logic       start;
  logic       pending;
  logic       requested;
  logic [1:0] wait_count;

  pdwc_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (apb_pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  assign start = select && enable && !enable_seen && !pending;

  // While the core is in reset the link is held in reset. An access that
  // finds it so waits two cycles for a release that its synchronizer has not
  // shown yet, then ends with an error, as does an access whose request the
  // reset cut off.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      pending     <= 1'b0;
      requested   <= 1'b0;
      wait_count  <= 2'd0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      if (start) begin
        pending    <= 1'b1;
        requested  <= 1'b0;
        wait_count <= 2'd0;
      end else if (pending) begin
        if (!link_rst_n) begin
          wait_count <= wait_count + 2'd1;
          if (requested || wait_count == 2'd2) begin
            pending     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end else if (request && acknowledge_sync) begin
          pending     <= 1'b0;
          apb_pready  <= 1'b1;
          apb_pslverr <= response_error;
        end else if (!request && !acknowledge_sync) begin
          requested <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (!link_rst_n) begin
      request <= 1'b0;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
    end else if (pending && !request && !acknowledge_sync && !requested && !start) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (pending && link_rst_n && request && acknowledge_sync) begin
      apb_prdata <= response_data;
    end else if (start) begin
      apb_prdata <= 32'd0;
    end
  end

  assign request_write   = write;
  assign request_address = address;
  assign request_data    = write_data;

  // ===========================================================================
  // Interrupt
  // ===========================================================================

  pdwc_sync #(
    .WIDTH (1)
  ) u_irq_sync (
    .clk      (apb_pclk),
    .data_in  (irq_level),
    .data_out (irq)
  );

endmodule
