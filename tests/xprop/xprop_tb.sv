`timescale 1ns/1ps
module xprop_tb;
  localparam int CREDITS = 4;
  localparam int L2_LATENCY = 12;
  localparam int QUADS = 12;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         clk_div_phase = 1'b0;
  logic [23:0]  scan_in = '0;
  wire  [23:0]  scan_out;

  logic         u0_req_valid = 1'b0;
  wire          u0_req_ready;
  logic [127:0] u0_req_data = '0;
  wire          u0_tex_valid;
  logic         u0_tex_ready = 1'b1;
  wire  [511:0] u0_tex_data;
  logic         u1_req_valid = 1'b0;
  wire          u1_req_ready;
  logic [127:0] u1_req_data = '0;
  wire          u1_tex_valid;
  logic         u1_tex_ready = 1'b1;
  wire  [511:0] u1_tex_data;

  wire          l2_miss_valid;
  logic         l2_miss_ready = 1'b1;
  wire  [63:0]  l2_miss_data;
  logic         l2_fill_valid = 1'b0;
  logic [5:0]   l2_fill_id = '0;
  logic         l2_fill_beat = 1'b0;
  logic [511:0] l2_fill_data = '0;
  wire          l2_fill_credit;

  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  wire          axi_bvalid;
  logic         axi_bready = 1'b1;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  logic [11:0]  axi_araddr = '0;
  wire          axi_rvalid;
  logic         axi_rready = 1'b1;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;

  mardan_tc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .clk_div_phase  (clk_div_phase),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .u0_req_valid   (u0_req_valid),
    .u0_req_ready   (u0_req_ready),
    .u0_req_data    (u0_req_data),
    .u0_tex_valid   (u0_tex_valid),
    .u0_tex_ready   (u0_tex_ready),
    .u0_tex_data    (u0_tex_data),
    .u1_req_valid   (u1_req_valid),
    .u1_req_ready   (u1_req_ready),
    .u1_req_data    (u1_req_data),
    .u1_tex_valid   (u1_tex_valid),
    .u1_tex_ready   (u1_tex_ready),
    .u1_tex_data    (u1_tex_data),
    .l2_miss_valid  (l2_miss_valid),
    .l2_miss_ready  (l2_miss_ready),
    .l2_miss_data   (l2_miss_data),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_id     (l2_fill_id),
    .l2_fill_beat   (l2_fill_beat),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_credit (l2_fill_credit),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp)
  );

  always #5 clk = ~clk;

  integer cycle = 0;
  logic   checking = 1'b0;
  integer unknown_count = 0;
  string  phase = "reset";
  string  reported_phase = "";
  logic [17:0] reported = '0;

  // one line per output and stretch, so that a stuck unknown does not flood the log
  task automatic expect_known(input integer number, input string name, input logic [511:0] value,
                              input logic enabled);
    if (reported_phase != phase) begin
      reported = '0;
      reported_phase = phase;
    end
    if (checking && enabled && $isunknown(value)) begin
      unknown_count = unknown_count + 1;
      if (!reported[number]) begin
        reported[number] = 1'b1;
        $display("FAIL cycle %0d (%s): %s is unknown (%0b)", cycle, phase, name, value[63:0]);
      end
    end
  endtask

  // control outputs on every cycle, data outputs while their valid is high
  task automatic check_outputs;
    expect_known(0, "u0_req_ready", u0_req_ready, 1'b1);
    expect_known(1, "u0_tex_valid", u0_tex_valid, 1'b1);
    expect_known(2, "u1_req_ready", u1_req_ready, 1'b1);
    expect_known(3, "u1_tex_valid", u1_tex_valid, 1'b1);
    expect_known(4, "l2_miss_valid", l2_miss_valid, 1'b1);
    expect_known(5, "l2_fill_credit", l2_fill_credit, 1'b1);
    expect_known(6, "axi_awready", axi_awready, 1'b1);
    expect_known(7, "axi_wready", axi_wready, 1'b1);
    expect_known(8, "axi_bvalid", axi_bvalid, 1'b1);
    expect_known(9, "axi_bresp", axi_bresp, 1'b1);
    expect_known(10, "axi_arready", axi_arready, 1'b1);
    expect_known(11, "axi_rvalid", axi_rvalid, 1'b1);
    expect_known(12, "axi_rresp", axi_rresp, 1'b1);
    expect_known(13, "scan_out", scan_out, 1'b1);
    expect_known(14, "u0_tex_data", u0_tex_data, u0_tex_valid === 1'b1);
    expect_known(15, "u1_tex_data", u1_tex_data, u1_tex_valid === 1'b1);
    expect_known(16, "l2_miss_data", l2_miss_data, l2_miss_valid === 1'b1);
    expect_known(17, "axi_rdata", axi_rdata, axi_rvalid === 1'b1);
  endtask

  // units, with lines repeated so that hits, merges and misses mix
  logic   traffic = 1'b0;
  integer stretch = 0;
  integer sent [2];
  integer returned [2];
  logic   request_offer [2];
  logic   texel_offer [2];

  function automatic logic [127:0] quad(input integer unit, input integer number);
    logic [28:0] line;
    logic [127:0] data;
    line = 29'h1000 * 29'(stretch + 1) + 29'((number + unit * 3) % 7) * 29'h41;
    for (int pixel = 0; pixel < 4; pixel++) begin
      data[32 * pixel +: 32] = {line, 3'(pixel)};
    end
    return data;
  endfunction

  initial begin
    sent[0] = 0;
    sent[1] = 0;
    returned[0] = 0;
    returned[1] = 0;
    request_offer[0] = 1'b0;
    request_offer[1] = 1'b0;
    texel_offer[0] = 1'b0;
    texel_offer[1] = 1'b0;
  end

  task automatic unit_step;
    if (request_offer[0]) begin
      sent[0] = sent[0] + 1;
    end
    if (request_offer[1]) begin
      sent[1] = sent[1] + 1;
    end
    if (texel_offer[0]) begin
      returned[0] = returned[0] + 1;
    end
    if (texel_offer[1]) begin
      returned[1] = returned[1] + 1;
    end

    // a request stays offered until it is taken, unless the unit resets with the core
    if (!(u0_req_valid && !request_offer[0])) begin
      u0_req_valid = traffic && sent[0] < QUADS;
      u0_req_data = quad(0, sent[0]);
    end
    if (!(u1_req_valid && !request_offer[1])) begin
      u1_req_valid = traffic && sent[1] < QUADS;
      u1_req_data = quad(1, sent[1]);
    end
    u0_req_valid = u0_req_valid && rst_n;
    u1_req_valid = u1_req_valid && rst_n;
    u1_tex_ready = (cycle % 3) != 0;
    request_offer[0] = u0_req_valid && u0_req_ready === 1'b1;
    request_offer[1] = u1_req_valid && u1_req_ready === 1'b1;
    texel_offer[0] = u0_tex_valid === 1'b1 && u0_tex_ready;
    texel_offer[1] = u1_tex_valid === 1'b1 && u1_tex_ready;
  endtask

  // L2 answers each miss with two beats, one credit each
  integer      credits = CREDITS;
  integer      misses = 0;
  integer      credit_pulses = 0;
  logic        miss_offer = 1'b0;
  logic [63:0] miss_data = '0;
  logic [28:0] pending_line [$];
  logic [5:0]  pending_id [$];
  integer      pending_due [$];
  logic        pending_beat [$];
  logic [28:0] head_line;
  logic [5:0]  head_id;
  integer      head_due;
  logic        head_beat;

  task automatic l2_step;
    if (!rst_n) begin
      pending_line.delete();
      pending_id.delete();
      pending_due.delete();
      pending_beat.delete();
      credits = CREDITS;
      miss_offer = 1'b0;
      l2_fill_valid = 1'b0;
    end else begin
      if (miss_offer) begin
        misses = misses + 1;
        for (int beat = 0; beat < 2; beat++) begin
          pending_line.push_back(miss_data[28:0]);
          pending_id.push_back(miss_data[34:29]);
          pending_due.push_back(cycle + L2_LATENCY + beat);
          pending_beat.push_back(beat[0]);
        end
      end
      if (l2_fill_credit === 1'b1) begin
        credits = credits + 1;
        credit_pulses = credit_pulses + 1;
      end
      l2_fill_valid = 1'b0;
      if (credits > 0 && pending_due.size() > 0) begin
        if (pending_due[0] <= cycle) begin
          head_line = pending_line.pop_front();
          head_id = pending_id.pop_front();
          head_due = pending_due.pop_front();
          head_beat = pending_beat.pop_front();
          l2_fill_valid = 1'b1;
          l2_fill_id = head_id;
          l2_fill_beat = head_beat;
          l2_fill_data = {16{head_line[22:0], head_beat, 8'(head_due)}};
          credits = credits - 1;
        end
      end
      miss_offer = l2_miss_valid === 1'b1 && l2_miss_ready;
      miss_data = l2_miss_data;
    end
  endtask

  // AXI4-Lite master, acting in core cycles that end with an axi_clk edge
  logic   axi_traffic = 1'b0;
  integer reads = 0;
  integer writes = 0;
  integer read_responses = 0;
  integer write_responses = 0;
  logic   read_waiting = 1'b0;
  logic   write_waiting = 1'b0;
  logic   aw_done = 1'b0;
  logic   w_done = 1'b0;
  logic   ar_offer = 1'b0;
  logic   aw_offer = 1'b0;
  logic   w_offer = 1'b0;
  logic   r_offer = 1'b0;
  logic   b_offer = 1'b0;

  function automatic logic [11:0] read_address(input integer number);
    case (number % 5)
      0: return 12'h004;
      1: return 12'h010;
      2: return 12'h014;
      3: return 12'hffc;
      default: return 12'h018;
    endcase
  endfunction

  function automatic logic [11:0] write_address(input integer number);
    case (number % 3)
      0: return 12'h000;
      1: return 12'h004;
      default: return 12'h800;
    endcase
  endfunction

  task automatic axi_step;
    if (clk_div_phase) begin
      if (!axi_rst_n) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
        {ar_offer, aw_offer, w_offer, r_offer, b_offer} = '0;
        {read_waiting, write_waiting, aw_done, w_done} = '0;
      end else begin
        if (ar_offer) begin
          reads = reads + 1;
          read_waiting = 1'b1;
          axi_arvalid = 1'b0;
        end
        if (r_offer) begin
          read_responses = read_responses + 1;
          read_waiting = 1'b0;
        end
        if (aw_offer) begin
          aw_done = 1'b1;
          axi_awvalid = 1'b0;
        end
        if (w_offer) begin
          w_done = 1'b1;
          axi_wvalid = 1'b0;
        end
        if (aw_done && w_done) begin
          writes = writes + 1;
          write_waiting = 1'b1;
          aw_done = 1'b0;
          w_done = 1'b0;
        end
        if (b_offer) begin
          write_responses = write_responses + 1;
          write_waiting = 1'b0;
        end
        if (!axi_arvalid && axi_traffic && !read_waiting) begin
          axi_arvalid = 1'b1;
          axi_araddr = read_address(reads);
        end
        if (!axi_awvalid && !axi_wvalid && axi_traffic && !write_waiting && !aw_done && !w_done) begin
          axi_awvalid = 1'b1;
          axi_awaddr = write_address(writes);
          axi_wvalid = 1'b1;
          axi_wdata = 32'h2;
          axi_wstrb = 4'h1;
        end
        ar_offer = axi_arvalid && axi_arready === 1'b1;
        aw_offer = axi_awvalid && axi_awready === 1'b1;
        w_offer = axi_wvalid && axi_wready === 1'b1;
        r_offer = axi_rvalid === 1'b1 && axi_rready;
        b_offer = axi_bvalid === 1'b1 && axi_bready;
      end
    end
  endtask

  // every input is driven just after the falling edge, in this order. a transfer
  // offered there with the ready seen then takes place at the next rising edge,
  // because the cache changes its outputs only at rising edges.
  always @(negedge clk) begin
    check_outputs();
    cycle = cycle + 1;
    clk_div_phase = !clk_div_phase;
    unit_step();
    l2_step();
    axi_step();
  end

  // progress of one stretch, so that the check is known to have seen traffic
  integer failures = 0;

  task automatic run_traffic(input string name, input integer cycles);
    integer returned_before [2];
    integer misses_before;
    integer credits_before;
    integer reads_before;
    integer writes_before;
    returned_before[0] = returned[0];
    returned_before[1] = returned[1];
    misses_before = misses;
    credits_before = credit_pulses;
    reads_before = read_responses;
    writes_before = write_responses;
    phase = name;
    stretch = stretch + 1;
    sent[0] = 0;
    sent[1] = 0;
    traffic = 1'b1;
    axi_traffic = 1'b1;
    repeat (cycles) @(negedge clk);
    traffic = 1'b0;
    axi_traffic = 1'b0;
    repeat (120) @(negedge clk);
    $display("%s: texels %0d and %0d, misses %0d, credits %0d, axi reads %0d, writes %0d", name,
             returned[0] - returned_before[0], returned[1] - returned_before[1], misses - misses_before,
             credit_pulses - credits_before, read_responses - reads_before, write_responses - writes_before);
    if (returned[0] == returned_before[0] || returned[1] == returned_before[1] || misses == misses_before ||
        credit_pulses == credits_before || read_responses == reads_before || write_responses == writes_before) begin
      $display("FAIL %s: the stretch carried no traffic on some port", name);
      failures = failures + 1;
    end
  endtask

  initial begin
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checking = 1'b1;
    phase = "idle";
    repeat (60) @(negedge clk);
    run_traffic("traffic", 200);

    // core reset alone, in the middle of traffic
    phase = "core reset";
    stretch = stretch + 1;
    sent[0] = 0;
    sent[1] = 0;
    traffic = 1'b1;
    axi_traffic = 1'b1;
    repeat (30) @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    run_traffic("after core reset", 200);

    // axi reset alone, in the middle of traffic
    phase = "axi reset";
    stretch = stretch + 1;
    sent[0] = 0;
    sent[1] = 0;
    traffic = 1'b1;
    axi_traffic = 1'b1;
    repeat (30) @(negedge clk);
    axi_rst_n = 1'b0;
    repeat (16) @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (20) @(negedge clk);
    run_traffic("after axi reset", 200);

    phase = "idle";
    repeat (40) @(negedge clk);
    $display("checked %0d cycles after reset, %0d unknown samples", cycle - 16, unknown_count);
    if (unknown_count == 0 && failures == 0) begin
      $display("PASS xprop");
    end else begin
      $display("FAIL xprop");
    end
    $finish;
  end
endmodule
