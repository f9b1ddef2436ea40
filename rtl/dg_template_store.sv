// Template store: the 256 x 64 template SRAM shared by the tile loader, the prior builder and the host.
module dg_template_store
  import dg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // LOADER PORT (READ ONLY)
  input  logic        loader_request,
  input  logic [7:0]  loader_point,
  output logic        loader_grant,
  output logic        loader_valid,

  // PRIOR BUILDER PORT
  input  logic        builder_request,
  input  logic        builder_write,
  input  logic [7:0]  builder_point,
  input  logic [15:0] builder_prior,
  output logic        builder_grant,
  output logic        builder_valid,

  // HOST PORT
  input  logic        host_request,
  input  logic        host_write,
  input  logic [7:0]  host_point,
  input  logic [47:0] host_data,
  output logic        host_grant,
  output logic        host_valid,

  output logic [63:0] read_data,
  input  logic        scan_en
);

  localparam logic [63:0] PRIOR_FIELD = {16'hFFFF, 48'h0};

  // ARBITRATION
  assign loader_grant = loader_request;
  assign builder_grant = builder_request & ~loader_request;
  assign host_grant = host_request & ~loader_request & ~builder_request;

  // SRAM INPUT REGISTERS
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_write_mask;
  logic        access;
  logic        access_clk;
  logic [2:0]  read_stage0;
  logic [2:0]  read_stage1;
  logic [2:0]  read_stage2;
  logic        return_busy;

  assign access = loader_request | builder_request | host_request;
  assign return_busy = (read_stage0 != '0) | (read_stage1 != '0) | (read_stage2 != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= access;
      sram_write <= builder_grant ? builder_write : host_grant & host_write;
    end
  end

  // The input registers and the read return stages share a gate, open from an access until its
  // data returns. It is also open while rst_n is low, because a simulator sees no reset edge when
  // rst_n is low from time zero and would leave the stages at their initial values.
  dg_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (access | return_busy | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  // The macro reads these only in the cycle after an access, so they need no edge in between.
  always_ff @(posedge access_clk) begin
    if (loader_grant) begin
      sram_address <= loader_point;
    end else if (builder_grant) begin
      sram_address <= builder_point;
    end else begin
      sram_address <= host_point;
    end

    // Host writes leave the prior field and builder writes touch only it
    sram_write_data <= {builder_prior, host_data};
    sram_write_mask <= builder_grant ? PRIOR_FIELD : ~PRIOR_FIELD;
  end

  dg_sram_256x64 u_sram (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .write_mask (sram_write_mask),
    .read_data  (read_data)
  );

  // READ RETURN
  // Read data is in the wrapper's register three cycles after the grant.
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage0 <= '0;
      read_stage1 <= '0;
      read_stage2 <= '0;
    end else begin
      read_stage0 <= {host_grant & ~host_write, builder_grant & ~builder_write, loader_grant};
      read_stage1 <= read_stage0;
      read_stage2 <= read_stage1;
    end
  end

  assign loader_valid = read_stage2[0];
  assign builder_valid = read_stage2[1];
  assign host_valid = read_stage2[2];

endmodule
