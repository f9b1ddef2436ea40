// Diffusion partition: loads one tile, runs six edge-aware passes and drains the core.
module dg_diffuse
  import dg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // TILE-IN
  input  logic [TIN_W-1:0]  tin_data,
  input  logic              tin_valid,
  output logic              tin_ready,

  // TILE-OUT
  output logic [TOUT_W-1:0] tout_data,
  output logic              tout_valid,
  input  logic              tout_ready,

  // SCAN
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

  localparam int N = SAMPLES_PER_WORD;

  // RESET
  // Each copy releases its own reset, so that no recovery path crosses the top.
  logic part_rst_n;

  dg_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (part_rst_n)
  );

  logic                              loading;
  logic                              load_write;
  logic [8:0]                        load_address;
  logic [TIN_W-1:0]                  load_word;
  logic                              load_done;
  logic                              skid_write;
  logic                              skid_read;
  logic [8:0]                        skid_address;
  logic [63:0]                       range_lut;
  logic [LAMBDA_W-1:0]               lambda;
  logic [5:0]                        x_first;
  logic [5:0]                        x_last;
  logic [5:0]                        y_first;
  logic [5:0]                        y_last;

  logic                              drain_grant;
  logic                              drain_done;
  logic                              drain_arrival;
  logic [1:0]                        drain_inflight;

  logic                              a_enable;
  logic                              a_write;
  logic [8:0]                        a_address;
  logic                              b_enable;
  logic                              b_write;
  logic [8:0]                        b_address;
  logic                              write_guides;
  logic [N-1:0]                      write_samples;
  logic [63:0]                       write_mask;
  logic [63:0]                       write_word;
  logic [63:0]                       read_data_a;
  logic [63:0]                       read_data_b;
  logic                              read_from_b;

  logic                              window_shift;
  logic                              lane_busy;
  logic                              clk_window;
  logic                              clk_lanes;
  logic                              phase_a;
  logic                              phase_b;
  logic                              phase_c;
  logic [2:0]                        row_flags;
  logic [5:0]                        column_flags;
  logic [LANES-1:0][8:0][GUIDE_W-1:0] guides;
  logic [LANES-1:0][8:0]             enables;
  logic [LANES-1:0][8:0][DEPTH_W-1:0] depths;
  logic [LANES-1:0][DEPTH_W-1:0]     center_depth;
  logic [LANES-1:0][DEPTH_W-1:0]     result;
  logic signed [LANES-1:0][SUM_W-1:0] east_flow;

  // TILE-IN
  dg_tin_rx u_tin (
    .clk          (clk),
    .rst_n        (part_rst_n),
    .tin_data     (tin_data),
    .tin_valid    (tin_valid),
    .tin_ready    (tin_ready),
    .loading      (loading),
    .load_write   (load_write),
    .load_address (load_address),
    .load_word    (load_word),
    .load_done    (load_done),
    .skid_write   (skid_write),
    .skid_read    (skid_read),
    .skid_address (skid_address),
    .read_data_b  (read_data_b),
    .range_lut    (range_lut),
    .lambda       (lambda),
    .x_first      (x_first),
    .x_last       (x_last),
    .y_first      (y_first),
    .y_last       (y_last),
    .scan_en      (scan_en)
  );

  // SEQUENCER
  dg_pass_seq u_seq (
    .clk            (clk),
    .rst_n          (part_rst_n),
    .loading        (loading),
    .load_write     (load_write),
    .load_address   (load_address),
    .load_done      (load_done),
    .skid_write     (skid_write),
    .skid_read      (skid_read),
    .skid_address   (skid_address),
    .x_first        (x_first),
    .x_last         (x_last),
    .y_first        (y_first),
    .y_last         (y_last),
    .drain_grant    (drain_grant),
    .drain_done     (drain_done),
    .drain_arrival  (drain_arrival),
    .drain_inflight (drain_inflight),
    .a_enable       (a_enable),
    .a_write        (a_write),
    .a_address      (a_address),
    .b_enable       (b_enable),
    .b_write        (b_write),
    .b_address      (b_address),
    .write_guides   (write_guides),
    .write_samples  (write_samples),
    .read_from_b    (read_from_b),
    .window_shift   (window_shift),
    .lane_busy      (lane_busy),
    .phase_a        (phase_a),
    .phase_b        (phase_b),
    .phase_c        (phase_c),
    .row_flags      (row_flags),
    .column_flags   (column_flags),
    .scan_en        (scan_en)
  );

  // TILE BUFFERS
  // Lane k owns bits 16k to 16k+15 of both buffers. Sample s is written by lane s % LANES.
  always_ff @(posedge clk) begin
    for (int s = 0; s < N; s++) begin
      write_word[SAMPLE_W*s+DEPTH_W +: GUIDE_W] <= load_word[SAMPLE_W*s+DEPTH_W +: GUIDE_W];
      if (loading || skid_write) begin
        write_word[SAMPLE_W*s +: DEPTH_W] <= load_word[SAMPLE_W*s +: DEPTH_W];
      end else begin
        write_word[SAMPLE_W*s +: DEPTH_W] <= result[s % LANES];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < N; s++) begin
      write_mask[SAMPLE_W*s +: DEPTH_W] = {DEPTH_W{write_samples[s]}};
      write_mask[SAMPLE_W*s+DEPTH_W +: GUIDE_W] = {GUIDE_W{write_samples[s] && write_guides}};
    end
  end

  dg_sram_512x64 u_buffer_a (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (a_enable),
    .write      (a_write),
    .address    (a_address),
    .write_data (write_word),
    .write_mask (write_mask),
    .read_data  (read_data_a),
    .scan_en    (scan_en)
  );

  dg_sram_512x64 u_buffer_b (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (b_enable),
    .write      (b_write),
    .address    (b_address),
    .write_data (write_word),
    .write_mask (write_mask),
    .read_data  (read_data_b),
    .scan_en    (scan_en)
  );

  // CLOCK GATES
  dg_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_shift || !part_rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_window)
  );

  dg_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (lane_busy),
    .scan_en   (scan_en),
    .gated_clk (clk_lanes)
  );

  // WINDOW
  dg_row_window u_window (
    .clk          (clk_window),
    .core_clk     (clk),
    .rst_n        (part_rst_n),
    .shift        (window_shift),
    .read_data_a  (read_data_a),
    .read_data_b  (read_data_b),
    .read_from_b  (read_from_b),
    .phase_a      (phase_a),
    .phase_b      (phase_b),
    .phase_c      (phase_c),
    .row_flags    (row_flags),
    .column_flags (column_flags),
    .guides       (guides),
    .enables      (enables),
    .depths       (depths),
    .center_depth (center_depth),
    .scan_en      (scan_en)
  );

  // LANES
  // Lane k takes the west term of its sample from lane k-1. Lane 0 has no lane on its
  // left in the same cycle, so it forms its west term itself.
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    dg_lane #(
      .OWN_WEST (k == 0)
    ) u_lane (
      .clk          (clk_lanes),
      .range_lut    (range_lut),
      .lambda       (lambda),
      .guides       (guides[k]),
      .enables      (enables[k]),
      .depths       (depths[k]),
      .center_depth (center_depth[k]),
      .west_flow    (east_flow[(k + LANES - 1) % LANES]),
      .east_flow    (east_flow[k]),
      .result       (result[k])
    );
  end

  // TILE-OUT
  dg_tout_tx u_tout (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .scan_en    (scan_en),
    .tout_data  (tout_data),
    .tout_valid (tout_valid),
    .tout_ready (tout_ready),
    .read_data  (read_data_a),
    .arrival    (drain_arrival),
    .inflight   (drain_inflight),
    .grant      (drain_grant),
    .done       (drain_done)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
