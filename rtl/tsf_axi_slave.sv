// AXI4-Lite slave

module tsf_axi_slave (
  input  logic        aclk,
  // verilator lint_off SYNCASYNCNET
  input  logic        aresetn,
  // verilator lint_on SYNCASYNCNET
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        bus_ready,
  output logic        request_toggle,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        core_ready,
  input  logic        core_live,
  input  logic        answer_toggle,
  input  logic        answer_error,
  input  logic [31:0] answer_data
);

  logic bus_live;
  logic address_offered;
  logic data_offered;
  logic read_offered;
  logic address_held;
  logic data_held;
  logic busy;
  logic address_handshake;
  logic data_handshake;
  logic read_handshake;
  logic write_launch;
  logic launch;
  logic access_write;
  logic answered;
  logic interrupted;
  logic respond;
  logic respond_error;
  logic accepting;
  logic offer_address;
  logic offer_data;
  logic offer_read;
  logic response_error;

  // Synchronize the bus reset for the hand-off registers
  tsf_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) bus_reset_sync (
    .clk   (aclk),
    .rst_n (1'b1),
    .d     (aresetn),
    .q     (bus_ready)
  );

  // Hold the ready outputs low while the core is in reset, as seen through core_live at aclk edges
  assign axi_awready = address_offered & core_live;
  assign axi_wready = data_offered & core_live;
  assign axi_arready = read_offered & core_live;

  // Decode handshakes
  assign address_handshake = axi_awvalid & axi_awready;
  assign data_handshake = axi_wvalid & axi_wready;
  assign read_handshake = axi_arvalid & axi_arready;
  assign write_launch = (address_handshake | address_held) & (data_handshake | data_held) & (address_handshake | data_handshake);
  assign launch = write_launch | read_handshake;
  assign access_write = launch ? write_launch : request_write;

  // Finish an access on its answer, or at once when the core is in reset
  assign answered = busy & core_ready & (answer_toggle == request_toggle);
  assign interrupted = (busy | launch) & ~core_ready;
  assign respond = answered | interrupted;
  assign respond_error = interrupted | answer_error;

  // Offer ready for one cycle to a waiting valid, a whole write before a read
  assign accepting = bus_live & core_ready & ~busy & ~axi_bvalid & ~axi_rvalid & ~address_offered & ~data_offered & ~read_offered;
  assign offer_address = accepting & axi_awvalid & ~address_held & (data_held | axi_wvalid | ~axi_arvalid);
  assign offer_data = accepting & axi_wvalid & ~data_held & (address_held | axi_awvalid | ~axi_arvalid);
  assign offer_read = accepting & axi_arvalid & ~address_held & ~data_held & ~(axi_awvalid & axi_wvalid);

  // Drive the handshake outputs, cleared by the bus reset pin itself. bus_live rises at the first
  // edge after release, so the first ready leaves one edge before the hand-off clear ends and the
  // first access is taken at the third edge. This relies on aresetn rising in step with aclk.
  // bus_live also blocks a response at the first edge after a short pulse, where bus_ready has
  // not yet seen the reset and an answer of the dropped access may arrive.
  always_ff @(posedge aclk or negedge aresetn) begin
    if (!aresetn) begin
      bus_live <= 1'b0;
      address_offered <= 1'b0;
      data_offered <= 1'b0;
      read_offered <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      bus_live <= 1'b1;
      address_offered <= offer_address;
      data_offered <= offer_data;
      read_offered <= offer_read;
      axi_bvalid <= bus_live & bus_ready & (axi_bvalid ? ~axi_bready : respond & access_write);
      axi_rvalid <= bus_live & bus_ready & (axi_rvalid ? ~axi_rready : respond & ~access_write);
    end
  end

  // Collect the two halves of a write
  always_ff @(posedge aclk) begin
    if (!bus_ready) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else if (write_launch) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      address_held <= address_held | address_handshake;
      data_held <= data_held | data_handshake;
    end
  end

  // Hold the access for the core and toggle the request once it is whole
  always_ff @(posedge aclk) begin
    if (!bus_ready) begin
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      request_strobe <= '0;
    end else begin
      if (address_handshake) begin
        request_write <= 1'b1;
        request_address <= axi_awaddr[11:2];
      end else if (read_handshake) begin
        request_write <= 1'b0;
        request_address <= axi_araddr[11:2];
      end
      if (data_handshake) begin
        request_data <= axi_wdata;
        request_strobe <= axi_wstrb;
      end
    end
  end

  // Clear the request toggle whenever the core side clears its copy
  always_ff @(posedge aclk) begin
    if (!bus_ready | !core_ready) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= ~request_toggle;
    end
  end

  // Wait for the answer
  always_ff @(posedge aclk) begin
    if (!bus_ready) begin
      busy <= 1'b0;
    end else begin
      busy <= (busy | launch) & ~respond;
    end
  end

  // Register the response at the pins
  always_ff @(posedge aclk) begin
    if (!bus_ready) begin
      response_error <= 1'b0;
      axi_rdata <= '0;
    end else if (respond) begin
      response_error <= respond_error;
      if (!access_write) begin
        axi_rdata <= interrupted ? '0 : answer_data;
      end
    end
  end

  assign axi_bresp = {response_error, 1'b0};
  assign axi_rresp = {response_error, 1'b0};

endmodule
