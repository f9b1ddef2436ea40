module dg_template_store_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        loader_request = 1'b0;
  logic [7:0]  loader_point = '0;
  logic        loader_grant;
  logic        loader_valid;
  logic        builder_request = 1'b0;
  logic        builder_write = 1'b0;
  logic [7:0]  builder_point = '0;
  logic [15:0] builder_prior = '0;
  logic        builder_grant;
  logic        builder_valid;
  logic        host_request = 1'b0;
  logic        host_write = 1'b0;
  logic [7:0]  host_point = '0;
  logic [47:0] host_data = '0;
  logic        host_grant;
  logic        host_valid;
  logic [63:0] read_data;

  dg_template_store dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .loader_request  (loader_request),
    .loader_point    (loader_point),
    .loader_grant    (loader_grant),
    .loader_valid    (loader_valid),
    .builder_request (builder_request),
    .builder_write   (builder_write),
    .builder_point   (builder_point),
    .builder_prior   (builder_prior),
    .builder_grant   (builder_grant),
    .builder_valid   (builder_valid),
    .host_request    (host_request),
    .host_write      (host_write),
    .host_point      (host_point),
    .host_data       (host_data),
    .host_grant      (host_grant),
    .host_valid      (host_valid),
    .read_data       (read_data),
    .scan_en         (1'b0)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int cycle = 0;
  logic [63:0] expected [256];

  always @(posedge clk) cycle <= cycle + 1;

  // REQUESTERS
  // Each port holds its request until the grant, as the real requesters do.
  task automatic host_access(input logic write, input logic [7:0] point, input logic [47:0] data);
    host_request <= 1'b1;
    host_write <= write;
    host_point <= point;
    host_data <= data;
    @(negedge clk);
    while (!host_grant) @(negedge clk);
    @(posedge clk) #1;
    host_request <= 1'b0;
  endtask

  task automatic builder_access(input logic write, input logic [7:0] point, input logic [15:0] prior);
    builder_request <= 1'b1;
    builder_write <= write;
    builder_point <= point;
    builder_prior <= prior;
    @(negedge clk);
    while (!builder_grant) @(negedge clk);
    @(posedge clk) #1;
    builder_request <= 1'b0;
  endtask

  // READ CHECKER
  // Every read grant must be answered by a valid on the same port three cycles later.
  int          due [$];
  int          port [$];
  logic [7:0]  point_read [$];

  task automatic expect_read(input int which, input logic [7:0] point);
    due.push_back(cycle + 3);
    port.push_back(which);
    point_read.push_back(point);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (loader_grant) expect_read(0, loader_point);
      if (builder_grant && !builder_write) expect_read(1, builder_point);
      if (host_grant && !host_write) expect_read(2, host_point);
      if (int'(loader_grant) + int'(builder_grant) + int'(host_grant) > 1) begin
        $display("ERROR cycle %0d: more than one grant", cycle);
        errors++;
      end
      if (loader_valid || builder_valid || host_valid) begin
        if (due.size() == 0) begin
          $display("ERROR cycle %0d: valid without a read", cycle);
          errors++;
        end else begin
          int          head_due;
          int          head_port;
          logic [7:0]  head_point;
          head_due = due.pop_front();
          head_port = port.pop_front();
          head_point = point_read.pop_front();
          if (head_due != cycle || !(head_port == 0 ? loader_valid : head_port == 1 ? builder_valid : host_valid)) begin
            $display("ERROR cycle %0d: read of port %0d due at %0d", cycle, head_port, head_due);
            errors++;
          end else if (read_data !== expected[head_point]) begin
            $display("ERROR cycle %0d: point %0d reads %h, expected %h", cycle, head_point, read_data, expected[head_point]);
            errors++;
          end
        end
      end
    end
  end

  initial begin
    logic [47:0] fields;
    repeat (3) @(posedge clk) #1;
    rst_n <= 1'b1;
    @(posedge clk) #1;

    // Host fills the grid, the builder then writes every prior
    for (int point = 0; point < 256; point++) begin
      fields = {$urandom, $urandom};
      host_access(1'b1, 8'(point), fields);
      expected[point][47:0] = fields;
    end
    for (int point = 0; point < 256; point++) begin
      builder_access(1'b1, 8'(point), 16'(point * 251));
      expected[point][63:48] = 16'(point * 251);
    end

    // A host write keeps the prior, a builder write keeps the templates
    host_access(1'b1, 8'd7, 48'h1111_2222_3333);
    expected[7][47:0] = 48'h1111_2222_3333;
    builder_access(1'b1, 8'd9, 16'hBEEF);
    expected[9][63:48] = 16'hBEEF;
    for (int point = 0; point < 256; point += 1) begin
      host_access(1'b0, 8'(point), '0);
    end

    // All three at once: loader, then builder, then host
    @(posedge clk) #1;
    loader_request <= 1'b1;
    loader_point <= 8'd3;
    builder_request <= 1'b1;
    builder_write <= 1'b0;
    builder_point <= 8'd9;
    host_request <= 1'b1;
    host_write <= 1'b0;
    host_point <= 8'd7;
    @(negedge clk);
    if (!loader_grant || builder_grant || host_grant) begin
      $display("ERROR: loader not granted first");
      errors++;
    end
    @(posedge clk) #1;
    loader_point <= 8'd4;
    @(posedge clk) #1;
    loader_request <= 1'b0;
    @(negedge clk);
    if (!builder_grant || host_grant) begin
      $display("ERROR: builder not granted second");
      errors++;
    end
    @(posedge clk) #1;
    builder_request <= 1'b0;
    @(negedge clk);
    if (!host_grant) begin
      $display("ERROR: host not granted last");
      errors++;
    end
    @(posedge clk) #1;
    host_request <= 1'b0;

    // Loader streams a read every cycle
    loader_request <= 1'b1;
    for (int point = 0; point < 256; point++) begin
      loader_point <= 8'(point);
      @(posedge clk) #1;
    end
    loader_request <= 1'b0;

    repeat (6) @(posedge clk) #1;
    if (due.size() != 0) begin
      $display("ERROR: %0d reads never answered", due.size());
      errors++;
    end
    $display("%0d errors", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #1ms;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
