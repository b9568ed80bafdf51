// SRAM pin timing checker

package sram_pin_check_pkg;

  localparam int ERRORS_SHOWN = 25;

  bit          armed = 1'b0;
  int          violations = 0;
  int          port_count = 0;
  string       port_names [$];
  string       macro_paths [$];
  int          port_violations [string];
  longint      port_enabled [string];
  realtime     first_violation [string];

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // name a macro instance as the floorplan does
  function automatic string macro_name(string path);
    if (contains(path, "u_bg.")) return "BG";
    for (int bank = 0; bank < 4; bank++) begin
      if (contains(path, $sformatf("g_bank[%0d]", bank))) return $sformatf("BANK%0d", bank);
    end
    if (contains(path, "u_phase.")) return "PHASE";
    if (contains(path, "u_disp.")) return "DISP";
    if (contains(path, "u_d512.")) return "FFT_D512";
    if (contains(path, "u_d256.")) return "FFT_D256";
    if (contains(path, "u_d128.")) return "FFT_D128";
    return path;
  endfunction

  function automatic void add_port(string macro, string path, string port);
    string name;
    bit    known;
    name = {macro, " port ", port};
    port_count++;
    port_names.push_back(name);
    port_violations[name] = 0;
    port_enabled[name] = 0;
    known = 1'b0;
    foreach (macro_paths[i]) begin
      if (macro_paths[i] == path) known = 1'b1;
    end
    if (!known) macro_paths.push_back(path);
  endfunction

  function automatic void report(string macro, string path, string port, string pin, realtime at,
                                 string detail);
    string name;
    name = {macro, " port ", port};
    violations++;
    port_violations[name]++;
    if (port_violations[name] == 1) first_violation[name] = at;
    if (violations <= ERRORS_SHOWN) begin
      $error("%s (%s) pin %s_%s changed at %0.3f ns, off a rising edge of %s_CLK%s", macro, path, port, pin,
             at, port, detail);
    end
  endfunction

endpackage

module sram_pin_check #(
  parameter string PORT      = "A",
  parameter int    ADDR_BITS = 8,
  parameter int    DATA_BITS = 32
) (
  input logic                 clk,
  input logic                 men,
  input logic                 wen,
  input logic                 ren,
  input logic [ADDR_BITS-1:0] addr,
  input logic [DATA_BITS-1:0] din,
  input logic [DATA_BITS-1:0] bm
);

  import sram_pin_check_pkg::*;

  string   path;
  string   macro;
  string   port_name;
  realtime edge_time = -1.0;

  // register this port under its macro
  initial begin
    string own;
    own = $sformatf("%m");
    path = own;
    for (int i = own.len() - 1; i > 0; i--) begin
      if (own[i] == ".") begin
        path = own.substr(0, i - 1);
        break;
      end
    end
    macro = macro_name(path);
    port_name = {macro, " port ", PORT};
    add_port(macro, path, PORT);
  end

  always @(posedge clk) begin
    edge_time = $realtime;
    if (armed && men === 1'b1) port_enabled[port_name]++;
  end

  // A change is judged one picosecond later, so that the clock edge of the
  // same time step has been seen whatever the order of the events.
  task automatic judge(string pin, bit enable_pin, realtime at);
    #1ps;
    if (edge_time == at) return;
    if (enable_pin) begin
      report(macro, path, PORT, pin, at, "");
    end else if (men !== 1'b0) begin
      report(macro, path, PORT, pin, at, $sformatf(" with %s_MEN %b", PORT, men));
    end
  endtask

  // watch the enables
  always @(men) begin
    if (armed && edge_time != $realtime) fork judge("MEN", 1'b1, $realtime); join_none
  end

  always @(wen) begin
    if (armed && edge_time != $realtime) fork judge("WEN", 1'b1, $realtime); join_none
  end

  always @(ren) begin
    if (armed && edge_time != $realtime) fork judge("REN", 1'b1, $realtime); join_none
  end

  // watch the address and data
  always @(addr) begin
    if (armed && edge_time != $realtime) fork judge("ADDR", 1'b0, $realtime); join_none
  end

  always @(din) begin
    if (armed && edge_time != $realtime) fork judge("DIN", 1'b0, $realtime); join_none
  end

  always @(bm) begin
    if (armed && edge_time != $realtime) fork judge("BM", 1'b0, $realtime); join_none
  end

endmodule

// attach a checker to each port of every macro type in the design
bind RM_IHPSG13_2P_512x32_c2_bm_bist sram_pin_check #(.PORT("A"), .ADDR_BITS(9), .DATA_BITS(32)) u_pin_check_a (
  .clk (A_CLK), .men (A_MEN), .wen (A_WEN), .ren (A_REN), .addr (A_ADDR), .din (A_DIN), .bm (A_BM));
bind RM_IHPSG13_2P_512x32_c2_bm_bist sram_pin_check #(.PORT("B"), .ADDR_BITS(9), .DATA_BITS(32)) u_pin_check_b (
  .clk (B_CLK), .men (B_MEN), .wen (B_WEN), .ren (B_REN), .addr (B_ADDR), .din (B_DIN), .bm (B_BM));
bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_pin_check #(.PORT("A"), .ADDR_BITS(8), .DATA_BITS(32)) u_pin_check_a (
  .clk (A_CLK), .men (A_MEN), .wen (A_WEN), .ren (A_REN), .addr (A_ADDR), .din (A_DIN), .bm (A_BM));
bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_pin_check #(.PORT("B"), .ADDR_BITS(8), .DATA_BITS(32)) u_pin_check_b (
  .clk (B_CLK), .men (B_MEN), .wen (B_WEN), .ren (B_REN), .addr (B_ADDR), .din (B_DIN), .bm (B_BM));
bind RM_IHPSG13_1P_64x64_c2_bm_bist sram_pin_check #(.PORT("A"), .ADDR_BITS(6), .DATA_BITS(64)) u_pin_check_a (
  .clk (A_CLK), .men (A_MEN), .wen (A_WEN), .ren (A_REN), .addr (A_ADDR), .din (A_DIN), .bm (A_BM));
bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_pin_check #(.PORT("A"), .ADDR_BITS(9), .DATA_BITS(64)) u_pin_check_a (
  .clk (A_CLK), .men (A_MEN), .wen (A_WEN), .ren (A_REN), .addr (A_ADDR), .din (A_DIN), .bm (A_BM));
