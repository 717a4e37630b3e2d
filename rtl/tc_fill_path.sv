module tc_fill_path
  import tc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              miss_valid,
  input  logic [5:0]        miss_id,
  input  logic [8:0]        miss_row,

  input  logic              l2_fill_valid,
  input  logic [5:0]        l2_fill_id,
  input  logic              l2_fill_beat,
  input  logic [511:0]      l2_fill_data,
  output logic              l2_fill_credit,

  output logic [3:0]        fill_valid,
  output logic [3:0][8:0]   fill_row,
  output logic [3:0][5:0]   fill_id,
  output logic [3:0][255:0] fill_data,
  input  logic [3:0]        fill_done,
  input  logic [3:0][5:0]   fill_done_id,

  output logic              done_valid,
  output logic [5:0]        done_id,

  output logic              empty
);

  localparam int ENTRIES = FILL_BUFFER_DEPTH;
  localparam int CREDIT_BITS = $clog2(FILL_QUEUE_DEPTH + 1);
  localparam int RETURN_BITS = $clog2(ENTRIES + 1);

  // local copy of the synchronised reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // fill id to bank row, written as the miss is sent
  logic [8:0] row_table [0:TABLE_ENTRIES-1];

  always_ff @(posedge clk) begin
    if (miss_valid) begin
      row_table[miss_id] <= miss_row;
    end
  end

  // fill buffer, one entry per L2 credit, written straight from the port
  logic [ENTRIES-1:0]              entry_busy;
  logic [2*ENTRIES-1:0]            entry_sent;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES-1:0]              free_entry;
  logic [ENTRIES-1:0]              allocate;
  logic [6*ENTRIES-1:0]            entry_id;
  logic [ENTRIES-1:0]              entry_beat;
  logic [9*ENTRIES-1:0]            entry_row;
  logic [512*ENTRIES-1:0]          entry_data;
  logic [ENTRIES-1:0]              entry_clk;

  always_comb begin
    free_entry = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_busy[i]) begin
        free_entry = '0;
        free_entry[i] = 1'b1;
      end
    end
  end

  assign allocate = {ENTRIES{l2_fill_valid}} & free_entry;

  // L2 sends a beat only under a credit, so a free entry must exist. Checks start after three
  // cycles of reset, since a simulation may start from any state.
  bit [1:0] reset_run = 2'd0;
  bit       checking = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_run <= reset_run + {1'b0, reset_run != 2'd3};
      checking <= checking | (reset_run == 2'd2);
    end else if (checking) begin
      assert (!l2_fill_valid || (|free_entry));
    end
  end

  // row lookup
  // The row is looked up from the registered fill id a cycle after the beat arrives, to keep the
  // 48-entry table off the port path. An entry is first offered to a bank in that cycle and sent
  // a cycle later, so its row is in place before it is read.
  logic [ENTRIES-1:0] arrived;
  logic [5:0]         arrived_id;
  logic [8:0]         arrived_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrived <= '0;
    end else begin
      arrived <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    arrived_id <= l2_fill_id;
  end

  assign arrived_row = row_table[arrived_id];

  // the lowest free entry takes the port's fields in every cycle, and a beat marks it busy, so
  // that the gate enable does not wait for l2_fill_valid
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    tc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (free_entry[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[i])
    );

    logic [5:0]   id;
    logic         beat;
    logic [8:0]   row;
    logic [511:0] data;

    always_ff @(posedge entry_clk[i]) begin
      id <= l2_fill_id;
      beat <= l2_fill_beat;
      data <= l2_fill_data;
    end

    always_ff @(posedge clk) begin
      if (arrived[i]) begin
        row <= arrived_row;
      end
    end

    assign entry_id[6*i +: 6] = id;
    assign entry_beat[i] = beat;
    assign entry_row[9*i +: 9] = row;
    assign entry_data[512*i +: 512] = data;
  end

  // sector schedule
  // Each half picks its next sector a cycle ahead (the oldest entry whose bank has room), so the
  // mux select and the bank registers' clock enables are flops and the wire to the bank has a
  // whole cycle. A sector counts as sent when it is scheduled, and a freed entry can take a new
  // beat at the edge on which the bank register reads its old one.
  logic [3:0]                  hold_valid;
  logic [3:0]                  load;
  logic [2*ENTRIES-1:0]        source;
  logic [2*ENTRIES-1:0]        row_source;
  logic [3:0][CREDIT_BITS-1:0] bank_credit;
  logic [3:0][CREDIT_BITS-1:0] credit_next;
  logic [3:0]                  hold_next;
  logic [3:0]                  bank_ready;
  logic [4*ENTRIES-1:0]        waiting;
  logic [4*ENTRIES-1:0]        first;
  logic [3:0]                  pending;
  logic [1:0]                  low_beat_first;
  logic [3:0]                  schedule;
  logic [2*ENTRIES-1:0]        source_next;
  logic [2*ENTRIES-1:0]        row_source_next;
  logic [2*ENTRIES-1:0]        sent_next;
  logic [ENTRIES-1:0]          freed;

  // bank_ready says the output register can take a sector next cycle. It relies on fill_valid
  // never being raised without a credit, so a fill_done alone proves a credit for next cycle.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      credit_next[k] = bank_credit[k] + CREDIT_BITS'(fill_done[k]) - CREDIT_BITS'(fill_valid[k]);
      hold_next[k] = load[k] | (hold_valid[k] & !fill_valid[k]);
      bank_ready[k] = !hold_next[k] | fill_done[k] | (bank_credit[k] > CREDIT_BITS'(fill_valid[k]));
    end
  end

  // oldest waiting entry per bank, from flops alone
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        waiting[ENTRIES*k + i] = entry_busy[i] & (entry_beat[i] == 1'(k / 2)) & !entry_sent[2*i + k%2];
      end
      for (int i = 0; i < ENTRIES; i++) begin
        first[ENTRIES*k + i] = waiting[ENTRIES*k + i] & !(|(waiting[ENTRIES*k +: ENTRIES] & older[i]));
      end
      pending[k] = |waiting[ENTRIES*k +: ENTRIES];
    end
    for (int h = 0; h < 2; h++) begin
      low_beat_first[h] = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        low_beat_first[h] = low_beat_first[h] | (first[ENTRIES*(2+h) + i] & (|(first[ENTRIES*h +: ENTRIES] & older[i])));
      end
    end
  end

  // the bank readiness comes late and only picks between the two candidates of each half
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      schedule[h] = pending[h] & bank_ready[h] & (!(pending[2+h] & bank_ready[2+h]) | low_beat_first[h]);
      schedule[2+h] = pending[2+h] & bank_ready[2+h] & (!(pending[h] & bank_ready[h]) | !low_beat_first[h]);
      source_next[ENTRIES*h +: ENTRIES] = schedule[2+h] ? first[ENTRIES*(2+h) +: ENTRIES] : first[ENTRIES*h +: ENTRIES];
      row_source_next[ENTRIES*h +: ENTRIES] = ({ENTRIES{schedule[h]}} & first[ENTRIES*h +: ENTRIES]) | ({ENTRIES{schedule[2+h]}} & first[ENTRIES*(2+h) +: ENTRIES]);
    end
    for (int i = 0; i < ENTRIES; i++) begin
      for (int h = 0; h < 2; h++) begin
        sent_next[2*i+h] = entry_sent[2*i+h] | (schedule[h] & first[ENTRIES*h + i]) | (schedule[2+h] & first[ENTRIES*(2+h) + i]);
      end
      freed[i] = entry_busy[i] & (&sent_next[2*i +: 2]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!reset_n) begin
        load[k] <= 1'b0;
        bank_credit[k] <= CREDIT_BITS'(FILL_QUEUE_DEPTH);
        hold_valid[k] <= 1'b0;
        fill_valid[k] <= 1'b0;
      end else begin
        load[k] <= schedule[k];
        bank_credit[k] <= credit_next[k];
        hold_valid[k] <= hold_next[k];
        fill_valid[k] <= hold_next[k] & (credit_next[k] != '0);
      end
    end
  end

  // The row and id muxes take their own copy of the select, so they do not wait at the far end
  // of the data select's buffer tree. The copy is zero when nothing is scheduled, which also
  // keeps synthesis from merging the two.
  always_ff @(posedge clk) begin
    source <= source_next;
    row_source <= row_source_next;
  end

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (reset_n && checking) begin
        assert (!load[k] || !hold_valid[k] || fill_valid[k]);
      end
    end
  end

  // sector mux of each half
  logic [1:0][8:0]   half_row;
  logic [1:0][5:0]   half_id;
  logic [1:0][255:0] half_data;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_row[h] = '0;
      half_id[h] = '0;
      half_data[h] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        half_row[h] = half_row[h] | ({9{row_source[ENTRIES*h + i]}} & entry_row[9*i +: 9]);
        half_id[h] = half_id[h] | ({6{row_source[ENTRIES*h + i]}} & entry_id[6*i +: 6]);
        half_data[h] = half_data[h] | ({256{source[ENTRIES*h + i]}} & entry_data[512*i + 256*h +: 256]);
      end
    end
  end

  // output register of each bank
  logic [3:0] bank_clk;

  for (genvar k = 0; k < 4; k++) begin : g_bank
    tc_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (load[k]),
      .test_enable (test_mode),
      .gated_clk   (bank_clk[k])
    );

    logic [8:0]   row;
    logic [5:0]   id;
    logic [255:0] data;

    always_ff @(posedge bank_clk[k]) begin
      row <= half_row[k%2];
      id <= half_id[k%2];
      data <= half_data[k%2];
    end

    assign fill_row[k] = row;
    assign fill_id[k] = id;
    assign fill_data[k] = data;
  end

  // older[i][j] is set when entry j arrived before entry i
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_busy <= '0;
      entry_sent <= '0;
    end else begin
      entry_busy <= (entry_busy & ~freed) | allocate;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_sent[2*i +: 2] <= freed[i] ? 2'b00 : sent_next[2*i +: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate[i]) begin
        older[i] <= entry_busy;
      end else begin
        older[i] <= older[i] & ~allocate;
      end
    end
  end

  // L2 credits, one pulse per freed entry
  logic [RETURN_BITS-1:0] credit_owed;
  logic [RETURN_BITS-1:0] credit_total;
  logic                   credit_pulse;

  always_comb begin
    credit_total = credit_owed;
    for (int i = 0; i < ENTRIES; i++) begin
      credit_total = credit_total + RETURN_BITS'(freed[i]);
    end
    credit_pulse = (credit_owed != '0) | (|freed);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_owed <= '0;
    end else begin
      credit_owed <= credit_total - RETURN_BITS'(credit_pulse);
    end
  end

  // the port closes with the synchroniser output, a cycle ahead of the local copy
  always_ff @(posedge clk) begin
    if (!reset_n || !rst_n) begin
      l2_fill_credit <= 1'b0;
    end else begin
      l2_fill_credit <= credit_pulse;
    end
  end

  // sectors written per fill id
  logic [3:0]                    written;
  logic [3:0][5:0]               written_id;
  logic [TABLE_ENTRIES-1:0][1:0] sector_count;
  logic [TABLE_ENTRIES-1:0][1:0] count_next;
  logic [TABLE_ENTRIES-1:0]      complete;
  logic [TABLE_ENTRIES-1:0]      held;
  logic [TABLE_ENTRIES-1:0]      served;
  logic [2:0]                    sum;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written <= '0;
    end else begin
      written <= fill_done;
    end
  end

  always_ff @(posedge clk) begin
    written_id <= fill_done_id;
  end

  always_comb begin
    for (int j = 0; j < TABLE_ENTRIES; j++) begin
      sum = {1'b0, sector_count[j]};
      for (int k = 0; k < 4; k++) begin
        sum = sum + 3'(written[k] & (written_id[k] == 6'(j)));
      end
      complete[j] = sum[2];
      count_next[j] = sum[1:0];
    end
  end

  // report one completed id per cycle, lowest first
  always_comb begin
    served = '0;
    for (int j = TABLE_ENTRIES - 1; j >= 0; j--) begin
      if (held[j]) begin
        served = '0;
        served[j] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sector_count <= '0;
      held <= '0;
      done_valid <= 1'b0;
    end else begin
      sector_count <= count_next;
      held <= (held & ~served) | complete;
      done_valid <= |held;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < TABLE_ENTRIES; j++) begin
      if (served[j]) begin
        done_id <= 6'(j);
      end
    end
  end

  logic banks_drained;

  always_comb begin
    banks_drained = 1'b1;
    for (int k = 0; k < 4; k++) begin
      banks_drained = banks_drained & !load[k] & !hold_valid[k] & (bank_credit[k] == CREDIT_BITS'(FILL_QUEUE_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      empty <= 1'b1;
    end else begin
      empty <= !(|entry_busy) & banks_drained & !(|written) & !(|held) & !done_valid & !(|sector_count);
    end
  end

endmodule
