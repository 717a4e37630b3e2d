module tc_tag_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [28:0] req_line,
  input  logic [1:0]  req_sector_a,
  input  logic [1:0]  req_sector_b,
  input  logic [11:0] req_select,
  input  logic        read_allowed,
  output logic        read_fire,
  output logic [5:0]  read_set,
  output logic [28:0] t2_line,
  output logic        t3_valid,
  output logic [28:0] t3_line,
  output logic [1:0]  t3_sector_a,
  output logic [1:0]  t3_sector_b,
  output logic [11:0] t3_select,
  input  logic        t3_accept,
  input  logic        t3_fail,
  output logic        push,
  output logic        empty
);

  logic [3:0][28:0] entry_line;
  logic [3:0][5:0]  entry_set;
  logic [3:0][1:0]  entry_sector_a;
  logic [3:0][1:0]  entry_sector_b;
  logic [3:0][11:0] entry_select;
  logic [2:0]       head;
  logic [2:0]       read_pointer;
  logic [2:0]       tail;
  logic             t2_valid;
  logic [1:0]       t2_index;
  logic [2:0]       count;

  // occupancy
  assign push = req_valid && req_ready;
  assign count = tail - head;
  assign empty = (count == 3'd0);

  // tag read and stage views
  assign read_fire = (read_pointer != tail) && read_allowed;
  assign read_set = entry_set[read_pointer[1:0]];
  assign t2_line = entry_line[t2_index];
  assign t3_line = entry_line[head[1:0]];
  assign t3_sector_a = entry_sector_a[head[1:0]];
  assign t3_sector_b = entry_sector_b[head[1:0]];
  assign t3_select = entry_select[head[1:0]];

  // entries
  genvar i;
  generate
    for (i = 0; i < 4; i++) begin : g_entry
      logic        entry_clk;
      logic [28:0] line;
      logic [1:0]  sector_a;
      logic [1:0]  sector_b;
      logic [11:0] select;

      // the entry at the tail is free while the port is ready, so it takes the port's fields
      // without waiting for the late valid
      tc_clock_gate u_gate (
        .clk         (clk),
        .enable      (req_ready && (tail[1:0] == 2'(i))),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        line <= req_line;
        sector_a <= req_sector_a;
        sector_b <= req_sector_b;
        select <= req_select;
      end

      assign entry_line[i] = line;
      assign entry_set[i] = line[5:0];
      assign entry_sector_a[i] = sector_a;
      assign entry_sector_b[i] = sector_b;
      assign entry_select[i] = select;
    end
  endgenerate

  always_ff @(posedge clk) begin
    t2_index <= read_pointer[1:0];
  end

  // entries stay until their quad resolves, and a failed quad and the one behind it read their tags again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      read_pointer <= 3'd0;
      tail <= 3'd0;
      t2_valid <= 1'b0;
      t3_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      tail <= tail + {2'b0, push};
      head <= head + {2'b0, t3_accept};
      if (t3_fail) begin
        read_pointer <= head;
        t2_valid <= 1'b0;
        t3_valid <= 1'b0;
      end else begin
        read_pointer <= read_pointer + {2'b0, read_fire};
        t2_valid <= read_fire;
        t3_valid <= t2_valid;
      end
      req_ready <= t3_accept || ((count + {2'b0, push}) != 3'd4);
    end
  end

endmodule
