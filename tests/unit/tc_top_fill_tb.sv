`timescale 1ns/1ps

module tc_top_fill_tb;

  localparam int IDS = 48;
  localparam int L2_CREDITS = 4;
  localparam int BANK_DEPTH = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic              miss_valid = 1'b0;
  logic [5:0]        miss_id = '0;
  logic [8:0]        miss_row = '0;
  logic              l2_fill_valid = 1'b0;
  logic [5:0]        l2_fill_id = '0;
  logic              l2_fill_beat = 1'b0;
  logic [511:0]      l2_fill_data = '0;
  logic              l2_fill_credit;
  logic [3:0]        fill_valid;
  logic [35:0]       fill_row;
  logic [23:0]       fill_id;
  logic [1023:0]     fill_data;
  logic [3:0]        fill_done = '0;
  logic [23:0]       fill_done_id = '0;
  logic              done_valid;
  logic [5:0]        done_id;
  logic              empty;

  tc_fill_path dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .miss_valid     (miss_valid),
    .miss_id        (miss_id),
    .miss_row       (miss_row),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_id     (l2_fill_id),
    .l2_fill_beat   (l2_fill_beat),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_credit (l2_fill_credit),
    .fill_valid     (fill_valid),
    .fill_row       (fill_row),
    .fill_id        (fill_id),
    .fill_data      (fill_data),
    .fill_done      (fill_done),
    .fill_done_id   (fill_done_id),
    .done_valid     (done_valid),
    .done_id        (done_id),
    .empty          (empty)
  );

  // sector data names its id, generation and sector
  function automatic logic [255:0] sector_data(input int id, input int generation, input int sector);
    logic [255:0] data;
    for (int w = 0; w < 8; w++) begin
      data[32*w +: 32] = {8'(id), 8'(generation), 8'(sector), 8'(w)} ^ (32'h9E37_79B9 * (id + 7 * generation + 3 * sector + w));
    end
    return data;
  endfunction

  int failures = 0;
  int checks = 0;
  int phase_failures = 0;

  task automatic fail(input string what);
    failures++;
    if (failures < 20) begin
      $display("FAIL: %0t %s", $time, what);
    end
  endtask

  // id state: 0 free, 1 missed (beats owed), 2 filling (both beats sent), 3 done seen
  int state [IDS];
  int generation [IDS];
  logic [8:0] row [IDS];
  bit beat_sent [IDS][2];
  int written [IDS];
  int missed_cycle [IDS];
  int l2_credits;
  int beats = 0;
  int dones = 0;
  int cycles = 0;
  int bank_rate = 90;
  int l2_rate = 100;
  int miss_rate = 60;
  bit running = 1'b0;
  bit in_order = 1'b0;

  // bank fill queues
  int bank_count [4];
  int bank_queue_id [4][BANK_DEPTH];
  logic [8:0] bank_queue_row [4][BANK_DEPTH];
  logic [255:0] bank_queue_data [4][BANK_DEPTH];

  task automatic reset_models();
    for (int j = 0; j < IDS; j++) begin
      state[j] = 0;
      generation[j] = generation[j] + 1;
      beat_sent[j][0] = 1'b0;
      beat_sent[j][1] = 1'b0;
      written[j] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      bank_count[k] = 0;
    end
    l2_credits = L2_CREDITS;
  endtask

  int id;
  int start;
  int beat;
  bit answered;

  // a synchronous reset clears the L2 credit at its first edge, and the bank and
  // tag outputs one edge later, behind the local reset register
  int reset_edges = 0;

  always @(posedge clk) begin
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      checks++;
      if (reset_edges > 0 && l2_fill_credit !== 1'b0) begin
        fail("credit during reset");
      end
      if (reset_edges > 1 && (fill_valid !== 4'b0000 || done_valid !== 1'b0)) begin
        fail("fill or done during reset");
      end
      miss_valid <= 1'b0;
      l2_fill_valid <= 1'b0;
      fill_done <= '0;
    end else begin
      cycles++;

      // L2 credits come back one pulse at a time
      if (l2_fill_credit) begin
        l2_credits++;
        checks++;
        if (l2_credits > L2_CREDITS) begin
          fail("more credits returned than beats sent");
        end
      end

      // banks write sectors and report them
      fill_done <= '0;
      for (int k = 0; k < 4; k++) begin
        if (bank_count[k] > 0 && ($urandom % 100) < bank_rate) begin
          id = bank_queue_id[k][0];
          checks++;
          if (state[id] != 2 && state[id] != 1) begin
            fail($sformatf("bank %0d wrote id %0d in state %0d", k, id, state[id]));
          end else if (bank_queue_row[k][0] !== row[id]) begin
            fail($sformatf("bank %0d id %0d row %h, expected %h", k, id, bank_queue_row[k][0], row[id]));
          end else if (bank_queue_data[k][0] !== sector_data(id, generation[id], k)) begin
            fail($sformatf("bank %0d id %0d wrong sector data", k, id));
          end else if (!beat_sent[id][k / 2]) begin
            fail($sformatf("bank %0d id %0d written before its beat", k, id));
          end
          written[id]++;
          fill_done[k] <= 1'b1;
          fill_done_id[6*k +: 6] <= 6'(id);
          for (int q = 0; q < BANK_DEPTH - 1; q++) begin
            bank_queue_id[k][q] = bank_queue_id[k][q + 1];
            bank_queue_row[k][q] = bank_queue_row[k][q + 1];
            bank_queue_data[k][q] = bank_queue_data[k][q + 1];
          end
          bank_count[k]--;
        end
      end

      // banks take sectors under their credits, a sector pushed at this edge
      // is written at the next edge at the earliest, as in the bank
      for (int k = 0; k < 4; k++) begin
        if (fill_valid[k]) begin
          checks++;
          if (bank_count[k] >= BANK_DEPTH) begin
            fail($sformatf("bank %0d fill queue overflow", k));
          end else begin
            bank_queue_id[k][bank_count[k]] = fill_id[6*k +: 6];
            bank_queue_row[k][bank_count[k]] = fill_row[9*k +: 9];
            bank_queue_data[k][bank_count[k]] = fill_data[256*k +: 256];
            bank_count[k]++;
          end
        end
      end

      // completions reach the tag once, after all four sectors
      if (done_valid) begin
        checks++;
        if (state[done_id] != 2 || written[done_id] != 4) begin
          fail($sformatf("done for id %0d in state %0d with %0d sectors", done_id, state[done_id], written[done_id]));
        end
        state[done_id] = 0;
        written[done_id] = 0;
        dones++;
      end

      // the tag sends new misses on free ids
      miss_valid <= 1'b0;
      if (running && ($urandom % 100) < miss_rate) begin
        id = $urandom % IDS;
        if (state[id] == 0) begin
          state[id] = 1;
          generation[id]++;
          beat_sent[id][0] = 1'b0;
          beat_sent[id][1] = 1'b0;
          row[id] = 9'($urandom);
          missed_cycle[id] = cycles;
          miss_valid <= 1'b1;
          miss_id <= 6'(id);
          miss_row <= row[id];
        end
      end

      // L2 answers with two beats in any order, one beat a cycle under credits;
      // a miss sent this cycle is not answered before the next. In order, L2
      // finishes a line before it starts another, beat 0 first.
      l2_fill_valid <= 1'b0;
      if (l2_credits > 0 && ($urandom % 100) < l2_rate) begin
        start = $urandom % IDS;
        answered = 1'b0;
        if (in_order) begin
          for (int n = 0; n < IDS; n++) begin
            if (state[n] == 1 && beat_sent[n][0]) begin
              start = n;
            end
          end
        end
        for (int n = 0; n < IDS; n++) begin
          id = (start + n) % IDS;
          if (!answered && state[id] == 1 && missed_cycle[id] < cycles) begin
            answered = 1'b1;
            beat = beat_sent[id][0] ? 1 : beat_sent[id][1] ? 0 : in_order ? 0 : $urandom % 2;
            beat_sent[id][beat] = 1'b1;
            if (beat_sent[id][0] && beat_sent[id][1]) begin
              state[id] = 2;
            end
            l2_fill_valid <= 1'b1;
            l2_fill_id <= 6'(id);
            l2_fill_beat <= 1'(beat);
            l2_fill_data <= {sector_data(id, generation[id], 2 * beat + 1), sector_data(id, generation[id], 2 * beat)};
            l2_credits--;
            beats++;
          end
        end
      end
    end
  end

  int start_beats;
  int start_cycles;
  real rate;

  // every missed line must complete once traffic stops
  task drain();
    running = 1'b0;
    repeat (300) @(posedge clk);
    checks++;
    for (int j = 0; j < IDS; j++) begin
      if (state[j] != 0) begin
        fail($sformatf("id %0d left in state %0d", j, state[j]));
      end
    end
    if (!empty || l2_credits != L2_CREDITS) begin
      fail($sformatf("not empty after drain, %0d L2 credits", l2_credits));
    end
  endtask

  initial begin
    reset_models();
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // random traffic with slow banks
    running = 1'b1;
    bank_rate = 40;
    repeat (5000) @(posedge clk);
    drain();
    running = 1'b1;
    repeat (500) @(posedge clk);

    // core reset in mid-traffic, then a miss in the first cycle after it
    rst_n <= 1'b0;
    running = 1'b0;
    repeat (3) @(posedge clk);
    reset_models();
    @(posedge clk);
    checks++;
    if (!empty) begin
      fail("fill path not empty in reset");
    end
    rst_n <= 1'b1;
    running = 1'b1;
    bank_rate = 100;
    repeat (3000) @(posedge clk);

    // full rate with fast banks
    // Random beat order sends runs of beats to one pair of banks, which the
    // buffer absorbs only while each credit comes back two cycles after its
    // beat. A credit one cycle later costs about three percent here.
    start_beats = beats;
    start_cycles = cycles;
    miss_rate = 100;
    repeat (4000) @(posedge clk);
    rate = real'(beats - start_beats) / real'(cycles - start_cycles);
    $display("fill beats per cycle with free banks: %0.3f", rate);
    checks++;
    if (rate < 0.955) begin
      fail("fill path below one beat per cycle");
    end

    // beats in order, one line after another
    in_order = 1'b1;
    repeat (100) @(posedge clk);
    start_beats = beats;
    start_cycles = cycles;
    repeat (4000) @(posedge clk);
    rate = real'(beats - start_beats) / real'(cycles - start_cycles);
    $display("fill beats per cycle in order: %0.3f", rate);
    checks++;
    if (beats - start_beats != cycles - start_cycles) begin
      fail("fill path missed a beat with the banks free and beats in order");
    end

    drain();
    $display("fill bench: %0d beats, %0d completions, %0d checks, %0d failures", beats, dones, checks, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
