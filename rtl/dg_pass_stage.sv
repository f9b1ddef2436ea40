// One register stage of the display engine's read-return bus.
module dg_pass_stage
  import dg_pkg::*;
(
  input  logic              clk,
  input  logic [PASS_W-1:0] data_in,
  output logic [PASS_W-1:0] data_out
);

  // The display traffic must flow through a core reset, so this stage has none
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
