// ---------------------------------------------------------------------------
// pdwc_tb_if.sv    Port bundle of pdwc for the testbench classes
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

interface pdwc_tb_if (
  input logic clk,
  input logic apb_pclk
);

  logic         rst_n;
  logic         host_valid;
  logic         host_ready;
  logic [511:0] host_data;
  logic [63:0]  host_meta;
  logic         rd_valid;
  logic         rd_ready;
  logic [511:0] rd_data;
  logic [31:0]  rd_meta;
  logic         wr_valid;
  logic         wr_ready;
  logic [511:0] wr_data;
  logic [63:0]  wr_meta;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;

endinterface
