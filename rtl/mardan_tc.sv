module mardan_tc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         clk_div_phase,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,

  input  logic         u0_req_valid,
  output logic         u0_req_ready,
  input  logic [127:0] u0_req_data,
  output logic         u0_tex_valid,
  input  logic         u0_tex_ready,
  output logic [511:0] u0_tex_data,

  input  logic         u1_req_valid,
  output logic         u1_req_ready,
  input  logic [127:0] u1_req_data,
  output logic         u1_tex_valid,
  input  logic         u1_tex_ready,
  output logic [511:0] u1_tex_data,

  output logic         l2_miss_valid,
  input  logic         l2_miss_ready,
  output logic [63:0]  l2_miss_data,
  input  logic         l2_fill_valid,
  input  logic [5:0]   l2_fill_id,
  input  logic         l2_fill_beat,
  input  logic [511:0] l2_fill_data,
  output logic         l2_fill_credit,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  // clocks and resets
  logic axi_clk;
  logic core_rst_n;
  logic axi_reset_n;

  tc_clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (clk_div_phase),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

  // Each region of the top registers core_rst_n once, as the partitions do, so the
  // whole design leaves reset in one cycle and every reset tree stays local.
  tc_sync u_core_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_rst_n)
  );

  tc_sync u_axi_reset_sync (
    .clk      (axi_clk),
    .data_in  (axi_rst_n),
    .data_out (axi_reset_n)
  );

  // top scan chains are stitched after synthesis
  assign scan_out[3:0] = 4'd0;

  logic        req0_valid;
  logic        req0_ready;
  logic [28:0] req0_line;
  logic [1:0]  req0_sector_a;
  logic [1:0]  req0_sector_b;
  logic [11:0] req0_select;
  logic        disp0_valid;
  logic [8:0]  disp0_row;
  logic [1:0]  disp0_sector_a;
  logic [1:0]  disp0_sector_b;
  logic [11:0] disp0_select;
  logic [3:0]  disp0_credit;
  logic        event_pop0;
  logic        ctl_miss0;
  logic [3:0]  rd0_valid;
  logic [3:0]  rd0_credit;
  logic [3:0]  rq0_valid;
  logic [3:0][255:0] rq0_data;
  logic [3:0]  rq0_pop;

  logic        req1_valid;
  logic        req1_ready;
  logic [28:0] req1_line;
  logic [1:0]  req1_sector_a;
  logic [1:0]  req1_sector_b;
  logic [11:0] req1_select;
  logic        disp1_valid;
  logic [8:0]  disp1_row;
  logic [1:0]  disp1_sector_a;
  logic [1:0]  disp1_sector_b;
  logic [11:0] disp1_select;
  logic [3:0]  disp1_credit;
  logic        event_pop1;
  logic        ctl_miss1;
  logic [3:0]  rd1_valid;
  logic [3:0]  rd1_credit;
  logic [3:0]  rq1_valid;
  logic [3:0][255:0] rq1_data;
  logic [3:0]  rq1_pop;

  logic        miss_valid;
  logic [28:0] miss_line;
  logic [5:0]  miss_id;
  logic [2:0]  miss_way;
  logic        miss_credit;
  logic        done_valid;
  logic [5:0]  done_id;
  logic        ctl_invalidate;
  logic        ctl_idle;

  logic [3:0]        fill_valid;
  logic [3:0][8:0]   fill_row;
  logic [3:0][5:0]   fill_id;
  logic [3:0][255:0] fill_data;
  logic [3:0]        fill_done;
  logic [3:0][5:0]   fill_done_id;

  logic [1:0] access_event;
  logic [1:0] error_event;
  logic [1:0] edge_empty;
  logic [1:0] edge_drained;
  logic [1:0] return_empty;
  logic       miss_empty;
  logic       fill_empty;
  logic       stop_ports;
  logic       core_ready;

  // tag partition
  tc_tag u_tag (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .req0_valid      (req0_valid),
    .req0_ready      (req0_ready),
    .req0_line       (req0_line),
    .req0_sector_a   (req0_sector_a),
    .req0_sector_b   (req0_sector_b),
    .req0_select     (req0_select),
    .disp0_valid     (disp0_valid),
    .disp0_row       (disp0_row),
    .disp0_sector_a  (disp0_sector_a),
    .disp0_sector_b  (disp0_sector_b),
    .disp0_select    (disp0_select),
    .disp0_credit    (disp0_credit),
    .req1_valid      (req1_valid),
    .req1_ready      (req1_ready),
    .req1_line       (req1_line),
    .req1_sector_a   (req1_sector_a),
    .req1_sector_b   (req1_sector_b),
    .req1_select     (req1_select),
    .disp1_valid     (disp1_valid),
    .disp1_row       (disp1_row),
    .disp1_sector_a  (disp1_sector_a),
    .disp1_sector_b  (disp1_sector_b),
    .disp1_select    (disp1_select),
    .disp1_credit    (disp1_credit),
    .miss_valid      (miss_valid),
    .miss_line       (miss_line),
    .miss_id         (miss_id),
    .miss_way        (miss_way),
    .miss_credit     (miss_credit),
    .done_valid      (done_valid),
    .done_id         (done_id),
    .event_pop0      (event_pop0),
    .event_pop1      (event_pop1),
    .ctl_invalidate  (ctl_invalidate),
    .ctl_idle        (ctl_idle),
    .ctl_miss0       (ctl_miss0),
    .ctl_miss1       (ctl_miss1)
  );

  // bank partitions
  tc_bank u_bank0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .rd0_valid    (rd0_valid[0]),
    .rd0_row      (disp0_row),
    .rd0_credit   (rd0_credit[0]),
    .rd1_valid    (rd1_valid[0]),
    .rd1_row      (disp1_row),
    .rd1_credit   (rd1_credit[0]),
    .fill_valid   (fill_valid[0]),
    .fill_row     (fill_row[0]),
    .fill_id      (fill_id[0]),
    .fill_data    (fill_data[0]),
    .fill_done    (fill_done[0]),
    .fill_done_id (fill_done_id[0]),
    .rq0_valid    (rq0_valid[0]),
    .rq0_data     (rq0_data[0]),
    .rq0_pop      (rq0_pop[0]),
    .rq1_valid    (rq1_valid[0]),
    .rq1_data     (rq1_data[0]),
    .rq1_pop      (rq1_pop[0])
  );

  tc_bank u_bank1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .rd0_valid    (rd0_valid[1]),
    .rd0_row      (disp0_row),
    .rd0_credit   (rd0_credit[1]),
    .rd1_valid    (rd1_valid[1]),
    .rd1_row      (disp1_row),
    .rd1_credit   (rd1_credit[1]),
    .fill_valid   (fill_valid[1]),
    .fill_row     (fill_row[1]),
    .fill_id      (fill_id[1]),
    .fill_data    (fill_data[1]),
    .fill_done    (fill_done[1]),
    .fill_done_id (fill_done_id[1]),
    .rq0_valid    (rq0_valid[1]),
    .rq0_data     (rq0_data[1]),
    .rq0_pop      (rq0_pop[1]),
    .rq1_valid    (rq1_valid[1]),
    .rq1_data     (rq1_data[1]),
    .rq1_pop      (rq1_pop[1])
  );

  tc_bank u_bank2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .rd0_valid    (rd0_valid[2]),
    .rd0_row      (disp0_row),
    .rd0_credit   (rd0_credit[2]),
    .rd1_valid    (rd1_valid[2]),
    .rd1_row      (disp1_row),
    .rd1_credit   (rd1_credit[2]),
    .fill_valid   (fill_valid[2]),
    .fill_row     (fill_row[2]),
    .fill_id      (fill_id[2]),
    .fill_data    (fill_data[2]),
    .fill_done    (fill_done[2]),
    .fill_done_id (fill_done_id[2]),
    .rq0_valid    (rq0_valid[2]),
    .rq0_data     (rq0_data[2]),
    .rq0_pop      (rq0_pop[2]),
    .rq1_valid    (rq1_valid[2]),
    .rq1_data     (rq1_data[2]),
    .rq1_pop      (rq1_pop[2])
  );

  tc_bank u_bank3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20]),
    .rd0_valid    (rd0_valid[3]),
    .rd0_row      (disp0_row),
    .rd0_credit   (rd0_credit[3]),
    .rd1_valid    (rd1_valid[3]),
    .rd1_row      (disp1_row),
    .rd1_credit   (rd1_credit[3]),
    .fill_valid   (fill_valid[3]),
    .fill_row     (fill_row[3]),
    .fill_id      (fill_id[3]),
    .fill_data    (fill_data[3]),
    .fill_done    (fill_done[3]),
    .fill_done_id (fill_done_id[3]),
    .rq0_valid    (rq0_valid[3]),
    .rq0_data     (rq0_data[3]),
    .rq0_pop      (rq0_pop[3]),
    .rq1_valid    (rq1_valid[3]),
    .rq1_data     (rq1_data[3]),
    .rq1_pop      (rq1_pop[3])
  );

  // unit edges and crossbars
  tc_edge u_edge0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .stop         (stop_ports),
    .req_valid    (u0_req_valid),
    .req_ready    (u0_req_ready),
    .req_data     (u0_req_data),
    .tag_valid    (req0_valid),
    .tag_ready    (req0_ready),
    .tag_line     (req0_line),
    .tag_sector_a (req0_sector_a),
    .tag_sector_b (req0_sector_b),
    .tag_select   (req0_select),
    .access_event (access_event[0]),
    .error_event  (error_event[0]),
    .empty        (edge_empty[0]),
    .drained      (edge_drained[0])
  );

  tc_req_xbar u_req_xbar0 (
    .disp_valid    (disp0_valid),
    .disp_sector_a (disp0_sector_a),
    .disp_sector_b (disp0_sector_b),
    .bank_credit   (rd0_credit),
    .rd_valid      (rd0_valid),
    .disp_credit   (disp0_credit)
  );

  tc_ret_xbar u_ret_xbar0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .disp_valid    (disp0_valid),
    .disp_sector_a (disp0_sector_a),
    .disp_sector_b (disp0_sector_b),
    .disp_select   (disp0_select),
    .rd_credit     (rd0_credit),
    .rq_valid      (rq0_valid),
    .rq_data       (rq0_data),
    .rq_pop        (rq0_pop),
    .tex_valid     (u0_tex_valid),
    .tex_ready     (u0_tex_ready),
    .tex_data      (u0_tex_data),
    .event_pop     (event_pop0),
    .empty         (return_empty[0])
  );

  tc_edge u_edge1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .stop         (stop_ports),
    .req_valid    (u1_req_valid),
    .req_ready    (u1_req_ready),
    .req_data     (u1_req_data),
    .tag_valid    (req1_valid),
    .tag_ready    (req1_ready),
    .tag_line     (req1_line),
    .tag_sector_a (req1_sector_a),
    .tag_sector_b (req1_sector_b),
    .tag_select   (req1_select),
    .access_event (access_event[1]),
    .error_event  (error_event[1]),
    .empty        (edge_empty[1]),
    .drained      (edge_drained[1])
  );

  tc_req_xbar u_req_xbar1 (
    .disp_valid    (disp1_valid),
    .disp_sector_a (disp1_sector_a),
    .disp_sector_b (disp1_sector_b),
    .bank_credit   (rd1_credit),
    .rd_valid      (rd1_valid),
    .disp_credit   (disp1_credit)
  );

  tc_ret_xbar u_ret_xbar1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .disp_valid    (disp1_valid),
    .disp_sector_a (disp1_sector_a),
    .disp_sector_b (disp1_sector_b),
    .disp_select   (disp1_select),
    .rd_credit     (rd1_credit),
    .rq_valid      (rq1_valid),
    .rq_data       (rq1_data),
    .rq_pop        (rq1_pop),
    .tex_valid     (u1_tex_valid),
    .tex_ready     (u1_tex_ready),
    .tex_data      (u1_tex_data),
    .event_pop     (event_pop1),
    .empty         (return_empty[1])
  );

  // miss and fill paths
  tc_miss_path u_miss_path (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .miss_valid    (miss_valid),
    .miss_line     (miss_line),
    .miss_id       (miss_id),
    .miss_way      (miss_way),
    .miss_credit   (miss_credit),
    .l2_miss_valid (l2_miss_valid),
    .l2_miss_ready (l2_miss_ready),
    .l2_miss_data  (l2_miss_data),
    .empty         (miss_empty)
  );

  tc_fill_path u_fill_path (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .miss_valid     (miss_valid),
    .miss_id        (miss_id),
    .miss_row       ({miss_line[5:0], miss_way}),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_id     (l2_fill_id),
    .l2_fill_beat   (l2_fill_beat),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_credit (l2_fill_credit),
    .fill_valid     (fill_valid),
    .fill_row       (fill_row),
    .fill_id        (fill_id),
    .fill_data      (fill_data),
    .fill_done      (fill_done),
    .fill_done_id   (fill_done_id),
    .done_valid     (done_valid),
    .done_id        (done_id),
    .empty          (fill_empty)
  );

  // register access
  logic        write_request;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [1:0]  write_response;
  logic        read_request;
  logic [9:0]  read_word;
  logic [31:0] read_data;
  logic [1:0]  read_response;

  tc_axi_slave u_axi_slave (
    .axi_clk        (axi_clk),
    .rst_n          (axi_reset_n),
    .core_ready     (core_ready),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .write_request  (write_request),
    .write_word     (write_word),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .write_response (write_response),
    .read_request   (read_request),
    .read_word      (read_word),
    .read_data      (read_data),
    .read_response  (read_response)
  );

  tc_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .clk_div_phase  (clk_div_phase),
    .write_request  (write_request),
    .write_word     (write_word),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .write_response (write_response),
    .read_request   (read_request),
    .read_word      (read_word),
    .read_data      (read_data),
    .read_response  (read_response),
    .access_event   (access_event),
    .miss_event     ({ctl_miss1, ctl_miss0}),
    .error_event    (error_event),
    .top_empty      ((&edge_empty) & (&return_empty) & miss_empty & fill_empty),
    .ports_drained  (&edge_drained),
    .tag_idle       (ctl_idle),
    .stop_ports     (stop_ports),
    .invalidate     (ctl_invalidate),
    .core_ready     (core_ready)
  );

endmodule
