// Core side of the register crossing: runs each request from hclk on the register block and acknowledges it.
module dg_reg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hresetn,

  // CROSSING
  input  logic        cross_request,
  input  logic        cross_write,
  input  logic [11:0] cross_address,
  input  logic [31:0] cross_write_data,
  output logic        cross_acknowledge,
  output logic [31:0] cross_read_data,

  // REGISTER PORT
  output logic        reg_request,
  output logic        reg_write,
  output logic [11:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_done,
  input  logic [31:0] reg_read_data,
  input  logic        scan_en
);

  logic request_seen;
  logic host_ready;
  logic busy;                  // request issued, reg_done not yet seen
  logic abandoned;             // hresetn came while busy
  logic issue;

  // SYNCHRONIZERS
  dg_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_request),
    .q     (request_seen)
  );

  dg_sync u_host_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hresetn),
    .q     (host_ready)
  );

  // HANDSHAKE
  // An access that is already on the register block cannot be withdrawn. When hresetn
  // arrives during it, the access is finished but never acknowledged, because the AHB
  // side has forgotten it and would take the acknowledge for its next request.
  assign issue = request_seen & host_ready & ~busy & ~cross_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_request <= 1'b0;
      busy <= 1'b0;
      abandoned <= 1'b0;
      cross_acknowledge <= 1'b0;
    end else begin
      reg_request <= issue;

      if (issue) begin
        busy <= 1'b1;
      end else if (reg_done) begin
        busy <= 1'b0;
      end

      if (reg_done) begin
        abandoned <= 1'b0;
      end else if (busy && !host_ready) begin
        abandoned <= 1'b1;
      end

      if (reg_done) begin
        cross_acknowledge <= host_ready & ~abandoned;
      end else if (!request_seen || !host_ready) begin
        cross_acknowledge <= 1'b0;
      end
    end
  end

  // REQUEST AND RESPONSE FIELDS
  logic field_clk;

  dg_clock_gate u_field_gate (
    .clk       (clk),
    .enable    (issue | reg_done),
    .scan_en   (scan_en),
    .gated_clk (field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (issue) begin
      reg_write <= cross_write;
      reg_address <= cross_address;
      reg_write_data <= cross_write_data;
    end
    if (reg_done) begin
      cross_read_data <= reg_read_data;
    end
  end

endmodule
