`timescale 1ns/1ps

module tc_top_axi_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic clk_div_phase = 1'b0;
  logic axi_clk;
  logic core_rst_n;
  logic axi_reset_n;

  always #5 clk = ~clk;

  // the clock controller alternates the phase
  always @(posedge clk) begin
    clk_div_phase <= !clk_div_phase;
  end

  tc_clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (clk_div_phase),
    .test_enable (1'b0),
    .gated_clk   (axi_clk)
  );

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

  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  logic        write_request;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [1:0]  write_response;
  logic        read_request;
  logic [9:0]  read_word;
  logic [31:0] read_data;
  logic [1:0]  read_response;

  logic [1:0] access_event = '0;
  logic [1:0] miss_event = '0;
  logic [1:0] error_event = '0;
  logic       top_empty = 1'b1;
  logic       ports_drained = 1'b1;
  logic       tag_idle = 1'b1;
  logic       stop_ports;
  logic       invalidate;
  logic       core_ready;

  tc_axi_slave u_axi_slave (
    .axi_clk        (axi_clk),
    .rst_n          (axi_reset_n),
    .core_ready     (core_ready),
    .axi_awvalid    (awvalid),
    .axi_awready    (awready),
    .axi_awaddr     (awaddr),
    .axi_wvalid     (wvalid),
    .axi_wready     (wready),
    .axi_wdata      (wdata),
    .axi_wstrb      (wstrb),
    .axi_bvalid     (bvalid),
    .axi_bready     (bready),
    .axi_bresp      (bresp),
    .axi_arvalid    (arvalid),
    .axi_arready    (arready),
    .axi_araddr     (araddr),
    .axi_rvalid     (rvalid),
    .axi_rready     (rready),
    .axi_rdata      (rdata),
    .axi_rresp      (rresp),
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
    .miss_event     (miss_event),
    .error_event    (error_event),
    .top_empty      (top_empty),
    .ports_drained  (ports_drained),
    .tag_idle       (tag_idle),
    .stop_ports     (stop_ports),
    .invalidate     (invalidate),
    .core_ready     (core_ready)
  );

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL: %s", what);
    end
  endtask

  // every write must act in exactly one core cycle
  int write_acts = 0;
  int invalidate_pulses = 0;
  always @(posedge clk) begin
    if (u_regs.write_act) begin
      write_acts++;
    end
    if (invalidate) begin
      invalidate_pulses++;
      checks++;
      if (!tag_idle || !top_empty || !ports_drained) begin
        failures++;
        $display("FAIL: invalidate pulse while the cache is busy");
      end
    end
  end

  // order 0: AW and W together, 1: AW first, 2: W first
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, input int order, output logic [1:0] resp);
    @(posedge axi_clk);
    fork
      begin
        if (order == 2) begin
          repeat (3) @(posedge axi_clk);
        end
        awvalid <= 1'b1;
        awaddr <= addr;
        @(posedge axi_clk);
        while (!awready) begin
          @(posedge axi_clk);
        end
        awvalid <= 1'b0;
      end
      begin
        if (order == 1) begin
          repeat (3) @(posedge axi_clk);
        end
        wvalid <= 1'b1;
        wdata <= data;
        wstrb <= strb;
        @(posedge axi_clk);
        while (!wready) begin
          @(posedge axi_clk);
        end
        wvalid <= 1'b0;
      end
    join
    bready <= 1'b1;
    @(posedge axi_clk);
    while (!bvalid) begin
      @(posedge axi_clk);
    end
    resp = bresp;
    bready <= 1'b0;
  endtask

  // drive only just after an axi_clk edge, so that the slave samples the
  // new values at the next one
  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(posedge axi_clk);
    arvalid <= 1'b1;
    araddr <= addr;
    @(posedge axi_clk);
    while (!arready) begin
      @(posedge axi_clk);
    end
    arvalid <= 1'b0;
    rready <= 1'b1;
    @(posedge axi_clk);
    while (!rvalid) begin
      @(posedge axi_clk);
    end
    data = rdata;
    resp = rresp;
    rready <= 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] resp);
    logic [31:0] got_data;
    logic [1:0] got_resp;
    axi_read(addr, got_data, got_resp);
    check(got_data === data && got_resp === resp, $sformatf("read %h gave %h/%b, expected %h/%b", addr, got_data, got_resp, data, resp));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, input int order, input logic [1:0] resp);
    logic [1:0] got_resp;
    int acts;
    acts = write_acts;
    axi_write(addr, data, strb, order, got_resp);
    repeat (2) @(posedge clk);
    check(got_resp === resp, $sformatf("write %h gave %b, expected %b", addr, got_resp, resp));
    check(write_acts == acts + 1, $sformatf("write %h acted %0d times", addr, write_acts - acts));
  endtask

  // counter c of unit u: 0 access, 1 miss, 2 error
  function automatic logic [11:0] counter_address(input int index, input bit high);
    return 12'h010 + 12'h020 * 12'(index / 3) + 12'h008 * 12'(index % 3) + (high ? 12'h004 : 12'h000);
  endfunction

  task automatic pulse_events(input int index, input int count);
    repeat (count) begin
      @(posedge clk);
      case (index)
        0: access_event[0] <= 1'b1;
        1: miss_event[0] <= 1'b1;
        2: error_event[0] <= 1'b1;
        3: access_event[1] <= 1'b1;
        4: miss_event[1] <= 1'b1;
        default: error_event[1] <= 1'b1;
      endcase
      @(posedge clk);
      access_event <= '0;
      miss_event <= '0;
      error_event <= '0;
    end
    repeat (3) @(posedge clk);
  endtask

  // load a counter directly to reach the upper word in a short run
  logic [47:0] preset_value;

  task preset(input int index, input logic [47:0] value);
    preset_value = value;
    @(negedge clk);
    case (index)
      0: begin
        force u_regs.g_counter[0].u_counter.low = preset_value[23:0];
        force u_regs.g_counter[0].u_counter.high = preset_value[47:24];
        force u_regs.g_counter[0].u_counter.low_full = preset_value[23:0] == 24'hFFFFFF;
        @(negedge clk);
        release u_regs.g_counter[0].u_counter.low;
        release u_regs.g_counter[0].u_counter.high;
        release u_regs.g_counter[0].u_counter.low_full;
      end
      default: begin
        force u_regs.g_counter[4].u_counter.low = preset_value[23:0];
        force u_regs.g_counter[4].u_counter.high = preset_value[47:24];
        force u_regs.g_counter[4].u_counter.low_full = preset_value[23:0] == 24'hFFFFFF;
        @(negedge clk);
        release u_regs.g_counter[4].u_counter.low;
        release u_regs.g_counter[4].u_counter.high;
        release u_regs.g_counter[4].u_counter.low_full;
      end
    endcase
  endtask

  // the counter value must step by exactly one per event, across the carry
  logic [47:0] model_count;
  bit tracking = 1'b0;
  always @(posedge clk) begin
    if (tracking) begin
      checks++;
      if (u_regs.count[47:0] !== model_count) begin
        failures++;
        $display("FAIL: counter %h, expected %h", u_regs.count[47:0], model_count);
      end
      model_count <= model_count + 48'(u_regs.event_seen[0]);
    end
  end

  logic [31:0] value;
  logic [1:0]  resp;
  int pulses;
  int seen_ready;

  initial begin
    repeat (12) @(posedge clk);
    check(awready === 1'b0 && wready === 1'b0 && arready === 1'b0 && bvalid === 1'b0 && rvalid === 1'b0, "handshake signals during reset");
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    repeat (8) @(posedge clk);

    // register map after reset
    expect_read(12'h000, 32'h0, OKAY);
    expect_read(12'h004, 32'h1, OKAY);
    for (int c = 0; c < 6; c++) begin
      expect_read(counter_address(c, 1'b0), 32'h0, OKAY);
      expect_read(counter_address(c, 1'b1), 32'h0, OKAY);
    end
    expect_read(12'h003, 32'h0, OKAY);
    expect_read(12'h008, 32'h0, DECERR);
    expect_read(12'h00C, 32'h0, DECERR);
    expect_read(12'h028, 32'h0, DECERR);
    expect_read(12'h02C, 32'h0, DECERR);
    expect_read(12'h048, 32'h0, DECERR);
    expect_read(12'h100, 32'h0, DECERR);
    expect_read(12'hFFC, 32'h0, DECERR);

    // write responses in every channel order
    expect_write(12'h000, 32'h0, 4'hF, 0, OKAY);
    expect_write(12'h000, 32'h0, 4'hF, 1, OKAY);
    expect_write(12'h000, 32'h0, 4'hF, 2, OKAY);
    expect_write(12'h004, 32'hFFFF_FFFF, 4'hF, 0, SLVERR);
    expect_write(12'h010, 32'hFFFF_FFFF, 4'hF, 1, SLVERR);
    expect_write(12'h044, 32'hFFFF_FFFF, 4'hF, 2, SLVERR);
    expect_write(12'h008, 32'h1, 4'hF, 0, DECERR);
    expect_write(12'h048, 32'h1, 4'hF, 0, DECERR);
    expect_write(12'h800, 32'h1, 4'hF, 0, DECERR);
    expect_read(12'h004, 32'h1, OKAY);
    check(invalidate_pulses == 0 && !stop_ports, "writes to other addresses started an invalidate");

    // counters count their own events
    for (int c = 0; c < 6; c++) begin
      pulse_events(c, c + 3);
    end
    for (int c = 0; c < 6; c++) begin
      expect_read(counter_address(c, 1'b0), 32'(c + 3), OKAY);
      expect_read(counter_address(c, 1'b1), 32'h0, OKAY);
    end

    // CLEAR acts only with byte 0 enabled
    expect_write(12'h000, 32'h2, 4'hE, 0, OKAY);
    expect_read(counter_address(5, 1'b0), 32'd8, OKAY);
    expect_write(12'h000, 32'h2, 4'h1, 0, OKAY);
    expect_read(12'h000, 32'h0, OKAY);
    for (int c = 0; c < 6; c++) begin
      expect_read(counter_address(c, 1'b0), 32'h0, OKAY);
    end

    // the upper word is held by the lower read, per counter
    preset(0, 48'h0001_FFFF_FFF8);
    preset(4, 48'h7654_3210_0000);
    model_count = 48'h0001_FFFF_FFF8;
    tracking = 1'b1;
    expect_read(counter_address(0, 1'b1), 32'h0, OKAY);
    expect_read(counter_address(0, 1'b0), 32'hFFFF_FFF8, OKAY);
    pulse_events(0, 16);
    expect_read(counter_address(4, 1'b0), 32'h3210_0000, OKAY);
    expect_read(counter_address(0, 1'b1), 32'h0001, OKAY);
    expect_read(counter_address(4, 1'b1), 32'h7654, OKAY);
    expect_read(counter_address(0, 1'b0), 32'h0000_0008, OKAY);
    expect_read(counter_address(0, 1'b1), 32'h0002, OKAY);
    tracking = 1'b0;
    preset(0, 48'h0000_00FF_FFF0);
    model_count = 48'h0000_00FF_FFF0;
    tracking = 1'b1;
    pulse_events(0, 40);
    expect_read(counter_address(0, 1'b0), 32'h0100_0018, OKAY);
    tracking = 1'b0;

    // invalidate waits for the cache to be quiet, then pulses once
    top_empty <= 1'b0;
    ports_drained <= 1'b0;
    pulses = invalidate_pulses;
    expect_write(12'h000, 32'h1, 4'h1, 0, OKAY);
    check(stop_ports === 1'b1, "ports not stopped during invalidate");
    expect_read(12'h000, 32'h1, OKAY);
    expect_read(12'h004, 32'h2, OKAY);
    expect_write(12'h000, 32'h1, 4'h1, 2, OKAY);
    repeat (20) @(posedge clk);
    check(invalidate_pulses == pulses, "invalidate pulse before the cache was quiet");
    top_empty <= 1'b1;
    ports_drained <= 1'b1;
    tag_idle <= 1'b0;
    repeat (20) @(posedge clk);
    check(invalidate_pulses == pulses, "invalidate pulse while the tag was busy");
    tag_idle <= 1'b1;
    repeat (20) @(posedge clk);
    check(invalidate_pulses == pulses + 1, $sformatf("%0d invalidate pulses", invalidate_pulses - pulses));
    check(stop_ports === 1'b0, "ports still stopped after invalidate");
    expect_read(12'h000, 32'h0, OKAY);
    expect_read(12'h004, 32'h1, OKAY);

    // core reset alone: an accepted read completes, no new transfer is taken
    pulse_events(3, 5);
    @(posedge axi_clk);
    arvalid <= 1'b1;
    araddr <= 12'h030;
    @(posedge axi_clk);
    while (!arready) begin
      @(posedge axi_clk);
    end
    arvalid <= 1'b0;
    rst_n <= 1'b0;
    repeat (6) @(posedge axi_clk);
    awvalid <= 1'b1;
    awaddr <= 12'h000;
    arvalid <= 1'b1;
    araddr <= 12'h004;
    wvalid <= 1'b1;
    wdata <= 32'h2;
    wstrb <= 4'h1;
    seen_ready = 0;
    repeat (20) begin
      @(posedge axi_clk);
      seen_ready += awready | wready | arready;
    end
    check(seen_ready == 0, "a transfer was accepted during core reset");
    rready <= 1'b1;
    @(posedge axi_clk);
    check(rvalid === 1'b1, "read accepted before core reset got no response");
    @(posedge axi_clk);
    rready <= 1'b0;
    check(rvalid === 1'b0, "two responses for one read");
    rst_n <= 1'b1;
    @(posedge axi_clk);
    fork
      begin
        @(posedge axi_clk);
        while (!awready) begin
          @(posedge axi_clk);
        end
        awvalid <= 1'b0;
      end
      begin
        @(posedge axi_clk);
        while (!wready) begin
          @(posedge axi_clk);
        end
        wvalid <= 1'b0;
      end
      begin
        @(posedge axi_clk);
        while (!arready) begin
          @(posedge axi_clk);
        end
        arvalid <= 1'b0;
      end
    join
    bready <= 1'b1;
    rready <= 1'b1;
    fork
      begin
        @(posedge axi_clk);
        while (!bvalid) begin
          @(posedge axi_clk);
        end
        check(bresp === OKAY, "write after core reset");
        bready <= 1'b0;
      end
      begin
        @(posedge axi_clk);
        while (!rvalid) begin
          @(posedge axi_clk);
        end
        check(rdata === 32'h1 && rresp === OKAY, $sformatf("STATUS after core reset read %h", rdata));
        rready <= 1'b0;
      end
    join
    expect_read(counter_address(3, 1'b0), 32'h0, OKAY);

    // access in the first cycle after core reset ends
    rst_n <= 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    while (!core_ready) begin
      @(posedge clk);
    end
    expect_read(12'h004, 32'h1, OKAY);

    // AXI reset alone: the response is dropped, counting goes on
    pulse_events(1, 2);
    @(posedge axi_clk);
    arvalid <= 1'b1;
    araddr <= 12'h018;
    @(posedge axi_clk);
    while (!arready) begin
      @(posedge axi_clk);
    end
    arvalid <= 1'b0;
    repeat (3) @(posedge axi_clk);
    axi_rst_n <= 1'b0;
    pulse_events(1, 3);
    repeat (3) @(posedge axi_clk);
    check(awready === 1'b0 && wready === 1'b0 && arready === 1'b0 && rvalid === 1'b0 && bvalid === 1'b0, "handshake signals during AXI reset");
    axi_rst_n <= 1'b1;
    @(posedge axi_clk);
    while (!axi_reset_n) begin
      @(posedge axi_clk);
    end
    rready <= 1'b1;
    repeat (4) @(posedge axi_clk);
    check(rvalid === 1'b0, "response survived the AXI reset");
    rready <= 1'b0;
    expect_read(counter_address(1, 1'b0), 32'd5, OKAY);

    $display("axi bench: %0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
