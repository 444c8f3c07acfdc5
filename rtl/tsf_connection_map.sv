// Connection map of one egress port

module tsf_connection_map #(
  parameter  int SLOTS      = 64,
  parameter  int EGRESS     = 0,
  localparam int SLOT_BITS  = $clog2(SLOTS),
  localparam int ENTRY_BITS = 5 + SLOT_BITS,
  localparam int GROUPS     = (SLOTS + 15) / 16,
  localparam int GROUP_BITS = SLOT_BITS - 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  map_wr,
  input  logic [1:0]            map_wr_egress,
  input  logic [SLOT_BITS-1:0]  map_wr_slot,
  input  logic [ENTRY_BITS-1:0] map_wr_entry,
  input  logic [2:0]            map_wr_lanes,
  input  logic [SLOT_BITS-1:0]  map_rd_slot,
  input  logic                  map_rd_active,
  output logic [ENTRY_BITS-1:0] map_rd_entry,
  input  logic                  map_copy,
  input  logic                  traffic_hold,
  input  logic [SLOT_BITS-1:0]  lookup_index_next,
  output logic                  lookup_equipped,
  output logic [3:0]            lookup_port,
  output logic [SLOT_BITS-1:0]  lookup_slot,
  output logic                  lookup_first
);

  localparam logic [ENTRY_BITS-1:0] UNEQUIPPED = {1'b1, {(ENTRY_BITS-1){1'b0}}};
  localparam logic [SLOT_BITS:0]    SLOT_LIMIT = (SLOT_BITS+1)'(SLOTS);

  logic [SLOTS-1:0][ENTRY_BITS-1:0]   shadow;
  logic [SLOTS-1:0][ENTRY_BITS-1:0]   active;
  logic                               write_port_match;
  logic [SLOT_BITS-1:0]               write_slot;
  logic [ENTRY_BITS-1:0]              write_entry;
  logic [2:0]                         write_lanes;
  logic [2:0]                         lane_write;
  logic                               map_write;
  logic [GROUPS-1:0]                  map_clk;
  logic [GROUPS-1:0]                  active_clk;
  logic [GROUPS-1:0][3:0]             index_low;
  logic [GROUP_BITS-1:0]              index_group;
  logic [GROUPS-1:0][ENTRY_BITS-1:0]  group_entry;
  logic [GROUPS-1:0][ENTRY_BITS-1:0]  group_read;
  logic [GROUP_BITS-1:0]              lookup_group;
  logic                               lookup_hold;
  logic                               group_first;
  logic [ENTRY_BITS-1:0]              lookup_entry;
  logic                               lookup_in_range;
  logic [GROUPS-1:0][3:0]             shadow_read_low;
  logic [GROUPS-1:0][3:0]             active_read_low;
  logic [GROUPS-1:0]                  shadow_read_select;
  logic [GROUPS-1:0]                  active_read_select;
  logic [ENTRY_BITS-1:0]              read_entry;

  // Copy the write fields beside the map.
  // The register file holds them from the cycle before map_wr, so the copy is
  // already valid in the cycle of map_wr and only map_wr itself crosses unregistered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_port_match <= 1'b0;
      write_slot <= '0;
      write_entry <= '0;
      write_lanes <= '0;
    end else begin
      write_port_match <= (map_wr_egress == 2'(EGRESS));
      write_slot <= map_wr_slot;
      write_entry <= map_wr_entry;
      write_lanes <= map_wr_lanes;
    end
  end

  // Enable the byte lanes of a write to this port
  assign map_write = map_wr & write_port_match;
  assign lane_write = {3{map_write}} & write_lanes;

  // Clock the shadow map only in the cycle of a write to it, and the active map only at a copy.
  // Each group of 16 slots has gates of its own, so that no gate drives more than 176 flops
  // and the gated branches stay as shallow as the rest of the clock tree.
  for (genvar group = 0; group < GROUPS; group++) begin : group_gate

    tsf_clock_gate map_gate (
      .clk         (clk),
      .enable      (map_write),
      .test_enable (test_enable),
      .gated_clk   (map_clk[group])
    );

    tsf_clock_gate active_gate (
      .clk         (clk),
      .enable      (map_copy),
      .test_enable (test_enable),
      .gated_clk   (active_clk[group])
    );

  end

  // Write each field of a shadow entry when its lane is written.
  // A field also loads while the test enable holds the gate open, as a gated field did before.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : entry

    logic                 slot_hit;
    logic [2:0]           field_write;
    logic [SLOT_BITS-1:0] source_slot;
    logic [3:0]           source_port;
    logic                 unequipped;

    assign slot_hit = (write_slot == SLOT_BITS'(slot));
    assign field_write = ({3{slot_hit}} & lane_write) | {3{test_enable}};

    always_ff @(posedge map_clk[slot / 16] or negedge rst_n) begin
      if (!rst_n) begin
        source_slot <= '0;
      end else if (field_write[0]) begin
        source_slot <= write_entry[SLOT_BITS-1:0];
      end
    end

    always_ff @(posedge map_clk[slot / 16] or negedge rst_n) begin
      if (!rst_n) begin
        source_port <= '0;
      end else if (field_write[1]) begin
        source_port <= write_entry[SLOT_BITS +: 4];
      end
    end

    always_ff @(posedge map_clk[slot / 16] or negedge rst_n) begin
      if (!rst_n) begin
        unequipped <= 1'b1;
      end else if (field_write[2]) begin
        unequipped <= write_entry[ENTRY_BITS-1];
      end
    end

    assign shadow[slot] = {unequipped, source_port, source_slot};

  end

  // Copy every shadow entry into the active map at a frame boundary
  for (genvar slot = 0; slot < SLOTS; slot++) begin : active_entry

    always_ff @(posedge active_clk[slot / 16] or negedge rst_n) begin
      if (!rst_n) begin
        active[slot] <= UNEQUIPPED;
      end else begin
        active[slot] <= shadow[slot];
      end
    end

  end

  // Look up and read back in groups of 16 entries, each with its own copy of the slot number
  for (genvar group = 0; group < GROUPS; group++) begin : slot_group

    logic [15:0][ENTRY_BITS-1:0] active_member;
    logic [15:0][ENTRY_BITS-1:0] shadow_member;
    logic                        read_hit;

    for (genvar member = 0; member < 16; member++) begin : member_entry
      if (16 * group + member < SLOTS) begin : present
        assign active_member[member] = active[16 * group + member];
        assign shadow_member[member] = shadow[16 * group + member];
      end else begin : absent
        assign active_member[member] = UNEQUIPPED;
        assign shadow_member[member] = UNEQUIPPED;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        index_low[group] <= '0;
      end else begin
        index_low[group] <= lookup_index_next[3:0];
      end
    end

    // Decode the read-back group and map a cycle early, so that a slot past the frame selects none
    assign read_hit = (map_rd_slot[SLOT_BITS-1:4] == GROUP_BITS'(group)) & ({1'b0, map_rd_slot} < SLOT_LIMIT);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_read_low[group] <= '0;
        active_read_low[group] <= '0;
        shadow_read_select[group] <= 1'b0;
        active_read_select[group] <= 1'b0;
      end else begin
        shadow_read_low[group] <= map_rd_slot[3:0];
        active_read_low[group] <= map_rd_slot[3:0];
        shadow_read_select[group] <= read_hit & ~map_rd_active;
        active_read_select[group] <= read_hit & map_rd_active;
      end
    end

    // Register the group's entry for the first lookup stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_entry[group] <= UNEQUIPPED;
      end else begin
        group_entry[group] <= active_member[index_low[group]];
      end
    end

    // Register the group's read beside its entries
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_read[group] <= '0;
      end else begin
        group_read[group] <= ({ENTRY_BITS{shadow_read_select[group]}} & shadow_member[shadow_read_low[group]])
                           | ({ENTRY_BITS{active_read_select[group]}} & active_member[active_read_low[group]]);
      end
    end

  end

  // Copy the upper slot bits of the lookup beside the map
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_group <= '0;
    end else begin
      index_group <= lookup_index_next[SLOT_BITS-1:4];
    end
  end

  // Keep the group, the first-slot mark and the traffic hold with the first lookup stage. The hold
  // ends at a frame boundary, which marks the first stage's last slot, so the second stage takes it
  // one cycle later and the last slot of the held frame stays idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_group <= '0;
      group_first <= 1'b0;
      lookup_hold <= 1'b0;
    end else begin
      lookup_group <= index_group;
      group_first <= (index_group == '0) & (index_low[0] == '0);
      lookup_hold <= traffic_hold;
    end
  end

  // Route out-of-range entries and held traffic as unequipped
  assign lookup_entry = group_entry[lookup_group];
  assign lookup_in_range = (lookup_entry[SLOT_BITS +: 4] < 4'd12) & ({1'b0, lookup_entry[SLOT_BITS-1:0]} < SLOT_LIMIT);

  // Register the second lookup stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_equipped <= 1'b0;
      lookup_port <= '0;
      lookup_slot <= '0;
      lookup_first <= 1'b0;
    end else begin
      lookup_equipped <= ~lookup_entry[ENTRY_BITS-1] & lookup_in_range & ~traffic_hold & ~lookup_hold;
      lookup_port <= lookup_entry[SLOT_BITS +: 4];
      lookup_slot <= lookup_entry[SLOT_BITS-1:0];
      lookup_first <= group_first;
    end
  end

  // Merge the groups for the read-back
  always_comb begin
    read_entry = '0;
    for (int group = 0; group < GROUPS; group++) begin
      read_entry = read_entry | group_read[group];
    end
  end

  // Register the read-back of either map, three cycles after the address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_rd_entry <= '0;
    end else begin
      map_rd_entry <= read_entry;
    end
  end

endmodule
