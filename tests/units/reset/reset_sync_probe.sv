// Reset synchronizer probe

module reset_sync_probe (
  input logic cam_reset_n,
  input logic core_reset_n
);

  import sram_pin_check_pkg::*;

  string domain;

  // Hold one domain's access enable high from the start, as a stuck-at-1
  // fault in its synchronizer would. The order check must fail in this run.
  initial begin
    sync_probed = 1'b1;
    if ($value$plusargs("force_access_on=%s", domain)) begin
      if (domain == "cam") begin
        force reset_tb.dut.u_cam_reset.access_en = 1'b1;
      end else if (domain == "core") begin
        force reset_tb.dut.u_core_reset.access_en = 1'b1;
      end else begin
        order_fail("+force_access_on", $sformatf("%s names no domain (cam or core)", domain));
      end
    end
    if (domain == "cam" || domain == "core") begin
      forced_domain = domain;
      $display("u_%s_reset.access_en forced to 1, so the order check must fail at the %s ports", domain, domain);
    end
  end

  always @(negedge cam_reset_n) sync_fall["cam"] = $realtime;
  always @(negedge core_reset_n) sync_fall["core"] = $realtime;

endmodule

// The probe reaches inside the design, so it stays out of the sign-off
// bench, whose mutants run on a flattened netlist.
bind reset_tb reset_sync_probe u_sync_probe (
  .cam_reset_n  (dut.u_cam_reset.rst_n_out),
  .core_reset_n (dut.u_core_reset.rst_n_out)
);
