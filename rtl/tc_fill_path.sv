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

  // L2 sends a beat only under a credit, so a free entry must exist
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!l2_fill_valid || (|free_entry));
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    tc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (allocate[i]),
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
      row <= row_table[l2_fill_id];
      data <= l2_fill_data;
    end

    assign entry_id[6*i +: 6] = id;
    assign entry_beat[i] = beat;
    assign entry_row[9*i +: 9] = row;
    assign entry_data[512*i +: 512] = data;
  end

  // the oldest entry with a sector whose bank register has room sends,
  // both of its sectors in one cycle when both registers have room
  logic [3:0]                  hold_valid;
  logic [3:0]                  bank_open;
  logic [2*ENTRIES-1:0]        sendable;
  logic [ENTRIES-1:0]          eligible;
  logic [ENTRIES-1:0]          winner;
  logic [2*ENTRIES-1:0]        sent_next;
  logic [ENTRIES-1:0]          freed;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_open[k] = !hold_valid[k] | fill_valid[k];
    end
    for (int i = 0; i < ENTRIES; i++) begin
      for (int h = 0; h < 2; h++) begin
        sendable[2*i+h] = entry_busy[i] & !entry_sent[2*i+h] & (entry_beat[i] ? bank_open[2+h] : bank_open[h]);
      end
      eligible[i] = |sendable[2*i +: 2];
    end
    for (int i = 0; i < ENTRIES; i++) begin
      winner[i] = eligible[i] & !(|(eligible & older[i]));
    end
  end

  logic [3:0]   send_valid;
  logic [8:0]   send_row;
  logic [5:0]   send_id;
  logic [511:0] send_data;

  always_comb begin
    send_valid = '0;
    send_row = '0;
    send_id = '0;
    send_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      send_valid = send_valid | ({4{winner[i]}} & (entry_beat[i] ? {sendable[2*i +: 2], 2'b00} : {2'b00, sendable[2*i +: 2]}));
      send_row = send_row | ({9{winner[i]}} & entry_row[9*i +: 9]);
      send_id = send_id | ({6{winner[i]}} & entry_id[6*i +: 6]);
      send_data = send_data | ({512{winner[i]}} & entry_data[512*i +: 512]);
    end
    for (int i = 0; i < ENTRIES; i++) begin
      sent_next[2*i +: 2] = entry_sent[2*i +: 2] | ({2{winner[i]}} & sendable[2*i +: 2]);
      freed[i] = entry_busy[i] & (&sent_next[2*i +: 2]);
    end
  end

  // output register of each bank
  // Every fill input of a bank comes from a flop here, so the entry choice and the wire to the
  // bank are timed in separate cycles. A held sector is offered only while the bank holds a fill
  // credit, and fill_done joins the credit for the next cycle, so a credit comes back three
  // cycles after it was spent, as without the register.
  logic [3:0][CREDIT_BITS-1:0] bank_credit;
  logic [3:0][CREDIT_BITS-1:0] credit_next;
  logic [3:0]                  hold_next;
  logic [3:0]                  bank_clk;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      credit_next[k] = bank_credit[k] + CREDIT_BITS'(fill_done[k]) - CREDIT_BITS'(fill_valid[k]);
      hold_next[k] = send_valid[k] | (hold_valid[k] & !fill_valid[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!reset_n) begin
        bank_credit[k] <= CREDIT_BITS'(FILL_QUEUE_DEPTH);
        hold_valid[k] <= 1'b0;
        fill_valid[k] <= 1'b0;
      end else begin
        bank_credit[k] <= credit_next[k];
        hold_valid[k] <= hold_next[k];
        fill_valid[k] <= hold_next[k] & (credit_next[k] != '0);
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_bank
    tc_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (send_valid[k]),
      .test_enable (test_mode),
      .gated_clk   (bank_clk[k])
    );

    logic [8:0]   row;
    logic [5:0]   id;
    logic [255:0] data;

    always_ff @(posedge bank_clk[k]) begin
      row <= send_row;
      id <= send_id;
      data <= send_data[256*(k%2) +: 256];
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

  always_comb begin
    credit_total = credit_owed;
    for (int i = 0; i < ENTRIES; i++) begin
      credit_total = credit_total + RETURN_BITS'(freed[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_owed <= '0;
    end else begin
      credit_owed <= credit_total - RETURN_BITS'(credit_total != '0);
    end
  end

  // the port closes with the synchroniser output, a cycle ahead of the local copy
  always_ff @(posedge clk) begin
    if (!reset_n || !rst_n) begin
      l2_fill_credit <= 1'b0;
    end else begin
      l2_fill_credit <= credit_total != '0;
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
      banks_drained = banks_drained & !hold_valid[k] & (bank_credit[k] == CREDIT_BITS'(FILL_QUEUE_DEPTH));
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
