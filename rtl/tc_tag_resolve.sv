module tc_tag_resolve (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       t3_valid,
  input  logic [1:0][5:0]  t3_set,
  input  logic [1:0][7:0]  t3_match,
  input  logic [1:0][7:0]  t3_pending,
  input  logic [1:0][23:0] t3_count,
  input  logic [1:0][7:0]  t3_referenced,
  input  logic [1:0]       t3_merge,
  input  logic [1:0][2:0]  t3_merge_way,
  input  logic [1:0]       t3_same_set_own,
  input  logic [1:0]       t3_same_set_other,
  input  logic [1:0]       t3_same_line_own,
  input  logic [1:0]       t3_same_line_other,
  input  logic             t3_same_set_pair,
  input  logic [1:0]       fifo_room,
  input  logic             table_full,
  input  logic             miss_credit_ok,
  output logic [1:0]       accept,
  output logic [1:0]       fail,
  output logic [1:0]       hit,
  output logic [1:0]       grant,
  output logic [1:0][2:0]  way,
  output logic [1:0]       update_accept,
  output logic [1:0]       update_alloc,
  output logic [1:0][5:0]  update_set,
  output logic [1:0][2:0]  update_way
);

  logic            priority0;
  logic [1:0][7:0] hit_ways;
  logic [1:0][2:0] victim_way;
  logic [1:0]      matched;
  logic [1:0]      merge;
  logic [1:0][2:0] merge_way;
  logic [1:0]      ready;

  function automatic logic [7:0] way_bit(input logic [2:0] index);
    way_bit = 8'd1 << index;
  endfunction

  function automatic logic [2:0] lowest_way(input logic [6:0] ways);
    logic [2:0] index;
    logic [2:0] half;
    logic       quarter;
    index[2] = !(|ways[3:0]);
    half = index[2] ? ways[6:4] : ways[2:0];
    index[1] = !(|half[1:0]);
    quarter = index[1] ? half[2] : half[0];
    index[0] = !quarter;
    return index;
  endfunction

  // the counts are a permutation, and exactly one free way has no free way below it
  function automatic logic [7:0] least_count(input logic [7:0] free, input logic [23:0] count);
    logic [7:0] below;
    below = 8'd0;
    for (int w = 0; w < 8; w++) begin
      for (int v = 0; v < 8; v++) begin
        if (free[v] && (count[3*v +: 3] < count[3*w +: 3])) begin
          below[w] = 1'b1;
        end
      end
    end
    least_count = free & ~below;
  endfunction

  // hits, with the valid bits cleared by the allocation of the previous cycle
  always_comb begin
    for (int u = 0; u < 2; u++) begin
      logic [7:0] cleared;
      cleared = 8'd0;
      if (update_alloc[u] && t3_same_set_own[u]) begin
        cleared = cleared | way_bit(update_way[u]);
      end
      if (update_alloc[1-u] && t3_same_set_other[u]) begin
        cleared = cleared | way_bit(update_way[1-u]);
      end
      hit_ways[u] = t3_match[u] & ~cleared;
      matched[u] = |t3_match[u];
    end
  end

  // merges and victims
  always_comb begin
    for (int u = 0; u < 2; u++) begin
      logic [7:0] excluded;
      logic [7:0] free;
      logic [6:0] least;
      logic       merge_new_own;
      logic       merge_new_other;

      // the quads resolved in the previous cycle are not yet in the copies
      excluded = 8'd0;
      if (update_accept[u] && t3_same_set_own[u]) begin
        excluded = excluded | way_bit(update_way[u]);
      end
      if (update_accept[1-u] && t3_same_set_other[u]) begin
        excluded = excluded | way_bit(update_way[1-u]);
      end

      // a way that the other unit hits in this cycle is referenced from now on
      if (t3_valid[1-u] && t3_same_set_pair) begin
        excluded = excluded | hit_ways[1-u];
      end

      free = ~t3_pending[u] & ~t3_referenced[u] & ~excluded;
      least = 7'(least_count(free, t3_count[u]));
      victim_way[u] = lowest_way(least);

      merge_new_own = update_alloc[u] && t3_same_line_own[u];
      merge_new_other = update_alloc[1-u] && t3_same_line_other[u];
      merge[u] = !matched[u] && (t3_merge[u] || merge_new_own || merge_new_other);
      if (t3_merge[u]) begin
        merge_way[u] = t3_merge_way[u];
      end else if (merge_new_own) begin
        merge_way[u] = update_way[u];
      end else begin
        merge_way[u] = update_way[1-u];
      end

      ready[u] = t3_valid[u] && !matched[u] && !merge[u] && (|free) && miss_credit_ok && !table_full && fifo_room[u];
    end
  end

  // one allocation a cycle
  assign grant[0] = ready[0] && (priority0 || !ready[1]);
  assign grant[1] = ready[1] && (!priority0 || !ready[0]);

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      logic [7:0] ways;
      ways = hit_ways[u];
      hit[u] = t3_valid[u] && |ways;
      accept[u] = fifo_room[u] && (hit[u] || (t3_valid[u] && merge[u]) || grant[u]);
      fail[u] = t3_valid[u] && !accept[u];
      if (hit[u]) begin
        way[u] = lowest_way(ways[6:0]);
      end else if (merge[u]) begin
        way[u] = merge_way[u];
      end else begin
        way[u] = victim_way[u];
      end
    end
  end

  // resolved quads, applied to the line state one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority0 <= 1'b1;
      update_accept <= 2'b00;
      update_alloc <= 2'b00;
    end else begin
      // the loser of a conflict takes priority; toggling every cycle would meet a
      // two-cycle replay at the same parity and could starve one unit
      if (ready[0] && ready[1]) begin
        priority0 <= !priority0;
      end
      update_accept <= accept;
      update_alloc <= grant;
    end
    update_set <= t3_set;
    update_way <= way;
  end

endmodule
