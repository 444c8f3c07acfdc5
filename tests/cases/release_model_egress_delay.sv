// Reference model of the fabric slice

package tsf_model_pkg;

  import tsf_macro_pkg::cell_fault_t;
  import tsf_macro_pkg::pin_fault_t;

  localparam int PORTS = 12;
  localparam int EGRESS = 4;
  localparam int MAX_SLOTS = 64;
  localparam int HISTORY = 1024;
  localparam int EGRESS_DELAY = 13;
  localparam int WINDOW = 4;

  // The macros sample the read of an egress slot three edges before it leaves, nine after its counter cycle
  localparam int READ_DELAY = 9;

  // The model runs this many cycles behind the pins, so that a test can settle an
  // outcome that the specification leaves open (which frame boundary took a request)
  // by reading a register, before the model reaches that boundary.
  localparam int LAG = 192;

  // A register read is compared with the model's values this many cycles before its
  // address was accepted and after its data came back, because datapath events reach
  // the registers through a pipeline of a few cycles.
  localparam int SETTLE = 16;

  // AXI writes whose accept-to-response window comes this close to a frame boundary
  // may land on either side of the map copy. The copy must come before the lookup of
  // egress slot 0, so the zone reaches further after the boundary than before it.
  localparam int ZONE_BEFORE = 8;
  localparam int ZONE_AFTER = 12;

  // A FORCE_IDLE write acts on the egress byte launched at the fourth clk edge after the aclk edge that
  // completes it, on every port whose bit it changes
  localparam int FORCE_DELAY = 4;

  localparam logic [11:0] ADDR_DESIGN_ID = 12'h000;
  localparam logic [11:0] ADDR_FRAME_SLOTS = 12'h004;
  localparam logic [11:0] ADDR_CHANGEOVER = 12'h008;
  localparam logic [11:0] ADDR_IDLE_BYTE = 12'h00C;
  localparam logic [11:0] ADDR_ALARMS = 12'h010;
  localparam logic [11:0] ADDR_OFFSETS_LOW = 12'h014;
  localparam logic [11:0] ADDR_OFFSETS_HIGH = 12'h018;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h020;
  localparam logic [11:0] ADDR_BIST_DIAG = 12'h024;
  localparam logic [11:0] ADDR_FORCE_IDLE = 12'h028;
  localparam logic [11:0] ADDR_SHADOW = 12'h400;
  localparam logic [11:0] ADDR_ACTIVE = 12'h800;
  localparam logic [31:0] DESIGN_ID = 32'h5453_4605;
  localparam logic [31:0] ENTRY_RESET = 32'h0001_0000;

  typedef enum int {
    BIST_OFF,
    BIST_START,
    BIST_HOLD,
    BIST_TAIL,
    BIST_END
  } bist_phase_t;

  typedef enum int {
    EV_SHADOW,
    EV_REQUEST,
    EV_CLEAR
  } event_kind_t;

  typedef struct {
    longint      at;
    event_kind_t kind;
    int          egress;
    int          slot;
    logic [31:0] value;
    logic [3:0]  lanes;
    longint      first;
    longint      last;
    bit          settled;
  } model_event_t;

  typedef struct {
    longint     start;
    longint     stop;
    logic [7:0] value;
    bit         switched;
  } idle_change_t;

  typedef struct {
    longint      start;
    bist_phase_t phase;
    bit          switched;
  } bist_change_t;

  typedef struct {
    longint     written;
    longint     start;
    logic [3:0] value;
  } force_change_t;

  typedef struct {
    longint start;
    longint stop;
  } hold_window_t;

  // Egress frames after a run that ended in a window of counter cycles. The hold ends at the first frame boundary
  // by which both pages have been written whole, slot 0 to SLOTS - 1 in one frame, by frames begun after the run's
  // end. A frame that starts before that boundary for an end at the window's start is held, the frame that starts
  // at that boundary for an end at the window's end carries traffic, and each frame between is held or carries
  // traffic whole, as its first bytes show.
  typedef enum int {
    FRAME_OPEN,
    FRAME_HELD,
    FRAME_TRAFFIC
  } end_frame_t;

  typedef struct {
    longint first;
    longint last;
    longint released;
    int     held_frames;
    int     open_frames;
    longint data_bytes;
  } bist_end_t;

  typedef struct {
    logic [11:0] addr;
    logic [31:0] seen;
    longint      time_a;
    longint      time_b;
    bit          have_a;
    logic [31:0] value_a;
    logic [31:0] care_a;
  } read_check_t;

  // Outcome of a BIST run, with the fields of BIST_DIAG
  typedef struct {
    bit   recorded;
    int   step;
    int   address;
    int   macro;
    int   bit_index;
    int   failures;
    logic [11:0] fail_map;
  } bist_result_t;

  localparam int FAIL_COUNT_MAX = 255;
  localparam int FUNCTIONAL_WORDS = 128;

  function automatic logic [31:0] diag_word(bist_result_t result);
    logic [31:0] word;
    if (!result.recorded) return '0;
    word = '0;
    word[7:0] = (result.failures > FAIL_COUNT_MAX) ? 8'(FAIL_COUNT_MAX) : 8'(result.failures);
    word[15:8] = 8'(result.address);
    word[20:16] = 5'(result.bit_index);
    word[23:21] = 3'(result.step);
    word[27:24] = 4'(result.macro);
    word[31] = 1'b1;
    return word;
  endfunction

  function automatic string diag_text(logic [31:0] word);
    if (word[31] !== 1'b1) return $sformatf("0x%08h (nothing recorded)", word);
    return $sformatf("0x%08h (macro %0d, step %0d, address %0d, bit %0d, %0d failures)", word, word[27:24], word[23:21],
                     word[15:8], word[20:16], word[7:0]);
  endfunction

  // Replay of one BIST run on the 12 macros with planted faults, finding every failing compare.
  // Each read compares the macros in index order, so the first failure found is the one that BIST_DIAG records.
  class bist_replay;

    cell_fault_t  cells[$];
    pin_fault_t   pins[$];
    logic [31:0]  memory[12][256];
    bist_result_t result;

    function new(cell_fault_t cell_faults[$], pin_fault_t pin_faults[$]);
      cells = cell_faults;
      pins = pin_faults;
      result.recorded = 0;
      result.step = 0;
      result.address = 0;
      result.macro = 0;
      result.bit_index = 0;
      result.failures = 0;
      result.fail_map = '0;
    endfunction

    function bist_result_t run();
      logic [7:0] background[6];
      logic [7:0] written[6];
      bit         descending[6];

      // March C-: element e reads background[e], then writes written[e]
      background = '{8'h00, 8'h00, 8'hFF, 8'h00, 8'hFF, 8'h00};
      written = '{8'h00, 8'hFF, 8'h00, 8'hFF, 8'h00, 8'h00};
      descending = '{0, 0, 0, 1, 1, 0};
      for (int element = 0; element < 6; element++)
        for (int i = 0; i < 256; i++) begin
          int address;
          address = descending[element] ? 255 - i : i;
          if (element > 0) compare(element, address, background[element]);
          if (element < 5)
            for (int m = 0; m < 12; m++) memory[m][address] = {4{written[element]}};
        end

      // Functional pass: words 0 to 127 with the address byte, then with its complement
      for (int half = 0; half < 2; half++) begin
        for (int address = 0; address < FUNCTIONAL_WORDS; address++)
          for (int m = 0; m < 12; m++) memory[m][address] = functional_write(m, {4{pattern(half, address)}});
        for (int address = 0; address < FUNCTIONAL_WORDS; address++) compare(6 + half, address, pattern(half, address));
      end
      return result;
    endfunction

    function logic [7:0] pattern(int half, int address);
      return half ? ~8'(address) : 8'(address);
    endfunction

    function logic [31:0] functional_write(int macro, logic [31:0] word);
      logic [31:0] stored;
      stored = word;
      foreach (pins[i])
        if (pins[i].macro == macro) stored[pins[i].bit_index] = pins[i].value;
      return stored;
    endfunction

    function void compare(int step, int address, logic [7:0] expected);
      logic [31:0] word;
      logic [31:0] differ;
      for (int m = 0; m < 12; m++) begin
        word = memory[m][address];
        foreach (cells[i])
          if (cells[i].macro == m && address >= cells[i].address && address < cells[i].address + cells[i].words)
            word[cells[i].bit_index] = cells[i].value;
        differ = word ^ {4{expected}};
        if (differ == '0) continue;
        result.failures++;
        result.fail_map[m] = 1'b1;
        if (result.recorded) continue;
        result.recorded = 1;
        result.step = step;
        result.address = address;
        result.macro = m;
        for (int b = 31; b >= 0; b--)
          if (differ[b]) result.bit_index = b;
      end
    endfunction

  endclass

  class tsf_model;

    int slots;
    int slot_mask;
    real period_ns;

    // pin history, indexed by cycle modulo HISTORY
    logic [95:0] in_data[HISTORY];
    logic [11:0] in_fp[HISTORY];
    logic        in_ref[HISTORY];
    logic        in_rst[HISTORY];
    logic [31:0] out_data[HISTORY];
    logic [3:0]  out_fp[HISTORY];
    logic [11:0] port_select[HISTORY];
    logic [11:0] port_enable[HISTORY];
    logic [11:0] port_bist[HISTORY];
    logic        test_at[HISTORY];
    longint      recorded;
    longint      now;

    // frame timing
    bit     in_reset;
    bit     phase_known;
    int     count;
    bit     page;
    longint release_time;
    bit     frame_known;
    longint last_ref;
    int     written_page[4];
    int     written_slot[4];

    // ingress alignment
    int     offset[PORTS];
    bit     pulse_valid[PORTS];
    longint pulse_time[PORTS];

    // slot memory
    logic [7:0] mem_data[2][MAX_SLOTS][PORTS];
    bit         mem_known[2][MAX_SLOTS][PORTS];
    bit         memory_spoilt;
    // words that a BIST run left and that no write since the earliest end of the run can have replaced;
    // traffic after a run whose end window is known must never read one, until a core reset
    bit         mem_run[2][MAX_SLOTS][PORTS];
    bit         run_words_checked;

    // connection maps and changeover
    logic [31:0] shadow[EGRESS][MAX_SLOTS];
    logic [31:0] active[EGRESS][MAX_SLOTS];
    bit          pending;
    int          changeovers;
    model_event_t recent[$];

    // alarms, bit 12 for the reference
    logic [12:0] alarms;
    logic [12:0] alarm_free;
    longint      alarm_set_time[13];
    longint      alarm_clear_end[13];

    // timed inputs from the bench
    model_event_t events[$];
    idle_change_t idle_changes[$];
    bist_change_t bist_changes[$];
    hold_window_t holds[$];
    read_check_t  reads[$];

    // frames after the end of a run, for the run of the last item
    bist_end_t    ends[$];
    end_frame_t   end_frame;
    bit           end_clean[2];
    logic [1:0]   end_whole[2];
    bit           end_released;
    bit           end_counting;

    // ports forced to idle bytes, as the egress byte of the cycle being checked sees them
    force_change_t force_changes[$];
    logic [3:0]    forced;

    // results
    string  errors[$];
    longint checked_bytes;
    longint idle_bytes;
    longint port_bytes[EGRESS];
    longint measure_from;
    longint measure_to;
    longint measured_bytes;
    longint measured_cycles;
    int     max_latency;
    int     latency_samples;
    longint fp_seen;
    longint read_cycles;
    longint read_enables;

    function new(int frame_slots, real clock_ns);
      slots = frame_slots;
      slot_mask = (frame_slots > 32) ? 32'h3F : 32'h1F;
      period_ns = clock_ns;
      recorded = -1;
      now = -1;
      checked_bytes = 0;
      idle_bytes = 0;
      measure_from = -1;
      measure_to = -1;
      measured_bytes = 0;
      measured_cycles = 0;
      max_latency = 0;
      latency_samples = 0;
      fp_seen = 0;
      read_cycles = 0;
      read_enables = 0;
      release_time = -1;
      memory_spoilt = 0;
      forced = '0;
      end_frame = FRAME_HELD;
      for (int a = 0; a < 2; a++) begin
        end_clean[a] = 0;
        end_whole[a] = '0;
      end
      end_released = 0;
      end_counting = 0;
      run_words_checked = 0;
      for (int g = 0; g < 2; g++)
        for (int s = 0; s < MAX_SLOTS; s++)
          for (int p = 0; p < PORTS; p++) mem_run[g][s][p] = 0;
      for (int e = 0; e < EGRESS; e++) port_bytes[e] = 0;
      for (int i = 0; i < HISTORY; i++) begin
        in_data[i] = '0;
        in_fp[i] = '0;
        in_ref[i] = 1'b0;
        in_rst[i] = 1'b0;
        out_data[i] = '0;
        out_fp[i] = '0;
        port_select[i] = '0;
        port_enable[i] = '0;
        port_bist[i] = '0;
        test_at[i] = 1'b0;
      end
      reset_state(0);
      begin
        idle_change_t first;
        first.start = -1000;
        first.stop = -1000;
        first.value = 8'h00;
        first.switched = 0;
        idle_changes.push_back(first);
      end
      for (int b = 0; b < 13; b++) begin
        alarm_set_time[b] = -1000;
        alarm_clear_end[b] = -1000;
      end
    endfunction

    function void set_slots(int frame_slots);
      slots = frame_slots;
      slot_mask = (frame_slots > 32) ? 32'h3F : 32'h1F;
    endfunction

    // Record one cycle's pins: inputs driven for the cycle and outputs seen in it
    function void record(longint cycle, logic [95:0] data, logic [11:0] fp, logic fabric_fp, logic rst_n,
                         logic [31:0] egress_data, logic [3:0] egress_fp);
      int slot_index;
      slot_index = int'(cycle % HISTORY);
      in_data[slot_index] = data;
      in_fp[slot_index] = fp;
      in_ref[slot_index] = fabric_fp;
      in_rst[slot_index] = rst_n;
      out_data[slot_index] = egress_data;
      out_fp[slot_index] = egress_fp;
      recorded = cycle;
    endfunction

    // Record the functional read ports of the 12 macros as sampled at a cycle's edge, and test_mode
    function void record_read_ports(longint cycle, logic [11:0] select, logic [11:0] enable, logic [11:0] bist,
                                    logic test_mode);
      int slot_index;
      slot_index = int'(cycle % HISTORY);
      port_select[slot_index] = select;
      port_enable[slot_index] = enable;
      port_bist[slot_index] = bist;
      test_at[slot_index] = test_mode;
    endfunction

    // Egress byte of one port as recorded at a cycle
    function logic [7:0] egress_byte(longint cycle, int egress);
      logic [31:0] word;
      if (cycle > recorded || cycle <= recorded - HISTORY) begin
        fail($sformatf("bench: egress of cycle %0d asked for outside the history", cycle));
        return 'x;
      end
      word = out_data[int'(cycle % HISTORY)];
      return word[8 * egress +: 8];
    endfunction

    function logic [95:0] data_at(longint cycle);
      return in_data[int'(cycle % HISTORY)];
    endfunction

    function logic [11:0] fp_at(longint cycle);
      if (cycle < 0) return '0;
      return in_fp[int'(cycle % HISTORY)];
    endfunction

    function logic ref_at(longint cycle);
      if (cycle < 0) return 1'b0;
      return in_ref[int'(cycle % HISTORY)];
    endfunction

    function logic rst_at(longint cycle);
      if (cycle < 0) return 1'b0;
      return in_rst[int'(cycle % HISTORY)];
    endfunction

    function void fail(string text);
      errors.push_back($sformatf("cycle %0d: %s", now, text));
    endfunction

    // Clear what rst_n clears; the memory keeps data but the model no longer knows where
    function void reset_state(longint cycle);
      in_reset = 1;
      run_words_checked = 0;
      phase_known = 0;
      frame_known = 0;
      count = 0;
      page = 0;
      last_ref = -1000;
      pending = 0;
      changeovers = 0;
      for (int p = 0; p < PORTS; p++) begin
        offset[p] = 0;
        pulse_valid[p] = 0;
        pulse_time[p] = 0;
      end
      for (int e = 0; e < EGRESS; e++)
        for (int s = 0; s < MAX_SLOTS; s++) begin
          shadow[e][s] = ENTRY_RESET;
          active[e][s] = ENTRY_RESET;
        end
      forget_memory();
      alarms = '0;
      alarm_free = '0;
      for (int i = 0; i < 4; i++) begin
        written_page[i] = -1;
        written_slot[i] = 0;
      end
    endfunction

    function void forget_memory();
      for (int g = 0; g < 2; g++)
        for (int s = 0; s < MAX_SLOTS; s++)
          for (int p = 0; p < PORTS; p++) begin
            mem_known[g][s][p] = 0;
            mem_data[g][s][p] = '0;
          end
    endfunction

    // Map entry decode
    function bit entry_idle(logic [31:0] entry);
      return entry[16] || (entry[11:8] >= PORTS) || (int'(entry[5:0] & slot_mask[5:0]) >= slots);
    endfunction

    function logic [31:0] entry_write(logic [31:0] old, logic [31:0] value, logic [3:0] lanes);
      logic [31:0] result;
      result = old;
      if (lanes[0]) result[5:0] = value[5:0] & slot_mask[5:0];
      if (lanes[1]) result[11:8] = value[11:8];
      if (lanes[2]) result[16] = value[16];
      return result;
    endfunction

    // Timed inputs from the bench
    function void push_event(model_event_t item);
      int position;
      if (item.at <= now) fail($sformatf("bench: event for cycle %0d arrived after the model passed it", item.at));
      position = events.size();
      while (position > 0 && events[position - 1].at > item.at) position--;
      events.insert(position, item);
    endfunction

    function void shadow_write(longint at, longint first, longint last, int egress, int slot, logic [31:0] value,
                               logic [3:0] lanes, bit settled);
      model_event_t item;
      item.at = at;
      item.kind = EV_SHADOW;
      item.egress = egress;
      item.slot = slot;
      item.value = value;
      item.lanes = lanes;
      item.first = first;
      item.last = last;
      item.settled = settled;
      push_event(item);
    endfunction

    function void request(longint at, longint first, longint last, bit settled);
      model_event_t item;
      item.at = at;
      item.kind = EV_REQUEST;
      item.egress = 0;
      item.slot = 0;
      item.value = '0;
      item.lanes = '0;
      item.first = first;
      item.last = last;
      item.settled = settled;
      push_event(item);
    endfunction

    function void alarm_clear(longint first, longint last, logic [12:0] mask);
      model_event_t item;
      item.at = first;
      item.kind = EV_CLEAR;
      item.egress = 0;
      item.slot = 0;
      item.value = {19'b0, mask};
      item.lanes = '0;
      item.first = first;
      item.last = last;
      item.settled = 1;
      push_event(item);
    endfunction

    // The idle byte may change anywhere from start to stop, at egress
    function void idle_change(longint start, longint stop, logic [7:0] value);
      idle_change_t item;
      if (start <= now + EGRESS_DELAY) fail("bench: idle byte change pushed too late");
      item.start = start;
      item.stop = stop;
      item.value = value;
      item.switched = 0;
      idle_changes.push_back(item);
    endfunction

    // FORCE_IDLE written at the aclk edge of cycle written
    function void force_change(longint written, logic [3:0] value);
      force_change_t item;
      item.written = written;
      item.start = written + FORCE_DELAY;
      item.value = value;
      if (item.start <= now + EGRESS_DELAY) fail("bench: FORCE_IDLE change pushed too late");
      force_changes.push_back(item);
    endfunction

    function void bist_phase(longint start, bist_phase_t phase);
      bist_change_t item;
      if (start <= now + EGRESS_DELAY) fail("bench: BIST phase pushed too late");
      item.start = start;
      item.phase = phase;
      item.switched = 0;
      bist_changes.push_back(item);
    endfunction

    // The run ended after counter cycle first and by counter cycle last
    function void bist_end(longint first, longint last);
      bist_end_t item;
      item.first = first;
      item.last = last;
      item.released = -1;
      item.held_frames = 0;
      item.open_frames = 0;
      item.data_bytes = 0;
      ends.push_back(item);
      end_frame = FRAME_HELD;
      for (int a = 0; a < 2; a++) begin
        end_clean[a] = 0;
        end_whole[a] = '0;
      end
      end_released = 0;
      run_words_checked = 1;
      bist_phase(first + EGRESS_DELAY, BIST_END);
    endfunction

    // Memory enables held low from start to stop: writes do not happen, reads give stale words
    function void memory_hold(longint start, longint stop);
      hold_window_t item;
      if (start <= now + EGRESS_DELAY) fail("bench: memory hold pushed too late");
      item.start = start;
      item.stop = stop;
      holds.push_back(item);
    endfunction

    // 0: the write happens, 1: it is held off, 2: it may go either way
    function int held(longint cycle);
      foreach (holds[i]) begin
        if (cycle - 3 >= holds[i].start && cycle + 3 <= holds[i].stop) return 1;
        if (cycle + 3 >= holds[i].start && cycle - 3 <= holds[i].stop) return 2;
      end
      return 0;
    endfunction

    function void check_read(logic [11:0] addr, logic [31:0] seen, longint first, longint last, longint after_write);
      read_check_t item;
      item.addr = addr;
      item.seen = seen;
      item.time_a = first - SETTLE;
      if (item.time_a < after_write) item.time_a = after_write;
      if (item.time_a > first) item.time_a = first;
      item.time_b = last + SETTLE;
      item.have_a = 0;
      item.value_a = '0;
      item.care_a = '0;
      if (item.time_a <= now) fail($sformatf("bench: read of 0x%03h came back too late for the model", addr));
      reads.push_back(item);
    endfunction

    function void measure(longint from_cycle, longint to_cycle);
      measure_from = from_cycle;
      measure_to = to_cycle;
    endfunction

    // Register values that the datapath changes
    function void register_value(logic [11:0] addr, output logic [31:0] value, output logic [31:0] care);
      int egress;
      int slot;
      value = '0;
      care = '1;
      if (addr == ADDR_CHANGEOVER) begin
        value = {changeovers[15:0], 15'b0, pending};
      end else if (addr == ADDR_ALARMS) begin
        value = {19'b0, alarms};
        care = ~{19'b0, alarm_free};
      end else if (addr == ADDR_OFFSETS_LOW) begin
        for (int p = 0; p < 8; p++) value[4 * p +: 3] = offset[p][2:0];
      end else if (addr == ADDR_OFFSETS_HIGH) begin
        for (int p = 8; p < 12; p++) value[4 * (p - 8) +: 3] = offset[p][2:0];
      end else if (addr >= ADDR_ACTIVE) begin
        egress = int'(addr[9:8]);
        slot = int'(addr[7:2]);
        value = active[egress][slot];
      end else begin
        care = '0;
      end
    endfunction

    function void settle_reads(longint cycle);
      logic [31:0] value;
      logic [31:0] care;
      bit ok;
      int index;
      index = 0;
      while (index < reads.size()) begin
        if (!reads[index].have_a && reads[index].time_a <= cycle) begin
          register_value(reads[index].addr, value, care);
          reads[index].value_a = value;
          reads[index].care_a = care;
          reads[index].have_a = 1;
        end
        if (reads[index].have_a && reads[index].time_b <= cycle) begin
          register_value(reads[index].addr, value, care);
          if (reads[index].addr == ADDR_ALARMS) begin
            ok = 1;
            for (int b = 0; b < 32; b++)
              if (reads[index].care_a[b] && care[b] && reads[index].seen[b] !== reads[index].value_a[b] &&
                  reads[index].seen[b] !== value[b])
                ok = 0;
          end else begin
            ok = ((reads[index].seen & reads[index].care_a) === (reads[index].value_a & reads[index].care_a)) ||
                 ((reads[index].seen & care) === (value & care));
          end
          if (!ok)
            fail($sformatf("register 0x%03h read 0x%08h, expected 0x%08h (or 0x%08h while it changed)",
                           reads[index].addr, reads[index].seen, reads[index].value_a, value));
          reads.delete(index);
        end else begin
          index++;
        end
      end
    endfunction

    // Apply the bench's events up to this cycle
    function void apply_events(longint cycle);
      while (events.size() > 0 && events[0].at <= cycle) begin
        model_event_t item;
        item = events.pop_front();
        case (item.kind)
          EV_SHADOW: shadow[item.egress][item.slot] = entry_write(shadow[item.egress][item.slot], item.value, item.lanes);
          EV_REQUEST: pending = 1;
          EV_CLEAR: begin
            for (int b = 0; b < 13; b++)
              if (item.value[b]) begin
                if (alarm_set_time[b] >= item.first - SETTLE) alarm_free[b] = 1;
                else alarm_free[b] = 0;
                alarms[b] = 1'b0;
                alarm_clear_end[b] = item.last + SETTLE;
              end
          end
          default: ;
        endcase
        if (item.kind != EV_CLEAR) recent.push_back(item);
      end
      while (recent.size() > 0 && recent[0].last < cycle - 4 * ZONE_AFTER) void'(recent.pop_front());
    endfunction

    function void set_alarm(int bit_index, longint cycle);
      alarms[bit_index] = 1'b1;
      alarm_set_time[bit_index] = cycle;
      if (cycle <= alarm_clear_end[bit_index]) alarm_free[bit_index] = 1;
    endfunction

    // A write that may land on either side of a map copy makes the outcome open
    function void check_boundary(longint boundary, bit copied);
      foreach (recent[i]) begin
        if (!recent[i].settled && recent[i].last >= boundary - ZONE_BEFORE && recent[i].first <= boundary + ZONE_AFTER &&
            (recent[i].kind == EV_REQUEST || copied))
          fail($sformatf("bench: write accepted at %0d and answered at %0d straddles the frame boundary at %0d",
                         recent[i].first, recent[i].last, boundary));
      end
      foreach (events[i]) begin
        if (!events[i].settled && events[i].kind != EV_CLEAR && events[i].first <= boundary + ZONE_AFTER &&
            (events[i].kind == EV_REQUEST || copied))
          fail($sformatf("bench: write accepted at %0d straddles the frame boundary at %0d", events[i].first, boundary));
      end
    endfunction

    function void mark_written(int written_to_page, int slot);
      for (int i = 3; i > 0; i--) begin
        written_page[i] = written_page[i - 1];
        written_slot[i] = written_slot[i - 1];
      end
      written_page[0] = written_to_page;
      written_slot[0] = slot;
    endfunction

    // Phase of the BIST at a cycle, for egress and for the memory writes
    function int bist_index(longint cycle);
      int found;
      found = -1;
      foreach (bist_changes[i])
        if (bist_changes[i].start <= cycle) found = i;
      return found;
    endfunction

    function bist_phase_t bist_at(longint cycle);
      int index;
      index = bist_index(cycle);
      if (index < 0) return BIST_OFF;
      return bist_changes[index].phase;
    endfunction

    // Ingress writes go on again at the end of a run
    function bit writes_held(longint cycle);
      bist_phase_t phase;
      phase = bist_at(cycle);
      return phase != BIST_OFF && phase != BIST_END;
    endfunction

    function int idle_index(longint cycle);
      int found;
      found = -1;
      foreach (idle_changes[i])
        if (idle_changes[i].start <= cycle) found = i;
      return found;
    endfunction

    // In traffic a copy enables the read port of the bank that holds the source port of an equipped slot, and of no
    // other bank, to save read power. Check each macro's port B at the edge that reads for this counter cycle.
    function void check_read_ports(longint n);
      longint      edge_at;
      int          slot_index;
      logic [31:0] entry;
      bit          expected;
      logic        select;
      logic        enable;
      string       wanted;
      string       source;
      edge_at = n + READ_DELAY;
      if (in_reset || !phase_known) return;
      if (edge_at + 3 > recorded) begin
        fail("bench: read ports checked before they were recorded");
        return;
      end
      for (longint k = n; k <= edge_at + 3; k++)
        if (rst_at(k) !== 1'b1 || test_at[int'(k % HISTORY)] !== 1'b0) return;
      if (bist_at(n) != BIST_OFF || bist_at(edge_at) != BIST_OFF || bist_at(n + EGRESS_DELAY) != BIST_OFF) return;
      if (held(edge_at) != 0) return;
      slot_index = int'(edge_at % HISTORY);
      read_cycles++;
      if (port_bist[slot_index] !== 12'h000)
        fail($sformatf("BIST_EN of macros %b high at edge %0d in traffic", port_bist[slot_index], edge_at));
      for (int m = 0; m < 12; m++) begin
        entry = active[m / 3][count];
        expected = !entry_idle(entry) && int'(entry[11:8]) / 4 == m % 3;
        select = port_select[slot_index][m];
        enable = port_enable[slot_index][m];
        if (expected) read_enables++;
        if (select !== expected || (expected && enable !== 1'b1)) begin
          wanted = expected ? "a read" : "no read";
          source = entry_idle(entry) ? "unequipped" : $sformatf("source port %0d slot %0d", entry[11:8], entry[5:0]);
          fail($sformatf("macro %0d (copy %0d, bank %0d) read port at edge %0d has B_MEN %b B_REN %b, expected %s for egress slot %0d (%s)",
                         m, m / 3, m % 3, edge_at, select, enable, wanted, count, source));
        end
      end
    endfunction

    // One counter cycle: frame timing, alignment, memory write, and the egress it gives 12 cycles later
    function void step(longint n);
      bit          at_reference;
      bit          boundary;
      bit          restart;
      bit          closing_whole;
      bit          closing_page;
      bit          write_spoilt;
      longint      m;
      logic [7:0]  accept[EGRESS][3];
      int          accepted[EGRESS];
      bit          anything[EGRESS];
      bit          is_data[EGRESS];
      bit          fp_known;
      bit          fp_value;
      logic [7:0]  idle_now;
      logic [7:0]  idle_before;
      int          idle_at;
      int          bist_entry;
      bist_phase_t phase;
      logic [31:0] entry;
      logic [31:0] seen_data;
      logic [3:0]  seen_fp;
      int          source_port;
      int          source_slot;
      bit          all_idle;
      bit          good;
      int          data_bytes;
      int          source_of[EGRESS];
      bit          flushed;
      bit          held_fits;
      bit          traffic_fits;
      bit          after_run[EGRESS];
      bit          run_word[EGRESS];

      now = n;
      m = n + EGRESS_DELAY;
      apply_events(n);
      boundary = 0;
      restart = 0;
      closing_whole = 0;
      closing_page = page;
      at_reference = (ref_at(n) === 1'b1);

      // core reset
      if (rst_at(n) !== 1'b1) begin
        reset_state(n);
        release_time = -1;
      end else begin
        if (in_reset) begin
          in_reset = 0;
          release_time = n;
        end
        if (at_reference && n - release_time <= 3)
          fail("bench: frame reference within three cycles of the reset release");

        // frame counter, page and reference alarm
        if (at_reference) begin
          if (!phase_known) begin
            phase_known = 1;
            count = 0;
            boundary = 1;
            frame_known = 0;
          end else if (count + 1 == slots) begin
            closing_whole = 1;
            count = 0;
            page = !page;
            boundary = 1;
          end else begin
            restart = 1;
            if (count + 1 >= slots / 2) page = !page;
            count = 0;
            boundary = 1;
            set_alarm(12, n);
          end
          last_ref = n;
        end else if (phase_known) begin
          count++;
          if (count == slots) begin
            closing_whole = 1;
            count = 0;
            page = !page;
            boundary = 1;
          end
        end

        // latency of the frame whose egress starts now
        if (boundary && phase_known) begin
          if (frame_known && rst_at(m) === 1'b1 && out_fp[int'(m % HISTORY)] === 4'hF)
            for (int p = 0; p < PORTS; p++)
              if (pulse_valid[p]) begin
                if (int'(m - pulse_time[p]) > max_latency) max_latency = int'(m - pulse_time[p]);
                latency_samples++;
              end
          frame_known = 1;
          for (int p = 0; p < PORTS; p++) pulse_valid[p] = 0;
        end

        // changeover at the boundary
        if (boundary && phase_known) begin
          if (pending && restart) fail("bench: changeover pending across a reference restart");
          check_boundary(n, pending);
          if (pending) begin
            for (int e = 0; e < EGRESS; e++)
              for (int s = 0; s < MAX_SLOTS; s++) active[e][s] = shadow[e][s];
            pending = 0;
            changeovers++;
          end
        end

        // frames after the end of a run, held or released whole: for an end at each edge of the window, the
        // first boundary after the end starts a clean frame, and a clean frame that a wrap closes has written
        // its page whole
        if (boundary && phase_known) begin
          end_counting = 0;
          if (bist_at(m) == BIST_END) begin
            for (int a = 0; a < 2; a++)
              if (n > ((a == 0) ? ends[$].first : ends[$].last)) begin
                if (end_clean[a] && closing_whole) end_whole[a][closing_page] = 1'b1;
                end_clean[a] = 1;
              end
            if (end_released || end_whole[1] == 2'b11) end_frame = FRAME_TRAFFIC;
            else if (end_whole[0] == 2'b11) end_frame = FRAME_OPEN;
            else end_frame = FRAME_HELD;
            if (end_frame == FRAME_HELD) ends[$].held_frames++;
            if (end_frame == FRAME_OPEN) ends[$].open_frames++;
            if (end_frame == FRAME_TRAFFIC && !end_released) begin
              end_released = 1;
              end_counting = 1;
              ends[$].released = n;
            end
          end
        end

        // offsets from the pulses in the window after a reference
        if (at_reference) begin
          for (int p = 0; p < PORTS; p++) begin
            int found;
            logic [11:0] pulses;
            found = -1;
            for (int k = WINDOW; k >= 0; k--) begin
              pulses = fp_at(n + k);
              if (pulses[p] === 1'b1) found = k;
            end
            pulse_valid[p] = (found >= 0);
            if (found >= 0) begin
              pulse_time[p] = n + found;
              // a new offset may take effect on up to four bytes at the end of the frame before
              if (found != offset[p])
                for (int i = 0; i < 4; i++)
                  if (written_page[i] >= 0) mem_known[written_page[i]][written_slot[i]][p] = 0;
              offset[p] = found;
            end
          end
        end
        for (int p = 0; p < PORTS; p++) begin
          bit in_window;
          logic [11:0] pulses;
          in_window = 0;
          for (int k = 0; k <= WINDOW; k++)
            if (ref_at(n - k) === 1'b1 && n - k > release_time + 3) in_window = 1;
          pulses = fp_at(n);
          if (pulses[p] === 1'b1 && !in_window && phase_known) set_alarm(p, n);
          if (phase_known && n - last_ref == slots - 1 && !pulse_valid[p]) set_alarm(p, n);
        end

        // memory write of this counter cycle, nine cycles later in the slice
        write_spoilt = writes_held(n + 7) || writes_held(n + 11);
        phase = bist_at(n + 9);
        if (phase == BIST_HOLD && !memory_spoilt) begin
          forget_memory();
          memory_spoilt = 1;
          for (int g = 0; g < 2; g++)
            for (int s = 0; s < MAX_SLOTS; s++)
              for (int p = 0; p < PORTS; p++) mem_run[g][s][p] = 1;
        end
        if (phase == BIST_OFF || phase == BIST_END) memory_spoilt = 0;
        if (phase_known && held(n + 9) != 1) begin
          logic [95:0] word;
          for (int p = 0; p < PORTS; p++) begin
            word = data_at(n + offset[p]);
            mem_data[page][count][p] = word[8 * p +: 8];
            mem_known[page][count][p] = !write_spoilt && held(n + 9) == 0 && !$isunknown(word[8 * p +: 8]);
            if (!writes_held(n + EGRESS_DELAY)) mem_run[page][count][p] = 0;
          end
          mark_written(page, count);
        end
      end

      settle_reads(n);
      check_read_ports(n);

      // expected egress
      idle_at = idle_index(m);
      idle_now = (idle_at >= 0) ? idle_changes[idle_at].value : 8'h00;
      idle_before = idle_now;
      if (idle_at > 0 && m <= idle_changes[idle_at].stop && !idle_changes[idle_at].switched)
        idle_before = idle_changes[idle_at - 1].value;
      bist_entry = bist_index(m);
      phase = (bist_entry >= 0) ? bist_changes[bist_entry].phase : BIST_OFF;
      // a reset shorter than the pipeline empties it, so the slots in flight leave as idle bytes
      flushed = 0;
      for (longint k = n + 1; k < m; k++)
        if (rst_at(k) !== 1'b1) flushed = 1;
      fp_known = phase_known && !flushed;
      fp_value = phase_known && (count == 0);

      // take the FORCE_IDLE changes that reach this egress byte; rst_n clears the register
      while (force_changes.size() > 0 && force_changes[0].start <= m) begin
        force_change_t change;
        change = force_changes.pop_front();
        forced = change.value;
      end
      if (rst_at(m) !== 1'b1) begin
        forced = '0;
        while (force_changes.size() > 0 && force_changes[0].written <= m) void'(force_changes.pop_front());
      end

      for (int e = 0; e < EGRESS; e++) begin
        accepted[e] = 0;
        anything[e] = 0;
        is_data[e] = 0;
        after_run[e] = 0;
        run_word[e] = 0;
        if (in_reset || flushed) begin
          accept[e][0] = idle_now;
          accept[e][1] = idle_before;
          accepted[e] = 2;
        end else begin
          if (!phase_known) begin
            all_idle = 1;
            for (int s = 0; s < slots; s++) if (!entry_idle(active[e][s])) all_idle = 0;
            if (all_idle) entry = ENTRY_RESET;
            else entry = active[e][0];
            if (!all_idle) anything[e] = 1;
          end else begin
            entry = active[e][count];
          end
          if (entry_idle(entry)) begin
            accept[e][0] = idle_now;
            accept[e][1] = idle_before;
            accepted[e] = 2;
          end else begin
            source_port = int'(entry[11:8]);
            source_slot = int'(entry[5:0] & slot_mask[5:0]);
            source_of[e] = source_port * 256 + source_slot;
            if (!mem_known[!page][source_slot][source_port]) anything[e] = 1;
            run_word[e] = mem_run[!page][source_slot][source_port];
            accept[e][0] = mem_data[!page][source_slot][source_port];
            accepted[e] = 1;
            is_data[e] = 1;
          end
          case (phase)
            BIST_START: begin
              if (bist_changes[bist_entry].switched) begin
                accept[e][0] = idle_now;
                accept[e][1] = idle_before;
                accepted[e] = 2;
                anything[e] = 0;
              end else begin
                accept[e][accepted[e]] = idle_now;
                accepted[e]++;
              end
              is_data[e] = 0;
            end
            BIST_HOLD: begin
              accept[e][0] = idle_now;
              accept[e][1] = idle_before;
              accepted[e] = 2;
              anything[e] = 0;
              is_data[e] = 0;
            end
            BIST_TAIL: begin
              if (is_data[e]) anything[e] = 1;
              is_data[e] = 0;
            end
            BIST_END: begin
              after_run[e] = (end_frame != FRAME_TRAFFIC);
            end
            default: ;
          endcase
          if (forced[e]) begin
            accept[e][0] = idle_now;
            accept[e][1] = idle_before;
            accepted[e] = 2;
            anything[e] = 0;
            is_data[e] = 0;
          end
        end
      end

      // take an open frame after a run as held or as traffic, from the first bytes that tell them apart
      if (phase == BIST_END && end_frame == FRAME_OPEN && !in_reset && !flushed && m <= recorded) begin
        held_fits = 1;
        traffic_fits = 1;
        seen_data = out_data[int'(m % HISTORY)];
        for (int e = 0; e < EGRESS; e++) begin
          logic [7:0] byte_seen;
          bit fits;
          byte_seen = seen_data[8 * e +: 8];
          if (forced[e]) continue;
          if (byte_seen !== idle_now && byte_seen !== idle_before) held_fits = 0;
          fits = anything[e];
          for (int i = 0; i < accepted[e]; i++)
            if (byte_seen === accept[e][i]) fits = 1;
          if (!fits) traffic_fits = 0;
        end
        if (traffic_fits && !held_fits) begin
          end_frame = FRAME_TRAFFIC;
          end_released = 1;
          end_counting = 1;
          ends[$].released = n - count;
        end else if (!traffic_fits) begin
          end_frame = FRAME_HELD;
          ends[$].held_frames++;
        end
      end
      for (int e = 0; e < EGRESS; e++)
        if (after_run[e] && end_frame != FRAME_TRAFFIC && !forced[e]) begin
          if (end_frame == FRAME_HELD) begin
            accept[e][0] = idle_now;
            accept[e][1] = idle_before;
            accepted[e] = 2;
            anything[e] = 0;
            is_data[e] = 0;
          end else if (accepted[e] == 1) begin
            accept[e][1] = idle_now;
            accept[e][2] = idle_before;
            accepted[e] = 3;
          end
        end

      // stale words while the memories are held
      foreach (holds[i])
        if (m >= holds[i].start && m <= holds[i].stop + 4)
          for (int e = 0; e < EGRESS; e++)
            if (is_data[e]) anything[e] = 1;

      // compare with what the pins showed
      if (m > recorded) begin
        fail("bench: egress compared before it was recorded");
        return;
      end
      seen_data = out_data[int'(m % HISTORY)];
      seen_fp = out_fp[int'(m % HISTORY)];

      // traffic after a run reads no word that the run left
      if (run_words_checked && !(phase == BIST_END && end_frame != FRAME_TRAFFIC) && rst_at(m) === 1'b1)
        for (int e = 0; e < EGRESS; e++)
          if (is_data[e] && run_word[e])
            fail($sformatf("egress %0d at %0d (slot %0d) is 0x%02h from port %0d slot %0d of page %0d, a word that the BIST run left and no traffic has written since",
                           e, m, count, seen_data[8 * e +: 8], source_of[e] >> 8, source_of[e] & 8'hFF, !page));
      if (rst_at(m) !== 1'b1) begin
        if (seen_data !== 32'h0 || seen_fp !== 4'h0)
          fail($sformatf("egress at %0d during core reset: data 0x%08h fp %b, expected 0", m, seen_data, seen_fp));
        return;
      end
      if (fp_known && seen_fp !== {4{fp_value}})
        fail($sformatf("egress frame pulse at %0d is %b, expected %b (slot %0d)", m, seen_fp, {4{fp_value}}, count));
      if (seen_fp === 4'hF) fp_seen++;
      data_bytes = 0;
      for (int e = 0; e < EGRESS; e++) begin
        logic [7:0] byte_seen;
        byte_seen = seen_data[8 * e +: 8];
        if (anything[e]) continue;
        good = 0;
        for (int i = 0; i < accepted[e]; i++)
          if (byte_seen === accept[e][i]) good = 1;
        if (!good) begin
          if (after_run[e] && end_frame == FRAME_HELD)
            fail($sformatf("egress %0d at %0d (slot %0d) is 0x%02h, expected the idle byte 0x%02h: the frame is held after a BIST run",
                           e, m, count, byte_seen, idle_now));
          else if (accepted[e] == 1)
            fail($sformatf("egress %0d at %0d (slot %0d) is 0x%02h, expected 0x%02h from port %0d slot %0d", e, m,
                           count, byte_seen, accept[e][0], source_of[e] >> 8, source_of[e] & 8'hFF));
          else
            fail($sformatf("egress %0d at %0d (slot %0d) is 0x%02h, expected one of 0x%02h 0x%02h 0x%02h", e, m,
                           count, byte_seen, accept[e][0], accept[e][1], accept[e][2]));
          continue;
        end
        if (is_data[e]) begin
          checked_bytes++;
          data_bytes++;
          port_bytes[e]++;
          if (end_counting) ends[$].data_bytes++;
        end else begin
          idle_bytes++;
        end
        // once the new idle byte or the BIST hold shows, the old state never returns
        if (idle_at > 0 && idle_before !== idle_now && byte_seen === idle_now && !is_data[e] && phase != BIST_START)
          idle_changes[idle_at].switched = 1;
        if (phase == BIST_START && byte_seen === idle_now && accept[e][0] !== idle_now)
          bist_changes[bist_entry].switched = 1;
      end
      if (m >= measure_from && m <= measure_to) begin
        measured_bytes += data_bytes;
        measured_cycles++;
      end
    endfunction

    // Advance the model to LAG cycles behind the last recorded cycle
    function void advance();
      while (now < recorded - LAG) step(now + 1);
    endfunction

    // Run the model up to the last recorded egress at the end of a test
    function void drain();
      while (now < recorded - EGRESS_DELAY) step(now + 1);
    endfunction

    function real egress_gbps();
      if (measured_cycles == 0) return 0.0;
      return (real'(measured_bytes) * 8.0) / (real'(measured_cycles) * period_ns);
    endfunction

  endclass

endpackage
