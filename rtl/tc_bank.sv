module tc_bank
  import tc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         rd0_valid,
  input  logic [8:0]   rd0_row,
  output logic         rd0_credit,
  input  logic         rd1_valid,
  input  logic [8:0]   rd1_row,
  output logic         rd1_credit,

  input  logic         fill_valid,
  input  logic [8:0]   fill_row,
  input  logic [5:0]   fill_id,
  input  logic [255:0] fill_data,
  output logic         fill_done,
  output logic [5:0]   fill_done_id,

  output logic         rq0_valid,
  output logic [255:0] rq0_data,
  input  logic         rq0_pop,
  output logic         rq1_valid,
  output logic [255:0] rq1_data,
  input  logic         rq1_pop
);

  localparam int FILL_WIDTH = 6 + 9 + 256;

  // scan is stitched after synthesis
  logic unused_scan;

  assign unused_scan = ^{test_mode, scan_en, scan_in};
  assign scan_out = '0;

  // reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // read queues
  logic                                  read_valid0;
  logic [8:0]                            read_row0;
  logic [READ_QUEUE_DEPTH-1:0]           read_entry_valid0;
  logic [READ_QUEUE_DEPTH-1:0][8:0]      read_entry_row0;
  logic                                  read_valid1;
  logic [8:0]                            read_row1;
  logic [READ_QUEUE_DEPTH-1:0]           read_entry_valid1;
  logic [READ_QUEUE_DEPTH-1:0][8:0]      read_entry_row1;
  logic [2:0]                            grant;

  tc_bank_read_queue #(
    .DEPTH(READ_QUEUE_DEPTH)
  ) u_read_queue0 (
    .clk        (clk),
    .reset_n    (reset_n),
    .rd_valid   (rd0_valid),
    .rd_row     (rd0_row),
    .grant      (grant[0]),
    .head_valid (read_valid0),
    .head_row   (read_row0),
    .credit     (rd0_credit),
    .entry_valid(read_entry_valid0),
    .entry_row  (read_entry_row0)
  );

  tc_bank_read_queue #(
    .DEPTH(READ_QUEUE_DEPTH)
  ) u_read_queue1 (
    .clk        (clk),
    .reset_n    (reset_n),
    .rd_valid   (rd1_valid),
    .rd_row     (rd1_row),
    .grant      (grant[1]),
    .head_valid (read_valid1),
    .head_row   (read_row1),
    .credit     (rd1_credit),
    .entry_valid(read_entry_valid1),
    .entry_row  (read_entry_row1)
  );

  // fill queue
  logic                                         write_valid;
  logic [5:0]                                   write_id;
  logic [8:0]                                   write_row;
  logic [255:0]                                 write_data;
  logic [FILL_QUEUE_DEPTH-1:1]                  unused_fill_valid;
  logic [FILL_QUEUE_DEPTH-1:1][FILL_WIDTH-1:0]  unused_fill_entry;

  tc_bank_queue #(
    .WIDTH(FILL_WIDTH),
    .DEPTH(FILL_QUEUE_DEPTH)
  ) u_fill_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (fill_valid),
    .push_data  ({fill_id, fill_row, fill_data}),
    .pop        (grant[2]),
    .entry_valid({unused_fill_valid, write_valid}),
    .entry_data ({unused_fill_entry, write_id, write_row, write_data})
  );

  // return queue room
  // A read needs a free return entry counting the read already in the macros. The pop of this cycle
  // is left out because it arrives too late for arbitration, so a full queue costs one cycle.
  logic [RETURN_QUEUE_DEPTH-1:0] return_valid0;
  logic [RETURN_QUEUE_DEPTH-1:0] return_valid1;
  logic                          in_flight0;
  logic                          in_flight1;
  logic                          room0;
  logic                          room1;

  assign room0 = ~return_valid0[RETURN_QUEUE_DEPTH-1] & ~(in_flight0 & return_valid0[RETURN_QUEUE_DEPTH-2]);
  assign room1 = ~return_valid1[RETURN_QUEUE_DEPTH-1] & ~(in_flight1 & return_valid1[RETURN_QUEUE_DEPTH-2]);

  // arbitration
  tc_bank_arbiter #(
    .REQUESTERS(3)
  ) u_arbiter (
    .clk    (clk),
    .reset_n(reset_n),
    .request({write_valid, read_valid1 & room1, read_valid0 & room0}),
    .grant  (grant)
  );

  // macro access
  logic [8:0]   access_row;
  logic [1:0]   pair_enable;
  logic [127:0] read_half [4];

  assign access_row = ({9{grant[0]}} & read_row0) | ({9{grant[1]}} & read_row1) | ({9{grant[2]}} & write_row);
  assign pair_enable[0] = |grant & ~access_row[8];
  assign pair_enable[1] = |grant & access_row[8];

  tc_sram_256x128 u_sram0 (
    .clk  (clk),
    .ce   (pair_enable[0]),
    .we   (grant[2]),
    .addr (access_row[7:0]),
    .wdata(write_data[127:0]),
    .rdata(read_half[0])
  );

  tc_sram_256x128 u_sram1 (
    .clk  (clk),
    .ce   (pair_enable[0]),
    .we   (grant[2]),
    .addr (access_row[7:0]),
    .wdata(write_data[255:128]),
    .rdata(read_half[1])
  );

  tc_sram_256x128 u_sram2 (
    .clk  (clk),
    .ce   (pair_enable[1]),
    .we   (grant[2]),
    .addr (access_row[7:0]),
    .wdata(write_data[127:0]),
    .rdata(read_half[2])
  );

  tc_sram_256x128 u_sram3 (
    .clk  (clk),
    .ce   (pair_enable[1]),
    .we   (grant[2]),
    .addr (access_row[7:0]),
    .wdata(write_data[255:128]),
    .rdata(read_half[3])
  );

  // reads in the macros
  logic         read_pair;
  logic [255:0] read_sector;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_flight0 <= 1'b0;
      in_flight1 <= 1'b0;
    end else begin
      in_flight0 <= grant[0];
      in_flight1 <= grant[1];
    end
  end

  always_ff @(posedge clk) begin
    read_pair <= access_row[8];
  end

  assign read_sector = read_pair ? {read_half[3], read_half[2]} : {read_half[1], read_half[0]};

  // return queues
  logic [RETURN_QUEUE_DEPTH-1:1][255:0] unused_return_data0;
  logic [RETURN_QUEUE_DEPTH-1:1][255:0] unused_return_data1;

  tc_bank_queue #(
    .WIDTH(256),
    .DEPTH(RETURN_QUEUE_DEPTH)
  ) u_return_queue0 (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (in_flight0),
    .push_data  (read_sector),
    .pop        (rq0_pop),
    .entry_valid(return_valid0),
    .entry_data ({unused_return_data0, rq0_data})
  );

  tc_bank_queue #(
    .WIDTH(256),
    .DEPTH(RETURN_QUEUE_DEPTH)
  ) u_return_queue1 (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (in_flight1),
    .push_data  (read_sector),
    .pop        (rq1_pop),
    .entry_valid(return_valid1),
    .entry_data ({unused_return_data1, rq1_data})
  );

  assign rq0_valid = return_valid0[0];
  assign rq1_valid = return_valid1[0];

  // fill completion
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_done <= 1'b0;
    end else begin
      fill_done <= grant[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_done_id <= '0;
    end else if (grant[2]) begin
      fill_done_id <= write_id;
    end
  end

  // row hazard
  // A fill must never meet a queued read of its row. A younger read of the row is as wrong as an
  // older one, because the line is not complete until this write, so every queued read is compared.
  logic fill_meets_read;

  always_comb begin
    fill_meets_read = 1'b0;
    for (int entry = 0; entry < READ_QUEUE_DEPTH; entry++) begin
      if (read_entry_valid0[entry] && read_entry_row0[entry] == write_row) begin
        fill_meets_read = 1'b1;
      end
      if (read_entry_valid1[entry] && read_entry_row1[entry] == write_row) begin
        fill_meets_read = 1'b1;
      end
    end
  end

  // checks start after three cycles of reset, since a simulation may start from any state
  bit [1:0] reset_run = 2'd0;
  bit       checking = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_run <= reset_run + {1'b0, reset_run != 2'd3};
      checking <= checking | (reset_run == 2'd2);
    end else if (checking && grant[2]) begin
      assert (!fill_meets_read);
    end
  end

endmodule
