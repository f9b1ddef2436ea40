`timescale 1ns/1ps
module dg_ahb_host
  import dg_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int WAIT_LIMIT = 2000;        // hclk cycles in one data phase

  // Outputs change 1 ns after the clock edge like flip-flop outputs, because a change at the
  // edge itself races with the design's flip-flops in some simulators.
  localparam real DRIVE_DELAY = 1.0;

  int unsigned random_state;
  int          reset_cycles;               // hclk edges seen with hresetn low

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    hwdata = '0;
    random_state = random_seed(1, 7);
    reset_cycles = 0;
  end

  // BUS CHECKS
  // HREADYOUT must be high while the slave is in reset, so that the fabric is never held.
  always @(posedge hclk) begin
    if (!hresetn) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= 1 && !hreadyout)
        fail("ahb: HREADYOUT low during hresetn");
    end else begin
      reset_cycles <= 0;
    end
  end

  task automatic go_idle();
    hsel = 1'b0;
    htrans = IDLE;
    haddr = 12'(random_next(random_state));
    hwrite = 1'(random_next(random_state));
    hburst = 3'(random_next(random_state));
    hprot = 4'(random_next(random_state));
  endtask

  // TRANSFER
  // One server process runs every transfer, and the bench only posts requests to it, because
  // the simulator copies a task with timing into each place that calls it.
  int          posted;
  int          served;
  bit          request_next_edge;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [2:0]  request_size;
  logic [31:0] response_data;
  bit          response_error;
  bit          response_aborted;

  task automatic post(input bit next_edge, input bit write, input logic [11:0] address, input logic [31:0] data,
                      input logic [2:0] size, output logic [31:0] read_data, output bit error,
                      output bit aborted);
    request_next_edge = next_edge;
    request_write = write;
    request_address = address;
    request_data = data;
    request_size = size;
    posted++;
    wait (served == posted);
    read_data = response_data;
    error = response_error;
    aborted = response_aborted;
  endtask

  // The address phase is driven in the current hclk cycle, so that a transfer can start in the
  // first cycle after a reset is released.
  task automatic transfer_now(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data,
                              output bit error, output bit aborted);
    post(1'b0, write, address, data, size, read_data, error, aborted);
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_data,
                          output bit error, output bit aborted);
    post(1'b1, write, address, data, size, read_data, error, aborted);
  endtask

  task automatic abort();
    response_aborted = 1'b1;
    #(DRIVE_DELAY);
    go_idle();
  endtask

  task automatic serve();
    int waits;

    // address phase
    #(DRIVE_DELAY);
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = request_address;
    hwrite = request_write;
    hsize = request_size;
    hburst = 3'b000;
    hprot = 4'b0011;
    waits = 0;
    do begin
      @(posedge hclk);
      if (!hresetn) begin
        abort();
        return;
      end
      waits++;
      if (waits > WAIT_LIMIT)
        fail($sformatf("ahb: address phase at 0x%03h never accepted", request_address));
    end while (!hreadyout);

    // data phase
    #(DRIVE_DELAY);
    go_idle();
    hwdata = request_write ? request_data : 32'(random_next(random_state));
    waits = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        abort();
        return;
      end
      if (hreadyout)
        break;
      if (hresp) begin
        @(posedge hclk);
        if (!hresetn) begin
          abort();
          return;
        end
        if (!(hresp && hreadyout))
          fail($sformatf("ahb: ERROR response at 0x%03h is not two cycles long", request_address));
        response_error = 1'b1;
        return;
      end
      waits++;
      if (waits > WAIT_LIMIT)
        fail($sformatf("ahb: access at 0x%03h held in wait states for %0d cycles", request_address, waits));
    end
    if (hresp)
      fail($sformatf("ahb: ERROR response at 0x%03h without its first cycle", request_address));
    response_data = hrdata;
  endtask

  initial begin
    posted = 0;
    served = 0;
    forever begin
      wait (posted > served);
      response_data = '0;
      response_error = 1'b0;
      response_aborted = 1'b0;
      if (request_next_edge)
        @(posedge hclk);
      serve();
      served++;
    end
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

endmodule
