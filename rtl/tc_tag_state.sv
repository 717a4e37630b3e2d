module tc_tag_state (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic [1:0]        update_accept,
  input  logic [1:0]        update_alloc,
  input  logic [1:0][5:0]   update_set,
  input  logic [1:0][2:0]   update_way,
  input  logic [1:0][5:0]   t3_set,
  input  logic [1:0][23:0]  t3_count,
  input  logic              finish_valid,
  input  logic [8:0]        finish_slot,
  input  logic              invalidate,
  output logic [63:0][7:0]  line_valid,
  output logic [63:0][23:0] line_count,
  output logic [1:0][23:0]  count_write
);

  localparam logic [23:0] RESET_COUNTS = 24'o01234567;

  logic [1:0][23:0] count_base;
  logic [23:0]      touched_first;
  logic [23:0]      count_first;
  logic [23:0]      count_second;
  logic             same_set;
  logic [8:0]       alloc_slot;
  logic             alloc_valid;
  logic [7:0]       alloc_way;
  logic [7:0]       finish_way;

  // set the way to 7 and step down every way that was above it
  function automatic logic [23:0] touch(input logic [23:0] count, input logic [2:0] way);
    logic [2:0] old_count;
    old_count = count[3*way +: 3];
    for (int w = 0; w < 8; w++) begin
      if (3'(w) == way) begin
        touch[3*w +: 3] = 3'd7;
      end else if (count[3*w +: 3] > old_count) begin
        touch[3*w +: 3] = count[3*w +: 3] - 3'd1;
      end else begin
        touch[3*w +: 3] = count[3*w +: 3];
      end
    end
  endfunction

  // touch the first way and then the second
  function automatic logic [23:0] touch_two(input logic [23:0] count, input logic [2:0] first,
                                           input logic [2:0] second);
    logic [2:0] first_count;
    logic [2:0] second_count;
    logic       distinct;
    first_count = count[3*first +: 3];
    second_count = count[3*second +: 3];
    distinct = (first != second);
    for (int w = 0; w < 8; w++) begin
      if (3'(w) == second) begin
        touch_two[3*w +: 3] = 3'd7;
      end else if (3'(w) == first) begin
        touch_two[3*w +: 3] = 3'd6;
      end else begin
        touch_two[3*w +: 3] = count[3*w +: 3] - {2'd0, count[3*w +: 3] > first_count}
                              - {2'd0, distinct && (count[3*w +: 3] > second_count)};
      end
    end
  endfunction

  // a quad's counts were read in its T2 and are brought up to date here instead of being read again
  always_ff @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      if (update_accept[1] && (update_set[1] == t3_set[u])) begin
        count_base[u] <= count_write[1];
      end else if (update_accept[0] && (update_set[0] == t3_set[u])) begin
        count_base[u] <= count_write[0];
      end else begin
        count_base[u] <= t3_count[u];
      end
    end
  end

  // unit 0 first when both touch one set, computed in one step to keep the two updates from chaining
  assign same_set = update_accept[0] && (update_set[0] == update_set[1]);
  assign touched_first = touch(count_base[0], update_way[0]);
  assign count_second = same_set ? touch_two(count_base[0], update_way[0], update_way[1]) :
                                   touch(count_base[1], update_way[1]);

  // reset writes the starting counts, 7 - w for way w, through the unit 0 bus into every set
  assign count_first = rst_n ? touched_first : RESET_COUNTS;
  assign count_write = {count_second, count_first};

  // valid bits
  assign alloc_valid = |update_alloc;
  assign alloc_slot = update_alloc[1] ? {update_set[1], update_way[1]} : {update_set[0], update_way[0]};
  assign alloc_way = 8'd1 << alloc_slot[2:0];
  assign finish_way = 8'd1 << finish_slot[2:0];

  genvar s;
  generate
    for (s = 0; s < 64; s++) begin : g_set
      logic        count_enable;
      logic        count_clk;
      logic [23:0] count_store;
      logic        allocated;
      logic        filled;
      logic        valid_clk;
      logic [7:0]  cleared;
      logic [7:0]  set_ways;
      logic [7:0]  valid_store;

      // counts
      assign count_enable = !rst_n || (update_accept[0] && (update_set[0] == 6'(s))) ||
                            (update_accept[1] && (update_set[1] == 6'(s)));

      tc_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_enable),
        .test_enable (test_mode),
        .gated_clk   (count_clk)
      );

      always_ff @(posedge count_clk) begin
        if (rst_n && update_accept[1] && (update_set[1] == 6'(s))) begin
          count_store <= count_write[1];
        end else begin
          count_store <= count_write[0];
        end
      end

      // valid bits
      assign allocated = alloc_valid && (alloc_slot[8:3] == 6'(s));
      assign filled = finish_valid && (finish_slot[8:3] == 6'(s));

      // every set's gate opens on any allocation or fill, so that the enable comes from flops
      // and the set decode stays in the data
      tc_clock_gate u_valid_gate (
        .clk         (clk),
        .enable      (!rst_n || invalidate || alloc_valid || finish_valid),
        .test_enable (test_mode),
        .gated_clk   (valid_clk)
      );

      assign cleared = (!rst_n || invalidate) ? 8'hff : (allocated ? alloc_way : 8'd0);
      assign set_ways = (rst_n && filled) ? finish_way : 8'd0;

      always_ff @(posedge valid_clk) begin
        valid_store <= (valid_store & ~cleared) | set_ways;
      end

      assign line_count[s] = count_store;
      assign line_valid[s] = valid_store;
    end
  endgenerate

endmodule
