module tc_tag_tb;
  import tc_pkg::*;

  typedef struct {
    logic [28:0] line;
    logic [1:0]  sector_a;
    logic [1:0]  sector_b;
    logic [11:0] select;
    int          not_before;
    int          accepted;
  } quad_t;

  typedef struct {
    logic [8:0] row;
    int         due;
  } sent_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        req0_valid = 1'b0;
  logic        req0_ready;
  logic [28:0] req0_line = '0;
  logic [1:0]  req0_sector_a = '0;
  logic [1:0]  req0_sector_b = '0;
  logic [11:0] req0_select = '0;
  logic        req1_valid = 1'b0;
  logic        req1_ready;
  logic [28:0] req1_line = '0;
  logic [1:0]  req1_sector_a = '0;
  logic [1:0]  req1_sector_b = '0;
  logic [11:0] req1_select = '0;
  logic        disp0_valid;
  logic [8:0]  disp0_row;
  logic [1:0]  disp0_sector_a;
  logic [1:0]  disp0_sector_b;
  logic [11:0] disp0_select;
  logic [3:0]  disp0_credit = '0;
  logic        disp1_valid;
  logic [8:0]  disp1_row;
  logic [1:0]  disp1_sector_a;
  logic [1:0]  disp1_sector_b;
  logic [11:0] disp1_select;
  logic [3:0]  disp1_credit = '0;
  logic        miss_valid;
  logic [28:0] miss_line;
  logic [5:0]  miss_id;
  logic [2:0]  miss_way;
  logic        miss_credit = 1'b0;
  logic        done_valid = 1'b0;
  logic [5:0]  done_id = '0;
  logic        event_pop0 = 1'b0;
  logic        event_pop1 = 1'b0;
  logic        ctl_invalidate = 1'b0;
  logic        ctl_idle;
  logic        ctl_miss0;
  logic        ctl_miss1;
  logic [3:0]  scan_out;

  tc_tag dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .req0_valid     (req0_valid),
    .req0_ready     (req0_ready),
    .req0_line      (req0_line),
    .req0_sector_a  (req0_sector_a),
    .req0_sector_b  (req0_sector_b),
    .req0_select    (req0_select),
    .req1_valid     (req1_valid),
    .req1_ready     (req1_ready),
    .req1_line      (req1_line),
    .req1_sector_a  (req1_sector_a),
    .req1_sector_b  (req1_sector_b),
    .req1_select    (req1_select),
    .disp0_valid    (disp0_valid),
    .disp0_row      (disp0_row),
    .disp0_sector_a (disp0_sector_a),
    .disp0_sector_b (disp0_sector_b),
    .disp0_select   (disp0_select),
    .disp0_credit   (disp0_credit),
    .disp1_valid    (disp1_valid),
    .disp1_row      (disp1_row),
    .disp1_sector_a (disp1_sector_a),
    .disp1_sector_b (disp1_sector_b),
    .disp1_select   (disp1_select),
    .disp1_credit   (disp1_credit),
    .miss_valid     (miss_valid),
    .miss_line      (miss_line),
    .miss_id        (miss_id),
    .miss_way       (miss_way),
    .miss_credit    (miss_credit),
    .done_valid     (done_valid),
    .done_id        (done_id),
    .event_pop0     (event_pop0),
    .event_pop1     (event_pop1),
    .ctl_invalidate (ctl_invalidate),
    .ctl_idle       (ctl_idle),
    .ctl_miss0      (ctl_miss0),
    .ctl_miss1      (ctl_miss1)
  );

  always #1 clk = ~clk;

  // bench state
  int    cycle = 0;
  int    errors = 0;
  quad_t send_queue[2][$];
  quad_t expected[2][$];
  sent_t sent[2][$];
  int    credit_due[2][4][$];
  int    miss_credit_due[$];
  int    tag_miss_credits = MISS_QUEUE_DEPTH;

  logic        directory_valid[512];
  logic [28:0] directory_line[512];
  logic        outstanding[48];
  logic [28:0] outstanding_line[48];
  logic [8:0]  outstanding_row[48];
  int          done_due[48];

  int  misses = 0;
  int  duplicates = 0;
  int  unit_misses[2] = '{0, 0};
  int  dispatched[2] = '{0, 0};
  int  last_latency[2] = '{0, 0};
  int  last_miss_cycle = 0;
  int  last_miss_id = 0;
  int  last_miss_way = 0;
  int  max_table = 0;
  int  max_fifo = 0;
  bit  ready_low_seen[2] = '{0, 0};
  bit  hold_pop[2] = '{0, 0};
  bit  auto_done = 1;
  bit  predict_victim = 0;
  bit  invalidate_now = 0;
  int  l2_latency_min = 12;
  int  l2_latency_max = 12;
  int  credit_delay_min = 1;
  int  credit_delay_max = 1;
  int  read_credits[2][4];
  int  pop_delay_max = 5;
  int  miss_credit_delay = 1;
  int  gap_max = 0;
  int  lru[64][8];
  int  reset_cycles = 0;
  int  tag_written_cycle[logic [28:0]];

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void reset_model();
    for (int r = 0; r < 512; r++) begin
      directory_valid[r] = 1'b0;
      directory_line[r] = '0;
    end
    for (int e = 0; e < 48; e++) begin
      outstanding[e] = 1'b0;
      done_due[e] = -1;
    end
    for (int s = 0; s < 64; s++) begin
      for (int w = 0; w < 8; w++) begin
        lru[s][w] = 7 - w;
      end
    end
    for (int u = 0; u < 2; u++) begin
      send_queue[u].delete();
      expected[u].delete();
      sent[u].delete();
      for (int k = 0; k < 4; k++) begin
        credit_due[u][k].delete();
      end
    end
    miss_credit_due.delete();
    tag_miss_credits = MISS_QUEUE_DEPTH;
    for (int u = 0; u < 2; u++) begin
      for (int k = 0; k < 4; k++) begin
        read_credits[u][k] = READ_QUEUE_DEPTH;
      end
    end
  endfunction

  function automatic void touch(logic [8:0] row);
    int old_count;
    old_count = lru[row[8:3]][row[2:0]];
    for (int w = 0; w < 8; w++) begin
      if (lru[row[8:3]][w] > old_count) begin
        lru[row[8:3]][w]--;
      end
    end
    lru[row[8:3]][row[2:0]] = 7;
  endfunction

  function automatic int least_recent(int set);
    for (int w = 0; w < 8; w++) begin
      if (lru[set][w] == 0) begin
        return w;
      end
    end
    return -1;
  endfunction

  function automatic bit row_in_flight(logic [8:0] row);
    for (int u = 0; u < 2; u++) begin
      foreach (sent[u][i]) begin
        if (sent[u][i].row == row) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic int random_between(int low, int high);
    return low + int'($urandom_range(high - low, 0));
  endfunction

  // dispatch check
  task automatic observe_dispatch(int u, logic [8:0] row, logic [1:0] sector_a, logic [1:0] sector_b,
                                  logic [11:0] select);
    quad_t quad;
    sent_t entry;
    if (expected[u].size() == 0) begin
      fail($sformatf("unit %0d dispatched with no quad outstanding", u));
      return;
    end
    quad = expected[u].pop_front();
    last_latency[u] = cycle - quad.accepted;
    if ((sector_a != quad.sector_a) || (sector_b != quad.sector_b) || (select != quad.select)) begin
      fail($sformatf("unit %0d dispatch fields out of order", u));
    end
    if (row[8:3] != quad.line[5:0]) begin
      fail($sformatf("unit %0d row %0d not in the set of line %h", u, row, quad.line));
    end
    if (!directory_valid[row] || (directory_line[row] != quad.line)) begin
      fail($sformatf("unit %0d row %0d holds %h (valid %0d), quad wants %h", u, row, directory_line[row],
                     directory_valid[row], quad.line));
    end
    read_credits[u][sector_a]--;
    read_credits[u][sector_b]--;
    if ((read_credits[u][sector_a] < 0) || (read_credits[u][sector_b] < 0)) begin
      fail($sformatf("unit %0d dispatched to bank %0d or %0d without a read credit", u, sector_a, sector_b));
    end
    if (sent[u].size() >= MAX_OUTSTANDING) begin
      fail($sformatf("unit %0d has more than %0d quads outstanding", u, MAX_OUTSTANDING));
    end
    dispatched[u]++;
    touch(row);
    entry.row = row;
    entry.due = cycle + random_between(4, pop_delay_max);
    sent[u].push_back(entry);
    credit_due[u][sector_a].push_back(cycle + random_between(credit_delay_min, credit_delay_max));
    credit_due[u][sector_b].push_back(cycle + random_between(credit_delay_min, credit_delay_max));
  endtask

  // miss check
  task automatic observe_miss();
    logic [8:0] row;
    int         live;
    row = {miss_line[5:0], miss_way};
    misses++;
    last_miss_cycle = cycle;
    last_miss_id = miss_id;
    last_miss_way = miss_way;
    if (tag_miss_credits == 0) begin
      fail("miss sent without a miss credit");
    end
    tag_miss_credits--;
    miss_credit_due.push_back(cycle + miss_credit_delay);
    if (miss_id >= 6'd48) begin
      fail($sformatf("fill id %0d out of range", miss_id));
    end else if (outstanding[miss_id]) begin
      fail($sformatf("fill id %0d reused while outstanding", miss_id));
    end
    for (int e = 0; e < 48; e++) begin
      if (outstanding[e] && (outstanding_row[e] == row)) begin
        fail($sformatf("victim row %0d is still pending", row));
      end
      if (outstanding[e] && (outstanding_line[e] == miss_line)) begin
        fail($sformatf("line %h missed again while its fill is outstanding", miss_line));
      end
    end
    for (int w = 0; w < 8; w++) begin
      if (directory_valid[{miss_line[5:0], 3'(w)}] && (directory_line[{miss_line[5:0], 3'(w)}] == miss_line)) begin
        duplicates++;
        if (!((tag_written_cycle[miss_line] == cycle - 2))) begin
          fail($sformatf("line %h fetched twice outside the completion window", miss_line));
        end
      end
    end
    if (row_in_flight(row)) begin
      fail($sformatf("victim row %0d is referenced by a dispatched quad", row));
    end
    if (predict_victim && (int'(miss_way) != least_recent(miss_line[5:0]))) begin
      fail($sformatf("victim way %0d, least recently used way %0d", miss_way, least_recent(miss_line[5:0])));
    end
    directory_valid[row] = 1'b0;
    outstanding[miss_id] = 1'b1;
    outstanding_line[miss_id] = miss_line;
    outstanding_row[miss_id] = row;
    done_due[miss_id] = auto_done ? cycle + random_between(l2_latency_min, l2_latency_max) : -1;
    live = 0;
    for (int e = 0; e < 48; e++) begin
      live += outstanding[e];
    end
    if (live > max_table) begin
      max_table = live;
    end
  endtask

  // the bench acts on the falling edge, so inputs are stable at the rising edge
  always @(negedge clk) begin
    cycle++;
    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    if (!rst_n && (reset_cycles > 2)) begin
      if (req0_ready || req1_ready || disp0_valid || disp1_valid || miss_valid || ctl_miss0 || ctl_miss1) begin
        fail("a port is active while the partition is in reset");
      end
    end
    if (rst_n) begin
      if (ctl_idle) begin
        for (int u = 0; u < 2; u++) begin
          if ((expected[u].size() != 0) || (sent[u].size() != 0)) begin
            fail($sformatf("ctl_idle high with unit %0d quads in flight", u));
          end
        end
        for (int e = 0; e < 48; e++) begin
          if (outstanding[e]) begin
            fail("ctl_idle high with a fill outstanding");
          end
        end
      end
      if (dut.u_table.rmw_write) begin
        tag_written_cycle[{dut.u_table.rmw_tag, dut.u_table.rmw_set}] = cycle;
      end
      if (disp0_valid) begin
        observe_dispatch(0, disp0_row, disp0_sector_a, disp0_sector_b, disp0_select);
      end
      if (disp1_valid) begin
        observe_dispatch(1, disp1_row, disp1_sector_a, disp1_sector_b, disp1_select);
      end
      if (miss_valid) begin
        observe_miss();
      end
      unit_misses[0] += int'(ctl_miss0);
      unit_misses[1] += int'(ctl_miss1);
      if ((int'(dut.g_unit[0].u_queue.body_count) + int'(dut.g_unit[0].u_queue.head_valid)) > max_fifo) begin
        max_fifo = int'(dut.g_unit[0].u_queue.body_count) + int'(dut.g_unit[0].u_queue.head_valid);
      end
    end

    // requests
    for (int u = 0; u < 2; u++) begin
      logic  valid;
      logic  ready;
      quad_t quad;
      valid = 1'b0;
      ready = (u == 0) ? req0_ready : req1_ready;
      if ((send_queue[u].size() != 0) && (send_queue[u][0].not_before <= cycle)) begin
        valid = 1'b1;
        quad = send_queue[u][0];
        if (ready) begin
          quad.accepted = cycle;
          expected[u].push_back(quad);
          void'(send_queue[u].pop_front());
        end else begin
          ready_low_seen[u] = 1'b1;
        end
      end
      if (u == 0) begin
        req0_valid <= valid;
        req0_line <= quad.line;
        req0_sector_a <= quad.sector_a;
        req0_sector_b <= quad.sector_b;
        req0_select <= quad.select;
      end else begin
        req1_valid <= valid;
        req1_line <= quad.line;
        req1_sector_a <= quad.sector_a;
        req1_sector_b <= quad.sector_b;
        req1_select <= quad.select;
      end
    end

    // return events and read credits
    for (int u = 0; u < 2; u++) begin
      logic       pop;
      logic [3:0] credit;
      pop = 1'b0;
      if ((sent[u].size() != 0) && (sent[u][0].due <= cycle) && !hold_pop[u]) begin
        pop = 1'b1;
        void'(sent[u].pop_front());
      end
      credit = 4'd0;
      for (int k = 0; k < 4; k++) begin
        if ((credit_due[u][k].size() != 0) && (credit_due[u][k][0] <= cycle)) begin
          credit[k] = 1'b1;
          read_credits[u][k]++;
          void'(credit_due[u][k].pop_front());
        end
      end
      if (u == 0) begin
        event_pop0 <= pop;
        disp0_credit <= credit;
      end else begin
        event_pop1 <= pop;
        disp1_credit <= credit;
      end
    end

    // miss credits
    miss_credit <= 1'b0;
    if ((miss_credit_due.size() != 0) && (miss_credit_due[0] <= cycle)) begin
      miss_credit <= 1'b1;
      tag_miss_credits++;
      void'(miss_credit_due.pop_front());
    end

    // fill completion, one a cycle, earliest first
    begin
      int chosen;
      chosen = -1;
      for (int e = 0; e < 48; e++) begin
        if (outstanding[e] && (done_due[e] >= 0) && (done_due[e] <= cycle)) begin
          if ((chosen < 0) || (done_due[e] < done_due[chosen])) begin
            chosen = e;
          end
        end
      end
      done_valid <= (chosen >= 0);
      if (chosen >= 0) begin
        done_id <= 6'(chosen);
        if (row_in_flight(outstanding_row[chosen])) begin
          fail($sformatf("fill of row %0d written under a dispatched read", outstanding_row[chosen]));
        end
        directory_valid[outstanding_row[chosen]] = 1'b1;
        directory_line[outstanding_row[chosen]] = outstanding_line[chosen];
        outstanding[chosen] = 1'b0;
      end
    end

    ctl_invalidate <= invalidate_now;
    if (invalidate_now) begin
      for (int r = 0; r < 512; r++) begin
        directory_valid[r] = 1'b0;
      end
      invalidate_now = 1'b0;
    end
  end

  // test helpers
  function automatic quad_t make_quad(logic [28:0] line, int not_before);
    quad_t quad;
    quad.line = line;
    quad.sector_a = 2'($urandom_range(3, 0));
    quad.sector_b = quad.sector_a ^ 2'(1 + $urandom_range(2, 0));
    quad.select = 12'($urandom);
    quad.not_before = not_before;
    quad.accepted = -1;
    return quad;
  endfunction

  function automatic logic [28:0] line_of(int tag, int set);
    return {23'(tag), 6'(set)};
  endfunction

  task automatic send(int u, logic [28:0] line, int not_before = 0);
    send_queue[u].push_back(make_quad(line, not_before));
  endtask

  function automatic bit quiet();
    for (int u = 0; u < 2; u++) begin
      if ((send_queue[u].size() != 0) || (expected[u].size() != 0) || (sent[u].size() != 0)) begin
        return 0;
      end
      for (int k = 0; k < 4; k++) begin
        if (credit_due[u][k].size() != 0) begin
          return 0;
        end
      end
    end
    for (int e = 0; e < 48; e++) begin
      if (outstanding[e]) begin
        return 0;
      end
    end
    return (miss_credit_due.size() == 0);
  endfunction

  task automatic wait_idle(string name, int limit = 20000);
    int start;
    int idle_cycles;
    start = cycle;
    idle_cycles = 0;
    while (idle_cycles < 3) begin
      @(posedge clk);
      idle_cycles = (quiet() && ctl_idle) ? idle_cycles + 1 : 0;
      if (cycle - start > limit) begin
        fail($sformatf("%s: no progress after %0d cycles", name, limit));
        return;
      end
    end
  endtask

  task automatic release_done();
    for (int e = 0; e < 48; e++) begin
      if (outstanding[e] && (done_due[e] < 0)) begin
        done_due[e] = cycle + 2;
      end
    end
    auto_done = 1;
  endtask

  task automatic reset_dut();
    rst_n = 1'b0;
    reset_model();
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  // directed cases
  task automatic test_hit_and_miss();
    int misses_before;
    int unit_before;
    misses_before = misses;
    unit_before = unit_misses[0];
    send(0, line_of(5, 1));
    wait_idle("first miss");
    check(misses == misses_before + 1, "first quad did not miss");
    check(last_miss_way == 7, $sformatf("first victim way %0d, expected 7", last_miss_way));
    check(unit_misses[0] == unit_before + 1, "ctl_miss0 not pulsed once");
    send(0, line_of(5, 1));
    wait_idle("first hit");
    check(misses == misses_before + 1, "second quad did not hit");
    check(last_latency[0] == 4, $sformatf("hit latency %0d cycles from handshake to dispatch, expected 4",
                                          last_latency[0]));
    send(1, line_of(5, 1));
    wait_idle("hit from unit 1");
    check(misses == misses_before + 1, "unit 1 missed a resident line");
    check(last_latency[1] == 4, "unit 1 hit latency not 4");
    $display("case hit_and_miss: misses %0d, hit latency %0d", misses - misses_before, last_latency[0]);
  endtask

  task automatic test_merge();
    int misses_before;
    int unit_before;
    misses_before = misses;
    unit_before = unit_misses[0];
    for (int i = 0; i < 4; i++) begin
      send(0, line_of(9, 2));
    end
    wait_idle("merge");
    check(misses == misses_before + 1, $sformatf("four quads to one line sent %0d misses", misses - misses_before));
    check(unit_misses[0] == unit_before + 4, "merged quads not counted as misses");
    $display("case merge: misses %0d, ctl_miss0 %0d", misses - misses_before, unit_misses[0] - unit_before);
  endtask

  task automatic test_same_cycle();
    int misses_before;
    int start;
    misses_before = misses;
    start = cycle + 4;
    send(0, line_of(11, 3), start);
    send(1, line_of(11, 3), start);
    wait_idle("same line miss");
    check(misses == misses_before + 1, $sformatf("both units missing one line sent %0d misses",
                                                 misses - misses_before));
    start = cycle + 4;
    send(0, line_of(11, 3), start);
    send(1, line_of(11, 3), start);
    wait_idle("same line hit");
    check(misses == misses_before + 1, "both units hitting one line missed");
    check((last_latency[0] == 4) && (last_latency[1] == 4), "same-cycle hits were delayed");
    $display("case same_cycle: misses %0d", misses - misses_before);
  endtask

  task automatic test_replacement();
    int set;
    set = 12;
    predict_victim = 1;
    for (int t = 0; t < 8; t++) begin
      send(0, line_of(100 + t, set));
      wait_idle("fill set");
    end
    send(1, line_of(102, set));
    wait_idle("use way");
    send(0, line_of(104, set));
    wait_idle("use way");
    for (int t = 0; t < 10; t++) begin
      send(t % 2, line_of(200 + t, set));
      wait_idle("replace");
      send((t + 1) % 2, line_of(100 + t % 3, set));
      wait_idle("replace");
    end
    predict_victim = 0;
    $display("case replacement: done");
  endtask

  // the other unit allocates in the set where this unit hits the least recently used way, in the same cycle
  task automatic test_hit_on_victim();
    int set;
    int victim;
    int next_victim;
    int start;
    int misses_before;
    set = 13;
    for (int t = 0; t < 8; t++) begin
      send(0, line_of(300 + t, set));
      wait_idle("fill set");
    end
    victim = least_recent(set);
    next_victim = -1;
    for (int w = 0; w < 8; w++) begin
      if (lru[set][w] == 1) begin
        next_victim = w;
      end
    end
    misses_before = misses;
    start = cycle + 4;
    send(0, line_of(400, set), start);
    send(1, directory_line[{6'(set), 3'(victim)}], start);
    wait_idle("hit on victim");
    check(misses == misses_before + 1, $sformatf("hit on the least recent way gave %0d misses, expected 1",
                                                 misses - misses_before));
    check(last_miss_way == next_victim, $sformatf("victim way %0d, expected %0d because way %0d was hit",
                                                  last_miss_way, next_victim, victim));
    $display("case hit_on_victim: misses %0d, victim way %0d", misses - misses_before, last_miss_way);
  endtask

  // both units use one set in one cycle; the later evictions show that unit 0's use was applied first
  task automatic test_same_set_order();
    int set;
    int start;
    int first;
    int second;
    set = 17;
    predict_victim = 1;
    for (int t = 0; t < 8; t++) begin
      send(0, line_of(1100 + t, set));
      wait_idle("fill set");
    end
    first = -1;
    second = -1;
    for (int w = 0; w < 8; w++) begin
      if (lru[set][w] == 1) begin
        first = w;
      end
      if (lru[set][w] == 2) begin
        second = w;
      end
    end
    start = cycle + 4;
    send(1, directory_line[{6'(set), 3'(first)}], start);
    send(0, directory_line[{6'(set), 3'(second)}], start);
    wait_idle("same set");
    for (int t = 0; t < 8; t++) begin
      send(t % 2, line_of(1200 + t, set));
      wait_idle("evict in order");
    end
    predict_victim = 0;
    $display("case same_set_order: unit 0 used way %0d, unit 1 way %0d", second, first);
  endtask

  // uses of one set in consecutive cycles and in one cycle, then evictions in the order of use
  task automatic test_back_to_back_use();
    int set;
    int start;
    int order[8];
    set = 18;
    predict_victim = 1;
    for (int t = 0; t < 8; t++) begin
      send(0, line_of(1300 + t, set));
      wait_idle("fill set");
    end
    order = '{3, 6, 0, 5, 1, 7, 2, 4};
    start = cycle + 4;
    for (int i = 0; i < 8; i++) begin
      send(i % 2, line_of(1300 + order[i], set), start + i / 2);
    end
    wait_idle("uses in consecutive cycles");
    for (int t = 0; t < 8; t++) begin
      send(0, line_of(1400 + t, set));
      wait_idle("evict in order of use");
    end

    // uses of the set every other cycle from alternate units, with another set in between
    start = cycle + 4;
    for (int i = 0; i < 8; i++) begin
      send(i % 2, line_of(1400 + order[i], set), start + 2 * i);
      send(i % 2, line_of(5, 1), start + 2 * i + 1);
    end
    wait_idle("uses every other cycle");
    for (int t = 0; t < 8; t++) begin
      send(1, line_of(1500 + t, set));
      wait_idle("evict in order of use");
    end
    predict_victim = 0;
    $display("case back_to_back_use: done");
  endtask

  // slow read credits hold dispatch back
  task automatic test_read_credits();
    int start;
    credit_delay_min = 30;
    credit_delay_max = 40;
    start = cycle + 2;
    for (int i = 0; i < 60; i++) begin
      send(i % 2, line_of(5, 1), start);
    end
    wait_idle("read credits");
    credit_delay_min = 1;
    credit_delay_max = 1;
    $display("case read_credits: %0d cycles for 60 hits", cycle - start);
  endtask

  task automatic test_back_to_back_fills();
    int set;
    int ids[4];
    set = 14;
    for (int order = 0; order < 2; order++) begin
      auto_done = 0;
      for (int t = 0; t < 4; t++) begin
        send(t % 2, line_of(500 + 10 * order + t, set));
      end
      repeat (40) @(posedge clk);
      for (int t = 0; t < 4; t++) begin
        ids[t] = -1;
        for (int e = 0; e < 48; e++) begin
          if (outstanding[e] && (outstanding_line[e] == line_of(500 + 10 * order + t, set))) begin
            ids[t] = e;
          end
        end
        check(ids[t] >= 0, "miss not issued");
      end
      for (int t = 0; t < 4; t++) begin
        done_due[ids[order == 0 ? t : 3 - t]] = cycle + 2 + t;
      end
      auto_done = 1;
      wait_idle("back to back fills");
      for (int t = 0; t < 4; t++) begin
        send(t % 2, line_of(500 + 10 * order + t, set));
      end
      begin
        int misses_before;
        misses_before = misses;
        wait_idle("read filled lines");
        check(misses == misses_before, "line lost by back-to-back completion");
      end
    end
    $display("case back_to_back_fills: done");
  endtask

  task automatic test_referenced();
    int set;
    int misses_before;
    int misses_held;
    set = 15;
    for (int t = 0; t < 8; t++) begin
      send(0, line_of(600 + t, set));
      wait_idle("fill set");
    end
    hold_pop[0] = 1;
    l2_latency_min = 60;
    l2_latency_max = 60;
    for (int t = 0; t < 5; t++) begin
      send(0, line_of(600 + t, set));
    end
    repeat (20) @(posedge clk);
    misses_before = misses;
    for (int t = 0; t < 6; t++) begin
      send(1, line_of(700 + t, set));
    end
    repeat (40) @(posedge clk);
    misses_held = misses - misses_before;
    check(misses_held == 3, $sformatf("%0d misses with five ways referenced, expected 3", misses_held));
    hold_pop[0] = 0;
    l2_latency_min = 12;
    l2_latency_max = 12;
    wait_idle("referenced");
    $display("case referenced: misses while held %0d", misses_held);
  endtask

  task automatic test_fifo_full();
    auto_done = 0;
    send(0, line_of(800, 16));
    for (int i = 0; i < 90; i++) begin
      send(0, line_of(5, 1));
    end
    repeat (200) @(posedge clk);
    check(max_fifo == FIFO_DEPTH, $sformatf("fifo reached %0d entries, expected %0d", max_fifo, FIFO_DEPTH));
    check(ready_low_seen[0], "req0_ready never dropped with a full fifo");
    check(expected[0].size() == FIFO_DEPTH + 4, $sformatf("%0d quads held, expected %0d", expected[0].size(),
                                                          FIFO_DEPTH + 4));
    release_done();
    wait_idle("fifo full");
    $display("case fifo_full: fifo %0d entries", max_fifo);
  endtask

  task automatic test_table_full();
    auto_done = 0;
    miss_credit_delay = 1;
    max_table = 0;
    for (int i = 0; i < 60; i++) begin
      send(i % 2, line_of(900 + i, 20 + i % 30));
    end
    repeat (400) @(posedge clk);
    check(max_table == TABLE_ENTRIES, $sformatf("table reached %0d entries", max_table));
    release_done();
    wait_idle("table full");
    $display("case table_full: %0d entries", max_table);
  endtask

  task automatic test_miss_credits();
    miss_credit_delay = 40;
    for (int i = 0; i < 12; i++) begin
      send(i % 2, line_of(1000 + i, 40 + i));
    end
    wait_idle("miss credits");
    miss_credit_delay = 1;
    $display("case miss_credits: done");
  endtask

  task automatic test_invalidate();
    int misses_before;
    wait_idle("before invalidate");
    @(posedge clk);
    invalidate_now = 1;
    repeat (3) @(posedge clk);
    misses_before = misses;
    send(0, line_of(5, 1));
    send(1, line_of(11, 3));
    wait_idle("after invalidate");
    check(misses == misses_before + 2, "resident lines hit after invalidate");
    $display("case invalidate: misses after %0d", misses - misses_before);
  endtask

  // sweep a probe of the same line around the fill completion
  task automatic test_duplicate_window();
    int set;
    int tag;
    int found[2];
    int offset_found[2];
    set = 30;
    tag = 2000;
    found = '{0, 0};
    offset_found = '{-100, -100};
    for (int probe = 0; probe < 2; probe++) begin
      for (int offset = -4; offset <= 10; offset++) begin
        int id;
        int done_cycle;
        int misses_before;
        int duplicates_before;
        tag++;
        auto_done = 0;
        send(0, line_of(tag, set));
        repeat (20) @(posedge clk);
        id = last_miss_id;
        check(outstanding[id] && (outstanding_line[id] == line_of(tag, set)), "sweep miss not outstanding");
        misses_before = misses;
        duplicates_before = duplicates;
        done_cycle = cycle + 10;
        done_due[id] = done_cycle;
        send(probe, line_of(tag, set), done_cycle + offset);
        while (send_queue[probe].size() != 0) @(posedge clk);
        check(expected[probe][$].accepted == done_cycle + offset, "probe not accepted at its cycle");
        repeat (30) @(posedge clk);
        release_done();
        wait_idle("duplicate window");
        if (duplicates != duplicates_before) begin
          found[probe]++;
          offset_found[probe] = offset;
          $display("case duplicate_window: unit %0d probe %0d cycles after the completion fetched the line again",
                   probe, offset);
        end
      end
    end
    check(found[0] == 0, "a quad of the allocating unit fetched a completing line twice");
    check(found[1] == 1, $sformatf("the other unit fetched twice at %0d offsets, expected exactly one", found[1]));
    check(offset_found[1] == 2, $sformatf("duplicate at offset %0d, expected 2", offset_found[1]));
  endtask

  task automatic test_random(int quads, int sets, int tags, string name);
    int misses_before;
    int duplicates_before;
    int start;
    misses_before = misses;
    duplicates_before = duplicates;
    start = cycle;
    l2_latency_min = 8;
    l2_latency_max = 50;
    credit_delay_max = 4;
    pop_delay_max = 9;
    miss_credit_delay = 2;
    for (int u = 0; u < 2; u++) begin
      int at;
      at = cycle + 2;
      for (int i = 0; i < quads; i++) begin
        at += random_between(0, gap_max);
        send(u, line_of(random_between(0, tags - 1), 50 + random_between(0, sets - 1)), at);
      end
    end
    while (!quiet()) begin
      @(posedge clk);
      if ((cycle % 97) == 0) begin
        hold_pop[cycle % 2] = ($urandom_range(3, 0) == 0);
      end
      if (cycle - start > 200 * quads) begin
        fail($sformatf("%s: no progress", name));
        break;
      end
    end
    hold_pop = '{0, 0};
    wait_idle(name);
    $display("case %s: %0d quads a unit in %0d cycles, %0d misses, %0d duplicate fills", name, quads,
             cycle - start, misses - misses_before, duplicates - duplicates_before);
  endtask

  // reset alone in mid-traffic, then an access as soon as the port opens
  task automatic test_reset_in_traffic();
    int released;
    int first_ready;
    int misses_before;
    l2_latency_min = 8;
    l2_latency_max = 40;
    for (int u = 0; u < 2; u++) begin
      for (int i = 0; i < 300; i++) begin
        send(u, line_of(random_between(0, 20), 50 + random_between(0, 3)), cycle + 2);
      end
    end
    repeat (150) @(posedge clk);
    check(misses != 0, "no traffic before the reset");
    rst_n = 1'b0;
    reset_model();
    repeat (6) @(posedge clk);
    rst_n = 1'b1;
    released = cycle;
    misses_before = misses;
    send(0, line_of(3000, 9), cycle);
    send(1, line_of(3000, 9), cycle);
    first_ready = -1;
    while (expected[0].size() == 0) begin
      @(posedge clk);
      if ((first_ready < 0) && req0_ready) begin
        first_ready = cycle;
      end
      if (cycle - released > 20) begin
        fail("request port closed after reset");
        break;
      end
    end
    check(expected[0][0].accepted == first_ready, "first access not taken in the first ready cycle");
    wait_idle("after reset");
    check(misses == misses_before + 1, $sformatf("%0d misses after reset, expected 1", misses - misses_before));
    check(last_miss_id == 0, "fill ids did not restart at 0 after reset");
    check(last_miss_way == 7, "way counters did not restart after reset");
    $display("case reset_in_traffic: port open %0d cycles after release, misses after %0d",
             first_ready - released, misses - misses_before);
  endtask

  initial begin
    reset_dut();
    test_hit_and_miss();
    test_merge();
    test_same_cycle();
    test_replacement();
    test_hit_on_victim();
    test_same_set_order();
    test_back_to_back_use();
    test_read_credits();
    test_back_to_back_fills();
    test_referenced();
    test_fifo_full();
    test_table_full();
    test_miss_credits();
    test_invalidate();
    test_duplicate_window();
    gap_max = 2;
    test_random(4000, 3, 12, "random_conflict");
    gap_max = 0;
    test_random(4000, 8, 9, "random_stream");
    test_reset_in_traffic();
    test_hit_and_miss();
    if (errors == 0) begin
      $display("PASS tc_tag unit bench, %0d cycles", cycle);
    end else begin
      $display("FAIL tc_tag unit bench, %0d errors", errors);
    end
    $finish;
  end

endmodule
