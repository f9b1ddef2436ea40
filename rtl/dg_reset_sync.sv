// Reset synchronizer: asserts at once, releases two clock edges after the port rises.
module dg_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Scan needs the port's reset on every flop, so the synchronizer is bypassed.
  // A kit mux keeps the reset free of glitches that a gate-level mux could add.
  sg13g2_mux2_1 u_bypass (
    .A0 (held),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_sync)
  );

endmodule
