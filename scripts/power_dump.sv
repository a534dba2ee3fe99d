// Activity of the final netlist over one window of a testbench run, as SAIF (Verilator --trace-saif).
// The SAIF writer counts toggles from $dumpvars on and ignores $dumpoff, so the run ends at the
// window's end; scripts/power_saif.py keeps the chip's part and gives it the window's duration.

module power_dump;
  string file_name;
  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("power_saif=%s", file_name)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)) begin
        $display("POWER FAIL: +power_from_ns and +power_to_ns are needed with +power_saif");
        $finish;
      end
      $dumpfile(file_name);
      #(from_ns);
      $dumpvars(0, bulkhead_tb.dut);
      #(to_ns - from_ns);
      $display("POWER window %0.0f to %0.0f ns dumped", from_ns, to_ns);
      $finish;
    end
  end
endmodule

bind bulkhead_tb power_dump u_power_dump ();
