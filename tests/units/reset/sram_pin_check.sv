// SRAM pin timing and reset order checker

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

  // latest edges with each enable high, for the stimulus
  realtime     men_edge [string];
  realtime     wen_edge [string];
  realtime     ren_edge [string];

  // reset order
  bit          order_skipped = 1'b0;
  bit          sync_probed = 1'b0;
  string       forced_domain = "";
  int          order_failures = 0;
  string       port_domains [string];
  realtime     edge_before [string];
  realtime     edge_last [string];
  logic [2:0]  enables_before [string];
  logic [2:0]  enables_last [string];
  realtime     sync_fall [string];
  int          order_checked [string];
  int          order_in_use [string];
  int          order_enabled [string];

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

  // BG and the bank write ports run on cam_clk, every other port on core_clk
  function automatic string clock_domain(string macro, string port);
    if (macro == "BG") return "cam";
    if (contains(macro, "BANK") && port == "A") return "cam";
    return "core";
  endfunction

  function automatic void add_port(string macro, string path, string port);
    string name;
    bit    known;
    name = {macro, " port ", port};
    port_count++;
    port_names.push_back(name);
    port_violations[name] = 0;
    port_enabled[name] = 0;
    men_edge[name] = -1.0;
    wen_edge[name] = -1.0;
    ren_edge[name] = -1.0;
    port_domains[name] = clock_domain(macro, port);
    edge_before[name] = -1.0;
    edge_last[name] = -1.0;
    enables_before[name] = 'x;
    enables_last[name] = 'x;
    order_checked[name] = 0;
    order_in_use[name] = 0;
    order_enabled[name] = 0;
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

  function automatic void order_fail(string name, string message);
    order_failures++;
    if (order_failures <= ERRORS_SHOWN) $display("[%0.3f ns] FAIL  %s: %s", $realtime, name, message);
  endfunction

  // Judge one reset at every port of its domain. The access enable falls
  // after the second edge that samples the reset, and the logic reset takes
  // effect at the third, so the enables must be low just before the third.
  function automatic void judge_order(string domain, realtime access_edge, realtime reset_edge);
    string name;
    foreach (port_names[i]) begin
      name = port_names[i];
      if (port_domains[name] == domain) begin
        order_checked[name]++;
        if (edge_before[name] != access_edge || edge_last[name] != reset_edge) begin
          order_fail(name, $sformatf("no port clock edge at %0.3f and %0.3f ns, so the port is not on the %s clock",
                                     access_edge, reset_edge, domain));
        end else begin
          if (enables_before[name][2] === 1'b1) order_in_use[name]++;
          if (enables_last[name] !== 3'b000) begin
            order_enabled[name]++;
            order_fail(name, {$sformatf("MEN %b WEN %b REN %b just before the %s logic reset at %0.3f ns,",
                                        enables_last[name][2], enables_last[name][1], enables_last[name][0], domain,
                                        reset_edge),
                              " so the port was still enabled when the flops behind its pins were cleared"});
          end
        end
      end
    end

    // the synchronizer output falls on that edge, where the probe can see it
    if (sync_probed && sync_fall[domain] != reset_edge) begin
      order_fail({"u_", domain, "_reset"}, $sformatf("rst_n_out fell at %0.3f ns, not at the third edge (%0.3f ns)",
                                                     sync_fall[domain], reset_edge));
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

  // Register this port under its macro. The block declares nothing, so that
  // %m names this instance in every simulator, not a scope of the block.
  string own;

  initial begin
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

  // Sample the enables at each edge. The flops of this edge have not
  // updated yet, so these are the values that the macro takes.
  always @(posedge clk) begin
    edge_time = $realtime;
    if (armed && men === 1'b1) port_enabled[port_name]++;
    if (men === 1'b1) men_edge[port_name] = $realtime;
    if (wen === 1'b1) wen_edge[port_name] = $realtime;
    if (ren === 1'b1) ren_edge[port_name] = $realtime;
    edge_before[port_name] = edge_last[port_name];
    enables_before[port_name] = enables_last[port_name];
    edge_last[port_name] = $realtime;
    enables_last[port_name] = {men, wen, ren};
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
