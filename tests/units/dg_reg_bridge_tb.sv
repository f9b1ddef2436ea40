`timescale 1ns / 1ps

module dg_reg_bridge_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        cross_request = 1'b0;
  logic        cross_write = 1'b0;
  logic [11:0] cross_address = '0;
  logic [31:0] cross_write_data = '0;
  logic        cross_acknowledge;
  logic [31:0] cross_read_data;
  logic        reg_request;
  logic        reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data;
  logic        reg_done = 1'b0;
  logic [31:0] reg_read_data = '0;
  logic        scan_en = 1'b0;

  int errors = 0;

  dg_reg_bridge dut (.*);

  always #4.35 clk = ~clk;
  always #10 hclk = ~hclk;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("ERROR %s: got %h, want %h", what, got, want);
      errors++;
    end
  endtask

  // REGISTER BLOCK MODEL
  // Answers after a set number of cycles and counts requests.
  int          latency = 1;
  int          countdown = 0;
  int          requests = 0;
  logic        last_write;
  logic [11:0] last_address;
  logic [31:0] last_data;

  always @(negedge clk) begin
    reg_done = 1'b0;
    if (reg_request) begin
      if (countdown != 0) begin
        $display("ERROR second request while one is outstanding");
        errors++;
      end
      requests++;
      last_write = reg_write;
      last_address = reg_address;
      last_data = reg_write_data;
      countdown = latency;
    end
    if (countdown > 0) begin
      countdown--;
      if (countdown == 0) begin
        reg_done = 1'b1;
        reg_read_data = {20'hBEE00, last_address};
      end
    end
    if (!reg_done) begin
      reg_read_data = $urandom;
    end
  end

  // The read data must hold while the acknowledge is high
  logic [31:0] held_data;
  logic        held = 1'b0;

  always @(negedge clk) begin
    if (held && cross_acknowledge) begin
      check("read data held", cross_read_data, held_data);
    end
    held <= cross_acknowledge;
    held_data <= cross_read_data;
  end

  // AHB SIDE
  task automatic handshake(input logic write, input logic [11:0] address, input logic [31:0] data,
                           output logic [31:0] read_data);
    int cycles;
    @(posedge hclk);
    cross_write <= write;
    cross_address <= address;
    cross_write_data <= data;
    @(posedge hclk);
    cross_request <= 1'b1;
    cycles = 0;
    while (!cross_acknowledge) begin
      @(posedge hclk);
      cycles++;
      if (cycles > 200) begin
        $display("ERROR no acknowledge for %h", address);
        errors++;
        break;
      end
    end
    read_data = cross_read_data;
    @(posedge hclk);
    cross_request <= 1'b0;
    while (cross_acknowledge) begin
      @(posedge hclk);
    end
  endtask

  task automatic access_check(input logic write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    int started;
    started = requests;
    handshake(write, address, data, value);
    check("one request", requests - started, 1);
    check("request kind", last_write, write);
    check("request address", last_address, address);
    check("request data", last_data, data);
    check("read data", value, {20'hBEE00, address});
  endtask

  // SEQUENCE
  initial begin
    int started;

    repeat (2) @(posedge hclk);
    rst_n <= 1'b1;
    hresetn <= 1'b1;
    repeat (2) @(posedge hclk);

    for (int i = 0; i < 30; i++) begin
      latency = $urandom_range(1, 20);
      access_check($urandom, 12'($urandom), $urandom);
    end

    // A request seen while hresetn is low is not run
    @(posedge hclk);
    hresetn <= 1'b0;
    cross_address <= 12'h0A0;
    @(posedge hclk);
    cross_request <= 1'b1;
    started = requests;
    repeat (6) @(posedge hclk);
    check("no request in hresetn", requests - started, 0);
    check("no acknowledge in hresetn", cross_acknowledge, 1'b0);
    cross_request <= 1'b0;
    repeat (2) @(posedge hclk);
    hresetn <= 1'b1;
    repeat (3) @(posedge hclk);
    check("dropped request stays dropped", requests - started, 0);

    // hresetn during a long access: finished, never acknowledged
    latency = 40;
    @(posedge hclk);
    cross_write <= 1'b1;
    cross_address <= 12'h0B0;
    @(posedge hclk);
    cross_request <= 1'b1;
    repeat (4) @(posedge hclk);
    hresetn <= 1'b0;
    cross_request <= 1'b0;
    repeat (6) @(posedge hclk);
    hresetn <= 1'b1;
    latency = 3;
    @(posedge hclk);
    cross_address <= 12'h0C0;
    @(posedge hclk);
    cross_request <= 1'b1;
    while (!cross_acknowledge) begin
      @(posedge hclk);
    end
    check("next access after cut one", last_address, 12'h0C0);
    check("read data of the next access", cross_read_data, {20'hBEE00, 12'h0C0});
    @(posedge hclk);
    cross_request <= 1'b0;
    while (cross_acknowledge) begin
      @(posedge hclk);
    end
    access_check(1'b0, 12'h0D0, 32'h0);

    // Core reset with the acknowledge high
    latency = 2;
    @(posedge hclk);
    cross_address <= 12'h0E0;
    @(posedge hclk);
    cross_request <= 1'b1;
    while (!cross_acknowledge) begin
      @(posedge hclk);
    end
    rst_n <= 1'b0;
    @(posedge hclk);
    check("acknowledge cleared by core reset", cross_acknowledge, 1'b0);
    cross_request <= 1'b0;
    repeat (2) @(posedge hclk);
    rst_n <= 1'b1;
    repeat (2) @(posedge hclk);
    access_check(1'b1, 12'h0F0, 32'h600D);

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
