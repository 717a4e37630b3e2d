module tc_tb_l2
  import tc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int unsigned  cycle,
  input  logic         miss_valid,
  output logic         miss_ready,
  input  logic [63:0]  miss_data,
  output logic         fill_valid,
  output logic [5:0]   fill_id,
  output logic         fill_beat,
  output logic [511:0] fill_data,
  input  logic         fill_credit
);

  localparam int IDS = 64;
  localparam int unsigned HELD = 32'hffff_ffff;
  localparam int unsigned DUPLICATE_AGE = 1000;

  // settings
  int unsigned latency_min = 8;
  int unsigned latency_max = 8;
  int unsigned beat_gap = 1;
  int unsigned gap_max = 1;
  int          order_mode = 0;
  int          ready_percent = 100;
  bit          hold_new = 0;

  // outstanding misses by fill id
  bit          busy [IDS];
  logic [28:0] line_of [IDS];
  logic [8:0]  slot_of [IDS];
  int unsigned due [IDS][2];
  bit          sent [IDS][2];

  // directory of slot {set, way}
  bit          slot_valid [512];
  bit          slot_pending [512];
  logic [28:0] slot_line [512];
  int unsigned slot_filled [512];

  bit          requested [logic [28:0]];
  int unsigned misses_of [logic [28:0]];
  int unsigned miss_cycle_of [logic [28:0]];
  int unsigned last_beat_of [logic [28:0]];

  int          credits = FILL_CREDITS;
  int          outstanding = 0;
  int          max_outstanding = 0;
  int unsigned misses = 0;
  int unsigned beats = 0;
  int unsigned duplicates = 0;
  int unsigned last_beat_cycle = 0;
  int          reset_edges = 0;
  int unsigned random_state = 32'h1234_5678;

  bit          miss_waiting = 0;
  logic [63:0] miss_held = '0;

  initial begin
    miss_ready = 1'b0;
    fill_valid = 1'b0;
    fill_id = '0;
    fill_beat = 1'b0;
    fill_data = '0;
    clear_links();
    clear_directory();
  end

  function automatic void clear_links();
    for (int id = 0; id < IDS; id++) begin
      busy[id] = 0;
      sent[id][0] = 0;
      sent[id][1] = 0;
      due[id][0] = HELD;
      due[id][1] = HELD;
      line_of[id] = '0;
      slot_of[id] = '0;
    end
    credits = FILL_CREDITS;
    outstanding = 0;
    miss_waiting = 0;
  endfunction

  // after a reset or an invalidate
  function automatic void clear_directory();
    for (int slot = 0; slot < 512; slot++) begin
      slot_valid[slot] = 0;
      slot_pending[slot] = 0;
      slot_line[slot] = '0;
      slot_filled[slot] = 0;
    end
  endfunction

  function automatic void note_request(logic [28:0] line);
    requested[line] = 1;
  endfunction

  function automatic int unsigned miss_count(logic [28:0] line);
    return misses_of.exists(line) ? misses_of[line] : 0;
  endfunction

  function automatic int unsigned miss_cycle(logic [28:0] line);
    return miss_cycle_of.exists(line) ? miss_cycle_of[line] : 0;
  endfunction

  function automatic int unsigned beat_cycle(logic [28:0] line);
    return last_beat_of.exists(line) ? last_beat_of[line] : 0;
  endfunction

  function automatic int slot_of_line(logic [28:0] line);
    for (int way = 0; way < 8; way++) begin
      if (slot_valid[{line[5:0], 3'(way)}] && slot_line[{line[5:0], 3'(way)}] == line) begin
        return {line[5:0], 3'(way)};
      end
    end
    return -1;
  endfunction

  function automatic bit resident(logic [28:0] line);
    return slot_of_line(line) >= 0;
  endfunction

  function automatic int id_of_line(logic [28:0] line);
    for (int id = 0; id < IDS; id++) begin
      if (busy[id] && line_of[id] == line) begin
        return id;
      end
    end
    return -1;
  endfunction

  // release of held misses
  function automatic bit release_line(logic [28:0] line, int unsigned start, bit first_beat, int unsigned gap);
    int id;
    id = id_of_line(line);
    if (id < 0) begin
      return 0;
    end
    due[id][first_beat] = start;
    due[id][!first_beat] = start + gap;
    return 1;
  endfunction

  function automatic bit release_beat(logic [28:0] line, bit beat, int unsigned start);
    int id;
    id = id_of_line(line);
    if (id < 0) begin
      return 0;
    end
    due[id][beat] = start;
    return 1;
  endfunction

  function automatic void release_all(int unsigned start);
    for (int id = 0; id < IDS; id++) begin
      if (busy[id]) begin
        if (due[id][0] == HELD) begin
          due[id][0] = start + (order_mode == 1 ? beat_gap : 0);
        end
        if (due[id][1] == HELD) begin
          due[id][1] = start + (order_mode == 1 ? 0 : beat_gap);
        end
      end
    end
  endfunction

  function automatic int held_count();
    int count;
    count = 0;
    for (int id = 0; id < IDS; id++) begin
      if (busy[id] && (due[id][0] == HELD || due[id][1] == HELD)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void accept_miss(logic [63:0] data);
    logic [28:0] line;
    logic [5:0]  id;
    logic [8:0]  slot;
    int unsigned latency;
    bit          first;
    bit          duplicate;

    line = data[28:0];
    id = data[34:29];
    slot = {line[5:0], data[37:35]};

    if (data[63:38] != '0) begin
      fail($sformatf("miss request for line %h has reserved bits set (%h)", line, data));
    end
    if (id >= TABLE_ENTRIES) begin
      fail($sformatf("miss request for line %h uses fill id %0d", line, id));
    end
    if (busy[id]) begin
      fail($sformatf("fill id %0d reused for line %h while line %h is outstanding", id, line, line_of[id]));
    end
    if (!requested.exists(line)) begin
      fail($sformatf("miss request for line %h, which no quad asked for", line));
    end
    if (slot_pending[slot]) begin
      fail($sformatf("line %h evicts slot %h before the fill of line %h arrived", line, slot, slot_line[slot]));
    end

    // a second copy of a line is a duplicate fill; the only one allowed is a lookup that
    // read the tags as the first fill completed, which lies soon after its last beat
    duplicate = 0;
    for (int way = 0; way < 8; way++) begin
      if (slot_valid[{line[5:0], 3'(way)}] && slot_line[{line[5:0], 3'(way)}] == line) begin
        duplicate = 1;
        if (slot_pending[{line[5:0], 3'(way)}]) begin
          fail($sformatf("line %h fetched again while its first fill is outstanding", line));
        end else if (cycle - slot_filled[{line[5:0], 3'(way)}] > DUPLICATE_AGE) begin
          fail($sformatf("line %h fetched again %0d cycles after it was filled", line,
                         cycle - slot_filled[{line[5:0], 3'(way)}]));
        end
      end
    end
    if (duplicate) begin
      duplicates++;
      $display("note: duplicate fill of line %h into slot %h in cycle %0d", line, slot, cycle);
    end

    slot_valid[slot] = 1;
    slot_pending[slot] = 1;
    slot_line[slot] = line;

    busy[id] = 1;
    line_of[id] = line;
    slot_of[id] = slot;
    sent[id][0] = 0;
    sent[id][1] = 0;
    if (hold_new) begin
      due[id][0] = HELD;
      due[id][1] = HELD;
    end else begin
      latency = latency_min + pick(random_state, latency_max - latency_min + 1);
      first = (order_mode == 2) ? bit'(pick(random_state, 2)) : bit'(order_mode);
      due[id][first] = cycle + latency;
      due[id][!first] = cycle + latency + (gap_max > 1 ? 1 + pick(random_state, gap_max) : beat_gap);
    end

    outstanding++;
    if (outstanding > max_outstanding) begin
      max_outstanding = outstanding;
    end
    if (outstanding > TABLE_ENTRIES) begin
      fail($sformatf("%0d misses outstanding", outstanding));
    end
    misses++;
    misses_of[line] = miss_count(line) + 1;
    miss_cycle_of[line] = cycle;
  endfunction

  // earliest due beat for the next cycle, if a credit allows
  function automatic void send_beat();
    int          best_id;
    int          best_beat;
    int unsigned best_due;
    int unsigned next_cycle;

    next_cycle = cycle + 1;
    best_id = -1;
    best_beat = 0;
    best_due = HELD;
    for (int id = 0; id < IDS; id++) begin
      for (int beat = 0; beat < 2; beat++) begin
        if (busy[id] && !sent[id][beat] && due[id][beat] <= next_cycle && due[id][beat] < best_due) begin
          best_id = id;
          best_beat = beat;
          best_due = due[id][beat];
        end
      end
    end

    if (best_id < 0 || credits == 0) begin
      fill_valid <= 1'b0;
      return;
    end

    credits--;
    sent[best_id][best_beat] = 1;
    fill_valid <= 1'b1;
    fill_id <= 6'(best_id);
    fill_beat <= 1'(best_beat);
    fill_data <= beat_data(line_of[best_id], 1'(best_beat));
    beats++;
    last_beat_cycle = next_cycle;

    if (sent[best_id][0] && sent[best_id][1]) begin
      busy[best_id] = 0;
      outstanding--;
      slot_pending[slot_of[best_id]] = 0;
      slot_filled[slot_of[best_id]] = next_cycle;
      last_beat_of[line_of[best_id]] = next_cycle;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      // link reset with the core
      reset_edges++;
      if (reset_edges > RESET_GRACE) begin
        if (miss_valid) begin
          fail("miss request during core reset");
        end
        if (fill_credit) begin
          fail("fill credit during core reset");
        end
      end
      clear_links();
      clear_directory();
      requested.delete();
      misses_of.delete();
      miss_cycle_of.delete();
      miss_ready <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      reset_edges = 0;

      if (fill_credit) begin
        credits++;
        if (credits > FILL_CREDITS) begin
          fail("fill credit returned beyond the four held");
          credits = FILL_CREDITS;
        end
      end

      if (miss_waiting && (!miss_valid || miss_data != miss_held)) begin
        fail("miss request withdrawn or changed before it was accepted");
      end
      miss_waiting = miss_valid && !miss_ready;
      miss_held = miss_data;
      if (miss_valid && miss_ready) begin
        accept_miss(miss_data);
      end

      send_beat();
      miss_ready <= (ready_percent >= 100) || chance(random_state, ready_percent);
    end
  end

endmodule
