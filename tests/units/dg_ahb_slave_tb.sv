`timescale 1ns / 1ps

module dg_ahb_slave_tb;

  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq_level = 1'b0;
  logic        irq;
  logic        cross_request;
  logic        cross_write;
  logic [11:0] cross_address;
  logic [31:0] cross_write_data;
  logic        cross_acknowledge = 1'b0;
  logic [31:0] cross_read_data = '0;

  int errors = 0;

  dg_ahb_slave dut (.*);

  // The slave is alone on the bus, so its own ready closes every data phase
  assign ahb_hready = ahb_hreadyout;

  always #10 hclk = ~hclk;
  always #4.35 clk = ~clk;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("ERROR %s: got %h, want %h", what, got, want);
      errors++;
    end
  endtask

  // CORE SIDE MODEL
  // Acknowledges after a random number of clk cycles and logs every access it runs.
  logic        request_meta = 1'b0;
  logic        request_seen = 1'b0;
  int          countdown = 0;
  int          accesses = 0;
  logic        last_write;
  logic [11:0] last_address;
  logic [31:0] last_data;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_meta <= 1'b0;
      request_seen <= 1'b0;
      cross_acknowledge <= 1'b0;
      countdown <= 0;
    end else begin
      request_meta <= cross_request;
      request_seen <= request_meta;
      if (request_seen && !cross_acknowledge && (countdown == 0)) begin
        countdown <= $urandom_range(1, 6);
      end else if (countdown == 1) begin
        countdown <= 0;
        accesses++;
        last_write <= cross_write;
        last_address <= cross_address;
        last_data <= cross_write_data;
        cross_read_data <= {20'hCAFE0, cross_address};
        cross_acknowledge <= 1'b1;
      end else if (countdown > 1) begin
        countdown <= countdown - 1;
      end else if (!request_seen) begin
        cross_acknowledge <= 1'b0;
      end
    end
  end

  // PROTOCOL MONITORS
  // Outputs come from flip-flops, so the value at the falling edge is the one that the
  // next rising edge samples.
  logic [44:0] fields_before;
  logic        error_first = 1'b0;

  always @(negedge hclk) begin
    if (cross_request) begin
      check("fields stable around the request", {cross_write, cross_address, cross_write_data}, fields_before);
    end
    if (error_first) begin
      check("second error cycle", {ahb_hreadyout, ahb_hresp}, 2'b11);
    end
    if (!hresetn) begin
      check("ready in reset", ahb_hreadyout, 1'b1);
    end
    error_first <= ~ahb_hreadyout & ahb_hresp;
    fields_before <= {cross_write, cross_address, cross_write_data};
  end

  // AHB MASTER
  task automatic address_phase(input logic write, input logic [11:0] address, input logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  task automatic idle_bus();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = $urandom;
    ahb_hwrite = $urandom;
    ahb_hsize = $urandom;
  endtask

  task automatic wait_ready(output int cycles);
    cycles = 0;
    while (!ahb_hready) begin
      @(negedge hclk);
      cycles++;
      if (cycles > 100) begin
        $display("ERROR ready never returns");
        errors++;
        break;
      end
    end
  endtask

  task automatic transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] data, output logic [31:0] read_data, output logic error,
                          output int cycles);
    int waits;
    @(negedge hclk);
    address_phase(write, address, size);
    wait_ready(waits);
    @(negedge hclk);
    idle_bus();
    ahb_hwdata = data;
    wait_ready(cycles);
    cycles++;
    read_data = ahb_hrdata;
    error = ahb_hresp;
    @(posedge hclk);
    ahb_hwdata <= $urandom;
  endtask

  task automatic write_check(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    int cycles;
    int started;
    started = accesses;
    transfer(1'b1, address, 3'd2, data, unused, error, cycles);
    check("write response", error, 1'b0);
    check("write runs once", accesses - started, 1);
    check("write kind", last_write, 1'b1);
    check("write address", last_address, address);
    check("write data", last_data, data);
  endtask

  task automatic read_check(input logic [11:0] address);
    logic [31:0] value;
    logic error;
    int cycles;
    int started;
    started = accesses;
    transfer(1'b0, address, 3'd2, '0, value, error, cycles);
    check("read response", error, 1'b0);
    check("read runs once", accesses - started, 1);
    check("read kind", last_write, 1'b0);
    check("read address", last_address, address);
    check("read data", value, {20'hCAFE0, address});
  endtask

  task automatic error_check(input string what, input logic write, input logic [11:0] address, input logic [2:0] size);
    logic [31:0] unused;
    logic error;
    int cycles;
    int started;
    started = accesses;
    transfer(write, address, size, 32'h12345678, unused, error, cycles);
    check({what, " gets ERROR"}, error, 1'b1);
    check({what, " runs nothing"}, accesses - started, 0);
    check({what, " takes two cycles"}, cycles, 2);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    logic error;
    int cycles;
    int started;
    realtime irq_time;

    repeat (3) @(posedge hclk);
    core_rst_n <= 1'b1;
    repeat (2) @(posedge hclk);

    // An access in the first cycle after hresetn rises waits and completes
    @(posedge hclk);
    hresetn <= 1'b1;
    write_check(12'h004, 32'h0000_0001);
    read_check(12'h004);

    // Zero-wait OKAY for IDLE and BUSY
    for (int i = 0; i < 2; i++) begin
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'(i);
      ahb_haddr = 12'h010;
      @(negedge hclk);
      check("IDLE or BUSY ready", ahb_hreadyout, 1'b1);
      check("IDLE or BUSY okay", ahb_hresp, 1'b0);
    end
    @(negedge hclk);
    idle_bus();
    check("no request for IDLE or BUSY", cross_request, 1'b0);

    // Only 32-bit accesses
    error_check("byte write", 1'b1, 12'h004, 3'd0);
    error_check("halfword read", 1'b0, 12'h004, 3'd1);
    error_check("doubleword write", 1'b1, 12'h004, 3'd3);
    read_check(12'h008);

    // Directed and random accesses
    for (int i = 0; i < 40; i++) begin
      logic [11:0] address;
      address = 12'($urandom) & 12'hFFC;
      if ($urandom_range(0, 1) == 1) begin
        write_check(address, $urandom);
      end else begin
        read_check(address);
      end
    end

    // Back-to-back transfers with the next address phase in the last data cycle
    started = accesses;
    @(negedge hclk);
    address_phase(1'b1, 12'h100, 3'd2);
    @(negedge hclk);
    address_phase(1'b0, 12'h104, 3'd2);
    ahb_hwdata = 32'hAAAA5555;
    wait_ready(cycles);
    @(negedge hclk);
    idle_bus();
    ahb_hwdata = $urandom;
    check("pipelined write address", last_address, 12'h100);
    check("pipelined write data", last_data, 32'hAAAA5555);
    wait_ready(cycles);
    check("pipelined read data", ahb_hrdata, {20'hCAFE0, 12'h104});
    check("pipelined accesses", accesses - started, 2);

    // Back-to-back errors, the second one starting in the last error cycle
    @(negedge hclk);
    address_phase(1'b1, 12'h100, 3'd0);
    @(negedge hclk);
    address_phase(1'b1, 12'h104, 3'd1);
    check("first error cycle", {ahb_hreadyout, ahb_hresp}, 2'b01);
    @(negedge hclk);
    check("last error cycle", {ahb_hreadyout, ahb_hresp}, 2'b11);
    @(negedge hclk);
    idle_bus();
    check("second error", {ahb_hreadyout, ahb_hresp}, 2'b01);
    @(negedge hclk);
    check("second error, last cycle", {ahb_hreadyout, ahb_hresp}, 2'b11);
    @(negedge hclk);
    check("okay after errors", {ahb_hreadyout, ahb_hresp}, 2'b10);

    // Interrupt follows the level through the synchronizer and one register
    @(posedge clk);
    irq_level <= 1'b1;
    irq_time = $realtime;
    @(posedge irq);
    check("irq rises after 2 to 3 hclk", ($realtime - irq_time > 40.0) && ($realtime - irq_time <= 60.0), 1'b1);
    @(posedge clk);
    irq_level <= 1'b0;
    irq_time = $realtime;
    @(negedge irq);
    check("irq falls after 2 to 3 hclk", ($realtime - irq_time > 40.0) && ($realtime - irq_time <= 60.0), 1'b1);

    // Every access while the core is in reset gets ERROR
    @(posedge clk);
    core_rst_n <= 1'b0;
    repeat (3) @(posedge hclk);
    error_check("write in core reset", 1'b1, 12'h004, 3'd2);
    error_check("read in core reset", 1'b0, 12'h004, 3'd2);
    @(posedge clk);
    core_rst_n <= 1'b1;
    do begin
      transfer(1'b0, 12'h00C, 3'd2, '0, value, error, cycles);
    end while (error);
    check("read after core reset", value, {20'hCAFE0, 12'h00C});

    // The crossing is ready three hclk cycles after the core leaves reset
    @(posedge clk);
    core_rst_n <= 1'b0;
    repeat (6) @(posedge hclk);
    core_rst_n <= 1'b1;
    repeat (2) @(posedge hclk);
    read_check(12'h010);

    // Core reset while the access waits for its acknowledge
    @(negedge hclk);
    address_phase(1'b0, 12'h020, 3'd2);
    @(negedge hclk);
    idle_bus();
    @(posedge clk);
    core_rst_n <= 1'b0;
    @(negedge hclk);
    wait_ready(cycles);
    check("cut access ends in ERROR", ahb_hresp, 1'b1);
    check("cut access drops its request", cross_request, 1'b0);
    repeat (4) @(posedge hclk);
    core_rst_n <= 1'b1;
    repeat (4) @(posedge hclk);
    read_check(12'h024);

    // hresetn in the middle of an access, then an access in the first cycle after it
    @(negedge hclk);
    address_phase(1'b1, 12'h030, 3'd2);
    @(negedge hclk);
    idle_bus();
    repeat (3) @(posedge hclk);
    hresetn <= 1'b0;
    @(negedge hclk);
    check("request cleared by hresetn", cross_request, 1'b0);
    repeat (8) @(posedge hclk);
    hresetn <= 1'b1;
    read_check(12'h034);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
