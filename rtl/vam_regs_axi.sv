module vam_regs_axi (
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        axi_ready_hold,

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

  output logic        request_toggle,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        answer_toggle,
  input  logic [1:0]  answer_response,
  input  logic [31:0] answer_data
);

  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic [11:0] write_address;
  logic [11:0] read_address;
  logic        write_sent;
  logic        read_sent;
  logic        answer_seen;
  logic        outstanding;
  logic        send_write;
  logic        send_read;
  logic        answered;
  logic        write_take;
  logic        data_take;
  logic        read_take;
  logic        write_done;
  logic        read_done;
  logic        write_response;
  logic        read_response;

  // each channel takes one transfer and reopens when its response has gone
  assign axi_awready = ~write_address_held & ~axi_ready_hold;
  assign axi_wready = ~write_data_held & ~axi_ready_hold;
  assign axi_arready = ~read_address_held & ~axi_ready_hold;

  assign write_take = axi_awvalid & axi_awready;
  assign data_take = axi_wvalid & axi_wready;
  assign read_take = axi_arvalid & axi_arready;
  // the response valids are low, and no response transfers, from the edge that first samples
  // axi_rst_n low, as the readys are
  assign axi_bvalid = write_response & ~axi_ready_hold;
  assign axi_rvalid = read_response & ~axi_ready_hold;
  assign write_done = axi_bvalid & axi_bready;
  assign read_done = axi_rvalid & axi_rready;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
    end else begin
      write_address_held <= (write_address_held & ~write_done) | write_take;
      write_data_held <= (write_data_held & ~write_done) | data_take;
      read_address_held <= (read_address_held & ~read_done) | read_take;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (write_take) begin
      write_address <= axi_awaddr;
    end
    if (data_take) begin
      request_data <= axi_wdata;
      request_strobe <= axi_wstrb;
    end
    if (read_take) begin
      read_address <= axi_araddr;
    end
  end

  // one access at a time to clk, a write first when both wait
  assign outstanding = request_toggle != answer_seen;
  assign send_write = ~outstanding & write_address_held & write_data_held & ~write_sent;
  assign send_read = ~outstanding & read_address_held & ~read_sent & ~send_write;
  assign answered = answer_toggle != answer_seen;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      answer_seen <= 1'b0;
      write_sent <= 1'b0;
      read_sent <= 1'b0;
    end else begin
      if (send_write | send_read) begin
        request_toggle <= ~request_toggle;
        request_write <= send_write;
      end
      if (answered) begin
        answer_seen <= answer_toggle;
      end
      write_sent <= (write_sent & ~write_done) | send_write;
      read_sent <= (read_sent & ~read_done) | send_read;
    end
  end

  // the address held for the clk side while the access is outstanding
  assign request_address = request_write ? write_address : read_address;

  // responses
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_response <= 1'b0;
      read_response <= 1'b0;
    end else begin
      write_response <= (write_response & ~write_done) | (answered & request_write);
      read_response <= (read_response & ~read_done) | (answered & ~request_write);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (answered & request_write) begin
      axi_bresp <= answer_response;
    end
    if (answered & ~request_write) begin
      axi_rresp <= answer_response;
      axi_rdata <= answer_data;
    end
  end

endmodule
