`timescale 1ns / 1ps

module dg_reg_bridge_crossing_tb;

  localparam int CONFIGURATIONS = 24;

  // CLOCKS
  realtime hclk_half = 10.0;
  realtime clk_half = 4.35;
  logic    hclk = 1'b0;
  logic    clk = 1'b0;

  initial begin
    #($urandom_range(0, 1000) / 100.0);
    forever begin
      #(hclk_half) hclk = ~hclk;
    end
  end

  initial begin
    #($urandom_range(0, 1000) / 100.0);
    forever begin
      #(clk_half) clk = ~clk;
    end
  end

  // DESIGN
  logic        hresetn = 1'b0;
  logic        rst_n = 1'b0;
  logic        core_rst_n;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic        cross_request;
  logic        cross_write;
  logic [11:0] cross_address;
  logic [31:0] cross_write_data;
  logic        cross_acknowledge;
  logic [31:0] cross_read_data;
  logic        reg_request;
  logic        reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data;
  logic        reg_done = 1'b0;
  logic [31:0] reg_read_data = '0;

  dg_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (core_rst_n)
  );

  dg_ahb_slave u_ahb_slave (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .core_rst_n        (core_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .irq_level         (1'b0),
    .irq               (irq),
    .cross_request     (cross_request),
    .cross_write       (cross_write),
    .cross_address     (cross_address),
    .cross_write_data  (cross_write_data),
    .cross_acknowledge (cross_acknowledge),
    .cross_read_data   (cross_read_data)
  );

  dg_reg_bridge u_reg_bridge (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .hresetn           (hresetn),
    .cross_request     (cross_request),
    .cross_write       (cross_write),
    .cross_address     (cross_address),
    .cross_write_data  (cross_write_data),
    .cross_acknowledge (cross_acknowledge),
    .cross_read_data   (cross_read_data),
    .reg_request       (reg_request),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_done          (reg_done),
    .reg_read_data     (reg_read_data),
    .scan_en           (1'b0)
  );

  int errors = 0;

  task automatic fail(input string what);
    if (errors < 20) begin
      $display("ERROR %s (hclk %0.2f ns, clk %0.2f ns, t %0t)", what, 2 * hclk_half, 2 * clk_half, $realtime);
    end
    errors++;
  endtask

  // ACCESS LOG
  // Each transfer has its own number, which the address (reads) or the data (writes)
  // carries to the register side.
  int          transfer_count = 0;
  int          latest_id [1024];
  logic        expected_write [int];
  logic [31:0] expected_data [int];
  int          runs [int];
  logic [31:0] run_data [int];

  function automatic logic [11:0] address_of(input int id);
    return {id[9:0], 2'b00};
  endfunction

  // REGISTER SIDE MODEL
  // Runs an access when the request arrives and answers after a fixed latency. A core
  // reset drops the answer, as the register block does.
  int   latency = 1;
  int   countdown = 0;
  int   serial = 0;

  always @(negedge clk) begin
    reg_done = 1'b0;
    if (!core_rst_n) begin
      countdown = 0;
    end else begin
      if (reg_request) begin
        int id;
        id = latest_id[reg_address[11:2]];
        if (countdown != 0) begin
          fail("second request while one is outstanding");
        end
        if (reg_address[1:0] != 2'b00) begin
          fail("corrupted address");
        end
        if (reg_write !== expected_write[id]) begin
          fail($sformatf("transfer %0d arrives with the wrong direction", id));
        end
        if (reg_write && (reg_write_data !== expected_data[id])) begin
          fail($sformatf("transfer %0d arrives with corrupted data", id));
        end
        serial++;
        runs[id] = runs[id] + 1;
        run_data[id] = {reg_address[11:2], 22'(serial)};
        countdown = latency;
      end
      if (countdown > 0) begin
        countdown--;
        if (countdown == 0) begin
          reg_done = 1'b1;
          reg_read_data = run_data[latest_id[reg_address[11:2]]];
        end
      end
    end
    if (!reg_done) begin
      reg_read_data = $urandom;
    end
  end

  // AHB MASTER
  // Slave outputs change only at the rising edge, so the value read inside a cycle is the
  // one that the next edge samples. hresetn ends a transfer without a response.
  typedef enum int {OKAY, ERROR, CUT} outcome_t;

  task automatic transfer(input logic write, output int id, output outcome_t outcome, output logic [31:0] read_data);
    logic ready_now;
    logic error_now;
    logic [31:0] data_now;
    int cycles;
    id = transfer_count;
    transfer_count++;
    latest_id[id % 1024] = id;
    expected_write[id] = write;
    expected_data[id] = {id[15:0], 16'hA5C3 ^ id[31:16]};
    runs[id] = 0;
    outcome = CUT;
    read_data = '0;

    // Address phase
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address_of(id);
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    do begin
      ready_now = ahb_hreadyout;
      @(posedge hclk);
      #0.01;
    end while (hresetn && !ready_now);

    // Data phase
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = $urandom;
    ahb_hwrite = $urandom;
    ahb_hwdata = expected_data[id];
    cycles = 0;
    while (hresetn) begin
      ready_now = ahb_hreadyout;
      error_now = ahb_hresp;
      data_now = ahb_hrdata;
      @(posedge hclk);
      #0.01;
      if (!hresetn) begin
        break;
      end
      if (ready_now) begin
        outcome = error_now ? ERROR : OKAY;
        read_data = data_now;
        break;
      end
      cycles++;
      if (cycles > 2000) begin
        fail($sformatf("transfer %0d never completes", id));
        break;
      end
    end
    ahb_hwdata = $urandom;
  endtask

  // Checks one transfer once its outcome is known and the crossing has settled
  task automatic judge(input int id, input outcome_t outcome, input logic [31:0] read_data, input logic must_pass);
    case (outcome)
      OKAY: begin
        if (runs[id] != 1) begin
          fail($sformatf("OKAY transfer %0d ran %0d times", id, runs[id]));
        end else if (!expected_write[id] && (read_data !== run_data[id])) begin
          fail($sformatf("read %0d returned %h, not %h", id, read_data, run_data[id]));
        end
      end
      default: begin
        if (runs[id] > 1) begin
          fail($sformatf("cut or failed transfer %0d ran %0d times", id, runs[id]));
        end
        if (must_pass) begin
          fail($sformatf("transfer %0d did not complete with OKAY", id));
        end
      end
    endcase
  endtask

  task automatic plain_transfer(input logic must_pass);
    int id;
    outcome_t outcome;
    logic [31:0] read_data;
    transfer($urandom_range(0, 1), id, outcome, read_data);
    judge(id, outcome, read_data, must_pass);
  endtask

  // RESETS
  // Each reset is held for the specified minimum, at least 4 hclk and 8 clk cycles, plus a
  // random part.
  realtime reset_length;

  task automatic hold_time();
    reset_length = (8 * hclk_half > 16 * clk_half) ? 8 * hclk_half : 16 * clk_half;
    reset_length = reset_length + $urandom_range(0, 100) / 100.0 * 2 * hclk_half;
  endtask

  task automatic pulse_core_reset(input realtime delay);
    realtime length;
    hold_time();
    length = reset_length;
    #(delay);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_host_reset(input realtime delay);
    realtime length;
    hold_time();
    length = reset_length;
    #(delay);
    hresetn = 1'b0;
    #(length);
    @(posedge hclk);
    #0.01;
    hresetn = 1'b1;
  endtask

  // Core reset releases seen so far, to tell whether a transfer saw the core in reset throughout
  int core_releases = 0;

  always @(posedge core_rst_n) begin
    core_releases++;
  end

  // One transfer with a reset that lands a set time after its address phase, then a
  // transfer in the first hclk cycle after hresetn rises
  task automatic cut_transfer(input int kind, input realtime offset, input realtime skew);
    int id;
    outcome_t outcome;
    logic [31:0] read_data;
    int first_id;
    outcome_t first_outcome;
    logic [31:0] first_data;
    logic first_in_reset;
    int releases;

    fork
      transfer($urandom_range(0, 1), id, outcome, read_data);
      begin
        if (kind != 1) begin
          pulse_host_reset(offset);
          first_in_reset = ~core_rst_n;
          releases = core_releases;
          transfer($urandom_range(0, 1), first_id, first_outcome, first_data);
          first_in_reset = first_in_reset & ~core_rst_n & (releases == core_releases);
        end
      end
      begin
        if (kind != 0) begin
          pulse_core_reset(offset + skew);
        end
      end
    join

    repeat (4) @(negedge hclk);
    repeat (4) @(negedge clk);
    judge(id, outcome, read_data, 1'b0);
    if (kind != 1) begin
      judge(first_id, first_outcome, first_data, kind == 0);
      if (first_in_reset && ((first_outcome != ERROR) || (runs[first_id] != 0))) begin
        fail($sformatf("transfer %0d in core reset was not refused", first_id));
      end
    end

    while (!core_rst_n) begin
      @(negedge clk);
    end
    repeat (4) @(negedge hclk);
    @(negedge hclk);
    plain_transfer(1'b1);
    plain_transfer(1'b1);
  endtask

  // SEQUENCE
  initial begin
    int cuts = 0;
    int okays = 0;

    for (int i = 0; i < 1024; i++) begin
      latest_id[i] = 0;
    end

    #100;
    rst_n = 1'b1;
    @(posedge hclk);
    #0.01;
    hresetn = 1'b1;
    repeat (6) @(negedge hclk);

    for (int configuration = 0; configuration < CONFIGURATIONS; configuration++) begin
      realtime duration;
      realtime step;
      realtime started;

      // Clock periods from 5 to 50 ns in either order
      if (configuration == 0) begin
        hclk_half = 10.0;
        clk_half = 4.35;
      end else begin
        hclk_half = $urandom_range(250, 2500) / 100.0;
        clk_half = $urandom_range(250, 2500) / 100.0;
      end
      // Template accesses can outlast a reset, so some runs answer slowly
      latency = (configuration % 3 == 2) ? $urandom_range(20, 60) : $urandom_range(1, 8);
      repeat (4) @(negedge hclk);
      repeat (4) @(negedge clk);

      // Length of an undisturbed transfer at these clocks
      @(negedge hclk);
      started = $realtime;
      plain_transfer(1'b1);
      duration = $realtime - started + 4 * hclk_half;
      step = (hclk_half < clk_half ? hclk_half : clk_half) / 1.5;

      for (int kind = 0; kind < 3; kind++) begin
        for (realtime offset = 0.0; offset < duration; offset += step) begin
          realtime skew;
          skew = (kind == 2) ? ($urandom_range(0, 400) / 100.0 - 2.0) * hclk_half : 0.0;
          if (offset + skew < 0.0) begin
            skew = -offset;
          end
          @(negedge hclk);
          cut_transfer(kind, offset, skew);
          cuts++;
        end
      end
    end

    foreach (runs[id]) begin
      okays += (runs[id] == 1) ? 1 : 0;
    end
    $display("%0d resets across handshakes, %0d transfers, %0d ran once", cuts, transfer_count, okays);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2s;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
