// AHB-Lite slave on hclk that passes each register access to the core clock by a four-phase handshake.
module dg_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_rst_n,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // INTERRUPT
  input  logic        irq_level,
  output logic        irq,

  // CROSSING
  output logic        cross_request,
  output logic        cross_write,
  output logic [11:0] cross_address,
  output logic [31:0] cross_write_data,
  input  logic        cross_acknowledge,
  input  logic [31:0] cross_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_LAST,
    CAPTURE,
    LAUNCH,
    WAIT
  } state_t;

  state_t     state;
  logic       core_running;
  logic       acknowledge_seen;
  logic       irq_seen;
  logic [1:0] settle;          // synchronizer outputs valid after hresetn
  logic       settled;
  logic       accepting;
  logic       transfer;
  logic       core_down;
  logic       crossing_ready;

  // SYNCHRONIZERS
  // The core state starts as "not running" after hresetn, and is trusted only once both
  // stages have sampled it. Until then an access waits instead of taking an ERROR.
  dg_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_rst_n),
    .q     (core_running)
  );

  dg_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cross_acknowledge),
    .q     (acknowledge_seen)
  );

  // The interrupt path is reset with the core, not by hresetn, so that a pending
  // interrupt stays asserted through a fabric reset.
  dg_sync u_irq_sync (
    .clk   (hclk),
    .rst_n (core_rst_n),
    .d     (irq_level),
    .q     (irq_seen)
  );

  assign settled = settle[1];
  assign core_down = settled & ~core_running;
  assign crossing_ready = settled & core_running & ~acknowledge_seen;

  // ADDRESS PHASE
  assign accepting = (state == IDLE) || (state == ERROR_LAST);
  assign transfer = ahb_hsel & ahb_hready & ((ahb_htrans == 2'b10) || (ahb_htrans == 2'b11));   // NONSEQ or SEQ

  // TRANSFER STATE
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      settle <= 2'b00;
      cross_request <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      unique case (state)
        IDLE,
        ERROR_LAST: begin
          if (!transfer) begin
            state <= IDLE;
          end else if ((ahb_hsize != 3'd2) || core_down) begin
            state <= ERROR_FIRST;
          end else if (ahb_hwrite) begin
            state <= CAPTURE;
          end else begin
            state <= LAUNCH;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
        CAPTURE: begin
          state <= LAUNCH;
        end
        LAUNCH: begin
          if (core_down) begin
            state <= ERROR_FIRST;
          end else if (crossing_ready) begin
            state <= WAIT;
            cross_request <= 1'b1;
          end
        end
        WAIT: begin
          if (acknowledge_seen) begin
            state <= IDLE;
            cross_request <= 1'b0;
          end else if (core_down) begin
            state <= ERROR_FIRST;
            cross_request <= 1'b0;
          end
        end
      endcase
    end
  end

  // RESPONSE
  assign ahb_hreadyout = accepting;
  assign ahb_hresp = (state == ERROR_FIRST) || (state == ERROR_LAST);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hrdata <= '0;
    end else if ((state == WAIT) && acknowledge_seen) begin
      ahb_hrdata <= cross_read_data;
    end
  end

  // REQUEST FIELDS
  // Write data is taken one cycle before the request rises, so every field is stable
  // when the core side samples it.
  always_ff @(posedge hclk) begin
    if (accepting && transfer) begin
      cross_address <= ahb_haddr;
      cross_write <= ahb_hwrite;
    end
    if (state == CAPTURE) begin
      cross_write_data <= ahb_hwdata;
    end
  end

  // INTERRUPT
  always_ff @(posedge hclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_seen;
    end
  end

endmodule
