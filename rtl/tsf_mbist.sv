// Memory BIST engine

module tsf_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        core_ready,
  input  logic        bist_request,
  output logic        bist_ack,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_pass,
  output logic [11:0] bist_fail,
  output logic        bist_en,
  output logic        bist_a_men,
  output logic        bist_a_wen,
  output logic [7:0]  bist_a_addr,
  output logic        bist_a_data,
  output logic        bist_b_men,
  output logic        bist_b_ren,
  output logic [7:0]  bist_b_addr,
  output logic        bist_func,
  output logic        bist_w_valid,
  output logic [6:0]  bist_w_addr,
  output logic [7:0]  bist_w_byte,
  output logic        bist_r_valid,
  output logic [6:0]  bist_r_addr,
  output logic        cmp_clear,
  output logic        expect_valid,
  output logic [7:0]  expect_byte,
  input  logic [11:0] cmp_fail,
  input  logic [11:0] diag_fail,
  input  logic [11:0][4:0] diag_bit,
  output logic [31:0] bist_diag,
  output logic [31:0] bist_diag_record,
  output logic        write_hold,
  output logic        traffic_hold,
  input  logic        frame_boundary,
  input  logic        frame_wrap,
  input  logic        write_page
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENTER,
    MARCH,
    LEAVE,
    SWITCH,
    FUNCTIONAL,
    FINISH
  } phase_t;

  // Cycles for the traffic pipeline to empty, and for the last compare to land
  localparam logic [7:0] DRAIN_LAST  = 8'd7;
  localparam logic [7:0] FINISH_LAST = 8'd5;

  logic       request_seen;
  logic       fresh;
  logic       take;
  logic       start;
  logic       finish;
  phase_t     phase;
  phase_t     phase_next;
  logic [2:0] element;
  logic [2:0] element_next;
  logic       step;
  logic       step_next;
  logic [7:0] address;
  logic [7:0] address_next;
  logic       march_down;
  logic       march_two_ops;
  logic       march_last_address;
  logic       march_write_next;
  logic       march_read_next;
  logic       function_write_next;
  logic       function_read_next;
  logic [7:0] pattern_next;
  logic       march_write;
  logic       march_read;
  logic [7:0] pattern;
  logic       function_expect_valid;
  logic [7:0] function_expect_byte;
  logic       function_tag_half;
  logic [6:0] function_tag_address;
  logic [2:0] expect_tag_step;
  logic [7:0] expect_tag_address;
  logic [2:0] compare_tag_step;
  logic [7:0] compare_tag_address;
  logic [2:0] fail_tag_step;
  logic [7:0] fail_tag_address;
  logic       frame_clean;
  logic [1:0] page_whole;
  logic [1:0] page_whole_next;
  logic       recorded;
  logic [3:0] fail_macro;
  logic [2:0] fail_step;
  logic [7:0] fail_address;
  logic [4:0] fail_bit;
  logic [7:0] fail_count;
  logic [3:0] idle_tail;
  logic       engine_open;
  logic       engine_clk;

  // Synchronize the TAP request, kept through core reset so that a stale request is seen
  tsf_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (bist_request),
    .q     (request_seen)
  );

  // Acknowledge every request level while the core is ready
  always_ff @(posedge clk) begin
    bist_ack <= core_ready & request_seen;
  end

  assign take = core_ready & request_seen & ~bist_ack;

  // Run only for a request raised after the core left reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else if (!request_seen) begin
      fresh <= 1'b1;
    end
  end

  assign start = take & fresh & (phase == IDLE);
  assign finish = (phase == FINISH) & (address == FINISH_LAST);

  // Keep the engine clocked through a run and four cycles after it.
  // The tail lets the address, pattern and tag registers settle to their idle values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_tail <= '0;
      engine_open <= 1'b0;
    end else begin
      idle_tail <= {idle_tail[2:0], phase != IDLE};
      engine_open <= (phase_next != IDLE) | (phase != IDLE) | (|idle_tail[2:0]);
    end
  end

  // Open the engine clock on a request too, because a run starts in the cycle that sees it
  tsf_clock_gate engine_gate (
    .clk         (clk),
    .enable      (request_seen | engine_open),
    .test_enable (test_enable),
    .gated_clk   (engine_clk)
  );

  // March C- elements 0 to 5 are w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and r0
  assign march_down = (element == 3'd3) | (element == 3'd4);
  assign march_two_ops = (element != 3'd0) & (element != 3'd5);
  assign march_last_address = march_down ? (address == 8'h00) : (address == 8'hFF);

  // Step through phases, elements and addresses
  always_comb begin
    phase_next = phase;
    element_next = element;
    step_next = 1'b0;
    address_next = address + 1'b1;
    case (phase)
      IDLE: begin
        address_next = '0;
        if (start) begin
          phase_next = DRAIN;
        end
      end
      DRAIN: begin
        if (address == DRAIN_LAST) begin
          phase_next = ENTER;
        end
      end
      ENTER: begin
        phase_next = MARCH;
        element_next = '0;
        address_next = '0;
      end
      MARCH: begin
        if (march_two_ops & ~step) begin
          step_next = 1'b1;
          address_next = address;
        end else if (march_last_address) begin
          element_next = element + 1'b1;
          address_next = ((element == 3'd2) | (element == 3'd3)) ? 8'hFF : 8'h00;
          if (element == 3'd5) begin
            phase_next = LEAVE;
          end
        end else if (march_down) begin
          address_next = address - 1'b1;
        end
      end
      LEAVE: begin
        phase_next = SWITCH;
      end
      SWITCH: begin
        phase_next = FUNCTIONAL;
        element_next = '0;
        address_next = '0;
      end
      FUNCTIONAL: begin
        if (address == 8'd127) begin
          element_next = element + 1'b1;
          address_next = '0;
          if (element == 3'd3) begin
            phase_next = FINISH;
          end
        end
      end
      FINISH: begin
        if (finish) begin
          phase_next = IDLE;
        end
      end
    endcase
  end

  // Choose the operation of the next cycle
  assign march_write_next = (phase_next == MARCH) & ((element_next == 3'd0) | step_next);
  assign march_read_next = (phase_next == MARCH) & (element_next != 3'd0) & ~step_next;
  assign function_write_next = (phase_next == FUNCTIONAL) & ~element_next[0];
  assign function_read_next = (phase_next == FUNCTIONAL) & element_next[0];

  // Set the March background, or the address byte or its complement in the functional pass
  always_comb begin
    if (phase_next == MARCH) begin
      pattern_next = {8{march_write_next ~^ element_next[0]}};
    end else begin
      pattern_next = {1'b0, address_next[6:0]} ^ {8{element_next[1]}};
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      element <= '0;
      step <= 1'b0;
      address <= '0;
    end else begin
      phase <= phase_next;
      element <= element_next;
      step <= step_next;
      address <= address_next;
    end
  end

  // Keep the functional pass select on the free clock, because it steers every read address register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_func <= 1'b0;
    end else begin
      bist_func <= (phase_next == SWITCH) | (phase_next == FUNCTIONAL) | (phase_next == FINISH);
    end
  end

  // Register every macro-side output
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      march_write <= 1'b0;
      march_read <= 1'b0;
      bist_w_valid <= 1'b0;
      bist_r_valid <= 1'b0;
      pattern <= '0;
      cmp_clear <= 1'b0;
    end else begin
      bist_en <= (phase_next == ENTER) | (phase_next == MARCH) | (phase_next == LEAVE);
      march_write <= march_write_next;
      march_read <= march_read_next;
      bist_w_valid <= function_write_next;
      bist_r_valid <= function_read_next;
      pattern <= pattern_next;
      cmp_clear <= start;
    end
  end

  assign bist_a_men = march_write;
  assign bist_a_wen = march_write;
  assign bist_a_addr = address;
  assign bist_a_data = pattern[0];
  assign bist_b_men = march_read;
  assign bist_b_ren = march_read;
  assign bist_b_addr = address;
  assign bist_w_addr = address[6:0];
  assign bist_w_byte = pattern;
  assign bist_r_addr = address[6:0];

  // Delay the expected word by one edge after a BIST port read and by two after a functional read;
  // each comparator adds the last edge beside its macro
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      function_expect_valid <= 1'b0;
      function_expect_byte <= '0;
      expect_valid <= 1'b0;
      expect_byte <= '0;
    end else begin
      function_expect_valid <= bist_r_valid;
      function_expect_byte <= pattern;
      expect_valid <= function_expect_valid | march_read;
      expect_byte <= function_expect_valid ? function_expect_byte : pattern;
    end
  end

  // Delay the step and word address of each read like the expected word, then by two more edges
  // to meet the registered result of the comparators
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      function_tag_half <= 1'b0;
      function_tag_address <= '0;
      expect_tag_step <= '0;
      expect_tag_address <= '0;
      compare_tag_step <= '0;
      compare_tag_address <= '0;
      fail_tag_step <= '0;
      fail_tag_address <= '0;
    end else begin
      function_tag_half <= element[1];
      function_tag_address <= address[6:0];
      expect_tag_step <= function_expect_valid ? {2'b11, function_tag_half} : element;
      expect_tag_address <= function_expect_valid ? {1'b0, function_tag_address} : address;
      compare_tag_step <= expect_tag_step;
      compare_tag_address <= expect_tag_address;
      fail_tag_step <= compare_tag_step;
      fail_tag_address <= compare_tag_address;
    end
  end

  // Record the first failing compare of the run and count them all
  tsf_mbist_diag diag (
    .clk          (engine_clk),
    .clear        (start),
    .diag_fail    (diag_fail),
    .diag_bit     (diag_bit),
    .tag_step     (fail_tag_step),
    .tag_address  (fail_tag_address),
    .recorded     (recorded),
    .fail_macro   (fail_macro),
    .fail_step    (fail_step),
    .fail_address (fail_address),
    .fail_bit     (fail_bit),
    .fail_count   (fail_count)
  );

  // Publish the record with done only, so that it reads 0 during a run without a second copy
  assign bist_diag_record = {recorded, 3'b000, fail_macro, fail_step, fail_bit, fail_address, fail_count};
  assign bist_diag = bist_done ? bist_diag_record : '0;

  // Note at each frame boundary after the run which pages a whole frame begun after the run has written.
  // A boundary that a wrap reaches closes a whole frame, slot 0 to SLOTS - 1, whose page is still the write
  // page; a frame that a restart cuts short may leave words of the run in its page.
  assign page_whole_next = page_whole | ({2{frame_wrap & frame_clean}} & {write_page, ~write_page});

  // Hold ingress writes for the run, and egress traffic until both pages have been written whole after it,
  // so that no page read after the hold, at any later reference, holds a word of the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_hold <= 1'b0;
      traffic_hold <= 1'b0;
      frame_clean <= 1'b0;
      page_whole <= '0;
    end else if (start) begin
      write_hold <= 1'b1;
      traffic_hold <= 1'b1;
      frame_clean <= 1'b0;
      page_whole <= '0;
    end else begin
      if (finish) begin
        write_hold <= 1'b0;
      end
      if ((phase == IDLE) & traffic_hold & frame_boundary) begin
        frame_clean <= 1'b1;
        page_whole <= page_whole_next;
        traffic_hold <= ~&page_whole_next;
      end
    end
  end

  // Publish done with the engine's clear. A core reset inside the setup window of the edge that ends a
  // run can leave the result bits mixed, and done then clears with the engine, so no mixed result is shown
  // as done. The result bits keep the last run through a core reset, so that the TAP, which sees done two
  // tck edges late, copies a whole result; the register file reads them only with done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
    end else if (!core_ready | start) begin
      bist_done <= 1'b0;
    end else if (finish) begin
      bist_done <= 1'b1;
    end
  end

  // Publish the result
  always_ff @(posedge clk) begin
    if (!core_ready) begin
      bist_busy <= 1'b0;
    end else if (start) begin
      bist_busy <= 1'b1;
      bist_pass <= 1'b0;
      bist_fail <= '0;
    end else if (finish) begin
      bist_busy <= 1'b0;
      bist_pass <= ~|cmp_fail;
      bist_fail <= cmp_fail;
    end
  end

endmodule
