`timescale 1ns/1ps

module tc_top_return_tb;

  localparam int LIMIT = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic              disp_valid = 1'b0;
  logic [1:0]        disp_sector_a = '0;
  logic [1:0]        disp_sector_b = '0;
  logic [11:0]       disp_select = '0;
  logic [3:0]        rd_credit = '0;
  logic [3:0]        rq_valid;
  logic [1023:0]     rq_data;
  logic [3:0]        rq_pop;
  logic              tex_valid;
  logic              tex_ready = 1'b0;
  logic [511:0]      tex_data;
  logic              event_pop;
  logic              empty;

  tc_ret_xbar dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .disp_valid    (disp_valid),
    .disp_sector_a (disp_sector_a),
    .disp_sector_b (disp_sector_b),
    .disp_select   (disp_select),
    .rd_credit     (rd_credit),
    .rq_valid      (rq_valid),
    .rq_data       (rq_data),
    .rq_pop        (rq_pop),
    .tex_valid     (tex_valid),
    .tex_ready     (tex_ready),
    .tex_data      (tex_data),
    .event_pop     (event_pop),
    .empty         (empty)
  );

  int failures = 0;
  int checks = 0;

  task automatic fail(input string what);
    failures++;
    if (failures < 20) begin
      $display("FAIL: %0t %s", $time, what);
    end
  endtask

  // banks grant each read a few cycles after dispatch, pulse its credit, and
  // put its sector in the return queue at the end of the credit cycle
  localparam int SLOTS = 64;
  localparam int RETURN_DEPTH = tc_pkg::RETURN_QUEUE_DEPTH;
  logic [255:0] bank_sector [4][SLOTS];
  int           bank_due [4][SLOTS];
  int           bank_read [4];
  int           bank_write [4];
  logic [255:0] granted [4];
  logic [255:0] stored [4][RETURN_DEPTH+1];
  int           stored_count [4];
  logic [3:0]   head_valid = '0;
  logic [255:0] head_data [4];
  logic [511:0] expected [$];
  int serial = 0;
  int outstanding = 0;
  int dispatched = 0;
  int returned = 0;
  int popped = 0;
  int events = 0;
  int cycles = 0;
  int dispatch_rate = 100;
  int ready_rate = 100;
  int delay_max = 0;
  bit running = 1'b0;
  bit single = 1'b0;
  int dispatch_cycle = 0;
  int latency_min = 1000;
  int latency_max = 0;
  logic [511:0] held_data;
  bit held = 1'b0;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rq_valid[k] = head_valid[k];
      rq_data[256*k +: 256] = head_data[k];
    end
  end

  function automatic logic [511:0] texels(input logic [1:0] sector_a, input logic [1:0] sector_b, input logic [11:0] select, input logic [255:0] data_a, input logic [255:0] data_b);
    logic [511:0] result;
    logic [255:0] sector;
    result = '0;
    for (int i = 0; i < 4; i++) begin
      sector = select[3*i+1] ? data_b : data_a;
      if (!select[3*i+2]) begin
        result = result | (512'(select[3*i] ? sector[255:128] : sector[127:0]) << (128 * i));
      end
    end
    return result;
  endfunction

  logic [1:0]   a;
  logic [1:0]   b;
  logic [11:0]  select;
  logic [255:0] data_a;
  logic [255:0] data_b;

  // sectors of one bank leave in dispatch order
  task push(input logic [1:0] bank, input logic [255:0] data);
    int due;
    due = cycles + 3 + ($urandom % (delay_max + 1));
    if (bank_write[bank] != bank_read[bank] && bank_due[bank][(bank_write[bank] - 1) % SLOTS] > due) begin
      due = bank_due[bank][(bank_write[bank] - 1) % SLOTS];
    end
    bank_sector[bank][bank_write[bank] % SLOTS] = data;
    bank_due[bank][bank_write[bank] % SLOTS] = due;
    bank_write[bank]++;
  endtask

  initial begin
    for (int k = 0; k < 4; k++) begin
      bank_read[k] = 0;
      bank_write[k] = 0;
      stored_count[k] = 0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      disp_valid <= 1'b0;
      head_valid <= '0;
      rd_credit <= '0;
    end else begin
      cycles++;

      // pops only take sectors that head their queues
      for (int k = 0; k < 4; k++) begin
        if (rq_pop[k]) begin
          checks++;
          if (!head_valid[k]) begin
            fail($sformatf("pop of empty bank %0d", k));
          end
        end
      end
      if (rq_pop != 4'b0000) begin
        popped++;
        outstanding--;
      end
      if (event_pop) begin
        events++;
      end

      // bank queues: pop, push the sector granted a cycle ago, then grant the next read
      for (int k = 0; k < 4; k++) begin
        if (rq_pop[k] && stored_count[k] != 0) begin
          for (int q = 0; q < RETURN_DEPTH; q++) begin
            stored[k][q] = stored[k][q + 1];
          end
          stored_count[k]--;
        end
        if (rd_credit[k]) begin
          checks++;
          if (stored_count[k] >= RETURN_DEPTH) begin
            fail($sformatf("bank %0d return queue overflow", k));
          end else begin
            stored[k][stored_count[k]] = granted[k];
            stored_count[k]++;
          end
        end
        head_valid[k] <= stored_count[k] != 0;
        head_data[k] <= stored_count[k] != 0 ? stored[k][0] : 'x;
        rd_credit[k] <= 1'b0;
        if (bank_read[k] != bank_write[k] && bank_due[k][bank_read[k] % SLOTS] <= cycles && stored_count[k] < RETURN_DEPTH) begin
          rd_credit[k] <= 1'b1;
          granted[k] = bank_sector[k][bank_read[k] % SLOTS];
          bank_read[k]++;
        end
      end

      // texels leave in order and hold while not taken
      if (tex_valid) begin
        checks++;
        if (held && tex_data !== held_data) begin
          fail("texels changed while not taken");
        end
        held = !tex_ready;
        held_data = tex_data;
        if (single && !held) begin
          latency_min = cycles - dispatch_cycle < latency_min ? cycles - dispatch_cycle : latency_min;
          latency_max = cycles - dispatch_cycle > latency_max ? cycles - dispatch_cycle : latency_max;
        end
        if (tex_ready) begin
          if (expected.size() == 0) begin
            fail("texels with none expected");
          end else if (tex_data !== expected.pop_front()) begin
            fail($sformatf("texels of quad %0d wrong", returned));
          end
          returned++;
        end
      end else begin
        held = 1'b0;
      end
      tex_ready <= ($urandom % 100) < ready_rate;

      // dispatch under the outstanding limit
      disp_valid <= 1'b0;
      if (running && outstanding + (disp_valid ? 1 : 0) < LIMIT && ($urandom % 100) < dispatch_rate
          && !(single && (disp_valid || outstanding != 0 || expected.size() != 0))) begin
        a = 2'($urandom);
        b = 2'($urandom);
        if (b == a) begin
          b = a ^ 2'd1;
        end
        select = 12'($urandom);
        for (int w = 0; w < 8; w++) begin
          data_a[32*w +: 32] = {8'(serial), 8'(a), 16'(w)} ^ $urandom;
          data_b[32*w +: 32] = {8'(serial), 8'(b), 16'(w)} ^ $urandom;
        end
        push(a, data_a);
        push(b, data_b);
        expected.push_back(texels(a, b, select, data_a, data_b));
        disp_valid <= 1'b1;
        disp_sector_a <= a;
        disp_sector_b <= b;
        disp_select <= select;
        serial++;
        dispatched++;
      end
      if (disp_valid) begin
        outstanding++;
        dispatch_cycle = cycles;
      end
    end
  end

  int start_returned;
  int start_cycles;
  real rate;

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // single quads on an idle path, dispatch register to texels at the port
    // in exactly five cycles, as cycles 5 to 10 of a hit
    running = 1'b1;
    single = 1'b1;
    repeat (400) @(posedge clk);
    single = 1'b0;
    repeat (20) @(posedge clk);
    $display("dispatch to texels, idle: %0d to %0d cycles", latency_min, latency_max);
    checks++;
    if (latency_min != 5 || latency_max != 5) begin
      fail("return path latency is not five cycles");
    end

    // back to back with the port always ready
    start_returned = returned;
    start_cycles = cycles;
    repeat (2000) @(posedge clk);
    rate = real'(returned - start_returned) / real'(cycles - start_cycles);
    $display("quads per cycle, one unit, ready high: %0.3f", rate);
    checks++;
    if (rate < 0.99) begin
      fail("return path below one quad per cycle");
    end

    // random bank delays and a slow port
    delay_max = 6;
    ready_rate = 40;
    repeat (6000) @(posedge clk);
    ready_rate = 0;
    repeat (100) @(posedge clk);
    ready_rate = 100;
    dispatch_rate = 50;
    repeat (4000) @(posedge clk);

    running = 1'b0;
    repeat (100) @(posedge clk);
    checks++;
    if (returned != dispatched || popped != dispatched || events != dispatched || !empty) begin
      fail($sformatf("%0d dispatched, %0d popped, %0d events, %0d returned", dispatched, popped, events, returned));
    end
    $display("return bench: %0d quads, %0d checks, %0d failures", returned, checks, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
