module tc_tag_lookup #(
  parameter int COPIES = 162
) (
  input  logic                   clk,
  input  logic [28:0]            t2_line,
  input  logic [255:0]           tag_word,
  input  logic [63:0][7:0]       line_valid,
  input  logic [63:0][23:0]      line_count,
  input  logic [1:0][23:0]       count_write,
  input  logic [1:0]             update_accept,
  input  logic [1:0]             update_alloc,
  input  logic [1:0][5:0]        update_set,
  input  logic [1:0][2:0]        update_way,
  input  logic [COPIES-1:0]      copy_live,
  input  logic [COPIES-1:0][8:0] copy_slot,
  input  logic [47:0]            entry_live,
  input  logic                   entry_freeing,
  input  logic [5:0]             entry_freeing_id,
  input  logic [47:0][28:0]      entry_line,
  input  logic [47:0][2:0]       entry_way,
  input  logic [28:0]            own_t3_line,
  input  logic [28:0]            other_t3_line,
  output logic [7:0]             t3_match,
  output logic [7:0]             t3_pending,
  output logic [23:0]            t3_count,
  output logic [7:0]             t3_referenced,
  output logic                   t3_merge,
  output logic [2:0]             t3_merge_way,
  output logic                   t3_same_set_own,
  output logic                   t3_same_set_other,
  output logic                   t3_same_line_own,
  output logic                   t3_same_line_other
);

  logic [5:0]  set;
  logic [22:0] tag;
  logic [7:0]  match;
  logic [7:0]  cleared;
  logic [7:0]  pending;
  logic [7:0]  referenced;
  logic [23:0] count;
  logic [47:0] same_set;
  logic [47:0] cam;
  logic [47:0] freeing;
  logic [2:0]  merge_way;

  assign set = t2_line[5:0];
  assign tag = t2_line[28:6];

  // eight-way compare
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      match[w] = (tag_word[32*w +: 23] == tag);
    end
  end

  // line state changing at the end of this cycle
  always_comb begin
    cleared = 8'd0;
    for (int u = 0; u < 2; u++) begin
      if (update_alloc[u] && (update_set[u] == set)) begin
        cleared[update_way[u]] = 1'b1;
      end
    end
  end

  // counts being written at the end of this cycle
  always_comb begin
    if (update_accept[1] && (update_set[1] == set)) begin
      count = count_write[1];
    end else if (update_accept[0] && (update_set[0] == set)) begin
      count = count_write[0];
    end else begin
      count = line_count[set];
    end
  end

  // referenced ways of this set
  always_comb begin
    logic [8:0] slot;
    referenced = 8'd0;
    for (int i = 0; i < COPIES; i++) begin
      slot = copy_slot[i];
      if (copy_live[i] && (slot[8:3] == set)) begin
        referenced[slot[2:0]] = 1'b1;
      end
    end
  end

  // the entry freed at the end of this cycle cannot be merged with in T3
  assign freeing = entry_freeing ? (48'd1 << entry_freeing_id) : 48'd0;

  // miss-merge table compare, and the pending ways of the set, which are those of the live entries
  always_comb begin
    logic [28:0] line;
    logic [2:0]  way;
    merge_way = 3'd0;
    pending = 8'd0;
    for (int e = 0; e < 48; e++) begin
      line = entry_line[e];
      way = entry_way[e];
      same_set[e] = entry_live[e] && (line[5:0] == set);
      cam[e] = same_set[e] && (line[28:6] == tag);
      merge_way = merge_way | (way & {3{cam[e]}});
      if (same_set[e]) begin
        pending[way] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    t3_match <= match & line_valid[set] & ~cleared;
    t3_pending <= pending;
    t3_count <= count;
    t3_referenced <= referenced;
    t3_merge <= |(cam & ~freeing);
    t3_merge_way <= merge_way;
    t3_same_set_own <= (own_t3_line[5:0] == set);
    t3_same_set_other <= (other_t3_line[5:0] == set);
    t3_same_line_own <= (own_t3_line == t2_line);
    t3_same_line_other <= (other_t3_line == t2_line);
  end

endmodule
