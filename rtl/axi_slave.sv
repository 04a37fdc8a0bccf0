// AXI4-Lite slave

module axi_slave
  import alu_pkg::*;
(
  input  logic axi_clk,
  input  logic axi_reset,
  input  logic core_block,
  input  logic axi_awvalid,
  output logic axi_awready,
  // Address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic request,
  output logic request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0] request_wstrb,
  input  logic acknowledge,
  input  logic response_error,
  input  logic [31:0] response_rdata
);

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic b_done;
  logic r_done;
  logic aw_full;
  logic w_full;
  logic ar_full;
  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;
  logic [11:2] aw_address;
  logic [11:2] ar_address;
  logic write_ready;
  logic read_ready;
  logic idle;
  logic issue_write;
  logic issue_read;
  logic read_turn;
  logic response;

  // Channel transfers at the pins
  assign aw_take = axi_awready & axi_awvalid;
  assign w_take = axi_wready & axi_wvalid;
  assign ar_take = axi_arready & axi_arvalid;
  assign b_done = axi_bvalid & axi_bready;
  assign r_done = axi_rvalid & axi_rready;

  // Hold each channel until its response has been taken
  assign aw_full_next = (aw_full & ~b_done) | aw_take;
  assign w_full_next = (w_full & ~b_done) | w_take;
  assign ar_full_next = (ar_full & ~r_done) | ar_take;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_address <= axi_awaddr[11:2];
    end
    if (w_take) begin
      request_wdata <= axi_wdata;
      request_wstrb <= axi_wstrb;
    end
    if (ar_take) begin
      ar_address <= axi_araddr[11:2];
    end
  end

  // Ready while the holding register is empty and neither domain is in reset
  always_ff @(posedge axi_clk) begin
    if (axi_reset || core_block) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      axi_awready <= ~aw_full_next;
      axi_wready <= ~w_full_next;
      axi_arready <= ~ar_full_next;
    end
  end

  // Issue one request at a time, a write and a read in turn
  assign write_ready = aw_full & w_full & ~axi_bvalid;
  assign read_ready = ar_full & ~axi_rvalid;
  assign idle = ~request & ~acknowledge;
  assign issue_write = idle & write_ready & (~read_ready | ~read_turn);
  assign issue_read = idle & read_ready & ~issue_write;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      request <= 1'b0;
      request_write <= 1'b0;
      read_turn <= 1'b0;
    end else if (issue_write) begin
      request <= 1'b1;
      request_write <= 1'b1;
      read_turn <= 1'b1;
    end else if (issue_read) begin
      request <= 1'b1;
      request_write <= 1'b0;
      read_turn <= 1'b0;
    end else if (acknowledge) begin
      request <= 1'b0;
    end
  end

  assign request_address = request_write ? aw_address : ar_address;

  // Load the response when the core acknowledges
  assign response = request & acknowledge;

  always_ff @(posedge axi_clk) begin
    if (axi_reset || b_done) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else if (response && request_write) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= response_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset || r_done) begin
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= RESP_OKAY;
    end else if (response && !request_write) begin
      axi_rvalid <= 1'b1;
      axi_rdata <= response_rdata;
      axi_rresp <= response_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule
