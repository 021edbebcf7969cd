// APB requester of the acq_core testbench
`timescale 1ns/1ps

module acq_tb_apb
  import acq_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // A transfer that waits this long on pready is reported as a hang.
  int timeout_cycles = 400;

  int transfer_count = 0;

  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
  end

  // No transfer is accepted in reset, and pready comes only in an access phase, once
  always @(posedge pclk) begin
    if (presetn !== 1'b1 && psel === 1'b1 && penable === 1'b1) begin
      check(pready !== 1'b1, "apb_pready high while presetn is asserted");
    end
    if (presetn === 1'b1 && !(psel === 1'b1 && penable === 1'b1)) begin
      check(pready !== 1'b1, "apb_pready high outside an access phase");
    end
  end

  // Transfers are served one at a time by the process below, so that every caller shares one copy of
  // the protocol. With start_now set, the setup phase is driven at once instead of after the next edge,
  // so that an access can start in the very first cycle after a reset. A presetn assertion during the
  // transfer holds the request until presetn is released and ends it with done low.
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  bit request_now;
  logic [31:0] answer_data;
  bit answer_error;
  bit answer_done;
  real answer_ns = 0.0;
  int issued = 0;
  int served = 0;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                        input bit start_now, output logic [31:0] read_data, output bit error,
                        output bit done);
    request_write = write;
    request_address = address;
    request_data = write_data;
    request_now = start_now;
    issued++;
    wait (served == issued);
    read_data = answer_data;
    error = answer_error;
    done = answer_done;
  endtask

  // Requester outputs change DRIVE_DELAY after the pclk edge, so that every simulator sees them
  // settled at the next edge whatever order it runs its processes in.
  localparam real DRIVE_DELAY = 1.0;

  initial begin
    int waits;
    bit reset_seen;
    forever begin
      wait (issued != served);
      if (!request_now) begin
        @(posedge pclk);
        #(DRIVE_DELAY);
      end
      paddr = request_address;
      pwrite = request_write;
      pwdata = request_write ? request_data : 32'h0;
      psel = 1'b1;
      penable = 1'b0;
      reset_seen = 1'b0;
      @(posedge pclk or negedge presetn);
      if (presetn === 1'b1) begin
        #(DRIVE_DELAY);
      end
      reset_seen = (presetn !== 1'b1);
      if (!reset_seen) begin
        penable = 1'b1;
      end

      waits = 0;
      answer_done = 1'b0;
      answer_error = 1'b0;
      answer_data = 'x;
      while (!reset_seen) begin
        @(posedge pclk or negedge presetn);
        if (presetn !== 1'b1) begin
          reset_seen = 1'b1;
          break;
        end
        if (pready === 1'b1) begin
          answer_ns = $realtime;
          answer_data = prdata;
          answer_error = (pslverr === 1'b1);
          answer_done = 1'b1;
          break;
        end
        waits++;
        if (waits >= timeout_cycles) begin
          fail($sformatf("APB %s of 0x%03h gets no pready in %0d pclk cycles", request_write ? "write" : "read",
                         request_address, waits));
          break;
        end
      end

      // The idle bus returns at once after a reset, so that the next access can start in the first cycle
      if (reset_seen) begin
        wait (presetn === 1'b1);
      end else begin
        #(DRIVE_DELAY);
      end
      psel = 1'b0;
      penable = 1'b0;
      transfer_count++;
      served++;
    end
  end

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit done;
    access(1'b1, address, data, 1'b0, unused, error, done);
    check(done, $sformatf("APB write of 0x%03h did not complete", address));
    check(!error, $sformatf("APB write of 0x%03h answered with pslverr", address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit done;
    access(1'b0, address, 32'h0, 1'b0, data, error, done);
    check(done, $sformatf("APB read of 0x%03h did not complete", address));
    check(!error, $sformatf("APB read of 0x%03h answered with pslverr", address));
    check(!$isunknown(data), $sformatf("APB read of 0x%03h returns unknown bits", address));
  endtask

endmodule
