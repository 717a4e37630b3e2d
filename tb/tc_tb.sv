`timescale 1ns/1ps

module tc_tb;

  import tc_tb_pkg::*;

  typedef struct {
    logic [127:0] data;
    int unsigned  launch;
  } send_t;

  typedef struct {
    logic [127:0] request;
    logic [511:0] texels;
    int unsigned  accepted;
  } expect_t;

  // clock, resets and test pins
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         clk_div_phase = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  // texture units
  logic         req_valid [2];
  logic         req_ready [2];
  logic [127:0] req_data [2];
  logic         tex_valid [2];
  logic         tex_ready [2];
  logic [511:0] tex_data [2];

  // L2
  logic         l2_miss_valid;
  logic         l2_miss_ready;
  logic [63:0]  l2_miss_data;
  logic         l2_fill_valid;
  logic [5:0]   l2_fill_id;
  logic         l2_fill_beat;
  logic [511:0] l2_fill_data;
  logic         l2_fill_credit;

  // AXI4-Lite
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  mardan_tc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .clk_div_phase (clk_div_phase),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .u0_req_valid  (req_valid[0]),
    .u0_req_ready  (req_ready[0]),
    .u0_req_data   (req_data[0]),
    .u0_tex_valid  (tex_valid[0]),
    .u0_tex_ready  (tex_ready[0]),
    .u0_tex_data   (tex_data[0]),
    .u1_req_valid  (req_valid[1]),
    .u1_req_ready  (req_ready[1]),
    .u1_req_data   (req_data[1]),
    .u1_tex_valid  (tex_valid[1]),
    .u1_tex_ready  (tex_ready[1]),
    .u1_tex_data   (tex_data[1]),
    .l2_miss_valid (l2_miss_valid),
    .l2_miss_ready (l2_miss_ready),
    .l2_miss_data  (l2_miss_data),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_id    (l2_fill_id),
    .l2_fill_beat  (l2_fill_beat),
    .l2_fill_data  (l2_fill_data),
    .l2_fill_credit(l2_fill_credit),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp)
  );

  int unsigned cycle = 0;

  tc_tb_l2 l2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .miss_valid  (l2_miss_valid),
    .miss_ready  (l2_miss_ready),
    .miss_data   (l2_miss_data),
    .fill_valid  (l2_fill_valid),
    .fill_id     (l2_fill_id),
    .fill_beat   (l2_fill_beat),
    .fill_data   (l2_fill_data),
    .fill_credit (l2_fill_credit)
  );

  // core clock
  real period_ns = 0.909;
  real high_ns = 0.454;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // cycle count, divider phase and resets
  bit          core_reset_request = 1;
  bit          axi_reset_request = 1;
  int          core_reset_edges = 0;
  int          axi_reset_edges = 0;
  int unsigned watchdog_cycles = 60000;
  logic        phase_before = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_div_phase <= !clk_div_phase;
    rst_n <= !core_reset_request;
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
    if (clk_div_phase) begin
      axi_rst_n <= !axi_reset_request;
      axi_reset_edges <= axi_rst_n ? 0 : axi_reset_edges + 1;
    end

    if (clk_div_phase == phase_before) begin
      fail("clk_div_phase did not alternate");
    end
    phase_before <= clk_div_phase;

    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      end_run();
    end
  end

  // unit drivers and scoreboard
  send_t       send_queue [2][$];
  expect_t     expected [2][$];
  int          valid_percent [2];
  int          ready_percent [2];
  int unsigned count_access [2];
  int unsigned count_error [2];
  int unsigned accepted_count [2];
  int unsigned returned_count [2];
  int unsigned accept_cycle [2];
  int unsigned return_cycle [2];
  int unsigned latency_last [2];
  int unsigned stalled_cycles [2];
  int unsigned accept_log [2][$];
  bit          log_accepts = 0;
  bit          tex_waiting [2];
  logic [511:0] tex_held [2];
  int unsigned unit_random = 32'h2545_f491;

  initial begin
    for (int unit = 0; unit < 2; unit++) begin
      req_valid[unit] = 1'b0;
      req_data[unit] = '0;
      tex_ready[unit] = 1'b0;
      valid_percent[unit] = 100;
      ready_percent[unit] = 100;
      count_access[unit] = 0;
      count_error[unit] = 0;
      accepted_count[unit] = 0;
      returned_count[unit] = 0;
      accept_cycle[unit] = 0;
      return_cycle[unit] = 0;
      latency_last[unit] = 0;
      stalled_cycles[unit] = 0;
      tex_waiting[unit] = 0;
      tex_held[unit] = '0;
    end
  end

  function automatic void check_texels(int unit);
    expect_t entry;
    if (expected[unit].size() == 0) begin
      fail($sformatf("unit %0d returned texels with no quad outstanding", unit));
      return;
    end
    entry = expected[unit].pop_front();
    for (int pixel = 0; pixel < 4; pixel++) begin
      if (tex_data[unit][128 * pixel +: 128] !== entry.texels[128 * pixel +: 128]) begin
        fail($sformatf("unit %0d quad %h accepted in cycle %0d: pixel %0d returned %h, expected %h",
                       unit, entry.request, entry.accepted, pixel,
                       tex_data[unit][128 * pixel +: 128], entry.texels[128 * pixel +: 128]));
      end
    end
    latency_last[unit] = cycle - entry.accepted;
    return_cycle[unit] = cycle;
    returned_count[unit]++;
  endfunction

  always @(posedge clk) begin
    for (int unit = 0; unit < 2; unit++) begin
      bit           accept;
      logic [511:0] texels;
      bit           error;
      expect_t      entry;
      send_t        item;

      accept = req_valid[unit] && req_ready[unit];

      if (!rst_n) begin
        // quads in flight are dropped, and once the reset has passed the synchroniser no port may move
        if (core_reset_edges >= RESET_GRACE) begin
          if (accept) begin
            fail($sformatf("unit %0d request accepted during core reset", unit));
          end
          if (tex_valid[unit]) begin
            fail($sformatf("unit %0d texels valid during core reset", unit));
          end
        end
        expected[unit].delete();
        tex_waiting[unit] = 0;
        count_access[unit] = 0;
        count_error[unit] = 0;
      end else begin
        if (accept) begin
          decode_quad(req_data[unit], texels, error);
          entry.request = req_data[unit];
          entry.texels = texels;
          entry.accepted = cycle;
          expected[unit].push_back(entry);
          count_access[unit]++;
          if (error) begin
            count_error[unit]++;
          end
          accepted_count[unit]++;
          accept_cycle[unit] = cycle;
          if (log_accepts) begin
            accept_log[unit].push_back(cycle);
          end
          l2.note_request(req_data[unit][31:3]);
        end
        if (req_valid[unit] && !req_ready[unit]) begin
          stalled_cycles[unit]++;
        end

        if (tex_waiting[unit] && (!tex_valid[unit] || tex_data[unit] != tex_held[unit])) begin
          fail($sformatf("unit %0d texels withdrawn or changed before they were taken", unit));
        end
        tex_waiting[unit] = tex_valid[unit] && !tex_ready[unit];
        tex_held[unit] = tex_data[unit];
        if (tex_valid[unit] && tex_ready[unit]) begin
          check_texels(unit);
        end
      end

      // next request, held until taken
      if (accept || !req_valid[unit]) begin
        if (send_queue[unit].size() > 0 && send_queue[unit][0].launch <= cycle + 1
            && (valid_percent[unit] >= 100 || chance(unit_random, valid_percent[unit]))) begin
          item = send_queue[unit].pop_front();
          req_valid[unit] <= 1'b1;
          req_data[unit] <= item.data;
        end else begin
          req_valid[unit] <= 1'b0;
        end
      end

      if (ready_percent[unit] >= 100) begin
        tex_ready[unit] <= 1'b1;
      end else if (ready_percent[unit] <= 0) begin
        tex_ready[unit] <= 1'b0;
      end else begin
        tex_ready[unit] <= chance(unit_random, ready_percent[unit]);
      end
    end
  end

  // request ports shut and reopened by an invalidate
  bit          watch_ports = 0;
  bit          ports_shut = 0;
  int unsigned shut_log [$];
  int unsigned open_log [$];

  always @(negedge clk) begin
    if (watch_ports && rst_n) begin
      if (!ports_shut && !req_ready[0] && !req_ready[1]) begin
        ports_shut = 1;
        shut_log.push_back(cycle);
      end else if (ports_shut && req_ready[0] && req_ready[1]) begin
        ports_shut = 0;
        open_log.push_back(cycle);
        for (int unit = 0; unit < 2; unit++) begin
          foreach (expected[unit][index]) begin
            if (expected[unit][index].accepted < shut_log[shut_log.size() - 1]) begin
              fail($sformatf("ports reopened in cycle %0d while unit %0d quad %h, taken in cycle %0d before the shut in cycle %0d, had not returned",
                             cycle, unit, expected[unit][index].request, expected[unit][index].accepted,
                             shut_log[shut_log.size() - 1]));
            end
          end
        end
      end
    end
  end

  // AXI4-Lite master on axi_clk edges
  logic [11:0] read_address = '0;
  bit          read_hold = 0;
  int unsigned read_requests = 0;
  int unsigned read_done = 0;
  int          read_state = 0;
  logic [31:0] read_data = '0;
  logic [1:0]  read_response = '0;
  bit          read_dropped = 0;
  int          read_ready_delay = 0;
  int          r_delay = 0;
  bit          r_waiting = 0;
  logic [33:0] r_held = '0;

  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strobe = '0;
  int          write_address_delay = 0;
  int          write_data_delay = 0;
  bit          write_hold = 0;
  int unsigned write_requests = 0;
  int unsigned write_done = 0;
  bit          write_active = 0;
  int          aw_state = 0;
  int          w_state = 0;
  int          aw_wait = 0;
  int          w_wait = 0;
  int unsigned write_address_cycle = 0;
  int unsigned write_data_cycle = 0;
  logic [1:0]  write_response = '0;
  bit          write_dropped = 0;
  int          write_ready_delay = 0;
  int          b_delay = 0;
  bit          b_waiting = 0;
  logic [1:0]  b_held = '0;

  always @(posedge clk) begin
    if (clk_div_phase) begin
      if (!axi_rst_n) begin
        if (axi_reset_edges >= RESET_GRACE
            && (axi_awready || axi_wready || axi_arready || axi_rvalid || axi_bvalid)) begin
          fail("AXI4-Lite port active during AXI reset");
        end
        // a transfer under way is dropped, and a command not yet started waits for the reset to end
        if (read_state != 0) begin
          read_dropped = 1;
          read_done++;
          read_state = 0;
        end
        if (write_active) begin
          write_dropped = 1;
          write_done++;
          write_active = 0;
        end
        r_waiting = 0;
        b_waiting = 0;
        axi_arvalid <= 1'b0;
        axi_rready <= 1'b0;
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        axi_bready <= 1'b0;
      end else begin
        if (!rst_n && core_reset_edges >= RESET_GRACE + 1 && (axi_awready || axi_wready || axi_arready)) begin
          fail("AXI4-Lite transfer offered while the core is in reset");
        end

        // read channel
        if (r_waiting && (!axi_rvalid || {axi_rdata, axi_rresp} != r_held)) begin
          fail("AXI4-Lite read response withdrawn or changed before it was taken");
        end
        r_waiting = axi_rvalid && !axi_rready;
        r_held = {axi_rdata, axi_rresp};
        if (axi_rvalid && read_state != 2) begin
          fail("AXI4-Lite read response with no read outstanding");
        end
        case (read_state)
          0: begin
            if (read_requests != read_done) begin
              axi_arvalid <= 1'b1;
              axi_araddr <= read_address;
              read_dropped = 0;
              read_state = 1;
            end
          end
          1: begin
            if (axi_arvalid && axi_arready) begin
              axi_arvalid <= 1'b0;
              r_delay = read_ready_delay;
              axi_rready <= !read_hold && r_delay == 0;
              read_state = 2;
            end
          end
          default: begin
            if (axi_rvalid && axi_rready) begin
              read_data = axi_rdata;
              read_response = axi_rresp;
              read_done++;
              read_state = 0;
              axi_rready <= 1'b0;
            end else begin
              if (axi_rvalid && r_delay > 0) begin
                r_delay--;
              end
              axi_rready <= !read_hold && r_delay == 0;
            end
          end
        endcase

        // write channels
        if (b_waiting && (!axi_bvalid || axi_bresp != b_held)) begin
          fail("AXI4-Lite write response withdrawn or changed before it was taken");
        end
        b_waiting = axi_bvalid && !axi_bready;
        b_held = axi_bresp;
        if (axi_bvalid && !(write_active && aw_state == 2 && w_state == 2)) begin
          fail("AXI4-Lite write response before both address and data were taken");
        end
        if (!write_active && write_requests != write_done) begin
          write_active = 1;
          write_dropped = 0;
          aw_state = 0;
          w_state = 0;
          aw_wait = write_address_delay;
          w_wait = write_data_delay;
          b_delay = write_ready_delay;
        end
        if (write_active) begin
          case (aw_state)
            0: begin
              if (aw_wait <= 0) begin
                axi_awvalid <= 1'b1;
                axi_awaddr <= write_address;
                aw_state = 1;
              end else begin
                aw_wait--;
              end
            end
            1: begin
              if (axi_awvalid && axi_awready) begin
                axi_awvalid <= 1'b0;
                aw_state = 2;
                write_address_cycle = cycle;
              end
            end
            default: ;
          endcase
          case (w_state)
            0: begin
              if (w_wait > 0) begin
                w_wait--;
              end else if (!write_hold) begin
                axi_wvalid <= 1'b1;
                axi_wdata <= write_data;
                axi_wstrb <= write_strobe;
                w_state = 1;
              end
            end
            1: begin
              if (axi_wvalid && axi_wready) begin
                axi_wvalid <= 1'b0;
                w_state = 2;
                write_data_cycle = cycle;
              end
            end
            default: ;
          endcase
          if (axi_bvalid && axi_bready) begin
            write_response = axi_bresp;
            write_done++;
            write_active = 0;
            axi_bready <= 1'b0;
          end else begin
            if (axi_bvalid && b_delay > 0) begin
              b_delay--;
            end
            axi_bready <= b_delay == 0;
          end
        end
      end
    end
  end

  // test tasks, run between edges
  int unsigned test_random = 32'h6c07_8965;
  logic [22:0] next_tag = 23'h000400;
  int unsigned misses_counted_from = 0;
  string       test_name = "workload";
  int          seed = 1;

  function automatic void end_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d check(s) failed in test %s", failures, test_name);
    end
    $finish;
  endfunction

  task automatic step(int unsigned count);
    repeat (count) @(negedge clk);
  endtask

  function automatic logic [28:0] fresh_line(logic [5:0] set);
    next_tag = next_tag + 23'd1;
    return make_line(next_tag, set);
  endfunction

  function automatic void push(int unit, logic [127:0] data, int unsigned launch = 0);
    send_t item;
    item.data = data;
    item.launch = launch;
    send_queue[unit].push_back(item);
  endfunction

  function automatic bit unit_idle(int unit);
    return send_queue[unit].size() == 0 && !req_valid[unit] && expected[unit].size() == 0;
  endfunction

  function automatic bit all_idle();
    return unit_idle(0) && unit_idle(1) && l2.outstanding == 0;
  endfunction

  task automatic drain(string what, int unsigned limit = 20000);
    int unsigned start;
    start = cycle;
    while (!all_idle()) begin
      step(1);
      if (cycle - start > limit) begin
        fail($sformatf("%s: traffic did not drain in %0d cycles (unit 0 owes %0d quads, unit 1 owes %0d, %0d misses outstanding, %0d held)",
                       what, limit, expected[0].size() + send_queue[0].size(), expected[1].size() + send_queue[1].size(),
                       l2.outstanding, l2.held_count()));
        end_run();
      end
    end
    step(12);
    if (l2.credits != FILL_CREDITS) begin
      fail($sformatf("%s: L2 holds %0d fill credits once idle, not four", what, l2.credits));
    end
  endtask

  task automatic wait_unit_idle(int unit, string what, int unsigned limit = 3000);
    int unsigned start;
    start = cycle;
    while (!unit_idle(unit)) begin
      step(1);
      if (cycle - start > limit) begin
        fail($sformatf("%s: unit %0d owes %0d quads after %0d cycles", what, unit,
                       expected[unit].size() + send_queue[unit].size(), limit));
        end_run();
      end
    end
  endtask

  task automatic wait_outstanding(int count, string what, int unsigned limit = 2000);
    int unsigned start;
    start = cycle;
    while (l2.outstanding < count) begin
      step(1);
      if (cycle - start > limit) begin
        fail($sformatf("%s: only %0d of %0d misses reached L2", what, l2.outstanding, count));
        end_run();
      end
    end
  endtask

  // one quad alone, with the directory's expectation when expect_miss is negative; its
  // texels come only after its own fill has completed, so nothing of it is left once they return
  task automatic send_alone(int unit, logic [127:0] data, int expect_miss, string what);
    int unsigned misses_before;
    int unsigned missed;
    int          expectation;
    int unsigned start;

    expectation = expect_miss;
    if (expectation < 0) begin
      expectation = l2.resident(data[31:3]) ? 0 : 1;
    end
    misses_before = l2.misses;
    push(unit, data);
    start = cycle;
    while (!all_idle()) begin
      step(1);
      if (cycle - start > 3000) begin
        fail($sformatf("%s: unit %0d quad %h did not return", what, unit, data));
        end_run();
      end
    end
    missed = l2.misses - misses_before;
    if (missed != expectation) begin
      fail($sformatf("%s: unit %0d quad %h caused %0d misses, expected %0d", what, unit, data, missed, expectation));
    end
  endtask

  // AXI4-Lite transfers
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int unsigned start;
    read_address = address;
    read_hold = 0;
    read_requests++;
    start = cycle;
    while (read_done != read_requests) begin
      step(1);
      if (cycle - start > 2000) begin
        fail($sformatf("AXI4-Lite read of %h got no response", address));
        end_run();
      end
    end
    data = read_data;
    response = read_response;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    int unsigned start;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_hold = 0;
    write_requests++;
    start = cycle;
    while (write_done != write_requests) begin
      step(1);
      if (cycle - start > 2000) begin
        fail($sformatf("AXI4-Lite write of %h got no response", address));
        end_run();
      end
    end
    response = write_response;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] value, logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response != expected_response) begin
      fail($sformatf("read of %h answered %b, expected %b", address, response, expected_response));
    end else if (response == OKAY && data != value) begin
      fail($sformatf("read of %h returned %h, expected %h", address, data, value));
    end
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] value, logic [3:0] strobe, logic [1:0] expected_response);
    logic [1:0] response;
    axi_write(address, value, strobe, response);
    if (response != expected_response) begin
      fail($sformatf("write of %h to %h answered %b, expected %b", value, address, response, expected_response));
    end
  endtask

  task automatic read_counter(input logic [11:0] low_address, output logic [47:0] value);
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0]  response;
    axi_read(low_address, low, response);
    if (response != OKAY) begin
      fail($sformatf("read of %h answered %b", low_address, response));
    end
    axi_read(low_address + 12'h4, high, response);
    if (response != OKAY) begin
      fail($sformatf("read of %h answered %b", low_address + 12'h4, response));
    end
    if (high[31:16] != '0) begin
      fail($sformatf("counter word %h has bits above 47 set (%h)", low_address + 12'h4, high));
    end
    value = {high[15:0], low};
  endtask

  // a live count lies between the quads taken before the read and those taken by its end
  task automatic check_counter_live(int unit);
    logic [47:0]  value;
    int unsigned  low_bound;
    int unsigned  high_bound;
    low_bound = count_access[unit];
    read_counter(unit == 0 ? U0_ACCESS_LO : U1_ACCESS_LO, value);
    high_bound = count_access[unit];
    if (value + 48'd4 < 48'(low_bound) || value > 48'(high_bound)) begin
      fail($sformatf("unit %0d access counter read %0d in traffic, outside %0d to %0d",
                     unit, value, low_bound, high_bound));
    end
  endtask

  // exact access and error counts, miss count in a range
  task automatic check_counters(string what, int miss_low_0, int miss_high_0, int miss_low_1, int miss_high_1);
    logic [47:0] value;
    logic [47:0] miss_sum;
    int          miss_low;
    int          miss_high;
    miss_sum = '0;
    for (int unit = 0; unit < 2; unit++) begin
      miss_low = unit == 0 ? miss_low_0 : miss_low_1;
      miss_high = unit == 0 ? miss_high_0 : miss_high_1;
      read_counter(unit == 0 ? U0_ACCESS_LO : U1_ACCESS_LO, value);
      if (value != 48'(count_access[unit])) begin
        fail($sformatf("%s: unit %0d access counter reads %0d, %0d quads were taken", what, unit, value, count_access[unit]));
      end
      read_counter(unit == 0 ? U0_ERROR_LO : U1_ERROR_LO, value);
      if (value != 48'(count_error[unit])) begin
        fail($sformatf("%s: unit %0d error counter reads %0d, %0d error quads were taken", what, unit, value, count_error[unit]));
      end
      read_counter(unit == 0 ? U0_MISS_LO : U1_MISS_LO, value);
      if (value < 48'(miss_low) || value > 48'(miss_high)) begin
        fail($sformatf("%s: unit %0d miss counter reads %0d, expected %0d to %0d", what, unit, value, miss_low, miss_high));
      end
      miss_sum += value;
    end

    // each L2 miss is a counted allocation
    if (miss_sum < 48'(l2.misses - misses_counted_from)) begin
      fail($sformatf("%s: miss counters add to %0d, below the %0d misses sent to L2", what, miss_sum,
                     l2.misses - misses_counted_from));
    end
  endtask

  task automatic clear_counters();
    expect_write(CTRL, 32'h2, 4'h1, OKAY);
    misses_counted_from = l2.misses;
    for (int unit = 0; unit < 2; unit++) begin
      count_access[unit] = 0;
      count_error[unit] = 0;
    end
  endtask

  task automatic start_run();
    core_reset_request = 1;
    axi_reset_request = 1;
    step(16);
    core_reset_request = 0;
    axi_reset_request = 0;
    step(2);
    for (int wait_cycles = 0; !(req_ready[0] && req_ready[1]); wait_cycles++) begin
      if (wait_cycles > 16) begin
        fail("request ports did not open after reset");
        end_run();
      end
      step(1);
    end
    expect_read(STATUS, 32'h1, OKAY);
    expect_read(CTRL, 32'h0, OKAY);
    misses_counted_from = l2.misses;
  endtask

  // misses from one unit in order, so the first line is the least recently used
  task automatic fill_lines(int unit, logic [28:0] lines [$], string what);
    foreach (lines[index]) begin
      push(unit, random_quad(lines[index], test_random));
    end
    drain(what);
  endtask

  // eight new lines in every set, which leaves every way valid
  task automatic fill_every_way(output logic [28:0] lines [$]);
    lines.delete();
    for (int way = 0; way < 8; way++) begin
      for (int set = 0; set < 64; set++) begin
        lines.push_back(fresh_line(6'(set)));
        push(set % 2, random_quad(lines[lines.size() - 1], test_random));
      end
    end
    drain("every way filled");
    for (int slot = 0; slot < 512; slot++) begin
      if (!l2.slot_valid[slot]) begin
        fail($sformatf("bench: slot %h was not filled", slot));
      end
    end
  endtask

  // every line is asked for once, so each must miss exactly once
  task automatic expect_one_miss_each(logic [28:0] lines [$], string what);
    int unsigned misses_before [$];
    foreach (lines[index]) begin
      misses_before.push_back(l2.miss_count(lines[index]));
      push(index % 2, random_quad(lines[index], test_random));
    end
    drain(what);
    foreach (lines[index]) begin
      if (l2.miss_count(lines[index]) != misses_before[index] + 1) begin
        fail($sformatf("%s: line %h missed %0d times, expected once", what, lines[index],
                       l2.miss_count(lines[index]) - misses_before[index]));
      end
    end
  endtask

  // both units miss on new lines of two sets in the same cycle, so the unit that wins the
  // allocation sends the first of the two misses
  task automatic allocation_conflict(output int winner);
    logic [28:0] line [2];
    int unsigned launch;

    launch = cycle + 2;
    for (int unit = 0; unit < 2; unit++) begin
      line[unit] = fresh_line(6'(62 + unit));
      push(unit, random_quad(line[unit], test_random), launch);
    end
    drain("allocation conflict");
    if (accept_cycle[0] != accept_cycle[1]) begin
      fail($sformatf("bench: conflicting quads taken in cycles %0d and %0d", accept_cycle[0], accept_cycle[1]));
    end
    if (l2.miss_count(line[0]) != 1 || l2.miss_count(line[1]) != 1) begin
      fail($sformatf("conflicting quads sent %0d and %0d misses, not one each",
                     l2.miss_count(line[0]), l2.miss_count(line[1])));
    end
    winner = (l2.miss_cycle(line[0]) < l2.miss_cycle(line[1])) ? 0 : 1;
  endtask

  task automatic expect_conflict(int expected, string what);
    int winner;
    allocation_conflict(winner);
    if (winner != expected) begin
      fail($sformatf("%s: unit %0d won the allocation, expected unit %0d", what, winner, expected));
    end
  endtask

  task automatic wait_invalidate(string what);
    logic [31:0] data;
    logic [1:0]  response;
    int unsigned start;
    start = cycle;
    do begin
      axi_read(CTRL, data, response);
      if (cycle - start > 1000) begin
        fail($sformatf("%s: invalidate did not finish", what));
        end_run();
      end
    end while (data != 32'h0);
  endtask

  // sustained workload
  task automatic test_workload();
    logic [28:0] hot [256];
    int          quads;
    int unsigned start;
    int unsigned finish;
    int unsigned l2_misses;
    logic [47:0] access [2];
    logic [47:0] missed [2];
    logic [47:0] errors [2];
    real         hit_percent [2];
    real         rate;

    quads = 3000;
    l2.latency_min = 40;
    l2.latency_max = 64;
    l2.order_mode = 2;

    // four warm lines per set
    for (int index = 0; index < 256; index++) begin
      hot[index] = make_line(23'h100000 + 23'(index / 64), 6'(index % 64));
      push(index % 2, random_quad(hot[index], test_random));
    end
    drain("workload warm-up");
    clear_counters();
    l2_misses = l2.misses;

    // three in a hundred quads open a new line
    ready_percent[0] = 98;
    ready_percent[1] = 98;
    for (int unit = 0; unit < 2; unit++) begin
      for (int index = 0; index < quads; index++) begin
        if (chance(test_random, 3)) begin
          push(unit, random_quad(fresh_line(6'(pick(test_random, 64))), test_random));
        end else begin
          push(unit, random_quad(hot[pick(test_random, 256)], test_random));
        end
      end
    end
    start = cycle + 1;

    repeat (3) begin
      step(500);
      check_counter_live(0);
      check_counter_live(1);
    end
    drain("workload", 40000);
    finish = (return_cycle[0] > return_cycle[1]) ? return_cycle[0] : return_cycle[1];
    l2_misses = l2.misses - l2_misses;

    for (int unit = 0; unit < 2; unit++) begin
      read_counter(unit == 0 ? U0_ACCESS_LO : U1_ACCESS_LO, access[unit]);
      read_counter(unit == 0 ? U0_MISS_LO : U1_MISS_LO, missed[unit]);
      read_counter(unit == 0 ? U0_ERROR_LO : U1_ERROR_LO, errors[unit]);
      if (access[unit] != 48'(quads)) begin
        fail($sformatf("unit %0d access counter reads %0d after %0d quads", unit, access[unit], quads));
      end
      if (errors[unit] != 0) begin
        fail($sformatf("unit %0d error counter reads %0d with no error quads", unit, errors[unit]));
      end
      if (missed[unit] > access[unit]) begin
        fail($sformatf("unit %0d miss counter %0d exceeds its access counter", unit, missed[unit]));
      end
      hit_percent[unit] = 100.0 * real'(access[unit] - missed[unit]) / real'(access[unit] == 0 ? 1 : access[unit]);
    end
    if (missed[0] + missed[1] < 48'(l2_misses)) begin
      fail($sformatf("miss counters add to %0d, below the %0d misses sent to L2", missed[0] + missed[1], l2_misses));
    end

    rate = real'(2 * quads) / real'(finish - start + 1);
    $display("workload: %0d quads in %0d cycles, %0d L2 misses", 2 * quads, finish - start + 1, l2_misses);
    $display("FIGURE quads_per_cycle %0.3f", rate);
    if (rate < 1.2) begin
      fail($sformatf("sustained workload at %0.3f quads per cycle, limit 1.2", rate));
    end
    $display("FIGURE u0_hit_pct %0.2f", hit_percent[0]);
    $display("FIGURE u1_hit_pct %0.2f", hit_percent[1]);
    $display("FIGURE duplicate_fills %0d", l2.duplicates);
  endtask

  // both units on banks 0 and 1 at once
  task automatic test_conflict();
    logic [28:0] hot [$];
    logic [1:0]  sector;
    int unsigned earlier [2];
    int unsigned served [2];
    int unsigned total;
    real         share;
    real         lowest;

    for (int set = 0; set < 16; set++) begin
      hot.push_back(make_line(23'h110000, 6'(set)));
    end
    fill_lines(0, hot, "conflict warm-up");

    for (int unit = 0; unit < 2; unit++) begin
      for (int index = 0; index < 1200; index++) begin
        sector = 2'(pick(test_random, 2));
        push(unit, make_quad(hot[pick(test_random, 16)], sector, sector ^ 2'd1, test_random));
      end
    end

    step(60);
    earlier[0] = returned_count[0];
    earlier[1] = returned_count[1];
    step(800);
    served[0] = returned_count[0] - earlier[0];
    served[1] = returned_count[1] - earlier[1];
    total = served[0] + served[1];
    lowest = 100.0;
    for (int unit = 0; unit < 2; unit++) begin
      share = 100.0 * real'(served[unit]) / real'(total == 0 ? 1 : total);
      if (share < lowest) begin
        lowest = share;
      end
    end
    if (total == 0) begin
      fail("no quad was served under conflict");
    end
    $display("conflict: %0d and %0d quads in 800 cycles", served[0], served[1]);
    $display("FIGURE min_unit_share_pct %0.2f", lowest);
    if (lowest < 45.0) begin
      fail($sformatf("unit share %0.2f%% under conflicting quads, limit 45%%", lowest));
    end
    drain("conflict");
  endtask

  // idle hits, then back-to-back hits
  task automatic test_latency();
    logic [28:0] lines [$];
    int unsigned worst;
    int unsigned earlier [2];
    int unsigned first [2];
    int unsigned start;

    l2.latency_min = 20;
    l2.latency_max = 20;
    for (int set = 0; set < 8; set++) begin
      lines.push_back(fresh_line(6'(set)));
    end
    fill_lines(0, lines, "latency warm-up");

    worst = 0;
    for (int round = 0; round < 16; round++) begin
      send_alone(round % 2, make_quad(lines[round % 8], 2'(round), 2'(round / 4), test_random), 0, "latency");
      if (latency_last[round % 2] > worst) begin
        worst = latency_last[round % 2];
      end
      step(3);
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > 11) begin
      fail($sformatf("hit latency %0d cycles, limit 11", worst));
    end

    // unit 0 reads banks 0 and 1 and unit 1 banks 2 and 3, so each can return a quad every cycle
    for (int unit = 0; unit < 2; unit++) begin
      earlier[unit] = returned_count[unit];
      first[unit] = 0;
      for (int index = 0; index < 32; index++) begin
        push(unit, make_quad(lines[index % 8], 2'(2 * unit), 2'(2 * unit + 1), test_random));
      end
    end
    start = cycle;
    while (returned_count[0] != earlier[0] + 32 || returned_count[1] != earlier[1] + 32) begin
      step(1);
      for (int unit = 0; unit < 2; unit++) begin
        if (first[unit] == 0 && returned_count[unit] != earlier[unit]) begin
          first[unit] = return_cycle[unit];
        end
      end
      if (cycle - start > 500) begin
        fail("back-to-back hits did not return");
        end_run();
      end
    end
    for (int unit = 0; unit < 2; unit++) begin
      if (return_cycle[unit] - first[unit] != 31) begin
        fail($sformatf("unit %0d returned 32 back-to-back hits over %0d cycles, not one per cycle",
                       unit, return_cycle[unit] - first[unit] + 1));
      end
    end
    drain("latency");
  endtask

  // core reset in mid-traffic
  task automatic test_core_reset();
    logic [28:0] hot [$];
    logic [28:0] open_lines [$];
    logic [28:0] split_line;
    int unsigned beats_before;
    int unsigned reset_cycle;
    int unsigned release_cycle;
    int unsigned accepted_before [2];
    int unsigned start;
    int          id;
    int          winner;
    logic [28:0] every [$];
    logic [28:0] stream [$];

    // unit 0 wins the first allocation conflict after reset
    expect_conflict(0, "first conflict after reset");

    l2.latency_min = 10;
    l2.latency_max = 30;
    l2.order_mode = 2;
    for (int set = 0; set < 64; set++) begin
      hot.push_back(make_line(23'h120000, 6'(set)));
    end
    fill_lines(1, hot, "core reset warm-up");

    // fill the miss-merge table, with one more miss per unit waiting for an entry
    l2.hold_new = 1;
    for (int index = 0; index < 25; index++) begin
      push(0, random_quad(fresh_line(6'(16 + index)), test_random));
      push(1, random_quad(fresh_line(6'(16 + index)), test_random));
      push(1, random_quad(hot[index % 16], test_random));
    end
    wait_outstanding(TABLE_ENTRIES, "core reset");
    step(20);
    if (l2.outstanding != TABLE_ENTRIES) begin
      fail($sformatf("%0d misses outstanding with the table full", l2.outstanding));
    end
    if (send_queue[0].size() != 0 || send_queue[1].size() != 0) begin
      fail("quads still waiting at the ports with the table full");
    end
    for (id = 0; id < 64; id++) begin
      if (l2.busy[id]) begin
        open_lines.push_back(l2.line_of[id]);
      end
    end

    // one fill between its two beats
    split_line = open_lines[0];
    beats_before = l2.beats;
    void'(l2.release_beat(split_line, 1'b0, cycle + 1));
    step(4);
    if (l2.beats != beats_before + 1) begin
      fail("the first beat of the split fill was not sent");
    end

    // AXI4-Lite read and write left open
    read_address = CTRL;
    read_hold = 1;
    read_requests++;
    start = cycle;
    while (!(read_state == 2 && axi_rvalid)) begin
      step(1);
      if (cycle - start > 200) begin
        fail("the held AXI4-Lite read got no response");
        end_run();
      end
    end
    write_address = CTRL;
    write_data = 32'h0;
    write_strobe = 4'h1;
    write_hold = 1;
    write_requests++;
    start = cycle;
    while (aw_state != 2) begin
      step(1);
      if (cycle - start > 200) begin
        fail("the AXI4-Lite write address was not taken");
        end_run();
      end
    end

    // requests waiting through the reset
    reset_cycle = cycle + 1;
    core_reset_request = 1;
    push(0, random_quad(hot[0], test_random), reset_cycle + RESET_GRACE + 2);
    push(1, random_quad(hot[1], test_random), reset_cycle + RESET_GRACE + 2);
    step(RESET_GRACE + 4);
    write_hold = 0;
    step(12);
    l2.hold_new = 0;
    accepted_before[0] = accepted_count[0];
    accepted_before[1] = accepted_count[1];
    core_reset_request = 0;
    release_cycle = cycle + 1;
    misses_counted_from = l2.misses;

    start = cycle;
    while (accepted_count[0] == accepted_before[0] || accepted_count[1] == accepted_before[1]) begin
      step(1);
      if (cycle - start > 24) begin
        fail("request ports did not open within 24 cycles of the core reset ending");
        end_run();
      end
    end
    $display("core reset: first requests taken %0d and %0d cycles after rst_n rose",
             accept_cycle[0] - release_cycle, accept_cycle[1] - release_cycle);

    // one response per open transfer
    read_hold = 0;
    start = cycle;
    while (read_done != read_requests || write_done != write_requests) begin
      step(1);
      if (cycle - start > 200) begin
        fail("AXI4-Lite transfers open across the core reset did not complete");
        end_run();
      end
    end
    if (read_dropped || read_response != OKAY || read_data != 32'h0) begin
      fail($sformatf("read held across the core reset answered %b with %h", read_response, read_data));
    end
    if (write_dropped || write_response != OKAY) begin
      fail($sformatf("write split by the core reset answered %b", write_response));
    end

    // the reset cleared every valid bit, so every line resident before it misses once
    for (int index = 2; index < 64; index++) begin
      push(index % 2, random_quad(hot[index], test_random));
    end
    drain("lines resident before the reset");
    foreach (hot[index]) begin
      if (l2.miss_count(hot[index]) != 1) begin
        fail($sformatf("line %h resident before the core reset was fetched %0d times after it",
                       hot[index], l2.miss_count(hot[index])));
      end
    end

    // lines open at the reset, fetched again
    for (int index = 0; index < 24; index++) begin
      push(index % 2, random_quad(open_lines[index], test_random));
    end
    drain("lines open at the reset");
    check_counters("core reset", 0, count_access[0], 0, count_access[1]);

    // A second reset comes with every way valid, with fills completing in a stream from unit 1,
    // and after a conflict that unit 0 won, which leaves the priority with unit 1. The reset must
    // clear every valid bit and give the priority back to unit 0.
    fill_every_way(every);
    allocation_conflict(winner);
    if (winner != 0) begin
      expect_conflict(0, "conflict after one that unit 1 won");
    end
    l2.latency_min = 4;
    l2.latency_max = 12;
    beats_before = l2.beats;
    for (int index = 0; index < 40; index++) begin
      stream.push_back(fresh_line(6'(index)));
      push(1, random_quad(stream[index], test_random));
    end
    start = cycle;
    while (l2.beats < beats_before + 24 || send_queue[1].size() != 0 || req_valid[1]) begin
      step(1);
      if (cycle - start > 2000) begin
        fail("the fill stream before the second reset did not start");
        end_run();
      end
    end
    core_reset_request = 1;
    step(10);
    core_reset_request = 0;
    start = cycle;
    while (!(req_ready[0] && req_ready[1])) begin
      step(1);
      if (cycle - start > 24) begin
        fail("request ports did not open within 24 cycles of the second core reset ending");
        end_run();
      end
    end
    misses_counted_from = l2.misses;
    expect_conflict(0, "first conflict after the second reset");
    expect_conflict(1, "second conflict after the second reset");
    foreach (stream[index]) begin
      every.push_back(stream[index]);
    end
    expect_one_miss_each(every, "lines valid or filling at the second reset");
    check_counters("second core reset", 0, count_access[0], 0, count_access[1]);
  endtask

  // AXI reset in mid-traffic
  task automatic test_axi_reset();
    logic [28:0] hot [$];
    logic [47:0] earlier [2];
    logic [47:0] later [2];
    int unsigned start;

    l2.latency_min = 20;
    l2.latency_max = 40;
    l2.order_mode = 2;
    l2.ready_percent = 90;
    for (int set = 0; set < 64; set++) begin
      hot.push_back(make_line(23'h130000, 6'(set)));
    end
    fill_lines(0, hot, "AXI reset warm-up");

    valid_percent[0] = 70;
    valid_percent[1] = 70;
    ready_percent[0] = 90;
    ready_percent[1] = 90;
    for (int unit = 0; unit < 2; unit++) begin
      for (int index = 0; index < 1500; index++) begin
        if (chance(test_random, 5)) begin
          push(unit, random_quad(fresh_line(6'(pick(test_random, 64))), test_random));
        end else begin
          push(unit, random_quad(hot[pick(test_random, 64)], test_random));
        end
      end
    end
    step(200);
    read_counter(U0_ACCESS_LO, earlier[0]);
    read_counter(U1_ACCESS_LO, earlier[1]);

    // held read dropped by the reset
    read_address = U0_ACCESS_LO;
    read_hold = 1;
    read_requests++;
    start = cycle;
    while (!(read_state == 2 && axi_rvalid)) begin
      step(1);
      if (cycle - start > 200) begin
        fail("the held AXI4-Lite read got no response");
        end_run();
      end
    end
    axi_reset_request = 1;
    step(30);
    if (!read_dropped) begin
      fail("bench: the held read was not dropped by the AXI reset");
    end
    read_hold = 0;

    // accesses from the first edge after the reset
    read_address = STATUS;
    read_requests++;
    write_address = CTRL;
    write_data = 32'h0;
    write_strobe = 4'hf;
    write_requests++;
    axi_reset_request = 0;
    start = cycle;
    while (read_done != read_requests || write_done != write_requests) begin
      step(1);
      if (cycle - start > 200) begin
        fail("AXI4-Lite port did not answer after its reset");
        end_run();
      end
    end
    if (read_response != OKAY || read_data[31:2] != '0 || read_data[1]) begin
      fail($sformatf("STATUS read after the AXI reset answered %b with %h", read_response, read_data));
    end
    if (write_response != OKAY) begin
      fail($sformatf("CTRL write after the AXI reset answered %b", write_response));
    end

    read_counter(U0_ACCESS_LO, later[0]);
    read_counter(U1_ACCESS_LO, later[1]);
    for (int unit = 0; unit < 2; unit++) begin
      if (later[unit] <= earlier[unit]) begin
        fail($sformatf("unit %0d access counter went from %0d to %0d across the AXI reset", unit, earlier[unit], later[unit]));
      end
    end
    drain("AXI reset");
    check_counters("AXI reset", 0, count_access[0], 0, count_access[1]);
  endtask

  // invalidate with misses outstanding
  task automatic test_invalidate();
    logic [28:0] lines [$];
    logic [28:0] late;
    logic [28:0] every [$];
    logic [28:0] held_line;
    logic [28:0] taken_line;
    int unsigned misses_before [$];
    int unsigned held_misses;
    int unsigned taken_misses;
    int unsigned accepted_before;
    int unsigned start;
    int unsigned last_beat;
    int          lone_hits;
    logic [31:0] data;
    logic [1:0]  response;

    l2.latency_min = 10;
    l2.latency_max = 20;
    for (int set = 0; set < 64; set++) begin
      lines.push_back(fresh_line(6'(set)));
    end
    fill_lines(0, lines, "invalidate warm-up");

    l2.hold_new = 1;
    for (int set = 0; set < 8; set++) begin
      lines.push_back(fresh_line(6'(set)));
      push(0, random_quad(lines[64 + set], test_random));
      push(1, random_quad(lines[set + 8], test_random));
    end
    wait_outstanding(8, "invalidate");

    expect_write(CTRL, 32'h1, 4'h1, OKAY);
    accepted_before = accepted_count[1];
    late = fresh_line(6'd9);
    push(1, random_quad(late, test_random), cycle + 8);
    expect_read(CTRL, 32'h1, OKAY);
    expect_read(STATUS, 32'h2, OKAY);
    step(60);
    if (accepted_count[1] != accepted_before) begin
      fail("a request was taken while the invalidate waited for the cache to go idle");
    end

    // fills end and the ports reopen
    l2.hold_new = 0;
    l2.release_all(cycle + 2);
    start = cycle;
    while (accepted_count[1] == accepted_before) begin
      step(1);
      if (cycle - start > 1000) begin
        fail("request port stayed closed after the invalidate");
        end_run();
      end
    end
    l2.clear_directory();
    last_beat = l2.last_beat_cycle;
    if (accept_cycle[1] <= last_beat) begin
      fail($sformatf("request taken in cycle %0d, before the last fill beat in cycle %0d", accept_cycle[1], last_beat));
    end
    expect_read(CTRL, 32'h0, OKAY);
    drain("invalidate");

    // every line misses once, then hits
    foreach (lines[index]) begin
      misses_before.push_back(l2.miss_count(lines[index]));
      push(index % 2, random_quad(lines[index], test_random));
    end
    drain("after invalidate");
    foreach (lines[index]) begin
      if (l2.miss_count(lines[index]) != misses_before[index] + 1) begin
        fail($sformatf("line %h fetched %0d times after the invalidate, expected once",
                       lines[index], l2.miss_count(lines[index]) - misses_before[index]));
      end
      push(1 - index % 2, random_quad(lines[index], test_random));
    end
    drain("after invalidate, again");
    foreach (lines[index]) begin
      if (l2.miss_count(lines[index]) != misses_before[index] + 1) begin
        fail($sformatf("line %h missed again after its refill", lines[index]));
      end
    end
    expect_read(STATUS, 32'h1, OKAY);
    expect_read(CTRL, 32'h0, OKAY);

    // invalidate behind held texels
    ready_percent[0] = 0;
    for (int index = 0; index < 2; index++) begin
      push(0, random_quad(lines[index], test_random));
    end
    step(40);
    expect_read(STATUS, 32'h0, OKAY);
    expect_write(CTRL, 32'h1, 4'h1, OKAY);
    step(40);
    expect_read(CTRL, 32'h1, OKAY);
    ready_percent[0] = 100;
    start = cycle;
    do begin
      axi_read(CTRL, data, response);
      if (cycle - start > 500) begin
        fail("invalidate did not finish once the texels were taken");
        end_run();
      end
    end while (data != 32'h0);
    drain("invalidate behind held texels");
    l2.clear_directory();
    for (int index = 0; index < 2; index++) begin
      send_alone(index % 2, random_quad(lines[index], test_random), 1, "line after the second invalidate");
    end

    // every way of every set valid, then invalidated
    fill_every_way(every);
    expect_write(CTRL, 32'h1, 4'h1, OKAY);
    wait_invalidate("invalidate of every way");
    l2.clear_directory();
    expect_one_miss_each(every, "after the invalidate of every way");

    // A lone hit is in flight as the invalidate is written, and its unit holds the texels. If
    // it hit, it resolved before the valid bits were cleared, so the invalidate cannot finish
    // before its texels are taken, and a request taken after the write response must come later.
    // The launch is swept across the cycle in which the write acts.
    lone_hits = 0;
    for (int offset = 0; offset < 16; offset++) begin
      held_line = every[offset];
      taken_line = every[64 + offset];
      send_alone(0, random_quad(held_line, test_random), -1, "line for the lone hit");
      send_alone(1, random_quad(taken_line, test_random), -1, "line asked for after the invalidate");
      held_misses = l2.miss_count(held_line);
      taken_misses = l2.miss_count(taken_line);
      ready_percent[0] = 0;
      push(0, random_quad(held_line, test_random), cycle + offset);
      expect_write(CTRL, 32'h1, 4'h1, OKAY);
      l2.clear_directory();
      push(1, random_quad(taken_line, test_random));
      step(60);
      ready_percent[0] = 100;
      drain("invalidate behind a lone hit");
      wait_invalidate("invalidate behind a lone hit");
      if (l2.miss_count(taken_line) != taken_misses + 1) begin
        fail($sformatf("line %h asked for after the invalidate did not miss", taken_line));
      end
      if (l2.miss_count(held_line) == held_misses) begin
        lone_hits++;
        if (accept_cycle[1] <= return_cycle[0]) begin
          fail($sformatf("request taken in cycle %0d, before the texels of the hit ahead of the invalidate (cycle %0d, offset %0d)",
                         accept_cycle[1], return_cycle[0], offset));
        end
      end
    end
    $display("invalidate: %0d of 16 quads launched around the write were taken and hit", lone_hits);
    if (lone_hits == 0 || lone_hits == 16) begin
      fail("bench: the sweep did not cross the cycle in which the invalidate acts");
    end
    check_counters("invalidate", 0, count_access[0], 0, count_access[1]);
  endtask

  // The first invalidate waits on a hit whose texels unit 0 holds, while quads on four lines that
  // it removes wait at the shut ports. Unit 0 takes its texels from cycle raise + 1, and with second
  // set CTRL.INVALIDATE is written again in cycle raise + delay. That write must have no effect, or
  // else be a whole invalidate, after which the lines of the quads taken before its shut miss.
  int again_set = 0;

  task automatic again_trial(bit phase, bit second, int delay, ref int expect_miss [2],
                             output int unsigned raise, output int unsigned reopen,
                             output int unsigned taken, output bit acted);
    logic [28:0] held;
    logic [28:0] waiting [4];
    logic [28:0] lines [$];
    int unsigned accepted_before [2];
    int unsigned start;
    int unsigned shut;
    int          unit;
    bit          before_shut;
    bit          issued;

    reopen = 0;
    held = fresh_line(6'(again_set));
    lines.push_back(held);
    for (int index = 0; index < 4; index++) begin
      waiting[index] = fresh_line(6'(again_set + 1 + index));
      lines.push_back(waiting[index]);
    end
    again_set = (again_set + 5) % 55;
    fill_lines(1, lines, "lines for the second invalidate");
    expect_miss[1] += 5;

    // held hit
    ready_percent[0] = 0;
    push(0, random_quad(held, test_random));
    start = cycle;
    while (!tex_valid[0]) begin
      step(1);
      if (cycle - start > 200) begin
        fail("the held quad returned no texels");
        end_run();
      end
    end
    if (l2.miss_count(held) != 1) begin
      fail("bench: the held quad did not hit");
    end

    // first invalidate, with quads waiting at the shut ports
    shut_log.delete();
    open_log.delete();
    expect_write(CTRL, 32'h1, 4'h1, OKAY);
    expect_read(STATUS, 32'h2, OKAY);
    accepted_before[0] = accepted_count[0];
    accepted_before[1] = accepted_count[1];
    accept_log[0].delete();
    accept_log[1].delete();
    for (int index = 0; index < 4; index++) begin
      push(index / 2, random_quad(waiting[index], test_random));
    end
    step(20);
    if (accepted_count[0] != accepted_before[0] || accepted_count[1] != accepted_before[1]) begin
      fail("a request was taken while the invalidate waited on held texels");
    end
    if (shut_log.size() != 1 || !ports_shut) begin
      fail("the request ports did not shut for the first invalidate");
    end

    // texels taken and the second write issued, and the directory cleared as the first
    // invalidate ends, before the waiting quads miss
    if (1'(cycle) != phase) begin
      step(1);
    end
    raise = cycle + 12;
    issued = !second;
    start = cycle;
    while (!issued || open_log.size() == 0) begin
      if (cycle == raise) begin
        ready_percent[0] = 100;
      end
      if (!issued && cycle >= raise + delay) begin
        write_address = CTRL;
        write_data = 32'h1;
        write_strobe = 4'hf;
        write_hold = 0;
        write_requests++;
        issued = 1;
      end
      step(1);
      if (open_log.size() > 0 && reopen == 0) begin
        reopen = open_log[0];
        l2.clear_directory();
      end
      if (cycle - start > 500) begin
        fail("the request ports did not reopen after the first invalidate");
        end_run();
      end
    end

    taken = 0;
    if (second) begin
      start = cycle;
      while (write_done != write_requests) begin
        step(1);
        if (cycle - start > 200) begin
          fail("the second CTRL write got no response");
          end_run();
        end
      end
      if (write_response != OKAY) begin
        fail($sformatf("the second CTRL write answered %b", write_response));
      end
      taken = write_address_cycle > write_data_cycle ? write_address_cycle : write_data_cycle;
    end
    drain("second invalidate");
    wait_invalidate("second invalidate");
    if (ports_shut || !req_ready[0] || !req_ready[1]) begin
      fail("the request ports stayed shut once the invalidate was done");
    end

    acted = shut_log.size() > 1;
    if (shut_log.size() > 2) begin
      fail($sformatf("two CTRL writes shut the ports %0d times", shut_log.size()));
    end
    if (acted) begin
      shut = shut_log[1];
      l2.clear_directory();
    end
    if (accept_log[0].size() != 2 || accept_log[1].size() != 2) begin
      fail("bench: the waiting quads were not each taken once");
      end_run();
    end
    foreach (waiting[index]) begin
      if (l2.miss_count(waiting[index]) != 2) begin
        fail($sformatf("line %h removed by the first invalidate was fetched %0d times in all, expected twice",
                       waiting[index], l2.miss_count(waiting[index])));
      end
    end
    expect_miss[0] += 2;
    expect_miss[1] += 2;

    // lines of quads taken before a second shut miss, the others hit
    foreach (waiting[index]) begin
      unit = index / 2;
      before_shut = acted && accept_log[unit][index % 2] < shut;
      send_alone(1 - unit, random_quad(waiting[index], test_random), int'(before_shut),
                 before_shut ? "line of a quad taken before the second shut" : "line filled after the first invalidate");
      expect_miss[1 - unit] += int'(before_shut);
    end
    send_alone(0, random_quad(held, test_random), 1, "line of the held hit");
    expect_miss[0]++;
    expect_read(CTRL, 32'h0, OKAY);
    expect_read(STATUS, 32'h1, OKAY);
  endtask

  // second invalidate written as the first one reopens the ports
  task automatic test_invalidate_again();
    int          expect_miss [2];
    int unsigned raise;
    int unsigned reopen;
    int unsigned taken;
    bit          acted;
    int          gap;
    int          offset;
    int          lowest [2];
    int          highest [2];
    bit          covered [2][int];
    string       listed [2];
    int unsigned reopen_of [2];
    int          absorbed;
    int          whole;
    string       outcome;

    clear_counters();
    expect_miss[0] = 0;
    expect_miss[1] = 0;
    watch_ports = 1;
    log_accepts = 1;
    absorbed = 0;
    whole = 0;

    // Both phases of the reopen are run, because the write acts only in a cycle with
    // clk_div_phase high, so each phase reaches different cycles around the reopen.
    for (int phase = 0; phase < 2; phase++) begin
      again_trial(1'(phase), 0, 0, expect_miss, raise, reopen, taken, acted);
      gap = int'(reopen - raise);
      reopen_of[phase] = reopen;
      $display("invalidate_again: unit 0 ready from cycle %0d, ports reopened in cycle %0d", raise + 1, reopen);
      if (acted) begin
        fail("the ports shut again with no second write");
      end

      // write transfers from eight cycles before the reopen to four after it
      lowest[phase] = 1000;
      highest[phase] = -1000;
      listed[phase] = "";
      for (int lead = -10; lead <= 2; lead += 2) begin
        again_trial(1'(phase), 1, gap + lead, expect_miss, raise, reopen, taken, acted);
        offset = int'(taken) - int'(reopen);
        covered[phase][offset] = 1;
        lowest[phase] = offset < lowest[phase] ? offset : lowest[phase];
        highest[phase] = offset > highest[phase] ? offset : highest[phase];
        listed[phase] = $sformatf("%s %0d", listed[phase], offset);
        if (acted) begin
          whole++;
          outcome = "whole invalidate";
        end else begin
          absorbed++;
          outcome = "no further effect";
        end
        $display("invalidate_again: write taken at the edge ending cycle %0d, ports reopened in cycle %0d (offset %0d), %s",
                 taken, reopen, offset, outcome);
      end
    end
    $display("invalidate_again: offsets%s and%s, %0d writes without effect, %0d whole invalidates",
             listed[0], listed[1], absorbed, whole);

    // every axi_clk edge from at least five cycles before the reopen to one after, in both phases
    if (1'(reopen_of[0]) == 1'(reopen_of[1])) begin
      fail("bench: the ports reopened in the same clk_div_phase in both rounds");
    end
    for (int phase = 0; phase < 2; phase++) begin
      if (lowest[phase] > -5 || highest[phase] < 1) begin
        fail($sformatf("bench: the sweep ran from offset %0d to %0d and did not cross the reopen",
                       lowest[phase], highest[phase]));
      end
      for (int value = lowest[phase]; value <= highest[phase]; value += 2) begin
        if (!covered[phase].exists(value)) begin
          fail($sformatf("bench: the sweep skipped offset %0d", value));
        end
      end
    end
    if (absorbed == 0 || whole == 0) begin
      fail("bench: the sweep did not cross the cycle in which the first invalidate ends");
    end
    watch_ports = 0;
    log_accepts = 0;
    check_counters("second invalidate", expect_miss[0], expect_miss[0], expect_miss[1], expect_miss[1]);
  endtask

  // error quads and error responses
  task automatic test_errors();
    logic [28:0] hot [$];
    logic [28:0] line;
    int          expect_miss [2];
    logic [47:0] value;
    logic [31:0] data;
    logic [1:0]  response;

    l2.latency_min = 10;
    l2.latency_max = 20;
    for (int set = 0; set < 16; set++) begin
      hot.push_back(make_line(23'h140000, 6'(set)));
    end
    fill_lines(0, hot, "errors warm-up");
    clear_counters();

    expect_miss[0] = 0;
    expect_miss[1] = 0;
    for (int unit = 0; unit < 2; unit++) begin
      for (int index = 0; index < 24; index++) begin
        line = hot[pick(test_random, 16)];
        case (index % 3)
          0: push(unit, outside_quad(line, test_random));
          1: push(unit, three_sector_quad(line, test_random));
          default: push(unit, random_quad(line, test_random));
        endcase
      end
      for (int index = 0; index < 4; index++) begin
        line = fresh_line(6'(20 + 4 * unit + index));
        push(unit, index % 2 == 0 ? outside_quad(line, test_random) : three_sector_quad(line, test_random));
        expect_miss[unit]++;
      end
    end
    drain("error quads");
    check_counters("error quads", expect_miss[0], expect_miss[0], expect_miss[1], expect_miss[1]);

    // a merge counts as a miss of its own unit
    l2.hold_new = 1;
    line = fresh_line(6'd30);
    push(0, random_quad(line, test_random));
    wait_outstanding(1, "merge count");
    push(1, random_quad(line, test_random));
    push(1, random_quad(line, test_random));
    step(30);
    l2.hold_new = 0;
    l2.release_all(cycle + 1);
    drain("merge count");
    if (l2.miss_count(line) != 1) begin
      fail($sformatf("merged line fetched %0d times", l2.miss_count(line)));
    end
    expect_miss[0] += 1;
    expect_miss[1] += 2;
    check_counters("merge count", expect_miss[0], expect_miss[0], expect_miss[1], expect_miss[1]);

    // unmapped addresses
    expect_read(12'h008, 32'h0, DECERR);
    expect_read(12'h00c, 32'h0, DECERR);
    expect_read(12'h028, 32'h0, DECERR);
    expect_read(12'h02c, 32'h0, DECERR);
    expect_read(12'h048, 32'h0, DECERR);
    expect_read(12'h100, 32'h0, DECERR);
    expect_read(12'hffc, 32'h0, DECERR);
    expect_write(12'h008, 32'h1, 4'hf, DECERR);
    expect_write(12'h050, 32'h1, 4'hf, DECERR);
    expect_write(12'hffc, 32'h1, 4'hf, DECERR);

    // slow master, data before address
    read_ready_delay = 2;
    write_ready_delay = 2;
    write_address_delay = 2;
    expect_read(12'h0a0, 32'h0, DECERR);
    expect_read(U0_ERROR_LO, count_error[0], OKAY);
    expect_write(12'h0a0, 32'h1, 4'hf, DECERR);
    expect_write(U1_ACCESS_LO, 32'h0, 4'hf, SLVERR);
    read_ready_delay = 0;
    write_ready_delay = 0;
    write_address_delay = 0;

    // read-only registers
    expect_write(STATUS, 32'h3, 4'hf, SLVERR);
    expect_write(U0_ACCESS_LO, 32'h0, 4'hf, SLVERR);
    expect_write(U1_MISS_LO + 12'h4, 32'h0, 4'hf, SLVERR);
    expect_write(U1_ERROR_LO, 32'h0, 4'hf, SLVERR);
    check_counters("after read-only writes", expect_miss[0], expect_miss[0], expect_miss[1], expect_miss[1]);

    // address bits 1:0 are ignored
    axi_read(U0_ACCESS_LO | 12'h3, data, response);
    if (response != OKAY || data != count_access[0]) begin
      fail($sformatf("read of %h answered %b with %h, expected %0d", U0_ACCESS_LO | 12'h3, response, data, count_access[0]));
    end

    // byte strobes on CTRL
    expect_write(CTRL, 32'h2, 4'he, OKAY);
    check_counters("after an unstrobed clear", expect_miss[0], expect_miss[0], expect_miss[1], expect_miss[1]);
    expect_write(CTRL, 32'hffff_fffc, 4'hf, OKAY);
    expect_read(CTRL, 32'h0, OKAY);
    expect_read(STATUS, 32'h1, OKAY);
    clear_counters();
    check_counters("after clear", 0, 0, 0, 0);
    read_counter(U0_ACCESS_LO, value);
    if (value != 0) begin
      fail("clear left unit 0 access counter set");
    end
  endtask

  // every structure full in turn
  task automatic test_full();
    logic [28:0] hot [$];
    logic [28:0] extra [$];
    logic [1:0]  sector;
    int unsigned stalled_before;
    int unsigned accepted_before;
    int unsigned returned_before [2];
    int unsigned start;
    int unsigned beats_before;
    int unsigned first_beat;
    real         rate;
    logic [28:0] patterned [$];
    logic [28:0] line;
    int          owner;

    l2.latency_min = 10;
    l2.latency_max = 30;
    l2.order_mode = 2;
    for (int set = 0; set < 64; set++) begin
      hot.push_back(make_line(23'h150000, 6'(set)));
    end
    fill_lines(0, hot, "full warm-up");

    // tag-ahead FIFO full behind a held miss
    l2.hold_new = 1;
    stalled_before = stalled_cycles[0];
    accepted_before = accepted_count[0];
    push(0, random_quad(fresh_line(6'd0), test_random));
    for (int index = 0; index < 120; index++) begin
      push(0, random_quad(hot[index % 64], test_random));
    end
    step(300);
    $display("full: %0d of 121 quads taken while the miss was held, port stalled %0d cycles",
             accepted_count[0] - accepted_before, stalled_cycles[0] - stalled_before);
    // 64 quads in the FIFO with its head, four in the T1 ring and two in the edge buffer
    if (accepted_count[0] - accepted_before != 70) begin
      fail($sformatf("%0d quads taken behind a held miss, expected 70 with the tag-ahead FIFO full",
                     accepted_count[0] - accepted_before));
    end
    l2.hold_new = 0;
    l2.release_all(cycle + 1);
    drain("tag-ahead FIFO full");

    // miss-merge table full
    l2.hold_new = 1;
    for (int index = 0; index < 30; index++) begin
      push(0, random_quad(fresh_line(6'(index)), test_random));
      push(1, random_quad(fresh_line(6'(32 + index)), test_random));
    end
    wait_outstanding(TABLE_ENTRIES, "table full");
    step(100);
    if (l2.outstanding != TABLE_ENTRIES) begin
      fail($sformatf("%0d misses outstanding with the table full", l2.outstanding));
    end
    l2.hold_new = 0;
    l2.release_all(cycle + 1);
    drain("table full");

    // One unit fills the table on its own, so entry i holds its i-th line. Every line bit of
    // every entry is set in one round and clear in the next. While the misses are held the other
    // unit asks for each line and must merge, and once filled each line must hit.
    for (int round = 0; round < 4; round++) begin
      owner = round / 2;
      patterned.delete();
      l2.hold_new = 1;
      for (int index = 0; index < TABLE_ENTRIES; index++) begin
        line = (owner == 0 ? 29'h0aaa_aaaa : 29'h0ccc_cccc) ^ 29'(index);
        patterned.push_back(round % 2 == 0 ? line : ~line);
        push(owner, random_quad(patterned[index], test_random));
      end
      wait_outstanding(TABLE_ENTRIES, "table filled by one unit");
      foreach (patterned[index]) begin
        push(1 - owner, random_quad(patterned[index], test_random));
      end
      step(40);
      l2.hold_new = 0;
      l2.release_all(cycle + 1);
      drain("table filled by one unit");
      foreach (patterned[index]) begin
        if (l2.miss_count(patterned[index]) != 1) begin
          fail($sformatf("line %h of table entry %0d fetched %0d times", patterned[index], index,
                         l2.miss_count(patterned[index])));
        end
        push(index % 2, random_quad(patterned[index], test_random));
      end
      drain("lines of the table read back");
      foreach (patterned[index]) begin
        if (l2.miss_count(patterned[index]) != 1) begin
          fail($sformatf("line %h of table entry %0d missed again after its fill", patterned[index], index));
        end
      end
    end

    // bank queues full
    ready_percent[0] = 0;
    ready_percent[1] = 0;
    for (int unit = 0; unit < 2; unit++) begin
      for (int index = 0; index < 100; index++) begin
        push(unit, random_quad(hot[pick(test_random, 64)], test_random));
      end
    end
    step(400);
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    drain("bank queues full");

    // again with lines whose tags are the complements, so every data bit held in a return
    // queue entry takes both values
    patterned.delete();
    for (int set = 0; set < 64; set++) begin
      patterned.push_back(make_line(~23'h150000, 6'(set)));
    end
    fill_lines(1, patterned, "complemented lines");
    ready_percent[0] = 0;
    ready_percent[1] = 0;
    for (int unit = 0; unit < 2; unit++) begin
      for (int index = 0; index < 100; index++) begin
        push(unit, random_quad(patterned[pick(test_random, 64)], test_random));
      end
    end
    step(400);
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    drain("bank queues full, complemented lines");

    // fill credits spent back to back
    l2.hold_new = 1;
    for (int index = 0; index < 4; index++) begin
      push(0, random_quad(fresh_line(6'(40 + index)), test_random));
    end
    wait_outstanding(4, "credit run");
    for (int unit = 0; unit < 2; unit++) begin
      for (int index = 0; index < 300; index++) begin
        sector = 2'(pick(test_random, 2));
        push(unit, make_quad(hot[pick(test_random, 64)], sector, sector ^ 2'd1, test_random));
      end
    end
    step(40);
    l2.hold_new = 0;
    l2.release_all(cycle + 1);
    drain("fill credits");

    // unit 1 misses while unit 0 is held
    for (int set = 0; set < 16; set++) begin
      extra.push_back(fresh_line(6'(set)));
    end
    fill_lines(1, extra, "second line per set");
    ready_percent[0] = 0;
    for (int index = 0; index < 48; index++) begin
      push(0, random_quad(index % 2 == 0 ? hot[(index / 2) % 16] : extra[(index / 2) % 16], test_random));
    end
    step(60);
    l2.latency_min = 20;
    l2.latency_max = 40;
    returned_before[0] = returned_count[0];
    returned_before[1] = returned_count[1];
    extra.delete();
    for (int index = 0; index < 64; index++) begin
      extra.push_back(fresh_line(6'(index % 16)));
      push(1, random_quad(extra[index], test_random));
    end
    foreach (extra[index]) begin
      push(1, random_quad(extra[index], test_random));
    end
    start = cycle;
    while (returned_count[1] != returned_before[1] + 128) begin
      step(1);
      if (cycle - start > 5000) begin
        fail($sformatf("unit 1 returned %0d of 128 quads while unit 0 was held",
                       returned_count[1] - returned_before[1]));
        end_run();
      end
    end
    if (returned_count[0] != returned_before[0]) begin
      fail("bench: unit 0 took texels while held");
    end
    rate = 128.0 / real'(return_cycle[1] - start);
    $display("FIGURE u1_quads_per_cycle_u0_stalled %0.3f", rate);
    ready_percent[0] = 100;
    drain("unit 0 held");

    // miss-only stream
    l2.latency_min = 64;
    l2.latency_max = 64;
    l2.order_mode = 0;
    for (int index = 0; index < 200; index++) begin
      push(0, random_quad(fresh_line(6'(index % 64)), test_random));
      push(1, random_quad(fresh_line(6'((index + 32) % 64)), test_random));
    end
    beats_before = l2.beats;
    start = cycle;
    while (l2.beats == beats_before) begin
      step(1);
      if (cycle - start > 500) begin
        fail("no fill beat in the miss stream");
        end_run();
      end
    end
    first_beat = l2.last_beat_cycle;
    drain("miss stream");
    rate = real'(l2.beats - beats_before) / real'(l2.last_beat_cycle - first_beat + 1);
    $display("miss stream: %0d beats from cycle %0d to %0d, %0d misses outstanding at most",
             l2.beats - beats_before, first_beat, l2.last_beat_cycle, l2.max_outstanding);
    $display("FIGURE fill_beats_per_cycle %0.3f", rate);
  endtask

  // eight new lines in one set
  task automatic prepare_set(logic [5:0] set, output logic [28:0] lines [$]);
    lines.delete();
    for (int way = 0; way < 8; way++) begin
      lines.push_back(fresh_line(set));
    end
    fill_lines(0, lines, "set preparation");
  endtask

  task automatic test_ways();
    logic [28:0] lines [$];
    logic [28:0] added [$];
    logic [28:0] line;
    logic [28:0] late;
    int          order [3][3];
    int          count [3];
    int          slot;
    int          evicted;
    int          offset;
    int          reached_one;
    int          reached_two;
    int unsigned start;
    logic [28:0] oldest [64];
    logic [28:0] newest [64];
    logic [28:0] parked [64];
    int          parked_way [64];
    int          parking;
    int          victim [64];
    int          holder;
    int          first_set;
    int          least [16];
    logic [1:0]  sector;

    l2.latency_min = 10;
    l2.latency_max = 20;

    // eight ways pending
    l2.hold_new = 1;
    lines.delete();
    for (int way = 0; way < 8; way++) begin
      lines.push_back(fresh_line(6'd40));
      push(0, random_quad(lines[way], test_random));
    end
    wait_outstanding(8, "eight pending ways");
    late = fresh_line(6'd40);
    push(1, random_quad(late, test_random));
    foreach (lines[way]) begin
      push(1, random_quad(lines[way], test_random));
    end
    step(80);
    if (l2.miss_count(late) != 0) begin
      fail("a ninth line was allocated while all eight ways of its set were pending");
    end
    l2.hold_new = 0;
    for (int index = 0; index < 8; index++) begin
      void'(l2.release_line(lines[(index * 5) % 8], cycle + 2 + 10 * index, 1'(index % 2), 1 + index % 3));
    end
    drain("eight pending ways");
    if (l2.miss_count(late) != 1) begin
      fail($sformatf("the ninth line was fetched %0d times", l2.miss_count(late)));
    end

    // eight ways referenced
    lines.delete();
    for (int way = 0; way < 8; way++) begin
      lines.push_back(fresh_line(6'd41));
    end
    fill_lines(1, lines, "eight referenced ways");
    ready_percent[0] = 0;
    for (int index = 0; index < 24; index++) begin
      push(0, random_quad(lines[index % 8], test_random));
    end
    step(80);
    late = fresh_line(6'd41);
    push(1, random_quad(late, test_random));
    step(150);
    if (l2.miss_count(late) != 0) begin
      fail("a line was allocated while every way of its set was referenced");
    end
    ready_percent[0] = 100;
    drain("eight referenced ways");
    if (l2.miss_count(late) != 1) begin
      fail($sformatf("the line behind the referenced set was fetched %0d times", l2.miss_count(late)));
    end

    // The one way of a set that no queued quad names is held by a quad that has been
    // dispatched and not returned. Its unit holds its texels, the quads ahead of it fill the
    // output buffer, and the quads behind it keep the other seven ways referenced from the
    // tag-ahead FIFO. The other unit's miss in that set must wait.
    for (holder = 0; holder < 2; holder++) begin
      prepare_set(6'(56 + holder), added);
      prepare_set(6'(58 + holder), lines);
      ready_percent[holder] = 0;
      for (int index = 0; index < 3; index++) begin
        push(holder, random_quad(added[index], test_random));
      end
      push(holder, random_quad(lines[0], test_random));
      for (int index = 0; index < 16; index++) begin
        push(holder, random_quad(added[index % 8], test_random));
      end
      for (int way = 1; way < 8; way++) begin
        push(holder, random_quad(lines[way], test_random));
      end
      step(80);
      late = fresh_line(6'(58 + holder));
      push(1 - holder, random_quad(late, test_random));
      step(150);
      if (l2.miss_count(late) != 0) begin
        fail($sformatf("unit %0d allocated over slot %h, which a dispatched quad of unit %0d had not yet read",
                       1 - holder, l2.slot_of_line(late), holder));
      end
      ready_percent[holder] = 100;
      drain("way held by a dispatched quad");
      if (l2.miss_count(late) != 1) begin
        fail($sformatf("the line behind the dispatched quad was fetched %0d times", l2.miss_count(late)));
      end
    end

    // One unit holds its texels while sixteen of its hits, one in each of sixteen sets, are
    // dispatched, so each dispatch slot copy holds one of them. The other unit then touches the
    // other seven ways of each set, which leaves the held way least recently used and the way
    // above it next, and misses once in each set. The miss must replace the way above the held
    // one. The held way is even in one round and odd in the next, for either holding unit.
    prepare_set(6'd61, added);
    for (int round = 0; round < 4; round++) begin
      holder = round / 2;
      first_set = 16 + 16 * (round % 2);
      lines.delete();
      for (int way = 0; way < 8; way++) begin
        for (int index = 0; index < 16; index++) begin
          lines.push_back(fresh_line(6'(first_set + index)));
        end
      end
      fill_lines(0, lines, "sixteen sets filled");
      ready_percent[holder] = 0;
      push(holder, random_quad(added[0], test_random));
      push(holder, random_quad(added[1], test_random));
      for (int index = 0; index < 16; index++) begin
        least[index] = (2 * index + round) % 8;
        sector = 2'(index);
        slot = {6'(first_set + index), 3'(least[index])};
        push(holder, make_quad(l2.slot_line[slot], sector, sector ^ 2'd1, test_random));
      end
      step(60);
      for (int index = 0; index < 16; index++) begin
        for (int touch = 1; touch < 8; touch++) begin
          slot = {6'(first_set + index), 3'((least[index] + touch) % 8)};
          push(1 - holder, random_quad(l2.slot_line[slot], test_random));
        end
      end
      wait_unit_idle(1 - holder, "touches beside dispatched quads");
      for (int index = 0; index < 16; index++) begin
        newest[index] = fresh_line(6'(first_set + index));
        push(1 - holder, random_quad(newest[index], test_random));
      end
      wait_unit_idle(1 - holder, "misses beside dispatched quads");
      for (int index = 0; index < 16; index++) begin
        slot = {6'(first_set + index), 3'((least[index] + 1) % 8)};
        if (l2.slot_of_line(newest[index]) != slot) begin
          fail($sformatf("set %0d replaced slot %h, expected slot %h beside way %0d of a dispatched quad of unit %0d",
                         first_set + index, l2.slot_of_line(newest[index]), slot, least[index], holder));
        end
      end
      ready_percent[holder] = 100;
      drain("victims beside dispatched quads");
    end

    // eight lines in every set, then one more, which must replace the oldest
    for (int way = 0; way < 8; way++) begin
      for (int set = 1; set < 64; set++) begin
        line = fresh_line(6'(set));
        if (way == 0) begin
          oldest[set] = line;
        end
        push(0, random_quad(line, test_random));
      end
    end
    drain("eight lines in every set");
    for (int set = 1; set < 64; set++) begin
      victim[set] = l2.slot_of_line(oldest[set]);
      newest[set] = fresh_line(6'(set));
      push(1, random_quad(newest[set], test_random));
    end
    drain("one more line in every set");
    for (int set = 1; set < 64; set++) begin
      if (l2.slot_of_line(newest[set]) != victim[set]) begin
        fail($sformatf("set %0d replaced slot %h, not its least recently used slot %h",
                       set, l2.slot_of_line(newest[set]), victim[set]));
      end
    end

    // way (set mod 8) of each set is touched first, so the next miss replaces it and every way
    // number is the victim somewhere
    for (int set = 1; set < 64; set++) begin
      for (int touch = 0; touch < 8; touch++) begin
        slot = {6'(set), 3'((set + touch) % 8)};
        if (!l2.slot_valid[slot] || l2.slot_pending[slot]) begin
          fail($sformatf("bench: slot %h is not filled", slot));
        end
        push(0, random_quad(l2.slot_line[slot], test_random));
      end
    end
    drain("least recently used way at every position");
    for (int set = 1; set < 64; set++) begin
      newest[set] = fresh_line(6'(set));
      push(1, random_quad(newest[set], test_random));
    end
    drain("one more line after the touches");
    for (int set = 1; set < 64; set++) begin
      if (l2.slot_of_line(newest[set]) != {6'(set), 3'(set % 8)}) begin
        fail($sformatf("set %0d replaced slot %h, not its least recently used slot %h",
                       set, l2.slot_of_line(newest[set]), {6'(set), 3'(set % 8)}));
      end
    end

    // one unit parks hits in its tag-ahead FIFO behind a held miss, for line A of each of
    // sets 1 to 31, then the other unit touches the other seven lines of every set and
    // misses. A parked line has the lowest count but is referenced, so the victim is the
    // first line touched, and elsewhere the untouched line is the victim. A is way 0 or way 1
    // by the parity of the set number and the untouched line the other one, so a reference
    // read for the wrong set lands on a victim. Each unit parks three times, so its parked
    // hits pass through every FIFO entry.
    for (int round = 0; round < 6; round++) begin
      parking = round % 2;
      l2.hold_new = 1;
      late = fresh_line(6'd0);
      push(parking, random_quad(late, test_random));
      wait_outstanding(1, "miss ahead of parked hits");
      l2.hold_new = 0;
      for (int set = 1; set < 64; set++) begin
        parked_way[set] = ($countones(set) + round / 2 + (set < 32 ? 0 : 1)) % 2;
        parked[set] = l2.slot_line[{6'(set), 3'(parked_way[set])}];
        if (set < 32) begin
          push(parking, random_quad(parked[set], test_random));
        end
      end
      start = cycle;
      while (send_queue[parking].size() != 0) begin
        step(1);
        if (cycle - start > 500) begin
          fail($sformatf("unit %0d could not park its hits in the tag-ahead FIFO", parking));
          end_run();
        end
      end
      step(20);
      for (int set = 1; set < 64; set++) begin
        victim[set] = set < 32 ? -1 : {set[5:0], 3'(parked_way[set])};
        for (int way = 0; way < 8; way++) begin
          if (way != parked_way[set]) begin
            if (victim[set] < 0) begin
              victim[set] = {set[5:0], 3'(way)};
            end
            push(1 - parking, random_quad(l2.slot_line[{6'(set), 3'(way)}], test_random));
          end
        end
        newest[set] = fresh_line(6'(set));
        push(1 - parking, random_quad(newest[set], test_random));
      end
      start = cycle;
      while (!unit_idle(1 - parking)) begin
        step(1);
        if (cycle - start > 5000) begin
          fail($sformatf("unit %0d did not finish beside the parked hits", 1 - parking));
          end_run();
        end
      end
      for (int set = 1; set < 64; set++) begin
        if (l2.slot_of_line(newest[set]) != victim[set]) begin
          fail($sformatf("set %0d replaced slot %h, expected slot %h, round %0d",
                         set, l2.slot_of_line(newest[set]), victim[set], round));
        end
      end
      l2.release_all(cycle + 1);
      drain("parked hits");
    end

    // several misses in one set
    order[0] = '{1, 0, 0};
    order[1] = '{0, 1, 0};
    order[2] = '{1, 2, 0};
    count[0] = 2;
    count[1] = 2;
    count[2] = 3;
    for (int trial = 0; trial < 3; trial++) begin
      prepare_set(6'(53 + trial), lines);
      l2.hold_new = 1;
      added.delete();
      for (int index = 0; index < count[trial]; index++) begin
        added.push_back(fresh_line(6'(53 + trial)));
        push(0, random_quad(added[index], test_random));
      end
      wait_outstanding(count[trial], "misses in one set");
      l2.hold_new = 0;
      for (int index = 0; index < count[trial]; index++) begin
        void'(l2.release_line(added[order[trial][index]], cycle + 2 + 12 * index, 1'(index % 2), 1));
      end
      drain("misses in one set");

      evicted = 0;
      foreach (lines[index]) begin
        if (!l2.resident(lines[index])) begin
          evicted++;
        end
      end
      if (evicted != count[trial]) begin
        fail($sformatf("%0d new lines evicted %0d old ones", count[trial], evicted));
      end
      foreach (added[index]) begin
        send_alone(1, random_quad(added[index], test_random), 0, "new line");
      end
      foreach (lines[index]) begin
        if (l2.resident(lines[index])) begin
          send_alone(index % 2, random_quad(lines[index], test_random), 0, "kept line");
        end
      end
      foreach (lines[index]) begin
        if (!l2.resident(lines[index])) begin
          send_alone(index % 2, random_quad(lines[index], test_random), -1, "evicted line");
        end
      end
    end

    // quad A allocates in T3 four cycles after its handshake and quad B reads its tags in T2
    // three cycles after its own, so B taken one cycle after A reads the tags as A evicts line L
    reached_one = 0;
    for (int trial = 0; trial < 2; trial++) begin
      prepare_set(6'(45 + trial), lines);
      line = fresh_line(6'(45 + trial));
      slot = l2.slot_of_line(lines[0]);
      push(0, random_quad(line, test_random));
      push(0, random_quad(lines[0], test_random));
      drain("eviction behind a lookup, one unit");
      if (l2.slot_of_line(line) == slot) begin
        reached_one++;
      end
      send_alone(1, random_quad(lines[0], test_random), -1, "evicted line, one unit");
    end

    reached_two = 0;
    log_accepts = 1;
    for (int trial = 0; trial < 6; trial++) begin
      prepare_set(6'(47 + trial), lines);
      line = fresh_line(6'(47 + trial));
      slot = l2.slot_of_line(lines[0]);
      accept_log[0].delete();
      accept_log[1].delete();
      push(0, random_quad(line, test_random), cycle + 4);
      push(1, random_quad(lines[0], test_random), cycle + 4 + trial - 2);
      drain("eviction behind a lookup, both units");
      offset = int'(accept_log[1][0]) - int'(accept_log[0][0]);
      if (l2.slot_of_line(line) == slot && (offset == 0 || offset == 1)) begin
        reached_two++;
      end
      send_alone(0, random_quad(lines[0], test_random), -1, "evicted line, both units");
    end
    log_accepts = 0;
    $display("ways: eviction behind a lookup reached in %0d of 2 one-unit and %0d of 6 two-unit trials",
             reached_one, reached_two);
    if (reached_one == 0 || reached_two == 0) begin
      fail("the eviction behind a lookup was never set up");
    end
  endtask

  // L2 sends the owner's two beats in cycles start and start + 1, and the other unit's quad for the
  // same line (or the owner's own, with owner_asks) is taken offset cycles after the last beat, so a
  // sweep of offsets walks its tag read across the cycle in which the fill completes
  int dup_set = 0;

  task automatic dup_trial(int owner, int offset, bit compete, bit parity, bit full_set, bit owner_asks,
                           output bit duplicate, output int measured);
    logic [28:0] line;
    int          other;
    int unsigned start;
    int unsigned begun;
    int unsigned last_beat;
    int unsigned accepted_before;

    other = owner_asks ? owner : 1 - owner;
    dup_set = (dup_set + 1) % 32;
    l2.hold_new = 1;
    line = fresh_line(6'(dup_set));
    push(owner, random_quad(line, test_random));
    if (full_set) begin
      for (int way = 0; way < 7; way++) begin
        push(owner, random_quad(fresh_line(6'(dup_set)), test_random));
      end
    end
    wait_outstanding(full_set ? 8 : 1, "duplicate trial");
    step(4);

    start = cycle + 6;
    if (1'(start) != parity) begin
      start++;
    end
    void'(l2.release_line(line, start, 1'b0, 1));
    accepted_before = accepted_count[other];
    push(other, random_quad(line, test_random), start + 1 + offset);
    // the owner allocates new lines in every cycle around the lookup, so one of them meets
    // the other unit's quad in the resolve stage whichever unit has priority there
    if (compete) begin
      for (int index = 0; index < 5; index++) begin
        push(owner, random_quad(fresh_line(6'(dup_set + 32)), test_random), start + offset - 2 + index);
      end
    end

    begun = cycle;
    while (l2.beat_cycle(line) == 0 || accepted_count[other] == accepted_before) begin
      step(1);
      if (cycle - begun > 200) begin
        fail("duplicate trial did not start");
        end_run();
      end
    end
    last_beat = l2.beat_cycle(line);
    measured = int'(accept_cycle[other]) - int'(last_beat);
    step(40);
    duplicate = l2.miss_count(line) > 1;
    l2.hold_new = 0;
    l2.release_all(cycle + 1);
    drain("duplicate trial");
  endtask

  // The owner's line takes fill id entry, since the other unit holds the ids below it with misses
  // that L2 does not answer yet. The owner then sends quads on the line in every cycle across the
  // completion of its fill, which reads the owner's tag copy whatever the entry, so none of them
  // may fetch the line again.
  task automatic own_line_trial(int owner, int entry, output int first_offset, output int last_offset);
    logic [28:0] line;
    int unsigned start;
    int unsigned last_beat;

    l2.hold_new = 1;
    if (entry > 0) begin
      push(1 - owner, random_quad(fresh_line(6'(32 + entry % 32)), test_random));
      wait_outstanding(entry, "misses held below the owner's entry");
    end
    line = fresh_line(6'(entry % 32));
    push(owner, random_quad(line, test_random));
    wait_outstanding(entry + 1, "owner's miss above the held ones");
    if (l2.id_of_line(line) != entry) begin
      fail($sformatf("bench: unit %0d line %h took fill id %0d, not %0d", owner, line, l2.id_of_line(line), entry));
    end
    l2.hold_new = 0;

    start = cycle + 4;
    void'(l2.release_line(line, start, 1'b0, 1));
    accept_log[owner].delete();
    for (int index = 0; index < 10; index++) begin
      push(owner, random_quad(line, test_random), start + 4 + index);
    end

    // the last beat of this fill, before any second one
    while (l2.beat_cycle(line) == 0) begin
      step(1);
      if (cycle > start + 200) begin
        fail($sformatf("the fill of unit %0d line %h was not sent", owner, line));
        end_run();
      end
    end
    last_beat = l2.beat_cycle(line);
    wait_unit_idle(owner, "owner's quads across its fill");

    first_offset = int'(accept_log[owner][0]) - int'(last_beat);
    last_offset = int'(accept_log[owner][accept_log[owner].size() - 1]) - int'(last_beat);
    if (l2.miss_count(line) != 1) begin
      fail($sformatf("unit %0d fetched its own line %h of fill id %0d %0d times, quads taken %0d to %0d cycles after the last beat",
                     owner, line, entry, l2.miss_count(line), first_offset, last_offset));
    end
  endtask

  task automatic own_line_every_entry(int owner);
    int first_offset;
    int last_offset;
    int earliest;
    int latest;

    log_accepts = 1;
    earliest = 1000;
    latest = -1000;
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      own_line_trial(owner, entry, first_offset, last_offset);
      earliest = first_offset < earliest ? first_offset : earliest;
      latest = last_offset > latest ? last_offset : latest;
      if (first_offset > 7 || last_offset < 11) begin
        fail($sformatf("bench: unit %0d quads on the line of fill id %0d were taken %0d to %0d cycles after the last beat, not across cycle 9",
                       owner, entry, first_offset, last_offset));
      end
    end
    log_accepts = 0;
    l2.release_all(cycle + 1);
    drain("misses held below the owner's entry");
    $display("dupfill: unit %0d asked for its own line on every fill id, quads taken %0d to %0d cycles after the last beat",
             owner, earliest, latest);
  endtask

  task automatic test_dupfill();
    bit          duplicate;
    int          measured;
    int          owners [6];
    bit          competes [6];
    bit          parities [6];
    int          found [$];
    bit          known;
    int          total;
    logic [28:0] first;
    logic [28:0] second;
    int unsigned start;

    l2.latency_min = 6;
    l2.latency_max = 6;
    owners = '{0, 1, 0, 0, 1, 1};
    competes = '{0, 0, 1, 1, 1, 1};
    parities = '{0, 0, 0, 1, 0, 1};
    total = 0;

    // a window is one lookup cycle wide, so at most one launch offset may show a duplicate
    for (int config_index = 0; config_index < 6; config_index++) begin
      found.delete();
      for (int offset = 0; offset < 14; offset++) begin
        dup_trial(owners[config_index], offset, competes[config_index], parities[config_index], 0, 0, duplicate, measured);
        if (duplicate) begin
          total++;
          known = 0;
          foreach (found[index]) begin
            if (found[index] == measured) begin
              known = 1;
            end
          end
          if (!known) begin
            found.push_back(measured);
          end
        end
      end
      $display("dupfill: owner %0d, competing %0d, parity %0d: duplicates at offsets %p",
               owners[config_index], competes[config_index], parities[config_index], found);
      if (found.size() > 1) begin
        fail($sformatf("duplicate fills at %0d different request offsets from one fill", found.size()));
      end
    end
    $display("FIGURE directed_duplicate_fills %0d", total);

    // with every way of the set pending no quad can allocate, so none may fetch the line again
    for (int owner = 0; owner < 2; owner++) begin
      for (int offset = 0; offset < 14; offset++) begin
        dup_trial(owner, offset, 0, 0, 1, 0, duplicate, measured);
        if (duplicate) begin
          fail($sformatf("duplicate fill with the set full of pending ways, request %0d cycles after the last beat",
                         measured));
        end
      end
    end

    // the unit that allocated a line reads no tags while its fill completes, so its own next
    // quad never fetches the line again
    for (int owner = 0; owner < 2; owner++) begin
      for (int offset = 0; offset < 14; offset++) begin
        dup_trial(owner, offset, 0, 0, 0, 1, duplicate, measured);
        if (duplicate) begin
          fail($sformatf("unit %0d fetched its own line again, request %0d cycles after the last beat",
                         owner, measured));
        end
      end
    end

    // the same on every fill id, with the ids below held by the other unit
    own_line_every_entry(0);
    own_line_every_entry(1);

    // back-to-back fill completions
    for (int variant = 0; variant < 3; variant++) begin
      l2.hold_new = 1;
      first = fresh_line(6'(60));
      second = variant == 2 ? fresh_line(6'(60)) : first + 29'd1;
      push(0, random_quad(first, test_random));
      push(0, random_quad(second, test_random));
      wait_outstanding(2, "back-to-back completions");
      l2.hold_new = 0;
      start = cycle + 4;
      void'(l2.release_beat(first, 1'b0, start));
      void'(l2.release_beat(second, 1'b0, start + 1));
      void'(l2.release_beat(variant == 1 ? second : first, 1'b1, start + 2));
      void'(l2.release_beat(variant == 1 ? first : second, 1'b1, start + 3));
      push(1, random_quad(first, test_random), start + 30);
      push(1, random_quad(second, test_random), start + 31);
      drain("back-to-back completions");
      send_alone(0, random_quad(first, test_random), 0, "first of back-to-back fills");
      send_alone(1, random_quad(second, test_random), 0, "second of back-to-back fills");
    end
  endtask

  // cases from the reference model
  logic [135:0] replacement_cases [0:4095];

  task automatic test_replacement();
    int closing;
    int unit;
    int expect_miss [2];

    l2.latency_min = 2;
    l2.latency_max = 2;
    for (int index = 0; index < 4096; index++) begin
      replacement_cases[index] = '0;
    end
    $readmemh("tests/cases/replacement.hex", replacement_cases);
    closing = -1;
    for (int index = 0; index < 4096 && closing < 0; index++) begin
      if (replacement_cases[index] == {136{1'b1}}) begin
        closing = index;
      end
    end
    if (closing <= 0) begin
      fail("tests/cases/replacement.hex is missing, empty or has no closing line");
      return;
    end

    expect_miss[0] = 0;
    expect_miss[1] = 0;
    for (int index = 0; index < closing; index++) begin
      if (replacement_cases[index][135:133] != 0 || replacement_cases[index][131:129] != 0) begin
        fail($sformatf("replacement case %0d is malformed: %h", index, replacement_cases[index]));
        return;
      end
      unit = int'(replacement_cases[index][132]);
      send_alone(unit, replacement_cases[index][127:0], int'(replacement_cases[index][128]),
                 $sformatf("replacement case %0d", index));
      expect_miss[unit] += int'(replacement_cases[index][128]);
    end
    drain("replacement");
    check_counters("replacement", expect_miss[0], expect_miss[0], expect_miss[1], expect_miss[1]);
    $display("replacement: %0d cases", closing);
  endtask

  // random mixed traffic
  task automatic test_random_traffic();
    logic [28:0] pool [768];
    int          base [2];
    int          choice;
    int unsigned l2_misses;

    l2.latency_min = 1;
    l2.latency_max = 120;
    l2.order_mode = 2;
    l2.gap_max = 4;
    l2.ready_percent = 80;
    for (int index = 0; index < 768; index++) begin
      pool[index] = make_line(23'h160000 + 23'(index / 64), 6'(index % 64));
    end
    base[0] = 0;
    base[1] = 384;
    l2_misses = l2.misses;

    for (int phase = 0; phase < 6; phase++) begin
      for (int unit = 0; unit < 2; unit++) begin
        valid_percent[unit] = 40 + pick(test_random, 61);
        ready_percent[unit] = 30 + pick(test_random, 71);
        for (int index = 0; index < 500; index++) begin
          if (index % 50 == 0) begin
            base[unit] = (base[unit] + pick(test_random, 96)) % 768;
          end
          choice = pick(test_random, 100);
          if (choice < 2) begin
            push(unit, outside_quad(pool[(base[unit] + pick(test_random, 48)) % 768], test_random));
          end else if (choice < 3) begin
            push(unit, three_sector_quad(pool[(base[unit] + pick(test_random, 48)) % 768], test_random));
          end else begin
            push(unit, random_quad(pool[(base[unit] + pick(test_random, 48)) % 768], test_random));
          end
        end
      end
      while (send_queue[0].size() > 100 || send_queue[1].size() > 100) begin
        step(50);
      end
      write_address_delay = pick(test_random, 3);
      write_data_delay = pick(test_random, 3);
      write_ready_delay = pick(test_random, 3);
      read_ready_delay = pick(test_random, 3);
      check_counter_live(pick(test_random, 2));
      if (phase == 3) begin
        expect_write(U0_MISS_LO, 32'h0, 4'hf, SLVERR);
      end
    end
    drain("random", 40000);
    write_address_delay = 0;
    write_data_delay = 0;
    write_ready_delay = 0;
    read_ready_delay = 0;
    l2_misses = l2.misses - l2_misses;
    check_counters("random", 0, count_access[0], 0, count_access[1]);
    $display("random: %0d and %0d quads, %0d L2 misses, %0d duplicate fills",
             count_access[0], count_access[1], l2_misses, l2.duplicates);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    test_random = test_random ^ (32'(seed) * 32'h9e37_79b9);
    if (test_random == 0) begin
      test_random = 1;
    end
    l2.random_state = l2.random_state ^ (32'(seed) * 32'h85eb_ca6b);
    unit_random = unit_random ^ (32'(seed) * 32'hc2b2_ae35);

    start_run();
    case (test_name)
      "workload": test_workload();
      "conflict": test_conflict();
      "latency": test_latency();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "invalidate": begin
        test_invalidate();
        test_invalidate_again();
      end
      "invalidate_again": test_invalidate_again();
      "errors": test_errors();
      "full": test_full();
      "ways": test_ways();
      "dupfill": test_dupfill();
      "replacement": test_replacement();
      "random": test_random_traffic();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
