module tc_tag
  import tc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  input  logic        req0_valid,
  output logic        req0_ready,
  input  logic [28:0] req0_line,
  input  logic [1:0]  req0_sector_a,
  input  logic [1:0]  req0_sector_b,
  input  logic [11:0] req0_select,
  input  logic        req1_valid,
  output logic        req1_ready,
  input  logic [28:0] req1_line,
  input  logic [1:0]  req1_sector_a,
  input  logic [1:0]  req1_sector_b,
  input  logic [11:0] req1_select,
  output logic        disp0_valid,
  output logic [8:0]  disp0_row,
  output logic [1:0]  disp0_sector_a,
  output logic [1:0]  disp0_sector_b,
  output logic [11:0] disp0_select,
  input  logic [3:0]  disp0_credit,
  output logic        disp1_valid,
  output logic [8:0]  disp1_row,
  output logic [1:0]  disp1_sector_a,
  output logic [1:0]  disp1_sector_b,
  output logic [11:0] disp1_select,
  input  logic [3:0]  disp1_credit,
  output logic        miss_valid,
  output logic [28:0] miss_line,
  output logic [5:0]  miss_id,
  output logic [2:0]  miss_way,
  input  logic        miss_credit,
  input  logic        done_valid,
  input  logic [5:0]  done_id,
  input  logic        event_pop0,
  input  logic        event_pop1,
  input  logic        ctl_invalidate,
  output logic        ctl_idle,
  output logic        ctl_miss0,
  output logic        ctl_miss1
);

  localparam int UNIT_COPIES = FIFO_DEPTH + 1 + MAX_OUTSTANDING;

  logic                    reset_n;
  logic [1:0][3:0]         credit_in;
  logic [1:0]              pop_in;
  logic                    done_in;
  logic [5:0]              done_id_in;
  logic                    miss_credit_in;
  logic                    invalidate_in;

  logic [1:0]              req_valid;
  logic [1:0]              req_ready;
  logic [1:0][28:0]        req_line;
  logic [1:0][1:0]         req_sector_a;
  logic [1:0][1:0]         req_sector_b;
  logic [1:0][11:0]        req_select;

  logic [1:0]              read_allowed;
  logic [1:0]              read_fire;
  logic [1:0][5:0]         read_set;
  logic [1:0][28:0]        t2_line;
  logic [1:0]              t3_valid;
  logic [1:0][28:0]        t3_line;
  logic [1:0][5:0]         t3_set;
  logic [1:0][1:0]         t3_sector_a;
  logic [1:0][1:0]         t3_sector_b;
  logic [1:0][11:0]        t3_select;
  logic [1:0]              push;
  logic [1:0]              front_empty;

  logic [1:0][7:0]         t3_match;
  logic [1:0][7:0]         t3_pending;
  logic [1:0][23:0]        t3_count;
  logic [1:0][7:0]         t3_referenced;
  logic [1:0]              t3_merge;
  logic [1:0][2:0]         t3_merge_way;
  logic [1:0]              t3_same_set_own;
  logic [1:0]              t3_same_set_other;
  logic [1:0]              t3_same_line_own;
  logic [1:0]              t3_same_line_other;
  logic                    t3_same_set_pair;

  logic [1:0]              accept;
  logic [1:0]              fail;
  logic [1:0]              hit;
  logic [1:0]              grant;
  logic [1:0][2:0]         way;
  logic [1:0]              update_accept;
  logic [1:0]              update_alloc;
  logic [1:0][5:0]         update_set;
  logic [1:0][2:0]         update_way;

  logic [63:0][7:0]        line_valid;
  logic [63:0][23:0]       line_count;
  logic [1:0][23:0]        count_write;

  logic [TABLE_ENTRIES-1:0]       entry_live;
  logic [TABLE_ENTRIES-1:0][28:0] entry_line;
  logic [TABLE_ENTRIES-1:0][2:0]  entry_way;
  logic                    table_full;
  logic                    miss_credit_ok;
  logic                    rmw_read;
  logic                    rmw_write;
  logic                    rmw_unit;
  logic [5:0]              rmw_id;
  logic [5:0]              rmw_set;
  logic [2:0]              rmw_way;
  logic [22:0]             rmw_tag;
  logic                    finish_valid;
  logic [8:0]              finish_slot;
  logic                    table_idle;

  logic [1:0]              fifo_room;
  logic [1:0]              disp_valid;
  logic [1:0][8:0]         disp_row;
  logic [1:0][1:0]         disp_sector_a;
  logic [1:0][1:0]         disp_sector_b;
  logic [1:0][11:0]        disp_select;
  logic [1:0]              queue_idle;
  logic [2*UNIT_COPIES-1:0]      copy_live;
  logic [2*UNIT_COPIES-1:0][8:0] copy_slot;

  logic [1:0]              macro_enable;
  logic [1:0]              macro_write;
  logic [1:0][5:0]         macro_address;
  logic [1:0][255:0]       tag_word;
  logic [255:0]            update_word;
  logic [255:0]            merged_word;

  assign scan_out = 4'd0;

  // registered reset and control inputs
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_in <= '0;
      pop_in <= 2'b00;
      done_in <= 1'b0;
      miss_credit_in <= 1'b0;
      invalidate_in <= 1'b0;
    end else begin
      credit_in <= {disp1_credit, disp0_credit};
      pop_in <= {event_pop1, event_pop0};
      done_in <= done_valid;
      miss_credit_in <= miss_credit;
      invalidate_in <= ctl_invalidate;
    end
    done_id_in <= done_id;
  end

  // unit port bundles
  assign req_valid = {req1_valid, req0_valid};
  assign req_line = {req1_line, req0_line};
  assign req_sector_a = {req1_sector_a, req0_sector_a};
  assign req_sector_b = {req1_sector_b, req0_sector_b};
  assign req_select = {req1_select, req0_select};
  assign req0_ready = req_ready[0];
  assign req1_ready = req_ready[1];

  assign disp0_valid = disp_valid[0];
  assign disp0_row = disp_row[0];
  assign disp0_sector_a = disp_sector_a[0];
  assign disp0_sector_b = disp_sector_b[0];
  assign disp0_select = disp_select[0];
  assign disp1_valid = disp_valid[1];
  assign disp1_row = disp_row[1];
  assign disp1_sector_a = disp_sector_a[1];
  assign disp1_sector_b = disp_sector_b[1];
  assign disp1_select = disp_select[1];

  // tag copies
  assign update_word = tag_word[rmw_unit];

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      merged_word[32*w +: 32] = {9'd0, (3'(w) == rmw_way) ? rmw_tag : update_word[32*w +: 23]};
    end
  end

  genvar u;
  generate
    for (u = 0; u < 2; u++) begin : g_unit
      logic update_read;

      // the tag update reads one copy and then writes both, and no quad reads a copy that is busy
      assign update_read = rmw_read && (rmw_unit == 1'(u));
      assign read_allowed[u] = !update_read && !rmw_write;
      assign macro_enable[u] = read_fire[u] || update_read || rmw_write;
      assign macro_write[u] = rmw_write;
      assign macro_address[u] = (update_read || rmw_write) ? rmw_set : read_set[u];
      assign t3_set[u] = t3_line[u][5:0];

      tc_sram_64x256 u_tags (
        .clk   (clk),
        .ce    (macro_enable[u]),
        .we    (macro_write[u]),
        .addr  (macro_address[u]),
        .wdata (merged_word),
        .rdata (tag_word[u])
      );

      tc_tag_front u_front (
        .clk          (clk),
        .rst_n        (reset_n),
        .test_mode    (test_mode),
        .req_valid    (req_valid[u]),
        .req_ready    (req_ready[u]),
        .req_line     (req_line[u]),
        .req_sector_a (req_sector_a[u]),
        .req_sector_b (req_sector_b[u]),
        .req_select   (req_select[u]),
        .read_allowed (read_allowed[u]),
        .read_fire    (read_fire[u]),
        .read_set     (read_set[u]),
        .t2_line      (t2_line[u]),
        .t3_valid     (t3_valid[u]),
        .t3_line      (t3_line[u]),
        .t3_sector_a  (t3_sector_a[u]),
        .t3_sector_b  (t3_sector_b[u]),
        .t3_select    (t3_select[u]),
        .t3_accept    (accept[u]),
        .t3_fail      (fail[u]),
        .push         (push[u]),
        .empty        (front_empty[u])
      );

      tc_tag_lookup #(
        .COPIES (2 * UNIT_COPIES)
      ) u_lookup (
        .clk                (clk),
        .t2_line            (t2_line[u]),
        .tag_word           (tag_word[u]),
        .line_valid         (line_valid),
        .line_count         (line_count),
        .count_write        (count_write),
        .update_accept      (update_accept),
        .update_alloc       (update_alloc),
        .update_set         (update_set),
        .update_way         (update_way),
        .copy_live          (copy_live),
        .copy_slot          (copy_slot),
        .entry_live         (entry_live),
        .entry_freeing      (rmw_write),
        .entry_freeing_id   (rmw_id),
        .entry_line         (entry_line),
        .entry_way          (entry_way),
        .own_t3_line        (t3_line[u]),
        .other_t3_line      (t3_line[1-u]),
        .t3_match           (t3_match[u]),
        .t3_pending         (t3_pending[u]),
        .t3_count           (t3_count[u]),
        .t3_referenced      (t3_referenced[u]),
        .t3_merge           (t3_merge[u]),
        .t3_merge_way       (t3_merge_way[u]),
        .t3_same_set_own    (t3_same_set_own[u]),
        .t3_same_set_other  (t3_same_set_other[u]),
        .t3_same_line_own   (t3_same_line_own[u]),
        .t3_same_line_other (t3_same_line_other[u])
      );

      tc_tag_queue u_queue (
        .clk           (clk),
        .rst_n         (reset_n),
        .test_mode     (test_mode),
        .t3_accept     (accept[u]),
        .t3_hit        (hit[u]),
        .t3_row        ({t3_set[u], way[u]}),
        .t3_sector_a   (t3_sector_a[u]),
        .t3_sector_b   (t3_sector_b[u]),
        .t3_select     (t3_select[u]),
        .line_valid    (line_valid),
        .finish_valid  (finish_valid),
        .finish_slot   (finish_slot),
        .read_credit   (credit_in[u]),
        .quad_popped   (pop_in[u]),
        .fifo_room     (fifo_room[u]),
        .disp_valid    (disp_valid[u]),
        .disp_row      (disp_row[u]),
        .disp_sector_a (disp_sector_a[u]),
        .disp_sector_b (disp_sector_b[u]),
        .disp_select   (disp_select[u]),
        .copy_live     (copy_live[u*UNIT_COPIES +: UNIT_COPIES]),
        .copy_slot     (copy_slot[u*UNIT_COPIES +: UNIT_COPIES]),
        .idle          (queue_idle[u])
      );
    end
  endgenerate

  // both quads of one cycle reach T3 together, and their sets are compared in T2
  always_ff @(posedge clk) begin
    t3_same_set_pair <= (t2_line[0][5:0] == t2_line[1][5:0]);
  end

  tc_tag_resolve u_resolve (
    .clk                (clk),
    .rst_n              (reset_n),
    .t3_valid           (t3_valid),
    .t3_set             (t3_set),
    .t3_match           (t3_match),
    .t3_pending         (t3_pending),
    .t3_count           (t3_count),
    .t3_referenced      (t3_referenced),
    .t3_merge           (t3_merge),
    .t3_merge_way       (t3_merge_way),
    .t3_same_set_own    (t3_same_set_own),
    .t3_same_set_other  (t3_same_set_other),
    .t3_same_line_own   (t3_same_line_own),
    .t3_same_line_other (t3_same_line_other),
    .t3_same_set_pair   (t3_same_set_pair),
    .fifo_room          (fifo_room),
    .table_full         (table_full),
    .miss_credit_ok     (miss_credit_ok),
    .accept             (accept),
    .fail               (fail),
    .hit                (hit),
    .grant              (grant),
    .way                (way),
    .update_accept      (update_accept),
    .update_alloc       (update_alloc),
    .update_set         (update_set),
    .update_way         (update_way)
  );

  tc_tag_state u_state (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .update_accept (update_accept),
    .update_alloc  (update_alloc),
    .update_set    (update_set),
    .update_way    (update_way),
    .t3_set        (t3_set),
    .t3_count      (t3_count),
    .finish_valid  (finish_valid),
    .finish_slot   (finish_slot),
    .invalidate    (invalidate_in),
    .line_valid    (line_valid),
    .line_count    (line_count),
    .count_write   (count_write)
  );

  tc_tag_table u_table (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .grant          (grant),
    .t3_line        (t3_line),
    .t3_way         (way),
    .done_valid     (done_in),
    .done_id        (done_id_in),
    .miss_credit    (miss_credit_in),
    .entry_live     (entry_live),
    .entry_line     (entry_line),
    .entry_way      (entry_way),
    .table_full     (table_full),
    .miss_credit_ok (miss_credit_ok),
    .miss_valid     (miss_valid),
    .miss_line      (miss_line),
    .miss_id        (miss_id),
    .miss_way       (miss_way),
    .rmw_read       (rmw_read),
    .rmw_write      (rmw_write),
    .rmw_unit       (rmw_unit),
    .rmw_id         (rmw_id),
    .rmw_set        (rmw_set),
    .rmw_way        (rmw_way),
    .rmw_tag        (rmw_tag),
    .finish_valid   (finish_valid),
    .finish_slot    (finish_slot),
    .idle           (table_idle)
  );

  // status
  // a push is registered on its own and combined after the flops, because the port's valid
  // arrives too late for the whole idle term
  logic idle_inside;
  logic push_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle_inside <= 1'b0;
      push_seen <= 1'b0;
      ctl_miss0 <= 1'b0;
      ctl_miss1 <= 1'b0;
    end else begin
      idle_inside <= &front_empty && &queue_idle && table_idle && !done_in;
      push_seen <= |push;
      ctl_miss0 <= accept[0] && !hit[0];
      ctl_miss1 <= accept[1] && !hit[1];
    end
  end

  assign ctl_idle = idle_inside && !push_seen;

endmodule
