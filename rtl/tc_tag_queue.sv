module tc_tag_queue
  import tc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                t3_accept,
  input  logic                t3_hit,
  input  logic [8:0]          t3_row,
  input  logic [1:0]          t3_sector_a,
  input  logic [1:0]          t3_sector_b,
  input  logic [11:0]         t3_select,
  input  logic [63:0][7:0]    line_valid,
  input  logic                finish_valid,
  input  logic [8:0]          finish_slot,
  input  logic [3:0]          read_credit,
  input  logic                quad_popped,
  output logic                fifo_room,
  output logic                disp_valid,
  output logic [8:0]          disp_row,
  output logic [1:0]          disp_sector_a,
  output logic [1:0]          disp_sector_b,
  output logic [11:0]         disp_select,
  output logic [FIFO_DEPTH+MAX_OUTSTANDING:0]      copy_live,
  output logic [FIFO_DEPTH+MAX_OUTSTANDING:0][8:0] copy_slot,
  output logic                idle
);

  localparam int CREDIT_BITS = $clog2(READ_QUEUE_DEPTH + 1);

  logic                         head_valid;
  logic                         head_ready;
  logic                         read_row_valid;
  logic [8:0]                   head_row;
  logic [1:0]                   head_sector_a;
  logic [1:0]                   head_sector_b;
  logic [11:0]                  head_select;
  logic [6:0]                   body_count;
  logic [6:0]                   body_count_up;
  logic [6:0]                   body_count_down;
  logic                         body_beyond_one;
  logic [5:0]                   write_pointer;
  logic [5:0]                   read_pointer;
  logic [5:0]                   read_address;
  logic                         read_data_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]                  read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]                  write_data;
  logic [FIFO_DEPTH-1:0]        body_live;
  logic [MAX_OUTSTANDING-1:0]   sent_live;
  logic                         head_load;
  logic                         head_clk;
  logic [4:0]                   sent_head;
  logic [4:0]                   sent_tail;
  logic [3:0][CREDIT_BITS-1:0]  credit;
  logic                         sent_room;
  logic [7:0]                   read_set_valid;
  logic                         head_dispatch;
  logic                         head_free;
  logic                         body_empty;
  logic                         body_pop;
  logic                         bypass;
  logic                         to_head;
  logic                         to_body;
  logic                         dispatch;
  logic [1:0]                   dispatch_sector_a;
  logic [1:0]                   dispatch_sector_b;

  function automatic logic credit_ok(input logic [3:0][CREDIT_BITS-1:0] credits, input logic [1:0] bank_a,
                                     input logic [1:0] bank_b);
    credit_ok = (credits[bank_a] != '0) && (credits[bank_b] != '0);
  endfunction

  // head of the queue and the bypass
  assign sent_room = ((sent_tail - sent_head) != 5'(MAX_OUTSTANDING));
  assign head_dispatch = head_valid && head_ready && sent_room && credit_ok(credit, head_sector_a, head_sector_b);
  assign head_free = !head_valid || head_dispatch;
  assign body_empty = (body_count == 7'd0);
  assign body_pop = !body_empty && read_data_valid && head_free;
  assign bypass = t3_accept && t3_hit && !head_valid && body_empty && sent_room &&
                  credit_ok(credit, t3_sector_a, t3_sector_b);
  assign to_head = t3_accept && !bypass && body_empty && head_free;
  assign to_body = t3_accept && !bypass && !to_head;
  assign dispatch = head_dispatch || bypass;
  assign dispatch_sector_a = head_dispatch ? head_sector_a : t3_sector_a;
  assign dispatch_sector_b = head_dispatch ? head_sector_b : t3_sector_b;
  assign fifo_room = ({6'd0, head_valid} + body_count) < 7'(FIFO_DEPTH);
  assign idle = !head_valid && body_empty && (sent_tail == sent_head);

  // tag-ahead fifo body
  assign body_count_up = body_count + 7'd1;
  assign body_count_down = body_count - 7'd1;
  assign body_beyond_one = (body_count > 7'd1);
  assign write_data = {39'd0, t3_select, t3_sector_b, t3_sector_a, t3_row};
  assign read_address = read_pointer + {5'd0, body_pop};

  tc_rf_64x64 u_fifo (
    .clk   (clk),
    .we    (to_body),
    .waddr (write_pointer),
    .wdata (write_data),
    .re    (1'b1),
    .raddr (read_address),
    .rdata (read_data)
  );

  // a word read at the edge that writes its address is the old one and is marked invalid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      body_count <= 7'd0;
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      read_data_valid <= 1'b0;
    end else begin
      if (to_body && !body_pop) begin
        body_count <= body_count_up;
      end else if (body_pop && !to_body) begin
        body_count <= body_count_down;
      end
      write_pointer <= write_pointer + {5'd0, to_body};
      read_pointer <= read_address;
      read_data_valid <= body_pop ? body_beyond_one : !body_empty;
    end
  end

  // head register
  assign head_load = body_pop || to_head;

  // the head waits until its slot is valid, which a hit already is and a miss becomes when its fill finishes
  assign read_set_valid = line_valid[read_data[8:3]];
  assign read_row_valid = read_set_valid[read_data[2:0]] || (finish_valid && (finish_slot == read_data[8:0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_ready <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (head_dispatch) begin
        head_valid <= 1'b0;
      end
      if (body_pop) begin
        head_ready <= read_row_valid;
      end else if (to_head) begin
        head_ready <= t3_hit;
      end else if (finish_valid && (finish_slot == head_row)) begin
        head_ready <= 1'b1;
      end
    end
  end

  // the head's gate opens whenever the head is free, since the load itself depends on the
  // late T3 result. A head loaded without a quad stays invalid.
  tc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_free),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (body_pop) begin
      head_row <= read_data[8:0];
      head_sector_a <= read_data[10:9];
      head_sector_b <= read_data[12:11];
      head_select <= read_data[24:13];
    end else begin
      head_row <= t3_row;
      head_sector_a <= t3_sector_a;
      head_sector_b <= t3_sector_b;
      head_select <= t3_select;
    end
  end

  // dispatch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid <= 1'b0;
    end else begin
      disp_valid <= dispatch;
    end
  end

  // the dispatch fields load every cycle and count only with disp_valid, because a
  // bypass is known too late for a gate enable
  always_ff @(posedge clk) begin
    disp_row <= head_dispatch ? head_row : t3_row;
    disp_sector_a <= dispatch_sector_a;
    disp_sector_b <= dispatch_sector_b;
    disp_select <= head_dispatch ? head_select : t3_select;
  end

  // bank read credits
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        credit[k] <= CREDIT_BITS'(READ_QUEUE_DEPTH);
      end else begin
        credit[k] <= credit[k] + CREDIT_BITS'(read_credit[k])
                   - CREDIT_BITS'(dispatch && (dispatch_sector_a == 2'(k)))
                   - CREDIT_BITS'(dispatch && (dispatch_sector_b == 2'(k)));
      end
    end
  end

  // slot copies of queued and dispatched quads
  always_ff @(posedge clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (!rst_n) begin
        body_live[i] <= 1'b0;
      end else if (to_body && (write_pointer == 6'(i))) begin
        body_live[i] <= 1'b1;
      end else if (body_pop && (read_pointer == 6'(i))) begin
        body_live[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_head <= 5'd0;
      sent_tail <= 5'd0;
    end else begin
      sent_head <= sent_head + {4'd0, quad_popped && (sent_tail != sent_head)};
      sent_tail <= sent_tail + {4'd0, dispatch};
    end
    for (int i = 0; i < MAX_OUTSTANDING; i++) begin
      if (!rst_n) begin
        sent_live[i] <= 1'b0;
      end else if (dispatch && (sent_tail[3:0] == 4'(i))) begin
        sent_live[i] <= 1'b1;
      end else if (quad_popped && (sent_head[3:0] == 4'(i))) begin
        sent_live[i] <= 1'b0;
      end
    end
  end

  genvar i;
  generate
    for (i = 0; i < FIFO_DEPTH; i++) begin : g_body
      logic       body_clk;
      logic [8:0] body_slot;

      // the free entry at the write pointer takes every cycle's slot, and a push marks it live
      tc_clock_gate u_gate (
        .clk         (clk),
        .enable      ((write_pointer == 6'(i)) && (!body_live[i] || body_pop)),
        .test_enable (test_mode),
        .gated_clk   (body_clk)
      );

      always_ff @(posedge body_clk) begin
        body_slot <= t3_row;
      end

      assign copy_slot[i] = body_slot;
    end

    for (i = 0; i < MAX_OUTSTANDING; i++) begin : g_sent
      logic       sent_clk;
      logic [8:0] sent_slot;

      tc_clock_gate u_gate (
        .clk         (clk),
        .enable      ((sent_tail[3:0] == 4'(i)) && !sent_live[i]),
        .test_enable (test_mode),
        .gated_clk   (sent_clk)
      );

      always_ff @(posedge sent_clk) begin
        sent_slot <= head_dispatch ? head_row : t3_row;
      end

      assign copy_slot[FIFO_DEPTH + 1 + i] = sent_slot;
    end
  endgenerate

  assign copy_live = {sent_live, head_valid, body_live};
  assign copy_slot[FIFO_DEPTH] = head_row;

endmodule
