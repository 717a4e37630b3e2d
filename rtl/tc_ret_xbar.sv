module tc_ret_xbar
  import tc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             disp_valid,
  input  logic [1:0]       disp_sector_a,
  input  logic [1:0]       disp_sector_b,
  input  logic [11:0]      disp_select,

  input  logic [3:0]       rd_credit,
  input  logic [3:0]       rq_valid,
  input  logic [3:0][255:0] rq_data,
  output logic [3:0]       rq_pop,

  output logic             tex_valid,
  input  logic             tex_ready,
  output logic [511:0]     tex_data,

  output logic             event_pop,
  output logic             empty
);

  localparam int BODY_DEPTH = MAX_OUTSTANDING - 1;
  localparam int POINTER_BITS = $clog2(BODY_DEPTH);
  localparam int COUNT_BITS = $clog2(BODY_DEPTH + 1);

  // local copy of the synchronised reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // bank mask and per pixel one-hot pick {bank, half}, empty for a zero pixel
  function automatic logic [35:0] route(input logic [1:0] sector_a, input logic [1:0] sector_b, input logic [11:0] select);
    logic [3:0] mask;
    logic [31:0] pick;
    logic [1:0] bank;
    mask = (4'b0001 << sector_a) | (4'b0001 << sector_b);
    pick = '0;
    for (int i = 0; i < 4; i++) begin
      bank = select[3*i+1] ? sector_b : sector_a;
      if (!select[3*i+2]) begin
        pick[8*i + 2*int'(bank) + int'(select[3*i])] = 1'b1;
      end
    end
    return {mask, pick};
  endfunction

  // in-order queue behind a head register
  logic [15:0]           body [0:BODY_DEPTH-1];
  logic [POINTER_BITS-1:0] body_read;
  logic [POINTER_BITS-1:0] body_write;
  logic [COUNT_BITS-1:0] body_count;
  logic                  head_valid;
  logic [3:0]            head_mask;
  logic [31:0]           head_pick;
  logic                  pop;
  logic                  head_take;
  logic                  body_load;
  logic                  body_push;
  logic [15:0]           body_head;

  assign head_take = !head_valid | pop;
  assign body_load = head_take & (body_count != '0);
  assign body_push = disp_valid & !(head_take & (body_count == '0));
  assign body_head = body[body_read];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      body_read <= '0;
      body_write <= '0;
      body_count <= '0;
    end else begin
      if (head_take) begin
        head_valid <= body_load | disp_valid;
      end
      if (body_load) begin
        body_read <= body_read == POINTER_BITS'(BODY_DEPTH - 1) ? '0 : body_read + 1'b1;
      end
      if (body_push) begin
        body_write <= body_write == POINTER_BITS'(BODY_DEPTH - 1) ? '0 : body_write + 1'b1;
      end
      body_count <= body_count + COUNT_BITS'(body_push) - COUNT_BITS'(body_load);
    end
  end

  always_ff @(posedge clk) begin
    if (body_push) begin
      body[body_write] <= {disp_select, disp_sector_b, disp_sector_a};
    end
    if (body_load) begin
      {head_mask, head_pick} <= route(body_head[1:0], body_head[3:2], body_head[15:4]);
    end else if (head_take && disp_valid) begin
      {head_mask, head_pick} <= route(disp_sector_a, disp_sector_b, disp_select);
    end
  end

  // sectors held for this unit in each bank's return queue
  // A bank pulses rd_credit in the cycle whose closing edge puts the sector in its return queue,
  // so a non-zero count means that the bank's head is valid. The pop then starts from flops
  // beside this edge, not from rq_valid across the die.
  localparam int HELD_BITS = $clog2(RETURN_QUEUE_DEPTH + 1);

  logic [3:0][HELD_BITS-1:0] held;
  logic [3:0]                present;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held <= '0;
      present <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        held[k] <= held[k] + HELD_BITS'(rd_credit[k]) - HELD_BITS'(rq_pop[k]);
        present[k] <= rd_credit[k] | (held[k] > HELD_BITS'(1)) | (present[k] & !rq_pop[k]);
      end
    end
  end

  // the check starts after three cycles of reset, since the counts and the banks' queues agree
  // only from a common reset and a simulation may start from any state
  bit [1:0] reset_run = 2'd0;
  bit       checking = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_run <= reset_run + {1'b0, reset_run != 2'd3};
      checking <= checking | (reset_run == 2'd2);
    end else if (checking) begin
      for (int k = 0; k < 4; k++) begin
        assert (!rq_pop[k] || rq_valid[k]);
      end
    end
  end

  // pop both sectors once they head their return queues and the buffer has room
  logic first_valid;
  logic second_valid;

  assign pop = head_valid & !second_valid & (&(present | ~head_mask));
  assign rq_pop = {4{pop}} & head_mask;

  // the second entry joins the chunk select as a ninth input, and the
  // picks are masked while it is full, because a pop cannot happen then
  logic [511:0] chunks;
  logic [511:0] second_data;
  logic [31:0]  live_pick;
  logic [1023:0] rq_bits;

  assign rq_bits = rq_data;

  assign live_pick = head_pick & {32{!second_valid}};

  always_comb begin
    chunks = second_data & {512{second_valid}};
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 4; k++) begin
        for (int h = 0; h < 2; h++) begin
          chunks[128*i +: 128] = chunks[128*i +: 128] | ({128{live_pick[8*i+2*k+h]}} & rq_bits[256*k+128*h +: 128]);
        end
      end
    end
  end

  // two-entry output buffer, head drives the port
  logic         fire;
  logic         first_from_chunks;
  logic         first_from_second;
  logic         second_load;
  logic         first_clk;
  logic         second_clk;

  assign fire = first_valid & tex_ready;
  assign first_from_chunks = pop & (!first_valid | fire);
  assign first_from_second = fire & second_valid;
  assign second_load = pop & first_valid & !fire;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_valid <= 1'b0;
      event_pop <= 1'b0;
    end else begin
      second_valid <= second_load | (second_valid & !fire);
      event_pop <= pop;
    end
  end

  // the port closes with the synchroniser output, a cycle ahead of the local copy
  always_ff @(posedge clk) begin
    if (!reset_n || !rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= first_from_chunks | first_from_second | (first_valid & !fire);
    end
  end

  // The gates open on a pop or a waiting second entry, from flops. u*_tex_ready arrives too late
  // for a gate enable, so the output register holds through its own enable, and the second
  // entry, free whenever a pop is possible, takes every popped quad.
  tc_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (pop | second_valid),
    .test_enable (test_mode),
    .gated_clk   (first_clk)
  );

  tc_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (pop & first_valid),
    .test_enable (test_mode),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    if (first_from_chunks | first_from_second) begin
      tex_data <= chunks;
    end
  end

  always_ff @(posedge second_clk) begin
    second_data <= chunks;
  end

  assign tex_valid = first_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      empty <= 1'b1;
    end else begin
      empty <= !head_valid & (body_count == '0) & !first_valid & !second_valid & !event_pop;
    end
  end

endmodule
