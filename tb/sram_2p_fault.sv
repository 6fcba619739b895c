// Simulation model of the bank macro: the kit's behavioural core, with a stuck cell in the banks that a run names.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  wire [31:0] a_core_dout;
  wire [31:0] b_core_dout;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(8)
  ) i_core (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(a_core_dout),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM),
    .B_CLK(B_CLK),
    .B_MEN(B_MEN),
    .B_WEN(B_WEN),
    .B_REN(B_REN),
    .B_ADDR(B_ADDR),
    .B_DLY(B_DLY),
    .B_DIN(B_DIN),
    .B_DOUT(b_core_dout),
    .B_BM(B_BM),
    .B_BIST_CLK(B_BIST_CLK),
    .B_BIST_EN(B_BIST_EN),
    .B_BIST_MEN(B_BIST_MEN),
    .B_BIST_WEN(B_BIST_WEN),
    .B_BIST_REN(B_BIST_REN),
    .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN(B_BIST_DIN),
    .B_BIST_BM(B_BIST_BM)
  );

  // The bank number is read from the instance path, u_bank[N] in the RTL and
  // the escaped \u_bank[N].u_sram.u_macro in a netlist.
  function automatic int bank_of(string path);
    int number;
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_bank[") begin
        number = 0;
        for (int j = i + 7; j < path.len() && path.getc(j) >= 8'h30 && path.getc(j) <= 8'h39; j++) begin
          number = number * 10 + int'(path.getc(j)) - 48;
        end
        return number;
      end
    end
    return -1;
  endfunction

  // fault selection
  // +stuck_banks=MASK (hex) names the faulty banks. In bank N the cell at
  // address stuck_addr + 16 N (hex, default 3c), bit stuck_bit + 3 N modulo 32
  // (default 7) reads as N modulo 2, so every faulty bank has its own cell.
  bit         fault_on;
  logic [7:0] fault_addr;
  logic [4:0] fault_bit;
  logic       fault_value;

  initial begin
    logic [15:0] banks;
    logic [7:0] base_addr;
    int base_bit;
    int bank;

    fault_on = 1'b0;
    fault_addr = '0;
    fault_bit = '0;
    fault_value = 1'b0;
    if ($value$plusargs("stuck_banks=%h", banks)) begin
      bank = bank_of($sformatf("%m"));
      if (bank < 0 || bank > 15) begin
        $fatal(1, "%m: no bank number in the instance path for +stuck_banks");
      end
      base_addr = 8'h3c;
      base_bit = 7;
      void'($value$plusargs("stuck_addr=%h", base_addr));
      void'($value$plusargs("stuck_bit=%d", base_bit));
      if (banks[bank]) begin
        fault_on = 1'b1;
        fault_addr = base_addr + 8'(16 * bank);
        fault_bit = 5'((base_bit + 3 * bank) % 32);
        fault_value = bank[0];
        $display("NOTE bank %0d: cell %02h bit %0d stuck at %0d (%m)", bank, fault_addr, fault_bit, fault_value);
      end
    end
  end

  // Each port remembers whether its read word holds the faulty cell. Only a
  // plain read reaches the cell: a write with read returns the written data,
  // and a write alone keeps the last word, as the core does.
  wire       a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire       a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire       a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire       a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0] a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire       b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire       b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire       b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire       b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [7:0] b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;

  logic a_stuck;
  logic b_stuck;

  always @(posedge a_clock) begin
    if (a_men && a_ren) begin
      a_stuck <= !a_wen && a_addr == fault_addr;
    end
  end

  always @(posedge b_clock) begin
    if (b_men && b_ren) begin
      b_stuck <= !b_wen && b_addr == fault_addr;
    end
  end

  // read data
  wire [31:0] stuck_mask = 32'd1 << fault_bit;
  wire [31:0] stuck_data = {32{fault_value}} & stuck_mask;

  assign A_DOUT = (fault_on && a_stuck) ? (a_core_dout & ~stuck_mask) | stuck_data : a_core_dout;
  assign B_DOUT = (fault_on && b_stuck) ? (b_core_dout & ~stuck_mask) | stuck_data : b_core_dout;

endmodule
