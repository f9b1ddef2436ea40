// Unit bench of the AXI master: random traffic from all four requesters against a stalling fabric.
module dg_axi_master_tb;
  import dg_pkg::*;

  localparam int BURSTS = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.35 clk = ~clk;

  logic                  luma_aw_valid = 1'b0;
  logic                  luma_aw_ready;
  logic [AXI_ADDR_W-1:0] luma_aw_addr = '0;
  logic                  luma_w_valid = 1'b0;
  logic                  luma_w_ready;
  logic [AXI_DATA_W-1:0] luma_w_data = '0;
  logic                  luma_w_last = 1'b0;
  logic                  luma_b_done;
  logic                  tile_aw_valid = 1'b0;
  logic                  tile_aw_ready;
  logic [AXI_ADDR_W-1:0] tile_aw_addr = '0;
  logic                  tile_w_valid = 1'b0;
  logic                  tile_w_ready;
  logic [AXI_DATA_W-1:0] tile_w_data = '0;
  logic                  tile_w_last = 1'b0;
  logic                  tile_b_done;
  logic                  loader_ar_valid = 1'b0;
  logic                  loader_ar_ready;
  logic [AXI_ADDR_W-1:0] loader_ar_addr = '0;
  logic [7:0]            loader_ar_len = '0;
  logic                  loader_r_valid;
  logic                  loader_r_ready = 1'b0;
  logic                  prev_ar_valid = 1'b0;
  logic                  prev_ar_ready;
  logic [AXI_ADDR_W-1:0] prev_ar_addr = '0;
  logic [7:0]            prev_ar_len = '0;
  logic                  prev_r_valid;
  logic                  prev_r_ready = 1'b0;
  logic [AXI_DATA_W-1:0] read_data;
  logic                  read_last;
  logic                  bus_error;
  logic [AXI_ID_W-1:0]   axi_awid;
  logic [AXI_ADDR_W-1:0] axi_awaddr;
  logic [7:0]            axi_awlen;
  logic [2:0]            axi_awsize;
  logic [1:0]            axi_awburst;
  logic                  axi_awvalid;
  logic                  axi_awready = 1'b0;
  logic [AXI_DATA_W-1:0] axi_wdata;
  logic [AXI_STRB_W-1:0] axi_wstrb;
  logic                  axi_wlast;
  logic                  axi_wvalid;
  logic                  axi_wready = 1'b0;
  logic [AXI_ID_W-1:0]   axi_bid = '0;
  logic [1:0]            axi_bresp = '0;
  logic                  axi_bvalid = 1'b0;
  logic                  axi_bready;
  logic [AXI_ID_W-1:0]   axi_arid;
  logic [AXI_ADDR_W-1:0] axi_araddr;
  logic [7:0]            axi_arlen;
  logic [2:0]            axi_arsize;
  logic [1:0]            axi_arburst;
  logic                  axi_arvalid;
  logic                  axi_arready = 1'b0;
  logic [AXI_ID_W-1:0]   axi_rid = '0;
  logic [AXI_DATA_W-1:0] axi_rdata = '0;
  logic [1:0]            axi_rresp = '0;
  logic                  axi_rlast = 1'b0;
  logic                  axi_rvalid = 1'b0;
  logic                  axi_rready;
  logic                  scan_en = 1'b0;

  dg_axi_master dut (.*);

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [127:0] pattern(logic [31:0] address, int beat);
    return {address, 32'(beat), ~address, address ^ 32'(beat * 7919)};
  endfunction

  // WRITE REQUESTERS
  // Each sends an address and then its four beats, and may start the next address before the
  // data of the last has gone.
  logic [31:0] luma_sent[$];
  logic [31:0] tile_sent[$];
  int          luma_beat = 0;
  int          tile_beat = 0;
  int          luma_bursts = 0;
  int          tile_bursts = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (luma_aw_valid && luma_aw_ready) begin
        luma_sent.push_back(luma_aw_addr);
        luma_aw_valid <= 1'b0;
      end
      if ((!luma_aw_valid || luma_aw_ready) && luma_bursts < BURSTS && luma_sent.size() < 2
          && $urandom_range(0, 9) < 3) begin
        luma_aw_valid <= 1'b1;
        luma_aw_addr <= {12'h001, 14'($urandom), 6'd0};
        luma_bursts++;
      end
      if (luma_w_valid && luma_w_ready) begin
        luma_w_valid <= 1'b0;
        if (luma_beat == 3) begin
          luma_beat = 0;
          void'(luma_sent.pop_front());
        end else begin
          luma_beat++;
        end
      end
      if ((!luma_w_valid || luma_w_ready) && luma_sent.size() > 0 && $urandom_range(0, 9) < 7
          && !(luma_w_valid && luma_w_ready && luma_beat == 0 && luma_sent.size() == 0)) begin
        luma_w_valid <= 1'b1;
        luma_w_data <= pattern(luma_sent[0], luma_beat);
        luma_w_last <= luma_beat == 3;
      end

      if (tile_aw_valid && tile_aw_ready) begin
        tile_sent.push_back(tile_aw_addr);
        tile_aw_valid <= 1'b0;
      end
      if ((!tile_aw_valid || tile_aw_ready) && tile_bursts < BURSTS && tile_sent.size() < 2
          && $urandom_range(0, 9) < 3) begin
        tile_aw_valid <= 1'b1;
        tile_aw_addr <= {12'h002, 14'($urandom), 6'd0};
        tile_bursts++;
      end
      if (tile_w_valid && tile_w_ready) begin
        tile_w_valid <= 1'b0;
        if (tile_beat == 3) begin
          tile_beat = 0;
          void'(tile_sent.pop_front());
        end else begin
          tile_beat++;
        end
      end
      if ((!tile_w_valid || tile_w_ready) && tile_sent.size() > 0 && $urandom_range(0, 9) < 7) begin
        tile_w_valid <= 1'b1;
        tile_w_data <= pattern(tile_sent[0], tile_beat);
        tile_w_last <= tile_beat == 3;
      end
    end
  end

  // READ REQUESTERS
  logic [31:0] loader_asked[$];
  int          loader_length[$];
  logic [31:0] prev_asked[$];
  int          loader_bursts = 0;
  int          loader_limit = BURSTS;
  int          prev_bursts = 0;
  int          loader_beat = 0;
  int          prev_beat = 0;
  int          loader_done = 0;
  int          prev_done = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (loader_ar_valid && loader_ar_ready) loader_ar_valid <= 1'b0;
      if ((!loader_ar_valid || loader_ar_ready) && loader_bursts < loader_limit && $urandom_range(0, 9) < 4) begin
        loader_ar_valid <= 1'b1;
        loader_ar_addr <= {12'h003, 14'($urandom), 6'd0};
        loader_ar_len <= $urandom_range(0, 1) ? 8'd3 : 8'd5;
        loader_bursts++;
      end
      if (loader_ar_valid && loader_ar_ready) begin
        loader_asked.push_back(loader_ar_addr);
        loader_length.push_back(int'(loader_ar_len) + 1);
      end

      if (prev_ar_valid && prev_ar_ready) begin
        prev_ar_valid <= 1'b0;
        prev_asked.push_back(prev_ar_addr);
      end
      if ((!prev_ar_valid || prev_ar_ready) && prev_bursts < BURSTS && $urandom_range(0, 9) < 2) begin
        prev_ar_valid <= 1'b1;
        prev_ar_addr <= {12'h004, 14'($urandom), 6'd0};
        prev_ar_len <= 8'd3;
        prev_bursts++;
      end

      // The loader pauses now and then, the writer always takes its data
      loader_r_ready <= $urandom_range(0, 9) < 6;
      prev_r_ready <= 1'b1;
      if (loader_r_valid && loader_r_ready) begin
        if (read_data !== pattern(loader_asked[0], loader_beat)
            || read_last != (loader_beat == loader_length[0] - 1)) begin
          $display("ERROR loader beat %0d of %h", loader_beat, loader_asked[0]);
          errors++;
        end
        if (loader_beat == loader_length[0] - 1) begin
          void'(loader_asked.pop_front());
          void'(loader_length.pop_front());
          loader_beat = 0;
          loader_done++;
        end else begin
          loader_beat++;
        end
      end
      if (prev_r_valid && prev_r_ready) begin
        if (read_data !== pattern(prev_asked[0], prev_beat) || read_last != (prev_beat == 3)) begin
          $display("ERROR D[prev] beat %0d of %h", prev_beat, prev_asked[0]);
          errors++;
        end
        if (prev_beat == 3) begin
          void'(prev_asked.pop_front());
          prev_beat = 0;
          prev_done++;
        end else begin
          prev_beat++;
        end
      end
    end
  end

  // FABRIC
  typedef struct {
    logic [1:0]  id;
    logic [31:0] address;
    int          beats;
  } burst_t;

  burst_t         write_order[$];
  logic [127:0]   write_data[$];       // beats taken ahead of their address
  int             address_cycle[$];
  int             data_cycle[$];
  burst_t         read_queue [2][$];
  int             write_beat = 0;
  int             data_beat = 0;
  int             data_first = 0;      // bursts whose first beat came before the address
  int             data_together = 0;
  int             data_after = 0;
  int             response_due[$];
  logic [1:0]     response_id[$];
  int             read_beat [2];
  int             errors_sent = 0;
  int             errors_seen = 0;
  int             tile_responses = 0;
  int             tile_done_seen = 0;
  int             luma_responses = 0;
  int             luma_done_seen = 0;

  // Write acceptance changes policy every 50 to 200 cycles. Each keeps the write channels
  // moving from any state the others leave.
  typedef enum {ANY_ORDER, DATA_FIRST, ADDRESS_FIRST, TOGETHER} write_policy_t;

  write_policy_t write_policy = ANY_ORDER;
  int            policy_cycles = 0;
  logic          address_waiting;
  logic          data_waiting;

  assign address_waiting = axi_awvalid && !axi_awready;
  assign data_waiting = axi_wvalid && !axi_wready;

  always @(posedge clk) begin
    axi_arready <= $urandom_range(0, 9) < 5;

    if (axi_awvalid && axi_awready) begin
      burst_t b;
      if (axi_awlen != 8'd3 || axi_awsize != 3'd4 || axi_awburst != 2'd1) begin
        $display("ERROR write burst shape");
        errors++;
      end
      if (axi_awid != (axi_awaddr[31:20] == 12'h002 ? ID_TILE : ID_LUMA)) begin
        $display("ERROR write ID %0d for %h", axi_awid, axi_awaddr);
        errors++;
      end
      b.id = axi_awid;
      b.address = axi_awaddr;
      b.beats = 4;
      write_order.push_back(b);
      address_cycle.push_back(cycle);
    end

    // Write data may come before, with or after its address, so beats wait here for it
    if (axi_wvalid && axi_wready) begin
      if (axi_wlast != (data_beat == 3) || axi_wstrb != '1) begin
        $display("ERROR cycle %0d: write beat %0d with wlast %b, wstrb %h", cycle, data_beat, axi_wlast, axi_wstrb);
        errors++;
      end
      if (data_beat == 0) data_cycle.push_back(cycle);
      data_beat = data_beat == 3 ? 0 : data_beat + 1;
      write_data.push_back(axi_wdata);
    end

    // Order of each burst's address and first beat
    if (address_cycle.size() > 0 && data_cycle.size() > 0) begin
      if (data_cycle[0] < address_cycle[0]) data_first++;
      else if (data_cycle[0] == address_cycle[0]) data_together++;
      else data_after++;
      void'(address_cycle.pop_front());
      void'(data_cycle.pop_front());
    end

    // Each beat must match the burst whose address came first, in address order
    while (write_order.size() > 0 && write_data.size() > 0) begin
      if (write_data[0] !== pattern(write_order[0].address, write_beat)) begin
        $display("ERROR cycle %0d: write beat %0d of %h out of order", cycle, write_beat, write_order[0].address);
        errors++;
      end
      void'(write_data.pop_front());
      if (write_beat == 3) begin
        response_due.push_back(cycle + $urandom_range(2, 30));
        response_id.push_back(write_order[0].id);
        void'(write_order.pop_front());
        write_beat = 0;
      end else begin
        write_beat++;
      end
    end

    if (policy_cycles == 0) begin
      write_policy = write_policy_t'($urandom_range(0, 3));
      policy_cycles = $urandom_range(50, 200);
    end else begin
      policy_cycles--;
    end

    case (write_policy)
      ANY_ORDER: begin
        axi_awready <= $urandom_range(0, 9) < 5;
        axi_wready <= $urandom_range(0, 9) < 6;
      end

      // The address waits for a whole burst of data
      DATA_FIRST: begin
        axi_awready <= write_data.size() >= 4 && $urandom_range(0, 9) < 5;
        axi_wready <= $urandom_range(0, 9) < 6;
      end

      // Data waits for an address that still has beats to come
      ADDRESS_FIRST: begin
        axi_awready <= $urandom_range(0, 9) < 5;
        axi_wready <= write_order.size() > 0 && $urandom_range(0, 9) < 6;
      end

      // A new burst's address and first beat are taken in one cycle. Only a waiting valid is
      // sure to stay up, so both readies rise together once both are seen waiting.
      TOGETHER: begin
        if (write_data.size() > 0) begin
          axi_awready <= $urandom_range(0, 9) < 5;
          axi_wready <= $urandom_range(0, 9) < 6;
        end else if (write_order.size() > 0) begin
          axi_awready <= 1'b0;
          axi_wready <= $urandom_range(0, 9) < 6;
        end else begin
          axi_awready <= address_waiting && data_waiting;
          axi_wready <= address_waiting && data_waiting;
        end
      end
    endcase

    if (axi_bvalid && axi_bready) begin
      axi_bvalid <= 1'b0;
    end
    if ((!axi_bvalid || axi_bready) && response_due.size() > 0 && cycle >= response_due[0]) begin
      axi_bvalid <= 1'b1;
      axi_bid <= response_id[0];
      axi_bresp <= $urandom_range(0, 49) == 0 ? 2'b10 : 2'b00;
      if (response_id[0] == ID_TILE) tile_responses++;
      if (response_id[0] == ID_LUMA) luma_responses++;
      void'(response_due.pop_front());
      void'(response_id.pop_front());
    end

    if (axi_arvalid && axi_arready) begin
      burst_t b;
      if (axi_arsize != 3'd4 || axi_arburst != 2'd1) begin
        $display("ERROR read burst shape");
        errors++;
      end
      b.id = axi_arid;
      b.address = axi_araddr;
      b.beats = int'(axi_arlen) + 1;
      read_queue[axi_arid[0]].push_back(b);
    end

    // Read data of the two IDs interleaves at random, each ID in order
    if (axi_rvalid && axi_rready) begin
      int q;
      q = int'(axi_rid[0]);
      if (read_beat[q] == read_queue[q][0].beats - 1) begin
        void'(read_queue[q].pop_front());
        read_beat[q] = 0;
      end else begin
        read_beat[q]++;
      end
      axi_rvalid <= 1'b0;
    end
    if (!axi_rvalid || axi_rready) begin
      int q;
      q = $urandom_range(0, 1);
      if (read_queue[q].size() == 0) q = 1 - q;
      if (axi_rvalid && axi_rready && read_queue[q].size() == 0) q = 1 - q;
      if (read_queue[q].size() > 0 && $urandom_range(0, 9) < 8) begin
        axi_rvalid <= 1'b1;
        axi_rid <= read_queue[q][0].id;
        axi_rdata <= pattern(read_queue[q][0].address, read_beat[q]);
        axi_rlast <= read_beat[q] == read_queue[q][0].beats - 1;
        axi_rresp <= $urandom_range(0, 199) == 0 ? 2'b10 : 2'b00;
      end
    end

    if (bus_error) errors_seen++;
    if (tile_b_done) tile_done_seen++;
    if (luma_b_done) luma_done_seen++;
  end

  // RESPONSE PULSES
  // Each response taken gives one pulse to its own requester within three cycles, in the order
  // taken: luma_b_done for ID 0 and tile_b_done for ID 1, never both in one cycle.
  logic [1:0] taken_id[$];
  int         taken_cycle[$];
  int         pulse_errors = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (luma_b_done || tile_b_done) begin
        if (luma_b_done && tile_b_done) begin
          $display("ERROR cycle %0d: luma_b_done and tile_b_done together", cycle);
          pulse_errors++;
        end else if (taken_id.size() == 0) begin
          $display("ERROR cycle %0d: %s with no response taken", cycle, luma_b_done ? "luma_b_done" : "tile_b_done");
          pulse_errors++;
        end else begin
          if (taken_id[0] != (luma_b_done ? ID_LUMA : ID_TILE)) begin
            $display("ERROR cycle %0d: %s for a response of ID %0d", cycle, luma_b_done ? "luma_b_done" : "tile_b_done",
                     taken_id[0]);
            pulse_errors++;
          end
          void'(taken_id.pop_front());
          void'(taken_cycle.pop_front());
        end
      end
      if (taken_cycle.size() > 0 && cycle - taken_cycle[0] > 3) begin
        $display("ERROR cycle %0d: no pulse for the response of ID %0d taken in cycle %0d", cycle, taken_id[0],
                 taken_cycle[0]);
        pulse_errors++;
        void'(taken_id.pop_front());
        void'(taken_cycle.pop_front());
      end
      if (axi_bvalid && axi_bready) begin
        taken_id.push_back(axi_bid);
        taken_cycle.push_back(cycle);
      end
    end
  end

  // Count error responses as they are taken
  always @(posedge clk) begin
    if ((axi_rvalid && axi_rready && axi_rresp != 0) || (axi_bvalid && axi_bready && axi_bresp != 0)) begin
      errors_sent++;
    end
  end

  // RESET
  // Every valid, ready and pulse output of the master holds its reset value while rst_n is low.
  // read_last comes straight from the read capture register while the skid buffer is empty.
  int reset_checks = 0;

  task automatic check_reset_values(input string when);
    logic [11:0] outputs;
    outputs = {axi_awvalid, axi_wvalid, axi_wlast, axi_bready, axi_arvalid, axi_rready, loader_r_valid,
               prev_r_valid, read_last, tile_b_done, luma_b_done, bus_error};
    reset_checks++;
    if (outputs != '0) begin
      $display("ERROR %s: awvalid wvalid wlast bready arvalid rready loader_r_valid prev_r_valid read_last tile_b_done luma_b_done bus_error = %b",
               when, outputs);
      errors++;
    end
  endtask

  always @(negedge clk) begin
    if (!rst_n) check_reset_values($sformatf("cycle %0d in reset", cycle));
  end

  initial begin
    read_beat[0] = 0;
    read_beat[1] = 0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    wait (loader_done == BURSTS && prev_done == BURSTS && luma_bursts == BURSTS && tile_bursts == BURSTS
          && luma_sent.size() == 0 && tile_sent.size() == 0 && !luma_aw_valid && !tile_aw_valid);
    repeat (100) @(posedge clk);
    $display("reads %0d + %0d, write responses to the tile writer %0d and the luma writer %0d, errors %0d sent %0d seen",
             loader_done, prev_done, tile_done_seen, luma_done_seen, errors_sent, errors_seen);
    $display("write data before its address %0d, with it %0d, after it %0d", data_first, data_together, data_after);
    if (write_order.size() != 0 || write_data.size() != 0 || data_beat != 0) begin
      $display("ERROR %0d addresses and %0d beats left unmatched", write_order.size(), write_data.size());
      errors++;
    end
    if (data_first == 0 || data_together == 0 || data_after == 0) begin
      $display("ERROR write data missed one of the three orders against its address");
      errors++;
    end
    if (tile_done_seen != tile_responses || tile_responses != BURSTS) errors++;
    if (luma_done_seen != luma_responses || luma_responses != BURSTS) begin
      $display("ERROR %0d luma_b_done pulses for %0d ID 0 responses", luma_done_seen, luma_responses);
      errors++;
    end
    if (taken_id.size() != 0) errors++;
    errors += pulse_errors;
    if (errors_seen == 0 || errors_seen > errors_sent) errors++;

    // Reset in mid-traffic, in the cycle after the master took the last beat of a read burst
    loader_limit = BURSTS + 20;
    do @(negedge clk); while (!(axi_rvalid && axi_rready && axi_rlast));
    @(posedge clk);
    #1;
    if (!dut.r_last) begin
      $display("ERROR no captured last beat to reset in");
      errors++;
    end
    rst_n = 1'b0;
    #1;
    check_reset_values("just after rst_n fell");
    repeat (8) @(negedge clk);
    @(posedge clk);
    $display("reset values checked %0d times", reset_checks);
    if (reset_checks < 10) errors++;

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
