// Faults and read ports of the SRAM macro models

package tsf_macro_pkg;

  localparam int MACROS = 12;

  // Defaults of the fault plusargs
  localparam int CELL_ADDRESS = 8'h5A;
  localparam int CELL_BIT = 13;
  localparam logic CELL_VALUE = 1'b1;
  localparam int PIN_BIT = 9;
  localparam logic PIN_VALUE = 1'b0;

  // A stuck bit in words address to address + words - 1, seen by every read of port B
  typedef struct {
    int   macro;
    int   address;
    int   words;
    int   bit_index;
    logic value;
  } cell_fault_t;

  // A stuck A_DIN pin, seen only by functional writes
  typedef struct {
    int   macro;
    int   bit_index;
    logic value;
  } pin_fault_t;

  // Faults in force. The models add those of the plusargs at time 0, and a test may replace them between BIST runs.
  cell_fault_t cell_faults[$];
  pin_fault_t  pin_faults[$];

  // Port B pins of each macro as sampled by its last rising B_CLK edge
  logic [MACROS-1:0] read_select = '0;
  logic [MACROS-1:0] read_enable = '0;
  logic [MACROS-1:0] bist_enable = '0;
  int                models[MACROS] = '{default: 0};
  int                unplaced = 0;

  // Macro index from an instance path that holds macro[N] or macro_N_
  function automatic int macro_of(string path);
    int index;
    int digits;
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 4) == "macro" && (path[i + 5] == "[" || path[i + 5] == "_")) begin
        index = 0;
        digits = 0;
        for (int k = i + 6; k < path.len() && path[k] >= "0" && path[k] <= "9"; k++) begin
          index = 10 * index + int'(path[k] - "0");
          digits++;
        end
        if (digits > 0 && index < MACROS) return index;
      end
    return -1;
  endfunction

  function automatic void add_model(int macro);
    if (macro < 0) unplaced++;
    else models[macro]++;
  endfunction

  function automatic void clear_faults();
    cell_faults.delete();
    pin_faults.delete();
  endfunction

  function automatic void add_cell_fault(int macro, int address, int words, int bit_index, logic value);
    cell_fault_t fault;
    fault.macro = macro;
    fault.address = address;
    fault.words = words;
    fault.bit_index = bit_index;
    fault.value = value;
    cell_faults.push_back(fault);
  endfunction

  function automatic void add_pin_fault(int macro, int bit_index, logic value);
    pin_fault_t fault;
    fault.macro = macro;
    fault.bit_index = bit_index;
    fault.value = value;
    pin_faults.push_back(fault);
  endfunction

  // Word of a macro as a port B read returns it
  function automatic logic [31:0] cell_read(int macro, int address, logic [31:0] word);
    logic [31:0] result;
    result = word;
    foreach (cell_faults[i])
      if (cell_faults[i].macro == macro && address >= cell_faults[i].address &&
          address < cell_faults[i].address + cell_faults[i].words)
        result[cell_faults[i].bit_index] = cell_faults[i].value;
    return result;
  endfunction

  // Word at the macro's A_DIN pins as a functional write stores it
  function automatic logic [31:0] pin_write(int macro, logic [31:0] word);
    logic [31:0] result;
    result = word;
    foreach (pin_faults[i])
      if (pin_faults[i].macro == macro) result[pin_faults[i].bit_index] = pin_faults[i].value;
    return result;
  endfunction

  function automatic void sample_read_port(int macro, logic bist, logic select, logic enable);
    if (macro < 0) return;
    bist_enable[macro] = bist;
    read_select[macro] = select;
    read_enable[macro] = enable;
  endfunction

endpackage
