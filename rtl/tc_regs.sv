module tc_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_div_phase,

  input  logic        write_request,
  input  logic [9:0]  write_word,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic [1:0]  write_response,
  input  logic        read_request,
  input  logic [9:0]  read_word,
  output logic [31:0] read_data,
  output logic [1:0]  read_response,

  input  logic [1:0]  access_event,
  input  logic [1:0]  miss_event,
  input  logic [1:0]  error_event,

  input  logic        top_empty,
  input  logic        ports_drained,
  input  logic        tag_idle,
  output logic        stop_ports,
  output logic        invalidate,
  output logic        core_ready
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // local copy of the synchronised reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // the AXI4-Lite channels close with the synchroniser output and open with the local copy
  assign core_ready = reset_n & rst_n;

  // requests act in the core cycle that ends on an axi_clk edge
  logic write_act;
  logic read_act;

  assign write_act = write_request & clk_div_phase;
  assign read_act = read_request & clk_div_phase;

  // address decode, counter c of unit u at 0x010 + 0x20 u + 8 c
  logic       write_ctrl;
  logic       write_read_only;
  logic       read_ctrl;
  logic       read_status;
  logic [5:0] read_low;
  logic [5:0] read_high;

  function automatic logic [11:0] counter_word(input int counter);
    return 12'h010 + 12'h020 * 12'(counter / 3) + 12'h008 * 12'(counter % 3);
  endfunction

  always_comb begin
    write_read_only = {write_word, 2'b00} == 12'h004;
    for (int c = 0; c < 6; c++) begin
      read_low[c] = {read_word, 2'b00} == counter_word(c);
      read_high[c] = {read_word, 2'b00} == counter_word(c) + 12'h004;
      write_read_only = write_read_only | ({write_word, 2'b00} == counter_word(c)) | ({write_word, 2'b00} == counter_word(c) + 12'h004);
    end
  end

  assign write_ctrl = write_word == 10'd0;
  assign read_ctrl = read_word == 10'd0;
  assign read_status = read_word == 10'd1;

  always_comb begin
    if (write_ctrl) begin
      write_response = OKAY;
    end else if (write_read_only) begin
      write_response = SLVERR;
    end else begin
      write_response = DECERR;
    end
    if (read_ctrl || read_status || (|read_low) || (|read_high)) begin
      read_response = OKAY;
    end else begin
      read_response = DECERR;
    end
  end

  // control writes, byte 0 only
  logic start_invalidate;
  logic clear_counters;

  assign start_invalidate = write_act & write_ctrl & write_strobe[0] & write_data[0];
  assign clear_counters = write_act & write_ctrl & write_strobe[0] & write_data[1];

  // counters, events registered on arrival
  logic [5:0]       event_seen;
  logic [287:0]     count;
  logic [5:0][15:0] held_high;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_seen <= '0;
    end else begin
      event_seen <= {error_event[1], miss_event[1], access_event[1], error_event[0], miss_event[0], access_event[0]};
    end
  end

  for (genvar c = 0; c < 6; c++) begin : g_counter
    tc_counter48 u_counter (
      .clk       (clk),
      .rst_n     (reset_n),
      .clear     (clear_counters),
      .increment (event_seen[c]),
      .count     (count[48*c +: 48])
    );
  end

  // a low word read captures the high word for the next read
  always_ff @(posedge clk) begin
    for (int c = 0; c < 6; c++) begin
      if (!reset_n) begin
        held_high[c] <= '0;
      end else if (read_act && read_low[c]) begin
        held_high[c] <= count[48*c+32 +: 16];
      end
    end
  end

  // invalidate sequencer
  logic       busy;
  logic [1:0] busy_cycles;
  logic quiet;
  logic top_quiet;
  logic top_idle;
  logic tag_quiet;
  logic cache_idle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      busy_cycles <= '0;
      invalidate <= 1'b0;
      top_quiet <= 1'b0;
      top_idle <= 1'b0;
      tag_quiet <= 1'b0;
    end else begin
      if (invalidate) begin
        busy <= 1'b0;
      end else if (start_invalidate) begin
        busy <= 1'b1;
      end
      if (!busy) begin
        busy_cycles <= '0;
      end else if (busy_cycles != 2'd3) begin
        busy_cycles <= busy_cycles + 2'd1;
      end
      invalidate <= busy & (busy_cycles == 2'd3) & quiet & !invalidate;
      top_quiet <= top_empty & ports_drained;
      top_idle <= top_empty;
      tag_quiet <= tag_idle;
    end
  end

  // The top's idle terms are registered where they are made and combined here in a
  // second register, so tag_idle is registered once more to describe the same cycle.
  // quiet thus describes the cache two cycles back, and the ports close one cycle after
  // busy rises. A request is acted on only from busy's fourth cycle, when quiet describes
  // a cycle in which its own stop held the ports shut, never one in which a previous
  // invalidate had left the cache empty with the ports shut.
  assign quiet = top_quiet & tag_quiet;
  assign cache_idle = top_idle & tag_quiet;
  assign stop_ports = busy;

  // read data
  always_comb begin
    read_data = {30'd0, read_status & busy, (read_ctrl & busy) | (read_status & cache_idle)};
    for (int c = 0; c < 6; c++) begin
      read_data = read_data | ({32{read_low[c]}} & count[48*c +: 32]) | ({32{read_high[c]}} & {16'd0, held_high[c]});
    end
  end

endmodule
