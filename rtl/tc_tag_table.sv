module tc_tag_table
  import tc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic [1:0]                          grant,
  input  logic [1:0][28:0]                    t3_line,
  input  logic [1:0][2:0]                     t3_way,
  input  logic                                done_valid,
  input  logic [5:0]                          done_id,
  input  logic                                miss_credit,
  output logic [TABLE_ENTRIES-1:0]            entry_live,
  output logic [TABLE_ENTRIES-1:0][28:0]      entry_line,
  output logic [TABLE_ENTRIES-1:0][2:0]       entry_way,
  output logic                                table_full,
  output logic                                miss_credit_ok,
  output logic                                miss_valid,
  output logic [28:0]                         miss_line,
  output logic [5:0]                          miss_id,
  output logic [2:0]                          miss_way,
  output logic                                rmw_read,
  output logic                                rmw_write,
  output logic                                rmw_unit,
  output logic [5:0]                          rmw_id,
  output logic [5:0]                          rmw_set,
  output logic [2:0]                          rmw_way,
  output logic [22:0]                         rmw_tag,
  output logic                                finish_valid,
  output logic [8:0]                          finish_slot,
  output logic                                idle
);

  logic [TABLE_ENTRIES-1:0] entry_unit;
  logic                     update_clk;
  logic                     miss_clk;
  logic                     finish_clk;
  logic [TABLE_ENTRIES-1:0] entry_held;
  logic [2:0]               miss_credits;
  logic [5:0]               free_id;
  logic [5:0]               held_id;
  logic [TABLE_ENTRIES-1:0] held_below;
  logic [TABLE_ENTRIES-1:0] held_first;
  logic [28:0]              held_line;
  logic [2:0]               held_way;
  logic                     held_unit;
  logic                     start;
  logic                     allocate;
  logic                     unit;

  function automatic logic [2:0] lowest_of_eight(input logic [6:0] bits);
    logic [2:0] index;
    logic [2:0] half;
    logic       quarter;
    index[2] = !(|bits[3:0]);
    half = index[2] ? bits[6:4] : bits[2:0];
    index[1] = !(|half[1:0]);
    quarter = index[1] ? half[2] : half[0];
    index[0] = !quarter;
    return index;
  endfunction

  // lowest set bit, found in groups of eight to keep the encoder shallow
  function automatic logic [5:0] lowest_entry(input logic [TABLE_ENTRIES-1:0] entries);
    logic [63:0]     padded;
    logic [6:0]      group_any;
    logic [7:0][2:0] group_low;
    logic [2:0]      group;
    padded = 64'(entries);
    for (int g = 0; g < 8; g++) begin
      group_low[g] = lowest_of_eight(padded[8*g +: 7]);
    end
    for (int g = 0; g < 7; g++) begin
      group_any[g] = |padded[8*g +: 8];
    end
    group = lowest_of_eight(group_any);
    return {group, group_low[group]};
  endfunction

  assign free_id = lowest_entry(~entry_live);
  assign held_id = lowest_entry(entry_held);
  assign table_full = &entry_live;
  assign miss_credit_ok = (miss_credits != 3'd0);
  assign allocate = |grant;
  assign unit = grant[1];
  assign start = !rmw_read && |entry_held;
  assign idle = !(|entry_live) && !rmw_read && !rmw_write && !finish_valid;

  // entries
  genvar g;
  generate
    for (g = 0; g < TABLE_ENTRIES; g++) begin : g_entry
      logic        entry_clk;
      logic [28:0] line;
      logic [2:0]  way;
      logic        owner;

      // the lowest free entry takes every cycle's line, and an allocation marks it live
      tc_clock_gate u_gate (
        .clk         (clk),
        .enable      (!entry_live[g] && (free_id == 6'(g))),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        line <= t3_line[unit];
        way <= t3_way[unit];
        owner <= unit;
      end

      assign entry_line[g] = line;
      assign entry_way[g] = way;
      assign entry_unit[g] = owner;
    end
  endgenerate

  // completions are held per entry until served, because reports can arrive in consecutive cycles
  always_ff @(posedge clk) begin
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      if (!rst_n) begin
        entry_live[e] <= 1'b0;
        entry_held[e] <= 1'b0;
      end else begin
        if (allocate && (free_id == 6'(e))) begin
          entry_live[e] <= 1'b1;
        end else if (rmw_write && (rmw_id == 6'(e))) begin
          entry_live[e] <= 1'b0;
        end
        if (done_valid && (done_id == 6'(e)) && entry_live[e]) begin
          entry_held[e] <= 1'b1;
        end else if (start && held_first[e]) begin
          entry_held[e] <= 1'b0;
        end
      end
    end
  end

  // miss request and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      miss_credits <= 3'(MISS_QUEUE_DEPTH);
    end else begin
      miss_valid <= allocate;
      miss_credits <= miss_credits - {2'b0, allocate} + {2'b0, miss_credit};
    end
  end

  tc_clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (test_mode),
    .gated_clk   (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    miss_line <= t3_line[unit];
    miss_id <= free_id;
    miss_way <= t3_way[unit];
  end

  // tag update: read one copy, write the merged word into both, then set the slot valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_read <= 1'b0;
      rmw_write <= 1'b0;
      finish_valid <= 1'b0;
    end else begin
      rmw_read <= start;
      rmw_write <= rmw_read;
      finish_valid <= rmw_write;
    end
  end

  tc_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (update_clk)
  );

  // The held entry's line, way and unit are selected by a one-hot mask of the lowest held entry,
  // so that each entry's select drives only its own 33 bits. Indexed by the encoded held_id, the
  // six select bits each reached every entry, and sign-off's setup misses in this partition ran
  // from entry_held through their buffer trees (58 and 43 loads) to rmw_tag (runs 029 to 032).
  // held_below[e]: an entry below e is held, each an OR of its own mask, which synthesis builds
  // as a shallow tree rather than a chain through 48 entries
  generate
    for (g = 0; g < TABLE_ENTRIES; g++) begin : g_held_below
      assign held_below[g] = |(entry_held & TABLE_ENTRIES'((64'(1) << g) - 64'(1)));
    end
  endgenerate
  assign held_first = entry_held & ~held_below;

  always_comb begin
    held_line = '0;
    held_way = '0;
    held_unit = 1'b0;
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      held_line = held_line | ({29{held_first[e]}} & entry_line[e]);
      held_way = held_way | ({3{held_first[e]}} & entry_way[e]);
      held_unit = held_unit | (held_first[e] & entry_unit[e]);
    end
  end

  always_ff @(posedge update_clk) begin
    rmw_id <= held_id;
    rmw_unit <= held_unit;
    rmw_set <= held_line[5:0];
    rmw_way <= held_way;
    rmw_tag <= held_line[28:6];
  end

  tc_clock_gate u_finish_gate (
    .clk         (clk),
    .enable      (rmw_write),
    .test_enable (test_mode),
    .gated_clk   (finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    finish_slot <= {rmw_set, rmw_way};
  end

endmodule
