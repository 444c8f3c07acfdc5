// Two-port 256x32 SRAM model with stuck-at faults

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory[256];
  logic [31:0] a_read;
  logic [31:0] b_read;

  // A stuck cell is planted where +sram_fault names part of this instance's path;
  // +sram_fault_addr, +sram_fault_bit and +sram_fault_value place it, and +sram_fault_words
  // stretches it over more words. A stuck data pin of port A, seen only by functional
  // writes, is chosen the same way by +sram_pin_fault, +sram_pin_bit and +sram_pin_value.
  // Both go into the fault table of tsf_macro_pkg, which a test may rewrite between runs.
  int macro_index;

  function automatic bit path_holds(string path, string part);
    if (part.len() == 0 || part.len() > path.len()) return 0;
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  initial begin
    string part;
    int value;
    int address;
    int words;
    int bit_index;
    logic stuck;
    macro_index = tsf_macro_pkg::macro_of($sformatf("%m"));
    tsf_macro_pkg::add_model(macro_index);
    if ($value$plusargs("sram_fault=%s", part) && path_holds($sformatf("%m"), part)) begin
      address = tsf_macro_pkg::CELL_ADDRESS;
      words = 1;
      bit_index = tsf_macro_pkg::CELL_BIT;
      stuck = tsf_macro_pkg::CELL_VALUE;
      if ($value$plusargs("sram_fault_addr=%d", value)) address = value;
      if ($value$plusargs("sram_fault_words=%d", value)) words = value;
      if ($value$plusargs("sram_fault_bit=%d", value)) bit_index = value;
      if ($value$plusargs("sram_fault_value=%d", value)) stuck = value[0];
      tsf_macro_pkg::add_cell_fault(macro_index, address, words, bit_index, stuck);
      $display("sram model: %m holds bit %0d of %0d words from 0x%02h stuck at %0d", bit_index, words, address, stuck);
    end
    if ($value$plusargs("sram_pin_fault=%s", part) && path_holds($sformatf("%m"), part)) begin
      bit_index = tsf_macro_pkg::PIN_BIT;
      stuck = tsf_macro_pkg::PIN_VALUE;
      if ($value$plusargs("sram_pin_bit=%d", value)) bit_index = value;
      if ($value$plusargs("sram_pin_value=%d", value)) stuck = value[0];
      tsf_macro_pkg::add_pin_fault(macro_index, bit_index, stuck);
      $display("sram model: %m holds A_DIN[%0d] stuck at %0d", bit_index, stuck);
    end
  end

  function automatic logic [31:0] pin_data(logic [31:0] word);
    return tsf_macro_pkg::pin_write(macro_index, word);
  endfunction

  function automatic logic [31:0] stored(logic [7:0] addr, logic [31:0] word);
    return tsf_macro_pkg::cell_read(macro_index, int'(addr), word);
  endfunction

  // Select the BIST or the functional pins of each port
  logic        a_clock;
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [7:0]  a_addr;
  logic [31:0] a_din;
  logic [31:0] a_bm;
  logic        b_clock;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [7:0]  b_addr;
  logic [31:0] b_din;
  logic [31:0] b_bm;

  assign a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
  assign b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  // Port A: masked write, or read into the output register
  always @(posedge a_clock) begin
    logic [31:0] data;
    data = A_BIST_EN ? a_din : pin_data(a_din);
    if (a_men == 1'b1 && a_wen == 1'b1) begin
      memory[a_addr] <= (memory[a_addr] & ~a_bm) | (data & a_bm);
      if (a_ren == 1'b1) a_read <= stored(a_addr, (memory[a_addr] & ~a_bm) | (data & a_bm));
    end else if (a_men == 1'b1 && a_ren == 1'b1) begin
      a_read <= stored(a_addr, memory[a_addr]);
    end
  end

  // Port B: the same
  always @(posedge b_clock) begin
    if (b_men == 1'b1 && b_wen == 1'b1) begin
      memory[b_addr] <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
      if (b_ren == 1'b1) b_read <= stored(b_addr, (memory[b_addr] & ~b_bm) | (b_din & b_bm));
    end else if (b_men == 1'b1 && b_ren == 1'b1) begin
      b_read <= stored(b_addr, memory[b_addr]);
    end
  end

  // Publish the functional read port as the macro samples it
  always @(posedge B_CLK) tsf_macro_pkg::sample_read_port(macro_index, B_BIST_EN, B_MEN, B_REN);

  assign A_DOUT = a_read;
  assign B_DOUT = b_read;

endmodule
