module tc_axi_slave (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        core_ready,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        write_request,
  output logic [9:0]  write_word,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic [1:0]  write_response,
  output logic        read_request,
  output logic [9:0]  read_word,
  input  logic [31:0] read_data,
  input  logic [1:0]  read_response
);

  logic address_held;
  logic data_held;
  logic read_held;
  logic aw_fire;
  logic w_fire;
  logic ar_fire;
  logic address_next;
  logic data_next;
  logic bvalid_next;
  logic read_next;
  logic rvalid_next;

  assign aw_fire = axi_awvalid & axi_awready;
  assign w_fire = axi_wvalid & axi_wready;
  assign ar_fire = axi_arvalid & axi_arready;

  // every axi_clk edge closes a core cycle with clk_div_phase high, in which
  // the core domain has acted on the request, so each request lasts one edge
  assign write_request = address_held & data_held & rst_n;
  assign read_request = read_held & rst_n;

  assign address_next = (address_held & !write_request) | aw_fire;
  assign data_next = (data_held & !write_request) | w_fire;
  assign bvalid_next = write_request | (axi_bvalid & !axi_bready);
  assign read_next = ar_fire;
  assign rvalid_next = read_request | (axi_rvalid & !axi_rready);

  // write channels
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= 2'b00;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      address_held <= address_next;
      data_held <= data_next;
      axi_bvalid <= bvalid_next;
      if (write_request) begin
        axi_bresp <= write_response;
      end
      axi_awready <= core_ready & !address_next & !bvalid_next;
      axi_wready <= core_ready & !data_next & !bvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_fire) begin
      write_word <= axi_awaddr[11:2];
    end
    if (w_fire) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  // read channels
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      read_held <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= 2'b00;
      axi_arready <= 1'b0;
    end else begin
      read_held <= read_next;
      axi_rvalid <= rvalid_next;
      if (read_request) begin
        axi_rresp <= read_response;
      end
      axi_arready <= core_ready & !read_next & !rvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_fire) begin
      read_word <= axi_araddr[11:2];
    end
    if (read_request) begin
      axi_rdata <= read_data;
    end
  end

endmodule
