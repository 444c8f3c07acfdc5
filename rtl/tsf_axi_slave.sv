// AXI4-Lite slave

module tsf_axi_slave (
  input  logic        aclk,
  input  logic        bus_rst_n,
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
  output logic [1:0]  write_count,
  output logic [1:0]  read_count,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic [9:0]  read_address,
  input  logic        core_ready,
  input  logic        core_live,
  input  logic [1:0]  answer_write_count,
  input  logic [1:0]  answer_read_count,
  input  logic        answer_error,
  input  logic [31:0] answer_data
);

  logic address_offered;
  logic data_offered;
  logic read_offered;
  logic address_held;
  logic data_held;
  logic busy;
  logic busy_write;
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
  logic address_held_next;
  logic data_held_next;
  logic busy_next;
  logic address_frozen;
  logic data_frozen;
  logic read_frozen;
  logic response_error;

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
  assign access_write = launch ? write_launch : busy_write;

  // Finish an access once the core has echoed both counts, or at once when the core is in reset
  assign answered = busy & core_ready & (answer_write_count == write_count) & (answer_read_count == read_count);
  assign interrupted = (busy | launch) & ~core_ready;
  assign respond = answered | interrupted;
  assign respond_error = interrupted | answer_error;

  // Offer ready for one cycle to a waiting valid, a whole write before a read
  assign accepting = core_ready & ~busy & ~axi_bvalid & ~axi_rvalid & ~address_offered & ~data_offered & ~read_offered;
  assign offer_address = accepting & axi_awvalid & ~address_held & (data_held | axi_wvalid | ~axi_arvalid);
  assign offer_data = accepting & axi_wvalid & ~data_held & (address_held | axi_awvalid | ~axi_arvalid);
  assign offer_read = accepting & axi_arvalid & ~address_held & ~data_held & ~(axi_awvalid & axi_wvalid);

  // Track the access
  assign address_held_next = ~write_launch & (address_held | address_handshake);
  assign data_held_next = ~write_launch & (data_held | data_handshake);
  assign busy_next = (busy | launch) & ~respond;

  // Keep the bus state in the bus reset, which clears it at once and releases it at one aclk edge
  always_ff @(posedge aclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      address_offered <= 1'b0;
      data_offered <= 1'b0;
      read_offered <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
      busy <= 1'b0;
      busy_write <= 1'b0;
    end else begin
      address_offered <= offer_address;
      data_offered <= offer_data;
      read_offered <= offer_read;
      address_held <= address_held_next;
      data_held <= data_held_next;
      busy <= busy_next;
      if (launch) begin
        busy_write <= write_launch;
      end
    end
  end

  // Register the response at the pins
  always_ff @(posedge aclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
      response_error <= 1'b0;
      axi_rdata <= '0;
    end else begin
      axi_bvalid <= axi_bvalid ? ~axi_bready : respond & access_write;
      axi_rvalid <= axi_rvalid ? ~axi_rready : respond & ~access_write;
      if (respond) begin
        response_error <= respond_error;
        if (!access_write) begin
          axi_rdata <= interrupted ? '0 : answer_data;
        end
      end
    end
  end

  assign axi_bresp = {response_error, 1'b0};
  assign axi_rresp = {response_error, 1'b0};

  // Hand the access to the core through registers that the bus reset does not clear, so that an access
  // accepted before the reset still reaches the core. Each access steps a count of its kind in Gray code,
  // so one flop of the count and each freeze flag below are single flops that sample the bus state, which
  // the reset can clear inside their setup window. Either value each settles to leaves the access whole:
  // the data registers load only from the pins, enabled by the freeze flags' outputs, and a count that
  // steps hands over data that was already frozen or loads at the same edge. Two bits keep an echo from
  // before a bus reset apart from the count of the next access, which a toggle would share.
  always_ff @(posedge aclk) begin
    if (!core_ready) begin
      write_count <= '0;
      read_count <= '0;
    end else begin
      if (write_launch) begin
        write_count <= {write_count[0], ~write_count[1]};
      end
      if (read_handshake) begin
        read_count <= {read_count[0], ~read_count[1]};
      end
    end
  end

  // Freeze each part from the edge that accepts it until the core has answered
  always_ff @(posedge aclk) begin
    address_frozen <= address_held_next | busy_next;
    data_frozen <= data_held_next | busy_next;
    read_frozen <= busy_next;
  end

  // Take each part from the pins while it is not frozen, and clear it in core reset while no part waits
  always_ff @(posedge aclk) begin
    if (!address_frozen) begin
      if (axi_awvalid) begin
        write_address <= axi_awaddr[11:2];
      end else if (!core_ready) begin
        write_address <= '0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (!data_frozen) begin
      if (axi_wvalid) begin
        write_data <= axi_wdata;
        write_strobe <= axi_wstrb;
      end else if (!core_ready) begin
        write_data <= '0;
        write_strobe <= '0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (!read_frozen) begin
      if (axi_arvalid) begin
        read_address <= axi_araddr[11:2];
      end else if (!core_ready) begin
        read_address <= '0;
      end
    end
  end

endmodule
