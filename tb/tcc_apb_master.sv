// APB register master

`timescale 1ns/1ps

module tcc_apb_master
  import tcc_model_pkg::*;
(
  input  logic apb_pclk,
  input  logic apb_presetn,
  output logic apb_psel,
  output logic apb_penable,
  output logic apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic apb_pready,
  input  logic apb_pslverr
);

  int hang_limit = 200;

  longint apb_cycle = 0;
  longint reset_low_cycles = 0;
  int max_wait = 0;
  bit busy = 0;
  longint transfer_start_cycle = 0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // cycle count and the ready rule during reset
  always @(posedge apb_pclk) apb_cycle <= apb_cycle + 1;

  always @(negedge apb_pclk) begin
    if (!apb_presetn) begin
      reset_low_cycles++;
      if (reset_low_cycles > 1 && apb_pready !== 1'b0) begin
        report_error($sformatf("apb_pready is %b during APB reset", apb_pready));
      end
    end else begin
      reset_low_cycles = 0;
    end
  end

  // Run one transfer. Signals change at the falling edge, half a cycle
  // clear of the slave's sampling edge. The transfer ends early, with
  // completed clear, when the APB reset is asserted, because the master is
  // reset with the slave.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit slverr, output int wait_cycles,
                          output bit completed);
    rdata = '0;
    slverr = 0;
    wait_cycles = 0;
    completed = 0;
    busy = 1;
    @(negedge apb_pclk);
    transfer_start_cycle = apb_cycle;
    if (!apb_presetn) begin
      abandon();
      return;
    end

    // setup phase
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'h0;

    // access phase until ready
    @(negedge apb_pclk);
    if (!apb_presetn) begin
      abandon();
      return;
    end
    apb_penable = 1'b1;
    forever begin
      #0.01;
      if (!apb_presetn) begin
        abandon();
        return;
      end
      if (apb_pready === 1'b1) break;
      if (apb_pready !== 1'b0) report_error($sformatf("apb_pready is %b", apb_pready));
      wait_cycles++;
      if (wait_cycles > hang_limit) begin
        report_error($sformatf("APB access to 0x%03h never completes", address));
        abandon();
        return;
      end
      @(negedge apb_pclk);
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata))) begin
      report_error($sformatf("APB access to 0x%03h completes with unknown data %h or error %b",
                             address, apb_prdata, apb_pslverr));
    end
    if (wait_cycles > max_wait) max_wait = wait_cycles;

    // back to idle after the completing edge
    @(posedge apb_pclk);
    completed = apb_presetn;
    @(negedge apb_pclk);
    abandon();
  endtask

  task automatic abandon();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    busy = 0;
  endtask

endmodule
