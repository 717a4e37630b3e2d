module tc_bank_tb;
  import tc_pkg::*;

  localparam int ROWS = 512;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rd0_valid = 1'b0;
  logic [8:0]   rd0_row = '0;
  logic         rd0_credit;
  logic         rd1_valid = 1'b0;
  logic [8:0]   rd1_row = '0;
  logic         rd1_credit;
  logic         fill_valid = 1'b0;
  logic [8:0]   fill_row = '0;
  logic [5:0]   fill_id = '0;
  logic [255:0] fill_data = '0;
  logic         fill_done;
  logic [5:0]   fill_done_id;
  logic         rq0_valid;
  logic [255:0] rq0_data;
  logic         rq0_pop;
  logic         rq1_valid;
  logic [255:0] rq1_data;
  logic         rq1_pop;
  logic [3:0]   scan_out;
  logic         pop_enable0 = 1'b0;
  logic         pop_enable1 = 1'b0;

  always #5 clk = ~clk;

  // the top pops combinationally from the head valid
  assign rq0_pop = rq0_valid & pop_enable0;
  assign rq1_pop = rq1_valid & pop_enable1;

  tc_bank u_bank (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'b0),
    .scan_out    (scan_out),
    .rd0_valid   (rd0_valid),
    .rd0_row     (rd0_row),
    .rd0_credit  (rd0_credit),
    .rd1_valid   (rd1_valid),
    .rd1_row     (rd1_row),
    .rd1_credit  (rd1_credit),
    .fill_valid  (fill_valid),
    .fill_row    (fill_row),
    .fill_id     (fill_id),
    .fill_data   (fill_data),
    .fill_done   (fill_done),
    .fill_done_id(fill_done_id),
    .rq0_valid   (rq0_valid),
    .rq0_data    (rq0_data),
    .rq0_pop     (rq0_pop),
    .rq1_valid   (rq1_valid),
    .rq1_data    (rq1_data),
    .rq1_pop     (rq1_pop)
  );

  // reference state
  logic [255:0] memory_model [ROWS];
  bit           row_known [ROWS];
  int           row_reads_queued [ROWS];
  bit           row_fill_pending [ROWS];

  logic [255:0] expected0 [$];
  logic [255:0] expected1 [$];
  int           queued_rows0 [$];
  int           queued_rows1 [$];
  int           fill_order_id [$];
  int           fill_order_row [$];

  int  credits0;
  int  credits1;
  int  fill_credits;
  bit  [1:0] credit_delay0;
  bit  [1:0] credit_delay1;
  bit  fill_credit_delay;
  int  next_fill_id;

  // traffic controls
  int  read_percent0;
  int  read_percent1;
  int  fill_percent;
  int  pop_percent0;
  int  pop_percent1;
  bit  fixed_pair;
  int  fixed_pair_value;
  bit  fill_sequential;
  int  sequential_row;

  // counters and figures
  int  cycle;
  int  errors;
  int  pops0;
  int  pops1;
  int  credits_seen0;
  int  credits_seen1;
  int  fills_done;
  int  occupancy0;
  int  occupancy1;
  int  max_occupancy0;
  int  max_occupancy1;
  bit  last_valid0;
  bit  last_valid1;
  logic [255:0] last_data0;
  logic [255:0] last_data1;

  function automatic logic [255:0] random_sector();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic int pick_read_row();
    int row;
    for (int attempt = 0; attempt < 64; attempt++) begin
      row = $urandom_range(ROWS - 1);
      if (fixed_pair) begin
        row = (row & 255) | (fixed_pair_value << 8);
      end
      if (row_known[row] && !row_fill_pending[row]) begin
        return row;
      end
    end
    return -1;
  endfunction

  function automatic int pick_fill_row();
    int row;
    if (fill_sequential) begin
      sequential_row++;
      return sequential_row - 1;
    end
    for (int attempt = 0; attempt < 64; attempt++) begin
      row = $urandom_range(ROWS - 1);
      if (row_reads_queued[row] == 0 && !row_fill_pending[row]) begin
        return row;
      end
    end
    return -1;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic clear_bench_state();
    expected0.delete();
    expected1.delete();
    queued_rows0.delete();
    queued_rows1.delete();
    fill_order_id.delete();
    fill_order_row.delete();
    for (int row = 0; row < ROWS; row++) begin
      row_reads_queued[row] = 0;
      if (row_fill_pending[row]) begin
        row_known[row] = 1'b0;
      end
      row_fill_pending[row] = 1'b0;
    end
    credits0 = READ_QUEUE_DEPTH;
    credits1 = READ_QUEUE_DEPTH;
    fill_credits = FILL_QUEUE_DEPTH;
    credit_delay0 = '0;
    credit_delay1 = '0;
    fill_credit_delay = 1'b0;
    occupancy0 = 0;
    occupancy1 = 0;
    last_valid0 = 1'b0;
    last_valid1 = 1'b0;
  endtask

  task automatic stop_traffic();
    read_percent0 = 0;
    read_percent1 = 0;
    fill_percent = 0;
  endtask

  // one bench cycle: outputs of the cycle are observed, inputs of the cycle are driven
  task automatic bench_cycle();
    int row;

    @(negedge clk);
    cycle++;

    // outputs must hold while not popped
    if (last_valid0 && (rq0_valid !== 1'b1 || rq0_data !== last_data0)) begin
      fail("unit 0 return head changed without a pop");
    end
    if (last_valid1 && (rq1_valid !== 1'b1 || rq1_data !== last_data1)) begin
      fail("unit 1 return head changed without a pop");
    end

    // read credits reach the dispatch decision two cycles after the pulse
    credits0 += credit_delay0[1];
    credits1 += credit_delay1[1];
    credit_delay0 = {credit_delay0[0], rd0_credit};
    credit_delay1 = {credit_delay1[0], rd1_credit};
    if (rd0_credit) begin
      credits_seen0++;
      occupancy0++;
      if (queued_rows0.size() == 0) begin
        fail("unit 0 credit without a queued read");
      end else begin
        row_reads_queued[queued_rows0.pop_front()]--;
      end
    end
    if (rd1_credit) begin
      credits_seen1++;
      occupancy1++;
      if (queued_rows1.size() == 0) begin
        fail("unit 1 credit without a queued read");
      end else begin
        row_reads_queued[queued_rows1.pop_front()]--;
      end
    end

    // fill completion
    fill_credits += int'(fill_credit_delay);
    fill_credit_delay = fill_done;
    if (fill_done) begin
      fills_done++;
      if (fill_order_id.size() == 0) begin
        fail("fill_done without a fill");
      end else begin
        if (fill_done_id != 6'(fill_order_id[0])) begin
          fail($sformatf("fill_done_id %0d, expected %0d", fill_done_id, fill_order_id[0]));
        end
        void'(fill_order_id.pop_front());
        row_fill_pending[fill_order_row.pop_front()] = 1'b0;
      end
    end

    // pops and returned data
    pop_enable0 = ($urandom_range(99) < pop_percent0);
    pop_enable1 = ($urandom_range(99) < pop_percent1);
    #1;
    if (rq0_pop) begin
      pops0++;
      occupancy0--;
      if (expected0.size() == 0) begin
        fail("unit 0 sector returned with none expected");
      end else if (rq0_data !== expected0.pop_front()) begin
        fail("unit 0 sector data mismatch");
      end
    end
    if (rq1_pop) begin
      pops1++;
      occupancy1--;
      if (expected1.size() == 0) begin
        fail("unit 1 sector returned with none expected");
      end else if (rq1_data !== expected1.pop_front()) begin
        fail("unit 1 sector data mismatch");
      end
    end
    last_valid0 = rq0_valid && !rq0_pop;
    last_valid1 = rq1_valid && !rq1_pop;
    last_data0 = rq0_data;
    last_data1 = rq1_data;

    // granted reads not yet popped, counting the one in the macros
    if (occupancy0 > RETURN_QUEUE_DEPTH || occupancy1 > RETURN_QUEUE_DEPTH) begin
      fail($sformatf("return occupancy %0d/%0d above %0d", occupancy0, occupancy1, RETURN_QUEUE_DEPTH));
    end
    if (occupancy0 > max_occupancy0) begin
      max_occupancy0 = occupancy0;
    end
    if (occupancy1 > max_occupancy1) begin
      max_occupancy1 = occupancy1;
    end

    // new reads and fills
    rd0_valid = 1'b0;
    rd1_valid = 1'b0;
    fill_valid = 1'b0;
    if (credits0 > 0 && $urandom_range(99) < read_percent0) begin
      row = pick_read_row();
      if (row >= 0) begin
        rd0_valid = 1'b1;
        rd0_row = 9'(row);
        credits0--;
        row_reads_queued[row]++;
        queued_rows0.push_back(row);
        expected0.push_back(memory_model[row]);
      end
    end
    if (credits1 > 0 && $urandom_range(99) < read_percent1) begin
      row = pick_read_row();
      if (row >= 0) begin
        rd1_valid = 1'b1;
        rd1_row = 9'(row);
        credits1--;
        row_reads_queued[row]++;
        queued_rows1.push_back(row);
        expected1.push_back(memory_model[row]);
      end
    end
    if (fill_credits > 0 && $urandom_range(99) < fill_percent) begin
      row = pick_fill_row();
      if (row >= 0) begin
        fill_valid = 1'b1;
        fill_row = 9'(row);
        fill_id = 6'(next_fill_id);
        fill_data = random_sector();
        fill_credits--;
        memory_model[row] = fill_data;
        row_known[row] = 1'b1;
        row_fill_pending[row] = 1'b1;
        fill_order_id.push_back(next_fill_id);
        fill_order_row.push_back(row);
        next_fill_id = (next_fill_id + 1) % TABLE_ENTRIES;
      end
    end
  endtask

  task automatic run_cycles(input int count);
    repeat (count) begin
      bench_cycle();
    end
  endtask

  task automatic drain();
    stop_traffic();
    pop_percent0 = 100;
    pop_percent1 = 100;
    run_cycles(40);
    if (expected0.size() != 0 || expected1.size() != 0) begin
      fail($sformatf("not drained: %0d and %0d sectors expected", expected0.size(), expected1.size()));
    end
    if (fill_order_id.size() != 0) begin
      fail($sformatf("%0d fills never completed", fill_order_id.size()));
    end
    if (credits0 != READ_QUEUE_DEPTH || credits1 != READ_QUEUE_DEPTH || fill_credits != FILL_QUEUE_DEPTH) begin
      fail($sformatf("credits %0d/%0d/%0d after drain", credits0, credits1, fill_credits));
    end
  endtask

  // single transfers on an idle bank
  task automatic check_latency(input int row);
    int start;
    int credit_cycle;
    int valid_cycle;
    int done_cycle;

    stop_traffic();
    pop_percent0 = 0;
    pop_enable0 = 1'b0;
    start = cycle + 1;
    credit_cycle = -1;
    valid_cycle = -1;
    @(negedge clk);
    cycle++;
    rd0_valid = 1'b1;
    rd0_row = 9'(row);
    rd1_valid = 1'b0;
    fill_valid = 1'b0;
    for (int step = 1; step <= 8; step++) begin
      @(negedge clk);
      cycle++;
      rd0_valid = 1'b0;
      if (rd0_credit && credit_cycle < 0) begin
        credit_cycle = cycle;
      end
      if (rq0_valid && valid_cycle < 0) begin
        valid_cycle = cycle;
      end
      if (!rq0_valid && valid_cycle >= 0) begin
        fail("return head dropped without a pop");
      end
    end
    if (credit_cycle - start != 3) begin
      fail($sformatf("read credit %0d cycles after the read, expected 3", credit_cycle - start));
    end
    if (valid_cycle - start != 4) begin
      fail($sformatf("return head valid %0d cycles after the read, expected 4", valid_cycle - start));
    end
    if (rq0_data !== memory_model[row]) begin
      fail("latency read returned wrong data");
    end
    pop_enable0 = 1'b1;
    @(negedge clk);
    cycle++;
    pop_enable0 = 1'b0;
    if (rq0_valid) begin
      fail("return head still valid after its pop");
    end
    $display("FIGURE bank_read_latency_cycles %0d", valid_cycle - start);

    start = cycle + 1;
    done_cycle = -1;
    @(negedge clk);
    cycle++;
    fill_valid = 1'b1;
    fill_row = 9'(row);
    fill_id = 6'd41;
    fill_data = random_sector();
    memory_model[row] = fill_data;
    for (int step = 1; step <= 6; step++) begin
      @(negedge clk);
      cycle++;
      fill_valid = 1'b0;
      if (fill_done && done_cycle < 0) begin
        done_cycle = cycle;
        if (fill_done_id != 6'd41) begin
          fail("latency fill echoed the wrong id");
        end
      end
    end
    if (done_cycle - start != 2) begin
      fail($sformatf("fill_done %0d cycles after the fill, expected 2", done_cycle - start));
    end
    $display("FIGURE bank_fill_done_cycles %0d", done_cycle - start);
    credit_delay0 = '0;
    last_valid0 = 1'b0;
  endtask

  // a fill of a row that a held read still waits for must trip the row assertion
  task automatic provoke_hazard();
    stop_traffic();
    pop_percent0 = 0;
    read_percent0 = 100;
    run_cycles(RETURN_QUEUE_DEPTH + READ_QUEUE_DEPTH + 8);
    stop_traffic();
    @(negedge clk);
    fill_valid = 1'b1;
    fill_row = 9'(queued_rows0[0]);
    fill_id = 6'd0;
    fill_data = '0;
    @(negedge clk);
    fill_valid = 1'b0;
    run_cycles(10);
    $display("ERROR fill met a queued read and no assertion fired");
    $finish;
  endtask

  int grants_start0;
  int grants_start1;
  int pops_start;
  real share0;
  real rate;

  initial begin
    errors = 0;
    cycle = 0;
    next_fill_id = 0;
    fixed_pair = 1'b0;
    fixed_pair_value = 0;
    fill_sequential = 1'b0;
    sequential_row = 0;
    max_occupancy0 = 0;
    max_occupancy1 = 0;
    for (int row = 0; row < ROWS; row++) begin
      row_known[row] = 1'b0;
      row_fill_pending[row] = 1'b0;
    end
    clear_bench_state();
    stop_traffic();
    pop_percent0 = 100;
    pop_percent1 = 100;

    // reads offered during reset are ignored
    repeat (3) begin
      @(negedge clk);
    end
    rd0_valid = 1'b1;
    rd0_row = 9'd3;
    fill_valid = 1'b1;
    fill_row = 9'd3;
    repeat (2) begin
      @(negedge clk);
      if (rd0_credit || fill_done || rq0_valid) begin
        fail("bank acted during reset");
      end
    end
    rd0_valid = 1'b0;
    fill_valid = 1'b0;
    rst_n = 1'b1;
    @(negedge clk);
    if (rd0_credit || fill_done || rq0_valid || scan_out != 4'b0) begin
      fail("bank left reset with work");
    end

    if ($test$plusargs("hazard")) begin
      fill_percent = 100;
      run_cycles(700);
      provoke_hazard();
    end

    // write every row
    fill_sequential = 1'b1;
    fill_percent = 100;
    while (sequential_row < ROWS) begin
      bench_cycle();
    end
    fill_sequential = 1'b0;
    drain();
    for (int row = 0; row < ROWS; row++) begin
      if (!row_known[row]) begin
        fail($sformatf("row %0d never written", row));
      end
    end

    // latency on an idle bank, both macro pairs
    check_latency(5);
    check_latency('h1a7);
    run_cycles(4);

    // both units and fills, random pops
    read_percent0 = 70;
    read_percent1 = 70;
    fill_percent = 30;
    pop_percent0 = 80;
    pop_percent1 = 80;
    run_cycles(3000);
    drain();

    // unit 1 held off alone
    read_percent1 = 100;
    pop_percent1 = 0;
    run_cycles(30);
    if (max_occupancy1 != RETURN_QUEUE_DEPTH) begin
      fail($sformatf("held unit 1 alone filled %0d return entries, expected %0d", max_occupancy1, RETURN_QUEUE_DEPTH));
    end
    pop_percent1 = 100;
    bench_cycle();
    pop_percent1 = 0;
    run_cycles(5);
    if (occupancy1 != RETURN_QUEUE_DEPTH) begin
      fail($sformatf("one pop of held unit 1 left %0d return entries, expected a refill to %0d", occupancy1, RETURN_QUEUE_DEPTH));
    end
    drain();

    // unit 0 held off, first alone, then while unit 1 and fills go on
    read_percent0 = 100;
    pop_percent0 = 0;
    pop_percent1 = 100;
    run_cycles(30);
    if (max_occupancy0 != RETURN_QUEUE_DEPTH) begin
      fail($sformatf("held unit 0 alone filled %0d return entries, expected %0d", max_occupancy0, RETURN_QUEUE_DEPTH));
    end
    pop_percent0 = 100;
    bench_cycle();
    pop_percent0 = 0;
    run_cycles(5);
    if (occupancy0 != RETURN_QUEUE_DEPTH) begin
      fail($sformatf("one pop of held unit 0 left %0d return entries, expected a refill to %0d", occupancy0, RETURN_QUEUE_DEPTH));
    end
    read_percent1 = 80;
    fill_percent = 40;
    pops_start = pops1;
    grants_start0 = fills_done;
    run_cycles(300);
    if (max_occupancy0 != RETURN_QUEUE_DEPTH) begin
      fail($sformatf("held unit 0 filled %0d return entries, expected %0d", max_occupancy0, RETURN_QUEUE_DEPTH));
    end
    if (credits0 != 0) begin
      fail($sformatf("held unit 0 still has %0d read credits", credits0));
    end
    if (pops1 - pops_start < 150 || fills_done - grants_start0 < 50) begin
      fail($sformatf("unit 1 and fills stalled behind held unit 0: %0d pops, %0d fills", pops1 - pops_start, fills_done - grants_start0));
    end
    $display("FIGURE held_unit0_return_entries %0d", max_occupancy0);
    $display("FIGURE unit1_pops_while_unit0_held %0d", pops1 - pops_start);
    pop_percent0 = 100;
    run_cycles(100);
    drain();

    // one unit streaming
    read_percent0 = 100;
    pop_percent0 = 100;
    run_cycles(20);
    pops_start = pops0;
    run_cycles(1000);
    rate = real'(pops0 - pops_start) / 1000.0;
    $display("FIGURE single_unit_sectors_per_cycle %0.3f", rate);
    if (rate < 0.99) begin
      fail("one unit cannot stream one sector per cycle");
    end
    drain();

    // both units on one pair, no fills
    read_percent0 = 100;
    read_percent1 = 100;
    fixed_pair = 1'b1;
    fixed_pair_value = 1;
    run_cycles(20);
    grants_start0 = credits_seen0;
    grants_start1 = credits_seen1;
    run_cycles(1000);
    share0 = 100.0 * real'(credits_seen0 - grants_start0) / real'(credits_seen0 - grants_start0 + credits_seen1 - grants_start1);
    $display("FIGURE unit0_share_pct %0.1f", share0);
    if (share0 < 45.0 || share0 > 55.0) begin
      fail("round-robin share outside 45 to 55 percent");
    end
    if (credits_seen0 - grants_start0 + credits_seen1 - grants_start1 < 990) begin
      fail("bank idled with both units waiting");
    end
    fixed_pair = 1'b0;
    drain();

    // reset in mid-traffic, then an access in the first cycle the bank takes one
    read_percent0 = 80;
    read_percent1 = 80;
    fill_percent = 40;
    pop_percent0 = 50;
    pop_percent1 = 70;
    run_cycles(200);
    @(negedge clk);
    rst_n = 1'b0;
    stop_traffic();
    rd0_valid = 1'b0;
    rd1_valid = 1'b0;
    fill_valid = 1'b0;
    repeat (4) begin
      @(negedge clk);
    end
    if (rq0_valid || rq1_valid || rd0_credit || rd1_credit || fill_done) begin
      fail("bank outputs active in reset");
    end
    clear_bench_state();
    rst_n = 1'b1;
    @(negedge clk);
    check_latency(pick_read_row());
    read_percent0 = 70;
    read_percent1 = 70;
    fill_percent = 30;
    pop_percent0 = 80;
    pop_percent1 = 80;
    run_cycles(500);
    drain();

    $display("FIGURE unit0_sectors %0d", pops0);
    $display("FIGURE unit1_sectors %0d", pops1);
    $display("FIGURE fills_written %0d", fills_done);
    $display("FIGURE max_return_entries %0d %0d", max_occupancy0, max_occupancy1);
    if (errors == 0) begin
      $display("PASS tc_bank RETURN_QUEUE_DEPTH=%0d", RETURN_QUEUE_DEPTH);
    end else begin
      $display("FAIL tc_bank %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL time-out");
    $finish;
  end

endmodule
